module vta_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  // both edges of the reset pass two plain flops, so assertion is synchronous
  // too and no live flop or port sees it at an arbitrary time
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= arst_n;
    stage2 <= stage1;
  end

  // scan test drives the reset straight from its pin
  assign rst_n = test_mode ? arst_n : stage2;

endmodule
