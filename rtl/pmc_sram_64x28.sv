// Wrapper around the 64-word by 28-bit macro, its clock gated by the chip enable
module pmc_sram_64x28 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  // The gate drives the macro's clock pin, hence the larger cell
  logic macro_clk;

  pmc_clock_gate #(.DRIVE(4)) u_macro_gate (
    .clk     (clk),
    .enable  (ce),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram7_64x28 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
