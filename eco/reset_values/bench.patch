diff -u a/tb/pmc_tb.sv b/tb/pmc_tb.sv
--- a/tb/pmc_tb.sv
+++ b/tb/pmc_tb.sv
@@ -521,8 +521,8 @@
   int auto_entries = 0;
   int goal_offset_min = 1000;
   int goal_offset_max = -1;
-  int settle_now = 256;
-  int settle_old = 256;
+  int settle_now = rw_reset(A_SETTLE);
+  int settle_old = rw_reset(A_SETTLE);
   longint settle_window_hi = -1;
 
   // Physical view of each domain, never reset
@@ -542,6 +542,11 @@
   int regulator_commands = 0;
   int rise_ratio_count = 0;
 
+  // First rising ratio of each watched domain, in edges after the last
+  // accepted regulator command of the domain
+  bit [7:0] rise_watch = 0;
+  longint rise_wait[8];
+
   function automatic void report_command_rules(command_rules r);
     foreach (r.errors[i]) fail({"command rules: ", r.errors[i]});
     r.errors.delete();
@@ -727,6 +732,10 @@
                 $sformatf("edge %0d: domain %0d ratio %0d above %0d with accepted code %0h (point code %0h), %0d cycles after acceptance, settle %0d",
                           k, d, vf_ratio[8 * d +: 8], phys_sent_ratio[d], phys_acc_code[d], code, k - phys_acc_edge[d], phys_acc_settle[d]));
           rise_ratio_count++;
+          if (rise_watch[d]) begin
+            rise_wait[d] = k - phys_acc_edge[d];
+            rise_watch[d] = 0;
+          end
         end
         phys_sent_known[d] = 1;
         phys_sent_ratio[d] = vf_ratio[8 * d +: 8];
@@ -1076,8 +1085,8 @@
     ratio_of.delete();
     swap_at = -1;
     stop_at_step = -1;
-    settle_now = 256;
-    settle_old = 256;
+    settle_now = model.regs[A_SETTLE];
+    settle_old = settle_now;
     settle_window_hi = -1;
     bridge_main_reset();
   endfunction
