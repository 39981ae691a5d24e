diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-25 22:44:18.709731088 +0000
+++ b/design.json	2026-12-25 22:47:42.831972819 +0000
@@ -68,7 +68,9 @@
       "+test=idle",
       "+test=backpressure",
       "+test=reset",
-      "+test=limits"
+      "+test=limits",
+      "+test=thermal",
+      "+test=thermal_reset"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/pmc_model.sv b/tb/pmc_model.sv
--- a/tb/pmc_model.sv	2026-12-25 22:44:18.706416714 +0000
+++ b/tb/pmc_model.sv	2026-12-25 22:44:41.443553560 +0000
@@ -28,6 +28,7 @@
   localparam bit [15:0] A_PKG_MARGIN = 16'h000B;
   localparam bit [15:0] A_DOM_MARGIN = 16'h000C;
   localparam bit [15:0] A_SETTLE = 16'h000D;
+  localparam bit [15:0] A_THERM_LIMIT = 16'h000E;
   localparam bit [15:0] A_REQ_INDEX = 16'h0010;
   localparam bit [15:0] A_IDLE_CTRL = 16'h0018;
   localparam bit [15:0] A_IDLE_AUTO = 16'h0020;
@@ -40,6 +41,7 @@
   localparam bit [15:0] A_TEMP = 16'h0058;
   localparam bit [15:0] A_BIST_RESULT = 16'h0060;
   localparam bit [15:0] A_TELEM_PTR = 16'h0061;
+  localparam bit [15:0] A_THERM_HOT = 16'h0062;
   localparam bit [15:0] A_WEIGHT = 16'h1000;
   localparam bit [15:0] A_TELEM = 16'h2000;
   localparam bit [15:0] A_ACTIVE = 16'h3000;
@@ -70,6 +72,10 @@
   localparam int READY = SLOTS + 6;
   localparam int CMD_BOUND = 40 + ((SLOTS > 16) ? SLOTS - 16 : 0);
 
+  // Edge at which the limiter samples its limits and the hot flags are
+  // updated: the one ending the cycle after the estimates change
+  localparam int UPDATE = READY + 1;
+
   // Cycles after READY in which the limiter may take its steps: every
   // domain must have sent its first command by CMD_BOUND, so the goal is
   // taken by then.
@@ -92,13 +98,13 @@
     if (a == A_ID || a == A_STATUS) return K_REG_RO;
     if (a == A_CONTROL || a == A_K_DOMAIN) return K_REG_RW;
     if (a >= 16'h0004 && a <= 16'h0006) return K_REG_RW;
-    if (a >= 16'h0008 && a <= 16'h000D) return K_REG_RW;
+    if (a >= 16'h0008 && a <= 16'h000E) return K_REG_RW;
     if (a >= 16'h0010 && a <= 16'h0027) return K_REG_RW;
     if (a >= 16'h0028 && a <= 16'h002D) return K_REG_RW;
     if (a >= 16'h0030 && a <= 16'h004F) return K_REG_RO;
     if (a >= 16'h0050 && a <= 16'h0052) return K_REG_RO;
     if (a >= 16'h0058 && a <= 16'h005F) return K_REG_RO;
-    if (a == A_BIST_RESULT || a == A_TELEM_PTR) return K_REG_RO;
+    if (a == A_BIST_RESULT || a == A_TELEM_PTR || a == A_THERM_HOT) return K_REG_RO;
     if (a >= 16'h1000 && a <= 16'h17FF) return K_WEIGHT;
     if (a >= 16'h2000 && a <= 16'h27FF) return K_TELEM;
     if (a >= 16'h3000 && a <= 16'h303F) return K_ACTIVE;
@@ -119,6 +125,7 @@
     if (a >= 16'h0008 && a <= 16'h000B) return 32'hFFFF_FFFF;
     if (a == A_DOM_MARGIN) return 32'hFFF;
     if (a == A_SETTLE) return 32'hFFFF;
+    if (a == A_THERM_LIMIT) return 32'h03FF_03FF;
     if (a >= 16'h0010 && a <= 16'h0017) return 32'h1F;
     if (a >= 16'h0018 && a <= 16'h001F) return 32'h1;
     if (a >= 16'h0020 && a <= 16'h0027) return 32'hFF;
@@ -131,6 +138,7 @@
     if (a >= 16'h0004 && a <= 16'h0006) return 32'd4;
     if (a >= 16'h0008 && a <= 16'h000A) return 32'hFFFF_FFFF;
     if (a == A_SETTLE) return 32'h0100;
