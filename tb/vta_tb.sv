module vta_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vta_tb_pkg::*;

  localparam int MAX_TILES = 256;
  localparam int MAX_ERRORS = 20;
  localparam int TILE_LIMIT = 2000;
  localparam int INIT_MIN = 256;
  localparam int INIT_MAX = 300;
  localparam int APB_MAX_CYCLES = 16;
  localparam int APB_GIVE_UP = 80;
  localparam int HANG_CYCLES = 40000;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_OFFSET = 2.9;
  localparam real RUN_LIMIT_NS = 2000000.0;

  typedef struct {
    beat_t b;
    int    tile;
    int    gap;
  } queued_beat_t;

  typedef struct {
    bit          done;
    bit          slverr;
    logic [31:0] rdata;
    int          waits;
    bit          normal;
    longint      setup_pcycle;
    longint      end_pcycle;
  } apb_result_t;

  typedef struct {
    int    tile;
    bit    commit;
    pose_t pose;
  } sched_entry_t;

  // dut ports
  logic         clk_core;
  logic         rst_core_n;
  logic         pclk;
  logic         presetn;
  logic         s_cur_tvalid;
  logic         s_cur_tready;
  logic [287:0] s_cur_tdata;
  logic         s_cur_tlast;
  logic         s_cur_tuser;
  logic         s_prior_tvalid;
  logic         s_prior_tready;
  logic [287:0] s_prior_tdata;
  logic         s_prior_tlast;
  logic         s_prior_tuser;
  logic         m_out_tvalid;
  logic         m_out_tready;
  logic [287:0] m_out_tdata;
  logic         m_out_tlast;
  logic         m_out_tuser;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  vta dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .s_cur_tvalid   (s_cur_tvalid),
    .s_cur_tready   (s_cur_tready),
    .s_cur_tdata    (s_cur_tdata),
    .s_cur_tlast    (s_cur_tlast),
    .s_cur_tuser    (s_cur_tuser),
    .s_prior_tvalid (s_prior_tvalid),
    .s_prior_tready (s_prior_tready),
    .s_prior_tdata  (s_prior_tdata),
    .s_prior_tlast  (s_prior_tlast),
    .s_prior_tuser  (s_prior_tuser),
    .m_out_tvalid   (m_out_tvalid),
    .m_out_tready   (m_out_tready),
    .m_out_tdata    (m_out_tdata),
    .m_out_tlast    (m_out_tlast),
    .m_out_tuser    (m_out_tuser),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run state
  string       test_name;
  int unsigned seed;
  int          errors;
  int          check_count [string];
  bit          run_over;

  // clocks and reset tracking
  real    core_period;
  real    core_quarter;
  longint cycle;
  int     core_low_edges;
  int     core_high_edges;
  longint pcycle;
  int     preset_low_edges;
  int     preset_high_edges;
  int     pcore_low_edges;
  int     pcore_high_edges;
  bit     judge;
  bit     pjudge;

  // sources and sink
  queued_beat_t cur_q[$];
  queued_beat_t prior_q[$];
  queued_beat_t exp_q[$];
  bit           cur_fire;
  bit           prior_fire;
  int           cur_gap_pct;
  int           prior_gap_pct;
  int           default_out_mode;
  int           out_mode [MAX_TILES];
  int           burst_left;
  bit           burst_state;
  bit           hold_cur_last;
  int           cur_allow_last;
  bit           abandoned;
  longint       last_progress;
  longint       last_stream_progress;
  bit           out_stall_prev;
  logic [289:0] out_prev;
  int           out_beat_index;
  bit           init_seen_ready;
  bit           init_late_reported;
  int           init_cycles;
  bit           prior_blocked;
  int           user_beat_pct;
  int           prior_fixed_gap;
  bit           cur_ready_seen;
  bit           cur_taken_seen;
  int           drained_base;
  bit           poll_run;
  bit           poll_busy;
  bit           prior_head_armed;
  int           prior_idle_left;

  // tile records
  longint      cur_first_cyc [MAX_TILES];
  longint      cur_last_cyc [MAX_TILES];
  longint      prior_first_cyc [MAX_TILES];
  longint      prior_last_cyc [MAX_TILES];
  longint      out_first_cyc [MAX_TILES];
  longint      out_last_cyc [MAX_TILES];
  int          prior_accepted [MAX_TILES];
  bit          commit_started [MAX_TILES];
  tile_count_t tile_count [MAX_TILES];
  int          tiles_sent;
  int          first_tile_since_reset;
  int          prior_phase_tile;

  // phase counts since the last core reset
  int     cur_last_count;
  int     prior_last_count;
  int     out_last_count;
  longint prior_last_at;
  bit     one_pose_mode;

  // expected register state
  pose_t model_pose;
  pose_t next_pose;
  int    exp_tiles;
  int    exp_overflow;
  int    exp_range;
  int    exp_expired;
  bit    exp_overflow_seen;
  bit    exp_range_seen;
  bit    exp_commit_pending;

  // apb master
  bit     apb_busy;
  int     apb_next_ticket;
  int     apb_serving;
  bit     apb_abort;
  bit     apb_in_access;

  // pose scheduler
  sched_entry_t sched_q[$];
  bit           sched_enabled;
  bit           sched_busy;

  class bench extends vta_tb_common;

    // reporting
    static function automatic void note(string name, int n = 1);
      if (!check_count.exists(name)) begin
        check_count[name] = 0;
      end
      check_count[name] += n;
    endfunction

    static function automatic void end_run();
      if (run_over) begin
        return;
      end
      run_over = 1;
      $display("---- %s checks", test_name);
      foreach (check_count[name]) begin
        $display("CHECK %s: %0d", name, check_count[name]);
      end
      $display("%0d errors", errors);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    static function automatic void fail(string msg);
      errors++;
      if (errors <= MAX_ERRORS) begin
        $display("ERROR %s (%0.3f ns, cycle %0d, test %s, seed %0d)", msg, $realtime, cycle, test_name, seed);
      end
      if (errors >= MAX_ERRORS) begin
        $display("too many errors, run stopped");
        end_run();
      end
    endfunction

    static function automatic void expect_equal(longint got, longint expected, string what);
      if (got != expected) begin
        fail($sformatf("%s: got %0d, expected %0d", what, got, expected));
      end else begin
        note(what);
      end
    endfunction

    // clocks
    static task automatic core_clock();
      forever begin
        #(core_period / 2.0);
        clk_core = 1'b1;
        cycle = cycle + 1;
        if (rst_core_n === 1'b1) begin
          core_low_edges = 0;
          core_high_edges = core_high_edges + 1;
        end else begin
          core_low_edges = core_low_edges + 1;
          core_high_edges = 0;
          if (core_low_edges >= 3) begin
            judge = 1;
          end
        end
        #(core_period / 2.0);
        clk_core = 1'b0;
      end
    endtask

    static task automatic pclk_clock();
      #(PCLK_OFFSET);
      forever begin
        #(PCLK_PERIOD / 2.0);
        pclk = 1'b1;
        pcycle = pcycle + 1;
        if (presetn === 1'b1) begin
          preset_low_edges = 0;
          preset_high_edges = preset_high_edges + 1;
        end else begin
          preset_low_edges = preset_low_edges + 1;
          preset_high_edges = 0;
          if (preset_low_edges >= 3) begin
            pjudge = 1;
          end
        end
        if (rst_core_n === 1'b1) begin
          pcore_low_edges = 0;
          pcore_high_edges = pcore_high_edges + 1;
        end else begin
          pcore_low_edges = pcore_low_edges + 1;
          pcore_high_edges = 0;
        end
        #(PCLK_PERIOD / 2.0);
        pclk = 1'b0;
      end
    endtask

    // stream engine: drive at the falling edge, judge a quarter period later
    static function automatic void abandon_core();
      cur_q = {};
      prior_q = {};
      exp_q = {};
      s_cur_tvalid = 1'b0;
      s_prior_tvalid = 1'b0;
      cur_fire = 0;
      prior_fire = 0;
      prior_head_armed = 0;
      prior_idle_left = 0;
      cur_last_count = 0;
      prior_last_count = 0;
      out_last_count = 0;
      drained_base = 0;
      cur_ready_seen = 0;
      cur_taken_seen = 0;
      prior_last_at = -100000;
      out_stall_prev = 0;
      out_beat_index = 0;
      exp_tiles = 0;
      exp_overflow = 0;
      exp_range = 0;
      exp_expired = 0;
      exp_overflow_seen = 0;
      exp_range_seen = 0;
      exp_commit_pending = 0;
      model_pose = identity_pose();
      next_pose = identity_pose();
      one_pose_mode = 0;
      first_tile_since_reset = tiles_sent;
      cur_allow_last = tiles_sent - 1;
      init_seen_ready = 0;
      init_late_reported = 0;
      abandoned = 1;
    endfunction

    static function automatic void present_cur();
      if (cur_fire) begin
        void'(cur_q.pop_front());
        s_cur_tvalid = 1'b0;
        cur_fire = 0;
      end
      if (s_cur_tvalid === 1'b1) begin
        return;
      end
      s_cur_tvalid = 1'b0;
      if (cur_q.size() > 0 && rst_core_n === 1'b1
          && !(hold_cur_last && cur_q[0].b.last && cur_q[0].tile > cur_allow_last)
          && !engine_chance(cur_gap_pct)) begin
        s_cur_tvalid = 1'b1;
        s_cur_tdata = cur_q[0].b.data;
        s_cur_tlast = cur_q[0].b.last;
        s_cur_tuser = cur_q[0].b.user;
      end else if (engine_chance(25)) begin
        s_cur_tdata = engine_word();
        s_cur_tlast = engine32() % 2 == 0;
        s_cur_tuser = engine32() % 2 == 0;
      end
    endfunction

    static function automatic void present_prior();
      if (prior_fire) begin
        void'(prior_q.pop_front());
        s_prior_tvalid = 1'b0;
        prior_fire = 0;
        prior_head_armed = 0;
      end
      if (s_prior_tvalid === 1'b1) begin
        return;
      end
      s_prior_tvalid = 1'b0;
      if (prior_q.size() > 0 && !prior_head_armed) begin
        prior_head_armed = 1;
        prior_idle_left = prior_q[0].gap;
      end
      if (prior_idle_left > 0) begin
        prior_idle_left--;
      end else if (prior_q.size() > 0 && rst_core_n === 1'b1 && !engine_chance(prior_gap_pct)) begin
        s_prior_tvalid = 1'b1;
        s_prior_tdata = prior_q[0].b.data;
        s_prior_tlast = prior_q[0].b.last;
        s_prior_tuser = prior_q[0].b.user;
      end else if (engine_chance(25)) begin
        s_prior_tdata = engine_word();
        s_prior_tlast = engine32() % 2 == 0;
        s_prior_tuser = engine32() % 2 == 0;
      end
    endfunction

    // out modes: 0 to 100 percent ready, 101 bursts, 102 toggle
    static function automatic void drive_out_ready();
      int mode;
      mode = default_out_mode;
      if (exp_q.size() > 0) begin
        mode = out_mode[exp_q[0].tile];
      end
      if (mode <= 100) begin
        m_out_tready = engine_chance(mode);
      end else if (mode == 101) begin
        if (burst_left <= 0) begin
          burst_state = !burst_state;
          burst_left = 1 + int'(engine32() % (burst_state ? 40 : 70));
        end
        burst_left--;
        m_out_tready = burst_state;
      end else begin
        m_out_tready = (m_out_tready !== 1'b1);
      end
    endfunction

    static function automatic string beat_text(logic [287:0] d, logic last, logic user);
      return $sformatf("x=%0d y=%0d z=%0d age=%0d res=%h last=%b user=%b feat=%h",
                       d[263:256], d[271:264], d[279:272], d[282:280], d[287:283], last, user, d[255:0]);
    endfunction

    static function automatic void take_out_beat(longint edge_no);
      queued_beat_t e;
      if (exp_q.size() == 0) begin
        fail($sformatf("m_out beat with no beat expected: %s", beat_text(m_out_tdata, m_out_tlast, m_out_tuser)));
        return;
      end
      e = exp_q.pop_front();
      if (m_out_tdata !== e.b.data || m_out_tlast !== e.b.last || m_out_tuser !== e.b.user) begin
        fail($sformatf("tile %0d beat %0d (slot of x=%0d y=%0d z=%0d): got %s, expected %s",
                       e.tile, out_beat_index, e.b.data[263:256], e.b.data[271:264], e.b.data[279:272],
                       beat_text(m_out_tdata, m_out_tlast, m_out_tuser), beat_text(e.b.data, e.b.last, e.b.user)));
      end else begin
        note("m_out beats equal to the reference");
      end
      if (out_first_cyc[e.tile] < 0) begin
        out_first_cyc[e.tile] = edge_no;
      end
      out_beat_index++;
      if (e.b.last) begin
        out_last_cyc[e.tile] = edge_no;
        out_last_count++;
        out_beat_index = 0;
        note("output tiles complete");
      end
    endfunction

    static function automatic void sample_core_ports();
      longint edge_no;
      bit quiet;
      edge_no = cycle + 1;
      cur_fire = 0;
      prior_fire = 0;
      prior_blocked = 0;
      if (!judge) begin
        return;
      end
      if (edge_no - last_progress > HANG_CYCLES) begin
        fail($sformatf("no transfer on any port for %0d cycles", HANG_CYCLES));
        end_run();
      end
      if (cur_q.size() + prior_q.size() + exp_q.size() == 0) begin
        last_stream_progress = edge_no;
      end else if (edge_no - last_stream_progress > HANG_CYCLES) begin
        fail($sformatf("beats waiting and no stream transfer for %0d cycles", HANG_CYCLES));
        end_run();
      end

      // two cycles after the fall belong to the lost tile
      if (rst_core_n !== 1'b1 && core_low_edges < 3) begin
        out_stall_prev = 0;
        return;
      end

      // reset and init
      if (rst_core_n === 1'b1 && !init_seen_ready && s_cur_tready === 1'b1) begin
        if (core_high_edges <= INIT_MIN) begin
          fail($sformatf("s_cur_tready rose %0d cycles after the core reset, before the 256-row init", core_high_edges));
        end
        init_seen_ready = 1;
        init_cycles = core_high_edges;
        note("init length within 256..300 cycles");
        if (core_high_edges > INIT_MAX) begin
          fail($sformatf("s_cur_tready rose %0d cycles after the core reset, later than %0d", core_high_edges, INIT_MAX));
        end
      end
      quiet = (rst_core_n !== 1'b1) || !init_seen_ready;
      if (quiet) begin
        if (s_cur_tready !== 1'b0 || s_prior_tready !== 1'b0 || m_out_tvalid !== 1'b0) begin
          fail($sformatf("in core reset or init: s_cur_tready %b s_prior_tready %b m_out_tvalid %b",
                         s_cur_tready, s_prior_tready, m_out_tvalid));
        end else begin
          note("cycles idle at the ports in reset and init");
        end
        if (rst_core_n === 1'b1 && core_high_edges > INIT_MAX && !init_late_reported) begin
          init_late_reported = 1;
          fail($sformatf("s_cur_tready still low %0d cycles after the core reset", INIT_MAX));
        end
        out_stall_prev = 0;
        return;
      end

      // known levels
      if ($isunknown({s_cur_tready, s_prior_tready, m_out_tvalid})) begin
        fail($sformatf("unknown level: s_cur_tready %b s_prior_tready %b m_out_tvalid %b",
                       s_cur_tready, s_prior_tready, m_out_tvalid));
      end

      // phase rules at the ports
      if (s_prior_tready === 1'b1 && cur_last_count <= prior_last_count) begin
        fail("s_prior_tready high outside the prior phase");
      end
      if (s_prior_tready === 1'b1 && cur_last_count > prior_last_count && one_pose_mode
          && !commit_started[prior_phase_tile]) begin
        fail($sformatf("s_prior_tready high in tile %0d before its commit (ONE_POSE)", prior_phase_tile));
      end
      if (s_cur_tready === 1'b1 && cur_last_count > out_last_count) begin
        fail("s_cur_tready high before the drain of the previous tile ended");
      end
      if (s_cur_tready === 1'b1 && prior_last_count > 0 && edge_no <= prior_last_at + 256) begin
        fail($sformatf("s_cur_tready high %0d cycles after the s_prior tlast, before a 256-row drain",
                       edge_no - prior_last_at));
      end
      if (m_out_tvalid === 1'b1 && prior_last_count <= out_last_count) begin
        fail("m_out_tvalid high outside the drain");
      end
      note("cycles checked at the stream ports");

      if (s_cur_tready === 1'b1) begin
        cur_ready_seen = 1;
      end

      // s_cur transfer
      if (s_cur_tvalid === 1'b1 && s_cur_tready === 1'b1) begin
        int t;
        cur_fire = 1;
        t = cur_q[0].tile;
        if (cur_first_cyc[t] < 0) begin
          cur_first_cyc[t] = edge_no;
        end
        last_stream_progress = edge_no;
        cur_taken_seen = 1;
        if (cur_q[0].b.last) begin
          cur_last_cyc[t] = edge_no;
          cur_last_count++;
          prior_phase_tile = t;
          cur_ready_seen = 0;
          cur_taken_seen = 0;
        end
        last_progress = edge_no;
      end

      // s_prior transfer
      if (s_prior_tvalid === 1'b1 && s_prior_tready === 1'b1) begin
        int t;
        prior_fire = 1;
        t = prior_q[0].tile;
        if (t != prior_phase_tile) begin
          fail($sformatf("s_prior beat of tile %0d taken in the prior phase of tile %0d", t, prior_phase_tile));
        end
        if (prior_first_cyc[t] < 0) begin
          prior_first_cyc[t] = edge_no;
        end
        prior_accepted[t]++;
        last_stream_progress = edge_no;
        if (prior_q[0].b.last) begin
          prior_last_cyc[t] = edge_no;
          prior_last_count++;
          prior_last_at = edge_no;
        end
        last_progress = edge_no;
      end
      prior_blocked = s_prior_tvalid === 1'b1 && s_prior_tready !== 1'b1 && cur_last_count > prior_last_count;

      // m_out
      if (m_out_tvalid === 1'b1) begin
        logic [289:0] now;
        now = {m_out_tdata, m_out_tlast, m_out_tuser};
        if (out_stall_prev) begin
          if (now !== out_prev) begin
            fail("m_out beat changed while m_out_tready was low");
          end else begin
            note("stalled m_out beats held");
          end
        end
        if (m_out_tready === 1'b1) begin
          take_out_beat(edge_no);
          last_stream_progress = edge_no;
          last_progress = edge_no;
        end
        out_stall_prev = (m_out_tready !== 1'b1);
        out_prev = now;
      end else begin
        if (out_stall_prev) begin
          fail("m_out_tvalid fell before its beat was accepted");
        end
        out_stall_prev = 0;
      end
    endfunction

    static task automatic core_engine();
      logic [1:0] ready_at_edge;
      forever begin
        @(negedge clk_core);
        ready_at_edge = {s_cur_tready, s_prior_tready};
        if (rst_core_n !== 1'b1) begin
          if (!abandoned) begin
            abandon_core();
          end
        end else begin
          abandoned = 0;
        end
        present_cur();
        present_prior();
        drive_out_ready();
        #(core_quarter);
        if (judge && {s_cur_tready, s_prior_tready} !== ready_at_edge) begin
          fail($sformatf("tready moved with the inputs between clock edges: %b, then %b", ready_at_edge,
                         {s_cur_tready, s_prior_tready}));
        end
        sample_core_ports();
      end
    endtask

    // apb outputs in pclk reset
    static task automatic pclk_monitor();
      forever begin
        @(negedge pclk);
        #(2.0);
        if (pjudge && preset_low_edges >= 3) begin
          if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
            fail($sformatf("in pclk reset: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
          end else begin
            note("pclk cycles idle at the APB port in reset");
          end
        end
      end
    endtask

    static task automatic watchdog();
      #(RUN_LIMIT_NS);
      fail("run time limit reached");
      end_run();
    endtask

    // apb master
    static task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output apb_result_t r, input bit now = 0);
      int ticket;
      r.done = 0;
      r.slverr = 0;
      r.rdata = 'x;
      r.waits = 0;
      r.normal = 0;
      r.end_pcycle = -1;
      ticket = apb_next_ticket;
      apb_next_ticket++;
      while (apb_busy || ticket != apb_serving) begin
        @(negedge pclk);
      end
      apb_busy = 1;
      if (!now) begin
        @(negedge pclk);
      end
      apb_abort = 0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = write ? wdata : apb32();
      r.setup_pcycle = pcycle + 1;
      r.normal = (presetn === 1'b1 && preset_high_edges >= 4 && rst_core_n === 1'b1 && pcore_high_edges >= 4);
      @(negedge pclk);
      if (!apb_abort) begin
        apb_penable = 1'b1;
        apb_in_access = 1;
        forever begin
          #(2.0);
          if (apb_abort) begin
            break;
          end
          if (apb_pready === 1'b1) begin
            r.done = 1;
            r.slverr = apb_pslverr;
            r.rdata = apb_prdata;
            r.end_pcycle = pcycle + 1;
            if ($isunknown(apb_pslverr)) begin
              fail($sformatf("apb_pslverr unknown at the end of an access to 0x%03h", addr));
            end
            break;
          end
          if (apb_pready !== 1'b0) begin
            fail($sformatf("apb_pready unknown in an access to 0x%03h", addr));
          end
          if (r.waits >= APB_GIVE_UP) begin
            fail($sformatf("APB access to 0x%03h never ended", addr));
            break;
          end
          @(negedge pclk);
          if (apb_abort) begin
            break;
          end
          r.waits++;
        end
        if (r.done) begin
          @(negedge pclk);
        end
      end
      r.normal = r.normal && rst_core_n === 1'b1 && presetn === 1'b1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_in_access = 0;
      apb_busy = 0;
      apb_serving++;
      if (r.done) begin
        last_progress = cycle;
      end
      if (r.done && r.normal) begin
        if (r.waits < 1 || r.end_pcycle - r.setup_pcycle > APB_MAX_CYCLES) begin
          fail($sformatf("APB access to 0x%03h took %0d pclk cycles with %0d wait states",
                         addr, r.end_pcycle - r.setup_pcycle, r.waits));
        end else begin
          note("APB accesses with 1 to 15 wait states");
        end
      end
      if (r.done && r.slverr === 1'b1 && !write) begin
        if (r.rdata !== 32'd0) begin
          fail($sformatf("read of 0x%03h ended with pslverr and prdata %h", addr, r.rdata));
        end else begin
          note("reads with pslverr returning 0");
        end
      end
    endtask

    static task automatic reg_write(input bit [11:0] addr, input bit [31:0] data, input bit expect_err = 0);
      apb_result_t r;
      apb_access(1, addr, data, r);
      if (!r.done) begin
        fail($sformatf("write 0x%03h: no response", addr));
      end else if (r.slverr !== expect_err) begin
        fail($sformatf("write 0x%03h = %h: pslverr %b, expected %b", addr, data, r.slverr, expect_err));
      end else begin
        note(expect_err ? "APB writes refused with pslverr" : "APB writes accepted");
      end
    endtask

    static task automatic reg_read(input bit [11:0] addr, output logic [31:0] data, input bit expect_err = 0);
      apb_result_t r;
      apb_access(0, addr, 0, r);
      data = r.rdata;
      if (!r.done) begin
        fail($sformatf("read 0x%03h: no response", addr));
      end else if (r.slverr !== expect_err) begin
        fail($sformatf("read 0x%03h: pslverr %b, expected %b", addr, r.slverr, expect_err));
      end
    endtask

    static task automatic reg_expect(input bit [11:0] addr, input bit [31:0] expected, input string what);
      logic [31:0] data;
      reg_read(addr, data);
      if (data !== expected) begin
        fail($sformatf("%s (0x%03h): read %h, expected %h", what, addr, data, expected));
      end else begin
        note("register reads equal to the expected value");
      end
    endtask

    static function automatic bit [31:0] expected_status();
      bit [31:0] s;
      s = '0;
      s[1:0] = 2'd1;
      s[2] = exp_commit_pending;
      s[15:8] = 8'(exp_tiles);
      s[17] = exp_overflow_seen;
      s[18] = exp_range_seen;
      return s;
    endfunction

    // next set and commit
    static task automatic write_next_set(input pose_t p);
      for (int k = 0; k < 9; k++) begin
        if (p.rot[k] != next_pose.rot[k]) begin
          reg_write(REG_ROT + 12'(4 * k), {16'(apb32()), p.rot[k]});
        end
      end
      for (int i = 0; i < 3; i++) begin
        if (p.trans[i] != next_pose.trans[i]) begin
          reg_write(REG_TRANS + 12'(4 * i), {8'(apb32()), p.trans[i]});
        end
      end
      if (p.age_limit != next_pose.age_limit) begin
        reg_write(REG_AGE_LIMIT, {29'(apb32()), p.age_limit});
      end
      next_pose = p;
    endtask

    static task automatic check_next_set();
      for (int k = 0; k < 9; k++) begin
        reg_expect(REG_ROT + 12'(4 * k), {16'd0, next_pose.rot[k]}, $sformatf("ROT_%0d", k));
      end
      for (int i = 0; i < 3; i++) begin
        reg_expect(REG_TRANS + 12'(4 * i), {8'd0, next_pose.trans[i]}, $sformatf("TRANS_%0d", i));
      end
      reg_expect(REG_AGE_LIMIT, {29'd0, next_pose.age_limit}, "AGE_LIMIT");
    endtask

    static task automatic scheduler();
      forever begin
        while (sched_q.size() == 0) begin
          @(negedge pclk);
        end
        sched_busy = 1;
        if (sched_q[0].commit) begin
          int t;
          t = sched_q[0].tile;
          if (t != first_tile_since_reset) begin
            while (prior_first_cyc[t - 1] < 0) begin
              @(negedge pclk);
            end
          end
          write_next_set(sched_q[0].pose);
          commit_started[t] = 1;
          reg_write(REG_COMMIT, 32'h1);
        end
        cur_allow_last = sched_q[0].tile;
        void'(sched_q.pop_front());
        sched_busy = 0;
      end
    endtask

    // STATUS and counters read during traffic, judged where the ports fix the phase
    static task automatic status_poller();
      logic [31:0] status;
      logic [31:0] value;
      int snap_start [4];
      int snap_end [4];
      bit ready_before;
      bit taken_before;
      int last_count [4];
      int round;
      bit [11:0] counter_addr [4];
      counter_addr = '{REG_CNT_TILES, REG_CNT_OVERFLOW, REG_CNT_RANGE, REG_CNT_EXPIRED};
      for (int i = 0; i < 4; i++) begin
        last_count[i] = 0;
      end
      poll_busy = 1;
      round = 0;
      while (poll_run) begin
        round++;
        snap_start = '{cur_last_count, prior_last_count, out_last_count, out_beat_index};
        ready_before = cur_ready_seen;
        taken_before = cur_taken_seen;
        reg_read(REG_STATUS, status);
        snap_end = '{cur_last_count, prior_last_count, out_last_count, out_beat_index};
        if (snap_start[0:2] == snap_end[0:2] && rst_core_n === 1'b1 && init_seen_ready) begin
          int phase;
          bit count_known;
          phase = -1;
          count_known = 1;
          if (snap_end[0] > snap_end[1]) begin
            phase = 2;
          end else if (snap_end[1] > snap_end[2] && snap_start[3] > 0) begin
            phase = 3;
          end else if (snap_end[0] == snap_end[2] && ready_before) begin
            phase = 1;
            count_known = taken_before;
          end
          if (phase >= 0) begin
            if (status[1:0] !== 2'(phase)) begin
              fail($sformatf("STATUS.PHASE %0d during traffic, the ports show phase %0d", status[1:0], phase));
            end else begin
              note($sformatf("STATUS.PHASE %0d during traffic", phase));
            end
            if (count_known && status[15:8] !== 8'(snap_end[2] - drained_base)) begin
              fail($sformatf("STATUS.TILE_COUNT %0d during traffic, %0d tiles drained", status[15:8], snap_end[2] - drained_base));
            end else begin
              note("STATUS.TILE_COUNT during traffic");
            end
          end
        end
        for (int i = 0; i < 4 && round % 4 == 0; i++) begin
          int bound;
          bound = (i == 0) ? exp_tiles : (i == 1) ? exp_overflow : (i == 2) ? exp_range : exp_expired;
          reg_read(counter_addr[i], value);
          if (int'(value) < last_count[i] || int'(value) > bound) begin
            fail($sformatf("counter 0x%03h read %0d during traffic, after %0d, at most %0d", counter_addr[i], value,
                           last_count[i], bound));
          end else begin
            note("counters rising during traffic");
          end
          last_count[i] = int'(value);
        end
        repeat (4) begin
          @(negedge pclk);
        end
      end
      poll_busy = 0;
    endtask

    static task automatic poller_start();
      poll_run = 1;
      fork
        status_poller();
      join_none
    endtask

    static task automatic poller_stop();
      poll_run = 0;
      while (poll_busy) begin
        @(negedge pclk);
      end
    endtask

    // tiles
    // beats without a voxel inside a stream, and as its tlast beat
    static function automatic void sprinkle_user_beats(inout beat_t b[$]);
      beat_t spread[$];
      beat_t u;
      if (user_beat_pct == 0 || b[0].user) begin
        return;
      end
      u.data = '0;
      u.last = 1'b0;
      u.user = 1'b1;
      foreach (b[i]) begin
        if (chance(user_beat_pct)) begin
          u.data = rand_word();
          spread.push_back(u);
        end
        spread.push_back(b[i]);
      end
      if (chance(30)) begin
        spread[spread.size() - 1].last = 1'b0;
        u.data = rand_word();
        u.last = 1'b1;
        spread.push_back(u);
      end
      b = spread;
    endfunction

    static task automatic send_tile(input voxel_t cur[$], input voxel_t prior[$], input bit commit, input pose_t pose);
      beat_t       cur_beats[$];
      beat_t       prior_beats[$];
      beat_t       out_beats[$];
      tile_count_t count;
      int          t;
      t = tiles_sent;
      if (t >= MAX_TILES) begin
        fail("too many tiles in one run");
        return;
      end
      tiles_sent++;
      build_stream(cur, 1, cur_beats);
      build_stream(prior, 1, prior_beats);
      sprinkle_user_beats(cur_beats);
      sprinkle_user_beats(prior_beats);
      if (commit) begin
        model_pose = pose;
      end
      model_tile(cur_beats, prior_beats, model_pose, out_beats, count);
      tile_count[t] = count;
      exp_tiles++;
      exp_overflow += count.overflow;
      exp_range += count.range;
      exp_expired += count.expired;
      if (count.overflow > 0) begin
        exp_overflow_seen = 1;
      end
      if (count.range > 0) begin
        exp_range_seen = 1;
      end
      out_mode[t] = default_out_mode;
      foreach (out_beats[i]) begin
        queued_beat_t q;
        q.b = out_beats[i];
        q.tile = t;
        q.gap = 0;
        exp_q.push_back(q);
      end
      foreach (cur_beats[i]) begin
        queued_beat_t q;
        q.b = cur_beats[i];
        q.tile = t;
        q.gap = 0;
        cur_q.push_back(q);
      end
      foreach (prior_beats[i]) begin
        queued_beat_t q;
        q.b = prior_beats[i];
        q.tile = t;
        q.gap = (i > 0) ? prior_fixed_gap : 0;
        prior_q.push_back(q);
      end
      if (sched_enabled) begin
        sched_entry_t e;
        e.tile = t;
        e.commit = commit;
        e.pose = pose;
        sched_q.push_back(e);
      end
    endtask

    static task automatic wait_idle();
      while (cur_q.size() > 0 || prior_q.size() > 0 || exp_q.size() > 0 || sched_q.size() > 0 || sched_busy) begin
        @(negedge pclk);
      end
    endtask

    static task automatic wait_sched_idle();
      while (sched_q.size() > 0 || sched_busy) begin
        @(negedge pclk);
      end
    endtask

    static task automatic wait_init();
      while (!init_seen_ready) begin
        @(negedge pclk);
      end
    endtask

    static function automatic void print_tile(int t);
      $display("tile %0d: %0d beats out, overflow %0d, range %0d, expired %0d, current %0d, prior %0d, drain %0d, total %0d cycles",
               t, tile_count[t].beats, tile_count[t].overflow, tile_count[t].range, tile_count[t].expired,
               cur_last_cyc[t] - cur_first_cyc[t] + 1, prior_last_cyc[t] - cur_last_cyc[t],
               out_last_cyc[t] - prior_last_cyc[t], out_last_cyc[t] - cur_first_cyc[t]);
    endfunction

    static task automatic check_counters();
      logic [31:0] status;
      int polls;
      wait_idle();
      polls = 0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
      end while ((status[1:0] !== 2'd1 || status[15:8] !== 8'(exp_tiles)) && polls < 8);
      if (status !== expected_status()) begin
        fail($sformatf("STATUS at rest: read %h, expected %h", status, expected_status()));
      end else begin
        note("STATUS at rest equal to the expected value");
      end
      reg_expect(REG_CNT_TILES, 32'(exp_tiles), "CNT_TILES");
      reg_expect(REG_CNT_OVERFLOW, 32'(exp_overflow), "CNT_OVERFLOW");
      reg_expect(REG_CNT_RANGE, 32'(exp_range), "CNT_RANGE");
      reg_expect(REG_CNT_EXPIRED, 32'(exp_expired), "CNT_EXPIRED");
    endtask

    static task automatic check_defaults();
      pose_t id;
      id = identity_pose();
      reg_expect(REG_CTRL, 32'd0, "CTRL after reset");
      reg_expect(REG_COMMIT, 32'd0, "COMMIT reads 0");
      for (int k = 0; k < 9; k++) begin
        reg_expect(REG_ROT + 12'(4 * k), {16'd0, id.rot[k]}, $sformatf("ROT_%0d after reset", k));
      end
      for (int i = 0; i < 3; i++) begin
        reg_expect(REG_TRANS + 12'(4 * i), 32'd0, $sformatf("TRANS_%0d after reset", i));
      end
      reg_expect(REG_AGE_LIMIT, 32'd3, "AGE_LIMIT after reset");
      check_counters();
    endtask

    // resets
    static task automatic core_reset_assert();
      @(negedge pclk);
      rst_core_n = 1'b0;
    endtask

    static task automatic core_reset_release();
      @(negedge pclk);
      rst_core_n = 1'b1;
    endtask

    static task automatic core_reset_pulse(input int low_pclk = 6);
      while (sched_q.size() > 0 || sched_busy) begin
        @(negedge pclk);
      end
      core_reset_assert();
      repeat (low_pclk) begin
        @(negedge pclk);
      end
      core_reset_release();
      wait_init();
      note("core resets");
    endtask

    static task automatic reset_both();
      rst_core_n = 1'b0;
      presetn = 1'b0;
      repeat (8) begin
        @(negedge pclk);
      end
      presetn = 1'b1;
      rst_core_n = 1'b1;
      wait_init();
      repeat (4) begin
        @(negedge pclk);
      end
    endtask

    // voxel sets
    static function automatic void shuffle_voxels(inout voxel_t v[$]);
      for (int i = v.size() - 1; i > 0; i--) begin
        int j;
        voxel_t s;
        j = rand_range(0, i);
        s = v[i];
        v[i] = v[j];
        v[j] = s;
      end
    endfunction

    // random draws one per statement, since argument order is free
    static function automatic voxel_t rand_voxel(int x_low, int x_high, int y_low, int y_high, int z_low, int z_high,
                                                 int age_low, int age_high);
      int x;
      int y;
      int z;
      int age;
      x = rand_range(x_low, x_high);
      y = rand_range(y_low, y_high);
      z = rand_range(z_low, z_high);
      age = rand_range(age_low, age_high);
      return make_voxel(x, y, z, age);
    endfunction

    static function automatic voxel_t again(voxel_t v, int age);
      voxel_t a;
      a = v;
      a.feat = rand_feat();
      a.age = 3'(age);
      return a;
    endfunction

    static function automatic voxel_t vh(int h, int index, int age = 0);
      return voxel_on_hash(((h % 1024) + 1024) % 1024, index, age);
    endfunction

    // a key whose hash is its own index, for cells without probe interplay
    static function automatic voxel_t slot_voxel(int i, int age = 0);
      return make_voxel(i & 3, (i >> 2) & 255, 0, age);
    endfunction

    static function automatic void gen_standard_tile(output voxel_t cur[$], output voxel_t prior[$]);
      bit used [int];
      int order[$];
      cur = {};
      prior = {};
      while (cur.size() < 384) begin
        voxel_t v;
        v = rand_voxel(0, 255, 0, 255, 0, 255, 0, 7);
        if (!used.exists(int'(voxel_key(v)))) begin
          used[int'(voxel_key(v))] = 1;
          cur.push_back(v);
        end
      end
      for (int i = 0; i < 384; i++) begin
        order.push_back(i);
      end
      for (int i = 383; i > 0; i--) begin
        int j;
        int s;
        j = rand_range(0, i);
        s = order[i];
        order[i] = order[j];
        order[j] = s;
      end
      for (int i = 0; i < 192; i++) begin
        prior.push_back(again(cur[order[i]], rand_range(0, 2)));
      end
      while (prior.size() < 384) begin
        voxel_t v;
        v = rand_voxel(0, 255, 0, 255, 0, 255, 0, 2);
        if (!used.exists(int'(voxel_key(v)))) begin
          used[int'(voxel_key(v))] = 1;
          prior.push_back(v);
        end
      end
      shuffle_voxels(prior);
    endfunction

    // voxels in a box; part of the current voxels sit where the pose puts prior voxels
    static function automatic void gen_box_tile(input int n_cur, input int n_prior, input int box, input pose_t pose,
                                         input int match_pct, input int dup_pct, input int max_age,
                                         output voxel_t cur[$], output voxel_t prior[$]);
      int ox;
      int oy;
      int oz;
      cur = {};
      prior = {};
      ox = rand_range(0, 256 - box);
      oy = rand_range(0, 256 - box);
      oz = rand_range(0, 256 - box);
      n_cur = (n_cur < 0) ? 0 : n_cur;
      n_prior = (n_prior < 0) ? 0 : n_prior;
      for (int i = 0; i < n_prior; i++) begin
        voxel_t v;
        bit [7:0] tx;
        bit [7:0] ty;
        bit [7:0] tz;
        if (i > 0 && chance(dup_pct)) begin
          int pick;
          pick = rand_range(0, i - 1);
          v = again(prior[pick], rand_range(0, max_age));
        end else begin
          v = rand_voxel(ox, ox + box - 1, oy, oy + box - 1, oz, oz + box - 1, 0, max_age);
        end
        prior.push_back(v);
        if (cur.size() < n_cur && chance(match_pct) && pose_apply(pose, v.x, v.y, v.z, tx, ty, tz)) begin
          cur.push_back(make_voxel(tx, ty, tz, rand_range(0, 7)));
        end
      end
      while (cur.size() < n_cur) begin
        if (cur.size() > 0 && chance(dup_pct)) begin
          int pick;
          pick = rand_range(0, cur.size() - 1);
          cur.push_back(again(cur[pick], rand_range(0, 7)));
        end else begin
          cur.push_back(rand_voxel(ox, ox + box - 1, oy, oy + box - 1, oz, oz + box - 1, 0, 7));
        end
      end
      shuffle_voxels(cur);
    endfunction

    // rotation about z by an angle given as Q14 cosine and sine, about the tile centre
    static function automatic pose_t rot_z_pose(int c, int s, int tx_frac, int ty_frac, int limit);
      int tx;
      int ty;
      tx = 128 * ONE - (c * 128 - s * 128) + tx_frac;
      ty = 128 * ONE - (s * 128 + c * 128) + ty_frac;
      return make_pose(c, -s, 0, s, c, 0, 0, 0, ONE, tx, ty, 0, limit);
    endfunction

    static function automatic pose_t rot_x_pose(int c, int s, int limit);
      int ty;
      int tz;
      ty = 128 * ONE - (c * 128 - s * 128);
      tz = 128 * ONE - (s * 128 + c * 128);
      return make_pose(ONE, 0, 0, 0, c, -s, 0, s, c, 0, ty, tz, limit);
    endfunction

    static function automatic pose_t random_pose();
      int kind;
      int r [12];
      int limit;
      kind = rand_range(0, 6);
      for (int i = 0; i < 12; i++) begin
        r[i] = rand32();
      end
      limit = rand_range(0, 7);
      case (kind)
        0: return identity_pose();
        1: return make_pose(ONE, 0, 0, 0, ONE, 0, 0, 0, ONE, (r[0] % 4) * ONE, (r[1] % 4) * ONE, (r[2] % 3) * ONE, limit);
        2: return make_pose(ONE, 0, 0, 0, ONE, 0, 0, 0, ONE, r[0] % 40000, r[1] % 40000, r[2] % 40000, limit);
        3: return rot_z_pose(0, ONE, r[0] % 8192, r[1] % 8192, limit);
        4: return rot_z_pose(14189, 8192, r[0] % 20000, r[1] % 20000, limit);
        5: return rot_x_pose(16135, -2845, limit);
        default: return make_pose(r[0], r[1], r[2], r[3], r[4], r[5], r[6], r[7], r[8], r[9], r[10], r[11], limit);
      endcase
    endfunction

    // the model against the figures of the specification
    static task automatic self_check_model();
      bit [7:0] vx;
      bit [7:0] vy;
      bit [7:0] vz;
      pose_t p;
      int expected_x [5];
      int trans [5];
      expect_equal(slot_hash(8'h12, 8'h34, 8'h56), 520, "model hash example");
      trans = '{32'h002000, 32'hFFE000, 32'hFFDFFF, 32'hFEA000, 32'hFE9000};
      expected_x = '{6, 5, 4, 0, -1};
      for (int i = 0; i < 5; i++) begin
        bit ok;
        p = identity_pose();
        p.trans[0] = 24'(trans[i]);
        ok = pose_apply(p, 8'd5, 8'd7, 8'd9, vx, vy, vz);
        if (expected_x[i] < 0) begin
          expect_equal(ok, 0, "model rounding example out of range");
        end else begin
          expect_equal(ok, 1, "model rounding example in range");
          expect_equal(vx, expected_x[i], "model rounding example");
        end
      end
    endtask

    static task automatic test_workload();
      voxel_t cur[$];
      voxel_t prior[$];
      longint worst;
      longint first;
      int t0;
      reset_both();
      check_defaults();
      t0 = tiles_sent;
      for (int t = 0; t < 4; t++) begin
        gen_standard_tile(cur, prior);
        send_tile(cur, prior, 0, identity_pose());
      end
      wait_idle();
      worst = 0;
      for (int t = t0; t < t0 + 4; t++) begin
        print_tile(t);
        if (out_last_cyc[t] - cur_first_cyc[t] > worst) begin
          worst = out_last_cyc[t] - cur_first_cyc[t];
        end
      end
      first = out_last_cyc[t0] - cur_first_cyc[t0];
      $display("FIGURE tile_cycles %0d", worst);
      $display("FIGURE tile_cycles_first %0d", first);
      $display("FIGURE tile_cycles_max %0d", worst);
      if (worst > TILE_LIMIT) begin
        fail($sformatf("standard tile took %0d cycles, above the limit of %0d", worst, TILE_LIMIT));
      end else begin
        note("standard tiles within 2000 cycles", 4);
      end
      check_counters();
    endtask

    static task automatic test_random();
      voxel_t cur[$];
      voxel_t prior[$];
      pose_t p;
      reset_both();
      user_beat_pct = 5;
      poller_start();
      for (int t = 0; t < 12; t++) begin
        bit commit;
        int n_cur;
        int n_prior;
        int box;
        commit = chance(60);
        p = model_pose;
        if (commit) begin
          p = random_pose();
        end
        cur_gap_pct = rand_range(0, 40);
        prior_gap_pct = rand_range(0, 40);
        default_out_mode = rand_range(30, 130);
        if (default_out_mode > 95) begin
          default_out_mode = 100;
        end
        n_cur = rand_range(-20, 200);
        n_prior = rand_range(-20, 200);
        box = rand_range(4, 40);
        gen_box_tile(n_cur, n_prior, box, p, 40, 20, 7, cur, prior);
        send_tile(cur, prior, commit, p);
        if (t == 5) begin
          wait_idle();
          poller_stop();
          check_counters();
          reg_write(REG_CNT_TILES, rand32());
        drained_base = out_last_count;
          reg_write(REG_CNT_OVERFLOW, rand32());
          reg_write(REG_CNT_RANGE, rand32());
          reg_write(REG_CNT_EXPIRED, rand32());
          reg_write(REG_STATUS, 32'h0007_0000);
          exp_tiles = 0;
          exp_overflow = 0;
          exp_range = 0;
          exp_expired = 0;
          exp_overflow_seen = 0;
          exp_range_seen = 0;
          check_counters();
          poller_start();
        end
      end
      wait_idle();
      poller_stop();
      check_counters();
    endtask

    // a full first window, then claims queued in the second
    static function automatic void o1_pattern(input int h, input int fillers, inout int filler_hash, inout voxel_t s[$],
                                       input int max_age);
      voxel_t x;
      voxel_t b;
      for (int i = 0; i < 4; i++) begin
        s.push_back(vh(h, i, rand_range(0, max_age)));
      end
      s.push_back(vh(h + 4, 0, rand_range(0, max_age)));
      x = vh(h + 5, 0, rand_range(0, max_age));
      s.push_back(x);
      for (int f = 0; f < fillers; f++) begin
        s.push_back(vh(filler_hash, 0, rand_range(0, max_age)));
        filler_hash++;
      end
      b = vh(h, 4, rand_range(0, max_age));
      s.push_back(b);
      s.push_back(again(x, rand_range(0, max_age)));
      s.push_back(vh(h, 5, rand_range(0, max_age)));
      s.push_back(vh(h, 6, rand_range(0, max_age)));
      s.push_back(again(b, rand_range(0, max_age)));
    endfunction

    // one hash taken over and over, matches in the second window
    static function automatic void o1_chain(input int h, inout voxel_t s[$], input int max_age);
      voxel_t a [9];
      for (int i = 0; i < 9; i++) begin
        a[i] = vh(h, i, rand_range(0, max_age));
      end
      for (int i = 0; i < 4; i++) begin
        s.push_back(a[i]);
      end
      s.push_back(a[4]);
      s.push_back(again(a[4], rand_range(0, max_age)));
      s.push_back(a[5]);
      s.push_back(again(a[4], rand_range(0, max_age)));
      s.push_back(again(a[5], rand_range(0, max_age)));
      s.push_back(a[6]);
      s.push_back(again(a[6], rand_range(0, max_age)));
      s.push_back(a[7]);
      s.push_back(a[8]);
      s.push_back(again(a[8], rand_range(0, max_age)));
      s.push_back(again(a[7], rand_range(0, max_age)));
      s.push_back(again(a[0], rand_range(0, max_age)));
    endfunction

    static function automatic void collision_tile(output voxel_t cur[$], output voxel_t prior[$]);
      voxel_t f [6];
      int filler;
      int ages [6][3];
      cur = {};
      prior = {};

      // full first window with a queued claim in the second
      filler = 900;
      for (int p = 0; p < 8; p++) begin
        o1_pattern(16 + 16 * p, p % 4, filler, cur, 7);
      end
      o1_pattern(1020, 1, filler, cur, 7);

      // merges back to back into feature bank 0, probes behind them
      for (int i = 0; i < 6; i++) begin
        f[i] = vh(200 + 4 * i, 0, rand_range(0, 7));
        cur.push_back(f[i]);
      end
      for (int i = 0; i < 6; i++) begin
        prior.push_back(again(f[i], rand_range(0, 1)));
      end
      prior.push_back(vh(201, 0, 0));
      prior.push_back(again(f[2], 2));
      prior.push_back(vh(200, 1, 1));
      prior.push_back(vh(204, 1, 0));
      prior.push_back(again(f[0], 0));
      prior.push_back(vh(200, 2, 2));
      prior.push_back(again(f[1], 1));
      prior.push_back(again(f[1], 0));
      prior.push_back(again(f[1], 2));
      prior.push_back(vh(224, 0, 0));
      prior.push_back(again(f[5], 0));
      prior.push_back(vh(220, 1, 0));

      // three prior voxels on one cell with falling ages
      ages = '{'{5, 3, 0}, '{2, 1, 0}, '{7, 4, 1}, '{6, 2, 2}, '{3, 2, 1}, '{7, 7, 0}};
      for (int j = 0; j < 6; j++) begin
        voxel_t k;
        k = vh(300 + 8 * j, 0, ages[j][0]);
        prior.push_back(k);
        prior.push_back(again(k, ages[j][1]));
        prior.push_back(again(k, ages[j][2]));
      end
      begin
        voxel_t k6;
        voxel_t k7;
        k6 = vh(348, 0, 6);
        k7 = vh(356, 0, 5);
        prior.push_back(k6);
        prior.push_back(k7);
        prior.push_back(again(k6, 3));
        prior.push_back(again(k7, 2));
        prior.push_back(again(k6, 0));
        prior.push_back(again(k7, 1));
      end

      // an expired queued word hit again after n other claims
      filler = 660;
      for (int n = 0; n < 16; n++) begin
        voxel_t q;
        q = vh(400 + 16 * n, 0, 6);
        prior.push_back(q);
        for (int i = 0; i < n; i++) begin
          prior.push_back(vh(filler, 0, rand_range(0, 2)));
          filler++;
        end
        prior.push_back(again(q, (n % 3 == 2) ? 4 : ((n % 2 == 0) ? 0 : 2)));
      end
    endfunction

    // features int8(base + step * c), as in the directed cases
    static function automatic voxel_t case_voxel(int x, int y, int z, int age, int base, int step);
      voxel_t v;
      v = make_voxel(x, y, z, age);
      for (int c = 0; c < 32; c++) begin
        v.feat[8*c +: 8] = 8'(base + step * c);
      end
      return v;
    endfunction

    // the directed cases of the table models, with 0 to 4 idle cycles before each prior voxel
    static task automatic directed_cases();
      voxel_t cur[$];
      voxel_t prior[$];
      int first;
      first = tiles_sent;
      for (int gap = 0; gap < 5; gap++) begin
        prior_fixed_gap = gap;

        // falling ages
        cur = {};
        prior = {};
        cur.push_back(case_voxel(140, 0, 0, 0, 69, 11));
        prior.push_back(case_voxel(40, 0, 0, 2, -42, 11));
        prior.push_back(case_voxel(40, 0, 0, 0, -5, 11));
        prior.push_back(case_voxel(40, 0, 0, 1, 32, 11));
        send_tile(cur, prior, 0, identity_pose());

        // held compare
        cur = {};
        prior = {};
        cur.push_back(case_voxel(40, 0, 0, 0, 44, 11));
        cur.push_back(case_voxel(44, 0, 0, 0, 81, 11));
        cur.push_back(case_voxel(48, 0, 0, 0, 118, 11));
        prior.push_back(case_voxel(40, 0, 0, 1, -98, 11));
        prior.push_back(case_voxel(44, 0, 0, 1, -61, 11));
        prior.push_back(case_voxel(48, 0, 0, 1, -24, 11));
        prior.push_back(case_voxel(32, 2, 0, 0, 87, 11));
        send_tile(cur, prior, 0, identity_pose());

        // hold and write
        cur = {};
        prior = {};
        prior.push_back(case_voxel(40, 0, 0, 1, 16, 11));
        prior.push_back(case_voxel(44, 0, 0, 2, 53, 11));
        prior.push_back(case_voxel(40, 0, 0, 0, 90, 11));
        prior.push_back(case_voxel(44, 0, 0, 0, 127, 11));
        prior.push_back(case_voxel(40, 0, 0, 0, -92, 11));
        send_tile(cur, prior, 0, identity_pose());

        // merge behind merge
        cur = {};
        prior = {};
        cur.push_back(case_voxel(40, 0, 0, 0, -126, 11));
        prior.push_back(case_voxel(40, 0, 0, 1, -128, 7));
        prior.push_back(case_voxel(40, 0, 0, 1, -83, 7));
        prior.push_back(case_voxel(40, 0, 0, 1, -38, 7));
        prior.push_back(case_voxel(40, 0, 0, 1, 7, 7));
        send_tile(cur, prior, 0, identity_pose());

        // write and update
        cur = {};
        prior = {};
        cur.push_back(case_voxel(40, 0, 0, 0, 35, 11));
        prior.push_back(case_voxel(44, 1, 0, 2, -110, 11));
        prior.push_back(case_voxel(44, 1, 0, 0, 72, 11));
        send_tile(cur, prior, 0, identity_pose());
        cur = {};
        prior = {};
        cur.push_back(case_voxel(40, 0, 0, 0, -107, 11));
        prior.push_back(case_voxel(44, 1, 0, 6, -104, 11));
        prior.push_back(case_voxel(44, 1, 0, 5, 115, 11));
        prior.push_back(case_voxel(44, 1, 0, 4, 78, 11));
        prior.push_back(case_voxel(44, 1, 0, 3, 41, 11));
        prior.push_back(case_voxel(44, 1, 0, 2, 4, 11));
        prior.push_back(case_voxel(44, 1, 0, 1, -33, 11));
        prior.push_back(case_voxel(44, 1, 0, 0, -70, 11));
        send_tile(cur, prior, 0, identity_pose());
      end
      prior_fixed_gap = 0;

      // second window claim, both tiles, and second window replay
      cur = {};
      prior = {};
      cur.push_back(case_voxel(40, 0, 0, 0, -128, 11));
      cur.push_back(case_voxel(41, 0, 0, 0, -91, 11));
      cur.push_back(case_voxel(42, 0, 0, 0, -54, 11));
      cur.push_back(case_voxel(43, 0, 0, 0, -17, 11));
      cur.push_back(case_voxel(44, 0, 0, 0, 20, 11));
      cur.push_back(case_voxel(45, 0, 0, 0, -14, 11));
      cur.push_back(case_voxel(44, 1, 0, 0, 60, 11));
      send_tile(cur, prior, 0, identity_pose());
      cur[5] = case_voxel(46, 1, 0, 0, 23, 11);
      send_tile(cur, prior, 0, identity_pose());
      cur = {};
      cur.push_back(case_voxel(40, 0, 0, 0, -128, 11));
      cur.push_back(case_voxel(41, 0, 0, 0, -91, 11));
      cur.push_back(case_voxel(42, 0, 0, 0, -54, 11));
      cur.push_back(case_voxel(43, 0, 0, 0, -17, 11));
      cur.push_back(case_voxel(44, 1, 0, 0, 100, 11));
      cur.push_back(case_voxel(40, 1, 0, 0, -119, 11));
      send_tile(cur, prior, 0, identity_pose());
      check_counters();
      for (int t = first; t < tiles_sent; t++) begin
        print_tile(t);
      end
    endtask

    // merges and inserts that all go to one feature bank, back to back, so feature
    // operations queue behind each other
    static task automatic bank_storm(input int bank, input int other_pct);
      voxel_t cur[$];
      voxel_t prior[$];
      voxel_t cells[$];
      voxel_t others[$];
      for (int k = 0; k < 8; k++) begin
        cells.push_back(slot_voxel(4 * (16 * k + 3) + bank, 0));
        if (other_pct >= 50) begin
          others.push_back(slot_voxel(4 * (16 * k + 5) + (bank ^ 1), 0));
        end else begin
          others.push_back(slot_voxel(4 * (16 * k + 5) + (bank + 1 + k % 3) % 4, 0));
        end
      end
      for (int i = 0; i < 160; i++) begin
        int pick;
        pick = (i % 2 == 0) ? (i / 2) % 8 : 7 - (i / 2) % 8;
        if (chance(other_pct)) begin
          cur.push_back(again(others[pick], 0));
        end else begin
          cur.push_back(again(cells[pick], 0));
        end
      end
      for (int i = 0; i < 160; i++) begin
        int pick;
        pick = rand_range(0, 7);
        if (chance(other_pct)) begin
          prior.push_back(again(others[pick], rand_range(0, 3)));
        end else if (i % 5 == 4) begin
          prior.push_back(slot_voxel(4 * (16 * (i % 16) + 9) + bank, rand_range(0, 3)));
        end else begin
          prior.push_back(again(cells[pick], rand_range(0, 3)));
        end
      end
      send_tile(cur, prior, 0, identity_pose());
    endtask

    static task automatic test_collisions();
      voxel_t cur[$];
      voxel_t prior[$];
      int filler;
      reset_both();

      // tile A back to back, tile B with gaps
      collision_tile(cur, prior);
      send_tile(cur, prior, 0, identity_pose());
      check_counters();
      cur_gap_pct = 25;
      prior_gap_pct = 25;
      default_out_mode = 60;
      collision_tile(cur, prior);
      send_tile(cur, prior, 0, identity_pose());
      check_counters();
      cur_gap_pct = 0;
      prior_gap_pct = 0;
      default_out_mode = 100;

      // tile C: the same patterns in the prior stream, some first windows held by current voxels
      cur = {};
      prior = {};
      filler = 900;
      for (int p = 0; p < 8; p++) begin
        o1_pattern(16 + 16 * p, p % 4, filler, prior, 2);
        if (p % 2 == 0) begin
          cur.push_back(vh(16 + 16 * p, 0, 0));
          cur.push_back(vh(16 + 16 * p, 1, 0));
        end
      end
      o1_pattern(1020, 2, filler, prior, 2);
      send_tile(cur, prior, 0, identity_pose());

      // tile D: repeated claims on one hash in both streams
      cur = {};
      prior = {};
      for (int p = 0; p < 6; p++) begin
        o1_chain(32 * p, cur, 7);
        o1_chain(512 + 32 * p, prior, 2);
      end
      o1_chain(1022, prior, 2);
      send_tile(cur, prior, 0, identity_pose());
      check_counters();
      for (int b = 0; b < 4; b++) begin
        bank_storm(b, 0);
        bank_storm(b, 15);
        bank_storm(b, 35);
        bank_storm(b, 50);
      end
      check_counters();
      directed_cases();
    endtask

    static task automatic test_overflow();
      voxel_t cur[$];
      voxel_t prior[$];
      bit picked [int];
      reset_both();

      // clusters of more than 8 voxels on one hash, one of them across slot 1023
      cur = {};
      prior = {};
      for (int i = 0; i < 10; i++) begin
        cur.push_back(vh(500, i, rand_range(0, 7)));
      end
      cur.push_back(vh(500, 8, 0));
      cur.push_back(vh(500, 3, 0));
      for (int i = 0; i < 10; i++) begin
        cur.push_back(vh(1021, i, rand_range(0, 7)));
      end
      cur.push_back(vh(1, 0, 0));
      prior.push_back(vh(500, 5, 1));
      prior.push_back(vh(500, 9, 0));
      for (int i = 10; i < 13; i++) begin
        prior.push_back(vh(500, i, 0));
      end
      prior.push_back(vh(1021, 2, 2));
      prior.push_back(vh(1021, 7, 0));
      prior.push_back(vh(1021, 10, 0));
      prior.push_back(vh(1, 0, 2));
      prior.push_back(vh(1, 1, 2));
      send_tile(cur, prior, 0, identity_pose());
      check_counters();

      // every slot full
      cur = {};
      prior = {};
      for (int i = 0; i < 1024; i++) begin
        cur.push_back(slot_voxel(i, rand_range(0, 7)));
      end
      shuffle_voxels(cur);
      for (int i = 0; i < 16; i++) begin
        cur.push_back(rand_voxel(0, 255, 0, 255, 1, 255, 0, 0));
      end
      while (prior.size() < 64) begin
        int i;
        i = rand_range(0, 1023);
        if (!picked.exists(i)) begin
          picked[i] = 1;
          prior.push_back(slot_voxel(i, rand_range(0, 7)));
        end
      end
      for (int i = 0; i < 16; i++) begin
        prior.push_back(rand_voxel(0, 255, 0, 255, 1, 255, 0, 7));
      end
      shuffle_voxels(prior);
      send_tile(cur, prior, 0, identity_pose());
      check_counters();

      // the table is empty again
      gen_box_tile(60, 60, 20, identity_pose(), 50, 10, 3, cur, prior);
      send_tile(cur, prior, 0, identity_pose());
      check_counters();
    endtask

    static task automatic test_ages();
      voxel_t cur[$];
      voxel_t prior[$];
      pose_t p;
      reset_both();
      for (int limit = 0; limit < 8; limit++) begin
        int index;
        p = identity_pose();
        p.age_limit = 3'(limit);
        cur = {};
        prior = {};

        // one voxel on an empty cell, and on a current cell
        for (int a = 0; a < 8; a++) begin
          prior.push_back(slot_voxel(a, a));
          cur.push_back(slot_voxel(20 + a, rand_range(0, 7)));
          prior.push_back(slot_voxel(20 + a, a));
        end

        // two voxels on an empty cell, both orders, back to back
        index = 0;
        for (int a = 0; a < 8; a++) begin
          for (int b = 0; b < 8; b++) begin
            prior.push_back(slot_voxel(100 + index, a));
            prior.push_back(slot_voxel(100 + index, b));
            index++;
          end
        end

        // the same pairs far apart
        for (int i = 0; i < 16; i++) begin
          prior.push_back(slot_voxel(300 + i, i % 8));
        end
        for (int i = 0; i < 16; i++) begin
          prior.push_back(slot_voxel(300 + i, 7 - (i % 8)));
        end

        // three on one cell with falling ages
        for (int i = 0; i < 6; i++) begin
          prior.push_back(slot_voxel(400 + i, 7 - i));
          prior.push_back(slot_voxel(400 + i, 5 - i < 0 ? 0 : 5 - i));
          prior.push_back(slot_voxel(400 + i, 2 - i < 0 ? 0 : 2 - i));
        end
        send_tile(cur, prior, 1, p);
        check_counters();
      end
      check_next_set();
    endtask

    static function automatic void range_tile(input pose_t p, output voxel_t cur[$], output voxel_t prior[$]);
      int edge_values [6];
      edge_values = '{0, 1, 2, 253, 254, 255};
      cur = {};
      prior = {};
      for (int axis = 0; axis < 3; axis++) begin
        for (int e = 0; e < 6; e++) begin
          int c [3];
          c[0] = rand_range(0, 255);
          c[1] = rand_range(0, 255);
          c[2] = rand_range(0, 255);
          c[axis] = edge_values[e];
          prior.push_back(make_voxel(c[0], c[1], c[2], rand_range(0, 3)));
        end
      end
      prior.push_back(make_voxel(5, 7, 9, 0));
      for (int i = 0; i < 40; i++) begin
        prior.push_back(rand_voxel(0, 255, 0, 255, 0, 255, 0, 3));
      end
      foreach (prior[i]) begin
        bit [7:0] tx;
        bit [7:0] ty;
        bit [7:0] tz;
        if (i % 2 == 0 && pose_apply(p, prior[i].x, prior[i].y, prior[i].z, tx, ty, tz)) begin
          cur.push_back(make_voxel(tx, ty, tz, rand_range(0, 7)));
        end
      end
      for (int i = 0; i < 10; i++) begin
        cur.push_back(rand_voxel(0, 255, 0, 255, 0, 255, 0, 0));
      end
      shuffle_voxels(prior);
    endfunction

    // a pose that puts one voxel exactly on a rounding boundary of every axis (low = 0), or one
    // below it (low = 1), so a change of any coefficient or translation bit moves that voxel
    static function automatic pose_t boundary_pose(input voxel_t v, input int low);
      pose_t p;
      longint c [3];
      c[0] = v.x;
      c[1] = v.y;
      c[2] = v.z;
      p = identity_pose();
      for (int k = 0; k < 9; k++) begin
        int r;
        r = (k % 4 == 0) ? ONE : 0;
        p.rot[k] = 16'(r + rand_range(-3000, 3000) + 1);
      end
      for (int i = 0; i < 3; i++) begin
        longint sum;
        longint target;
        sum = 8192;
        for (int j = 0; j < 3; j++) begin
          sum = sum + longint'($signed(p.rot[3*i+j])) * c[j];
        end
        target = longint'(c[i]) * ONE;
        p.trans[i] = 24'(target - sum - low);
      end
      return p;
    endfunction

    static task automatic boundary_tiles();
      voxel_t cur[$];
      voxel_t prior[$];
      voxel_t v;
      bit [7:0] tx;
      bit [7:0] ty;
      bit [7:0] tz;
      for (int n = 0; n < 3; n++) begin
        v = rand_voxel(20, 235, 20, 235, 20, 235, 0, 2);
        for (int low = 0; low < 2; low++) begin
          pose_t p;
          p = boundary_pose(v, low);
          range_tile(p, cur, prior);
          prior.push_back(again(v, 1));
          if (pose_apply(p, v.x, v.y, v.z, tx, ty, tz)) begin
            cur.push_back(make_voxel(tx, ty, tz, 0));
          end
          send_tile(cur, prior, 1, p);
        end
      end
    endtask

    static task automatic test_range();
      voxel_t cur[$];
      voxel_t prior[$];
      pose_t poses[$];
      reset_both();
      poses.push_back(make_pose(ONE, 0, 0, 0, ONE, 0, 0, 0, ONE, -8192, 0, 0, 3));
      poses.push_back(make_pose(ONE, 0, 0, 0, ONE, 0, 0, 0, ONE, -8193, 0, 0, 3));
      poses.push_back(make_pose(ONE, 0, 0, 0, ONE, 0, 0, 0, ONE, 8191, 0, 0, 3));
      poses.push_back(make_pose(ONE, 0, 0, 0, ONE, 0, 0, 0, ONE, 8192, 0, 0, 3));
      poses.push_back(make_pose(ONE, 0, 0, 0, ONE, 0, 0, 0, ONE, 0, 8192, -8193, 3));
      poses.push_back(make_pose(ONE, 0, 0, 0, ONE, 0, 0, 0, ONE, 0, -8193, 8192, 3));
      poses.push_back(rot_z_pose(14189, 8192, 3000, -5000, 3));
      poses.push_back(rot_x_pose(11585, 11585, 3));
      poses.push_back(make_pose(-ONE, 0, 0, 0, ONE, 0, 0, 0, -ONE, 254 * ONE, 0, 255 * ONE, 3));
      poses.push_back(make_pose(ONE, 0, 0, 0, ONE, 0, 0, 0, ONE, 0, 0, 300 * ONE, 3));
      begin
        pose_t p;
        p = random_pose();
        p.age_limit = 3'd3;
        for (int k = 0; k < 9; k++) begin
          p.rot[k] = 16'(rand32());
        end
        for (int i = 0; i < 3; i++) begin
          p.trans[i] = 24'(rand32());
        end
        poses.push_back(p);
      end
      poses.push_back(make_pose(ONE, 0, 0, 0, ONE, 0, 0, 0, ONE, 32'hFE9000, 0, 0, 3));

      // one axis scaled far out of range, the other two at identity
      for (int axis = 0; axis < 3; axis++) begin
        int offsets [5];
        offsets = '{255, 500, -256, -511, 511};
        for (int k = 0; k < 5; k++) begin
          pose_t p;
          p = identity_pose();
          if (k < 4) begin
            p.rot[4 * axis] = (k < 2) ? 16'sd32767 : -16'sd32768;
          end else begin
            for (int j = 0; j < 3; j++) begin
              p.rot[3 * axis + j] = 16'sd32767;
            end
          end
          p.trans[axis] = 24'(offsets[k] * ONE);
          poses.push_back(p);
        end
      end
      poses.push_back(make_pose(ONE, 0, 0, 0, ONE, 0, 0, 0, ONE, 32'hFEA000, 0, 0, 3));
      foreach (poses[i]) begin
        range_tile(poses[i], cur, prior);
        send_tile(cur, prior, 1, poses[i]);
        if (i % 4 == 3) begin
          check_counters();
        end
      end
      boundary_tiles();
      check_counters();

      // sticky bit and counter clear
      reg_write(REG_STATUS, 32'h0004_0000);
      exp_range_seen = 0;
      reg_write(REG_CNT_RANGE, 32'hFFFF_FFFF);
      exp_range = 0;
      check_counters();
      range_tile(poses[3], cur, prior);
      send_tile(cur, prior, 0, poses[3]);
      check_counters();
    endtask

    static task automatic one_tile_latency(input voxel_t cur[$], input voxel_t prior[$], input string what);
      int t;
      t = tiles_sent;
      send_tile(cur, prior, 0, model_pose);
      check_counters();
      $display("FIGURE %s %0d", what, out_first_cyc[t] - prior_last_cyc[t]);
      print_tile(t);
    endtask

    static task automatic test_empty();
      voxel_t cur[$];
      voxel_t prior[$];
      voxel_t none[$];
      reset_both();
      $display("FIGURE init_cycles %0d", init_cycles);
      none = {};

      // latencies seen at the ports, one tile at a time
      one_tile_latency(none, none, "empty_tile_cycles");
      prior = {};
      prior.push_back(slot_voxel(0, 0));
      one_tile_latency(none, prior, "prior_to_out_cycles");
      cur = {};
      cur.push_back(slot_voxel(0, 5));
      one_tile_latency(cur, none, "current_row0_to_out_cycles");
      cur = {};
      cur.push_back(slot_voxel(1023, 5));
      one_tile_latency(cur, none, "current_row255_to_out_cycles");

      // every slot expired, and expired slots beside live ones
      prior = {};
      for (int i = 0; i < 20; i++) begin
        prior.push_back(slot_voxel(50 + 3 * i, 3 + i % 5));
      end
      send_tile(none, prior, 0, model_pose);
      cur = {};
      prior = {};
      for (int i = 0; i < 10; i++) begin
        cur.push_back(slot_voxel(i, 7));
      end
      for (int i = 0; i < 10; i++) begin
        prior.push_back(slot_voxel(100 + i, 4 + i % 4));
      end
      for (int i = 0; i < 5; i++) begin
        prior.push_back(slot_voxel(i, 6));
      end
      prior.push_back(slot_voxel(70, 6));
      prior.push_back(slot_voxel(70, 0));
      send_tile(cur, prior, 0, model_pose);
      check_counters();

      // empty tiles back to back, one of them held at m_out
      for (int i = 0; i < 5; i++) begin
        default_out_mode = (i == 2) ? 101 : 100;
        send_tile(none, none, 0, model_pose);
      end
      default_out_mode = 0;
      send_tile(none, none, 0, model_pose);
      repeat (10) begin
        @(negedge pclk);
      end
      default_out_mode = 100;
      out_mode[tiles_sent - 1] = 100;
      cur = {};
      cur.push_back(slot_voxel(5, 0));
      send_tile(cur, none, 0, model_pose);
      send_tile(none, cur, 0, model_pose);
      check_counters();
    endtask

    static task automatic test_backpressure();
      voxel_t cur[$];
      voxel_t prior[$];
      int modes [6];
      reset_both();
      modes = '{50, 101, 102, 10, 101, 90};
      cur_gap_pct = 20;
      prior_gap_pct = 20;
      poller_start();
      for (int t = 0; t < 6; t++) begin
        default_out_mode = modes[t];
        gen_box_tile(150, 150, 12, identity_pose(), 40, 20, 4, cur, prior);
        send_tile(cur, prior, 0, identity_pose());
      end
      wait_idle();
      poller_stop();
      check_counters();
    endtask

    static task automatic register_sweep();
      bit [11:0] unmapped [13];
      pose_t id;

      // writable bits and decode
      reg_write(REG_CTRL, 32'hFFFF_FFFE);
      reg_expect(REG_CTRL, 32'd0, "CTRL bit 0 only");
      reg_write(REG_CTRL, 32'hFFFF_FFFF);
      reg_expect(REG_CTRL, 32'd1, "CTRL bit 0 only");
      reg_write(REG_CTRL, 32'd0);
      for (int k = 0; k < 9; k++) begin
        reg_write(REG_ROT + 12'(4 * k), 32'hA5A5_0000 | 32'(16'h1357 * (k + 1)));
      end
      for (int i = 0; i < 3; i++) begin
        reg_write(REG_TRANS + 12'(4 * i), 32'h5A00_0000 | 32'(24'h123457 * (i + 1)));
      end
      reg_write(REG_AGE_LIMIT, 32'hFFFF_FFF5);
      for (int k = 0; k < 9; k++) begin
        reg_expect(REG_ROT + 12'(4 * k), 32'(16'h1357 * (k + 1)), $sformatf("ROT_%0d pattern", k));
      end
      for (int i = 0; i < 3; i++) begin
        reg_expect(REG_TRANS + 12'(4 * i), 32'(24'h123457 * (i + 1)), $sformatf("TRANS_%0d pattern", i));
      end
      reg_expect(REG_AGE_LIMIT, 32'd5, "AGE_LIMIT pattern");
      for (int k = 0; k < 9; k++) begin
        reg_write(REG_ROT + 12'(4 * k), 32'hFFFF_FFFF);
        reg_expect(REG_ROT + 12'(4 * k), 32'h0000_FFFF, "ROT_k width");
      end
      for (int i = 0; i < 3; i++) begin
        reg_write(REG_TRANS + 12'(4 * i), 32'hFFFF_FFFF);
        reg_expect(REG_TRANS + 12'(4 * i), 32'h00FF_FFFF, "TRANS_i width");
      end
      reg_write(REG_AGE_LIMIT, 32'hFFFF_FFFF);
      reg_expect(REG_AGE_LIMIT, 32'd7, "AGE_LIMIT width");

      // offsets outside the map
      unmapped = '{12'h034, 12'h038, 12'h03C, 12'h04C, 12'h050, 12'h07C, 12'h090, 12'h094, 12'h0FC, 12'h100,
                   12'h400, 12'h800, 12'hFFC};
      foreach (unmapped[i]) begin
        logic [31:0] data;
        reg_read(unmapped[i], data, 1);
        reg_write(unmapped[i], 32'hFFFF_FFFF, 1);
      end
      for (int k = 0; k < 9; k++) begin
        reg_expect(REG_ROT + 12'(4 * k), 32'h0000_FFFF, "ROT_k after unmapped writes");
      end
      reg_expect(REG_CTRL, 32'd0, "CTRL after unmapped writes");
      reg_expect(REG_COMMIT, 32'd0, "COMMIT reads 0");

      // address bits 1:0
      reg_write(REG_AGE_LIMIT | 12'h2, 32'd2);
      reg_expect(REG_AGE_LIMIT | 12'h3, 32'd2, "AGE_LIMIT at a byte offset");
      reg_expect(REG_ROT | 12'h1, 32'h0000_FFFF, "ROT_0 at a byte offset");

      // writes without effect
      reg_write(REG_COMMIT, 32'hFFFF_FFFE);
      reg_write(REG_STATUS, 32'hFFF8_FFFF);
      reg_write(REG_CNT_TILES, 32'hFFFF_FFFF);
      check_counters();

      // back to the identity
      id = identity_pose();
      for (int k = 0; k < 9; k++) begin
        reg_write(REG_ROT + 12'(4 * k), {16'd0, id.rot[k]});
      end
      for (int i = 0; i < 3; i++) begin
        reg_write(REG_TRANS + 12'(4 * i), 32'd0);
      end
      reg_write(REG_AGE_LIMIT, 32'd3);
      next_pose = id;
      check_next_set();
    endtask

    static task automatic poll_pose_wait(input int t);
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
      end while (status[3] !== 1'b1 && polls < 100);
      if (status[3] !== 1'b1 || status[1:0] !== 2'd2 || status[2] !== 1'b0) begin
        fail($sformatf("tile %0d waiting for its commit: STATUS %h", t, status));
      end else begin
        note("POSE_WAIT seen with PHASE 2");
      end
      repeat (30) begin
        @(negedge pclk);
      end
      if (prior_first_cyc[t] >= 0) begin
        fail($sformatf("tile %0d took s_prior beats while it waited for a commit", t));
      end else begin
        note("no s_prior beat during a pose wait");
      end
    endtask

    static task automatic test_pose_per_tile();
      voxel_t cur[$];
      voxel_t prior[$];
      pose_t poses [6];
      logic [31:0] status;
      int t0;
      int t;
      reset_both();
      register_sweep();

      // one commit per tile
      sched_enabled = 0;
      reg_write(REG_CTRL, 32'd1);
      one_pose_mode = 1;
      poses[0] = make_pose(ONE, 0, 0, 0, ONE, 0, 0, 0, ONE, ONE, 0, 0, 3);
      poses[1] = make_pose(ONE, 0, 0, 0, ONE, 0, 0, 0, ONE, 0, -2 * ONE, ONE + 5000, 5);
      poses[2] = rot_z_pose(0, ONE, 0, 0, 2);
      poses[3] = rot_z_pose(14189, 8192, 1000, -1000, 7);
      poses[4] = make_pose(-ONE, 0, 0, 0, ONE, 0, 0, 0, ONE, 255 * ONE, 0, 0, 1);
      poses[5] = make_pose(ONE, 0, 0, 0, ONE, 0, 0, 0, ONE, 0, 0, 0, 0);
      t0 = tiles_sent;
      for (int k = 0; k < 6; k++) begin
        gen_box_tile(120, 120, 16, poses[k], 50, 15, 5, cur, prior);
        send_tile(cur, prior, 1, poses[k]);
      end
      for (int k = 0; k < 6; k++) begin
        t = t0 + k;
        if (k > 0) begin
          while (prior_first_cyc[t - 1] < 0) begin
            @(negedge pclk);
          end
        end
        if (k == 2) begin
          cur_allow_last = t;
          poll_pose_wait(t);
          write_next_set(poses[k]);
          commit_started[t] = 1;
          reg_write(REG_COMMIT, 32'd1);
        end else begin
          write_next_set(poses[k]);
          commit_started[t] = 1;
          reg_write(REG_COMMIT, 32'd1);

          // the tile cannot reach its prior phase yet, so the commit stays pending
          reg_write(REG_ROT, 32'h0000_1234, 1);
          reg_write(REG_TRANS + 12'h8, 32'h0000_0042, 1);
          reg_write(REG_AGE_LIMIT, 32'd6, 1);
          reg_write(REG_COMMIT, 32'd1, 1);
          reg_read(REG_STATUS, status);
          if (status[2] !== 1'b1 || status[3] !== 1'b0) begin
            fail($sformatf("STATUS with a commit pending: %h", status));
          end else begin
            note("COMMIT_PENDING seen");
          end
          check_next_set();
          cur_allow_last = t;
        end
      end
      wait_idle();
      for (int k = 0; k < 6; k++) begin
        print_tile(t0 + k);
      end

      // ONE_POSE cleared while a prior phase waits
      gen_box_tile(80, 80, 16, poses[5], 50, 15, 3, cur, prior);
      send_tile(cur, prior, 0, poses[5]);
      t = tiles_sent - 1;
      cur_allow_last = t;
      poll_pose_wait(t);
      one_pose_mode = 0;
      reg_write(REG_CTRL, 32'd0);
      wait_idle();

      // ONE_POSE 0: a commit is used by the next prior phase, and the active set stays
      sched_enabled = 1;
      gen_box_tile(80, 80, 16, poses[1], 50, 15, 5, cur, prior);
      send_tile(cur, prior, 1, poses[1]);
      gen_box_tile(80, 80, 16, poses[1], 50, 15, 5, cur, prior);
      send_tile(cur, prior, 0, poses[1]);
      check_counters();
    endtask

    // a core reset in the middle of an APB access
    static task automatic apb_reset_trial(input bit write, input int delay);
      apb_result_t r;
      longint fall_pcycle;
      wait_sched_idle();
      reg_write(REG_AGE_LIMIT, 32'd5);
      next_pose.age_limit = 3'd5;
      fall_pcycle = 0;
      fork
        begin
          if (write) begin
            apb_access(1, REG_COMMIT, 32'd1, r);
          end else begin
            apb_access(0, REG_AGE_LIMIT, 32'd0, r);
          end
        end
        begin
          while (!apb_in_access) begin
            @(negedge pclk);
          end
          repeat (delay / 2) begin
            @(negedge pclk);
          end
          #(3.3 * (delay % 2));
          rst_core_n = 1'b0;
          fall_pcycle = pcycle;
        end
      join
      if (!r.done) begin
        fail($sformatf("%s cut by a core reset: no response", write ? "write" : "read"));
      end else begin
        if (r.end_pcycle > fall_pcycle + 4) begin
          fail($sformatf("%s cut by a core reset ended %0d pclk cycles after the reset fell",
                         write ? "write" : "read", r.end_pcycle - fall_pcycle));
        end
        if (r.slverr === 1'b1) begin
          note("accesses ended with pslverr by a core reset");
        end else begin
          if (r.end_pcycle > fall_pcycle + 3) begin
            fail("access ended without pslverr after the core reset was seen in pclk");
          end
          if (!write && r.rdata !== 32'd5) begin
            fail($sformatf("read cut by a core reset ended without pslverr and returned %h, not 5", r.rdata));
          end
          note("accesses served before a core reset");
        end
      end
      while (pcycle < fall_pcycle + 6) begin
        @(negedge pclk);
      end
      core_reset_release();
      wait_init();
      reg_expect(REG_AGE_LIMIT, 32'd3, "AGE_LIMIT after a core reset during an access");
      reg_read(REG_STATUS, r.rdata);
      if (r.rdata !== 32'h0000_0001) begin
        fail($sformatf("STATUS after a core reset during an access: %h", r.rdata));
      end else begin
        note("STATUS at rest after a core reset");
      end
    endtask

    // an access within 3 pclk cycles after the core reset ends
    static task automatic first_cycle_trial(input bit write, input int offset);
      apb_result_t r;
      logic [31:0] data;
      core_reset_assert();
      repeat (6) begin
        @(negedge pclk);
      end
      rst_core_n = 1'b1;
      repeat (offset) begin
        @(negedge pclk);
      end
      apb_access(write, REG_AGE_LIMIT, 32'd6, r, 1);
      if (!r.done) begin
        fail("access after a core reset: no response");
      end else if (r.slverr === 1'b1) begin
        note("accesses right after a core reset refused");
      end else begin
        if (write) begin
          next_pose.age_limit = 3'd6;
        end else if (r.rdata !== 32'd3) begin
          fail($sformatf("read right after a core reset returned %h", r.rdata));
        end
        note("accesses right after a core reset served");
      end
      while (pcore_high_edges < 4) begin
        @(negedge pclk);
      end
      if (init_seen_ready) begin
        fail("init ended within 4 pclk cycles of the core reset");
      end
      reg_read(REG_AGE_LIMIT, data);
      if (data !== {29'd0, next_pose.age_limit}) begin
        fail($sformatf("AGE_LIMIT during init: %h, expected %0d", data, next_pose.age_limit));
      end else begin
        note("accesses during init served");
      end
      wait_init();
    endtask

    // each counter cleared alone while every counter is nonzero
    static task automatic clear_counters_one_by_one();
      bit [11:0] counter_addr [4];
      counter_addr = '{REG_CNT_TILES, REG_CNT_OVERFLOW, REG_CNT_RANGE, REG_CNT_EXPIRED};
      for (int i = 0; i < 4; i++) begin
        reg_write(counter_addr[i], apb32());
        case (i)
          0: begin
            exp_tiles = 0;
            drained_base = out_last_count;
          end
          1: exp_overflow = 0;
          2: exp_range = 0;
          default: exp_expired = 0;
        endcase
        reg_expect(REG_CNT_TILES, 32'(exp_tiles), "CNT_TILES after a counter clear");
        reg_expect(REG_CNT_OVERFLOW, 32'(exp_overflow), "CNT_OVERFLOW after a counter clear");
        reg_expect(REG_CNT_RANGE, 32'(exp_range), "CNT_RANGE after a counter clear");
        reg_expect(REG_CNT_EXPIRED, 32'(exp_expired), "CNT_EXPIRED after a counter clear");
      end
      note("counters cleared alone while nonzero", 4);

      // sticky bits cleared one at a time, writes of 0 leave them
      if (!exp_overflow_seen || !exp_range_seen) begin
        fail("sticky bits not both set before the clear check");
      end
      reg_write(REG_STATUS, 32'h0000_0000);
      reg_expect(REG_STATUS, expected_status(), "STATUS after a write of 0");
      reg_write(REG_STATUS, 32'h0002_0000);
      exp_overflow_seen = 0;
      reg_expect(REG_STATUS, expected_status(), "STATUS after clearing OVERFLOW_SEEN");
      reg_write(REG_STATUS, 32'h0004_0000);
      exp_range_seen = 0;
      reg_expect(REG_STATUS, expected_status(), "STATUS after clearing RANGE_SEEN");
    endtask

    // a core reset shorter than the minimum while an access waits: the core leaves reset with
    // the request raised, must answer it with an error and no effect, and serve the next one
    static task automatic short_reset_trial(input bit write, input int delay, input int low_cycles);
      apb_result_t r;
      logic [31:0] data;
      wait_sched_idle();
      reg_write(REG_AGE_LIMIT, 32'd5);
      next_pose.age_limit = 3'd5;
      fork
        begin
          if (write) begin
            apb_access(1, REG_AGE_LIMIT, 32'd6, r);
          end else begin
            apb_access(0, REG_AGE_LIMIT, 32'd0, r);
          end
        end
        begin
          while (!apb_in_access) begin
            @(negedge pclk);
          end
          repeat (delay) begin
            @(negedge clk_core);
          end
          rst_core_n = 1'b0;
          repeat (low_cycles) begin
            @(negedge clk_core);
          end
          rst_core_n = 1'b1;
        end
      join
      if (!r.done) begin
        fail("access cut by a short core reset: no response");
      end else if (r.slverr !== 1'b1 && (write || r.rdata !== 32'd5)) begin
        fail($sformatf("%s cut by a short core reset ended without pslverr, data %h", write ? "write" : "read", r.rdata));
      end else begin
        note("accesses cut by a short core reset refused or served before it");
      end
      wait_init();
      reg_read(REG_AGE_LIMIT, data);
      if (data !== 32'd3) begin
        fail($sformatf("AGE_LIMIT after a short core reset during an access: %h", data));
      end else begin
        note("no effect of an access cut by a short core reset");
      end
    endtask

    static task automatic test_core_reset();
      voxel_t cur[$];
      voxel_t prior[$];
      voxel_t keep_cur[$];
      voxel_t keep_prior[$];
      pose_t p1;
      pose_t p2;
      apb_result_t r;
      logic [31:0] status;
      int t;
      reset_both();

      // every counter nonzero
      p1 = make_pose(ONE, 0, 0, 0, ONE, 0, 0, 0, ONE, 3 * ONE + 4096, -ONE, 0, 2);
      gen_box_tile(100, 100, 12, p1, 40, 20, 7, cur, prior);
      for (int i = 0; i < 10; i++) begin
        cur.push_back(vh(500, i, 0));
      end
      prior.push_back(make_voxel(254, 10, 10, 1));
      prior.push_back(make_voxel(100, 0, 10, 1));
      send_tile(cur, prior, 1, p1);
      check_counters();
      if (exp_range == 0 || exp_overflow == 0 || exp_expired == 0) begin
        fail("the first tile left a counter at 0");
      end
      clear_counters_one_by_one();
      send_tile(cur, prior, 0, p1);
      check_counters();

      // core reset in a prior phase with the in-flight buffer full
      gen_standard_tile(keep_cur, keep_prior);
      send_tile(keep_cur, keep_prior, 0, p1);
      t = tiles_sent - 1;
      wait_sched_idle();
      p2 = rot_z_pose(0, ONE, 0, 0, 6);
      write_next_set(p2);
      while (prior_first_cyc[t] < 0) begin
        @(negedge pclk);
      end
      reg_write(REG_COMMIT, 32'd1);
      reg_write(REG_CTRL, 32'd1);
      reg_read(REG_STATUS, status);
      if (status[2] !== 1'b1 || status[0] !== 1'b0) begin
        fail($sformatf("STATUS before the core reset: %h", status));
      end
      while (!(prior_accepted[t] >= 40 && prior_blocked) && prior_last_cyc[t] < 0) begin
        @(negedge clk_core);
      end
      if (prior_last_cyc[t] >= 0) begin
        $display("note: s_prior was never held back in tile %0d, reset after its last beat", t);
      end else begin
        $display("core reset with s_prior held back after %0d prior beats of tile %0d", prior_accepted[t], t);
        note("core resets with the in-flight buffer full");
      end
      rst_core_n = 1'b0;

      // accesses while the core is in reset
      repeat (4) begin
        @(negedge pclk);
      end
      apb_access(1, REG_AGE_LIMIT, 32'd7, r);
      if (!r.done || r.slverr !== 1'b1 || r.waits != 0) begin
        fail($sformatf("write in core reset: done %b pslverr %b wait states %0d", r.done, r.slverr, r.waits));
      end else begin
        note("accesses in core reset ended at once with pslverr");
      end
      apb_access(0, REG_CNT_TILES, 32'd0, r);
      if (!r.done || r.slverr !== 1'b1 || r.waits != 0) begin
        fail($sformatf("read in core reset: done %b pslverr %b wait states %0d", r.done, r.slverr, r.waits));
      end else begin
        note("accesses in core reset ended at once with pslverr");
      end
      core_reset_release();
      wait_init();
      $display("FIGURE init_cycles %0d", init_cycles);
      check_defaults();

      // the lost tile again from its first beat, then another
      send_tile(keep_cur, keep_prior, 0, identity_pose());
      gen_box_tile(150, 150, 14, identity_pose(), 50, 20, 5, cur, prior);
      send_tile(cur, prior, 0, identity_pose());
      check_counters();

      // core reset during APB accesses
      for (int d = 0; d < 10; d++) begin
        apb_reset_trial(1, d);
      end
      for (int d = 0; d < 10; d++) begin
        apb_reset_trial(0, d);
      end
      for (int offset = 0; offset < 4; offset++) begin
        first_cycle_trial(1, offset);
        first_cycle_trial(0, offset);
      end

      // core reset in a current phase, and in a drain with part of the output sent
      gen_standard_tile(keep_cur, keep_prior);
      send_tile(keep_cur, keep_prior, 0, identity_pose());
      t = tiles_sent - 1;
      while (cur_first_cyc[t] < 0) begin
        @(negedge pclk);
      end
      repeat (rand_range(10, 40)) begin
        @(negedge pclk);
      end
      core_reset_pulse();
      note("core resets in a current phase");
      send_tile(keep_cur, keep_prior, 0, identity_pose());
      t = tiles_sent - 1;
      default_out_mode = 70;
      while (out_first_cyc[t] < 0) begin
        @(negedge pclk);
      end
      repeat (rand_range(5, 30)) begin
        @(negedge pclk);
      end
      core_reset_pulse();
      note("core resets in a drain");
      default_out_mode = 100;
      send_tile(keep_cur, keep_prior, 0, identity_pose());
      check_counters();

      // init clears every row, so a tile other than the lost one also comes out right
      for (int n = 0; n < 2; n++) begin
        gen_standard_tile(keep_cur, keep_prior);
        send_tile(keep_cur, keep_prior, 0, identity_pose());
        t = tiles_sent - 1;
        while ((n == 0 ? prior_first_cyc[t] : out_first_cyc[t]) < 0) begin
          @(negedge pclk);
        end
        repeat (20) begin
          @(negedge pclk);
        end
        core_reset_pulse();
        gen_standard_tile(cur, prior);
        send_tile(cur, prior, 0, identity_pose());
        check_counters();
      end
      note("tiles other than the lost one after a core reset", 2);

      // the safeguard for a reset shorter than the minimum
      for (int d = 0; d < 12; d += 3) begin
        short_reset_trial(1, d, 4);
        short_reset_trial(0, d, 4);
      end

      // still working
      gen_box_tile(100, 100, 14, identity_pose(), 50, 20, 5, cur, prior);
      send_tile(cur, prior, 1, next_pose);
      check_counters();
    endtask

    static task automatic pclk_reset_begin();
      presetn = 1'b0;
      apb_abort = 1;
    endtask

    // presetn rises and an access starts in the same pclk cycle
    static task automatic pclk_reset_end(input bit write, input bit [11:0] addr, input bit [31:0] data, output apb_result_t r);
      @(negedge pclk);
      presetn = 1'b1;
      apb_access(write, addr, data, r, 1);
      if (!r.done || r.slverr !== 1'b0 || r.waits < 1) begin
        fail($sformatf("access in the first pclk cycle after presetn: done %b pslverr %b wait states %0d",
                       r.done, r.slverr, r.waits));
      end else begin
        note("accesses in the first cycle after presetn held and served");
      end
    endtask

    static task automatic test_pclk_reset();
      voxel_t cur[$];
      voxel_t prior[$];
      pose_t p;
      apb_result_t r;
      apb_result_t cut;
      int t;
      reset_both();
      p = make_pose(ONE, 0, 0, 0, ONE, 0, 0, 0, ONE, ONE, 0, 0, 4);
      gen_box_tile(200, 200, 16, p, 50, 20, 4, cur, prior);
      send_tile(cur, prior, 1, p);
      t = tiles_sent - 1;
      gen_box_tile(200, 200, 16, p, 50, 20, 4, cur, prior);
      send_tile(cur, prior, 0, p);
      wait_sched_idle();
      while (cur_first_cyc[t] < 0) begin
        @(negedge pclk);
      end

      // a read cut by presetn in the current phase
      fork
        apb_access(0, REG_STATUS, 32'd0, cut);
        begin
          while (!apb_in_access) begin
            @(negedge pclk);
          end
          @(negedge pclk);
          pclk_reset_begin();
        end
      join
      repeat (5) begin
        @(negedge pclk);
      end
      pclk_reset_end(1, REG_ROT + 12'h4, 32'h0000_0123, r);
      next_pose.rot[1] = 16'h0123;
      reg_expect(REG_ROT + 12'h4, 32'h0000_0123, "ROT_1 written after presetn");

      // a write cut by presetn in the prior phase
      while (prior_first_cyc[t] < 0) begin
        @(negedge pclk);
      end
      fork
        apb_access(1, REG_ROT + 12'h8, 32'h0000_0456, cut);
        begin
          while (!apb_in_access) begin
            @(negedge pclk);
          end
          pclk_reset_begin();
        end
      join
      repeat (4) begin
        @(negedge pclk);
      end
      pclk_reset_end(0, REG_ROT + 12'h8, 32'd0, r);
      if (r.rdata !== 32'h0000_0456 && r.rdata !== {16'd0, next_pose.rot[2]}) begin
        fail($sformatf("ROT_2 after a write cut by presetn: %h", r.rdata));
      end else begin
        note("write cut by presetn had its effect or none");
      end
      next_pose.rot[2] = r.rdata[15:0];

      // presetn in the drain, and more during the next tile
      while (out_first_cyc[t] < 0) begin
        @(negedge pclk);
      end
      pclk_reset_begin();
      repeat (4) begin
        @(negedge pclk);
      end
      pclk_reset_end(0, REG_CTRL, 32'd0, r);
      if (r.rdata !== 32'd0) begin
        fail($sformatf("CTRL after presetn: %h", r.rdata));
      end
      for (int i = 0; i < 3; i++) begin
        repeat (rand_range(20, 150)) begin
          @(negedge pclk);
        end
        pclk_reset_begin();
        repeat (rand_range(4, 8)) begin
          @(negedge pclk);
        end
        pclk_reset_end(0, REG_AGE_LIMIT, 32'd0, r);
        if (r.rdata !== 32'd4) begin
          fail($sformatf("AGE_LIMIT after presetn: %h", r.rdata));
        end
      end
      check_counters();
      check_next_set();

      // both resets at once, an access in the first pclk cycle after they end
      for (int offset = 0; offset < 2; offset++) begin
        rst_core_n = 1'b0;
        presetn = 1'b0;
        repeat (6) begin
          @(negedge pclk);
        end
        rst_core_n = 1'b1;
        presetn = 1'b1;
        apb_access(offset == 0, REG_AGE_LIMIT, 32'd6, r, 1);
        if (!r.done) begin
          fail("access after both resets: no response");
        end else if (r.slverr === 1'b1) begin
          note("accesses right after both resets refused");
        end else begin
          if (offset == 0) begin
            next_pose.age_limit = 3'd6;
          end else if (r.rdata !== 32'd3) begin
            fail($sformatf("read right after both resets returned %h", r.rdata));
          end
          note("accesses right after both resets served");
        end
        wait_init();
        reg_expect(REG_AGE_LIMIT, {29'd0, next_pose.age_limit}, "AGE_LIMIT after both resets");
        gen_box_tile(60, 60, 14, identity_pose(), 50, 20, 3, cur, prior);
        send_tile(cur, prior, 0, identity_pose());
        check_counters();
      end
    endtask

  endclass

  initial begin : main
    clk_core = 1'b0;
    pclk = 1'b0;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    s_cur_tvalid = 1'b0;
    s_cur_tdata = '0;
    s_cur_tlast = 1'b0;
    s_cur_tuser = 1'b0;
    s_prior_tvalid = 1'b0;
    s_prior_tdata = '0;
    s_prior_tlast = 1'b0;
    s_prior_tuser = 1'b0;
    m_out_tready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    errors = 0;
    run_over = 0;
    cycle = 0;
    pcycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    preset_low_edges = 0;
    preset_high_edges = 0;
    pcore_low_edges = 0;
    pcore_high_edges = 0;
    judge = 0;
    pjudge = 0;
    cur_gap_pct = 0;
    prior_gap_pct = 0;
    default_out_mode = 100;
    burst_left = 0;
    burst_state = 0;
    hold_cur_last = 1;
    user_beat_pct = 0;
    prior_fixed_gap = 0;
    poll_run = 0;
    poll_busy = 0;
    tiles_sent = 0;
    last_progress = 0;
    last_stream_progress = 0;
    prior_phase_tile = 0;
    init_cycles = 0;
    apb_busy = 0;
    apb_next_ticket = 0;
    apb_serving = 0;
    apb_abort = 0;
    apb_in_access = 0;
    sched_enabled = 1;
    sched_busy = 0;
    for (int t = 0; t < MAX_TILES; t++) begin
      cur_first_cyc[t] = -1;
      cur_last_cyc[t] = -1;
      prior_first_cyc[t] = -1;
      prior_last_cyc[t] = -1;
      out_first_cyc[t] = -1;
      out_last_cyc[t] = -1;
      prior_accepted[t] = 0;
      commit_started[t] = 0;
      out_mode[t] = 100;
    end
    abandoned = 0;
    bench::abandon_core();

    core_period = 1.25;
    void'($value$plusargs("period_ns=%f", core_period));
    core_quarter = core_period / 4.0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    bench::rng_seed(64'(seed));
    $display("vta_tb: test %s, seed %0d, clk_core %0.3f ns, pclk %0.1f ns", test_name, seed, core_period, PCLK_PERIOD);

    fork
      bench::core_clock();
      bench::pclk_clock();
      bench::core_engine();
      bench::pclk_monitor();
      bench::scheduler();
      bench::watchdog();
    join_none

    bench::self_check_model();
    case (test_name)
      "workload": bench::test_workload();
      "random": bench::test_random();
      "collisions": bench::test_collisions();
      "overflow": bench::test_overflow();
      "ages": bench::test_ages();
      "range": bench::test_range();
      "empty": bench::test_empty();
      "backpressure": bench::test_backpressure();
      "pose_per_tile": bench::test_pose_per_tile();
      "core_reset": bench::test_core_reset();
      "pclk_reset": bench::test_pclk_reset();
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::end_run();
  end

endmodule
