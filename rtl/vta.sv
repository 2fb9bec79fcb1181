module vta #(
  parameter int IFB_DEPTH = 7
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         pclk,
  input  logic         presetn,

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

  output logic         m_out_tvalid,
  input  logic         m_out_tready,
  output logic [287:0] m_out_tdata,
  output logic         m_out_tlast,
  output logic         m_out_tuser,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic                  rst_n;

  // bridge
  logic                  bridge_req;
  logic                  bridge_write;
  logic [11:0]           bridge_addr;
  logic [31:0]           bridge_wdata;
  logic                  bridge_seq;
  logic                  bridge_ack;
  logic [31:0]           bridge_rdata;
  logic                  bridge_err;
  logic                  bridge_ack_seq;

  // registers and events
  logic [143:0]          pose_rot;
  logic [71:0]           pose_trans;
  logic [2:0]            age_limit;
  logic                  one_pose;
  logic                  commit_pending;
  logic                  pose_take;
  logic [1:0]            phase;
  logic                  pose_wait;
  logic                  ev_tile_done;
  logic                  ev_overflow;
  logic                  ev_range;
  logic                  ev_expired;
  logic                  ev_drain_err;

  // tile control
  logic                  cur_last;
  logic                  prior_last;
  logic                  cur_enable;
  logic                  prior_enable;
  logic                  init_active;
  logic [7:0]            init_row;
  logic                  drain_active;
  logic                  drain_start;
  logic                  drain_done;
  logic [10:0]           live_count;

  // input stage and in-flight buffer
  logic                  accept_voxel;
  logic [255:0]          accept_features;
  logic [2:0]            alloc_entry;
  logic                  space_keep;
  logic                  space_take;
  logic                  buffer_empty;
  logic                  voxel_valid;
  logic                  voxel_prior;
  logic [23:0]           voxel_key;
  logic [2:0]            voxel_age;
  logic [2:0]            voxel_entry;

  // transform
  logic                  moved_valid;
  logic [23:0]           moved_key;
  logic [2:0]            moved_age;
  logic                  moved_expired;
  logic [2:0]            moved_entry;
  logic                  range_valid;
  logic [2:0]            range_entry;

  // hash and issue
  logic                  hash_valid;
  logic [2:0]            hash_entry;
  logic [23:0]           hash_key;
  logic [9:0]            hash_code;
  logic [2:0]            hash_age;
  logic                  hash_expired;
  logic [2:0]            issue_entry;
  logic [9:0]            issue_code;
  logic                  probe_valid;
  logic [2:0]            probe_entry;
  logic                  probe_window;
  logic [1:0]            probe_offset;
  logic [3:0][7:0]       probe_row;
  logic                  cancel;
  logic [3:0][3:0]       queue_valid;
  logic [3:0][3:0][7:0]  queue_row;
  logic [3:0][3:0][28:0] queue_word;
  logic                  queue_empty;

  // compare
  logic                  compare_valid;
  logic [2:0]            compare_entry;
  logic [23:0]           entry_key;
  logic [2:0]            entry_age;
  logic                  entry_expired;
  logic                  second_window;
  logic [3:0]            claim_take;
  logic [3:0]            claim_change;
  logic [3:0][3:0]       claim_slot;
  logic [3:0][7:0]       claim_row;
  logic [3:0][28:0]      claim_word;
  logic                  op_push;
  logic [1:0]            op_bank;
  logic [7:0]            op_row;
  logic [2:0]            op_entry;
  logic                  op_merge;
  logic                  live_add;

  // feature operations and merge
  logic                  issue_valid;
  logic [1:0]            issue_bank;
  logic [7:0]            issue_row;
  logic [2:0]            issue_op_entry;
  logic                  issue_merge;
  logic [255:0]          issue_features;
  logic [3:0]            writing;
  logic [3:0][7:0]       writing_row;
  logic [3:0][2:0]       writing_entry;

  // drain
  logic [3:0]            scan_ce;
  logic                  scan_we;
  logic [7:0]            scan_row;
  logic [3:0]            drain_feat_ce;
  logic [7:0]            drain_feat_row;

  // banks
  logic [3:0]            key_ce;
  logic [3:0]            key_we;
  logic [3:0][7:0]       key_addr;
  logic [3:0][31:0]      key_wdata;
  logic [3:0][31:0]      key_rdata;
  logic [3:0]            feat_ce;
  logic [3:0]            feat_we;
  logic [3:0][7:0]       feat_addr;
  logic [3:0][255:0]     feat_wdata;
  logic [3:0][255:0]     feat_rdata;

  logic unused_scan;
  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  // core reset
  vta_reset_sync u_core_reset (
    .clk       (clk_core),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // apb slave and registers
  vta_apb u_apb (
    .pclk           (pclk),
    .presetn        (presetn),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .bridge_req     (bridge_req),
    .bridge_write   (bridge_write),
    .bridge_addr    (bridge_addr),
    .bridge_wdata   (bridge_wdata),
    .bridge_seq     (bridge_seq),
    .bridge_ack     (bridge_ack),
    .bridge_rdata   (bridge_rdata),
    .bridge_err     (bridge_err),
    .bridge_ack_seq (bridge_ack_seq)
  );

  vta_regs u_regs (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bridge_req     (bridge_req),
    .bridge_write   (bridge_write),
    .bridge_addr    (bridge_addr),
    .bridge_wdata   (bridge_wdata),
    .bridge_seq     (bridge_seq),
    .bridge_ack     (bridge_ack),
    .bridge_rdata   (bridge_rdata),
    .bridge_err     (bridge_err),
    .bridge_ack_seq (bridge_ack_seq),
    .pose_rot       (pose_rot),
    .pose_trans     (pose_trans),
    .age_limit      (age_limit),
    .one_pose       (one_pose),
    .commit_pending (commit_pending),
    .pose_take      (pose_take),
    .phase          (phase),
    .pose_wait      (pose_wait),
    .ev_tile_done   (ev_tile_done),
    .ev_overflow    (ev_overflow),
    .ev_range       (ev_range),
    .ev_expired     (ev_expired),
    .ev_drain_err   (ev_drain_err)
  );

  // tile control
  vta_ctrl u_ctrl (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .cur_last       (cur_last),
    .prior_last     (prior_last),
    .cur_enable     (cur_enable),
    .prior_enable   (prior_enable),
    .one_pose       (one_pose),
    .commit_pending (commit_pending),
    .pose_take      (pose_take),
    .pose_wait      (pose_wait),
    .phase          (phase),
    .init_active    (init_active),
    .init_row       (init_row),
    .buffer_empty   (buffer_empty),
    .queue_empty    (queue_empty),
    .drain_active   (drain_active),
    .drain_start    (drain_start),
    .drain_done     (drain_done),
    .live_add       (live_add),
    .live_count     (live_count),
    .ev_tile_done   (ev_tile_done)
  );

  // input stage
  vta_in u_in (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .s_cur_tvalid    (s_cur_tvalid),
    .s_cur_tready    (s_cur_tready),
    .s_cur_tdata     (s_cur_tdata),
    .s_cur_tlast     (s_cur_tlast),
    .s_cur_tuser     (s_cur_tuser),
    .s_prior_tvalid  (s_prior_tvalid),
    .s_prior_tready  (s_prior_tready),
    .s_prior_tdata   (s_prior_tdata),
    .s_prior_tlast   (s_prior_tlast),
    .s_prior_tuser   (s_prior_tuser),
    .cur_enable      (cur_enable),
    .prior_enable    (prior_enable),
    .space_keep      (space_keep),
    .space_take      (space_take),
    .alloc_entry     (alloc_entry),
    .accept_voxel    (accept_voxel),
    .accept_features (accept_features),
    .cur_last        (cur_last),
    .prior_last      (prior_last),
    .voxel_valid     (voxel_valid),
    .voxel_prior     (voxel_prior),
    .voxel_key       (voxel_key),
    .voxel_age       (voxel_age),
    .voxel_entry     (voxel_entry)
  );

  // in-flight buffer
  vta_ifb #(
    .IFB_DEPTH (IFB_DEPTH)
  ) u_ifb (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .accept_voxel    (accept_voxel),
    .accept_features (accept_features),
    .alloc_entry     (alloc_entry),
    .space_keep      (space_keep),
    .space_take      (space_take),
    .empty           (buffer_empty),
    .hash_valid      (hash_valid),
    .hash_entry      (hash_entry),
    .hash_key        (hash_key),
    .hash_code       (hash_code),
    .hash_age        (hash_age),
    .hash_expired    (hash_expired),
    .write_valid     (writing),
    .write_entry     (writing_entry),
    .overflow_valid  (ev_overflow),
    .overflow_entry  (compare_entry),
    .range_valid     (range_valid),
    .range_entry     (range_entry),
    .op_valid        (issue_valid),
    .op_entry        (issue_op_entry),
    .op_features     (issue_features),
    .issue_entry     (issue_entry),
    .issue_code      (issue_code),
    .probe_entry     (compare_entry),
    .probe_key       (entry_key),
    .probe_age       (entry_age),
    .probe_expired   (entry_expired)
  );

  // pose transform
  vta_pose u_pose (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .voxel_valid   (voxel_valid && voxel_prior),
    .voxel_key     (voxel_key),
    .voxel_age     (voxel_age),
    .voxel_entry   (voxel_entry),
    .pose_rot      (pose_rot),
    .pose_trans    (pose_trans),
    .age_limit     (age_limit),
    .moved_valid   (moved_valid),
    .moved_key     (moved_key),
    .moved_age     (moved_age),
    .moved_expired (moved_expired),
    .moved_entry   (moved_entry),
    .range_valid   (range_valid),
    .range_entry   (range_entry)
  );

  assign ev_range = range_valid;

  // hash and bank issue
  vta_issue #(
    .IFB_DEPTH (IFB_DEPTH)
  ) u_issue (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .cur_valid     (voxel_valid && !voxel_prior),
    .cur_key       (voxel_key),
    .cur_entry     (voxel_entry),
    .prior_valid   (moved_valid),
    .prior_key     (moved_key),
    .prior_age     (moved_age),
    .prior_expired (moved_expired),
    .prior_entry   (moved_entry),
    .hash_valid    (hash_valid),
    .hash_entry    (hash_entry),
    .hash_key      (hash_key),
    .hash_code     (hash_code),
    .hash_age      (hash_age),
    .hash_expired  (hash_expired),
    .issue_entry   (issue_entry),
    .issue_code    (issue_code),
    .probe_valid   (probe_valid),
    .probe_entry   (probe_entry),
    .probe_window  (probe_window),
    .probe_offset  (probe_offset),
    .probe_row     (probe_row),
    .compare_valid (compare_valid),
    .compare_entry (compare_entry),
    .second_window   (second_window),
    .compare_settled (op_push || ev_overflow),
    .cancel          (cancel),
    .claim_take    (claim_take),
    .claim_change  (claim_change),
    .claim_slot    (claim_slot),
    .claim_row     (claim_row),
    .claim_word    (claim_word),
    .queue_valid   (queue_valid),
    .queue_row     (queue_row),
    .queue_word    (queue_word),
    .queue_empty   (queue_empty),
    .init_active   (init_active),
    .init_row      (init_row),
    .drain_active  (drain_active),
    .drain_ce      (scan_ce),
    .drain_we      (scan_we),
    .drain_row     (scan_row),
    .key_ce        (key_ce),
    .key_we        (key_we),
    .key_addr      (key_addr),
    .key_wdata     (key_wdata)
  );

  // key compare
  vta_compare u_compare (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .probe_valid   (probe_valid),
    .probe_entry   (probe_entry),
    .probe_window  (probe_window),
    .probe_offset  (probe_offset),
    .probe_row     (probe_row),
    .compare_valid (compare_valid),
    .compare_entry (compare_entry),
    .cancel        (cancel),
    .entry_key     (entry_key),
    .entry_age     (entry_age),
    .entry_expired (entry_expired),
    .key_rdata     (key_rdata),
    .queue_valid   (queue_valid),
    .queue_row     (queue_row),
    .queue_word    (queue_word),
    .second_window (second_window),
    .claim_take    (claim_take),
    .claim_change  (claim_change),
    .claim_slot    (claim_slot),
    .claim_row     (claim_row),
    .claim_word    (claim_word),
    .op_push       (op_push),
    .op_bank       (op_bank),
    .op_row        (op_row),
    .op_entry      (op_entry),
    .op_merge      (op_merge),
    .overflow      (ev_overflow),
    .live_add      (live_add)
  );

  // feature operation queue
  vta_fop #(
    .IFB_DEPTH (IFB_DEPTH)
  ) u_fop (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .push         (op_push),
    .push_bank    (op_bank),
    .push_row     (op_row),
    .push_entry   (op_entry),
    .push_merge   (op_merge),
    .bank_writing (writing),
    .bank_row     (writing_row),
    .issue_valid  (issue_valid),
    .issue_bank   (issue_bank),
    .issue_row    (issue_row),
    .issue_entry  (issue_op_entry),
    .issue_merge  (issue_merge)
  );

  // merge units and banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    vta_merge u_merge (
      .clk           (clk_core),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .op_valid      (issue_valid && issue_bank == 2'(b)),
      .op_row        (issue_row),
      .op_entry      (issue_op_entry),
      .op_merge      (issue_merge),
      .op_features   (issue_features),
      .drain_ce      (drain_feat_ce[b]),
      .drain_row     (drain_feat_row),
      .writing       (writing[b]),
      .writing_row   (writing_row[b]),
      .writing_entry (writing_entry[b]),
      .bank_rdata    (feat_rdata[b]),
      .bank_ce       (feat_ce[b]),
      .bank_we       (feat_we[b]),
      .bank_addr     (feat_addr[b]),
      .bank_wdata    (feat_wdata[b])
    );

    vta_sram_key u_key_bank (
      .clk     (clk_core),
      .scan_en (scan_en),
      .ce      (key_ce[b]),
      .we      (key_we[b]),
      .addr    (key_addr[b]),
      .wdata   (key_wdata[b]),
      .rdata   (key_rdata[b])
    );

    vta_sram_feat u_feat_bank (
      .clk     (clk_core),
      .scan_en (scan_en),
      .ce      (feat_ce[b]),
      .we      (feat_we[b]),
      .addr    (feat_addr[b]),
      .wdata   (feat_wdata[b]),
      .rdata   (feat_rdata[b])
    );
  end

  // checks
  // a voxel accepted into an idle pipeline that claims in its first window is
  // written at the eighth edge after its acceptance if it is a prior voxel,
  // and at the fifth if it is a current voxel
  logic idle_accept;
  assign idle_accept = accept_voxel && buffer_empty && queue_empty;

  a_prior_latency: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
    $past(idle_accept && prior_enable, 8) && $past(moved_valid, 4) && $past(op_push, 2) |-> |writing);

  a_current_latency: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
    $past(idle_accept && cur_enable, 5) && $past(hash_valid, 4) && $past(op_push, 2) |-> |writing);

  // drain
  vta_drain u_drain (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (drain_start),
    .live_count   (live_count),
    .done         (drain_done),
    .key_ce       (scan_ce),
    .key_we       (scan_we),
    .key_row      (scan_row),
    .key_rdata    (key_rdata),
    .feat_ce      (drain_feat_ce),
    .feat_row     (drain_feat_row),
    .feat_rdata   (feat_rdata),
    .m_out_tvalid (m_out_tvalid),
    .m_out_tready (m_out_tready),
    .m_out_tdata  (m_out_tdata),
    .m_out_tlast  (m_out_tlast),
    .m_out_tuser  (m_out_tuser),
    .ev_expired   (ev_expired),
    .ev_drain_err (ev_drain_err)
  );

endmodule
