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

  logic              req;
  logic              fresh;
  logic              start;
  logic              take;
  logic              ack;
  logic [9:0]        word;
  logic [23:0]       wdata;
  logic              write;
  logic              seq;
  logic              reject;
  logic [31:0]       rdata;
  logic              err;

  logic              hit_ctrl;
  logic              hit_status;
  logic              hit_commit;
  logic              hit_age;
  logic [8:0]        hit_rot;
  logic [2:0]        hit_trans;
  logic [3:0]        hit_count;
  logic              mapped;
  logic              lockable;
  logic [31:0]       read_value;
  logic              error;
  logic              store;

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

  // request synchroniser
  vta_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (bridge_req),
    .q   (req)
  );

  // handshake
  // a request that is already high in the first cycle after reset was sent
  // before the reset, so it is answered with an error and not served
  assign start = req && !take && !ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      take <= 1'b0;
      ack <= 1'b0;
    end else begin
      fresh <= 1'b0;
      take <= start;
      ack <= take || (ack && req);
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

  // address decode and read mux
  always_comb begin
    hit_ctrl = 1'b0;
    hit_status = 1'b0;
    hit_commit = 1'b0;
    hit_age = 1'b0;
    hit_rot = '0;
    hit_trans = '0;
    hit_count = '0;
    read_value = '0;
    case ({word, 2'b00})
      12'h000: begin
        hit_ctrl = 1'b1;
        read_value[0] = one_pose;
      end
      12'h004: begin
        hit_status = 1'b1;
        read_value = status;
      end
      12'h008: begin
        hit_commit = 1'b1;
      end
      12'h00C: begin
        hit_age = 1'b1;
        read_value[2:0] = age_next;
      end
      12'h010: begin
        hit_rot[0] = 1'b1;
        read_value[15:0] = rot_next[0];
      end
      12'h014: begin
        hit_rot[1] = 1'b1;
        read_value[15:0] = rot_next[1];
      end
      12'h018: begin
        hit_rot[2] = 1'b1;
        read_value[15:0] = rot_next[2];
      end
      12'h01C: begin
        hit_rot[3] = 1'b1;
        read_value[15:0] = rot_next[3];
      end
      12'h020: begin
        hit_rot[4] = 1'b1;
        read_value[15:0] = rot_next[4];
      end
      12'h024: begin
        hit_rot[5] = 1'b1;
        read_value[15:0] = rot_next[5];
      end
      12'h028: begin
        hit_rot[6] = 1'b1;
        read_value[15:0] = rot_next[6];
      end
      12'h02C: begin
        hit_rot[7] = 1'b1;
        read_value[15:0] = rot_next[7];
      end
      12'h030: begin
        hit_rot[8] = 1'b1;
        read_value[15:0] = rot_next[8];
      end
      12'h040: begin
        hit_trans[0] = 1'b1;
        read_value[23:0] = trans_next[0];
      end
      12'h044: begin
        hit_trans[1] = 1'b1;
        read_value[23:0] = trans_next[1];
      end
      12'h048: begin
        hit_trans[2] = 1'b1;
        read_value[23:0] = trans_next[2];
      end
      12'h080: begin
        hit_count[0] = 1'b1;
        read_value = count_tiles;
      end
      12'h084: begin
        hit_count[1] = 1'b1;
        read_value = count_overflow;
      end
      12'h088: begin
        hit_count[2] = 1'b1;
        read_value = count_range;
      end
      12'h08C: begin
        hit_count[3] = 1'b1;
        read_value = count_expired;
      end
      default: begin
      end
    endcase
  end

  assign mapped = hit_ctrl || hit_status || hit_commit || hit_age || (|hit_rot) || (|hit_trans) || (|hit_count);
  assign lockable = hit_commit || hit_age || (|hit_rot) || (|hit_trans);

  // access outcome
  assign error = reject || !mapped || (write && lockable && commit_pending);
  assign store = take && write && !error;

  always_ff @(posedge clk) begin
    if (take) begin
      rdata <= read_value;
      err <= error;
    end
  end

  assign bridge_ack = ack;
  assign bridge_rdata = rdata;
  assign bridge_err = err;
  assign bridge_ack_seq = seq;

  // control and next pose
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      one_pose <= 1'b0;
      age_next <= AGE_LIMIT_RESET;
      rot_next <= ROT_IDENTITY;
      trans_next <= '0;
    end else begin
      if (store && hit_ctrl)
        one_pose <= wdata[0];
      if (store && hit_age)
        age_next <= wdata[2:0];
      for (int k = 0; k < 9; k++) begin
        if (store && hit_rot[k])
          rot_next[k] <= wdata[15:0];
      end
      for (int i = 0; i < 3; i++) begin
        if (store && hit_trans[i])
          trans_next[i] <= wdata[23:0];
      end
    end
  end

  // commit and active pose
  // a commit write is refused while one is pending, so it never meets a take
  // that finds the flag set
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
    end else if (store && hit_commit && wdata[0]) begin
      commit_pending <= 1'b1;
    end
  end

  assign pose_rot = rot_active;
  assign pose_trans = trans_active;

  // sticky status, a new event wins over write-1-to-clear
  assign clear_status = store && hit_status;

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
    .clear     (store && hit_count[0]),
    .increment (ev_tile_done),
    .count     (count_tiles)
  );

  vta_event_counter u_count_overflow (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (store && hit_count[1]),
    .increment (ev_overflow),
    .count     (count_overflow)
  );

  vta_event_counter u_count_range (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (store && hit_count[2]),
    .increment (ev_range),
    .count     (count_range)
  );

  vta_event_counter u_count_expired (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (store && hit_count[3]),
    .increment (ev_expired),
    .count     (count_expired)
  );

endmodule
