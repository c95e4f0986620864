// Sixteen record banks with bank arbitration, read-modify-write per arm and the read crossbar.
module baqm_record_store #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  walk_go,
  input  logic                  walk_room,
  output logic                  words_ready,
  input  logic                  q_valid,
  input  logic [LANES/4-1:0][3:0]   q_bank,
  input  logic [LANES/4-1:0][7:0]   q_addr,
  output logic [LANES/4-1:0][127:0] walk_word,

  input  logic [LANES/4-1:0]        wb_push,
  input  logic [LANES/4-1:0][3:0]   wb_bank,
  input  logic [LANES/4-1:0][7:0]   wb_addr,
  input  logic [LANES/4-1:0][3:0]   wb_mask,
  input  logic [LANES/4-1:0][15:0]  wb_count,
  input  logic [LANES/4-1:0][3:0]   wb_age_mask,
  input  logic [2:0][9:0]           hold_time,
  input  logic [LANES/4-1:0][1:0]   wb_ctx,
  output logic [15:0]           wb_full,
  output logic [3:0]            wb_ctx_pending,

  input  logic                  rec_valid,
  output logic                  rec_ready,
  input  logic [5:0]            rec_agreement,
  input  logic [7:0]            rec_slot,
  input  logic [31:0]           rec_record,
  output logic                  rec_done,
  output logic [5:0]            rec_done_agreement,
  input  logic                  done_hold,
  input  logic [5:0]            enq_query,
  output logic                  enq_query_busy,

  input  logic                  rd_valid,
  output logic                  rd_ready,
  input  logic [5:0]            rd_agreement,
  input  logic [7:0]            rd_slot,
  input  logic [3:0]            rd_tag,
  output logic                  ret_valid,
  output logic [3:0]            ret_tag,
  output logic [31:0]           ret_record
);

  localparam int W = LANES / 4;

  localparam logic [2:0] RMW_IDLE = 3'd0;
  localparam logic [2:0] RMW_READ_WAIT = 3'd1;
  localparam logic [2:0] RMW_READ = 3'd2;
  localparam logic [2:0] RMW_MERGE = 3'd3;
  localparam logic [2:0] RMW_WRITE_WAIT = 3'd4;
  localparam logic [2:0] RMW_WRITE = 3'd5;

  logic [15:0]        bank_ce;
  logic [15:0]        bank_we;
  logic [7:0]         bank_addr [16];
  logic [127:0]       bank_rdata [16];
  logic [1:0][127:0]  arm_wdata;

  // BANKS
  for (genvar b = 0; b < 16; b++) begin : g_bank
    baqm_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (arm_wdata[b % 2]),
      .rdata (bank_rdata[b])
    );
  end

  // WALK CLAIMS
  // The walk's requests are registered here (stage R) before they claim a bank, so that every bank control is
  // decided from flops. A walk read keeps its bank until the lanes take the word, so the macro output stays valid
  // through a stall. Claims are worked out for both values of walk_go, which arrives late, and selected last.
  logic               r_valid;
  logic [W-1:0][3:0]  r_bank;
  logic [W-1:0][7:0]  r_addr;
  logic               i_valid;
  logic [W-1:0][3:0]  i_bank;
  logic [W-1:0][7:0]  i_addr;
  logic               m_valid;
  logic [W-1:0][3:0]  m_bank;
  logic [W-1:0][7:0]  m_addr;
  logic [W-1:0][15:0] m_select;                 // m_bank, one-hot per word group
  logic [1:0][15:0]   claim_read;
  logic [1:0][15:0]   claim_hold;
  logic [1:0][15:0]   claimed;
  logic [7:0]         claim_addr [2][16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      i_valid <= 1'b0;
      m_valid <= 1'b0;
    end else if (walk_go) begin
      r_valid <= q_valid;
      i_valid <= r_valid;
      m_valid <= i_valid;
    end
  end

  logic claim_clock;

  baqm_clock_gate u_claim_gate (
    .clk       (clk),
    .enable    (walk_go),
    .scan_en   (scan_en),
    .gated_clk (claim_clock)
  );

  always_ff @(posedge claim_clock) begin
    r_bank <= q_bank;
    r_addr <= q_addr;
    i_bank <= r_bank;
    i_addr <= r_addr;
    m_bank <= i_bank;
    m_addr <= i_addr;
    for (int j = 0; j < W; j++) begin
      for (int b = 0; b < 16; b++) begin
        if (LANES == 8) begin
          m_select[j][b] <= ((b % 2) == j) & (i_bank[j][3:1] == 3'(b / 2));
        end else begin
          m_select[j][b] <= i_bank[j] == 4'(b);
        end
      end
    end
  end

  // PARKED WALK
  // A walk stalled by the release port for eight cycles gives up its banks, so that selector reads and record writes
  // do not queue behind it. Once the port takes beats again, its words are read again, and the walk waits two
  // cycles until they are at the macro outputs.
  logic [2:0] stall_count;
  logic       parked;
  logic [1:0] refetch_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_count <= 3'd0;
      parked <= 1'b0;
      refetch_wait <= 2'd0;
    end else begin
      if (walk_room) begin
        stall_count <= 3'd0;
      end else if (stall_count != 3'd7) begin
        stall_count <= stall_count + 3'd1;
      end
      parked <= parked ? ~walk_room : (~walk_room & (stall_count == 3'd7) & (i_valid | m_valid));
      if (parked & walk_room) begin
        refetch_wait <= 2'd2;
      end else if (refetch_wait != 2'd0) begin
        refetch_wait <= refetch_wait - 2'd1;
      end
    end
  end

  assign words_ready = ~parked & (refetch_wait == 2'd0);

  // Index 1 holds the claims when the walk advances, index 0 when it stalls. A stalled walk reads its words again
  // on every cycle, which leaves the macro outputs as they are. At eight lanes word group j only reaches the banks
  // of arm j.
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      for (int g = 0; g < 2; g++) begin
        claim_read[g][b] = 1'b0;
        claim_hold[g][b] = 1'b0;
        claim_addr[g][b] = 8'd0;
      end
      for (int j = 0; j < W; j++) begin
        if (LANES != 8 || (b % 2) == j) begin
          if (r_valid & (r_bank[j] == 4'(b))) begin
            claim_read[1][b] = 1'b1;
            claim_addr[1][b] = r_addr[j];
          end
          if (i_valid & (i_bank[j] == 4'(b))) begin
            claim_hold[1][b] = 1'b1;
          end
          if (i_valid & ~parked & (i_bank[j] == 4'(b))) begin
            claim_read[0][b] = 1'b1;
            claim_addr[0][b] = i_addr[j];
          end
          if (m_valid & ~parked & (m_bank[j] == 4'(b))) begin
            claim_read[0][b] = 1'b1;
            claim_addr[0][b] = m_addr[j];
          end
        end
      end
      for (int g = 0; g < 2; g++) begin
        claimed[g][b] = claim_read[g][b] | claim_hold[g][b];
      end
    end
  end

  // WALK CROSSBAR
  // At eight lanes word group j always reads from arm j, so its selection spans only that arm's eight banks. The
  // select is one-hot, so each bank's select flop can sit by its macro instead of one index crossing the die.
  logic [W-1:0][127:0] walk_select;

  always_comb begin
    for (int j = 0; j < W; j++) begin
      walk_select[j] = 128'd0;
      for (int b = 0; b < 16; b++) begin
        walk_select[j] = walk_select[j] | ({128{m_select[j][b]}} & bank_rdata[b]);
      end
    end
  end

  logic walk_word_clock;

  baqm_clock_gate u_walk_word_gate (
    .clk       (clk),
    .enable    (walk_go & m_valid),
    .scan_en   (scan_en),
    .gated_clk (walk_word_clock)
  );

  always_ff @(posedge walk_word_clock) begin
    walk_word <= walk_select;
  end

  // WRITE-BACK SLOTS
  logic [15:0]  wb_valid;
  logic [7:0]   wb_slot_addr [16];
  logic [3:0]   wb_slot_mask [16];
  logic [15:0]  wb_slot_count [16];
  logic [3:0]   wb_slot_age_mask [16];
  logic [1:0]   wb_slot_ctx [16];
  logic [15:0]  wb_release;

  for (genvar b = 0; b < 16; b++) begin : g_write_back
    logic         load;
    logic [W-1:0] hit;
    logic [33:0]  slot_data;
    logic [33:0]  slot_q;
    logic         slot_clock;

    // At eight lanes only word group b mod 2 reaches bank b.
    always_comb begin
      slot_data = 34'd0;
      for (int j = 0; j < W; j++) begin
        hit[j] = (LANES != 8 || (b % 2) == j) && wb_push[j] && (wb_bank[j] == 4'(b));
        if (hit[j]) begin
          slot_data = slot_data | {wb_age_mask[j], wb_ctx[j], wb_count[j], wb_mask[j], wb_addr[j]};
        end
      end
    end

    assign load = walk_go & (|hit);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wb_valid[b] <= 1'b0;
      end else if (load) begin
        wb_valid[b] <= 1'b1;
      end else if (wb_release[b]) begin
        wb_valid[b] <= 1'b0;
      end
    end

    baqm_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_q <= slot_data;
    end

    assign wb_slot_addr[b] = slot_q[7:0];
    assign wb_slot_mask[b] = slot_q[11:8];
    assign wb_slot_count[b] = slot_q[27:12];
    assign wb_slot_ctx[b] = slot_q[29:28];
    assign wb_slot_age_mask[b] = slot_q[33:30];
  end

  assign wb_full = wb_valid;

  always_comb begin
    wb_ctx_pending = 4'd0;
    for (int b = 0; b < 16; b++) begin
      if (wb_valid[b]) begin
        wb_ctx_pending[wb_slot_ctx[b]] = 1'b1;
      end
    end
  end

  // ENQUEUE SLOTS
  // One record write per arm is open at a time, and completions are reported in the order the writes came in.
  logic [1:0]        enq_valid;
  logic [1:0]        enq_done;
  logic [1:0][3:0]   enq_bank;
  logic [1:0][7:0]   enq_addr;
  logic [1:0][1:0]   enq_field;
  logic [1:0][31:0]  enq_record;
  logic [1:0][5:0]   enq_agreement;
  logic [1:0]        enq_finish;
  logic              rec_arm;
  logic              rec_take;
  logic [1:0]        order_arm;
  logic [1:0]        order_count;
  logic              order_pop;

  assign rec_arm = rec_slot[2];
  assign rec_ready = ~enq_valid[rec_arm] & (order_count != 2'd2);
  assign rec_take = rec_valid & rec_ready;
  // A completion waits while an agreement set-up writes next sequence.
  assign order_pop = (order_count != 2'd0) & enq_done[order_arm[0]] & ~done_hold;
  assign rec_done = order_pop;
  assign rec_done_agreement = enq_agreement[order_arm[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid <= 2'd0;
      enq_done <= 2'd0;
      order_count <= 2'd0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (rec_take & (rec_arm == 1'(r))) begin
          enq_valid[r] <= 1'b1;
          enq_done[r] <= 1'b0;
        end else if (order_pop & (order_arm[0] == 1'(r))) begin
          enq_valid[r] <= 1'b0;
          enq_done[r] <= 1'b0;
        end else if (enq_finish[r]) begin
          enq_done[r] <= 1'b1;
        end
      end
      order_count <= order_count + 2'(rec_take) - 2'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      order_arm[0] <= order_arm[1];
    end
    if (rec_take) begin
      if (order_count == 2'd0 || (order_count == 2'd1 && order_pop)) begin
        order_arm[0] <= rec_arm;
      end else begin
        order_arm[1] <= rec_arm;
      end
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_enqueue
    logic enq_clock;

    baqm_clock_gate u_enq_gate (
      .clk       (clk),
      .enable    (rec_take & (rec_arm == 1'(r))),
      .scan_en   (scan_en),
      .gated_clk (enq_clock)
    );

    logic [51:0] enq_q;

    always_ff @(posedge enq_clock) begin
      enq_q <= {rec_agreement, rec_record, rec_slot[1:0], rec_agreement, rec_slot[7:6], rec_slot[5:2]};
    end

    assign enq_bank[r] = enq_q[3:0];
    assign enq_addr[r] = enq_q[11:4];
    assign enq_field[r] = enq_q[13:12];
    assign enq_record[r] = enq_q[45:14];
    assign enq_agreement[r] = enq_q[51:46];
  end

  assign enq_query_busy = (rec_valid & (rec_agreement == enq_query))
                        | (enq_valid[0] & (enq_agreement[0] == enq_query))
                        | (enq_valid[1] & (enq_agreement[1] == enq_query));

  // READ-MODIFY-WRITE PER ARM
  logic [1:0][2:0]   rmw_state;
  logic [1:0][3:0]   rmw_bank;
  logic [1:0][7:0]   rmw_addr;
  logic [1:0]        rmw_write_back;
  logic [1:0][3:0]   rmw_mask;
  logic [1:0][15:0]  rmw_count;
  logic [1:0][3:0]   rmw_age_mask;
  logic [1:0][9:0]   rmw_time;
  logic [1:0][1:0]   rmw_field;
  logic [1:0][31:0]  rmw_record;
  logic [1:0]        rmw_read_go;
  logic [1:0]        rmw_write_go;
  logic [1:0][1:0]   rmw_read_can;
  logic [1:0][1:0]   rmw_write_can;
  logic [1:0]        rmw_write_wait;
  logic [1:0]        rmw_start;
  logic [1:0]        rmw_start_write_back;
  logic [1:0][3:0]   rmw_start_bank;
  logic [1:0][127:0] rmw_merged;
  logic [1:0]        wdata_load;
  logic [1:0][127:0] arm_word;
  logic [1:0][2:0]   arm_select;

  for (genvar r = 0; r < 2; r++) begin : g_arm
    logic [7:0]   pending;
    logic [2:0]   pick;
    logic [127:0] read_word;
    logic         wdata_clock;
    logic         finishing;

    // The next write-back starts in the write cycle of the one before, which leaves four cycles a word. The slot
    // being written is still valid in that cycle, so it is masked from the pick.
    assign finishing = (rmw_state[r] == RMW_WRITE) & rmw_write_back[r];

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        pending[k] = wb_valid[2 * k + r] & ~(finishing & (rmw_bank[r][3:1] == 3'(k)));
      end
      pick = 3'd0;
      for (int k = 7; k >= 0; k--) begin
        if (pending[k]) begin
          pick = 3'(k);
        end
      end
    end

    assign rmw_start[r] = ((rmw_state[r] == RMW_IDLE) & ((|pending) | (enq_valid[r] & ~enq_done[r])))
                        | (finishing & (|pending));
    assign rmw_start_write_back[r] = |pending;
    assign rmw_start_bank[r] = (|pending) ? {pick, 1'(r)} : enq_bank[r];
    assign rmw_write_wait[r] = (rmw_state[r] == RMW_MERGE) | (rmw_state[r] == RMW_WRITE_WAIT);

    for (genvar g = 0; g < 2; g++) begin : g_case
      assign rmw_read_can[g][r] = (rmw_state[r] == RMW_READ_WAIT) & ~claimed[g][rmw_bank[r]];
      assign rmw_write_can[g][r] = rmw_write_wait[r] & ~claimed[g][rmw_bank[r]];
    end

    assign rmw_read_go[r] = rmw_read_can[walk_go][r];
    assign rmw_write_go[r] = rmw_write_can[walk_go][r];
    assign wdata_load[r] = rmw_state[r] == RMW_MERGE;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rmw_state[r] <= RMW_IDLE;
      end else begin
        case (rmw_state[r])
          RMW_IDLE: begin
            if (rmw_start[r]) begin
              rmw_state[r] <= RMW_READ_WAIT;
            end
          end
          RMW_READ_WAIT: begin
            if (rmw_read_go[r]) begin
              rmw_state[r] <= RMW_READ;
            end
          end
          RMW_READ: begin
            rmw_state[r] <= RMW_MERGE;
          end
          RMW_MERGE: begin
            rmw_state[r] <= rmw_write_go[r] ? RMW_WRITE : RMW_WRITE_WAIT;
          end
          RMW_WRITE_WAIT: begin
            if (rmw_write_go[r]) begin
              rmw_state[r] <= RMW_WRITE;
            end
          end
          default: begin
            rmw_state[r] <= rmw_start[r] ? RMW_READ_WAIT : RMW_IDLE;
          end
        endcase
      end
    end

    logic rmw_clock;

    baqm_clock_gate u_rmw_gate (
      .clk       (clk),
      .enable    (rmw_start[r]),
      .scan_en   (scan_en),
      .gated_clk (rmw_clock)
    );

    logic [80:0] rmw_q;

    always_ff @(posedge rmw_clock) begin
      rmw_q <= {hold_time[wb_slot_ctx[{pick, 1'(r)}]], wb_slot_age_mask[{pick, 1'(r)}],
                enq_record[r], enq_field[r], wb_slot_count[{pick, 1'(r)}], wb_slot_mask[{pick, 1'(r)}],
                (|pending) ? wb_slot_addr[{pick, 1'(r)}] : enq_addr[r], rmw_start_write_back[r], rmw_start_bank[r]};
    end

    assign rmw_bank[r] = rmw_q[3:0];
    assign rmw_write_back[r] = rmw_q[4];
    assign rmw_addr[r] = rmw_q[12:5];
    assign rmw_mask[r] = rmw_q[16:13];
    assign rmw_count[r] = rmw_q[32:17];
    assign rmw_field[r] = rmw_q[34:33];
    assign rmw_record[r] = rmw_q[66:35];
    assign rmw_age_mask[r] = rmw_q[70:67];
    assign rmw_time[r] = rmw_q[80:71];

    // MERGE
    // The read-modify-write and the selector share one read select per arm; they never read in the same cycle.
    assign read_word = bank_rdata[{arm_select[r], 1'(r)}];
    assign arm_word[r] = read_word;

    always_comb begin
      rmw_merged[r] = read_word;
      if (rmw_write_back[r]) begin
        for (int k = 0; k < 4; k++) begin
          if (rmw_mask[r][k]) begin
            rmw_merged[r][32 * k + 28 +: 4] = rmw_count[r][4 * k +: 4];
          end
          if (rmw_age_mask[r][k]) begin
            rmw_merged[r][32 * k + 18 +: 10] = rmw_time[r];
          end
        end
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (rmw_field[r] == 2'(k)) begin
            rmw_merged[r][32 * k +: 32] = rmw_record[r];
          end
        end
      end
    end

    baqm_clock_gate u_wdata_gate (
      .clk       (clk),
      .enable    (wdata_load[r]),
      .scan_en   (scan_en),
      .gated_clk (wdata_clock)
    );

    always_ff @(posedge wdata_clock) begin
      arm_wdata[r] <= rmw_merged[r];
    end

    assign enq_finish[r] = (rmw_state[r] == RMW_WRITE) & ~rmw_write_back[r];
  end

  always_comb begin
    wb_release = 16'd0;
    for (int r = 0; r < 2; r++) begin
      if ((rmw_state[r] == RMW_WRITE) & rmw_write_back[r]) begin
        wb_release[rmw_bank[r]] = 1'b1;
      end
    end
  end

  // SELECTOR READ QUEUE
  // Record requests wait in a two-entry queue, so that rd_ready comes from a flop and a read is issued to its bank
  // from registered fields. Entry 0 is the head.
  logic [1:0]       rq_valid;
  logic [1:0][5:0]  rq_agreement;
  logic [1:0][7:0]  rq_slot;
  logic [1:0][3:0]  rq_tag;
  logic [3:0]       rq_bank;
  logic             rd_take;
  logic [1:0]       rd_issue;
  logic [1:0]       sr_issue;

  assign rd_ready = ~rq_valid[1];
  assign rd_take = rd_valid & rd_ready;
  assign rq_bank = rq_slot[0][5:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= 2'd0;
    end else if (rd_issue[walk_go]) begin
      rq_valid[0] <= rq_valid[1] | rd_take;
      rq_valid[1] <= 1'b0;
    end else if (rd_take) begin
      rq_valid[0] <= 1'b1;
      rq_valid[1] <= rq_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rd_issue[walk_go] | ~rq_valid[0]) begin
      if (rq_valid[1]) begin
        rq_agreement[0] <= rq_agreement[1];
        rq_slot[0] <= rq_slot[1];
        rq_tag[0] <= rq_tag[1];
      end else begin
        rq_agreement[0] <= rd_agreement;
        rq_slot[0] <= rd_slot;
        rq_tag[0] <= rd_tag;
      end
    end
    if (rd_take) begin
      rq_agreement[1] <= rd_agreement;
      rq_slot[1] <= rd_slot;
      rq_tag[1] <= rd_tag;
    end
  end

  // The head is issued when its bank is free and its arm's read select is not taken by a read-modify-write. An
  // even-bank read is not issued in the cycle after an odd-bank one, so that the two never return together.
  logic [1:0][15:0] rmw_uses;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      rmw_uses[g] = 16'd0;
      for (int r = 0; r < 2; r++) begin
        if (rmw_read_can[g][r] | rmw_write_can[g][r]) begin
          rmw_uses[g][rmw_bank[r]] = 1'b1;
        end
      end
      rd_issue[g] = rq_valid[0] & ~claimed[g][rq_bank] & ~rmw_uses[g][rq_bank] & ~rmw_read_can[g][rq_bank[0]]
                  & ~(~rq_bank[0] & sr_issue[1]);
    end
  end

  // BANK PORT REGISTERS
  // A walk read goes first, then a read-modify-write, then a selector read.
  logic [1:0][15:0] ce_next;
  logic [1:0][15:0] we_next;
  logic [7:0]       addr_next [2][16];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int b = 0; b < 16; b++) begin
        ce_next[g][b] = 1'b0;
        we_next[g][b] = 1'b0;
        addr_next[g][b] = bank_addr[b];
        if (claim_read[g][b]) begin
          ce_next[g][b] = 1'b1;
          addr_next[g][b] = claim_addr[g][b];
        end else if (claim_hold[g][b]) begin
          ce_next[g][b] = 1'b0;
        end else if ((rmw_write_can[g][b % 2] | rmw_read_can[g][b % 2]) & (rmw_bank[b % 2] == 4'(b))) begin
          ce_next[g][b] = 1'b1;
          we_next[g][b] = rmw_write_can[g][b % 2];
          addr_next[g][b] = rmw_addr[b % 2];
        end else if (rd_issue[g] & (rq_bank == 4'(b))) begin
          ce_next[g][b] = 1'b1;
          addr_next[g][b] = {rq_agreement[0], rq_slot[0][7:6]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= 16'd0;
      bank_we <= 16'd0;
    end else begin
      bank_ce <= ce_next[walk_go];
      bank_we <= we_next[walk_go];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      bank_addr[b] <= addr_next[walk_go][b];
    end
  end

  // SELECTOR READ RETURN
  // The odd banks lie in the south arm, so their records take one more register on the way west.
  logic [1:0]       sr_read;
  logic [1:0][2:0]  sr_bank;
  logic [1:0][1:0]  sr_field;
  logic [1:0][3:0]  sr_tag;
  logic [1:0][1:0]  sr_read_field;
  logic [1:0][3:0]  sr_read_tag;
  logic [1:0]       sr_out_valid;
  logic [1:0][3:0]  sr_out_tag;
  logic [1:0][31:0] sr_out_record;
  logic             south_valid;
  logic [3:0]       south_tag;
  logic [31:0]      south_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sr_issue <= 2'd0;
      sr_read <= 2'd0;
      sr_out_valid <= 2'd0;
      south_valid <= 1'b0;
    end else begin
      sr_issue[0] <= rd_issue[walk_go] & ~rq_bank[0];
      sr_issue[1] <= rd_issue[walk_go] & rq_bank[0];
      sr_read <= sr_issue;
      sr_out_valid <= sr_read;
      south_valid <= sr_out_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (rd_issue[walk_go] & (rq_bank[0] == 1'(r))) begin
        sr_bank[r] <= rq_bank[3:1];
        sr_field[r] <= rq_slot[0][1:0];
        sr_tag[r] <= rq_tag[0];
      end
      // The arm's read select is registered a cycle ahead, for a merge or for a selector read.
      arm_select[r] <= (rmw_state[r] == RMW_READ) ? rmw_bank[r][3:1] : sr_bank[r];
      if (sr_issue[r]) begin
        sr_read_field[r] <= sr_field[r];
        sr_read_tag[r] <= sr_tag[r];
      end
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_return
    logic        out_clock;
    logic [35:0] out_q;

    baqm_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (sr_read[r]),
      .scan_en   (scan_en),
      .gated_clk (out_clock)
    );

    always_ff @(posedge out_clock) begin
      out_q <= {sr_read_tag[r], arm_word[r][32 * sr_read_field[r] +: 32]};
    end

    assign sr_out_tag[r] = out_q[35:32];
    assign sr_out_record[r] = out_q[31:0];
  end

  logic south_clock;

  baqm_clock_gate u_south_gate (
    .clk       (clk),
    .enable    (sr_out_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (south_clock)
  );

  always_ff @(posedge south_clock) begin
    south_tag <= sr_out_tag[1];
    south_record <= sr_out_record[1];
  end

  assign ret_valid = sr_out_valid[0] | south_valid;
  assign ret_tag = south_valid ? south_tag : sr_out_tag[0];
  assign ret_record = south_valid ? south_record : sr_out_record[0];

endmodule
