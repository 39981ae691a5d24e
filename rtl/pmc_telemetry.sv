// Telemetry writer and ring read port of the eight telemetry memories
//
// While the limiter runs, we register one word per domain in the cycle of
// est_valid and write all eight memories at the same address in the next
// cycle, then advance the pointer. A ring read uses the port of one memory,
// and waits a cycle when it meets a telemetry write.
module pmc_telemetry
  import pmc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      limit_en,
  input  logic                      est_valid,
  input  logic [DOMAINS-1:0][31:0]  estimate,
  input  logic [DOMAINS-1:0][4:0]   sent_index,
  input  logic [DOMAINS-1:0][1:0]   idle_depth,
  input  logic [DOMAINS-1:0][9:0]   temperature,
  output logic [DOMAINS-1:0]        tl_ce,
  output logic [DOMAINS-1:0]        tl_we,
  output logic [DOMAINS-1:0][7:0]   tl_addr,
  output logic [DOMAINS-1:0][31:0]  tl_wdata,
  input  logic [DOMAINS-1:0][31:0]  tl_rdata,
  input  logic                      ring_req,
  input  logic [2:0]                ring_sel,
  input  logic [7:0]                ring_addr,
  output logic                      ring_ack,
  output logic [31:0]               ring_rdata,
  output logic [7:0]                write_ptr
);

  // Write and read starts
  logic write_start;
  logic read_issued;
  logic read_returning;
  logic read_start;

  assign write_start = est_valid && limit_en;
  assign read_start = ring_req && !write_start && !read_issued && !read_returning && !ring_ack;

  // Telemetry words
  logic [DOMAINS-1:0][31:0] word;

  for (genvar d = 0; d < DOMAINS; d++) begin : g_word
    logic saturated;
    logic [14:0] energy;

    assign saturated = |estimate[d][31:28];
    assign energy = saturated ? 15'h7FFF : estimate[d][27:13];
    assign word[d] = {energy, sent_index[d], idle_depth[d], temperature[d]};
  end

  // Memory ports
  // Address and data are loaded every cycle and used only where the enable
  // is set, which keeps est_valid off some 300 register enables.
  for (genvar d = 0; d < DOMAINS; d++) begin : g_port
    logic read_here;

    assign read_here = read_start && (ring_sel == d[2:0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tl_ce[d] <= 1'b0;
        tl_we[d] <= 1'b0;
      end else begin
        tl_ce[d] <= write_start || read_here;
        tl_we[d] <= write_start;
      end
    end

    always_ff @(posedge clk) begin
      tl_addr[d] <= write_start ? write_ptr : ring_addr;
      tl_wdata[d] <= word[d];
    end
  end

  // Write pointer
  logic write_pointer_enable;
  logic write_pointer_clk;

  assign write_pointer_enable = !rst_n || write_start;

  pmc_clock_gate u_write_pointer_gate (
    .clk     (clk),
    .enable  (write_pointer_enable),
    .scan_en (scan_en),
    .gclk    (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (write_start) begin
      write_ptr <= write_ptr + 8'd1;
    end
  end

  // Ring read
  // The memory samples the address one edge after it is registered and
  // returns the word one edge later, where we capture it with the ack.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returning <= 1'b0;
      ring_ack <= 1'b0;
    end else begin
      read_issued <= read_start;
      read_returning <= read_issued;
      ring_ack <= read_returning;
    end
  end

  // Read data select, one-hot from the start of the read
  logic [DOMAINS-1:0] read_select;
  logic [31:0]        read_word;
  logic               read_select_enable;
  logic               read_select_clk;

  assign read_select_enable = !rst_n || read_start;

  pmc_clock_gate u_read_select_gate (
    .clk     (clk),
    .enable  (read_select_enable),
    .scan_en (scan_en),
    .gclk    (read_select_clk)
  );

  always_ff @(posedge read_select_clk) begin
    if (!rst_n) begin
      read_select <= '0;
    end else if (read_start) begin
      for (int d = 0; d < DOMAINS; d++) begin
        read_select[d] <= (ring_sel == d[2:0]);
      end
    end
  end

  always_comb begin
    read_word = '0;
    for (int d = 0; d < DOMAINS; d++) begin
      read_word = read_word | ({32{read_select[d]}} & tl_rdata[d]);
    end
  end

  always_ff @(posedge clk) begin
    ring_rdata <= read_word;
  end

  // Invariants. One read in flight waits out the two edges a random start can run before reset
  write_and_read_apart : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(write_start && read_start)
  );

  one_read_in_flight : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    {$past(rst_n), $past(rst_n, 2)} !== 2'b11 || !(read_issued && read_returning) && !(read_issued && ring_ack) && !(read_returning && ring_ack)
  );

endmodule
