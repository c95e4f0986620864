// Enqueue of new MPDUs: lookup, room check, sequence number and record write.
module baqm_enqueue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic [9:0]  time_now,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [63:0] enq_data,

  output logic        cam_search,
  output logic [10:0] cam_station,
  output logic [3:0]  cam_tid,
  input  logic        cam_hit,
  input  logic [5:0]  cam_index,

  output logic [5:0]  ptr_index,
  input  logic [11:0] ptr_nseq,
  input  logic [11:0] ptr_reclaim,
  input  logic        ptr_active,
  output logic        ptr_advance,
  output logic [5:0]  ptr_advance_index,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [5:0]  rec_agreement,
  output logic [7:0]  rec_slot,
  output logic [31:0] rec_record,
  input  logic        rec_done,
  input  logic [5:0]  rec_done_agreement,

  output logic        refuse_valid,
  input  logic        refuse_ready,
  output logic [17:0] refuse_handle,

  output logic        hold_valid,      // the check stage holds an enqueue that passed the active check
  output logic [5:0]  hold_index,

  output logic        ev_enq_accepted,
  output logic        ev_enq_refused_miss,
  output logic        ev_enq_refused_full
);

  localparam int PENDING = 8;

  // PORT REGISTER AND SKID ENTRY
  // The enqueue time is taken one edge after the beat, from the registered time base.
  logic        ready_q;
  logic        port_fresh;
  logic        port_valid;
  logic [32:0] port_data;
  logic [9:0]  port_time;
  logic        port_clock;
  logic        skid_valid;
  logic [32:0] skid_data;
  logic [9:0]  skid_time;
  logic        skid_clock;
  logic        skid_load;
  logic        head_valid;
  logic [32:0] head_data;
  logic [9:0]  head_time;
  logic        head_take;
  logic        ready_next;
  logic [9:0]  fresh_time;

  assign head_valid = port_valid | skid_valid;
  assign head_data = skid_valid ? skid_data : port_data;
  assign fresh_time = port_fresh ? time_now : port_time;
  assign head_time = skid_valid ? skid_time : fresh_time;
  assign skid_load = ready_q & port_valid & ~skid_valid & ~head_take;

  always_comb begin
    logic [1:0] held;
    held = 2'(port_valid) + 2'(skid_valid) + 2'(ready_q) - 2'(head_take);
    ready_next = held <= 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      port_fresh <= 1'b0;
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= ready_next;
      port_fresh <= ready_q;
      if (ready_q) begin
        port_valid <= enq_valid;
      end else if (head_take & ~skid_valid) begin
        port_valid <= 1'b0;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (head_take) begin
        skid_valid <= 1'b0;
      end
    end
  end

  baqm_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (ready_q),
    .scan_en   (scan_en),
    .gated_clk (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= enq_data[32:0];
  end

  always_ff @(posedge clk) begin
    if (port_fresh) begin
      port_time <= time_now;
    end
  end

  baqm_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= port_data;
    skid_time <= fresh_time;
  end

  assign enq_ready = ready_q & port_rst_n;

  // LOOKUP STAGE
  logic        l_valid;
  logic [17:0] l_handle;
  logic [9:0]  l_time;
  logic        l_clock;
  logic        l_advance;
  logic [3:0]  l_pending;

  assign head_take = head_valid & (~l_valid | l_advance);
  assign cam_search = head_take;
  assign cam_station = head_data[10:0];
  assign cam_tid = head_data[14:11];
  assign ptr_index = cam_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l_valid <= 1'b0;
    end else if (~l_valid | l_advance) begin
      l_valid <= head_take;
    end
  end

  baqm_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (head_take),
    .scan_en   (scan_en),
    .gated_clk (l_clock)
  );

  always_ff @(posedge l_clock) begin
    l_handle <= head_data[32:15];
    l_time <= head_time;
  end

  // CHECK STAGE
  // The snapshot misses the push of the enqueue ahead, which is added back as c_behind.
  logic        c_valid;
  logic [17:0] c_handle;
  logic [9:0]  c_time;
  logic        c_hit;
  logic        c_active;
  logic [5:0]  c_index;
  logic [7:0]  c_nseq;
  logic [11:0] c_held;
  logic [3:0]  c_pending;
  logic        c_behind;
  logic        c_clock;
  logic        c_go;
  logic        c_accept;
  logic        c_room;
  logic [3:0]  c_ahead;
  logic [11:0] c_total;
  logic [7:0]  c_slot;
  logic        push;
  logic        pending_full;

  assign c_ahead = c_pending + 4'(c_behind);
  assign c_total = c_held + 12'(c_ahead);
  assign c_room = c_total < 12'd256;
  assign c_accept = c_hit & c_active & c_room;
  assign c_slot = c_nseq + 8'(c_ahead);
  assign c_go = c_valid & (~rec_valid | rec_ready) & (~refuse_valid | refuse_ready) & ~pending_full;
  assign push = c_go & c_accept;
  assign l_advance = l_valid & (~c_valid | c_go);
  assign hold_valid = c_valid & c_hit & c_active;
  assign hold_index = c_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else if (~c_valid | c_go) begin
      c_valid <= l_advance;
    end
  end

  baqm_clock_gate u_check_gate (
    .clk       (clk),
    .enable    (l_advance),
    .scan_en   (scan_en),
    .gated_clk (c_clock)
  );

  always_ff @(posedge c_clock) begin
    c_handle <= l_handle;
    c_time <= l_time;
    c_hit <= cam_hit;
    c_active <= ptr_active;
    c_index <= cam_index;
    c_nseq <= ptr_nseq[7:0];
    c_held <= ptr_nseq - ptr_reclaim;
    c_pending <= l_pending;
    c_behind <= push & (c_index == cam_index);
  end

  // PENDING WRITES
  // Writes issued but not done are counted per agreement, because next sequence moves only when a write is done.
  logic [PENDING-1:0] pending_valid;
  logic [5:0]         pending_index [PENDING];
  logic [2:0]         pending_write;
  logic [2:0]         pending_read;

  assign pending_full = &pending_valid;

  always_comb begin
    l_pending = 4'd0;
    for (int i = 0; i < PENDING; i++) begin
      l_pending = l_pending + 4'(pending_valid[i] & (pending_index[i] == cam_index));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
      pending_write <= 3'd0;
      pending_read <= 3'd0;
    end else begin
      for (int i = 0; i < PENDING; i++) begin
        if (push && pending_write == 3'(i)) begin
          pending_valid[i] <= 1'b1;
        end else if (rec_done && pending_read == 3'(i)) begin
          pending_valid[i] <= 1'b0;
        end
      end
      if (push) begin
        pending_write <= pending_write + 3'd1;
      end
      if (rec_done) begin
        pending_read <= pending_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      pending_index[pending_write] <= c_index;
    end
  end

  assign ptr_advance = rec_done;
  assign ptr_advance_index = rec_done_agreement;

  // RECORD WRITE
  logic rec_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (~rec_valid | rec_ready) begin
      rec_valid <= push;
    end
  end

  baqm_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (rec_clock)
  );

  always_ff @(posedge rec_clock) begin
    rec_agreement <= c_index;
    rec_slot <= c_slot;
    rec_record <= {4'd0, c_time, c_handle};
  end

  // REFUSAL
  logic refuse_load;
  logic refuse_clock;

  assign refuse_load = c_go & ~c_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refuse_valid <= 1'b0;
    end else if (~refuse_valid | refuse_ready) begin
      refuse_valid <= refuse_load;
    end
  end

  baqm_clock_gate u_refuse_gate (
    .clk       (clk),
    .enable    (refuse_load),
    .scan_en   (scan_en),
    .gated_clk (refuse_clock)
  );

  always_ff @(posedge refuse_clock) begin
    refuse_handle <= c_handle;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_enq_accepted <= 1'b0;
      ev_enq_refused_miss <= 1'b0;
      ev_enq_refused_full <= 1'b0;
    end else begin
      ev_enq_accepted <= push;
      ev_enq_refused_miss <= refuse_load & ~(c_hit & c_active);
      ev_enq_refused_full <= refuse_load & c_hit & c_active;
    end
  end

endmodule
