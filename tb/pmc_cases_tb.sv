// Bench of the memory BIST, reset and test mode cases, driven at the pins
module pmc_cases_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Ports
  logic         clk = 0;
  logic         ring_clk = 0;
  logic         rst_n = 0;
  logic         ring_rst_n = 0;
  logic [255:0] evt_count = '0;
  logic [7:0]   idle_clkstop_req;
  logic [7:0]   idle_flush_req;
  logic [7:0]   idle_pgate_req;
  logic [7:0]   idle_clkstop_ack = '0;
  logic [7:0]   idle_flush_ack = '0;
  logic [7:0]   idle_pgate_ack = '0;
  logic [39:0]  vf_index;
  logic [63:0]  vf_ratio;
  logic [7:0]   vf_valid;
  logic [15:0]  vreg_cmd;
  logic         vreg_valid;
  logic         vreg_ready = 1;
  logic [79:0]  therm_temp = '0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 0;
  logic         ring_in_valid = 0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         ring_out_valid;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         bist_mode = 0;
  logic         bist_start = 0;
  logic         bist_done;
  logic         bist_fail;

  pmc dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .evt_count        (evt_count),
    .idle_clkstop_req (idle_clkstop_req),
    .idle_flush_req   (idle_flush_req),
    .idle_pgate_req   (idle_pgate_req),
    .idle_clkstop_ack (idle_clkstop_ack),
    .idle_flush_ack   (idle_flush_ack),
    .idle_pgate_ack   (idle_pgate_ack),
    .vf_index         (vf_index),
    .vf_ratio         (vf_ratio),
    .vf_valid         (vf_valid),
    .vreg_cmd         (vreg_cmd),
    .vreg_valid       (vreg_valid),
    .vreg_ready       (vreg_ready),
    .therm_temp       (therm_temp),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .ring_out_valid   (ring_out_valid),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .bist_mode        (bist_mode),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // Register ring
  localparam logic [3:0] NODE = 4'd3;
  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;
  localparam logic [3:0] OP_RESULT = 4'h3;

  localparam logic [7:0] ST_ACCEPTED = 8'h01;
  localparam logic [7:0] ST_BUSY = 8'h02;
  localparam logic [7:0] ST_DONE = 8'h03;
  localparam logic [7:0] ST_ERROR = 8'h04;
  localparam logic [7:0] ST_PENDING = 8'h05;

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CONTROL = 16'h0001;
  localparam logic [15:0] A_STATUS = 16'h0002;
  localparam logic [15:0] A_REQ_INDEX = 16'h0010;
  localparam logic [15:0] A_ESTIMATE = 16'h0040;
  localparam logic [15:0] A_POINT = 16'h0048;
  localparam logic [15:0] A_BIST_RESULT = 16'h0060;
  localparam logic [15:0] A_TELEMETRY_PTR = 16'h0061;
  localparam logic [15:0] A_WEIGHT = 16'h1000;
  localparam logic [15:0] A_TELEMETRY = 16'h2000;
  localparam logic [15:0] A_ACTIVE = 16'h3000;
  localparam logic [15:0] A_SHADOW = 16'h3040;

  localparam logic [31:0] BLOCK_ID = 32'h504D_4331;

  // BIST run length, counted from the edge that first samples bist_start
  // at 1: the start edge, three sessions of March C- (ten operations per
  // word over 256 words) and the four-stage drain to bist_done
  localparam int SESSION_CYCLES = 10 * 256;
  localparam int RUN_CYCLES = 1 + 3 * SESSION_CYCLES + 4;
  localparam int CYCLE_LIMIT = 9000;

  // Run control
  string test_name = "sessions";
  real period_ns = 1.0;
  int error_count = 0;
  int checks = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL t=%0t: %s", $time, message);
  endfunction

  function automatic void check(bit ok, string message);
    checks++;
    if (!ok) fail(message);
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock stays 0.3 ns off the clk edges at the usual periods,
  // since coincident edges race in a zero-delay simulation
  initial begin
    #2.3;
    forever begin
      ring_clk = 1;
      #2.0;
      ring_clk = 0;
      #2.0;
    end
  end

  // Ring output, one packet at a time
  logic [63:0] reply_word = '0;
  int reply_bytes = 8;
  int replies = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_out_frame === 1'b1) reply_bytes = 0;
      if (reply_bytes < 8) begin
        reply_word = {reply_word[55:0], ring_out_data};
        reply_bytes++;
        if (reply_bytes == 8) replies++;
      end
    end
  end

  // One packet in, bytes back to back, and the packet that comes back
  task automatic ring_packet(input logic [3:0] op, input logic [15:0] address, input logic [31:0] data,
                             output logic [63:0] reply);
    logic [63:0] packet = {NODE, op, address, data, 8'h00};
    int replies_before = replies;
    int waited = 0;
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_frame = (i == 0);
      ring_in_data = packet[63 - 8 * i -: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_frame = 0;
    ring_in_data = '0;
    while (replies == replies_before && waited < 16) begin
      @(negedge ring_clk);
      waited++;
    end
    reply = reply_word;
    if (replies == replies_before) begin
      fail($sformatf("ring packet %0h to %04h did not come back", op, address));
      reply = '0;
    end
  endtask

  // A read or write over the ring: the request until it is accepted, then
  // RESULT until the request has completed
  task automatic ring_access(input logic [3:0] op, input logic [15:0] address, input logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] read_data);
    logic [63:0] reply;
    status = ST_BUSY;
    read_data = '0;
    for (int attempt = 0; attempt < 40 && status == ST_BUSY; attempt++) begin
      ring_packet(op, address, data, reply);
      status = reply[7:0];
    end
    if (status != ST_ACCEPTED) begin
      fail($sformatf("request %0h to %04h answered %02h", op, address, status));
      return;
    end
    ring_result(op, address, status, read_data);
  endtask

  // RESULT until the accepted request has completed
  task automatic ring_result(input logic [3:0] op, input logic [15:0] address,
                             output logic [7:0] status, output logic [31:0] read_data);
    logic [63:0] reply;
    status = ST_PENDING;
    for (int attempt = 0; attempt < 40 && status == ST_PENDING; attempt++) begin
      repeat (2) @(negedge ring_clk);
      ring_packet(OP_RESULT, '0, '0, reply);
      status = reply[7:0];
    end
    read_data = reply[39:8];
    if (status != ST_DONE && status != ST_ERROR)
      fail($sformatf("RESULT of request %0h to %04h answered %02h", op, address, status));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    ring_access(OP_READ, address, '0, status, data);
    check(status == ST_DONE, $sformatf("read of %04h completed with %02h", address, status));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] status;
    logic [31:0] unused;
    ring_access(OP_WRITE, address, data, status, unused);
    check(status == ST_DONE, $sformatf("write of %04h completed with %02h", address, status));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] want);
    logic [31:0] value;
    reg_read(address, value);
    check((value & mask) == want, $sformatf("%04h read %08h, expected %08h under mask %08h", address, value, want, mask));
  endtask

  // Edges of clk, and the edge R that first sampled rst_n high after the
  // last main reset. Interval n starts at edge R + 2 + 64n.
  longint clk_edges = 0;
  longint release_edge = 0;

  always @(posedge clk) clk_edges++;

  // Cycle of the interval that the coming edge ends
  function automatic int coming_cycle();
    return int'((clk_edges + 1 - release_edge - 2) % 64);
  endfunction

  task automatic wait_for_cycle(input int cycle);
    do @(negedge clk); while (coming_cycle() != cycle);
  endtask

  // At least 16 clk and 4 ring cycles, with some margin
  function automatic int reset_cycles();
    int cycles = int'(16.0 / period_ns) + 1;
    if (cycles < 16) cycles = 16;
    return cycles + 8;
  endfunction

  // Power-on reset, both resets together
  task automatic power_on();
    rst_n = 0;
    ring_rst_n = 0;
    repeat (reset_cycles()) @(negedge clk);
    rst_n = 1;
    ring_rst_n = 1;
    release_edge = clk_edges + 1;
    repeat (16) @(negedge clk);
    expect_read(A_ID, '1, BLOCK_ID);
  endtask

  // Cycles from the edge that first samples the bist_start set now until
  // bist_done is 1, at most limit
  task automatic raise_start_and_wait(input int limit, output int cycles);
    @(negedge clk);
    bist_start = 1;
    @(negedge clk);
    cycles = 0;
    while (bist_done !== 1'b1 && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  // After a clean run: done, nothing running and no failed memory
  task automatic expect_result_clean(string case_name);
    logic [31:0] value;
    reg_read(A_BIST_RESULT, value);
    check(value == 32'h4000_0000, $sformatf("%s: BIST_RESULT %08h after the run, expected done alone", case_name, value));
  endtask

  // Design review DR-36: bist_start already high when bist_mode rises
  // starts nothing, and only a new edge of bist_start starts a run
  task automatic case_held_start();
    int cycles;
    int done_seen = 0;
    logic [31:0] value;

    @(negedge clk);
    bist_start = 1;
    repeat (8) @(negedge clk);
    bist_mode = 1;

    // No run over 9,500 cycles, and none running midway
    fork
      for (int i = 0; i < CYCLE_LIMIT + 500; i++) begin
        @(negedge clk);
        if (bist_done !== 1'b0 || bist_fail !== 1'b0) done_seen++;
      end
      begin
        repeat (200) @(negedge clk);
        reg_read(A_BIST_RESULT, value);
        check(value == '0, $sformatf("held start: BIST_RESULT %08h with bist_start high before bist_mode", value));
      end
    join
    check(done_seen == 0, $sformatf("held start: bist_done or bist_fail high in %0d cycles after bist_mode rose", done_seen));

    // A fresh edge, with bist_start then held
    bist_start = 0;
    repeat (4) @(negedge clk);
    raise_start_and_wait(CYCLE_LIMIT, cycles);
    if (bist_done === 1'b1) $display("held start: run ended %0d cycles after the new edge of bist_start", cycles);
    check(bist_done === 1'b1, $sformatf("held start: no bist_done within %0d cycles of a new edge", CYCLE_LIMIT));
    check(bist_fail === 1'b0, "held start: bist_fail high on clean memories");
    repeat (100) @(negedge clk);
    check(bist_done === 1'b1 && bist_fail === 1'b0, "held start: bist_done or bist_fail changed after the run");
    expect_result_clean("held start");
  endtask

  // Design review DR-35: a whole run through the three sessions, then the
  // design back at work
  task automatic case_sessions();
    int cycles;
    logic [7:0] status;
    logic [31:0] value;

    @(negedge clk);
    bist_mode = 1;
    repeat (8) @(negedge clk);

    // Run from a short start pulse, read over the ring midway
    fork
      raise_start_and_wait(CYCLE_LIMIT, cycles);
      begin
        repeat (4) @(negedge clk);
        bist_start = 0;
        repeat (SESSION_CYCLES) @(negedge clk);
        reg_read(A_BIST_RESULT, value);
        check(value[31:30] == 2'b10 && value[17:0] == '0, $sformatf("sessions: BIST_RESULT %08h midway", value));
        ring_access(OP_READ, A_WEIGHT + 16'h0100 * 3, '0, status, value);
        check(status == ST_ERROR, $sformatf("sessions: weight read during BIST completed with %02h", status));
        expect_read(A_STATUS, 32'h0000_0004, 32'h0000_0004);
      end
    join
    $display("sessions: run of %0d cycles", cycles);
    check(cycles == RUN_CYCLES, $sformatf("sessions: run took %0d cycles, three sessions take %0d", cycles, RUN_CYCLES));
    check(bist_done === 1'b1 && bist_fail === 1'b0, "sessions: run ended without bist_done, or with bist_fail");
    expect_result_clean("sessions");

    // Functional mode again
    @(negedge clk);
    bist_mode = 0;
    repeat (8) @(negedge clk);
    check(bist_done === 1'b1, "sessions: bist_done fell with bist_mode");
    expect_read(A_STATUS, 32'h0000_000C, '0);
    expect_read(A_ID, '1, BLOCK_ID);
    reg_write(A_REQ_INDEX + 5, 32'd17);
    expect_read(A_REQ_INDEX + 5, '1, 32'd17);
    reg_write(A_CONTROL, 32'h0);
    expect_read(A_CONTROL, '1, '0);

    // One memory of each session reads the 0 that March C- leaves, and
    // takes a write again
    expect_read(A_WEIGHT + 16'h0100 * 2 + 16'h0021, '1, '0);
    expect_read(A_WEIGHT + 16'h0100 * 7 + 16'h00F0, '1, '0);
    expect_read(A_TELEMETRY + 16'h0100 * 1 + 16'h0042, '1, '0);
    expect_read(A_SHADOW + 16'h003F, '1, '0);
    reg_write(A_WEIGHT + 16'h0100 * 2 + 16'h0021, 32'hA5C3_3C5A);
    expect_read(A_WEIGHT + 16'h0100 * 2 + 16'h0021, '1, 32'hA5C3_3C5A);
    reg_write(A_SHADOW + 16'h003F, 32'h0ABC_DEF1);
    expect_read(A_SHADOW + 16'h003F, '1, 32'h0ABC_DEF1);
  endtask

  // V-F points 0 to 7 of each half, loaded into both tables, with codes
  // and ratios rising with the point
  function automatic int half_of(int domain);
    return (domain == 6) ? 1 : 0;
  endfunction

  function automatic logic [7:0] point_code(int half, int point);
    return 8'(8'h40 + 8 * point + 4 * half);
  endfunction

  function automatic logic [7:0] point_ratio(int half, int point);
    return 8'(8'h10 + 4 * point + 2 * half);
  endfunction

  function automatic logic [27:0] point_word(int half, int point);
    return {point_code(half, point), point_ratio(half, point), 12'(12'h100 + point)};
  endfunction

  // Weights of point 0, counter j of domain d
  function automatic int weight_of(int domain, int counter);
    return counter + 1 + domain;
  endfunction

  // Count of counter j per cycle in the fixed pattern, in every domain
  function automatic int fixed_count(int counter);
    return counter % 3 + 1;
  endfunction

  // Event and regulator stimulus
  // Cases set these modes and the block below applies them between edges,
  // so that the regulator's acceptance is sampled with the level it sees.
  typedef enum int {EVENTS_NONE, EVENTS_RANDOM, EVENTS_FIXED} events_t;

  events_t events = EVENTS_NONE;
  bit ready_random = 0;

  // Command monitor
  bit quiet = 0;
  int quiet_errors = 0;
  bit first_watch = 0;
  bit [7:0] ratio_seen = '0;
  bit [7:0] command_seen = '0;
  bit observe_watch = 0;
  logic [7:0] observe_code;
  logic [7:0] observe_ratio;
  int ratio_count = 0;
  int taken_count = 0;
  logic [15:0] last_taken [8];

  always @(negedge clk) begin
    // Stimulus for the coming edge
    for (int w = 0; w < 8; w++) begin
      logic [31:0] word;
      case (events)
        EVENTS_RANDOM: begin
          word = $urandom();
          word = word | (~word & ~(word >> 1) & 32'h5555_5555);
        end
        EVENTS_FIXED: begin
          for (int j = 0; j < 16; j++) word[2*j +: 2] = 2'(fixed_count(j));
        end
        default: word = '0;
      endcase
      evt_count[32*w +: 32] = word;
    end
    vreg_ready = ready_random ? ($urandom_range(0, 3) != 0) : 1'b1;

    // No command and every command bus at 0 while the logic is in reset,
    // and after it until the limiter is enabled
    if (quiet && (vf_valid !== '0 || vreg_valid !== 1'b0 || vf_index !== '0 || vf_ratio !== '0
                  || vreg_cmd !== '0)) begin
      quiet_errors++;
      if (quiet_errors <= 3)
        fail($sformatf("reset: vf_valid %02h vreg_valid %b vf_index %010h vf_ratio %016h vreg_cmd %04h in or after reset",
                       vf_valid, vreg_valid, vf_index, vf_ratio, vreg_cmd));
    end

    // Ratio commands
    for (int d = 0; d < 8; d++) begin
      if (vf_valid[d] === 1'b1) begin
        ratio_count++;
        if (first_watch && !ratio_seen[d]) begin
          ratio_seen[d] = 1'b1;
          check(vf_index[5*d +: 5] == 5'd0 && vf_ratio[8*d +: 8] == point_ratio(half_of(d), 0),
                $sformatf("reset: first ratio of domain %0d after reset is point %0d ratio %02h, expected point 0 ratio %02h",
                          d, vf_index[5*d +: 5], vf_ratio[8*d +: 8], point_ratio(half_of(d), 0)));
        end
        if (observe_watch)
          check(vf_ratio[8*d +: 8] == observe_ratio,
                $sformatf("test mode: ratio %02h of domain %0d, the observed table word gives %02h",
                          vf_ratio[8*d +: 8], d, observe_ratio));
      end
    end

    // Regulator commands, each looked at once while it is presented
    if (vreg_valid === 1'b1) begin
      int d;
      d = int'(vreg_cmd[15:13]);
      if (first_watch && !command_seen[d]) begin
        string order;
        order = "";
        if (!ratio_seen[d]) order = " before its ratio";
        command_seen[d] = 1'b1;
        check(ratio_seen[d] && vreg_cmd == {3'(d), 5'd0, point_code(half_of(d), 0)},
              $sformatf("reset: first regulator command of domain %0d after reset is %04h%s, expected %04h after its ratio",
                        d, vreg_cmd, order, {3'(d), 5'd0, point_code(half_of(d), 0)}));
      end
      if (observe_watch)
        check(vreg_cmd[7:0] == observe_code,
              $sformatf("test mode: regulator command %04h, the observed table word gives code %02h", vreg_cmd, observe_code));
      if (vreg_ready === 1'b1) begin
        last_taken[d] = vreg_cmd;
        taken_count++;
      end
    end
  end

  // Memories for the limiter: BIST leaves every word at 0, then points 0 to
  // 7 of both halves go into both tables and the weights of point 0 into
  // every domain
  task automatic load_memories();
    int cycles;
    logic [31:0] value;

    @(negedge clk);
    bist_mode = 1;
    repeat (8) @(negedge clk);
    raise_start_and_wait(CYCLE_LIMIT, cycles);
    bist_start = 0;
    check(bist_done === 1'b1 && bist_fail === 1'b0, "load: BIST did not end clean");
    @(negedge clk);
    bist_mode = 0;
    repeat (8) @(negedge clk);

    for (int table_pass = 0; table_pass < 2; table_pass++) begin
      for (int half = 0; half < 2; half++) begin
        for (int point = 0; point < 8; point++) begin
          reg_write(A_SHADOW + 16'(32 * half + point), 32'(point_word(half, point)));
        end
      end
      reg_write(A_CONTROL, 32'h2);
      value = 32'h2;
      for (int i = 0; i < 20 && value[1]; i++) reg_read(A_STATUS, value);
      check(value[1:0] == 2'(!table_pass), $sformatf("load: STATUS %08h after swap %0d", value, table_pass + 1));
    end

    for (int d = 0; d < 8; d++) begin
      for (int pair = 0; pair < 8; pair++) begin
        reg_write(A_WEIGHT + 16'h0100 * 16'(d) + 16'(pair),
                  {16'(weight_of(d, 2 * pair + 1)), 16'(weight_of(d, 2 * pair))});
      end
    end
  endtask

  // LIMIT_EN set from the reset state: every domain's first ratio is point 0
  // and its first regulator command a follow-up with point 0's code
  task automatic start_limiter(string when);
    ratio_seen = '0;
    command_seen = '0;
    quiet = 0;
    first_watch = 1;
    reg_write(A_CONTROL, 32'h1);
    repeat (4 * 64) @(negedge clk);
    first_watch = 0;
    check(ratio_seen == '1 && command_seen == '1,
          $sformatf("%s: domains with a first ratio %02h and a first regulator command %02h, expected all",
                    when, ratio_seen, command_seen));
  endtask

  // rst_n alone, its pin falling before the edge that ends the given cycle
  // of an interval
  task automatic main_reset(input int cycle);
    wait_for_cycle(cycle);
    rst_n = 0;
    repeat (3) @(negedge clk);
    quiet = 1;
    repeat (reset_cycles() - 3) @(negedge clk);
    rst_n = 1;
    release_edge = clk_edges + 1;
  endtask

  // Estimate of interval 0 after a reset, read while the estimate registers
  // hold it, from edge R + 16 to edge R + 80. The bridge takes a request
  // from edge R on, and one sent then lands about 35 ns later, so we send it
  // 12 ns after R to leave about 30 ns on either side at 1.0 ns.
  task automatic read_first_estimate(input int domain, output logic [31:0] value);
    logic [63:0] reply;
    logic [7:0] status;
    @(posedge clk);
    #12;
    ring_packet(OP_READ, A_ESTIMATE + 16'(domain), '0, reply);
    if (reply[7:0] != ST_ACCEPTED) begin
      fail($sformatf("reset: read of ESTIMATE %0d at the release answered %02h", domain, reply[7:0]));
      value = '0;
      return;
    end
    ring_result(OP_READ, A_ESTIMATE + 16'(domain), status, value);
    check(status == ST_DONE, $sformatf("reset: read of ESTIMATE %0d completed with %02h", domain, status));
  endtask

  // Interval 0 counts the samples from edge R + 2 up to the domain's slot of
  // each pair, so pair p contributes p samples at eight lanes
  function automatic longint fixed_first_estimate(int domain);
    longint total = 0;
    for (int j = 0; j < 16; j++) total += longint'((j / 2) * fixed_count(j) * weight_of(domain, j));
    return total;
  endfunction

  // One round: events on every counter and commands moving, domain 7 up
  // and back to point 0, then rst_n. The logic enters reset in cycle 40,
  // clear of the read slots, and the events stop a few cycles before, since
  // a count or a read at the reset edge would open a counter's gate anyway
  // and hide a counter that reset no longer clears. With fixed events
  // through the reset instead, the round checks that the read of the first
  // estimate lands in its interval.
  task automatic reset_round(input int domain, input bit control);
    logic [31:0] value;
    int taken_before = taken_count;
    string name = control ? "reset control" : $sformatf("reset of domain %0d", domain);

    events = EVENTS_RANDOM;
    ready_random = 1;
    reg_write(A_REQ_INDEX + 7, 32'd2);
    repeat (3 * 64) @(negedge clk);
    reg_write(A_REQ_INDEX + 7, 32'd0);
    repeat (3 * 64) @(negedge clk);
    check(taken_count > taken_before, $sformatf("%s: no regulator command before the reset", name));
    check(last_taken[7] == {3'd7, 5'd0, point_code(0, 0)},
          $sformatf("%s: last command of domain 7 before the reset %04h, expected point 0", name, last_taken[7]));

    wait_for_cycle(34);
    events = control ? EVENTS_FIXED : EVENTS_NONE;
    main_reset(38);
    ready_random = 0;

    read_first_estimate(domain, value);
    $display("%s: ESTIMATE %0d read %0d in interval 0", name, domain, value);
    if (control) begin
      check(value == 32'(fixed_first_estimate(domain)),
            $sformatf("%s: ESTIMATE %0d read %0d, interval 0 gives %0d, so the read missed the interval",
                      name, domain, value, fixed_first_estimate(domain)));
      events = EVENTS_NONE;
    end else begin
      check(value == '0, $sformatf("%s: ESTIMATE %0d read %0d in interval 0 after the reset with no events",
                                   name, domain, value));
    end
    expect_read(A_POINT + 16'(domain), '1, '0);
    expect_read(A_STATUS, '1, '0);
    expect_read(A_TELEMETRY_PTR, '1, '0);
    start_limiter(name);
  endtask

  // rst_n in the middle of activity leaves no trace: the first estimate of
  // each domain is 0 with no events, and the command state starts afresh
  task automatic case_reset_state();
    load_memories();
    start_limiter("power-on");
    reset_round(3, 1);
    for (int d = 0; d < 8; d++) reset_round(d, 0);
  endtask

  // In test mode each memory reader takes the collar's observation word,
  // the macro's write data XOR {ce, we, address}, so a ring read of table
  // word 5 returns its own data XOR 0x85. The limiter's table reads
  // then carry the write data of the active table, that of the last ring
  // access to it, so every code and ratio the limiter sends comes from
  // that word. A ring write of the shadow table must not change it.
  task automatic case_table_observe();
    logic [27:0] held = {8'h5A, 8'h67, 12'h123};
    logic [27:0] shadow_word = {8'h3C, 8'h21, 12'h456};
    logic [7:0] status;
    logic [31:0] value;
    int ratios_before;

    @(negedge clk);
    test_mode = 1;
    repeat (8) @(negedge clk);

    ring_access(OP_READ, A_ACTIVE + 16'd5, 32'(held), status, value);
    check(status == ST_DONE && value == 32'(held ^ 28'h085),
          $sformatf("test mode: active table read %02h %08h, expected the observation %08h",
                    status, value, 32'(held ^ 28'h085)));
    ring_access(OP_READ, A_SHADOW + 16'd9, 32'(held), status, value);
    check(status == ST_DONE && value == 32'(held ^ 28'h089),
          $sformatf("test mode: shadow table read %02h %08h, expected the observation %08h",
                    status, value, 32'(held ^ 28'h089)));
    repeat (2 * 64) @(negedge clk);

    observe_code = held[27:20];
    observe_ratio = held[19:12];
    observe_watch = 1;
    reg_write(A_CONTROL, 32'h1);
    repeat (6 * 64) @(negedge clk);
    check(ratio_count >= 8 * 4, $sformatf("test mode: %0d ratio commands in six intervals", ratio_count));

    ratios_before = ratio_count;
    reg_write(A_SHADOW + 16'd9, 32'(shadow_word));
    repeat (6 * 64) @(negedge clk);
    check(ratio_count - ratios_before >= 8 * 4,
          $sformatf("test mode: %0d ratio commands in six intervals after the shadow write", ratio_count - ratios_before));
    observe_watch = 0;
    reg_write(A_CONTROL, 32'h0);
    @(negedge clk);
    test_mode = 0;
  endtask

  // Watchdog
  initial begin
    int limit_ns = 100_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
    $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    #0;
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    power_on();
    case (test_name)
      "held_start": case_held_start();
      "sessions": case_sessions();
      "reset_state": case_reset_state();
      "table_observe": case_table_observe();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d checks, %0d ns", checks, longint'($time));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
