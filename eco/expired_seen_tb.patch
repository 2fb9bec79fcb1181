--- a/tb/vta_tb.sv
+++ b/tb/vta_tb.sv
@@ -160,6 +160,11 @@
   bit           poll_busy;
   bit           prior_head_armed;
   int           prior_idle_left;
+  int           expired_zero_reads;
+  int           expired_one_reads;
+  bit           poll_seen_judged;
+  bit           poll_seen_start;
+  int           poll_seen_first_tile;
 
   // tile records
   longint      cur_first_cyc [MAX_TILES];
@@ -191,6 +196,7 @@
   int    exp_expired;
   bit    exp_overflow_seen;
   bit    exp_range_seen;
+  bit    exp_expired_seen;
   bit    exp_commit_pending;
 
   // apb master
@@ -327,6 +333,7 @@
       exp_expired = 0;
       exp_overflow_seen = 0;
       exp_range_seen = 0;
+      exp_expired_seen = 0;
       exp_commit_pending = 0;
       model_pose = identity_pose();
       next_pose = identity_pose();
@@ -771,6 +778,7 @@
       s[15:8] = 8'(exp_tiles);
       s[17] = exp_overflow_seen;
       s[18] = exp_range_seen;
+      s[19] = exp_expired_seen;
       return s;
     endfunction
 
@@ -837,10 +845,14 @@
       int last_count [4];
       int round;
       bit [11:0] counter_addr [4];
+      bit seen_read;
+      bit seen_must;
+      bit seen_may;
       counter_addr = '{REG_CNT_TILES, REG_CNT_OVERFLOW, REG_CNT_RANGE, REG_CNT_EXPIRED};
       for (int i = 0; i < 4; i++) begin
         last_count[i] = 0;
       end
+      seen_read = 0;
       poll_busy = 1;
       round = 0;
       while (poll_run) begin
@@ -848,8 +860,40 @@
         snap_start = '{cur_last_count, prior_last_count, out_last_count, out_beat_index};
         ready_before = cur_ready_seen;
         taken_before = cur_taken_seen;
+
+        // an expiring tile has surely ended its drain once the next tile's first s_cur beat is taken
+        seen_must = poll_seen_start || seen_read;
+        for (int t = poll_seen_first_tile; t + 1 < tiles_sent; t++) begin
+          if (tile_count[t].expired > 0 && cur_first_cyc[t + 1] >= 0) begin
+            seen_must = 1;
+          end
+        end
         reg_read(REG_STATUS, status);
         snap_end = '{cur_last_count, prior_last_count, out_last_count, out_beat_index};
