// Reset synchronizer. Both edges of the pin are sampled by plain flops, so
// the logic sees assertion and release as synchronous events.
module pmc_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic sync_meta;
  logic sync_q;

  always_ff @(posedge clk) begin
    sync_meta <= rst_n_in;
    sync_q <= sync_meta;
  end

  // Scan drives the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : sync_q;

endmodule
