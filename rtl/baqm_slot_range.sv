// Slots from a low slot up to, not including, a high slot, modulo 256.
module baqm_slot_range (
  input  logic [7:0]   low,
  input  logic [7:0]   high,
  input  logic         full,
  output logic [255:0] mask
);

  // Bit s is set when s is at or above the value, from two nibble decodes.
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

  logic [255:0] from_low;
  logic [255:0] from_high;
  logic         wrap;

  assign from_low = at_or_above(low);
  assign from_high = at_or_above(high);
  assign wrap = high < low;

  always_comb begin
    if (full) begin
      mask = '1;
    end else if (wrap) begin
      mask = from_low | ~from_high;
    end else begin
      mask = from_low & ~from_high;
    end
  end

endmodule
