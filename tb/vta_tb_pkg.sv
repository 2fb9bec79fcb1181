package vta_tb_pkg;

  typedef struct packed {
    bit [287:0] data;
    bit         last;
    bit         user;
  } beat_t;

  typedef struct packed {
    bit [7:0]   x;
    bit [7:0]   y;
    bit [7:0]   z;
    bit [2:0]   age;
    bit [255:0] feat;
  } voxel_t;

  // the committed set: pose and age limit
  typedef struct packed {
    bit [8:0][15:0] rot;
    bit [2:0][23:0] trans;
    bit [2:0]       age_limit;
  } pose_t;

  typedef struct {
    int beats;
    int overflow;
    int range;
    int expired;
  } tile_count_t;

  localparam bit [11:0] REG_CTRL         = 12'h000;
  localparam bit [11:0] REG_STATUS       = 12'h004;
  localparam bit [11:0] REG_COMMIT       = 12'h008;
  localparam bit [11:0] REG_AGE_LIMIT    = 12'h00C;
  localparam bit [11:0] REG_ROT          = 12'h010;
  localparam bit [11:0] REG_TRANS        = 12'h040;
  localparam bit [11:0] REG_CNT_TILES    = 12'h080;
  localparam bit [11:0] REG_CNT_OVERFLOW = 12'h084;
  localparam bit [11:0] REG_CNT_RANGE    = 12'h088;
  localparam bit [11:0] REG_CNT_EXPIRED  = 12'h08C;

  localparam int ONE = 16384;

  // routines are class methods so that each is compiled once
  class vta_tb_common;

    // random numbers, splitmix64; the stream engine and the apb master draw from their own
    // states, so the stimulus does not depend on the order of processes in a time step
    static longint unsigned rng_state;
    static longint unsigned engine_state;
    static longint unsigned apb_state;

    static function automatic bit [31:0] mix(inout longint unsigned state);
      longint unsigned z;
      state = state + 64'h9E3779B97F4A7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      z = z ^ (z >> 31);
      return z[63:32];
    endfunction

    static function automatic void rng_seed(longint unsigned seed);
      rng_state = seed ^ 64'h5DEECE66D1234567;
      engine_state = seed ^ 64'h0123456789ABCDEF;
      apb_state = seed ^ 64'hFEDCBA9876543210;
    endfunction

    static function automatic bit [31:0] rand32();
      return mix(rng_state);
    endfunction

    static function automatic bit [31:0] engine32();
      return mix(engine_state);
    endfunction

    static function automatic bit [31:0] apb32();
      return mix(apb_state);
    endfunction

    static function automatic bit engine_chance(int percent);
      return (engine32() % 100) < percent;
    endfunction

    static function automatic bit [287:0] engine_word();
      bit [287:0] w;
      for (int i = 0; i < 9; i++) begin
        w[32*i +: 32] = engine32();
      end
      return w;
    endfunction

    static function automatic int rand_range(int low, int high);
      return low + int'(rand32() % (high - low + 1));
    endfunction

    static function automatic bit chance(int percent);
      return (rand32() % 100) < percent;
    endfunction

    static function automatic bit [255:0] rand_feat();
      bit [255:0] f;
      for (int i = 0; i < 8; i++) begin
        f[32*i +: 32] = rand32();
      end
      return f;
    endfunction

    static function automatic bit [287:0] rand_word();
      bit [287:0] w;
      for (int i = 0; i < 9; i++) begin
        w[32*i +: 32] = rand32();
      end
      return w;
    endfunction

    // voxels
    static function automatic voxel_t make_voxel(int x, int y, int z, int age);
      voxel_t v;
      v.x = 8'(x);
      v.y = 8'(y);
      v.z = 8'(z);
      v.age = 3'(age);
      v.feat = rand_feat();
      return v;
    endfunction

    static function automatic bit [23:0] voxel_key(voxel_t v);
      return {v.z, v.y, v.x};
    endfunction

    static function automatic bit [9:0] slot_hash(bit [7:0] x, bit [7:0] y, bit [7:0] z);
      return {2'b00, x} ^ {y, 2'b00} ^ {z[4:0], z[7:3]};
    endfunction

    // a key on hash h, picked by index among the keys with z = 0
    static function automatic voxel_t voxel_on_hash(int h, int index, int age);
      int found;
      found = 0;
      for (int y = 0; y < 256; y++) begin
        int x;
        x = (h ^ (y << 2)) & 1023;
        if (x < 256) begin
          if (found == index) begin
            return make_voxel(x, y, 0, age);
          end
          found++;
        end
      end
      $display("ERROR no key %0d on hash %0d", index, h);
      return make_voxel(0, 0, 0, age);
    endfunction

    // pose
    static function automatic pose_t identity_pose();
      pose_t p;
      p.rot = '0;
      p.rot[0] = 16'(ONE);
      p.rot[4] = 16'(ONE);
      p.rot[8] = 16'(ONE);
      p.trans = '0;
      p.age_limit = 3'd3;
      return p;
    endfunction

    static function automatic pose_t make_pose(int r00, int r01, int r02, int r10, int r11, int r12,
                                        int r20, int r21, int r22, int t0, int t1, int t2, int limit);
      pose_t p;
      p.rot[0] = 16'(r00);
      p.rot[1] = 16'(r01);
      p.rot[2] = 16'(r02);
      p.rot[3] = 16'(r10);
      p.rot[4] = 16'(r11);
      p.rot[5] = 16'(r12);
      p.rot[6] = 16'(r20);
      p.rot[7] = 16'(r21);
      p.rot[8] = 16'(r22);
      p.trans[0] = 24'(t0);
      p.trans[1] = 24'(t1);
      p.trans[2] = 24'(t2);
      p.age_limit = 3'(limit);
      return p;
    endfunction

    static function automatic bit pose_apply(pose_t p, bit [7:0] x, bit [7:0] y, bit [7:0] z,
                                      output bit [7:0] vx, output bit [7:0] vy, output bit [7:0] vz);
      longint c [3];
      longint v [3];
      bit in_range;
      c[0] = longint'(x);
      c[1] = longint'(y);
      c[2] = longint'(z);
      in_range = 1;
      for (int i = 0; i < 3; i++) begin
        v[i] = longint'($signed(p.trans[i])) + 8192;
        for (int j = 0; j < 3; j++) begin
          v[i] = v[i] + longint'($signed(p.rot[3*i+j])) * c[j];
        end
        v[i] = v[i] >>> 14;
        if (v[i] < 0 || v[i] > 255) begin
          in_range = 0;
        end
      end
      vx = 8'(v[0]);
      vy = 8'(v[1]);
      vz = 8'(v[2]);
      return in_range;
    endfunction

    // input streams
    static function automatic beat_t voxel_beat(voxel_t v, bit last, bit [4:0] reserved);
      beat_t b;
      b.data = {reserved, v.age, v.z, v.y, v.x, v.feat};
      b.last = last;
      b.user = 1'b0;
      return b;
    endfunction

    static function automatic void build_stream(input voxel_t v[$], input bit junk, output beat_t b[$]);
      b = {};
      if (v.size() == 0) begin
        beat_t e;
        e.data = '0;
        if (junk) begin
          e.data = rand_word();
        end
        e.last = 1'b1;
        e.user = 1'b1;
        b.push_back(e);
        return;
      end
      foreach (v[i]) begin
        bit [4:0] reserved;
        reserved = '0;
        if (junk) begin
          reserved = 5'(rand32());
        end
        b.push_back(voxel_beat(v[i], i == v.size() - 1, reserved));
      end
    endfunction

    // reference table
    static bit         tbl_valid  [1024];
    static bit [23:0]  tbl_key    [1024];
    static bit [2:0]   tbl_age    [1024];
    static bit         tbl_expired[1024];
    static bit [255:0] tbl_feat   [1024];

    static function automatic bit [255:0] feat_max(bit [255:0] a, bit [255:0] b);
      bit [255:0] r;
      for (int c = 0; c < 32; c++) begin
        r[8*c +: 8] = ($signed(a[8*c +: 8]) > $signed(b[8*c +: 8])) ? a[8*c +: 8] : b[8*c +: 8];
      end
      return r;
    endfunction

    // slot of a match or of the first empty slot, -1 on overflow
    static function automatic int table_probe(bit [23:0] key, output bit match);
      bit [9:0] h;
      int empty_slot;
      h = slot_hash(key[7:0], key[15:8], key[23:16]);
      empty_slot = -1;
      match = 0;
      for (int i = 0; i < 8; i++) begin
        int s;
        s = (int'(h) + i) % 1024;
        if (tbl_valid[s] && tbl_key[s] == key) begin
          match = 1;
          return s;
        end
        if (!tbl_valid[s] && empty_slot < 0) begin
          empty_slot = s;
        end
      end
      return empty_slot;
    endfunction

    static function automatic void model_tile(input beat_t cur[$], input beat_t prior[$], input pose_t pose,
                                       output beat_t out[$], output tile_count_t count);
      int live;
      int sent;
      out = {};
      count.beats = 0;
      count.overflow = 0;
      count.range = 0;
      count.expired = 0;
      for (int s = 0; s < 1024; s++) begin
        tbl_valid[s] = 0;
      end

      // current stream
      foreach (cur[i]) begin
        bit [23:0] key;
        bit match;
        int s;
        if (cur[i].user) begin
          continue;
        end
        key = cur[i].data[279:256];
        s = table_probe(key, match);
        if (s < 0) begin
          count.overflow++;
        end else if (match) begin
          tbl_feat[s] = feat_max(tbl_feat[s], cur[i].data[255:0]);
          tbl_age[s] = 0;
          tbl_expired[s] = 0;
        end else begin
          tbl_valid[s] = 1;
          tbl_key[s] = key;
          tbl_feat[s] = cur[i].data[255:0];
          tbl_age[s] = 0;
          tbl_expired[s] = 0;
        end
      end

      // prior stream
      foreach (prior[i]) begin
        bit [7:0] vx;
        bit [7:0] vy;
        bit [7:0] vz;
        bit [23:0] key;
        bit match;
        int s;
        int incoming;
        bit incoming_expired;
        bit [2:0] incoming_age;
        if (prior[i].user) begin
          continue;
        end
        if (!pose_apply(pose, prior[i].data[263:256], prior[i].data[271:264], prior[i].data[279:272], vx, vy, vz)) begin
          count.range++;
          continue;
        end
        key = {vz, vy, vx};
        incoming = int'(prior[i].data[282:280]) + 1;
        incoming_expired = incoming > int'(pose.age_limit);
        incoming_age = (incoming > 7) ? 3'd7 : 3'(incoming);
        s = table_probe(key, match);
        if (s < 0) begin
          count.overflow++;
        end else if (match) begin
          tbl_feat[s] = feat_max(tbl_feat[s], prior[i].data[255:0]);
          if (incoming_age < tbl_age[s]) begin
            tbl_age[s] = incoming_age;
          end
          tbl_expired[s] = tbl_expired[s] & incoming_expired;
        end else begin
          tbl_valid[s] = 1;
          tbl_key[s] = key;
          tbl_feat[s] = prior[i].data[255:0];
          tbl_age[s] = incoming_age;
          tbl_expired[s] = incoming_expired;
        end
      end

      // drain in slot order
      live = 0;
      for (int s = 0; s < 1024; s++) begin
        if (tbl_valid[s] && !tbl_expired[s]) begin
          live++;
        end
      end
      sent = 0;
      for (int s = 0; s < 1024; s++) begin
        if (tbl_valid[s]) begin
          if (tbl_expired[s]) begin
            count.expired++;
          end else begin
            beat_t b;
            sent++;
            b.data = {5'd0, tbl_age[s], tbl_key[s], tbl_feat[s]};
            b.last = (sent == live);
            b.user = 1'b0;
            out.push_back(b);
          end
        end
      end
      if (live == 0) begin
        beat_t b;
        b.data = '0;
        b.last = 1'b1;
        b.user = 1'b1;
        out.push_back(b);
      end
      count.beats = out.size();
    endfunction

  endclass

endpackage
