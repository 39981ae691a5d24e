// Multiply-accumulate lane of the estimator. Each slot brings two event
// counts, the weight words of the lane's domains and a domain tag, and the
// lane adds count0 * weight[15:0] + count1 * weight[31:16] into the tagged
// domain's total over four stages (IN, M1, M2, ACC). The first slot of a
// domain in an interval loads its total instead of adding to it, so no
// clear cycle is needed. The lane runs on its own gated clock, which is open
// while a slot arrives or any stage still holds one.
module pmc_mac_lane
  import pmc_pkg::*;
#(
  parameter int GROUP_W = (DOMAINS_PER_LANE > 1) ? $clog2(DOMAINS_PER_LANE) : 1
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              slot_valid,
  input  logic                              slot_first,
  input  logic [GROUP_W-1:0]                slot_group,
  input  logic [7:0]                        slot_count0,
  input  logic [7:0]                        slot_count1,
  input  logic [DOMAINS_PER_LANE-1:0][31:0] weight,
  output logic [DOMAINS_PER_LANE-1:0][31:0] total
);

  localparam int PRODUCT_W = 25;

  typedef logic [PRODUCT_W-1:0] row_t;

  // Clock gate
  logic gclk;
  logic lane_enable;
  logic in_valid;
  logic m1_valid;
  logic m2_valid;

  // Reset opens the gate, so that the valid bits clear from any start state.
  assign lane_enable = !rst_n || slot_valid || in_valid || m1_valid || m2_valid;

  pmc_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (lane_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
    end else begin
      in_valid <= slot_valid;
      m1_valid <= in_valid;
      m2_valid <= m1_valid;
    end
  end

  // IN: weight word of the tagged domain, counts and tag
  logic [31:0]        weight_selected;
  logic [31:0]        in_weight;
  logic [7:0]         in_count0;
  logic [7:0]         in_count1;
  logic [GROUP_W-1:0] in_group;
  logic               in_first;

  if (DOMAINS_PER_LANE > 1) begin : g_weight_select
    assign weight_selected = weight[slot_group];
  end else begin : g_weight_single
    assign weight_selected = weight[0];
  end

  always_ff @(posedge gclk) begin
    in_weight <= weight_selected;
    in_count0 <= slot_count0;
    in_count1 <= slot_count1;
    in_group <= slot_group;
    in_first <= slot_first;
  end

  // Partial products, one row per count bit
  row_t partial [16];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      partial[i] = in_count0[i] ? row_t'(in_weight[15:0]) << i : '0;
      partial[8 + i] = in_count1[i] ? row_t'(in_weight[31:16]) << i : '0;
    end
  end

  // Carry-save tree, 16 rows to 2 in six levels of 3:2 compressors. The sum
  // of both products is below 2^25, so carries out of the top bit are dropped.
  function automatic row_t carry_of(row_t a, row_t b, row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  row_t level1 [11];
  row_t level2 [8];
  row_t level3 [6];
  row_t level4 [4];
  row_t level5 [3];
  row_t level6 [2];

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      level1[2*g] = partial[3*g] ^ partial[3*g + 1] ^ partial[3*g + 2];
      level1[2*g + 1] = carry_of(partial[3*g], partial[3*g + 1], partial[3*g + 2]);
    end
    level1[10] = partial[15];

    for (int g = 0; g < 3; g++) begin
      level2[2*g] = level1[3*g] ^ level1[3*g + 1] ^ level1[3*g + 2];
      level2[2*g + 1] = carry_of(level1[3*g], level1[3*g + 1], level1[3*g + 2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];

    for (int g = 0; g < 2; g++) begin
      level3[2*g] = level2[3*g] ^ level2[3*g + 1] ^ level2[3*g + 2];
      level3[2*g + 1] = carry_of(level2[3*g], level2[3*g + 1], level2[3*g + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int g = 0; g < 2; g++) begin
      level4[2*g] = level3[3*g] ^ level3[3*g + 1] ^ level3[3*g + 2];
      level4[2*g + 1] = carry_of(level3[3*g], level3[3*g + 1], level3[3*g + 2]);
    end

    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = carry_of(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    level6[0] = level5[0] ^ level5[1] ^ level5[2];
    level6[1] = carry_of(level5[0], level5[1], level5[2]);
  end

  // M1: carry-save form of the sum of both products. The tree never sets
  // the top sum bit or the four low carry bits, so they are not stored.
  logic [PRODUCT_W-2:0] m1_sum;
  logic [PRODUCT_W-1:4] m1_carry;
  logic [GROUP_W-1:0]   m1_group;
  logic                 m1_first;

  always_ff @(posedge gclk) begin
    m1_sum <= level6[0][PRODUCT_W-2:0];
    m1_carry <= level6[1][PRODUCT_W-1:4];
    m1_group <= in_group;
    m1_first <= in_first;
  end

  // M2: final addition
  row_t               m2_product;
  logic [GROUP_W-1:0] m2_group;
  logic               m2_first;

  always_ff @(posedge gclk) begin
    m2_product <= {1'b0, m1_sum} + {m1_carry, 4'b0};
    m2_group <= m1_group;
    m2_first <= m1_first;
  end

  // ACC: one adder shared by the lane's domains
  logic [31:0] total_selected;
  logic [31:0] total_next;

  if (DOMAINS_PER_LANE > 1) begin : g_total_select
    assign total_selected = total[m2_group];
  end else begin : g_total_single
    assign total_selected = total[0];
  end

  assign total_next = (m2_first ? 32'd0 : total_selected) + 32'(m2_product);

  always_ff @(posedge gclk) begin
    for (int g = 0; g < DOMAINS_PER_LANE; g++) begin
      if (m2_valid && (DOMAINS_PER_LANE == 1 || m2_group == GROUP_W'(g))) begin
        total[g] <= total_next;
      end
    end
  end

  // Counters are read every 64 cycles, so no count exceeds 3 x 64
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n) && $past(rst_n, 2) && slot_valid) begin
      assert (slot_count0 <= 8'd192 && slot_count1 <= 8'd192);
    end
  end

endmodule
