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
  localparam logic [15:0] A_K_PKG0 = 16'h0004;
  localparam logic [15:0] A_LIMIT0 = 16'h0008;
  localparam logic [15:0] A_PKG_MARGIN = 16'h000B;
  localparam logic [15:0] A_SETTLE = 16'h000D;
  localparam logic [15:0] A_THERM_LIMIT = 16'h000E;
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

  // bist_mode ahead of bist_start: the memories are handed to BIST only once
  // every functional access in flight has ended, which can take an interval
  localparam int BIST_LEAD = 200;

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
  // since coincident edges race in a zero-delay simulation. A case can set
  // another period before the first edge.
  real ring_period_ns = 4.0;

  initial begin
    #2.3;
    forever begin
      ring_clk = 1;
      #(ring_period_ns / 2.0);
      ring_clk = 0;
      #(ring_period_ns / 2.0);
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

  // A case can hold a packet back before byte ring_hold_byte while
  // ring_hold is set. The node decides a READ or WRITE at the second ring_clk
  // edge after byte 6 is driven.
  int ring_hold_byte = -1;
  bit ring_hold = 0;
  realtime header_time = 0;
  realtime decision_time = 0;
  event byte6_sent;

  // One packet in, bytes back to back, and the packet that comes back
  task automatic ring_packet(input logic [3:0] op, input logic [15:0] address, input logic [31:0] data,
                             output logic [63:0] reply);
    logic [63:0] packet = {NODE, op, address, data, 8'h00};
    int replies_before = replies;
    int waited = 0;
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      if (i == ring_hold_byte && ring_hold) begin
        ring_in_valid = 0;
        ring_in_frame = 0;
        while (ring_hold) @(negedge ring_clk);
      end
      ring_in_valid = 1;
      ring_in_frame = (i == 0);
      ring_in_data = packet[63 - 8 * i -: 8];
      if (i == 0) header_time = $realtime;
      if (i == 6) begin
        decision_time = $realtime + 1.5 * ring_period_ns;
        -> byte6_sent;
      end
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
  realtime posedge_time = 0;

  always @(posedge clk) begin
    clk_edges++;
    posedge_time = $realtime;
  end

  // Cycle of the interval that the coming edge ends
  function automatic int coming_cycle();
    return int'((clk_edges + 1 - release_edge - 2) % 64);
  endfunction

  task automatic wait_for_cycle(input int cycle);
    do @(negedge clk); while (coming_cycle() != cycle);
  endtask

  // Interval of the coming edge
  function automatic longint interval_now();
    return (clk_edges + 1 - release_edge - 2) / 64;
  endfunction

  // A fraction of a period before the edge that ends the given cycle
  task automatic wait_before_edge(input int cycle, input real fraction);
    wait_for_cycle(cycle - 1);
    #((1.5 - fraction) * period_ns);
  endtask

  // At least 16 clk and 6 ring cycles, with some margin
  function automatic int reset_cycles();
    int cycles = int'(6.0 * ring_period_ns / period_ns) + 1;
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
    repeat (BIST_LEAD) @(negedge clk);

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
  typedef enum int {EVENTS_NONE, EVENTS_RANDOM, EVENTS_FIXED, EVENTS_ONES} events_t;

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

  // Watches of the new cases: regulator commands against the sent index,
  // commands against the loaded table, the edge at which the command buses
  // go to 0 in a main reset, and commands per interval after the step
  bit windup_watch = 0;
  int windup_errors = 0;
  bit table_watch = 0;
  int table_errors = 0;
  logic [27:0] table_word [64];
  bit entry_watch = 0;
  realtime entry_time = -1;
  int ratios_in [longint];
  int commands_in [longint];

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
        EVENTS_ONES: word = 32'h5555_5555;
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
        if (table_watch) begin
          logic [27:0] word;
          word = table_word[32 * half_of(d) + int'(vf_index[5*d +: 5])];
          checks++;
          if (vf_ratio[8*d +: 8] !== word[19:12]) begin
            table_errors++;
            if (table_errors <= 5)
              fail($sformatf("bist table: domain %0d sent index %0d with ratio %02h, the table entry has ratio %02h",
                             d, vf_index[5*d +: 5], vf_ratio[8*d +: 8], word[19:12]));
            else error_count++;
          end
        end
        if (coming_cycle() >= 17) begin
          if (ratios_in.exists(interval_now())) ratios_in[interval_now()]++;
          else ratios_in[interval_now()] = 1;
        end
      end
    end

    if (entry_watch && entry_time < 0 && vf_ratio === '0) entry_time = posedge_time;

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
      if (table_watch) begin
        logic [27:0] word;
        word = table_word[32 * half_of(d) + int'(vreg_cmd[12:8])];
        checks++;
        if (vreg_cmd[7:0] !== word[27:20]) begin
          table_errors++;
          if (table_errors <= 5)
            fail($sformatf("bist table: regulator command %04h of domain %0d, the table entry of index %0d has code %02h",
                           vreg_cmd, d, vreg_cmd[12:8], word[27:20]));
          else error_count++;
        end
      end
      if (windup_watch) begin
        checks++;
        if (vreg_cmd[12:8] > vf_index[5*d +: 5] + 5'd1) begin
          windup_errors++;
          if (windup_errors <= 3)
            fail($sformatf("cap windup: regulator command %04h for index %0d while domain %0d sends index %0d",
                           vreg_cmd, vreg_cmd[12:8], d, vf_index[5*d +: 5]));
          else error_count++;
        end
      end
      if (coming_cycle() >= 17) begin
        if (commands_in.exists(interval_now())) commands_in[interval_now()]++;
        else commands_in[interval_now()] = 1;
      end
      if (vreg_ready === 1'b1) begin
        last_taken[d] = vreg_cmd;
        taken_count++;
      end
    end
  end

  // Memories for the limiter: BIST leaves every word at 0, then points 0 to
  // 7 of both halves go into both tables and the weights of point 0 into
  // every domain
  task automatic bist_clear();
    int cycles;
    @(negedge clk);
    bist_mode = 1;
    repeat (BIST_LEAD) @(negedge clk);
    raise_start_and_wait(CYCLE_LIMIT, cycles);
    bist_start = 0;
    check(bist_done === 1'b1 && bist_fail === 1'b0, "load: BIST did not end clean");
    @(negedge clk);
    bist_mode = 0;
    repeat (8) @(negedge clk);
  endtask

  task automatic load_memories();
    logic [31:0] value;

    bist_clear();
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
  // of an interval. The logic enters reset once the ring half of the bridge
  // is in reset, about three ring cycles and three clk cycles after the
  // fall, so the command buses are judged from four of each on.
  task automatic main_reset(input int cycle);
    wait_for_cycle(cycle);
    rst_n = 0;
    fork
      begin
        #(4.0 * ring_period_ns);
        repeat (4) @(negedge clk);
        quiet = 1;
      end
      repeat (reset_cycles()) @(negedge clk);
    join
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
  // and back to point 0, then rst_n. The logic enters reset in cycle 44 to
  // 57, clear of the read slots, and the events stop well before, since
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

  // Temperatures for the next interval, set at cycle 40 of each interval.
  // With THERM_LIMIT at 0x02000200 a hot domain reads above TRIP and a cool
  // one at or below RELEASE.
  typedef enum int {TEMPS_HELD, TEMPS_COUNT, TEMPS_RANDOM_HOT, TEMPS_SWING} temps_t;

  localparam logic [9:0] TEMP_HOT = 10'h300;
  localparam logic [9:0] TEMP_COOL = 10'h100;
  localparam logic [31:0] THERM_SPLIT = 32'h0200_0200;

  temps_t temps = TEMPS_HELD;
  bit swing_hot = 0;

  // A temperature of its own for every interval and domain, never 0
  function automatic logic [9:0] count_temperature(longint interval, int domain);
    return 10'(1 + 8 * (interval % 120) + domain);
  endfunction

  always @(negedge clk) begin
    if (temps != TEMPS_HELD && coming_cycle() == 40) begin
      if (vf_index[4:0] >= 5'd20) swing_hot = 1;
      if (vf_index[4:0] <= 5'd4) swing_hot = 0;
      for (int d = 0; d < 8; d++) begin
        case (temps)
          TEMPS_COUNT: therm_temp[10*d +: 10] = count_temperature(interval_now() + 1, d);
          TEMPS_RANDOM_HOT: therm_temp[10*d +: 10] = $urandom_range(0, 1) ? TEMP_HOT : TEMP_COOL;
          default: therm_temp[10*d +: 10] = swing_hot ? TEMP_HOT : TEMP_COOL;
        endcase
      end
    end
  end

  // Writes sent one after the other without RESULT. The bridge takes a
  // request only once the last one has completed, so RESULT after the last
  // write tells whether all went through.
  task automatic ring_write_fast(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] reply;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_packet(OP_WRITE, address, data, reply);
      if (reply[7:0] == ST_ACCEPTED) return;
      if (reply[7:0] != ST_BUSY) break;
    end
    fail($sformatf("write of %04h answered %02h", address, reply[7:0]));
  endtask

  task automatic ring_write_wait(string name);
    logic [7:0] status;
    logic [31:0] unused;
    ring_result(OP_WRITE, '0, status, unused);
    check(status == ST_DONE, $sformatf("%s: the last of the writes completed with %02h", name, status));
  endtask

  // Both tables from table_word, each written as the shadow table and swapped in
  task automatic load_table_words(string name);
    logic [31:0] value;
    for (int table_pass = 0; table_pass < 2; table_pass++) begin
      for (int a = 0; a < 64; a++) ring_write_fast(A_SHADOW + 16'(a), 32'(table_word[a]));
      ring_write_wait(name);
      reg_write(A_CONTROL, 32'h2);
      value = 32'h2;
      for (int i = 0; i < 20 && value[1]; i++) reg_read(A_STATUS, value);
      check(!value[1], $sformatf("%s: table swap %0d still pending", name, table_pass + 1));
    end
  endtask

  // V-F point i: code 40 + 6i, ratio 8 + 7i, ceiling 0xFFF
  function automatic logic [27:0] rising_word(int point);
    return {8'(40 + 6 * point), 8'(8 + 7 * point), 12'hFFF};
  endfunction

  // Random codes and ceilings, and 32 different ratios in each half
  function automatic void random_table_words();
    for (int half = 0; half < 2; half++) begin
      logic [7:0] ratios [256];
      for (int i = 0; i < 256; i++) ratios[i] = 8'(i);
      for (int i = 255; i > 0; i--) begin
        int j = $urandom_range(0, i);
        logic [7:0] held = ratios[i];
        ratios[i] = ratios[j];
        ratios[j] = held;
      end
      for (int point = 0; point < 32; point++)
        table_word[32 * half + point] = {8'($urandom()), ratios[point], 12'($urandom())};
    end
  endfunction

  // LIMIT_EN set, until every domain has sent its first ratio
  task automatic start_and_wait_ratio(string name);
    int waited = 0;
    reg_write(A_CONTROL, 32'h1);
    while (vf_ratio[7:0] === 8'h00 && waited < 4 * 64) begin
      @(negedge clk);
      waited++;
    end
    check(vf_ratio[7:0] !== 8'h00, $sformatf("%s: no first ratio within four intervals of LIMIT_EN", name));
    repeat (16) @(negedge clk);
  endtask

  // Cap windup: a settle count longer than an interval, every count 1, so
  // that a domain's estimate at point i is 1,024 x (200 + 40i), and LIMIT0
  // the package sum at point 12. A cap may not step up while its domain's
  // ratio lags the target, so the caps climb with the ratios and stop at 12.
  localparam int WINDUP_SETTLE = 96;
  localparam int WINDUP_INTERVALS = 48;
  localparam longint WINDUP_LIMIT = 5_570_560;

  function automatic int windup_weight(int point);
    return 200 + 40 * point;
  endfunction

  task automatic case_cap_windup();
    logic [31:0] value;
    int pointer;
    int reached = -1;
    int point_reads = 0;
    int top_cap = 0;
    int over = 0;
    longint most = 0;
    bit running = 1;

    bist_clear();
    for (int a = 0; a < 64; a++) table_word[a] = rising_word(a % 32);
    load_table_words("cap windup");
    for (int d = 0; d < 8; d++)
      for (int a = 0; a < 256; a++)
        ring_write_fast(A_WEIGHT + 16'h0100 * 16'(d) + 16'(a), {2{16'(windup_weight(a / 8))}});
    ring_write_wait("cap windup");
    expect_read(A_WEIGHT + 16'h0100 * 5 + 16'h00C3, '1, {2{16'(windup_weight(24))}});
    reg_write(A_SETTLE, 32'(WINDUP_SETTLE));
    reg_write(A_LIMIT0, 32'(WINDUP_LIMIT));
    reg_write(A_PKG_MARGIN, 32'(WINDUP_LIMIT / 20));
    reg_write(A_K_PKG0, 32'h0);
    events = EVENTS_ONES;
    repeat (3 * 64) @(negedge clk);
    expect_read(A_ESTIMATE + 16'd2, '1, 32'(1024 * windup_weight(0)));
    expect_read(A_TELEMETRY_PTR, '1, '0);

    // The limiter for a fixed number of intervals, POINT read in turn
    windup_watch = 1;
    reg_write(A_CONTROL, 32'h1);
    fork
      begin
        repeat (WINDUP_INTERVALS * 64) @(negedge clk);
        running = 0;
      end
      while (running) begin
        int d = point_reads % 8;
        reg_read(A_POINT + 16'(d), value);
        point_reads++;
        if (int'(value[4:0]) > top_cap) top_cap = int'(value[4:0]);
        check(value[4:0] <= value[20:16] + 5'd1,
              $sformatf("cap windup: POINT %0d reads cap %0d, target %0d, sent index %0d: the cap ran ahead of the sent index",
                        d, value[4:0], value[12:8], value[20:16]));
      end
    join
    reg_write(A_CONTROL, 32'h0);
    windup_watch = 0;

    // Package sum of every interval from the telemetry, whose estimate field
    // holds these estimates exactly
    reg_read(A_TELEMETRY_PTR, value);
    pointer = int'(value[7:0]);
    check(pointer >= WINDUP_INTERVALS - 4,
          $sformatf("cap windup: %0d telemetry records in %0d intervals", pointer, WINDUP_INTERVALS));
    for (int p = 0; p < pointer; p++) begin
      longint sum = 0;
      for (int d = 0; d < 8; d++) begin
        reg_read(A_TELEMETRY + 16'h0100 * 16'(d) + 16'(p), value);
        sum += longint'(value[31:17]) << 13;
      end
      if (sum > most) most = sum;
      if (reached < 0 && sum >= WINDUP_LIMIT) reached = p;
      checks++;
      if (sum * 10 > WINDUP_LIMIT * 11) begin
        over++;
        if (over <= 3)
          fail($sformatf("cap windup: package sum %0d (%0.2f x LIMIT0) in telemetry record %0d, above 1.1 x LIMIT0",
                         sum, real'(sum) / real'(WINDUP_LIMIT), p));
        else error_count++;
      end
    end
    check(over <= 3, $sformatf("cap windup: the package sum was above 1.1 x LIMIT0 in %0d records", over));
    $display("cap windup: %0d POINT reads, highest cap %0d, package sum first at LIMIT0 in record %0d, at most %0.3f x LIMIT0",
             point_reads, top_cap, reached, real'(most) / real'(WINDUP_LIMIT));
    check(reached >= 0, $sformatf("cap windup: the package sum never reached LIMIT0 in %0d records", pointer));
  endtask

  // Stops by bist_mode around the points at which the fault left fail bits
  // of good memories: the first compares of each read element
  task automatic case_bist_stop();
    int centres [6] = '{259, 263, 779, 1283, 1795, 2307};
    bit tried [int];
    int stops = 0;
    logic [31:0] value;

    for (int c = 0; c < 6; c++) begin
      for (int n = centres[c] - 6; n <= centres[c] + 6; n++) begin
        if (tried.exists(n)) continue;
        tried[n] = 1;
        @(negedge clk);
        bist_mode = 1;
        repeat (BIST_LEAD) @(negedge clk);
        bist_start = 1;
        fork
          begin
            repeat (n + 1) @(negedge clk);
            bist_mode = 0;
            bist_start = 0;
          end
          begin
            repeat (20) @(negedge clk);
            reg_read(A_BIST_RESULT, value);
            check(value[31], $sformatf("bist stop: BIST_RESULT %08h before the stop at %0d cycles, expected a run", value, n));
          end
        join
        repeat (20) @(negedge clk);
        reg_read(A_BIST_RESULT, value);
        check(value[17:0] == '0 && !value[30] && bist_done === 1'b0,
              $sformatf("bist stop: BIST_RESULT %08h, bist_done %b after bist_mode fell %0d cycles after the start edge, expected no fail bit and no done",
                        value, bist_done, n));
        stops++;
      end
    end
    $display("bist stop: %0d stops", stops);
  endtask

  // Ring memory accesses with bist_mode rising while they cross. Each one
  // must complete with its effect, or with ERROR and nothing changed.
  localparam int ACCESS_HOLD = 40;
  localparam int ACCESS_FIRST = 4;
  localparam int ACCESS_LAST = 44;

  task automatic case_bist_access();
    string kind_name [4] = '{"weight write", "weight read", "telemetry read", "active table read"};
    logic [31:0] weight_known [8][64];
    logic [31:0] telemetry_known [8][16];
    int records;
    int done_count [4] = '{0, 0, 0, 0};
    int error_count_of [4] = '{0, 0, 0, 0};
    logic [31:0] value;

    bist_clear();
    random_table_words();
    load_table_words("bist access");
    for (int d = 0; d < 8; d++) begin
      for (int a = 0; a < 64; a++) begin
        weight_known[d][a] = $urandom() | 32'h0100_0100;
        ring_write_fast(A_WEIGHT + 16'h0100 * 16'(d) + 16'(64 + a), weight_known[d][a]);
      end
    end
    ring_write_wait("bist access");

    // Telemetry records with a temperature of their own, then read back
    temps = TEMPS_COUNT;
    repeat (2 * 64) @(negedge clk);
    reg_write(A_CONTROL, 32'h1);
    repeat (14 * 64) @(negedge clk);
    reg_write(A_CONTROL, 32'h0);
    temps = TEMPS_HELD;
    reg_read(A_TELEMETRY_PTR, value);
    records = int'(value[7:0]);
    check(records >= 12, $sformatf("bist access: %0d telemetry records", records));
    if (records > 16) records = 16;
    for (int d = 0; d < 8; d++)
      for (int a = 0; a < records; a++)
        reg_read(A_TELEMETRY + 16'h0100 * 16'(d) + 16'(a), telemetry_known[d][a]);

    events = EVENTS_RANDOM;
    for (int kind = 0; kind < 4; kind++) begin
      for (int delay = ACCESS_FIRST; delay <= ACCESS_LAST; delay++) begin
        logic [15:0] address;
        logic [31:0] data = '0;
        logic [31:0] want;
        logic [31:0] result_data;
        logic [63:0] reply;
        logic [7:0] status;
        logic [3:0] op = (kind == 0) ? OP_WRITE : OP_READ;
        int d = delay % 8;
        int a;

        case (kind)
          0, 1: begin
            a = (kind == 0) ? delay : (5 * delay + 17) % 64;
            address = A_WEIGHT + 16'h0100 * 16'(d) + 16'(64 + a);
            want = weight_known[d][a];
            if (kind == 0) data = $urandom() | 32'h0200_0200;
          end
          2: begin
            a = (delay / 8) % records;
            address = A_TELEMETRY + 16'h0100 * 16'(d) + 16'(a);
            want = telemetry_known[d][a];
          end
          default: begin
            a = 32 * (delay % 2) + 16 + delay % 12;
            address = A_ACTIVE + 16'(a);
            want = 32'(table_word[a]);
          end
        endcase

        fork
          ring_packet(op, address, data, reply);
          begin
            @(byte6_sent);
            #(decision_time - $realtime);
            repeat (delay) @(posedge clk);
            @(negedge clk);
            bist_mode = 1;
            repeat (ACCESS_HOLD) @(negedge clk);
            bist_mode = 0;
          end
        join
        if (reply[7:0] != ST_ACCEPTED) begin
          fail($sformatf("bist access: %s of %04h answered %02h", kind_name[kind], address, reply[7:0]));
          continue;
        end
        ring_result(op, address, status, result_data);
        repeat (100) @(negedge clk);

        if (status == ST_DONE) done_count[kind]++;
        if (status == ST_ERROR) error_count_of[kind]++;
        if (kind == 0) begin
          reg_read(address, value);
          check((status == ST_DONE && value == data) || (status == ST_ERROR && value == want),
                $sformatf("bist access: weight write of %08h to %04h with bist_mode rising %0d cycles after the decision completed with %02h, the word reads %08h (before %08h)",
                          data, address, delay, status, value, want));
          weight_known[d][a] = value;
        end else begin
          check(status != ST_DONE || result_data == want,
                $sformatf("bist access: %s of %04h with bist_mode rising %0d cycles after the decision completed DONE with %08h, the word holds %08h",
                          kind_name[kind], address, delay, result_data, want));
        end
      end
      $display("bist access: %s: %0d DONE, %0d ERROR", kind_name[kind], done_count[kind], error_count_of[kind]);
    end
    events = EVENTS_NONE;
  endtask

  // bist_mode pulses while the limiter reads its table ahead, and LIMIT_EN
  // written again right after each: every command must carry the entry of
  // its own index
  task automatic case_bist_table();
    int pulses = 0;
    int followed = 0;

    bist_clear();
    random_table_words();
    load_table_words("bist table");
    reg_write(A_SETTLE, 32'd30);
    reg_write(A_THERM_LIMIT, THERM_SPLIT);
    temps = TEMPS_RANDOM_HOT;
    table_watch = 1;
    reg_write(A_CONTROL, 32'h1);
    repeat (3 * 64) @(negedge clk);

    // The write of CONTROL waits at byte 6 for the fall of bist_mode
    for (int combo = 0; combo < 110; combo++) begin
      int delay = 1 + combo % 10;
      int length = 2 + combo / 10;
      longint pulse_interval;
      logic [63:0] reply;
      logic [7:0] status;
      logic [31:0] unused;

      wait_for_cycle(40);
      ring_hold_byte = 6;
      ring_hold = 1;
      fork
        ring_packet(OP_WRITE, A_CONTROL, 32'h1, reply);
        begin
          wait_for_cycle(0);
          wait_for_cycle(19 + delay);
          pulse_interval = interval_now();
          bist_mode = 1;
          repeat (length) @(negedge clk);
          bist_mode = 0;
          ring_hold = 0;
        end
      join
      ring_hold_byte = -1;
      check(reply[7:0] == ST_ACCEPTED, $sformatf("bist table: CONTROL write answered %02h", reply[7:0]));
      ring_result(OP_WRITE, A_CONTROL, status, unused);
      check(status == ST_DONE, $sformatf("bist table: CONTROL write completed with %02h", status));
      while (interval_now() <= pulse_interval + 1) @(negedge clk);
      pulses++;
      if (ratios_in.exists(pulse_interval + 1)) followed++;
    end
    table_watch = 0;
    temps = TEMPS_HELD;
    $display("bist table: %0d pulses, %0d followed by ratio commands of the next step", pulses, followed);
    check(followed >= pulses / 4,
          $sformatf("bist table: only %0d of %0d pulses were followed by ratio commands", followed, pulses));
  endtask

  // bist_mode rising around the update edge U(n): the telemetry pointer and
  // the record at it must agree. The record of interval n carries
  // count_temperature(n), so the newest word shows whether it was written.
  task automatic case_bist_telemetry();
    int written = 0;
    int held = 0;
    logic [31:0] value;

    bist_clear();
    for (int a = 0; a < 64; a++) table_word[a] = point_word(a / 32, (a % 32 < 8) ? a % 32 : 7);
    load_table_words("bist telemetry");
    for (int d = 0; d < 8; d++) reg_write(A_REQ_INDEX + 16'(d), 32'd0);
    temps = TEMPS_COUNT;
    reg_write(A_CONTROL, 32'h1);
    repeat (3 * 64) @(negedge clk);

    for (int offset = -3; offset <= 3; offset++) begin
      for (int quarter = 1; quarter <= 3; quarter++) begin
        longint n;
        int pointer;
        int newest = -2;
        int lost = 0;
        logic [31:0] first_lost;

        wait_for_cycle(0);
        n = interval_now();
        wait_before_edge(15 + offset, 0.25 * quarter);
        bist_mode = 1;
        repeat (20) @(negedge clk);
        bist_mode = 0;
        repeat (100) @(negedge clk);

        reg_read(A_TELEMETRY_PTR, value);
        pointer = int'(value[7:0]);
        for (int d = 0; d < 8; d++) begin
          int which = -1;
          reg_read(A_TELEMETRY + 16'h0100 * 16'(d) + 16'(8'(pointer - 1)), value);
          if (value == 32'(count_temperature(n, d))) which = 0;
          else if (value == 32'(count_temperature(n - 1, d))) which = 1;
          if (which < 0 && lost == 0) first_lost = value;
          if (which < 0) lost++;
          if (which >= 0) begin
            check(newest == -2 || newest == which,
                  $sformatf("bist telemetry: domain %0d holds the record of another interval than domain 0", d));
            newest = which;
          end
        end
        check(lost == 0,
              $sformatf("bist telemetry: bist_mode rising %0.2f of a cycle before U(n) + %0d, TELEMETRY_PTR %0d, but word %0d holds neither the record of interval n nor of n - 1 in %0d domains (domain 0: %08h, record of n %08h)",
                        0.25 * quarter, offset, pointer, 8'(pointer - 1), lost, first_lost, 32'(count_temperature(n, 0))));
        if (newest == 0) written++;
        if (newest == 1) held++;

        reg_write(A_CONTROL, 32'h1);
        wait_for_cycle(0);
      end
    end
    temps = TEMPS_HELD;
    $display("bist telemetry: %0d updates written before the hand-over, %0d not carried out", written, held);
    check(written > 0 && held > 0,
          $sformatf("bist telemetry: %0d updates written and %0d not carried out, expected some of each", written, held));
  endtask

  // bist_mode toggled off the clk edges while regulator commands go out one
  // per cycle: with e1 the first edge that samples bist_mode at 1, LIMIT_EN
  // clears at edge e1 + 2, so the commands presented at edges up to e1 + 2
  // still go out and none after
  task automatic case_bist_sync();
    int trials = 0;
    logic [31:0] value;

    bist_clear();
    for (int a = 0; a < 64; a++) table_word[a] = rising_word(a % 32);
    load_table_words("bist sync");
    reg_write(A_SETTLE, 32'd8);
    reg_write(A_THERM_LIMIT, THERM_SPLIT);
    temps = TEMPS_SWING;
    events = EVENTS_RANDOM;
    reg_write(A_CONTROL, 32'h1);

    for (int trial = 0; trial < 20; trial++) begin
      int lead = 1 + trial % 5;
      real phase = ((trial / 5) % 2 == 1) ? 0.7 : 0.3;
      int expected = (lead + 3 < 8) ? lead + 3 : 8;
      int armed_for = 0;
      int quiet_cycles = 0;
      int sent = 0;
      longint start_edge = -1;
      realtime start_time;

      // An interval whose step follows one that sent all eight domains' commands
      while (start_edge < 0 && armed_for < 40) begin
        wait_for_cycle(0);
        armed_for++;
        if (!commands_in.exists(interval_now() - 1) || commands_in[interval_now() - 1] != 8) continue;
        quiet_cycles = 0;
        while (start_edge < 0 && coming_cycle() < 48) begin
          @(posedge clk);
          #(0.1 * period_ns);
          if (vreg_valid === 1'b1 && quiet_cycles >= 8) begin
            start_edge = clk_edges;
            start_time = posedge_time;
          end
          quiet_cycles = (vreg_valid === 1'b1) ? 0 : quiet_cycles + 1;
        end
      end
      if (start_edge < 0) begin
        fail("bist sync: no interval with a full burst of regulator commands");
        break;
      end

      fork
        begin
          #(start_time + (lead - 1 + phase) * period_ns - $realtime);
          bist_mode = 1;
        end
        begin
          sent = 1;
          for (int i = 0; i < 12; i++) begin
            @(posedge clk);
            #(0.1 * period_ns);
            if (vreg_valid !== 1'b1) break;
            sent++;
          end
        end
      join
      repeat (6) @(negedge clk);
      check(vreg_valid === 1'b0, "bist sync: a regulator command presented with bist_mode at 1");
      check(sent == expected,
            $sformatf("bist sync: %0d regulator commands from edge %0d with bist_mode first sampled at edge %0d (%0.1f of a cycle before it), expected %0d, up to the second edge after it",
                      sent, start_edge, start_edge + lead, 1.0 - phase, expected));
      #(0.1 * period_ns);
      bist_mode = 0;
      reg_read(A_CONTROL, value);
      check(value[0] == 1'b0, $sformatf("bist sync: CONTROL %08h after bist_mode, expected LIMIT_EN cleared", value));
      reg_write(A_CONTROL, 32'h1);
      trials++;
    end
    temps = TEMPS_HELD;
    events = EVENTS_NONE;
    $display("bist sync: %0d trials", trials);
  endtask

  // bist_mode first sampled at 1 at edge B(n) + lead, in a quiet block with
  // the last interval's work long over, and bist_start first sampled at 1 at
  // B(n) + 3. With lead -2 or -3 interval n reads no weights and the handover
  // comes by B(n) + 1, so the start edge counts. With lead -1 interval n reads
  // its weights, the handover waits for its estimate and the edge starts
  // nothing. A short pulse is two samples at 1, a long one is held. A run is
  // seen to start by bist_done falling and BIST_RESULT, and is then stopped
  // by the next trial, because the whole run length is checked below.
  localparam int START_CYCLE = 3;

  task automatic handover_trial(input int lead, input bit long_pulse);
    string pulse = "short";
    string label;
    int done_before;
    logic [31:0] value;

    if (long_pulse) pulse = "long";
    label = $sformatf("bist handover: bist_mode first sampled at B(n) - %0d, %s start pulse at B(n) + %0d",
                      -lead, pulse, START_CYCLE);

    // Memories back, then a whole interval with its weight reads
    @(negedge clk);
    bist_mode = 0;
    bist_start = 0;
    repeat (8) @(negedge clk);
    wait_for_cycle(0);
    wait_for_cycle(64 + lead);
    bist_mode = 1;
    wait_for_cycle(START_CYCLE);
    done_before = bist_done;
    bist_start = 1;
    repeat (2) @(negedge clk);
    if (!long_pulse) bist_start = 0;

    if (lead == -1) begin
      repeat (100) @(negedge clk);
      check(bist_done === 1'(done_before) && bist_fail === 1'b0,
            $sformatf("%s: bist_done %b, bist_fail %b, expected no run as the interval reads its weights", label, bist_done, bist_fail));
      reg_read(A_BIST_RESULT, value);
      check(!value[31], $sformatf("%s: BIST_RESULT %08h, expected no run", label, value));
      return;
    end

    check(bist_done === 1'b0, $sformatf("%s: bist_done %b one cycle after the start edge, expected a run", label, bist_done));
    repeat (20) @(negedge clk);
    reg_read(A_BIST_RESULT, value);
    check(value[31:30] == 2'b10 && value[17:0] == '0, $sformatf("%s: BIST_RESULT %08h, expected a run", label, value));
  endtask

  // Edge at which the register file starts a READ or WRITE whose byte 0 is
  // driven at the ring_clk falling edge at launch: byte 6 goes out six ring
  // cycles later and is sampled half a cycle after, and the start is the
  // fourth clk edge after the second ring_clk edge after that sample
  function automatic longint start_edge_of(realtime launch);
    realtime handed = launch + 8.5 * ring_period_ns;
    return clk_edges + longint'($floor((handed - posedge_time) / period_ns)) + 4;
  endfunction

  function automatic int cycle_of(longint clk_edge);
    return int'((clk_edge - release_edge - 2) % 64);
  endfunction

  // The same with a weight READ that the register file starts at e1 = B(n) - 2,
  // so that it runs to completion and is still in flight at B(n) + 1. The
  // handover follows its end, at B(n) + 3, and a start edge first sampled at
  // B(n) + 6 counts. Weight reads of interval n would keep the memories busy
  // until B(n) + 9 and the start would be lost. The start of the READ moves in
  // steps of whole ring cycles, and at the usual periods its cycle in the
  // interval repeats, so the block is reset at another clk edge until one
  // lands at B(n) - 2.
  localparam int RING_START_CYCLE = 6;

  task automatic handover_ring_trial(input bit long_pulse);
    string pulse = "short";
    string label;
    longint start_edge = -1;
    longint boundary_edge;
    int cycles = 0;
    logic [63:0] reply;
    logic [7:0] status;
    logic [31:0] value;

    if (long_pulse) pulse = "long";
    label = $sformatf("bist handover: weight READ started at e1 = B(n) - 2, %s start pulse at B(n) + %0d",
                      pulse, RING_START_CYCLE);

    for (int shift = 0; shift < 8 && start_edge < 0; shift++) begin
      if (shift > 0) begin
        @(negedge ring_clk);
        repeat (shift) @(negedge clk);
        power_on();
      end
      @(negedge clk);
      bist_mode = 0;
      bist_start = 0;
      repeat (8) @(negedge clk);
      wait_for_cycle(0);
      for (int tries = 0; tries < 100 && start_edge < 0; tries++) begin
        @(negedge ring_clk);
        if (cycle_of(start_edge_of($realtime + ring_period_ns)) == 62) start_edge = start_edge_of($realtime + ring_period_ns);
      end
    end
    if (start_edge < 0) begin
      fail($sformatf("%s: no weight READ lands its start at B(n) - 2", label));
      return;
    end
    boundary_edge = start_edge + 2;
    $display("bist handover: READ start at B(n) - 2 found in interval %0d after the last reset", (start_edge + 2 - release_edge - 2) / 64);

    fork
      ring_packet(OP_READ, A_WEIGHT + 16'h0100 * 1 + 16'h0011, '0, reply);
      begin
        do @(negedge clk); while (clk_edges + 1 < start_edge);
        bist_mode = 1;
        do @(negedge clk); while (clk_edges + 1 < boundary_edge + RING_START_CYCLE);
        bist_start = 1;
        repeat (2) @(negedge clk);
        cycles = 1;
        if (!long_pulse) bist_start = 0;
        check(bist_done === 1'b0, $sformatf("%s: bist_done %b one cycle after the start edge, expected a run", label, bist_done));
        while (bist_done !== 1'b1 && cycles < CYCLE_LIMIT) begin
          @(negedge clk);
          cycles++;
        end
      end
    join
    check(reply[7:0] == ST_ACCEPTED, $sformatf("%s: READ answered %02h", label, reply[7:0]));
    ring_result(OP_READ, A_WEIGHT + 16'h0100 * 1 + 16'h0011, status, value);
    check(status == ST_DONE, $sformatf("%s: READ started before e1 + 2 completed with %02h", label, status));
    check(cycles == RUN_CYCLES, $sformatf("%s: bist_done after %0d cycles, a run takes %0d", label, cycles, RUN_CYCLES));
    check(bist_fail === 1'b0, $sformatf("%s: bist_fail high on clean memories", label));
    expect_result_clean(label);
  endtask

  // Start edges just after the handover at a boundary
  task automatic case_bist_handover();
    int leads [6] = '{-2, -2, -3, -3, -1, -1};
    bit long_pulses [6] = '{0, 1, 0, 1, 0, 1};

    for (int trial = 0; trial < 6; trial++) handover_trial(leads[trial], long_pulses[trial]);
    handover_ring_trial(0);
    handover_ring_trial(1);
  endtask

  // rst_n falling at every quarter ns across a weight write packet and the
  // time its write takes, held low for the minimum: an ACCEPTED write runs,
  // unless the node decided it before the main logic entered reset and the
  // reset cut it off, and a write decided after that entry is answered
  // BUSY. The entry is the edge at which the command buses go to 0. A write
  // lands within a ring cycle and sixteen clk cycles of its decision, the
  // estimator's reads of its memory included, and the entry comes more than
  // two ring cycles after the fall, so a write decided sixteen clk cycles
  // before the fall must have run.
  localparam int RESET_STEPS = 241;

  task automatic case_ring_reset();
    logic [15:0] address = A_WEIGHT + 16'h0100 * 3 + 16'h00A5;
    logic [31:0] old_value = '0;
    real low_ns = (16.0 * period_ns > 6.0 * ring_period_ns) ? 16.0 * period_ns : 6.0 * ring_period_ns;
    int ran_count = 0;
    int busy_count = 0;
    int drops = 0;
    real drop_first = 0.0;
    real drop_last = 0.0;
    logic [31:0] value;

    load_memories();
    reg_write(address, old_value);

    for (int step = 0; step < RESET_STEPS; step++) begin
      real offset = -3.75 + 0.25 * step;
      logic [31:0] new_value = {16'(step + 1), 16'hC3A5 ^ 16'(step)};
      logic [63:0] reply;
      realtime fall_time;
      realtime decided;
      realtime entry;
      real after_fall;
      bit ran;

      start_and_wait_ratio("ring reset");
      entry_time = -1;
      entry_watch = 1;
      @(negedge ring_clk);
      fork
        begin
          @(negedge ring_clk);
          ring_packet(OP_WRITE, address, new_value, reply);
        end
        begin
          #(2.0 * ring_period_ns + offset);
          rst_n = 0;
          fall_time = $realtime;
          #(low_ns);
          @(negedge clk);
          rst_n = 1;
          release_edge = clk_edges + 1;
        end
      join
      entry_watch = 0;
      decided = decision_time;
      entry = entry_time;
      after_fall = (decided - fall_time) / ring_period_ns;
      repeat (24) @(negedge clk);
      reg_read(address, value);
      ran = value == new_value;

      check(entry > fall_time, $sformatf("ring reset: no entry into reset seen on the command buses after rst_n fell at %0.3f ns", fall_time));
      check(ran || value == old_value,
            $sformatf("ring reset: the weight word reads %08h after the reset, neither the old %08h nor the written %08h",
                      value, old_value, new_value));
      if (reply[7:0] == ST_ACCEPTED) begin
        if (decided > entry)
          fail($sformatf("ring reset: WRITE decided at %0.3f ns, %0.3f ns after the main logic entered reset at %0.3f ns (rst_n fell at %0.3f ns), answered ACCEPTED%s",
                         decided, decided - entry, entry, fall_time, ran ? "" : " and was lost"));
        else if (!ran) begin
          check(decided >= fall_time - 16.0 * period_ns,
                $sformatf("ring reset: WRITE decided %0.2f ring cycles before rst_n fell answered ACCEPTED and was lost",
                          -after_fall));
          if (drops == 0 || after_fall < drop_first) drop_first = after_fall;
          if (drops == 0 || after_fall > drop_last) drop_last = after_fall;
          drops++;
        end
      end else if (reply[7:0] == ST_BUSY) begin
        busy_count++;
        check(!ran, $sformatf("ring reset: WRITE decided %0.2f ring cycles after rst_n fell answered BUSY, but the word was written", after_fall));
      end else begin
        fail($sformatf("ring reset: WRITE answered %02h", reply[7:0]));
      end
      if (ran) ran_count++;
      old_value = value;
    end
    $display("ring reset: %0d writes ran, %0d answered BUSY, %0d ACCEPTED and dropped, decided %0.2f to %0.2f ring cycles after the fall of rst_n",
             ran_count, busy_count, drops, drop_first, drop_last);
    check(ran_count > 0 && busy_count > 0, "ring reset: the sweep did not see both a write that ran and one refused");
  endtask

  // Watchdog
  initial begin
    int limit_ns = 2_000_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
    $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "ring_reset") ring_period_ns = 3.988;
    #0;
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    power_on();
    case (test_name)
      "held_start": case_held_start();
      "sessions": case_sessions();
      "reset_state": case_reset_state();
      "table_observe": case_table_observe();
      "cap_windup": case_cap_windup();
      "bist_stop": case_bist_stop();
      "bist_access": case_bist_access();
      "bist_table": case_bist_table();
      "bist_telemetry": case_bist_telemetry();
      "bist_sync": case_bist_sync();
      "ring_reset": case_ring_reset();
      "bist_handover": case_bist_handover();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d checks, %0d ns", checks, longint'($time));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
