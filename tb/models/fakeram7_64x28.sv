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

  // Input timing. Without delays every input comes from a register and
  // changes in the time step of a clk edge, so at a rising edge of the macro
  // clock the inputs must not have changed within the cycle before it: such a
  // change reached the pins through logic from an input not timed by clk.
  // The clock is gated, so the cycle is taken as twice the high phase of the
  // same pulse. Changes from or to an unknown value, and at time 0, are not
  // judged, nor is an edge before the first judged change.
  logic [35:0]      pins_seen;
  logic             clk_seen = 1'b0;
  realtime          changed_at = -1.0;
  realtime          changed_before = -1.0;
  realtime          rise_at = 0.0;
  realtime          settled_from = -1.0;
  bit               rise_open = 1'b0;
  int               timing_errors = 0;

  always @(ce_in or we_in or addr_in or wd_in) begin
    if ($realtime > 0.0 && !$isunknown(pins_seen) && !$isunknown({ce_in, we_in, addr_in, wd_in})) begin
      if ($realtime != changed_at) begin
        changed_before = changed_at;
        changed_at = $realtime;
      end
    end
    pins_seen = {ce_in, we_in, addr_in, wd_in};
  end

  always @(clk) begin
    if (clk === 1'b1 && clk_seen === 1'b0) begin
      rise_at = $realtime;
      settled_from = (changed_at < $realtime) ? changed_at : changed_before;
      rise_open = 1'b1;
    end else if (clk === 1'b0 && clk_seen === 1'b1 && rise_open) begin
      rise_open = 1'b0;
      if (settled_from >= 0.0 && settled_from > rise_at - 2.0 * ($realtime - rise_at) * 0.999) begin
        timing_errors++;
        if (timing_errors <= 3) begin
          $error("%m: inputs changed at %0.3f, inside the cycle before the clock edge at %0.3f", settled_from, rise_at);
        end
      end
    end
    clk_seen = clk;
  end

endmodule
