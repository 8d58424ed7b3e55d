// Multicast cell ring top level
module ring_top
  import ring_pkg::*;
(
  // line ports
  input  logic [63:0] rx0_data,
  input  logic        rx0_valid,
  output logic        rx0_ready,
  input  logic        rx0_last,
  input  logic [63:0] rx1_data,
  input  logic        rx1_valid,
  output logic        rx1_ready,
  input  logic        rx1_last,
  input  logic [63:0] rx2_data,
  input  logic        rx2_valid,
  output logic        rx2_ready,
  input  logic        rx2_last,
  input  logic [63:0] rx3_data,
  input  logic        rx3_valid,
  output logic        rx3_ready,
  input  logic        rx3_last,
  input  logic [63:0] rx4_data,
  input  logic        rx4_valid,
  output logic        rx4_ready,
  input  logic        rx4_last,
  input  logic [63:0] rx5_data,
  input  logic        rx5_valid,
  output logic        rx5_ready,
  input  logic        rx5_last,
  input  logic [63:0] rx6_data,
  input  logic        rx6_valid,
  output logic        rx6_ready,
  input  logic        rx6_last,
  input  logic [63:0] rx7_data,
  input  logic        rx7_valid,
  output logic        rx7_ready,
  input  logic        rx7_last,
  input  logic [63:0] rx8_data,
  input  logic        rx8_valid,
  output logic        rx8_ready,
  input  logic        rx8_last,
  input  logic [63:0] rx9_data,
  input  logic        rx9_valid,
  output logic        rx9_ready,
  input  logic        rx9_last,
  input  logic [63:0] rx10_data,
  input  logic        rx10_valid,
  output logic        rx10_ready,
  input  logic        rx10_last,
  input  logic [63:0] rx11_data,
  input  logic        rx11_valid,
  output logic        rx11_ready,
  input  logic        rx11_last,
  input  logic [63:0] rx12_data,
  input  logic        rx12_valid,
  output logic        rx12_ready,
  input  logic        rx12_last,
  input  logic [63:0] rx13_data,
  input  logic        rx13_valid,
  output logic        rx13_ready,
  input  logic        rx13_last,
  input  logic [63:0] rx14_data,
  input  logic        rx14_valid,
  output logic        rx14_ready,
  input  logic        rx14_last,
  input  logic [63:0] rx15_data,
  input  logic        rx15_valid,
  output logic        rx15_ready,
  input  logic        rx15_last,
  output logic [63:0] tx0_data,
  output logic        tx0_valid,
  input  logic        tx0_ready,
  output logic        tx0_last,
  output logic [63:0] tx1_data,
  output logic        tx1_valid,
  input  logic        tx1_ready,
  output logic        tx1_last,
  output logic [63:0] tx2_data,
  output logic        tx2_valid,
  input  logic        tx2_ready,
  output logic        tx2_last,
  output logic [63:0] tx3_data,
  output logic        tx3_valid,
  input  logic        tx3_ready,
  output logic        tx3_last,
  output logic [63:0] tx4_data,
  output logic        tx4_valid,
  input  logic        tx4_ready,
  output logic        tx4_last,
  output logic [63:0] tx5_data,
  output logic        tx5_valid,
  input  logic        tx5_ready,
  output logic        tx5_last,
  output logic [63:0] tx6_data,
  output logic        tx6_valid,
  input  logic        tx6_ready,
  output logic        tx6_last,
  output logic [63:0] tx7_data,
  output logic        tx7_valid,
  input  logic        tx7_ready,
  output logic        tx7_last,
  output logic [63:0] tx8_data,
  output logic        tx8_valid,
  input  logic        tx8_ready,
  output logic        tx8_last,
  output logic [63:0] tx9_data,
  output logic        tx9_valid,
  input  logic        tx9_ready,
  output logic        tx9_last,
  output logic [63:0] tx10_data,
  output logic        tx10_valid,
  input  logic        tx10_ready,
  output logic        tx10_last,
  output logic [63:0] tx11_data,
  output logic        tx11_valid,
  input  logic        tx11_ready,
  output logic        tx11_last,
  output logic [63:0] tx12_data,
  output logic        tx12_valid,
  input  logic        tx12_ready,
  output logic        tx12_last,
  output logic [63:0] tx13_data,
  output logic        tx13_valid,
  input  logic        tx13_ready,
  output logic        tx13_last,
  output logic [63:0] tx14_data,
  output logic        tx14_valid,
  input  logic        tx14_ready,
  output logic        tx14_last,
  output logic [63:0] tx15_data,
  output logic        tx15_valid,
  input  logic        tx15_ready,
  output logic        tx15_last,

  // management stream
  // Request bits 63:32 are reserved and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] mgmt_rx_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        mgmt_rx_valid,
  output logic        mgmt_rx_ready,
  input  logic        mgmt_rx_last,
  output logic [63:0] mgmt_tx_data,
  output logic        mgmt_tx_valid,
  input  logic        mgmt_tx_ready,
  output logic        mgmt_tx_last,

  // clocks, resets and test
  input  logic        ref_clk,
  input  logic        scan_clk,
  input  logic        ref_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  // Chains 16 and 17 are the top's own and are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0] scan_out,
  output logic        core_clk_out
);

  logic       core_clk;
  logic       ref_root_clk;
  logic       pll_clk;
  logic       pll_lock;
  // The PLL samples reset asynchronously inside the macro.
  /* verilator lint_off SYNCASYNCNET */
  logic       pll_reset;
  /* verilator lint_on SYNCASYNCNET */
  logic [5:0] pll_div;
  logic       lock_core;

  logic             ports_open;
  logic [STOPS-1:0] line_ports_open;
  logic [STOPS-1:0] stop_rst_n;
  logic             west_rst_n;
  logic             east_rst_n;

  logic [PAYLOAD_BITS-1:0] stop_out_payload [STOPS];
  logic [HEADER_BITS-1:0]  stop_out_header [STOPS];
  logic [PAYLOAD_BITS-1:0] west_out_payload;
  logic [HEADER_BITS-1:0]  west_out_header;
  logic [PAYLOAD_BITS-1:0] east_out_payload;
  logic [HEADER_BITS-1:0]  east_out_header;

  logic [PORTS-1:0] stop_rx_ready;
  logic [PORTS-1:0] stop_tx_valid;
  logic             injector_rx_ready;
  logic             injector_tx_valid;

  logic        request_valid;
  logic [31:0] request_word0;
  logic [31:0] request_word1;
  logic        request_taken;
  logic        response_valid;
  logic [32:0] response_word0;
  logic [31:0] response_word1;
  logic [7:0]  token_timeout;
  logic        test_remove;
  logic        test_inject;
  logic        token_injected;
  logic        token_removed;

  // Clock root and PLL
  ring_clock_root u_clock_root (
    .pll_clk     (pll_clk),
    .ref_clk     (ref_clk),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .core_clk    (core_clk),
    .ref_root_clk(ref_root_clk)
  );

  assign core_clk_out = core_clk;

  fabric_pll u_pll (
    .ref_clk(ref_clk),
    .reset  (pll_reset),
    .div    (pll_div),
    .clk_out(pll_clk),
    .lock   (pll_lock)
  );

  ring_pll_ctrl u_pll_ctrl (
    .ref_clk  (ref_root_clk),
    .ref_rst_n(ref_rst_n),
    .pll_lock (pll_lock),
    .pll_reset(pll_reset),
    .pll_div  (pll_div)
  );

  // Core reset and lock status
  ring_reset_dist u_reset_dist (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pll_lock       (pll_lock),
    .scan_mode      (scan_mode),
    .ports_open     (ports_open),
    .line_ports_open(line_ports_open),
    .stop_rst_n     (stop_rst_n),
    .west_rst_n     (west_rst_n),
    .east_rst_n     (east_rst_n)
  );

  cell_sync u_lock_sync (
    .clk     (core_clk),
    .async_in(pll_lock),
    .sync_out(lock_core)
  );

  // Close the ports during reset
  // The synchronizer output acts at once, also while the core clock is
  // stopped, and holds the ports until the stops' own reset has reached them.
  // Stop s's line ports 2s and 2s + 1 take the copy of the output placed
  // beside them, and the management ports the west copy.
  assign rx0_ready = stop_rx_ready[0] & line_ports_open[0];
  assign rx1_ready = stop_rx_ready[1] & line_ports_open[0];
  assign rx2_ready = stop_rx_ready[2] & line_ports_open[1];
  assign rx3_ready = stop_rx_ready[3] & line_ports_open[1];
  assign rx4_ready = stop_rx_ready[4] & line_ports_open[2];
  assign rx5_ready = stop_rx_ready[5] & line_ports_open[2];
  assign rx6_ready = stop_rx_ready[6] & line_ports_open[3];
  assign rx7_ready = stop_rx_ready[7] & line_ports_open[3];
  assign rx8_ready = stop_rx_ready[8] & line_ports_open[4];
  assign rx9_ready = stop_rx_ready[9] & line_ports_open[4];
  assign rx10_ready = stop_rx_ready[10] & line_ports_open[5];
  assign rx11_ready = stop_rx_ready[11] & line_ports_open[5];
  assign rx12_ready = stop_rx_ready[12] & line_ports_open[6];
  assign rx13_ready = stop_rx_ready[13] & line_ports_open[6];
  assign rx14_ready = stop_rx_ready[14] & line_ports_open[7];
  assign rx15_ready = stop_rx_ready[15] & line_ports_open[7];
  assign tx0_valid = stop_tx_valid[0] & line_ports_open[0];
  assign tx1_valid = stop_tx_valid[1] & line_ports_open[0];
  assign tx2_valid = stop_tx_valid[2] & line_ports_open[1];
  assign tx3_valid = stop_tx_valid[3] & line_ports_open[1];
  assign tx4_valid = stop_tx_valid[4] & line_ports_open[2];
  assign tx5_valid = stop_tx_valid[5] & line_ports_open[2];
  assign tx6_valid = stop_tx_valid[6] & line_ports_open[3];
  assign tx7_valid = stop_tx_valid[7] & line_ports_open[3];
  assign tx8_valid = stop_tx_valid[8] & line_ports_open[4];
  assign tx9_valid = stop_tx_valid[9] & line_ports_open[4];
  assign tx10_valid = stop_tx_valid[10] & line_ports_open[5];
  assign tx11_valid = stop_tx_valid[11] & line_ports_open[5];
  assign tx12_valid = stop_tx_valid[12] & line_ports_open[6];
  assign tx13_valid = stop_tx_valid[13] & line_ports_open[6];
  assign tx14_valid = stop_tx_valid[14] & line_ports_open[7];
  assign tx15_valid = stop_tx_valid[15] & line_ports_open[7];
  assign mgmt_rx_ready = injector_rx_ready & ports_open;
  assign mgmt_tx_valid = injector_tx_valid & ports_open;

  // Tie the top's own chain outputs
  assign scan_out[17:16] = 2'b00;

  // West wrap station and configuration
  ring_wrap_west u_wrap_west (
    .clk             (core_clk),
    .rst_n           (west_rst_n),
    .ring_in_payload (stop_out_payload[7]),
    .ring_in_header  (stop_out_header[7]),
    .ring_out_payload(west_out_payload),
    .ring_out_header (west_out_header),
    .request_valid   (request_valid),
    .request_word0   (request_word0),
    .request_word1   (request_word1),
    .request_taken   (request_taken),
    .response_valid  (response_valid),
    .response_word0  (response_word0),
    .response_word1  (response_word1),
    .token_timeout   (token_timeout),
    .test_remove     (test_remove),
    .test_inject     (test_inject),
    .token_injected  (token_injected),
    .token_removed   (token_removed)
  );

  ring_cfg_injector u_cfg_injector (
    .clk           (core_clk),
    .rst_n         (west_rst_n),
    .ports_open    (ports_open),
    .mgmt_rx_data  (mgmt_rx_data[31:0]),
    .mgmt_rx_valid (mgmt_rx_valid),
    .mgmt_rx_last  (mgmt_rx_last),
    .mgmt_rx_ready (injector_rx_ready),
    .mgmt_tx_data  (mgmt_tx_data),
    .mgmt_tx_valid (injector_tx_valid),
    .mgmt_tx_last  (mgmt_tx_last),
    .mgmt_tx_ready (mgmt_tx_ready),
    .request_valid (request_valid),
    .request_word0 (request_word0),
    .request_word1 (request_word1),
    .request_taken (request_taken),
    .response_valid(response_valid),
    .response_word0(response_word0),
    .response_word1(response_word1),
    .token_timeout (token_timeout),
    .test_remove   (test_remove),
    .test_inject   (test_inject),
    .token_injected(token_injected),
    .token_removed (token_removed),
    .pll_locked    (lock_core)
  );

  // East wrap station
  ring_wrap_east u_wrap_east (
    .clk             (core_clk),
    .rst_n           (east_rst_n),
    .ring_in_payload (stop_out_payload[3]),
    .ring_in_header  (stop_out_header[3]),
    .ring_out_payload(east_out_payload),
    .ring_out_header (east_out_header)
  );

  // Stops in ring order
  ring_stop u_stop0 (
    .clk             (core_clk),
    .rst_n           (stop_rst_n[0]),
    .stop_id         (3'd0),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .ring_in_payload (west_out_payload),
    .ring_in_header  (west_out_header),
    .ring_out_payload(stop_out_payload[0]),
    .ring_out_header (stop_out_header[0]),
    .rx0_data        (rx0_data),
    .rx0_valid       (rx0_valid),
    .rx0_last        (rx0_last),
    .rx0_ready       (stop_rx_ready[0]),
    .rx1_data        (rx1_data),
    .rx1_valid       (rx1_valid),
    .rx1_last        (rx1_last),
    .rx1_ready       (stop_rx_ready[1]),
    .tx0_data        (tx0_data),
    .tx0_valid       (stop_tx_valid[0]),
    .tx0_last        (tx0_last),
    .tx0_ready       (tx0_ready),
    .tx1_data        (tx1_data),
    .tx1_valid       (stop_tx_valid[1]),
    .tx1_last        (tx1_last),
    .tx1_ready       (tx1_ready)
  );

  ring_stop u_stop1 (
    .clk             (core_clk),
    .rst_n           (stop_rst_n[1]),
    .stop_id         (3'd1),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .ring_in_payload (stop_out_payload[0]),
    .ring_in_header  (stop_out_header[0]),
    .ring_out_payload(stop_out_payload[1]),
    .ring_out_header (stop_out_header[1]),
    .rx0_data        (rx2_data),
    .rx0_valid       (rx2_valid),
    .rx0_last        (rx2_last),
    .rx0_ready       (stop_rx_ready[2]),
    .rx1_data        (rx3_data),
    .rx1_valid       (rx3_valid),
    .rx1_last        (rx3_last),
    .rx1_ready       (stop_rx_ready[3]),
    .tx0_data        (tx2_data),
    .tx0_valid       (stop_tx_valid[2]),
    .tx0_last        (tx2_last),
    .tx0_ready       (tx2_ready),
    .tx1_data        (tx3_data),
    .tx1_valid       (stop_tx_valid[3]),
    .tx1_last        (tx3_last),
    .tx1_ready       (tx3_ready)
  );

  ring_stop u_stop2 (
    .clk             (core_clk),
    .rst_n           (stop_rst_n[2]),
    .stop_id         (3'd2),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .ring_in_payload (stop_out_payload[1]),
    .ring_in_header  (stop_out_header[1]),
    .ring_out_payload(stop_out_payload[2]),
    .ring_out_header (stop_out_header[2]),
    .rx0_data        (rx4_data),
    .rx0_valid       (rx4_valid),
    .rx0_last        (rx4_last),
    .rx0_ready       (stop_rx_ready[4]),
    .rx1_data        (rx5_data),
    .rx1_valid       (rx5_valid),
    .rx1_last        (rx5_last),
    .rx1_ready       (stop_rx_ready[5]),
    .tx0_data        (tx4_data),
    .tx0_valid       (stop_tx_valid[4]),
    .tx0_last        (tx4_last),
    .tx0_ready       (tx4_ready),
    .tx1_data        (tx5_data),
    .tx1_valid       (stop_tx_valid[5]),
    .tx1_last        (tx5_last),
    .tx1_ready       (tx5_ready)
  );

  ring_stop u_stop3 (
    .clk             (core_clk),
    .rst_n           (stop_rst_n[3]),
    .stop_id         (3'd3),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .ring_in_payload (stop_out_payload[2]),
    .ring_in_header  (stop_out_header[2]),
    .ring_out_payload(stop_out_payload[3]),
    .ring_out_header (stop_out_header[3]),
    .rx0_data        (rx6_data),
    .rx0_valid       (rx6_valid),
    .rx0_last        (rx6_last),
    .rx0_ready       (stop_rx_ready[6]),
    .rx1_data        (rx7_data),
    .rx1_valid       (rx7_valid),
    .rx1_last        (rx7_last),
    .rx1_ready       (stop_rx_ready[7]),
    .tx0_data        (tx6_data),
    .tx0_valid       (stop_tx_valid[6]),
    .tx0_last        (tx6_last),
    .tx0_ready       (tx6_ready),
    .tx1_data        (tx7_data),
    .tx1_valid       (stop_tx_valid[7]),
    .tx1_last        (tx7_last),
    .tx1_ready       (tx7_ready)
  );

  ring_stop u_stop4 (
    .clk             (core_clk),
    .rst_n           (stop_rst_n[4]),
    .stop_id         (3'd4),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .ring_in_payload (east_out_payload),
    .ring_in_header  (east_out_header),
    .ring_out_payload(stop_out_payload[4]),
    .ring_out_header (stop_out_header[4]),
    .rx0_data        (rx8_data),
    .rx0_valid       (rx8_valid),
    .rx0_last        (rx8_last),
    .rx0_ready       (stop_rx_ready[8]),
    .rx1_data        (rx9_data),
    .rx1_valid       (rx9_valid),
    .rx1_last        (rx9_last),
    .rx1_ready       (stop_rx_ready[9]),
    .tx0_data        (tx8_data),
    .tx0_valid       (stop_tx_valid[8]),
    .tx0_last        (tx8_last),
    .tx0_ready       (tx8_ready),
    .tx1_data        (tx9_data),
    .tx1_valid       (stop_tx_valid[9]),
    .tx1_last        (tx9_last),
    .tx1_ready       (tx9_ready)
  );

  ring_stop u_stop5 (
    .clk             (core_clk),
    .rst_n           (stop_rst_n[5]),
    .stop_id         (3'd5),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10]),
    .ring_in_payload (stop_out_payload[4]),
    .ring_in_header  (stop_out_header[4]),
    .ring_out_payload(stop_out_payload[5]),
    .ring_out_header (stop_out_header[5]),
    .rx0_data        (rx10_data),
    .rx0_valid       (rx10_valid),
    .rx0_last        (rx10_last),
    .rx0_ready       (stop_rx_ready[10]),
    .rx1_data        (rx11_data),
    .rx1_valid       (rx11_valid),
    .rx1_last        (rx11_last),
    .rx1_ready       (stop_rx_ready[11]),
    .tx0_data        (tx10_data),
    .tx0_valid       (stop_tx_valid[10]),
    .tx0_last        (tx10_last),
    .tx0_ready       (tx10_ready),
    .tx1_data        (tx11_data),
    .tx1_valid       (stop_tx_valid[11]),
    .tx1_last        (tx11_last),
    .tx1_ready       (tx11_ready)
  );

  ring_stop u_stop6 (
    .clk             (core_clk),
    .rst_n           (stop_rst_n[6]),
    .stop_id         (3'd6),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12]),
    .ring_in_payload (stop_out_payload[5]),
    .ring_in_header  (stop_out_header[5]),
    .ring_out_payload(stop_out_payload[6]),
    .ring_out_header (stop_out_header[6]),
    .rx0_data        (rx12_data),
    .rx0_valid       (rx12_valid),
    .rx0_last        (rx12_last),
    .rx0_ready       (stop_rx_ready[12]),
    .rx1_data        (rx13_data),
    .rx1_valid       (rx13_valid),
    .rx1_last        (rx13_last),
    .rx1_ready       (stop_rx_ready[13]),
    .tx0_data        (tx12_data),
    .tx0_valid       (stop_tx_valid[12]),
    .tx0_last        (tx12_last),
    .tx0_ready       (tx12_ready),
    .tx1_data        (tx13_data),
    .tx1_valid       (stop_tx_valid[13]),
    .tx1_last        (tx13_last),
    .tx1_ready       (tx13_ready)
  );

  ring_stop u_stop7 (
    .clk             (core_clk),
    .rst_n           (stop_rst_n[7]),
    .stop_id         (3'd7),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14]),
    .ring_in_payload (stop_out_payload[6]),
    .ring_in_header  (stop_out_header[6]),
    .ring_out_payload(stop_out_payload[7]),
    .ring_out_header (stop_out_header[7]),
    .rx0_data        (rx14_data),
    .rx0_valid       (rx14_valid),
    .rx0_last        (rx14_last),
    .rx0_ready       (stop_rx_ready[14]),
    .rx1_data        (rx15_data),
    .rx1_valid       (rx15_valid),
    .rx1_last        (rx15_last),
    .rx1_ready       (stop_rx_ready[15]),
    .tx0_data        (tx14_data),
    .tx0_valid       (stop_tx_valid[14]),
    .tx0_last        (tx14_last),
    .tx0_ready       (tx14_ready),
    .tx1_data        (tx15_data),
    .tx1_valid       (stop_tx_valid[15]),
    .tx1_last        (tx15_last),
    .tx1_ready       (tx15_ready)
  );

endmodule
