// Synchronizer for another domain's reset, which asserts at once and releases on the second clock edge after it.
module baqm_reset_stretch (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_n
);

  // The stages are kit flops with an asynchronous preset and clear, so a reset shorter than a clock period still
  // reaches the domain and lasts at least two edges. The first stage is preset and the second cleared, which lets the
  // chain alternate polarity without gates: in reset the outputs are 1, 0, and out of reset 0, 1. Like the other reset
  // synchronizers they stay out of the scan chains.
  logic [1:0] stage_n;

  DFFASRHQNx1_ASAP7_75t_R u_stage0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage_n[0])
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (stage_n[0]),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (stage_n[1])
  );

  // scan bypass
  assign rst_n = scan_mode ? rst_in_n : stage_n[1];

endmodule
