// Window unit: op arbiter, bitmap and state macros, and the two-cycle window update with bypass.
module baqm_window (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              op_valid,
  output logic              op_ready,
  input  logic [5:0]        op_agreement,
  input  logic [11:0]       op_start,
  input  logic [255:0]      op_ack,
  input  logic [255:0]      op_charge,

  input  logic              sent_valid,
  output logic              sent_ready,
  input  logic [5:0]        sent_index,
  input  logic [11:0]       done_high,
  input  logic [8:0]        done_retries,
  output logic              ev_sent_error,

  input  logic              complete_valid,
  output logic              complete_ready,
  input  logic [5:0]        complete_agreement,
  input  logic [7:0]        complete_slot,
  input  logic [3:0]        complete_entry,
  input  logic              complete_skip,
  output logic              complete_done,

  input  logic              rt_valid,
  output logic              rt_ready,
  input  logic [5:0]        rt_agreement,
  input  logic [7:0]        rt_slot,
  input  logic [15:0]       fifo_live,
  input  logic [15:0][5:0]  fifo_agreement,
  input  logic [15:0][7:0]  fifo_slot,
  input  logic [15:0]       fifo_flag,
  output logic              retry_write,
  output logic [5:0]        retry_index,
  output logic              retry_valid,
  output logic [11:0]       retry_sn,
  output logic              retry_release,
  output logic [63:0]       op_block,

  input  logic              cfg_valid,
  output logic              cfg_ready,
  input  logic [1:0]        cfg_kind,
  input  logic [5:0]        cfg_index,
  input  logic [11:0]       cfg_ssn,
  input  logic [8:0]        cfg_window_size,
  input  logic [3:0]        cfg_retry_limit,
  input  logic [9:0]        cfg_lifetime,
  output logic              cfg_done,

  input  logic              ctx_available,
  input  logic [1:0]        ctx_free_index,
  output logic              reserve,
  output logic [5:0]        reserve_agreement,
  input  logic [63:0]       agr_busy,
  input  logic              walks_idle,
  input  logic              lr_valid,
  output logic              lr_ready,
  input  logic [1:0]        lr_ctx,
  input  logic [5:0]        lr_agreement,
  output logic [1:0]        result_ctx,
  input  logic [511:0]      result_outcome,
  input  logic              result_flush,
  output logic [5:0]        start_query,
  input  logic              start_found,
  input  logic [11:0]       start_value,
  output logic              codes_valid,
  output logic [1:0]        codes_ctx,
  output logic [511:0]      codes,
  output logic              create_valid,
  output logic [1:0]        create_ctx,
  output logic              create_empty,
  output logic [11:0]       create_start_sn,
  output logic [7:0]        create_start,
  output logic [7:0]        create_last,
  output logic [8:0]        create_sent,
  output logic [8:0]        create_air,
  output logic [3:0]        create_limit,
  output logic [9:0]        create_lifetime,
  output logic              create_flush,
  output logic [15:0]       create_flight,
  output logic [15:0]       create_flight_flag,
  output logic [15:0][7:0]  create_flight_slot,
  output logic              free_valid,
  output logic [1:0]        free_ctx,

  output logic              snap_valid,
  output logic [5:0]        snap_index,
  input  logic [11:0]       snap_ntx,
  input  logic [11:0]       snap_nseq,
  input  logic [1:0]        snap_state,
  output logic              upd_valid,
  output logic [5:0]        upd_index,
  output logic [11:0]       upd_ws,
  output logic [11:0]       upd_reclaim,
  output logic              upd_setup,
  output logic              setup_ahead,
  output logic              upd_param,
  output logic [8:0]        upd_window_size,
  output logic [9:0]        upd_lifetime,
  output logic              upd_state_en,
  output logic [1:0]        upd_state,
  input  logic [63:0]       held_any
);

  localparam logic [2:0] KIND_SKIP = 3'd0;
  localparam logic [2:0] KIND_RESULT = 3'd1;
  localparam logic [2:0] KIND_BLOCK_ACK = 3'd2;
  localparam logic [2:0] KIND_RETRY_TAKEN = 3'd3;
  localparam logic [2:0] KIND_CONFIG = 3'd4;
  localparam logic [2:0] KIND_LIFETIME = 3'd5;
  localparam logic [2:0] KIND_LATE = 3'd6;
  localparam logic [2:0] KIND_SENT = 3'd7;

  localparam logic [1:0] CONFIG_SETUP = 2'd0;
  localparam logic [1:0] CONFIG_PARAMS = 2'd1;
  localparam logic [1:0] CONFIG_FLUSH = 2'd2;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ACTIVE = 2'd1;

  localparam logic [1:0] CODE_RELEASE = 2'd1;
  localparam logic [1:0] CODE_FAILURE = 2'd2;
  localparam logic [1:0] CODE_LIFETIME = 2'd3;

  typedef struct packed {
    logic [2:0] kind;
    logic [1:0] config_kind;
    logic [5:0] agreement;
    logic [1:0] ctx;
    logic [7:0] slot;
    logic [3:0] entry;  // FIFO entry of a late release, upper SN bits of a skip
  } header_t;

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

  // Two codes per slot packed as one 512-bit vector.
  function automatic logic [511:0] spread(input logic [255:0] bits, input logic [1:0] code);
    for (int s = 0; s < 256; s++) begin
      spread[2 * s +: 2] = bits[s] ? code : 2'd0;
    end
  endfunction

  // PHASE
  // Ops start every second cycle. Macro reads are taken on the edges that end stage A and writes on the edges
  // between, from the write register, so a single-port macro never sees both on one edge. With no op between A and
  // WR an op may start in either cycle, and the phase follows it, so that a lone block-ack never waits.
  logic phase;
  logic grant_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase | grant_valid;
    end
  end

  // STAGE HEADERS
  logic [5:0] stage_valid;
  header_t    stage_header [6];
  header_t    grant_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 6'd0;
    end else begin
      stage_valid <= {stage_valid[4:0], grant_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_header[0] <= grant_header;
    for (int k = 1; k < 6; k++) begin
      stage_header[k] <= stage_header[k - 1];
    end
  end

  // ARBITER
  // Priority is retry taken, sent report, lane result, late release, block-ack, configuration, lifetime, skip. A
  // configuration command that has waited four turns goes first, because its result is due within sixteen cycles.
  // Retry taken goes ahead of block-acks: a block-ack granted first could read the retry-pending bit of an MPDU whose
  // retry has already come back from the builder, and would then skip its failure charge. It also goes ahead of sent
  // reports, which count the retry that it records. Reports go ahead of everything else that can wait, so that a
  // block-ack is applied after every report that came before it.
  logic       arbitrate;
  logic       ba_request;
  logic       config_request;
  logic       life_request;
  logic       grant_result;
  logic       grant_late;
  logic       grant_block_ack;
  logic       grant_retry;
  logic       grant_sent;
  logic       grant_config;
  logic       grant_life;
  logic       grant_skip;
  logic [2:0] config_wait;
  logic       config_urgent;
  logic       life_pending;
  logic [5:0] life_agreement;
  logic [5:0] life_pointer;
  logic [4:0] life_timer;
  logic       life_in_flight;

  assign arbitrate = ~phase | (stage_valid[4:0] == 5'd0);
  assign ba_request = op_valid & ~agr_busy[op_agreement] & ctx_available
                    & ~(stage_valid[1] & (stage_header[1].kind == KIND_BLOCK_ACK));
  assign config_request = cfg_valid & ((cfg_kind != CONFIG_FLUSH) | (ctx_available & ~agr_busy[cfg_index]));
  assign life_request = life_pending & ctx_available & ~agr_busy[life_agreement];
  assign config_urgent = config_wait == 3'd4;

  always_comb begin
    grant_result = 1'b0;
    grant_late = 1'b0;
    grant_block_ack = 1'b0;
    grant_retry = 1'b0;
    grant_sent = 1'b0;
    grant_config = 1'b0;
    grant_life = 1'b0;
    grant_skip = 1'b0;
    if (arbitrate) begin
      if (config_urgent & config_request) begin
        grant_config = 1'b1;
      end else if (rt_valid) begin
        grant_retry = 1'b1;
      end else if (sent_valid) begin
        grant_sent = 1'b1;
      end else if (lr_valid) begin
        grant_result = 1'b1;
      end else if (complete_valid & ~complete_skip) begin
        grant_late = 1'b1;
      end else if (ba_request) begin
        grant_block_ack = 1'b1;
      end else if (config_request) begin
        grant_config = 1'b1;
      end else if (life_request) begin
        grant_life = 1'b1;
      end else if (complete_valid) begin
        grant_skip = 1'b1;
      end
    end
  end

  assign grant_valid = grant_result | grant_late | grant_block_ack | grant_retry | grant_sent | grant_config
                     | grant_life | grant_skip;
  assign lr_ready = grant_result;
  assign complete_ready = grant_late | grant_skip;
  assign rt_ready = grant_retry;
  assign sent_ready = grant_sent;
  assign cfg_ready = grant_config;
  assign reserve = grant_block_ack | grant_life | (grant_config & (cfg_kind == CONFIG_FLUSH));

  always_comb begin
    grant_header.kind = KIND_LIFETIME;
    grant_header.config_kind = cfg_kind;
    grant_header.agreement = life_agreement;
    grant_header.ctx = ctx_free_index;
    grant_header.slot = rt_slot;
    grant_header.entry = complete_entry;
    if (grant_result) begin
      grant_header.kind = KIND_RESULT;
      grant_header.agreement = lr_agreement;
      grant_header.ctx = lr_ctx;
    end else if (grant_late | grant_skip) begin
      grant_header.kind = grant_skip ? KIND_SKIP : KIND_LATE;
      grant_header.agreement = complete_agreement;
      grant_header.slot = complete_slot;
    end else if (grant_retry) begin
      grant_header.kind = KIND_RETRY_TAKEN;
      grant_header.agreement = rt_agreement;
    end else if (grant_sent) begin
      grant_header.kind = KIND_SENT;
      grant_header.agreement = sent_index;
    end else if (grant_block_ack) begin
      grant_header.kind = KIND_BLOCK_ACK;
      grant_header.agreement = op_agreement;
    end else if (grant_config) begin
      grant_header.kind = KIND_CONFIG;
      grant_header.agreement = cfg_index;
    end
  end

  assign reserve_agreement = grant_header.agreement;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_wait <= 3'd0;
    end else if (arbitrate) begin
      if (~cfg_valid | grant_config) begin
        config_wait <= 3'd0;
      end else if (~config_urgent) begin
        config_wait <= config_wait + 3'd1;
      end
    end
  end

  // LIFETIME OPS
  // With no walk waiting, agreements that hold MPDUs but had no block-ack in the last 1024 cycles are aged
  // in turn, once each in that time, so that a lifetime walk seldom holds up a block-ack. A new MPDU that the
  // selector skipped as expired leaves with the next check of its agreement. Skips get no check of their own,
  // because a stream of them would keep the round from advancing.
  logic [63:0] life_candidates;
  logic [63:0] quiet;
  logic [9:0]  quiet_epoch;

  // An agreement with a block-ack waiting at ingest is not aged, so that the block-ack does not queue behind it.
  logic [63:0] waiting_block_ack;

  always_comb begin
    waiting_block_ack = 64'd0;
    waiting_block_ack[op_agreement] = op_valid;
  end

  // An agreement that holds a skipped MPDU is aged whatever its lifetime, because its next check releases it.
  logic [63:0] skipped;

  assign life_candidates = (held_any | skipped) & ~agr_busy & quiet & ~waiting_block_ack;

  always_comb begin
    logic [63:0] after;
    for (int a = 0; a < 64; a++) begin
      after[a] = life_candidates[a] & (6'(a) > life_pointer);
    end
    life_agreement = (|after) ? lowest_64(after) : lowest_64(life_candidates);
  end

  assign life_pending = (life_timer == 5'd0) & walks_idle & ~life_in_flight & (|life_candidates);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 64'd0;
      quiet_epoch <= 10'd0;
    end else begin
      quiet_epoch <= quiet_epoch + 10'd1;
      for (int a = 0; a < 64; a++) begin
        if ((grant_block_ack & (op_agreement == 6'(a))) | (grant_life & (life_agreement == 6'(a)))) begin
          quiet[a] <= 1'b0;
        end else if (quiet_epoch == 10'd0) begin
          quiet[a] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      life_pointer <= 6'd0;
      life_timer <= 5'd31;
      life_in_flight <= 1'b0;
    end else begin
      if (grant_life) begin
        life_pointer <= life_agreement;
        life_timer <= 5'd15;
        life_in_flight <= 1'b1;
      end else begin
        if (life_timer != 5'd0) begin
          life_timer <= life_timer - 5'd1;
        end
        if (stage_valid[3] & (stage_header[3].kind == KIND_LIFETIME)) begin
          life_in_flight <= 1'b0;
        end
      end
    end
  end

  // MACRO PORTS
  logic [255:0] completed_rdata;
  logic [255:0] retry_rdata;
  logic [27:0]  start_rdata;
  logic [27:0]  param_rdata;
  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] write_completed;
  logic [255:0] write_retry;
  logic [27:0]  write_start;
  logic [27:0]  write_param;
  logic [5:0]   write_agreement;

  assign macro_ce = phase ? stage_valid[0] : stage_valid[5];
  assign macro_we = ~phase & stage_valid[5];
  assign macro_addr = phase ? stage_header[0].agreement : write_agreement;

  baqm_sram_64x256 u_completed (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (write_completed),
    .rdata (completed_rdata)
  );

  baqm_sram_64x256 u_retry (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (write_retry),
    .rdata (retry_rdata)
  );

  baqm_sram_64x28 u_start (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (write_start),
    .rdata (start_rdata)
  );

  baqm_sram_64x28 u_param (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (write_param),
    .rdata (param_rdata)
  );

  // W0: MACRO DATA AND SNAPSHOTS
  // The offers in flight and next transmit are sampled on the same edge, so an offer made later is outside both.
  header_t      h0;
  logic [255:0] w0_completed;
  logic [255:0] w0_retry;
  logic [27:0]  w0_start;
  logic [27:0]  w0_param;
  logic [11:0]  w0_ntx;
  logic [11:0]  w0_nseq;
  logic [1:0]   w0_state;
  logic [15:0]  w0_match;
  logic [15:0]  w0_flagged;
  logic [16:0]  hit_result;
  logic [16:0]  hit_write;
  logic [15:0]  match;
  logic         w0_clock;

  assign h0 = stage_header[1];
  assign snap_valid = stage_valid[1];
  assign snap_index = h0.agreement;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      match[e] = fifo_live[e] & (fifo_agreement[e] == h0.agreement) & ~((h0.kind == KIND_LATE) & (h0.entry == 4'(e)));
    end
  end

  baqm_clock_gate u_w0_gate (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (w0_clock)
  );

  always_ff @(posedge w0_clock) begin
    w0_completed <= completed_rdata;
    w0_retry <= retry_rdata;
    w0_start <= start_rdata;
    w0_param <= param_rdata;
    w0_ntx <= snap_ntx;
    w0_nseq <= snap_nseq;
    w0_state <= snap_state;
    w0_match <= match;
    w0_flagged <= match & fifo_flag;
  end

  // The bypass selects reach over a thousand loads, so each group of sixteen slots and the state words get their
  // own copies of them. The synthesis script keeps registers named *_copy apart.
  for (genvar g = 0; g < 17; g++) begin : g_hit
    logic result_copy;
    logic write_copy;

    always_ff @(posedge w0_clock) begin
      result_copy <= stage_valid[3] & (stage_header[3].agreement == h0.agreement);
      write_copy <= stage_valid[5] & (stage_header[5].agreement == h0.agreement);
    end

    assign hit_result[g] = result_copy;
    assign hit_write[g] = write_copy;
  end

  // W1: BYPASS AND CLASSIFICATION
  header_t      h1;
  logic [255:0] result_completed;
  logic [255:0] result_retry;
  logic [11:0]  result_start;
  logic [11:0]  result_start_copy;  // for the bypass of the next op
  logic [27:0]  result_param;
  logic [18:0]  result_extra;
  logic [255:0] current_completed;
  logic [255:0] current_retry;
  logic [11:0]  current_ws;
  logic [27:0]  current_param;
  logic [18:0]  current_extra;
  logic [11:0]  range_end;
  logic [255:0] sent_range;
  logic [255:0] stale_range;
  logic         active_1;

  assign h1 = stage_header[2];
  assign result_ctx = h1.ctx;

  // An op two cycles ahead is still in the W2 result register, and one four cycles ahead in the write register.
  always_comb begin
    for (int s = 0; s < 256; s++) begin
      if (hit_result[s / 16]) begin
        current_completed[s] = result_completed[s];
        current_retry[s] = result_retry[s];
      end else if (hit_write[s / 16]) begin
        current_completed[s] = write_completed[s];
        current_retry[s] = write_retry[s];
      end else begin
        current_completed[s] = w0_completed[s];
        current_retry[s] = w0_retry[s];
      end
    end
    if (hit_result[16]) begin
      current_ws = result_start_copy;
      current_param = result_param;
      current_extra = result_extra;
    end else if (hit_write[16]) begin
      current_ws = write_start[11:0];
      current_param = write_param;
      current_extra = {write_param[25:23], write_start[27:12]};
    end else begin
      current_ws = w0_start[11:0];
      current_param = w0_param;
      current_extra = {w0_param[25:23], w0_start[27:12]};
    end
  end

  // A flush covers every held MPDU, so its range runs to next sequence instead of next transmit.
  assign range_end = ((h1.kind == KIND_CONFIG) & (h1.config_kind == CONFIG_FLUSH)) ? w0_nseq : w0_ntx;
  // A block-ack accepted before a tear-down is still applied; the flush waits for its walk.
  assign active_1 = w0_state != STATE_IDLE;

  // Each of the three window starts the bypass can choose gets its own range decode, so that the select comes
  // after the decode rather than before it.
  logic [2:0][11:0]  start_choice;
  logic [2:0][9:0]   air_choice;
  logic [2:0][255:0] sent_choice;
  logic [2:0][255:0] stale_choice;
  logic [2:0]        skip_choice;

  assign start_choice[0] = result_start_copy;
  assign start_choice[1] = write_start[11:0];
  assign start_choice[2] = w0_start[11:0];
  assign air_choice[0] = result_extra[9:0];
  assign air_choice[1] = write_start[21:12];
  assign air_choice[2] = w0_start[21:12];

  for (genvar c = 0; c < 3; c++) begin : g_choice
    logic [11:0] sent_distance;
    logic [11:0] start_distance;

    assign sent_distance = range_end - start_choice[c];
    assign start_distance = start_choice[c] - op_start;

    baqm_slot_range u_sent_range (
      .low  (start_choice[c][7:0]),
      .high (range_end[7:0]),
      .full (|sent_distance[11:8]),
      .mask (sent_choice[c])
    );

    // Ingest applied the bitmap from the window start it read; slots that the start has passed since then belong
    // to later sequence numbers that the bitmap did not cover.
    baqm_slot_range u_stale_range (
      .low  (op_start[7:0]),
      .high (start_choice[c][7:0]),
      .full (|start_distance[11:8]),
      .mask (stale_choice[c])
    );

    // Skip conditions for this start
    logic [3:0] skip_high;
    logic [9:0] skip_reach;
    logic       skip_off_air;

    assign skip_high = (h1.slot < start_choice[c][7:0]) ? start_choice[c][11:8] + 4'd1 : start_choice[c][11:8];
    assign skip_reach = air_choice[c] + 10'd1 - start_choice[c][9:0];
    assign skip_off_air = (skip_reach > 10'd256) | ({2'd0, h1.slot - start_choice[c][7:0]} >= skip_reach);
    assign skip_choice[c] = (skip_high == h1.entry) & skip_off_air;
  end

  always_comb begin
    for (int s = 0; s < 256; s++) begin
      sent_range[s] = hit_result[s / 16] ? sent_choice[0][s] : (hit_write[s / 16] ? sent_choice[1][s] : sent_choice[2][s]);
      stale_range[s] = hit_result[s / 16] ? stale_choice[0][s] : (hit_write[s / 16] ? stale_choice[1][s] : stale_choice[2][s]);
    end
  end

  // A skip marks its slot with both bits, which on the air only a taken retry has, while the slot is plain
  // outstanding, still holds the skipped SN and lies above the highest SN on the air. A report that has passed it
  // first has put it on the air, where it is treated as any other MPDU. An agreement tearing down marks nothing, since
  // every MPDU that it still holds leaves flushed. The mark is decided slot by slot, with the bypass select of each
  // group of sixteen slots, so that no select of the op's slot fans back out to the 256 slots.
  logic         skip_kind;
  logic [255:0] skip_mark;
  logic [15:0]  skip_marked;  // the op in W2 marked a slot of the group

  assign skip_kind = (h1.kind == KIND_SKIP) & (w0_state == STATE_ACTIVE);

  always_comb begin
    for (int s = 0; s < 256; s++) begin
      skip_mark[s] = skip_kind & (h1.slot == 8'(s)) & sent_range[s] & ~current_completed[s] & ~current_retry[s]
                   & (hit_result[s / 16] ? skip_choice[0] : (hit_write[s / 16] ? skip_choice[1] : skip_choice[2]));
    end
  end

  // SKIPPED AGREEMENTS
  // The mark is recorded from W2, a cycle after the op decided it. A block-ack, lifetime or flush op of the same
  // agreement in W1 then clears it on the same edge, as it would have a cycle later. The marks are gathered by group
  // of sixteen slots into the W2 register and joined there, off the path of the mark's decision.
  logic        skip_cleared;

  assign skip_cleared = (h1.kind == KIND_BLOCK_ACK) | (h1.kind == KIND_LIFETIME)
                      | ((h1.kind == KIND_CONFIG) & (h1.config_kind != CONFIG_PARAMS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_marked <= 16'd0;
      skipped <= 64'd0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        skip_marked[g] <= stage_valid[2] & (|skip_mark[16 * g +: 16]);
      end
      if (|skip_marked) begin
        skipped[stage_header[3].agreement] <= 1'b1;
      end
      if (stage_valid[2] & skip_cleared) begin
        skipped[h1.agreement] <= 1'b0;
      end
    end
  end

  logic [255:0] in_completed;
  logic [255:0] in_retry;
  logic [255:0] acked_now;
  logic [255:0] outstanding;
  logic [255:0] acked;
  logic [255:0] charged;
  logic [255:0] release_slots;
  logic [255:0] failure_slots;
  logic [255:0] lifetime_slots;
  logic [255:0] dropped;
  logic [255:0] retried;
  logic [255:0] next_completed;
  logic [255:0] next_retry;
  logic [511:0] next_codes;
  logic [255:0] blocking;
  logic         any_code;
  logic [11:0]  next_start;
  logic [27:0]  next_param;
  logic         creates;
  logic         flush_walk;
  logic [27:0]  config_param;

  // The MPDUs in flight were sampled in W0. An acknowledgement of one completes its slot only when its credit
  // returns, so the window start waits for it.
  logic [255:0] in_flight;

  always_comb begin
    in_flight = 256'd0;
    for (int e = 0; e < 16; e++) begin
      if (w0_match[e]) begin
        in_flight[fifo_slot[e]] = 1'b1;
      end
    end
  end

  // A slot with both bits set holds a retry that the builder has taken and not yet reported on the air. It is
  // outstanding, but a block-ack charges it no failure. The sent report that leaves no such retry for the agreement
  // returns every taken slot to plain outstanding, on the way into the W2 result register.
  assign in_completed = current_completed & sent_range;
  assign in_retry = current_retry & sent_range;
  assign outstanding = sent_range & ~(in_completed & ~in_retry);
  assign acked = op_ack & ~stale_range & outstanding;
  assign acked_now = acked & ~in_flight;
  assign charged = op_charge & ~stale_range & outstanding & ~acked & ~in_retry;

  // SENT STATE
  // Beside the window start the state words hold the highest SN on the air, modulo 1024, and the number of retry
  // offers not yet reported on the air. Every op pulls a highest SN that the window start has passed up to the start
  // less one, so that it stays within 257 of the start and ten bits compare it with a report.
  logic [9:0]  current_air;
  logic [8:0]  current_count;
  logic [9:0]  air_reach;
  logic [9:0]  air_pulled;
  logic        sent_op;
  logic        sent_done;
  logic        sent_ok;
  logic        sent_ahead;
  logic [11:0] report_distance;
  logic [8:0]  air_distance;
  logic [8:0]  count_left;
  logic        all_on_air;
  logic [9:0]  next_air;
  logic [8:0]  next_count;

  assign current_air = current_extra[9:0];
  assign current_count = current_extra[18:10];
  assign air_reach = current_air + 10'd1 - current_ws[9:0];
  assign air_pulled = (air_reach > 10'd256) ? current_ws[9:0] - 10'd1 : current_air;
  assign sent_op = h1.kind == KIND_SENT;
  assign sent_ok = active_1 & (done_retries <= current_count);
  // A report raises the highest SN on the air only from inside the 256 SNs from the window start, and only further
  // into them. The distance takes all twelve bits, so a report 1024 beyond the window does not alias into it.
  assign report_distance = done_high - current_ws;
  assign air_distance = (air_reach > 10'd256) ? 9'd0 : air_reach[8:0];
  assign sent_ahead = (report_distance < 12'd256) & ({1'b0, report_distance[7:0]} + 9'd1 > air_distance);
  assign count_left = current_count - done_retries;
  assign all_on_air = sent_op & sent_ok & (count_left == 9'd0);

  always_comb begin
    next_air = air_pulled;
    next_count = current_count;
    if ((h1.kind == KIND_CONFIG) & (h1.config_kind == CONFIG_SETUP)) begin
      next_air = cfg_ssn[9:0] - 10'd1;
      next_count = 9'd0;
    end else if (h1.kind == KIND_RETRY_TAKEN) begin
      next_count = current_count + 9'd1;
    end else if (sent_op & sent_ok) begin
      next_count = count_left;
      if (sent_ahead) begin
        next_air = done_high[9:0];
      end
    end
  end

  assign sent_done = stage_valid[2] & sent_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_sent_error <= 1'b0;
    end else begin
      ev_sent_error <= sent_done & ~sent_ok;
    end
  end
  assign config_param = {5'd0, cfg_lifetime, cfg_retry_limit, cfg_window_size};

  always_comb begin
    for (int s = 0; s < 256; s++) begin
      dropped[s] = result_outcome[2 * s +: 2] == 2'd2;
      retried[s] = result_outcome[2 * s +: 2] == 2'd3;
    end
  end

  always_comb begin
    release_slots = 256'd0;
    failure_slots = 256'd0;
    lifetime_slots = 256'd0;
    next_completed = in_completed;
    next_retry = in_retry;
    next_codes = 512'd0;
    next_start = current_ws;
    next_param = current_param;
    creates = 1'b0;
    flush_walk = 1'b0;
    case (h1.kind)
      KIND_RESULT: begin
        next_completed = in_completed | (dropped & sent_range);
        next_retry = (in_retry | (retried & sent_range)) & ~dropped;
      end
      KIND_BLOCK_ACK: begin
        creates = 1'b1;
        if (active_1) begin
          release_slots = acked;
          failure_slots = charged;
          lifetime_slots = outstanding & ~acked & ~charged;
          next_completed = in_completed | acked_now;
          next_retry = in_retry & ~acked_now;
        end
      end
      KIND_LATE: begin
        next_completed[h1.slot] = 1'b1;
        next_retry[h1.slot] = 1'b0;
      end
      KIND_RETRY_TAKEN: begin
        next_completed[h1.slot] = 1'b1;
      end
      KIND_SKIP: begin
        next_completed = in_completed | skip_mark;
        next_retry = in_retry | skip_mark;
      end
      KIND_SENT: begin
      end
      KIND_CONFIG: begin
        if (h1.config_kind == CONFIG_SETUP) begin
          next_completed = 256'd0;
          next_retry = 256'd0;
          next_start = cfg_ssn;
          next_param = config_param;
        end else if (h1.config_kind == CONFIG_PARAMS) begin
          next_param = config_param;
        end else begin
          creates = 1'b1;
          flush_walk = 1'b1;
          release_slots = outstanding;
        end
      end
      KIND_LIFETIME: begin
        creates = 1'b1;
        if (active_1) begin
          lifetime_slots = outstanding;
        end
      end
      default: begin
      end
    endcase
    next_codes = spread(release_slots, CODE_RELEASE) | spread(failure_slots, CODE_FAILURE)
               | spread(lifetime_slots, CODE_LIFETIME);
  end

  // A slot blocks the slide until it is released. Taking a retry or returning it to plain outstanding does not
  // release it, so those writes stay off this path.
  logic [255:0] in_done;
  logic [255:0] released_now;

  assign in_done = in_completed & ~in_retry;

  always_comb begin
    released_now = 256'd0;
    case (h1.kind)
      KIND_RESULT: released_now = dropped & sent_range;
      KIND_BLOCK_ACK: released_now = active_1 ? acked_now : 256'd0;
      KIND_LATE: released_now[h1.slot] = 1'b1;
      default: released_now = 256'd0;
    endcase
  end

  assign blocking = sent_range & ~in_done & ~released_now;

  // Every outstanding slot of a check gets a code, so the empty walk is found without reducing the codes
  // themselves. A block-ack or lifetime walk also reads the unsent records, to keep their age; that term is
  // registered apart, off the path through the masks.
  logic unsent_walk;

  assign unsent_walk = active_1 & ((h1.kind == KIND_BLOCK_ACK) | (h1.kind == KIND_LIFETIME))
                     & (w0_ntx[8:0] != w0_nseq[8:0]);

  always_comb begin
    case (h1.kind)
      KIND_BLOCK_ACK: any_code = active_1 & (|outstanding);
      KIND_LIFETIME: any_code = active_1 & (|outstanding);
      KIND_CONFIG: any_code = (h1.config_kind == CONFIG_FLUSH) & (|outstanding);
      default: any_code = 1'b0;
    endcase
  end

  assign op_ready = stage_valid[2] & (h1.kind == KIND_BLOCK_ACK);


  // W1 TO W2 REGISTER
  header_t      h2;
  logic [255:0] w1_completed;
  logic [255:0] w1_retry;
  logic [511:0] w1_codes;
  logic         w1_any_code;
  logic         w1_unsent_walk;
  logic [7:0]   w1_last;
  logic [255:0] w1_blocking;
  logic [11:0]  w1_ws;
  logic [3:0]   w1_ws_next_high;
  logic [11:0]  w1_ntx;
  logic [11:0]  w1_start;
  logic [27:0]  w1_param;
  logic [18:0]  w1_extra;
  logic         w1_all_on_air;
  logic         w1_sent_applied;
  logic [9:0]   w1_old_air;
  logic [1:0]   w1_state;
  logic         w1_creates;
  logic         w1_flush_walk;
  logic         w1_result_flush;
  logic [15:0]  w1_match;
  logic [15:0]  w1_flagged;
  logic         w1_clock;

  baqm_clock_gate u_w1_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (w1_clock)
  );

  always_ff @(posedge w1_clock) begin
    w1_completed <= next_completed;
    w1_retry <= next_retry;
    w1_codes <= next_codes;
    w1_any_code <= any_code;
    w1_unsent_walk <= unsent_walk;
    w1_last <= w0_nseq[7:0] - 8'd1;
    w1_blocking <= blocking;
    w1_ws <= current_ws;
    w1_ws_next_high <= current_ws[11:8] + 4'd1;
    w1_ntx <= w0_ntx;
    w1_start <= next_start;
    w1_param <= next_param;
    w1_extra <= {next_count, next_air};
    w1_all_on_air <= all_on_air;
    w1_sent_applied <= sent_op & sent_ok;
    w1_old_air <= air_pulled;
    w1_state <= w0_state;
    w1_creates <= creates;
    w1_flush_walk <= flush_walk;
    w1_result_flush <= result_flush;
    w1_match <= w0_match;
    w1_flagged <= w0_flagged;
  end

  // W2: SLIDE
  // The window start moves to the first sent slot still outstanding, or to next transmit when there is none.
  logic         slide_found;
  logic         slide_wrapped;
  logic [7:0]   slide_slot;
  logic [11:0]  slide_ws;
  logic         empty;

  assign h2 = stage_header[3];

  baqm_first_set u_slide (
    .vector  (w1_blocking),
    .start   (w1_ws[7:0]),
    .found   (slide_found),
    .wrapped (slide_wrapped),
    .index   (slide_slot)
  );

  // A walk runs to the last held slot. Codes lie only in the range its op classified, up to next transmit, except
  // for a flush, and the lanes tell the unsent slots beyond it by position.
  assign empty = ~w1_any_code & ~w1_unsent_walk;

  always_comb begin
    if ((h2.kind == KIND_CONFIG) & (h2.config_kind == CONFIG_SETUP)) begin
      slide_ws = w1_start;
    end else if (slide_found) begin
      slide_ws = {slide_wrapped ? w1_ws_next_high : w1_ws[11:8], slide_slot};
    end else begin
      slide_ws = w1_ntx;
    end
  end

  // The codes are registered at the end of W1 and reach the reserved walk context with the rest of the descriptor.
  // Beyond the highest SN on the air a failure is only a lifetime check, so there a skipped slot gets the failure
  // code, which the lanes release whatever its age, and every other slot with either code gets the lifetime code.
  logic [255:0] on_air;
  logic [511:0] air_codes;

  baqm_slot_range u_air_range (
    .low  (w1_ws[7:0]),
    .high (w1_ws[7:0] + create_air[7:0]),
    .full (create_air[8]),
    .mask (on_air)
  );

  always_comb begin
    for (int s = 0; s < 256; s++) begin
      air_codes[2 * s + 1] = w1_codes[2 * s + 1];
      air_codes[2 * s] = (~on_air[s] & w1_codes[2 * s + 1]) ? ~(w1_completed[s] & w1_retry[s]) : w1_codes[2 * s];
    end
  end

  assign codes_valid = stage_valid[3] & w1_creates;
  assign codes_ctx = h2.ctx;
  assign codes = air_codes;
  assign create_valid = stage_valid[3] & w1_creates;
  assign create_ctx = h2.ctx;
  assign create_empty = empty;
  assign create_start_sn = w1_ws;
  assign create_start = w1_ws[7:0];
  assign create_last = w1_last;
  assign create_sent = w1_ntx[8:0] - w1_ws[8:0];

  // Slots from the window start up to the highest SN on the air may be charged a failure; the lanes tell the others
  // by position.
  logic [9:0] air_count;

  assign air_count = w1_extra[9:0] + 10'd1 - w1_ws[9:0];
  assign create_air = (air_count > 10'd256) ? 9'd0 : air_count[8:0];
  assign create_limit = w1_param[12:9];
  assign create_lifetime = w1_param[22:13];
  assign create_flush = w1_flush_walk;

  // The walk keeps the slots that were in flight when the op read the FIFO. An entry of the snapshot that leaves
  // takes at least three cycles to be picked again, so the slots can still be read here.
  assign create_flight = w1_match;
  assign create_flight_flag = w1_flagged;
  assign create_flight_slot = fifo_slot;
  assign free_valid = stage_valid[3] & (h2.kind == KIND_RESULT);
  assign free_ctx = h2.ctx;

  // W2 RESULT REGISTER
  header_t      h3;
  logic [11:0]  result_ntx;
  logic [1:0]   result_state;
  logic         result_clock;

  baqm_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (stage_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  // A slot with both bits becomes plain outstanding here rather than in W1, which keeps the count off the path of
  // the masks. A report clears the skipped slots that its highest SN passes, which are now on the air, and the
  // report that leaves no retry untold also clears the taken retries below them.
  logic [9:0]   clear_low;
  logic [9:0]   clear_high;
  logic [9:0]   clear_span;
  logic [255:0] clear_range;
  logic [255:0] cleared;

  assign clear_low = w1_all_on_air ? w1_ws[9:0] : w1_old_air + 10'd1;
  assign clear_high = w1_extra[9:0] + 10'd1;
  assign clear_span = clear_high - clear_low;

  baqm_slot_range u_clear_range (
    .low  (clear_low[7:0]),
    .high (clear_high[7:0]),
    .full (clear_span == 10'd256),
    .mask (clear_range)
  );

  assign cleared = {256{w1_sent_applied & (clear_span <= 10'd256)}} & clear_range & w1_completed & w1_retry;

  always_ff @(posedge result_clock) begin
    result_completed <= w1_completed & ~cleared;
    result_retry <= w1_retry & ~cleared;
    result_start <= slide_ws;
    result_start_copy <= slide_ws;
    result_param <= w1_param;
    result_extra <= w1_extra;
    result_ntx <= ((h2.kind == KIND_CONFIG) & (h2.config_kind == CONFIG_SETUP)) ? w1_start : w1_ntx;
    result_state <= w1_state;
  end

  // WR: MASK TO THE NEW WINDOW AND FIND THE FIRST RETRY
  logic [11:0]  new_distance;
  logic [255:0] new_range;
  logic [255:0] masked_completed;
  logic [255:0] pending_retry;
  logic         first_retry_found;
  logic         first_retry_wrapped;
  logic [7:0]   first_retry_slot;
  logic         write_clock;

  assign h3 = stage_header[4];
  assign new_distance = result_ntx - result_start;

  baqm_slot_range u_new_range (
    .low  (result_start[7:0]),
    .high (result_ntx[7:0]),
    .full (|new_distance[11:8]),
    .mask (new_range)
  );

  // Retry bits lie only on outstanding slots, which the window start never passes, so neither their write nor
  // the search for the first retry needs the mask. A taken retry is not offered again.
  assign masked_completed = result_completed & new_range;
  assign pending_retry = result_retry & ~result_completed;

  baqm_first_set u_first_retry (
    .vector  (pending_retry),
    .start   (result_start[7:0]),
    .found   (first_retry_found),
    .wrapped (first_retry_wrapped),
    .index   (first_retry_slot)
  );

  baqm_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (stage_valid[4]),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_completed <= masked_completed;
    write_retry <= result_retry;
    write_start <= {result_extra[15:0], result_start};
    write_param <= {2'd0, result_extra[18:16], result_param[22:0]};
    write_agreement <= h3.agreement;
  end

  // POINTER TABLE, SELECTOR AND COMMAND UPDATES
  // The pointer table takes the new window start straight from W2, so the selector sees it a cycle sooner.
  logic is_setup;
  logic w2_setup;
  logic w2_params;
  logic touches;

  assign is_setup = (h3.kind == KIND_CONFIG) & (h3.config_kind == CONFIG_SETUP);
  assign touches = stage_valid[4] & ((result_state != STATE_IDLE) | is_setup);
  assign w2_setup = (h2.kind == KIND_CONFIG) & (h2.config_kind == CONFIG_SETUP);
  assign w2_params = (h2.kind == KIND_CONFIG) & (h2.config_kind == CONFIG_PARAMS);

  assign upd_valid = stage_valid[3] & ((w1_state != STATE_IDLE) | w2_setup);
  assign upd_index = h2.agreement;
  assign upd_ws = slide_ws;
  assign upd_setup = w2_setup;
  assign upd_param = w2_params;
  assign upd_window_size = w1_param[8:0];
  assign upd_lifetime = w1_param[22:13];
  assign upd_state_en = (w1_flush_walk & empty) | ((h2.kind == KIND_RESULT) & w1_result_flush);
  assign upd_state = STATE_IDLE;
  assign cfg_done = stage_valid[3] & (w2_setup | w2_params);

  // A set-up writes next transmit and next sequence in W2, so the selector makes no pick in the cycle before.
  assign setup_ahead = stage_valid[2] & (h1.kind == KIND_CONFIG) & (h1.config_kind == CONFIG_SETUP);

  // The reclaim pointer follows the start of the agreement's walk, or the window start when it has none.
  assign start_query = h2.agreement;

  always_comb begin
    if (w1_creates & ~empty) begin
      upd_reclaim = w1_ws;
    end else if ((h2.kind != KIND_RESULT) & start_found) begin
      upd_reclaim = start_value;
    end else begin
      upd_reclaim = slide_ws;
    end
  end

  // The first retry reaches the selector's table two cycles after WR, which the retry pick block still covers.
  logic        retry_touch;
  logic        retry_found_q;
  logic [11:0] retry_sn_q;
  logic        retry_taken_q;
  logic [5:0]  retry_agreement_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_touch <= 1'b0;
    end else begin
      retry_touch <= touches;
    end
  end

  logic retry_clock;

  baqm_clock_gate u_retry_gate (
    .clk       (clk),
    .enable    (touches),
    .scan_en   (scan_en),
    .gated_clk (retry_clock)
  );

  always_ff @(posedge retry_clock) begin
    retry_found_q <= first_retry_found & (result_state == STATE_ACTIVE) & ~is_setup;
    retry_sn_q <= {first_retry_wrapped ? result_start[11:8] + 4'd1 : result_start[11:8], first_retry_slot};
    retry_taken_q <= h3.kind == KIND_RETRY_TAKEN;
    retry_agreement_q <= h3.agreement;
  end

  assign retry_write = retry_touch;
  assign retry_index = retry_agreement_q;
  assign retry_valid = retry_found_q;
  assign retry_sn = retry_sn_q;
  assign retry_release = retry_taken_q;
  assign complete_done = stage_valid[4] & (h3.kind == KIND_LATE);

  // RETRY PICK BLOCK
  // Retry offers of an agreement wait while one of its ops is between W0 and the macro write, so the in-flight
  // snapshot and the first retry the selector holds always agree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_block <= 64'd0;
    end else begin
      op_block <= 64'd0;
      for (int k = 0; k < 6; k++) begin
        if (stage_valid[k]) begin
          op_block[stage_header[k].agreement] <= 1'b1;
        end
      end
    end
  end

endmodule
