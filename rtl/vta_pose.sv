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

  localparam logic signed [24:0] ROUND = 25'sd8192;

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
  logic [2:0][24:0]        low_sum;
  logic [2:0][21:0]        high_sum;
  logic [2:0]              sum_entry;
  logic [2:0]              sum_age;
  logic [2:0][26:0]        total;
  logic [23:0]             result_key;
  logic                    result_in_range;
  logic [2:0]              result_age;
  logic                    result_expired;
  logic [2:0]              result_entry;

  logic [2:0]              in_range;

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

  // partial sums, translation and rounding with the low nibbles
  always_ff @(posedge sum_clk) begin
    for (int i = 0; i < 3; i++) begin
      low_sum[i] <= 25'($signed(low_product[3*i])) + 25'($signed(low_product[3*i+1])) + 25'($signed(low_product[3*i+2])) + 25'($signed(pose_trans[24*i +: 24])) + ROUND;
      high_sum[i] <= 22'($signed(high_product[3*i])) + 22'($signed(high_product[3*i+1])) + 22'($signed(high_product[3*i+2]));
    end
    sum_entry <= product_entry;
    sum_age <= product_age;
  end

  // full sum and range check, the fraction bits are dropped
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      total[i] = 27'($signed(low_sum[i])) + {high_sum[i][21], high_sum[i], 4'd0};
      in_range[i] = total[i][26:22] == 5'd0;
    end
  end

  always_ff @(posedge result_clk) begin
    result_key <= {total[2][21:14], total[1][21:14], total[0][21:14]};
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
