diff --git a/rtl/lamoni_pkg.sv b/rtl/lamoni_pkg.sv
index 3ad842d..e365fae 100644
--- a/rtl/lamoni_pkg.sv
+++ b/rtl/lamoni_pkg.sv
@@ -30,6 +30,6 @@ package lamoni_pkg;
   // Release 1.0's base layers count as base revision 1.
   localparam logic [15:0] PART_NUMBER    = 16'h4C32;
   localparam logic [7:0]  BASE_REVISION  = 8'h02;
-  localparam logic [3:0]  METAL_REVISION = 4'h0;   // set by a metal-only change
+  localparam logic [3:0]  METAL_REVISION = 4'h3;   // set by a metal-only change
 
 endpackage
