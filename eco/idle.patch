diff --git a/rtl/pam.sv b/rtl/pam.sv
index 139581c..8078d8e 100644
--- a/rtl/pam.sv
+++ b/rtl/pam.sv
@@ -730,4 +730,9 @@ module pam #(
     end
   end
 
+  // never idle while a tile is received, held, searched or refitted
+  // reception is checked from its second cycle, since tile_receiving rises with the first pixel taken
+  busy_never_idle: assert property (@(posedge clk) disable iff (!core_rst_n)
+    owned_any || sequencer_busy || refit_start || refit_busy || $past(tile_receiving) |-> !engine_idle);
+
 endmodule
diff --git a/rtl/pam_sequencer.sv b/rtl/pam_sequencer.sv
index dd05022..f62e7f4 100644
--- a/rtl/pam_sequencer.sv
+++ b/rtl/pam_sequencer.sv
@@ -309,7 +309,8 @@ module pam_sequencer #(
     end
   end
 
-  assign busy = state != ISSUE_IDLE | tiles_open != 2'd0 | winner_held;
+  // refit_start covers the one cycle between the held winner and the refit leaving IDLE
+  assign busy = state != ISSUE_IDLE | tiles_open != 2'd0 | winner_held | refit_start;
 
   // scores of a tile in search order
   always_comb begin
