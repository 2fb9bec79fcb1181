diff --git a/rtl/vta_regs.sv b/rtl/vta_regs.sv
index 250107f..b61c49e 100644
--- a/rtl/vta_regs.sv
+++ b/rtl/vta_regs.sv
@@ -72,6 +72,7 @@ module vta_regs (
   logic              drain_err_seen;
   logic              overflow_seen;
   logic              range_seen;
+  logic              expired_seen;
   logic              clear_status;
   logic [31:0]       status;
   logic [31:0]       count_tiles;
@@ -240,14 +241,16 @@ module vta_regs (
       drain_err_seen <= 1'b0;
       overflow_seen <= 1'b0;
       range_seen <= 1'b0;
+      expired_seen <= 1'b0;
     end else begin
       drain_err_seen <= ev_drain_err || (drain_err_seen && !(clear_status && wdata[16]));
       overflow_seen <= ev_overflow || (overflow_seen && !(clear_status && wdata[17]));
       range_seen <= ev_range || (range_seen && !(clear_status && wdata[18]));
+      expired_seen <= ev_expired || (expired_seen && !(clear_status && wdata[19]));
     end
   end
 
-  assign status = {13'd0, range_seen, overflow_seen, drain_err_seen, count_tiles[7:0], 4'd0, pose_wait, commit_pending, phase};
+  assign status = {12'd0, expired_seen, range_seen, overflow_seen, drain_err_seen, count_tiles[7:0], 4'd0, pose_wait, commit_pending, phase};
 
   // event counters
   vta_event_counter u_count_tiles (
