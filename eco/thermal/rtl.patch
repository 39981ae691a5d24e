diff -ruN a/rtl/pmc.sv b/rtl/pmc.sv
--- a/rtl/pmc.sv	2026-12-25 22:36:18.883789589 +0000
+++ b/rtl/pmc.sv	2026-12-25 22:36:43.918494862 +0000
@@ -172,12 +172,15 @@
   logic [DOMAINS-1:0]        idle_cmd_enter;
   logic [DOMAINS-1:0][7:0]   idle_auto;
   logic [5:0][11:0]          idle_timers;
+  logic [9:0]                therm_trip;
+  logic [9:0]                therm_release;
 
   // Status
   logic [DOMAINS-1:0][1:0]   idle_depth;
   logic [DOMAINS-1:0]        idle_busy;
   logic [DOMAINS-1:0]        idle_auto_entered;
   logic [DOMAINS-1:0][9:0]   temperature;
+  logic [DOMAINS-1:0]        therm_hot;
   logic [7:0]                telemetry_ptr;
   logic [MEMORIES-1:0]       bist_result;
   logic                      bist_running;
@@ -223,6 +226,9 @@
     .boundary       (boundary),
     .est_valid      (est_valid),
     .estimate       (estimate),
+    .temperature    (temperature),
+    .therm_trip     (therm_trip),
+    .therm_release  (therm_release),
     .tab_ce         (tab_ce),
     .tab_we         (tab_we),
     .tab_addr       (tab_addr),
@@ -240,6 +246,7 @@
     .target_code    (target_code),
     .target_ratio   (target_ratio),
     .cap            (cap),
+    .hot            (therm_hot),
     .domain_avg     (domain_avg),
     .pkg_avg        (pkg_avg),
     .active_table   (active_table),
@@ -401,6 +408,8 @@
     .idle_cmd_enter    (idle_cmd_enter),
     .idle_auto         (idle_auto),
     .idle_timers       (idle_timers),
+    .therm_trip        (therm_trip),
+    .therm_release     (therm_release),
     .active_table      (active_table),
     .swap_pending      (swap_pending),
     .idle_depth        (idle_depth),
@@ -413,6 +422,7 @@
     .sent_index        (sent_index),
     .pkg_avg           (pkg_avg),
     .temperature       (temperature),
+    .therm_hot         (therm_hot),
     .telemetry_ptr     (telemetry_ptr),
     .bist_result       (bist_result),
     .bist_done         (bist_done),
diff -ruN a/rtl/pmc_limiter.sv b/rtl/pmc_limiter.sv
--- a/rtl/pmc_limiter.sv	2026-12-25 22:36:18.888723253 +0000
+++ b/rtl/pmc_limiter.sv	2026-12-25 22:36:43.918177457 +0000
@@ -23,6 +23,9 @@
   input  logic                      boundary,
   input  logic                      est_valid,
   input  logic [DOMAINS-1:0][31:0]  estimate,
+  input  logic [DOMAINS-1:0][9:0]   temperature,
+  input  logic [9:0]                therm_trip,
+  input  logic [9:0]                therm_release,
   output logic [1:0]                tab_ce,
   output logic [1:0]                tab_we,
   output logic [1:0][5:0]           tab_addr,
@@ -40,6 +43,7 @@
   output logic [DOMAINS-1:0][7:0]   target_code,
   output logic [DOMAINS-1:0][7:0]   target_ratio,
   output logic [DOMAINS-1:0][4:0]   cap,
+  output logic [DOMAINS-1:0]        hot,
   output logic [DOMAINS-1:0][31:0]  domain_avg,
   output logic [2:0][31:0]          pkg_avg,
   output logic                      active_table,
@@ -392,6 +396,21 @@
     end
   end
 
+  // Hot flags
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hot <= '0;
+    end else if (est_valid && limit_en) begin
+      for (int d = 0; d < DOMAINS; d++) begin
+        if (temperature[d] > therm_trip) begin
+          hot[d] <= 1'b1;
+        end else if (temperature[d] <= therm_release) begin
+          hot[d] <= 1'b0;
+        end
+      end
+    end
+  end
+
   // Limit compare
   logic                pkg_over;
   logic                pkg_headroom;
@@ -417,10 +436,10 @@
       for (int d = 0; d < DOMAINS; d++) begin
         logic [11:0] ceiling_now;
         ceiling_now = cap_le_req[d] ? ceiling_cap[d] : ceiling_req[d];
-        step_down[d] <= pkg_over || domain_avg[d] > {4'd0, ceiling_now, 16'd0};
+        step_down[d] <= pkg_over || hot[d] || domain_avg[d] > {4'd0, ceiling_now, 16'd0};
         step_up[d] <= pkg_headroom
                       && {1'b0, domain_avg[d]} + {5'd0, dom_margin_held, 16'd0} <= {5'd0, ceiling_up[d], 16'd0}
-                      && cap[d] != TOP_POINT && cap_le_req[d];
+                      && cap[d] != TOP_POINT && cap_le_req[d] && !hot[d];
       end
     end
   end
@@ -544,7 +563,8 @@
   // Invariants
   // The registers unit refuses writes to the active table, the prefetch
   // ends long before the next estimate, and a cap moves only at the step,
-  // rising by one and only from at most the requested index.
+  // rising by one and only from at most the requested index. A hot
+  // domain's cap never rises.
   a_shadow_write : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     !(ring_req && ring_write) || ring_shadow);
   a_fetch_done : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
