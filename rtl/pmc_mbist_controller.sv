// March C- memory BIST controller. The memories are handed over from the
// functional ports once bist_mode (synchronized) is 1 and no functional
// access is in flight. A rising edge of bist_start while they are held then
// runs w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0 over addresses
// 0 to 255, one operation per cycle, in three sessions of six memories. The
// command is broadcast from registers to every collar, and each collar returns
// a fail pulse for its own memory three cycles after the broadcast.
module pmc_mbist_controller
  import pmc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                bist_mode_sync,
  input  logic                functional_busy,
  input  logic                bist_start,
  output logic                bist_ce,
  output logic                bist_we,
  output logic [7:0]          bist_addr,
  output logic                bist_data,
  output logic [MEMORIES-1:0] bist_select,
  input  logic [MEMORIES-1:0] mem_fail,
  output logic                bist_done,
  output logic                bist_fail,
  output logic [MEMORIES-1:0] result_fail,
  output logic                running,
  output logic                memory_held
);

  localparam int SESSIONS = 3;
  localparam int LAST_ELEMENT = 5;
  localparam logic [1:0] RETURN_WAIT = 2'd3;

  // Memory handover. When bist_mode falls the sequencer stops at once, and
  // the memories stay held until the last issued operation has passed the
  // broadcast and collar registers and its read has been compared.
  logic       bist_on;
  logic [1:0] return_count;

  assign bist_on = bist_mode_sync && memory_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_held <= 1'b0;
      return_count <= '0;
    end else if (!memory_held) begin
      memory_held <= bist_mode_sync && !functional_busy;
      return_count <= '0;
    end else if (bist_mode_sync) begin
      return_count <= '0;
    end else if (return_count == RETURN_WAIT) begin
      memory_held <= 1'b0;
    end else begin
      return_count <= return_count + 2'd1;
    end
  end

  // Start edge
  logic start_sample;
  logic start_seen;
  logic start;

  always_ff @(posedge clk) begin
    start_sample <= bist_start;
    start_seen <= start_sample;
  end

  assign start = bist_on && start_sample && !start_seen;

  // Sequencer state: the operation issued next
  logic       active;
  logic [1:0] session;
  logic [2:0] element;
  logic       phase;
  logic [7:0] address;

  // Operation decode
  logic paired;
  logic down;
  logic op_write;
  logic op_data;
  logic word_done;
  logic sweep_done;
  logic last_op;

  assign paired = element != 3'd0 && element != 3'(LAST_ELEMENT);
  assign down = element == 3'd3 || element == 3'd4;
  assign op_write = element == 3'd0 || phase;
  assign op_data = phase ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign word_done = !paired || phase;
  assign sweep_done = down ? address == 8'd0 : address == 8'hFF;
  assign last_op = word_done && sweep_done && element == 3'(LAST_ELEMENT) && session == 2'(SESSIONS - 1);

  // The sequencer takes its clear from the handover, and stays on clk with
  // the start detector
  logic sequence_nonzero;

  assign sequence_nonzero = active || session != '0 || element != '0 || phase || address != '0;

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_on) begin
      active <= 1'b0;
      session <= '0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
    end else if (start) begin
      active <= 1'b1;
      session <= '0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
    end else if (active) begin
      if (!word_done) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (!sweep_done) begin
          address <= down ? address - 8'd1 : address + 8'd1;
        end else if (element != 3'(LAST_ELEMENT)) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'h00;
        end else if (!last_op) begin
          session <= session + 2'd1;
          element <= '0;
          address <= '0;
        end else begin
          active <= 1'b0;
        end
      end
    end
  end

  // Broadcast command
  logic [MEMORIES-1:0] session_select;

  always_comb begin
    case (session)
      2'd0:    session_select = 18'h0003F;
      2'd1:    session_select = 18'h00FC0;
      default: session_select = 18'h3F000;
    endcase
  end

  // With the sequencer state at 0 every broadcast register loads 0; the
  // gate also opens in reset, so that the registers leave reset known
  logic broadcast_enable;
  logic broadcast_clk;

  assign broadcast_enable = !rst_n || sequence_nonzero || bist_ce || bist_we || bist_addr != '0 || bist_data
                            || bist_select != '0;

  pmc_clock_gate u_broadcast_gate (
    .clk     (clk),
    .enable  (broadcast_enable),
    .scan_en (scan_en),
    .gclk    (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_select <= '0;
    end else begin
      bist_ce <= active;
      bist_we <= active && op_write;
      bist_addr <= address;
      bist_data <= op_data;
      bist_select <= active ? session_select : '0;
    end
  end

  // Last compare: broadcast, collar, macro and compare registers
  logic [3:0] drain;

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_on || start) begin
      drain <= '0;
    end else begin
      drain <= {drain[2:0], active && last_op};
    end
  end

  // Results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_fail <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      running <= 1'b0;
    end else if (start) begin
      result_fail <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      running <= 1'b1;
    end else begin
      result_fail <= result_fail | mem_fail;
      if (drain[3]) begin
        bist_done <= 1'b1;
        bist_fail <= |(result_fail | mem_fail);
        running <= 1'b0;
      end else if (!bist_on) begin
        running <= 1'b0;
      end
    end
  end

  // Invariants, not judged in the two edges that a random start can run before reset
  a_six_at_most: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) {$past(rst_n), $past(rst_n, 2)} !== 2'b11 || $countones(bist_select) <= 6);
  a_select_with_command: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) {$past(rst_n), $past(rst_n, 2)} !== 2'b11 || bist_select == '0 || bist_ce);

endmodule
