// Reference model of the PMC, transaction level
package pmc_model_pkg;

  import pmc_pkg::LANES;

  // Ring packets
  localparam bit [3:0] NODE = 4'd3;
  localparam bit [3:0] OP_READ = 4'h1;
  localparam bit [3:0] OP_WRITE = 4'h2;
  localparam bit [3:0] OP_RESULT = 4'h3;

  localparam bit [7:0] ST_NONE = 8'h00;
  localparam bit [7:0] ST_ACCEPTED = 8'h01;
  localparam bit [7:0] ST_BUSY = 8'h02;
  localparam bit [7:0] ST_DONE = 8'h03;
  localparam bit [7:0] ST_ERROR = 8'h04;
  localparam bit [7:0] ST_PENDING = 8'h05;
  localparam bit [7:0] ST_BAD_OP = 8'h06;
  localparam bit [7:0] ST_EMPTY = 8'h07;

  // Register map
  localparam bit [15:0] A_ID = 16'h0000;
  localparam bit [15:0] A_CONTROL = 16'h0001;
  localparam bit [15:0] A_STATUS = 16'h0002;
  localparam bit [15:0] A_K_DOMAIN = 16'h0003;
  localparam bit [15:0] A_K_PKG = 16'h0004;
  localparam bit [15:0] A_LIMIT = 16'h0008;
  localparam bit [15:0] A_PKG_MARGIN = 16'h000B;
  localparam bit [15:0] A_DOM_MARGIN = 16'h000C;
  localparam bit [15:0] A_SETTLE = 16'h000D;
  localparam bit [15:0] A_THERM_LIMIT = 16'h000E;
  localparam bit [15:0] A_REQ_INDEX = 16'h0010;
  localparam bit [15:0] A_IDLE_CTRL = 16'h0018;
  localparam bit [15:0] A_IDLE_AUTO = 16'h0020;
  localparam bit [15:0] A_T_WAIT = 16'h0028;
  localparam bit [15:0] A_IDLE_STATE = 16'h0030;
  localparam bit [15:0] A_DOMAIN_AVG = 16'h0038;
  localparam bit [15:0] A_ESTIMATE = 16'h0040;
  localparam bit [15:0] A_POINT = 16'h0048;
  localparam bit [15:0] A_PKG_AVG = 16'h0050;
  localparam bit [15:0] A_TEMP = 16'h0058;
  localparam bit [15:0] A_BIST_RESULT = 16'h0060;
  localparam bit [15:0] A_TELEM_PTR = 16'h0061;
  localparam bit [15:0] A_THERM_HOT = 16'h0062;
  localparam bit [15:0] A_WEIGHT = 16'h1000;
  localparam bit [15:0] A_TELEM = 16'h2000;
  localparam bit [15:0] A_ACTIVE = 16'h3000;
  localparam bit [15:0] A_SHADOW = 16'h3040;

  localparam bit [31:0] ID_VALUE = 32'h504D4331;

  // Wait registers in the order of the map
  localparam int T_CLKSTOP_IN = 0;
  localparam int T_FLUSH_IN = 1;
  localparam int T_PGATE_IN = 2;
  localparam int T_PGATE_OUT = 3;
  localparam int T_FLUSH_OUT = 4;
  localparam int T_CLKSTOP_OUT = 5;

  typedef enum int {
    K_UNMAPPED,
    K_REG_RW,
    K_REG_RO,
    K_WEIGHT,
    K_TELEM,
    K_ACTIVE,
    K_SHADOW
  } kind_t;

  // Interval timing at the configured lane count
  localparam int SLOTS = 64 / LANES;
  localparam int READY = SLOTS + 6;
  localparam int CMD_BOUND = 40 + ((SLOTS > 16) ? SLOTS - 16 : 0);

  // Edge at which the limiter samples its limits and the hot flags are
  // updated: the one ending the cycle after the estimates change
  localparam int UPDATE = READY + 1;

  // Cycles after READY in which the limiter may take its steps: every
  // domain must have sent its first command by CMD_BOUND, so the goal is
  // taken by then.
  localparam int STEP_LAST = CMD_BOUND;

  // Three-valued answers of the command rules
  localparam int NO = 0;
  localparam int MAYBE = 1;
  localparam int YES = 2;

  function automatic int slot_of(int d, int p);
    return (d % (8 / LANES)) * 8 + p;
  endfunction

  function automatic int half_of(int d);
    return (d == 6) ? 1 : 0;
  endfunction

  function automatic kind_t addr_kind(bit [15:0] a);
    if (a == A_ID || a == A_STATUS) return K_REG_RO;
    if (a == A_CONTROL || a == A_K_DOMAIN) return K_REG_RW;
    if (a >= 16'h0004 && a <= 16'h0006) return K_REG_RW;
    if (a >= 16'h0008 && a <= 16'h000E) return K_REG_RW;
    if (a >= 16'h0010 && a <= 16'h0027) return K_REG_RW;
    if (a >= 16'h0028 && a <= 16'h002D) return K_REG_RW;
    if (a >= 16'h0030 && a <= 16'h004F) return K_REG_RO;
    if (a >= 16'h0050 && a <= 16'h0052) return K_REG_RO;
    if (a >= 16'h0058 && a <= 16'h005F) return K_REG_RO;
    if (a == A_BIST_RESULT || a == A_TELEM_PTR || a == A_THERM_HOT) return K_REG_RO;
    if (a >= 16'h1000 && a <= 16'h17FF) return K_WEIGHT;
    if (a >= 16'h2000 && a <= 16'h27FF) return K_TELEM;
    if (a >= 16'h3000 && a <= 16'h303F) return K_ACTIVE;
    if (a >= 16'h3040 && a <= 16'h307F) return K_SHADOW;
    return K_UNMAPPED;
  endfunction

  function automatic bit is_memory(bit [15:0] a);
    kind_t k = addr_kind(a);
    return k == K_WEIGHT || k == K_TELEM || k == K_ACTIVE || k == K_SHADOW;
  endfunction

  // Writable bits of each RW register
  function automatic bit [31:0] rw_mask(bit [15:0] a);
    if (a == A_CONTROL) return 32'h3;
    if (a == A_K_DOMAIN) return 32'hF;
    if (a >= 16'h0004 && a <= 16'h0006) return 32'hF;
    if (a >= 16'h0008 && a <= 16'h000B) return 32'hFFFF_FFFF;
    if (a == A_DOM_MARGIN) return 32'hFFF;
    if (a == A_SETTLE) return 32'hFFFF;
    if (a == A_THERM_LIMIT) return 32'h03FF_03FF;
    if (a >= 16'h0010 && a <= 16'h0017) return 32'h1F;
    if (a >= 16'h0018 && a <= 16'h001F) return 32'h1;
    if (a >= 16'h0020 && a <= 16'h0027) return 32'hFF;
    if (a >= 16'h0028 && a <= 16'h002D) return 32'hFFF;
    return 32'h0;
  endfunction

  function automatic bit [31:0] rw_reset(bit [15:0] a);
    if (a == A_K_DOMAIN) return 32'd4;
    if (a >= 16'h0004 && a <= 16'h0006) return 32'd4;
    if (a >= 16'h0008 && a <= 16'h000A) return 32'hFFFF_FFFF;
    if (a == A_SETTLE) return 32'h0140;
    if (a == A_THERM_LIMIT) return 32'h03FF_03FF;
    if (a >= 16'h0010 && a <= 16'h0017) return 32'd31;
    if (a >= 16'h0028 && a <= 16'h002D) return 32'd20;
    return 32'h0;
  endfunction

  // V-F table word {code, ratio, ceiling}
  typedef struct packed {
    bit [7:0] code;
    bit [7:0] ratio;
    bit [11:0] ceiling;
  } vf_entry_t;

  typedef struct {
    bit valid;
    int index;
    bit [7:0] code;
    bit [7:0] ratio;
  } goal_t;

  // Value history of a register, for reads whose sampling edge is known
  // only within a window. Entry i became valid at some edge in
  // [start_lo, start_hi].
  class value_history;
    typedef struct {
      longint start_lo;
      longint start_hi;
      bit [63:0] value;
    } entry_t;

    entry_t entries[$];

    function new(bit [63:0] initial_value = 0);
      entry_t e;
      e.start_lo = -64'sd1000000;
      e.start_hi = -64'sd1000000;
      e.value = initial_value;
      entries.push_back(e);
    endfunction

    function void set(bit [63:0] value, longint start_lo, longint start_hi);
      entry_t e;
      if (entries.size() > 0 && entries[entries.size() - 1].value == value) return;
      e.start_lo = start_lo;
      e.start_hi = start_hi;
      e.value = value;
      entries.push_back(e);
      while (entries.size() > 64) void'(entries.pop_front());
    endfunction

    function bit [63:0] last();
      return entries[entries.size() - 1].value;
    endfunction

    // A read sampled at some edge in [lo, hi] returned value
    function bit holds(bit [63:0] value, longint lo, longint hi, bit [63:0] mask = '1);
      for (int i = 0; i < entries.size(); i++) begin
        longint valid_from = entries[i].start_lo;
        longint valid_to = (i + 1 < entries.size()) ? entries[i + 1].start_hi : 64'sh7FFF_FFFF_FFFF;
        if (valid_from <= hi && valid_to >= lo && ((entries[i].value ^ value) & mask) == 0) return 1;
      end
      return 0;
    endfunction

    // Small values possibly valid at some edge in [lo, hi], as a bit mask
    function bit [31:0] mask_in(longint lo, longint hi);
      bit [31:0] m = 0;
      for (int i = 0; i < entries.size(); i++) begin
        longint valid_to = (i + 1 < entries.size()) ? entries[i + 1].start_hi : 64'sh7FFF_FFFF_FFFF;
        if (entries[i].start_lo <= hi && valid_to >= lo && entries[i].value < 32) m[entries[i].value[4:0]] = 1;
      end
      return m;
    endfunction

    // Value in force at edge t, taking the latest change that may have happened by then
    function bit [63:0] at(longint t);
      bit [63:0] v = entries[0].value;
      for (int i = 0; i < entries.size(); i++)
        if (entries[i].start_lo <= t) v = entries[i].value;
      return v;
    endfunction

    // Value in force at edge t, taking only the changes certain by then
    function bit [63:0] settled(longint t);
      bit [63:0] v = entries[0].value;
      for (int i = 0; i < entries.size(); i++)
        if (entries[i].start_hi <= t) v = entries[i].value;
      return v;
    endfunction

    function string describe(longint lo, longint hi);
      string s = "";
      for (int i = 0; i < entries.size(); i++) begin
        longint valid_to = (i + 1 < entries.size()) ? entries[i + 1].start_hi : 64'sh7FFF_FFFF_FFFF;
        if (entries[i].start_lo <= hi + 200 && valid_to >= lo - 200)
          s = {s, $sformatf(" %0h@[%0d,%0d]", entries[i].value, entries[i].start_lo, entries[i].start_hi)};
      end
      return s;
    endfunction
  endclass

  // Registers, memories, estimator and limiter
  class pmc_model;
    // Register file as last written
    bit [31:0] regs[16'h0000:16'h002D];
    bit limit_en;
    bit swap_pending;
    bit active;
    bit bist_mode;

    // Memories, with what is known of them
    bit [31:0] weight[8][256];
    bit weight_known[8][256];
    bit [27:0] vf_table[2][64];
    bit table_known[2][64];

    // Telemetry as far as it is known: estimate field exact, the other
    // fields as sets of values that the sampling cycle allows
    bit telem_known[8][256];
    bit [14:0] telem_estimate[8][256];
    bit [31:0] telem_index_mask[8][256];
    bit [3:0] telem_depth_mask[8][256];
    bit [9:0] telem_temp[8][256][2];
    int telem_ptr;

    // Limiter state
    bit [63:0] dom_acc[8];
    bit [63:0] pkg_acc[3];
    int k_dom_applied;
    int k_pkg_applied[3];
    int cap[8];
    int req[8];
    goal_t goal[8];
    bit over;
    bit headroom;
    bit [63:0] dom_avg[8];
    bit [63:0] pkg_avg[3];
    longint unsigned estimate[8];
    int steps_run;
    int goal_table;
    int goal_table_prev;
    bit updated;

    // Hot flags, and the temperatures of the update cycle that the bench
    // passes in before each step: the latest and the earliest value the
    // filter may hold then
    bit [7:0] hot;
    bit [7:0] hot_doubt;
    bit hot_doubt_used;
    bit [9:0] temp_late[8];
    bit [9:0] temp_early[8];

    // LIMIT_EN cleared from the update edge to the edge before the targets
    // load, by a CONTROL write or by bist_mode: the flags and the telemetry
    // still take that update, but the limiter stops before its averages and
    // caps. The bench sets it before the step; update_taken tells whether
    // the update ran.
    bit stop_after_update;
    bit update_taken;

    function new();
      for (int d = 0; d < 8; d++)
        for (int a = 0; a < 256; a++) begin
          weight[d][a] = 0;
          weight_known[d][a] = 0;
          telem_known[d][a] = 0;
          clear_telemetry(d, a);
        end
      for (int t = 0; t < 2; t++)
        for (int a = 0; a < 64; a++) begin
          vf_table[t][a] = 0;
          table_known[t][a] = 0;
        end
      bist_mode = 0;
      reset_main();
    endfunction

    function void reset_main();
      for (int a = 0; a <= 16'h002D; a++) regs[a] = rw_reset(a[15:0]);
      limit_en = 0;
      swap_pending = 0;
      active = 0;
      telem_ptr = 0;
      k_dom_applied = 4;
      for (int i = 0; i < 3; i++) begin
        pkg_acc[i] = 0;
        k_pkg_applied[i] = 4;
        pkg_avg[i] = 0;
      end
      for (int d = 0; d < 8; d++) begin
        dom_acc[d] = 0;
        dom_avg[d] = 0;
        cap[d] = 0;
        req[d] = 31;
        goal[d].valid = 0;
        goal[d].index = 0;
        goal[d].code = 0;
        goal[d].ratio = 0;
        estimate[d] = 0;
      end
      over = 0;
      headroom = 0;
      hot = 0;
      hot_doubt = 0;
      hot_doubt_used = 0;
      stop_after_update = 0;
      update_taken = 0;
      for (int d = 0; d < 8; d++) begin
        temp_late[d] = 0;
        temp_early[d] = 0;
      end
      steps_run = 0;
      goal_table = 0;
      goal_table_prev = 0;
      updated = 0;
    endfunction

    // A finished BIST run leaves every word at 0 (March C- ends on w0, r0)
    function void bist_cleared();
      for (int d = 0; d < 8; d++)
        for (int a = 0; a < 256; a++) begin
          weight[d][a] = 0;
          weight_known[d][a] = 1;
          telem_known[d][a] = 1;
          clear_telemetry(d, a);
        end
      for (int t = 0; t < 2; t++)
        for (int a = 0; a < 64; a++) begin
          vf_table[t][a] = 0;
          table_known[t][a] = 1;
        end
    endfunction

    function void clear_telemetry(int d, int a);
      telem_estimate[d][a] = 0;
      telem_index_mask[d][a] = 32'h1;
      telem_depth_mask[d][a] = 4'h1;
      telem_temp[d][a][0] = 0;
      telem_temp[d][a][1] = 0;
    endfunction

    function void write_telemetry(int d, longint unsigned estimate, bit [31:0] index_mask, bit [3:0] depth_mask, bit [9:0] temp0, bit [9:0] temp1);
      int a = telem_ptr;
      telem_known[d][a] = 1;
      telem_estimate[d][a] = (estimate >= 64'd268435456) ? 15'h7FFF : estimate[27:13];
      telem_index_mask[d][a] = index_mask;
      telem_depth_mask[d][a] = depth_mask;
      telem_temp[d][a][0] = temp0;
      telem_temp[d][a][1] = temp1;
    endfunction

    function bit telemetry_matches(int d, int a, bit [31:0] w);
      if (!telem_known[d][a]) return 1;
      if (w[31:17] != telem_estimate[d][a]) return 0;
      if (!telem_index_mask[d][a][w[16:12]]) return 0;
      if (!telem_depth_mask[d][a][w[11:10]]) return 0;
      return w[9:0] == telem_temp[d][a][0] || w[9:0] == telem_temp[d][a][1];
    endfunction

    function string telemetry_text(int d, int a);
      return $sformatf("estimate field %04h, index mask %08h, depth mask %0h, temperature %0h or %0h",
                       telem_estimate[d][a], telem_index_mask[d][a], telem_depth_mask[d][a], telem_temp[d][a][0], telem_temp[d][a][1]);
    endfunction

    // bist_mode clears LIMIT_EN two edges after the synchronizer takes it,
    // so the bench calls bist_clears_limiter at that edge
    function void set_bist_mode(bit mode);
      bist_mode = mode;
    endfunction

    function void bist_clears_limiter();
      limit_en = 0;
    endfunction

    function vf_entry_t entry(int table_sel, int d, int point);
      int p = (point < 0) ? 0 : (point > 31) ? 31 : point;
      return vf_entry_t'(vf_table[table_sel][half_of(d) * 32 + p]);
    endfunction

    function bit entry_known(int table_sel, int d, int point);
      int p = (point < 0) ? 0 : (point > 31) ? 31 : point;
      return table_known[table_sel][half_of(d) * 32 + p];
    endfunction

    // Value of an RW register as a read returns it
    function bit [31:0] rw_value(bit [15:0] a);
      if (a == A_CONTROL) return {30'b0, swap_pending, limit_en};
      return regs[a] & rw_mask(a);
    endfunction

    // Ring write as the main domain performs it. Returns 1 for DONE, 0
    // for ERROR.
    function bit write(bit [15:0] a, bit [31:0] data);
      kind_t k = addr_kind(a);
      if (k == K_UNMAPPED || k == K_REG_RO || k == K_TELEM || k == K_ACTIVE) return 0;
      if (is_memory(a) && bist_mode) return 0;
      case (k)
        K_REG_RW: begin
          regs[a] = data & rw_mask(a);
          if (a == A_CONTROL) begin
            limit_en = data[0] && !bist_mode;
            if (data[1]) swap_pending = 1;
            regs[a] = 0;
          end
        end
        K_WEIGHT: begin
          weight[a[10:8]][a[7:0]] = data;
          weight_known[a[10:8]][a[7:0]] = 1;
        end
        K_SHADOW: begin
          vf_table[!active][a[5:0]] = data[27:0];
          table_known[!active][a[5:0]] = 1;
        end
        default: ;
      endcase
      return 1;
    endfunction

    // Memory word as a read returns it; known is 0 where the model can't tell
    function bit [31:0] memory_value(bit [15:0] a, output bit known);
      kind_t k = addr_kind(a);
      known = 1;
      case (k)
        K_WEIGHT: begin
          known = weight_known[a[10:8]][a[7:0]];
          return weight[a[10:8]][a[7:0]];
        end
        K_TELEM: begin
          // compared field by field with telemetry_matches
          known = 0;
          return 0;
        end
        K_ACTIVE: begin
          known = table_known[active][a[5:0]];
          return {4'b0, vf_table[active][a[5:0]]};
        end
        K_SHADOW: begin
          known = table_known[!active][a[5:0]];
          return {4'b0, vf_table[!active][a[5:0]]};
        end
        default: return 0;
      endcase
    endfunction

    // Estimate of one domain from the counts of its sixteen counters
    function longint unsigned domain_estimate(int d, longint unsigned counts[16], int index, output bit known);
      longint unsigned e = 0;
      known = 1;
      for (int p = 0; p < 8; p++) begin
        bit [7:0] a = {index[4:0], p[2:0]};
        e += counts[2 * p] * weight[d][a][15:0];
        e += counts[2 * p + 1] * weight[d][a][31:16];
        if (!weight_known[d][a]) known = 0;
      end
      return e;
    endfunction

    // Changed time constants, taken at the interval boundary
    function void boundary();
      int k_new = regs[A_K_DOMAIN][3:0];
      for (int d = 0; d < 8; d++) dom_acc[d] = shift_acc(dom_acc[d], k_dom_applied, k_new);
      k_dom_applied = k_new;
      for (int i = 0; i < 3; i++) begin
        k_new = regs[A_K_PKG + i][3:0];
        pkg_acc[i] = shift_acc(pkg_acc[i], k_pkg_applied[i], k_new);
        k_pkg_applied[i] = k_new;
      end
    endfunction

    function bit [63:0] shift_acc(bit [63:0] value, int k_old, int k_new);
      if (k_new > k_old) return value << (k_new - k_old);
      return value >> (k_old - k_new);
    endfunction

    // Hot flag rule: set above TRIP, cleared at or below both RELEASE and
    // TRIP, held otherwise
    function bit hot_next(bit now, bit [9:0] t);
      bit [9:0] trip = regs[A_THERM_LIMIT][9:0];
      bit [9:0] clear = regs[A_THERM_LIMIT][25:16];
      if (t > trip) return 1;
      if (t <= clear) return 0;
      return now;
    endfunction

    // Flags at the update; a flag that the temperature or an earlier doubt
    // leaves open keeps its latest value and is marked in hot_doubt
    function void update_hot();
      for (int d = 0; d < 8; d++) begin
        bit late = hot_next(hot[d], temp_late[d]);
        bit sure = late == hot_next(hot[d], temp_early[d]);
        if (hot_doubt[d]) sure = sure && late == hot_next(!hot[d], temp_late[d]) && late == hot_next(!hot[d], temp_early[d]);
        hot[d] = late;
        hot_doubt[d] = !sure;
      end
    endfunction

    function void clear_averages();
      for (int d = 0; d < 8; d++) begin
        dom_acc[d] = 0;
        dom_avg[d] = 0;
      end
      for (int i = 0; i < 3; i++) begin
        pkg_acc[i] = 0;
        pkg_avg[i] = 0;
      end
    endfunction

    // An interval that reads no weights (bist_mode or the memories held by
    // BIST at its boundary) gives no estimate, so the limiter takes no
    // update and no step 8. A cleared LIMIT_EN still clears the averages.
    function void no_update();
      update_taken = 0;
      stop_after_update = 0;
      if (!limit_en) clear_averages();
    endfunction

    // The eight limiter steps of one interval, with the sent index of each
    // domain as step 6 samples it. Returns 0 when the limiter is off.
    function bit step(longint unsigned e[8], int sent[8]);
      bit [63:0] sum = 0;
      int m;
      int up;
      bit dom_over;
      bit room;
      vf_entry_t ent;

      for (int d = 0; d < 8; d++) estimate[d] = e[d];
      update_taken = limit_en;
      if (limit_en) update_hot();
      if (!limit_en || stop_after_update) begin
        stop_after_update = 0;
        clear_averages();
        swap_and_latch();
        return 0;
      end
      steps_run++;

      // Averages and package sum
      for (int d = 0; d < 8; d++) begin
        dom_acc[d] = dom_acc[d] + e[d] - (dom_acc[d] >> k_dom_applied);
        dom_avg[d] = dom_acc[d] >> k_dom_applied;
        sum += e[d];
      end
      for (int i = 0; i < 3; i++) begin
        pkg_acc[i] = pkg_acc[i] + sum - (pkg_acc[i] >> k_pkg_applied[i]);
        pkg_avg[i] = pkg_acc[i] >> k_pkg_applied[i];
      end

      // Package over and headroom
      over = 0;
      headroom = 1;
      for (int i = 0; i < 3; i++) begin
        bit [63:0] lim = regs[A_LIMIT + i];
        if (pkg_avg[i] > lim) over = 1;
        if (pkg_avg[i] + regs[A_PKG_MARGIN] > lim) headroom = 0;
      end

      // Caps and targets
      goal_table_prev = goal_table;
      goal_table = active;
      hot_doubt_used = 0;
      for (int d = 0; d < 8; d++) begin
        m = (cap[d] < req[d]) ? cap[d] : req[d];
        up = (cap[d] < 31) ? cap[d] + 1 : 31;
        dom_over = dom_avg[d] > ({52'b0, entry(active, d, m).ceiling} << 16);
        room = dom_avg[d] + ({52'b0, regs[A_DOM_MARGIN][11:0]} << 16) <= ({52'b0, entry(active, d, up).ceiling} << 16);
        if (hot_doubt[d] && !over && !dom_over) hot_doubt_used = 1;
        if (over || dom_over || hot[d]) cap[d] = (m > 0) ? m - 1 : 0;
        else if (headroom && room && cap[d] < 31 && cap[d] <= req[d] && updated && sent[d] == target_of(d)) cap[d] = cap[d] + 1;
        m = (cap[d] < req[d]) ? cap[d] : req[d];
        ent = entry(active, d, m);
        goal[d].valid = 1;
        goal[d].index = m;
        goal[d].code = ent.code;
        goal[d].ratio = ent.ratio;
      end

      updated = 1;
      swap_and_latch();
      return 1;
    endfunction

    // Step 8 runs in every interval that gives an estimate, with the limiter
    // on or off
    function void swap_and_latch();
      if (swap_pending) begin
        active = !active;
        swap_pending = 0;
      end
      for (int d = 0; d < 8; d++) req[d] = regs[A_REQ_INDEX + d][4:0];
    endfunction

    function int target_of(int d);
      return goal[d].valid ? goal[d].index : 0;
    endfunction
  endclass

  // Command rules of one PMC, checked edge by edge from the pins. A copy
  // can be replayed, since the cycle at which a new goal is taken is not
  // specified exactly.
  typedef struct {
    longint edge_number;
    bit [7:0] vf_valid;
    bit [4:0] vf_index[8];
    bit [7:0] vf_ratio[8];
    bit vreg_valid;
    bit [15:0] vreg_cmd;
    bit vreg_ready;
    int settle_lo;
    int settle_hi;
    int enable;
  } cmd_event_t;

  class command_rules;
    goal_t goal[8];
    bit sent_known[8];
    int sent_index[8];
    bit [7:0] sent_ratio[8];
    longint sent_edge[8];
    bit acc_known[8];
    bit [7:0] acc_code[8];
    longint acc_edge[8];
    int acc_settle_lo[8];
    int acc_settle_hi[8];
    bit prev_valid;
    bit [15:0] prev_cmd;
    int rr_last;
    string errors[$];
    longint first_command[8];
    longint ratio_rise_edge[8];
    bit fresh_goal[8];
    bit blocked[8];

    function new();
      reset();
    endfunction

    function void reset();
      for (int d = 0; d < 8; d++) begin
        goal[d].valid = 0;
        goal[d].index = 0;
        goal[d].code = 0;
        goal[d].ratio = 0;
        sent_known[d] = 0;
        sent_index[d] = 0;
        sent_ratio[d] = 0;
        sent_edge[d] = 0;
        acc_known[d] = 0;
        acc_code[d] = 0;
        acc_edge[d] = 0;
        acc_settle_lo[d] = 0;
        acc_settle_hi[d] = 0;
        first_command[d] = -1;
        ratio_rise_edge[d] = -1;
        fresh_goal[d] = 0;
        blocked[d] = 0;
      end
      prev_valid = 0;
      prev_cmd = 0;
      rr_last = -1;
      errors.delete();
    endfunction

    function command_rules copy();
      command_rules c = new();
      c.goal = goal;
      c.sent_known = sent_known;
      c.sent_index = sent_index;
      c.sent_ratio = sent_ratio;
      c.sent_edge = sent_edge;
      c.acc_known = acc_known;
      c.acc_code = acc_code;
      c.acc_edge = acc_edge;
      c.acc_settle_lo = acc_settle_lo;
      c.acc_settle_hi = acc_settle_hi;
      c.prev_valid = prev_valid;
      c.prev_cmd = prev_cmd;
      c.rr_last = rr_last;
      c.first_command = first_command;
      c.ratio_rise_edge = ratio_rise_edge;
      c.fresh_goal = fresh_goal;
      c.blocked = blocked;
      return c;
    endfunction

    function bit contains(int q[$], int v);
      foreach (q[i]) if (q[i] == v) return 1;
      return 0;
    endfunction

    function void take_goals(goal_t g[8]);
      for (int d = 0; d < 8; d++) begin
        if (g[d].valid && (!goal[d].valid || g[d].index != goal[d].index || g[d].code != goal[d].code || g[d].ratio != goal[d].ratio)) begin
          first_command[d] = -1;
          fresh_goal[d] = 1;
          blocked[d] = 0;
        end
        goal[d] = g[d];
      end
    endfunction

    function void error(longint t, string msg);
      errors.push_back($sformatf("edge %0d: %s", t, msg));
    endfunction

    function bit ratio_needed(int d);
      return goal[d].valid && (!sent_known[d] || goal[d].index != sent_index[d] || goal[d].ratio != sent_ratio[d]);
    endfunction

    // Is the goal's ratio safe at edge t, decided in the cycle before it
    function int ratio_safe(int d, longint t);
      longint dt;
      if (!sent_known[d]) return YES;
      if (goal[d].ratio <= sent_ratio[d]) return YES;
      if (!acc_known[d] || acc_code[d] < goal[d].code) return NO;
      if (prev_valid && prev_cmd[15:13] == d) return NO;
      dt = t - acc_edge[d];
      if (dt < acc_settle_lo[d]) return NO;
      if (dt >= acc_settle_hi[d] + 2) return YES;
      return MAYBE;
    endfunction

    function int wants_first(int d);
      if (!goal[d].valid || !acc_known[d]) return NO;
      return (goal[d].code > acc_code[d]) ? YES : NO;
    endfunction

    function int wants_follow(int d, longint t);
      if (!goal[d].valid) return NO;
      if (acc_known[d] && goal[d].code >= acc_code[d]) return NO;
      if (!sent_known[d] || sent_index[d] != goal[d].index || sent_ratio[d] != goal[d].ratio) return NO;
      if (sent_edge[d] <= t - 2) return YES;
      if (sent_edge[d] == t - 1) return MAYBE;
      return NO;
    endfunction

    function void step(cmd_event_t ev);
      longint t = ev.edge_number;
      bit accepted;
      int first_yes[$];
      int follow_yes[$];
      int follow_maybe[$];
      int safe;
      int c;

      // A new goal whose first command the rules hold back (a higher ratio
      // waiting for the settle count) has no first-command latency
      for (int d = 0; d < 8; d++) begin
        if (!fresh_goal[d]) continue;
        fresh_goal[d] = 0;
        blocked[d] = ratio_needed(d) && ratio_safe(d, t) == NO && wants_first(d) == NO && wants_follow(d, t + 2) == NO;
      end

      // Nor has a goal whose commands LIMIT_EN may have stopped
      if (ev.enable != YES)
        for (int d = 0; d < 8; d++)
          if (first_command[d] < 0) blocked[d] = 1;

      // Ratio commands decided in the cycle before this edge
      for (int d = 0; d < 8; d++) begin
        bit need = ratio_needed(d);
        safe = ratio_safe(d, t);
        if (ev.vf_valid[d]) begin
          if (ev.enable == NO) error(t, $sformatf("domain %0d ratio command while LIMIT_EN is 0", d));
          if (!need) error(t, $sformatf("domain %0d ratio command without a changed goal", d));
          else if (safe == NO) error(t, $sformatf("domain %0d ratio %0d sent while not safe (last sent %0d, accepted code %0h known %0b at %0d, goal code %0h)",
                                                  d, ev.vf_ratio[d], sent_ratio[d], acc_code[d], acc_known[d], acc_edge[d], goal[d].code));
          if (goal[d].valid && (ev.vf_index[d] != goal[d].index || ev.vf_ratio[d] != goal[d].ratio))
            error(t, $sformatf("domain %0d ratio command %0d/%0d, goal %0d/%0d", d, ev.vf_index[d], ev.vf_ratio[d], goal[d].index, goal[d].ratio));
          if (sent_known[d] && ev.vf_ratio[d] > sent_ratio[d]) ratio_rise_edge[d] = t;
          sent_known[d] = 1;
          sent_index[d] = ev.vf_index[d];
          sent_ratio[d] = ev.vf_ratio[d];
          sent_edge[d] = t;
          if (first_command[d] < 0) first_command[d] = t;
        end else if (need && safe == YES && ev.enable == YES) begin
          error(t, $sformatf("domain %0d safe ratio command %0d/%0d not sent", d, goal[d].index, goal[d].ratio));
        end
      end

      // Regulator acceptance at this edge
      accepted = prev_valid && ev.vreg_ready;
      if (accepted) begin
        c = prev_cmd[15:13];
        acc_known[c] = 1;
        acc_code[c] = prev_cmd[7:0];
        acc_edge[c] = t;
        acc_settle_lo[c] = ev.settle_lo;
        acc_settle_hi[c] = ev.settle_hi;
      end

      // Channel
      if (!prev_valid || accepted) begin
        for (int k = 1; k <= 8; k++) begin
          int d = (rr_last < 0) ? k - 1 : (rr_last + k) % 8;
          if (wants_first(d) == YES) first_yes.push_back(d);
          else begin
            int f = wants_follow(d, t);
            if (f == YES) follow_yes.push_back(d);
            if (f == MAYBE) follow_maybe.push_back(d);
          end
        end
        if (ev.vreg_valid) begin
          c = ev.vreg_cmd[15:13];
          if (ev.enable == NO) error(t, $sformatf("regulator command %04h presented while LIMIT_EN is 0", ev.vreg_cmd));
          if (first_yes.size() > 0) begin
            if (rr_last >= 0 && c != first_yes[0])
              error(t, $sformatf("regulator channel chose domain %0d, round robin after %0d gives first command of %0d", c, rr_last, first_yes[0]));
            else if (rr_last < 0 && !contains(first_yes, c))
              error(t, $sformatf("regulator channel chose domain %0d ahead of a first command", c));
          end else begin
            if (!contains(follow_yes, c) && !contains(follow_maybe, c))
              error(t, $sformatf("regulator command for domain %0d, which wants none", c));
            else if (rr_last >= 0) begin
              for (int k = 1; k <= 8; k++) begin
                int d = (rr_last + k) % 8;
                if (d == c) break;
                if (contains(follow_yes, d))
                  error(t, $sformatf("regulator channel chose domain %0d, round robin after %0d gives %0d", c, rr_last, d));
              end
            end
          end
          if (goal[c].valid && (ev.vreg_cmd[12:8] != goal[c].index || ev.vreg_cmd[7:0] != goal[c].code))
            error(t, $sformatf("regulator command %04h, goal of domain %0d is %0d/%02h", ev.vreg_cmd, c, goal[c].index, goal[c].code));
          rr_last = c;
          if (first_command[c] < 0) first_command[c] = t;
        end else if ((first_yes.size() > 0 || follow_yes.size() > 0) && ev.enable == YES) begin
          error(t, $sformatf("regulator channel idle while domain %0d wants a command",
                             (first_yes.size() > 0) ? first_yes[0] : follow_yes[0]));
        end
      end else if (!ev.vreg_valid || ev.vreg_cmd != prev_cmd) begin
        error(t, $sformatf("regulator command %04h changed to %04h/%0b before it was accepted", prev_cmd, ev.vreg_cmd, ev.vreg_valid));
      end
      prev_valid = ev.vreg_valid;
      prev_cmd = ev.vreg_cmd;
    endfunction

    // Every domain has reached its goal
    function bit settled_all();
      for (int d = 0; d < 8; d++) begin
        if (!goal[d].valid) continue;
        if (ratio_needed(d)) return 0;
        if (!acc_known[d] || acc_code[d] != goal[d].code) return 0;
      end
      return !prev_valid;
    endfunction
  endclass

  // Idle sequencing rules of one domain, checked edge by edge
  localparam int IDLE_STAY = 0;
  localparam int IDLE_ENTER = 1;
  localparam int IDLE_EXIT = 2;

  localparam int PHASE_STABLE = 0;
  localparam int PHASE_HANDSHAKE = 1;
  localparam int PHASE_WAIT = 2;
  localparam int PHASE_RESET = 3;
  localparam int PHASE_SETTLE = 4;

  // Largest delay we allow between a wait's end, or a command, and the next
  // request edge
  localparam int IDLE_SLACK = 8;

  class idle_rules;
    int domain;
    int depth;
    int phase;
    int pair;
    bit rising;
    longint ack_edge;
    longint step_edge;
    int wait_cycles;
    int goal;
    int goal_old;
    longint goal_settled;
    bit auto_entered;
    bit auto_known;
    bit power_on;
    bit [2:0] req;
    string errors[$];
    int steps;
    longint wait_end;
    int wait_slack;
    int cut_wait;
    int cut_wait_prev;
    longint suspect_edge;
    int suspect_goal;
    string suspect_text;
    value_history h_depth;
    value_history h_busy;

    function new(int d);
      domain = d;
      depth = 0;
      phase = PHASE_STABLE;
      pair = 0;
      rising = 0;
      ack_edge = 0;
      step_edge = 0;
      wait_cycles = 0;
      goal = IDLE_STAY;
      goal_old = IDLE_STAY;
      goal_settled = 0;
      auto_entered = 0;
      auto_known = 1;
      power_on = 0;
      req = 0;
      steps = 0;
      wait_end = 0;
      wait_slack = 1;
      cut_wait = -1;
      cut_wait_prev = -1;
      suspect_edge = -1;
      h_depth = new(0);
      h_busy = new(0);
    endfunction

    function void error(longint t, string msg);
      errors.push_back($sformatf("edge %0d: domain %0d idle: %s", t, domain, msg));
    endfunction

    // A command whose landing lies in [lo, hi]
    function void command(int new_goal, longint lo, longint hi, bit automatic_entry);
      // A step taken before this command was known to the bench
      if (suspect_edge >= 0 && new_goal == suspect_goal && suspect_edge >= lo) suspect_edge = -1;
      goal_old = goal;
      goal = new_goal;
      goal_settled = hi;
      if (automatic_entry) begin
        auto_entered = 1;
        auto_known = 1;
      end else if (new_goal == IDLE_ENTER) begin
        auto_entered = 0;
        auto_known = 1;
      end else begin
        auto_known = 0;
      end
    endfunction

    function bit goal_allows(int g, longint t);
      return goal == g || (t <= goal_settled + 1 && goal_old == g);
    endfunction

    function bit goal_demands(longint t);
      if (t <= goal_settled + 1) return 0;
      if (goal == IDLE_ENTER && depth < 3) return 1;
      if (goal == IDLE_EXIT && depth > 0) return 1;
      return 0;
    endfunction

    function int wait_register(int p, bit up);
      if (up) return (p == 0) ? T_CLKSTOP_IN : (p == 1) ? T_FLUSH_IN : T_PGATE_IN;
      return (p == 0) ? T_CLKSTOP_OUT : (p == 1) ? T_FLUSH_OUT : T_PGATE_OUT;
    endfunction

    function int levels_depth(bit [2:0] levels);
      return levels[2] ? 3 : levels[1] ? 2 : levels[0] ? 1 : 0;
    endfunction

    // A step with no command behind it yet: the command may still be on
    // its way back over the ring
    function void suspect(longint t, int g, string text);
      if (suspect_edge >= 0) error(suspect_edge, suspect_text);
      suspect_edge = t;
      suspect_goal = g;
      suspect_text = text;
    endfunction

    // Requests after edge t, acknowledges sampled at edge t. A step follows
    // its acknowledge by exactly its wait plus two edges, since acknowledges
    // are registered before use.
    function void step(longint t, bit [2:0] new_req, bit [2:0] ack, int waits[6]);
      bit [2:0] changed = new_req ^ req;

      if (suspect_edge >= 0 && t > suspect_edge + 64) begin
        error(suspect_edge, suspect_text);
        suspect_edge = -1;
      end

      // In reset: requests hold, or follow their acknowledges at power-on
      if (phase == PHASE_RESET) begin
        for (int p = 0; p < 3; p++)
          if (changed[p] && !(power_on && new_req[p] == ack[p]))
            error(t, $sformatf("request %0d changed to %0b during reset", p, new_req[p]));
        req = new_req;
        return;
      end

      // After reset: wait for every acknowledge, then take the levels; a
      // step cut short by the reset gets its full wait
      if (phase == PHASE_SETTLE) begin
        if (changed != 0) error(t, $sformatf("requests changed from %03b to %03b before the acknowledges settled", req, new_req));
        req = new_req;
        if (ack == req) begin
          depth = levels_depth(req);
          if (cut_wait >= 0) begin
            phase = PHASE_WAIT;
            ack_edge = t;
            wait_cycles = cut_wait;
            wait_end = t + cut_wait;
            wait_slack = 4;
            h_depth.set(depth, t - 1, wait_end + 3);
          end else begin
            phase = PHASE_STABLE;
            h_depth.set(depth, t - 1, t + 2);
            h_busy.set(0, t - 1, t + 3);
          end
          step_edge = t;
        end
        return;
      end

      // The end of a wait
      if (phase == PHASE_WAIT && changed == 0 && t >= wait_end + wait_slack) begin
        phase = PHASE_STABLE;
        step_edge = wait_end;
        h_busy.set(0, wait_end - 2, t + 1);
        if (goal_demands(wait_end)) begin
          error(t, $sformatf("no step at the end of the wait (edge %0d) at depth %0d with goal %0d", wait_end, depth, goal));
          step_edge = t;
        end
      end

      if (changed != 0) begin
        if ($countones(changed) > 1) error(t, $sformatf("requests %03b changed together to %03b", req, new_req));
        for (int p = 0; p < 3; p++) begin
          if (!changed[p]) continue;
          if (ack[p] != req[p]) error(t, $sformatf("request %0d changed while its acknowledge differs", p));
          if (phase == PHASE_HANDSHAKE) error(t, $sformatf("request %0d changed during the handshake of pair %0d", p, pair));
          if (phase == PHASE_WAIT && t < wait_end)
            error(t, $sformatf("request %0d changed %0d cycles after the acknowledge, wait is %0d", p, t - ack_edge, wait_cycles));
          if (phase == PHASE_WAIT && t > wait_end + wait_slack - 1 && goal_demands(wait_end))
            error(t, $sformatf("request %0d changed %0d cycles after the acknowledge, %0d expected", p, t - ack_edge, wait_end - ack_edge));
          if (new_req[p]) begin
            if (p != depth) error(t, $sformatf("request %0d raised at depth %0d", p, depth));
            if (!goal_allows(IDLE_ENTER, t)) suspect(t, IDLE_ENTER, $sformatf("request %0d raised without an entry command", p));
          end else begin
            if (p != depth - 1) error(t, $sformatf("request %0d lowered at depth %0d", p, depth));
            if (!goal_allows(IDLE_EXIT, t)) suspect(t, IDLE_EXIT, $sformatf("request %0d lowered without an exit command", p));
          end
          phase = PHASE_HANDSHAKE;
          pair = p;
          rising = new_req[p];
          step_edge = t;
          steps++;
          h_busy.set(1, t - 1, t + 1);
        end
        req = new_req;
        return;
      end

      // The acknowledge of the pair in progress; the depth moves when the
      // wait ends
      if (phase == PHASE_HANDSHAKE && ack[pair] == req[pair]) begin
        phase = PHASE_WAIT;
        ack_edge = t;
        wait_cycles = waits[wait_register(pair, rising)];
        wait_end = t + wait_cycles + 2;
        wait_slack = 1;
        depth = rising ? pair + 1 : pair;
        h_depth.set(depth, wait_end - 3, wait_end + 1);
        return;
      end

      // A command that lands while the domain is stable
      if (phase == PHASE_STABLE && goal_demands(t)) begin
        longint since = (step_edge > goal_settled) ? step_edge : goal_settled;
        if (t > since + IDLE_SLACK) begin
          error(t, $sformatf("no idle step at depth %0d with goal %0d", depth, goal));
          step_edge = t;
        end
      end
    endfunction

    // The logic enters reset; both resets together make a power-on reset
    function void enter_reset(bit both, int waits[6]);
      cut_wait = -1;
      if (!both && (phase == PHASE_HANDSHAKE || phase == PHASE_WAIT || (phase == PHASE_SETTLE && cut_wait_prev >= 0)))
        cut_wait = (phase == PHASE_SETTLE) ? cut_wait_prev : waits[wait_register(pair, rising)];
      cut_wait_prev = cut_wait;
      phase = PHASE_RESET;
      power_on = both;
    endfunction

    // The logic leaves reset with the goal to stay where the domain is
    function void leave_reset(longint t);
      phase = PHASE_SETTLE;
      power_on = 0;
      goal = IDLE_STAY;
      goal_old = IDLE_STAY;
      goal_settled = t;
      auto_entered = 0;
      auto_known = 1;
      step_edge = t;
      if (cut_wait < 0) h_busy.set(0, t - 2, t + 2);
    endfunction

    function bit stable();
      return phase == PHASE_STABLE;
    endfunction
  endclass

  // Ring packet
  function automatic void make_packet(bit [3:0] node, bit [3:0] op, bit [15:0] addr, bit [31:0] data, output bit [7:0] bytes[8]);
    bytes[0] = {node, op};
    bytes[1] = addr[15:8];
    bytes[2] = addr[7:0];
    bytes[3] = data[31:24];
    bytes[4] = data[23:16];
    bytes[5] = data[15:8];
    bytes[6] = data[7:0];
    bytes[7] = ST_NONE;
  endfunction

  function automatic string status_name(bit [7:0] s);
    case (s)
      ST_NONE: return "none";
      ST_ACCEPTED: return "ACCEPTED";
      ST_BUSY: return "BUSY";
      ST_DONE: return "DONE";
      ST_ERROR: return "ERROR";
      ST_PENDING: return "PENDING";
      ST_BAD_OP: return "BAD_OP";
      ST_EMPTY: return "EMPTY";
      default: return $sformatf("0x%02h", s);
    endcase
  endfunction

  // Small generator so that every simulator draws the same stimulus
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int lo, int hi);
      return lo + int'(next() % (hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

endpackage
