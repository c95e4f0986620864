// One record lane: release, lifetime and retry decision for one slot a cycle.
module baqm_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        in_valid,
  input  logic [1:0]  in_code,
  input  logic        in_unsent,
  input  logic        in_off_air,
  input  logic [31:0] in_record,
  input  logic        in_flight,
  input  logic        in_flagged,
  input  logic        in_present,
  input  logic [5:0]  agreement,
  input  logic [3:0]  retry_limit,
  input  logic [9:0]  lifetime,
  input  logic        flush,
  input  logic [9:0]  time_now,

  output logic [31:0] out_slot,
  output logic [1:0]  out_outcome,
  output logic        out_retry,
  output logic [3:0]  out_count,
  output logic        out_age,
  output logic        flag
);

  localparam logic [1:0] CODE_RELEASE = 2'd1;
  localparam logic [1:0] CODE_FAILURE = 2'd2;
  localparam logic [1:0] CODE_LIFETIME = 2'd3;

  localparam logic [1:0] OUTCOME_NONE = 2'd0;
  localparam logic [1:0] OUTCOME_DROPPED = 2'd2;
  localparam logic [1:0] OUTCOME_RETRIED = 2'd3;

  localparam logic [2:0] REASON_ACKED = 3'd1;
  localparam logic [2:0] REASON_LIFETIME = 3'd2;
  localparam logic [2:0] REASON_RETRY_LIMIT = 3'd3;
  localparam logic [2:0] REASON_FLUSHED = 3'd5;

  logic [17:0] handle;
  logic [9:0]  enqueue_time;
  logic [3:0]  count;
  logic [9:0]  age;
  logic        expired;
  logic [4:0]  count_next;
  logic        over_limit;

  assign handle = in_record[17:0];
  assign enqueue_time = in_record[27:18];
  assign count = in_record[31:28];
  assign age = time_now - enqueue_time;
  assign expired = age > lifetime;
  assign count_next = {1'b0, count} + 5'd1;
  assign over_limit = count_next > {1'b0, retry_limit};

  // DECISION
  logic       release_slot;
  logic [2:0] reason;
  logic [3:0] slot_count;
  logic [1:0] outcome;
  logic       retry;
  logic       reset_age;

  // A slot that was in flight when its check read the window is left alone, except that an acknowledgement
  // of it is flagged in its FIFO entry, or released here when that entry has already left; the lane result then
  // completes the slot, which the block-ack could not do while the MPDU was in flight. An entry flagged before the
  // check is already on its way out. An MPDU past its lifetime that is in flight, or not yet offered, cannot be
  // released, so its age is set back to one past the lifetime instead. Beyond the highest SN on the air the window
  // gives the failure code only to MPDUs that the selector skipped, which leave here whatever their age.
  always_comb begin
    release_slot = 1'b0;
    reason = REASON_ACKED;
    slot_count = count;
    outcome = OUTCOME_NONE;
    retry = 1'b0;
    reset_age = 1'b0;
    flag = 1'b0;
    case (in_code)
      CODE_RELEASE: begin
        if (in_flight & in_flagged) begin
          outcome = OUTCOME_NONE;
        end else if (in_flight & in_present) begin
          flag = in_valid;
        end else if (in_flight) begin
          release_slot = 1'b1;
          outcome = OUTCOME_DROPPED;
        end else begin
          release_slot = 1'b1;
        end
        reason = flush ? REASON_FLUSHED : REASON_ACKED;
      end
      CODE_FAILURE: begin
        if (in_flight) begin
          reset_age = expired;
        end else if (expired | in_off_air) begin
          release_slot = 1'b1;
          reason = REASON_LIFETIME;
          outcome = OUTCOME_DROPPED;
        end else if (over_limit) begin
          release_slot = 1'b1;
          reason = REASON_RETRY_LIMIT;
          outcome = OUTCOME_DROPPED;
        end else begin
          outcome = OUTCOME_RETRIED;
          retry = 1'b1;
        end
      end
      CODE_LIFETIME: begin
        if (in_flight) begin
          reset_age = expired;
        end else if (expired) begin
          release_slot = 1'b1;
          reason = REASON_LIFETIME;
          outcome = OUTCOME_DROPPED;
        end
      end
      default: begin
        reset_age = in_unsent & ~flush & expired;
      end
    endcase
  end

  // OUTPUT REGISTER
  logic slot_clock;

  baqm_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    if (in_valid & release_slot) begin
      out_slot <= {1'b1, reason, agreement, slot_count, handle};
    end else begin
      out_slot <= 32'd0;
    end
    out_outcome <= outcome;
    out_retry <= in_valid & retry;
    out_age <= in_valid & reset_age;
    out_count <= count_next[3:0];
  end

endmodule