@@ -4597,6 +4606,289 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Reset values of release 2.1.1: SETTLE and the six idle waits
+
+  localparam int SETTLE_RESET = 320;
+  localparam int WAIT_RESET = 20;
+
+  string wait_names[6] = '{"T_CLKSTOP_IN", "T_FLUSH_IN", "T_PGATE_IN", "T_PGATE_OUT", "T_FLUSH_OUT", "T_CLKSTOP_OUT"};
+
+  // SETTLE and the waits read back against the values they must hold
+  task automatic expect_time_registers(string after, int settle, int waits[6]);
+    bit [31:0] v;
+    reg_read(A_SETTLE, v);
+    check("reset_value_read", v == settle, $sformatf("SETTLE read %0d %s, expected %0d", v, after, settle));
+    for (int i = 0; i < 6; i++) begin
+      reg_read(A_T_WAIT + i, v);
+      check("reset_value_read", v == waits[i], $sformatf("%s read %0d %s, expected %0d", wait_names[i], v, after, waits[i]));
+    end
+  endtask
+
+  task automatic expect_reset_values(string after);
+    int waits[6] = '{default: WAIT_RESET};
+    expect_time_registers(after, SETTLE_RESET, waits);
+  endtask
+
+  // Random values in SETTLE and the waits, so that a reset has something to
+  // clear
+  task automatic write_time_registers(output int settle, output int waits[6]);
+    settle = rng.range(1, 2000);
+    reg_write(A_SETTLE, settle);
+    for (int i = 0; i < 6; i++) begin
+      waits[i] = rng.range(1, 200);
+      reg_write(A_T_WAIT + i, waits[i]);
+    end
+  endtask
+
+  // First rise of every domain after a reset, with SETTLE as the reset left
+  // it. Every request is point 1, so each domain sends point 0 at once and
+  // point 1 an interval later. Point 1 of the core half has the code of
+  // point 0 and waits out the settle count of the first command accepted
+  // after the reset; graphics raises its code first and waits after that
+  // command. The timer loads at the accepting edge and reaches 0 SETTLE
+  // edges later, and the ratio decided in the next cycle leaves one edge
+  // after that.
+  task automatic time_first_settle(string after);
+    int waited = 0;
+    ready_mode = 0;
+    for (int d = 0; d < 8; d++) begin
+      reg_write(A_REQ_INDEX + d, 1, PH_STEP);
+      rise_wait[d] = -1;
+    end
+    rise_watch = '1;
+    reg_write(A_CONTROL, 32'h3, PH_STEP);
+    while (rise_watch != 0 && waited < 64 * 16) begin
+      @(negedge clk);
+      waited++;
+    end
+    for (int d = 0; d < 8; d++)
+      check("settle_wait_from_reset", rise_wait[d] == SETTLE_RESET + 1,
+            $sformatf("domain %0d rose %0d edges after its accepted command %s, expected %0d (SETTLE %0d and one)",
+                      d, rise_wait[d], after, SETTLE_RESET + 1, SETTLE_RESET));
+    rise_watch = 0;
+    wait_commands_settled(3000);
+  endtask
+
+  // Pins of domain d at each edge: requests after the edge, acknowledges as
+  // the edge sampled them
+  typedef struct {
+    longint edge_number;
+    bit request;
+    int pair;
+    bit level;
+  } pin_change_t;
+
+  pin_change_t pin_changes[$];
+  bit pin_watch = 0;
+
+  task automatic watch_idle_pins(int d);
+    bit [2:0] req_before = req_of(d);
+    bit [2:0] ack_before = ack_of(d);
+    pin_change_t c;
+    while (pin_watch) begin
+      @(posedge clk);
+      #(clk_period_ns() / 4);
+      for (int p = 0; p < 3; p++) begin
+        c.edge_number = clk_edge;
+        c.pair = p;
+        if (req_of(d)[p] != req_before[p]) begin
+          c.request = 1;
+          c.level = req_of(d)[p];
+          pin_changes.push_back(c);
+        end
+        if (ack_of(d)[p] != ack_before[p]) begin
+          c.request = 0;
+          c.level = ack_of(d)[p];
+          pin_changes.push_back(c);
+        end
+      end
+      req_before = req_of(d);
+      ack_before = ack_of(d);
+    end
+  endtask
+
+  // Every wait of domain d, from running at depth 0, through an entry and
+  // an exit. The last pair of each direction has no request after it, so
+  // its acknowledge is held until the opposite command has landed, and the
+  // turn then comes at the end of that pair's wait. A request follows the
+  // edge that first samples the acknowledge before it by the wait plus two
+  // edges, because the acknowledges are registered before use.
+  task automatic time_idle_waits(int d, string after, int waits[6]);
+    // Request and acknowledge changes in order, as pair and level
+    int order_pair[13] = '{0, 0, 1, 1, 2, 2, 2, 2, 1, 1, 0, 0, 0};
+    bit order_level[13] = '{1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 1};
+    int wait_of_step[13] = '{-1, -1, T_CLKSTOP_IN, -1, T_FLUSH_IN, -1, T_PGATE_IN, -1, T_PGATE_OUT, -1, T_FLUSH_OUT, -1, T_CLKSTOP_OUT};
+
+    wait_pins(d, 3'b000, 3'b000, 4000);
+    wait_idle_stable(d, 4000);
+    pin_changes.delete();
+    pin_watch = 1;
+    fork
+      watch_idle_pins(d);
+    join_none
+
+    ack_hold[d] = 3'b100;
+    reg_write(A_IDLE_CTRL + d, 1);
+    wait_pins(d, 3'b111, 3'b011, 4000);
+    reg_write(A_IDLE_CTRL + d, 0);
+    ack_hold[d] = 3'b001;
+    wait_pins(d, 3'b000, 3'b001, 4000);
+    reg_write(A_IDLE_CTRL + d, 1);
+    ack_hold[d] = 3'b000;
+    wait_pins(d, 3'b001, 3'b001, 4000);
+    wait_clk(4);
+    pin_watch = 0;
+    wait_clk(2);
+
+    if (pin_changes.size() < 13) begin
+      check("idle_wait_from_reset", 0, $sformatf("domain %0d made %0d pin changes %s, 13 expected", d, pin_changes.size(), after));
+    end else begin
+      for (int i = 0; i < 13; i++) begin
+        pin_change_t c = pin_changes[i];
+        if (c.request != (i % 2 == 0) || c.pair != order_pair[i] || c.level != order_level[i]) begin
+          check("idle_wait_from_reset", 0, $sformatf("domain %0d change %0d %s: %s %0d to %0b at edge %0d out of order",
+                                                      d, i, after, c.request ? "request" : "acknowledge", c.pair, c.level, c.edge_number));
+          break;
+        end
+        if (wait_of_step[i] >= 0) begin
+          longint gap = c.edge_number - pin_changes[i - 1].edge_number;
+          check("idle_wait_from_reset", gap == waits[wait_of_step[i]] + 2,
+                $sformatf("domain %0d %s: request %0d changed %0d edges after the acknowledge %s, expected %0d (the wait and two)",
+                          d, wait_names[wait_of_step[i]], c.pair, gap, after, waits[wait_of_step[i]] + 2));
+        end
+      end
+    end
+
+    reg_write(A_IDLE_CTRL + d, 0);
+    wait_pins(d, 3'b000, 3'b000, 4000);
+    wait_idle_stable(d, 4000);
+  endtask
+
+  task automatic time_reset_waits(string after);
+    int waits[6] = '{default: WAIT_RESET};
+    time_idle_waits(0, after, waits);
+  endtask
+
+  // A main reset placed once the command checks of an interval are done,
+  // so that it cuts no goal they have not seen yet
+  task automatic reset_after_commands(bit ring);
+    ring_sync();
+    while (!replay_on) @(negedge clk);
+    while (replay_on) @(negedge clk);
+    pulse_resets(1, ring, reset_cycles());
+  endtask
+
+  // Both resets in mid-run, with the acknowledges of every domain moved to
+  // levels while they are asserted. A power-on reset loads the requests
+  // from the acknowledges, so the domains then stand at those depths as
+  // after power_on. The responder is held meanwhile, so that it leaves the
+  // acknowledges where they are put.
+  task automatic both_resets_to_levels(bit [2:0] levels[8]);
+    ring_sync();
+    for (int d = 0; d < 8; d++) ack_hold[d] = 3'b111;
+    @(negedge clk);
+    rst_n = 0;
+    ring_rst_n = 0;
+    wait_clk(4);
+    for (int d = 0; d < 8; d++) begin
+      idle_clkstop_ack[d] = levels[d][0];
+      idle_flush_ack[d] = levels[d][1];
+      idle_pgate_ack[d] = levels[d][2];
+    end
+    wait_clk(reset_cycles());
+    @(negedge clk);
+    ring_rst_n = 1;
+    rst_n = 1;
+    for (int d = 0; d < 8; d++) ack_hold[d] = 0;
+    wait_clk(8);
+    while (r_release < r_assert || ring_edge < r_release + 4) @(negedge clk);
+    wait_clk(4);
+  endtask
+
+  // The run starts from power_on, or after the 2.0 reset test from both
+  // resets in mid-run
+  task automatic test_reset_values(bit from_power_on);
+    bit [2:0] levels[8];
+    table_t t1;
+    int settle;
+    int waits[6];
+    longint start;
+    string first_reset;
+
+    require_check("reset_value_read");
+    require_check("settle_wait_from_reset");
+    require_check("idle_wait_from_reset");
+    require_check("power_on_requests_follow_acks");
+    require_check("request_held_through_reset");
+
+    // Random start: every domain but 0 and 5 at some depth
+    for (int d = 0; d < 8; d++) levels[d] = thermometer(rng.range(0, 3));
+    levels[0] = 3'b000;
+    levels[5] = 3'b000;
+    if (from_power_on) begin
+      first_reset = "after the power-on reset";
+      power_on(levels);
+    end else begin
+      first_reset = "after both resets at the start of the section";
+      note("reset values: both resets after the reset test");
+      both_resets_to_levels(levels);
+    end
+    expect_reset_values(first_reset);
+
+    // Point 1 of the core half keeps the code of point 0
+    bist_clear();
+    load_weights(0, 1, 1, 100);
+    t1 = monotonic_table(30, 6, 12, 5, 4000, 1);
+    t1[1].code = t1[0].code;
+    load_shadow(t1);
+    for (int d = 0; d < 8; d++) evt_level[d] = rng.range(1, 3);
+    time_first_settle(first_reset);
+    time_reset_waits(first_reset);
+
+    // rst_n alone in mid-traffic: random values written, the regulator
+    // slow, the requests moving and domain 5 held in its flush handshake
+    write_time_registers(settle, waits);
+    for (int d = 0; d < 8; d++) reg_write(A_REQ_INDEX + d, rng.range(2, 31), PH_STEP);
+    ready_mode = 2;
+    ready_percent = 70;
+    ack_hold[5] = 3'b010;
+    reg_write(A_IDLE_CTRL + 5, 1);
+    wait_pins(5, 3'b011, 3'b001, 4000);
+    wait_intervals(3);
+    expect_time_registers("before rst_n", settle, waits);
+    reset_after_commands(0);
+    wait_clk(20);
+    check("request_held_through_reset", req_of(5) == 3'b011, $sformatf("domain 5 requests %03b after rst_n", req_of(5)));
+    ack_hold[5] = 0;
+    expect_reset_values("after rst_n alone");
+    time_first_settle("after rst_n alone");
+    time_reset_waits("after rst_n alone");
+
+    // ring_rst_n alone: the main domain keeps what was written
+    write_time_registers(settle, waits);
+    ready_mode = 2;
+    ready_percent = 70;
+    for (int d = 0; d < 8; d++) reg_write(A_REQ_INDEX + d, rng.range(0, 31), PH_STEP);
+    wait_intervals(2);
+    ring_sync();
+    @(negedge ring_clk);
+    start = now_ps();
+    ring_rst_n = 0;
+    while (now_ps() < start + reset_cycles() * 2 * clk_half_ps) @(negedge ring_clk);
+    ring_rst_n = 1;
+    expect_time_registers("after ring_rst_n alone", settle, waits);
+
+    // Both resets in mid-traffic, with new values written before
+    write_time_registers(settle, waits);
+    wait_intervals(2);
+    reset_after_commands(1);
+    wait_clk(20);
+    expect_reset_values("after both resets");
+    time_first_settle("after both resets");
+    time_reset_waits("after both resets");
+  endtask
+
+  // ------------------------------------------------------------------
   // Top-level sequence
 
   initial begin
@@ -4663,10 +4955,14 @@
       "swap": test_swap();
       "idle": test_idle();
       "backpressure": test_backpressure();
-      "reset": test_reset();
+      "reset": begin
+        test_reset();
+        test_reset_values(0);
+      end
       "limits": test_limits();
       "thermal": test_thermal();
       "thermal_reset": test_thermal_reset();
+      "reset_values": test_reset_values(1);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
