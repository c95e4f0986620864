// Pending sent reports of the aggregation builder, one entry per agreement, each applied by a window op.
module baqm_sent (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        agg_sent_valid,
  input  logic [31:0] agg_sent_data,

  output logic        sent_valid,
  input  logic        sent_ready,
  output logic [5:0]  sent_index,
  output logic [11:0] done_high,
  output logic [8:0]  done_retries
);

  // PORT REGISTER
  logic        report_valid;
  logic [5:0]  report_index;
  logic [11:0] report_high;
  logic [8:0]  report_retries;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= agg_sent_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (agg_sent_valid) begin
      report_index <= agg_sent_data[5:0];
      report_high <= agg_sent_data[17:6];
      report_retries <= agg_sent_data[26:18];
    end
  end

  // PICK
  // The pick is registered. It is one cycle stale after a grant, when the arbiter grants no op, and it is masked
  // then all the same.
  logic [63:0] pending;
  logic        pick_valid;
  logic [5:0]  pick_index;
  logic [5:0]  pick_start;
  logic        pick_found;
  logic [7:0]  pick_next;
  logic        granted;

  baqm_first_set u_pick (
    .vector  ({192'd0, pending}),
    .start   ({2'd0, pick_start}),
    .found   (pick_found),
    .wrapped (),
    .index   (pick_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_index <= 6'd0;
      pick_start <= 6'd0;
      granted <= 1'b0;
    end else begin
      pick_valid <= pick_found;
      pick_index <= pick_next[5:0];
      granted <= sent_ready;
      if (sent_ready) begin
        pick_start <= pick_index + 6'd1;
      end
    end
  end

  assign sent_valid = pick_valid & ~granted;
  assign sent_index = pick_index;

  // TABLE
  // A report merges into its agreement's pending entry. An entry granted in the same cycle has been taken by its op,
  // so the report starts a fresh one. Each entry is a register of its own behind its own clock gate; the arrays
  // below only name their outputs, so no reader takes the table for a memory written on 64 clocks.
  logic [11:0] entry_high [64];
  logic [8:0]  entry_retries [64];
  logic        merge;
  logic [11:0] old_high;
  logic [8:0]  old_retries;
  logic [11:0] high_step;
  logic [9:0]  retry_sum;
  logic [11:0] new_high;
  logic [8:0]  new_retries;

  assign old_high = entry_high[report_index];
  assign old_retries = entry_retries[report_index];
  assign merge = pending[report_index] & ~(sent_ready & (pick_index == report_index));

  // The highest SN moves only forward, modulo 4096, because a PPDU of retries alone reports a lower one. A sum of
  // retries beyond nine bits is held at 511, which no count reaches, so the merged report is still refused.
  assign high_step = report_high - old_high;
  assign retry_sum = {1'b0, report_retries} + {1'b0, old_retries};
  assign new_high = (merge & high_step[11]) ? old_high : report_high;
  assign new_retries = ~merge ? report_retries : (retry_sum[9] ? 9'd511 : retry_sum[8:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 64'd0;
    end else begin
      for (int a = 0; a < 64; a++) begin
        if (report_valid & (report_index == 6'(a))) begin
          pending[a] <= 1'b1;
        end else if (sent_ready & (pick_index == 6'(a))) begin
          pending[a] <= 1'b0;
        end
      end
    end
  end

  for (genvar a = 0; a < 64; a++) begin : g_entry
    logic        entry_clock;
    logic [11:0] high_q;
    logic [8:0]  retries_q;

    baqm_clock_gate u_gate (
      .clk       (clk),
      .enable    (report_valid & (report_index == 6'(a))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      high_q <= new_high;
      retries_q <= new_retries;
    end

    assign entry_high[a] = high_q;
    assign entry_retries[a] = retries_q;
  end

  // GRANTED REPORT
  // The op reads the report in W1, three cycles after its grant, and the next grant may come two cycles after
  // this one, so the values are held one stage further.
  logic        grant_clock;
  logic [20:0] grant_report;
  logic [20:0] apply_report;

  baqm_clock_gate u_grant_gate (
    .clk       (clk),
    .enable    (sent_ready),
    .scan_en   (scan_en),
    .gated_clk (grant_clock)
  );

  always_ff @(posedge grant_clock) begin
    grant_report <= {entry_retries[pick_index], entry_high[pick_index]};
  end

  always_ff @(posedge clk) begin
    apply_report <= grant_report;
  end

  assign done_high = apply_report[11:0];
  assign done_retries = apply_report[20:12];

endmodule
