// Flop CAM of the 64 agreements, keyed on station and TID.
module baqm_agreement_cam (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        a_search,
  input  logic [10:0] a_station,
  input  logic [3:0]  a_tid,
  output logic        a_hit,
  output logic [5:0]  a_index,

  input  logic        b_search,
  input  logic [10:0] b_station,
  input  logic [3:0]  b_tid,
  output logic        b_hit,
  output logic [5:0]  b_index,

  input  logic        wr_set,
  input  logic        wr_clear,
  input  logic [5:0]  wr_index,
  input  logic [10:0] wr_station,
  input  logic [3:0]  wr_tid,
  output logic        wr_dup
);

  localparam int ENTRIES = 64;

  logic [ENTRIES-1:0] entry_valid;
  logic [14:0]        entry_key [ENTRIES];
  logic [ENTRIES-1:0] a_match;
  logic [ENTRIES-1:0] b_match;
  logic [ENTRIES-1:0] wr_match;
  logic [5:0]         a_encoded;
  logic [5:0]         b_encoded;
  logic               a_hit_q;
  logic [5:0]         a_index_q;
  logic               b_hit_q;
  logic [5:0]         b_index_q;
  logic               a_hit_held;
  logic [5:0]         a_index_held;
  logic               b_hit_held;
  logic [5:0]         b_index_held;

  // ENTRIES
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_write;
    logic        entry_clock;
    logic        valid_q;
    logic [14:0] key_q;

    assign entry_write = (wr_set | wr_clear) & (wr_index == 6'(i));

    baqm_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      valid_q <= wr_set & rst_n;
      key_q <= {wr_tid, wr_station};
    end

    assign entry_valid[i] = valid_q;
    assign entry_key[i] = key_q;

    // compare
    assign a_match[i] = entry_valid[i] & (entry_key[i] == {a_tid, a_station});
    assign b_match[i] = entry_valid[i] & (entry_key[i] == {b_tid, b_station});
    assign wr_match[i] = entry_valid[i] & (entry_key[i] == {wr_tid, wr_station}) & (wr_index != 6'(i));
  end

  // Duplicates never exist, so an OR of the index bits of the matching entries encodes the one that matched.
  always_comb begin
    a_encoded = '0;
    b_encoded = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      a_encoded = a_encoded | ({6{a_match[i]}} & 6'(i));
      b_encoded = b_encoded | ({6{b_match[i]}} & 6'(i));
    end
  end

  // RESULT REGISTERS
  // A result holds until the next search of its port. The held copies keep the value between searches, so the
  // output registers, which fan out widely, need no feedback from their own outputs. The held copies are written
  // without an enable, because synthesis otherwise folds them into the output registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_hit_held <= 1'b0;
      a_index_held <= 6'd0;
      b_hit_held <= 1'b0;
      b_index_held <= 6'd0;
      a_hit_q <= 1'b0;
      a_index_q <= 6'd0;
      b_hit_q <= 1'b0;
      b_index_q <= 6'd0;
    end else begin
      a_hit_held <= (a_search & (|a_match)) | (~a_search & a_hit_held);
      a_index_held <= ({6{a_search}} & a_encoded) | ({6{~a_search}} & a_index_held);
      b_hit_held <= (b_search & (|b_match)) | (~b_search & b_hit_held);
      b_index_held <= ({6{b_search}} & b_encoded) | ({6{~b_search}} & b_index_held);
      a_hit_q <= a_search ? |a_match : a_hit_held;
      a_index_q <= a_search ? a_encoded : a_index_held;
      b_hit_q <= b_search ? |b_match : b_hit_held;
      b_index_q <= b_search ? b_encoded : b_index_held;
    end
  end

  assign a_hit = a_hit_q;
  assign a_index = a_index_q;
  assign b_hit = b_hit_q;
  assign b_index = b_index_q;
  assign wr_dup = |wr_match;

endmodule
