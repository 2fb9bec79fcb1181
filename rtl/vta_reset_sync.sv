module vta_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic test_mode_n;

  // both edges of the reset pass two plain flops, so assertion is synchronous
  // too and no live flop or port sees it at an arbitrary time
  always_ff @(posedge clk) begin
    stage1 <= arst_n;
    stage2 <= stage1;
  end

  // scan test drives the reset straight from its pin. the select is built from
  // kit cells because synthesis adds a consensus term to a plain mux, which
  // lets the raw reset through with test_mode at 0
  INVx1_ASAP7_75t_R u_select_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (arst_n),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_n)
  );

endmodule
