// Energy estimator. An interval counter issues one slot per cycle in cycles
// 0 to SLOTS-1, and in each slot every lane reads one event pair of one of
// its domains: the two counters in the north band, and one cycle later the
// weight word {sent index, pair} from the domain's weight memory, so that
// counts, weights and the domain tag reach the lane's IN registers together.
// Once the last slot has drained, the lane totals are copied into the
// estimate registers. Ring accesses to a weight memory take the cycles in
// which the estimator does not read that memory.
module pmc_estimator
  import pmc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  output logic [5:0]                cycle,
  output logic                      boundary,
  output logic [DOMAINS-1:0]        cnt_rd_en,
  output logic [DOMAINS-1:0][2:0]   cnt_rd_pair,
  input  logic [DOMAINS-1:0][7:0]   cnt_count0,
  input  logic [DOMAINS-1:0][7:0]   cnt_count1,
  input  logic [DOMAINS-1:0][4:0]   sent_index,
  input  logic                      memory_stop,
  output logic                      memory_busy,
  output logic [DOMAINS-1:0]        wt_ce,
  output logic [DOMAINS-1:0]        wt_we,
  output logic [DOMAINS-1:0][7:0]   wt_addr,
  output logic [DOMAINS-1:0][31:0]  wt_wdata,
  input  logic [DOMAINS-1:0][31:0]  wt_rdata,
  input  logic                      ring_req,
  input  logic                      ring_write,
  input  logic [2:0]                ring_sel,
  input  logic [7:0]                ring_addr,
  input  logic [31:0]               ring_wdata,
  output logic                      ring_ack,
  output logic [31:0]               ring_rdata,
  output logic                      est_valid,
  output logic [DOMAINS-1:0][31:0]  estimate
);

  localparam int GROUP_W = (DOMAINS_PER_LANE > 1) ? $clog2(DOMAINS_PER_LANE) : 1;

  // A gated group of domain registers has one gate in each slice of two
  // domains, so that no gated clock net runs across the die.
  localparam int DOMAINS_PER_SLICE = 2;
  localparam int SLICES = DOMAINS / DOMAINS_PER_SLICE;

  // The last slot is accumulated at the end of cycle SLOTS+5, and the
  // estimate registers take the totals one edge later.
  localparam logic [5:0] COPY_CYCLE = 6'(SLOTS + 5);

  // Interval counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
      boundary <= 1'b1;
    end else begin
      cycle <= cycle + 6'd1;
      boundary <= cycle == 6'd63;
    end
  end

  // Slot of this cycle
  logic               slot_next;
  logic [GROUP_W-1:0] group_next;
  logic [DOMAINS-1:0] counter_read;

  assign slot_next = cycle < 6'(SLOTS);
  assign group_next = cycle[3 +: GROUP_W];

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      counter_read[d] = slot_next && group_next == GROUP_W'(d % DOMAINS_PER_LANE);
    end
  end

  // Issue stage: counter reads, registered at the end of cycle s
  logic               issue_valid;
  logic [GROUP_W-1:0] issue_group;
  logic [2:0]         issue_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_group <= '0;
      issue_pair <= '0;
      cnt_rd_en <= '0;
    end else begin
      issue_valid <= slot_next;
      issue_group <= group_next;
      issue_pair <= cycle[2:0];
      cnt_rd_en <= counter_read;
    end
  end

  // Counter read pairs
  logic              read_pair_enable;
  logic [SLICES-1:0] read_pair_clk;

  assign read_pair_enable = !rst_n || |counter_read;

  for (genvar s = 0; s < SLICES; s++) begin : g_read_pair_slice
    pmc_clock_gate u_read_pair_gate (
      .clk     (clk),
      .enable  (read_pair_enable),
      .scan_en (scan_en),
      .gclk    (read_pair_clk[s])
    );
  end

  for (genvar d = 0; d < DOMAINS; d++) begin : g_read_pair
    always_ff @(posedge read_pair_clk[d / DOMAINS_PER_SLICE]) begin
      if (!rst_n) begin
        cnt_rd_pair[d] <= '0;
      end else begin
        if (counter_read[d]) begin
          cnt_rd_pair[d] <= cycle[2:0];
        end
      end
    end
  end

  // An interval that starts while the memories are being handed to BIST, or
  // are held by it, reads no weights and gives no estimate
  logic weights_off;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weights_off <= 1'b0;
    end else if (cycle == 6'd0) begin
      weights_off <= memory_stop;
    end
  end

  // Weight memories read in the next cycle
  logic [DOMAINS-1:0] memory_read;

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      memory_read[d] = issue_valid && !weights_off && issue_group == GROUP_W'(d % DOMAINS_PER_LANE);
    end
  end

  // Ring access: one at a time, granted to a memory that is not read next
  logic               ring_issued;
  logic               ring_reading;
  logic               ring_idle;
  logic [DOMAINS-1:0] ring_grant;
  logic [2:0]         ring_sel_q;
  logic [31:0]        write_data;

  assign ring_idle = !ring_issued && !ring_reading && !ring_ack;

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      ring_grant[d] = ring_req && ring_idle && ring_sel == 3'(d) && !memory_read[d];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_issued <= 1'b0;
      ring_reading <= 1'b0;
      ring_ack <= 1'b0;
    end else begin
      ring_issued <= |ring_grant;
      ring_reading <= ring_issued;
      ring_ack <= ring_reading;
    end
  end

  // Ring request
  logic ring_request_enable;
  logic ring_request_clk;

  assign ring_request_enable = !rst_n || |ring_grant;

  pmc_clock_gate u_ring_request_gate (
    .clk     (clk),
    .enable  (ring_request_enable),
    .scan_en (scan_en),
    .gclk    (ring_request_clk)
  );

  always_ff @(posedge ring_request_clk) begin
    if (!rst_n) begin
      ring_sel_q <= '0;
      write_data <= '0;
    end else begin
      if (|ring_grant) begin
        ring_sel_q <= ring_sel;
        write_data <= ring_wdata;
      end
    end
  end

  // Ring read data
  logic ring_data_enable;
  logic ring_data_clk;

  assign ring_data_enable = !rst_n || ring_reading;

  pmc_clock_gate u_ring_data_gate (
    .clk     (clk),
    .enable  (ring_data_enable),
    .scan_en (scan_en),
    .gclk    (ring_data_clk)
  );

  always_ff @(posedge ring_data_clk) begin
    if (!rst_n) begin
      ring_rdata <= '0;
    end else begin
      if (ring_reading) begin
        ring_rdata <= wt_rdata[ring_sel_q];
      end
    end
  end

  // Weight address registers, beside each macro. The sent index is taken at
  // the boundary edge and holds for the whole estimate.
  logic [DOMAINS-1:0][4:0] point;
  logic                    point_enable;
  logic [SLICES-1:0]       point_clk;

  assign point_enable = !rst_n || boundary;

  for (genvar s = 0; s < SLICES; s++) begin : g_point_slice
    pmc_clock_gate u_point_gate (
      .clk     (clk),
      .enable  (point_enable),
      .scan_en (scan_en),
      .gclk    (point_clk[s])
    );
  end

  for (genvar d = 0; d < DOMAINS; d++) begin : g_point
    always_ff @(posedge point_clk[d / DOMAINS_PER_SLICE]) begin
      if (!rst_n) begin
        point[d] <= '0;
      end else begin
        if (boundary) begin
          point[d] <= sent_index[d];
        end
      end
    end
  end

  // Weight memory enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_ce <= '0;
      wt_we <= '0;
    end else begin
      for (int d = 0; d < DOMAINS; d++) begin
        wt_ce[d] <= memory_read[d] || ring_grant[d];
        wt_we[d] <= ring_grant[d] && ring_write;
      end
    end
  end

  // Weight addresses
  logic              weight_address_enable;
  logic [SLICES-1:0] weight_address_clk;

  assign weight_address_enable = !rst_n || |ring_grant || |memory_read;

  for (genvar s = 0; s < SLICES; s++) begin : g_weight_address_slice
    pmc_clock_gate u_weight_address_gate (
      .clk     (clk),
      .enable  (weight_address_enable),
      .scan_en (scan_en),
      .gclk    (weight_address_clk[s])
    );
  end

  for (genvar d = 0; d < DOMAINS; d++) begin : g_weight_address
    always_ff @(posedge weight_address_clk[d / DOMAINS_PER_SLICE]) begin
      if (!rst_n) begin
        wt_addr[d] <= '0;
      end else begin
        if (ring_grant[d]) begin
          wt_addr[d] <= ring_addr;
        end else if (memory_read[d]) begin
          wt_addr[d] <= {point[d], issue_pair};
        end
      end
    end
  end

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      wt_wdata[d] = write_data;
    end
  end

  // Read stage: the counters are read and the weight address is presented
  logic               read_valid;
  logic [GROUP_W-1:0] read_group;
  logic               read_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_group <= '0;
      read_first <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      read_group <= issue_group;
      read_first <= issue_pair == 3'd0;
    end
  end

  // Data stage: the counts arrive from the north band and are registered
  // here, while the macro reads the weight word.
  logic               data_valid;
  logic [GROUP_W-1:0] data_group;
  logic               data_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_group <= '0;
      data_first <= 1'b0;
    end else begin
      data_valid <= read_valid;
      data_group <= read_group;
      data_first <= read_first;
    end
  end

  // Count registers of all lanes
  logic              count_enable;
  logic [SLICES-1:0] count_clk;

  assign count_enable = read_valid;

  for (genvar s = 0; s < SLICES; s++) begin : g_count_slice
    pmc_clock_gate u_count_gate (
      .clk     (clk),
      .enable  (count_enable),
      .scan_en (scan_en),
      .gclk    (count_clk[s])
    );
  end

  // Lanes
  logic [DOMAINS-1:0][31:0] total;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int SLICE = k * DOMAINS_PER_LANE / DOMAINS_PER_SLICE;

    logic [DOMAINS_PER_LANE-1:0][7:0] lane_count0;
    logic [DOMAINS_PER_LANE-1:0][7:0] lane_count1;
    logic [7:0]                       count0;
    logic [7:0]                       count1;

    assign lane_count0 = cnt_count0[k*DOMAINS_PER_LANE +: DOMAINS_PER_LANE];
    assign lane_count1 = cnt_count1[k*DOMAINS_PER_LANE +: DOMAINS_PER_LANE];

    if (DOMAINS_PER_LANE > 1) begin : g_count_select
      always_ff @(posedge count_clk[SLICE]) begin
        if (read_valid) begin
          count0 <= lane_count0[read_group];
          count1 <= lane_count1[read_group];
        end
      end
    end else begin : g_count_single
      always_ff @(posedge count_clk[SLICE]) begin
        if (read_valid) begin
          count0 <= lane_count0[0];
          count1 <= lane_count1[0];
        end
      end
    end

    pmc_mac_lane #(
      .GROUP_W (GROUP_W)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .slot_valid  (data_valid),
      .slot_first  (data_first),
      .slot_group  (data_group),
      .slot_count0 (count0),
      .slot_count1 (count1),
      .weight      (wt_rdata[k*DOMAINS_PER_LANE +: DOMAINS_PER_LANE]),
      .total       (total[k*DOMAINS_PER_LANE +: DOMAINS_PER_LANE])
    );
  end

  // Estimate registers
  logic              copy_enable;
  logic              estimate_enable;
  logic [SLICES-1:0] estimate_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_enable <= 1'b0;
      est_valid <= 1'b0;
    end else begin
      copy_enable <= cycle == COPY_CYCLE && !weights_off;
      est_valid <= copy_enable;
    end
  end

  assign estimate_enable = !rst_n || copy_enable;

  for (genvar s = 0; s < SLICES; s++) begin : g_estimate_slice
    pmc_clock_gate u_estimate_gate (
      .clk     (clk),
      .enable  (estimate_enable),
      .scan_en (scan_en),
      .gclk    (estimate_clk[s])
    );
  end

  for (genvar d = 0; d < DOMAINS; d++) begin : g_estimate
    always_ff @(posedge estimate_clk[d / DOMAINS_PER_SLICE]) begin
      if (!rst_n) begin
        estimate[d] <= '0;
      end else begin
        if (copy_enable) begin
          estimate[d] <= total[d];
        end
      end
    end
  end

  // Weight reads in flight until the estimate is out
  assign memory_busy = (!weights_off && cycle <= COPY_CYCLE + 6'd1) || copy_enable || est_valid
                       || ring_issued || ring_reading || ring_ack;

  // Every estimator read is presented, and no ring write shares its cycle
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n) && $past(rst_n, 2)) begin
      for (int d = 0; d < DOMAINS; d++) begin
        if (read_valid && !weights_off && read_group == GROUP_W'(d % DOMAINS_PER_LANE)) begin
          assert (wt_ce[d] && !wt_we[d]);
        end
      end
    end
  end

endmodule
