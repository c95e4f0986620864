// Wrapper of the fakeram7_64x28 macro.
module baqm_sram_64x28 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [27:0]  wdata,
  output logic [27:0]  rdata
);

  fakeram7_64x28 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
