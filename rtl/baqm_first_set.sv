// First set slot at or after a start slot, searching upward modulo 256.
module baqm_first_set (
  input  logic [255:0] vector,
  input  logic [7:0]   start,
  output logic         found,
  output logic         wrapped,
  output logic [7:0]   index
);

  function automatic logic [255:0] at_or_above(input logic [7:0] value);
    logic [15:0] high_above;
    logic [15:0] high_equal;
    logic [15:0] low_at_or_above;
    for (int h = 0; h < 16; h++) begin
      high_above[h] = 4'(h) > value[7:4];
      high_equal[h] = 4'(h) == value[7:4];
      low_at_or_above[h] = 4'(h) >= value[3:0];
    end
    for (int s = 0; s < 256; s++) begin
      at_or_above[s] = high_above[s / 16] | (high_equal[s / 16] & low_at_or_above[s % 16]);
    end
  endfunction

  // Index of the lowest set bit of four, and of sixteen as four groups of four, so the depth stays logarithmic.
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

  // Lowest set bit of 256 as sixteen groups of sixteen.
  function automatic logic [7:0] lowest_256(input logic [255:0] bits);
    logic [15:0] group_any;
    logic [3:0]  group_low [16];
    logic [3:0]  group;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[16 * g +: 16];
      group_low[g] = lowest_16(bits[16 * g +: 16]);
    end
    group = lowest_16(group_any);
    lowest_256 = {group, group_low[group]};
  endfunction

  logic [255:0] upper;
  logic         upper_found;
  logic [7:0]   upper_index;
  logic [7:0]   any_index;

  assign upper = vector & at_or_above(start);
  assign upper_found = |upper;
  assign upper_index = lowest_256(upper);
  assign any_index = lowest_256(vector);
  assign found = |vector;
  assign wrapped = ~upper_found;
  assign index = upper_found ? upper_index : any_index;

endmodule
