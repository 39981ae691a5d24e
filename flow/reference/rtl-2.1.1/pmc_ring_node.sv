// Register ring node. Every byte passes an input register, an answer
// register and the output register, so a byte sampled at edge t leaves the
// output flops at edge t+2 whatever the node does with it. Packets for this
// node are answered in place: READ and WRITE start a request when data byte 6
// arrives and write ACCEPTED or BUSY into the status byte, and RESULT returns
// the outcome of the last request as it stood when the header arrived.
module pmc_ring_node
  import pmc_pkg::*;
(
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        ring_out_valid,
  output logic        req_start,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        bridge_busy,
  input  logic [1:0]  result_state,
  input  logic        result_read,
  input  logic [31:0] result_rdata
);

  // Operations
  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;
  localparam logic [3:0] OP_RESULT = 4'h3;

  // Status codes, bits 7:3 of the status byte are 0
  localparam logic [2:0] STATUS_ACCEPTED = 3'h1;
  localparam logic [2:0] STATUS_BUSY = 3'h2;
  localparam logic [2:0] STATUS_DONE = 3'h3;
  localparam logic [2:0] STATUS_ERROR = 3'h4;
  localparam logic [2:0] STATUS_PENDING = 3'h5;
  localparam logic [2:0] STATUS_BAD_OP = 3'h6;
  localparam logic [2:0] STATUS_EMPTY = 3'h7;

  // Bridge result states
  localparam logic [1:0] RESULT_EMPTY = 2'd0;
  localparam logic [1:0] RESULT_PENDING = 2'd1;
  localparam logic [1:0] RESULT_DONE = 2'd2;

  // Input and answer registers
  logic [7:0] in_data;
  logic       in_frame;
  logic       in_valid;
  logic [7:0] answer_data;
  logic       answer_frame;
  logic       answer_valid;

  // Packet position
  logic       packet_open;
  logic [2:0] next_index;
  logic       in_packet;
  logic [2:0] byte_index;
  logic       header;

  // Packet for this node
  logic       addressed;
  logic       access;
  logic       replace_data;
  logic [2:0] status;
  logic [31:0] result_snapshot;

  logic [7:0] answer_byte;
  logic [2:0] result_status;

  assign in_packet = in_valid && (in_frame || packet_open);
  assign byte_index = in_frame ? 3'd0 : next_index;
  assign header = in_valid && in_frame;

  always_comb begin
    case (result_state)
      RESULT_EMPTY: result_status = STATUS_EMPTY;
      RESULT_PENDING: result_status = STATUS_PENDING;
      RESULT_DONE: result_status = STATUS_DONE;
      default: result_status = STATUS_ERROR;
    endcase
  end

  // Answered byte
  always_comb begin
    answer_byte = in_data;
    if (in_packet && !in_frame && addressed) begin
      if (byte_index == 3'd7) begin
        answer_byte = {5'b00000, status};
      end else if (replace_data && byte_index >= 3'd3) begin
        case (byte_index)
          3'd3: answer_byte = result_snapshot[31:24];
          3'd4: answer_byte = result_snapshot[23:16];
          3'd5: answer_byte = result_snapshot[15:8];
          default: answer_byte = result_snapshot[7:0];
        endcase
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_data <= '0;
      in_frame <= 1'b0;
      in_valid <= 1'b0;
      answer_data <= '0;
      answer_frame <= 1'b0;
      answer_valid <= 1'b0;
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
      ring_out_valid <= 1'b0;
      packet_open <= 1'b0;
      next_index <= '0;
      addressed <= 1'b0;
      access <= 1'b0;
      replace_data <= 1'b0;
      status <= '0;
      req_start <= 1'b0;
      req_write <= 1'b0;
    end else begin
      in_data <= ring_in_data;
      in_frame <= ring_in_frame;
      in_valid <= ring_in_valid;
      answer_data <= answer_byte;
      answer_frame <= in_frame;
      answer_valid <= in_valid;
      ring_out_data <= answer_data;
      ring_out_frame <= answer_frame;
      ring_out_valid <= answer_valid;
      req_start <= 1'b0;

      // Byte counter
      if (header) begin
        packet_open <= 1'b1;
        next_index <= 3'd1;
      end else if (in_packet) begin
        next_index <= next_index + 3'd1;
        if (next_index == 3'd7) begin
          packet_open <= 1'b0;
        end
      end

      // Header decode
      if (header) begin
        addressed <= in_data[7:4] == NODE_ID;
        access <= in_data[3:0] == OP_READ || in_data[3:0] == OP_WRITE;
        req_write <= in_data[3:0] == OP_WRITE;
        replace_data <= in_data[3:0] == OP_RESULT && result_state == RESULT_DONE && result_read;
        if (in_data[3:0] == OP_RESULT) begin
          status <= result_status;
        end else begin
          status <= STATUS_BAD_OP;
        end
      end

      // READ and WRITE decided at byte 6
      if (in_packet && !in_frame && addressed && access && byte_index == 3'd6) begin
        if (bridge_busy) begin
          status <= STATUS_BUSY;
        end else begin
          status <= STATUS_ACCEPTED;
          req_start <= 1'b1;
        end
      end
    end
  end

  // Address, data and result words
  always_ff @(posedge ring_clk) begin
    if (in_packet && !in_frame && addressed) begin
      if (byte_index == 3'd1 || byte_index == 3'd2) begin
        req_addr <= {req_addr[7:0], in_data};
      end
      if (byte_index >= 3'd3 && byte_index <= 3'd6) begin
        req_wdata <= {req_wdata[23:0], in_data};
      end
    end
    if (header && in_data[7:4] == NODE_ID && in_data[3:0] == OP_RESULT) begin
      result_snapshot <= result_rdata;
    end
  end

  // A request is started only while the bridge is free
  always_ff @(posedge ring_clk) begin
    if (rst_n && $past(rst_n) && req_start) begin
      assert ($past(!bridge_busy));
    end
  end

endmodule
