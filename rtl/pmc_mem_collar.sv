// Memory collar. Until the memories are handed to BIST the owner's
// functional port drives the macro directly. While BIST holds them the
// broadcast command is registered here, beside the macro, and each read is
// compared with the expected bit one cycle later. In test_mode the read
// data comes from an observation register that captures the XOR-fold of the
// macro inputs, so scan observes the inputs and controls rdata.
module pmc_mem_collar
  import pmc_pkg::*;
#(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic              memory_held,
  input  logic              func_ce,
  input  logic              func_we,
  input  logic [ADDR_W-1:0] func_addr,
  input  logic [DATA_W-1:0] func_wdata,
  output logic [DATA_W-1:0] func_rdata,
  input  logic              bist_select,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic              bist_data,
  output logic              bist_fail,
  output logic              macro_active
);

  // BIST words above the macro's depth are skipped
  logic in_range;

  if (ADDR_W < 8) begin : g_short
    assign in_range = bist_addr[7:ADDR_W] == '0;
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // BIST command, one hop from the controller
  logic              bist_ce_q;
  logic              bist_we_q;
  logic [ADDR_W-1:0] bist_addr_q;
  logic              bist_data_q;
  logic              command_enable;
  logic              command_clk;

  // Every register copies the broadcast or 0, so while the broadcast and the
  // registers are all at 0 the next value is the present one. The gate also
  // opens in reset, so that the registers leave reset known.
  assign command_enable = !rst_n || bist_ce || bist_we || bist_data || bist_addr[ADDR_W-1:0] != '0
                          || bist_ce_q || bist_we_q || bist_data_q || bist_addr_q != '0;

  pmc_clock_gate u_command_gate (
    .clk     (clk),
    .enable  (command_enable),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      bist_ce_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
    end else begin
      bist_ce_q <= memory_held && bist_select && bist_ce && in_range;
      bist_we_q <= bist_we;
      bist_addr_q <= bist_addr[ADDR_W-1:0];
      bist_data_q <= bist_data;
    end
  end

  // Macro input select
  logic              ram_ce;
  logic              ram_we;
  logic [ADDR_W-1:0] ram_addr;
  logic [DATA_W-1:0] ram_wdata;
  logic [DATA_W-1:0] ram_rdata;

  assign ram_ce = memory_held ? bist_ce_q : func_ce;
  assign ram_we = memory_held ? bist_we_q : func_we;
  assign ram_addr = memory_held ? bist_addr_q : func_addr;
  assign ram_wdata = memory_held ? {DATA_W{bist_data_q}} : func_wdata;
  assign macro_active = ram_ce;

  // Macro
  if (ADDR_W == 8 && DATA_W == 32) begin : g_sram
    pmc_sram_256x32 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ram_ce),
      .we      (ram_we),
      .addr    (ram_addr),
      .wdata   (ram_wdata),
      .rdata   (ram_rdata)
    );
  end else begin : g_sram
    pmc_sram_64x28 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ram_ce),
      .we      (ram_we),
      .addr    (ram_addr),
      .wdata   (ram_wdata),
      .rdata   (ram_rdata)
    );
  end

  // Read compare
  logic read_check;
  logic expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_check <= 1'b0;
      expected <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      read_check <= bist_ce_q && !bist_we_q;
      expected <= bist_data_q;
      bist_fail <= read_check && (ram_rdata != {DATA_W{expected}});
    end
  end

  // Test observation
  logic [ADDR_W+1:0] ram_control;
  logic [DATA_W-1:0] observe_q;

  assign ram_control = {ram_ce, ram_we, ram_addr};

  always_ff @(posedge clk) begin
    observe_q <= ram_wdata ^ DATA_W'(ram_control);
  end

  assign func_rdata = test_mode ? observe_q : ram_rdata;

endmodule
