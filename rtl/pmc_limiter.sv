// Running averages, limit compare and V-F cap selection
//
// Once per interval, when the estimates arrive, we update the domain and
// package averages, compare them with the package limits and with the power
// ceilings read ahead from the active V-F table, step each cap and hand the
// new targets to the command logic. Right after that step a pending table
// swap takes effect, the requested indices are latched, and the four entries
// per domain that the next step can need are read from the active table.
// The limiter owns both table memories and serves the ring's table accesses.
// Each register group that loads only at these events has a clock gate that
// opens on exactly its load condition, reset included.
module pmc_limiter
  import pmc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      limit_en,
  input  logic [3:0]                k_domain,
  input  logic [2:0][3:0]           k_pkg,
  input  logic [2:0][31:0]          limit,
  input  logic [31:0]               pkg_margin,
  input  logic [11:0]               dom_margin,
  input  logic [DOMAINS-1:0][4:0]   req_index,
  input  logic                      swap_req,
  input  logic                      boundary,
  input  logic                      est_valid,
  input  logic [DOMAINS-1:0][31:0]  estimate,
  input  logic [DOMAINS-1:0][4:0]   sent_index,
  input  logic [DOMAINS-1:0][9:0]   temperature,
  input  logic [9:0]                therm_trip,
  input  logic [9:0]                therm_release,
  output logic [1:0]                tab_ce,
  output logic [1:0]                tab_we,
  output logic [1:0][5:0]           tab_addr,
  output logic [1:0][27:0]          tab_wdata,
  input  logic [1:0][27:0]          tab_rdata,
  input  logic                      ring_req,
  input  logic                      ring_write,
  input  logic                      ring_shadow,
  input  logic [5:0]                ring_addr,
  input  logic [27:0]               ring_wdata,
  output logic                      ring_ack,
  output logic [27:0]               ring_rdata,
  output logic                      target_valid,
  output logic [DOMAINS-1:0][4:0]   target_index,
  output logic [DOMAINS-1:0][7:0]   target_code,
  output logic [DOMAINS-1:0][7:0]   target_ratio,
  output logic [DOMAINS-1:0][4:0]   cap,
  output logic [DOMAINS-1:0]        hot,
  output logic [DOMAINS-1:0][31:0]  domain_avg,
  output logic [2:0][31:0]          pkg_avg,
  output logic                      active_table,
  output logic                      swap_pending,
  output logic                      memory_busy
);

  localparam int GRAPHICS = 6;
  localparam int ENTRIES = 4;
  localparam int FETCH_READS = DOMAINS * ENTRIES;
  localparam int FILL_READS = 6;
  localparam logic [3:0] K_RESET = 4'd4;
  localparam logic [4:0] TOP_POINT = 5'd31;

  // Prefetched entries: 0 requested index, 1 step down, 2 cap, 3 step up
  localparam int ENTRY_REQ = 0;
  localparam int ENTRY_DOWN = 1;
  localparam int ENTRY_CAP = 2;
  localparam int ENTRY_UP = 3;

  // A + sample - decay as one 3:2 compressor and one carry-propagate adder.
  // The subtraction is the inverted decay with the +1 in the free carry bit.
  function automatic logic [PKG_AVG_W-1:0] accumulate(
    input logic [PKG_AVG_W-1:0] average,
    input logic [PKG_AVG_W-1:0] sample,
    input logic [PKG_AVG_W-1:0] decay
  );
    logic [PKG_AVG_W-1:0] decay_n;
    logic [PKG_AVG_W-1:0] sum_bits;
    logic [PKG_AVG_W-2:0] carry_bits;
    decay_n = ~decay;
    sum_bits = average ^ sample ^ decay_n;
    carry_bits = (average[PKG_AVG_W-2:0] & sample[PKG_AVG_W-2:0])
                 | (average[PKG_AVG_W-2:0] & decay_n[PKG_AVG_W-2:0])
                 | (sample[PKG_AVG_W-2:0] & decay_n[PKG_AVG_W-2:0]);
    return sum_bits + {carry_bits, 1'b1};
  endfunction

  // Update pipeline
  // step_stage[i] follows est_valid by i+1 cycles. update_stage is the same
  // but dies as soon as limit_en is low, so no target is issued then.
  logic [3:0] step_stage;
  logic [3:0] update_stage;
  logic       step_now;
  logic       k_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_stage <= '0;
      update_stage <= '0;
    end else begin
      step_stage <= {step_stage[2:0], est_valid};
      update_stage <= {update_stage[2:0], est_valid} & {4{limit_en}};
    end
  end

  assign step_now = step_stage[3];

  // The decay term A >> k of each update is the status register of that
  // average, which follows A every cycle (it fits 32 bits because every
  // estimate is below 2^28). No time-constant step is taken from the
  // estimate until the compare has read the averages, so every stage sees
  // one k. The first step is taken at the boundary edge itself, so that 15
  // steps end before the estimate even at eight lanes.
  assign k_hold = est_valid | step_stage[0] | step_stage[1] | step_stage[2];

  // Domain averages
  logic [3:0]                           k_dom_goal;
  logic [3:0]                           k_dom_aim;
  logic [3:0]                           k_dom;
  logic [DOMAINS-1:0][DOMAIN_AVG_W-1:0] dom_accum;
  logic                                 k_dom_step;
  logic                                 k_dom_up;

  assign k_dom_aim = boundary ? k_domain : k_dom_goal;
  assign k_dom_step = !k_hold && (k_dom != k_dom_aim);
  assign k_dom_up = k_dom < k_dom_aim;

  logic k_dom_enable;
  logic k_dom_clk;

  assign k_dom_enable = !rst_n || boundary || k_dom_step;

  pmc_clock_gate u_k_dom_gate (
    .clk     (clk),
    .enable  (k_dom_enable),
    .scan_en (scan_en),
    .gclk    (k_dom_clk)
  );

  always_ff @(posedge k_dom_clk) begin
    if (!rst_n) begin
      k_dom_goal <= K_RESET;
      k_dom <= K_RESET;
    end else begin
      if (boundary) begin
        k_dom_goal <= k_domain;
      end
      if (k_dom_step) begin
        k_dom <= k_dom_up ? k_dom + 4'd1 : k_dom - 4'd1;
      end
    end
  end

  logic dom_accum_enable;
  logic dom_accum_clk;

  assign dom_accum_enable = !rst_n || !limit_en || update_stage[0] || k_dom_step;

  pmc_clock_gate u_dom_accum_gate (
    .clk     (clk),
    .enable  (dom_accum_enable),
    .scan_en (scan_en),
    .gclk    (dom_accum_clk)
  );

  for (genvar d = 0; d < DOMAINS; d++) begin : g_dom_avg
    logic [DOMAIN_AVG_W-1:0] dom_next;

    assign dom_next = DOMAIN_AVG_W'(accumulate(PKG_AVG_W'(dom_accum[d]), PKG_AVG_W'(estimate[d]),
                                               PKG_AVG_W'(domain_avg[d])));

    always_ff @(posedge dom_accum_clk) begin
      if (!rst_n || !limit_en) begin
        dom_accum[d] <= '0;
      end else if (update_stage[0]) begin
        dom_accum[d] <= dom_next;
      end else if (k_dom_step) begin
        dom_accum[d] <= k_dom_up ? dom_accum[d] << 1 : dom_accum[d] >> 1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        domain_avg[d] <= '0;
      end else begin
        domain_avg[d] <= 32'(dom_accum[d] >> k_dom);
      end
    end
  end

  // Package sum
  logic [3:0][32:0] pair_sum;
  logic [31:0]      pkg_sample;
  logic             copy_enable;
  logic             copy_clk;
  logic             pkg_sample_enable;
  logic             pkg_sample_clk;

  // Pair sums, limits and margins, all taken at the estimate
  assign copy_enable = est_valid;

  pmc_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (copy_enable),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (est_valid) begin
      for (int p = 0; p < 4; p++) begin
        pair_sum[p] <= {1'b0, estimate[2*p]} + {1'b0, estimate[2*p+1]};
      end
    end
  end

  assign pkg_sample_enable = update_stage[0];

  pmc_clock_gate u_pkg_sample_gate (
    .clk     (clk),
    .enable  (pkg_sample_enable),
    .scan_en (scan_en),
    .gclk    (pkg_sample_clk)
  );

  // Estimates stay below 2^28, so the sum of eight fits in 32 bits
  always_ff @(posedge pkg_sample_clk) begin
    if (update_stage[0]) begin
      pkg_sample <= 32'((pair_sum[0] + pair_sum[1]) + (pair_sum[2] + pair_sum[3]));
    end
  end

  // Package averages
  logic [2:0][3:0]           k_pkg_goal;
  logic [2:0][3:0]           k_pkg_aim;
  logic [2:0][3:0]           k_pkg_now;
  logic [2:0][PKG_AVG_W-1:0] pkg_accum;
  logic [2:0][31:0]          pkg_level;
  logic [2:0]                k_pkg_step;
  logic [2:0]                k_pkg_up;

  for (genvar i = 0; i < 3; i++) begin : g_pkg_avg
    logic k_pkg_enable;
    logic k_pkg_clk;
    logic pkg_accum_enable;
    logic pkg_accum_clk;

    assign k_pkg_aim[i] = boundary ? k_pkg[i] : k_pkg_goal[i];
    assign k_pkg_step[i] = !k_hold && (k_pkg_now[i] != k_pkg_aim[i]);
    assign k_pkg_up[i] = k_pkg_now[i] < k_pkg_aim[i];
    assign pkg_level[i] = 32'(pkg_accum[i] >> k_pkg_now[i]);

    assign k_pkg_enable = !rst_n || boundary || k_pkg_step[i];
    assign pkg_accum_enable = !rst_n || !limit_en || update_stage[1] || k_pkg_step[i];

    pmc_clock_gate u_k_pkg_gate (
      .clk     (clk),
      .enable  (k_pkg_enable),
      .scan_en (scan_en),
      .gclk    (k_pkg_clk)
    );

    pmc_clock_gate u_pkg_accum_gate (
      .clk     (clk),
      .enable  (pkg_accum_enable),
      .scan_en (scan_en),
      .gclk    (pkg_accum_clk)
    );

    always_ff @(posedge k_pkg_clk) begin
      if (!rst_n) begin
        k_pkg_goal[i] <= K_RESET;
        k_pkg_now[i] <= K_RESET;
      end else begin
        if (boundary) begin
          k_pkg_goal[i] <= k_pkg[i];
        end
        if (k_pkg_step[i]) begin
          k_pkg_now[i] <= k_pkg_up[i] ? k_pkg_now[i] + 4'd1 : k_pkg_now[i] - 4'd1;
        end
      end
    end

    // The one-cycle loop: pkg_accum through the compressor and adder
    always_ff @(posedge pkg_accum_clk) begin
      if (!rst_n || !limit_en) begin
        pkg_accum[i] <= '0;
      end else if (update_stage[1]) begin
        pkg_accum[i] <= accumulate(pkg_accum[i], PKG_AVG_W'(pkg_sample), PKG_AVG_W'(pkg_avg[i]));
      end else if (k_pkg_step[i]) begin
        pkg_accum[i] <= k_pkg_up[i] ? pkg_accum[i] << 1 : pkg_accum[i] >> 1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pkg_avg[i] <= '0;
      end else begin
        pkg_avg[i] <= pkg_level[i];
      end
    end
  end

  // Requested indices and table swap
  logic [DOMAINS-1:0][4:0] req_held;
  logic                    request_enable;
  logic                    request_clk;

  assign request_enable = !rst_n || step_now || swap_req;

  pmc_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (request_enable),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      req_held <= {DOMAINS{TOP_POINT}};
      active_table <= 1'b0;
      swap_pending <= 1'b0;
    end else if (step_now) begin
      req_held <= req_index;
      active_table <= active_table ^ (swap_pending | swap_req);
      swap_pending <= 1'b0;
    end else if (swap_req) begin
      swap_pending <= 1'b1;
    end
  end

  // Points that the next step can choose or compare against
  logic [DOMAINS-1:0][ENTRIES-1:0][4:0] point;
  logic [DOMAINS-1:0]                   cap_le_req;
  logic [DOMAINS-1:0]                   cap_lt_req;

  for (genvar d = 0; d < DOMAINS; d++) begin : g_point
    logic [4:0] applied;

    assign cap_le_req[d] = cap[d] <= req_held[d];
    assign cap_lt_req[d] = cap[d] < req_held[d];
    assign applied = cap_le_req[d] ? cap[d] : req_held[d];

    assign point[d][ENTRY_REQ] = req_held[d];
    assign point[d][ENTRY_DOWN] = (applied == 5'd0) ? 5'd0 : applied - 5'd1;
    assign point[d][ENTRY_CAP] = cap[d];
    assign point[d][ENTRY_UP] = (cap[d] == TOP_POINT) ? TOP_POINT : cap[d] + 5'd1;
  end

  // Table prefetch
  // After every step, 32 reads of the active table, one per cycle, domain
  // by domain. After reset every cap is 0 and every request 31, so we fill
  // the entries with six reads (points 31, 0 and 1 of each half) written
  // into every domain of that half, ready well before the first estimate.
  logic                 fetch_busy;
  logic                 fetch_fill;
  logic [4:0]           fetch_count;
  logic [5:0]           fetch_addr;
  logic [1:0]           return_valid;
  logic [1:0]           return_fill;
  logic [1:0][4:0]      return_slot;

  always_comb begin
    logic [2:0] domain;
    domain = fetch_count[4:2];
    if (fetch_fill) begin
      fetch_addr[5] = fetch_count >= 5'd3;
      case (fetch_count)
        5'd0, 5'd3: fetch_addr[4:0] = TOP_POINT;
        5'd1, 5'd4: fetch_addr[4:0] = 5'd0;
        default:    fetch_addr[4:0] = 5'd1;
      endcase
    end else begin
      fetch_addr[5] = domain == 3'(GRAPHICS);
      fetch_addr[4:0] = point[domain][fetch_count[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_busy <= 1'b1;
      fetch_fill <= 1'b1;
      fetch_count <= '0;
    end else if (step_now) begin
      fetch_busy <= 1'b1;
      fetch_fill <= 1'b0;
      fetch_count <= '0;
    end else if (fetch_busy) begin
      fetch_count <= fetch_count + 5'd1;
      if (fetch_fill ? fetch_count == 5'(FILL_READS - 1) : fetch_count == 5'(FETCH_READS - 1)) begin
        fetch_busy <= 1'b0;
        fetch_fill <= 1'b0;
      end
    end
  end

  // The macro samples the address one edge after our register and its data
  // is taken one edge later, so each read returns two cycles after issue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[0], fetch_busy && !step_now};
    end
  end

  always_ff @(posedge clk) begin
    return_fill <= {return_fill[0], fetch_fill};
    return_slot <= {return_slot[0], fetch_count};
  end

  // Entry registers
  // Every entry gives a code and a ratio. Only the requested, cap and step
  // up entries give a ceiling, ceiling(min(cap, req)) and ceiling(cap + 1).
  logic [DOMAINS-1:0][ENTRIES-1:0][7:0] entry_code;
  logic [DOMAINS-1:0][ENTRIES-1:0][7:0] entry_ratio;
  logic [DOMAINS-1:0][11:0]             ceiling_req;
  logic [DOMAINS-1:0][11:0]             ceiling_cap;
  logic [DOMAINS-1:0][11:0]             ceiling_up;
  logic [27:0]                          fetch_word;

  assign fetch_word = tab_rdata[active_table];

  for (genvar d = 0; d < DOMAINS; d++) begin : g_entry
    logic [ENTRIES-1:0] fetch_hit;
    logic               ceiling_enable;
    logic               ceiling_clk;

    for (genvar j = 0; j < ENTRIES; j++) begin : g_slot
      logic       fill_hit;
      logic [4:0] fill_base;
      logic       entry_enable;
      logic       entry_clk;

      assign fill_base = (d == GRAPHICS) ? 5'd3 : 5'd0;

      always_comb begin
        case (j)
          ENTRY_REQ:             fill_hit = return_slot[1] == fill_base;
          ENTRY_DOWN, ENTRY_CAP: fill_hit = return_slot[1] == fill_base + 5'd1;
          default:               fill_hit = return_slot[1] == fill_base + 5'd2;
        endcase
      end

      assign fetch_hit[j] = return_valid[1]
                            && (return_fill[1] ? fill_hit : return_slot[1] == 5'(d * ENTRIES + j));

      assign entry_enable = fetch_hit[j];

      pmc_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (entry_enable),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (fetch_hit[j]) begin
          entry_code[d][j] <= fetch_word[27:20];
          entry_ratio[d][j] <= fetch_word[19:12];
        end
      end
    end

    assign ceiling_enable = fetch_hit[ENTRY_REQ] || fetch_hit[ENTRY_CAP] || fetch_hit[ENTRY_UP];

    pmc_clock_gate u_ceiling_gate (
      .clk     (clk),
      .enable  (ceiling_enable),
      .scan_en (scan_en),
      .gclk    (ceiling_clk)
    );

    always_ff @(posedge ceiling_clk) begin
      if (fetch_hit[ENTRY_REQ]) begin
        ceiling_req[d] <= fetch_word[11:0];
      end
      if (fetch_hit[ENTRY_CAP]) begin
        ceiling_cap[d] <= fetch_word[11:0];
      end
      if (fetch_hit[ENTRY_UP]) begin
        ceiling_up[d] <= fetch_word[11:0];
      end
    end
  end

  // Limits and margins as they stand at the estimate
  // A ring write can land at any cycle, so the whole step takes one copy.
  // The package headroom threshold, LIMIT - PKG_MARGIN, is reduced here,
  // off the compare path.
  logic [2:0][31:0] limit_held;
  logic [2:0][32:0] pkg_room;
  logic [11:0]      dom_margin_held;

  always_ff @(posedge copy_clk) begin
    if (est_valid) begin
      for (int i = 0; i < 3; i++) begin
        limit_held[i] <= limit[i];
        pkg_room[i] <= {1'b0, limit[i]} - {1'b0, pkg_margin};
      end
      dom_margin_held <= dom_margin;
    end
  end

  // Hot flags
  logic hot_enable;
  logic hot_clk;

  assign hot_enable = !rst_n || (est_valid && limit_en);

  pmc_clock_gate u_hot_gate (
    .clk     (clk),
    .enable  (hot_enable),
    .scan_en (scan_en),
    .gclk    (hot_clk)
  );

  always_ff @(posedge hot_clk) begin
    if (!rst_n) begin
      hot <= '0;
    end else if (est_valid && limit_en) begin
      for (int d = 0; d < DOMAINS; d++) begin
        if (temperature[d] > therm_trip) begin
          hot[d] <= 1'b1;
        end else if (temperature[d] <= therm_release) begin
          hot[d] <= 1'b0;
        end
      end
    end
  end

  // Limit compare
  logic                pkg_over;
  logic                pkg_headroom;
  logic [DOMAINS-1:0]  step_down;
  logic [DOMAINS-1:0]  step_up;

  always_comb begin
    pkg_over = 1'b0;
    pkg_headroom = 1'b1;
    for (int i = 0; i < 3; i++) begin
      if (pkg_level[i] > limit_held[i]) begin
        pkg_over = 1'b1;
      end
      if (pkg_room[i][32] || pkg_level[i] > pkg_room[i][31:0]) begin
        pkg_headroom = 1'b0;
      end
    end
  end

  logic compare_enable;
  logic compare_clk;

  assign compare_enable = update_stage[2];

  pmc_clock_gate u_compare_gate (
    .clk     (clk),
    .enable  (compare_enable),
    .scan_en (scan_en),
    .gclk    (compare_clk)
  );

  // Ceilings are in units of 2^16. A cap steps up only once the domain has
  // sent its last target, so that a rise held by the settle count is not
  // stacked on the estimates of the point still in force.
  always_ff @(posedge compare_clk) begin
    if (update_stage[2]) begin
      for (int d = 0; d < DOMAINS; d++) begin
        logic [11:0] ceiling_now;
        ceiling_now = cap_le_req[d] ? ceiling_cap[d] : ceiling_req[d];
        step_down[d] <= pkg_over || hot[d] || domain_avg[d] > {4'd0, ceiling_now, 16'd0};
        step_up[d] <= pkg_headroom
                      && {1'b0, domain_avg[d]} + {5'd0, dom_margin_held, 16'd0} <= {5'd0, ceiling_up[d], 16'd0}
                      && cap[d] != TOP_POINT && cap_le_req[d] && !hot[d]
                      && sent_index[d] == target_index[d];
      end
    end
  end

  // The first update after reset holds every cap at 0, so that each
  // domain's first goal is point 0, whose ratio is safe before any voltage
  // is known.
  logic first_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_step <= 1'b1;
    end else if (update_stage[3] && limit_en) begin
      first_step <= 1'b0;
    end
  end

  // Caps and targets
  // The valid pulse loads in every cycle, so it has a block of its own on
  // the free clock and the gate serves the caps and targets alone.
  logic target_enable;
  logic target_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
    end else begin
      target_valid <= update_stage[3] && limit_en;
    end
  end

  assign target_enable = !rst_n || (update_stage[3] && limit_en);

  pmc_clock_gate u_target_gate (
    .clk     (clk),
    .enable  (target_enable),
    .scan_en (scan_en),
    .gclk    (target_clk)
  );

  always_ff @(posedge target_clk) begin
    if (!rst_n) begin
      cap <= '0;
      target_index <= '0;
      target_code <= '0;
      target_ratio <= '0;
    end else begin
      if (update_stage[3] && limit_en) begin
        for (int d = 0; d < DOMAINS; d++) begin
          int pick;
          if (step_down[d]) begin
            cap[d] <= point[d][ENTRY_DOWN];
            pick = ENTRY_DOWN;
          end else if (step_up[d] && !first_step) begin
            cap[d] <= cap[d] + 5'd1;
            pick = cap_lt_req[d] ? ENTRY_UP : ENTRY_REQ;
          end else begin
            pick = cap_le_req[d] ? ENTRY_CAP : ENTRY_REQ;
          end
          target_index[d] <= point[d][pick];
          target_code[d] <= entry_code[d][pick];
          target_ratio[d] <= entry_ratio[d][pick];
        end
      end
    end
  end

  // Ring access
  // Reads of the active table wait for the prefetch. No access starts at
  // the swap edge, so every access lands wholly before or after the swap.
  logic ring_busy;
  logic ring_read;
  logic ring_data_due;
  logic ring_table;
  logic ring_target;
  logic ring_start;

  assign ring_target = ring_shadow ? !active_table : active_table;
  assign ring_start = ring_req && !ring_busy && !ring_ack && !step_now
                      && (ring_shadow || !fetch_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_busy <= 1'b0;
      ring_read <= 1'b0;
      ring_data_due <= 1'b0;
      ring_ack <= 1'b0;
    end else begin
      ring_ack <= 1'b0;
      if (ring_start) begin
        ring_busy <= 1'b1;
        ring_read <= !ring_write;
        ring_data_due <= 1'b0;
      end else if (ring_busy) begin
        if (!ring_read || ring_data_due) begin
          ring_busy <= 1'b0;
          ring_ack <= 1'b1;
        end
        ring_data_due <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_start) begin
      ring_table <= ring_target;
    end
  end

  logic ring_rdata_enable;
  logic ring_rdata_clk;

  assign ring_rdata_enable = !rst_n || (ring_busy && ring_read && ring_data_due);

  pmc_clock_gate u_ring_rdata_gate (
    .clk     (clk),
    .enable  (ring_rdata_enable),
    .scan_en (scan_en),
    .gclk    (ring_rdata_clk)
  );

  always_ff @(posedge ring_rdata_clk) begin
    if (!rst_n) begin
      ring_rdata <= '0;
    end else if (ring_busy && ring_read && ring_data_due) begin
      ring_rdata <= tab_rdata[ring_table];
    end
  end

  // Table work in flight, from the estimate to the last read-ahead return,
  // which holds back the handover of the memories to BIST
  assign memory_busy = est_valid || step_stage != '0 || fetch_busy || return_valid != '0 || ring_busy;

  // Table ports
  // The write data loads only as a ring access starts, so it has a block
  // of its own behind a gate. The strobes load in every cycle and the
  // address at every prefetch read, so both stay on the free clock.
  logic tab_wdata_enable;
  logic tab_wdata_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tab_ce <= '0;
      tab_we <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        tab_ce[t] <= 1'b0;
        tab_we[t] <= 1'b0;
        if (fetch_busy && !step_now && t == int'(active_table)) begin
          tab_ce[t] <= 1'b1;
          tab_addr[t] <= fetch_addr;
        end
        if (ring_start && t == int'(ring_target)) begin
          tab_ce[t] <= 1'b1;
          tab_we[t] <= ring_write && ring_shadow;
          tab_addr[t] <= ring_addr;
        end
      end
    end
  end

  assign tab_wdata_enable = rst_n && ring_start;

  pmc_clock_gate u_tab_wdata_gate (
    .clk     (clk),
    .enable  (tab_wdata_enable),
    .scan_en (scan_en),
    .gclk    (tab_wdata_clk)
  );

  always_ff @(posedge tab_wdata_clk) begin
    if (rst_n) begin
      for (int t = 0; t < 2; t++) begin
        if (ring_start && t == int'(ring_target)) begin
          tab_wdata[t] <= ring_wdata;
        end
      end
    end
  end

  // Invariants, not judged in the two edges that a random start can run before reset
  // The registers unit refuses writes to the active table, the prefetch
  // ends long before the next estimate, and a cap moves only at the step,
  // rising by one and only from at most the requested index. A hot
  // domain's cap never rises.
  a_shadow_write : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    {$past(rst_n), $past(rst_n, 2)} !== 2'b11 || !(ring_req && ring_write) || ring_shadow);
  a_fetch_done : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    {$past(rst_n), $past(rst_n, 2)} !== 2'b11 || !est_valid || !fetch_busy);

  for (genvar d = 0; d < DOMAINS; d++) begin : g_check
    // The disable condition sees rst_n after the edge in one simulator and
    // before it in the other, so the past samples of rst_n decide as well
    a_cap_step : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      {$past(rst_n), $past(rst_n, 2)} !== 2'b11
      || cap[d] == $past(cap[d])
      || ($past(update_stage[3]) && (cap[d] < $past(cap[d])
          || (cap[d] == $past(cap[d]) + 5'd1 && $past(cap_le_req[d])))));
    a_hot_cap : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      {$past(rst_n), $past(rst_n, 2)} !== 2'b11 || !$past(hot[d]) || cap[d] <= $past(cap[d]));
  end

endmodule
