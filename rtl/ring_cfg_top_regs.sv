// Top registers
module ring_cfg_top_regs
  import ring_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // access from the injector
  input  logic        access,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [7:0]  write_data,
  output logic [31:0] read_data,
  output logic        error,

  // status and events
  input  logic        pll_locked,
  input  logic        token_injected,
  input  logic        token_removed,
  input  logic        packet_dropped,

  // token control
  output logic [7:0]  token_timeout,
  output logic        test_remove,
  output logic        test_inject
);

  logic [31:0] tokens_injected;
  logic [31:0] tokens_removed;
  logic [31:0] mgmt_drops;
  logic        mapped;
  logic        writable;

  // Decode the address
  always_comb begin
    read_data = '0;
    mapped = 1'b1;
    writable = 1'b0;
    case (address)
      REG_PLL_STATUS: read_data = {31'd0, pll_locked};
      REG_TOKEN_TIMEOUT: begin
        read_data = {24'd0, token_timeout};
        writable = 1'b1;
      end
      REG_TOKENS_INJECTED: read_data = tokens_injected;
      REG_TOKENS_REMOVED: read_data = tokens_removed;
      REG_TOKEN_TEST: writable = 1'b1;
      REG_MGMT_DROPS: read_data = mgmt_drops;
      default: mapped = 1'b0;
    endcase
  end

  assign error = write ? ~writable : ~mapped;

  // Write settings and test pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_timeout <= RESET_TOKEN_TIMEOUT;
      test_remove <= 1'b0;
      test_inject <= 1'b0;
    end else begin
      test_remove <= 1'b0;
      test_inject <= 1'b0;
      if (access && write && address == REG_TOKEN_TIMEOUT) begin
        token_timeout <= write_data[7:0];
      end
      if (access && write && address == REG_TOKEN_TEST) begin
        test_remove <= write_data[0];
        test_inject <= write_data[1];
      end
    end
  end

  // Count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens_injected <= '0;
      tokens_removed <= '0;
      mgmt_drops <= '0;
    end else begin
      tokens_injected <= tokens_injected + 32'(token_injected);
      tokens_removed <= tokens_removed + 32'(token_removed);
      mgmt_drops <= mgmt_drops + 32'(packet_dropped);
    end
  end

endmodule
