// Walk descriptors, walk sequencing over the record banks, the record lanes and the release beats.
module baqm_walk #(
  parameter int LANES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [9:0]                time_now,

  output logic                      ctx_available,
  output logic [1:0]                ctx_free_index,
  input  logic                      reserve,
  input  logic [5:0]                reserve_agreement,
  output logic [63:0]               agr_busy,
  output logic                      walks_idle,

  input  logic                      codes_valid,
  input  logic [1:0]                codes_ctx,
  input  logic [511:0]              codes,
  input  logic                      create_valid,
  input  logic [1:0]                create_ctx,
  input  logic                      create_empty,
  input  logic [11:0]               create_start_sn,
  input  logic [7:0]                create_start,
  input  logic [7:0]                create_last,
  input  logic [8:0]                create_sent,
  input  logic [8:0]                create_air,
  input  logic [3:0]                create_limit,
  input  logic [9:0]                create_lifetime,
  input  logic                      create_flush,
  input  logic [15:0]               create_flight,
  input  logic [15:0]               create_flight_flag,
  input  logic [15:0][7:0]          create_flight_slot,
  input  logic [15:0]               entry_present,
  output logic [15:0]               flag_set,
  input  logic [4:0]                late_free,
  output logic [3:0]                late_reserve,

  output logic                      lr_valid,
  input  logic                      lr_ready,
  output logic [1:0]                lr_ctx,
  output logic [5:0]                lr_agreement,
  input  logic [1:0]                result_ctx,
  output logic [511:0]              result_outcome,
  input  logic [5:0]                start_query,
  output logic                      start_found,
  output logic [11:0]               start_value,
  output logic                      result_flush,
  input  logic                      free_valid,
  input  logic [1:0]                free_ctx,

  output logic                      walk_go,
  output logic                      walk_room,
  input  logic                      words_ready,
  output logic                      q_valid,
  output logic [LANES/4-1:0][3:0]   q_bank,
  output logic [LANES/4-1:0][7:0]   q_addr,
  input  logic [LANES/4-1:0][127:0] walk_word,
  output logic [LANES/4-1:0]        wb_push,
  output logic [LANES/4-1:0][3:0]   wb_bank,
  output logic [LANES/4-1:0][7:0]   wb_addr,
  output logic [LANES/4-1:0][3:0]   wb_mask,
  output logic [LANES/4-1:0][15:0]  wb_count,
  output logic [LANES/4-1:0][3:0]   wb_age_mask,
  output logic [2:0][9:0]           hold_time,
  output logic [LANES/4-1:0][1:0]   wb_ctx,
  input  logic [15:0]               wb_full,
  input  logic [3:0]                wb_ctx_pending,

  output logic                      walk_valid,
  input  logic                      walk_ready,
  output logic [255:0]              walk_slots
);

  localparam int W = LANES / 4;
  localparam bit WRAP = LANES == 8;

  localparam int CONTEXTS = 3;

  localparam logic [2:0] CTX_FREE = 3'd0;
  localparam logic [2:0] CTX_RESERVED = 3'd1;
  localparam logic [2:0] CTX_WALKING = 3'd2;
  localparam logic [2:0] CTX_DRAINED = 3'd3;
  localparam logic [2:0] CTX_RESULT = 3'd4;

  // CONTEXTS
  // Three contexts let one walk drain while the next runs and a third is filled.
  logic [2:0]   ctx_state [CONTEXTS];
  logic [5:0]   ctx_agreement [CONTEXTS];
  logic [511:0] ctx_codes [CONTEXTS];
  logic [511:0] ctx_outcome [CONTEXTS];
  logic [11:0]  ctx_start [CONTEXTS];
  logic [5:0]   ctx_word [CONTEXTS];
  logic [2:0]   ctx_offset [CONTEXTS];
  logic [8:0]   ctx_end [CONTEXTS];
  logic [9:0]   ctx_unsent [CONTEXTS];
  logic [9:0]   ctx_air [CONTEXTS];
  logic         ctx_rewrites [CONTEXTS];
  logic [3:0]   ctx_limit [CONTEXTS];
  logic [9:0]   ctx_lifetime [CONTEXTS];
  logic         ctx_flush [CONTEXTS];
  logic [15:0]  ctx_flight [CONTEXTS];
  logic [15:0]  ctx_flight_flag [CONTEXTS];
  logic [15:0][7:0] ctx_flight_slot [CONTEXTS];
  logic [15:0]  ctx_gone [CONTEXTS];

  logic [CONTEXTS-1:0] ctx_free;
  logic [CONTEXTS-1:0] ctx_drained;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      ctx_free[c] = ctx_state[c] == CTX_FREE;
      ctx_drained[c] = (ctx_state[c] == CTX_DRAINED) & ~wb_ctx_pending[c];
    end
    ctx_free_index = 2'd0;
    lr_ctx = 2'd0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (ctx_free[c]) begin
        ctx_free_index = 2'(c);
      end
      if (ctx_drained[c]) begin
        lr_ctx = 2'(c);
      end
    end
  end

  assign ctx_available = |ctx_free;
  assign lr_valid = |ctx_drained;
  assign lr_agreement = ctx_agreement[lr_ctx];
  assign result_outcome = ctx_outcome[result_ctx];
  assign result_flush = ctx_flush[result_ctx];

  // Walks of one agreement never overlap, so at most one created context answers.
  always_comb begin
    start_found = 1'b0;
    start_value = 12'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if ((ctx_state[c] != CTX_FREE) & (ctx_state[c] != CTX_RESERVED) & (ctx_agreement[c] == start_query)) begin
        start_found = 1'b1;
        start_value = ctx_start[c];
      end
    end
  end

  always_comb begin
    agr_busy = 64'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (ctx_state[c] != CTX_FREE) begin
        agr_busy[ctx_agreement[c]] = 1'b1;
      end
    end
  end

  // Ready walks in creation order
  logic [1:0] ready_index [4];
  logic [1:0] ready_head;
  logic [2:0] ready_count;
  logic       ready_push;
  logic       ready_pop;

  assign ready_push = create_valid & ~create_empty;

  // SEQUENCER
  logic            act_valid;
  logic [1:0]      act_ctx;
  logic [5:0]      act_agreement;
  logic [2:0]      act_offset;
  logic [8:0]      act_end;
  logic [9:0]      act_unsent;
  logic [9:0]      act_air;
  logic            act_rewrites;
  logic [9:0]      act_base;
  logic [3:0]      act_limit;
  logic [9:0]      act_lifetime;
  logic            act_flush;
  logic            act_last;
  logic            act_load;
  logic [5:0]      act_position;
  logic            q_conflict;
  logic            q_fire;
  logic [5:0]      q_word_base;
  logic [W-1:0][5:0] q_word;
  logic [LANES-1:0]       q_enable;
  logic [LANES-1:0][1:0]  q_code;
  logic [LANES-1:0]       q_unsent;
  logic [LANES-1:0]       q_off_air;
  logic [LANES-1:0]       q_flagged;
  logic [LANES-1:0]       q_flight;
  logic [LANES-1:0][3:0]  q_entry;
  logic            q_failure;
  logic [15:0]     check_banks;

  // Meta stages R, I, M and L
  logic            r_valid;
  logic            i_valid;
  logic [15:0]     stage_banks;

  // At eight lanes a walk visits each group once: the slots of the first group below the window start are the
  // window's last ones, and the beats are rotated so that handles still leave in order.
  assign act_last = ((11'(act_base) + 11'(LANES)) > 11'(act_end)) | (WRAP & (act_base == 10'd248));
  assign q_word_base = act_position;

  // A group waits while its banks hold the read before it, which a stall would lose, or a write-back, and a group
  // with failure checks also while its banks are in groups that may still push a write-back. Only the first groups
  // of a walk can meet this.
  always_comb begin
    q_conflict = 1'b0;
    for (int j = 0; j < W; j++) begin
      if (LANES == 8) begin
        q_word[j] = {q_word_base[5:1], 1'(j)};
      end else begin
        q_word[j] = q_word_base + 6'(j);
      end
      q_bank[j] = q_word[j][3:0];
      q_addr[j] = {act_agreement, q_word[j][5:4]};
      if (wb_full[q_bank[j]] | stage_banks[q_bank[j]] | (q_failure & check_banks[q_bank[j]])) begin
        q_conflict = 1'b1;
      end
    end
  end

  assign q_fire = act_valid & ~q_conflict;
  assign q_valid = q_fire;
  // LANE PICK
  // Each context picks its lanes' codes and in-flight entries by the group's slots, from a copy of the group's
  // position of its own, and the walk's context then selects one of the three lane sets. The context index so drives
  // a select a lane rather than the 512-bit code vector, and no position register drives all three contexts.
  logic [CONTEXTS-1:0][LANES-1:0][1:0] pick_code;
  logic [CONTEXTS-1:0][LANES-1:0]      pick_flight;
  logic [CONTEXTS-1:0][LANES-1:0]      pick_flagged;
  logic [CONTEXTS-1:0][LANES-1:0][3:0] pick_entry;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_pick
    logic [5:0] position_copy;

    always_ff @(posedge clk) begin
      if (act_load) begin
        position_copy <= ctx_word[ready_index[ready_head]];
      end else if (walk_go & q_fire) begin
        position_copy <= position_copy + 6'(W);
      end
    end

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        logic [5:0] word;
        logic [7:0] slot;
        if (LANES == 8) begin
          word = {position_copy[5:1], 1'(l / 4)};
        end else begin
          word = position_copy + 6'(l / 4);
        end
        slot = {word, 2'(l % 4)};
        pick_code[c][l] = ctx_codes[c][2 * slot +: 2];
        pick_flight[c][l] = 1'b0;
        pick_flagged[c][l] = 1'b0;
        pick_entry[c][l] = 4'd0;
        for (int e = 0; e < 16; e++) begin
          if (ctx_flight[c][e] & (ctx_flight_slot[c][e] == slot)) begin
            pick_flight[c][l] = 1'b1;
            pick_flagged[c][l] = pick_flagged[c][l] | ctx_flight_flag[c][e];
            pick_entry[c][l] = pick_entry[c][l] | 4'(e);
          end
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [9:0] position;
      position = act_base + 10'(l);
      if (WRAP) begin
        q_enable[l] = ((position >= 10'(act_offset)) & (position <= 10'(act_end)))
                    | ((position < 10'(act_offset)) & ((position + 10'd256) <= 10'(act_end)));
        q_unsent[l] = (position >= 10'(act_offset)) ? (position >= act_unsent)
                                                    : ((position + 10'd256) >= act_unsent);
        q_off_air[l] = (position >= 10'(act_offset)) ? (position >= act_air) : ((position + 10'd256) >= act_air);
      end else begin
        q_enable[l] = (position >= 10'(act_offset)) & (position <= 10'(act_end));
        q_unsent[l] = position >= act_unsent;
        q_off_air[l] = position >= act_air;
      end
      q_code[l] = pick_code[act_ctx][l];
      q_flight[l] = pick_flight[act_ctx][l];
      q_flagged[l] = pick_flagged[act_ctx][l];
      q_entry[l] = pick_entry[act_ctx][l];
    end
  end

  // A walk that starts the lanes from idle waits two cycles, so that the offer its window update allows reads its
  // record before the walk's first banks are taken.
  logic [1:0] launch_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_wait <= 2'd0;
    end else if (ready_push & ~act_valid & (ready_count == 3'd0)) begin
      launch_wait <= 2'd2;
    end else if (launch_wait != 2'd0) begin
      launch_wait <= launch_wait - 2'd1;
    end
  end

  assign ready_pop = act_load;
  assign act_load = (ready_count != 3'd0) & (~act_valid | (walk_go & q_fire & act_last)) & (launch_wait == 2'd0);

  // A group may also write back an age when its walk holds slots in flight or unsent. That is known per walk, off
  // the path from the codes to the bank conflict.
  always_comb begin
    q_failure = act_rewrites;
    for (int l = 0; l < LANES; l++) begin
      if (q_code[l] == 2'd2) begin
        q_failure = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid <= 1'b0;
    end else if (act_load) begin
      act_valid <= 1'b1;
    end else if (walk_go & q_fire & act_last) begin
      act_valid <= 1'b0;
    end
  end

  // The walk's context registers take the load as a data enable, not through a clock gate: the load is decided late
  // in the cycle, from the bank conflict and the walk's go, and a gate, clocked a tree level ahead of its registers,
  // would give that decision less than a cycle.
  always_ff @(posedge clk) begin
    if (act_load) begin
      act_ctx <= ready_index[ready_head];
      act_agreement <= ctx_agreement[ready_index[ready_head]];
      act_offset <= ctx_offset[ready_index[ready_head]];
      act_end <= ctx_end[ready_index[ready_head]];
      act_unsent <= ctx_unsent[ready_index[ready_head]];
      act_air <= ctx_air[ready_index[ready_head]];
      act_rewrites <= ctx_rewrites[ready_index[ready_head]];
      act_limit <= ctx_limit[ready_index[ready_head]];
      act_lifetime <= ctx_lifetime[ready_index[ready_head]];
      act_flush <= ctx_flush[ready_index[ready_head]];
    end
  end

  // The first word of the next group is kept in its own register, off the bank decode's path.
  always_ff @(posedge clk) begin
    if (act_load) begin
      act_base <= 10'd0;
      act_position <= ctx_word[ready_index[ready_head]];
    end else if (walk_go & q_fire) begin
      act_base <= act_base + 10'(LANES);
      act_position <= act_position + 6'(W);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_head <= 2'd0;
      ready_count <= 3'd0;
    end else begin
      if (ready_pop) begin
        ready_head <= ready_head + 2'd1;
      end
      ready_count <= ready_count + 3'(ready_push) - 3'(ready_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (ready_push) begin
      ready_index[ready_head + ready_count[1:0]] <= create_ctx;
    end
  end

  assign walks_idle = ~act_valid & (ready_count == 3'd0) & ~r_valid;

  // META PIPELINE
  typedef struct packed {
    logic                  first;
    logic [2:0]            offset;
    logic                  failure;
    logic                  last;
    logic [1:0]            ctx;
    logic [5:0]            agreement;
    logic [3:0]            limit;
    logic [9:0]            lifetime;
    logic                  flush;
    logic [W-1:0][5:0]     word;
    logic [LANES-1:0]      enable;
    logic [LANES-1:0][1:0] code;
    logic [LANES-1:0]      unsent;
    logic [LANES-1:0]      off_air;
    logic [LANES-1:0]      flight;
    logic [LANES-1:0]      flagged;
    logic [LANES-1:0][3:0] entry;
  } meta_t;

  meta_t q_meta;
  meta_t r_meta;
  meta_t i_meta;
  meta_t m_meta;
  meta_t l_meta;
  meta_t o_meta;
  logic  m_valid;
  logic  l_valid;
  logic  o_valid;
  logic  meta_clock;

  assign q_meta.first = act_base == 10'd0;
  assign q_meta.offset = act_offset;
  assign q_meta.failure = q_failure;
  assign q_meta.last = act_last;
  assign q_meta.ctx = act_ctx;
  assign q_meta.agreement = act_agreement;
  assign q_meta.limit = act_limit;
  assign q_meta.lifetime = act_lifetime;
  assign q_meta.flush = act_flush;
  assign q_meta.word = q_word;
  assign q_meta.enable = q_enable;
  assign q_meta.code = q_code;
  assign q_meta.unsent = q_unsent;
  assign q_meta.off_air = q_off_air;
  assign q_meta.flight = q_flight;
  assign q_meta.flagged = q_flagged;
  assign q_meta.entry = q_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      i_valid <= 1'b0;
      m_valid <= 1'b0;
      l_valid <= 1'b0;
      o_valid <= 1'b0;
    end else if (walk_go) begin
      r_valid <= q_fire;
      i_valid <= r_valid;
      m_valid <= i_valid;
      l_valid <= m_valid;
      o_valid <= l_valid;
    end
  end

  baqm_clock_gate u_meta_gate (
    .clk       (clk),
    .enable    (walk_go),
    .scan_en   (scan_en),
    .gated_clk (meta_clock)
  );

  always_ff @(posedge meta_clock) begin
    r_meta <= q_meta;
    i_meta <= r_meta;
    m_meta <= i_meta;
    l_meta <= m_meta;
    o_meta <= l_meta;
  end

  always_comb begin
    stage_banks = 16'd0;
    check_banks = 16'd0;
    for (int j = 0; j < W; j++) begin
      if (r_valid) begin
        stage_banks[r_meta.word[j][3:0]] = 1'b1;
      end
      if (r_valid & r_meta.failure) begin
        check_banks[r_meta.word[j][3:0]] = 1'b1;
      end
      if (i_valid & i_meta.failure) begin
        check_banks[i_meta.word[j][3:0]] = 1'b1;
      end
      if (m_valid & m_meta.failure) begin
        check_banks[m_meta.word[j][3:0]] = 1'b1;
      end
      if (l_valid & l_meta.failure) begin
        check_banks[l_meta.word[j][3:0]] = 1'b1;
      end
      if (o_valid & o_meta.failure) begin
        check_banks[o_meta.word[j][3:0]] = 1'b1;
      end
    end
  end

  // LANES
  // A FIFO entry may be reused by a new offer once it has left, so an entry that left after the check read the FIFO
  // counts as absent for the rest of the walk.
  logic [LANES-1:0]       l_present;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      l_present[l] = entry_present[l_meta.entry[l]] & ~ctx_gone[l_meta.ctx][l_meta.entry[l]];
    end
  end

  logic [LANES-1:0][31:0] out_slot;
  logic [LANES-1:0][1:0]  out_outcome;
  logic [LANES-1:0]       out_retry;
  logic [LANES-1:0][3:0]  out_count;
  logic [LANES-1:0]       out_age;
  logic [LANES-1:0]       lane_flag;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    baqm_lane u_lane (
      .clk         (clk),
      .scan_en     (scan_en),
      .advance     (walk_go),
      .in_valid    (l_valid & l_meta.enable[l]),
      .in_code     (l_meta.code[l]),
      .in_unsent   (l_meta.unsent[l]),
      .in_off_air  (l_meta.off_air[l]),
      .in_record   (walk_word[l / 4][32 * (l % 4) +: 32]),
      .in_flight   (l_meta.flight[l]),
      .in_flagged  (l_meta.flagged[l]),
      .in_present  (l_present[l]),
      .agreement   (l_meta.agreement),
      .retry_limit (l_meta.limit),
      .lifetime    (l_meta.lifetime),
      .flush       (l_meta.flush),
      .time_now    (time_now),
      .out_slot    (out_slot[l]),
      .out_outcome (out_outcome[l]),
      .out_retry   (out_retry[l]),
      .out_count   (out_count[l]),
      .out_age     (out_age[l]),
      .flag        (lane_flag[l])
    );
  end

  // An acknowledged MPDU still at the aggregation builder is flagged in its FIFO entry on the edge the lane decides,
  // and each flag keeps an entry of the late-release queue.
  always_comb begin
    flag_set = 16'd0;
    late_reserve = 4'd0;
    for (int l = 0; l < LANES; l++) begin
      if (walk_go & l_valid & lane_flag[l]) begin
        flag_set[l_meta.entry[l]] = 1'b1;
        late_reserve = late_reserve + 4'd1;
      end
    end
  end

  // A group waits while it may flag more entries than the late-release queue has free. The wait is decided a cycle
  // ahead from flops, for the group that will stand in the lane stage, so that the walk's advance reads a register.
  // An entry that leaves still counts for a cycle, as do all possible flags of a group that moves on, so the wait can
  // only last a cycle longer than needed. Entries free up as the port drains, so it never outlasts a held port.
  logic [4:0] lane_flags;
  logic [4:0] next_flags;
  logic       flag_wait;

  always_comb begin
    lane_flags = 5'd0;
    next_flags = 5'd0;
    for (int l = 0; l < LANES; l++) begin
      lane_flags = lane_flags + 5'(l_meta.enable[l] & (l_meta.code[l] == 2'd1) & l_meta.flight[l]
                                   & ~l_meta.flagged[l] & ~ctx_gone[l_meta.ctx][l_meta.entry[l]]);
      next_flags = next_flags + 5'(m_meta.enable[l] & (m_meta.code[l] == 2'd1) & m_meta.flight[l]
                                   & ~m_meta.flagged[l] & ~ctx_gone[m_meta.ctx][m_meta.entry[l]]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_wait <= 1'b0;
    end else if (walk_go) begin
      flag_wait <= m_valid & ({1'b0, next_flags} + (l_valid ? {1'b0, lane_flags} : 6'd0) > {1'b0, late_free});
    end else begin
      flag_wait <= l_valid & (lane_flags > late_free);
    end
  end

  // WRITE-BACKS
  // A record past its lifetime that a check cannot release is given the enqueue time at which its age is one past
  // the lifetime, so that its age cannot wrap round to young. The time is taken when the record store merges the
  // write, which is no earlier than the lane's decision, and the context's lifetime stays until its writes drain.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      hold_time[c] = time_now - ctx_lifetime[c] - 10'd1;
    end
  end

  always_comb begin
    for (int j = 0; j < W; j++) begin
      wb_push[j] = o_valid & ((|out_retry[4 * j +: 4]) | (|out_age[4 * j +: 4]));
      wb_bank[j] = o_meta.word[j][3:0];
      wb_addr[j] = {o_meta.agreement, o_meta.word[j][5:4]};
      wb_mask[j] = out_retry[4 * j +: 4];
      wb_count[j] = {out_count[4 * j + 3], out_count[4 * j + 2], out_count[4 * j + 1], out_count[4 * j]};
      wb_age_mask[j] = out_age[4 * j +: 4];
      wb_ctx[j] = o_meta.ctx;
    end
  end

  // BEATS
  // Lanes 4 to 7 sit in the south arm, so every beat passes this register before the release unit.
  logic         x_valid;
  logic [255:0] x_slots;
  logic         x_load;
  logic [255:0] beat_slots;
  logic         beat_valid;
  logic         beat_any;
  logic         o_hold;
  logic         x_clock;
  logic [255:0] o_slots;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (k < LANES) begin
        o_slots[32 * k +: 32] = out_slot[k % LANES];
      end else begin
        o_slots[32 * k +: 32] = 32'd0;
      end
    end
  end

  if (WRAP) begin : g_rotate
    // Beat k of an unaligned walk takes the upper lanes of group k and the lower lanes of group k+1; the last
    // beat takes the lower lanes of the first group, kept since then, and leaves in the cycle after the last group.
    logic [255:0] upper;
    logic [255:0] first_group;
    logic         tail_pending;
    logic [2:0]   tail_offset;
    logic [511:0] joined;
    logic [2:0]   shift;
    logic [255:0] rotated;
    logic         o_emits;
    logic         keep_clock;
    logic         first_clock;

    assign joined = tail_pending ? {first_group, upper} : {o_slots, upper};
    assign shift = tail_pending ? tail_offset : o_meta.offset;

    always_comb begin
      for (int j = 0; j < 8; j++) begin
        rotated[32 * j +: 32] = joined[32 * (32'(shift) + j) +: 32];
      end
    end

    assign o_emits = o_valid & ((o_meta.offset == 3'd0) | ~o_meta.first);
    assign o_hold = tail_pending & o_emits;

    always_comb begin
      if (tail_pending) begin
        beat_slots = rotated;
        beat_valid = 1'b1;
      end else if (o_meta.offset == 3'd0) begin
        beat_slots = o_slots;
        beat_valid = o_emits;
      end else begin
        beat_slots = rotated;
        beat_valid = o_emits;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail_pending <= 1'b0;
      end else if (x_load) begin
        tail_pending <= walk_go & o_valid & o_meta.last & (o_meta.offset != 3'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (walk_go & o_valid & o_meta.last) begin
        tail_offset <= o_meta.offset;
      end
    end

    baqm_clock_gate u_keep_gate (
      .clk       (clk),
      .enable    (walk_go & o_valid),
      .scan_en   (scan_en),
      .gated_clk (keep_clock)
    );

    always_ff @(posedge keep_clock) begin
      upper <= o_slots;
    end

    baqm_clock_gate u_first_gate (
      .clk       (clk),
      .enable    (walk_go & o_valid & o_meta.first),
      .scan_en   (scan_en),
      .gated_clk (first_clock)
    );

    always_ff @(posedge first_clock) begin
      first_group <= o_slots;
    end
  end else if (LANES > 8) begin : g_split
    // Releasing slots are packed in lane order behind those carried from earlier groups, and a beat takes the first
    // eight. Up to a group's worth is carried, so the lanes hold a group for a second cycle only when the carry
    // cannot take the rest of it. A cycle that brings no new slot sends what is carried as a part beat.
    localparam int CARRY = LANES;
    localparam int JOINED = 8 + CARRY;

    logic [CARRY-1:0][31:0]  carry;
    logic [4:0]              carry_count;
    logic [LANES-1:0]        sent;                   // lanes of the held group already packed
    logic [LANES-1:0]        waiting;
    logic [LANES-1:0][4:0]   rank;
    logic [4:0]              total;
    logic [LANES-1:0][31:0]  packed_slots;
    logic [32*JOINED-1:0]    shifted;
    logic [JOINED-1:0][31:0] joined;
    logic                    full;
    logic                    carry_load;
    logic                    carry_clock;
    logic [CARRY-1:0][31:0]  carry_next;

    always_comb begin
      logic [4:0] count;
      count = carry_count;
      for (int l = 0; l < LANES; l++) begin
        waiting[l] = o_valid & out_slot[l][31] & ~sent[l];
        rank[l] = count;
        count = count + 5'(waiting[l]);
      end
      total = count;
    end

    // Each waiting slot moves down by the number of idle lanes below it, one bit of that count a step from the
    // lowest, which never sends two slots to one lane.
    always_comb begin
      logic [LANES-1:0][31:0] step_slot;
      logic [LANES-1:0][3:0]  step_shift;
      logic [LANES-1:0]       step_valid;
      logic [LANES-1:0][31:0] next_slot;
      logic [LANES-1:0][3:0]  next_shift;
      logic [LANES-1:0]       next_valid;
      logic [3:0]             gaps;
      gaps = 4'd0;
      for (int l = 0; l < LANES; l++) begin
        step_slot[l] = waiting[l] ? out_slot[l] : 32'd0;
        step_valid[l] = waiting[l];
        step_shift[l] = gaps;
        gaps = gaps + (waiting[l] ? 4'd0 : 4'd1);
      end
      for (int b = 0; b < 4; b++) begin
        for (int l = 0; l < LANES; l++) begin
          next_slot[l] = 32'd0;
          next_shift[l] = 4'd0;
          next_valid[l] = 1'b0;
          if (step_valid[l] && !step_shift[l][b]) begin
            next_slot[l] = step_slot[l];
            next_shift[l] = step_shift[l];
            next_valid[l] = 1'b1;
          end else if (l + (1 << b) < LANES) begin
            if (step_valid[(l + (1 << b)) % LANES] && step_shift[(l + (1 << b)) % LANES][b]) begin
              next_slot[l] = step_slot[(l + (1 << b)) % LANES];
              next_shift[l] = step_shift[(l + (1 << b)) % LANES];
              next_valid[l] = 1'b1;
            end
          end
        end
        step_slot = next_slot;
        step_shift = next_shift;
        step_valid = next_valid;
      end
      packed_slots = step_slot;
    end

    // The packed slots go in behind the carried ones.
    assign shifted = (32 * JOINED)'(packed_slots) << (32 * carry_count);

    always_comb begin
      for (int p = 0; p < JOINED; p++) begin
        joined[p] = shifted[32 * p +: 32];
        if (p < CARRY && 5'(p) < carry_count) begin
          joined[p] = joined[p] | carry[p % CARRY];
        end
      end
    end

    assign full = total >= 5'd8;
    assign o_hold = total > 5'(JOINED);
    assign beat_valid = full | ((carry_count != 5'd0) & (total == carry_count));
    assign beat_slots = joined[7:0];

    always_comb begin
      for (int p = 0; p < CARRY; p++) begin
        carry_next[p] = full ? joined[p + 8] : joined[p];
      end
    end

    assign carry_load = x_load & (full | (total != carry_count));

    baqm_clock_gate u_carry_gate (
      .clk       (clk),
      .enable    (carry_load),
      .scan_en   (scan_en),
      .gated_clk (carry_clock)
    );

    always_ff @(posedge carry_clock) begin
      carry <= carry_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        carry_count <= 5'd0;
        sent <= '0;
      end else if (x_load) begin
        if (o_hold) begin
          carry_count <= 5'(CARRY);
        end else if (full) begin
          carry_count <= total - 5'd8;
        end else if (beat_valid) begin
          carry_count <= 5'd0;
        end else begin
          carry_count <= total;
        end
        for (int l = 0; l < LANES; l++) begin
          sent[l] <= o_hold & (sent[l] | (waiting[l] & (rank[l] < 5'(JOINED))));
        end
      end
    end
  end else begin : g_direct
    assign beat_slots = o_slots;
    assign beat_valid = o_valid;
    assign o_hold = 1'b0;
  end

  always_comb begin
    beat_any = 1'b0;
    for (int k = 0; k < 8; k++) begin
      beat_any = beat_any | beat_slots[32 * k + 31];
    end
  end

  // The record store holds the walk while it fetches again the words of a walk that gave up its banks.
  assign walk_room = (~x_valid | walk_ready) & ~flag_wait;
  assign x_load = walk_room & words_ready;
  assign walk_go = x_load & ~o_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else if (x_load) begin
      x_valid <= beat_valid & beat_any;
    end else if (walk_ready) begin
      x_valid <= 1'b0;
    end
  end

  baqm_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (x_load & beat_valid),
    .scan_en   (scan_en),
    .gated_clk (x_clock)
  );

  always_ff @(posedge x_clock) begin
    x_slots <= beat_slots;
  end

  assign walk_valid = x_valid;
  assign walk_slots = x_slots;

  // CONTEXT UPDATES
  // Lane outcomes go to their own array, a word at a time, so that neither it nor the codes need a data select.
  logic [CONTEXTS-1:0][W-1:0][7:0] outcome_bus;
  logic [W-1:0][7:0]  lane_outcome;
  logic [8:0] create_end;
  logic [9:0] create_unsent;

  always_comb begin
    for (int j = 0; j < W; j++) begin
      for (int f = 0; f < 4; f++) begin
        lane_outcome[j][2 * f +: 2] = out_outcome[4 * j + f];
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int j = 0; j < W; j++) begin
        outcome_bus[c][j] = (o_valid & (o_meta.ctx == 2'(c))) ? lane_outcome[j] : 8'd0;
      end
    end
  end

  assign create_end = {6'd0, create_start[2:0]} + {1'b0, create_last - create_start};
  assign create_unsent = {7'd0, create_start[2:0]} + {1'b0, create_sent};

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_ctx
    logic       create_hit;
    logic       info_clock;
    logic       codes_clock;
    logic [511:0] codes_q;
    logic [11:0] start_q;
    logic [5:0] word_q;
    logic [2:0] offset_q;
    logic [8:0] end_q;
    logic [9:0] unsent_q;
    logic [9:0] air_q;
    logic       rewrites_q;
    logic [3:0] limit_q;
    logic [9:0] lifetime_q;
    logic       flush_q;
    logic [15:0] flight_q;
    logic [15:0] flight_flag_q;
    logic [15:0][7:0] flight_slot_q;

    assign create_hit = create_valid & (create_ctx == 2'(c));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctx_state[c] <= CTX_FREE;
      end else begin
        case (ctx_state[c])
          CTX_FREE: begin
            if (reserve & (ctx_free_index == 2'(c))) begin
              ctx_state[c] <= CTX_RESERVED;
            end
          end
          CTX_RESERVED: begin
            if (create_hit) begin
              ctx_state[c] <= create_empty ? CTX_FREE : CTX_WALKING;
            end
          end
          CTX_WALKING: begin
            if (walk_go & o_valid & o_meta.last & (o_meta.ctx == 2'(c))) begin
              ctx_state[c] <= CTX_DRAINED;
            end
          end
          CTX_DRAINED: begin
            if (lr_ready & (lr_ctx == 2'(c))) begin
              ctx_state[c] <= CTX_RESULT;
            end
          end
          default: begin
            if (free_valid & (free_ctx == 2'(c))) begin
              ctx_state[c] <= CTX_FREE;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (reserve & (ctx_free_index == 2'(c)) & (ctx_state[c] == CTX_FREE)) begin
        ctx_agreement[c] <= reserve_agreement;
      end
    end

    baqm_clock_gate u_info_gate (
      .clk       (clk),
      .enable    (create_hit),
      .scan_en   (scan_en),
      .gated_clk (info_clock)
    );

    always_ff @(posedge info_clock) begin
      start_q <= create_start_sn;
      word_q <= {create_start[7:3], 1'b0};
      offset_q <= create_start[2:0];
      end_q <= create_end;
      unsent_q <= create_unsent;
      air_q <= {7'd0, create_start[2:0]} + {1'b0, create_air};
      rewrites_q <= (create_unsent <= {1'b0, create_end}) | (|create_flight);
      limit_q <= create_limit;
      lifetime_q <= create_lifetime;
      flush_q <= create_flush;
      flight_q <= create_flight;
      flight_flag_q <= create_flight_flag;
      flight_slot_q <= create_flight_slot;
    end

    assign ctx_start[c] = start_q;
    assign ctx_word[c] = word_q;
    assign ctx_offset[c] = offset_q;
    assign ctx_end[c] = end_q;
    assign ctx_unsent[c] = unsent_q;
    assign ctx_air[c] = air_q;
    assign ctx_rewrites[c] = rewrites_q;
    assign ctx_limit[c] = limit_q;
    assign ctx_lifetime[c] = lifetime_q;
    assign ctx_flush[c] = flush_q;
    assign ctx_flight[c] = flight_q;
    assign ctx_flight_flag[c] = flight_flag_q;
    assign ctx_flight_slot[c] = flight_slot_q;

    // Entries gone since the snapshot
    logic [15:0] gone_q;

    always_ff @(posedge clk) begin
      if (create_hit) begin
        gone_q <= ~entry_present;
      end else begin
        gone_q <= gone_q | ~entry_present;
      end
    end

    assign ctx_gone[c] = gone_q;

    baqm_clock_gate u_codes_gate (
      .clk       (clk),
      .enable    (codes_valid & (codes_ctx == 2'(c))),
      .scan_en   (scan_en),
      .gated_clk (codes_clock)
    );

    always_ff @(posedge codes_clock) begin
      codes_q <= codes;
    end

    assign ctx_codes[c] = codes_q;

    // Creation clears the outcomes, which the bus holds at zero for a context that is not walking.
    for (genvar w = 0; w < 64; w++) begin : g_word
      logic       word_hit;
      logic [7:0] word_data;
      logic       word_clock;
      logic [7:0] outcome_q;

      // Below eight lanes and above, a walk can read the first words twice; a lane that is not part of the walk
      // keeps the outcome that the first visit wrote.
      always_comb begin
        word_hit = 1'b0;
        word_data = 8'd0;
        for (int j = 0; j < W; j++) begin
          if ((LANES != 8 || (w % 2) == j) && o_meta.word[j] == 6'(w)) begin
            word_hit = 1'b1;
            for (int f = 0; f < 4; f++) begin
              if (LANES == 8 || create_hit || o_meta.enable[4 * j + f]) begin
                word_data[2 * f +: 2] = word_data[2 * f +: 2] | outcome_bus[c][j][2 * f +: 2];
              end else begin
                word_data[2 * f +: 2] = word_data[2 * f +: 2] | outcome_q[2 * f +: 2];
              end
            end
          end
        end
      end

      baqm_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (create_hit | (walk_go & o_valid & (o_meta.ctx == 2'(c)) & word_hit)),
        .scan_en   (scan_en),
        .gated_clk (word_clock)
      );

      always_ff @(posedge word_clock) begin
        outcome_q <= word_data;
      end

      assign ctx_outcome[c][8 * w +: 8] = outcome_q;
    end
  end

endmodule
