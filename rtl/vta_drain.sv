module vta_drain (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              start,
  input  logic [10:0]       live_count,
  output logic              done,

  output logic [3:0]        key_ce,
  output logic              key_we,
  output logic [7:0]        key_row,
  input  logic [3:0][31:0]  key_rdata,

  output logic [3:0]        feat_ce,
  output logic [7:0]        feat_row,
  input  logic [3:0][255:0] feat_rdata,

  output logic              m_out_tvalid,
  input  logic              m_out_tready,
  output logic [287:0]      m_out_tdata,
  output logic              m_out_tlast,
  output logic              m_out_tuser,

  output logic              ev_expired,
  output logic              ev_drain_err
);

  logic                   running;
  logic [8:0]             scan_row;
  logic                   read_pending;
  logic [7:0]             pending_row;
  logic [3:0]             row_used;
  logic [3:0]             row_expired;
  logic                   clear_now;
  logic                   read_go;
  logic                   scan_finished;

  // three rows let the scan, which takes two cycles for a row with valid
  // words, run ahead through dense rows and cover sparse ones
  localparam int ROWS = 3;

  logic [ROWS-1:0]             rb_valid;
  logic [ROWS-1:0][7:0]        rb_row;
  logic [ROWS-1:0][3:0]        rb_send;
  logic [ROWS-1:0][3:0]        rb_old;
  logic [ROWS-1:0][3:0][26:0]  rb_key;
  logic [ROWS-1:0][7:0]        up_row;
  logic [ROWS-1:0][3:0]        up_send;
  logic [ROWS-1:0][3:0]        up_old;
  logic [ROWS-1:0][3:0][26:0]  up_key;
  logic [3:0]             send_pick;
  logic [3:0]             old_pick;
  logic [3:0]             send_left;
  logic [3:0]             old_left;
  logic                   pop;
  logic                   push;
  logic [ROWS-1:0]        kept_valid;
  logic [ROWS-1:0]        place;
  logic [ROWS-1:0]        next_rb_valid;
  logic [3:0][26:0]       row_key;
  logic [1:0]             pick_bank;
  logic [26:0]            pick_key;

  logic [10:0]            sent;
  logic                   final_done;
  logic                   final_needed;
  logic                   final_go;
  logic                   read_slot;

  logic                   advance;
  logic                   r_valid;
  logic                   r_empty;
  logic                   r_last;
  logic [1:0]             r_bank;
  logic [7:0]             r_row;
  logic [26:0]            r_key;
  logic                   c_valid;
  logic                   c_empty;
  logic                   c_last;
  logic [1:0]             c_bank;
  logic [26:0]            c_key;
  logic [3:0][255:0]      capture;
  logic                   s_valid;
  logic                   s_last;
  logic                   s_user;
  logic [287:0]           s_data;
  logic [255:0]           s_features;
  logic                   select_clk;

  logic                   o_valid;
  logic                   o_last;
  logic                   o_user;
  logic [287:0]           o_data;
  logic                   k_valid;
  logic                   k_last;
  logic                   k_user;
  logic [287:0]           k_data;
  logic                   tail_in;
  logic                   tail_out;
  logic [1:0]             occupancy;
  logic [1:0]             occupancy_next;

  logic unused_bits;
  assign unused_bits = ^{key_rdata[3][31:29], key_rdata[2][31:29], key_rdata[1][31:29], key_rdata[0][31:29]};

  // key row scan
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      row_used[b] = read_pending && key_rdata[b][24];
      row_expired[b] = row_used[b] && key_rdata[b][28];
    end
  end

  assign push = |row_used;
  assign clear_now = push;
  assign scan_finished = scan_row[8] && !read_pending;

  // a row is read only if its words find a free row buffer
  assign read_go = running && !scan_row[8] && !clear_now && !(&next_rb_valid);

  // a row read, then its valid words cleared in the next cycle
  assign key_ce = clear_now ? row_used : {4{read_go}};
  assign key_we = clear_now;
  assign key_row = clear_now ? pending_row : scan_row[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (start)
        running <= 1'b1;
      else if (done)
        running <= 1'b0;
      read_pending <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      scan_row <= '0;
    else if (read_go)
      scan_row <= scan_row + 9'd1;
    if (read_go)
      pending_row <= scan_row[7:0];
  end

  // row buffers, the head is walked slot by slot
  assign send_pick = rb_send[0] & ~(rb_send[0] - 4'd1);
  assign old_pick = rb_old[0] & ~(rb_old[0] - 4'd1);
  assign read_slot = advance && rb_valid[0] && (|rb_send[0]);
  assign send_left = read_slot ? (rb_send[0] & ~send_pick) : rb_send[0];
  assign old_left = rb_old[0] & ~old_pick;
  assign pop = rb_valid[0] && send_left == 4'd0 && old_left == 4'd0;
  assign ev_expired = rb_valid[0] && (|rb_old[0]);

  assign kept_valid = pop ? (rb_valid >> 1) : rb_valid;
  assign place = push ? (~kept_valid & {kept_valid[ROWS-2:0], 1'b1}) : '0;
  assign next_rb_valid = kept_valid | place;

  always_comb begin
    for (int b = 0; b < 4; b++)
      row_key[b] = {key_rdata[b][27:25], key_rdata[b][23:0]};
  end

  assign up_row = {8'd0, rb_row[ROWS-1:1]};
  assign up_send = {4'd0, rb_send[ROWS-1:1]};
  assign up_old = {4'd0, rb_old[ROWS-1:1]};
  assign up_key = {108'd0, rb_key[ROWS-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n)
      rb_valid <= '0;
    else
      rb_valid <= next_rb_valid;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      if (place[i]) begin
        rb_row[i] <= pending_row;
        rb_send[i] <= row_used & ~row_expired;
        rb_old[i] <= row_expired;
        rb_key[i] <= row_key;
      end else if (pop) begin
        rb_row[i] <= up_row[i];
        rb_send[i] <= up_send[i];
        rb_old[i] <= up_old[i];
        rb_key[i] <= up_key[i];
      end else if (i == 0) begin
        rb_send[i] <= send_left;
        rb_old[i] <= old_left;
      end
    end
  end

  always_comb begin
    pick_bank = '0;
    pick_key = '0;
    for (int b = 0; b < 4; b++) begin
      if (send_pick[b]) begin
        pick_bank = 2'(b);
        pick_key = rb_key[0][b];
      end
    end
  end

  // tlast and the closing empty beat
  // the empty beat closes a table without live slots, or a scan that ended
  // short of the live count
  assign final_needed = sent < live_count || live_count == 11'd0;
  assign final_go = running && scan_finished && !rb_valid[0] && !final_done && advance && final_needed;
  assign ev_drain_err = final_go && live_count != 11'd0;

  always_ff @(posedge clk) begin
    if (start) begin
      sent <= '0;
      final_done <= 1'b0;
    end else begin
      if (read_slot)
        sent <= sent + 11'd1;
      if (running && scan_finished && !rb_valid[0] && (advance || !final_needed))
        final_done <= 1'b1;
    end
  end

  // feature read, held by reading the same row again while the output stalls
  always_comb begin
    for (int b = 0; b < 4; b++)
      feat_ce[b] = (read_slot && pick_bank == 2'(b)) || (!advance && r_valid && !r_empty && r_bank == 2'(b));
  end

  assign feat_row = read_slot ? rb_row[0] : r_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      c_valid <= 1'b0;
      s_valid <= 1'b0;
    end else if (advance) begin
      r_valid <= read_slot || final_go;
      c_valid <= r_valid;
      s_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      r_empty <= !read_slot;
      r_last <= !read_slot || sent == live_count - 11'd1;
      r_bank <= pick_bank;
      r_row <= rb_row[0];
      r_key <= pick_key;
      c_empty <= r_empty;
      c_last <= r_last;
      c_bank <= r_bank;
      c_key <= r_key;
    end
  end

  // per-bank capture
  for (genvar b = 0; b < 4; b++) begin : g_capture
    logic capture_clk;

    vta_icg u_capture_gate (
      .clk         (clk),
      .enable      ((advance && r_valid && !r_empty && r_bank == 2'(b)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    logic [255:0] captured;

    always_ff @(posedge capture_clk)
      captured <= feat_rdata[b];

    assign capture[b] = captured;
  end

  // selection toward the east edge
  assign s_features = c_empty ? 256'd0 : capture[c_bank];

  vta_icg u_select_gate (
    .clk         (clk),
    .enable      ((advance && c_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    s_data <= {5'd0, c_key & {27{!c_empty}}, s_features};
    s_last <= c_last;
    s_user <= c_empty;
  end

  // output register and skid buffer
  // the pipeline advances only when the tail can take one more beat even if
  // m_out_tready stays low
  assign tail_out = o_valid && m_out_tready;
  assign tail_in = advance && s_valid;
  assign occupancy = 2'(o_valid) + 2'(k_valid);
  assign occupancy_next = occupancy + 2'(tail_in) - 2'(tail_out);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
      k_valid <= 1'b0;
      advance <= 1'b0;
    end else begin
      o_valid <= occupancy_next != 2'd0;
      k_valid <= occupancy_next == 2'd2;
      advance <= occupancy_next < 2'd2;
    end
  end

  // tlast and tuser are reset so that no control output is unknown while
  // m_out_tvalid is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_last <= 1'b0;
      o_user <= 1'b0;
    end else if (tail_out && k_valid) begin
      o_last <= k_last;
      o_user <= k_user;
    end else if (tail_in && (!o_valid || tail_out)) begin
      o_last <= s_last;
      o_user <= s_user;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_out && k_valid) begin
      o_data <= k_data;
    end else if (tail_in && (!o_valid || tail_out)) begin
      o_data <= s_data;
    end
    if (tail_in && (k_valid || (o_valid && !tail_out))) begin
      k_data <= s_data;
      k_last <= s_last;
      k_user <= s_user;
    end
  end

  assign m_out_tvalid = o_valid && rst_n;
  assign m_out_tdata = o_data;
  assign m_out_tlast = o_last;
  assign m_out_tuser = o_user;

  // checks
  a_row_buffer_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push |-> !(&kept_valid));

  // a slot read while the output moves leaves the east edge 3 edges later
  a_drain_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(r_valid && !r_empty && advance, 3) && $past(advance, 2) && $past(advance && !k_valid && (!o_valid || tail_out))
      |-> o_valid && o_data[282:256] == $past(r_key, 3));

  // end of the drain
  assign done = running && scan_finished && !rb_valid[0] && final_done && !r_valid && !c_valid && !s_valid && !o_valid && !k_valid;

endmodule
