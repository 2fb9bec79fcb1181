module vta_pose (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         voxel_valid,
  input  logic [23:0]  voxel_key,
  input  logic [2:0]   voxel_age,
  input  logic [2:0]   voxel_entry,

  input  logic [143:0] pose_rot,
  input  logic [71:0]  pose_trans,
  input  logic [2:0]   age_limit,

  output logic         moved_valid,
  output logic [23:0]  moved_key,
  output logic [2:0]   moved_age,
  output logic         moved_expired,
  output logic [2:0]   moved_entry,
  output logic         range_valid,
  output logic [2:0]   range_entry
);

  localparam logic [26:0] ROUND = 27'd8192;

  logic                    product_valid;
  logic                    sum_valid;
  logic                    result_valid;
  logic                    product_clk;
  logic                    sum_clk;
  logic                    result_clk;

  logic [8:0][19:0]        low_product;
  logic [8:0][19:0]        high_product;
  logic [2:0]              product_entry;
  logic [2:0]              product_age;
  logic [2:0][26:0]        save_sum;
  logic [2:0][26:0]        save_carry;
  logic [2:0]              fraction_carry;
  logic [2:0][12:0]        sum_high;
  logic [2:0][12:0]        carry_high;
  logic [2:0]              sum_fraction_carry;
  logic [2:0]              sum_entry;
  logic [2:0]              sum_age;
  logic [2:0][12:0]        total_high;
  logic [23:0]             result_key;
  logic                    result_in_range;
  logic [2:0]              result_age;
  logic                    result_expired;
  logic [2:0]              result_entry;

  logic [2:0]              in_range;

  // 3:2 compressor on whole words, sum then carry, the carries moved up one bit
  function automatic logic [53:0] compress(input logic [26:0] a, input logic [26:0] b, input logic [26:0] c);
    logic [26:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, majority[25:0], 1'b0};
  endfunction

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      product_valid <= voxel_valid;
      sum_valid <= product_valid;
      result_valid <= sum_valid;
    end
  end

  vta_icg u_product_gate (
    .clk         (clk),
    .enable      (voxel_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  vta_icg u_sum_gate (
    .clk         (clk),
    .enable      (product_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  vta_icg u_result_gate (
    .clk         (clk),
    .enable      (sum_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // nine products, coordinate j of row i, each split at the coordinate's
  // nibbles so that a product fits the stage
  always_ff @(posedge product_clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        low_product[3*i+j] <= 20'($signed(pose_rot[16*(3*i+j) +: 16]) * $signed({1'b0, voxel_key[8*j +: 4]}));
        high_product[3*i+j] <= 20'($signed(pose_rot[16*(3*i+j) +: 16]) * $signed({1'b0, voxel_key[8*j+4 +: 4]}));
      end
    end
    product_entry <= voxel_entry;
    product_age <= voxel_age;
  end

  // per axis, eight operands: the low and high half products, translation
  // and rounding. Each axis total is below 2^26 in magnitude, so a sum
  // modulo 2^27 is exact.
  for (genvar i = 0; i < 3; i++) begin : g_axis
    logic [7:0][26:0] operand;
    logic [26:0]      sum_a, carry_a, sum_b, carry_b, sum_c, carry_c;
    logic [26:0]      sum_d, carry_d, sum_e, carry_e;
    logic [14:0]      fraction;

    for (genvar j = 0; j < 3; j++) begin : g_product
      assign operand[j] = 27'($signed(low_product[3*i+j]));
      assign operand[3+j] = 27'($signed(high_product[3*i+j])) << 4;
    end
    assign operand[6] = 27'($signed(pose_trans[24*i +: 24]));
    assign operand[7] = ROUND;

    // carry-save tree, 8 to 6 to 4 to 3 to 2 words
    assign {sum_a, carry_a} = compress(operand[0], operand[1], operand[2]);
    assign {sum_b, carry_b} = compress(operand[3], operand[4], operand[5]);
    assign {sum_c, carry_c} = compress(sum_a, carry_a, operand[6]);
    assign {sum_d, carry_d} = compress(sum_b, carry_b, operand[7]);
    assign {sum_e, carry_e} = compress(sum_c, carry_c, sum_d);
    assign {save_sum[i], save_carry[i]} = compress(sum_e, carry_e, carry_d);

    // only the carry of the fraction bits is needed
    assign fraction = {1'b0, save_sum[i][13:0]} + {1'b0, save_carry[i][13:0]};
    assign fraction_carry[i] = fraction[14];
  end

  // upper bits of both words and the fraction's carry
  always_ff @(posedge sum_clk) begin
    for (int i = 0; i < 3; i++) begin
      sum_high[i] <= save_sum[i][26:14];
      carry_high[i] <= save_carry[i][26:14];
      sum_fraction_carry[i] <= fraction_carry[i];
    end
    sum_entry <= product_entry;
    sum_age <= product_age;
  end

  // bits 26 to 14 of the total and the range check
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      total_high[i] = sum_high[i] + carry_high[i] + 13'(sum_fraction_carry[i]);
      in_range[i] = total_high[i][12:8] == 5'd0;
    end
  end

  always_ff @(posedge result_clk) begin
    result_key <= {total_high[2][7:0], total_high[1][7:0], total_high[0][7:0]};
    result_in_range <= &in_range;
    result_age <= (sum_age == 3'd7) ? 3'd7 : sum_age + 3'd1;
    result_expired <= sum_age >= age_limit;
    result_entry <= sum_entry;
  end

  assign moved_valid = result_valid && result_in_range;
  assign moved_key = result_key;
  assign moved_age = result_age;
  assign moved_expired = result_expired;
  assign moved_entry = result_entry;
  assign range_valid = result_valid && !result_in_range;
  assign range_entry = result_entry;

  a_transform_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(voxel_valid, 3) |-> result_valid);

endmodule
