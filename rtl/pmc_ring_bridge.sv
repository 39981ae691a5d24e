// Ring bridge between ring_clk and clk, one request at a time. The ring half
// holds the request in registers and flips a request toggle. The main half
// sees the toggle through a synchronizer, copies the held request and runs it
// on the register port, then holds the response and flips an acknowledge
// toggle back. Only the two toggles pass synchronizers, and the held words
// are stable for at least two cycles of the receiving clock when taken.
module pmc_ring_bridge
  import pmc_pkg::*;
(
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        main_rst_n,
  input  logic        ring_rst_n,
  input  logic        req_start,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        busy,
  output logic        ring_half_reset,
  output logic [1:0]  result_state,
  output logic        result_read,
  output logic [31:0] result_rdata,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // Result states
  localparam logic [1:0] RESULT_EMPTY = 2'd0;
  localparam logic [1:0] RESULT_PENDING = 2'd1;
  localparam logic [1:0] RESULT_DONE = 2'd2;
  localparam logic [1:0] RESULT_ERROR = 2'd3;

  // Ring half
  logic        request_toggle;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        outstanding;
  logic [1:0]  wait_count;
  logic        ready;
  logic        ack_sync;
  logic        ack_seen;
  logic        accept;
  logic        complete;
  logic        outstanding_next;

  // Main half
  logic        request_sync;
  logic        request_seen;
  logic        take_request;
  logic        ack_toggle;
  logic [31:0] response_rdata;
  logic        response_error;

  pmc_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  pmc_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  // Ring half control
  assign ready = wait_count == 2'd3;
  assign accept = req_start && ready && !outstanding;
  assign complete = outstanding && ack_sync != ack_seen;
  assign outstanding_next = accept || (outstanding && !complete);

  // The ring half leaves its reset after the main half, because each reset
  // pin reaches clk sooner than ring_clk. The three extra cycles of wait
  // cover the main half's last synchronizer stage with margin.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_toggle <= 1'b0;
      outstanding <= 1'b0;
      wait_count <= '0;
      ack_seen <= 1'b0;
      busy <= 1'b1;
      result_state <= RESULT_EMPTY;
      result_read <= 1'b0;
    end else begin
      if (!ready) begin
        wait_count <= wait_count + 2'd1;
      end
      ack_seen <= ack_sync;
      outstanding <= outstanding_next;
      busy <= !(ready || wait_count == 2'd2) || outstanding_next;

      if (accept) begin
        request_toggle <= !request_toggle;
        result_state <= RESULT_PENDING;
        result_read <= !req_write;
      end

      if (complete) begin
        result_state <= response_error ? RESULT_ERROR : RESULT_DONE;
      end
    end
  end

  // Held request and returned data
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      held_write <= req_write;
      held_addr <= req_addr;
      held_wdata <= req_wdata;
    end
    if (complete) begin
      result_rdata <= response_rdata;
    end
  end

  // The ring half's reset, seen in clk. The main reset from rst_n waits for
  // it, so that no request is accepted while the logic behind it is reset.
  logic ring_reset_flag;

  always_ff @(posedge ring_clk) begin
    ring_reset_flag <= !ring_rst_n;
  end

  pmc_sync u_ring_reset_sync (
    .clk (clk),
    .d   (ring_reset_flag),
    .q   (ring_half_reset)
  );

  // Main half control
  assign take_request = !reg_req && request_sync != request_seen;

  always_ff @(posedge clk) begin
    if (!main_rst_n) begin
      request_seen <= 1'b0;
      reg_req <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      if (take_request) begin
        request_seen <= request_sync;
        reg_req <= 1'b1;
      end
      if (reg_req && reg_ack) begin
        reg_req <= 1'b0;
        ack_toggle <= !ack_toggle;
      end
    end
  end

  // Request copy and held response
  always_ff @(posedge clk) begin
    if (take_request) begin
      reg_write <= held_write;
      reg_addr <= held_addr;
      reg_wdata <= held_wdata;
    end
    if (reg_req && reg_ack) begin
      response_rdata <= reg_rdata;
      response_error <= reg_error;
    end
  end

  // Ring half invariants, not judged in the two edges that a random start can run before reset
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && $past(ring_rst_n) && $past(ring_rst_n, 2)) begin
      assert (busy == (!ready || outstanding));
      assert (!outstanding || result_state == RESULT_PENDING);
    end
  end

  // The crossing bounds drop hold on the held words. The request words stay
  // unchanged while a request is outstanding, and the response over the two
  // ring_clk cycles before the ring half takes it. The comparison is exact,
  // since a read of a word never written returns x in simulation.
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && $past(ring_rst_n) && $past(outstanding && !accept)) begin
      assert ({held_write, held_addr, held_wdata} === $past({held_write, held_addr, held_wdata}));
    end
    if (ring_rst_n && main_rst_n && complete) begin
      assert ({response_error, response_rdata} === $past({response_error, response_rdata}) &&
              $past({response_error, response_rdata}) === $past({response_error, response_rdata}, 2));
    end
  end

  // The register request is held with its words until acknowledged
  always_ff @(posedge clk) begin
    if (main_rst_n && $past(main_rst_n) && $past(reg_req && !reg_ack)) begin
      assert (reg_req);
      assert (reg_write == $past(reg_write) && reg_addr == $past(reg_addr) && reg_wdata == $past(reg_wdata));
    end
  end

endmodule
