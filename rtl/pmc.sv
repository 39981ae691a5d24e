// Power management controller, flat top level
module pmc
  import pmc_pkg::*;
(
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  // North: event buses and idle handshakes
  input  logic [255:0] evt_count,
  output logic [7:0]   idle_clkstop_req,
  output logic [7:0]   idle_flush_req,
  output logic [7:0]   idle_pgate_req,
  input  logic [7:0]   idle_clkstop_ack,
  input  logic [7:0]   idle_flush_ack,
  input  logic [7:0]   idle_pgate_ack,

  // East: clock and voltage control
  output logic [39:0]  vf_index,
  output logic [63:0]  vf_ratio,
  output logic [7:0]   vf_valid,
  output logic [15:0]  vreg_cmd,
  output logic         vreg_valid,
  input  logic         vreg_ready,

  // South: thermal, ring, test
  input  logic [79:0]  therm_temp,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  output logic         ring_out_valid,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // Resets
  logic main_rst_n;
  logic ring_side_rst_n;
  logic ring_rst_in_main_n;
  logic main_rst_in_ring_n;
  logic ring_half_reset;
  logic power_on;

  // The main logic enters reset only once no answer of the ring node can
  // accept a request: the ring half is in reset, or ring_rst_n resets the node
  pmc_reset_sync u_main_reset (
    .clk          (clk),
    .test_mode    (test_mode),
    .rst_n_in     (rst_n),
    .entry_enable (ring_half_reset || !ring_rst_in_main_n),
    .rst_n_out    (main_rst_n)
  );

  pmc_reset_sync u_ring_reset (
    .clk          (ring_clk),
    .test_mode    (test_mode),
    .rst_n_in     (ring_rst_n),
    .entry_enable (1'b1),
    .rst_n_out    (ring_side_rst_n)
  );

  pmc_reset_sync u_ring_reset_main (
    .clk          (clk),
    .test_mode    (test_mode),
    .rst_n_in     (ring_rst_n),
    .entry_enable (1'b1),
    .rst_n_out    (ring_rst_in_main_n)
  );

  pmc_reset_sync u_main_reset_ring (
    .clk          (ring_clk),
    .test_mode    (test_mode),
    .rst_n_in     (rst_n),
    .entry_enable (1'b1),
    .rst_n_out    (main_rst_in_ring_n)
  );

  // BIST mode, synchronized, and the functional memory traffic that holds
  // back the handover of the memories to BIST
  logic bist_mode_sync;
  logic memory_held;
  logic memory_stop;
  logic functional_busy;
  logic estimator_busy;
  logic limiter_busy;
  logic registers_busy;

  pmc_sync u_bist_mode_sync (
    .clk (clk),
    .d   (bist_mode),
    .q   (bist_mode_sync)
  );

  assign memory_stop = bist_mode_sync || memory_held;

  assign power_on = !main_rst_n && !ring_rst_in_main_n;

  // Interval timing
  logic [5:0] cycle;
  logic       boundary;

  // Event counters
  logic [DOMAINS-1:0]       cnt_rd_en;
  logic [DOMAINS-1:0][2:0]  cnt_rd_pair;
  logic [DOMAINS-1:0][7:0]  cnt_count0;
  logic [DOMAINS-1:0][7:0]  cnt_count1;
  logic [DOMAINS-1:0]       evt_active;

  for (genvar d = 0; d < DOMAINS; d++) begin : g_counters
    pmc_event_counters u_counters (
      .clk       (clk),
      .rst_n     (main_rst_n),
      .scan_en   (scan_en),
      .evt_count (evt_count[32*d +: 32]),
      .rd_en     (cnt_rd_en[d]),
      .rd_pair   (cnt_rd_pair[d]),
      .rd_count0 (cnt_count0[d]),
      .rd_count1 (cnt_count1[d]),
      .active    (evt_active[d])
    );
  end

  // Memory functional ports
  logic [DOMAINS-1:0]        wt_ce;
  logic [DOMAINS-1:0]        wt_we;
  logic [DOMAINS-1:0][7:0]   wt_addr;
  logic [DOMAINS-1:0][31:0]  wt_wdata;
  logic [DOMAINS-1:0][31:0]  wt_rdata;
  logic [DOMAINS-1:0]        tl_ce;
  logic [DOMAINS-1:0]        tl_we;
  logic [DOMAINS-1:0][7:0]   tl_addr;
  logic [DOMAINS-1:0][31:0]  tl_wdata;
  logic [DOMAINS-1:0][31:0]  tl_rdata;
  logic [1:0]                tab_ce;
  logic [1:0]                tab_we;
  logic [1:0][5:0]           tab_addr;
  logic [1:0][27:0]          tab_wdata;
  logic [1:0][27:0]          tab_rdata;

  // Ring access to memories
  logic        wt_ring_req;
  logic        wt_ring_write;
  logic [2:0]  wt_ring_sel;
  logic [7:0]  wt_ring_addr;
  logic [31:0] wt_ring_wdata;
  logic        wt_ring_ack;
  logic [31:0] wt_ring_rdata;
  logic        tl_ring_req;
  logic [2:0]  tl_ring_sel;
  logic [7:0]  tl_ring_addr;
  logic        tl_ring_ack;
  logic [31:0] tl_ring_rdata;
  logic        tab_ring_req;
  logic        tab_ring_write;
  logic        tab_ring_shadow;
  logic [5:0]  tab_ring_addr;
  logic [27:0] tab_ring_wdata;
  logic        tab_ring_ack;
  logic [27:0] tab_ring_rdata;

  // Estimates and commands
  logic                      est_valid;
  logic [DOMAINS-1:0][31:0]  estimate;
  logic [DOMAINS-1:0][4:0]   sent_index;
  logic                      target_valid;
  logic [DOMAINS-1:0][4:0]   target_index;
  logic [DOMAINS-1:0][7:0]   target_code;
  logic [DOMAINS-1:0][7:0]   target_ratio;
  logic [DOMAINS-1:0][4:0]   cap;
  logic [DOMAINS-1:0][31:0]  domain_avg;
  logic [2:0][31:0]          pkg_avg;
  logic                      active_table;
  logic                      swap_pending;

  // Configuration
  logic                      limit_en;
  logic                      swap_req;
  logic [3:0]                k_domain;
  logic [2:0][3:0]           k_pkg;
  logic [2:0][31:0]          limit;
  logic [31:0]               pkg_margin;
  logic [11:0]               dom_margin;
  logic [15:0]               settle;
  logic [DOMAINS-1:0][4:0]   req_index;
  logic [DOMAINS-1:0]        idle_cmd_valid;
  logic [DOMAINS-1:0]        idle_cmd_enter;
  logic [DOMAINS-1:0][7:0]   idle_auto;
  logic [5:0][11:0]          idle_timers;
  logic [9:0]                therm_trip;
  logic [9:0]                therm_release;

  // Status
  logic [DOMAINS-1:0][1:0]   idle_depth;
  logic [DOMAINS-1:0]        idle_busy;
  logic [DOMAINS-1:0]        idle_auto_entered;
  logic [DOMAINS-1:0][9:0]   temperature;
  logic [DOMAINS-1:0]        therm_hot;
  logic [7:0]                telemetry_ptr;
  logic [MEMORIES-1:0]       bist_result;
  logic                      bist_running;

  pmc_estimator u_estimator (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .scan_en     (scan_en),
    .cycle       (cycle),
    .boundary    (boundary),
    .cnt_rd_en   (cnt_rd_en),
    .cnt_rd_pair (cnt_rd_pair),
    .cnt_count0  (cnt_count0),
    .cnt_count1  (cnt_count1),
    .sent_index  (sent_index),
    .memory_stop (memory_stop),
    .memory_busy (estimator_busy),
    .wt_ce       (wt_ce),
    .wt_we       (wt_we),
    .wt_addr     (wt_addr),
    .wt_wdata    (wt_wdata),
    .wt_rdata    (wt_rdata),
    .ring_req    (wt_ring_req),
    .ring_write  (wt_ring_write),
    .ring_sel    (wt_ring_sel),
    .ring_addr   (wt_ring_addr),
    .ring_wdata  (wt_ring_wdata),
    .ring_ack    (wt_ring_ack),
    .ring_rdata  (wt_ring_rdata),
    .est_valid   (est_valid),
    .estimate    (estimate)
  );

  pmc_limiter u_limiter (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .scan_en       (scan_en),
    .limit_en      (limit_en),
    .k_domain      (k_domain),
    .k_pkg         (k_pkg),
    .limit         (limit),
    .pkg_margin    (pkg_margin),
    .dom_margin    (dom_margin),
    .req_index     (req_index),
    .swap_req      (swap_req),
    .boundary      (boundary),
    .est_valid     (est_valid),
    .estimate      (estimate),
    .sent_index    (sent_index),
    .temperature   (temperature),
    .therm_trip    (therm_trip),
    .therm_release (therm_release),
    .tab_ce        (tab_ce),
    .tab_we        (tab_we),
    .tab_addr      (tab_addr),
    .tab_wdata     (tab_wdata),
    .tab_rdata     (tab_rdata),
    .ring_req      (tab_ring_req),
    .ring_write    (tab_ring_write),
    .ring_shadow   (tab_ring_shadow),
    .ring_addr     (tab_ring_addr),
    .ring_wdata    (tab_ring_wdata),
    .ring_ack      (tab_ring_ack),
    .ring_rdata    (tab_ring_rdata),
    .target_valid  (target_valid),
    .target_index  (target_index),
    .target_code   (target_code),
    .target_ratio  (target_ratio),
    .cap           (cap),
    .hot           (therm_hot),
    .domain_avg    (domain_avg),
    .pkg_avg       (pkg_avg),
    .active_table  (active_table),
    .swap_pending  (swap_pending),
    .memory_busy   (limiter_busy)
  );

  pmc_vf_command u_vf_command (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .scan_en       (scan_en),
    .limit_en      (limit_en),
    .settle        (settle),
    .target_valid  (target_valid),
    .target_index  (target_index),
    .target_code   (target_code),
    .target_ratio  (target_ratio),
    .vf_index      (vf_index),
    .vf_ratio      (vf_ratio),
    .vf_valid      (vf_valid),
    .vreg_cmd      (vreg_cmd),
    .vreg_valid    (vreg_valid),
    .vreg_ready    (vreg_ready),
    .sent_index    (sent_index)
  );

  // Idle sequencers
  for (genvar d = 0; d < DOMAINS; d++) begin : g_idle
    pmc_idle_sequencer u_idle (
      .clk          (clk),
      .rst_n        (main_rst_n),
      .power_on     (power_on),
      .scan_en      (scan_en),
      .boundary     (boundary),
      .active       (evt_active[d]),
      .cmd_valid    (idle_cmd_valid[d]),
      .cmd_enter    (idle_cmd_enter[d]),
      .auto_count   (idle_auto[d]),
      .timers       (idle_timers),
      .clkstop_ack  (idle_clkstop_ack[d]),
      .flush_ack    (idle_flush_ack[d]),
      .pgate_ack    (idle_pgate_ack[d]),
      .clkstop_req  (idle_clkstop_req[d]),
      .flush_req    (idle_flush_req[d]),
      .pgate_req    (idle_pgate_req[d]),
      .depth        (idle_depth[d]),
      .busy         (idle_busy[d]),
      .auto_entered (idle_auto_entered[d])
    );
  end

  pmc_telemetry u_telemetry (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .scan_en      (scan_en),
    .limit_en     (limit_en),
    .est_valid    (est_valid),
    .estimate     (estimate),
    .sent_index   (sent_index),
    .idle_depth   (idle_depth),
    .temperature  (temperature),
    .tl_ce        (tl_ce),
    .tl_we        (tl_we),
    .tl_addr      (tl_addr),
    .tl_wdata     (tl_wdata),
    .tl_rdata     (tl_rdata),
    .ring_req     (tl_ring_req),
    .ring_sel     (tl_ring_sel),
    .ring_addr    (tl_ring_addr),
    .ring_ack     (tl_ring_ack),
    .ring_rdata   (tl_ring_rdata),
    .write_ptr    (telemetry_ptr)
  );

  pmc_thermal_sync u_thermal (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .scan_en     (scan_en),
    .therm_temp  (therm_temp),
    .temperature (temperature)
  );

  // Register ring
  logic        node_req_start;
  logic        node_req_write;
  logic [15:0] node_req_addr;
  logic [31:0] node_req_wdata;
  logic        bridge_busy;
  logic [1:0]  result_state;
  logic        result_read;
  logic [31:0] result_rdata;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  pmc_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_side_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .ring_out_valid (ring_out_valid),
    .req_start      (node_req_start),
    .req_write      (node_req_write),
    .req_addr       (node_req_addr),
    .req_wdata      (node_req_wdata),
    .bridge_busy    (bridge_busy),
    .result_state   (result_state),
    .result_read    (result_read),
    .result_rdata   (result_rdata)
  );

  pmc_ring_bridge u_ring_bridge (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .main_rst_n      (main_rst_n && ring_rst_in_main_n),
    .ring_rst_n      (ring_side_rst_n && main_rst_in_ring_n),
    .req_start       (node_req_start),
    .req_write       (node_req_write),
    .req_addr        (node_req_addr),
    .req_wdata       (node_req_wdata),
    .busy            (bridge_busy),
    .ring_half_reset (ring_half_reset),
    .result_state    (result_state),
    .result_read     (result_read),
    .result_rdata    (result_rdata),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error)
  );

  pmc_registers u_registers (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .scan_en           (scan_en),
    .bist_mode_sync    (bist_mode_sync),
    .memory_held       (memory_held),
    .memory_busy       (registers_busy),
    .req               (reg_req),
    .write             (reg_write),
    .addr              (reg_addr),
    .wdata             (reg_wdata),
    .ack               (reg_ack),
    .rdata             (reg_rdata),
    .error             (reg_error),
    .limit_en          (limit_en),
    .swap_req          (swap_req),
    .k_domain          (k_domain),
    .k_pkg             (k_pkg),
    .limit             (limit),
    .pkg_margin        (pkg_margin),
    .dom_margin        (dom_margin),
    .settle            (settle),
    .req_index         (req_index),
    .idle_cmd_valid    (idle_cmd_valid),
    .idle_cmd_enter    (idle_cmd_enter),
    .idle_auto         (idle_auto),
    .idle_timers       (idle_timers),
    .therm_trip        (therm_trip),
    .therm_release     (therm_release),
    .active_table      (active_table),
    .swap_pending      (swap_pending),
    .idle_depth        (idle_depth),
    .idle_busy         (idle_busy),
    .idle_auto_entered (idle_auto_entered),
    .domain_avg        (domain_avg),
    .estimate          (estimate),
    .cap               (cap),
    .target_index      (target_index),
    .sent_index        (sent_index),
    .pkg_avg           (pkg_avg),
    .temperature       (temperature),
    .therm_hot         (therm_hot),
    .telemetry_ptr     (telemetry_ptr),
    .bist_result       (bist_result),
    .bist_done         (bist_done),
    .bist_running      (bist_running),
    .wt_req            (wt_ring_req),
    .wt_write          (wt_ring_write),
    .wt_sel            (wt_ring_sel),
    .wt_addr           (wt_ring_addr),
    .wt_wdata          (wt_ring_wdata),
    .wt_ack            (wt_ring_ack),
    .wt_rdata          (wt_ring_rdata),
    .tl_req            (tl_ring_req),
    .tl_sel            (tl_ring_sel),
    .tl_addr           (tl_ring_addr),
    .tl_ack            (tl_ring_ack),
    .tl_rdata          (tl_ring_rdata),
    .tab_req           (tab_ring_req),
    .tab_write         (tab_ring_write),
    .tab_shadow        (tab_ring_shadow),
    .tab_addr          (tab_ring_addr),
    .tab_wdata         (tab_ring_wdata),
    .tab_ack           (tab_ring_ack),
    .tab_rdata         (tab_ring_rdata)
  );

  // Memory BIST
  logic                bist_ce;
  logic                bist_we;
  logic [7:0]          bist_addr;
  logic                bist_data;
  logic [MEMORIES-1:0] bist_select;
  logic [MEMORIES-1:0] mem_fail;
  logic [MEMORIES-1:0] macro_active;

  assign functional_busy = estimator_busy || limiter_busy || registers_busy
                           || wt_ce != '0 || tl_ce != '0 || tab_ce != '0;

  pmc_mbist_controller u_mbist (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .scan_en         (scan_en),
    .bist_mode_sync  (bist_mode_sync),
    .functional_busy (functional_busy),
    .bist_start      (bist_start),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_select     (bist_select),
    .mem_fail        (mem_fail),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .result_fail     (bist_result),
    .running         (bist_running),
    .memory_held     (memory_held)
  );

  // Memories behind their collars
  for (genvar d = 0; d < DOMAINS; d++) begin : g_weight
    pmc_mem_collar #(.ADDR_W(8), .DATA_W(32)) u_collar (
      .clk          (clk),
      .rst_n        (main_rst_n),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .memory_held  (memory_held),
      .func_ce      (wt_ce[d]),
      .func_we      (wt_we[d]),
      .func_addr    (wt_addr[d]),
      .func_wdata   (wt_wdata[d]),
      .func_rdata   (wt_rdata[d]),
      .bist_select  (bist_select[d]),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_fail    (mem_fail[d]),
      .macro_active (macro_active[d])
    );
  end

  for (genvar d = 0; d < DOMAINS; d++) begin : g_telem
    pmc_mem_collar #(.ADDR_W(8), .DATA_W(32)) u_collar (
      .clk          (clk),
      .rst_n        (main_rst_n),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .memory_held  (memory_held),
      .func_ce      (tl_ce[d]),
      .func_we      (tl_we[d]),
      .func_addr    (tl_addr[d]),
      .func_wdata   (tl_wdata[d]),
      .func_rdata   (tl_rdata[d]),
      .bist_select  (bist_select[8+d]),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_fail    (mem_fail[8+d]),
      .macro_active (macro_active[8+d])
    );
  end

  for (genvar t = 0; t < 2; t++) begin : g_table
    pmc_mem_collar #(.ADDR_W(6), .DATA_W(28)) u_collar (
      .clk          (clk),
      .rst_n        (main_rst_n),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .memory_held  (memory_held),
      .func_ce      (tab_ce[t]),
      .func_we      (tab_we[t]),
      .func_addr    (tab_addr[t]),
      .func_wdata   (tab_wdata[t]),
      .func_rdata   (tab_rdata[t]),
      .bist_select  (bist_select[16+t]),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_fail    (mem_fail[16+t]),
      .macro_active (macro_active[16+t])
    );
  end

  // BIST drives one session of six memories at a time, and a collar or clock
  // gate that keeps an earlier session's macro enabled breaks that
  a_six_macros_at_most: assert property (@(posedge clk) disable iff (main_rst_n !== 1'b1)
    {$past(main_rst_n), $past(main_rst_n, 2)} !== 2'b11 || !memory_held || $countones(macro_active) <= 6);

  // While BIST holds the memories no owner presents an access, so that none
  // is lost or mixed with the BIST command
  a_no_access_while_held: assert property (@(posedge clk) disable iff (main_rst_n !== 1'b1)
    {$past(main_rst_n), $past(main_rst_n, 2)} !== 2'b11 || !memory_held || (wt_ce == '0 && tl_ce == '0 && tab_ce == '0));

endmodule
