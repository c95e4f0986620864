// Reset synchronizer with asynchronous assertion and release after three flops.
module baqm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic port_rst_n
);

  // The stages are kit flops with an asynchronous clear, because no scan flop has one. They stay out of the scan
  // chains. Each holds the inverse of its data, so the middle stage resets through SETN to keep the chain of
  // inverted outputs free of gates: in reset the outputs are 1, 0, 1, and after release 0, 1, 0.
  logic [3:0] stage_n;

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

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage_n[1]),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage_n[2])
  );

  // The port gates take a copy of the last stage from the same middle stage, so it releases in the same cycle as the
  // logic while it carries none of the logic's reset load.
  DFFASRHQNx1_ASAP7_75t_R u_stage3 (
    .CLK    (clk),
    .D      (stage_n[1]),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage_n[3])
  );

  // scan bypass
  assign rst_n = scan_mode ? rst_in_n : ~stage_n[2];
  assign port_rst_n = (scan_mode & rst_in_n) | (~scan_mode & ~stage_n[3]);

endmodule
