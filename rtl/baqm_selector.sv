// Offer selection, credit counter, in-flight FIFO and the offer register of the credit link.
module baqm_selector (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [9:0]       time_now,

  input  logic [63:0]      active,
  input  logic [63:0]      offer_ready,
  output logic [63:0]      ptr_select,
  input  logic [11:0]      ptr_ntx,
  input  logic [9:0]       ptr_lifetime,
  output logic             ptr_advance,
  output logic [5:0]       ptr_advance_index,

  input  logic [63:0]      op_block,
  input  logic [63:0]      walk_busy,
  input  logic             pick_hold,
  input  logic             retry_write,
  input  logic [5:0]       retry_index,
  input  logic             retry_valid,
  input  logic [11:0]      retry_sn,
  input  logic             retry_release,
  output logic             rt_valid,
  input  logic             rt_ready,
  output logic [5:0]       rt_agreement,
  output logic [7:0]       rt_slot,
  output logic [15:0]      fifo_live,
  output logic [15:0][5:0] fifo_agreement,
  output logic [15:0][7:0] fifo_slot,
  output logic [15:0]      fifo_flag,
  input  logic [15:0]      flag_set,
  output logic [15:0]      entry_present,

  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [5:0]       rd_agreement,
  output logic [7:0]       rd_slot,
  output logic [3:0]       rd_tag,
  input  logic             ret_valid,
  input  logic [3:0]       ret_tag,
  input  logic [31:0]      ret_record,

  input  logic             credit,
  output logic             agg_valid,
  output logic [63:0]      agg_data,

  output logic             late_valid,
  input  logic             late_ready,
  output logic [31:0]      late_slot,
  output logic             complete_valid,
  input  logic             complete_ready,
  output logic [5:0]       complete_agreement,
  output logic [7:0]       complete_slot,
  output logic [3:0]       complete_entry,
  output logic             complete_skip,
  input  logic             complete_done,

  input  logic [5:0]       query_index,
  output logic             query_busy,

  output logic [4:0]       credits_free,
  output logic [4:0]       credits_in_flight,
  output logic             ev_offer,
  output logic             ev_retry_offer,
  output logic             ev_credit_error
);

  localparam logic [1:0] CREDIT_WAIT = 2'd0;
  localparam logic [1:0] CREDIT_BURST = 2'd1;
  localparam logic [1:0] CREDIT_RUN = 2'd2;

  // Lowest set bit of four, sixteen and 64, as trees of four.
  function automatic logic [1:0] lowest_4(input logic [3:0] bits);
    lowest_4[1] = ~bits[0] & ~bits[1];
    lowest_4[0] = ~bits[0] & (bits[1] | ~bits[2]);
  endfunction

  function automatic logic [3:0] lowest_16(input logic [15:0] bits);
    logic [3:0] group_any;
    logic [1:0] group_low [4];
    logic [1:0] group;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |bits[4 * g +: 4];
      group_low[g] = lowest_4(bits[4 * g +: 4]);
    end
    group = lowest_4(group_any);
    lowest_16 = {group, group_low[group]};
  endfunction

  function automatic logic [5:0] lowest_64(input logic [63:0] bits);
    logic [3:0] group_any;
    logic [3:0] group_low [4];
    logic [1:0] group;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |bits[16 * g +: 16];
      group_low[g] = lowest_16(bits[16 * g +: 16]);
    end
    group = lowest_4(group_any);
    lowest_64 = {group, group_low[group]};
  endfunction

  // First set bit at or after the start, modulo 64.
  function automatic logic [5:0] first_64(input logic [63:0] bits, input logic [5:0] start);
    logic [63:0] upper;
    for (int a = 0; a < 64; a++) begin
      upper[a] = bits[a] & (6'(a) >= start);
    end
    first_64 = (|upper) ? lowest_64(upper) : lowest_64(bits);
  endfunction

  // RETRY TABLE
  // The window writes the first retry-pending MPDU of an agreement after every op; a retry offer then marks the
  // agreement until its retry-taken op lands, so the same MPDU is never offered twice. The writes come from the
  // window unit and are registered here first.
  logic        retry_write_q;
  logic [5:0]  retry_index_q;
  logic        retry_valid_q;
  logic [11:0] retry_sn_q;
  logic        retry_release_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_write_q <= 1'b0;
    end else begin
      retry_write_q <= retry_write;
    end
  end

  always_ff @(posedge clk) begin
    if (retry_write) begin
      retry_index_q <= retry_index;
      retry_valid_q <= retry_valid;
      retry_sn_q <= retry_sn;
      retry_release_q <= retry_release;
    end
  end

  logic [63:0] retry_pending;
  logic [63:0] retry_flying;
  logic [11:0] retry_table [64];
  logic        p1_valid;
  logic [5:0]  p1_agreement;
  logic [63:0] p1_select;                        // p1_agreement, one-hot
  logic        p1_retry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_pending <= 64'd0;
      retry_flying <= 64'd0;
    end else begin
      for (int a = 0; a < 64; a++) begin
        if (retry_write_q & (retry_index_q == 6'(a))) begin
          retry_pending[a] <= retry_valid_q;
        end
        if (p1_valid & p1_retry & (p1_agreement == 6'(a))) begin
          retry_flying[a] <= 1'b1;
        end else if (retry_write_q & retry_release_q & (retry_index_q == 6'(a))) begin
          retry_flying[a] <= 1'b0;
        end
      end
    end
  end

  for (genvar a = 0; a < 64; a++) begin : g_retry
    logic        retry_clock;
    logic [11:0] retry_q;

    baqm_clock_gate u_retry_gate (
      .clk       (clk),
      .enable    (retry_write_q & (retry_index_q == 6'(a))),
      .scan_en   (scan_en),
      .gated_clk (retry_clock)
    );

    always_ff @(posedge retry_clock) begin
      retry_q <= retry_sn_q;
    end

    assign retry_table[a] = retry_q;
  end

  // CREDITS
  logic [1:0] credit_state;
  logic [4:0] credit_count;
  logic [4:0] offers_out;
  logic [4:0] credits_owed;
  logic       credit_taken;
  logic       credit_error;
  logic       pick;
  logic       offer_load;
  logic       offer_void;
  logic       void_returned;
  logic       credit_apply;

  assign credit_taken = credit & (((credit_state != CREDIT_RUN) & (credit_count != 5'd16))
                                | ((credit_state == CREDIT_RUN) & (offers_out != 5'd0)));
  assign credit_error = credit & ~credit_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_state <= CREDIT_WAIT;
      credit_count <= 5'd0;
      offers_out <= 5'd0;
      credits_owed <= 5'd0;
    end else begin
      case (credit_state)
        CREDIT_WAIT: begin
          if (credit) begin
            credit_state <= CREDIT_BURST;
          end
        end
        CREDIT_BURST: begin
          if (!credit) begin
            credit_state <= CREDIT_RUN;
          end
        end
        default: begin
        end
      endcase
      credit_count <= credit_count + 5'(credit_taken) + 5'(void_returned) - 5'(p1_valid);
      offers_out <= offers_out + 5'(ev_offer) - 5'((credit_state == CREDIT_RUN) & credit_taken);
      credits_owed <= credits_owed + 5'((credit_state == CREDIT_RUN) & credit_taken) - 5'(credit_apply);
    end
  end

  assign credits_free = credit_count - 5'(p1_valid);
  assign credits_in_flight = offers_out;

  // IN-FLIGHT FIFO
  // Entries leave in pick order. The read pointer requests records, the offer pointer offers or voids an entry (a new
  // MPDU past its lifetime, or one of an agreement no longer active), the credit pointer applies returned credits and
  // skips void entries, and the head releases acknowledged entries late.
  logic [15:0]       entry_valid;
  logic [15:0]       entry_requested;
  logic [15:0]       entry_loaded;
  logic [15:0]       entry_offered;
  logic [15:0]       entry_credited;
  logic [15:0]       entry_void;
  logic [15:0]       entry_flag;
  logic [15:0]       entry_retry;
  logic [5:0]        entry_agreement [16];
  logic [11:0]       entry_sn [16];
  logic [9:0]        entry_lifetime [16];
  logic [31:0]       entry_record [16];
  logic [3:0]        head;
  logic [3:0]        tail;
  logic [3:0]        read_pointer;
  logic [3:0]        offer_pointer;
  logic [3:0]        credit_pointer;
  logic [4:0]        entry_count;
  // The 4-bit pointers cannot tell a full FIFO that the credit pointer has passed from one that it has not started,
  // so two counts say where it stands: the entries it has still to pass, and those it has passed that have not left.
  logic [4:0]        credit_ahead;
  logic [4:0]        credit_behind;
  logic              push;
  logic              pop;
  logic [11:0]       push_sn;
  logic              read_take;
  logic              offer_ready_entry;
  logic              offer_expired;
  logic [9:0]        offer_age;

  assign push = p1_valid;
  // The picked agreement reads the retry table through its one-hot copy, so no index fans out over the 64 entries.
  logic [11:0] retry_picked;

  always_comb begin
    retry_picked = 12'd0;
    for (int a = 0; a < 64; a++) begin
      retry_picked = retry_picked | ({12{p1_select[a]}} & retry_table[a]);
    end
  end

  assign push_sn = p1_retry ? retry_picked : ptr_ntx;
  // A record is requested in the cycle its MPDU is picked when no older request waits.
  logic older_unread;
  logic fresh_take;

  assign older_unread = entry_valid[read_pointer] & ~entry_requested[read_pointer];
  assign rd_valid = older_unread | p1_valid;
  assign rd_agreement = older_unread ? entry_agreement[read_pointer] : p1_agreement;
  assign rd_slot = older_unread ? entry_sn[read_pointer][7:0] : push_sn[7:0];
  assign rd_tag = read_pointer;
  assign read_take = rd_valid & rd_ready;
  assign fresh_take = read_take & ~older_unread;

  // The record may be offered straight from the store's return, in the cycle it is written to its entry.
  logic        offer_has;
  logic [31:0] offer_record;

  assign offer_has = entry_loaded[offer_pointer] | (ret_valid & (ret_tag == offer_pointer));
  assign offer_record = entry_loaded[offer_pointer] ? entry_record[offer_pointer] : ret_record;
  assign offer_ready_entry = entry_valid[offer_pointer] & offer_has & ~entry_offered[offer_pointer]
                           & ~entry_void[offer_pointer];
  assign offer_age = time_now - offer_record[27:18];
  assign offer_expired = (~entry_retry[offer_pointer] & (offer_age > entry_lifetime[offer_pointer]))
                       | ~active[entry_agreement[offer_pointer]];
  assign offer_load = offer_ready_entry & ~offer_expired;
  assign offer_void = offer_ready_entry & offer_expired;

  assign credit_apply = entry_valid[credit_pointer] & entry_offered[credit_pointer] & ~entry_credited[credit_pointer]
                      & (credits_owed != 5'd0);

  // An entry that the credit pointer has passed is credited or void, so only a skip could pass it a second time.
  logic credit_skip;

  assign credit_skip = entry_valid[credit_pointer] & entry_void[credit_pointer] & (credit_ahead != 5'd0);

  // An acknowledged entry at the head is released, and a window op completes its slot; the entry counts as in
  // flight until that op lands, so no check meets the MPDU in between. A void entry leaves once a window op has
  // been granted that marks its slot as skipped, which the op ignores for an agreement no longer active. That op
  // carries the upper SN bits in place of the entry, so that it never marks a later MPDU in the same slot.
  // A flag wins over the void, since the check that set it has left the MPDU to the late release. A flag can land
  // on the edge that grants the skip op, so each kind of op is asked once, and the pop waits for the late-release
  // op whenever the entry is flagged.
  logic head_done;
  logic head_late;
  logic head_skip;
  logic late_sent;
  logic late_asked;
  logic skip_asked;
  logic complete_landed;

  assign head_done = entry_valid[head] & (entry_credited[head] | (entry_void[head] & (credit_behind != 5'd0)));
  assign head_late = entry_flag[head];
  assign head_skip = entry_void[head] & ~entry_flag[head];
  assign late_valid = head_done & head_late & ~late_sent;
  assign late_slot = {1'b1, 3'd1, entry_agreement[head], entry_record[head][31:28], entry_record[head][17:0]};
  assign complete_valid = head_done & ((head_late & ~late_asked) | (head_skip & ~skip_asked));
  assign complete_agreement = entry_agreement[head];
  assign complete_slot = entry_sn[head][7:0];
  assign complete_entry = head_skip ? entry_sn[head][11:8] : head;
  assign complete_skip = head_skip;
  assign pop = head_done & (head_late ? ((late_sent | late_ready) & (complete_landed | complete_done))
                                      : (~entry_void[head] | skip_asked));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_sent <= 1'b0;
      late_asked <= 1'b0;
      skip_asked <= 1'b0;
      complete_landed <= 1'b0;
    end else if (pop) begin
      late_sent <= 1'b0;
      late_asked <= 1'b0;
      skip_asked <= 1'b0;
      complete_landed <= 1'b0;
    end else begin
      if (complete_done) begin
        complete_landed <= 1'b1;
      end
      if (late_valid & late_ready) begin
        late_sent <= 1'b1;
      end
      if (complete_valid & complete_ready & head_late) begin
        late_asked <= 1'b1;
      end
      if (complete_valid & complete_ready & head_skip) begin
        skip_asked <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 16'd0;
      head <= 4'd0;
      tail <= 4'd0;
      read_pointer <= 4'd0;
      offer_pointer <= 4'd0;
      credit_pointer <= 4'd0;
      entry_count <= 5'd0;
      credit_ahead <= 5'd0;
      credit_behind <= 5'd0;
    end else begin
      if (push) begin
        entry_valid[tail] <= 1'b1;
        tail <= tail + 4'd1;
      end
      if (pop) begin
        entry_valid[head] <= 1'b0;
        head <= head + 4'd1;
      end
      if (read_take) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (offer_load | offer_void) begin
        offer_pointer <= offer_pointer + 4'd1;
      end
      if (credit_apply | credit_skip) begin
        credit_pointer <= credit_pointer + 4'd1;
      end
      entry_count <= entry_count + 5'(push) - 5'(pop);
      credit_ahead <= credit_ahead + 5'(push) - 5'(credit_apply | credit_skip);
      credit_behind <= credit_behind + 5'(credit_apply | credit_skip) - 5'(pop);
    end
  end


  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic        static_clock;
    logic        record_clock;
    logic [28:0] static_q;
    logic [31:0] record_q;

    baqm_clock_gate u_static_gate (
      .clk       (clk),
      .enable    (push & (tail == 4'(e))),
      .scan_en   (scan_en),
      .gated_clk (static_clock)
    );

    always_ff @(posedge static_clock) begin
      static_q <= {ptr_lifetime, p1_retry, push_sn, p1_agreement};
    end

    baqm_clock_gate u_record_gate (
      .clk       (clk),
      .enable    (ret_valid & (ret_tag == 4'(e))),
      .scan_en   (scan_en),
      .gated_clk (record_clock)
    );

    always_ff @(posedge record_clock) begin
      record_q <= ret_record;
    end

    assign entry_agreement[e] = static_q[5:0];
    assign entry_sn[e] = static_q[17:6];
    assign entry_retry[e] = static_q[18];
    assign entry_lifetime[e] = static_q[28:19];
    assign entry_record[e] = record_q;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (push & (tail == 4'(e))) begin
        entry_requested[e] <= fresh_take;
        entry_loaded[e] <= 1'b0;
        entry_offered[e] <= 1'b0;
        entry_credited[e] <= 1'b0;
        entry_void[e] <= 1'b0;
        entry_flag[e] <= 1'b0;
      end else begin
        if (read_take & (read_pointer == 4'(e))) begin
          entry_requested[e] <= 1'b1;
        end
        if (ret_valid & (ret_tag == 4'(e))) begin
          entry_loaded[e] <= 1'b1;
        end
        if (offer_load & (offer_pointer == 4'(e))) begin
          entry_offered[e] <= 1'b1;
        end
        if (offer_void & (offer_pointer == 4'(e))) begin
          entry_void[e] <= 1'b1;
        end
        if (credit_apply & (credit_pointer == 4'(e))) begin
          entry_credited[e] <= 1'b1;
        end
        if (flag_set[e]) begin
          entry_flag[e] <= 1'b1;
        end
      end
    end
  end

  // Entries whose credit is applied on this edge are left out; acknowledged entries stay in until their slot is
  // completed, after which a later offer may use the same slot.
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      fifo_live[e] = entry_valid[e] & ~(complete_landed & (head == 4'(e)))
                   & (entry_flag[e] | (~entry_credited[e] & ~entry_void[e]
                                       & ~(credit_apply & (credit_pointer == 4'(e)))));
      fifo_agreement[e] = entry_agreement[e];
      fifo_slot[e] = entry_sn[e][7:0];
      fifo_flag[e] = entry_flag[e];
    end
  end

  // An entry leaving on this edge no longer takes a flag, so the lane releases its MPDU itself.
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      entry_present[e] = entry_valid[e] & ~(pop & (head == 4'(e)));
    end
  end

  // RETRY-TAKEN REQUESTS
  logic [5:0] rt_queue_agreement [4];
  logic [7:0] rt_queue_slot [4];
  logic [1:0] rt_head;
  logic [2:0] rt_count;
  logic       rt_push;
  logic       rt_pop;

  assign rt_push = p1_valid & p1_retry;
  assign rt_pop = rt_valid & rt_ready;
  assign rt_valid = rt_count != 3'd0;
  assign rt_agreement = rt_queue_agreement[rt_head];
  assign rt_slot = rt_queue_slot[rt_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rt_head <= 2'd0;
      rt_count <= 3'd0;
    end else begin
      if (rt_pop) begin
        rt_head <= rt_head + 2'd1;
      end
      rt_count <= rt_count + 3'(rt_push) - 3'(rt_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rt_push) begin
      rt_queue_agreement[rt_head + rt_count[1:0]] <= p1_agreement;
      rt_queue_slot[rt_head + rt_count[1:0]] <= retry_picked[7:0];
    end
  end

  // PICK
  // Next transmit moves at the end of P1, so the agreement picked in the cycle before is masked out.
  logic [63:0] retry_ok;
  logic [63:0] eligible;
  logic [63:0] recent;
  logic [5:0]  rr_pointer;
  logic [5:0]  pick_agreement;
  logic        pick_room;
  logic        rt_room;

  assign rt_room = (rt_count + 3'(p1_valid & p1_retry)) < 3'd4;
  assign retry_ok = active & retry_pending & ~retry_flying & ~op_block & ~walk_busy & {64{rt_room}};

  always_comb begin
    recent = 64'd0;
    if (p1_valid) begin
      recent[p1_agreement] = 1'b1;
    end
  end

  // Retries go first within an agreement, so a new MPDU waits while the agreement has a retry pending.
  assign eligible = ((offer_ready & ~retry_pending) | retry_ok) & ~recent;
  // The counter takes a pick one edge late, off the eligibility's path, so the pick of the cycle before still counts
  // against it here.
  assign pick_room = (credit_state == CREDIT_RUN) & (credit_count != 5'(p1_valid))
                   & ((entry_count + 5'(p1_valid)) < 5'd16);
  assign pick = pick_room & (|eligible) & ~pick_hold;
  assign pick_agreement = first_64(eligible, rr_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      rr_pointer <= 6'd0;
    end else begin
      p1_valid <= pick;
      if (pick) begin
        rr_pointer <= pick_agreement + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      p1_agreement <= pick_agreement;
      p1_retry <= retry_ok[pick_agreement];
    end
  end

  logic p1_select_clock;

  baqm_clock_gate u_p1_select_gate (
    .clk       (clk),
    .enable    (pick),
    .scan_en   (scan_en),
    .gated_clk (p1_select_clock)
  );

  always_ff @(posedge p1_select_clock) begin
    for (int a = 0; a < 64; a++) begin
      p1_select[a] <= pick_agreement == 6'(a);
    end
  end

  assign ptr_select = p1_select;
  assign ptr_advance = p1_valid & ~p1_retry;
  assign ptr_advance_index = p1_agreement;

  // OFFER REGISTER
  logic        offer_valid_q;
  logic [63:0] offer_data_q;
  logic        offer_clock;

  // The counters take the offer and the skipped MPDU's credit one edge late, off the expiry check's path; the
  // builder cannot return the credit of an offer sooner than that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid_q <= 1'b0;
      void_returned <= 1'b0;
      ev_offer <= 1'b0;
      ev_retry_offer <= 1'b0;
      ev_credit_error <= 1'b0;
    end else begin
      offer_valid_q <= offer_load;
      void_returned <= offer_void;
      ev_offer <= offer_load;
      ev_retry_offer <= offer_load & entry_retry[offer_pointer];
      ev_credit_error <= credit_error;
    end
  end

  baqm_clock_gate u_offer_gate (
    .clk       (clk),
    .enable    (offer_load),
    .scan_en   (scan_en),
    .gated_clk (offer_clock)
  );

  always_ff @(posedge offer_clock) begin
    offer_data_q <= {23'd0, entry_retry[offer_pointer], offer_record[31:28], offer_record[17:0],
                     entry_sn[offer_pointer], entry_agreement[offer_pointer]};
  end

  assign agg_valid = offer_valid_q;
  assign agg_data = offer_data_q;

  // TEAR-DOWN QUERY
  always_comb begin
    query_busy = retry_flying[query_index] | (p1_valid & (p1_agreement == query_index));
    for (int e = 0; e < 16; e++) begin
      if (entry_valid[e] & (entry_agreement[e] == query_index)) begin
        query_busy = 1'b1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if ((3'(k) < rt_count) & (rt_queue_agreement[rt_head + 2'(k)] == query_index)) begin
        query_busy = 1'b1;
      end
    end
  end

endmodule
