// Stop registers and configuration requests
module ring_stop_ctrl
  import ring_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   stop_id,

  input  logic         cfg_req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  cfg_req_word0,
  input  logic [63:0]  cfg_req_word1,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         rsp_valid,
  output logic [63:0]  rsp_word0,
  output logic [63:0]  rsp_word1,
  input  logic         rsp_taken,

  output logic         grp_req,
  output logic         grp_write,
  output logic [7:0]   grp_addr,
  output logic [31:0]  grp_wdata,
  input  logic         grp_ack,
  input  logic [31:0]  grp_rdata,

  output logic [6:0]   reserve_threshold,
  output logic [7:0]   port_threshold,
  output logic [7:0]   free_threshold,
  output logic [31:0]  class_weights,

  input  logic [1:0]   rx_cell,
  input  logic [1:0]   rx_drop,
  input  logic [1:0]   tx_cell,
  input  logic         inserted,
  input  logic         admitted,
  input  logic [1:0]   refused,
  input  logic         busy_out,
  input  logic [6:0]   ingress_level,
  input  logic [7:0]   egress_free
);

  localparam int COUNTERS = 10;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    GROUP,
    RESPOND
  } state_t;

  state_t      state;
  logic [3:0]  opcode;
  logic [3:0]  target;
  logic [7:0]  tag;
  logic [15:0] address;
  logic [31:0] write_data;

  logic        op_write;
  logic        op_read;
  logic        group_access;
  logic        mapped;
  logic        writable;
  logic [31:0] register_data;
  logic        register_write;
  logic        counter_clear;
  logic        error_status;

  logic [COUNTERS-1:0][1:0]  events;
  logic [COUNTERS-1:0][31:0] counters;
  logic [6:0]  level_copy;
  logic [7:0]  free_copy;

  // Request capture

  always_ff @(posedge clk) begin
    if (state == IDLE && cfg_req_valid) begin
      opcode <= cfg_req_word0[3:0];
      target <= cfg_req_word0[7:4];
      tag <= cfg_req_word0[15:8];
      address <= cfg_req_word0[31:16];
      write_data <= cfg_req_word1[31:0];
    end
  end

  // Address decode

  assign op_write = opcode == OP_WRITE;
  assign op_read = opcode == OP_READ;
  assign group_access = (op_write | op_read) & (address[15:8] == REG_GROUP_BASE[15:8]);

  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    register_data = 32'd0;
    case (address)
      REG_STOP_ID: register_data = {29'd0, stop_id};
      REG_RESERVE_THRESHOLD: begin
        register_data = {25'd0, reserve_threshold};
        writable = 1'b1;
      end
      REG_PORT_THRESHOLD: begin
        register_data = {24'd0, port_threshold};
        writable = 1'b1;
      end
      REG_FREE_THRESHOLD: begin
        register_data = {24'd0, free_threshold};
        writable = 1'b1;
      end
      REG_CLASS_WEIGHTS: begin
        register_data = class_weights;
        writable = 1'b1;
      end
      REG_COUNTER_CLEAR: writable = 1'b1;
      REG_RX0_CELLS,
      REG_RX1_CELLS,
      REG_TX0_CELLS,
      REG_TX1_CELLS,
      REG_RX_DROPS,
      REG_INSERTED,
      REG_ADMITTED,
      REG_REFUSED,
      REG_BUSY_SLOTS,
      REG_CYCLES: register_data = counters[address[3:0]];
      REG_INGRESS_LEVEL: register_data = {25'd0, level_copy};
      REG_EGRESS_FREE: register_data = {24'd0, free_copy};
      default: mapped = 1'b0;
    endcase
  end

  assign register_write = (state == DECODE) & op_write & ~group_access & writable;
  assign error_status = ~group_access & (~(op_write | op_read) | ~mapped | (op_write & ~writable));
  assign counter_clear = register_write & (address == REG_COUNTER_CLEAR);

  // Request sequence

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      rsp_valid <= 1'b0;
      grp_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (cfg_req_valid)
            state <= DECODE;
        end
        DECODE: begin
          if (group_access) begin
            grp_req <= 1'b1;
            state <= GROUP;
          end else begin
            rsp_valid <= 1'b1;
            state <= RESPOND;
          end
        end
        GROUP: begin
          if (grp_ack) begin
            grp_req <= 1'b0;
            rsp_valid <= 1'b1;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (rsp_taken) begin
            rsp_valid <= 1'b0;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Group table access

  always_ff @(posedge clk) begin
    if (!rst_n)
      grp_write <= 1'b0;
    else if (state == DECODE)
      grp_write <= op_write;
  end

  // Group entries keep only fanout and class, so reserved bits read 0.
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      grp_addr <= address[7:0];
      grp_wdata <= {14'd0, write_data[17:0]};
    end
  end

  // Response words

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      rsp_word0 <= {31'd0, error_status, address, tag, target, opcode | 4'd8};
      rsp_word1 <= {32'd0, (op_read & mapped) ? register_data : 32'd0};
    end else if (state == GROUP && grp_ack) begin
      rsp_word1 <= {32'd0, op_read ? grp_rdata : 32'd0};
    end
  end

  // Settings

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_threshold <= RESET_RESERVE_THRESHOLD;
      port_threshold <= RESET_PORT_THRESHOLD;
      free_threshold <= RESET_FREE_THRESHOLD;
      class_weights <= RESET_CLASS_WEIGHTS;
    end else if (register_write) begin
      case (address)
        REG_RESERVE_THRESHOLD: reserve_threshold <= write_data[6:0];
        REG_PORT_THRESHOLD: port_threshold <= write_data[7:0];
        REG_FREE_THRESHOLD: free_threshold <= write_data[7:0];
        REG_CLASS_WEIGHTS: class_weights <= write_data;
        default: ;
      endcase
    end
  end

  // Event capture

  // Register the events and status first, because they come from units
  // placed across the stop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
      level_copy <= 7'd0;
      free_copy <= 8'd0;
    end else begin
      events[0] <= {1'b0, rx_cell[0]};
      events[1] <= {1'b0, rx_cell[1]};
      events[2] <= {1'b0, tx_cell[0]};
      events[3] <= {1'b0, tx_cell[1]};
      events[4] <= {1'b0, rx_drop[0]} + {1'b0, rx_drop[1]};
      events[5] <= {1'b0, inserted};
      events[6] <= {1'b0, admitted};
      events[7] <= {1'b0, refused[0]} + {1'b0, refused[1]};
      events[8] <= {1'b0, busy_out};
      events[9] <= 2'd1;
      level_copy <= ingress_level;
      free_copy <= egress_free;
    end
  end

  // Counters

  // A clear wins over events that reach the counters at the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear)
      counters <= '0;
    else
      for (int index = 0; index < COUNTERS; index++)
        counters[index] <= counters[index] + {30'd0, events[index]};
  end

endmodule
