module vta_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        increment,
  output logic [31:0] count
);

  logic enable;
  logic gated_clk;

  // the reset opens the gate so that the synchronous reset reaches the count
  assign enable = !rst_n || clear || increment;

  vta_icg u_icg (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n || clear)
      count <= '0;
    else
      count <= count + 32'd1;
  end

endmodule
