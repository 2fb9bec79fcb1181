module vta_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         op_valid,
  input  logic [7:0]   op_row,
  input  logic [2:0]   op_entry,
  input  logic         op_merge,
  input  logic [255:0] op_features,

  input  logic         drain_ce,
  input  logic [7:0]   drain_row,

  output logic         writing,
  output logic [7:0]   writing_row,
  output logic [2:0]   writing_entry,

  input  logic [255:0] bank_rdata,
  output logic         bank_ce,
  output logic         bank_we,
  output logic [7:0]   bank_addr,
  output logic [255:0] bank_wdata
);

  logic         writing_merge;
  logic         forward_hit;
  logic         forward_select;
  logic [7:0]   forward_row;
  logic [255:0] channel;
  logic [255:0] forward;
  logic [255:0] source;
  logic [255:0] maximum;
  logic         channel_clk;
  logic         forward_clk;

  // merge stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      writing <= 1'b0;
    else
      writing <= op_valid;
  end

  // the forwarding register holds the last word written with its row, so a
  // merge to that row never reads the macro right after its write. A merge
  // issued while the bank writes always goes to the row being written.
  assign forward_hit = writing || forward_row == op_row;

  always_ff @(posedge clk) begin
    writing_row <= op_row;
    writing_entry <= op_entry;
    writing_merge <= op_merge;
    forward_select <= forward_hit;
  end

  // channel and forwarding registers
  vta_icg u_channel_gate (
    .clk         (clk),
    .enable      (op_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  vta_icg u_forward_gate (
    .clk         (clk),
    .enable      (writing || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge channel_clk)
    channel <= op_features;

  always_ff @(posedge forward_clk) begin
    forward <= bank_wdata;
    forward_row <= writing_row;
  end

  // read data straight into the write data
  assign source = forward_select ? forward : bank_rdata;

  always_comb begin
    for (int c = 0; c < 32; c++)
      maximum[8*c +: 8] = ($signed(source[8*c +: 8]) > $signed(channel[8*c +: 8])) ? source[8*c +: 8] : channel[8*c +: 8];
  end

  assign bank_wdata = writing_merge ? maximum : channel;

  a_forward_row: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    op_valid && op_merge && writing |-> op_row == writing_row);

  // bank port: write, merge read or drain read
  always_comb begin
    if (writing) begin
      bank_ce = 1'b1;
      bank_we = 1'b1;
      bank_addr = writing_row;
    end else if (op_valid && op_merge && !forward_hit) begin
      bank_ce = 1'b1;
      bank_we = 1'b0;
      bank_addr = op_row;
    end else begin
      bank_ce = drain_ce;
      bank_we = 1'b0;
      bank_addr = drain_row;
    end
  end

endmodule
