// Self-checking top-level testbench of the PMC
module pmc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pmc_model_pkg::*;

  // Ports
  logic         clk = 0;
  logic         ring_clk = 0;
  logic         rst_n = 0;
  logic         ring_rst_n = 0;
  logic [255:0] evt_count = '0;
  logic [7:0]   idle_clkstop_req;
  logic [7:0]   idle_flush_req;
  logic [7:0]   idle_pgate_req;
  logic [7:0]   idle_clkstop_ack = '0;
  logic [7:0]   idle_flush_ack = '0;
  logic [7:0]   idle_pgate_ack = '0;
  logic [39:0]  vf_index;
  logic [63:0]  vf_ratio;
  logic [7:0]   vf_valid;
  logic [15:0]  vreg_cmd;
  logic         vreg_valid;
  logic         vreg_ready = 1;
  logic [79:0]  therm_temp = '0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 0;
  logic         ring_in_valid = 0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         ring_out_valid;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         bist_mode = 0;
  logic         bist_start = 0;
  logic         bist_done;
  logic         bist_fail;

  pmc dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .evt_count        (evt_count),
    .idle_clkstop_req (idle_clkstop_req),
    .idle_flush_req   (idle_flush_req),
    .idle_pgate_req   (idle_pgate_req),
    .idle_clkstop_ack (idle_clkstop_ack),
    .idle_flush_ack   (idle_flush_ack),
    .idle_pgate_ack   (idle_pgate_ack),
    .vf_index         (vf_index),
    .vf_ratio         (vf_ratio),
    .vf_valid         (vf_valid),
    .vreg_cmd         (vreg_cmd),
    .vreg_valid       (vreg_valid),
    .vreg_ready       (vreg_ready),
    .therm_temp       (therm_temp),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .ring_out_valid   (ring_out_valid),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .bist_mode        (bist_mode),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // ------------------------------------------------------------------
  // Run control and reporting

  string test_name = "workload";
  real period_ns = 1.25;
  int seed = 1;
  prng rng;
  int error_count = 0;
  bit started = 0;
  bit debug = 0;
  int check_pass[string];
  int check_fail[string];
  string required_checks[$];

  function automatic void fail(string msg);
    error_count++;
    if (error_count <= 40) $display("BENCH FAIL t=%0t: %s", $time, msg);
  endfunction

  // A bounded wait that ran out, named by its task and what it waited for
  function automatic void wait_expired(string where, string what);
    fail($sformatf("wait ran out in %s (test %s): %s", where, test_name, what));
  endfunction

  function automatic void note(string msg);
    $display("[%0t] %s", $time, msg);
  endfunction

  function automatic void check(string name, bit ok, string msg = "");
    if (ok) check_pass[name] = check_pass.exists(name) ? check_pass[name] + 1 : 1;
    else begin
      check_fail[name] = check_fail.exists(name) ? check_fail[name] + 1 : 1;
      fail($sformatf("check %s: %s", name, msg));
    end
  endfunction

  function automatic void require_check(string name);
    required_checks.push_back(name);
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  // Both clocks run from schedules in whole picoseconds, so that the bench
  // knows the time of every edge ahead. The ring period is ring_step_ps
  // longer than 4 ns for ring_sweep cycles and as much shorter for as many
  // again. The ring edges thereby drift against clk by one ring period and
  // back, through every phase of clk and every cycle of an interval, while
  // the mean period stays at 4 ns. +ring_step_ps=0 gives a fixed ring clock
  // 0.3 ns off the clk edges.
  localparam longint RING_FIRST_PS = 2300;
  localparam longint RING_PERIOD_PS = 4000;

  // A ring edge that would fall within this of a clk edge is moved past
  // it. Coincident edges would race in a zero-delay simulation, and the
  // bench could not tell which side of the edge a synchronizer took.
  localparam longint EDGE_GUARD_PS = 5;

  longint clk_half_ps = 625;
  longint ring_step_ps = 12;
  longint ring_sweep = 105;

  function automatic void read_clock_plusargs();
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ps = longint'(period_ns * 500.0);
    ring_step_ps = 2 * ((clk_half_ps / 100 > 1) ? clk_half_ps / 100 : 1);
    void'($value$plusargs("ring_step_ps=%d", ring_step_ps));
    ring_step_ps = ring_step_ps / 2 * 2;
    ring_sweep = (ring_step_ps > 0) ? RING_PERIOD_PS / ring_step_ps : 1;
  endfunction

  // Through a variable: one simulator truncates $realtime to the time unit
  // inside a cast
  function automatic longint now_ps();
    real t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  // Offset of ring posedge c + 1 from the fixed clock, a triangle in c
  function automatic longint ring_wander(longint c);
    longint m = c % (2 * ring_sweep);
    return ring_step_ps * ((m < ring_sweep) ? m : 2 * ring_sweep - m);
  endfunction

  function automatic longint clear_of_clk(longint t);
    longint r = t % clk_half_ps;
    if (r < EDGE_GUARD_PS) return t + EDGE_GUARD_PS - r;
    if (r > clk_half_ps - EDGE_GUARD_PS) return t + clk_half_ps - r + EDGE_GUARD_PS;
    return t;
  endfunction

  function automatic longint ring_rise_ps(longint j);
    return clear_of_clk(RING_FIRST_PS + RING_PERIOD_PS * (j - 1) + ring_wander(j - 1));
  endfunction

  function automatic longint ring_fall_ps(longint j);
    longint rise = RING_FIRST_PS + RING_PERIOD_PS * (j - 1) + ring_wander(j - 1);
    longint next = RING_FIRST_PS + RING_PERIOD_PS * j + ring_wander(j);
    return clear_of_clk((rise + next) / 2);
  endfunction

  initial begin
    read_clock_plusargs();
    forever #(clk_half_ps / 1000.0) clk = ~clk;
  end

  initial begin
    read_clock_plusargs();
    for (longint j = 1; ; j++) begin
      #((ring_rise_ps(j) - now_ps()) / 1000.0) ring_clk = 1;
      #((ring_fall_ps(j) - now_ps()) / 1000.0) ring_clk = 0;
    end
  end

  longint clk_edge = 0;
  longint ring_edge = 0;
  bit rst_at_clk = 0;
  bit ring_rst_at_clk = 0;
  bit rst_at_ring = 0;
  bit ring_rst_at_ring = 0;
  longint ring_clk_at[4096];

  // Entry of the main logic into reset. The ring half is reset two ring
  // edges after either reset pin is sampled low, a ring flop records it,
  // and two clk flops pass that flag on. The main reset from rst_n is
  // asserted once its own two clk flops are set and either that flag or
  // the clk copy of ring_rst_n (two flops of its own) is, and the logic
  // takes it at the next edge. With ring_rst_n low as well the entry is
  // therefore that of rst_n alone before release 2.3. Release follows rst_n
  // alone. The bench starts from no reset, which makes the first entry its
  // latest.
  bit [1:0] ring_pin_in_ring = 2'b11;
  bit [1:0] main_pin_in_ring = 2'b11;
  bit ring_half_flag = 0;
  bit [1:0] ring_half_in_clk = 2'b00;
  bit [1:0] main_pin_in_clk = 2'b11;
  bit [1:0] ring_pin_in_clk = 2'b11;
  bit main_reset_next = 0;
  bit main_reset_now = 0;

  always @(posedge clk) begin
    clk_edge = clk_edge + 1;
    rst_at_clk = rst_n;
    ring_rst_at_clk = ring_rst_n;
    main_reset_now = main_reset_next;
    ring_half_in_clk = {ring_half_in_clk[0], ring_half_flag};
    main_pin_in_clk = {main_pin_in_clk[0], rst_n};
    ring_pin_in_clk = {ring_pin_in_clk[0], ring_rst_n};
    main_reset_next = !main_pin_in_clk[1] && (ring_half_in_clk[1] || !ring_pin_in_clk[1]);
  end

  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
    ring_clk_at[ring_edge % 4096] = clk_edge;
    rst_at_ring = rst_n;
    ring_rst_at_ring = ring_rst_n;
    ring_half_flag = !(ring_pin_in_ring[1] && main_pin_in_ring[1]);
    ring_pin_in_ring = {ring_pin_in_ring[0], ring_rst_n};
    main_pin_in_ring = {main_pin_in_ring[0], rst_n};
  end

  function automatic longint clk_of_ring(longint r);
    return ring_clk_at[r % 4096];
  endfunction

  // Edge times: clk posedge k at (k - 1/2) periods, ring posedge j from the schedule
  function automatic real ring_time(longint j);
    return ring_rise_ps(j) / 1000.0;
  endfunction

  // Ring posedges so far, free of the order in which processes wake at an edge
  function automatic longint ring_edges_now();
    return ring_edges_at(now_ps());
  endfunction

  function automatic longint ring_edges_at(longint t);
    longint j;
    if (t < ring_rise_ps(1)) return 0;
    j = (t - RING_FIRST_PS) / RING_PERIOD_PS + 1;
    while (ring_rise_ps(j + 1) <= t) j++;
    while (j > 0 && ring_rise_ps(j) > t) j--;
    return j;
  endfunction

  function automatic longint clk_edges_at(real t);
    longint t_ps = longint'(t * 1000.0);
    if (t_ps < clk_half_ps) return 0;
    return (t_ps - clk_half_ps) / (2 * clk_half_ps) + 1;
  endfunction

  // Clock edge at which the main logic enters reset when rst_n alone falls
  // at t ps: the ring half's flag is set at the third ring posedge after t
  // and two clk flops pass it on
  function automatic longint predicted_entry(longint t);
    return clk_edges_at(ring_time(ring_edges_at(t) + 3)) + 3;
  endfunction

  // Clock cycles that a time in ns spans at the run's period, rounded up
  function automatic int clk_cycles_of(real ns);
    return int'((longint'(ns * 1000.0) + 2 * clk_half_ps - 1) / (2 * clk_half_ps));
  endfunction

  function automatic real clk_period_ns();
    return 2 * clk_half_ps / 1000.0;
  endfunction

  // Clock cycles of the 12 ring cycles of a bridge write, from its byte 6
  // on, that the reset sweep covers
  function automatic int transfer_cycles();
    return clk_cycles_of(12 * RING_PERIOD_PS / 1000.0);
  endfunction

  // The main logic enters reset about three ring cycles after rst_n falls,
  // so the rst_n sweep starts that many clk cycles before byte 6 and the
  // entry still meets every cycle of the transfer
  function automatic int entry_lag_cycles();
    return clk_cycles_of(3 * RING_PERIOD_PS / 1000.0);
  endfunction

  // Ring cycles never run longer than this
  function automatic longint ring_period_max_ps();
    return RING_PERIOD_PS + ring_step_ps + 2 * EDGE_GUARD_PS;
  endfunction

  // Shortest resets of the interface in clk cycles, whichever part is
  // longer: rst_n 16 clk cycles and 6 ring cycles, ring_rst_n 16 clk cycles
  // and 4 ring cycles
  function automatic int reset_cycles();
    int ring_part = clk_cycles_of(6 * ring_period_max_ps() / 1000.0);
    return (ring_part > 16) ? ring_part : 16;
  endfunction

  function automatic int ring_reset_cycles();
    int ring_part = clk_cycles_of(4 * ring_period_max_ps() / 1000.0);
    return (ring_part > 16) ? ring_part : 16;
  endfunction

  // ------------------------------------------------------------------
  // Clock alignment at the crossings. The phase of a ring event is its
  // offset after the last clk rising edge, in eighths of the clk period.
  // The request synchronizer takes the phase of the ring edge that flips
  // the request toggle (two edges after byte 6), the acknowledge
  // synchronizer those of the ring edges from the next one to the header
  // of the RESULT that reports the request complete, the ring_clk
  // synchronizer of rst_n that of the first ring edge after each change
  // of rst_n, and the clk synchronizer of ring_rst_n that of each change
  // of ring_rst_n, which the bench makes on a ring edge.

  localparam int SYNC_REQUEST = 0;
  localparam int SYNC_ACK = 1;
  localparam int SYNC_MAIN_RESET = 2;
  localparam int SYNC_RING_RESET = 3;
  string sync_names[4] = '{"request", "acknowledge", "rst_n", "ring_rst_n"};
  int phase_count[4][8];
  int phase_events[4];

  function automatic int phase_of(longint t);
    longint period = 2 * clk_half_ps;
    longint offset = (t - clk_half_ps) % period;
    if (offset < 0) offset += period;
    return int'(offset * 8 / period);
  endfunction

  function automatic bit all_phases(int sync);
    for (int b = 0; b < 8; b++) if (phase_count[sync][b] == 0) return 0;
    return 1;
  endfunction

  function automatic void phase_seen(int sync, bit [7:0] seen_bins);
    phase_events[sync]++;
    for (int b = 0; b < 8; b++) if (seen_bins[b]) phase_count[sync][b]++;
  endfunction

  always @(rst_n) if (started) phase_seen(SYNC_MAIN_RESET, 8'(1) << phase_of(ring_rise_ps(ring_edges_now() + 1)));
  always @(ring_rst_n) if (started) phase_seen(SYNC_RING_RESET, 8'(1) << phase_of(now_ps()));

  function automatic void report_phases();
    for (int s = 0; s < 4; s++) begin
      string line = "";
      int seen = 0;
      for (int b = 0; b < 8; b++) begin
        line = {line, $sformatf(" %0d", phase_count[s][b])};
        if (phase_count[s][b] > 0) seen++;
      end
      $display("PHASES %s: %0d of 8 seen in %0d crossings, per eighth of the clk period:%s", sync_names[s], seen, phase_events[s], line);
      if (s <= SYNC_ACK)
        check("clock_phases", seen == 8, $sformatf("the %s synchronizer saw %0d of 8 phases in %0d crossings", sync_names[s], seen, phase_events[s]));
    end
  endfunction

  // ------------------------------------------------------------------
  // Model and checker state

  pmc_model model;
  command_rules cmd_live;
  idle_rules idle[8];

  value_history h_est[8];
  value_history h_avg[8];
  value_history h_pavg[3];
  value_history h_cap[8];
  value_history h_target[8];
  value_history h_sent[8];
  value_history h_temp[8];
  value_history h_active;
  value_history h_swap;
  value_history h_limit_en;
  value_history h_bist_mode;
  value_history h_ptr;
  value_history h_hot;

  localparam bit [63:0] UNKNOWN = 64'hFFFF_FFFF_FFFF_FFFF;

  // Main reset, in clk edges: rst_n sampled low, the logic in reset, rst_n
  // sampled high
  longint m_assert = -1;
  longint m_enter = -1;
  longint m_release = -1;
  bit m_prev = 1;
  bit m_in_reset = 0;
  bit m_active = 0;
  longint boundary0 = -1;
  int main_resets = 0;
  bit power_on_reset = 0;

  // Ring reset, in ring edges, and the main reset seen from the ring side
  longint r_assert = -1;
  longint r_release = -1;
  bit r_prev = 1;
  longint mr_assert = -1;
  longint mr_release = -1;
  bit mr_prev = 1;

  function automatic bit ring_logic_reset(longint j);
    return r_assert >= 0 && j >= r_assert + 2 && (r_release < r_assert || j <= r_release + 1);
  endfunction

  function automatic longint interval_of(longint k);
    return (k - boundary0) / 64;
  endfunction

  function automatic longint cycle_of(longint k);
    return (k - boundary0) % 64;
  endfunction

  function automatic longint boundary(longint n);
    return boundary0 + 64 * n;
  endfunction

  // ------------------------------------------------------------------
  // Stimulus state

  int evt_level[8];
  bit [31:0] evt_pattern[8];
  bit evt_use_pattern[8];
  int evt_single_cycle = -1;
  int evt_single_parity = 0;
  bit evt_keep_boundary_quiet = 0;

  bit [2:0] ack_hold[8];
  int ack_delay[8][3];
  int ack_min = 1;
  int ack_max = 6;

  int ready_mode = 0;
  longint ready_edge = -1;
  int ready_percent = 100;

  bit [9:0] temp_value[8];
  int temp_glitch_domain = -1;
  bit [9:0] temp_glitch_value;

  // A domain whose temperature alternates every interval, changed in cycle
  // 40 so that the update after it takes a hot reading in odd intervals
  int temp_toggle_domain = -1;
  bit [9:0] temp_toggle_hot;
  bit [9:0] temp_toggle_cold;

  bit ring_junk = 0;

  function automatic bit [2:0] req_of(int d);
    return {idle_pgate_req[d], idle_flush_req[d], idle_clkstop_req[d]};
  endfunction

  function automatic bit [2:0] ack_of(int d);
    return {idle_pgate_ack[d], idle_flush_ack[d], idle_clkstop_ack[d]};
  endfunction

  function automatic bit [31:0] draw_events(int d);
    bit [31:0] r;
    if (evt_use_pattern[d]) return evt_pattern[d];
    case (evt_level[d])
      0: return 0;
      1: begin
        r = rng.next() & rng.next() & rng.next();
        return r;
      end
      2: return rng.next() & rng.next();
      3: return rng.next();
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Inputs for the next clk edge
  function automatic void drive_clk_inputs();
    longint k = clk_edge + 1;
    longint c = (boundary0 >= 0 && k >= boundary0) ? cycle_of(k) : -1;
    longint n = (boundary0 >= 0 && k >= boundary0) ? interval_of(k) : -1;
    bit [2:0] a;

    // Events
    for (int d = 0; d < 8; d++) begin
      bit [31:0] v = draw_events(d);
      if (evt_single_cycle >= 0) v = (c == evt_single_cycle && n % 2 == evt_single_parity) ? 32'hFFFF_FFFF : 0;
      if (evt_keep_boundary_quiet && (c >= 62 || c <= 1)) v = 0;
      evt_count[32 * d +: 32] = v;
    end

    // Idle acknowledges follow their requests after a delay, once the first
    // reset has acted: before that the requests hold whatever the flops
    // started with
    for (int d = 0; d < 8 && m_enter >= 0 && clk_edge >= m_enter; d++) begin
      a = ack_of(d);
      for (int p = 0; p < 3; p++) begin
        bit r = req_of(d)[p];
        if ($isunknown(r)) continue;
        if (r != a[p] && !ack_hold[d][p]) begin
          if (ack_delay[d][p] < 0) ack_delay[d][p] = rng.range(ack_min, ack_max);
          if (ack_delay[d][p] == 0) begin
            a[p] = r;
            ack_delay[d][p] = -1;
          end else ack_delay[d][p]--;
        end else ack_delay[d][p] = -1;
      end
      idle_clkstop_ack[d] = a[0];
      idle_flush_ack[d] = a[1];
      idle_pgate_ack[d] = a[2];
    end

    // Regulator
    case (ready_mode)
      0: vreg_ready = 1;
      1: vreg_ready = 0;
      3: vreg_ready = (k == ready_edge);
      default: vreg_ready = rng.chance(ready_percent);
    endcase

    // Temperatures, with an optional one-cycle glitch
    if (temp_toggle_domain >= 0 && c == 40) begin
      temp_value[temp_toggle_domain] = (n % 2 == 0) ? temp_toggle_hot : temp_toggle_cold;
      h_temp[temp_toggle_domain].set(temp_value[temp_toggle_domain], k, k + 5);
    end
    for (int d = 0; d < 8; d++) therm_temp[10 * d +: 10] = temp_value[d];
    if (temp_glitch_domain >= 0) begin
      therm_temp[10 * temp_glitch_domain +: 10] = temp_glitch_value;
      temp_glitch_domain = -1;
    end

    scan_in = rng.next();
  endfunction

  // ------------------------------------------------------------------
  // Estimate windows: counts per interval, domain and counter

  longint unsigned window_counts[4][8][16];
  int est_index[2][8];
  int pin_sent_index[8];
  bit quiet_now[8];
  int quiet_count[8];
  bit tel_pending = 0;
  int telem_written[longint];
  longint tel_interval;
  longint unsigned tel_estimate[8];

  function automatic void accumulate_events(longint k);
    longint c = cycle_of(k);
    longint n = interval_of(k);
    for (int d = 0; d < 8; d++) begin
      bit [31:0] v = evt_count[32 * d +: 32];
      if (v != 0) quiet_now[d] = 0;
      for (int j = 0; j < 16; j++) begin
        int s = slot_of(d, j / 2);
        int count = v[2 * j +: 2];
        if (count == 0) continue;
        if (c < s) window_counts[n % 4][d][j] += count;
        else window_counts[(n + 1) % 4][d][j] += count;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Command checking with replay over the cycle at which goals are taken

  cmd_event_t cmd_buffer[$];
  command_rules cmd_snapshot;
  goal_t goals_new[8];
  bit replay_on = 0;
  longint replay_boundary;
  bit replay_ready_low = 0;
  bit [7:0] replay_changed;
  int close_to_command = -1;
  bit vreg_ready_sampled = 1;
  int auto_entries = 0;
  int goal_offset_min = 1000;
  int goal_offset_max = -1;
  int settle_now = rw_reset(A_SETTLE);
  int settle_old = rw_reset(A_SETTLE);
  longint settle_window_hi = -1;

  // Physical view of each domain, never reset
  bit phys_sent_known[8];
  bit [7:0] phys_sent_ratio[8];
  bit phys_acc_known[8];
  bit [7:0] phys_acc_code[8];
  longint phys_acc_edge[8];
  int phys_acc_settle[8];
  bit phys_exempt[8];
  bit prev_vreg_valid = 0;
  bit [15:0] prev_vreg_cmd = 0;
  bit [39:0] prev_vf_index = 0;
  bit [63:0] prev_vf_ratio = 0;
  bit outputs_judged = 0;
  int ratio_commands = 0;
  int regulator_commands = 0;
  int rise_ratio_count = 0;
  int all_rises_judged = 0;

  // First rising ratio of each watched domain, in edges after the last
  // accepted regulator command of the domain
  bit [7:0] rise_watch = 0;
  longint rise_wait[8];

  function automatic void report_command_rules(command_rules r);
    foreach (r.errors[i]) fail({"command rules: ", r.errors[i]});
    r.errors.delete();
  endfunction

  function automatic void report_idle_rules(idle_rules r);
    foreach (r.errors[i]) fail(r.errors[i]);
    r.errors.delete();
  endfunction

  bit replay_goals_known = 0;

  function automatic bit same_goals(goal_t x[8], goal_t y[8]);
    for (int d = 0; d < 8; d++)
      if (x[d].valid != y[d].valid || x[d].index != y[d].index || x[d].code != y[d].code || x[d].ratio != y[d].ratio) return 0;
    return 1;
  endfunction

  function automatic void finish_replay();
    command_rules best;
    int best_errors = 1 << 30;
    int best_g = -1;
    longint first_edge;
    longint last_edge;
    bit changed;
    if (!replay_on) return;
    replay_on = 0;
    if (!replay_goals_known) goals_new = cmd_snapshot.goal;
    changed = !same_goals(goals_new, cmd_snapshot.goal);
    if (cmd_buffer.size() == 0) begin
      cmd_live = cmd_snapshot;
      cmd_live.take_goals(goals_new);
      return;
    end
    first_edge = cmd_buffer[0].edge_number;
    last_edge = cmd_buffer[cmd_buffer.size() - 1].edge_number;
    for (longint g = first_edge - 1; g < replay_boundary + CMD_BOUND && g < last_edge; g++) begin
      command_rules trial = cmd_snapshot.copy();
      bit taken = 0;
      foreach (cmd_buffer[i]) begin
        if (!taken && cmd_buffer[i].edge_number >= g + 1) begin
          trial.take_goals(goals_new);
          taken = 1;
        end
        trial.step(cmd_buffer[i]);
      end
      if (!taken) trial.take_goals(goals_new);
      if (trial.errors.size() < best_errors) begin
        best = trial;
        best_errors = trial.errors.size();
        best_g = int'(g - replay_boundary);
      end
      if (best_errors == 0 || !changed) break;
    end
    cmd_live = best;
    if (debug) note($sformatf("replay of interval at %0d: goals known %0b, changed %0b, %0d events from %0d, best offset %0d with %0d errors",
                              replay_boundary, replay_goals_known, changed, cmd_buffer.size(), first_edge, best_g, best_errors));
    if (best_errors == 0 && changed && replay_changed != 0) begin
      if (best_g < goal_offset_min) goal_offset_min = best_g;
      if (best_g > goal_offset_max) goal_offset_max = best_g;
    end
    report_command_rules(cmd_live);

    // Interval close to first command, for the domains whose point moved
    if (replay_changed != 0 && !replay_ready_low && best_errors == 0) begin
      int worst = -1;
      for (int d = 0; d < 8; d++) begin
        if (!replay_changed[d] || cmd_live.blocked[d]) continue;
        if (cmd_live.first_command[d] < 0) begin
          worst = 1000;
          note($sformatf("domain %0d: goal %0d/%02h/%0d, sent %0b %0d/%0d, accepted %0b %02h at %0d, no command",
                         d, cmd_live.goal[d].index, cmd_live.goal[d].code, cmd_live.goal[d].ratio, cmd_live.sent_known[d],
                         cmd_live.sent_index[d], cmd_live.sent_ratio[d], cmd_live.acc_known[d], cmd_live.acc_code[d], cmd_live.acc_edge[d]));
        end
        else if (cmd_live.first_command[d] - replay_boundary > worst) worst = int'(cmd_live.first_command[d] - replay_boundary);
      end
      check("close_to_command", worst <= CMD_BOUND,
            $sformatf("interval at edge %0d: a changed domain sent its first command %0d cycles after the boundary", replay_boundary, worst));
      if (worst > close_to_command) close_to_command = worst;
      begin
        bit all_rise = 1;
        for (int d = 0; d < 8; d++)
          if (!cmd_snapshot.goal[d].valid || goals_new[d].index <= cmd_snapshot.goal[d].index || cmd_live.blocked[d]) all_rise = 0;
        if (all_rise) begin
          check("all_domains_rise_latency", worst <= CMD_BOUND, $sformatf("eight domains rose, the last first command came %0d cycles after the boundary", worst));
          all_rises_judged++;
        end
      end
    end
    cmd_buffer.delete();
  endfunction

  // Command events from the earliest cycle a goal can be taken are kept
  // until the interval's goals are known
  function automatic void begin_replay(longint b);
    if (replay_on) finish_replay();
    replay_on = 1;
    replay_goals_known = 0;
    replay_boundary = b;
    replay_ready_low = 0;
    replay_changed = 0;
    cmd_snapshot = cmd_live.copy();
    cmd_buffer.delete();
  endfunction

  function automatic void set_replay_goals(longint b, goal_t g[8]);
    if (!replay_on || replay_boundary != b) return;
    goals_new = g;
    replay_goals_known = 1;
    for (int d = 0; d < 8; d++)
      if (g[d].valid && (!cmd_snapshot.goal[d].valid || g[d].index != cmd_snapshot.goal[d].index)) replay_changed[d] = 1;
  endfunction

  // Code of a table point whose ratio is r: from the table of the latest
  // goals if it holds the point, else the highest over both tables
  function automatic int point_code(int d, int index, bit [7:0] ratio, output bit found);
    int code = -1;
    found = 0;
    for (int k = 0; k < 2; k++) begin
      int t = (k == 0) ? model.goal_table : model.goal_table_prev;
      vf_entry_t e = model.entry(t, d, index);
      if (model.entry_known(t, d, index) && e.ratio == ratio) begin
        found = 1;
        return int'(e.code);
      end
    end
    for (int t = 0; t < 2; t++) begin
      vf_entry_t e = model.entry(t, d, index);
      if (model.entry_known(t, d, index) && e.ratio == ratio) begin
        found = 1;
        if (int'(e.code) > code) code = int'(e.code);
      end
    end
    return code;
  endfunction

  function automatic bit regulator_in_table(bit [15:0] cmd);
    int d = cmd[15:13];
    for (int t = 0; t < 2; t++) begin
      vf_entry_t e = model.entry(t, d, cmd[12:8]);
      if (model.entry_known(t, d, cmd[12:8]) && e.code == cmd[7:0]) return 1;
    end
    return 0;
  endfunction

  // Pin rules that hold at every edge, independent of goals
  function automatic void check_outputs(longint k);
    bit in_reset = m_in_reset;
    bit clearing;

    if ($isunknown({vf_valid, vreg_valid, idle_clkstop_req, idle_flush_req, idle_pgate_req, bist_done, bist_fail})) begin
      fail($sformatf("edge %0d: unknown control output after reset: vf_valid %b vreg_valid %b idle requests %b %b %b bist %b%b",
                     k, vf_valid, vreg_valid, idle_clkstop_req, idle_flush_req, idle_pgate_req, bist_done, bist_fail));
      return;
    end

    if (in_reset) begin
      if (vf_valid != 0 || vreg_valid) check("no_command_in_reset", 0, $sformatf("edge %0d: command output during reset", k));
      else check("no_command_in_reset", 1);
      check("buses_cleared_in_reset", vf_index === '0 && vf_ratio === '0 && vreg_cmd === '0,
            $sformatf("edge %0d: vf_index %h, vf_ratio %h, vreg_cmd %04h during reset", k, vf_index, vf_ratio, vreg_cmd));
    end
    clearing = in_reset || (m_enter >= 0 && k >= m_enter - 2 && k <= m_enter);

    // A held regulator command stays unchanged
    if (prev_vreg_valid && !vreg_ready_sampled && !in_reset && !(k <= m_enter - 1 && k >= m_enter - 2 && m_enter >= 0)) begin
      check("vreg_held", vreg_valid && vreg_cmd == prev_vreg_cmd,
            $sformatf("edge %0d: regulator command %04h changed to %04h/%0b while not ready", k, prev_vreg_cmd, vreg_cmd, vreg_valid));
    end

    // Values that appear must come from a table entry
    for (int d = 0; d < 8; d++) begin
      bit found;
      int code;
      if (vf_valid[d]) begin
        code = point_code(d, vf_index[5 * d +: 5], vf_ratio[8 * d +: 8], found);
        check("outputs_from_table", found,
              $sformatf("edge %0d: domain %0d ratio command %0d/%0d is in no table entry", k, d, vf_index[5 * d +: 5], vf_ratio[8 * d +: 8]));
        ratio_commands++;

        // No ratio above the last one without the voltage and settle behind it
        if (phys_sent_known[d] && vf_ratio[8 * d +: 8] > phys_sent_ratio[d] && !phys_exempt[d]) begin
          bit ok = phys_acc_known[d] && code <= phys_acc_code[d] && k - phys_acc_edge[d] >= phys_acc_settle[d] &&
                   !(prev_vreg_valid && prev_vreg_cmd[15:13] == d);
          check("ratio_behind_voltage", ok,
                $sformatf("edge %0d: domain %0d ratio %0d above %0d with accepted code %0h (point code %0h), %0d cycles after acceptance, settle %0d",
                          k, d, vf_ratio[8 * d +: 8], phys_sent_ratio[d], phys_acc_code[d], code, k - phys_acc_edge[d], phys_acc_settle[d]));
          rise_ratio_count++;
          if (rise_watch[d]) begin
            rise_wait[d] = k - phys_acc_edge[d];
            rise_watch[d] = 0;
          end
        end
        phys_sent_known[d] = 1;
        phys_sent_ratio[d] = vf_ratio[8 * d +: 8];
        phys_exempt[d] = 0;
      end else if (outputs_judged && (vf_index[5 * d +: 5] !== prev_vf_index[5 * d +: 5] || vf_ratio[8 * d +: 8] !== prev_vf_ratio[8 * d +: 8])) begin
        check("outputs_from_table", clearing && vf_index[5 * d +: 5] === '0 && vf_ratio[8 * d +: 8] === '0,
              $sformatf("edge %0d: domain %0d vf_index or vf_ratio changed without vf_valid", k, d));
      end
    end

    // Regulator acceptance and new commands
    if (prev_vreg_valid && vreg_ready_sampled) begin
      int d = prev_vreg_cmd[15:13];
      phys_acc_known[d] = 1;
      phys_acc_code[d] = prev_vreg_cmd[7:0];
      phys_acc_edge[d] = k;
      phys_acc_settle[d] = (k <= settle_window_hi) ? ((settle_old < settle_now) ? settle_old : settle_now) : settle_now;
      regulator_commands++;
    end
    if (outputs_judged && vreg_cmd !== prev_vreg_cmd) begin
      check("outputs_from_table", !$isunknown(vreg_cmd) && (regulator_in_table(vreg_cmd) || (clearing && vreg_cmd === '0)),
            $sformatf("edge %0d: vreg_cmd changed to %04h, which is in no table entry", k, vreg_cmd));
    end

    prev_vreg_valid = vreg_valid;
    prev_vreg_cmd = vreg_cmd;
    prev_vf_index = vf_index;
    prev_vf_ratio = vf_ratio;
    outputs_judged = 1;
  endfunction

  // LIMIT_EN as the command logic sees it: unsure from the moment a write
  // of CONTROL is sent until its landing window has passed
  int cmd_enable = NO;
  int cmd_enable_final = NO;
  longint cmd_enable_edge = -1;

  function automatic void enable_unsure(int final_value, longint sure_after);
    cmd_enable = MAYBE;
    cmd_enable_final = final_value;
    cmd_enable_edge = sure_after;
  endfunction

  bit first_vf_armed = 0;
  bit [7:0] first_vf_seen = 0;
  int first_vf_index[8];
  longint trace_from = -1;
  longint trace_to = -1;

  function automatic void command_edge(longint k);
    cmd_event_t ev;
    if (k >= trace_from && k <= trace_to && debug)
      note($sformatf("edge %0d: idle requests %b %b %b acks %b %b %b", k, idle_pgate_req, idle_flush_req, idle_clkstop_req,
                     idle_pgate_ack, idle_flush_ack, idle_clkstop_ack));
    if (k >= trace_from && k <= trace_to)
      note($sformatf("edge %0d (cycle %0d): vf_valid %08b vreg %0b %04h ready %0b | %s", k, cycle_of(k), vf_valid, vreg_valid, vreg_cmd, vreg_ready_sampled,
                     $sformatf("idx %h ratio %h", vf_index, vf_ratio)));
    ev.edge_number = k;
    ev.vf_valid = vf_valid;
    for (int d = 0; d < 8; d++) begin
      ev.vf_index[d] = vf_index[5 * d +: 5];
      ev.vf_ratio[d] = vf_ratio[8 * d +: 8];
    end
    ev.vreg_valid = vreg_valid;
    ev.vreg_cmd = vreg_cmd;
    ev.vreg_ready = vreg_ready_sampled;
    if (cmd_enable == MAYBE && cmd_enable_edge >= 0 && k > cmd_enable_edge) cmd_enable = cmd_enable_final;
    ev.enable = cmd_enable;
    if (k <= settle_window_hi) begin
      ev.settle_lo = (settle_old < settle_now) ? settle_old : settle_now;
      ev.settle_hi = (settle_old > settle_now) ? settle_old : settle_now;
    end else begin
      ev.settle_lo = settle_now;
      ev.settle_hi = settle_now;
    end
    if (replay_on) begin
      cmd_buffer.push_back(ev);
      if (!vreg_ready_sampled) replay_ready_low = 1;
      if (k >= replay_boundary + CMD_BOUND + 16 && replay_goals_known) finish_replay();
    end else begin
      cmd_live.step(ev);
      report_command_rules(cmd_live);
    end
  endfunction

  // ------------------------------------------------------------------
  // Interval processing in the model

  int steps_observed = 0;
  goal_t last_goals[8];
  int last_cap[8];
  bit [7:0] hot_of[longint];
  longint unsigned est_of[longint];

  // Caps and goals of each step, and the interval whose step swapped the
  // tables
  bit [7:0][4:0] caps_of[longint];
  bit [7:0][4:0] index_of[longint];
  bit [7:0][7:0] code_of[longint];
  bit [7:0][7:0] ratio_of[longint];
  longint swap_at = -1;

  // Interval whose update is the last before LIMIT_EN falls
  longint stop_at_step = -1;

  // bist_mode pulses, by the clk edge before each pin change
  typedef struct {
    longint rise;
    longint fall;
  } bist_pulse_t;

  bist_pulse_t bist_pulses[$];
  longint limit_clear_edge = -1;

  // The memories are kept from the functional ports after edge t, from the
  // copy of bist_mode rising until the memories go back
  function automatic bit memory_stop_after(longint t);
    foreach (bist_pulses[i])
      if (t >= bist_pulses[i].rise + 2 && (bist_pulses[i].fall < 0 || t <= bist_pulses[i].fall + 5)) return 1;
    return 0;
  endfunction

  function automatic void bist_clear_limiter();
    model.bist_clears_limiter();
    limit_clear_edge = -1;
  endfunction

  // Last interval whose step the model has taken
  longint stepped_through = -1;

  function automatic void interval_step(longint n);
    longint b = boundary(n);
    longint u = b + UPDATE;
    longint unsigned e[8];
    longint unsigned counts[16];
    int sent[8];
    bit known;
    bit ran;
    bit clear_after = 0;
    int was_active;
    bit [7:0][4:0] caps;
    bit [7:0][4:0] index;
    bit [7:0][7:0] code;
    bit [7:0][7:0] ratio;

    stepped_through = n;

    // LIMIT_EN cleared by bist_mode before the update switches the limiter
    // off for it; cleared from the update edge until the edge before the
    // targets load, it lets the flags and the telemetry take the update
    if (limit_clear_edge >= 0 && limit_clear_edge < u) bist_clear_limiter();
    else if (limit_clear_edge >= 0 && limit_clear_edge <= u + 3) clear_after = 1;

    // No weights read, no update
    if (n > 0 && memory_stop_after(b - 1)) begin
      if (clear_after) bist_clear_limiter();
      model.no_update();
      if (debug) note($sformatf("interval %0d at edge %0d reads no weights", n, b));
      for (int d = 0; d < 8; d++) h_avg[d].set(model.dom_avg[d], b + READY, b + STEP_LAST);
      for (int i = 0; i < 3; i++) h_pavg[i].set(model.pkg_avg[i], b + READY, b + STEP_LAST);
      set_replay_goals(b, model.goal);
      return;
    end

    for (int d = 0; d < 8; d++) begin
      for (int j = 0; j < 16; j++) counts[j] = window_counts[n % 4][d][j];
      e[d] = model.domain_estimate(d, counts, est_index[n % 2][d], known);
      if (est_doubt[d] == n || (n >= observe_from && n <= observe_to)) known = 0;
      h_est[d].set(known ? e[d] : UNKNOWN, b + READY, b + READY);
      if (!known && model.limit_en) fail($sformatf("bench: estimate of domain %0d in interval %0d uses weights the model does not know", d, n));
    end

    // Temperatures as the filter may hold them in the update cycle
    for (int d = 0; d < 8; d++) begin
      model.temp_late[d] = h_temp[d].at(b + UPDATE - 1);
      model.temp_early[d] = h_temp[d].settled(b + UPDATE - 1);
    end
    // Step 6 compares the sent index of the cycle that ends at U + 3
    for (int d = 0; d < 8; d++) sent[d] = int'(h_sent[d].at(u + 2));
    was_active = model.active;
    model.stop_after_update = (n == stop_at_step) || clear_after;
    ran = model.step(e, sent);
    if (clear_after) bist_clear_limiter();
    if (model.active != was_active) swap_at = n;
    if (model.hot_doubt_used) fail($sformatf("bench: a hot flag the model cannot tell decides a cap in interval %0d", n));
    h_hot.set(model.hot, b + UPDATE, b + UPDATE);
    hot_of[n] = model.hot;
    est_of[n] = e[0];
    if (debug) note($sformatf("step of interval %0d at edge %0d: limiter %0b, goal 0 %0d/%0h/%0d", n, b, ran, model.goal[0].index, model.goal[0].code, model.goal[0].ratio));
    for (int d = 0; d < 8; d++) h_avg[d].set(model.dom_avg[d], b + READY, b + STEP_LAST);
    for (int i = 0; i < 3; i++) h_pavg[i].set(model.pkg_avg[i], b + READY, b + STEP_LAST);
    set_replay_goals(b, model.goal);
    h_active.set(model.active, b + READY, b + STEP_LAST);
    h_swap.set(model.swap_pending, b + READY, b + STEP_LAST);

    // Telemetry written in the cycle after the estimates
    if (model.update_taken) begin
      tel_pending = 1;
      tel_interval = n;
      tel_estimate = e;
    end
    if (!ran) return;

    steps_observed++;
    for (int d = 0; d < 8; d++) begin
      h_cap[d].set(model.cap[d], b + READY, b + STEP_LAST);
      h_target[d].set(model.target_of(d), b + READY, b + STEP_LAST);
      last_cap[d] = model.cap[d];
      caps[d] = model.cap[d];
      index[d] = model.goal[d].index;
      code[d] = model.goal[d].code;
      ratio[d] = model.goal[d].ratio;
    end
    caps_of[n] = caps;
    index_of[n] = index;
    code_of[n] = code;
    ratio_of[n] = ratio;

    last_goals = model.goal;
  endfunction

  function automatic void telemetry_commit(longint n);
    longint b = boundary(n);
    if (!tel_pending || tel_interval != n) return;
    tel_pending = 0;
    for (int d = 0; d < 8; d++) begin
      bit [31:0] index_mask = h_sent[d].mask_in(b + READY - 1, b + READY + 1);
      bit [31:0] depth_mask = idle[d].h_depth.mask_in(b + READY - 1, b + READY + 1);
      bit [9:0] t0 = h_temp[d].at(b + READY - 8);
      bit [9:0] t1 = h_temp[d].at(b + READY + 1);
      model.write_telemetry(d, tel_estimate[d], index_mask, depth_mask[3:0], t0, t1);
    end
    telem_written[n] = model.telem_ptr;
    model.telem_ptr = (model.telem_ptr + 1) % 256;
    h_ptr.set(model.telem_ptr, b + READY, b + READY + 2);
  endfunction

  // ------------------------------------------------------------------
  // Writes reach the model once their landing window is known. Model work
  // of an interval waits while a write is in flight, and then runs on the
  // side of the write that the window gives.

  localparam int EV_BOUNDARY = 0;
  localparam int EV_STEP = 1;
  localparam int EV_COMMIT = 2;

  typedef struct {
    int kind;
    longint n;
  } model_event_t;

  model_event_t deferred[$];
  int waits_now[6];
  longint est_doubt[8] = '{default: -1};
  longint observe_from = -1;
  longint observe_to = -1;
  bit wr_inflight = 0;
  bit [15:0] wr_addr = 0;
  bit [31:0] wr_data = 0;
  longint wr_lo = 0;
  longint wr_hi = 0;
  int result_delay = 4;

  // A test that knows which step first sees its next write sets
  // write_seen_by to that interval; the write then needs no clear window.
  // That step and the model work after it wait from then on, since the
  // step may come before the bench learns that the write was accepted.
  longint write_seen_by = -1;
  longint wr_seen_by = -1;

  // Step that first sees the last write accepted, kept after the write
  // has reached the model
  longint placed_seen_by = -1;

  function automatic void run_event(model_event_t e);
    case (e.kind)
      EV_BOUNDARY: model.boundary();
      EV_STEP: interval_step(e.n);
      default: telemetry_commit(e.n);
    endcase
  endfunction

  // Work that cannot read the register of the write in flight goes ahead
  // of it, so that a stream of writes to other registers or memories does
  // not hold a step back past the command checks of its interval
  function automatic void schedule_event(int kind, longint n);
    model_event_t e;
    longint seen_by;
    longint z0;
    longint z1;
    bit waits;
    if (wr_inflight && wr_seen_by >= 0 && kind == EV_STEP && n == wr_seen_by && deferred.size() == 0) apply_placed_write();
    seen_by = (write_seen_by >= 0) ? write_seen_by : (wr_inflight ? wr_seen_by : -1);
    e.kind = kind;
    e.n = n;
    waits = wr_inflight && wr_seen_by < 0 && event_zone(e, wr_addr, z0, z1);
    if (waits || (seen_by >= 0 && kind == EV_STEP && n >= seen_by) || deferred.size() > 0) deferred.push_back(e);
    else run_event(e);
  endfunction

  // Edges over which an event may read the register a
  function automatic bit event_zone(model_event_t e, bit [15:0] a, output longint z0, output longint z1);
    longint b = boundary(e.n);
    z0 = b;
    z1 = b;
    case (e.kind)
      EV_BOUNDARY: begin
        z0 = b - 1;
        z1 = b + 1;
        return k_register(a) && model.limit_en;
      end
      EV_STEP: begin
        if (addr_kind(a) == K_WEIGHT) begin
          z0 = b - 4;
          z1 = b + SLOTS + 2;
          return a[7:3] == est_index[e.n % 2][a[10:8]];
        end
        z0 = b + READY - 2;
        z1 = b + zone_end();
        if (addr_kind(a) == K_SHADOW) return model.swap_pending;
        if (a == A_CONTROL) return model.limit_en || (wr_data[0] && !model.bist_mode) || wr_data[1];
        if (a >= A_REQ_INDEX && a < A_REQ_INDEX + 8) return 1;
        return limiter_register(a) && model.limit_en;
      end
      default: begin
        z0 = b + READY - 1;
        z1 = b + READY + 2;
        return a == A_CONTROL && (model.limit_en || (wr_data[0] && !model.bist_mode));
      end
    endcase
  endfunction

  function automatic void complete_write(longint hi);
    longint z0;
    longint z1;
    bit relevant;
    if (!wr_inflight) return;
    if (debug) note($sformatf("write %04h=%08h landed in [%0d,%0d], %0d events waiting, byte 7 at ring edge %0d", wr_addr, wr_data, wr_lo, hi, deferred.size(), br_t7));
    wr_inflight = 0;
    if (wr_seen_by >= 0) begin
      while (deferred.size() > 0 && !(deferred[0].kind == EV_STEP && deferred[0].n >= wr_seen_by)) run_event(deferred.pop_front());
      if (model.write(wr_addr, wr_data) && wr_addr == A_CONTROL) control_written(hi);
      wr_seen_by = -1;
      while (deferred.size() > 0) run_event(deferred.pop_front());
      return;
    end
    while (deferred.size() > 0) begin
      relevant = event_zone(deferred[0], wr_addr, z0, z1);
      if (z1 >= wr_lo) break;
      run_event(deferred.pop_front());
    end
    foreach (deferred[i]) begin
      relevant = event_zone(deferred[i], wr_addr, z0, z1);
      if (relevant && z0 <= hi && z1 >= wr_lo) begin
        if (addr_kind(wr_addr) == K_WEIGHT) est_doubt[wr_addr[10:8]] = deferred[i].n;
        else fail($sformatf("bench: write of %04h landed in [%0d,%0d], which meets model work in [%0d,%0d]", wr_addr, wr_lo, hi, z0, z1));
      end
    end
    if (model.write(wr_addr, wr_data) && wr_addr == A_CONTROL) control_written(hi);
    while (deferred.size() > 0) run_event(deferred.pop_front());
  endfunction

  // A write placed for a known step reaches the model once its ACCEPTED
  // status is back and that step is the next one due. Its RESULT can come
  // after the next interval's replay has opened at short clk periods, too
  // late for the goals of that step; the RESULT is still judged.
  function automatic void apply_placed_write();
    if (debug) note($sformatf("write %04h=%08h placed for the step of interval %0d, lands in [%0d,%0d]", wr_addr, wr_data, wr_seen_by, wr_lo, wr_hi));
    wr_inflight = 0;
    wr_seen_by = -1;
    if (model.write(wr_addr, wr_data) && wr_addr == A_CONTROL) control_written(wr_hi);
    while (deferred.size() > 0) run_event(deferred.pop_front());
  endfunction

  function automatic void control_written(longint hi);
    h_limit_en.set(model.limit_en, wr_lo, hi);
    h_swap.set(model.swap_pending, wr_lo, hi);
    if (cmd_enable == MAYBE) enable_unsure(model.limit_en ? YES : NO, hi);
  endfunction

  function automatic int zone_end();
    return (goal_offset_max >= 0) ? goal_offset_max + 3 : STEP_LAST + 1;
  endfunction

  // ------------------------------------------------------------------
  // Main clock edge: reset bookkeeping, model, monitors, then drivers

  function automatic void main_reset_entered(longint k);
    bit both = !ring_rst_at_clk || (r_assert >= 0 && r_release < r_assert);
    power_on_reset = both;
    forget_inflight_write();
    finish_replay();
    // Interval numbers start again after the reset
    for (int d = 0; d < 8; d++) est_doubt[d] = -1;
    observe_from = -1;
    observe_to = -1;
    model.reset_main();
    cmd_live.reset();
    tel_pending = 0;
    for (int i = 0; i < 6; i++) waits_now[i] = model.regs[A_T_WAIT + i];
    for (int d = 0; d < 8; d++) begin
      idle[d].enter_reset(both, waits_now);
      h_cap[d].set(0, k - 1, k + 1);
      h_target[d].set(0, k - 1, k + 1);
      h_avg[d].set(0, k - 1, k + 1);
      h_est[d].set(0, k - 1, k + 1);
      h_sent[d].set(0, k - 1, k + 1);
      quiet_count[d] = 0;
    end
    for (int i = 0; i < 3; i++) h_pavg[i].set(0, k - 1, k + 1);
    h_active.set(0, k - 1, k + 1);
    h_swap.set(0, k - 1, k + 1);
    h_limit_en.set(0, k - 1, k + 1);
    cmd_enable = NO;
    cmd_enable_edge = -1;
    h_ptr.set(0, k - 1, k + 1);
    h_hot.set(0, k - 1, k + 1);
    hot_of.delete();
    est_of.delete();
    caps_of.delete();
    index_of.delete();
    code_of.delete();
    ratio_of.delete();
    swap_at = -1;
    stop_at_step = -1;
    stepped_through = -1;
    limit_clear_edge = -1;
    settle_now = model.regs[A_SETTLE];
    settle_old = settle_now;
    settle_window_hi = -1;
    bridge_main_reset();
  endfunction

  function automatic void main_reset_left(longint k);
    boundary0 = k;
    for (int n = 0; n < 4; n++)
      for (int d = 0; d < 8; d++)
        for (int j = 0; j < 16; j++) window_counts[n][d][j] = 0;
    for (int d = 0; d < 8; d++) begin
      pin_sent_index[d] = 0;
      est_index[0][d] = 0;
      est_index[1][d] = 0;
      idle[d].leave_reset(k);
      phys_exempt[d] = 1;
      quiet_now[d] = 1;
    end
    if (power_on_reset) begin
      for (int d = 0; d < 8; d++)
        check("power_on_requests_follow_acks", req_of(d) == ack_of(d),
              $sformatf("domain %0d requests %03b, acknowledges %03b after a power-on reset", d, req_of(d), ack_of(d)));
    end
  endfunction

  function automatic void main_cycle();
    longint k = clk_edge;
    longint c;
    longint n;

    vreg_ready_sampled = vreg_ready;

    // Reset tracking
    if (!rst_at_clk && m_prev) begin
      m_assert = k;
      main_resets++;
    end
    if (rst_at_clk && !m_prev) m_release = k;
    m_prev = rst_at_clk;
    if (main_reset_now && !m_in_reset) begin
      m_enter = k;
      m_in_reset = 1;
      m_active = 0;
      main_reset_entered(k);
    end
    if (!main_reset_now && m_in_reset) begin
      m_in_reset = 0;
      m_active = 1;
      main_reset_left(k);
    end
    if (m_release > m_assert && m_assert >= 0 && k == m_release + 2 && m_enter < m_assert)
      fail($sformatf("bench: rst_n low from edge %0d to %0d ended before the logic entered reset", m_assert, m_release));

    // Judge nothing before the first reset has acted
    if (m_enter < 0 || k < m_enter) begin
      drive_clk_inputs();
      return;
    end

    // Interval work
    if (m_active) begin
      c = cycle_of(k);
      n = interval_of(k);
      if (c == 0) begin
        for (int d = 0; d < 8; d++)
          for (int j = 0; j < 16; j++) window_counts[(n + 1) % 4][d][j] = 0;
        if (n > 0) automatic_idle(k);
        for (int d = 0; d < 8; d++) quiet_now[d] = 1;
        schedule_event(EV_BOUNDARY, n);
      end
      accumulate_events(k);
      if (c == READY - 1) begin_replay(boundary(n));
      if (c == UPDATE + 3) begin
        schedule_event(EV_STEP, n);
        schedule_event(EV_COMMIT, n);
      end
    end

    // LIMIT_EN cleared by bist_mode, here unless the step of that update
    // is still to come
    if (limit_clear_edge >= 0 && k >= limit_clear_edge &&
        (boundary0 < 0 || !m_active || cycle_of(limit_clear_edge) < UPDATE || stepped_through >= interval_of(limit_clear_edge)))
      bist_clear_limiter();

    // Pins
    for (int i = 0; i < 6; i++) waits_now[i] = model.regs[A_T_WAIT + i];
    for (int d = 0; d < 8; d++) begin
      idle[d].step(k, req_of(d), ack_of(d), waits_now);
      report_idle_rules(idle[d]);
    end
    check_outputs(k);
    if (!m_in_reset) command_edge(k);

    for (int d = 0; d < 8; d++)
      if (vf_valid[d]) begin
        pin_sent_index[d] = vf_index[5 * d +: 5];
        h_sent[d].set(pin_sent_index[d], k, k);
        if (first_vf_armed && !first_vf_seen[d]) begin
          first_vf_seen[d] = 1;
          first_vf_index[d] = vf_index[5 * d +: 5];
        end
      end
    if (m_active && cycle_of(k) == 63)
      for (int d = 0; d < 8; d++) est_index[(interval_of(k) + 1) % 2][d] = pin_sent_index[d];

    bist_edge(k);
    drive_clk_inputs();
  endfunction

  always @(negedge clk) if (started) main_cycle();

  // Automatic idle entry: count the intervals without events
  function automatic void automatic_idle(longint k);
    for (int d = 0; d < 8; d++) begin
      int limit = model.regs[A_IDLE_AUTO + d][7:0];
      if (limit == 0 || !idle[d].stable() || idle[d].depth != 0 || idle[d].goal == IDLE_ENTER) begin
        quiet_count[d] = 0;
        continue;
      end
      quiet_count[d] = quiet_now[d] ? quiet_count[d] + 1 : 0;
      if (quiet_count[d] >= limit) begin
        idle[d].command(IDLE_ENTER, k, k + 3, 1);
        quiet_count[d] = 0;
        auto_entries++;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // BIST pins

  longint bist_start_edge = -1;
  longint bist_done_edge = -1;
  bit bist_prev_done = 0;
  bit bist_running = 0;
  int bist_cycles = -1;
  bit commands_during_bist = 0;

  function automatic void bist_edge(longint k);
    if (bist_mode && (vf_valid != 0 || vreg_valid)) commands_during_bist = 1;
    if (bist_running && bist_done === 1'b1 && !bist_prev_done) begin
      bist_done_edge = k;
      bist_running = 0;
      bist_cycles = int'(k - bist_start_edge);
    end
    bist_prev_done = (bist_done === 1'b1);
  endfunction

  // ------------------------------------------------------------------
  // Ring: transmit queue, logs, monitor

  typedef struct {
    bit valid;
    bit frame;
    bit [7:0] data;
    int id;
    int pos;
  } ring_byte_t;

  ring_byte_t tx_queue[$];
  ring_byte_t in_log[4096];
  bit in_ours[4096];
  int in_pos[4096];
  bit [3:0] in_op[4096];
  int parse_pos = 8;
  bit [7:0] parse_header = 0;

  bit [7:0] pkt_rx[64][8];
  bit [7:0] pkt_got[64];
  longint pkt_edge[64][8];
  int next_packet = 0;
  longint last_push_edge = 0;
  int packets_pushed = 0;
  int forwarded_bytes = 0;

  function automatic void ring_cycle();
    longint j = ring_edge;
    ring_byte_t b;
    ring_byte_t src;

    // Reset tracking
    if (!ring_rst_at_ring && r_prev) r_assert = j;
    if (ring_rst_at_ring && !r_prev) r_release = j;
    r_prev = ring_rst_at_ring;
    if (!rst_at_ring && mr_prev) mr_assert = j;
    if (rst_at_ring && !mr_prev) mr_release = j;
    mr_prev = rst_at_ring;
    if (r_assert >= 0 && j == r_assert + 1) bridge_ring_reset();
    if (j == r_assert || j == mr_assert) br_reset_ring = j;

    // Parse the byte sampled at this edge as the node does
    b = in_log[j % 4096];
    in_ours[j % 4096] = 0;
    in_pos[j % 4096] = 8;
    if (ring_logic_reset(j)) parse_pos = 8;
    else if (b.valid) begin
      if (b.frame) begin
        parse_pos = 0;
        parse_header = b.data;
      end else if (parse_pos < 7) parse_pos++;
      else parse_pos = 8;
      in_pos[j % 4096] = parse_pos;
      in_ours[j % 4096] = parse_pos < 8 && parse_header[7:4] == NODE;
      in_op[j % 4096] = parse_header[3:0];
    end

    // Output after this edge against the byte sampled two edges earlier
    if (r_assert >= 0 && j >= r_assert + 2) begin
      src = in_log[(j - 2) % 4096];
      if (ring_logic_reset(j)) begin
        if (ring_out_valid !== 1'b0) fail($sformatf("ring edge %0d: ring_out_valid %b during ring reset", j, ring_out_valid));
      end else if (!ring_logic_reset(j - 1) && !ring_logic_reset(j - 2)) begin
        if (!src.valid) begin
          if (ring_out_valid !== 1'b0) fail($sformatf("ring edge %0d: ring_out_valid %b for an idle cycle", j, ring_out_valid));
        end else if (ring_out_valid !== 1'b1 || ring_out_frame !== src.frame) begin
          fail($sformatf("ring edge %0d: byte sampled at %0d came out as valid %b frame %b, sent frame %b", j, j - 2, ring_out_valid, ring_out_frame, src.frame));
        end else begin
          bit ours = in_ours[(j - 2) % 4096];
          int pos = in_pos[(j - 2) % 4096];
          bit [3:0] op = in_op[(j - 2) % 4096];
          bit free = ours && (pos == 7 || (op == OP_RESULT && pos >= 3 && pos <= 6));
          if (!free) begin
            check("ring_forwarding", ring_out_data === src.data,
                  $sformatf("ring edge %0d: byte %02h sampled at %0d came out as %02h", j, src.data, j - 2, ring_out_data));
            forwarded_bytes++;
          end
          if (src.id >= 0) begin
            pkt_rx[src.id][src.pos] = ring_out_data;
            pkt_got[src.id][src.pos] = 1;
            pkt_edge[src.id][src.pos] = j - 2;
          end
        end
      end
    end

    // Next byte
    if (tx_queue.size() > 0) b = tx_queue.pop_front();
    else begin
      b.valid = 0;
      b.frame = ring_junk ? rng.chance(20) : 0;
      b.data = ring_junk ? rng.next() : 0;
      b.id = -1;
      b.pos = 0;
    end
    ring_in_valid = b.valid;
    ring_in_frame = b.frame;
    ring_in_data = b.data;
    if (!b.valid) b.frame = 0;
    in_log[(j + 1) % 4096] = b;
  endfunction

  always @(negedge ring_clk) if (started) ring_cycle();


  // Sends one packet of nbytes bytes and collects what comes back. Bytes
  // are queued at a ring posedge, so the header is sampled at the next one.
  task automatic srv_ring_packet(input bit [7:0] tx[8], input int nbytes, input int gap_max,
                             output bit [7:0] rx[8], output bit [7:0] got, output longint at[8]);
    int id = next_packet % 64;
    ring_byte_t b;
    longint deadline;
    next_packet++;
    pkt_got[id] = 0;
    for (int i = 0; i < 8; i++) begin
      pkt_rx[id][i] = 0;
      pkt_edge[id][i] = -1;
    end
    @(posedge ring_clk);
    last_push_edge = ring_edges_now();
    packets_pushed++;
    for (int i = 0; i < nbytes; i++) begin
      int gap = (gap_max > 0 && i > 0) ? rng.range(0, gap_max) : 0;
      repeat (gap) begin
        b.valid = 0;
        b.frame = 0;
        b.data = ring_junk ? rng.next() : 0;
        b.id = -1;
        b.pos = 0;
        tx_queue.push_back(b);
      end
      b.valid = 1;
      b.frame = (i == 0);
      b.data = tx[i];
      b.id = id;
      b.pos = i;
      tx_queue.push_back(b);
    end
    deadline = ring_edge + tx_queue.size() + 4;
    while (ring_edge < deadline && pkt_got[id] != ((1 << nbytes) - 1)) @(posedge ring_clk);
    @(negedge ring_clk);
    rx = pkt_rx[id];
    got = pkt_got[id];
    at = pkt_edge[id];
  endtask

  // ------------------------------------------------------------------
  // Bridge bookkeeping and ring transactions

  bit br_has_request = 0;
  bit br_outstanding = 0;
  bit br_complete_seen = 0;
  bit br_last_read = 0;
  bit [15:0] br_last_addr = 0;
  bit [31:0] br_last_data = 0;
  bit [7:0] br_outcome = 0;
  bit [31:0] br_outcome_data = 0;
  longint br_lo = 0;
  longint br_hi = 0;
  longint br_t7 = 0;
  longint br_take = 0;
  longint br_reset_ring = -1000;
  bit br_write_applied = 0;
  int busy_count = 0;
  int pending_count = 0;

  function automatic void bridge_main_reset();
    br_has_request = 0;
    br_outstanding = 0;
    br_complete_seen = 0;
  endfunction

  // A request that a reset cuts off is dropped or has run
  function automatic void forget_inflight_write();
    if (!wr_inflight) return;
    if (addr_kind(wr_addr) == K_WEIGHT) model.weight_known[wr_addr[10:8]][wr_addr[7:0]] = 0;
    if (addr_kind(wr_addr) == K_SHADOW) model.table_known[!model.active][wr_addr[5:0]] = 0;
    wr_inflight = 0;
    while (deferred.size() > 0) run_event(deferred.pop_front());
  endfunction

  function automatic void bridge_ring_reset();
    forget_inflight_write();
    br_has_request = 0;
    br_outstanding = 0;
    br_complete_seen = 0;
  endfunction

  // A reset of either side may still hold the bridge
  function automatic bit bridge_in_reset_window(longint t);
    bit main_window = mr_assert >= 0 && t >= mr_assert && (mr_release < mr_assert || t <= mr_release + 24);
    bit ring_window = r_assert >= 0 && t >= r_assert && (r_release < r_assert || t <= r_release + 24);
    return main_window || ring_window;
  endfunction

  // A packet may be cut by a ring reset that ended less than 24 ring edges ago
  function automatic bit ring_reset_recent();
    return r_assert >= 0 && ring_edge - 24 <= ((r_release < r_assert) ? ring_edge : r_release + 2);
  endfunction

  // The main reset is certainly seen by the ring side
  function automatic bit main_reset_certain(longint t);
    return mr_assert >= 0 && t >= mr_assert + 2 && (mr_release < mr_assert || t <= mr_release + 1);
  endfunction

  localparam int PH_ANY = 0;
  localparam int PH_STEP = 1;
  localparam int PH_BOUNDARY = 2;
  localparam int PH_OFFSET = 3;
  localparam int PH_ENTRY = 4;

  function automatic bit limiter_register(bit [15:0] a);
    return a == A_CONTROL || (a >= A_LIMIT && a <= A_DOM_MARGIN) || a == A_THERM_LIMIT || (a >= A_REQ_INDEX && a < A_REQ_INDEX + 8) ||
           addr_kind(a) == K_SHADOW;
  endfunction

  function automatic bit k_register(bit [15:0] a);
    return a >= A_K_DOMAIN && a <= 16'h0006;
  endfunction

  // Does [lo, hi] meet a step zone or a boundary
  function automatic bit meets_step_zone(longint lo, longint hi);
    if (boundary0 < 0) return 0;
    for (longint n = interval_of(lo) - 1; n <= interval_of(hi) + 1; n++) begin
      longint z0 = boundary(n) + READY - 2;
      longint z1 = boundary(n) + zone_end();
      if (lo <= z1 && hi >= z0) return 1;
    end
    return 0;
  endfunction

  function automatic bit meets_boundary(longint lo, longint hi);
    if (boundary0 < 0) return 0;
    for (longint n = interval_of(lo) - 1; n <= interval_of(hi) + 1; n++)
      if (lo <= boundary(n) + 2 && hi >= boundary(n) - 2) return 1;
    return 0;
  endfunction

  // An accepted request: the previous one has completed, and a write's
  // effects that the checkers follow edge by edge start now
  function automatic void request_accepted(bit [3:0] op, bit [15:0] a, bit [31:0] data, longint lo, longint hi);
    if (wr_inflight) complete_write(lo - 1);
    if (op != OP_WRITE) return;
    wr_inflight = 1;
    wr_addr = a;
    wr_data = data;
    wr_lo = lo;
    wr_hi = hi;
    wr_seen_by = write_seen_by;
    placed_seen_by = write_seen_by;
    write_seen_by = -1;
    if (wr_seen_by >= 0 && deferred.size() > 0 && deferred[0].kind == EV_STEP && deferred[0].n == wr_seen_by) apply_placed_write();
    if (addr_kind(a) != K_REG_RW) return;
    if (a == A_SETTLE) begin
      settle_old = settle_now;
      settle_now = data[15:0];
      settle_window_hi = hi;
    end
    if (a >= A_IDLE_CTRL && a < A_IDLE_CTRL + 8)
      idle[a - A_IDLE_CTRL].command(data[0] ? IDLE_ENTER : IDLE_EXIT, lo, hi, 0);
  endfunction

  // Single READ, WRITE or other request: one packet, status checked
  task automatic srv_ring_request(input bit [3:0] op, input bit [15:0] a, input bit [31:0] data, input int gap_max,
                              output bit [7:0] status, output bit answered);
    bit [7:0] tx[8];
    bit [7:0] rx[8];
    bit [7:0] got;
    longint at[8];
    int enable_before = cmd_enable;
    int final_before = cmd_enable_final;
    longint edge_before = cmd_enable_edge;
    bit control = (op == OP_WRITE && a == A_CONTROL);
    make_packet(NODE, op, a, data, tx);
    if (control && cmd_enable != (data[0] ? YES : NO)) enable_unsure(-1, -1);
    srv_ring_packet(tx, 8, gap_max, rx, got, at);
    request_reply(op, a, data, tx, rx, got, at, status, answered);

    // A write that was not accepted changed nothing
    if (control && cmd_enable == MAYBE && cmd_enable_edge < 0 && !(answered && status == ST_ACCEPTED)) begin
      cmd_enable = enable_before;
      cmd_enable_final = final_before;
      cmd_enable_edge = edge_before;
    end
  endtask

  // Two requests sent back to back, the second deciding eight ring cycles
  // after the first
  task automatic srv_ring_pair(input bit [3:0] op, input bit [15:0] a1, input bit [15:0] a2,
                               output bit [7:0] status1, output bit [7:0] status2);
    bit [7:0] tx1[8];
    bit [7:0] tx2[8];
    bit [7:0] rx[8];
    longint at[8];
    int id1 = next_packet % 64;
    int id2 = (next_packet + 1) % 64;
    bit answered;
    ring_byte_t b;
    longint deadline;
    next_packet += 2;
    make_packet(NODE, op, a1, 0, tx1);
    make_packet(NODE, op, a2, 0, tx2);
    pkt_got[id1] = 0;
    pkt_got[id2] = 0;
    @(posedge ring_clk);
    for (int i = 0; i < 16; i++) begin
      b.valid = 1;
      b.frame = (i % 8 == 0);
      b.data = (i < 8) ? tx1[i] : tx2[i - 8];
      b.id = (i < 8) ? id1 : id2;
      b.pos = i % 8;
      tx_queue.push_back(b);
    end
    deadline = ring_edge + 24;
    while (ring_edge < deadline && (pkt_got[id1] != 8'hFF || pkt_got[id2] != 8'hFF)) @(posedge ring_clk);
    @(negedge ring_clk);
    rx = pkt_rx[id1];
    at = pkt_edge[id1];
    request_reply(op, a1, 0, tx1, rx, pkt_got[id1], at, status1, answered);
    rx = pkt_rx[id2];
    at = pkt_edge[id2];
    request_reply(op, a2, 0, tx2, rx, pkt_got[id2], at, status2, answered);
  endtask

  task automatic request_reply(input bit [3:0] op, input bit [15:0] a, input bit [31:0] data, input bit [7:0] tx[8],
                               input bit [7:0] rx[8], input bit [7:0] got, input longint at[8],
                               output bit [7:0] status, output bit answered);
    longint t6;
    longint t7;
    answered = (got == 8'hFF);
    status = rx[7];
    if (!answered) begin
      if (!ring_reset_recent())
        wait_expired("srv_ring_request", $sformatf("the bytes of request %0h to %04h not back outside a ring reset", op, a));
      return;
    end
    t6 = at[6];
    t7 = at[7];
    for (int i = 0; i < 7; i++)
      if (rx[i] != tx[i]) fail($sformatf("request byte %0d came back as %02h, sent %02h", i, rx[i], tx[i]));
    if (op != OP_READ && op != OP_WRITE) begin
      check("bad_op", status == ST_BAD_OP, $sformatf("operation %0h answered %s", op, status_name(status)));
      return;
    end
    if (status == ST_ACCEPTED) begin
      if (main_reset_certain(t6)) check("busy_in_reset", 0, $sformatf("request decided at ring edge %0d accepted while the main domain is in reset", t6));
      // A reset that came after the decision has reset the bridge already
      if ((mr_assert > t6 && mr_assert >= 0) || (r_assert > t6 && r_assert >= 0) ||
          (m_assert >= 0 && (m_enter < m_assert || m_enter > clk_of_ring(t6)))) begin
        if (wr_inflight) complete_write(clk_of_ring(t6));
        if (op == OP_WRITE && addr_kind(a) == K_WEIGHT) model.weight_known[a[10:8]][a[7:0]] = 0;
        return;
      end
      br_has_request = 1;
      br_outstanding = 1;
      br_complete_seen = 0;
      br_last_read = (op == OP_READ);
      br_last_addr = a;
      br_last_data = data;
      br_lo = clk_of_ring(t6) + 1;
      br_t7 = t7;
      br_take = take_edge(t6);
      phase_seen(SYNC_REQUEST, 8'(1) << phase_of(ring_rise_ps(t6 + 2)));
      request_accepted(op, a, data, br_lo, clk_edges_at(ring_time(t7 + 10)));
    end else if (status == ST_BUSY) begin
      busy_count++;
      if (main_reset_certain(t6)) check("busy_in_reset", 1);
      if (!br_outstanding && br_complete_seen && !bridge_in_reset_window(t6))
        fail($sformatf("request %0h to %04h answered BUSY with nothing outstanding", op, a));
    end else begin
      fail($sformatf("request %0h to %04h answered %s", op, a, status_name(status)));
    end
  endtask

  // RESULT packet
  task automatic srv_ring_result(output bit [7:0] status, output bit [31:0] rdata, output bit answered, output longint t_header);
    bit [7:0] tx[8];
    bit [7:0] rx[8];
    bit [7:0] got;
    longint at[8];
    bit [31:0] filler = rng.next();
    make_packet(NODE, OP_RESULT, rng.next(), filler, tx);
    srv_ring_packet(tx, 8, 0, rx, got, at);
    answered = (got == 8'hFF);
    status = rx[7];
    rdata = {rx[3], rx[4], rx[5], rx[6]};
    t_header = at[0];
    if (!answered) begin
      if (!ring_reset_recent()) wait_expired("srv_ring_result", "the bytes of a RESULT packet not back outside a ring reset");
      return;
    end
    for (int i = 0; i < 3; i++)
      if (rx[i] != tx[i]) fail($sformatf("RESULT byte %0d came back as %02h, sent %02h", i, rx[i], tx[i]));
    if (!(status == ST_DONE && br_last_read) && rdata != filler)
      fail($sformatf("RESULT %s changed its data bytes to %08h", status_name(status), rdata));

    case (status)
      ST_EMPTY: begin
        check("empty_after_reset", !br_has_request || t_header <= br_reset_ring + 3,
              $sformatf("RESULT at ring edge %0d answered EMPTY although a request was accepted since the bridge reset (resets at %0d, %0d)",
                        t_header, mr_assert, r_assert));
        br_complete_seen = 1;
      end
      ST_BUSY: begin
        busy_count++;
        if (main_reset_certain(t_header)) check("busy_in_reset", 1);
        else if (!bridge_in_reset_window(t_header)) fail("RESULT answered BUSY outside a reset");
      end
      ST_PENDING: begin
        pending_count++;
        if (debug) note($sformatf("PENDING at ring edge %0d, byte 7 at %0d", t_header, br_t7));
        if (!br_outstanding) fail("RESULT answered PENDING with no request outstanding");
        else if (!is_memory(br_last_addr) && t_header >= br_t7 + 10)
          fail($sformatf("register request to %04h still PENDING %0d ring cycles after its status byte", br_last_addr, t_header - br_t7));
        else if (!is_memory(br_last_addr) && t_header - br_t7 + 2 > result_delay)
          result_delay = (t_header - br_t7 + 2 > 12) ? 12 : int'(t_header - br_t7 + 2);
      end
      ST_DONE, ST_ERROR: begin
        if (!br_has_request) begin
          if (t_header > br_reset_ring + 3) fail($sformatf("RESULT answered %s after a bridge reset with no request", status_name(status)));
        end
        else if (br_outstanding) begin
          br_outstanding = 0;
          br_complete_seen = 1;
          br_outcome = status;
          br_outcome_data = rdata;
          begin
            bit [7:0] seen_bins = 0;
            for (longint r = br_t7 + 2; r <= t_header; r++) seen_bins[phase_of(ring_rise_ps(r))] = 1;
            phase_seen(SYNC_ACK, seen_bins);
          end
          br_hi = clk_of_ring(t_header);
          judge_outcome(status, rdata, br_lo, br_hi);
          complete_write(clk_of_ring(t_header));
        end else begin
          check("result_repeatable", status == br_outcome && (!br_last_read || rdata == br_outcome_data),
                $sformatf("repeated RESULT gave %s %08h, first %s %08h", status_name(status), rdata, status_name(br_outcome), br_outcome_data));
        end
      end
      default: fail($sformatf("RESULT answered %s", status_name(status)));
    endcase
  endtask

  // Outcome of a completed request against the model
  function automatic void judge_outcome(bit [7:0] status, bit [31:0] rdata, longint lo, longint hi);
    kind_t k = addr_kind(br_last_addr);
    bit expect_error;
    if (br_last_read) expect_error = (k == K_UNMAPPED) || (is_memory(br_last_addr) && bist_mode_at(lo, hi));
    else expect_error = (k == K_UNMAPPED) || (k == K_REG_RO) || (k == K_TELEM) || (k == K_ACTIVE) ||
                        (is_memory(br_last_addr) && bist_mode_at(lo, hi));
    check("access_outcome", status == (expect_error ? ST_ERROR : ST_DONE),
          $sformatf("%s of %04h completed %s", br_last_read ? "read" : "write", br_last_addr, status_name(status)));
    if (br_last_read && status == ST_DONE) check_read(br_last_addr, rdata, lo, hi);
  endfunction

  // Memory accesses are refused from the synchronized copy of bist_mode
  // until the memories are back, at the edge the access starts
  function automatic bit bist_mode_at(longint lo, longint hi);
    if (memory_stop_after(lo) != memory_stop_after(hi)) fail($sformatf("bench: a memory access in [%0d,%0d] meets a change of bist_mode", lo, hi));
    return memory_stop_after(lo);
  endfunction

  // A read value against the model over the window in which it was sampled
  function automatic void check_read(bit [15:0] a, bit [31:0] v, longint lo, longint hi);
    kind_t k = addr_kind(a);
    bit ok = 1;
    bit known;
    bit [31:0] want;
    int d = a[2:0];
    lo = lo - 1;
    hi = hi + 1;
    if (k == K_REG_RW) begin
      if (a == A_CONTROL) ok = h_limit_en.holds(v[0], lo, hi) && h_swap.holds(v[1], lo, hi) && v[31:2] == 0;
      else ok = (v == model.rw_value(a));
      want = model.rw_value(a);
    end else if (a == A_ID) begin
      ok = v == ID_VALUE;
      want = ID_VALUE;
    end else if (a == A_STATUS) begin
      ok = h_active.holds(v[0], lo, hi) && h_swap.holds(v[1], lo, hi) && h_bist_mode.holds(v[2], lo, hi) &&
           h_limit_en.holds(v[3], lo, hi) && v[31:4] == 0;
    end else if (a >= A_IDLE_STATE && a < A_IDLE_STATE + 8) begin
      ok = idle[d].h_depth.holds(v[1:0], lo, hi) && idle[d].h_busy.holds(v[2], lo, hi) && v[31:4] == 0;
      if (idle[d].auto_known && idle[d].stable()) ok = ok && v[3] == idle[d].auto_entered;
      check("idle_state_read", ok, $sformatf("IDLE_STATE %0d read %08h, depth%s busy%s", d, v,
                                             idle[d].h_depth.describe(lo, hi), idle[d].h_busy.describe(lo, hi)));
      return;
    end else if (a >= A_DOMAIN_AVG && a < A_DOMAIN_AVG + 8) begin
      ok = h_avg[d].holds(v, lo, hi, 64'hFFFF_FFFF);
    end else if (a >= A_ESTIMATE && a < A_ESTIMATE + 8) begin
      ok = h_est[d].holds(v, lo, hi, 64'hFFFF_FFFF) || h_est[d].holds(UNKNOWN, lo, hi);
      check("estimate_read", ok, $sformatf("ESTIMATE %0d read %0d, model%s", d, v, h_est[d].describe(lo, hi)));
      return;
    end else if (a >= A_POINT && a < A_POINT + 8) begin
      ok = h_cap[d].holds(v[4:0], lo, hi) && h_target[d].holds(v[12:8], lo, hi) && h_sent[d].holds(v[20:16], lo, hi) &&
           v[7:5] == 0 && v[15:13] == 0 && v[31:21] == 0;
      check("point_read", ok, $sformatf("POINT %0d read %08h, cap%s target%s sent%s", d, v, h_cap[d].describe(lo, hi),
                                        h_target[d].describe(lo, hi), h_sent[d].describe(lo, hi)));
      return;
    end else if (a >= A_PKG_AVG && a <= A_PKG_AVG + 2) begin
      ok = h_pavg[a - A_PKG_AVG].holds(v, lo, hi, 64'hFFFF_FFFF);
      check("average_read", ok, $sformatf("PKG_AVG%0d read %0d, model%s", a - A_PKG_AVG, v, h_pavg[a - A_PKG_AVG].describe(lo, hi)));
      return;
    end else if (a >= A_TEMP && a < A_TEMP + 8) begin
      ok = h_temp[d].holds(v, lo - 2, hi);
      check("temperature_read", ok, $sformatf("TEMP %0d read %0h, model%s", d, v, h_temp[d].describe(lo, hi)));
      return;
    end else if (a == A_BIST_RESULT) begin
      return;
    end else if (a == A_TELEM_PTR) begin
      ok = h_ptr.holds(v, lo, hi);
    end else if (a == A_THERM_HOT) begin
      ok = h_hot.holds(v[7:0], lo, hi, {56'b0, ~model.hot_doubt}) && v[31:8] == 0;
      check("therm_hot_read", ok, $sformatf("THERM_HOT read %08h, model%s", v, h_hot.describe(lo, hi)));
      return;
    end else if (k == K_TELEM) begin
      ok = model.telemetry_matches(a[10:8], a[7:0], v);
      check("telemetry_read", ok, $sformatf("telemetry %0d word %0d read %08h, model %s", a[10:8], a[7:0], v, model.telemetry_text(a[10:8], a[7:0])));
      return;
    end else if (is_memory(a)) begin
      if (observe_read) return;
      want = model.memory_value(a, known);
      ok = !known || v == want;
      check("memory_read", ok, $sformatf("memory %04h read %08h, model %08h", a, v, want));
      return;
    end
    if (a >= A_DOMAIN_AVG && a < A_DOMAIN_AVG + 8)
      check("average_read", ok, $sformatf("DOMAIN_AVG %0d read %0d, model%s", d, v, h_avg[d].describe(lo, hi)));
    else
      check("register_read", ok, $sformatf("register %04h read %08h, model %08h", a, v, want));
  endfunction

  // A request with retries, then RESULT until it completes
  task automatic srv_ring_access(input bit [3:0] op, input bit [15:0] a, input bit [31:0] data,
                             output bit [7:0] status, output bit [31:0] rdata, input int phase = PH_ANY);
    bit [7:0] st;
    bit answered;
    longint th;
    int tries = 0;
    forever begin
      if (phase != PH_ANY) wait_write_slot(phase);
      srv_ring_request(op, a, data, 0, st, answered);
      if (answered && st == ST_ACCEPTED) break;
      tries++;
      if (tries > 200) begin
        wait_expired("srv_ring_access", $sformatf("request %0h to %04h not accepted in 200 tries", op, a));
        status = ST_BUSY;
        return;
      end
      repeat (2) @(posedge ring_clk);
    end

    // First RESULT once a register access has had time to complete
    while (ring_edges_now() < br_t7 + result_delay - 2) @(posedge ring_clk);
    tries = 0;
    forever begin
      srv_ring_result(st, rdata, answered, th);
      if (answered && (st == ST_DONE || st == ST_ERROR)) break;
      if (answered && st == ST_EMPTY) break;
      tries++;
      if (tries > 400) begin
        wait_expired("srv_ring_access", $sformatf("request %0h to %04h not DONE or ERROR in 400 RESULT packets", op, a));
        break;
      end
    end
    status = st;
  endtask

  // ------------------------------------------------------------------
  // Ring server: every ring transaction runs in this one process, so that
  // the transaction code exists once however many places use it

  localparam int JOB_ACCESS = 0;
  localparam int JOB_REQUEST = 1;
  localparam int JOB_RESULT = 2;
  localparam int JOB_PACKET = 3;
  localparam int JOB_STRAY = 4;
  localparam int JOB_STREAM = 5;
  localparam int JOB_SYNC = 6;
  localparam int JOB_PAIR = 7;

  typedef struct {
    int kind;
    bit [3:0] op;
    bit [15:0] addr;
    bit [31:0] data;
    int phase;
    int nbytes;
    int gap;
    bit [7:0] tx[8];
  } ring_job_t;

  typedef struct {
    bit [7:0] status;
    bit [31:0] rdata;
    bit answered;
    longint t_header;
    bit [7:0] rx[8];
    bit [7:0] got;
    longint at[8];
  } ring_reply_t;

  ring_job_t job_queue[$];
  ring_reply_t job_replies[int];
  int jobs_posted = 0;
  int jobs_done = 0;
  bit [15:0] stream_addrs[$];
  bit [31:0] stream_values[$];

  // Ring cycles that one job may take, far above the longest seen (about
  // 150 for an access placed at one cycle of an interval) and above the
  // slot search of wait_write_slot, whose own message then comes first; a
  // stream of writes gets JOB_WORD_CYCLES more per word
  localparam int JOB_RING_CYCLES = 6000;
  localparam int JOB_WORD_CYCLES = 64;

  // The job the server runs, from which ring edge and for how long at most
  ring_job_t job_now;
  longint job_start = -1;
  longint job_bound = 0;
  bit job_late = 0;

  // Every job waits for the server, which runs one job at a time, so one
  // monitor of the server bounds them all. Once a job has run out, every
  // wait for a job ends at once with an empty reply. The wait itself stays
  // short on purpose: the sign-off bench's compiler copies it into every
  // register access.
  task automatic ring_job(input ring_job_t j, output ring_reply_t r);
    int id;
    jobs_posted++;
    id = jobs_posted;
    job_queue.push_back(j);
    while (jobs_done < id && !job_late) @(negedge ring_clk);
    if (jobs_done < id) begin
      r = '{default: 0};
      return;
    end
    r = job_replies[id];
    job_replies.delete(id);
  endtask

  initial begin : ring_job_monitor
    forever begin
      @(negedge ring_clk);
      if (job_start >= 0 && !job_late && ring_edge - job_start > job_bound) begin
        wait_expired("ring_job", $sformatf("ring job %0d of kind %0d to %04h not done within %0d ring cycles",
                                           jobs_done + 1, job_now.kind, job_now.addr, job_bound));
        job_late = 1;
      end
    end
  end

  function automatic ring_job_t new_job(int kind);
    ring_job_t j;
    j.kind = kind;
    j.op = 0;
    j.addr = 0;
    j.data = 0;
    j.phase = PH_ANY;
    j.nbytes = 8;
    j.gap = 0;
    for (int i = 0; i < 8; i++) j.tx[i] = 0;
    return j;
  endfunction

  initial begin : ring_server
    ring_job_t j;
    ring_reply_t r;
    forever begin
      while (job_queue.size() == 0) @(posedge ring_clk);
      j = job_queue.pop_front();
      job_now = j;
      job_start = ring_edge;
      job_bound = JOB_RING_CYCLES + ((j.kind == JOB_STREAM) ? JOB_WORD_CYCLES * stream_addrs.size() : 0);
      r.status = 0;
      r.rdata = 0;
      r.answered = 0;
      r.t_header = 0;
      r.got = 0;
      for (int i = 0; i < 8; i++) begin
        r.rx[i] = 0;
        r.at[i] = 0;
      end
      case (j.kind)
        JOB_ACCESS: srv_ring_access(j.op, j.addr, j.data, r.status, r.rdata, j.phase);
        JOB_REQUEST: begin
          if (j.phase != PH_ANY) wait_write_slot(j.phase);
          srv_ring_request(j.op, j.addr, j.data, j.gap, r.status, r.answered);
        end
        JOB_RESULT: srv_ring_result(r.status, r.rdata, r.answered, r.t_header);
        JOB_PACKET: srv_ring_packet(j.tx, j.nbytes, j.gap, r.rx, r.got, r.at);
        JOB_STRAY: srv_ring_stray(j.nbytes);
        JOB_STREAM: srv_stream_writes(stream_addrs, stream_values);
        JOB_PAIR: srv_ring_pair(j.op, j.addr, j.data[15:0], r.status, r.rx[0]);
        default: srv_ring_sync();
      endcase
      job_replies[jobs_done + 1] = r;
      jobs_done++;
      job_start = -1;
    end
  end

  task automatic ring_access(input bit [3:0] op, input bit [15:0] a, input bit [31:0] data,
                             output bit [7:0] status, output bit [31:0] rdata, input int phase = PH_ANY);
    ring_job_t j = new_job(JOB_ACCESS);
    ring_reply_t r;
    j.op = op;
    j.addr = a;
    j.data = data;
    j.phase = phase;
    ring_job(j, r);
    status = r.status;
    rdata = r.rdata;
  endtask

  task automatic ring_request(input bit [3:0] op, input bit [15:0] a, input bit [31:0] data, input int gap_max,
                              output bit [7:0] status, output bit answered, input int phase = PH_ANY);
    ring_job_t j = new_job(JOB_REQUEST);
    ring_reply_t r;
    j.phase = phase;
    j.op = op;
    j.addr = a;
    j.data = data;
    j.gap = gap_max;
    ring_job(j, r);
    status = r.status;
    answered = r.answered;
  endtask

  task automatic ring_result(output bit [7:0] status, output bit [31:0] rdata, output bit answered, output longint t_header);
    ring_job_t j = new_job(JOB_RESULT);
    ring_reply_t r;
    ring_job(j, r);
    status = r.status;
    rdata = r.rdata;
    answered = r.answered;
    t_header = r.t_header;
  endtask

  task automatic ring_packet(input bit [7:0] tx[8], input int nbytes, input int gap_max,
                             output bit [7:0] rx[8], output bit [7:0] got, output longint at[8]);
    ring_job_t j = new_job(JOB_PACKET);
    ring_reply_t r;
    j.tx = tx;
    j.nbytes = nbytes;
    j.gap = gap_max;
    ring_job(j, r);
    rx = r.rx;
    got = r.got;
    at = r.at;
  endtask

  task automatic ring_pair(input bit [3:0] op, input bit [15:0] a1, input bit [15:0] a2, output bit [7:0] status1, output bit [7:0] status2);
    ring_job_t j = new_job(JOB_PAIR);
    ring_reply_t r;
    j.op = op;
    j.addr = a1;
    j.data = {16'b0, a2};
    ring_job(j, r);
    status1 = r.status;
    status2 = r.rx[0];
  endtask

  task automatic ring_stray(int count);
    ring_job_t j = new_job(JOB_STRAY);
    ring_reply_t r;
    j.nbytes = count;
    ring_job(j, r);
  endtask

  task automatic stream_writes(input bit [15:0] addrs[$], input bit [31:0] values[$]);
    ring_job_t j = new_job(JOB_STREAM);
    ring_reply_t r;
    stream_addrs = addrs;
    stream_values = values;
    ring_job(j, r);
  endtask

  task automatic ring_sync();
    ring_job_t j = new_job(JOB_SYNC);
    ring_reply_t r;
    ring_job(j, r);
  endtask

  task automatic reg_write(input bit [15:0] a, input bit [31:0] data, input int phase = PH_ANY);
    bit [7:0] st;
    bit [31:0] rd;
    ring_access(OP_WRITE, a, data, st, rd, phase);
  endtask

  task automatic reg_read(input bit [15:0] a, output bit [31:0] data);
    bit [7:0] st;
    ring_access(OP_READ, a, 0, st, data);
  endtask

  // Ring edges from byte 7 of a request to the header of the RESULT that
  // follows it: the request's bytes come back two edges after they are
  // sampled, and the server queues the RESULT at the next edge
  localparam int RESULT_TURNAROUND = 5;

  function automatic longint result_header(longint t7);
    return t7 + ((result_delay > RESULT_TURNAROUND) ? result_delay : RESULT_TURNAROUND);
  endfunction

  // When they are set, a slot must also start after slot_after and end
  // before slot_deadline
  longint slot_after = -1;
  longint slot_deadline = -1;

  // Predicted end of the last slot chosen, and how many were chosen
  longint slot_hi = -1;
  int slots_chosen = 0;

  // Accesses placed by the clk edge that takes their request toggle, the
  // first after ring edge t6 + 2. For PH_OFFSET, slot_offsets holds the
  // cycles of the interval at which that edge may come, and for PH_ENTRY
  // those of the edge at which the main logic enters reset when rst_n
  // falls at the clk negedge slot_reset_offset + 1 after byte 6. The slot
  // chosen leaves its interval and cycle in slot_interval and slot_cycle,
  // and sets write_seen_by to slot_interval + slot_seen_shift when that is
  // set. A PH_STEP slot with slot_sees_next_step sets write_seen_by to the
  // first step after it, so that the write needs no RESULT.
  localparam int NO_SHIFT = -1000;
  bit slot_sees_next_step = 0;
  bit [63:0] slot_offsets = 0;
  longint slot_interval = -1;
  int slot_cycle = -1;
  int slot_seen_shift = NO_SHIFT;
  int slot_reset_offset = 0;

  // Time of the clk negedge offset + 1 after ring posedge j
  function automatic longint reset_fall_ps(longint j, int offset);
    longint period = 2 * clk_half_ps;
    return (ring_rise_ps(j) / period + 1 + offset) * period;
  endfunction

  function automatic longint take_edge(longint t6);
    return clk_edges_at(ring_time(t6 + 2)) + 1;
  endfunction

  // First ring posedge from j on from which a request is taken at one of
  // the cycles in offsets
  function automatic longint offset_slot(bit [63:0] offsets, longint j);
    for (int i = 0; i < 4000; i++, j++) begin
      longint take = take_edge(j + 8);
      if (take >= boundary0 && offsets[cycle_of(take)]) return j;
    end
    return -1;
  endfunction

  // Wait for a ring posedge from which a request lands clear of the zones.
  // The request is queued at the next posedge, so byte 6 is sampled 8 ring
  // edges from now and byte 7 at 9; the window runs from the clk edge
  // after byte 6 to the header of the RESULT that completes it.
  task automatic wait_write_slot(int phase);
    longint lo;
    longint hi;
    int guard = 0;
    forever begin
      @(posedge ring_clk);
      if (!m_active || boundary0 < 0) return;
      lo = clk_edges_at(ring_time(ring_edges_now() + 8)) + 1;
      hi = clk_edges_at(ring_time(result_header(ring_edges_now() + 9)));
      if (debug) note($sformatf("write slot at ring edge %0d: predicted [%0d,%0d], result delay %0d", ring_edges_now(), lo, hi, result_delay));
      if (slot_deadline >= 0 && hi >= slot_deadline) begin
        wait_expired("wait_write_slot", $sformatf("no slot of phase %0d ends before edge %0d", phase, slot_deadline));
        return;
      end
      slot_hi = hi;
      if (phase == PH_OFFSET && offset_slot(slot_offsets, ring_edges_now()) == ring_edges_now()) begin
        longint take = take_edge(ring_edges_now() + 8);
        slot_interval = interval_of(take);
        slot_cycle = int'(cycle_of(take));
        if (slot_seen_shift != NO_SHIFT) write_seen_by = slot_interval + slot_seen_shift;
        slots_chosen++;
        return;
      end
      if ((phase == PH_STEP && !meets_step_zone(lo, hi) && lo > slot_after) || (phase == PH_BOUNDARY && !meets_boundary(lo, hi)) ||
          (phase == PH_ENTRY && slot_offsets[cycle_of(predicted_entry(reset_fall_ps(ring_edges_now() + 8, slot_reset_offset)))])) begin
        if (phase == PH_STEP && slot_sees_next_step) begin
          write_seen_by = interval_of(hi);
          if (hi >= boundary(write_seen_by) + READY - 2) write_seen_by++;
        end
        slots_chosen++;
        return;
      end
      guard++;
      if (guard > ((phase == PH_OFFSET) ? 4000 : 200)) begin
        wait_expired("wait_write_slot", $sformatf("no slot of phase %0d within %0d ring edges", phase, guard - 1));
        return;
      end
    end
  endtask

  // Streams memory writes without RESULT packets; a BUSY write is sent again
  task automatic srv_stream_writes(input bit [15:0] addrs[$], input bit [31:0] values[$]);
    bit [7:0] st;
    bit answered;
    int i = 0;
    int tries = 0;
    while (i < addrs.size()) begin
      srv_ring_request(OP_WRITE, addrs[i], values[i], 0, st, answered);
      if (answered && st == ST_ACCEPTED) begin
        i++;
        tries = 0;
      end else begin
        tries++;
        if (tries > 100) begin
          wait_expired("srv_stream_writes", $sformatf("write %0d of %0d, to %04h, not accepted in 100 tries", i + 1, addrs.size(), addrs[i]));
          break;
        end
      end
    end
  endtask

  // Valid bytes outside any packet
  task automatic srv_ring_stray(int count);
    ring_byte_t b;
    int waited = 0;
    @(posedge ring_clk);
    for (int i = 0; i < count; i++) begin
      b.valid = 1;
      b.frame = 0;
      b.data = rng.next();
      b.id = -1;
      b.pos = 0;
      tx_queue.push_back(b);
    end
    while (tx_queue.size() > 0 && waited < count + 64) begin
      @(posedge ring_clk);
      waited++;
    end
    if (tx_queue.size() > 0) wait_expired("srv_ring_stray", $sformatf("%0d stray bytes not sent within %0d ring edges", count, waited));
    repeat (3) @(posedge ring_clk);
  endtask

  // Wait until the last request has completed
  task automatic srv_ring_sync();
    bit [7:0] st;
    bit [31:0] rd;
    bit answered;
    longint th;
    int tries = 0;
    while (br_outstanding && tries < 400) begin
      srv_ring_result(st, rd, answered, th);
      tries++;
    end
    if (br_outstanding) wait_expired("srv_ring_sync", "the last request not complete in 400 RESULT packets");
  endtask

  // ------------------------------------------------------------------
  // Common sequences

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_intervals(int count);
    longint target;
    if (boundary0 < 0) begin
      wait_clk(64 * count);
      return;
    end
    target = boundary(interval_of(clk_edge) + count);
    while (clk_edge < target) @(negedge clk);
  endtask

  // Wait until edge B(n) + c has passed for the next n
  task automatic wait_cycle(int c);
    longint n = interval_of(clk_edge);
    longint t = boundary(n) + c;
    if (t <= clk_edge) t = boundary(n + 1) + c;
    while (clk_edge < t) @(negedge clk);
  endtask

  // Resets of a given length in clk cycles, driven at clk negedges
  task automatic pulse_resets(bit main, bit ring, int clk_cycles);
    @(negedge clk);
    if (main) rst_n = 0;
    if (ring) ring_rst_n = 0;
    wait_clk(clk_cycles);
    if (main) rst_n = 1;
    if (ring) ring_rst_n = 1;
  endtask

  task automatic power_on(bit [2:0] levels[8]);
    for (int d = 0; d < 8; d++) begin
      idle_clkstop_ack[d] = levels[d][0];
      idle_flush_ack[d] = levels[d][1];
      idle_pgate_ack[d] = levels[d][2];
    end
    rst_n = 0;
    ring_rst_n = 0;
    started = 1;
    wait_clk(reset_cycles() + 4);
    @(negedge clk);
    ring_rst_n = 1;
    rst_n = 1;
    wait_clk(8);
    wait_ring_released("power_on");
    wait_clk(4);

    // Nothing accepted since the reset
    begin
      bit [7:0] st;
      bit [31:0] v;
      bit answered;
      longint th;
      ring_result(st, v, answered, th);
      check("empty_after_reset", answered && st == ST_EMPTY, $sformatf("first RESULT answered %s", status_name(st)));
    end

    // Reads find how soon a register access completes, at every alignment
    // of the two clocks
    for (int i = 0; i < 64 && (i < 6 || !all_phases(SYNC_REQUEST)); i++) begin
      bit [31:0] v;
      reg_read(A_ID, v);
    end
  endtask

  // Wait until the ring side has left its reset for four ring edges
  task automatic wait_ring_released(string where);
    int waited = 0;
    int bound = clk_cycles_of(64 * ring_period_max_ps() / 1000.0);
    while ((r_release < r_assert || r_release < 0 || ring_edge < r_release + 4) && waited < bound) begin
      @(negedge clk);
      waited++;
    end
    if (r_release < r_assert || r_release < 0 || ring_edge < r_release + 4)
      wait_expired(where, $sformatf("the ring reset release not seen by the ring side within %0d cycles", bound));
  endtask

  // Clock cycles from bist_mode to bist_start that the interface asks for:
  // the handover of the memories waits for an interval's weight reads, its
  // estimate, step and table reads, and a start edge counts only once the
  // memories are held
  localparam int BIST_LEAD = 64;

  // bist_mode passes two clk flops, and LIMIT_EN clears at the edge after
  // its copy changes. Once the copy falls the memories stay with BIST for
  // four more edges.
  task automatic set_bist_mode(bit mode);
    bist_pulse_t p;
    @(negedge clk);
    bist_mode = mode;
    model.set_bist_mode(mode);
    h_bist_mode.set(mode, clk_edge, clk_edge + 4);
    if (mode) begin
      p.rise = clk_edge;
      p.fall = -1;
      bist_pulses.push_back(p);
      if (bist_pulses.size() > 8) void'(bist_pulses.pop_front());
      limit_clear_edge = clk_edge + 3;
      h_limit_en.set(0, clk_edge, clk_edge + 4);
      if (cmd_enable != NO) enable_unsure(NO, clk_edge + 4);
    end else if (bist_pulses.size() > 0) begin
      if (clk_edge < bist_pulses[bist_pulses.size() - 1].rise + BIST_LEAD) fail("bench: bist_mode falls before the memories are surely with BIST");
      bist_pulses[bist_pulses.size() - 1].fall = clk_edge;
    end
  endtask

  // Full BIST run; returns its cycle count
  task automatic bist_run(output int cycles, output bit fail_flag);
    longint guard;
    if (bist_pulses.size() == 0 || bist_pulses[bist_pulses.size() - 1].fall >= 0) fail("bench: BIST started with bist_mode at 0");
    else while (clk_edge < bist_pulses[bist_pulses.size() - 1].rise + BIST_LEAD) @(negedge clk);
    @(negedge clk);
    bist_start = 1;
    bist_start_edge = clk_edge + 1;
    bist_running = 1;
    wait_clk(4);
    bist_start = 0;
    guard = clk_edge + 20000;
    while (bist_running && clk_edge < guard) @(negedge clk);
    if (bist_running) begin
      wait_expired("bist_run", "bist_done not seen within 20000 cycles of the start");
      bist_running = 0;
    end
    cycles = bist_cycles;
    fail_flag = bist_fail;
  endtask

  // A BIST run leaves every memory at 0, so the model knows them all
  task automatic bist_clear();
    int cycles;
    bit f;
    set_bist_mode(1);
    wait_clk(4);
    bist_run(cycles, f);
    check("bist_clean", f == 0, "BIST failed on clean memories");
    set_bist_mode(0);
    wait_clk(4);
    model.bist_cleared();
  endtask

  // Tables: core half points 0..31, graphics half 32..63
  typedef vf_entry_t table_t[64];

  function automatic table_t monotonic_table(int code_base, int code_step, int ratio_base, int ratio_step, int ceil_base, int ceil_step);
    table_t t;
    for (int h = 0; h < 2; h++)
      for (int p = 0; p < 32; p++) begin
        t[h * 32 + p].code = code_base + code_step * p + 3 * h;
        t[h * 32 + p].ratio = ratio_base + ratio_step * p + 2 * h;
        t[h * 32 + p].ceiling = ceil_base + ceil_step * p;
      end
    return t;
  endfunction

  task automatic load_shadow(table_t t);
    bit [15:0] addrs[$];
    bit [31:0] values[$];
    for (int a = 0; a < 64; a++) begin
      addrs.push_back(A_SHADOW + a);
      values.push_back({4'b0, t[a]});
    end
    stream_writes(addrs, values);
    ring_sync();
  endtask

  task automatic load_weights(int point_lo, int point_hi, int wmin, int wmax);
    bit [15:0] addrs[$];
    bit [31:0] values[$];
    for (int d = 0; d < 8; d++)
      for (int p = point_lo; p <= point_hi; p++)
        for (int pair = 0; pair < 8; pair++) begin
          addrs.push_back(A_WEIGHT + 16'h100 * d + p * 8 + pair);
          values.push_back({16'(rng.range(wmin, wmax)), 16'(rng.range(wmin, wmax))});
        end
    stream_writes(addrs, values);
    ring_sync();
  endtask

  task automatic set_temperature(int d, bit [9:0] v);
    @(negedge clk);
    temp_value[d] = v;
    h_temp[d].set(v, clk_edge + 1, clk_edge + 6);
  endtask

  // Wait until every goal has been reached by the pins
  task automatic wait_commands_settled(int max_cycles);
    int waited = 0;
    while (waited < max_cycles && (replay_on || !cmd_live.settled_all())) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= max_cycles) wait_expired("wait_commands_settled", $sformatf("commands not at their goals within %0d cycles", max_cycles));
  endtask

  // Every domain's goal, as the replay of the command checks last took it,
  // at point index
  function automatic bit goals_at(int index);
    for (int d = 0; d < 8; d++)
      if (!cmd_live.goal[d].valid || cmd_live.goal[d].index != index) return 0;
    return 1;
  endfunction

  function automatic string goals_text();
    string text = "goals";
    for (int d = 0; d < 8; d++) text = {text, cmd_live.goal[d].valid ? $sformatf(" %0d", cmd_live.goal[d].index) : " -"};
    return text;
  endfunction

  // Read a register and compare one field directly
  task automatic expect_field(input string name, input bit [15:0] a, input int lsb, input int width, input int want);
    bit [31:0] v;
    reg_read(a, v);
    check(name, ((v >> lsb) & ((1 << width) - 1)) == want,
          $sformatf("register %04h read %08h, field [%0d+:%0d] should be %0d", a, v, lsb, width, want));
  endtask

  // The same, read after the steps of interval n and before those of the
  // next. A read takes about as long as an interval at 1 ns, so the slot
  // is chosen ahead.
  task automatic expect_field_between_steps(input string name, input bit [15:0] a, input int lsb, input int width, input int want,
                                            input longint n);
    bit [7:0] st;
    bit [31:0] v;
    slot_after = boundary(n) + zone_end();
    slot_deadline = boundary(n + 1) + READY - 2;
    ring_access(OP_READ, a, 0, st, v, PH_STEP);
    slot_after = -1;
    slot_deadline = -1;
    check(name, ((v >> lsb) & ((1 << width) - 1)) == want,
          $sformatf("register %04h read %08h, field [%0d+:%0d] should be %0d", a, v, lsb, width, want));
  endtask

  // ------------------------------------------------------------------
  // Tests

  bit [2:0] zero_levels[8] = '{default: 3'b000};

  function automatic bit [2:0] thermometer(int depth);
    return (depth >= 3) ? 3'b111 : (depth == 2) ? 3'b011 : (depth == 1) ? 3'b001 : 3'b000;
  endfunction

  // Limiter set-up shared by the runs that use it
  task automatic enable_limiter(table_t first, int settle);
    reg_write(A_SETTLE, settle);
    load_shadow(first);
    reg_write(A_CONTROL, 32'h3, PH_STEP);
    wait_intervals(2);
  endtask

  // Every cap falls for some intervals under a zero limit, with the
  // regulator slow, then climbs back to where it was with the regulator
  // ready. Events stop for the climb, so that no domain is held by its own
  // average.
  task automatic fall_and_climb(int limit, int intervals);
    int start_cap[8] = last_cap;
    ready_mode = 2;
    ready_percent = 60;
    reg_write(A_LIMIT + limit, 0, PH_STEP);
    wait_intervals(intervals);
    ready_mode = 0;
    for (int d = 0; d < 8; d++) evt_level[d] = 0;
    reg_write(A_LIMIT + limit, 32'hFFFF_FFFF, PH_STEP);
    wait_caps_back("fall_and_climb", start_cap, 40);
    wait_commands_settled(64 * 10);
  endtask

  // Wait until every cap is back at or above where it started
  task automatic wait_caps_back(string where, int start_cap[8], int intervals);
    for (int i = 0; i <= intervals; i++) begin
      bit back = 1;
      for (int d = 0; d < 8; d++) if (last_cap[d] < start_cap[d]) back = 0;
      if (back) return;
      if (i < intervals) wait_intervals(1);
    end
    wait_expired(where, $sformatf("caps %0d %0d %0d %0d %0d %0d %0d %0d not back at %0d %0d %0d %0d %0d %0d %0d %0d within %0d intervals",
                                  last_cap[0], last_cap[1], last_cap[2], last_cap[3], last_cap[4], last_cap[5], last_cap[6], last_cap[7],
                                  start_cap[0], start_cap[1], start_cap[2], start_cap[3], start_cap[4], start_cap[5], start_cap[6], start_cap[7],
                                  intervals));
  endtask

  // Wait until every cap is at 31
  task automatic wait_caps_at_top(string where, int intervals);
    for (int i = 0; i <= intervals; i++) begin
      bit all_top = 1;
      for (int d = 0; d < 8; d++) if (last_cap[d] != 31) all_top = 0;
      if (all_top) return;
      if (i < intervals) wait_intervals(1);
    end
    wait_expired(where, $sformatf("every cap at 31 not reached within %0d intervals, caps %0d %0d %0d %0d %0d %0d %0d %0d", intervals,
                                  last_cap[0], last_cap[1], last_cap[2], last_cap[3], last_cap[4], last_cap[5], last_cap[6], last_cap[7]));
  endtask

  // Wait until the model's average of every domain is under the ceiling of
  // point 0 of the active table
  task automatic wait_averages_under_floor(int intervals);
    for (int i = 0; i <= intervals; i++) begin
      bit under = 1;
      for (int d = 0; d < 8; d++)
        if (model.dom_avg[d] > ({52'b0, model.entry(model.active, d, 0).ceiling} << 16)) under = 0;
      if (under) return;
      if (i < intervals) wait_intervals(1);
    end
    wait_expired("test_workload, every domain rises together",
                 $sformatf("every domain average under the ceiling of point 0 not reached within %0d intervals", intervals));
  endtask

  task automatic read_telemetry(int d, int a);
    bit [31:0] v;
    reg_read(A_TELEM + 16'h100 * d + a, v);
  endtask

  // ------------------------------------------------------------------
  // Workload: sustained traffic, estimates, commands, telemetry, figures

  task automatic test_workload();
    table_t t1;
    table_t t2;
    bit [31:0] v;
    bit [15:0] reads[$];
    int figure_estimate = -1;
    longint first_n;
    longint meas_n[32];
    int intervals;
    longint traffic_start;
    int rises_before;

    require_check("estimate_read");
    require_check("telemetry_read");
    require_check("point_read");
    require_check("average_read");
    require_check("close_to_command");
    require_check("all_domains_rise_latency");
    require_check("all_domains_rise_together");
    require_check("estimate_slots");

    power_on(zero_levels);
    bist_clear();

    // Configuration, weights and both tables
    reg_write(A_K_DOMAIN, 2);
    reg_write(A_K_PKG + 0, 1);
    reg_write(A_K_PKG + 1, 3);
    reg_write(A_K_PKG + 2, 5);
    reg_write(A_PKG_MARGIN, 2_000_000);
    reg_write(A_DOM_MARGIN, 8);
    for (int d = 0; d < 8; d++) set_temperature(d, rng.range(200, 700));
    load_weights(0, 31, 8192, 65535);
    t1 = monotonic_table(40, 6, 10, 6, 40, 40);
    t2 = t1;
    for (int p = 8; p < 12; p++) t2[p].code = t1[p].code + 20;
    t2[20].ratio = t1[20].ratio - 3;
    enable_limiter(t1, 20);
    load_shadow(t2);

    // Sustained random traffic with limits moving both ways
    for (int d = 0; d < 8; d++) evt_level[d] = rng.range(1, 3);
    ready_mode = 2;
    ready_percent = 92;
    reads = '{A_ESTIMATE, A_POINT, A_ESTIMATE, A_DOMAIN_AVG, A_ESTIMATE, A_PKG_AVG, A_ESTIMATE, A_TEMP, A_ESTIMATE, A_STATUS,
              A_ESTIMATE, A_TELEM_PTR};
    intervals = 0;
    traffic_start = clk_edge;
    while (intervals < 150) begin
      longint n0 = interval_of(clk_edge);
      bit [15:0] a = reads[intervals % reads.size()];
      int d = rng.range(0, 7);
      if (a == A_PKG_AVG) a = a + rng.range(0, 2);
      else if (a != A_STATUS && a != A_TELEM_PTR) a = a + d;
      if (intervals % 5 == 0) evt_level[rng.range(0, 7)] = rng.range(1, 4);
      if (intervals % 9 == 4) set_temperature(rng.range(0, 7), rng.range(0, 1023));
      if (intervals % 12 == 3) reg_write(A_LIMIT + 1, rng.chance(50) ? 32'd150_000_000 : 32'd400_000_000, PH_STEP);
      else if (intervals == 33 || intervals == 101) reg_write(A_CONTROL, 32'h3, PH_STEP);
      else if (intervals % 12 == 7) reg_write(A_REQ_INDEX + d, rng.range(12, 31), PH_STEP);
      else reg_read(a, v);
      while (interval_of(clk_edge) == n0) @(negedge clk);
      intervals++;
    end

    // Every domain rises in the same intervals. The averages of the traffic
    // lie above the ceiling of point 0, so the events stop and a zero limit
    // holds every cap at 0 until each average is under that ceiling; the
    // caps then climb together from there.
    ready_mode = 0;
    for (int d = 0; d < 8; d++) evt_level[d] = 0;
    reg_write(A_LIMIT + 1, 0, PH_STEP);
    for (int d = 0; d < 8; d++) reg_write(A_REQ_INDEX + d, 31, PH_STEP);
    wait_averages_under_floor(40);
    rises_before = all_rises_judged;
    reg_write(A_LIMIT + 1, 32'hFFFF_FFFF, PH_STEP);
    wait_caps_at_top("test_workload, every domain rises together", 40);
    wait_intervals(1);
    note($sformatf("every domain rises together: all-domain rises judged %0d", all_rises_judged - rises_before));
    check("all_domains_rise_together", all_rises_judged > rises_before,
          "section \"every domain rises together\" judged no interval in which all eight domains rose");
    reg_write(A_LIMIT + 0, 0, PH_STEP);
    wait_intervals(4);
    reg_write(A_LIMIT + 0, 32'hFFFF_FFFF, PH_STEP);
    wait_intervals(6);
    note($sformatf("close to command, worst so far %0d cycles", close_to_command));

    // Slot measurement: one event on every counter in cycle x of an interval
    for (int d = 0; d < 8; d++) evt_level[d] = 0;
    wait_intervals(3);
    for (int x = 0; x <= SLOTS + 1; x++) begin
      longint n;
      wait_cycle(40);
      n = interval_of(clk_edge) + 1;
      evt_single_parity = int'(n % 2);
      evt_single_cycle = x;
      meas_n[x] = n;
      while (interval_of(clk_edge) < n + 1) @(negedge clk);
      evt_single_cycle = -1;
      wait_cycle(READY + 6);
    end
    wait_caps_at_top("test_workload, slot measurement", 40);
    wait_intervals(1);
    wait_commands_settled(64 * 10);
    reg_write(A_CONTROL, 0, PH_STEP);
    wait_intervals(1);

    // Read back the measurement intervals: E(n) holds the pairs read after x
    for (int x = 0; x <= SLOTS + 1; x++) begin
      bit all_zero = 1;
      for (int d = 0; d < 8; d++) begin
        int a0 = telem_address(meas_n[x]);
        int a1 = telem_address(meas_n[x] + 1);
        reg_read(A_TELEM + 16'h100 * d + a0, v);
        if (v[31:17] != 0) all_zero = 0;
        reg_read(A_TELEM + 16'h100 * d + a1, v);
        if (x >= SLOTS - 1) check("estimate_slots", v[31:17] != 0, $sformatf("domain %0d: event in cycle %0d missing from the next estimate", d, x));
      end
      if (all_zero && figure_estimate < 0) figure_estimate = x + 1;
    end
    check("estimate_slots", figure_estimate > 0, "an event late in the interval still reached the current estimate");
    if (figure_estimate < 0) figure_estimate = SLOTS + 3;

    // Telemetry of the traffic phase, all domains
    for (longint n = interval_of(traffic_start) + 4; n < interval_of(traffic_start) + 52; n++)
      if (telem_written.exists(n))
        for (int d = 0; d < 8; d++) read_telemetry(d, telem_written[n]);

    // From the top once more
    reg_write(A_CONTROL, 32'h1, PH_STEP);
    for (int d = 0; d < 8; d++) evt_level[d] = 1;
    fall_and_climb(0, 10);

    $display("FIGURE estimate_cycles %0d", figure_estimate);
    $display("FIGURE close_to_command_cycles %0d", close_to_command);
  endtask

  // Telemetry address of an interval, from the commits
  function automatic int telem_address(longint n);
    if (!telem_written.exists(n)) begin
      fail($sformatf("bench: interval %0d wrote no telemetry", n));
      return 0;
    end
    return telem_written[n];
  endfunction

  // ------------------------------------------------------------------
  // BIST: cycles, results over the ring while running and after

  // Memories whose instance path contains the name, as the macro model
  // matches it
  function automatic bit [17:0] fault_memories(string name);
    string groups[3] = '{"g_weight", "g_telem", "g_table"};
    bit [17:0] mask = 0;
    for (int m = 0; m < 18; m++) begin
      string path = $sformatf("pmc_tb.dut.%s[%0d].u_collar.g_sram.u_sram.u_ram", groups[m / 8], m % 8);
      for (int i = 0; i + name.len() <= path.len(); i++)
        if (path.substr(i, i + name.len() - 1) == name) mask[m] = 1;
    end
    return mask;
  endfunction

  // In test_mode a memory's read data comes from the collar's observation
  // register, which holds the XOR of the macro's inputs in the read cycle:
  // the request's data bytes, chip enable (bit 9), write enable (bit 8) and
  // address. The estimates of every interval that test_mode meets are left
  // unchecked. The read starts once the interval's estimate is taken, and
  // a ring read of 30 ring cycles bounds its length.
  bit observe_read = 0;

  task automatic test_mode_read(bit [15:0] a);
    bit [7:0] st;
    bit [31:0] v;
    bit [31:0] pattern = rng.next();
    longint n0;
    int most = 1 + clk_cycles_of(30 * RING_PERIOD_PS / 1000.0) / 64;
    wait_cycle(READY);
    n0 = interval_of(clk_edge);
    observe_from = n0 + 1;
    observe_to = n0 + 1000;
    @(negedge clk);
    test_mode = 1;
    observe_read = 1;
    ring_access(OP_READ, a, pattern, st, v);
    observe_read = 0;
    @(negedge clk);
    test_mode = 0;
    observe_to = interval_of(clk_edge);
    check("test_mode_observe", st == ST_DONE && v == (pattern ^ (32'h200 | 32'(a[7:0]))),
          $sformatf("read of %04h in test_mode completed %s with %08h, data bytes %08h", a, status_name(st), v, pattern));
    if (interval_of(clk_edge) > n0 + most) fail($sformatf("bench: the test_mode read took more than %0d intervals", most));
    wait_intervals(2);
  endtask

  // No interval reads weights while bist_mode is 1, so ESTIMATE keeps the
  // 0 it had before, whatever the events. A weight memory under test reads
  // words of ones in its r1 elements, which an estimate would show.
  task automatic held_estimates();
    int reads = 0;
    bit [31:0] v;
    wait_clk(20);
    while (bist_running) begin
      int d = reads % 8;
      reg_read(A_ESTIMATE + d, v);
      check("estimate_held_in_bist", v == 0,
            $sformatf("ESTIMATE %0d read %0d in BIST, %0d cycles after the start", d, v, clk_edge - bist_start_edge));
      reads++;
    end
  endtask

  // BIST_RESULT read while a run goes on
  task automatic running_results(bit [31:0] expect_mask);
    bit [31:0] v;
    wait_clk(20);
    while (bist_running) begin
      longint issued = clk_edge;
      reg_read(A_BIST_RESULT, v);
      if (bist_running && issued > bist_start_edge + 8)
        check("bist_result_running", v[31] && !v[30] && (v[17:0] & ~expect_mask[17:0]) == 0 && v[29:18] == 0,
              $sformatf("BIST_RESULT %08h while running", v));
      wait_clk(300);
    end
  endtask

  task automatic test_mbist(bit with_fault);
    string fault_name = "";
    bit [31:0] expect_mask = 0;
    bit [31:0] v;
    int cycles;
    int cycles2;
    bit f;
    int pending_before;
    bit [15:0] mem_addrs[4] = '{A_WEIGHT + 16'h0123, A_TELEM + 16'h0345, A_ACTIVE + 16'h0011, A_SHADOW + 16'h0022};

    require_check("bist_result_running");
    require_check("bist_result_done");
    require_check("bist_memory_error");
    require_check("access_outcome");
    if (!with_fault) require_check("first_goal_on_cleared_tables");
    if (!with_fault) require_check("test_mode_observe");
    if (!with_fault) require_check("estimate_held_in_bist");

    if (with_fault) begin
      void'($value$plusargs("sram_fault=%s", fault_name));
      expect_mask[17:0] = fault_memories(fault_name);
      if (expect_mask == 0) fail($sformatf("bench: +sram_fault=%s names no memory", fault_name));
    end

    power_on(zero_levels);
    expect_field("bist_result_reset", A_BIST_RESULT, 0, 32, 0);
    set_bist_mode(1);
    wait_clk(8);

    // LIMIT_EN is held at 0, STATUS shows the mode
    reg_write(A_CONTROL, 1);
    expect_field("bist_holds_limiter", A_CONTROL, 0, 1, 0);
    expect_field("bist_holds_limiter", A_STATUS, 2, 2, 1);

    // Memory accesses complete with ERROR at once
    foreach (mem_addrs[i]) begin
      bit [7:0] st;
      pending_before = pending_count;
      ring_access((i % 2) ? OP_WRITE : OP_READ, mem_addrs[i], 32'h1234_5678, st, v);
      check("bist_memory_error", st == ST_ERROR && pending_count == pending_before,
            $sformatf("memory access to %04h during BIST: %s after %0d PENDING", mem_addrs[i], status_name(st), pending_count - pending_before));
    end

    // Run, reading the result register while it runs. Every event count
    // is 3 meanwhile, so that an estimate taken during BIST shows.
    if (!with_fault) for (int d = 0; d < 8; d++) evt_level[d] = 4;
    fork
      bist_run(cycles, f);
      running_results(expect_mask);
      if (!with_fault) held_estimates();
    join
    for (int d = 0; d < 8; d++) evt_level[d] = 0;
    wait_clk(4);
    reg_read(A_BIST_RESULT, v);
    check("bist_result_done", v == {2'b01, 12'b0, expect_mask[17:0]}, $sformatf("BIST_RESULT %08h after the run, expected fail mask %05h", v, expect_mask[17:0]));
    check("bist_result_done", bist_done === 1'b1 && bist_fail === (expect_mask != 0), $sformatf("bist_done %b bist_fail %b", bist_done, bist_fail));
    check("bist_no_commands", !commands_during_bist, "command output during BIST");
    $display("FIGURE mbist_cycles %0d", cycles);

    if (!with_fault) begin
      // A second run starts by dropping done and takes as long
      for (int d = 0; d < 8; d++) evt_level[d] = 4;
      fork
        bist_run(cycles2, f);
        running_results(expect_mask);
        held_estimates();
      join
      for (int d = 0; d < 8; d++) evt_level[d] = 0;
      check("bist_repeatable", cycles2 == cycles && !f, $sformatf("second run %0d cycles, fail %b", cycles2, f));

      // March C- ends with every word at 0
      set_bist_mode(0);
      wait_clk(8);
      model.bist_cleared();
      foreach (mem_addrs[i]) reg_read(mem_addrs[i] & 16'hFF3F, v);
      reg_read(A_WEIGHT + 16'h07FF, v);
      reg_read(A_SHADOW + 16'h003F, v);
      test_mode_read(A_WEIGHT + 16'h0345);

      // Limiter on cleared memories: every domain has room (0 <= 0), but the
      // first update after reset never steps a cap up
      first_vf_seen = 0;
      first_vf_armed = 1;
      reg_write(A_CONTROL, 1, PH_STEP);
      wait_intervals(3);
      first_vf_armed = 0;
      for (int d = 0; d < 8; d++)
        check("first_goal_on_cleared_tables", first_vf_seen[d] && first_vf_index[d] == 0,
              $sformatf("domain %0d first ratio command went to point %0d (seen %0b)", d, first_vf_index[d], first_vf_seen[d]));
    end else begin
      // Done and fail hold until a reset
      wait_clk(200);
      check("bist_result_done", bist_done === 1'b1 && bist_fail === 1'b1, "done or fail did not hold");
      pulse_resets(1, 0, reset_cycles());
      wait_clk(10);
      check("bist_result_reset", bist_done === 1'b0 && bist_fail === 1'b0, "done or fail survived rst_n");
    end
  endtask

  // ------------------------------------------------------------------
  // Ring: forwarding, statuses, register map, memories

  task automatic other_node_packet(int gap_max);
    bit [7:0] tx[8];
    bit [7:0] rx[8];
    bit [7:0] got;
    longint at[8];
    int node;
    do node = rng.range(0, 15); while (node == NODE);
    make_packet(node, rng.range(0, 15), rng.next(), rng.next(), tx);
    tx[7] = rng.chance(50) ? 8'h00 : rng.next();
    ring_packet(tx, 8, gap_max, rx, got, at);
    check("other_node_unchanged", got == 8'hFF && rx == tx, "packet for another node changed or lost");
  endtask

  // A cut request starts nothing: the last outcome stays
  task automatic cut_request(int nb);
    bit [7:0] tx[8];
    bit [7:0] rx[8];
    bit [7:0] got;
    longint at[8];
    bit [7:0] st;
    bit [31:0] v;
    bit answered;
    longint th;
    make_packet(NODE, rng.chance(50) ? OP_WRITE : OP_READ, A_PKG_MARGIN, rng.next(), tx);
    ring_packet(tx, nb, 1, rx, got, at);
    check("cut_packet", got == (1 << nb) - 1, "cut packet bytes lost");
    for (int b = 0; b < nb; b++) check("cut_packet", rx[b] == tx[b], "cut packet changed");
    ring_result(st, v, answered, th);
    check("cut_packet", answered && (st == ST_DONE || st == ST_ERROR), $sformatf("RESULT after a cut packet answered %s", status_name(st)));
  endtask

  task automatic test_ring();
    bit [31:0] v;
    bit [7:0] st;
    bit answered;
    longint th;
    bit [15:0] unmapped[$] = '{16'h0007, 16'h000E, 16'h000F, 16'h002E, 16'h002F, 16'h0053, 16'h0057, 16'h0062,
                                16'h00FF, 16'h0800, 16'h0FFF, 16'h1800, 16'h1FFF, 16'h2800, 16'h3080, 16'h30FF, 16'h4000, 16'hFFFF};
    bit [15:0] table_addrs[$];
    bit [31:0] table_values[$];

    require_check("ring_forwarding");
    require_check("other_node_unchanged");
    require_check("bad_op");
    require_check("register_read");
    require_check("access_outcome");
    require_check("empty_after_reset");
    require_check("memory_read");
    require_check("result_repeatable");
    require_check("cut_packet");
    require_check("busy_outstanding");
    require_check("temperature_read");
    require_check("telemetry_read");

    ring_junk = 1;
    power_on(zero_levels);

    // Register map: reset values, masks, read-only, unmapped
    for (int a = 0; a <= 16'h0061; a++) begin
      if (addr_kind(a) == K_UNMAPPED || a == A_BIST_RESULT) continue;
      reg_read(a, v);
    end
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], v);
      reg_write(unmapped[i], rng.next());
    end
    for (int a = 0; a <= 16'h002D; a++) begin
      if (addr_kind(a) != K_REG_RW || a == A_CONTROL || (a >= A_IDLE_CTRL && a < A_IDLE_CTRL + 8)) continue;
      // Automatic idle stays off: only the ignored bits are set
      if (a >= A_IDLE_AUTO && a < A_IDLE_AUTO + 8) reg_write(a, 32'hFFFF_FF00);
      else reg_write(a, rng.next(), limiter_register(a) ? PH_STEP : PH_ANY);
      reg_read(a, v);
    end
    foreach (unmapped[i]) if (i < 3) reg_write(A_ID + i * 2, rng.next());
    reg_write(A_ESTIMATE + 3, 32'hFFFF_FFFF);
    reg_write(A_TELEM + 16'h0101, 32'h1);
    reg_write(A_ACTIVE + 16'h0005, 32'h1);
    reg_read(A_ID, v);
    reg_write(A_DOM_MARGIN, 32'h0000_0123);
    reg_write(A_DOM_MARGIN, 32'h0000_0456);
    expect_field("later_write_wins", A_DOM_MARGIN, 0, 12, 12'h456);

    // Operations the node does not know, and the outcome they leave alone
    for (int op = 0; op < 16; op++) begin
      if (op == OP_READ || op == OP_WRITE || op == OP_RESULT) continue;
      ring_request(op, rng.next(), rng.next(), 1, st, answered);
      ring_result(st, v, answered, th);
    end

    // Packets for other nodes, stray bytes and cut packets, with gaps
    for (int i = 0; i < 40; i++) begin
      other_node_packet(i % 4);
      if (i % 5 == 0) cut_request(rng.range(1, 5));
      if (i % 7 == 0) begin
        // Stray bytes outside any packet
        ring_stray(rng.range(1, 9));
      end
      if (i % 3 == 0) reg_read(A_SETTLE, v);
    end

    // Every cut length four times, each before a packet for another node
    for (int i = 0; i < 20; i++) begin
      cut_request(1 + i % 5);
      other_node_packet(i % 4);
    end
    expect_field("cut_packet", A_PKG_MARGIN, 0, 32, model.rw_value(A_PKG_MARGIN));

    // Back-to-back requests: the second finds the first outstanding
    begin
      int busy_before = busy_count;
      bit [7:0] st2;
      for (int i = 0; i < 8; i++) begin
        ring_pair(i % 2 ? OP_WRITE : OP_READ, A_PKG_MARGIN, A_SETTLE, st, st2);
        ring_sync();
        if (i % 2) reg_read(A_SETTLE, v);
      end

      // A read of the active table waits while the limiter reads the table
      for (int i = 0; i < 32; i++) begin
        wait_cycle(2 * i);
        ring_pair(OP_READ, A_ACTIVE + 16'(i), A_ID, st, st2);
        ring_sync();
      end
      check("busy_outstanding", busy_count > busy_before, "no request found the one before it outstanding");
      note($sformatf("BUSY seen %0d times, PENDING %0d times", busy_count - busy_before, pending_count));
    end

    // Memories: clear, load, read back, swap, telemetry
    bist_clear();
    for (int i = 0; i < 64; i++) begin
      bit [15:0] a = A_WEIGHT + rng.range(0, 16'h7FF);
      reg_write(a, rng.next());

      // A read carries random data bytes, which must not reach the word
      ring_access(OP_READ, a, rng.next(), st, v);
      ring_access(OP_READ, a, rng.next(), st, v);
    end
    for (int a = 0; a < 64; a++) begin
      table_addrs.push_back(A_SHADOW + a);
      table_values.push_back({4'b0, rng.next()} & 32'h0FFF_FFFF);
    end
    stream_writes(table_addrs, table_values);
    ring_sync();
    for (int a = 0; a < 64; a += 7) reg_read(A_SHADOW + a, v);

    // The limiter runs on the loaded tables; ring reads of the active
    // table meet its reads of the table
    load_weights(0, 3, 1, 200);
    for (int d = 0; d < 8; d++) begin
      evt_level[d] = 2;
      reg_write(A_REQ_INDEX + d, 3, PH_STEP);
    end
    reg_write(A_LIMIT, 0, PH_STEP);
    reg_write(A_CONTROL, 32'h3, PH_STEP);
    wait_intervals(2);
    for (int i = 0; i < 24; i++) begin
      wait_cycle(READY - 2 + 2 * (i % 8));
      reg_read(A_ACTIVE + rng.range(0, 63), v);
      reg_read(A_WEIGHT + 16'h100 * rng.range(0, 7) + rng.range(0, 31), v);
    end

    // Weight writes while the estimator runs, to points not in use
    for (int i = 0; i < 16; i++) begin
      wait_cycle(rng.range(0, 20));
      reg_write(A_WEIGHT + 16'h100 * rng.range(0, 7) + 8 * rng.range(8, 31) + rng.range(0, 7), rng.next());
    end

    // Temperatures: agreement filter, one-cycle glitches ignored
    for (int d = 0; d < 8; d++) set_temperature(d, rng.range(0, 1023));
    wait_clk(20);
    for (int d = 0; d < 8; d++) reg_read(A_TEMP + d, v);
    for (int d = 0; d < 8; d++) begin
      @(negedge clk);
      temp_glitch_domain = d;
      temp_glitch_value = ~temp_value[d];
      wait_clk(12);
      reg_read(A_TEMP + d, v);
      check("temperature_glitch", v[9:0] == temp_value[d], $sformatf("TEMP %0d took a one-cycle glitch: %0h", d, v));
    end

    // Telemetry read while it is written
    for (int i = 0; i < 16; i++) begin
      int d = rng.range(0, 7);
      wait_cycle(READY - 4 + (i % 8));
      reg_read(A_TELEM + 16'h100 * d + ((model.telem_ptr + 255) % 256), v);
    end
    reg_write(A_CONTROL, 0, PH_STEP);
    wait_intervals(1);
    for (int i = 0; i < 16; i++) read_telemetry(rng.range(0, 7), (model.telem_ptr + 256 - 1 - i) % 256);
    reg_read(A_TELEM_PTR, v);
    for (int a = 3; a < 64; a += 7) reg_read(A_SHADOW + a, v);
    ring_junk = 0;
  endtask

  // ------------------------------------------------------------------
  // Table swap: non-monotonic table, code changed at an unchanged index

  task automatic test_swap();
    table_t t1;
    table_t t2;
    table_t t3;
    bit [31:0] v;
    int req[8] = '{10, 9, 5, 20, 31, 0, 15, 10};

    require_check("swap_resend");
    require_check("swap_order_kept");
    require_check("swap_with_limiter_off");
    require_check("point_read");

    power_on(zero_levels);
    bist_clear();
    t1 = monotonic_table(30, 5, 20, 4, 4000, 1);
    for (int d = 0; d < 8; d++) reg_write(A_REQ_INDEX + d, req[d], PH_STEP);
    reg_write(A_DOM_MARGIN, 1);
    enable_limiter(t1, 12);
    wait_intervals(36);
    wait_commands_settled(2000);

    // Non-monotonic: point 9 needs more voltage than point 10, and some
    // points change only their code or only their ratio
    t2 = t1;
    t2[9].code = t1[10].code + 7;
    t2[9].ratio = t1[10].ratio + 3;
    t2[5].code = t1[5].code + 9;
    t2[20].code = t1[20].code - 4;
    t2[31].ratio = t1[31].ratio - 1;
    t2[15 + 32].code = t1[15 + 32].code + 2;
    t2[0].code = t1[0].code + 1;
    t2[10].code = t1[10].code + 1;
    load_shadow(t2);
    reg_write(A_CONTROL, 32'h3, PH_STEP);
    wait_intervals(3);
    wait_commands_settled(2000);
    check("swap_resend", cmd_live.acc_code[2] == t2[5].code && cmd_live.acc_code[3] == t2[20].code &&
                         cmd_live.sent_ratio[4] == t2[31].ratio && cmd_live.acc_code[6] == t2[15 + 32].code &&
                         cmd_live.acc_code[5] == t2[0].code && cmd_live.acc_code[7] == t2[10].code,
          "a domain whose entry changed did not send its point again");
    expect_field("point_read", A_ACTIVE + 9, 20, 8, t2[9].code);

    // Step 10 to 9 across the non-monotonic pair: voltage goes first
    reg_write(A_REQ_INDEX + 0, 9, PH_STEP);
    reg_write(A_REQ_INDEX + 7, 9, PH_STEP);
    wait_intervals(3);
    wait_commands_settled(2000);
    check("swap_resend", cmd_live.acc_code[0] == t2[9].code && cmd_live.sent_index[0] == 9, "step 10 to 9 not completed");

    // A shadow write and a swap request sent one after the other keep their order
    t3 = t2;
    for (int a = 0; a < 64; a++) t3[a].ceiling = 4000 - a;
    t3[9].code = t1[9].code;
    load_shadow(t3);
    reg_write(A_SHADOW + 9, {4'b0, t3[9]} ^ 32'h0000_0100, PH_STEP);
    reg_write(A_CONTROL, 32'h3, PH_STEP);
    wait_intervals(2);
    reg_read(A_ACTIVE + 9, v);
    check("swap_order_kept", v[27:0] == ({t3[9]} ^ 28'h0000100), $sformatf("active point 9 reads %07h after write then swap", v));

    // With the limiter off, a swap still takes effect at the next step
    wait_commands_settled(3000);
    reg_write(A_CONTROL, 0, PH_STEP);
    load_shadow(t1);
    reg_read(A_STATUS, v);
    reg_write(A_CONTROL, 32'h2, PH_STEP);
    wait_intervals(2);
    expect_field("swap_with_limiter_off", A_STATUS, 0, 2, {1'b0, !v[0]});
    reg_write(A_CONTROL, 32'h1, PH_STEP);
    wait_intervals(3);
    wait_commands_settled(3000);
    for (int d = 0; d < 8; d++) reg_read(A_POINT + d, v);
  endtask

  // ------------------------------------------------------------------
  // Idle sequencing

  task automatic wait_pins(int d, bit [2:0] req, bit [2:0] ack, int max_cycles);
    int waited = 0;
    while ((req_of(d) != req || ack_of(d) != ack) && waited < max_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= max_cycles) wait_expired("wait_pins", $sformatf("domain %0d not at requests %03b, acknowledges %03b within %0d cycles", d, req, ack, max_cycles));
  endtask

  task automatic wait_idle_stable(int d, int max_cycles);
    int waited = 0;
    while (!(idle[d].stable() && !idle[d].goal_demands(clk_edge + 100)) && waited < max_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= max_cycles) wait_expired("wait_idle_stable", $sformatf("domain %0d idle sequence not settled within %0d cycles", d, max_cycles));
  endtask

  // Interrupt an entry (or exit) of domain d at pair p, in its handshake or its wait
  task automatic idle_interrupt(int d, bit entering, int p, bit in_wait);
    int steps0;
    bit [2:0] start_levels = entering ? 3'b000 : 3'b111;
    bit [2:0] req_at;
    bit [2:0] ack_at;
    int final_depth = entering ? 0 : 3;
    int expect_steps = entering ? 2 * (p + 1) : 2 * (3 - p);
    bit [31:0] v;

    // Start from depth 0 or 3
    reg_write(A_IDLE_CTRL + d, entering ? 0 : 1);
    wait_pins(d, start_levels, start_levels, 4000);
    wait_idle_stable(d, 4000);
    steps0 = idle[d].steps;

    // The request of pair p changes and its acknowledge is held
    if (entering) begin
      req_at = thermometer(p + 1);
      ack_at = in_wait ? req_at : thermometer(p);
    end else begin
      req_at = thermometer(p);
      ack_at = in_wait ? req_at : thermometer(p + 1);
    end
    if (!in_wait) ack_hold[d][p] = 1;
    reg_write(A_IDLE_CTRL + d, entering ? 1 : 0);
    wait_pins(d, req_at, ack_at, 4000);

    // The opposite command lands while the pair is in progress
    reg_write(A_IDLE_CTRL + d, entering ? 0 : 1);
    if (!in_wait) begin
      check("idle_interrupt", req_of(d) == req_at && ack_of(d) == ack_at, "state left before the command landed");
      ack_hold[d][p] = 0;
    end else begin
      check("idle_interrupt", req_of(d) == req_at, "wait ended before the command landed");
    end

    wait_pins(d, start_levels, start_levels, 4000);
    wait_idle_stable(d, 4000);
    check("idle_interrupt", idle[d].steps - steps0 == expect_steps,
          $sformatf("domain %0d %s interrupted at pair %0d%s took %0d steps, expected %0d", d, entering ? "entry" : "exit", p,
                    in_wait ? " wait" : "", idle[d].steps - steps0, expect_steps));
    expect_field("idle_interrupt", A_IDLE_STATE + d, 0, 3, final_depth);
  endtask

  task automatic test_idle();
    bit [2:0] levels[8];
    bit [31:0] v;
    int waited;

    require_check("idle_interrupt");
    require_check("idle_auto");
    require_check("idle_auto_all");
    require_check("idle_state_read");
    require_check("power_on_requests_follow_acks");

    // Random start state: each domain at some depth
    for (int d = 0; d < 8; d++) levels[d] = thermometer(rng.range(0, 3));
    levels[3] = 3'b111;
    levels[0] = 3'b000;
    power_on(levels);
    for (int d = 0; d < 8; d++) reg_read(A_IDLE_STATE + d, v);

    // Waits long enough that a command lands inside any of them: an access
    // takes about 26 ring cycles until its RESULT is back
    for (int i = 0; i < 6; i++) reg_write(A_T_WAIT + i, clk_cycles_of(150.0) + 10 * i);
    ack_min = 20;
    ack_max = 60;

    // Plain entry and exit, with IDLE_STATE read on the way
    reg_write(A_IDLE_CTRL + 0, 1);
    for (int i = 0; i < 6; i++) begin
      reg_read(A_IDLE_STATE + 0, v);
      wait_clk(60);
    end
    wait_pins(0, 3'b111, 3'b111, 4000);
    wait_idle_stable(0, 2000);
    expect_field("idle_state_read", A_IDLE_STATE + 0, 0, 4, 3);
    reg_write(A_IDLE_CTRL + 0, 1);
    wait_clk(300);
    reg_write(A_IDLE_CTRL + 0, 0);
    wait_pins(0, 3'b000, 3'b000, 4000);
    wait_idle_stable(0, 2000);
    reg_write(A_IDLE_CTRL + 0, 0);
    wait_clk(300);

    // Interruptions in every state of entry and of exit
    for (int p = 0; p < 3; p++)
      for (int w = 0; w < 2; w++) begin
        idle_interrupt(1 + (2 * p + w) % 6, 1, p, w);
        idle_interrupt(1 + (2 * p + w + 3) % 6, 0, 2 - p, w);
      end

    // Automatic entry after three quiet intervals, on domain 6
    for (int i = 0; i < 6; i++) reg_write(A_T_WAIT + i, 16);
    ack_min = 1;
    ack_max = 6;
    reg_write(A_IDLE_CTRL + 6, 0);
    reg_write(A_IDLE_CTRL + 7, 0);
    wait_pins(6, 3'b000, 3'b000, 4000);
    wait_pins(7, 3'b000, 3'b000, 4000);
    evt_keep_boundary_quiet = 1;
    evt_level[6] = 2;
    evt_level[7] = 2;
    reg_write(A_IDLE_AUTO + 6, 3);
    reg_write(A_IDLE_AUTO + 7, 5);
    wait_intervals(2);
    wait_cycle(20);
    evt_level[6] = 0;
    evt_level[7] = 0;
    waited = 0;
    while (idle_clkstop_req[6] != 1 && waited < 64 * 8) begin
      @(negedge clk);
      waited++;
    end
    check("idle_auto", auto_entries >= 1 && idle_clkstop_req[6] == 1, "domain 6 did not enter idle automatically");

    // Events on domain 7 before its count runs out start the count again
    wait_intervals(2);
    evt_level[7] = 1;
    wait_intervals(1);
    wait_cycle(20);
    evt_level[7] = 0;
    wait_pins(6, 3'b111, 3'b111, 4000);
    wait_idle_stable(6, 2000);
    expect_field("idle_auto", A_IDLE_STATE + 6, 0, 4, 4'b1011);
    waited = 0;
    while (idle_clkstop_req[7] != 1 && waited < 64 * 10) begin
      @(negedge clk);
      waited++;
    end
    check("idle_auto", idle_clkstop_req[7] == 1, "domain 7 did not enter idle automatically");
    reg_write(A_IDLE_AUTO + 6, 0);
    reg_write(A_IDLE_AUTO + 7, 0);
    reg_write(A_IDLE_CTRL + 6, 0);
    reg_write(A_IDLE_CTRL + 7, 0);
    wait_pins(6, 3'b000, 3'b000, 4000);
    wait_pins(7, 3'b000, 3'b000, 4000);
    wait_idle_stable(6, 2000);

    // Automatic entry on every domain: none enters while its own events go
    // on, each enters once they stop, and every domain goes to depth 3
    for (int d = 0; d < 6; d++) reg_write(A_IDLE_CTRL + d, 0);
    for (int d = 0; d < 8; d++) begin
      wait_pins(d, 3'b000, 3'b000, 4000);
      wait_idle_stable(d, 2000);
      evt_level[d] = 1;
    end
    for (int d = 0; d < 8; d++) reg_write(A_IDLE_AUTO + d, 2);
    wait_intervals(4);
    check("idle_auto_all", idle_clkstop_req == 0, $sformatf("clock-stop requests %08b while every domain has events", idle_clkstop_req));
    for (int d = 0; d < 8; d++) begin
      evt_level[d] = 0;
      waited = 0;
      while (idle_clkstop_req[d] != 1 && waited < 64 * 5) begin
        @(negedge clk);
        waited++;
      end
      check("idle_auto_all", idle_clkstop_req == 8'((1 << (d + 1)) - 1),
            $sformatf("clock-stop requests %08b after the events of domains 0 to %0d stopped", idle_clkstop_req, d));
    end
    for (int d = 0; d < 8; d++) begin
      wait_pins(d, 3'b111, 3'b111, 4000);
      wait_idle_stable(d, 2000);
      expect_field("idle_auto_all", A_IDLE_STATE + d, 0, 4, 4'b1011);
    end
    for (int d = 0; d < 8; d++) reg_write(A_IDLE_AUTO + d, 0);
    for (int d = 0; d < 8; d++) reg_write(A_IDLE_CTRL + d, 0);
    for (int d = 0; d < 8; d++) begin
      wait_pins(d, 3'b000, 3'b000, 4000);
      wait_idle_stable(d, 2000);
      expect_field("idle_auto_all", A_IDLE_STATE + d, 0, 4, 4'b0000);
    end
    evt_keep_boundary_quiet = 0;
  endtask

  // ------------------------------------------------------------------
  // Every domain at rest

  // Resting conditions: the temperature reading, the quiet intervals before
  // automatic entry, and the hold at depth 3 with its shortest length
  localparam bit [9:0] REST_TEMPERATURE = 10'd320;
  localparam int REST_QUIET = 8;
  localparam int REST_INTERVALS = 1000;
  localparam int REST_MIN_INTERVALS = 200;

  // Rules watched at every clk edge of the hold
  localparam int REST_PINS = 0;
  localparam int REST_COMMANDS = 1;
  localparam int REST_EVENTS = 2;
  localparam int REST_RING = 3;

  // Waits out the hold and counts the edges at which each rule broke
  task automatic hold_at_rest(int intervals, output int breaks[4], output longint first[4]);
    bit [39:0] index_held = vf_index;
    bit [63:0] ratio_held = vf_ratio;
    bit [15:0] regulator_held = vreg_cmd;
    longint last = clk_edge + 64 * intervals;
    bit broke[4];

    for (int i = 0; i < 4; i++) begin
      breaks[i] = 0;
      first[i] = -1;
    end
    while (clk_edge < last) begin
      @(negedge clk);
      broke[REST_PINS] = {idle_pgate_req, idle_flush_req, idle_clkstop_req, idle_pgate_ack, idle_flush_ack, idle_clkstop_ack} !== '1;
      broke[REST_COMMANDS] = vf_valid !== '0 || vreg_valid !== 1'b0 || vf_index !== index_held || vf_ratio !== ratio_held ||
                             vreg_cmd !== regulator_held;
      broke[REST_EVENTS] = evt_count !== '0;
      broke[REST_RING] = ring_in_valid !== 1'b0 || ring_in_frame !== 1'b0 || ring_out_valid !== 1'b0;
      for (int i = 0; i < 4; i++)
        if (broke[i]) begin
          if (breaks[i] == 0) first[i] = clk_edge;
          breaks[i]++;
        end
    end
  endtask

  task automatic test_all_idle();
    table_t t1 = monotonic_table(30, 6, 12, 5, 4000, 1);
    bit [31:0] v;
    bit [7:0] pointer;
    int breaks[4];
    longint first[4];
    longint last_step = 0;
    longint hold_start;
    int packets;
    int waited;
    bit all_deep;
    real setup_ns;
    real hold_ns;

    require_check("all_idle_entry");
    require_check("all_idle_pins");
    require_check("all_idle_no_command");
    require_check("all_idle_events");
    require_check("all_idle_ring_quiet");
    require_check("all_idle_hold_length");
    require_check("all_idle_state");
    require_check("all_idle_status");
    require_check("all_idle_estimate");
    require_check("all_idle_average");
    require_check("all_idle_point");
    require_check("all_idle_telemetry");
    require_check("idle_state_read");
    require_check("estimate_read");
    require_check("point_read");
    require_check("telemetry_read");

    // Boot: weights of the lowest point, the table swapped in, the lowest
    // point requested on every domain, a package limit and a thermal trip
    power_on(zero_levels);
    for (int d = 0; d < 8; d++) set_temperature(d, REST_TEMPERATURE);
    load_weights(0, 0, 1, 300);
    load_shadow(t1);
    for (int d = 0; d < 8; d++) reg_write(A_REQ_INDEX + d, 0, PH_STEP);
    reg_write(A_LIMIT + 0, 32'h0266_6666);
    reg_write(A_THERM_LIMIT, 32'h0230_0258);
    reg_write(A_CONTROL, 32'h2, PH_STEP);
    wait_intervals(2);

    // The domains run while automatic entry is armed and then fall quiet.
    // The sequencers count quiet intervals whether or not IDLE_AUTO is set,
    // and the model counts from the write, so the events go on until every
    // write has landed.
    evt_keep_boundary_quiet = 1;
    for (int d = 0; d < 8; d++) evt_level[d] = 1;
    for (int d = 0; d < 8; d++) reg_write(A_IDLE_AUTO + d, REST_QUIET);
    wait_intervals(1);
    wait_cycle(20);
    for (int d = 0; d < 8; d++) evt_level[d] = 0;

    // Limiter on once the last estimate with events has passed
    wait_intervals(2);
    reg_write(A_CONTROL, 32'h1, PH_STEP);
    wait_commands_settled(64 * 10);

    // Automatic entry to depth 3 on every domain
    waited = 0;
    do begin
      all_deep = 1;
      for (int d = 0; d < 8; d++)
        if (req_of(d) != 3'b111 || ack_of(d) != 3'b111 || !idle[d].stable()) all_deep = 0;
      if (!all_deep) @(negedge clk);
      waited++;
    end while (!all_deep && waited < 64 * (REST_QUIET + 8));
    check("all_idle_entry", all_deep, $sformatf("requests %08b %08b %08b, acknowledges %08b %08b %08b after %0d cycles",
                                                idle_pgate_req, idle_flush_req, idle_clkstop_req,
                                                idle_pgate_ack, idle_flush_ack, idle_clkstop_ack, waited));
    for (int d = 0; d < 8; d++) begin
      check("all_idle_entry", idle[d].auto_entered, $sformatf("domain %0d was not taken in by automatic entry", d));
      if (idle[d].step_edge > last_step) last_step = idle[d].step_edge;
    end

    // The hold: no events, no ring packet
    hold_start = clk_edge;
    setup_ns = $realtime;
    packets = packets_pushed;
    hold_at_rest(REST_INTERVALS, breaks, first);
    hold_ns = $realtime - setup_ns;
    check("all_idle_pins", breaks[REST_PINS] == 0,
          $sformatf("idle requests or acknowledges left depth 3 at %0d edges of the hold, first at %0d", breaks[REST_PINS], first[REST_PINS]));
    check("all_idle_no_command", breaks[REST_COMMANDS] == 0,
          $sformatf("command outputs moved at %0d edges of the hold, first at %0d", breaks[REST_COMMANDS], first[REST_COMMANDS]));
    check("all_idle_events", breaks[REST_EVENTS] == 0,
          $sformatf("events at %0d edges of the hold, first at %0d", breaks[REST_EVENTS], first[REST_EVENTS]));
    check("all_idle_ring_quiet", breaks[REST_RING] == 0 && packets_pushed == packets,
          $sformatf("%0d ring packets and ring bytes at %0d edges of the hold, first at %0d", packets_pushed - packets,
                    breaks[REST_RING], first[REST_RING]));
    check("all_idle_hold_length", clk_edge - last_step >= 64 * REST_MIN_INTERVALS,
          $sformatf("hold ended %0d cycles after the last idle step at edge %0d", clk_edge - last_step, last_step));

    // Telemetry of an interval in the middle of the hold: no estimate,
    // point 0, depth 3 and the resting temperature
    reg_read(A_TELEM_PTR, v);
    pointer = v[7:0] - 8'd64;
    for (int d = 0; d < 8; d++) begin
      reg_read(A_TELEM + 16'h100 * d + pointer, v);
      check("all_idle_telemetry", v[31:17] == 0 && v[16:12] == 0 && v[11:10] == 3 && v[9:0] == REST_TEMPERATURE,
            $sformatf("domain %0d word %0d read %08h", d, pointer, v));
    end

    // Registers after the hold. REQ_INDEX 0 lets each cap rise once, to 1,
    // and the target and sent index stay at point 0.
    for (int d = 0; d < 8; d++) expect_field("all_idle_state", A_IDLE_STATE + d, 0, 32, 32'hB);
    expect_field("all_idle_status", A_STATUS, 0, 32, 32'h9);
    for (int d = 0; d < 8; d++) expect_field("all_idle_estimate", A_ESTIMATE + d, 0, 32, 0);
    for (int d = 0; d < 8; d++) expect_field("all_idle_average", A_DOMAIN_AVG + d, 0, 32, 0);
    for (int i = 0; i < 3; i++) expect_field("all_idle_average", A_PKG_AVG + i, 0, 32, 0);
    for (int d = 0; d < 8; d++) expect_field("all_idle_point", A_POINT + d, 0, 32, 32'h0000_0001);

    note($sformatf("all idle: set-up %0.1f ns to edge %0d, last idle step at edge %0d, hold of %0d intervals %0.1f ns, reads %0.1f ns",
                   setup_ns, hold_start, last_step, REST_INTERVALS, hold_ns, $realtime - setup_ns - hold_ns));
    note($sformatf("all idle: set-up %0.1f %%, hold %0.1f %%, reads %0.1f %% of the run",
                   100.0 * setup_ns / $realtime, 100.0 * hold_ns / $realtime, 100.0 * ($realtime - setup_ns - hold_ns) / $realtime));
    evt_keep_boundary_quiet = 0;
  endtask

  // ------------------------------------------------------------------
  // Regulator backpressure with a long settle count

  task automatic test_backpressure();
    table_t t1;
    bit [31:0] v;
    longint accepted_at;
    int dom = 3;
    int waited;
    int accepted_before;

    require_check("settle_after_replace");
    require_check("fall_under_backpressure");
    require_check("limiter_off_holds_commands");
    require_check("limiter_on_resumes_commands");
    require_check("presented_command_held");
    require_check("ratio_behind_voltage");

    power_on(zero_levels);
    bist_clear();
    load_weights(0, 7, 1, 100);
    t1 = monotonic_table(20, 7, 8, 6, 4000, 1);
    for (int d = 0; d < 8; d++) evt_level[d] = 2;
    enable_limiter(t1, 150);

    // Caps climb to the top with the regulator accepting now and then. A
    // settle count longer than an interval holds each rise until the ratio
    // before it has gone out, so a cap rises about every third interval.
    ready_mode = 2;
    ready_percent = 30;
    wait_caps_at_top("test_backpressure, climb", 31 * 5);

    // Regulator stalled for 900 cycles while every cap falls
    ready_mode = 1;
    reg_write(A_LIMIT, 0, PH_STEP);
    for (int i = 0; i < 14; i++) begin
      longint n = interval_of(clk_edge) + 1;
      while (interval_of(clk_edge) < n) @(negedge clk);
      wait_cycle(CMD_BOUND + 1);
      for (int d = 0; d < 8; d++)
        if (last_goals[d].valid)
          check("fall_under_backpressure", !(phys_sent_known[d] && last_goals[d].ratio < phys_sent_ratio[d]),
                $sformatf("domain %0d fall to ratio %0d not sent by cycle %0d", d, last_goals[d].ratio, CMD_BOUND + 1));
    end
    reg_write(A_LIMIT, 32'hFFFF_FFFF, PH_STEP);
    ready_mode = 2;
    ready_percent = 50;
    wait_intervals(6);
    ready_mode = 0;
    wait_caps_at_top("test_backpressure, after the stall", 31 * 5);
    wait_commands_settled(6000);

    // A rise 10 to 20 accepted with settle 800, then the target replaced by 19
    reg_write(A_SETTLE, 800);
    for (int d = 0; d < 8; d++) reg_write(A_REQ_INDEX + d, 10, PH_STEP);
    wait_intervals(3);
    wait_commands_settled(4000);
    reg_write(A_REQ_INDEX + dom, 20, PH_STEP);
    waited = 0;
    while (!(phys_acc_known[dom] && phys_acc_code[dom] == t1[20].code) && waited < 64 * 6) begin
      @(negedge clk);
      waited++;
    end
    check("settle_after_replace", phys_acc_code[dom] == t1[20].code, "rise to 20 not accepted");
    accepted_at = phys_acc_edge[dom];
    reg_write(A_REQ_INDEX + dom, 19, PH_STEP);
    wait_intervals(16);
    wait_commands_settled(4000);
    check("settle_after_replace", cmd_live.sent_index[dom] == 19 && phys_acc_code[dom] == t1[19].code,
          $sformatf("domain %0d ends at point %0d, accepted code %02h", dom, cmd_live.sent_index[dom], phys_acc_code[dom]));
    note($sformatf("domain %0d: rise accepted at %0d, ratio 19 sent at %0d", dom, accepted_at, cmd_live.ratio_rise_edge[dom]));
    check("settle_after_replace", cmd_live.ratio_rise_edge[dom] - accepted_at >= 800,
          $sformatf("ratio 19 sent %0d cycles after the accepted command", cmd_live.ratio_rise_edge[dom] - accepted_at));

    // Rises and falls interleaved with the regulator stalled across boundaries
    reg_write(A_SETTLE, 100);
    for (int i = 0; i < 12; i++) begin
      int d = rng.range(0, 7);
      ready_mode = (i % 3 == 0) ? 1 : 2;
      ready_percent = 20;
      reg_write(A_REQ_INDEX + d, rng.range(3, 31), PH_STEP);
      wait_intervals(1);
    end
    ready_mode = 0;
    wait_commands_settled(8000);

    // The limiter switched off while a rise waits for its settle count: the
    // ratio waits as well, and goes out once LIMIT_EN is set again. The
    // domain with the highest cap jumps from point 3 to it.
    begin
      int top = 0;
      int point;
      int goal_ratio;
      int ratios_before;
      bit quiet = 1;
      for (int d = 0; d < 8; d++) if (last_cap[d] > last_cap[top]) top = d;
      point = last_cap[top];
      goal_ratio = t1[point + 32 * (top == 6)].ratio;
      reg_write(A_REQ_INDEX + top, 3, PH_STEP);
      wait_intervals(3);
      wait_commands_settled(3000);
      reg_write(A_SETTLE, 1500);
      reg_write(A_REQ_INDEX + top, point, PH_STEP);
      waited = 0;
      while (!(phys_acc_known[top] && phys_acc_code[top] == t1[point + 32 * (top == 6)].code) && waited < 64 * 6) begin
        @(negedge clk);
        waited++;
      end
      if (!(phys_acc_known[top] && phys_acc_code[top] == t1[point + 32 * (top == 6)].code))
        wait_expired("test_backpressure, limiter off with a rise waiting",
                     $sformatf("domain %0d: regulator command for point %0d not accepted within 6 intervals", top, point));
      reg_write(A_CONTROL, 0, PH_STEP);
      check("limiter_off_holds_commands", point > 4 && phys_sent_ratio[top] != goal_ratio,
            $sformatf("domain %0d: no rise to point %0d pending when LIMIT_EN was cleared", top, point));
      wait_clk(2);
      ratios_before = ratio_commands;
      for (int i = 0; i < 1800; i++) begin
        @(negedge clk);
        if (vreg_valid || vf_valid != 0) quiet = 0;
      end
      check("limiter_off_holds_commands", quiet && ratio_commands == ratios_before && phys_sent_ratio[top] != goal_ratio,
            $sformatf("domain %0d: commands sent while LIMIT_EN was 0 (ratio %0d, goal ratio %0d)", top, phys_sent_ratio[top], goal_ratio));
      reg_write(A_CONTROL, 1, PH_STEP);
      waited = 0;
      while (phys_sent_ratio[top] != goal_ratio && waited < 64 * 3) begin
        @(negedge clk);
        waited++;
      end
      check("limiter_on_resumes_commands", phys_sent_ratio[top] == goal_ratio,
            $sformatf("domain %0d ratio %0d not sent after LIMIT_EN was set again; goal ratio %0d", top, phys_sent_ratio[top], goal_ratio));
    end

    // A presented regulator command stays when the limiter is switched off,
    // and nothing follows it until the limiter is on again
    reg_write(A_SETTLE, 20);
    for (int d = 0; d < 8; d++) reg_write(A_REQ_INDEX + d, 3, PH_STEP);
    wait_intervals(3);
    wait_commands_settled(3000);
    ready_mode = 1;
    for (int d = 0; d < 8; d++) reg_write(A_REQ_INDEX + d, 31, PH_STEP);
    waited = 0;
    while (!(vreg_valid && goals_at(31)) && waited < 64 * 6) begin
      @(negedge clk);
      waited++;
    end
    if (!(vreg_valid && goals_at(31)))
      wait_expired("test_backpressure, presented command", $sformatf("vreg_valid %0b and every goal at point 31 (%s) not reached within 6 intervals",
                                                                     vreg_valid, goals_text()));
    reg_write(A_CONTROL, 0, PH_STEP);
    wait_clk(100);
    check("presented_command_held", vreg_valid === 1'b1, "a presented regulator command was withdrawn when LIMIT_EN was cleared");
    accepted_before = regulator_commands;
    ready_mode = 0;
    wait_clk(200);
    check("limiter_off_holds_commands", regulator_commands == accepted_before + 1 && !vreg_valid,
          $sformatf("%0d regulator commands accepted after the held one while LIMIT_EN was 0", regulator_commands - accepted_before - 1));
    accepted_before = regulator_commands;
    reg_write(A_CONTROL, 1, PH_STEP);
    wait_commands_settled(3000);
    check("limiter_on_resumes_commands", regulator_commands >= accepted_before + 7,
          $sformatf("%0d regulator commands after LIMIT_EN was set again, with seven domains waiting", regulator_commands - accepted_before));
  endtask

  // ------------------------------------------------------------------
  // Limiter corners

  task automatic test_limits();
    table_t t1;
    bit [31:0] v;
    bit [31:0] avg_before;
    int dom = 2;
    longint n0;
    int waited;

    require_check("caps_hold_at_zero");
    require_check("caps_hold_at_top");
    require_check("average_read");
    require_check("k_change_keeps_average");
    require_check("throttle_below_request");
    require_check("cap_follows_request");
    require_check("step_up_sampling");

    power_on(zero_levels);
    bist_clear();
    load_weights(0, 31, 5, 15);
    t1 = monotonic_table(10, 7, 10, 7, 10, 20);
    t1[31].ceiling = 12'hFFF;
    t1[63].ceiling = 12'hFFF;

    // Zero limit: every cap stays at point 0
    for (int d = 0; d < 8; d++) evt_level[d] = 3;
    reg_write(A_LIMIT + 2, 0, PH_STEP);
    enable_limiter(t1, 8);
    wait_intervals(6);
    for (int d = 0; d < 8; d++) expect_field("caps_hold_at_zero", A_POINT + d, 0, 5, 0);

    // Headroom: caps climb to 31 and hold there
    reg_write(A_LIMIT + 2, 32'hFFFF_FFFF, PH_STEP);
    wait_intervals(36);
    for (int d = 0; d < 8; d++) expect_field("caps_hold_at_top", A_POINT + d, 0, 5, 31);
    wait_intervals(3);
    for (int d = 0; d < 8; d++) expect_field("caps_hold_at_top", A_POINT + d, 8, 5, 31);

    // Largest time constant with samples far below 2^k
    reg_write(A_K_DOMAIN, 15, PH_BOUNDARY);
    reg_write(A_K_PKG + 1, 15, PH_BOUNDARY);
    for (int i = 0; i < 20; i++) begin
      wait_intervals(1);
      reg_read(A_DOMAIN_AVG + i % 8, v);
      reg_read(A_PKG_AVG + 1, v);
    end
    check("small_samples_count", model.dom_avg[3] > 0 && model.estimate[3] < 32768 && model.k_dom_applied == 15,
          $sformatf("model average %0d, estimate %0d: the case does not arise", model.dom_avg[3], model.estimate[3]));
    reg_read(A_DOMAIN_AVG + 3, v);

    // Constant estimates: a time constant change keeps the average
    for (int d = 0; d < 8; d++) begin
      evt_use_pattern[d] = 1;
      evt_pattern[d] = rng.next();
    end
    reg_write(A_K_DOMAIN, 0, PH_BOUNDARY);
    reg_write(A_K_PKG + 1, 3, PH_BOUNDARY);
    wait_intervals(3);
    reg_read(A_PKG_AVG + 1, v);
    reg_write(A_K_DOMAIN, 4, PH_BOUNDARY);
    reg_write(A_K_PKG + 1, 6, PH_BOUNDARY);
    wait_intervals(2);
    reg_read(A_PKG_AVG + 1, v);
    reg_read(A_DOMAIN_AVG + dom, avg_before);
    reg_write(A_K_DOMAIN, 8, PH_BOUNDARY);
    for (int i = 0; i < 6; i++) begin
      wait_cycle(rng.range(0, 63));
      reg_read(A_DOMAIN_AVG + dom, v);
      check("k_change_keeps_average", v == avg_before, $sformatf("DOMAIN_AVG %0d went from %0d to %0d across a change of k", dom, avg_before, v));
    end
    for (int d = 0; d < 8; d++) evt_use_pattern[d] = 0;

    // Requested index lowered under a high cap with the package over
    reg_write(A_K_DOMAIN, 2, PH_BOUNDARY);
    for (int d = 0; d < 8; d++) reg_write(A_REQ_INDEX + d, 25, PH_STEP);
    wait_intervals(3);
    reg_write(A_LIMIT + 2, 0, PH_STEP);
    reg_write(A_REQ_INDEX + dom, 10, PH_STEP);
    waited = 0;
    while (model.req[dom] != 10 && waited < 64 * 4) begin
      @(negedge clk);
      waited++;
    end
    if (model.req[dom] != 10) wait_expired("test_limits, request lowered", $sformatf("model request of domain %0d not at 10 within 4 intervals", dom));
    n0 = interval_of(clk_edge);
    if (clk_edge >= boundary(n0) + READY - 2) n0++;
    fork
      begin
        wait_steps(1);
        check("throttle_below_request", last_goals[dom].index == 9,
              $sformatf("domain %0d point %0d in the first interval with the lowered request", dom, last_goals[dom].index));
      end
      expect_field_between_steps("throttle_below_request", A_POINT + dom, 8, 5, 9, n0);
    join

    // Request held low from a low cap, then raised: the cap climbs one step per interval
    wait_intervals(10);
    reg_write(A_REQ_INDEX + dom, 4, PH_STEP);
    reg_write(A_LIMIT + 2, 32'hFFFF_FFFF, PH_STEP);
    wait_intervals(10);
    expect_field("cap_follows_request", A_POINT + dom, 0, 5, 5);
    reg_write(A_REQ_INDEX + dom, 31, PH_STEP);
    for (int i = 0; i < 8; i++) begin
      int before_cap = last_cap[dom];
      wait_steps(1);
      check("cap_follows_request", last_cap[dom] <= before_cap + 1 && last_goals[dom].index <= last_cap[dom],
            $sformatf("cap went from %0d to %0d in one interval", before_cap, last_cap[dom]));
    end
    step_up_sampling(dom);
    fall_and_climb(2, 10);
    wait_commands_settled(3000);
  endtask

  // Wait until domain d presents the voltage of a rise, with the regulator
  // held from the moment every goal has been reached
  task automatic wait_rise_presented(int d, output bit presented);
    int waited = 0;
    wait_commands_settled(64 * 12);
    ready_mode = 1;
    while (!(vreg_valid && vreg_cmd[15:13] == d) && waited < 64 * 6) begin
      @(negedge clk);
      waited++;
    end
    presented = vreg_valid && vreg_cmd[15:13] == d;
    if (!presented) begin
      wait_expired("step_up_sampling", $sformatf("no rise of domain %0d presented within 6 intervals", d));
      ready_mode = 0;
    end
  endtask

  // Step 6 compares the sent index of the cycle that ends at U + 3. The
  // regulator takes the voltage of a rise of domain d at an edge the bench
  // picks, so that its ratio goes out at U(m) + 2, which lets the cap step
  // up at that update, and then at U(m) + 3, which holds it one interval
  // more. A zero limit first brings every cap down from the top, and the
  // other domains are then held at point 0, so that the regulator serves d
  // alone.
  task automatic step_up_sampling(int d);
    int settle = 100;
    int latency;
    bit presented;
    reg_write(A_LIMIT + 2, 0, PH_STEP);
    wait_steps(6);
    reg_write(A_LIMIT + 2, 32'hFFFF_FFFF, PH_STEP);
    for (int o = 0; o < 8; o++) if (o != d) reg_write(A_REQ_INDEX + o, 0, PH_STEP);
    reg_write(A_SETTLE, settle);
    reg_write(A_REQ_INDEX + d, 31, PH_STEP);

    // A first rise takes its voltage at once and measures the edges from
    // the acceptance to the ratio
    wait_rise_presented(d, presented);
    if (!presented) return;
    ready_edge = clk_edge + 2;
    ready_mode = 3;
    rise_wait[d] = -1;
    rise_watch[d] = 1;
    while (rise_watch[d] && clk_edge < ready_edge + settle + 64) @(negedge clk);
    ready_mode = 0;
    if (rise_watch[d]) wait_expired("step_up_sampling", $sformatf("domain %0d ratio not sent after its voltage", d));
    rise_watch[d] = 0;
    latency = int'(rise_wait[d]);

    for (int lag = 2; lag <= 3; lag++) begin
      longint m;
      int cap;
      wait_rise_presented(d, presented);
      if (!presented) return;
      cap = last_cap[d];
      m = interval_of(clk_edge) + 4;
      ready_edge = boundary(m) + UPDATE + lag - latency;
      ready_mode = 3;
      rise_wait[d] = -1;
      rise_watch[d] = 1;
      fork
        begin
          while ((rise_watch[d] || stepped_through < m) && clk_edge < boundary(m + 1)) @(negedge clk);
          ready_mode = 0;
          check("step_up_sampling", !rise_watch[d] && phys_acc_edge[d] == ready_edge && phys_acc_edge[d] + rise_wait[d] == boundary(m) + UPDATE + lag,
                $sformatf("bench: domain %0d voltage accepted at %0d, placed for %0d, ratio %0d edges later, U(%0d) at %0d",
                          d, phys_acc_edge[d], ready_edge, rise_wait[d], m, boundary(m) + UPDATE));
          rise_watch[d] = 0;
          check("step_up_sampling", caps_of.exists(m) && caps_of[m][d] == cap + ((lag < 3) ? 1 : 0),
                $sformatf("model: domain %0d cap %0d at the update of interval %0d from %0d, ratio at U + %0d", d,
                          caps_of.exists(m) ? caps_of[m][d] : -1, m, cap, lag));
        end
        expect_field_between_steps("step_up_sampling", A_POINT + d, 0, 5, cap + ((lag < 3) ? 1 : 0), m);
      join
    end
    reg_write(A_SETTLE, 8);
    for (int o = 0; o < 8; o++) if (o != d) reg_write(A_REQ_INDEX + o, 31, PH_STEP);
    wait_intervals(2);
    wait_commands_settled(64 * 12);
  endtask

  // ------------------------------------------------------------------
  // Resets

  // Wait until the ring server has queued the packet of a request posted
  // when pushed0 packets had been queued
  task automatic wait_packet_queued(int pushed0, string where);
    int waited = 0;
    while (packets_pushed == pushed0 && waited < JOB_RING_CYCLES) begin
      @(negedge ring_clk);
      waited++;
    end
    if (packets_pushed == pushed0) wait_expired(where, $sformatf("the request packet not queued within %0d ring cycles", JOB_RING_CYCLES));
  endtask

  // A write decided at byte 6 up to this many ring edges before the ring
  // half enters reset can be accepted and still dropped: the main logic
  // enters reset before the main half has taken it. The most seen is 3,
  // at 2.0 ns.
  localparam int DROP_EDGES = 3;

  // Reset during a write to a weight word, at an offset from its decision
  task automatic reset_in_transfer(int kind, int offset);
    bit [15:0] word = A_WEIGHT + 16'h0700 + 16'(rng.range(0, 255));
    bit [31:0] value = {8'hA5, 8'(kind), 16'(offset)};
    bit [31:0] value2 = rng.next();
    bit [31:0] old_value;
    bit known;
    bit [7:0] st;
    bit answered;
    bit [31:0] v;
    bit accepted_seen;
    longint t6;
    longint th;
    bit done_seen = 0;
    bit answered_request;
    int pushed0;
    longint half_reset;

    old_value = model.memory_value(word, known);
    pushed0 = packets_pushed;
    fork
      ring_request(OP_WRITE, word, value, 0, st, answered);
      begin
        wait_packet_queued(pushed0, "reset_in_transfer");
        t6 = last_push_edge + 7;
        if (kind == 0) begin
          while (now_ps() < reset_fall_ps(t6, offset)) @(negedge clk);
          rst_n = 0;
          wait_clk(reset_cycles());
          rst_n = 1;
        end else begin
          while (ring_edges_now() < t6 + offset) @(posedge ring_clk);
          @(negedge ring_clk);
          ring_rst_n = 0;
          if (kind == 2) rst_n = 0;
          #(((kind == 2) ? reset_cycles() : ring_reset_cycles()) * clk_period_ns());
          ring_rst_n = 1;
          if (kind == 2) rst_n = 1;
        end
      end
    join
    accepted_seen = answered && st == ST_ACCEPTED;
    answered_request = answered;
    if (debug) note($sformatf("reset kind %0d offset %0d: request %s, t6 %0d, main reset at ring %0d, ring reset at %0d, has request %0b",
                              kind, offset, answered ? status_name(st) : "unanswered", t6, mr_assert, r_assert, br_has_request));

    // Wait until the bridge answers again, then ask for the outcome
    repeat (3) begin
      ring_result(st, v, answered, th);
      if (answered && st == ST_DONE) done_seen = 1;
    end
    for (int i = 0; i < 30 && (!answered || st == ST_BUSY); i++) begin
      ring_result(st, v, answered, th);
      if (answered && st == ST_DONE) done_seen = 1;
    end
    check("no_request_after_reset", answered && (st == ST_EMPTY || st == ST_DONE),
          $sformatf("RESULT after a reset of kind %0d at offset %0d answered %s", kind, offset, status_name(st)));

    // The word holds the old value or the new one. A write reported DONE,
    // or ACCEPTED well before the ring half enters reset, must not be lost.
    model.weight_known[word[10:8]][word[7:0]] = 0;
    reg_read(word, v);
    half_reset = (kind == 0) ? mr_assert + 2 : r_assert + 2;
    if (debug) note($sformatf("reset kind %0d offset %0d: request %s at ring edge %0d, ring half reset from ring edge %0d, word %s",
                              kind, offset, answered_request ? (accepted_seen ? "ACCEPTED" : "BUSY") : "unanswered", t6,
                              half_reset, (v == value) ? "written" : "kept"));
    if (done_seen)
      check("no_lost_write", v == value, $sformatf("write reported DONE lost after a reset of kind %0d at offset %0d (word %08h)", kind, offset, v));
    else if (answered_request && !accepted_seen)
      check("no_lost_write", !known || v == old_value, $sformatf("write answered BUSY ran after a reset of kind %0d at offset %0d (word %08h)", kind, offset, v));
    else if (accepted_seen && t6 < half_reset - DROP_EDGES)
      check("no_lost_write", v == value, $sformatf("write accepted %0d ring edges before the ring half's reset lost (kind %0d, offset %0d, word %08h)",
                                                   half_reset - t6, kind, offset, v));
    else check("no_lost_write", v == value || !known || v == old_value, $sformatf("word %08h neither old nor new", v));
    model.weight[word[10:8]][word[7:0]] = v;
    model.weight_known[word[10:8]][word[7:0]] = 1;

    // No replay: a later write stays
    reg_write(word, value2);
    wait_clk(200);
    reg_read(word, v);
    check("no_replay", v == value2, $sformatf("word changed to %08h after a later write (kind %0d, offset %0d)", v, kind, offset));

    // No phantom: registers keep their values
    reg_read(A_PKG_MARGIN, v);
    reg_read(A_LIMIT + 1, v);
    reg_read(A_SETTLE, v);
  endtask

  // An access whose status is decided in the first ring cycle after rst_n ends
  task automatic main_reset_first_access();
    bit [7:0] st;
    bit answered;
    int pushed0;
    @(negedge clk);
    rst_n = 0;
    wait_clk(17);
    pushed0 = packets_pushed;
    fork
      ring_request(OP_READ, A_ID, 0, 0, st, answered);
      begin
        wait_packet_queued(pushed0, "main_reset_first_access");
        while (ring_edges_now() < last_push_edge + 6) @(posedge ring_clk);
        @(negedge ring_clk);
        rst_n = 1;
      end
    join
    check("busy_first_cycle", answered && st == ST_BUSY, $sformatf("request decided at the first edge after rst_n answered %s", status_name(st)));
    ring_sync();
  endtask

  // A ring reset while a read of the active table waits for the limiter's
  // reads drops that read, and the next request runs on its own
  task automatic ring_reset_in_table_wait(int offset);
    bit [7:0] st;
    bit answered;
    bit [31:0] v;
    int pushed0;
    longint start;
    wait_cycle(offset);
    pushed0 = packets_pushed;
    fork
      ring_request(OP_READ, A_ACTIVE + 16'(offset % 64), 0, 0, st, answered);
      begin
        wait_packet_queued(pushed0, "ring_reset_in_table_wait");
        while (ring_edges_now() < last_push_edge + 9) @(posedge ring_clk);
        @(negedge ring_clk);
        start = now_ps();
        ring_rst_n = 0;
        while (now_ps() < start + ring_reset_cycles() * 2 * clk_half_ps) @(negedge ring_clk);
        ring_rst_n = 1;
      end
    join
    reg_read(A_ID, v);
    check("request_after_dropped_read", v == ID_VALUE, $sformatf("ID read %08h after a dropped table read", v));
    ring_sync();
  endtask

  // An access whose header arrives in the first cycle the ring logic runs.
  // PKG_MARGIN is a limiter register, so the reset is placed to let the
  // write land clear of the limiter's steps. ring_rst_n falls at the
  // negedge after ring edge p and rises at the first negedge q that ends
  // a shortest reset; the request queued there has byte 6 at q + 9 and
  // byte 7 at q + 10. Its RESULT job follows a cycle or two after the
  // request's, so the header comes 7 edges after byte 7 at the earliest.
  task automatic ring_reset_first_access();
    bit [7:0] st;
    bit answered;
    bit [31:0] v;
    longint length = ring_reset_cycles() * 2 * clk_half_ps;
    longint start;
    for (int guard = 0; ; guard++) begin
      longint p;
      longint q;
      longint header;
      @(posedge ring_clk);
      p = ring_edges_now();
      q = p + 1;
      while (ring_fall_ps(q) < ring_fall_ps(p) + length) q++;
      header = (result_header(q + 10) > q + 17) ? result_header(q + 10) : q + 17;
      if (!m_active || boundary0 < 0 || !meets_step_zone(clk_edges_at(ring_time(q + 9)) + 1, clk_edges_at(ring_time(header)))) break;
      if (guard > 200) begin
        wait_expired("ring_reset_first_access", "no ring edge within 200 lets the access after the ring reset land clear of the steps");
        break;
      end
    end
    @(negedge ring_clk);
    start = now_ps();
    ring_rst_n = 0;
    while (now_ps() < start + length) @(negedge ring_clk);
    ring_rst_n = 1;
    ring_request(OP_WRITE, A_PKG_MARGIN, 32'h0000_5A5A, 0, st, answered);
    check("first_cycle_after_ring_reset", answered && (st == ST_ACCEPTED || st == ST_BUSY),
          $sformatf("request in the first ring cycle after the reset answered %s", answered ? status_name(st) : "nothing"));
    if (answered && st == ST_ACCEPTED) while (ring_edges_now() < result_header(br_t7) - 3) @(negedge ring_clk);
    ring_sync();
    reg_read(A_PKG_MARGIN, v);
  endtask

  task automatic test_reset();
    bit [2:0] levels[8];
    table_t t1;
    bit [31:0] v;
    int steps_before;

    require_check("no_lost_write");
    require_check("no_replay");
    require_check("no_request_after_reset");
    require_check("busy_first_cycle");
    require_check("busy_in_reset");
    require_check("no_command_in_reset");
    require_check("first_after_reset_point0");
    require_check("request_held_through_reset");
    require_check("outputs_from_table");
    require_check("buses_cleared_in_reset");
    require_check("request_after_dropped_read");

    for (int d = 0; d < 8; d++) levels[d] = thermometer(rng.range(0, 3));
    levels[1] = 3'b111;
    levels[2] = 3'b000;
    levels[3] = 3'b111;
    levels[4] = 3'b000;
    power_on(levels);
    bist_clear();
    load_weights(0, 7, 1, 300);
    t1 = monotonic_table(30, 6, 12, 5, 4000, 1);
    for (int d = 0; d < 8; d++) evt_level[d] = rng.range(1, 3);
    ready_mode = 2;
    ready_percent = 80;
    enable_limiter(t1, 16);
    load_shadow(t1);
    wait_intervals(20);

    // Domain 4 raises its clock-stop request, which stays unacknowledged.
    // Domain 2 enters and domain 1 leaves as far as the power-gate pair,
    // whose acknowledges are held as well.
    ack_hold[4] = 3'b001;
    reg_write(A_IDLE_CTRL + 4, 1);
    wait_pins(4, 3'b001, 3'b000, 2000);
    ack_hold[2] = 3'b100;
    reg_write(A_IDLE_CTRL + 2, 1);
    wait_pins(2, 3'b111, 3'b011, 2000);
    ack_hold[1] = 3'b100;
    reg_write(A_IDLE_CTRL + 1, 0);
    wait_pins(1, 3'b011, 3'b111, 2000);

    // rst_n alone in mid-traffic, at its minimum length. The steps cut by
    // it end with their own pair and wait once the acknowledges arrive, and
    // the domains then stay where they are.
    steps_before = idle[4].steps;
    main_reset_first_access();
    check("request_held_through_reset", req_of(4) == 3'b001 && req_of(3) == 3'b111 && req_of(2) == 3'b111 && req_of(1) == 3'b011,
          "idle requests changed through rst_n");
    wait_clk(100);
    ack_hold[4] = 0;
    ack_hold[2] = 0;
    ack_hold[1] = 0;
    for (int i = 0; i < 6; i++) begin
      reg_read(A_IDLE_STATE + 2, v);
      reg_read(A_IDLE_STATE + 1, v);
    end
    wait_clk(300);
    check("request_held_through_reset", req_of(4) == 3'b001 && ack_of(4) == 3'b001 && idle[4].steps == steps_before,
          "request withdrawn or pulsed again");
    expect_field("request_held_through_reset", A_IDLE_STATE + 4, 0, 3, 1);
    expect_field("request_held_through_reset", A_IDLE_STATE + 3, 0, 3, 3);
    expect_field("request_held_through_reset", A_IDLE_STATE + 2, 0, 3, 3);
    expect_field("request_held_through_reset", A_IDLE_STATE + 1, 0, 3, 2);
    reg_write(A_IDLE_CTRL + 1, 0);
    reg_write(A_IDLE_CTRL + 2, 0);

    // After rst_n the first ratio of each domain is point 0's. The package
    // is held over its limit for the first step, so that no cap can step up
    // before the first target.
    reg_write(A_SETTLE, 16);
    reg_write(A_LIMIT, 0);
    first_vf_seen = 0;
    first_vf_armed = 1;
    reg_write(A_CONTROL, 32'h1, PH_STEP);
    wait_intervals(3);
    first_vf_armed = 0;
    for (int d = 0; d < 8; d++)
      check("first_after_reset_point0", first_vf_seen[d] && first_vf_index[d] == 0,
            $sformatf("domain %0d first ratio after rst_n went to point %0d (seen %0b)", d, first_vf_index[d], first_vf_seen[d]));
    reg_write(A_LIMIT, 32'hFFFF_FFFF, PH_STEP);
    wait_intervals(8);

    // ring_rst_n alone in mid-traffic: the main domain goes on
    ring_reset_first_access();
    wait_intervals(4);
    for (int offset = 56; offset < 72; offset += 4) ring_reset_in_table_wait(offset % 64);
    wait_intervals(2);

    // Both resets together, at the minimum length, after random traffic
    ack_hold[5] = 3'b011;
    reg_write(A_IDLE_CTRL + 5, 1);
    wait_clk(300);
    pulse_resets(1, 1, reset_cycles());
    wait_clk(40);
    ack_hold[5] = 0;
    wait_clk(100);

    // Each reset in each cycle of a bridge transfer
    for (int offset = 0; offset < 12; offset++) reset_in_transfer(1, offset);
    for (int offset = 0; offset < 12; offset++) reset_in_transfer(2, offset);
    for (int offset = -entry_lag_cycles(); offset < transfer_cycles() - entry_lag_cycles(); offset++) reset_in_transfer(0, offset);
  endtask

  // ------------------------------------------------------------------
  // Thermal throttle

  // Clock cycles after byte 6 of a THERM_LIMIT write at which rst_n is
  // asserted: from the decision to beyond the register's write
  localparam int CUT_OFFSETS = 16;

  function automatic bit [31:0] therm_limit(int clear, int trip);
    return {6'b0, 10'(clear), 6'b0, 10'(trip)};
  endfunction

  // Wait until the model has taken more limiter steps
  task automatic wait_steps(int count);
    wait_steps_since(steps_observed, count);
  endtask

  // Wait for steps counted from before a write, since the write's
  // completion may let the first of them through at once. A step comes
  // every interval while the limiter runs; one held for a write in flight
  // follows within about two.
  task automatic wait_steps_since(int steps0, int count);
    int waited = 0;
    int bound = 64 * (count + 6);
    while (steps_observed < steps0 + count && waited < bound) begin
      @(negedge clk);
      waited++;
    end
    if (steps_observed < steps0 + count)
      wait_expired("wait_steps", $sformatf("%0d limiter steps of the model not taken within %0d intervals, %0d taken",
                                           count, count + 6, steps_observed - steps0));
  endtask

  // Temperatures changed in cycle 40, well clear of the update
  task automatic set_temperatures_clear(int domains[$], bit [9:0] v);
    wait_cycle(40);
    foreach (domains[i]) set_temperature(domains[i], v);
  endtask

  task automatic expect_hot(string name, bit [7:0] want);
    expect_field(name, A_THERM_HOT, 0, 32, want);
  endtask

  task automatic test_thermal();
    table_t t1;
    bit [31:0] v;
    int cap0;
    int steps0;

    require_check("therm_limit_reset");
    require_check("therm_limit_mask");
    require_check("therm_hot_read");
    require_check("therm_hysteresis");
    require_check("therm_cap_steps_down");
    require_check("therm_no_hysteresis");
    require_check("therm_below_request");
    require_check("therm_trip_zero");
    require_check("therm_trip_top");
    require_check("therm_enable_hold");
    require_check("therm_update_only");
    require_check("therm_bist_at_update");
    require_check("therm_bist_hold");
    require_check("therm_bist_after");
    require_check("therm_bist_edges");
    require_check("therm_bist_boundaries");
    require_check("therm_swap_hot");
    require_check("access_outcome");
    require_check("point_read");

    power_on(zero_levels);
    bist_clear();
    load_weights(0, 0, 1, 300);
    t1 = monotonic_table(30, 6, 12, 5, 4000, 1);
    for (int d = 0; d < 8; d++) begin
      set_temperature(d, 100);
      evt_level[d] = rng.range(1, 3);
    end
    ready_mode = 2;
    ready_percent = 85;

    // Register map: reset value, writable bits, read-only flags
    expect_field("therm_limit_reset", A_THERM_LIMIT, 0, 32, 32'h03FF_03FF);
    expect_hot("therm_limit_reset", 0);
    reg_write(A_THERM_LIMIT, 32'hFFFF_FFFF);
    expect_field("therm_limit_mask", A_THERM_LIMIT, 0, 32, 32'h03FF_03FF);
    reg_write(A_THERM_LIMIT, 32'hFC00_FC00 | therm_limit(10'h155, 10'h2AA));
    expect_field("therm_limit_mask", A_THERM_LIMIT, 0, 32, therm_limit(10'h155, 10'h2AA));
    reg_write(A_THERM_HOT, 32'hFF);
    expect_hot("therm_limit_mask", 0);
    reg_write(A_THERM_LIMIT, 32'h03FF_03FF);

    enable_limiter(t1, 16);
    wait_intervals(12);

    // Hysteresis: set above TRIP, held between, cleared at RELEASE
    reg_write(A_THERM_LIMIT, therm_limit(400, 600), PH_STEP);
    wait_steps(1);
    expect_hot("therm_hysteresis", 0);

    // Domain 1 turns hot with no ring access at all for five updates: its
    // cap steps down by one at each of them
    wait_cycle(40);
    cap0 = last_cap[1];
    set_temperature(1, 700);
    wait_steps(5);
    expect_field("therm_cap_steps_down", A_POINT + 1, 0, 5, (cap0 > 5) ? cap0 - 5 : 0);
    check("therm_cap_steps_down", cap0 >= 5, $sformatf("domain 1 cap %0d too low to show five steps", cap0));
    expect_hot("therm_hysteresis", 8'h02);
    set_temperatures_clear('{1}, 500);
    wait_steps(2);
    expect_hot("therm_hysteresis", 8'h02);
    set_temperatures_clear('{1}, 401);
    wait_steps(1);
    expect_hot("therm_hysteresis", 8'h02);
    set_temperatures_clear('{1}, 400);
    wait_steps(1);
    expect_hot("therm_hysteresis", 0);
    set_temperatures_clear('{1}, 600);
    wait_steps(2);
    expect_hot("therm_hysteresis", 0);
    set_temperatures_clear('{1}, 601);
    wait_steps(1);
    expect_hot("therm_hysteresis", 8'h02);
    set_temperatures_clear('{1}, 100);
    wait_steps(1);
    expect_hot("therm_hysteresis", 0);

    // No hysteresis: RELEASE at TRIP, then above it
    reg_write(A_THERM_LIMIT, therm_limit(600, 600), PH_STEP);
    set_temperatures_clear('{1}, 601);
    wait_steps(1);
    expect_hot("therm_no_hysteresis", 8'h02);
    set_temperatures_clear('{1}, 600);
    wait_steps(1);
    expect_hot("therm_no_hysteresis", 0);
    reg_write(A_THERM_LIMIT, therm_limit(800, 600), PH_STEP);
    set_temperatures_clear('{1}, 700);
    wait_steps(1);
    expect_hot("therm_no_hysteresis", 8'h02);
    set_temperatures_clear('{1}, 600);
    wait_steps(1);
    expect_hot("therm_no_hysteresis", 0);

    // A hot domain whose request lies under its cap steps below the request
    reg_write(A_REQ_INDEX + 6, 4, PH_STEP);
    wait_steps(2);
    check("therm_below_request", last_cap[6] > 4, $sformatf("domain 6 cap %0d not above its request", last_cap[6]));
    set_temperatures_clear('{6}, 900);
    wait_steps(1);
    steps0 = steps_observed;
    expect_field("therm_below_request", A_POINT + 6, 0, 13, {5'd3, 3'd0, 5'd3});
    wait_steps(1);
    cap0 = 3 - (steps_observed - steps0);
    expect_field("therm_below_request", A_POINT + 6, 0, 13, (cap0 << 8) | cap0);
    set_temperatures_clear('{6}, 100);
    reg_write(A_REQ_INDEX + 6, 31, PH_STEP);

    // TRIP 0: every reading above 0 is hot
    set_temperatures_clear('{4}, 0);
    reg_write(A_THERM_LIMIT, therm_limit(0, 0), PH_STEP);
    wait_steps(1);
    expect_hot("therm_trip_zero", 8'hEF);
    set_temperatures_clear('{4}, 1);
    wait_steps(1);
    expect_hot("therm_trip_zero", 8'hFF);
    set_temperatures_clear('{4, 5}, 0);
    wait_steps(1);
    expect_hot("therm_trip_zero", 8'hCF);

    // TRIP 1023: no reading sets a flag, and one already set clears only
    // at RELEASE
    set_temperatures_clear('{5, 6}, 1023);
    wait_steps(1);
    expect_hot("therm_trip_top", 8'hEF);
    reg_write(A_THERM_LIMIT, therm_limit(1000, 1023), PH_STEP);
    wait_steps(1);
    expect_hot("therm_trip_top", 8'h60);
    set_temperatures_clear('{6}, 100);
    wait_steps(1);
    expect_hot("therm_trip_top", 8'h20);
    set_temperatures_clear('{6}, 1023);
    wait_steps(2);
    expect_hot("therm_trip_top", 8'h20);
    reg_write(A_THERM_LIMIT, therm_limit(1023, 1023), PH_STEP);
    wait_steps(1);
    expect_hot("therm_trip_top", 0);
    set_temperatures_clear('{4, 5, 6}, 100);

    // Flags hold while LIMIT_EN is 0
    reg_write(A_THERM_LIMIT, therm_limit(400, 600), PH_STEP);
    set_temperatures_clear('{1}, 700);
    wait_steps(1);
    expect_hot("therm_enable_hold", 8'h02);
    reg_write(A_CONTROL, 0, PH_STEP);
    set_temperatures_clear('{1}, 100);
    set_temperatures_clear('{2}, 700);
    wait_intervals(3);
    expect_hot("therm_enable_hold", 8'h02);
    reg_write(A_CONTROL, 1, PH_STEP);
    wait_steps(1);
    expect_hot("therm_enable_hold", 8'h04);
    set_temperatures_clear('{2}, 100);
    wait_steps(1);
    expect_hot("therm_enable_hold", 0);

    // A reading that crosses a threshold between two updates and is back
    // before the next is never seen, here above TRIP from a clear flag
    // and under RELEASE from a set one
    wait_intervals(6);
    set_temperatures_clear('{3}, 500);
    wait_steps(1);
    wait_cycle(UPDATE + 4);
    set_temperature(3, 700);
    fork
      expect_hot("therm_update_only", 0);
      begin
        wait_cycle(4);
        set_temperature(3, 500);
      end
    join
    wait_steps(1);
    expect_hot("therm_update_only", 0);
    set_temperatures_clear('{3}, 700);
    wait_steps(1);
    set_temperatures_clear('{3}, 500);
    wait_steps(1);
    wait_cycle(UPDATE + 4);
    set_temperature(3, 300);
    fork
      expect_hot("therm_update_only", 8'h08);
      begin
        wait_cycle(4);
        set_temperature(3, 500);
      end
    join
    wait_steps(1);
    expect_hot("therm_update_only", 8'h08);

    // Back to the reset value: every flag clears and the block runs as before
    reg_write(A_THERM_LIMIT, 32'h03FF_03FF, PH_STEP);
    wait_steps(1);
    expect_hot("therm_update_only", 0);
    wait_intervals(4);
    wait_commands_settled(3000);
    for (int d = 0; d < 8; d++) reg_read(A_POINT + d, v);

    // Flags through a BIST run, then a hot domain during a table swap
    therm_bist_hold(t1);
    therm_bist_edges();
    therm_bist_boundaries();
    therm_swap_hot(t1);
    therm_fall_and_climb(12);
  endtask

  // Every domain hot for some updates with the regulator slow, so that
  // every cap steps down, then cool, and the caps climb back with the
  // regulator ready
  task automatic therm_fall_and_climb(int updates);
    int start_cap[8] = last_cap;
    ready_mode = 2;
    ready_percent = 60;
    set_temperatures_clear('{0, 1, 2, 3, 4, 5, 6, 7}, 800);
    wait_steps(updates);
    ready_mode = 0;
    set_temperatures_clear('{0, 1, 2, 3, 4, 5, 6, 7}, 100);
    wait_caps_back("therm_fall_and_climb", start_cap, 40);
    wait_commands_settled(64 * 10);
  endtask

  // bist_mode rises in the cycle that ends an update while LIMIT_EN is 1:
  // that update still sets the flag of domain 2, which turns hot at it, and
  // LIMIT_EN is cleared two edges later, before the targets load, so no cap
  // steps. The intervals after it read no weights and take no update at
  // all. Through the run
  // domain 1 cools below RELEASE, domain 3 heats above TRIP, THERM_LIMIT and
  // CONTROL are written and every memory is tested, and no flag changes.
  // They hold after bist_mode falls until LIMIT_EN is written, and the first
  // update after that takes them from its own temperatures.
  task automatic therm_bist_hold(table_t t1);
    longint n;
    int cap2;
    int cycles;
    bit fail_flag;
    bit [7:0] st;
    bit [31:0] v;

    reg_write(A_THERM_LIMIT, therm_limit(400, 600), PH_STEP);
    set_temperatures_clear('{1}, 700);
    wait_steps(1);
    expect_hot("therm_bist_hold", 8'h02);

    // bist_mode taken at U(n), domain 2 hot from that update
    wait_steps(1);
    set_temperatures_clear('{2}, 700);
    cap2 = last_cap[2];
    n = interval_of(clk_edge) + 1;
    while (clk_edge < boundary(n) + READY - 1) @(negedge clk);
    if (wr_inflight || deferred.size() > 0) fail("bench: model work waits at the update that bist_mode meets");
    set_bist_mode(1);
    while (stepped_through < n && clk_edge < boundary(n + 1)) @(negedge clk);
    check("therm_bist_at_update", hot_of.exists(n) && hot_of[n] == 8'h06 && !caps_of.exists(n),
          $sformatf("model: flags of interval %0d not taken, or a step ran", n));
    expect_field("therm_bist_at_update", A_CONTROL, 0, 1, 0);
    expect_hot("therm_bist_at_update", 8'h06);
    expect_field("therm_bist_at_update", A_POINT + 2, 0, 5, cap2);
    reg_read(A_TELEM_PTR, v);

    // The run, with temperatures, THERM_LIMIT and CONTROL changed
    fork
      bist_run(cycles, fail_flag);
      begin
        wait_clk(20);
        set_temperature(1, 100);
        set_temperature(3, 900);
        reg_write(A_THERM_LIMIT, therm_limit(1023, 1023));
        reg_write(A_CONTROL, 1);
        expect_field("therm_bist_hold", A_CONTROL, 0, 1, 0);
        while (bist_running) begin
          expect_hot("therm_bist_hold", 8'h06);
          ring_access(OP_READ, A_WEIGHT + 16'h0310, 0, st, v);
          check("therm_bist_hold", st == ST_ERROR, $sformatf("weight read during BIST completed %s", status_name(st)));
          wait_clk(1500);
        end
      end
    join
    check("therm_bist_hold", !fail_flag, "BIST failed on clean memories");
    expect_hot("therm_bist_hold", 8'h06);

    // After the run: LIMIT_EN stays 0 and the flags hold until it is written
    set_bist_mode(0);
    wait_clk(8);
    model.bist_cleared();
    expect_field("therm_bist_hold", A_CONTROL, 0, 1, 0);
    reg_write(A_THERM_LIMIT, therm_limit(400, 600));
    load_weights(0, 0, 1, 300);
    load_shadow(t1);
    reg_write(A_CONTROL, 32'h2, PH_STEP);
    load_shadow(t1);
    wait_intervals(2);
    expect_hot("therm_bist_hold", 8'h06);
    reg_write(A_CONTROL, 32'h1, PH_STEP);
    wait_steps(1);
    expect_hot("therm_bist_after", 8'h0C);
    set_temperatures_clear('{2, 3}, 100);
    wait_steps(1);
  endtask

  // bist_mode pulses without a start, placed so that LIMIT_EN clears one
  // edge before an update and then at the update edge. Domain 2 turns hot
  // at both updates: the first takes no flag, the second sets it, and
  // neither steps a cap. Each pulse outlasts the handover, and the limiter
  // then runs on from the memories as they were.
  task automatic therm_bist_edges();
    for (int at_update = 0; at_update < 2; at_update++) begin
      longint n;
      int cap2;
      reg_write(A_CONTROL, 1, PH_STEP);
      set_temperatures_clear('{2}, 100);
      wait_steps(2);
      expect_hot("therm_bist_edges", 0);
      wait_cycle(40);
      set_temperature(2, 700);
      cap2 = last_cap[2];
      n = interval_of(clk_edge) + 1;
      while (clk_edge < boundary(n) + UPDATE - 5 + at_update) @(negedge clk);
      if (wr_inflight || deferred.size() > 0) fail("bench: model work waits at the update that bist_mode meets");
      set_bist_mode(1);
      while (stepped_through < n && clk_edge < boundary(n + 1)) @(negedge clk);
      check("therm_bist_edges", hot_of.exists(n) && hot_of[n] == (at_update ? 8'h04 : 8'h00) && !caps_of.exists(n),
            $sformatf("model: flags of interval %0d %0s, or a step ran", n, at_update ? "not taken" : "taken"));
      expect_hot("therm_bist_edges", at_update ? 8'h04 : 8'h00);
      expect_field("therm_bist_edges", A_POINT + 2, 0, 5, cap2);
      expect_field("therm_bist_edges", A_CONTROL, 0, 1, 0);
      wait_clk(BIST_LEAD);
      set_bist_mode(0);
      wait_clk(8);
    end
    set_temperatures_clear('{2}, 100);
    reg_write(A_CONTROL, 1, PH_STEP);
    wait_steps(2);
    expect_hot("therm_bist_edges", 0);
  endtask

  // bist_mode placed against the boundary edges. The first pulse has
  // boundaries at e1 + 1 and f1 + 5, the second at e1 + 2 and f1 + 6, and
  // of these only the intervals at e1 + 1 and f1 + 6 read weights. LIMIT_EN
  // stays 0 so that no ratio moves a sent index, and every domain gets
  // weights at its own index, so that its estimates follow its events.
  task automatic therm_bist_boundaries();
    bit [15:0] addrs[$];
    bit [31:0] values[$];

    reg_write(A_CONTROL, 0, PH_STEP);
    wait_intervals(2);
    for (int d = 0; d < 8; d++)
      for (int pair = 0; pair < 8; pair++) begin
        addrs.push_back(A_WEIGHT + 16'h100 * d + pin_sent_index[d] * 8 + pair);
        values.push_back({16'(rng.range(1, 300)), 16'(rng.range(1, 300))});
      end
    stream_writes(addrs, values);
    ring_sync();
    wait_intervals(1);

    for (int late = 0; late < 2; late++) begin
      longint n = interval_of(clk_edge) + 2;
      longint e1;
      longint f1;
      while (clk_edge < boundary(n) - 3 - late) @(negedge clk);
      set_bist_mode(1);
      e1 = bist_pulses[bist_pulses.size() - 1].rise + 1;
      if (e1 != boundary(n) - 1 - late) fail($sformatf("bench: bist_mode first sampled at 1 at edge %0d, boundary at %0d", e1, boundary(n)));
      expect_estimate_taken(late ? "e1 + 2" : "e1 + 1", n, !late, n + 3);
      while (clk_edge < boundary(n + 3) - 7 - late) @(negedge clk);
      set_bist_mode(0);
      f1 = bist_pulses[bist_pulses.size() - 1].fall + 1;
      if (f1 != boundary(n + 3) - 5 - late) fail($sformatf("bench: bist_mode first sampled at 0 at edge %0d, boundary at %0d", f1, boundary(n + 3)));
      expect_estimate_taken(late ? "f1 + 6" : "f1 + 5", n + 3, late, n + 4);
    end
    reg_write(A_CONTROL, 1, PH_STEP);
    wait_steps(2);
  endtask

  // Estimate of interval n for domain d, once the slots of n have passed
  function automatic longint unsigned interval_estimate(longint n, int d, output bit known);
    longint unsigned counts[16];
    for (int j = 0; j < 16; j++) counts[j] = window_counts[n % 4][d][j];
    return model.domain_estimate(d, counts, est_index[n % 2][d], known);
  endfunction

  // ESTIMATE of a domain whose estimate of interval n differs from the one
  // it holds, read once the estimate registers may have changed. Interval
  // next is the first after n that may change them again. At 0.8 ns a read
  // lasts longer than the 64 cycles between two changes, so a read that
  // may see the next estimate also passes with it, but only where that
  // value differs from the one a wrong decision would leave.
  task automatic expect_estimate_taken(input string where, input longint n, input bit taken, input longint next);
    longint b = boundary(n);
    longint unsigned e;
    longint unsigned held;
    longint unsigned want;
    longint unsigned wrong;
    longint unsigned e_next = UNKNOWN;
    bit may_see_next;
    int d = -1;
    bit known;
    bit [31:0] v;

    while (clk_edge < b + SLOTS) @(negedge clk);
    for (int i = 0; i < 8 && d < 0; i++) begin
      e = interval_estimate(n, i, known);
      held = h_est[i].last();
      if (known && held != UNKNOWN && e != held) d = i;
    end
    if (d < 0) begin
      fail($sformatf("bench: no domain whose estimate of interval %0d differs from the one it holds", n));
      return;
    end
    want = taken ? e : held;
    wrong = taken ? held : e;

    reg_read(A_ESTIMATE + 16'(d), v);
    if (br_lo <= b + READY + 1) fail($sformatf("bench: ESTIMATE read from edge %0d, before interval %0d's estimate", br_lo, n));
    may_see_next = br_hi + 1 >= boundary(next) + READY;
    if (may_see_next) begin
      while (clk_edge < boundary(next) + SLOTS) @(negedge clk);
      e_next = interval_estimate(next, d, known);
      if (!known || e_next == wrong)
        fail($sformatf("bench: ESTIMATE %0d read up to edge %0d, where interval %0d's estimate does not tell the decision", d, br_hi, next));
    end
    if (debug) note($sformatf("interval %0d at %s: ESTIMATE %0d read %0d in [%0d,%0d] from boundary %0d, %0s %0d, otherwise %0d%0s",
                              n, where, d, v, br_lo, br_hi, b, taken ? "estimate" : "held", want, wrong,
                              may_see_next ? $sformatf(", next %0d", e_next) : ""));
    check("therm_bist_boundaries", v == want || (may_see_next && v == e_next),
          $sformatf("interval %0d, boundary at %s: ESTIMATE %0d read %0d, %0s %0d", n, where, d, v,
                    taken ? "its own estimate" : "the estimate held", want));
  endtask

  // A hot domain while the shadow table is swapped in. Domain 7 is hot
  // already and domain 1 turns hot at the update of the interval whose step
  // 8 swaps the tables. In that interval both step down from min(cap, req)
  // with the entries of the old table, and in the next one they step down
  // again with those of the new table, which differ in every code and
  // ratio. The caps keep counting across the swap.
  task automatic therm_swap_hot(table_t t1);
    table_t t2 = monotonic_table(33, 6, 14, 5, 4000, 1);
    int hot_domains[2] = '{1, 7};
    longint first;
    bit [4:0] pin_index[2][2];
    bit [7:0] pin_ratio[2][2];
    bit [7:0] pin_code[2][2];
    bit [31:0] v;

    ready_mode = 0;
    load_shadow(t2);
    for (int i = 0; i < 12 && (last_cap[1] < 4 || last_cap[7] < 4); i++) wait_steps(1);
    if (last_cap[1] < 4 || last_cap[7] < 4) fail($sformatf("bench: caps %0d and %0d too low to step twice", last_cap[1], last_cap[7]));
    set_temperatures_clear('{7}, 800);
    wait_steps(1);

    // Swap requested after this update, domain 1 hot from the update of
    // the step that first sees the swap, once the slot of the write is
    // chosen
    wait_cycle(UPDATE + 2);
    fork
      reg_write(A_CONTROL, 32'h3, PH_STEP);
      begin
        int chosen = slots_chosen;
        longint seen;
        int waited = 0;
        int bound = clk_cycles_of(JOB_RING_CYCLES * ring_period_max_ps() / 1000.0);
        while (slots_chosen == chosen && waited < bound) begin
          @(negedge clk);
          waited++;
        end
        if (slots_chosen == chosen) wait_expired("therm_swap_hot", $sformatf("no slot chosen for the swap request within %0d cycles", bound));
        seen = interval_of(slot_hi);
        if (slot_hi >= boundary(seen) + READY - 2) seen++;
        while (clk_edge < boundary(seen - 1) + 40) @(negedge clk);
        set_temperature(1, 800);
      end
    join

    // Pins once the commands of the swap interval and the next have gone out
    for (int k = 0; k < 2; k++) begin
      wait_cycle(60);
      if (k == 0) first = interval_of(clk_edge);
      foreach (hot_domains[i]) begin
        int d = hot_domains[i];
        pin_index[k][i] = vf_index[5 * d +: 5];
        pin_ratio[k][i] = vf_ratio[8 * d +: 8];
        pin_code[k][i] = phys_acc_code[d];
      end
    end
    reg_read(A_POINT + 1, v);
    reg_read(A_POINT + 7, v);
    check("therm_swap_hot", swap_at == first && hot_of.exists(first - 1) && !hot_of[first - 1][1] && hot_of[first][1],
          $sformatf("bench: swap in interval %0d, domain 1 hot from %0d on", swap_at, first));

    foreach (hot_domains[i]) begin
      int d = hot_domains[i];
      int cap_before = caps_of[first - 1][d];
      int step0 = (cap_before > 0) ? cap_before - 1 : 0;
      int step1 = (step0 > 0) ? step0 - 1 : 0;
      vf_entry_t old_entry = t1[step0];
      vf_entry_t new_entry = t2[step1];
      check("therm_swap_hot", hot_of[first][d] && hot_of[first + 1][d] && caps_of[first][d] == step0 && caps_of[first + 1][d] == step1 &&
                              index_of[first][d] == step0 && index_of[first + 1][d] == step1 &&
                              code_of[first][d] == old_entry.code && ratio_of[first][d] == old_entry.ratio &&
                              code_of[first + 1][d] == new_entry.code && ratio_of[first + 1][d] == new_entry.ratio,
            $sformatf("model: domain %0d from cap %0d stepped to %0d and %0d with codes %02h and %02h", d, cap_before,
                      caps_of[first][d], caps_of[first + 1][d], code_of[first][d], code_of[first + 1][d]));
      check("therm_swap_hot", t1[step0].code != t2[step0].code && t1[step0].ratio != t2[step0].ratio,
            "bench: tables alike at the swap point");
      check("therm_swap_hot", pin_index[0][i] == step0 && pin_ratio[0][i] == old_entry.ratio && pin_code[0][i] == old_entry.code,
            $sformatf("domain %0d in the swap interval sent point %0d ratio %0d code %02h, old table point %0d has ratio %0d code %02h",
                      d, pin_index[0][i], pin_ratio[0][i], pin_code[0][i], step0, old_entry.ratio, old_entry.code));
      check("therm_swap_hot", pin_index[1][i] == step1 && pin_ratio[1][i] == new_entry.ratio && pin_code[1][i] == new_entry.code,
            $sformatf("domain %0d after the swap sent point %0d ratio %0d code %02h, new table point %0d has ratio %0d code %02h",
                      d, pin_index[1][i], pin_ratio[1][i], pin_code[1][i], step1, new_entry.ratio, new_entry.code));
    end
    set_temperatures_clear('{1, 7}, 100);
    ready_mode = 2;
    wait_intervals(2);
    wait_commands_settled(3000);
  endtask

  // An access whose status is decided in the first ring cycle after rst_n
  // rises, then the first accesses that run
  task automatic therm_reset_first_access();
    bit [7:0] st;
    bit answered;
    int pushed0;
    longint released;
    @(negedge clk);
    rst_n = 0;
    wait_clk(17);
    pushed0 = packets_pushed;
    fork
      ring_request(OP_READ, A_THERM_HOT, 0, 0, st, answered);
      begin
        wait_packet_queued(pushed0, "therm_reset_first_access");
        while (ring_edges_now() < last_push_edge + 6) @(posedge ring_clk);
        @(negedge ring_clk);
        rst_n = 1;
        released = ring_edges_now();
      end
    join
    check("busy_first_cycle", answered && st == ST_BUSY, $sformatf("request decided at the first edge after rst_n answered %s", status_name(st)));
    expect_hot("therm_reset_clears", 0);
    note($sformatf("first access after rst_n accepted %0d ring cycles after the release", br_t7 - 1 - released));
    expect_field("therm_reset_clears", A_THERM_LIMIT, 0, 32, 32'h03FF_03FF);
  endtask

  // Where an access whose request is taken at cycle c of interval n takes
  // its register: a read of ESTIMATE 0 returns the estimate of interval
  // n + shift, so the access lands between the updates of n + shift and
  // n + shift + 1, and a write taken there is first seen by the step of
  // n + shift + 1. Every cycle of the interval is measured, in the order
  // in which the ring offers them.
  task automatic therm_landings(output int shifts[64], output bit [63:0] known);
    bit [7:0] st;
    bit [31:0] v;
    known = 0;
    for (int tries = 0; tries < 256 && known != '1; tries++) begin
      int hits = 0;
      int shift = 0;
      longint n;
      slot_offsets = ~known;
      ring_access(OP_READ, A_ESTIMATE + 0, 0, st, v, PH_OFFSET);
      slot_offsets = 0;
      n = slot_interval;
      if (br_take != boundary(n) + slot_cycle) fail($sformatf("bench: ESTIMATE read taken at edge %0d, placed for %0d", br_take, boundary(n) + slot_cycle));
      for (longint m = n - 1; m <= n + 2; m++)
        if (est_of.exists(m) && est_of[m] == 64'(v)) begin
          hits++;
          shift = int'(m - n);
        end
      if (hits == 1) begin
        shifts[slot_cycle] = shift;
        known[slot_cycle] = 1;
      end
    end
    if (known != '1) fail($sformatf("bench: ESTIMATE reads matched no single interval for cycles %h", ~known));
  endtask

  // THERM_LIMIT from A to B, taken at cycle c: domain 3 turns hot at the
  // first step that sees the write, which the model takes from the landing
  task automatic therm_write_at(int c, int shift, bit [31:0] limit_a, bit [31:0] limit_b);
    bit [7:0] st;
    bit [31:0] v;
    longint seen_by;
    slot_offsets = 64'(1) << c;
    slot_seen_shift = shift + 1;
    ring_access(OP_WRITE, A_THERM_LIMIT, limit_b, st, v, PH_OFFSET);
    slot_offsets = 0;
    slot_seen_shift = NO_SHIFT;
    seen_by = slot_interval + shift + 1;
    if (br_take != boundary(slot_interval) + c)
      fail($sformatf("bench: THERM_LIMIT write taken at edge %0d, placed for %0d", br_take, boundary(slot_interval) + c));
    while (!hot_of.exists(seen_by) && clk_edge < boundary(seen_by) + 64 * 4) @(negedge clk);
    if (!hot_of.exists(seen_by)) wait_expired("therm_write_at", $sformatf("the model's step of interval %0d not taken by edge %0d", seen_by, clk_edge));
    check("therm_write_landing", hot_of.exists(seen_by - 1) && !hot_of[seen_by - 1][3] && hot_of[seen_by][3],
          $sformatf("model: domain 3 not hot exactly from the step of interval %0d", seen_by));
    expect_field("therm_write_landing", A_THERM_HOT, 3, 1, 1);
    reg_write(A_THERM_LIMIT, limit_a, PH_STEP);
    wait_steps(4);
  endtask

  task automatic test_thermal_reset();
    table_t t1;
    bit [31:0] v;
    bit [31:0] limit_a = therm_limit(600, 600);
    bit [31:0] limit_b = therm_limit(300, 450);
    bit [7:0] st;
    bit exact = 0;
    int exact_cycle = -1;
    int exact_shift = 0;

    require_check("busy_first_cycle");
    require_check("therm_reset_flag_set");
    require_check("therm_ring_reset_keeps");
    require_check("therm_reset_clears");
    require_check("therm_reset_as_before");
    require_check("therm_hot_read");
    require_check("therm_write_landing");
    require_check("therm_write_at_update_edge");
    require_check("no_command_in_reset");
    require_check("first_cycle_after_ring_reset");
    require_check("therm_enable_off_at_update");
    require_check("therm_enable_hold_at_update");
    require_check("therm_enable_on_at_update");
    require_check("therm_cut_write");
    require_check("therm_power_on_reset");

    power_on(zero_levels);
    bist_clear();
    load_weights(0, 0, 1, 300);
    t1 = monotonic_table(30, 6, 12, 5, 4000, 1);
    for (int d = 0; d < 8; d++) begin
      set_temperature(d, 100);
      evt_level[d] = rng.range(1, 3);
    end
    evt_level[0] = 3;
    set_temperature(5, 800);
    ready_mode = 2;
    ready_percent = 80;
    reg_write(A_REQ_INDEX + 0, 0, PH_STEP);
    enable_limiter(t1, 16);
    load_shadow(t1);
    reg_write(A_THERM_LIMIT, therm_limit(300, 500), PH_STEP);
    wait_intervals(4);
    expect_hot("therm_reset_flag_set", 8'h20);

    // ring_rst_n alone: the main domain keeps its flags and THERM_LIMIT
    ring_reset_first_access();
    wait_intervals(2);
    expect_hot("therm_ring_reset_keeps", 8'h20);
    expect_field("therm_ring_reset_keeps", A_THERM_LIMIT, 0, 32, therm_limit(300, 500));

    // rst_n alone in mid-traffic with the flag of domain 5 set
    wait_cycle(30);
    therm_reset_first_access();

    // Afterwards the block runs as release 1.0 until THERM_LIMIT is written
    reg_write(A_SETTLE, 16);
    reg_write(A_REQ_INDEX + 0, 0, PH_STEP);
    reg_write(A_CONTROL, 1, PH_STEP);
    wait_intervals(5);
    expect_hot("therm_reset_as_before", 0);
    check("therm_reset_as_before", last_cap[5] >= 2, $sformatf("domain 5 cap %0d after five intervals", last_cap[5]));
    reg_write(A_THERM_LIMIT, therm_limit(300, 500), PH_STEP);
    wait_steps(1);
    expect_hot("therm_reset_as_before", 8'h20);
    set_temperatures_clear('{5}, 100);

    // A THERM_LIMIT write whose register changes at the update edge is not
    // seen by that update. Accesses whose requests are taken at the same
    // cycle of an interval take their registers at the same edge, whatever
    // the ring's phase. ESTIMATE changes one edge before the update and
    // THERM_HOT at it, so an access lands exactly on the update edge when
    // its ESTIMATE read is already new and its THERM_HOT read still old;
    // domain 2 changes its flag at every update for that.
    temp_toggle_hot = 900;
    temp_toggle_cold = 100;
    temp_toggle_domain = 2;
    set_temperatures_clear('{3}, 500);
    reg_write(A_THERM_LIMIT, limit_a, PH_STEP);
    wait_intervals(2);
    begin
      int shifts[64];
      bit [63:0] known;
      int flip = -1;
      longint n1;

      // First cycle whose access lands one update later than the cycle
      // before it
      therm_landings(shifts, known);
      for (int c = 1; c < 64 && flip < 0; c++)
        if (known[c] && known[c - 1] && shifts[c] == shifts[c - 1] + 1) flip = c;

      // THERM_HOT taken there: still the flag from before the update
      if (flip < 3 || flip > 61) fail($sformatf("bench: the cycle after which accesses land past the update is %0d", flip));
      else begin
        slot_offsets = 64'(1) << flip;
        ring_access(OP_READ, A_THERM_HOT, 0, st, v, PH_OFFSET);
        slot_offsets = 0;
        n1 = slot_interval;
        if (hot_of.exists(n1 + shifts[flip] - 1) && hot_of.exists(n1 + shifts[flip]) &&
            hot_of[n1 + shifts[flip] - 1][2] != hot_of[n1 + shifts[flip]][2])
          exact = v[2] == hot_of[n1 + shifts[flip] - 1][2];
        else fail("bench: domain 2 did not change its flag at the updates around the landing");
        note($sformatf("accesses taken from cycle %0d on land past the update, %s", flip,
                       exact ? "the first exactly at the update edge" : "after the update edge"));

        // Writes taken in the three cycles before, seen by that update, and
        // from the flip cycle on, seen only by the next
        for (int c = flip - 3; c < flip + 3; c++) therm_write_at(c, shifts[c], limit_a, limit_b);
        exact_cycle = flip;
        exact_shift = shifts[flip];
      end
    end
    check("therm_write_at_update_edge", exact, "no THERM_LIMIT write landed exactly at the update edge");

    // CONTROL written on the update edge, from the cycle found above
    if (exact) therm_control_on_update(exact_cycle, exact_shift);
    temp_toggle_domain = -1;
    wait_intervals(2);
    wait_commands_settled(3000);

    // rst_n alone twice more, one and two cycles longer than the shortest
    for (int i = 1; i <= 2; i++) therm_reset_climb(reset_cycles() + i, limit_a);

    // THERM_LIMIT writes cut by rst_n, then both resets with a flag set
    therm_cut_writes();
    therm_power_on_reset();
  endtask

  // CONTROL taken at cycle c of interval n, so that it lands on the update
  // edge U(n + shift). Clearing LIMIT_EN there still lets that update set
  // the flag of domain 5, which turns hot at it, but no cap steps and the
  // averages go to 0; the flags then hold. Setting LIMIT_EN there leaves
  // that update out: domains 3 and 4 are hot and domain 5 cold at it, and
  // domains 4 and 5 move into the hysteresis band before the next update,
  // which therefore keeps 4 clear and 5 set, sets 3 and steps its cap down
  // once. Temperatures change in cycle 40 of the interval before U(m).
  task automatic therm_control_on_update(int c, int shift);
    longint n;
    longint m;
    longint slot;
    int cap3;
    int cap5;
    bit [7:0] st;
    bit [31:0] v;

    ready_mode = 0;

    // The landing does not rest on the flags alone: TELEMETRY_PTR, which
    // advances at the update edge, still reads the address written there
    slot_offsets = 64'(1) << c;
    ring_access(OP_READ, A_TELEM_PTR, 0, st, v, PH_OFFSET);
    slot_offsets = 0;
    n = slot_interval;
    check("therm_enable_off_at_update", telem_written.exists(n + shift) && v == telem_written[n + shift],
          $sformatf("TELEMETRY_PTR read %0d taken at cycle %0d, address %0d written at the update it lands on", v, c,
                    telem_written.exists(n + shift) ? telem_written[n + shift] : -1));
    reg_write(A_THERM_LIMIT, therm_limit(300, 600), PH_STEP);

    // Domain 3 a few points down, so that its cap can step either way. The
    // ring may offer cycle c only some intervals later, so the slot of the
    // next write is chosen first and the cap brought down just before it.
    slot = control_slot(c, shift, 16, n);
    m = n + shift;
    while (clk_edge < boundary(m - 14) + 40) @(negedge clk);
    set_temperature(3, 800);
    wait_steps(8);
    set_temperatures_clear('{3}, 100);
    wait_steps(1);
    set_temperatures_clear('{3}, 500);
    wait_steps(1);
    expect_field("therm_enable_off_at_update", A_THERM_HOT, 3, 3, 0);

    // LIMIT_EN 1 to 0 on U(m)
    stop_at_step = m;
    fork
      control_write_at(c, shift, 0, slot, n, 1);
      begin
        while (clk_edge < boundary(m - 1) + 40) @(negedge clk);
        cap5 = last_cap[5];
        set_temperature(5, 800);
      end
    join
    check("therm_enable_off_at_update", hot_of.exists(m - 1) && hot_of.exists(m) && !hot_of[m - 1][5] && hot_of[m][5] && !caps_of.exists(m),
          $sformatf("model: domain 5 not set by the update of interval %0d, or a step ran", m));
    expect_field("therm_enable_off_at_update", A_THERM_HOT, 5, 1, 1);
    expect_field("therm_enable_off_at_update", A_POINT + 5, 0, 5, cap5);
    expect_field("therm_enable_off_at_update", A_DOMAIN_AVG + 5, 0, 32, 0);
    expect_field("therm_enable_off_at_update", A_CONTROL, 0, 1, 0);
    reg_read(A_TELEM_PTR, v);

    // The flags hold while LIMIT_EN is 0
    wait_cycle(40);
    set_temperature(5, 100);
    set_temperature(4, 800);
    wait_intervals(2);
    expect_field("therm_enable_hold_at_update", A_THERM_HOT, 4, 2, 2'b10);
    expect_field("therm_enable_hold_at_update", A_POINT + 5, 0, 5, cap5);

    // LIMIT_EN 0 to 1 on U(m)
    slot = control_slot(c, shift, 1, n);
    m = n + shift;
    fork
      control_write_at(c, shift, 1, slot, n, 0);
      begin
        while (clk_edge < boundary(m - 1) + 40) @(negedge clk);
        cap3 = last_cap[3];
        if (cap3 < 2 || cap3 > 30) fail($sformatf("bench: domain 3 cap %0d cannot show a step either way", cap3));
        set_temperature(3, 800);
        while (clk_edge < boundary(m) + 40) @(negedge clk);
        set_temperature(4, 500);
        set_temperature(5, 500);
      end
    join
    fork
      begin
        wait_steps(1);
        check("therm_enable_on_at_update", hot_of.exists(m) && hot_of.exists(m + 1) && hot_of[m][5:3] == 3'b100 && hot_of[m + 1][5:3] == 3'b101 &&
              !caps_of.exists(m) && caps_of.exists(m + 1) && caps_of[m + 1][3] == cap3 - 1,
              $sformatf("model: flags or cap of domain 3 wrong around the update of interval %0d", m));
      end
      expect_field_between_steps("therm_enable_on_at_update", A_POINT + 3, 0, 5, cap3 - 1, m + 1);
    join
    expect_field("therm_enable_on_at_update", A_THERM_HOT, 3, 3, 3'b101);
    set_temperatures_clear('{3, 4, 5}, 100);
    ready_mode = 2;
  endtask

  // The next ring posedge from which a request is taken at cycle c of an
  // interval n whose update U(n + shift) comes at least ahead intervals
  // from now, and after cycle 40 of the interval before it
  function automatic longint control_slot(int c, int shift, int ahead, output longint n);
    longint j = ring_edges_now() + 2;
    for (int i = 0; i < 1000; i++) begin
      j = offset_slot(64'(1) << c, j);
      if (j < 0) break;
      n = interval_of(take_edge(j + 8));
      if (boundary(n + shift - 1) + 40 > clk_edge + 2 && n + shift >= interval_of(clk_edge) + ahead) return j;
      j++;
    end
    fail($sformatf("bench: no ring edge takes a request at cycle %0d", c));
    return -1;
  endfunction

  // CONTROL written from the ring posedge slot, which takes it at cycle c
  // of interval n; the steps up to that of n + shift see the old value.
  // Without a RESULT, the next access can follow it sooner.
  task automatic control_write_at(int c, int shift, bit [31:0] value, longint slot, longint n, bit result);
    bit [7:0] st;
    bit [31:0] v;
    bit answered;
    if (ring_edges_now() >= slot - 1) fail($sformatf("bench: CONTROL write for ring edge %0d sent at %0d", slot, ring_edges_now()));
    while (ring_edges_now() < slot - 2) @(negedge ring_clk);
    slot_offsets = 64'(1) << c;
    slot_seen_shift = shift + 1;
    if (result) ring_access(OP_WRITE, A_CONTROL, value, st, v, PH_OFFSET);
    else begin
      ring_request(OP_WRITE, A_CONTROL, value, 0, st, answered, PH_OFFSET);
      if (!answered || st != ST_ACCEPTED) fail($sformatf("bench: CONTROL write answered %s", status_name(st)));
    end
    slot_offsets = 0;
    slot_seen_shift = NO_SHIFT;
    if (slot_interval != n || br_take != boundary(n) + c)
      fail($sformatf("bench: CONTROL write taken at edge %0d, placed for %0d from ring edge %0d", br_take, boundary(n) + c, slot));
  endtask

  // A THERM_LIMIT write with a lower TRIP cut by rst_n at offset clk
  // cycles after its byte 6, while the flag of domain 5 is set. Afterwards
  // RESULT answers EMPTY, THERM_LIMIT reads its reset value and keeps it,
  // no flag is set, and with the limiter on again no flag sets until a
  // lower TRIP is written.
  task automatic therm_write_cut(int offset);
    bit [7:0] st;
    bit answered;
    bit [31:0] v;
    longint th;
    int pushed0;
    int steps0;

    // Placed so that the logic enters reset after the commands of this
    // interval and before those of the next
    pushed0 = packets_pushed;
    slot_offsets = 0;
    for (int c = CMD_BOUND + 16; c < 64 + READY - 2; c++) slot_offsets[c % 64] = 1;
    slot_reset_offset = offset;
    fork
      ring_request(OP_WRITE, A_THERM_LIMIT, therm_limit(100, 200), 0, st, answered, PH_ENTRY);
      begin
        wait_packet_queued(pushed0, "therm_write_cut");
        while (ring_edges_now() < last_push_edge + 7) @(posedge ring_clk);
        wait_clk(offset);
        @(negedge clk);
        rst_n = 0;
        wait_clk(reset_cycles());
        rst_n = 1;
      end
    join
    slot_offsets = 0;
    for (int i = 0; i < 30 && (i == 0 || !answered || st == ST_BUSY); i++) ring_result(st, v, answered, th);
    check("therm_cut_write", answered && st == ST_EMPTY,
          $sformatf("RESULT after a THERM_LIMIT write cut %0d cycles after its byte 6 answered %s", offset, status_name(st)));
    expect_field("therm_cut_write", A_THERM_LIMIT, 0, 32, 32'h03FF_03FF);
    expect_hot("therm_cut_write", 0);

    reg_write(A_SETTLE, 16);
    reg_write(A_REQ_INDEX + 0, 0, PH_STEP);
    reg_write(A_CONTROL, 1, PH_STEP);
    wait_steps(2);
    expect_hot("therm_cut_write", 0);
    expect_field("therm_cut_write", A_THERM_LIMIT, 0, 32, 32'h03FF_03FF);
    steps0 = steps_observed;
    reg_write(A_THERM_LIMIT, therm_limit(300, 500), PH_STEP);
    wait_steps_since(steps0, 1);
    expect_hot("therm_cut_write", 8'h20);
  endtask

  // rst_n alone after a step, then the caps' climb from point 0 with the
  // regulator slow and domain 5 hot for a while
  task automatic therm_reset_climb(int length, bit [31:0] limit);
    bit [31:0] v;
    wait_cycle(UPDATE + 10);
    pulse_resets(1, 0, length);
    wait_clk(40);
    expect_hot("therm_reset_clears", 0);
    ready_percent = 50;
    set_temperatures_clear('{5}, 800);
    reg_write(A_SETTLE, 16);
    reg_write(A_REQ_INDEX + 0, 0, PH_STEP);
    reg_write(A_THERM_LIMIT, limit, PH_STEP);
    reg_write(A_CONTROL, 1, PH_STEP);
    wait_intervals(12);
    reg_read(A_THERM_HOT, v);
    set_temperatures_clear('{5}, 100);
    wait_steps(1);
    reg_read(A_THERM_HOT, v);
    ready_percent = 80;
  endtask

  task automatic therm_cut_writes();
    wait_cycle(40);
    for (int d = 0; d < 8; d++) set_temperature(d, 100);
    set_temperature(3, 500);
    set_temperature(5, 800);
    reg_write(A_THERM_LIMIT, therm_limit(300, 500), PH_STEP);
    wait_steps(1);
    expect_hot("therm_cut_write", 8'h20);
    for (int offset = 0; offset < CUT_OFFSETS; offset++) therm_write_cut(offset);
  endtask

  // Both resets together at their minimum length with the flag of domain 5
  // set: every flag and cap clears, THERM_LIMIT reads its reset value, the
  // first update holds every cap at 0, and with domain 5 still above the
  // old TRIP no flag sets until THERM_LIMIT is written, after which the
  // first update sets it
  task automatic therm_power_on_reset();
    bit [7:0] st;
    bit answered;
    bit [31:0] v;
    longint th;
    int steps0;

    wait_steps(2);
    if (last_cap[1] == 0 || model.hot != 8'h20) fail($sformatf("bench: cap %0d and flags %02h before both resets", last_cap[1], model.hot));
    wait_cycle(UPDATE + 10);
    pulse_resets(1, 1, reset_cycles());
    wait_clk(8);
    wait_ring_released("therm_power_on_reset");
    wait_clk(4);
    for (int i = 0; i < 30 && (i == 0 || !answered || st == ST_BUSY); i++) ring_result(st, v, answered, th);
    check("therm_power_on_reset", answered && st == ST_EMPTY, $sformatf("first RESULT after both resets answered %s", status_name(st)));
    expect_hot("therm_power_on_reset", 0);
    expect_field("therm_power_on_reset", A_THERM_LIMIT, 0, 32, 32'h03FF_03FF);
    expect_field("therm_power_on_reset", A_POINT + 1, 0, 5, 0);
    expect_field("therm_power_on_reset", A_POINT + 5, 0, 5, 0);

    reg_write(A_SETTLE, 16);
    reg_write(A_REQ_INDEX + 0, 0, PH_STEP);
    first_vf_seen = 0;
    first_vf_armed = 1;
    // The cap is read between the first step and the second, which may
    // step it up; the write goes without a RESULT, so that the read can
    // follow in time
    steps0 = steps_observed;
    slot_sees_next_step = 1;
    ring_request(OP_WRITE, A_CONTROL, 1, 0, st, answered, PH_STEP);
    slot_sees_next_step = 0;
    if (!answered || st != ST_ACCEPTED) fail($sformatf("bench: CONTROL write answered %s", status_name(st)));
    fork
      wait_steps_since(steps0, 1);
      expect_field_between_steps("therm_power_on_reset", A_POINT + 1, 0, 5, 0, placed_seen_by);
    join
    wait_steps(2);
    first_vf_armed = 0;
    for (int d = 0; d < 8; d++)
      check("therm_power_on_reset", first_vf_seen[d] && first_vf_index[d] == 0,
            $sformatf("domain %0d first ratio after both resets went to point %0d (seen %0b)", d, first_vf_index[d], first_vf_seen[d]));
    expect_hot("therm_power_on_reset", 0);
    steps0 = steps_observed;
    reg_write(A_THERM_LIMIT, therm_limit(300, 500), PH_STEP);
    wait_steps_since(steps0, 1);
    expect_hot("therm_power_on_reset", 8'h20);
    wait_intervals(2);
    wait_commands_settled(3000);
  endtask

  // ------------------------------------------------------------------
  // Reset values of release 2.1.1: SETTLE and the six idle waits

  localparam int SETTLE_RESET = 320;
  localparam int WAIT_RESET = 20;

  string wait_names[6] = '{"T_CLKSTOP_IN", "T_FLUSH_IN", "T_PGATE_IN", "T_PGATE_OUT", "T_FLUSH_OUT", "T_CLKSTOP_OUT"};

  // SETTLE and the waits read back against the values they must hold
  task automatic expect_time_registers(string after, int settle, int waits[6]);
    bit [31:0] v;
    reg_read(A_SETTLE, v);
    check("reset_value_read", v == settle, $sformatf("SETTLE read %0d %s, expected %0d", v, after, settle));
    for (int i = 0; i < 6; i++) begin
      reg_read(A_T_WAIT + i, v);
      check("reset_value_read", v == waits[i], $sformatf("%s read %0d %s, expected %0d", wait_names[i], v, after, waits[i]));
    end
  endtask

  task automatic expect_reset_values(string after);
    int waits[6] = '{default: WAIT_RESET};
    expect_time_registers(after, SETTLE_RESET, waits);
  endtask

  // Random values in SETTLE and the waits, so that a reset has something to
  // clear
  task automatic write_time_registers(output int settle, output int waits[6]);
    settle = rng.range(1, 2000);
    reg_write(A_SETTLE, settle);
    for (int i = 0; i < 6; i++) begin
      waits[i] = rng.range(1, 200);
      reg_write(A_T_WAIT + i, waits[i]);
    end
  endtask

  // First rise of every domain after a reset, with SETTLE as the reset left
  // it. Every request is point 1, so each domain sends point 0 at once and
  // point 1 an interval later. Point 1 of the core half has the code of
  // point 0 and waits out the settle count of the first command accepted
  // after the reset; graphics raises its code first and waits after that
  // command. The timer loads at the accepting edge and reaches 0 SETTLE
  // edges later, and the ratio decided in the next cycle leaves one edge
  // after that.
  task automatic time_first_settle(string after);
    int waited = 0;
    ready_mode = 0;
    for (int d = 0; d < 8; d++) begin
      reg_write(A_REQ_INDEX + d, 1, PH_STEP);
      rise_wait[d] = -1;
    end
    rise_watch = '1;
    reg_write(A_CONTROL, 32'h3, PH_STEP);
    while (rise_watch != 0 && waited < 64 * 16) begin
      @(negedge clk);
      waited++;
    end
    if (rise_watch != 0) wait_expired("time_first_settle", $sformatf("domains %08b sent no rising ratio within 16 intervals", rise_watch));
    for (int d = 0; d < 8; d++)
      check("settle_wait_from_reset", rise_wait[d] == SETTLE_RESET + 1,
            $sformatf("domain %0d rose %0d edges after its accepted command %s, expected %0d (SETTLE %0d and one)",
                      d, rise_wait[d], after, SETTLE_RESET + 1, SETTLE_RESET));
    rise_watch = 0;
    wait_commands_settled(3000);
  endtask

  // Pins of domain d at each edge: requests after the edge, acknowledges as
  // the edge sampled them
  typedef struct {
    longint edge_number;
    bit request;
    int pair;
    bit level;
  } pin_change_t;

  pin_change_t pin_changes[$];
  bit pin_watch = 0;

  task automatic watch_idle_pins(int d);
    bit [2:0] req_before = req_of(d);
    bit [2:0] ack_before = ack_of(d);
    pin_change_t c;
    while (pin_watch) begin
      @(posedge clk);
      #(clk_period_ns() / 4);
      for (int p = 0; p < 3; p++) begin
        c.edge_number = clk_edge;
        c.pair = p;
        if (req_of(d)[p] != req_before[p]) begin
          c.request = 1;
          c.level = req_of(d)[p];
          pin_changes.push_back(c);
        end
        if (ack_of(d)[p] != ack_before[p]) begin
          c.request = 0;
          c.level = ack_of(d)[p];
          pin_changes.push_back(c);
        end
      end
      req_before = req_of(d);
      ack_before = ack_of(d);
    end
  endtask

  // Every wait of domain d, from running at depth 0, through an entry and
  // an exit. The last pair of each direction has no request after it, so
  // its acknowledge is held until the opposite command has landed, and the
  // turn then comes at the end of that pair's wait. A request follows the
  // edge that first samples the acknowledge before it by the wait plus two
  // edges, because the acknowledges are registered before use.
  task automatic time_idle_waits(int d, string after, int waits[6]);
    // Request and acknowledge changes in order, as pair and level
    int order_pair[13] = '{0, 0, 1, 1, 2, 2, 2, 2, 1, 1, 0, 0, 0};
    bit order_level[13] = '{1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 1};
    int wait_of_step[13] = '{-1, -1, T_CLKSTOP_IN, -1, T_FLUSH_IN, -1, T_PGATE_IN, -1, T_PGATE_OUT, -1, T_FLUSH_OUT, -1, T_CLKSTOP_OUT};

    wait_pins(d, 3'b000, 3'b000, 4000);
    wait_idle_stable(d, 4000);
    pin_changes.delete();
    pin_watch = 1;
    fork
      watch_idle_pins(d);
    join_none

    ack_hold[d] = 3'b100;
    reg_write(A_IDLE_CTRL + d, 1);
    wait_pins(d, 3'b111, 3'b011, 4000);
    reg_write(A_IDLE_CTRL + d, 0);
    ack_hold[d] = 3'b001;
    wait_pins(d, 3'b000, 3'b001, 4000);
    reg_write(A_IDLE_CTRL + d, 1);
    ack_hold[d] = 3'b000;
    wait_pins(d, 3'b001, 3'b001, 4000);
    wait_clk(4);
    pin_watch = 0;
    wait_clk(2);

    if (pin_changes.size() < 13) begin
      check("idle_wait_from_reset", 0, $sformatf("domain %0d made %0d pin changes %s, 13 expected", d, pin_changes.size(), after));
    end else begin
      for (int i = 0; i < 13; i++) begin
        pin_change_t c = pin_changes[i];
        if (c.request != (i % 2 == 0) || c.pair != order_pair[i] || c.level != order_level[i]) begin
          check("idle_wait_from_reset", 0, $sformatf("domain %0d change %0d %s: %s %0d to %0b at edge %0d out of order",
                                                      d, i, after, c.request ? "request" : "acknowledge", c.pair, c.level, c.edge_number));
          break;
        end
        if (wait_of_step[i] >= 0) begin
          longint gap = c.edge_number - pin_changes[i - 1].edge_number;
          check("idle_wait_from_reset", gap == waits[wait_of_step[i]] + 2,
                $sformatf("domain %0d %s: request %0d changed %0d edges after the acknowledge %s, expected %0d (the wait and two)",
                          d, wait_names[wait_of_step[i]], c.pair, gap, after, waits[wait_of_step[i]] + 2));
        end
      end
    end

    reg_write(A_IDLE_CTRL + d, 0);
    wait_pins(d, 3'b000, 3'b000, 4000);
    wait_idle_stable(d, 4000);
  endtask

  task automatic time_reset_waits(string after);
    int waits[6] = '{default: WAIT_RESET};
    time_idle_waits(0, after, waits);
  endtask

  // A main reset placed once the command checks of an interval are done,
  // so that it cuts no goal they have not seen yet
  task automatic reset_after_commands(bit ring);
    int waited = 0;
    ring_sync();
    while (!replay_on && waited < 64 * 2) begin
      @(negedge clk);
      waited++;
    end
    if (!replay_on) wait_expired("reset_after_commands", "no replay of the command checks opened within 2 intervals");
    waited = 0;
    while (replay_on && waited < 64 * 2) begin
      @(negedge clk);
      waited++;
    end
    if (replay_on) wait_expired("reset_after_commands", "the replay of the command checks not closed within 2 intervals");
    pulse_resets(1, ring, reset_cycles());
  endtask

  // Both resets in mid-run, with the acknowledges of every domain moved to
  // levels while they are asserted. A power-on reset loads the requests
  // from the acknowledges, so the domains then stand at those depths as
  // after power_on. The responder is held meanwhile, so that it leaves the
  // acknowledges where they are put.
  task automatic both_resets_to_levels(bit [2:0] levels[8]);
    ring_sync();
    for (int d = 0; d < 8; d++) ack_hold[d] = 3'b111;
    @(negedge clk);
    rst_n = 0;
    ring_rst_n = 0;
    wait_clk(4);
    for (int d = 0; d < 8; d++) begin
      idle_clkstop_ack[d] = levels[d][0];
      idle_flush_ack[d] = levels[d][1];
      idle_pgate_ack[d] = levels[d][2];
    end
    wait_clk(reset_cycles());
    @(negedge clk);
    ring_rst_n = 1;
    rst_n = 1;
    for (int d = 0; d < 8; d++) ack_hold[d] = 0;
    wait_clk(8);
    wait_ring_released("both_resets_to_levels");
    wait_clk(4);
  endtask

  // The run starts from power_on, or after the 2.0 reset test from both
  // resets in mid-run
  task automatic test_reset_values(bit from_power_on);
    bit [2:0] levels[8];
    table_t t1;
    int settle;
    int waits[6];
    longint start;
    string first_reset;

    require_check("reset_value_read");
    require_check("settle_wait_from_reset");
    require_check("idle_wait_from_reset");
    require_check("power_on_requests_follow_acks");
    require_check("request_held_through_reset");

    // Random start: every domain but 0 and 5 at some depth
    for (int d = 0; d < 8; d++) levels[d] = thermometer(rng.range(0, 3));
    levels[0] = 3'b000;
    levels[5] = 3'b000;
    if (from_power_on) begin
      first_reset = "after the power-on reset";
      power_on(levels);
    end else begin
      first_reset = "after both resets at the start of the section";
      note("reset values: both resets after the reset test");
      both_resets_to_levels(levels);
    end
    expect_reset_values(first_reset);

    // Point 1 of the core half keeps the code of point 0
    bist_clear();
    load_weights(0, 1, 1, 100);
    t1 = monotonic_table(30, 6, 12, 5, 4000, 1);
    t1[1].code = t1[0].code;
    load_shadow(t1);
    for (int d = 0; d < 8; d++) evt_level[d] = rng.range(1, 3);
    time_first_settle(first_reset);
    time_reset_waits(first_reset);

    // rst_n alone in mid-traffic: random values written, the regulator
    // slow, the requests moving and domain 5 held in its flush handshake
    write_time_registers(settle, waits);
    for (int d = 0; d < 8; d++) reg_write(A_REQ_INDEX + d, rng.range(2, 31), PH_STEP);
    ready_mode = 2;
    ready_percent = 70;
    ack_hold[5] = 3'b010;
    reg_write(A_IDLE_CTRL + 5, 1);
    wait_pins(5, 3'b011, 3'b001, 4000);
    wait_intervals(3);
    expect_time_registers("before rst_n", settle, waits);
    reset_after_commands(0);
    wait_clk(20);
    check("request_held_through_reset", req_of(5) == 3'b011, $sformatf("domain 5 requests %03b after rst_n", req_of(5)));
    ack_hold[5] = 0;
    expect_reset_values("after rst_n alone");
    time_first_settle("after rst_n alone");
    time_reset_waits("after rst_n alone");

    // ring_rst_n alone: the main domain keeps what was written
    write_time_registers(settle, waits);
    ready_mode = 2;
    ready_percent = 70;
    for (int d = 0; d < 8; d++) reg_write(A_REQ_INDEX + d, rng.range(0, 31), PH_STEP);
    wait_intervals(2);
    ring_sync();
    @(negedge ring_clk);
    start = now_ps();
    ring_rst_n = 0;
    while (now_ps() < start + ring_reset_cycles() * 2 * clk_half_ps) @(negedge ring_clk);
    ring_rst_n = 1;
    expect_time_registers("after ring_rst_n alone", settle, waits);

    // Both resets in mid-traffic, with new values written before
    write_time_registers(settle, waits);
    wait_intervals(2);
    reset_after_commands(1);
    wait_clk(20);
    expect_reset_values("after both resets");
    time_first_settle("after both resets");
    time_reset_waits("after both resets");
  endtask

  // ------------------------------------------------------------------
  // Top-level sequence

  initial begin
    bit [2:0] levels[8];
    read_clock_plusargs();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    rng = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    model = new();
    cmd_live = new();
    for (int d = 0; d < 8; d++) begin
      idle[d] = new(d);
      h_est[d] = new(0);
      h_avg[d] = new(0);
      h_cap[d] = new(0);
      h_target[d] = new(0);
      h_sent[d] = new(0);
      h_temp[d] = new(0);
      evt_level[d] = 0;
      evt_pattern[d] = 0;
      evt_use_pattern[d] = 0;
      ack_hold[d] = 0;
      temp_value[d] = 0;
      quiet_count[d] = 0;
      quiet_now[d] = 1;
      pin_sent_index[d] = 0;
      phys_sent_known[d] = 0;
      phys_sent_ratio[d] = 0;
      phys_acc_known[d] = 0;
      phys_acc_code[d] = 0;
      phys_acc_edge[d] = 0;
      phys_acc_settle[d] = 0;
      phys_exempt[d] = 1;
      for (int p = 0; p < 3; p++) ack_delay[d][p] = -1;
      last_cap[d] = 0;
    end
    for (int i = 0; i < 3; i++) h_pavg[i] = new(0);
    h_active = new(0);
    h_swap = new(0);
    h_limit_en = new(0);
    h_bist_mode = new(0);
    h_ptr = new(0);
    h_hot = new(0);
    for (int i = 0; i < 4096; i++) begin
      in_log[i].valid = 0;
      in_log[i].frame = 0;
      in_log[i].data = 0;
      in_log[i].id = -1;
      in_log[i].pos = 0;
      ring_clk_at[i] = 0;
    end
    note($sformatf("test %s, seed %0d, clk period %0.3f ns, %0d lanes", test_name, seed, period_ns, pmc_pkg::LANES));
    note($sformatf("ring period 4 ns, changing by %0d ps a cycle over sweeps of %0d cycles", ring_step_ps, ring_sweep));
    require_check("clock_phases");

    case (test_name)
      "workload": test_workload();
      "mbist": test_mbist(0);
      "mbist_fault": test_mbist(1);
      "ring": test_ring();
      "swap": test_swap();
      "idle": test_idle();
      "all_idle": test_all_idle();
      "backpressure": test_backpressure();
      "reset": begin
        test_reset();
        test_reset_values(0);
      end
      "limits": test_limits();
      "thermal": begin
        test_thermal();
        test_thermal_reset();
      end
      "thermal_reset": test_thermal_reset();
      "reset_values": test_reset_values(1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog, about twice the longest run's simulated time
  initial begin
    longint limit_ns = 500_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
    finish_run();
  end

  task automatic finish_run();
    finish_replay();
    report_phases();
    foreach (required_checks[i]) begin
      string name = required_checks[i];
      if (!check_pass.exists(name) && !check_fail.exists(name))
        fail($sformatf("check %s never ran", name));
    end
    foreach (check_pass[name])
      $display("CHECK %s passed %0d%s", name, check_pass[name],
               check_fail.exists(name) ? $sformatf(", failed %0d", check_fail[name]) : "");
    foreach (check_fail[name])
      if (!check_pass.exists(name)) $display("CHECK %s passed 0, failed %0d", name, check_fail[name]);
    $display("ratio commands %0d, regulator commands %0d, rising ratios %0d, goal taken %0d..%0d cycles after the boundary",
             ratio_commands, regulator_commands, rise_ratio_count, goal_offset_min, goal_offset_max);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

endmodule
