module vta_in (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_cur_tvalid,
  output logic         s_cur_tready,
  input  logic [287:0] s_cur_tdata,
  input  logic         s_cur_tlast,
  input  logic         s_cur_tuser,
  input  logic         s_prior_tvalid,
  output logic         s_prior_tready,
  input  logic [287:0] s_prior_tdata,
  input  logic         s_prior_tlast,
  input  logic         s_prior_tuser,

  input  logic         cur_enable,
  input  logic         prior_enable,
  input  logic         space_keep,
  input  logic         space_take,
  input  logic [2:0]   alloc_entry,

  output logic         accept_voxel,
  output logic [255:0] accept_features,
  output logic         cur_last,
  output logic         prior_last,

  output logic         voxel_valid,
  output logic         voxel_prior,
  output logic [23:0]  voxel_key,
  output logic [2:0]   voxel_age,
  output logic [2:0]   voxel_entry
);

  logic         cur_ready;
  logic         prior_ready;
  logic         cur_accept;
  logic         prior_accept;
  logic [287:0] beat;
  logic         beat_user;
  logic         space;

  logic unused_bits;
  assign unused_bits = ^beat[287:283];

  assign cur_accept = s_cur_tvalid && cur_ready;
  assign prior_accept = s_prior_tvalid && prior_ready;

  // only one stream is ready at a time, so its ready flop selects the beat
  assign beat = prior_ready ? s_prior_tdata : s_cur_tdata;
  assign beat_user = prior_ready ? s_prior_tuser : s_cur_tuser;

  assign accept_voxel = (cur_accept || prior_accept) && !beat_user;
  assign accept_features = beat[255:0];
  assign cur_last = cur_accept && s_cur_tlast;
  assign prior_last = prior_accept && s_prior_tlast;

  // registered ready
  // ready for the next cycle needs an entry that is free then, counting the
  // entry taken by a voxel accepted now
  assign space = accept_voxel ? space_take : space_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_ready <= 1'b0;
      prior_ready <= 1'b0;
    end else begin
      cur_ready <= cur_enable && !cur_last && space;
      prior_ready <= prior_enable && !prior_last && space;
    end
  end

  assign s_cur_tready = cur_ready && rst_n;
  assign s_prior_tready = prior_ready && rst_n;

  // key stage at the west edge
  always_ff @(posedge clk) begin
    if (!rst_n)
      voxel_valid <= 1'b0;
    else
      voxel_valid <= accept_voxel;
  end

  always_ff @(posedge clk) begin
    voxel_prior <= prior_ready;
    voxel_key <= beat[279:256];
    voxel_age <= beat[282:280];
    voxel_entry <= alloc_entry;
  end

endmodule
