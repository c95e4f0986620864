// Per-agreement pointers and state in flops, with the read ports of ingest, enqueue, selector and registers.
module baqm_pointer_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [5:0]  ws_index,
  output logic [11:0] ws_value,

  input  logic [5:0]  enq_index,
  output logic [11:0] enq_nseq,
  output logic [11:0] enq_reclaim,
  output logic        enq_active,
  input  logic        enq_advance,
  input  logic [5:0]  enq_advance_index,

  input  logic [5:0]  read_index,
  output logic [25:0] read_window,
  output logic [23:0] read_queue,

  input  logic        snap_valid,
  input  logic [5:0]  snap_index,
  output logic [11:0] snap_ntx,
  output logic [11:0] snap_nseq,
  output logic [1:0]  snap_state,

  input  logic        upd_valid,
  input  logic [5:0]  upd_index,
  input  logic [11:0] upd_ws,
  input  logic [11:0] upd_reclaim,
  input  logic        upd_setup,
  input  logic        upd_param,
  input  logic [8:0]  upd_window_size,
  input  logic [9:0]  upd_lifetime,
  input  logic        upd_state_en,
  input  logic [1:0]  upd_state,

  input  logic        tear_valid,
  input  logic [5:0]  tear_index,
  input  logic [5:0]  state_index,
  output logic [1:0]  state_value,

  input  logic [63:0] sel_select,
  output logic [11:0] sel_ntx,
  output logic [9:0]  sel_lifetime,
  input  logic        sel_advance,
  input  logic [5:0]  sel_advance_index,

  output logic [63:0] active,
  output logic [63:0] offer_ready,
  output logic [63:0] held_any
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ACTIVE = 2'd1;
  localparam logic [1:0] STATE_TEARING = 2'd2;

  logic [11:0] ws [64];
  logic [11:0] ntx [64];
  logic [11:0] nseq [64];
  logic [11:0] reclaim [64];
  logic [1:0]  state [64];
  logic [9:0]  lifetime [64];
  logic [63:0] touched;
  logic [11:0] ntx_next;

  // The selector reads next transmit of the agreement it advances, so one incrementer serves all entries.
  assign ntx_next = sel_ntx + 12'd1;

  // WRITE BUSES
  // Every field is written from one bus shared by all entries, so an entry needs only a clock gate per field. The
  // set-up of an agreement takes the next-transmit and next-sequence buses alone, because the window holds the
  // selector's advances and the record store's completions off the cycle in which it lands.
  logic        setup_now;
  logic [11:0] ntx_bus;
  logic [11:0] nseq_bus;
  logic [11:0] nseq_advance;

  assign setup_now = upd_valid & upd_setup;
  assign nseq_advance = nseq[enq_advance_index];
  assign ntx_bus = setup_now ? upd_ws : ntx_next;
  assign nseq_bus = setup_now ? upd_ws : nseq_advance + 12'd1;

  // RECLAIM WRITE
  // The reclaim pointer is written one cycle after the window start, from a register, because its value comes
  // late from the window's search and the walk contexts. Enqueue room then grows a cycle later, which is safe.
  logic        reclaim_write;
  logic [5:0]  reclaim_index;
  logic [11:0] reclaim_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reclaim_write <= 1'b0;
    end else begin
      reclaim_write <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (upd_valid) begin
      reclaim_index <= upd_index;
      reclaim_value <= upd_reclaim;
    end
  end

  // ENTRIES
  for (genvar a = 0; a < 64; a++) begin : g_entry
    logic        upd_hit;
    logic        setup_hit;
    logic        ntx_load;
    logic        nseq_load;
    logic        window_clock;
    logic        reclaim_clock;
    logic        ntx_clock;
    logic        nseq_clock;
    logic        param_clock;
    logic [11:0] ws_q;
    logic [11:0] reclaim_q;
    logic [11:0] ntx_q;
    logic [11:0] nseq_q;
    logic [8:0]  window_size_q;
    logic [9:0]  lifetime_q;
    logic [8:0]  distance;

    assign upd_hit = upd_valid & (upd_index == 6'(a));
    assign setup_hit = upd_hit & upd_setup;
    assign ntx_load = setup_hit | (sel_advance & (sel_advance_index == 6'(a)));
    assign nseq_load = setup_hit | (enq_advance & (enq_advance_index == 6'(a)));

    baqm_clock_gate u_window_gate (
      .clk       (clk),
      .enable    (upd_hit),
      .scan_en   (scan_en),
      .gated_clk (window_clock)
    );

    always_ff @(posedge window_clock) begin
      ws_q <= upd_ws;
    end

    baqm_clock_gate u_reclaim_gate (
      .clk       (clk),
      .enable    (reclaim_write & (reclaim_index == 6'(a))),
      .scan_en   (scan_en),
      .gated_clk (reclaim_clock)
    );

    always_ff @(posedge reclaim_clock) begin
      reclaim_q <= reclaim_value;
    end

    baqm_clock_gate u_ntx_gate (
      .clk       (clk),
      .enable    (ntx_load),
      .scan_en   (scan_en),
      .gated_clk (ntx_clock)
    );

    always_ff @(posedge ntx_clock) begin
      ntx_q <= ntx_bus;
    end

    baqm_clock_gate u_nseq_gate (
      .clk       (clk),
      .enable    (nseq_load),
      .scan_en   (scan_en),
      .gated_clk (nseq_clock)
    );

    always_ff @(posedge nseq_clock) begin
      nseq_q <= nseq_bus;
    end

    baqm_clock_gate u_param_gate (
      .clk       (clk),
      .enable    (upd_hit & (upd_param | upd_setup)),
      .scan_en   (scan_en),
      .gated_clk (param_clock)
    );

    always_ff @(posedge param_clock) begin
      window_size_q <= upd_window_size;
      lifetime_q <= upd_lifetime;
    end

    assign ws[a] = ws_q;
    assign reclaim[a] = reclaim_q;
    assign ntx[a] = ntx_q;
    assign nseq[a] = nseq_q;
    assign lifetime[a] = lifetime_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[a] <= STATE_IDLE;
        touched[a] <= 1'b0;
      end else begin
        if (setup_hit) begin
          state[a] <= STATE_ACTIVE;
        end else if (upd_hit & upd_state_en) begin
          state[a] <= upd_state;
        end else if (tear_valid & (tear_index == 6'(a))) begin
          state[a] <= STATE_TEARING;
        end
        if (setup_hit) begin
          touched[a] <= 1'b1;
        end
      end
    end

    // ELIGIBILITY
    // A new MPDU can be offered while next transmit is short of next sequence and inside the window size. Next
    // transmit and next sequence never run more than 256 ahead of the reclaim pointer, so nine bits do.
    assign distance = ntx_q[8:0] - ws_q[8:0];

    // Left unregistered, so that a window update reaches the selector's pick in the next cycle. An agreement with a
    // lifetime of 1023 never expires, so it is never offered to the lifetime ops. Unsent MPDUs count as held, so
    // that their age is kept even while none can be offered.
    assign offer_ready[a] = (state[a] == STATE_ACTIVE) & (ntx_q[8:0] != nseq_q[8:0]) & (distance < window_size_q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active[a] <= 1'b0;
        held_any[a] <= 1'b0;
      end else begin
        active[a] <= state[a] == STATE_ACTIVE;
        held_any[a] <= (state[a] == STATE_ACTIVE) & (ws_q[8:0] != nseq_q[8:0]) & (lifetime_q != 10'd1023);
      end
    end
  end

  // READ PORTS
  assign ws_value = ws[ws_index];
  assign enq_nseq = nseq[enq_index];
  assign enq_reclaim = reclaim[enq_index];
  assign enq_active = state[enq_index] == STATE_ACTIVE;
  // The window reads the snapshot port only in its W0 cycles; the register read-back takes the port in the others.
  logic [5:0] port_index;

  assign port_index = snap_valid ? snap_index : read_index;
  assign snap_ntx = ntx[port_index];
  assign snap_nseq = nseq[port_index];
  assign snap_state = state[port_index];
  assign state_value = state[state_index];

  // The selector's read takes a one-hot select, which keeps its 64:1 mux free of an index fan-out.
  always_comb begin
    sel_ntx = 12'd0;
    sel_lifetime = 10'd0;
    for (int a = 0; a < 64; a++) begin
      sel_ntx = sel_ntx | ({12{sel_select[a]}} & ntx[a]);
      sel_lifetime = sel_lifetime | ({10{sel_select[a]}} & lifetime[a]);
    end
  end

  // Entries never set up since reset read as zero.
  logic read_clock;

  baqm_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (~snap_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!rst_n || !touched[port_index]) begin
      read_window <= 26'd0;
      read_queue <= 24'd0;
    end else begin
      read_window <= {state[port_index], ntx[port_index], ws[port_index]};
      read_queue <= {reclaim[port_index], nseq[port_index]};
    end
  end

endmodule
