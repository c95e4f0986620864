// Reset synchronizer with asynchronous assertion and release after three flops.
module baqm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [2:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 3'b000;
    end else begin
      stage <= {stage[1:0], 1'b1};
    end
  end

  // scan bypass
  assign rst_n = scan_mode ? rst_in_n : stage[2];

endmodule
