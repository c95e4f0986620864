// Queue of the aggregation builder's sent reports, each applied to its agreement by a window op.
module baqm_sent (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        agg_sent_valid,
  input  logic [31:0] agg_sent_data,

  output logic        sent_valid,
  input  logic        sent_ready,
  output logic [5:0]  sent_index,
  input  logic        sent_done,
  output logic [11:0] done_high,
  output logic [8:0]  done_retries,
  output logic        ev_overflow
);

  localparam int DEPTH = 8;

  // PORT REGISTER
  logic        report_valid;
  logic [26:0] report;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= agg_sent_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (agg_sent_valid) begin
      report <= {agg_sent_data[26:18], agg_sent_data[17:6], agg_sent_data[5:0]};
    end
  end

  // QUEUE
  // A report is granted a window op from the grant pointer and read in that op's W1 from the done pointer, so a
  // granted report stays in its entry until it has been applied.
  logic [26:0] entry [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  grant_pointer;
  logic [2:0]  done_pointer;
  logic [3:0]  used;
  logic [3:0]  waiting;
  logic        push;

  assign push = report_valid & (used != 4'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      grant_pointer <= 3'd0;
      done_pointer <= 3'd0;
      used <= 4'd0;
      waiting <= 4'd0;
      ev_overflow <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (sent_ready) begin
        grant_pointer <= grant_pointer + 3'd1;
      end
      if (sent_done) begin
        done_pointer <= done_pointer + 3'd1;
      end
      used <= used + 4'(push) - 4'(sent_done);
      waiting <= waiting + 4'(push) - 4'(sent_ready);
      ev_overflow <= report_valid & ~push;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clock;
    logic [26:0] entry_q;

    baqm_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 3'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= report;
    end

    assign entry[e] = entry_q;
  end

  assign sent_valid = waiting != 4'd0;
  assign sent_index = entry[grant_pointer][5:0];
  assign done_high = entry[done_pointer][17:6];
  assign done_retries = entry[done_pointer][26:18];

endmodule
