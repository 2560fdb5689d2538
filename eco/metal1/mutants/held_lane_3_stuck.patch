diff --git a/rtl/ctb_cfg_sync.sv b/rtl/ctb_cfg_sync.sv
index 79c3edb..9111323 100644
--- a/rtl/ctb_cfg_sync.sv
+++ b/rtl/ctb_cfg_sync.sv
@@ -205,7 +205,7 @@ module ctb_cfg_sync
   always_ff @(posedge held_clk) begin
     held_set   <= committed;
     held_flag  <= committed_flag;
-    clear_keep <= ~clear_request;
+    clear_keep <= ~LANES'(clear_request[2:0]);
   end
 
   // Status copy for the ring's read-only registers
