// Idle sequencer of one domain
//
// We move the domain through the clock-stop, flush and power-gate handshakes
// toward its goal, one pair at a time, each followed by its programmed wait.
// The goal comes from a written command or from automatic entry after quiet
// intervals, and is compared with the depth only between steps. A reset never
// withdraws a request: rst_n alone holds them, a power-on reset loads them
// from the acknowledges, and the depth is then read back from the levels.
module pmc_idle_sequencer
  import pmc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             power_on,
  input  logic             scan_en,
  input  logic             boundary,
  input  logic             active,
  input  logic             cmd_valid,
  input  logic             cmd_enter,
  input  logic [7:0]       auto_count,
  input  logic [5:0][11:0] timers,
  input  logic             clkstop_ack,
  input  logic             flush_ack,
  input  logic             pgate_ack,
  output logic             clkstop_req,
  output logic             flush_req,
  output logic             pgate_req,
  output logic [1:0]       depth,
  output logic             busy,
  output logic             auto_entered
);

  typedef enum logic [1:0] {
    SETTLE,
    READY,
    HANDSHAKE,
    HOLD
  } state_t;

  typedef enum logic [1:0] {
    GOAL_STAY,
    GOAL_ENTER,
    GOAL_EXIT
  } goal_t;

  // Pairs in entry order: 0 clock stop, 1 flush, 2 power gate
  logic [2:0]  request;
  logic [2:0]  request_next;
  logic [2:0]  ack_pins;
  logic [2:0]  ack_q;
  state_t      state;
  state_t      state_next;
  goal_t       goal;
  logic [1:0]  step_pair;
  logic        step_enter;
  logic        step_open;
  logic [11:0] timer;
  logic        timer_clk;

  assign ack_pins = {pgate_ack, flush_ack, clkstop_ack};

  // Acknowledges
  always_ff @(posedge clk) begin
    ack_q <= ack_pins;
  end

  // Depth given by the levels
  logic [1:0] level_depth;

  always_comb begin
    if (request[2]) begin
      level_depth = 2'd3;
    end else if (request[1]) begin
      level_depth = 2'd2;
    end else if (request[0]) begin
      level_depth = 2'd1;
    end else begin
      level_depth = 2'd0;
    end
  end

  // Step completion and turning
  logic       settled;
  logic       ack_match;
  logic       step_done;
  logic [1:0] reached_depth;
  logic       may_turn;
  logic       start_enter;
  logic       start_exit;
  logic [1:0] next_pair;
  logic       wait_over;

  assign settled = (ack_q == request);
  assign step_done = (state == HOLD) && wait_over;

  always_comb begin
    case (step_pair)
      2'd0: ack_match = (ack_q[0] == request[0]);
      2'd1: ack_match = (ack_q[1] == request[1]);
      default: ack_match = (ack_q[2] == request[2]);
    endcase
  end

  always_comb begin
    if (!step_done) begin
      reached_depth = depth;
    end else if (step_enter) begin
      reached_depth = step_pair + 2'd1;
    end else begin
      reached_depth = step_pair;
    end
  end

  assign may_turn = (state == READY) || step_done;
  assign start_enter = may_turn && (goal == GOAL_ENTER) && (reached_depth != 2'd3);
  assign start_exit = may_turn && (goal == GOAL_EXIT) && (reached_depth != 2'd0);
  assign next_pair = start_enter ? reached_depth : reached_depth - 2'd1;

  always_comb begin
    state_next = state;
    case (state)
      SETTLE: begin
        if (settled && step_open) begin
          state_next = HOLD;
        end else if (settled) begin
          state_next = READY;
        end
      end
      HANDSHAKE: begin
        if (ack_match) begin
          state_next = HOLD;
        end
      end
      default: begin
        if (start_enter || start_exit) begin
          state_next = HANDSHAKE;
        end else if (step_done) begin
          state_next = READY;
        end
      end
    endcase
  end

  always_comb begin
    request_next = request;
    if (start_enter || start_exit) begin
      request_next[next_pair] = start_enter;
    end
  end

  // Requests
  always_ff @(posedge clk) begin
    if (power_on) begin
      request <= ack_pins;
    end else if (rst_n) begin
      request <= request_next;
    end
  end

  assign clkstop_req = request[0];
  assign flush_req = request[1];
  assign pgate_req = request[2];

  // Step in progress
  // These hold through rst_n alone like the requests, so that a step cut by
  // the reset still gets its wait once its acknowledge has arrived.
  always_ff @(posedge clk) begin
    if (power_on) begin
      step_pair <= 2'd0;
      step_enter <= 1'b0;
      step_open <= 1'b0;
    end else if (rst_n) begin
      if (start_enter || start_exit) begin
        step_pair <= next_pair;
        step_enter <= start_enter;
      end
      if (state_next != SETTLE) begin
        step_open <= (state_next == HANDSHAKE) || (state_next == HOLD);
      end
    end
  end

  // Sequencer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SETTLE;
      busy <= 1'b1;
      depth <= 2'd0;
    end else begin
      state <= state_next;
      busy <= (state_next != READY);
      if (state != SETTLE) begin
        depth <= reached_depth;
      end else if (settled) begin
        depth <= level_depth;
      end
    end
  end

  // Wait timer
  // The end of the wait is registered beside the timer, one count ahead,
  // to keep the zero test out of the path into the requests. It loads under
  // the timer's own conditions and shares its clock.
  logic        timer_load;
  logic        timer_enable;
  logic [2:0]  timer_index;
  logic [11:0] timer_start;

  assign timer_load = ((state == HANDSHAKE) && ack_match)
                   || ((state == SETTLE) && settled && step_open);
  assign timer_enable = !rst_n || timer_load || ((state == HOLD) && !wait_over);
  assign timer_index = step_enter ? {1'b0, step_pair} : 3'd5 - {1'b0, step_pair};
  assign timer_start = timers[timer_index];

  pmc_clock_gate u_timer_gate (
    .clk     (clk),
    .enable  (timer_enable),
    .scan_en (scan_en),
    .gclk    (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (timer_load) begin
      timer <= timer_start;
    end else begin
      timer <= timer - 12'd1;
    end
  end

  always_ff @(posedge timer_clk) begin
    if (!rst_n) begin
      wait_over <= 1'b0;
    end else if (timer_load) begin
      wait_over <= (timer_start == '0);
    end else if ((state == HOLD) && !wait_over) begin
      wait_over <= (timer == 12'd1);
    end
  end

  // Quiet intervals
  // An interval closes one edge after the boundary, when the last active flag
  // of its samples arrives. The window flag starts cleared because the first
  // close after reset ends a partial interval. The count is compared with
  // IDLE_AUTO a cycle ahead of its use, since a close comes only every 64.
  logic       boundary_q;
  logic       eligible;
  logic       window_quiet;
  logic       interval_quiet;
  logic [7:0] quiet_count;
  logic [8:0] quiet_total;
  logic       quiet_enough;
  logic       auto_start;

  assign eligible = (goal != GOAL_ENTER)
                 && (((state == READY) && (depth == 2'd0))
                  || ((state == SETTLE) && (request == '0) && (ack_q == '0)));
  assign interval_quiet = window_quiet && !active && eligible;
  assign quiet_total = {1'b0, quiet_count} + 9'd1;
  assign auto_start = boundary_q && interval_quiet && quiet_enough;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_q <= 1'b0;
      window_quiet <= 1'b0;
      quiet_enough <= 1'b0;
    end else begin
      boundary_q <= boundary;
      quiet_enough <= (auto_count != '0) && (quiet_total >= {1'b0, auto_count});
      if (boundary_q) begin
        window_quiet <= 1'b1;
      end else begin
        window_quiet <= interval_quiet;
      end
    end
  end

  // Quiet count, clocked at interval closes
  logic quiet_count_enable;
  logic quiet_count_clk;

  assign quiet_count_enable = !rst_n
                           || (boundary_q && (!interval_quiet || auto_start || quiet_count != 8'hFF));

  pmc_clock_gate u_quiet_count_gate (
    .clk     (clk),
    .enable  (quiet_count_enable),
    .scan_en (scan_en),
    .gclk    (quiet_count_clk)
  );

  always_ff @(posedge quiet_count_clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (boundary_q) begin
      if (!interval_quiet || auto_start) begin
        quiet_count <= '0;
      end else if (quiet_count != 8'hFF) begin
        quiet_count <= quiet_total[7:0];
      end
    end
  end

  // Goal
  // A written command wins over automatic entry in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      goal <= GOAL_STAY;
      auto_entered <= 1'b0;
    end else if (cmd_valid) begin
      goal <= cmd_enter ? GOAL_ENTER : GOAL_EXIT;
      auto_entered <= 1'b0;
    end else if (auto_start) begin
      goal <= GOAL_ENTER;
      auto_entered <= 1'b1;
    end
  end

  // Invariants. The acknowledge rule waits out the two edges a random start can run before reset
  logic [2:0] request_change;

  assign request_change = request ^ request_next;

  request_waits_for_ack : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    {$past(rst_n), $past(rst_n, 2)} !== 2'b11 || (request_change & (request ^ ack_q)) == '0
  );

  one_request_at_a_time : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    (request_change & (request_change - 3'd1)) == '0
  );

endmodule
