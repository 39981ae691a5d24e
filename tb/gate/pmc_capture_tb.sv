// Scan capture through the memory collars of the netlist
`timescale 1ps / 1ps

module pmc_capture_tb;

  localparam int SHIFT_PERIOD = 10000;

  logic        clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] read_force [0:65535];
  int          pattern;
  string       vectors;
  string       forces;
  string       line;
  int          file;

  // Both clocks run in phase, in shift and in capture
  always #(SHIFT_PERIOD / 2) clk = !clk;

  pmc dut (
    .clk              (clk),
    .ring_clk         (clk),
    .rst_n            (1'b1),
    .ring_rst_n       (1'b1),
    .evt_count        ('0),
    .idle_clkstop_req (),
    .idle_flush_req   (),
    .idle_pgate_req   (),
    .idle_clkstop_ack ('0),
    .idle_flush_ack   ('0),
    .idle_pgate_ack   ('0),
    .vf_index         (),
    .vf_ratio         (),
    .vf_valid         (),
    .vreg_cmd         (),
    .vreg_valid       (),
    .vreg_ready       (1'b0),
    .therm_temp       ('0),
    .ring_in_data     ('0),
    .ring_in_frame    (1'b0),
    .ring_in_valid    (1'b0),
    .ring_out_data    (),
    .ring_out_frame   (),
    .ring_out_valid   (),
    .test_mode        (1'b1),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .bist_mode        (1'b0),
    .bist_start       (1'b0),
    .bist_done        (),
    .bist_fail        ()
  );

  // force_macros(), release_macros() and show_macros() on every macro of
  // this netlist: read data driven from read_force, input pins and the
  // clock gates' enables printed
  `include "capture_macros.svh"

  // "shift BITS" is one shift cycle with the scan inputs applied in the low
  // phase and printed with the scan outputs seen at the same time.
  // "capture N" is the capture cycle of pattern N: scan_en low for one edge
  // of both clocks, the macros' pins printed just before it.
  initial begin
    if (!$value$plusargs("vectors=%s", vectors) || !$value$plusargs("forces=%s", forces)) begin
      $fatal(1, "pmc_capture_tb: +vectors=FILE and +forces=FILE are needed");
    end
    $readmemh(forces, read_force);
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $fatal(1, "pmc_capture_tb: cannot open %s", vectors);
    end
    while ($fgets(line, file) > 0) begin
      @(negedge clk);
      #(SHIFT_PERIOD / 4);
      if ($sscanf(line, "shift %b", scan_in) == 1) begin
        scan_en = 1'b1;
        $display("shift %b", scan_out);
      end else if ($sscanf(line, "capture %d", pattern) == 1) begin
        scan_en = 1'b0;
        force_macros();
        #(SHIFT_PERIOD / 8);
        show_macros();
        $display("capture %0d", pattern);
        @(posedge clk);
        #(SHIFT_PERIOD / 8);
        release_macros();
      end else begin
        $fatal(1, "pmc_capture_tb: bad vector line %s", line);
      end
    end
    $fclose(file);
    $finish;
  end

endmodule
