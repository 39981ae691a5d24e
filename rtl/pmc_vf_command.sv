// Clock ratio commands and the shared regulator channel
//
// Each domain keeps a goal (the latest target), the index and ratio it last
// sent, the voltage code the regulator last accepted and a settle timer. A
// ratio goes out when it differs from the last one and is safe, a rise in
// voltage code asks for a first regulator command and a fall for a follow-up
// command once the ratio is out. One regulator command is presented at a
// time, first commands ahead of follow-ups, round-robin among the domains.
module pmc_vf_command
  import pmc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      limit_en,
  input  logic [15:0]               settle,
  input  logic                      target_valid,
  input  logic [DOMAINS-1:0][4:0]   target_index,
  input  logic [DOMAINS-1:0][7:0]   target_code,
  input  logic [DOMAINS-1:0][7:0]   target_ratio,
  output logic [39:0]               vf_index,
  output logic [63:0]               vf_ratio,
  output logic [7:0]                vf_valid,
  output logic [15:0]               vreg_cmd,
  output logic                      vreg_valid,
  input  logic                      vreg_ready,
  output logic [DOMAINS-1:0][4:0]   sent_index
);

  // Domain state
  logic [DOMAINS-1:0][4:0]  goal_index;
  logic [DOMAINS-1:0][7:0]  goal_code;
  logic [DOMAINS-1:0][7:0]  goal_ratio;
  logic [DOMAINS-1:0]       goal_valid;
  logic [DOMAINS-1:0][4:0]  sent_point;
  logic [DOMAINS-1:0][7:0]  sent_ratio;
  logic [DOMAINS-1:0]       sent_valid;
  logic [DOMAINS-1:0][7:0]  accepted_code;
  logic [DOMAINS-1:0]       known;
  logic [DOMAINS-1:0][15:0] settle_timer;

  // Comparisons of the goal with the sent and accepted state, registered
  // from next-state values so that the channel choice starts from flops
  logic [DOMAINS-1:0]       code_up;
  logic [DOMAINS-1:0]       code_down;
  logic [DOMAINS-1:0]       ratio_same;
  logic [DOMAINS-1:0]       ratio_up;
  logic [DOMAINS-1:0]       settled;

  // Channel
  logic [2:0]               served_last;
  logic [2:0]               presented_domain;
  logic [DOMAINS-1:0]       presented;
  logic                     accept;
  logic                     channel_free;

  assign presented_domain = vreg_cmd[15:13];
  assign accept = vreg_valid && vreg_ready;
  assign channel_free = !vreg_valid || vreg_ready;

  for (genvar d = 0; d < DOMAINS; d++) begin : g_presented
    assign presented[d] = vreg_valid && presented_domain == 3'(d);
  end

  // Ratio commands
  // A ratio no higher than the last one is always safe. A higher one waits
  // until no command of the domain is presented, the supply has settled and
  // the regulator holds a code at least as high as the goal's. Before the
  // first ratio after reset nothing is known, and it goes out at once.
  logic [DOMAINS-1:0] ratio_safe;
  logic [DOMAINS-1:0] ratio_send;

  for (genvar d = 0; d < DOMAINS; d++) begin : g_ratio
    assign ratio_safe[d] = !sent_valid[d] || !ratio_up[d]
                           || (!presented[d] && settled[d] && known[d] && !code_up[d]);
    assign ratio_send[d] = limit_en && goal_valid[d] && !ratio_same[d] && ratio_safe[d];
  end

  // Domains wanting the regulator
  // Until the regulator has accepted a command of the domain its code is
  // unknown, so every command is a follow-up with the goal's code. It waits
  // only for a ratio that is about to go out.
  logic [DOMAINS-1:0] want_first;
  logic [DOMAINS-1:0] want_follow;

  for (genvar d = 0; d < DOMAINS; d++) begin : g_want
    assign want_first[d] = goal_valid[d] && !presented[d] && known[d] && code_up[d];
    assign want_follow[d] = goal_valid[d] && !presented[d]
                            && (known[d] ? code_down[d] && ratio_same[d]
                                         : sent_valid[d] && (ratio_same[d] || ratio_up[d]));
  end

  // Round-robin choice, starting after the domain served last
  logic [DOMAINS-1:0] want;
  logic [DOMAINS-1:0] after_last;
  logic [DOMAINS-1:0] upper;
  logic [DOMAINS-1:0] pool;
  logic [DOMAINS-1:0] grant;
  logic [2:0]         grant_domain;

  always_comb begin
    want = (want_first != '0) ? want_first : want_follow;
    after_last = ~((DOMAINS'(2) << served_last) - DOMAINS'(1));
    upper = want & after_last;
    pool = (upper != '0) ? upper : want;
    grant = pool & (~pool + DOMAINS'(1));
    grant_domain = '0;
    for (int d = 0; d < DOMAINS; d++) begin
      if (grant[d]) begin
        grant_domain = 3'(d);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vreg_valid <= 1'b0;
    end else if (channel_free) begin
      vreg_valid <= limit_en && want != '0;
    end
  end

  // Command word, clocked when a command is taken
  logic command_enable;
  logic command_clk;

  assign command_enable = !rst_n || (channel_free && limit_en && want != '0);

  pmc_clock_gate u_command_gate (
    .clk     (clk),
    .enable  (command_enable),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      vreg_cmd <= '0;
      served_last <= 3'(DOMAINS - 1);
    end else if (channel_free) begin
      if (limit_en && want != '0) begin
        vreg_cmd <= {grant_domain, goal_index[grant_domain], goal_code[grant_domain]};
        served_last <= grant_domain;
      end
    end
  end

  // Goals of all domains, clocked when targets arrive
  logic goal_enable;
  logic goal_clk;

  assign goal_enable = !rst_n || target_valid;

  pmc_clock_gate u_goal_gate (
    .clk     (clk),
    .enable  (goal_enable),
    .scan_en (scan_en),
    .gclk    (goal_clk)
  );

  // Domain registers
  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    logic        accepted_now;
    logic [4:0]  goal_index_next;
    logic [7:0]  goal_code_next;
    logic [7:0]  goal_ratio_next;
    logic [4:0]  sent_point_next;
    logic [7:0]  sent_ratio_next;
    logic        sent_valid_next;
    logic [7:0]  accepted_code_next;
    logic [15:0] settle_timer_next;

    assign accepted_now = accept && presented[d];

    assign goal_index_next = target_valid ? target_index[d] : goal_index[d];
    assign goal_code_next = target_valid ? target_code[d] : goal_code[d];
    assign goal_ratio_next = target_valid ? target_ratio[d] : goal_ratio[d];
    assign sent_point_next = ratio_send[d] ? goal_index[d] : sent_point[d];
    assign sent_ratio_next = ratio_send[d] ? goal_ratio[d] : sent_ratio[d];
    assign sent_valid_next = sent_valid[d] || ratio_send[d];
    assign accepted_code_next = accepted_now ? vreg_cmd[7:0] : accepted_code[d];

    always_comb begin
      if (accepted_now) begin
        settle_timer_next = settle;
      end else if (settle_timer[d] != '0) begin
        settle_timer_next = settle_timer[d] - 16'd1;
      end else begin
        settle_timer_next = '0;
      end
    end

    // Goal
    always_ff @(posedge goal_clk) begin
      if (!rst_n) begin
        goal_index[d] <= '0;
        goal_code[d] <= '0;
        goal_ratio[d] <= '0;
        goal_valid[d] <= 1'b0;
      end else begin
        goal_index[d] <= goal_index_next;
        goal_code[d] <= goal_code_next;
        goal_ratio[d] <= goal_ratio_next;
        goal_valid[d] <= goal_valid[d] || target_valid;
      end
    end

    // Sent ratio, clocked when a ratio goes out
    logic sent_enable;
    logic sent_clk;

    assign sent_enable = !rst_n || ratio_send[d];

    pmc_clock_gate u_sent_gate (
      .clk     (clk),
      .enable  (sent_enable),
      .scan_en (scan_en),
      .gclk    (sent_clk)
    );

    always_ff @(posedge sent_clk) begin
      if (!rst_n) begin
        sent_point[d] <= '0;
        sent_ratio[d] <= '0;
        sent_valid[d] <= 1'b0;
      end else begin
        sent_point[d] <= sent_point_next;
        sent_ratio[d] <= sent_ratio_next;
        sent_valid[d] <= sent_valid_next;
      end
    end

    // Accepted code, clocked when the regulator takes a command of the domain
    logic accepted_enable;
    logic accepted_clk;

    assign accepted_enable = !rst_n || accepted_now;

    pmc_clock_gate u_accepted_gate (
      .clk     (clk),
      .enable  (accepted_enable),
      .scan_en (scan_en),
      .gclk    (accepted_clk)
    );

    always_ff @(posedge accepted_clk) begin
      if (!rst_n) begin
        accepted_code[d] <= '0;
        known[d] <= 1'b0;
      end else begin
        accepted_code[d] <= accepted_code_next;
        known[d] <= known[d] || accepted_now;
      end
    end

    // Settle timer, clocked from an accepted command until it is back at zero
    logic settle_timer_enable;
    logic settle_timer_clk;

    assign settle_timer_enable = !rst_n || accepted_now || settle_timer[d] != '0;

    pmc_clock_gate u_settle_timer_gate (
      .clk     (clk),
      .enable  (settle_timer_enable),
      .scan_en (scan_en),
      .gclk    (settle_timer_clk)
    );

    always_ff @(posedge settle_timer_clk) begin
      if (!rst_n) begin
        settle_timer[d] <= '0;
      end else begin
        settle_timer[d] <= settle_timer_next;
      end
    end

    // Ratio pulse and flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        vf_valid[d] <= 1'b0;
        code_up[d] <= 1'b0;
        code_down[d] <= 1'b0;
        ratio_same[d] <= 1'b0;
        ratio_up[d] <= 1'b0;
        settled[d] <= 1'b1;
      end else begin
        vf_valid[d] <= ratio_send[d];
        code_up[d] <= goal_code_next > accepted_code_next;
        code_down[d] <= goal_code_next < accepted_code_next;
        ratio_same[d] <= sent_valid_next && goal_index_next == sent_point_next
                         && goal_ratio_next == sent_ratio_next;
        ratio_up[d] <= goal_ratio_next > sent_ratio_next;
        settled[d] <= settle_timer_next == '0;
      end
    end
  end

  assign vf_index = sent_point;
  assign vf_ratio = sent_ratio;
  assign sent_index = sent_point;

  // Ordering rules. The safe ratio waits out the two edges a random start can run before reset
  // No ratio above the last one is sent unless no command of the domain is
  // presented, the supply has settled and the goal's code is at most the
  // last accepted one. These use the plain state, not the registered flags.
  for (genvar d = 0; d < DOMAINS; d++) begin : g_check
    a_ratio_safe : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      {$past(rst_n), $past(rst_n, 2)} !== 2'b11 || !(vf_valid[d] && $past(sent_valid[d]) && vf_ratio[8*d +: 8] > $past(vf_ratio[8*d +: 8]))
      || $past(!presented[d] && settle_timer[d] == '0 && known[d]
               && goal_code[d] <= accepted_code[d]));
  end

  a_command_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !$past(vreg_valid && !vreg_ready) || (vreg_valid && vreg_cmd == $past(vreg_cmd)));

endmodule
