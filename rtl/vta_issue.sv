module vta_issue #(
  parameter int IFB_DEPTH = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  cur_valid,
  input  logic [23:0]           cur_key,
  input  logic [2:0]            cur_entry,
  input  logic                  prior_valid,
  input  logic [23:0]           prior_key,
  input  logic [2:0]            prior_age,
  input  logic                  prior_expired,
  input  logic [2:0]            prior_entry,

  output logic                  hash_valid,
  output logic [2:0]            hash_entry,
  output logic [23:0]           hash_key,
  output logic [9:0]            hash_code,
  output logic [2:0]            hash_age,
  output logic                  hash_expired,

  output logic [2:0]            issue_entry,
  input  logic [9:0]            issue_code,

  output logic                  probe_valid,
  output logic [2:0]            probe_entry,
  output logic                  probe_window,
  output logic [1:0]            probe_offset,
  output logic [3:0][7:0]       probe_row,

  input  logic                  compare_valid,
  input  logic [2:0]            compare_entry,
  input  logic                  second_window,
  input  logic                  compare_settled,
  output logic                  cancel,
  input  logic [3:0]            claim_take,
  input  logic [3:0]            claim_change,
  input  logic [3:0][3:0]       claim_slot,
  input  logic [3:0][7:0]       claim_row,
  input  logic [3:0][28:0]      claim_word,

  output logic [3:0][3:0]       queue_valid,
  output logic [3:0][3:0][7:0]  queue_row,
  output logic [3:0][3:0][28:0] queue_word,
  output logic                  queue_empty,

  input  logic                  init_active,
  input  logic [7:0]            init_row,
  input  logic                  drain_active,
  input  logic [3:0]            drain_ce,
  input  logic                  drain_we,
  input  logic [7:0]            drain_row,

  output logic [3:0]            key_ce,
  output logic [3:0]            key_we,
  output logic [3:0][7:0]       key_addr,
  output logic [3:0][31:0]      key_wdata
);

  logic [IFB_DEPTH-1:0]      wait_valid;
  logic [IFB_DEPTH-1:0][2:0] wait_entry;
  logic [IFB_DEPTH-1:0]      shift_valid;
  logic [IFB_DEPTH-1:0][2:0] shift_entry;
  logic [IFB_DEPTH-1:0]      next_valid;
  logic [IFB_DEPTH-1:0][2:0] next_entry;
  logic [IFB_DEPTH-1:0]      filled_below;

  logic                      w2_pending;
  logic [2:0]                w2_entry;
  logic                      replay_valid;
  logic [2:0]                replay_entry;

  logic                      inflight;
  logic [3:0]                room;
  logic                      waiting;
  logic                      probe_go;
  logic                      write_go;
  logic                      pop;

  logic [3:0][3:0]           free_onehot;
  logic [3:0][3:0]           write_onehot;
  logic [3:0][7:0]           write_row;
  logic [3:0][28:0]          write_word;
  logic [3:0]                write_any;
  logic [3:0][2:0]           count;

  // hash, current voxels take no transform
  assign hash_valid = cur_valid || prior_valid;
  assign hash_entry = cur_valid ? cur_entry : prior_entry;
  assign hash_key = cur_valid ? cur_key : prior_key;
  assign hash_age = cur_valid ? 3'd0 : prior_age;
  assign hash_expired = cur_valid ? 1'b0 : prior_expired;
  assign hash_code = {2'b00, hash_key[7:0]} ^ {hash_key[15:8], 2'b00} ^ {hash_key[20:16], hash_key[23:19]};

  // probe queue in arrival order
  always_comb begin
    shift_valid = pop ? (wait_valid >> 1) : wait_valid;
    shift_entry = pop ? (wait_entry >> 3) : wait_entry;
    filled_below = {shift_valid[IFB_DEPTH-2:0], 1'b1};
    next_valid = shift_valid;
    next_entry = shift_entry;
    for (int i = 0; i < IFB_DEPTH; i++) begin
      if (hash_valid && !shift_valid[i] && filled_below[i]) begin
        next_valid[i] = 1'b1;
        next_entry[i] = hash_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      wait_valid <= '0;
    else
      wait_valid <= next_valid;
  end

  always_ff @(posedge clk)
    wait_entry <= next_entry;

  // queue room, counting a claim of the probe now in compare
  assign inflight = compare_valid && !w2_pending;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      count[b] = 3'd0;
      for (int i = 0; i < 4; i++)
        count[b] = count[b] + 3'(queue_valid[b][i]);
      room[b] = (count[b] + 3'(inflight)) < 3'd4;
    end
  end

  // issue choice: second window, replay, new probe, or a write cycle
  assign waiting = w2_pending || replay_valid || wait_valid[0];
  assign probe_go = waiting && (&room);
  assign write_go = waiting ? !(&room) : !queue_empty;
  assign pop = probe_go && !w2_pending && !replay_valid;

  assign issue_entry = w2_pending ? w2_entry : (replay_valid ? replay_entry : wait_entry[0]);
  assign probe_valid = probe_go;
  assign probe_entry = issue_entry;
  assign probe_window = w2_pending;
  assign probe_offset = issue_code[1:0];

  // row of each bank in the window
  always_comb begin
    for (int b = 0; b < 4; b++)
      probe_row[b] = issue_code[9:2] + 8'(probe_window) + 8'(2'(b) < issue_code[1:0]);
  end

  // second window and replay
  // the probe in compare behind a second window is younger, so it is
  // cancelled and issued again after the second window
  assign cancel = w2_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_pending <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      if (second_window)
        w2_pending <= 1'b1;
      else if (w2_pending && probe_go)
        w2_pending <= 1'b0;
      if (cancel && compare_valid)
        replay_valid <= 1'b1;
      else if (replay_valid && probe_go && !w2_pending)
        replay_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (second_window)
      w2_entry <= compare_entry;
    if (cancel && compare_valid)
      replay_entry <= compare_entry;
  end

  // key write queues
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      free_onehot[b] = ~queue_valid[b] & (queue_valid[b] + 4'd1);
      write_onehot[b] = queue_valid[b] & ~(queue_valid[b] - 4'd1);
      write_any[b] = |queue_valid[b];
      write_row[b] = '0;
      write_word[b] = '0;
      for (int i = 0; i < 4; i++) begin
        if (write_onehot[b][i]) begin
          write_row[b] = queue_row[b][i];
          write_word[b] = queue_word[b][i];
        end
      end
    end
  end

  // a changed word updates the queued word of its slot in place or takes the
  // lowest free entry. A word updated at the edge at which it is written stays
  // queued with the new value and is written again.
  for (genvar b = 0; b < 4; b++) begin : g_queue
    logic       claim_hit;
    logic       claim_new;
    logic [3:0] load;
    logic [3:0] alloc;
    logic [3:0] keep;
    logic [3:0] written;

    assign claim_hit = |claim_slot[b];
    assign claim_new = claim_take[b] && claim_change[b];
    assign alloc = (claim_new && !claim_hit) ? free_onehot[b] : 4'd0;
    assign keep = claim_new ? claim_slot[b] : 4'd0;
    assign written = write_go ? write_onehot[b] : 4'd0;

    // free entries load every claim of their bank, and only the valid bit
    // depends on the word having changed
    assign load = claim_take[b] ? (~queue_valid[b] | claim_slot[b]) : 4'd0;

    always_ff @(posedge clk) begin
      if (!rst_n)
        queue_valid[b] <= '0;
      else
        queue_valid[b] <= alloc | keep | (queue_valid[b] & ~written);
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++) begin
        if (load[i]) begin
          queue_row[b][i] <= claim_row[b];
          queue_word[b][i] <= claim_word[b];
        end
      end
    end
  end

  assign queue_empty = ~|queue_valid;

  // key bank ports
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (init_active) begin
        key_ce[b] = 1'b1;
        key_we[b] = 1'b1;
        key_addr[b] = init_row;
        key_wdata[b] = '0;
      end else if (drain_active) begin
        key_ce[b] = drain_ce[b];
        key_we[b] = drain_we;
        key_addr[b] = drain_row;
        key_wdata[b] = '0;
      end else if (probe_go) begin
        key_ce[b] = 1'b1;
        key_we[b] = 1'b0;
        key_addr[b] = probe_row[b];
        key_wdata[b] = {3'b000, write_word[b]};
      end else begin
        key_ce[b] = write_go && write_any[b];
        key_we[b] = 1'b1;
        key_addr[b] = write_row[b];
        key_wdata[b] = {3'b000, write_word[b]};
      end
    end
  end

  // checks
  // arrival tags exist only for the claim order check
  logic [3:0]      arrival;
  logic [3:0]      settled;
  logic [7:0][3:0] arrival_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival <= '0;
      settled <= '0;
    end else begin
      if (hash_valid)
        arrival <= arrival + 4'd1;
      if (compare_settled)
        settled <= settled + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (hash_valid)
      arrival_tag[hash_entry] <= arrival;
  end

  a_claim_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    compare_settled |-> arrival_tag[compare_entry] == settled);

  a_one_source: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(cur_valid && prior_valid));

  a_window_first: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    second_window |=> w2_pending && !replay_valid);

  for (genvar b = 0; b < 4; b++) begin : g_check
    a_queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      g_queue[b].claim_new && !g_queue[b].claim_hit |-> free_onehot[b] != 4'd0);

    for (genvar i = 0; i < 4; i++) begin : g_word
      for (genvar j = i + 1; j < 4; j++) begin : g_other
        a_one_word_per_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
          !(queue_valid[b][i] && queue_valid[b][j] && queue_row[b][i] == queue_row[b][j]));
      end
    end
  end

endmodule
