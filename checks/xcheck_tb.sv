// Four-state check that the control outputs of baqm are known in every cycle after both resets.
`timescale 1ns/1ps
module xcheck_tb;

  localparam realtime CORE_PERIOD = 1.25;
  localparam realtime RING_PERIOD = 10.0;

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         ba_valid = 1'b0;
  logic         ba_ready;
  logic [127:0] ba_data = 'x;
  logic         ba_last = 1'bx;
  logic         agg_valid;
  logic [63:0]  agg_data;
  logic         agg_flush;
  logic         agg_credit = 1'b0;
  logic         agg_sent_valid = 1'b0;
  logic [31:0]  agg_sent_data = 'x;
  logic         enq_valid = 1'b0;
  logic         enq_ready;
  logic [63:0]  enq_data = 'x;
  logic         rel_valid;
  logic         rel_ready = 1'b1;
  logic [255:0] rel_data;
  logic [9:0]   time_base = '0;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = 'x;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  always @(posedge clk_core) time_base <= time_base + 10'd1;

  baqm dut (.*);

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 6;
  string names [OUTPUTS] = '{"ba_ready", "enq_ready", "rel_valid", "agg_valid", "agg_flush", "ring_out_valid"};
  logic [OUTPUTS-1:0] outputs;
  assign outputs = {ring_out_valid, agg_flush, agg_valid, rel_valid, enq_ready, ba_ready};

  int cycles = 800;
  int core_reset_cycles = 20;
  int ring_reset_cycles = 4;
  int bad [OUTPUTS];
  int first [OUTPUTS];
  int checked = 0;
  bit checking = 1'b0;

  // Samples are taken 0.25 ns before the rising core edge, when every zero-delay path has settled.
  always @(posedge clk_core) begin
    #(CORE_PERIOD - 0.25);
    if (checking && checked < cycles) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(outputs[i])) begin
          if (bad[i] == 0) first[i] = checked;
          bad[i]++;
        end
      end
      checked++;
    end
  end

  // RING REQUEST BEFORE THE RING RESET
  // Until its reset reaches it, the ring side runs from its power-up state. The core sees that request directly and
  // through armed, which holds its inverse, so capture is 0 in silicon but X here, and the unknown command spreads
  // through the agreement control. With +ring_request the request is held at that value from the third ring edge,
  // where the ring enters reset, to the fourth, where its flop clears. A flop keeps one value between two edges of its
  // clock, so the runs with 0 and with 1 cover every power-up state. Before the third edge the request stays X.
  initial begin
    int request;
    if ($value$plusargs("ring_request=%d", request)) begin
      repeat (3) @(posedge clk_ring);
      force dut.\u_core_regs.u_request_sync.d = request[0];
      @(posedge clk_ring);
      release dut.\u_core_regs.u_request_sync.d ;
    end
  end

  // RESETS AND RUN
  initial begin
    int failed;
    void'($value$plusargs("cycles=%d", cycles));
    for (int i = 0; i < OUTPUTS; i++) begin
      bad[i] = 0;
      first[i] = -1;
    end

    fork
      begin
        repeat (ring_reset_cycles) @(posedge clk_ring);
        #1 rst_ring_n = 1'b1;
      end
      begin
        repeat (core_reset_cycles) @(posedge clk_core);
        #0.3 rst_core_n = 1'b1;
      end
    join

    checking = 1'b1;
    wait (checked == cycles);

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (bad[i]) begin
        failed++;
        $display("%s unknown in %0d of %0d cycles, first %0d cycles after both resets", names[i], bad[i], checked,
                 first[i]);
      end
    end
    if (failed)
      $display("XCHECK FAIL %0d of %0d control outputs unknown in %0d core cycles after both resets", failed, OUTPUTS,
               checked);
    else
      $display("XCHECK PASS %0d control outputs known in all %0d core cycles after both resets", OUTPUTS, checked);
    $finish;
  end

endmodule
