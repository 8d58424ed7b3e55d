// Four-state reset check of ring_top
`timescale 1ns / 1ps

`define LINE_PORT(p) \
  logic [63:0] rx``p``_data; \
  logic        rx``p``_valid; \
  logic        rx``p``_last; \
  wire         rx``p``_ready; \
  wire  [63:0] tx``p``_data; \
  wire         tx``p``_valid; \
  wire         tx``p``_last; \
  logic        tx``p``_ready;

`define GATED(p) rx``p``_ready, tx``p``_valid
`define LAST(p) tx``p``_last

module four_state_tb;

  localparam real REF_HALF = 4.0;
  localparam int IDLE_CYCLES = 420;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int AFTER_RESET_CYCLES = 400;

  `LINE_PORT(0)
  `LINE_PORT(1)
  `LINE_PORT(2)
  `LINE_PORT(3)
  `LINE_PORT(4)
  `LINE_PORT(5)
  `LINE_PORT(6)
  `LINE_PORT(7)
  `LINE_PORT(8)
  `LINE_PORT(9)
  `LINE_PORT(10)
  `LINE_PORT(11)
  `LINE_PORT(12)
  `LINE_PORT(13)
  `LINE_PORT(14)
  `LINE_PORT(15)

  logic [63:0] mgmt_rx_data;
  logic        mgmt_rx_valid;
  logic        mgmt_rx_last;
  wire         mgmt_rx_ready;
  wire  [63:0] mgmt_tx_data;
  wire         mgmt_tx_valid;
  wire         mgmt_tx_last;
  logic        mgmt_tx_ready;
  logic        ref_clk;
  logic        scan_clk;
  logic        ref_rst_n;
  logic        core_rst_n;
  logic        scan_mode;
  logic        scan_en;
  logic [17:0] scan_in;
  wire  [17:0] scan_out;
  wire         core_clk_out;

  ring_top dut (.*);

  // Group the control outputs
  // The gated group closes with the core reset synchronizer's clear, even
  // while no core clock runs. The rest come from registers that need clock
  // edges under reset.
  wire [33:0] gated = {`GATED(0), `GATED(1), `GATED(2), `GATED(3), `GATED(4), `GATED(5), `GATED(6), `GATED(7),
                       `GATED(8), `GATED(9), `GATED(10), `GATED(11), `GATED(12), `GATED(13), `GATED(14), `GATED(15),
                       mgmt_rx_ready, mgmt_tx_valid};
  wire [34:0] registered = {`LAST(0), `LAST(1), `LAST(2), `LAST(3), `LAST(4), `LAST(5), `LAST(6), `LAST(7),
                            `LAST(8), `LAST(9), `LAST(10), `LAST(11), `LAST(12), `LAST(13), `LAST(14), `LAST(15),
                            mgmt_tx_last, scan_out};
  wire         locked = dut.u_pll.lock;

  // Drive the reference and scan clocks
  initial begin
    ref_clk = 1'b0;
    forever #(REF_HALF) ref_clk = ~ref_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // Watch for unknown values
  bit check_gated = 0;
  bit check_all = 0;
  int unknown_events = 0;
  int checked_edges = 0;
  real first_unknown_time = -1.0;

  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic report_unknown(input string group, input string value);
    unknown_events++;
    if (unknown_events <= 10) begin
      $display("four_state: %0.3f ns: unknown %s outputs %s", $realtime, group, value);
    end
    if (first_unknown_time < 0.0) begin
      first_unknown_time = $realtime;
    end
  endtask

  always @(gated or check_gated) begin
    #0.001;
    if (check_gated && unknown(gated)) begin
      report_unknown("gated", $sformatf("%b", gated));
    end
  end

  always @(registered or check_all) begin
    #0.001;
    if (check_all && unknown(registered)) begin
      report_unknown("registered", $sformatf("%b", registered));
    end
  end

  always @(core_clk_out or check_all) begin
    #0.001;
    if (check_all && locked && unknown(core_clk_out)) begin
      report_unknown("clock", $sformatf("%b", core_clk_out));
    end
  end

  always @(negedge core_clk_out) begin
    if (check_all) begin
      checked_edges++;
      if (unknown({gated, registered})) begin
        report_unknown("sampled", $sformatf("%b %b", gated, registered));
      end
    end
  end

  // Count copies at the transmit ports
  wire [15:0] tx_taken = {tx15_valid & tx15_ready & tx15_last, tx14_valid & tx14_ready & tx14_last,
                          tx13_valid & tx13_ready & tx13_last, tx12_valid & tx12_ready & tx12_last,
                          tx11_valid & tx11_ready & tx11_last, tx10_valid & tx10_ready & tx10_last,
                          tx9_valid & tx9_ready & tx9_last, tx8_valid & tx8_ready & tx8_last,
                          tx7_valid & tx7_ready & tx7_last, tx6_valid & tx6_ready & tx6_last,
                          tx5_valid & tx5_ready & tx5_last, tx4_valid & tx4_ready & tx4_last,
                          tx3_valid & tx3_ready & tx3_last, tx2_valid & tx2_ready & tx2_last,
                          tx1_valid & tx1_ready & tx1_last, tx0_valid & tx0_ready & tx0_last};
  int copies_out = 0;
  int responses = 0;
  always @(posedge core_clk_out) begin
    if (check_all) begin
      copies_out <= copies_out + $countones(tx_taken);
      if (mgmt_tx_valid && mgmt_tx_ready && mgmt_tx_last) begin
        responses <= responses + 1;
      end
    end
  end

  // Wait for core edges
  task automatic core_edges(input int count);
    repeat (count) @(posedge core_clk_out);
    #0.1;
  endtask

  // Wait for lock and the end of the clear, then for the stops to leave reset
  task automatic wait_reset_release(output int lock_time_ns);
    wait (locked === 1'b1);
    lock_time_ns = int'($realtime);
    core_edges(10);
  endtask

  // Send one management request of two beats
  task automatic mgmt_request(input logic [3:0] opcode, input logic [3:0] target,
                              input logic [15:0] address, input logic [31:0] data);
    mgmt_rx_data = {32'h0, address, 8'h5a, target, opcode};
    mgmt_rx_valid = 1'b1;
    mgmt_rx_last = 1'b0;
    do core_edges(1); while (!mgmt_rx_ready);
    mgmt_rx_data = {32'h0, data};
    mgmt_rx_last = 1'b1;
    do core_edges(1); while (!mgmt_rx_ready);
    mgmt_rx_valid = 1'b0;
    mgmt_rx_last = 1'b0;
    mgmt_rx_data = '0;
  endtask

  // Send one cell of eight beats on rx0
  task automatic send_cell(input logic [7:0] group, input int number);
    for (int beat = 0; beat < 8; beat++) begin
      rx0_data = {number[23:0], beat[7:0], 24'hc0ffee, group};
      rx0_valid = 1'b1;
      rx0_last = (beat == 7);
      do core_edges(1); while (!rx0_ready);
    end
    rx0_valid = 1'b0;
    rx0_last = 1'b0;
  endtask

  // Idle every input
  task automatic idle_inputs();
    {rx0_data, rx1_data, rx2_data, rx3_data, rx4_data, rx5_data, rx6_data, rx7_data} = '0;
    {rx8_data, rx9_data, rx10_data, rx11_data, rx12_data, rx13_data, rx14_data, rx15_data} = '0;
    {rx0_valid, rx1_valid, rx2_valid, rx3_valid, rx4_valid, rx5_valid, rx6_valid, rx7_valid} = '0;
    {rx8_valid, rx9_valid, rx10_valid, rx11_valid, rx12_valid, rx13_valid, rx14_valid, rx15_valid} = '0;
    {rx0_last, rx1_last, rx2_last, rx3_last, rx4_last, rx5_last, rx6_last, rx7_last} = '0;
    {rx8_last, rx9_last, rx10_last, rx11_last, rx12_last, rx13_last, rx14_last, rx15_last} = '0;
    {tx0_ready, tx1_ready, tx2_ready, tx3_ready, tx4_ready, tx5_ready, tx6_ready, tx7_ready} = '1;
    {tx8_ready, tx9_ready, tx10_ready, tx11_ready, tx12_ready, tx13_ready, tx14_ready, tx15_ready} = '1;
    mgmt_rx_data = '0;
    mgmt_rx_valid = 1'b0;
    mgmt_rx_last = 1'b0;
    mgmt_tx_ready = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  int lock_time_ns;
  int ready_edge;
  int cells_sent = 0;

  initial begin
    // Start with every input and register unknown
    $display("four_state: starting from X");
    ref_rst_n = 1'bx;
    core_rst_n = 1'bx;
    #1.0;

    // Assert both resets
    idle_inputs();
    ref_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #1.0;
    check_gated = 1;
    $display("four_state: %0.1f ns: ref_rst_n and core_rst_n low, port gate checked", $realtime);
    repeat (4) @(posedge ref_clk);

    // Release the reference reset, then the core reset
    #1.0 ref_rst_n = 1'b1;
    repeat (2) @(posedge ref_clk);
    #1.0 core_rst_n = 1'b1;
    $display("four_state: %0.1f ns: both resets released, waiting for lock", $realtime);
    wait_reset_release(lock_time_ns);
    check_all = 1;
    $display("four_state: lock at %0d ns, every control output checked from %0.1f ns", lock_time_ns, $realtime);

    // Run idle until the management port opens
    ready_edge = 0;
    for (int edge_count = 0; edge_count < IDLE_CYCLES && !mgmt_rx_ready; edge_count++) begin
      core_edges(1);
      ready_edge = edge_count + 11;
    end
    if (!mgmt_rx_ready) begin
      $display("four_state: FAIL: mgmt_rx_ready still low after %0d idle cycles", IDLE_CYCLES);
      $finish;
    end
    $display("four_state: mgmt_rx_ready high at edge %0d after the clear", ready_edge);

    // Write group 1 of stop 0, read the PLL status, then send a few cells
    // Group 1 fans out to ports 1, 2 and 9, so copies cross both rows.
    mgmt_request(4'd1, 4'd0, 16'h0101, 32'h0000_0206);
    mgmt_request(4'd2, 4'd8, 16'h0000, 32'h0);
    core_edges(60);
    for (int number = 0; number < 3; number++) begin
      send_cell(8'd1, number);
      cells_sent++;
    end
    core_edges(TRAFFIC_CYCLES);
    $display("four_state: %0d cells sent, %0d copies and %0d management responses out", cells_sent, copies_out,
             responses);

    // Pulse core_rst_n in mid-traffic
    send_cell(8'd1, 3);
    cells_sent++;
    core_edges(12);
    core_rst_n = 1'b0;
    $display("four_state: %0.1f ns: core_rst_n low in mid-traffic", $realtime);
    core_edges(5);
    if (gated !== '0) begin
      report_unknown("gated, not closed", $sformatf("%b", gated));
    end
    core_rst_n = 1'b1;
    core_edges(AFTER_RESET_CYCLES);

    // Pulse ref_rst_n, which drops lock and stops the core clock
    @(posedge ref_clk);
    #1.0 ref_rst_n = 1'b0;
    $display("four_state: %0.1f ns: ref_rst_n low, core clock stops with the lock", $realtime);
    repeat (4) @(posedge ref_clk);
    #1.0 ref_rst_n = 1'b1;
    wait (locked === 1'b0);
    wait_reset_release(lock_time_ns);
    $display("four_state: lock again at %0d ns", lock_time_ns);
    core_edges(AFTER_RESET_CYCLES);

    // Report
    $display("four_state: figures: %0d core edges sampled, %0d unknown events, %0d cells sent, %0d copies out",
             checked_edges, unknown_events, cells_sent, copies_out);
    if (unknown_events != 0) begin
      $display("four_state: FAIL: first unknown control output at %0.3f ns", first_unknown_time);
    end else if (copies_out == 0) begin
      $display("four_state: FAIL: no cell reached a transmit port, so the traffic part did not run");
    end else begin
      $display("four_state: PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000.0;
    $display("four_state: FAIL: time-out at %0.1f ns", $realtime);
    $finish;
  end

endmodule
