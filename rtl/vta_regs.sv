module vta_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bridge_req,
  input  logic         bridge_write,
  input  logic [11:0]  bridge_addr,
  input  logic [31:0]  bridge_wdata,
  input  logic         bridge_seq,
  output logic         bridge_ack,
  output logic [31:0]  bridge_rdata,
  output logic         bridge_err,
  output logic         bridge_ack_seq,
  output logic [143:0] pose_rot,
  output logic [71:0]  pose_trans,
  output logic [2:0]   age_limit,
  output logic         one_pose,
  output logic         commit_pending,
  input  logic         pose_take,
  input  logic [1:0]   phase,
  input  logic         pose_wait,
  input  logic         ev_tile_done,
  input  logic         ev_overflow,
  input  logic         ev_range,
  input  logic         ev_expired,
  input  logic         ev_drain_err
);

  localparam logic [8:0][15:0] ROT_IDENTITY = {
    16'h4000, 16'h0000, 16'h0000,
    16'h0000, 16'h4000, 16'h0000,
    16'h0000, 16'h0000, 16'h4000
  };
  localparam logic [2:0] AGE_LIMIT_RESET = 3'd3;

  // one-hot register selects
  localparam int HIT_CTRL = 0;
  localparam int HIT_STATUS = 1;
  localparam int HIT_COMMIT = 2;
  localparam int HIT_AGE = 3;
  localparam int HIT_ROT = 4;
  localparam int HIT_TRANS = 13;
  localparam int HIT_COUNT = 16;
  localparam int HITS = 20;

  logic              req;
  logic              fresh;
  logic              start;
  logic              decode;
  logic              serve;
  logic              ack;
  logic [9:0]        word;
  logic [23:0]       wdata;
  logic              write;
  logic              seq;
  logic              reject;
  logic [HITS-1:0]   next_hit;
  logic [HITS-1:0]   hit;
  logic              lockable;
  logic              error;
  logic [31:0]       read_value;
  logic [31:0]       rdata;
  logic              err;
  logic              store;
  logic              store_next;

  logic [2:0]        age_next;
  logic [8:0][15:0]  rot_next;
  logic [2:0][23:0]  trans_next;
  logic [8:0][15:0]  rot_active;
  logic [2:0][23:0]  trans_active;
  logic              drain_err_seen;
  logic              overflow_seen;
  logic              range_seen;
  logic              clear_status;
  logic [31:0]       status;
  logic [31:0]       count_tiles;
  logic [31:0]       count_overflow;
  logic [31:0]       count_range;
  logic [31:0]       count_expired;

  logic unused_bits;
  assign unused_bits = ^{bridge_addr[1:0], bridge_wdata[31:24]};

  // request synchronizer
  vta_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (bridge_req),
    .q   (req)
  );

  // handshake: capture, decode, serve, then hold the acknowledge
  assign start = req && !decode && !serve && !ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      decode <= 1'b0;
      serve <= 1'b0;
      ack <= 1'b0;
    end else begin
      fresh <= 1'b0;
      decode <= start;
      serve <= decode;
      ack <= serve || (ack && req);
    end
  end

  // request capture
  always_ff @(posedge clk) begin
    if (start) begin
      word <= bridge_addr[11:2];
      wdata <= bridge_wdata[23:0];
      write <= bridge_write;
      seq <= bridge_seq;
      reject <= fresh;
    end
  end

  // address decode
  always_comb begin
    next_hit = '0;
    case ({word, 2'b00})
      12'h000: next_hit[HIT_CTRL] = 1'b1;
      12'h004: next_hit[HIT_STATUS] = 1'b1;
      12'h008: next_hit[HIT_COMMIT] = 1'b1;
      12'h00C: next_hit[HIT_AGE] = 1'b1;
      12'h010: next_hit[HIT_ROT + 0] = 1'b1;
      12'h014: next_hit[HIT_ROT + 1] = 1'b1;
      12'h018: next_hit[HIT_ROT + 2] = 1'b1;
      12'h01C: next_hit[HIT_ROT + 3] = 1'b1;
      12'h020: next_hit[HIT_ROT + 4] = 1'b1;
      12'h024: next_hit[HIT_ROT + 5] = 1'b1;
      12'h028: next_hit[HIT_ROT + 6] = 1'b1;
      12'h02C: next_hit[HIT_ROT + 7] = 1'b1;
      12'h030: next_hit[HIT_ROT + 8] = 1'b1;
      12'h040: next_hit[HIT_TRANS + 0] = 1'b1;
      12'h044: next_hit[HIT_TRANS + 1] = 1'b1;
      12'h048: next_hit[HIT_TRANS + 2] = 1'b1;
      12'h080: next_hit[HIT_COUNT + 0] = 1'b1;
      12'h084: next_hit[HIT_COUNT + 1] = 1'b1;
      12'h088: next_hit[HIT_COUNT + 2] = 1'b1;
      12'h08C: next_hit[HIT_COUNT + 3] = 1'b1;
      default: next_hit = '0;
    endcase
  end

  // a request already high in the first cycle after reset was sent before the
  // reset, so it selects no register and ends like an unmapped access
  always_ff @(posedge clk) begin
    if (decode)
      hit <= reject ? '0 : next_hit;
  end

  // read mux
  always_comb begin
    read_value = {31'd0, one_pose} & {32{hit[HIT_CTRL]}};
    read_value |= status & {32{hit[HIT_STATUS]}};
    read_value |= {29'd0, age_next} & {32{hit[HIT_AGE]}};
    for (int k = 0; k < 9; k++)
      read_value |= {16'd0, rot_next[k]} & {32{hit[HIT_ROT + k]}};
    for (int i = 0; i < 3; i++)
      read_value |= {8'd0, trans_next[i]} & {32{hit[HIT_TRANS + i]}};
    read_value |= count_tiles & {32{hit[HIT_COUNT + 0]}};
    read_value |= count_overflow & {32{hit[HIT_COUNT + 1]}};
    read_value |= count_range & {32{hit[HIT_COUNT + 2]}};
    read_value |= count_expired & {32{hit[HIT_COUNT + 3]}};
  end

  // access outcome
  assign lockable = hit[HIT_COMMIT] || hit[HIT_AGE] || (|hit[HIT_ROT +: 9]) || (|hit[HIT_TRANS +: 3]);
  assign error = !(|hit) || (write && lockable && commit_pending);

  always_ff @(posedge clk) begin
    if (serve) begin
      rdata <= read_value;
      err <= error;
    end
  end

  assign bridge_ack = ack;
  assign bridge_rdata = rdata;
  assign bridge_err = err;
  assign bridge_ack_seq = seq;

  // writes, the next set is locked while a commit is pending
  assign store = serve && write;
  assign store_next = store && !commit_pending;

  // control and next pose
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      one_pose <= 1'b0;
      age_next <= AGE_LIMIT_RESET;
      rot_next <= ROT_IDENTITY;
      trans_next <= '0;
    end else begin
      if (store && hit[HIT_CTRL])
        one_pose <= wdata[0];
      if (store_next && hit[HIT_AGE])
        age_next <= wdata[2:0];
      for (int k = 0; k < 9; k++) begin
        if (store_next && hit[HIT_ROT + k])
          rot_next[k] <= wdata[15:0];
      end
      for (int i = 0; i < 3; i++) begin
        if (store_next && hit[HIT_TRANS + i])
          trans_next[i] <= wdata[23:0];
      end
    end
  end

  // commit and active pose
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      age_limit <= AGE_LIMIT_RESET;
      rot_active <= ROT_IDENTITY;
      trans_active <= '0;
    end else if (pose_take && commit_pending) begin
      commit_pending <= 1'b0;
      age_limit <= age_next;
      rot_active <= rot_next;
      trans_active <= trans_next;
    end else if (store_next && hit[HIT_COMMIT] && wdata[0]) begin
      commit_pending <= 1'b1;
    end
  end

  assign pose_rot = rot_active;
  assign pose_trans = trans_active;

  // sticky status, a new event wins over write-1-to-clear
  assign clear_status = store && hit[HIT_STATUS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_err_seen <= 1'b0;
      overflow_seen <= 1'b0;
      range_seen <= 1'b0;
    end else begin
      drain_err_seen <= ev_drain_err || (drain_err_seen && !(clear_status && wdata[16]));
      overflow_seen <= ev_overflow || (overflow_seen && !(clear_status && wdata[17]));
      range_seen <= ev_range || (range_seen && !(clear_status && wdata[18]));
    end
  end

  assign status = {13'd0, range_seen, overflow_seen, drain_err_seen, count_tiles[7:0], 4'd0, pose_wait, commit_pending, phase};

  // event counters
  vta_event_counter u_count_tiles (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (store && hit[HIT_COUNT + 0]),
    .increment (ev_tile_done),
    .count     (count_tiles)
  );

  vta_event_counter u_count_overflow (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (store && hit[HIT_COUNT + 1]),
    .increment (ev_overflow),
    .count     (count_overflow)
  );

  vta_event_counter u_count_range (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (store && hit[HIT_COUNT + 2]),
    .increment (ev_range),
    .count     (count_range)
  );

  vta_event_counter u_count_expired (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (store && hit[HIT_COUNT + 3]),
    .increment (ev_expired),
    .count     (count_expired)
  );

endmodule