+    if (a == A_THERM_LIMIT) return 32'h03FF_03FF;
     if (a >= 16'h0010 && a <= 16'h0017) return 32'd31;
     if (a >= 16'h0028 && a <= 16'h002D) return 32'd16;
     return 32'h0;
@@ -212,6 +220,14 @@
       return v;
     endfunction
 
+    // Value in force at edge t, taking only the changes certain by then
+    function bit [63:0] settled(longint t);
+      bit [63:0] v = entries[0].value;
+      for (int i = 0; i < entries.size(); i++)
+        if (entries[i].start_hi <= t) v = entries[i].value;
+      return v;
+    endfunction
+
     function string describe(longint lo, longint hi);
       string s = "";
       for (int i = 0; i < entries.size(); i++) begin
@@ -265,6 +281,15 @@
     int goal_table_prev;
     bit updated;
 
+    // Hot flags, and the temperatures of the update cycle that the bench
+    // passes in before each step: the latest and the earliest value the
+    // filter may hold then
+    bit [7:0] hot;
+    bit [7:0] hot_doubt;
+    bit hot_doubt_used;
+    bit [9:0] temp_late[8];
+    bit [9:0] temp_early[8];
+
     function new();
       for (int d = 0; d < 8; d++)
         for (int a = 0; a < 256; a++) begin
@@ -307,6 +332,13 @@
       end
       over = 0;
       headroom = 0;
+      hot = 0;
+      hot_doubt = 0;
+      hot_doubt_used = 0;
+      for (int d = 0; d < 8; d++) begin
+        temp_late[d] = 0;
+        temp_early[d] = 0;
+      end
       steps_run = 0;
       goal_table = 0;
       goal_table_prev = 0;
@@ -468,6 +500,28 @@
       return value >> (k_old - k_new);
     endfunction
 
+    // Hot flag rule: set above TRIP, cleared at or below both RELEASE and
+    // TRIP, held otherwise
+    function bit hot_next(bit now, bit [9:0] t);
+      bit [9:0] trip = regs[A_THERM_LIMIT][9:0];
+      bit [9:0] clear = regs[A_THERM_LIMIT][25:16];
+      if (t > trip) return 1;
+      if (t <= clear) return 0;
+      return now;
+    endfunction
+
+    // Flags at the update; a flag that the temperature or an earlier doubt
+    // leaves open keeps its latest value and is marked in hot_doubt
+    function void update_hot();
+      for (int d = 0; d < 8; d++) begin
+        bit late = hot_next(hot[d], temp_late[d]);
+        bit sure = late == hot_next(hot[d], temp_early[d]);
+        if (hot_doubt[d]) sure = sure && late == hot_next(!hot[d], temp_late[d]) && late == hot_next(!hot[d], temp_early[d]);
+        hot[d] = late;
+        hot_doubt[d] = !sure;
+      end
+    endfunction
+
     // The eight limiter steps of one interval. Returns 0 when the limiter
     // is off.
     function bit step(longint unsigned e[8]);
@@ -492,6 +546,7 @@
         return 0;
       end
       steps_run++;
+      update_hot();
 
       // Averages and package sum
       for (int d = 0; d < 8; d++) begin
@@ -516,12 +571,14 @@
       // Caps and targets
       goal_table_prev = goal_table;
       goal_table = active;
