module vta_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cur_last,
  input  logic        prior_last,
  output logic        cur_enable,
  output logic        prior_enable,

  input  logic        one_pose,
  input  logic        commit_pending,
  output logic        pose_take,
  output logic        pose_wait,
  output logic [1:0]  phase,

  output logic        init_active,
  output logic [7:0]  init_row,

  input  logic        buffer_empty,
  input  logic        queue_empty,
  output logic        drain_active,
  output logic        drain_start,
  input  logic        drain_done,

  input  logic        live_add,
  output logic [10:0] live_count,

  output logic        ev_tile_done
);

  typedef enum logic [2:0] {
    INIT         = 3'd0,
    CURRENT      = 3'd1,
    PRIOR_WAIT   = 3'd2,
    PRIOR_RUN    = 3'd3,
    PRIOR_RETIRE = 3'd4,
    DRAIN        = 3'd5
  } state_t;

  state_t     state;
  logic [7:0] sweep_row;

  // tile phases, the init sweep clears one row of every key bank per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      sweep_row <= '0;
    end else begin
      case (state)
        CURRENT: begin
          if (cur_last)
            state <= PRIOR_WAIT;
        end
        PRIOR_WAIT: begin
          if (pose_take)
            state <= PRIOR_RUN;
        end
        PRIOR_RUN: begin
          if (prior_last)
            state <= PRIOR_RETIRE;
        end
        PRIOR_RETIRE: begin
          if (drain_start)
            state <= DRAIN;
        end
        DRAIN: begin
          if (drain_done)
            state <= CURRENT;
        end
        default: begin
          sweep_row <= sweep_row + 8'd1;
          if (sweep_row == 8'd255)
            state <= CURRENT;
        end
      endcase
    end
  end

  assign init_active = state == INIT;
  assign init_row = sweep_row;
  assign cur_enable = state == CURRENT;
  assign prior_enable = state == PRIOR_RUN;
  assign drain_active = state == DRAIN;

  // pose load at the start of the prior phase
  assign pose_take = state == PRIOR_WAIT && (!one_pose || commit_pending);
  assign pose_wait = state == PRIOR_WAIT && one_pose && !commit_pending;

  always_comb begin
    case (state)
      INIT: phase = 2'd0;
      CURRENT: phase = 2'd1;
      DRAIN: phase = 2'd3;
      default: phase = 2'd2;
    endcase
  end

  // drain start once no voxel is in flight and every key word is written
  assign drain_start = state == PRIOR_RETIRE && buffer_empty && queue_empty;

  // live count of valid unexpired slots
  always_ff @(posedge clk) begin
    if (!rst_n || drain_done)
      live_count <= '0;
    else if (live_add)
      live_count <= live_count + 11'd1;
  end

  assign ev_tile_done = drain_done;

endmodule
