// Scan shift through all eight chains of the netlist, by the scan description
`timescale 1ps / 1ps

module pmc_scan_tb;

  localparam int SHIFT_PERIOD = 10000;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  string      vectors;
  string      line;
  int         file;

  // Both clocks run in phase in shift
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
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .bist_mode        (1'b0),
    .bist_start       (1'b0),
    .bist_done        (),
    .bist_fail        ()
  );

  // show_state(): the value held by every cell of each chain, position 0
  // first, written for this netlist from its scan description
  `include "scan_cells.svh"

  // A vector line holds the scan inputs of one cycle, applied in the low
  // phase and printed with the scan outputs seen at the same time. A line
  // "state" prints the cells' values after the last edge.
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "pmc_scan_tb: +vectors=FILE is missing");
    end
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $fatal(1, "pmc_scan_tb: cannot open %s", vectors);
    end
    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 4) == "state") begin
        @(posedge clk);
        #(SHIFT_PERIOD / 4);
        show_state();
      end else begin
        @(negedge clk);
        #(SHIFT_PERIOD / 4);
        void'($sscanf(line, "%b", scan_in));
        $display("shift %b %b", scan_in, scan_out);
      end
    end
    $fclose(file);
    $finish;
  end

endmodule
