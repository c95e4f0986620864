// Block-ack ingest: header decode, agreement lookup and funnel shift of the bitmap onto the window.
module baqm_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         ba_valid,
  output logic         ba_ready,
  input  logic [127:0] ba_data,
  input  logic         ba_last,

  output logic         cam_search,
  output logic [10:0]  cam_station,
  output logic [3:0]   cam_tid,
  input  logic         cam_hit,
  input  logic [5:0]   cam_index,

  output logic [5:0]   ws_index,
  input  logic [11:0]  ws_value,

  output logic         op_valid,
  input  logic         op_ready,
  output logic [5:0]   op_agreement,
  output logic [11:0]  op_start,
  output logic [255:0] op_ack,
  output logic [255:0] op_charge,

  output logic         ev_ba_accepted,
  output logic         ev_ba_miss,
  output logic         ev_ba_error
);

  localparam logic [1:0] PARSE_HEADER = 2'd0;
  localparam logic [1:0] PARSE_BITMAP = 2'd1;
  localparam logic [1:0] PARSE_DISCARD = 2'd2;

  // Bit p is set when p is below the 7-bit value.
  function automatic logic [127:0] below_7(input logic [6:0] value);
    logic [15:0] high_below;
    logic [15:0] high_equal;
    logic [7:0]  low_below;
    for (int h = 0; h < 16; h++) begin
      high_below[h] = 4'(h) < value[6:3];
      high_equal[h] = 4'(h) == value[6:3];
    end
    for (int l = 0; l < 8; l++) begin
      low_below[l] = 3'(l) < value[2:0];
    end
    for (int p = 0; p < 128; p++) begin
      below_7[p] = high_below[p / 8] | (high_equal[p / 8] & low_below[p % 8]);
    end
  endfunction

  // Bit s is set when the 128 slots from the start, modulo 256, hold s.
  function automatic logic [255:0] half_from(input logic [7:0] start);
    logic [127:0] low_below;
    low_below = below_7(start[6:0]);
    for (int s = 0; s < 256; s++) begin
      half_from[s] = ~((s >= 128) ^ start[7] ^ low_below[s % 128]);
    end
  endfunction

  // PORT REGISTER AND SKID ENTRY
  logic         ready_q;
  logic         port_valid;
  logic         port_last;
  logic [127:0] port_data;
  logic         port_clock;
  logic         skid_valid;
  logic         skid_last;
  logic [127:0] skid_data;
  logic         skid_clock;
  logic         skid_load;
  logic [15:0]  skid_select;                     // per-byte copies of skid_valid
  logic         head_valid;
  logic         head_last;
  logic [127:0] head_data;
  logic         head_take;
  logic         ready_next;

  assign head_valid = port_valid | skid_valid;
  assign head_last = skid_valid ? skid_last : port_last;

  // The head select drives the rotate of all 128 bits, so each byte takes its own copy of skid_valid. Every copy
  // feeds back its own output, which keeps synthesis from merging the copies into one flop.
  for (genvar b = 0; b < 16; b++) begin : g_head_byte
    always_ff @(posedge clk) begin
      skid_select[b] <= rst_n & (skid_load | (skid_select[b] & ~head_take));
    end

    assign head_data[8*b +: 8] = skid_select[b] ? skid_data[8*b +: 8] : port_data[8*b +: 8];
  end

  // The port register reloads whenever ready was high, so an unread beat in it moves to the skid entry.
  assign skid_load = ready_q & port_valid & ~skid_valid & ~head_take;

  // Ready stays high only if a beat that arrives while it is seen still finds room.
  always_comb begin
    logic [1:0] held;
    held = 2'(port_valid) + 2'(skid_valid) + 2'(ready_q) - 2'(head_take);
    ready_next = held <= 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= ready_next;
      if (ready_q) begin
        port_valid <= ba_valid;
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
    port_data <= ba_data;
    port_last <= ba_last;
  end

  baqm_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= port_data;
    skid_last <= port_last;
  end

  assign ba_ready = ready_q & port_rst_n;

  // PARSER
  logic [1:0]   parse_state;
  logic [2:0]   beat_number;
  logic [2:0]   final_beat;
  logic [11:0]  parse_ssn;
  logic         parse_short;
  logic         final_here;
  logic         r_accept;

  assign final_here = beat_number == final_beat;
  assign head_take = head_valid & ((parse_state == PARSE_DISCARD) | r_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_state <= PARSE_HEADER;
      beat_number <= 3'd0;
    end else if (head_take) begin
      case (parse_state)
        PARSE_HEADER: begin
          beat_number <= 3'd0;
          if (!head_last) begin
            parse_state <= PARSE_BITMAP;
          end
        end
        PARSE_BITMAP: begin
          beat_number <= beat_number + 3'd1;
          if (head_last) begin
            parse_state <= PARSE_HEADER;
          end else if (final_here) begin
            parse_state <= PARSE_DISCARD;
          end
        end
        default: begin
          if (head_last) begin
            parse_state <= PARSE_HEADER;
          end
        end
      endcase
    end
  end

  // header fields
  logic header_clock;

  baqm_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (head_take & (parse_state == PARSE_HEADER)),
    .scan_en   (scan_en),
    .gated_clk (header_clock)
  );

  always_ff @(posedge header_clock) begin
    parse_ssn <= head_data[26:15];
    parse_short <= head_data[28:27] == 2'd0;
    case (head_data[28:27])
      2'd0: final_beat <= 3'd0;
      2'd1: final_beat <= 3'd1;
      2'd2: final_beat <= 3'd3;
      default: final_beat <= 3'd7;
    endcase
  end

  // The CAM searches in every cycle that a header waits at the head, so that its load enable comes from flops. Its
  // result holds once the header has been taken, because the next beat is a bitmap.
  assign cam_search = head_valid & (parse_state == PARSE_HEADER) & ~head_last;
  assign cam_station = head_data[10:0];
  assign cam_tid = head_data[14:11];

  // ROTATE STAGE
  // Each beat is rotated by the SSN within 128 bits here. Bit 7 of the slot follows from the wrap at the next stage.
  logic [127:0] beat_bits;
  logic [127:0] beat_rotated;
  logic         r_load;
  logic         r_valid;
  logic         r_header;
  logic         r_end;
  logic         r_error;
  logic [11:0]  r_base;
  logic [127:0] r_bits;
  logic         r_clock;
  logic         r_advance;

  assign beat_bits = parse_short ? {64'd0, head_data[63:0]} : head_data;

  always_comb begin
    beat_rotated = beat_bits;
    for (int stage = 0; stage < 7; stage++) begin
      if (parse_ssn[stage]) begin
        beat_rotated = (beat_rotated << (1 << stage)) | (beat_rotated >> (128 - (1 << stage)));
      end
    end
  end

  assign r_accept = ~r_valid | r_advance;
  assign r_load = head_take & (parse_state != PARSE_DISCARD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else if (r_accept) begin
      r_valid <= r_load;
    end
  end

  always_ff @(posedge clk) begin
    if (r_load) begin
      r_header <= parse_state == PARSE_HEADER;
      if (parse_state == PARSE_HEADER) begin
        r_end <= head_last;
        r_error <= head_last;
        r_base <= head_data[26:15];
      end else begin
        r_end <= head_last | final_here;
        r_error <= head_last ^ final_here;
        r_base <= parse_ssn + 12'({beat_number, 7'd0});
      end
    end
  end

  baqm_clock_gate u_rotate_gate (
    .clk       (clk),
    .enable    (r_load & (parse_state == PARSE_BITMAP)),
    .scan_en   (scan_en),
    .gated_clk (r_clock)
  );

  always_ff @(posedge r_clock) begin
    r_bits <= beat_rotated;
  end

  // ACCUMULATE STAGE
  logic         a_collecting;
  logic         a_complete;
  logic         a_hit;
  logic         a_error;
  logic [5:0]   a_index;
  logic [11:0]  a_start;
  logic [10:0]  a_size;
  logic [11:0]  a_ssn;
  logic [255:0] a_ack;
  logic         a_clock;
  logic         a_leave;
  logic         op_free;
  logic         op_load;
  logic [4:0]   offset_high;
  logic         offset_low;
  logic         offset_next;
  logic         offset_wrap;
  logic [255:0] beat_half;
  logic [255:0] window_half;
  logic [255:0] beat_slots;

  assign op_free = ~op_valid | op_ready;
  assign a_leave = a_complete & (~a_hit | a_error | op_free);
  assign op_load = a_complete & a_hit & ~a_error & op_free;
  assign r_advance = r_valid & (~r_header | ~(a_collecting | a_complete) | a_leave);

  assign ws_index = cam_index;

  // Offset of the beat's first SN from the window start picks which half of the beat lies in the window.
  assign offset_high = 5'((r_base - a_start) >> 7);
  assign offset_low = offset_high == 5'd0;
  assign offset_next = offset_high == 5'd1;
  assign offset_wrap = offset_high == 5'h1f;
  assign beat_half = half_from(r_base[7:0]);
  assign window_half = half_from(a_start[7:0]);

  always_comb begin
    for (int s = 0; s < 256; s++) begin
      beat_slots[s] = r_bits[s % 128] & beat_half[s] & (offset_low | (offset_next & ~window_half[s]) | (offset_wrap & window_half[s]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_collecting <= 1'b0;
      a_complete <= 1'b0;
    end else if (r_advance) begin
      a_collecting <= ~r_end;
      a_complete <= r_end;
    end else if (a_leave) begin
      a_complete <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (r_advance) begin
      a_error <= r_error | (a_error & ~r_header);
    end
  end

  // agreement context
  logic context_clock;

  baqm_clock_gate u_context_gate (
    .clk       (clk),
    .enable    (r_advance & r_header),
    .scan_en   (scan_en),
    .gated_clk (context_clock)
  );

  always_ff @(posedge context_clock) begin
    a_hit <= cam_hit;
    a_index <= cam_index;
    a_start <= ws_value;
    a_size <= parse_short ? 11'd64 : {{1'b0, final_beat} + 4'd1, 7'd0};
    a_ssn <= r_base;
  end

  baqm_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (r_advance),
    .scan_en   (scan_en),
    .gated_clk (a_clock)
  );

  always_ff @(posedge a_clock) begin
    if (r_header) begin
      a_ack <= '0;
    end else begin
      a_ack <= a_ack | beat_slots;
    end
  end

  // CHARGE MASK
  // Slots charged are the unacknowledged ones that the bitmap covers, counted from the window start. The covered SNs
  // and the window are arcs of at most 1024 and 256 of the 4096 numbers, so they meet in one piece. Its bounds are
  // registered a cycle after the header, always before the last bitmap beat, so only the range decode is left for
  // the cycle that loads the op.
  logic [11:0]  ssn_offset;
  logic [12:0]  cover_end;
  logic         ssn_inside;
  logic [12:0]  cover_last;
  logic [8:0]   first;
  logic [8:0]   last;
  logic [7:0]   charge_low;
  logic [7:0]   charge_high;
  logic         charge_full;
  logic         charge_any;
  logic [255:0] charge_range;
  logic [255:0] charge;

  assign ssn_offset = a_ssn - a_start;
  assign cover_end = {1'b0, ssn_offset} + {2'd0, a_size};
  assign ssn_inside = ssn_offset < 12'd256;
  assign cover_last = ssn_inside ? cover_end : {1'b0, cover_end[11:0]};
  assign first = ssn_inside ? ssn_offset[8:0] : 9'd0;
  assign last = (cover_last > 13'd256) ? 9'd256 : cover_last[8:0];

  always_ff @(posedge clk) begin
    charge_low <= a_start[7:0] + first[7:0];
    charge_high <= a_start[7:0] + last[7:0];
    charge_full <= (first == 9'd0) & (last == 9'd256);
    charge_any <= (ssn_inside | cover_end[12]) & (last > first);
  end

  baqm_slot_range u_charge_range (
    .low  (charge_low),
    .high (charge_high),
    .full (charge_full),
    .mask (charge_range)
  );

  assign charge = charge_range & {256{charge_any}} & ~a_ack;

  // OP REGISTER
  logic op_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (op_free) begin
      op_valid <= op_load;
    end
  end

  baqm_clock_gate u_op_gate (
    .clk       (clk),
    .enable    (op_load),
    .scan_en   (scan_en),
    .gated_clk (op_clock)
  );

  always_ff @(posedge op_clock) begin
    op_agreement <= a_index;
    op_start <= a_start;
    op_ack <= a_ack;
    op_charge <= charge;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_ba_accepted <= 1'b0;
      ev_ba_miss <= 1'b0;
      ev_ba_error <= 1'b0;
    end else begin
      ev_ba_accepted <= a_leave & a_hit & ~a_error;
      ev_ba_miss <= a_leave & ~a_hit & ~a_error;
      ev_ba_error <= a_leave & a_error;
    end
  end

endmodule
