module vta_ifb #(
  parameter int IFB_DEPTH = 6
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            accept_voxel,
  input  logic [255:0]    accept_features,
  output logic [2:0]      alloc_entry,
  output logic            space_keep,
  output logic            space_take,
  output logic            empty,

  input  logic            hash_valid,
  input  logic [2:0]      hash_entry,
  input  logic [23:0]     hash_key,
  input  logic [9:0]      hash_code,
  input  logic [2:0]      hash_age,
  input  logic            hash_expired,

  input  logic [3:0]      write_valid,
  input  logic [3:0][2:0] write_entry,
  input  logic            overflow_valid,
  input  logic [2:0]      overflow_entry,
  input  logic            range_valid,
  input  logic [2:0]      range_entry,

  input  logic            op_valid,
  input  logic [2:0]      op_entry,
  output logic [255:0]    op_features,

  input  logic [2:0]      issue_entry,
  output logic [9:0]      issue_code,
  input  logic [2:0]      probe_entry,
  output logic [23:0]     probe_key,
  output logic [2:0]      probe_age,
  output logic            probe_expired
);

  logic [IFB_DEPTH-1:0]        busy;
  logic [IFB_DEPTH-1:0]        writing;
  logic [IFB_DEPTH-1:0]        issuing;
  logic [IFB_DEPTH-1:0]        dropping;
  logic [IFB_DEPTH-1:0]        hashing;
  logic [IFB_DEPTH-1:0]        available;
  logic [IFB_DEPTH-1:0]        alloc_onehot;
  logic [IFB_DEPTH-1:0]        taking;

  logic [IFB_DEPTH-1:0][255:0] features;
  logic [IFB_DEPTH-1:0][23:0]  key;
  logic [IFB_DEPTH-1:0][9:0]   code;
  logic [IFB_DEPTH-1:0][2:0]   age;
  logic [IFB_DEPTH-1:0]        expired;

  // entry events
  always_comb begin
    for (int e = 0; e < IFB_DEPTH; e++) begin
      writing[e] = 1'b0;
      for (int b = 0; b < 4; b++)
        writing[e] = writing[e] || (write_valid[b] && write_entry[b] == 3'(e));
      issuing[e] = op_valid && op_entry == 3'(e);
      dropping[e] = (overflow_valid && overflow_entry == 3'(e)) || (range_valid && range_entry == 3'(e));
      hashing[e] = hash_valid && hash_entry == 3'(e);
    end
  end

  // allocation
  // an entry whose merge or insert is written at this edge can take a new
  // voxel at the same edge, because its features are already in the merge unit
  assign available = ~busy | writing;
  assign alloc_onehot = available & ~(available - 1'b1);

  always_comb begin
    alloc_entry = '0;
    for (int e = 0; e < IFB_DEPTH; e++)
      if (alloc_onehot[e])
        alloc_entry = 3'(e);
  end

  assign taking = accept_voxel ? alloc_onehot : '0;

  // space for a voxel in the next cycle, with the entries whose operation
  // issues now and so is written at the next edge
  assign space_keep = |(available | issuing);
  assign space_take = |((available & ~alloc_onehot) | issuing);

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= '0;
    else
      busy <= (busy & ~(writing | dropping)) | taking;
  end

  assign empty = ~|busy;

  a_free_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    accept_voxel |-> available != '0);

  a_probe_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    hash_valid |-> hashing != '0 && (busy & hashing) == hashing);

  // entry storage
  for (genvar e = 0; e < IFB_DEPTH; e++) begin : g_entry
    logic feature_clk;
    logic probe_clk;

    vta_icg u_feature_gate (
      .clk         (clk),
      .enable      (taking[e] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (feature_clk)
    );

    vta_icg u_probe_gate (
      .clk         (clk),
      .enable      (hashing[e] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (probe_clk)
    );

    logic [255:0] stored_features;
    logic [23:0]  stored_key;
    logic [9:0]   stored_code;
    logic [2:0]   stored_age;
    logic         stored_expired;

    always_ff @(posedge feature_clk)
      stored_features <= accept_features;

    always_ff @(posedge probe_clk) begin
      stored_key <= hash_key;
      stored_code <= hash_code;
      stored_age <= hash_age;
      stored_expired <= hash_expired;
    end

    assign features[e] = stored_features;
    assign key[e] = stored_key;
    assign code[e] = stored_code;
    assign age[e] = stored_age;
    assign expired[e] = stored_expired;
  end

  // read ports
  always_comb begin
    op_features = '0;
    issue_code = '0;
    probe_key = '0;
    probe_age = '0;
    probe_expired = 1'b0;
    for (int e = 0; e < IFB_DEPTH; e++) begin
      if (op_entry == 3'(e))
        op_features = features[e];
      if (issue_entry == 3'(e))
        issue_code = code[e];
      if (probe_entry == 3'(e)) begin
        probe_key = key[e];
        probe_age = age[e];
        probe_expired = expired[e];
      end
    end
  end

endmodule