@@ -555,6 +575,8 @@
       cap[d] == $past(cap[d])
       || ($past(update_stage[3]) && (cap[d] < $past(cap[d])
           || (cap[d] == $past(cap[d]) + 5'd1 && $past(cap_le_req[d])))));
+    a_hot_cap : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+      !$past(hot[d]) || cap[d] <= $past(cap[d]));
   end
 
 endmodule
diff -ruN a/rtl/pmc_registers.sv b/rtl/pmc_registers.sv
--- a/rtl/pmc_registers.sv	2026-12-25 22:36:18.893314898 +0000
+++ b/rtl/pmc_registers.sv	2026-12-25 22:36:28.170037027 +0000
@@ -35,6 +35,8 @@
   output logic [DOMAINS-1:0]       idle_cmd_enter,
   output logic [DOMAINS-1:0][7:0]  idle_auto,
   output logic [5:0][11:0]         idle_timers,
+  output logic [9:0]               therm_trip,
+  output logic [9:0]               therm_release,
 
   // Status
   input  logic                     active_table,
@@ -49,6 +51,7 @@
   input  logic [DOMAINS-1:0][4:0]  sent_index,
   input  logic [2:0][31:0]         pkg_avg,
   input  logic [DOMAINS-1:0][9:0]  temperature,
+  input  logic [DOMAINS-1:0]       therm_hot,
   input  logic [7:0]               telemetry_ptr,
   input  logic [MEMORIES-1:0]      bist_result,
   input  logic                     bist_done,
@@ -88,6 +91,7 @@
   localparam logic [6:0] ADDR_PKG_MARGIN = 7'h0B;
   localparam logic [6:0] ADDR_DOM_MARGIN = 7'h0C;
   localparam logic [6:0] ADDR_SETTLE = 7'h0D;
+  localparam logic [6:0] ADDR_THERM_LIMIT = 7'h0E;
   localparam logic [6:0] ADDR_REQ_INDEX = 7'h10;
   localparam logic [6:0] ADDR_IDLE_CTRL = 7'h18;
   localparam logic [6:0] ADDR_IDLE_AUTO = 7'h20;
@@ -146,14 +150,18 @@
         register_mapped = addr[2:0] != 3'd7;
         register_writable = addr[2:0] == 3'd1 || (addr[2:0] >= 3'd3 && addr[2:0] <= 3'd6);
       end
-      4'h1, 4'h5: begin
+      4'h1: begin
+        register_mapped = addr[2:0] <= 3'd6;
+        register_writable = addr[2:0] <= 3'd6;
+      end
+      4'h5: begin
         register_mapped = addr[2:0] <= 3'd5;
         register_writable = addr[2:0] <= 3'd5;
       end
       4'h2, 4'h3, 4'h4: register_writable = 1'b1;
       4'h6, 4'h7, 4'h8, 4'h9, 4'hB: register_mapped = 1'b1;
       4'hA: register_mapped = addr[2:0] <= 3'd2;
-      4'hC: register_mapped = addr[2:0] <= 3'd1;
+      4'hC: register_mapped = addr[2:0] <= 3'd2;
       default: register_mapped = 1'b0;
     endcase
   end
@@ -180,6 +188,7 @@
           3'd3: register_value = pkg_margin;
           3'd4: register_value[11:0] = dom_margin;
           3'd5: register_value[15:0] = settle;
+          3'd6: register_value[25:0] = {therm_release, 6'd0, therm_trip};
           default: register_value = '0;
         endcase
       end
@@ -205,6 +214,7 @@
         case (entry)
           3'd0: register_value = {bist_running, bist_done, 12'h000, bist_result};
           3'd1: register_value[7:0] = telemetry_ptr;
+          3'd2: register_value[DOMAINS-1:0] = therm_hot;
           default: register_value = '0;
         endcase
       end
@@ -366,6 +376,8 @@
       idle_cmd_enter <= '0;
       idle_auto <= '0;
       idle_timers <= {6{12'd16}};
+      therm_trip <= 10'h3FF;
+      therm_release <= 10'h3FF;
     end else if (register_write) begin
       if (register_addr == ADDR_K_DOMAIN) begin
         k_domain <= wdata[3:0];
@@ -387,6 +399,10 @@
       if (register_addr == ADDR_SETTLE) begin
         settle <= wdata[15:0];
       end
+      if (register_addr == ADDR_THERM_LIMIT) begin
+        therm_trip <= wdata[9:0];
+        therm_release <= wdata[25:16];
+      end
       for (int d = 0; d < DOMAINS; d++) begin
         if (register_addr == ADDR_REQ_INDEX + 7'(d)) begin
           req_index[d] <= wdata[4:0];
