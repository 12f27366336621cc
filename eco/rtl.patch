diff --git a/rtl/tl1_cfg.sv b/rtl/tl1_cfg.sv
index 3daca13..c86dd4d 100644
--- a/rtl/tl1_cfg.sv
+++ b/rtl/tl1_cfg.sv
@@ -39,7 +39,7 @@ module tl1_cfg
   // Register the enable and the flush pulses
   always_ff @(posedge clk) begin
     if (rst) begin
-      alloc_enable <= 1'b1;
+      alloc_enable <= 1'b0;
       flush_all <= 1'b0;
       asid_flush <= 1'b0;
       walking <= 1'b0;
