// Release port: merges walk beats, late releases and refusals into beats of eight slots.
module baqm_release (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         walk_valid,
  output logic         walk_ready,
  input  logic [255:0] walk_slots,

  input  logic         late_valid,
  output logic         late_ready,
  input  logic [31:0]  late_slot,
  input  logic [3:0]   late_reserve,
  output logic [4:0]   late_free,

  input  logic         refuse_valid,
  output logic         refuse_ready,
  input  logic [17:0]  refuse_handle,

  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [255:0] rel_data,

  output logic [3:0]   count_acked,
  output logic [3:0]   count_lifetime,
  output logic [3:0]   count_retry_limit,
  output logic [3:0]   count_flushed
);

  localparam logic [2:0] REASON_ACKED = 3'd1;
  localparam logic [2:0] REASON_LIFETIME = 3'd2;
  localparam logic [2:0] REASON_RETRY_LIMIT = 3'd3;
  localparam logic [2:0] REASON_REFUSED = 3'd4;
  localparam logic [2:0] REASON_FLUSHED = 3'd5;

  logic         out_valid;
  logic [255:0] out_data;
  logic         skid_valid;
  logic [255:0] skid_data;

  // LATE RELEASE QUEUE AND HELD REFUSAL
  // Late releases wait in a queue as deep as the in-flight FIFO. Every flag that the lanes set keeps an entry for its
  // late release, and a group flags only as many entries as are free, so an acknowledged entry at the head of the
  // in-flight FIFO never waits for the port. Both readies come from flops and not from the walk beat.
  logic        late_held;
  logic [31:0] late_held_slot;
  logic [3:0]  late_write;
  logic [3:0]  late_read;
  logic [4:0]  late_count;
  logic        late_full;
  logic        late_push;
  logic [27:0] late_entry [16];
  logic        refuse_held;
  logic [17:0] refuse_held_handle;
  logic        refuse_clock;
  logic        late_place;
  logic        refuse_place;
  logic        waited;

  logic [4:0]  late_reserved;
  logic [4:0]  reserved_next;

  assign late_ready = ~late_full;
  assign reserved_next = late_reserved + 5'(late_reserve) - 5'(late_place);
  assign late_push = late_valid & ~late_full;
  assign refuse_ready = ~refuse_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_held <= 1'b0;
      late_full <= 1'b0;
      late_count <= 5'd0;
      late_write <= 4'd0;
      late_read <= 4'd0;
      late_reserved <= 5'd0;
      late_free <= 5'd16;
      refuse_held <= 1'b0;
      waited <= 1'b0;
    end else begin
      late_count <= late_count + 5'(late_push) - 5'(late_place);
      late_held <= (late_count + 5'(late_push) - 5'(late_place)) != 5'd0;
      late_full <= (late_count + 5'(late_push) - 5'(late_place)) == 5'd16;
      late_reserved <= reserved_next;
      late_free <= 5'd16 - reserved_next;
      if (late_push) begin
        late_write <= late_write + 4'd1;
      end
      if (late_place) begin
        late_read <= late_read + 4'd1;
      end
      refuse_held <= refuse_held ? ~refuse_place : refuse_valid;
      waited <= (late_held & ~late_place) | (refuse_held & ~refuse_place);
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_late
    logic        late_clock;
    logic [27:0] late_q;

    baqm_clock_gate u_late_gate (
      .clk       (clk),
      .enable    (late_push & (late_write == 4'(e))),
      .scan_en   (scan_en),
      .gated_clk (late_clock)
    );

    always_ff @(posedge late_clock) begin
      late_q <= late_slot[27:0];
    end

    assign late_entry[e] = late_q;
  end

  assign late_held_slot = {1'b1, REASON_ACKED, late_entry[late_read]};

  baqm_clock_gate u_refuse_gate (
    .clk       (clk),
    .enable    (refuse_valid & ~refuse_held),
    .scan_en   (scan_en),
    .gated_clk (refuse_clock)
  );

  always_ff @(posedge refuse_clock) begin
    refuse_held_handle <= refuse_handle;
  end

  // MERGE
  // Late releases and refusals take the lowest free slots of the walk beat, since order between checks is free. After a
  // cycle without a free slot for them the walk waits one cycle, so a stream of full walk beats cannot hold them back.
  logic         space;
  logic         walk_take;
  logic [7:0]   walk_used;
  logic [7:0]   free;
  logic [7:0]   late_position;
  logic [7:0]   late_taken;
  logic [7:0]   free_after_late;
  logic [7:0]   refuse_position;
  logic [7:0]   refuse_taken;
  logic [31:0]  refuse_slot;
  logic         in_valid;
  logic [255:0] in_data;

  assign space = ~skid_valid;
  assign walk_ready = space & ~waited;
  assign walk_take = walk_valid & ~waited;

  for (genvar k = 0; k < 8; k++) begin : g_used
    assign walk_used[k] = walk_take & walk_slots[32*k + 31];
  end

  assign free = ~walk_used;
  assign late_position = free & (~free + 8'd1);
  assign late_place = late_held & (free != 8'd0) & space;
  assign late_taken = late_place ? late_position : 8'd0;
  assign free_after_late = free & ~late_taken;
  assign refuse_position = free_after_late & (~free_after_late + 8'd1);
  assign refuse_place = refuse_held & (free_after_late != 8'd0) & space;
  assign refuse_taken = refuse_place ? refuse_position : 8'd0;
  assign refuse_slot = {1'b1, REASON_REFUSED, 6'd0, 4'd0, refuse_held_handle};
  assign in_valid = space & ((walk_used != 8'd0) | late_place | refuse_place);

  for (genvar k = 0; k < 8; k++) begin : g_merge
    assign in_data[32*k +: 32] = ({32{walk_used[k]}} & walk_slots[32*k +: 32]) | ({32{late_taken[k]}} & late_held_slot) | ({32{refuse_taken[k]}} & refuse_slot);
  end

  // OUTPUT REGISTER AND SKID ENTRY
  // rel_ready reaches only the two clock gate enables and the valid flags, so a beat can leave every cycle.
  logic out_load;
  logic out_clock;
  logic skid_load;
  logic skid_clock;
  logic taken;

  assign out_load = (~out_valid | rel_ready) & (skid_valid | in_valid);
  assign skid_load = in_valid & out_valid & ~rel_ready;
  assign taken = out_valid & rel_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (~out_valid | rel_ready) begin
        out_valid <= skid_valid | in_valid;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (~out_valid | rel_ready) begin
        skid_valid <= 1'b0;
      end
    end
  end

  baqm_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  baqm_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
  end

  assign rel_valid = out_valid & port_rst_n;
  assign rel_data = out_data;

  // COUNTS OF TAKEN BEATS
  logic [3:0] beat_acked;
  logic [3:0] beat_lifetime;
  logic [3:0] beat_retry_limit;
  logic [3:0] beat_flushed;

  always_comb begin
    logic [2:0] reason;
    beat_acked = 4'd0;
    beat_lifetime = 4'd0;
    beat_retry_limit = 4'd0;
    beat_flushed = 4'd0;
    for (int k = 0; k < 8; k++) begin
      reason = out_data[32*k + 28 +: 3];
      beat_acked = beat_acked + 4'(out_data[32*k + 31] & (reason == REASON_ACKED));
      beat_lifetime = beat_lifetime + 4'(out_data[32*k + 31] & (reason == REASON_LIFETIME));
      beat_retry_limit = beat_retry_limit + 4'(out_data[32*k + 31] & (reason == REASON_RETRY_LIMIT));
      beat_flushed = beat_flushed + 4'(out_data[32*k + 31] & (reason == REASON_FLUSHED));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !taken) begin
      count_acked <= 4'd0;
      count_lifetime <= 4'd0;
      count_retry_limit <= 4'd0;
      count_flushed <= 4'd0;
    end else begin
      count_acked <= beat_acked;
      count_lifetime <= beat_lifetime;
      count_retry_limit <= beat_retry_limit;
      count_flushed <= beat_flushed;
    end
  end

endmodule
