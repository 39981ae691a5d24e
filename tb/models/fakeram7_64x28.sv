// Simulation model of the 64-word by 28-bit macro
module fakeram7_64x28 (
  output reg  [27:0] rd_out,
  input  wire [5:0]  addr_in,
  input  wire        we_in,
  input  wire [27:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  localparam int WORDS = 64;

  reg [27:0] mem [0:WORDS-1];

  // Fault injection: +sram_fault=NAME sticks bit 0 of every stored word at 1
  // in each instance whose hierarchical name contains NAME.
  bit    stuck_bit0;
  string name;
  string fault;

  initial begin
    stuck_bit0 = 1'b0;
    name = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", fault) && fault.len() > 0) begin
      for (int i = 0; i + fault.len() <= name.len(); i++) begin
        if (name.substr(i, i + fault.len() - 1) == fault) begin
          stuck_bit0 = 1'b1;
        end
      end
      if (stuck_bit0) begin
        $display("%m: bit 0 stuck at 1");
      end
    end
  end

  // A read in a write cycle returns the old word, as the macro does. An
  // unknown enable, write enable or address on a possible write makes every
  // word unknown.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || $isunknown(we_in) || $isunknown(addr_in)) begin
        if (we_in !== 1'b0) begin
          for (int i = 0; i < WORDS; i++) begin
            mem[i] <= 'x;
          end
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= stuck_bit0 ? (wd_in | 28'd1) : wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
