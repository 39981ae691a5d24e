// Clock gate wrapper around the kit's integrated clock gate, in drive 1 or 4
module pmc_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  if (DRIVE == 4) begin : g_x4
    ICGx4_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_en),
      .GCLK (gclk)
    );
  end else begin : g_x1
    ICGx1_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_en),
      .GCLK (gclk)
    );
  end

endmodule
