// Reset synchronizer. Both edges of the pin are sampled by plain flops, so
// the logic sees assertion and release as synchronous events. An assertion
// passes only while entry_enable is 1; release is never held.
module pmc_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  input  logic entry_enable,
  output logic rst_n_out
);

  logic sync_meta;
  logic sync_q;
  logic entry_q;
  logic test_mode_n;

  always_ff @(posedge clk) begin
    sync_meta <= rst_n_in;
    sync_q <= sync_meta;
  end

  assign entry_q = sync_q || !entry_enable;

  // Scan drives the reset straight from the pin. The bypass is built from
  // kit cells because synthesis maps a plain mux with a consensus term,
  // which lets the raw pin reach the registers while test_mode is 0.
  INVx1_ASAP7_75t_R u_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (entry_q),
    .Y  (rst_n_out)
  );

endmodule
