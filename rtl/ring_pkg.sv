// Ring slot and register definitions
package ring_pkg;

  // slot sizes
  localparam int PAYLOAD_BITS = 512;
  localparam int HEADER_BITS = 48;
  localparam int SLOT_BITS = PAYLOAD_BITS + HEADER_BITS;
  localparam int STOPS = 8;
  localparam int PORTS = 16;
  localparam int RING_SLOTS = 20;
  localparam int BEATS = 8;

  // header fields
  localparam int H_BUSY = 0;
  localparam int H_KIND = 1;
  localparam int H_FANOUT = 3;
  localparam int H_CLASS = 19;
  localparam int H_RESERVED = 21;
  localparam int H_OWNER = 22;
  localparam int H_TOKEN = 25;
  localparam int H_SLOT_ID = 26;
  localparam int H_CONGESTED = 31;
  localparam int H_SPARE = 47;

  typedef struct packed {
    logic        spare;
    logic [15:0] congested;
    logic [4:0]  slot_id;
    logic        token;
    logic [2:0]  owner;
    logic        reserved;
    logic [1:0]  class_id;
    logic [15:0] fanout;
    logic [1:0]  kind;
    logic        busy;
  } header_t;

  // slot kinds
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_CFG_REQ = 2'd1;
  localparam logic [1:0] KIND_CFG_RSP = 2'd2;

  // configuration opcodes and targets
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_WRITE_ACK = 4'd9;
  localparam logic [3:0] OP_READ_DATA = 4'd10;
  localparam logic [3:0] TARGET_TOP = 4'd8;

  // stop registers
  localparam logic [15:0] REG_STOP_ID = 16'h000;
  localparam logic [15:0] REG_RESERVE_THRESHOLD = 16'h001;
  localparam logic [15:0] REG_PORT_THRESHOLD = 16'h002;
  localparam logic [15:0] REG_FREE_THRESHOLD = 16'h003;
  localparam logic [15:0] REG_CLASS_WEIGHTS = 16'h004;
  localparam logic [15:0] REG_COUNTER_CLEAR = 16'h005;
  localparam logic [15:0] REG_RX0_CELLS = 16'h010;
  localparam logic [15:0] REG_RX1_CELLS = 16'h011;
  localparam logic [15:0] REG_TX0_CELLS = 16'h012;
  localparam logic [15:0] REG_TX1_CELLS = 16'h013;
  localparam logic [15:0] REG_RX_DROPS = 16'h014;
  localparam logic [15:0] REG_INSERTED = 16'h015;
  localparam logic [15:0] REG_ADMITTED = 16'h016;
  localparam logic [15:0] REG_REFUSED = 16'h017;
  localparam logic [15:0] REG_BUSY_SLOTS = 16'h018;
  localparam logic [15:0] REG_CYCLES = 16'h019;
  localparam logic [15:0] REG_INGRESS_LEVEL = 16'h01A;
  localparam logic [15:0] REG_EGRESS_FREE = 16'h01B;
  localparam logic [15:0] REG_GROUP_BASE = 16'h100;

  // stop register reset values
  localparam logic [6:0] RESET_RESERVE_THRESHOLD = 7'd8;
  localparam logic [7:0] RESET_PORT_THRESHOLD = 8'd9;
  localparam logic [7:0] RESET_FREE_THRESHOLD = 8'd24;
  localparam logic [31:0] RESET_CLASS_WEIGHTS = 32'h01010101;

  // top registers
  localparam logic [15:0] REG_PLL_STATUS = 16'h000;
  localparam logic [15:0] REG_TOKEN_TIMEOUT = 16'h001;
  localparam logic [15:0] REG_TOKENS_INJECTED = 16'h002;
  localparam logic [15:0] REG_TOKENS_REMOVED = 16'h003;
  localparam logic [15:0] REG_TOKEN_TEST = 16'h004;
  localparam logic [15:0] REG_MGMT_DROPS = 16'h005;
  localparam logic [7:0] RESET_TOKEN_TIMEOUT = 8'd4;

  // reset and start-up timing
  localparam int RESET_STAGES = 3;
  localparam int RESET_RELEASE_EDGES = RESET_STAGES + 3;
  localparam int INIT_CYCLES = 320;

endpackage
