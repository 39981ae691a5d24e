// Ring bridge crossing checks, bound into every pmc_ring_bridge. The SDC
// drops hold on the held request and response words; these assertions
// check the reason: each word is stable while the other clock takes it.
module pmc_bridge_checks (
  input logic        clk,
  input logic        ring_clk,
  input logic        main_rst_n,
  input logic        ring_rst_n,
  input logic        outstanding,
  input logic        accept,
  input logic        complete,
  input logic        held_write,
  input logic [15:0] held_addr,
  input logic [31:0] held_wdata,
  input logic [31:0] response_rdata,
  input logic        response_error
);

  // Held request: unchanged from the toggle until the acknowledge returns
  logic [48:0] held_words;
  logic [48:0] held_last;
  logic        held_watch;

  assign held_words = {held_write, held_addr, held_wdata};

  always_ff @(posedge ring_clk) begin
    held_last <= held_words;
    held_watch <= ring_rst_n && outstanding && !accept;
    if (ring_rst_n && held_watch) begin
      a_held_stable: assert (held_words == held_last)
        else $error("ring bridge: held request changed while outstanding");
    end
  end

  // Held response: unchanged over the two ring_clk cycles before the ring
  // half takes it
  logic [32:0] response_words;
  logic [32:0] response_last;
  logic [32:0] response_before;

  assign response_words = {response_error, response_rdata};

  always_ff @(posedge ring_clk) begin
    response_last <= response_words;
    response_before <= response_last;
    if (ring_rst_n && main_rst_n && complete) begin
      a_response_stable: assert (response_words == response_last && response_last == response_before)
        else $error("ring bridge: response changed while the ring half took it");
    end
  end

endmodule

bind pmc_ring_bridge pmc_bridge_checks u_bridge_checks (.*);
