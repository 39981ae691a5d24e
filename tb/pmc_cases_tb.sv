// Bench of the memory BIST start and session cases, driven at the pins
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
  localparam logic [15:0] A_BIST_RESULT = 16'h0060;
  localparam logic [15:0] A_WEIGHT = 16'h1000;
  localparam logic [15:0] A_TELEMETRY = 16'h2000;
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

  // Power-on reset, both resets together for at least 16 clk and 4 ring
  // cycles
  task automatic power_on();
    int cycles = int'(16.0 / period_ns) + 1;
    if (cycles < 16) cycles = 16;
    rst_n = 0;
    ring_rst_n = 0;
    repeat (cycles + 8) @(negedge clk);
    rst_n = 1;
    ring_rst_n = 1;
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d checks", checks);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
