// Event counters of one domain, read and cleared in one cycle
module pmc_event_counters
  import pmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] evt_count,
  input  logic        rd_en,
  input  logic [2:0]  rd_pair,
  output logic [7:0]  rd_count0,
  output logic [7:0]  rd_count1,
  output logic        active
);

  logic [31:0]      evt_q;
  logic [15:0][7:0] counter;

  // Event bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_q <= '0;
      active <= 1'b0;
    end else begin
      evt_q <= evt_count;
      active <= |evt_q;
    end
  end

  // A counter that is read restarts from this edge's count, so no event is
  // lost between two reads.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      if (!rst_n) begin
        counter[j] <= '0;
      end else if (rd_en && rd_pair == 3'(j / 2)) begin
        counter[j] <= 8'(evt_q[2*j +: 2]);
      end else begin
        counter[j] <= counter[j] + 8'(evt_q[2*j +: 2]);
      end
    end
  end

  // Read port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_count0 <= '0;
      rd_count1 <= '0;
    end else if (rd_en) begin
      rd_count0 <= counter[{rd_pair, 1'b0}];
      rd_count1 <= counter[{rd_pair, 1'b1}];
    end
  end

endmodule
