diff -u a/rtl/pmc_registers.sv b/rtl/pmc_registers.sv
--- a/rtl/pmc_registers.sv
+++ b/rtl/pmc_registers.sv
@@ -371,11 +371,11 @@
       limit <= {3{32'hFFFF_FFFF}};
       pkg_margin <= '0;
       dom_margin <= '0;
-      settle <= 16'h0100;
+      settle <= 16'h0140;
       req_index <= {DOMAINS{5'd31}};
       idle_cmd_enter <= '0;
       idle_auto <= '0;
-      idle_timers <= {6{12'd16}};
+      idle_timers <= {6{12'd20}};
       therm_trip <= 10'h3FF;
       therm_release <= 10'h3FF;
     end else if (register_write) begin
