// Control outputs of the netlist after a power-on reset from an unknown state
`timescale 1ps / 1ps

module pmc_reset_tb;

  localparam int CLK_PERIOD = 1250;
  localparam int RING_PERIOD = 4000;
  // Shortest reset of both pins: 6 ring_clk cycles, longer than 16 clk cycles
  localparam int RESET_LENGTH = 6 * RING_PERIOD;
  localparam int RUN_CYCLES = 400;
  localparam int OUTPUTS = 11;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  idle_clkstop_req;
  logic [7:0]  idle_flush_req;
  logic [7:0]  idle_pgate_req;
  logic [7:0]  vf_valid;
  logic [15:0] vreg_cmd;
  logic        vreg_valid;
  logic        ring_out_frame;
  logic        ring_out_valid;
  logic [7:0]  scan_out;
  logic        bist_done;
  logic        bist_fail;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  // Idle inputs: no events, acknowledges low, a ready regulator, no ring
  // traffic, functional mode
  pmc dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .evt_count        ('0),
    .idle_clkstop_req (idle_clkstop_req),
    .idle_flush_req   (idle_flush_req),
    .idle_pgate_req   (idle_pgate_req),
    .idle_clkstop_ack ('0),
    .idle_flush_ack   ('0),
    .idle_pgate_ack   ('0),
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
  int failures = 0;

  initial begin
    foreach (first_unknown[index]) begin
      first_unknown[index] = -1;
    end
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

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
    if (failures > 0) begin
      $error("reset_check: %0d control outputs unknown after reset", failures);
    end
    $finish;
  end

endmodule