+
+        // and cannot have begun it before its s_prior tlast is taken
+        seen_may = seen_must;
+        for (int t = poll_seen_first_tile; t < tiles_sent; t++) begin
+          if (tile_count[t].expired > 0 && prior_last_cyc[t] >= 0) begin
+            seen_may = 1;
+          end
+        end
+        if (poll_seen_judged) begin
+          if (seen_must && status[19] !== 1'b1) begin
+            fail($sformatf("STATUS.EXPIRED_SEEN %b during traffic, after an expired slot was dropped", status[19]));
+          end else if (!seen_may && status[19] !== 1'b0) begin
+            fail($sformatf("STATUS.EXPIRED_SEEN %b during traffic, before any expired slot could be dropped", status[19]));
+          end else if (seen_must) begin
+            note("STATUS.EXPIRED_SEEN 1 during traffic after an expired drop");
+            expired_one_reads++;
+          end else if (!seen_may) begin
+            note("STATUS.EXPIRED_SEEN 0 during traffic before an expired drop");
+            expired_zero_reads++;
+          end
+        end
+        if (status[19] === 1'b1) begin
+          seen_read = 1;
+        end
         if (snap_start[0:2] == snap_end[0:2] && rst_core_n === 1'b1 && init_seen_ready) begin
           int phase;
           bit count_known;
@@ -897,6 +941,11 @@
 
     static task automatic poller_start();
       poll_run = 1;
+
+      // EXPIRED_SEEN is judged only from a start at rest, where the model holds its value
+      poll_seen_judged = cur_q.size() + prior_q.size() + exp_q.size() == 0;
+      poll_seen_start = exp_expired_seen;
+      poll_seen_first_tile = tiles_sent;
       fork
         status_poller();
       join_none
@@ -967,6 +1016,9 @@
       if (count.range > 0) begin
         exp_range_seen = 1;
       end
+      if (count.expired > 0) begin
+        exp_expired_seen = 1;
+      end
       out_mode[t] = default_out_mode;
       foreach (out_beats[i]) begin
         queued_beat_t q;
@@ -1794,6 +1846,7 @@
         check_counters();
       end
       check_next_set();
+      expired_clear_checks();
     endtask
 
     static function automatic void range_tile(input pose_t p, output voxel_t cur[$], output voxel_t prior[$]);
@@ -2015,6 +2068,13 @@
       send_tile(cur, none, 0, model_pose);
       send_tile(none, cur, 0, model_pose);
       check_counters();
+
+      // EXPIRED_SEEN from tiles whose slots all expire
+      all_expired_tile();
+      expired_meet_sweep();
+      expired_read_sweep();
+      expired_lone_clear_sweep();
+      expired_tile_count_checks();
     endtask
 
     static task automatic test_backpressure();
@@ -2034,6 +2094,7 @@
       wait_idle();
       poller_stop();
       check_counters();
+      expired_mid_traffic();
     endtask
 
     static task automatic register_sweep();
@@ -2093,6 +2154,8 @@
       // writes without effect
       reg_write(REG_COMMIT, 32'hFFFF_FFFE);
       reg_write(REG_STATUS, 32'hFFF8_FFFF);
+      // bit 19 of that word clears EXPIRED_SEEN
+      exp_expired_seen = 0;
       reg_write(REG_CNT_TILES, 32'hFFFF_FFFF);
       check_counters();
 
@@ -2212,6 +2275,9 @@
       gen_box_tile(80, 80, 16, poses[1], 50, 15, 5, cur, prior);
       send_tile(cur, prior, 0, poses[1]);
       check_counters();
+
+      // EXPIRED_SEEN tied to one tile by the software sequence
+      expired_one_pose_sequence();
     endtask
 
     // a core reset in the middle of an APB access
@@ -2543,6 +2609,8 @@
         short_reset_trial(0, d, 4);
       end
 
+      expired_core_reset();
+
       // still working
       gen_box_tile(100, 100, 14, identity_pose(), 50, 20, 5, cur, prior);
       send_tile(cur, prior, 1, next_pose);
@@ -2684,6 +2752,956 @@
         send_tile(cur, prior, 0, identity_pose());
         check_counters();
       end
+      expired_pclk_reset();
+    endtask
+
+    // EXPIRED_SEEN
+    static task automatic reg_check(input bit [11:0] addr, input bit [31:0] expected, input string what);
+      logic [31:0] data;
+      reg_read(addr, data);
+      if (data !== expected) begin
+        fail($sformatf("%s (0x%03h): read %h, expected %h", what, addr, data, expected));
+      end else begin
+        note(what);
+      end
+    endtask
+
+    static task automatic expect_expired_seen(input bit expected, input string what);
+      logic [31:0] status;
+      reg_read(REG_STATUS, status);
+      if (status[19] !== expected || status[31:20] !== 12'd0) begin
+        fail($sformatf("%s: STATUS %h, EXPIRED_SEEN expected %0d", what, status, expected));
+      end else begin
+        note(what);
+      end
+    endtask
+
+    // a prior voxel with age 7 on a cell of its own, which always ends expired; the pose must
+    // leave every key in place
+    static function automatic void add_lone_expired(input voxel_t cur[$], inout voxel_t prior[$]);
+      voxel_t v;
+      bit taken;
+      do begin
+        v = rand_voxel(0, 255, 0, 255, 0, 255, 7, 7);
+        taken = 0;
+        foreach (cur[i]) begin
+          if (voxel_key(cur[i]) == voxel_key(v)) begin
+            taken = 1;
+          end
+        end
+        foreach (prior[i]) begin
+          if (voxel_key(prior[i]) == voxel_key(v)) begin
+            taken = 1;
+          end
+        end
+      end while (taken);
+      prior.push_back(v);
+    endfunction
+
+    // a box tile that ends with exactly one expired slot, the lone voxel
+    static task automatic send_expiring_tile();
+      voxel_t cur[$];
+      voxel_t prior[$];
+      gen_box_tile(60, 60, 10, model_pose, 50, 10, 2, cur, prior);
+      add_lone_expired(cur, prior);
+      send_tile(cur, prior, 0, model_pose);
+      if (tile_count[tiles_sent - 1].expired != 1) begin
+        fail($sformatf("tile %0d drops %0d expired slots in the model, not 1", tiles_sent - 1,
+                       tile_count[tiles_sent - 1].expired));
+      end
+    endtask
+
+    // every slot expired under the reset age limit, in rows 0 and 255 among others, one of them
+    // reached twice over the limit
+    static function automatic void all_expired_voxels(output voxel_t prior[$]);
+      prior = {};
+      for (int i = 0; i < 4; i++) begin
+        prior.push_back(slot_voxel(i, 3 + i));
+      end
+      for (int i = 0; i < 24; i++) begin
+        prior.push_back(slot_voxel(37 * i + 40, 3 + i % 5));
+      end
+      prior.push_back(slot_voxel(500, 4));
+      prior.push_back(slot_voxel(500, 6));
+      for (int i = 1020; i < 1024; i++) begin
+        prior.push_back(slot_voxel(i, 7));
+      end
+    endfunction
+
+    static task automatic all_expired_tile();
+      voxel_t none[$];
+      voxel_t prior[$];
+      int t;
+      wait_idle();
+      reg_write(REG_STATUS, 32'h0008_0000);
+      reg_write(REG_CNT_EXPIRED, 32'd0);
+      exp_expired_seen = 0;
+      exp_expired = 0;
+      expect_expired_seen(0, "EXPIRED_SEEN 0 before a tile with every slot expired");
+      all_expired_voxels(prior);
+      none = {};
+      t = tiles_sent;
+      send_tile(none, prior, 0, model_pose);
+      if (tile_count[t].beats != 1 || tile_count[t].expired != prior.size() - 1) begin
+        fail($sformatf("tile %0d is not all expired in the model: %0d beats, %0d expired", t, tile_count[t].beats,
+                       tile_count[t].expired));
+      end
+      wait_idle();
+      reg_check(REG_CNT_EXPIRED, 32'(tile_count[t].expired), "CNT_EXPIRED after a tile with every slot expired");
+      expect_expired_seen(1, "EXPIRED_SEEN after a tile with every slot expired");
+      check_counters();
+      print_tile(t);
+    endtask
+
+    // One all-expired tile whose s_cur beat is offered 8 - k clk_core cycles after a falling
+    // pclk edge, with an APB access p pclk cycles after that edge, so that the access moves by
+    // one clk_core cycle per step of 8 * p + k against the drain. The port timing comes back
+    // relative to that edge.
+    static task automatic expired_trial(input voxel_t prior[$], input int p, input int k, input bit write,
+                                        input bit [11:0] addr, input bit [31:0] data, output logic [31:0] rdata,
+                                        output longint timing [8]);
+      voxel_t none[$];
+      apb_result_t r;
+      longint start;
+      longint pstart;
+      int t;
+      wait_idle();
+      repeat (4) begin
+        @(negedge pclk);
+      end
+      none = {};
+      t = tiles_sent;
+      cur_allow_last = t;
+      start = cycle;
+      pstart = pcycle;
+      fork
+        begin
+          repeat (8 - k) begin
+            @(posedge clk_core);
+          end
+          send_tile(none, prior, 0, model_pose);
+        end
+        begin
+          repeat (p) begin
+            @(negedge pclk);
+          end
+          apb_access(write, addr, data, r, 1);
+        end
+      join
+      wait_drained();
+      rdata = r.rdata;
+      if (!r.done || r.slverr !== 1'b0) begin
+        fail($sformatf("access to 0x%03h in an expiring tile: done %b pslverr %b", addr, r.done, r.slverr));
+      end
+      timing = '{cur_first_cyc[t] - start, cur_last_cyc[t] - start, prior_first_cyc[t] - start,
+                 prior_last_cyc[t] - start, out_first_cyc[t] - start, out_last_cyc[t] - start,
+                 r.setup_pcycle - pstart, r.end_pcycle - pstart};
+    endtask
+
+    // CNT_EXPIRED cleared in the trial, its count read at rest, then EXPIRED_SEEN, which the
+    // clear leaves as it is: every drop of the tile sets it, counted or not, so it reads 1 after
+    // every trial, also where the clear met a drop and won over its count. With w1c_first the bit
+    // is cleared at rest before the tile, so that only the tile's own drops can set it.
+    static task automatic expired_clear_trial(input voxel_t prior[$], input int p, input int k, input bit w1c_first,
+                                              output int count, output bit seen, output longint timing [8]);
+      logic [31:0] data;
+      int t;
+      if (w1c_first) begin
+        reg_write(REG_STATUS, 32'h0008_0000);
+        exp_expired_seen = 0;
+        expect_expired_seen(0, "EXPIRED_SEEN 0 before a tile whose only expired drop meets a clear of CNT_EXPIRED");
+      end
+      t = tiles_sent;
+      expired_trial(prior, p, k, 1, REG_CNT_EXPIRED, apb32(), data, timing);
+      reg_read(REG_CNT_EXPIRED, data);
+      count = int'(data);
+      if ($isunknown(data) || data > 32'(tile_count[t].expired)) begin
+        fail($sformatf("CNT_EXPIRED %0d after a clear in a tile with %0d expired slots", data, tile_count[t].expired));
+        count = 0;
+      end
+      exp_expired = count;
+      reg_read(REG_STATUS, data);
+      seen = data[19] === 1'b1;
+      if (!seen || data[31:20] !== 12'd0) begin
+        fail($sformatf("STATUS %h after a clear of CNT_EXPIRED in tile %0d, which drops %0d expired slots (count read %0d): EXPIRED_SEEN expected 1",
+                       data, t, tile_count[t].expired, count));
+      end else begin
+        note("EXPIRED_SEEN 1 after a clear of CNT_EXPIRED in an expiring tile");
+      end
+      exp_expired_seen = 1;
+    endtask
+
+    // EXPIRED_SEEN cleared in the trial, read at rest
+    static task automatic expired_w1c_trial(input voxel_t prior[$], input int p, input int k, output bit seen,
+                                            output longint timing [8]);
+      logic [31:0] data;
+      expired_trial(prior, p, k, 1, REG_STATUS, 32'h0008_0000, data, timing);
+      reg_read(REG_STATUS, data);
+      if ($isunknown(data[19])) begin
+        fail("EXPIRED_SEEN unknown after a clear in an expiring tile");
+      end
+      seen = data[19] === 1'b1;
+      exp_expired_seen = seen;
+    endtask
+
+    // a read in the trial, from EXPIRED_SEEN and CNT_EXPIRED both 0
+    static task automatic expired_read_trial(input voxel_t prior[$], input int p, input int k, input bit [11:0] addr,
+                                             output logic [31:0] value, output longint timing [8]);
+      reg_write(REG_STATUS, 32'h0008_0000);
+      reg_write(REG_CNT_EXPIRED, 32'd0);
+      exp_expired_seen = 0;
+      exp_expired = 0;
+      expired_trial(prior, p, k, 0, addr, 32'd0, value, timing);
+    endtask
+
+    static function automatic bit same_timing(longint a [8], longint b [8]);
+      foreach (a[i]) begin
+        if (a[i] != b[i]) begin
+          return 0;
+        end
+      end
+      return 1;
+    endfunction
+
+    // A W1C of EXPIRED_SEEN swept over the last expired drop of a tile, one clk_core cycle per
+    // step. A clear of CNT_EXPIRED at the same step marks the cycle, because a counter clear wins
+    // over its event: the first step whose clear leaves the count at 0 puts the write in the cycle
+    // of the last drop, where the set must win. Each step runs the tile twice, once per register,
+    // and both runs must show the same timing at the ports.
+    static task automatic expired_meet_sweep();
+      voxel_t prior[$];
+      logic [31:0] data;
+      longint timing [8];
+      longint other [8];
+      int count [9];
+      bit seen [9];
+      bit cleared_seen [9];
+      bit unused;
+      int p;
+      int value;
+      int tries;
+      int meet;
+      all_expired_voxels(prior);
+
+      // a clear a pclk cycle at a time until it falls after the last drop
+      expired_trial(prior, 0, 0, 0, REG_CTRL, 32'd0, data, timing);
+      p = int'(timing[4] / 8) - int'(timing[7] - timing[6]);
+      tries = 0;
+      expired_clear_trial(prior, p, 0, 0, value, unused, timing);
+      while (value == 0 && tries < 20) begin
+        p--;
+        tries++;
+        expired_clear_trial(prior, p, 0, 0, value, unused, timing);
+      end
+      while (value > 0 && tries < 20) begin
+        p++;
+        tries++;
+        expired_clear_trial(prior, p, 0, 0, value, unused, timing);
+      end
+      if (value > 0) begin
+        fail("no clear of CNT_EXPIRED fell after the last expired drop");
+        return;
+      end
+      p--;
+
+      // one clk_core cycle per step, from a clear before the last drop to one after it
+      meet = -1;
+      for (int d = 0; d <= 8; d++) begin
+        expired_clear_trial(prior, p + d / 8, d % 8, 0, count[d], cleared_seen[d], timing);
+        expired_w1c_trial(prior, p + d / 8, d % 8, seen[d], other);
+        if (!same_timing(timing, other)) begin
+          fail($sformatf("meet sweep step %0d: the two runs differ at the ports", d));
+        end else begin
+          note("EXPIRED_SEEN meet sweep steps with equal port timing");
+        end
+        if (count[d] == 0 && (d == 0 || count[d - 1] > 0)) begin
+          meet = d;
+        end
+      end
+      check_counters();
+      if (count[0] == 0 || count[8] != 0 || meet < 0) begin
+        fail($sformatf("meet sweep did not cross the last expired drop: counts %p", count));
+        return;
+      end
+      for (int d = 0; d <= 8; d++) begin
+        if (d < meet && !seen[d]) begin
+          fail($sformatf("meet sweep step %0d: W1C before the last expired drop left EXPIRED_SEEN 0", d));
+        end else if (d == meet && !seen[d]) begin
+          fail($sformatf("meet sweep step %0d: W1C in the cycle of the last expired drop left EXPIRED_SEEN 0", d));
+        end else if (d > meet && seen[d]) begin
+          fail($sformatf("meet sweep step %0d: W1C after the last expired drop left EXPIRED_SEEN 1", d));
+        end else if (d < meet) begin
+          note("EXPIRED_SEEN set again after a W1C before an expired drop");
+        end else if (d == meet) begin
+          note("EXPIRED_SEEN 1 after a W1C in the cycle of an expired drop");
+        end else begin
+          note("EXPIRED_SEEN 0 after a W1C after the last expired drop");
+        end
+        if (d == meet && cleared_seen[d]) begin
+          note("EXPIRED_SEEN 1 after a clear of CNT_EXPIRED in the cycle of the last expired drop");
+        end
+      end
+      $display("EXPIRED_SEEN meet sweep: clear at pclk %0d, counts %p, EXPIRED_SEEN %p, meet at step %0d", p, count,
+               seen, meet);
+    endtask
+
+    // STATUS read swept over the first expired drop of a tile, with a read of CNT_EXPIRED at the
+    // same step to mark the cycle: a read in the cycle of the drop returns the count and the bit
+    // as they were before it
+    static task automatic expired_read_sweep();
+      voxel_t prior[$];
+      logic [31:0] data;
+      logic [31:0] status;
+      longint timing [8];
+      longint other [8];
+      int count [9];
+      int p;
+      int tries;
+      int edge_step;
+      all_expired_voxels(prior);
+      expired_trial(prior, 0, 0, 0, REG_CTRL, 32'd0, data, timing);
+      p = int'(timing[3] / 8) - int'(timing[7] - timing[6]);
+      tries = 0;
+      expired_read_trial(prior, p, 0, REG_CNT_EXPIRED, data, timing);
+      while (data > 0 && tries < 20) begin
+        p--;
+        tries++;
+        expired_read_trial(prior, p, 0, REG_CNT_EXPIRED, data, timing);
+      end
+      while (data == 0 && tries < 20) begin
+        p++;
+        tries++;
+        expired_read_trial(prior, p, 0, REG_CNT_EXPIRED, data, timing);
+      end
+      if (data == 0) begin
+        fail("no read of CNT_EXPIRED fell after the first expired drop");
+        return;
+      end
+      p--;
+      edge_step = -1;
+      for (int d = 0; d <= 8; d++) begin
+        expired_read_trial(prior, p + d / 8, d % 8, REG_CNT_EXPIRED, data, timing);
+        count[d] = int'(data);
+        expired_read_trial(prior, p + d / 8, d % 8, REG_STATUS, status, other);
+        if (!same_timing(timing, other)) begin
+          fail($sformatf("read sweep step %0d: the two runs differ at the ports", d));
+        end else begin
+          note("EXPIRED_SEEN read sweep steps with equal port timing");
+        end
+        if (status[19] !== (count[d] > 0)) begin
+          fail($sformatf("read sweep step %0d: EXPIRED_SEEN %b with CNT_EXPIRED %0d read at the same point", d,
+                         status[19], count[d]));
+        end else begin
+          note("EXPIRED_SEEN read in a tile equal to CNT_EXPIRED > 0 read at the same point");
+        end
+        if (d > 0 && count[d - 1] == 0 && count[d] > 0) begin
+          edge_step = d - 1;
+        end
+      end
+      check_counters();
+      if (edge_step < 0) begin
+        fail($sformatf("read sweep did not cross the first expired drop: counts %p", count));
+      end else begin
+        note("STATUS read in the cycle of an expired drop");
+      end
+      $display("EXPIRED_SEEN read sweep: read at pclk %0d, counts %p, first drop at step %0d", p, count, edge_step);
+    endtask
+
+    // write-1-to-clear of EXPIRED_SEEN, apart from CNT_EXPIRED and the other sticky bits
+    static task automatic expired_clear_checks();
+      wait_idle();
+      if (!exp_expired_seen || exp_expired == 0) begin
+        fail("EXPIRED_SEEN or CNT_EXPIRED not set before the clear checks");
+      end
+      expect_expired_seen(1, "EXPIRED_SEEN after tiles with expired slots");
+      reg_write(REG_STATUS, 32'h0007_0000);
+      exp_overflow_seen = 0;
+      exp_range_seen = 0;
+      reg_check(REG_STATUS, expected_status(), "EXPIRED_SEEN kept by a W1C of bits 16 to 18");
+      reg_write(REG_STATUS, 32'hFFF7_FFFF);
+      reg_check(REG_STATUS, expected_status(), "EXPIRED_SEEN kept by a write of 0 to bit 19");
+      reg_write(REG_STATUS, 32'h0008_0000);
+      exp_expired_seen = 0;
+      reg_check(REG_STATUS, expected_status(), "EXPIRED_SEEN cleared by a write of 1");
+      reg_check(REG_CNT_EXPIRED, 32'(exp_expired), "CNT_EXPIRED kept by a W1C of EXPIRED_SEEN");
+      reg_write(REG_STATUS, 32'h0008_0000);
+      reg_check(REG_STATUS, expected_status(), "EXPIRED_SEEN 0 after a write of 1 while clear");
+      reg_write(REG_STATUS, 32'hFFFF_FFFF);
+      reg_check(REG_STATUS, expected_status(), "EXPIRED_SEEN 0 after a write of 1 while clear");
+
+      // set again, then the counter cleared alone
+      send_expiring_tile();
+      check_counters();
+      reg_write(REG_CNT_EXPIRED, apb32());
+      exp_expired = 0;
+      reg_check(REG_STATUS, expected_status(), "EXPIRED_SEEN kept by a write to CNT_EXPIRED");
+      check_counters();
+    endtask
+
+    // EXPIRED_SEEN set by one tile in a stream of tiles, and held through the tiles after it
+    static task automatic expired_mid_traffic();
+      voxel_t cur[$];
+      voxel_t prior[$];
+      int modes [6];
+      int zero_reads;
+      int one_reads;
+      int t0;
+      wait_idle();
+      reg_write(REG_STATUS, 32'h0008_0000);
+      exp_expired_seen = 0;
+      expect_expired_seen(0, "EXPIRED_SEEN 0 before traffic");
+      zero_reads = expired_zero_reads;
+      one_reads = expired_one_reads;
+      modes = '{100, 50, 101, 102, 70, 100};
+      t0 = tiles_sent;
+      poller_start();
+      for (int t = 0; t < 6; t++) begin
+        default_out_mode = modes[t];
+        gen_box_tile(120, 120, 12, model_pose, 40, 20, 2, cur, prior);
+        if (t == 2) begin
+          add_lone_expired(cur, prior);
+        end
+        send_tile(cur, prior, 0, model_pose);
+        if (tile_count[t0 + t].expired != int'(t == 2)) begin
+          fail($sformatf("tile %0d drops %0d expired slots in the model", t0 + t, tile_count[t0 + t].expired));
+        end
+      end
+      wait_idle();
+      poller_stop();
+      default_out_mode = 100;
+      if (expired_zero_reads == zero_reads || expired_one_reads == one_reads) begin
+        fail($sformatf("EXPIRED_SEEN not read both before and after the expiring tile: %0d and %0d reads",
+                       expired_zero_reads - zero_reads, expired_one_reads - one_reads));
+      end else begin
+        note("EXPIRED_SEEN set in mid-traffic");
+      end
+      expect_expired_seen(1, "EXPIRED_SEEN held after later tiles without expiry");
+      check_counters();
+    endtask
+
+    // EXPIRED_SEEN and the core reset alone, with accesses in the first pclk cycles after it ends
+    static task automatic expired_core_reset();
+      voxel_t cur[$];
+      voxel_t prior[$];
+      apb_result_t r;
+      logic [31:0] data;
+      int t;
+      for (int offset = 0; offset < 4; offset++) begin
+        send_expiring_tile();
+        wait_idle();
+        expect_expired_seen(1, "EXPIRED_SEEN set before a core reset");
+        core_reset_assert();
+        repeat (6) begin
+          @(negedge pclk);
+        end
+        rst_core_n = 1'b1;
+        repeat (offset) begin
+          @(negedge pclk);
+        end
+        apb_access(0, REG_STATUS, 32'd0, r, 1);
+        if (!r.done) begin
+          fail("STATUS read right after a core reset: no response");
+        end else if (r.slverr === 1'b1) begin
+          note("STATUS reads right after a core reset refused");
+        end else if (r.rdata !== 32'd0) begin
+          fail($sformatf("STATUS read right after a core reset returned %h", r.rdata));
+        end else begin
+          note("STATUS reads right after a core reset with EXPIRED_SEEN 0");
+        end
+        while (pcore_high_edges < 4) begin
+          @(negedge pclk);
+        end
+        reg_read(REG_STATUS, data);
+        if (init_seen_ready || data !== 32'd0) begin
+          fail($sformatf("STATUS during init after a core reset: %h", data));
+        end else begin
+          note("STATUS reads during init with EXPIRED_SEEN 0");
+        end
+        wait_init();
+        expect_expired_seen(0, "EXPIRED_SEEN cleared by the core reset alone");
+      end
+      if (!check_count.exists("STATUS reads right after a core reset with EXPIRED_SEEN 0")) begin
+        fail("no STATUS read right after a core reset was served");
+      end
+
+      // a core reset in a drain that drops an expired slot in every row; slot 0 of row 0 is
+      // dropped before slot 1 is sent
+      reg_write(REG_STATUS, 32'h0008_0000);
+      exp_expired_seen = 0;
+      cur = {};
+      prior = {};
+      for (int i = 0; i < 256; i++) begin
+        cur.push_back(slot_voxel(4 * i + 1, 0));
+        prior.push_back(slot_voxel(4 * i, 7));
+      end
+      default_out_mode = 30;
+      send_tile(cur, prior, 0, model_pose);
+      t = tiles_sent - 1;
+      while (out_first_cyc[t] < 0) begin
+        @(negedge pclk);
+      end
+      expect_expired_seen(1, "EXPIRED_SEEN set in a drain before a core reset");
+      core_reset_pulse();
+      default_out_mode = 100;
+      if (out_last_cyc[t] >= 0) begin
+        fail($sformatf("tile %0d ended its drain before the core reset", t));
+      end else begin
+        note("core resets in a drain that drops expired slots");
+      end
+      expect_expired_seen(0, "EXPIRED_SEEN cleared by a core reset in a drain");
+      check_counters();
+    endtask
+
+    // EXPIRED_SEEN across the pclk reset alone, read in the first pclk cycle after presetn rises,
+    // and across both resets at once
+    static task automatic expired_pclk_reset();
+      apb_result_t r;
+      for (int set = 1; set >= 0; set--) begin
+        if (set) begin
+          send_expiring_tile();
+          wait_idle();
+        end else begin
+          reg_write(REG_STATUS, 32'h0008_0000);
+          exp_expired_seen = 0;
+        end
+        expect_expired_seen(set, "EXPIRED_SEEN before a pclk reset");
+        pclk_reset_begin();
+        repeat (5) begin
+          @(negedge pclk);
+        end
+        pclk_reset_end(0, REG_STATUS, 32'd0, r);
+        if (r.rdata[19] !== set || r.rdata[31:20] !== 12'd0) begin
+          fail($sformatf("STATUS in the first pclk cycle after presetn: %h, EXPIRED_SEEN expected %0d", r.rdata, set));
+        end else begin
+          note("EXPIRED_SEEN kept by the pclk reset alone, first read after it");
+        end
+        expect_expired_seen(set, "EXPIRED_SEEN kept by the pclk reset alone");
+      end
+
+      send_expiring_tile();
+      wait_idle();
+      expect_expired_seen(1, "EXPIRED_SEEN before both resets");
+      rst_core_n = 1'b0;
+      presetn = 1'b0;
+      repeat (6) begin
+        @(negedge pclk);
+      end
+      rst_core_n = 1'b1;
+      presetn = 1'b1;
+      apb_access(0, REG_STATUS, 32'd0, r, 1);
+      if (!r.done) begin
+        fail("STATUS read right after both resets: no response");
+      end else if (r.slverr === 1'b1) begin
+        note("STATUS reads right after both resets refused");
+      end else if (r.rdata !== 32'd0) begin
+        fail($sformatf("STATUS read right after both resets returned %h", r.rdata));
+      end else begin
+        note("STATUS reads right after both resets with EXPIRED_SEEN 0");
+      end
+      wait_init();
+      expect_expired_seen(0, "EXPIRED_SEEN cleared by both resets");
+      check_counters();
+    endtask
+
+    // the drain of the last tile sent has ended once STATUS shows that tile in TILE_COUNT, which
+    // can be well after its m_out beat with tlast
+    static task automatic wait_drained();
+      logic [31:0] status;
+      int polls;
+      wait_idle();
+      polls = 0;
+      do begin
+        reg_read(REG_STATUS, status);
+        polls++;
+      end while ((status[1:0] !== 2'd1 || status[15:8] !== 8'(exp_tiles)) && polls < 20);
+      if (status[1:0] !== 2'd1 || status[15:8] !== 8'(exp_tiles)) begin
+        fail($sformatf("STATUS %h: the drain of tile %0d did not end", status, tiles_sent - 1));
+      end
+    endtask
+
+    // A clear of CNT_EXPIRED in the cycle of an expired drop, with that drop the only one of its
+    // tile and EXPIRED_SEEN cleared at rest before each run, so that the bit can come from that
+    // drop alone. The clear is swept over the drop one clk_core cycle per step: the first step
+    // whose clear leaves the count at 0 puts the write in the cycle of the drop, where the clear
+    // wins over the count and the drop still sets EXPIRED_SEEN.
+    static task automatic expired_lone_clear_sweep();
+      voxel_t prior[$];
+      logic [31:0] data;
+      longint timing [8];
+      int count [9];
+      bit seen [9];
+      bit unused;
+      int p;
+      int value;
+      int tries;
+      int meet;
+      prior = {};
+      prior.push_back(slot_voxel(1021, 6));
+      expired_trial(prior, 0, 0, 0, REG_CTRL, 32'd0, data, timing);
+      if (tile_count[tiles_sent - 1].expired != 1) begin
+        fail($sformatf("lone expired tile drops %0d expired slots in the model, not 1", tile_count[tiles_sent - 1].expired));
+        return;
+      end
+      p = int'(timing[4] / 8) - int'(timing[7] - timing[6]);
+      tries = 0;
+      expired_clear_trial(prior, p, 0, 1, value, unused, timing);
+      while (value == 0 && tries < 20) begin
+        p--;
+        tries++;
+        expired_clear_trial(prior, p, 0, 1, value, unused, timing);
+      end
+      while (value > 0 && tries < 20) begin
+        p++;
+        tries++;
+        expired_clear_trial(prior, p, 0, 1, value, unused, timing);
+      end
+      if (value > 0) begin
+        fail("no clear of CNT_EXPIRED fell after the lone expired drop");
+        return;
+      end
+      p--;
+      meet = -1;
+      for (int d = 0; d <= 8; d++) begin
+        expired_clear_trial(prior, p + d / 8, d % 8, 1, count[d], seen[d], timing);
+        if (d > 0 && count[d] > count[d - 1]) begin
+          fail($sformatf("lone clear sweep step %0d: a later clear left the count at %0d, an earlier one at %0d", d,
+                         count[d], count[d - 1]));
+        end
+        if (count[d] == 0 && (d == 0 || count[d - 1] > 0)) begin
+          meet = d;
+        end
+      end
+      check_counters();
+      if (count[0] != 1 || count[8] != 0 || meet < 0) begin
+        fail($sformatf("lone clear sweep did not cross the expired drop: counts %p", count));
+      end else if (seen[meet]) begin
+        note("EXPIRED_SEEN 1 from a lone expired drop whose count a clear of CNT_EXPIRED in its cycle won");
+      end
+      $display("EXPIRED_SEEN lone clear sweep: clear at pclk %0d, counts %p, EXPIRED_SEEN %p, meet at step %0d", p,
+               count, seen, meet);
+    endtask
+
+    // live slots with ages under the reset age limit and expired slots; the live ones come first
+    // in slot order, so the beat with tlast rides an early slot and the expired ones in the last
+    // rows are dropped after it
+    static function automatic void late_expired_voxels(input int set, output voxel_t prior[$], output int live,
+                                                       output int expired);
+      int live_slots[$];
+      int expired_slots[$];
+      case (set)
+        0: begin
+          live_slots = '{0};
+          expired_slots = '{1023};
+        end
+        1: begin
+          live_slots = '{0, 1, 5};
+          expired_slots = '{1008, 1013, 1018, 1020, 1021, 1022, 1023};
+        end
+        default: begin
+          live_slots = '{4};
+          expired_slots = '{3, 1016, 1019, 1023};
+        end
+      endcase
+      prior = {};
+      foreach (live_slots[i]) begin
+        prior.push_back(slot_voxel(live_slots[i], i % 3));
+      end
+      foreach (expired_slots[i]) begin
+        prior.push_back(slot_voxel(expired_slots[i], 3 + i % 5));
+      end
+      shuffle_voxels(prior);
+      live = live_slots.size();
+      expired = expired_slots.size();
+    endfunction
+
+    // One tile of late expired drops from EXPIRED_SEEN and CNT_EXPIRED both 0, started k clk_core
+    // cycles after a falling pclk edge. From the m_out beat with tlast, plus j pclk cycles, STATUS
+    // is read back to back until it shows the tile in TILE_COUNT, and CNT_EXPIRED right after: no
+    // read may show the new TILE_COUNT with EXPIRED_SEEN 0, and the count must hold every drop.
+    static task automatic late_expired_poll(input int set, input int j, input int k, output int read_pclks);
+      voxel_t none[$];
+      voxel_t prior[$];
+      apb_result_t r;
+      int live;
+      int expired;
+      int t;
+      int polls;
+      int old_reads;
+      bit shown;
+      wait_drained();
+      reg_write(REG_STATUS, 32'h0008_0000);
+      reg_write(REG_CNT_EXPIRED, 32'd0);
+      exp_expired_seen = 0;
+      exp_expired = 0;
+      late_expired_voxels(set, prior, live, expired);
+      repeat (4) begin
+        @(negedge pclk);
+      end
+      none = {};
+      t = tiles_sent;
+      cur_allow_last = t;
+      repeat (8 - k) begin
+        @(posedge clk_core);
+      end
+      send_tile(none, prior, 0, model_pose);
+      if (tile_count[t].beats != live || tile_count[t].expired != expired) begin
+        fail($sformatf("late expiry tile %0d: %0d beats and %0d expired slots in the model, not %0d and %0d", t,
+                       tile_count[t].beats, tile_count[t].expired, live, expired));
+      end
+      while (out_last_cyc[t] < 0) begin
+        @(negedge pclk);
+      end
+      repeat (j) begin
+        @(negedge pclk);
+      end
+      polls = 0;
+      old_reads = 0;
+      shown = 0;
+      read_pclks = 0;
+      while (!shown && polls < 40) begin
+        apb_access(0, REG_STATUS, 32'd0, r, 1);
+        polls++;
+        read_pclks = int'(r.end_pcycle - r.setup_pcycle) + 1;
+        if (!r.done || r.slverr !== 1'b0) begin
+          fail($sformatf("STATUS read after the m_out tlast of tile %0d: done %b pslverr %b", t, r.done, r.slverr));
+          break;
+        end
+        if (r.rdata[15:8] === 8'(exp_tiles)) begin
+          shown = 1;
+          if (r.rdata[19] !== 1'b1) begin
+            fail($sformatf("STATUS %h shows tile %0d in TILE_COUNT with EXPIRED_SEEN 0, after %0d reads from its tlast beat",
+                           r.rdata, t, polls));
+          end else begin
+            note("STATUS with the new TILE_COUNT and EXPIRED_SEEN after late expired drops");
+          end
+        end else if (r.rdata[15:8] === 8'(exp_tiles - 1)) begin
+          old_reads++;
+          if (r.rdata[19] === 1'b0) begin
+            note("STATUS reads between the m_out tlast and the late expired drops");
+          end
+        end else begin
+          fail($sformatf("STATUS %h after the m_out tlast of tile %0d: TILE_COUNT expected %0d or %0d", r.rdata, t,
+                         8'(exp_tiles - 1), 8'(exp_tiles)));
+          break;
+        end
+      end
+      if (!shown) begin
+        fail($sformatf("tile %0d never showed in TILE_COUNT after %0d reads", t, polls));
+      end
+      if (old_reads == 0) begin
+        fail($sformatf("tile %0d: no STATUS read fell between its m_out tlast and its TILE_COUNT", t));
+      end else begin
+        note("STATUS reads with the old TILE_COUNT after the m_out tlast", old_reads);
+      end
+      apb_access(0, REG_CNT_EXPIRED, 32'd0, r, 1);
+      if (!r.done || r.slverr !== 1'b0 || r.rdata !== 32'(expired)) begin
+        fail($sformatf("CNT_EXPIRED %h read right after STATUS showed tile %0d, which drops %0d expired slots", r.rdata,
+                       t, expired));
+      end else begin
+        note("CNT_EXPIRED complete right after the new TILE_COUNT");
+      end
+      wait_idle();
+    endtask
+
+    // The read of STATUS swept one clk_core cycle per step over the first cycle that shows the
+    // tile in TILE_COUNT, each step run twice, once reading STATUS and once CNT_EXPIRED at the
+    // same point with the same port timing: where STATUS shows the new TILE_COUNT, EXPIRED_SEEN
+    // must be 1 and CNT_EXPIRED must hold every drop of the tile.
+    static task automatic expired_count_sweep(input int set);
+      voxel_t prior[$];
+      logic [31:0] data;
+      logic [31:0] status;
+      longint timing [8];
+      longint other [8];
+      bit shown [9];
+      int live;
+      int expired;
+      int p;
+      int tries;
+      int edge_step;
+      late_expired_voxels(set, prior, live, expired);
+      expired_trial(prior, 0, 0, 0, REG_CTRL, 32'd0, data, timing);
+
+      // no tile can count before a 256-row drain after its s_prior tlast
+      p = int'((timing[3] + 256) / 8) - int'(timing[7] - timing[6]);
+      tries = 0;
+      expired_read_trial(prior, p, 0, REG_STATUS, status, timing);
+      while (status[15:8] === 8'(exp_tiles) && tries < 20) begin
+        p--;
+        tries++;
+        expired_read_trial(prior, p, 0, REG_STATUS, status, timing);
+      end
+      while (status[15:8] !== 8'(exp_tiles) && tries < 20) begin
+        p++;
+        tries++;
+        expired_read_trial(prior, p, 0, REG_STATUS, status, timing);
+      end
+      if (status[15:8] !== 8'(exp_tiles)) begin
+        fail("no read of STATUS fell after the tile was counted");
+        return;
+      end
+      p--;
+      edge_step = -1;
+      for (int d = 0; d <= 8; d++) begin
+        expired_read_trial(prior, p + d / 8, d % 8, REG_STATUS, status, timing);
+        shown[d] = status[15:8] === 8'(exp_tiles);
+        if (!shown[d] && status[15:8] !== 8'(exp_tiles - 1)) begin
+          fail($sformatf("count sweep step %0d: STATUS %h, TILE_COUNT expected %0d or %0d", d, status,
+                         8'(exp_tiles - 1), 8'(exp_tiles)));
+        end
+        expired_read_trial(prior, p + d / 8, d % 8, REG_CNT_EXPIRED, data, other);
+        if (!same_timing(timing, other)) begin
+          fail($sformatf("count sweep step %0d: the two runs differ at the ports", d));
+        end else begin
+          note("EXPIRED_SEEN count sweep steps with equal port timing");
+        end
+        if (shown[d]) begin
+          if (status[19] !== 1'b1) begin
+            fail($sformatf("count sweep step %0d: STATUS %h shows the new TILE_COUNT with EXPIRED_SEEN 0", d, status));
+          end else begin
+            note("EXPIRED_SEEN 1 where STATUS shows the new TILE_COUNT");
+          end
+          if (data !== 32'(expired)) begin
+            fail($sformatf("count sweep step %0d: CNT_EXPIRED %0d where STATUS shows the new TILE_COUNT, %0d drops", d,
+                           data, expired));
+          end else begin
+            note("CNT_EXPIRED complete where STATUS shows the new TILE_COUNT");
+          end
+        end
+        if (d > 0 && !shown[d - 1] && shown[d]) begin
+          edge_step = d;
+        end
+      end
+      check_counters();
+      if (shown[0] || !shown[8] || edge_step < 0) begin
+        fail($sformatf("count sweep did not cross the count of the tile: %p", shown));
+      end else begin
+        note("STATUS read in the first cycle that shows the new TILE_COUNT");
+      end
+      $display("EXPIRED_SEEN count sweep, set %0d: read at pclk %0d, new TILE_COUNT %p, first at step %0d", set, p,
+               shown, edge_step);
+    endtask
+
+    // Every drop of a tile sets EXPIRED_SEEN before CNT_TILES counts the tile. Over the 56 trials
+    // of set 0 the tile moves by k clk_core cycles and the reads by j pclk cycles, so that the
+    // reads back to back from the m_out tlast fall on every clk_core cycle of a read period of
+    // up to 7 pclk cycles; sets 1 and 2 run 8 trials each.
+    static task automatic expired_tile_count_checks();
+      int read_pclks;
+      int longest_read;
+      int trial;
+      longest_read = 0;
+      trial = 0;
+      while (trial < 72) begin
+        if (trial < 56) begin
+          late_expired_poll(0, trial / 8, trial % 8, read_pclks);
+        end else begin
+          late_expired_poll(1 + (trial - 56) / 8, trial % 3, trial % 8, read_pclks);
+        end
+        longest_read = (read_pclks > longest_read) ? read_pclks : longest_read;
+        trial++;
+      end
+      if (longest_read > 7) begin
+        fail($sformatf("STATUS reads back to back take %0d pclk cycles, more than the 7 steps of j", longest_read));
+      end else begin
+        note("STATUS read periods covered by the trials of late expired drops");
+      end
+      $display("EXPIRED_SEEN late drops: STATUS reads back to back every %0d pclk cycles at most", longest_read);
+      check_counters();
+      expired_count_sweep(0);
+      expired_count_sweep(1);
+    endtask
+
+    // The software sequence that ties EXPIRED_SEEN to one tile: with ONE_POSE = 1 each prior
+    // phase waits for its commit, so no slot of the next tile can be dropped before its COMMIT.
+    // For each tile software reads STATUS until it shows the tile in TILE_COUNT, reads
+    // CNT_EXPIRED, clears EXPIRED_SEEN, and only then writes the next tile's set and COMMIT,
+    // while the sources already send the next tile's current part.
+    static task automatic expired_one_pose_sequence();
+      voxel_t cur[$];
+      voxel_t prior[$];
+      pose_t poses [7];
+      int kind [7];
+      int modes [7];
+      logic [31:0] status;
+      logic [31:0] count;
+      logic [31:0] last_count;
+      int base;
+      int t0;
+      int polls;
+      int delta;
+      wait_idle();
+      wait_sched_idle();
+      sched_enabled = 0;
+      reg_write(REG_CTRL, 32'd1);
+      one_pose_mode = 1;
+      reg_write(REG_STATUS, 32'h0008_0000);
+      exp_expired_seen = 0;
+      check_counters();
+      last_count = 32'(exp_expired);
+
+      // 0 no expired slot, 1 expired slots of the box and one in the last rows, 2 one expired
+      // slot alone, in the last rows, dropped after the beat with tlast
+      kind = '{1, 0, 2, 1, 0, 2, 0};
+      modes = '{100, 100, 60, 100, 101, 100, 100};
+      base = exp_tiles;
+      t0 = tiles_sent;
+      for (int k = 0; k < 7; k++) begin
+        int limit;
+        limit = (kind[k] == 1) ? 2 + k % 2 : 7;
+        poses[k] = make_pose(ONE, 0, 0, 0, ONE, 0, 0, 0, ONE, 0, 0, 0, limit);
+        default_out_mode = modes[k];
+        gen_box_tile(60, 60, 12, poses[k], 50, 15, (kind[k] == 1) ? 5 : 6, cur, prior);
+        if (kind[k] != 0) begin
+          prior.push_back(slot_voxel(1023 - k, 7));
+        end
+        send_tile(cur, prior, 1, poses[k]);
+        if ((tile_count[t0 + k].expired > 0) != (kind[k] != 0)) begin
+          fail($sformatf("tile %0d drops %0d expired slots in the model", t0 + k, tile_count[t0 + k].expired));
+        end
+      end
+      default_out_mode = 100;
+      cur_allow_last = t0 + 6;
+      for (int k = 0; k < 7; k++) begin
+        if (k > 0 && cur_first_cyc[t0 + k] >= 0) begin
+          note("ONE_POSE sequence tiles taken on s_cur before their COMMIT");
+        end
+        write_next_set(poses[k]);
+        commit_started[t0 + k] = 1;
+        reg_write(REG_COMMIT, 32'd1);
+        polls = 0;
+        do begin
+          reg_read(REG_STATUS, status);
+          polls++;
+          if (status[15:8] !== 8'(base + k) && status[15:8] !== 8'(base + k + 1)) begin
+            fail($sformatf("tile %0d of the sequence: STATUS %h, TILE_COUNT expected %0d or %0d", t0 + k, status,
+                           8'(base + k), 8'(base + k + 1)));
+            break;
+          end
+        end while (status[15:8] !== 8'(base + k + 1) && polls < 1000);
+        reg_read(REG_CNT_EXPIRED, count);
+        reg_write(REG_STATUS, 32'h0008_0000);
+        delta = int'(count - last_count);
+        last_count = count;
+        if (status[15:8] !== 8'(base + k + 1)) begin
+          fail($sformatf("tile %0d of the sequence never showed in TILE_COUNT", t0 + k));
+        end else if (delta != tile_count[t0 + k].expired) begin
+          fail($sformatf("tile %0d of the sequence: CNT_EXPIRED rose by %0d, the model drops %0d", t0 + k, delta,
+                         tile_count[t0 + k].expired));
+        end else if (status[19] !== (delta > 0)) begin
+          fail($sformatf("tile %0d of the sequence: EXPIRED_SEEN %b read once TILE_COUNT showed it, CNT_EXPIRED rose by %0d",
+                         t0 + k, status[19], delta));
+        end else begin
+          note(delta > 0 ? "EXPIRED_SEEN 1 for its tile in the ONE_POSE sequence, CNT_EXPIRED risen"
+                         : "EXPIRED_SEEN 0 for its tile in the ONE_POSE sequence, CNT_EXPIRED unchanged");
+        end
+      end
+      wait_idle();
+      exp_expired_seen = 0;
+      reg_write(REG_CTRL, 32'd0);
+      one_pose_mode = 0;
+      sched_enabled = 1;
+      check_counters();
     endtask
 
   endclass
@@ -2732,6 +3750,8 @@
     prior_fixed_gap = 0;
     poll_run = 0;
     poll_busy = 0;
+    expired_zero_reads = 0;
+    expired_one_reads = 0;
     tiles_sent = 0;
     last_progress = 0;
     last_stream_progress = 0;
--- a/tb/vta_unit_checks.sv
+++ b/tb/vta_unit_checks.sv
@@ -259,6 +259,55 @@
 
 endmodule
 
+// EXPIRED_SEEN at its register, edge by edge: set one cycle after an expired
+// drop, cleared by a W1C of bit 19, held otherwise, and 0 after a reset edge;
+// the set wins when both fall in one cycle
+module vta_expired_seen_check (
+  input logic clk,
+  input logic rst_n,
+  input logic drop,
+  input logic clear,
+  input logic seen
+);
+
+  int   meets = 0;
+  int   edges = 0;
+  logic judged = 1'b0;
+  logic last_rst_n;
+  logic last_drop;
+  logic last_clear;
+  logic last_seen;
+  logic expected;
+
+  always @(posedge clk) begin
+    if (judged && last_rst_n !== 1'bx) begin
+      expected = (last_rst_n === 1'b1) && (last_drop === 1'b1 || (last_seen === 1'b1 && last_clear !== 1'b1));
+      if (seen !== expected)
+        $error("EXPIRED_SEEN %b after an edge with rst_n %b, drop %b, W1C %b and EXPIRED_SEEN %b before it", seen,
+          last_rst_n, last_drop, last_clear, last_seen);
+      else
+        edges++;
+    end
+    if (rst_n === 1'b1 && drop === 1'b1 && clear === 1'b1)
+      meets++;
+    last_rst_n = rst_n;
+    last_drop = drop;
+    last_clear = clear;
+    last_seen = seen;
+    judged = 1'b1;
+  end
+
+  // The empty run sweeps a W1C across the last expired drop of a tile, so it
+  // must bring the two into one cycle.
+  final begin
+    $display("FIGURE expired_seen_w1c_drop_meets %0d", meets);
+    $display("FIGURE expired_seen_edges_checked %0d", edges);
+    if ($test$plusargs("test=empty") && meets == 0)
+      $error("a W1C of EXPIRED_SEEN never met an expired drop in one cycle");
+  end
+
+endmodule
+
 // These reach inside the design, which the sign-off bench may not do, so
 // they are built by make bench and not listed with the bench in design.json.
 bind vta_ifb vta_ifb_check #(.DEPTH(IFB_DEPTH)) u_gate_check (
@@ -322,3 +371,11 @@
   .rst_n   (rst_n),
   .feat_ce (feat_ce)
 );
+
+bind vta_regs vta_expired_seen_check u_expired_seen_check (
+  .clk   (clk),
+  .rst_n (rst_n),
+  .drop  (ev_expired),
+  .clear (clear_status && wdata[19]),
+  .seen  (status[19])
+);
