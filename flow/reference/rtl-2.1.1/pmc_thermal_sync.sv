// Thermal input synchronizers and two-sample agreement filter
//
// Each bit is synchronized on its own, so a reading that changes while it is
// sampled can arrive as a mix of old and new bits. We take a domain's word
// only when two consecutive synchronized samples agree, and hold otherwise.
module pmc_thermal_sync
  import pmc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [79:0]              therm_temp,
  output logic [DOMAINS-1:0][9:0]  temperature
);

  logic [79:0]              synced;
  logic [DOMAINS-1:0][9:0]  sample;
  logic [DOMAINS-1:0][9:0]  previous;

  pmc_sync #(
    .WIDTH (80)
  ) u_sync (
    .clk (clk),
    .d   (therm_temp),
    .q   (synced)
  );

  assign sample = synced;

  // Previous sample
  always_ff @(posedge clk) begin
    previous <= sample;
  end

  // Agreement filter
  for (genvar d = 0; d < DOMAINS; d++) begin : g_filter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        temperature[d] <= '0;
      end else if (sample[d] == previous[d]) begin
        temperature[d] <= sample[d];
      end
    end
  end

endmodule
