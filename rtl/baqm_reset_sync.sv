// Reset synchronizer: assertion and release both reach the domain three clock edges after the pin.
module baqm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic port_rst_n
);

  // The stages are plain kit flops, so both edges of the reset leave on a clock edge and the ports that the reset
  // gates change only on an edge. They stay out of the scan chains. Each holds the inverse of its data, so the
  // chain alternates polarity without gates: in reset the outputs are 1, 0, 1, and out of reset 0, 1, 0.
  logic [3:0] stage_n;

  DFFHQNx1_ASAP7_75t_R u_stage0 (
    .CLK (clk),
    .D   (rst_in_n),
    .QN  (stage_n[0])
  );

  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clk),
    .D   (stage_n[0]),
    .QN  (stage_n[1])
  );

  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK (clk),
    .D   (stage_n[1]),
    .QN  (stage_n[2])
  );

  // The port gates take a copy of the last stage from the same middle stage, so they change in the same cycle as
  // the logic's reset while they carry none of its load.
  DFFHQNx1_ASAP7_75t_R u_stage3 (
    .CLK (clk),
    .D   (stage_n[1]),
    .QN  (stage_n[3])
  );

  // scan bypass
  assign rst_n = scan_mode ? rst_in_n : ~stage_n[2];
  assign port_rst_n = (scan_mode & rst_in_n) | (~scan_mode & ~stage_n[3]);

endmodule
