// Register file and the ring's path to the memories. A request from the
// bridge is decoded in its first cycle. A register access or a refused access
// writes or selects its register in the second and completes in the third,
// and a memory access is handed to the port of the unit that owns the memory
// and completes when that unit acknowledges. Apart from the access flags,
// LIMIT_EN and the pulses, the registers run on clocks that are opened only
// when they load.
module pmc_registers
  import pmc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     bist_mode_sync,
  input  logic                     memory_held,
  output logic                     memory_busy,

  // Bridge
  input  logic                     req,
  input  logic                     write,
  input  logic [15:0]              addr,
  input  logic [31:0]              wdata,
  output logic                     ack,
  output logic [31:0]              rdata,
  output logic                     error,

  // Configuration
  output logic                     limit_en,
  output logic                     swap_req,
  output logic [3:0]               k_domain,
  output logic [2:0][3:0]          k_pkg,
  output logic [2:0][31:0]         limit,
  output logic [31:0]              pkg_margin,
  output logic [11:0]              dom_margin,
  output logic [15:0]              settle,
  output logic [DOMAINS-1:0][4:0]  req_index,
  output logic [DOMAINS-1:0]       idle_cmd_valid,
  output logic [DOMAINS-1:0]       idle_cmd_enter,
  output logic [DOMAINS-1:0][7:0]  idle_auto,
  output logic [5:0][11:0]         idle_timers,
  output logic [9:0]               therm_trip,
  output logic [9:0]               therm_release,

  // Status
  input  logic                     active_table,
  input  logic                     swap_pending,
  input  logic [DOMAINS-1:0][1:0]  idle_depth,
  input  logic [DOMAINS-1:0]       idle_busy,
  input  logic [DOMAINS-1:0]       idle_auto_entered,
  input  logic [DOMAINS-1:0][31:0] domain_avg,
  input  logic [DOMAINS-1:0][31:0] estimate,
  input  logic [DOMAINS-1:0][4:0]  cap,
  input  logic [DOMAINS-1:0][4:0]  target_index,
  input  logic [DOMAINS-1:0][4:0]  sent_index,
  input  logic [2:0][31:0]         pkg_avg,
  input  logic [DOMAINS-1:0][9:0]  temperature,
  input  logic [DOMAINS-1:0]       therm_hot,
  input  logic [7:0]               telemetry_ptr,
  input  logic [MEMORIES-1:0]      bist_result,
  input  logic                     bist_done,
  input  logic                     bist_running,

  // Weight memories
  output logic                     wt_req,
  output logic                     wt_write,
  output logic [2:0]               wt_sel,
  output logic [7:0]               wt_addr,
  output logic [31:0]              wt_wdata,
  input  logic                     wt_ack,
  input  logic [31:0]              wt_rdata,

  // Telemetry memories
  output logic                     tl_req,
  output logic [2:0]               tl_sel,
  output logic [7:0]               tl_addr,
  input  logic                     tl_ack,
  input  logic [31:0]              tl_rdata,

  // V-F tables
  output logic                     tab_req,
  output logic                     tab_write,
  output logic                     tab_shadow,
  output logic [5:0]               tab_addr,
  output logic [27:0]              tab_wdata,
  input  logic                     tab_ack,
  input  logic [27:0]              tab_rdata
);

  // Register addresses
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_K_DOMAIN = 7'h03;
  localparam logic [6:0] ADDR_K_PKG = 7'h04;
  localparam logic [6:0] ADDR_LIMIT = 7'h08;
  localparam logic [6:0] ADDR_PKG_MARGIN = 7'h0B;
  localparam logic [6:0] ADDR_DOM_MARGIN = 7'h0C;
  localparam logic [6:0] ADDR_SETTLE = 7'h0D;
  localparam logic [6:0] ADDR_THERM_LIMIT = 7'h0E;
  localparam logic [6:0] ADDR_REQ_INDEX = 7'h10;
  localparam logic [6:0] ADDR_IDLE_CTRL = 7'h18;
  localparam logic [6:0] ADDR_IDLE_AUTO = 7'h20;
  localparam logic [6:0] ADDR_TIMERS = 7'h28;

  localparam logic [31:0] BLOCK_ID = 32'h504D_4331;

  // Access state
  logic        register_cycle;
  logic        answer_cycle;
  logic        refused;
  logic        memory_wait;
  logic        abandoned;
  logic        start;
  logic [6:0]  register_addr;

  // Address decode
  logic        register_space;
  logic        register_mapped;
  logic        register_writable;
  logic        weight_space;
  logic        telemetry_space;
  logic        table_space;
  logic        memory_space;
  logic        refuse;

  // Read values
  logic [2:0]  entry;
  logic [31:0] register_value;
  logic [31:0] read_value;

  // Memory port
  logic        memory_write;
  logic [2:0]  memory_sel;
  logic [7:0]  memory_addr;
  logic [31:0] memory_wdata;
  logic        memory_ack;
  logic [31:0] memory_rdata;

  // Register writes
  logic        register_write;
  logic        write_clk;

  assign register_space = addr[15:7] == '0;
  assign weight_space = addr[15:11] == 5'b00010;
  assign telemetry_space = addr[15:11] == 5'b00100;
  assign table_space = addr[15:7] == 9'h060;
  assign memory_space = weight_space || telemetry_space || table_space;

  // Register map
  always_comb begin
    register_mapped = 1'b1;
    register_writable = 1'b0;
    case (addr[6:3])
      4'h0: begin
        register_mapped = addr[2:0] != 3'd7;
        register_writable = addr[2:0] == 3'd1 || (addr[2:0] >= 3'd3 && addr[2:0] <= 3'd6);
      end
      4'h1: begin
        register_mapped = addr[2:0] <= 3'd6;
        register_writable = addr[2:0] <= 3'd6;
      end
      4'h5: begin
        register_mapped = addr[2:0] <= 3'd5;
        register_writable = addr[2:0] <= 3'd5;
      end
      4'h2, 4'h3, 4'h4: register_writable = 1'b1;
      4'h6, 4'h7, 4'h8, 4'h9, 4'hB: register_mapped = 1'b1;
      4'hA: register_mapped = addr[2:0] <= 3'd2;
      4'hC: register_mapped = addr[2:0] <= 3'd2;
      default: register_mapped = 1'b0;
    endcase
  end

  // Read values, selected by the address registered when the access started
  assign entry = register_addr[2:0];

  always_comb begin
    register_value = '0;
    case (register_addr[6:3])
      4'h0: begin
        case (entry)
          3'd0: register_value = BLOCK_ID;
          3'd1: register_value[1:0] = {swap_pending, limit_en};
          3'd2: register_value[3:0] = {limit_en, bist_mode_sync, swap_pending, active_table};
          3'd3: register_value[3:0] = k_domain;
          3'd7: register_value = '0;
          default: register_value[3:0] = k_pkg[entry[1:0]];
        endcase
      end
      4'h1: begin
        case (entry)
          3'd0, 3'd1, 3'd2: register_value = limit[entry[1:0]];
          3'd3: register_value = pkg_margin;
          3'd4: register_value[11:0] = dom_margin;
          3'd5: register_value[15:0] = settle;
          3'd6: register_value[25:0] = {therm_release, 6'd0, therm_trip};
          default: register_value = '0;
        endcase
      end
      4'h2: register_value[4:0] = req_index[entry];
      4'h3: register_value[0] = idle_cmd_enter[entry];
      4'h4: register_value[7:0] = idle_auto[entry];
      4'h5: begin
        if (entry <= 3'd5) begin
          register_value[11:0] = idle_timers[entry];
        end
      end
      4'h6: register_value[3:0] = {idle_auto_entered[entry], idle_busy[entry], idle_depth[entry]};
      4'h7: register_value = domain_avg[entry];
      4'h8: register_value = estimate[entry];
      4'h9: register_value[20:0] = {sent_index[entry], 3'b000, target_index[entry], 3'b000, cap[entry]};
      4'hA: begin
        if (entry <= 3'd2) begin
          register_value = pkg_avg[entry[1:0]];
        end
      end
      4'hB: register_value[9:0] = temperature[entry];
      4'hC: begin
        case (entry)
          3'd0: register_value = {bist_running, bist_done, 12'h000, bist_result};
          3'd1: register_value[7:0] = telemetry_ptr;
          3'd2: register_value[DOMAINS-1:0] = therm_hot;
          default: register_value = '0;
        endcase
      end
      default: register_value = '0;
    endcase
  end

  // Refused accesses complete at once with ERROR
  always_comb begin
    refuse = 1'b0;
    if (register_space) begin
      refuse = !register_mapped || (write && !register_writable);
    end else if (!memory_space || bist_mode_sync || memory_held) begin
      refuse = 1'b1;
    end else if (write && (telemetry_space || (table_space && !addr[6]))) begin
      refuse = 1'b1;
    end
  end

  assign start = req && !ack && !register_cycle && !answer_cycle && !memory_wait;
  assign register_write = register_cycle && !refused && req && write;

  assign memory_ack = (wt_req && wt_ack) || (tl_req && tl_ack) || (tab_req && tab_ack);

  always_comb begin
    if (wt_req) begin
      memory_rdata = wt_rdata;
    end else if (tl_req) begin
      memory_rdata = tl_rdata;
    end else begin
      memory_rdata = {4'h0, tab_rdata};
    end
  end

  // Access sequence. A request that the bridge withdraws (only its reset
  // does) is not acknowledged. A memory access already handed out is still
  // finished on its port, because the owner of the port holds it to the end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_cycle <= 1'b0;
      answer_cycle <= 1'b0;
      refused <= 1'b0;
      memory_wait <= 1'b0;
      abandoned <= 1'b0;
      ack <= 1'b0;
      wt_req <= 1'b0;
      tl_req <= 1'b0;
      tab_req <= 1'b0;
    end else begin
      ack <= 1'b0;
      register_cycle <= 1'b0;
      answer_cycle <= register_cycle;

      if (start) begin
        refused <= refuse;
        if (refuse || register_space) begin
          register_cycle <= 1'b1;
        end else begin
          memory_wait <= 1'b1;
          abandoned <= 1'b0;
          wt_req <= weight_space;
          tl_req <= telemetry_space;
          tab_req <= table_space;
        end
      end

      if (answer_cycle) begin
        ack <= req;
      end

      if (memory_wait) begin
        if (!req) begin
          abandoned <= 1'b1;
        end
        if (memory_ack) begin
          memory_wait <= 1'b0;
          wt_req <= 1'b0;
          tl_req <= 1'b0;
          tab_req <= 1'b0;
          ack <= req && !abandoned;
        end
      end
    end
  end

  // A memory access in flight holds back the handover of the memories to BIST
  assign memory_busy = memory_wait;

  // Memory access, clocked when one is handed out
  logic memory_enable;
  logic memory_clk;

  assign memory_enable = !rst_n || (start && !(refuse || register_space));

  pmc_clock_gate u_memory_gate (
    .clk     (clk),
    .enable  (memory_enable),
    .scan_en (scan_en),
    .gclk    (memory_clk)
  );

  always_ff @(posedge memory_clk) begin
    if (!rst_n) begin
      memory_write <= 1'b0;
      memory_sel <= '0;
      memory_addr <= '0;
    end else if (start) begin
      if (!(refuse || register_space)) begin
        memory_write <= write;
        memory_sel <= addr[10:8];
        memory_addr <= addr[7:0];
      end
    end
  end

  // Response, clocked when an access completes
  logic response_enable;
  logic response_clk;

  assign response_enable = !rst_n || answer_cycle || (memory_wait && memory_ack);

  pmc_clock_gate u_response_gate (
    .clk     (clk),
    .enable  (response_enable),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      error <= 1'b0;
      rdata <= '0;
    end else begin
      if (answer_cycle) begin
        error <= refused;
        rdata <= refused ? '0 : read_value;
      end

      if (memory_wait) begin
        if (memory_ack) begin
          error <= 1'b0;
          rdata <= memory_rdata;
        end
      end
    end
  end

  // Register address and read value, selected a cycle before the answer
  // to keep the wide read multiplexer apart from the answer logic
  logic address_enable;
  logic address_clk;
  logic read_value_enable;
  logic read_value_clk;
  logic write_data_enable;
  logic write_data_clk;

  assign address_enable = start;
  assign read_value_enable = register_cycle;
  assign write_data_enable = start && memory_space;

  pmc_clock_gate u_address_gate (
    .clk     (clk),
    .enable  (address_enable),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  pmc_clock_gate u_read_value_gate (
    .clk     (clk),
    .enable  (read_value_enable),
    .scan_en (scan_en),
    .gclk    (read_value_clk)
  );

  pmc_clock_gate u_write_data_gate (
    .clk     (clk),
    .enable  (write_data_enable),
    .scan_en (scan_en),
    .gclk    (write_data_clk)
  );

  always_ff @(posedge address_clk) begin
    if (start) begin
      register_addr <= addr[6:0];
    end
  end

  always_ff @(posedge read_value_clk) begin
    if (register_cycle) begin
      read_value <= register_value;
    end
  end

  always_ff @(posedge write_data_clk) begin
    if (start && memory_space) begin
      memory_wdata <= wdata;
    end
  end

  assign wt_write = memory_write;
  assign wt_sel = memory_sel;
  assign wt_addr = memory_addr;
  assign wt_wdata = memory_wdata;
  assign tl_sel = memory_sel;
  assign tl_addr = memory_addr;
  assign tab_write = memory_write;
  assign tab_shadow = memory_addr[6];
  assign tab_addr = memory_addr[5:0];
  assign tab_wdata = memory_wdata[27:0];

  // Pulses and LIMIT_EN stay on the free clock so that they clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_en <= 1'b0;
      swap_req <= 1'b0;
      idle_cmd_valid <= '0;
    end else begin
      swap_req <= register_write && register_addr == ADDR_CONTROL && wdata[1];
      for (int d = 0; d < DOMAINS; d++) begin
        idle_cmd_valid[d] <= register_write && register_addr == ADDR_IDLE_CTRL + 7'(d);
      end
      if (bist_mode_sync) begin
        limit_en <= 1'b0;
      end else if (register_write && register_addr == ADDR_CONTROL) begin
        limit_en <= wdata[0];
      end
    end
  end

  // Writable registers, clocked only for a write or a reset
  pmc_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (register_write || !rst_n),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      k_domain <= 4'd4;
      k_pkg <= {3{4'd4}};
      limit <= {3{32'hFFFF_FFFF}};
      pkg_margin <= '0;
      dom_margin <= '0;
      settle <= 16'h0140;
      req_index <= {DOMAINS{5'd31}};
      idle_cmd_enter <= '0;
      idle_auto <= '0;
      idle_timers <= {6{12'd20}};
      therm_trip <= 10'h3FF;
      therm_release <= 10'h3FF;
    end else if (register_write) begin
      if (register_addr == ADDR_K_DOMAIN) begin
        k_domain <= wdata[3:0];
      end
      for (int i = 0; i < 3; i++) begin
        if (register_addr == ADDR_K_PKG + 7'(i)) begin
          k_pkg[i] <= wdata[3:0];
        end
        if (register_addr == ADDR_LIMIT + 7'(i)) begin
          limit[i] <= wdata;
        end
      end
      if (register_addr == ADDR_PKG_MARGIN) begin
        pkg_margin <= wdata;
      end
      if (register_addr == ADDR_DOM_MARGIN) begin
        dom_margin <= wdata[11:0];
      end
      if (register_addr == ADDR_SETTLE) begin
        settle <= wdata[15:0];
      end
      if (register_addr == ADDR_THERM_LIMIT) begin
        therm_trip <= wdata[9:0];
        therm_release <= wdata[25:16];
      end
      for (int d = 0; d < DOMAINS; d++) begin
        if (register_addr == ADDR_REQ_INDEX + 7'(d)) begin
          req_index[d] <= wdata[4:0];
        end
        if (register_addr == ADDR_IDLE_CTRL + 7'(d)) begin
          idle_cmd_enter[d] <= wdata[0];
        end
        if (register_addr == ADDR_IDLE_AUTO + 7'(d)) begin
          idle_auto[d] <= wdata[7:0];
        end
      end
      for (int i = 0; i < 6; i++) begin
        if (register_addr == ADDR_TIMERS + 7'(i)) begin
          idle_timers[i] <= wdata[11:0];
        end
      end
    end
  end

  // Port invariants, not judged in the two edges that a random start can run before reset
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n) && $past(rst_n, 2)) begin
      assert (!(wt_req && tl_req) && !(wt_req && tab_req) && !(tl_req && tab_req));
      assert (!ack || !$past(ack));
    end
    if (rst_n && $past(rst_n) && $past(rst_n, 2) && $past((wt_req && !wt_ack) || (tl_req && !tl_ack) || (tab_req && !tab_ack))) begin
      assert (wt_req || tl_req || tab_req);
      assert (memory_addr == $past(memory_addr) && memory_sel == $past(memory_sel) && memory_write == $past(memory_write) && memory_wdata == $past(memory_wdata));
    end
  end

endmodule
