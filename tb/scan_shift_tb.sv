module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 32;
  localparam int SHOWN = 4;  // mismatches printed per chain

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // SHIFT MODE CLOCKS
  always #5ns clk_core = ~clk_core;
  always #5ns clk_ring = ~clk_ring;

  baqm dut (
    .clk_core, .clk_ring,
    .rst_core_n(1'b1), .rst_ring_n(1'b1),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in, .scan_out,
    .ba_valid(1'b0), .ba_last(1'b0), .ba_data('0), .ba_ready(),
    .agg_valid(), .agg_data(), .agg_flush(), .agg_credit(1'b0), .agg_sent_valid(1'b0), .agg_sent_data('0),
    .enq_valid(1'b0), .enq_data('0), .enq_ready(),
    .rel_valid(), .rel_data(), .rel_ready(1'b0),
    .time_base('0),
    .ring_in_valid(1'b0), .ring_in_data('0), .ring_out_valid(), .ring_out_data()
  );

  // CHAINS FROM THE NETLIST
  int length [CHAINS];
  int invert [CHAINS];
  int wrong [CHAINS];
  int longest;
  int cycles;

  // PATTERN
  // An alternating stretch fills every chain, then a single one walks through zeros, so that a chain that is
  // longer or shorter by any count is caught.
  function automatic logic stimulus(int chain, int cycle);
    if (cycle < longest) return 1'((cycle + chain) % 2);
    return 1'(cycle == longest + 4 + chain);
  endfunction

  int errors [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]) ||
          !$value$plusargs($sformatf("wrong%0d=%%d", chain), wrong[chain])) begin
        $display("chain %0d: no length, polarity or link count given", chain);
        $display("SCAN SHIFT FAIL");
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
      errors[chain] = 0;
    end
    cycles = 2 * longest + MARGIN;

    // SHIFT
    // Each falling edge of clk_core first reads scan_out, which shows the bit put in length cycles before, and
    // then presents the next bit.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          automatic int bit_index = cycle - length[chain];
          automatic logic expected = stimulus(chain, bit_index) ^ 1'(invert[chain]);
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < SHOWN)
              $display("chain %0d: cycle %0d, bit %0d of the pattern: scan_out is %b, expected %b",
                       chain, cycle, bit_index, scan_out[chain], expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = stimulus(chain, cycle);
      end
    end

    // RESULTS
    begin
      automatic int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit pass = errors[chain] == 0 && wrong[chain] == 0;
        automatic string polarity = invert[chain] != 0 ? "inverted" : "true";
        $display("chain %0d: length %0d, polarity %s, %0d of %0d bits wrong, %0d links off the table, %s",
                 chain, length[chain], polarity, errors[chain],
                 cycles - length[chain], wrong[chain], pass ? "PASS" : "FAIL");
        if (!pass) failed++;
      end
      $display("%0d cycles at 100 MHz on both clocks", cycles);
      if (failed != 0) begin
        $display("SCAN SHIFT FAIL");
        $fatal(1);
      end
      $display("SCAN SHIFT PASS");
      $finish;
    end
  end

endmodule
