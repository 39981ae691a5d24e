diff -u a/tb/pmc_model.sv b/tb/pmc_model.sv
--- a/tb/pmc_model.sv
+++ b/tb/pmc_model.sv
@@ -137,10 +137,10 @@
     if (a == A_K_DOMAIN) return 32'd4;
     if (a >= 16'h0004 && a <= 16'h0006) return 32'd4;
     if (a >= 16'h0008 && a <= 16'h000A) return 32'hFFFF_FFFF;
-    if (a == A_SETTLE) return 32'h0100;
+    if (a == A_SETTLE) return 32'h0140;
     if (a == A_THERM_LIMIT) return 32'h03FF_03FF;
     if (a >= 16'h0010 && a <= 16'h0017) return 32'd31;
-    if (a >= 16'h0028 && a <= 16'h002D) return 32'd16;
+    if (a >= 16'h0028 && a <= 16'h002D) return 32'd20;
     return 32'h0;
   endfunction
 
