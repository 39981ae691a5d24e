// Control outputs of the netlist after a power-on reset from an unknown state
//
// Both clocks run at the functional periods of the sign-off configuration,
// which the check passes in as parameters (ps). Each reset pin is held low
// from time 0 for exactly its minimum length at those periods (interface,
// Clocks and resets, Minimum reset lengths): rst_n for 16 clk and 6 ring_clk
// cycles, ring_rst_n for 4 ring_clk and 16 clk cycles, whichever is longer.
// Domain 3 is power-gated through the reset (all three acknowledges high)
// and domain 5 has its clock stopped (clkstop acknowledge high), so that the
// requests must load their acknowledges during the power-on reset and hold
// them after it (interface, Idle handshakes, Reset; design review DR-2). Every
// control output must be known in every cycle after the release, and every
// idle request equal to its acknowledge.
`timescale 1ps / 1ps

module pmc_reset_tb #(
  parameter int CLK_PERIOD = 0,
  parameter int RING_PERIOD = 0
);

  localparam int RST_LENGTH = (16 * CLK_PERIOD > 6 * RING_PERIOD) ? 16 * CLK_PERIOD : 6 * RING_PERIOD;
  localparam int RING_RST_LENGTH = (16 * CLK_PERIOD > 4 * RING_PERIOD) ? 16 * CLK_PERIOD : 4 * RING_PERIOD;
  localparam int RUN_CYCLES = 400;
  localparam int OUTPUTS = 11;
  localparam int GATED_DOMAIN = 3;
  localparam int STOPPED_DOMAIN = 5;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  idle_clkstop_req;
  logic [7:0]  idle_flush_req;
  logic [7:0]  idle_pgate_req;
  logic [7:0]  idle_clkstop_ack = '0;
  logic [7:0]  idle_flush_ack = '0;
  logic [7:0]  idle_pgate_ack = '0;
  logic [7:0]  vf_valid;
  logic [15:0] vreg_cmd;
  logic        vreg_valid;
  logic        ring_out_frame;
  logic        ring_out_valid;
  logic [7:0]  scan_out;
  logic        bist_done;
  logic        bist_fail;

  initial begin
    if (CLK_PERIOD <= 0 || RING_PERIOD <= 0 || CLK_PERIOD % 2 != 0 || RING_PERIOD % 2 != 0) begin
      $display("reset_check: FAIL clock periods %0d and %0d ps: the check needs both as positive even figures",
               CLK_PERIOD, RING_PERIOD);
      $fatal(1, "reset_check: no clock periods");
    end
    idle_clkstop_ack[GATED_DOMAIN] = 1'b1;
    idle_flush_ack[GATED_DOMAIN] = 1'b1;
    idle_pgate_ack[GATED_DOMAIN] = 1'b1;
    idle_clkstop_ack[STOPPED_DOMAIN] = 1'b1;
  end

  // Half periods kept above zero, so that a check without periods reaches
  // its failure above
  localparam int CLK_HALF = (CLK_PERIOD > 1) ? CLK_PERIOD / 2 : 1;
  localparam int RING_HALF = (RING_PERIOD > 1) ? RING_PERIOD / 2 : 1;

  always #(CLK_HALF) clk = !clk;
  always #(RING_HALF) ring_clk = !ring_clk;

  // Rising edges of each clock while each reset pin is low
  int rst_clk_edges = 0;
  int rst_ring_edges = 0;
  int ring_rst_clk_edges = 0;
  int ring_rst_ring_edges = 0;

  always @(posedge clk) begin
    rst_clk_edges += !rst_n;
    ring_rst_clk_edges += !ring_rst_n;
  end

  always @(posedge ring_clk) begin
    rst_ring_edges += !rst_n;
    ring_rst_ring_edges += !ring_rst_n;
  end

  // Idle inputs apart from the acknowledges: no events, a ready regulator,
  // no ring traffic, functional mode
  pmc dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .evt_count        ('0),
    .idle_clkstop_req (idle_clkstop_req),
    .idle_flush_req   (idle_flush_req),
    .idle_pgate_req   (idle_pgate_req),
    .idle_clkstop_ack (idle_clkstop_ack),
    .idle_flush_ack   (idle_flush_ack),
    .idle_pgate_ack   (idle_pgate_ack),
    .vf_index         (),
    .vf_ratio         (),
    .vf_valid         (vf_valid),
    .vreg_cmd         (vreg_cmd),
    .vreg_valid       (vreg_valid),
    .vreg_ready       (1'b1),
    .therm_temp       ('0),
    .ring_in_data     ('0),
    .ring_in_frame    (1'b0),
    .ring_in_valid    (1'b0),
    .ring_out_data    (),
    .ring_out_frame   (ring_out_frame),
    .ring_out_valid   (ring_out_valid),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .bist_mode        (1'b0),
    .bist_start       (1'b0),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  string names [OUTPUTS] = '{"vf_valid", "vreg_valid", "vreg_cmd", "idle_clkstop_req", "idle_flush_req",
                             "idle_pgate_req", "ring_out_valid", "ring_out_frame", "bist_done", "bist_fail",
                             "scan_out"};
  logic [15:0] values [OUTPUTS];
  int first_unknown [OUTPUTS];
  int first_unequal [3];
  int failures = 0;

  task automatic compare_requests(int cycle, int pair, string name, logic [7:0] request, logic [7:0] acknowledge);
    if (request !== acknowledge && first_unequal[pair] < 0) begin
      first_unequal[pair] = cycle;
      $display("reset_check: %s is %b in cycle %0d after release, its acknowledges %b", name, request, cycle,
               acknowledge);
    end
  endtask

  initial begin
    foreach (first_unknown[index]) begin
      first_unknown[index] = -1;
    end
    foreach (first_unequal[index]) begin
      first_unequal[index] = -1;
    end
    fork
      #(RST_LENGTH) rst_n = 1'b1;
      #(RING_RST_LENGTH) ring_rst_n = 1'b1;
    join
    $display("reset_check: rst_n low for %0d ps (%0d clk, %0d ring_clk edges), ring_rst_n for %0d ps (%0d clk, %0d ring_clk edges), clk %0d ps, ring_clk %0d ps",
             RST_LENGTH, rst_clk_edges, rst_ring_edges, RING_RST_LENGTH, ring_rst_clk_edges, ring_rst_ring_edges,
             CLK_PERIOD, RING_PERIOD);
    // Each pin at least its minimum in both clocks, and exactly it in one
    if (!(rst_clk_edges >= 16 && rst_ring_edges >= 6 && (rst_clk_edges == 16 || rst_ring_edges == 6))
        || !(ring_rst_clk_edges >= 16 && ring_rst_ring_edges >= 4
             && (ring_rst_clk_edges == 16 || ring_rst_ring_edges == 4))) begin
      $display("reset_check: FAIL the resets are not of the minimum length");
      failures++;
    end

    // Sampled in the low phase of clk, from the first cycle after release
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge clk);
      values = '{16'(vf_valid), 16'(vreg_valid), vreg_cmd, 16'(idle_clkstop_req), 16'(idle_flush_req),
                 16'(idle_pgate_req), 16'(ring_out_valid), 16'(ring_out_frame), 16'(bist_done),
                 16'(bist_fail), 16'(scan_out)};
      foreach (values[index]) begin
        if ($isunknown(values[index]) && first_unknown[index] < 0) begin
          first_unknown[index] = cycle;
          $display("reset_check: %s is %b in cycle %0d after release", names[index], values[index], cycle);
        end
      end
      compare_requests(cycle, 0, "idle_clkstop_req", idle_clkstop_req, idle_clkstop_ack);
      compare_requests(cycle, 1, "idle_flush_req", idle_flush_req, idle_flush_ack);
      compare_requests(cycle, 2, "idle_pgate_req", idle_pgate_req, idle_pgate_ack);
    end

    foreach (names[index]) begin
      if (first_unknown[index] < 0) begin
        $display("reset_check: PASS %s known in all %0d cycles after release", names[index], RUN_CYCLES);
      end else begin
        $display("reset_check: FAIL %s unknown from cycle %0d after release", names[index],
                 first_unknown[index]);
        failures++;
      end
    end
    foreach (first_unequal[pair]) begin
      automatic string name = names[3 + pair];
      if (first_unequal[pair] < 0) begin
        $display("reset_check: PASS %s equal to its acknowledges in all %0d cycles after release", name,
                 RUN_CYCLES);
      end else begin
        $display("reset_check: FAIL %s differs from its acknowledges from cycle %0d after release", name,
                 first_unequal[pair]);
        failures++;
      end
    end
    if (failures > 0) begin
      $error("reset_check: %0d checks failed after reset", failures);
    end
    $finish;
  end

endmodule