+      hot_doubt_used = 0;
       for (int d = 0; d < 8; d++) begin
         m = (cap[d] < req[d]) ? cap[d] : req[d];
         up = (cap[d] < 31) ? cap[d] + 1 : 31;
         dom_over = dom_avg[d] > ({52'b0, entry(active, d, m).ceiling} << 16);
         room = dom_avg[d] + ({52'b0, regs[A_DOM_MARGIN][11:0]} << 16) <= ({52'b0, entry(active, d, up).ceiling} << 16);
-        if (over || dom_over) cap[d] = (m > 0) ? m - 1 : 0;
+        if (hot_doubt[d] && !over && !dom_over) hot_doubt_used = 1;
+        if (over || dom_over || hot[d]) cap[d] = (m > 0) ? m - 1 : 0;
         else if (headroom && room && cap[d] < 31 && cap[d] <= req[d] && updated) cap[d] = cap[d] + 1;
         m = (cap[d] < req[d]) ? cap[d] : req[d];
         ent = entry(active, d, m);
diff -ruN a/tb/pmc_tb.sv b/tb/pmc_tb.sv
--- a/tb/pmc_tb.sv	2026-12-25 22:44:18.706514236 +0000
+++ b/tb/pmc_tb.sv	2026-12-25 23:35:07.577020545 +0000
@@ -183,6 +183,7 @@
   value_history h_limit_en;
   value_history h_bist_mode;
   value_history h_ptr;
+  value_history h_hot;
 
   localparam bit [63:0] UNKNOWN = 64'hFFFF_FFFF_FFFF_FFFF;
 
@@ -242,6 +243,12 @@
   int temp_glitch_domain = -1;
   bit [9:0] temp_glitch_value;
 
+  // A domain whose temperature alternates every interval, changed in cycle
+  // 40 so that the update after it takes a hot reading in odd intervals
+  int temp_toggle_domain = -1;
+  bit [9:0] temp_toggle_hot;
+  bit [9:0] temp_toggle_cold;
+
   bit ring_junk = 0;
 
   function automatic bit [2:0] req_of(int d);
@@ -311,6 +318,10 @@
     endcase
 
     // Temperatures, with an optional one-cycle glitch
+    if (temp_toggle_domain >= 0 && c == 40) begin
+      temp_value[temp_toggle_domain] = (n % 2 == 0) ? temp_toggle_hot : temp_toggle_cold;
+      h_temp[temp_toggle_domain].set(temp_value[temp_toggle_domain], k, k + 5);
+    end
     for (int d = 0; d < 8; d++) therm_temp[10 * d +: 10] = temp_value[d];
     if (temp_glitch_domain >= 0) begin
       therm_temp[10 * temp_glitch_domain +: 10] = temp_glitch_value;
@@ -661,6 +672,8 @@
   int steps_observed = 0;
   goal_t last_goals[8];
   int last_cap[8];
+  bit [7:0] hot_of[longint];
+  longint unsigned est_of[longint];
 
   function automatic void interval_step(longint n);
     longint b = boundary(n);
@@ -677,7 +690,16 @@
       if (!known && model.limit_en) fail($sformatf("bench: estimate of domain %0d in interval %0d uses weights the model does not know", d, n));
     end
 
+    // Temperatures as the filter may hold them in the update cycle
+    for (int d = 0; d < 8; d++) begin
+      model.temp_late[d] = h_temp[d].at(b + UPDATE - 1);
+      model.temp_early[d] = h_temp[d].settled(b + UPDATE - 1);
+    end
     ran = model.step(e);
+    if (model.hot_doubt_used) fail($sformatf("bench: a hot flag the model cannot tell decides a cap in interval %0d", n));
+    h_hot.set(model.hot, b + UPDATE, b + UPDATE);
+    hot_of[n] = model.hot;
+    est_of[n] = e[0];
     if (debug) note($sformatf("step of interval %0d at edge %0d: limiter %0b, goal 0 %0d/%0h/%0d", n, b, ran, model.goal[0].index, model.goal[0].code, model.goal[0].ratio));
     for (int d = 0; d < 8; d++) h_avg[d].set(model.dom_avg[d], b + READY, b + STEP_LAST);
     for (int i = 0; i < 3; i++) h_pavg[i].set(model.pkg_avg[i], b + READY, b + STEP_LAST);
@@ -740,6 +762,13 @@
   longint wr_lo = 0;
   int result_delay = 4;
 
+  // A test that knows which step first sees its next write sets
+  // write_seen_by to that interval; the write then needs no clear window.
+  // Model work waits from then on, since the step may come before the
+  // bench learns that the write was accepted.
+  longint write_seen_by = -1;
+  longint wr_seen_by = -1;
+
   function automatic void run_event(model_event_t e);
     case (e.kind)
       EV_BOUNDARY: model.boundary();
@@ -752,7 +781,7 @@
     model_event_t e;
     e.kind = kind;
     e.n = n;
-    if (wr_inflight || deferred.size() > 0) deferred.push_back(e);
+    if (wr_inflight || write_seen_by >= 0 || deferred.size() > 0) deferred.push_back(e);
     else run_event(e);
   endfunction
 
@@ -795,6 +824,13 @@
     if (!wr_inflight) return;
     if (debug) note($sformatf("write %04h=%08h landed in [%0d,%0d], %0d events waiting, byte 7 at ring edge %0d", wr_addr, wr_data, wr_lo, hi, deferred.size(), br_t7));
     wr_inflight = 0;
+    if (wr_seen_by >= 0) begin
+      while (deferred.size() > 0 && !(deferred[0].kind == EV_STEP && deferred[0].n >= wr_seen_by)) run_event(deferred.pop_front());
+      void'(model.write(wr_addr, wr_data));
+      wr_seen_by = -1;
+      while (deferred.size() > 0) run_event(deferred.pop_front());
+      return;
+    end
     while (deferred.size() > 0) begin
       relevant = event_zone(deferred[0], wr_addr, z0, z1);
       if (z1 >= wr_lo) break;
@@ -847,6 +883,9 @@
     cmd_enable = NO;
     cmd_enable_edge = -1;
     h_ptr.set(0, k - 1, k + 1);
+    h_hot.set(0, k - 1, k + 1);
+    hot_of.delete();
+    est_of.delete();
     settle_now = 256;
     settle_old = 256;
     settle_window_hi = -1;
@@ -1191,7 +1230,7 @@
   localparam int PH_BOUNDARY = 2;
 
   function automatic bit limiter_register(bit [15:0] a);
-    return a == A_CONTROL || (a >= A_LIMIT && a <= A_DOM_MARGIN) || (a >= A_REQ_INDEX && a < A_REQ_INDEX + 8) ||
+    return a == A_CONTROL || (a >= A_LIMIT && a <= A_DOM_MARGIN) || a == A_THERM_LIMIT || (a >= A_REQ_INDEX && a < A_REQ_INDEX + 8) ||
            addr_kind(a) == K_SHADOW;
   endfunction
 
@@ -1226,6 +1265,8 @@
     wr_addr = a;
     wr_data = data;
     wr_lo = lo;
+    wr_seen_by = write_seen_by;
+    write_seen_by = -1;
     if (addr_kind(a) != K_REG_RW) return;
     if (a == A_SETTLE) begin
       settle_old = settle_now;
@@ -1470,6 +1511,10 @@
       return;
     end else if (a == A_TELEM_PTR) begin
       ok = h_ptr.holds(v, lo, hi);
+    end else if (a == A_THERM_HOT) begin
+      ok = h_hot.holds(v[7:0], lo, hi, {56'b0, ~model.hot_doubt}) && v[31:8] == 0;
+      check("therm_hot_read", ok, $sformatf("THERM_HOT read %08h, model%s", v, h_hot.describe(lo, hi)));
+      return;
     end else if (k == K_TELEM) begin
       ok = model.telemetry_matches(a[10:8], a[7:0], v);
       check("telemetry_read", ok, $sformatf("telemetry %0d word %0d read %08h, model %s", a[10:8], a[7:0], v, model.telemetry_text(a[10:8], a[7:0])));
@@ -3278,6 +3323,428 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Thermal throttle
+
+  function automatic bit [31:0] therm_limit(int clear, int trip);
+    return {6'b0, 10'(clear), 6'b0, 10'(trip)};
+  endfunction
+
+  // Wait until the model has taken more limiter steps
+  task automatic wait_steps(int count);
+    int steps0 = steps_observed;
+    while (steps_observed < steps0 + count) @(negedge clk);
+  endtask
+
+  // Temperatures changed in cycle 40, well clear of the update
+  task automatic set_temperatures_clear(int domains[$], bit [9:0] v);
+    wait_cycle(40);
+    foreach (domains[i]) set_temperature(domains[i], v);
+  endtask
+
+  task automatic expect_hot(string name, bit [7:0] want);
+    expect_field(name, A_THERM_HOT, 0, 32, want);
+  endtask
+
+  task automatic test_thermal();
+    table_t t1;
+    bit [31:0] v;
+    int cap0;
+    int steps0;
+
+    require_check("therm_limit_reset");
+    require_check("therm_limit_mask");
+    require_check("therm_hot_read");
+    require_check("therm_hysteresis");
+    require_check("therm_cap_steps_down");
+    require_check("therm_no_hysteresis");
+    require_check("therm_below_request");
+    require_check("therm_trip_zero");
+    require_check("therm_trip_top");
+    require_check("therm_enable_hold");
+    require_check("therm_update_only");
+    require_check("access_outcome");
+    require_check("point_read");
+
+    power_on(zero_levels);
+    bist_clear();
+    load_weights(0, 0, 1, 300);
+    t1 = monotonic_table(30, 6, 12, 5, 4000, 1);
+    for (int d = 0; d < 8; d++) begin
+      set_temperature(d, 100);
+      evt_level[d] = rng.range(1, 3);
+    end
+    ready_mode = 2;
+    ready_percent = 85;
+
+    // Register map: reset value, writable bits, read-only flags
+    expect_field("therm_limit_reset", A_THERM_LIMIT, 0, 32, 32'h03FF_03FF);
+    expect_hot("therm_limit_reset", 0);
+    reg_write(A_THERM_LIMIT, 32'hFFFF_FFFF);
+    expect_field("therm_limit_mask", A_THERM_LIMIT, 0, 32, 32'h03FF_03FF);
+    reg_write(A_THERM_LIMIT, 32'hFC00_FC00 | therm_limit(10'h155, 10'h2AA));
+    expect_field("therm_limit_mask", A_THERM_LIMIT, 0, 32, therm_limit(10'h155, 10'h2AA));
+    reg_write(A_THERM_HOT, 32'hFF);
+    expect_hot("therm_limit_mask", 0);
+    reg_write(A_THERM_LIMIT, 32'h03FF_03FF);
+
+    enable_limiter(t1, 16);
+    wait_intervals(12);
+
+    // Hysteresis: set above TRIP, held between, cleared at RELEASE
+    reg_write(A_THERM_LIMIT, therm_limit(400, 600), PH_STEP);
+    wait_steps(1);
+    expect_hot("therm_hysteresis", 0);
+
+    // Domain 1 turns hot with no ring access at all for five updates: its
+    // cap steps down by one at each of them
+    wait_cycle(40);
+    cap0 = last_cap[1];
+    set_temperature(1, 700);
+    wait_steps(5);
+    expect_field("therm_cap_steps_down", A_POINT + 1, 0, 5, (cap0 > 5) ? cap0 - 5 : 0);
+    check("therm_cap_steps_down", cap0 >= 5, $sformatf("domain 1 cap %0d too low to show five steps", cap0));
+    expect_hot("therm_hysteresis", 8'h02);
+    set_temperatures_clear('{1}, 500);
+    wait_steps(2);
+    expect_hot("therm_hysteresis", 8'h02);
+    set_temperatures_clear('{1}, 401);
+    wait_steps(1);
+    expect_hot("therm_hysteresis", 8'h02);
+    set_temperatures_clear('{1}, 400);
+    wait_steps(1);
+    expect_hot("therm_hysteresis", 0);
+    set_temperatures_clear('{1}, 600);
+    wait_steps(2);
+    expect_hot("therm_hysteresis", 0);
+    set_temperatures_clear('{1}, 601);
+    wait_steps(1);
+    expect_hot("therm_hysteresis", 8'h02);
+    set_temperatures_clear('{1}, 100);
+    wait_steps(1);
+    expect_hot("therm_hysteresis", 0);
+
+    // No hysteresis: RELEASE at TRIP, then above it
+    reg_write(A_THERM_LIMIT, therm_limit(600, 600), PH_STEP);
+    set_temperatures_clear('{1}, 601);
+    wait_steps(1);
+    expect_hot("therm_no_hysteresis", 8'h02);
+    set_temperatures_clear('{1}, 600);
+    wait_steps(1);
+    expect_hot("therm_no_hysteresis", 0);
+    reg_write(A_THERM_LIMIT, therm_limit(800, 600), PH_STEP);
+    set_temperatures_clear('{1}, 700);
+    wait_steps(1);
+    expect_hot("therm_no_hysteresis", 8'h02);
+    set_temperatures_clear('{1}, 600);
+    wait_steps(1);
+    expect_hot("therm_no_hysteresis", 0);
+
+    // A hot domain whose request lies under its cap steps below the request
+    reg_write(A_REQ_INDEX + 6, 4, PH_STEP);
+    wait_steps(2);
+    check("therm_below_request", last_cap[6] > 4, $sformatf("domain 6 cap %0d not above its request", last_cap[6]));
+    set_temperatures_clear('{6}, 900);
+    wait_steps(1);
+    steps0 = steps_observed;
+    expect_field("therm_below_request", A_POINT + 6, 0, 13, {5'd3, 3'd0, 5'd3});
+    wait_steps(1);
+    cap0 = 3 - (steps_observed - steps0);
+    expect_field("therm_below_request", A_POINT + 6, 0, 13, (cap0 << 8) | cap0);
+    set_temperatures_clear('{6}, 100);
+    reg_write(A_REQ_INDEX + 6, 31, PH_STEP);
+
+    // TRIP 0: every reading above 0 is hot
+    set_temperatures_clear('{4}, 0);
+    reg_write(A_THERM_LIMIT, therm_limit(0, 0), PH_STEP);
+    wait_steps(1);
+    expect_hot("therm_trip_zero", 8'hEF);
+    set_temperatures_clear('{4}, 1);
+    wait_steps(1);
+    expect_hot("therm_trip_zero", 8'hFF);
+    set_temperatures_clear('{4, 5}, 0);
+    wait_steps(1);
+    expect_hot("therm_trip_zero", 8'hCF);
+
+    // TRIP 1023: no reading sets a flag, and one already set clears only
+    // at RELEASE
+    set_temperatures_clear('{5, 6}, 1023);
+    wait_steps(1);
+    expect_hot("therm_trip_top", 8'hEF);
+    reg_write(A_THERM_LIMIT, therm_limit(1000, 1023), PH_STEP);
+    wait_steps(1);
+    expect_hot("therm_trip_top", 8'h60);
+    set_temperatures_clear('{6}, 100);
+    wait_steps(1);
+    expect_hot("therm_trip_top", 8'h20);
+    set_temperatures_clear('{6}, 1023);
+    wait_steps(2);
+    expect_hot("therm_trip_top", 8'h20);
+    reg_write(A_THERM_LIMIT, therm_limit(1023, 1023), PH_STEP);
+    wait_steps(1);
+    expect_hot("therm_trip_top", 0);
+    set_temperatures_clear('{4, 5, 6}, 100);
+
+    // Flags hold while LIMIT_EN is 0
+    reg_write(A_THERM_LIMIT, therm_limit(400, 600), PH_STEP);
+    set_temperatures_clear('{1}, 700);
+    wait_steps(1);
+    expect_hot("therm_enable_hold", 8'h02);
+    reg_write(A_CONTROL, 0, PH_STEP);
+    set_temperatures_clear('{1}, 100);
+    set_temperatures_clear('{2}, 700);
+    wait_intervals(3);
+    expect_hot("therm_enable_hold", 8'h02);
+    reg_write(A_CONTROL, 1, PH_STEP);
+    wait_steps(1);
+    expect_hot("therm_enable_hold", 8'h04);
+    set_temperatures_clear('{2}, 100);
+    wait_steps(1);
+    expect_hot("therm_enable_hold", 0);
+
+    // A reading that crosses a threshold between two updates and is back
+    // before the next is never seen, here above TRIP from a clear flag
+    // and under RELEASE from a set one
+    wait_intervals(6);
+    set_temperatures_clear('{3}, 500);
+    wait_steps(1);
+    wait_cycle(UPDATE + 4);
+    set_temperature(3, 700);
+    fork
+      expect_hot("therm_update_only", 0);
+      begin
+        wait_cycle(4);
+        set_temperature(3, 500);
+      end
+    join
+    wait_steps(1);
+    expect_hot("therm_update_only", 0);
+    set_temperatures_clear('{3}, 700);
+    wait_steps(1);
+    set_temperatures_clear('{3}, 500);
+    wait_steps(1);
+    wait_cycle(UPDATE + 4);
+    set_temperature(3, 300);
+    fork
+      expect_hot("therm_update_only", 8'h08);
+      begin
+        wait_cycle(4);
+        set_temperature(3, 500);
+      end
+    join
+    wait_steps(1);
+    expect_hot("therm_update_only", 8'h08);
+
+    // Back to the reset value: every flag clears and the block runs as before
+    reg_write(A_THERM_LIMIT, 32'h03FF_03FF, PH_STEP);
+    wait_steps(1);
+    expect_hot("therm_update_only", 0);
+    wait_intervals(4);
+    wait_commands_settled(3000);
+    for (int d = 0; d < 8; d++) reg_read(A_POINT + d, v);
+  endtask
+
+  // An access whose status is decided in the first ring cycle after rst_n
+  // rises, then the first accesses that run
+  task automatic therm_reset_first_access();
+    bit [7:0] st;
+    bit answered;
+    int pushed0;
+    longint released;
+    @(negedge clk);
+    rst_n = 0;
+    wait_clk(17);
+    pushed0 = packets_pushed;
+    fork
+      ring_request(OP_READ, A_THERM_HOT, 0, 0, st, answered);
+      begin
+        while (packets_pushed == pushed0) @(negedge ring_clk);
+        while (ring_edges_now() < last_push_edge + 6) @(posedge ring_clk);
+        @(negedge ring_clk);
+        rst_n = 1;
+        released = ring_edges_now();
+      end
+    join
+    check("busy_first_cycle", answered && st == ST_BUSY, $sformatf("request decided at the first edge after rst_n answered %s", status_name(st)));
+    expect_hot("therm_reset_clears", 0);
+    note($sformatf("first access after rst_n accepted %0d ring cycles after the release", br_t7 - 1 - released));
+    expect_field("therm_reset_clears", A_THERM_LIMIT, 0, 32, 32'h03FF_03FF);
+  endtask
+
+  // Where an access sent in cycle c of an interval takes its register: a
+  // read of ESTIMATE 0 returns the estimate of interval n + shift, so the
+  // access lands between the updates of n + shift and n + shift + 1, and a
+  // write sent there is first seen by the step of n + shift + 1
+  task automatic therm_landing(int c, output int shift, output longint offset, output bit found);
+    bit [31:0] v;
+    longint n;
+    int hits;
+    found = 0;
+    for (int tries = 0; tries < 4 && !found; tries++) begin
+      wait_cycle(c);
+      n = interval_of(clk_edge);
+      reg_read(A_ESTIMATE + 0, v);
+      offset = br_lo - boundary(n);
+      hits = 0;
+      for (longint m = n - 1; m <= n + 2; m++)
+        if (est_of.exists(m) && est_of[m] == 64'(v)) begin
+          hits++;
+          shift = int'(m - n);
+        end
+      found = (hits == 1);
+    end
+    if (!found) fail($sformatf("bench: ESTIMATE reads in cycle %0d matched no single interval", c));
+  endtask
+
+  // THERM_LIMIT from A to B in cycle c: domain 3 turns hot at the first
+  // step that sees the write, which the model takes from the landing
+  task automatic therm_write_at(int c, int shift, longint offset, bit [31:0] limit_a, bit [31:0] limit_b);
+    longint n;
+    longint seen_by;
+    wait_cycle(c);
+    n = interval_of(clk_edge);
+    seen_by = n + shift + 1;
+    write_seen_by = seen_by;
+    reg_write(A_THERM_LIMIT, limit_b);
+    if (br_lo - boundary(n) != offset)
+      fail($sformatf("bench: THERM_LIMIT write in cycle %0d decided at offset %0d, its reads at %0d", c, br_lo - boundary(n), offset));
+    while (!hot_of.exists(seen_by)) @(negedge clk);
+    check("therm_write_landing", hot_of.exists(seen_by - 1) && !hot_of[seen_by - 1][3] && hot_of[seen_by][3],
+          $sformatf("model: domain 3 not hot exactly from the step of interval %0d", seen_by));
+    expect_field("therm_write_landing", A_THERM_HOT, 3, 1, 1);
+    reg_write(A_THERM_LIMIT, limit_a, PH_STEP);
+    wait_steps(4);
+  endtask
+
+  task automatic test_thermal_reset();
+    table_t t1;
+    bit [31:0] v;
+    bit [31:0] limit_a = therm_limit(600, 600);
+    bit [31:0] limit_b = therm_limit(300, 450);
+    bit exact = 0;
+    int flip_last = -1;
+
+    require_check("busy_first_cycle");
+    require_check("therm_reset_flag_set");
+    require_check("therm_ring_reset_keeps");
+    require_check("therm_reset_clears");
+    require_check("therm_reset_as_before");
+    require_check("therm_hot_read");
+    require_check("therm_write_landing");
+    require_check("therm_write_at_update_edge");
+    require_check("no_command_in_reset");
+    require_check("first_cycle_after_ring_reset");
+
+    power_on(zero_levels);
+    bist_clear();
+    load_weights(0, 0, 1, 300);
+    t1 = monotonic_table(30, 6, 12, 5, 4000, 1);
+    for (int d = 0; d < 8; d++) begin
+      set_temperature(d, 100);
+      evt_level[d] = rng.range(1, 3);
+    end
+    evt_level[0] = 3;
+    set_temperature(5, 800);
+    ready_mode = 2;
+    ready_percent = 80;
+    reg_write(A_REQ_INDEX + 0, 0, PH_STEP);
+    enable_limiter(t1, 16);
+    load_shadow(t1);
+    reg_write(A_THERM_LIMIT, therm_limit(300, 500), PH_STEP);
+    wait_intervals(4);
+    expect_hot("therm_reset_flag_set", 8'h20);
+
+    // ring_rst_n alone: the main domain keeps its flags and THERM_LIMIT
+    ring_reset_first_access();
+    wait_intervals(2);
+    expect_hot("therm_ring_reset_keeps", 8'h20);
+    expect_field("therm_ring_reset_keeps", A_THERM_LIMIT, 0, 32, therm_limit(300, 500));
+
+    // rst_n alone in mid-traffic with the flag of domain 5 set
+    wait_cycle(30);
+    therm_reset_first_access();
+
+    // Afterwards the block runs as release 1.0 until THERM_LIMIT is written
+    reg_write(A_SETTLE, 16);
+    reg_write(A_REQ_INDEX + 0, 0, PH_STEP);
+    reg_write(A_CONTROL, 1, PH_STEP);
+    wait_intervals(5);
+    expect_hot("therm_reset_as_before", 0);
+    check("therm_reset_as_before", last_cap[5] >= 2, $sformatf("domain 5 cap %0d after five intervals", last_cap[5]));
+    reg_write(A_THERM_LIMIT, therm_limit(300, 500), PH_STEP);
+    wait_steps(1);
+    expect_hot("therm_reset_as_before", 8'h20);
+    set_temperatures_clear('{5}, 100);
+
+    // A THERM_LIMIT write whose register changes at the update edge is not
+    // seen by that update. A read sent in the same cycle of an interval
+    // takes its register at the same edge as the write. ESTIMATE changes
+    // one edge before the update and THERM_HOT at it, so an access lands
+    // exactly on the update edge when its ESTIMATE read is already new and
+    // its THERM_HOT read still old; domain 2 changes its flag at every
+    // update for that. Each longer rst_n moves the ring's phase against
+    // the interval by one clk cycle, until some access lands there.
+    temp_toggle_hot = 900;
+    temp_toggle_cold = 100;
+    temp_toggle_domain = 2;
+    set_temperatures_clear('{3}, 500);
+    reg_write(A_THERM_LIMIT, limit_a, PH_STEP);
+    wait_intervals(2);
+    for (int attempt = 0; attempt < 5 && !exact; attempt++) begin
+      int shifts[64];
+      longint offsets[64];
+      int flip = -1;
+      int first = (flip_last < 12) ? 0 : flip_last - 12;
+      int last = (flip_last < 0 || flip_last > 51) ? 63 : flip_last + 12;
+      bit found;
+      longint n1;
+
+      if (attempt > 0) begin
+        while (clk_edge % 16 != 0) @(negedge clk);
+        pulse_resets(1, 0, 15 + attempt);
+        wait_clk(40);
+        reg_write(A_REQ_INDEX + 0, 0, PH_STEP);
+        reg_write(A_THERM_LIMIT, limit_a, PH_STEP);
+        reg_write(A_CONTROL, 1, PH_STEP);
+        wait_intervals(3);
+      end
+
+      // First cycle whose access lands one update later than the cycle
+      // before it
+      for (int c = first; c <= last; c += 3) begin
+        therm_landing(c, shifts[c], offsets[c], found);
+        if (c > first && found && flip < 0 && shifts[c] == shifts[c - 3] + 1) flip = c;
+      end
+      flip_last = flip;
+      if (flip < 0) begin
+        fail("bench: no cycle of the interval sends its access past the update");
+        break;
+      end
+
+      // THERM_HOT sent there: still the flag from before the update when
+      // the access lands on the update edge
+      wait_cycle(flip);
+      n1 = interval_of(clk_edge);
+      reg_read(A_THERM_HOT, v);
+      if (br_lo - boundary(n1) != offsets[flip]) fail("bench: THERM_HOT read decided at another offset than its ESTIMATE read");
+      if (hot_of.exists(n1 + shifts[flip] - 1) && hot_of.exists(n1 + shifts[flip]) &&
+          hot_of[n1 + shifts[flip] - 1][2] != hot_of[n1 + shifts[flip]][2])
+        exact = v[2] == hot_of[n1 + shifts[flip] - 1][2];
+      else fail("bench: domain 2 did not change its flag at the updates around the landing");
+      note($sformatf("attempt %0d: accesses in cycle %0d land past the update, %s", attempt, flip,
+                     exact ? "exactly at the update edge" : "after the update edge"));
+
+      // Writes from the cycle before, seen by that update, and from the
+      // flip cycle, seen only by the next
+      therm_write_at(flip - 3, shifts[flip - 3], offsets[flip - 3], limit_a, limit_b);
+      therm_write_at(flip, shifts[flip], offsets[flip], limit_a, limit_b);
+    end
+    check("therm_write_at_update_edge", exact, "no THERM_LIMIT write landed exactly at the update edge");
+    temp_toggle_domain = -1;
+    wait_intervals(2);
+    wait_commands_settled(3000);
+  endtask
+
+  // ------------------------------------------------------------------
   // Top-level sequence
 
   initial begin
@@ -3322,6 +3789,7 @@
     h_limit_en = new(0);
     h_bist_mode = new(0);
     h_ptr = new(0);
+    h_hot = new(0);
     for (int i = 0; i < 4096; i++) begin
       in_log[i].valid = 0;
       in_log[i].frame = 0;
@@ -3342,6 +3810,8 @@
       "backpressure": test_backpressure();
       "reset": test_reset();
       "limits": test_limits();
+      "thermal": test_thermal();
+      "thermal_reset": test_thermal_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
