// Ring top-level testbench
`timescale 1ns/1ps

module ring_top_tb;
  import ring_pkg::*;
  import ring_ref_model::*;

  // Run settings
  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 8.0;
  real         watchdog_us = 60.0;
  int          trace_port = -1;
  int          max_errors = 20;

  // Clocks, resets and test pins
  logic        ref_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        ref_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  wire  [17:0] scan_out;
  wire         core_clk_out;

  // Line ports
  logic [63:0]      rx_data [PORTS];
  logic [PORTS-1:0] rx_valid = '0;
  logic [PORTS-1:0] rx_last = '0;
  wire  [PORTS-1:0] rx_ready;
  wire  [63:0]      tx_data [PORTS];
  wire  [PORTS-1:0] tx_valid;
  wire  [PORTS-1:0] tx_last;
  logic [PORTS-1:0] tx_ready = '0;

  // Management ports
  logic [63:0] mgmt_rx_data = '0;
  logic        mgmt_rx_valid = 1'b0;
  logic        mgmt_rx_last = 1'b0;
  wire         mgmt_rx_ready;
  wire  [63:0] mgmt_tx_data;
  wire         mgmt_tx_valid;
  wire         mgmt_tx_last;
  logic        mgmt_tx_ready = 1'b0;

`define LINE_PORT(p) \
    .rx``p``_data (rx_data[p]), \
    .rx``p``_valid(rx_valid[p]), \
    .rx``p``_last (rx_last[p]), \
    .rx``p``_ready(rx_ready[p]), \
    .tx``p``_data (tx_data[p]), \
    .tx``p``_valid(tx_valid[p]), \
    .tx``p``_last (tx_last[p]), \
    .tx``p``_ready(tx_ready[p]),

  ring_top dut (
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
    .mgmt_rx_data (mgmt_rx_data),
    .mgmt_rx_valid(mgmt_rx_valid),
    .mgmt_rx_ready(mgmt_rx_ready),
    .mgmt_rx_last (mgmt_rx_last),
    .mgmt_tx_data (mgmt_tx_data),
    .mgmt_tx_valid(mgmt_tx_valid),
    .mgmt_tx_ready(mgmt_tx_ready),
    .mgmt_tx_last (mgmt_tx_last),
    .ref_clk      (ref_clk),
    .scan_clk     (scan_clk),
    .ref_rst_n    (ref_rst_n),
    .core_rst_n   (core_rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .core_clk_out (core_clk_out)
  );

`undef LINE_PORT

  // Clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("trace_port=%d", trace_port));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    forever begin
      #(period_ns / 2.0);
      ref_clk = ~ref_clk;
    end
  end

  // Bench state

  class line_cell;
    int unsigned id;
    beat_t       beats [$];
    longint      due;
  endclass

  class mgmt_request;
    logic [3:0]  opcode;
    logic [3:0]  target;
    logic [7:0]  tag;
    logic [15:0] address;
    logic [31:0] data;
    beat_t       beats [$];
    bit          expects_response;
    expect_t     expected;
    bit          answered;
    bit          flushed;
    logic [31:0] read_data;
    logic        status;
  endclass

  ring_model   model = new();
  longint      edge_count = 0;
  realtime     last_edge_time = 0.0;
  realtime     ref_release_time = 0.0;
  int          error_count = 0;
  string       first_error = "";
  int unsigned next_cell_id = 1;
  logic [7:0]  next_tag = 8'd0;

  // reset tracking
  bit          in_reset = 1'b1;
  bit          checks_armed = 1'b0;
  longint      release_edge = 0;
  int          reset_count = 0;
  bit          rx_opened [PORTS];
  bit          skip_first_cell [PORTS];
  bit          mgmt_opened = 1'b0;
  logic [3:0]  first_write_target = 4'd0;
  logic [7:0]  first_write_group = 8'd1;
  logic [31:0] first_write_value = 32'h0000_0001;
  mgmt_request first_write;

  // rx drivers and traffic sources
  line_cell    rx_plan [PORTS][$];
  line_cell    rx_current [PORTS];
  int          rx_beat [PORTS];
  beat_t       rx_taken [PORTS][$];
  int          rx_gap_pct = 0;
  logic [63:0] rx_data_next [PORTS];
  logic [PORTS-1:0] rx_valid_next = '0;
  logic [PORTS-1:0] rx_last_next = '0;

  bit          traffic_on = 1'b0;
  bit          paced = 1'b0;
  int          pace_period = 1000;
  int          pace_cells [PORTS];
  longint      pace_start = 0;
  int          pace_index [PORTS];
  longint      pace_next [PORTS];
  int          random_rate_ppm [PORTS];
  int unsigned port_groups [PORTS][$];
  int          port_group_index [PORTS];
  bit          backlog_checked [PORTS];
  int          backlog_limit = 3;

  // accounting per stop
  longint      window_start = -1;
  longint      window_end = -1;
  longint      window_accepted [STOPS];
  longint      window_hops [STOPS];
  longint      accepted_by_port [PORTS];
  longint      delivered_by_port [PORTS];
  longint      last_latency [PORTS];
  longint      last_beat0_edge [PORTS];
  longint      last_accept_edge [PORTS];

  // tx monitors and ready drivers
  beat_t       tx_beats [PORTS][$];
  longint      tx_beat0_edge [PORTS];
  int          tx_ready_pct [PORTS];
  bit          tx_held [PORTS];
  logic [63:0] tx_held_data [PORTS];
  logic        tx_held_last [PORTS];
  bit          class_logging = 1'b0;
  int          class_log [PORTS][$];
  logic [PORTS-1:0] tx_ready_next = '0;

  // management driver and monitor
  mgmt_request mgmt_plan [$];
  mgmt_request mgmt_current;
  int          mgmt_beat = 0;
  mgmt_request mgmt_outstanding [$];
  beat_t       mgmt_response [$];
  int          mgmt_gap_pct = 0;
  int          mgmt_tx_ready_pct = 100;
  int          max_outstanding = 0;
  longint      mgmt_answers = 0;
  logic [63:0] mgmt_rx_data_next = '0;
  logic        mgmt_rx_valid_next = 1'b0;
  logic        mgmt_rx_last_next = 1'b0;
  logic        mgmt_tx_ready_next = 1'b0;
  bit          mgmt_tx_held = 1'b0;
  logic [63:0] mgmt_tx_held_data = '0;
  logic        mgmt_tx_held_last = 1'b0;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      rx_data[p] = '0;
      rx_data_next[p] = '0;
      rx_current[p] = null;
      rx_beat[p] = 0;
      rx_opened[p] = 1'b0;
      skip_first_cell[p] = 1'b0;
      pace_cells[p] = 0;
      pace_index[p] = 0;
      pace_next[p] = 0;
      random_rate_ppm[p] = 0;
      port_group_index[p] = 0;
      backlog_checked[p] = 1'b1;
      accepted_by_port[p] = 0;
      delivered_by_port[p] = 0;
      last_latency[p] = -1;
      last_beat0_edge[p] = -1;
      last_accept_edge[p] = -1;
      tx_beat0_edge[p] = 0;
      tx_ready_pct[p] = 100;
      tx_held[p] = 1'b0;
      tx_held_data[p] = '0;
      tx_held_last[p] = 1'b0;
    end
    for (int s = 0; s < STOPS; s++) begin
      window_accepted[s] = 0;
      window_hops[s] = 0;
    end
    mgmt_current = null;
    first_write = null;
  end

  // Reporting

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= max_errors) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", edge_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first at: %s", error_count, first_error);
    end
    $finish;
  endtask

  // Stop early after a burst of errors
  always @(posedge core_clk_out) begin
    if (error_count >= max_errors) begin
      finish_run();
    end
  end

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
    finish_run();
  end

  // Cell and request construction

  function automatic line_cell make_cell(int src_port, logic [7:0] group, int length, longint due);
    line_cell item;
    item = new();
    item.id = next_cell_id;
    next_cell_id++;
    item.due = due;
    for (int k = 0; k < length; k++) begin
      item.beats.push_back(cell_beat(item.id, src_port, group, k));
    end
    return item;
  endfunction

  function automatic mgmt_request make_request(logic [3:0] opcode, logic [3:0] target, logic [15:0] address, logic [31:0] data);
    mgmt_request request;
    request = new();
    request.opcode = opcode;
    request.target = target;
    request.tag = next_tag;
    next_tag++;
    request.address = address;
    request.data = data;
    request.beats.push_back({32'(seed), address, request.tag, target, opcode});
    request.beats.push_back({32'hA5A5_0000 | 32'(seed), data});
    request.expects_response = 1'b1;
    request.answered = 1'b0;
    request.flushed = 1'b0;
    return request;
  endfunction

  // Post a request without waiting
  function automatic mgmt_request post(logic [3:0] opcode, logic [3:0] target, logic [15:0] address, logic [31:0] data);
    mgmt_request request;
    request = make_request(opcode, target, address, data);
    mgmt_plan.push_back(request);
    return request;
  endfunction

  task automatic wait_answer(mgmt_request request, int limit = 4000);
    int waited;
    waited = 0;
    while (!request.answered && !request.flushed) begin
      @(posedge core_clk_out);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no response to request tag %0d (target %0d address %h) within %0d cycles",
                       request.tag, request.target, request.address, limit));
        request.flushed = 1'b1;
      end
    end
  endtask

  task automatic write_register(int target, logic [15:0] address, logic [31:0] data);
    mgmt_request request;
    request = post(OP_WRITE, 4'(target), address, data);
    wait_answer(request);
  endtask

  task automatic read_register(int target, logic [15:0] address, output logic [31:0] data);
    mgmt_request request;
    request = post(OP_READ, 4'(target), address, 32'h0);
    wait_answer(request);
    data = request.read_data;
  endtask

  task automatic wait_mgmt_idle(int limit = 8000);
    int waited;
    waited = 0;
    while (mgmt_plan.size() != 0 || mgmt_current != null || mgmt_outstanding.size() != 0) begin
      @(posedge core_clk_out);
      waited++;
      if (waited > limit) begin
        fail($sformatf("management traffic not finished after %0d cycles (%0d queued, %0d outstanding)",
                       limit, mgmt_plan.size(), mgmt_outstanding.size()));
        return;
      end
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk_out);
  endtask

  task automatic wait_until(longint edge_number);
    while (edge_count < edge_number) begin
      @(posedge core_clk_out);
    end
  endtask

  // Reset handling

  // Drop everything that a core reset destroys
  function automatic void flush_after_reset();
    model.reset_state();
    reset_count++;
    traffic_on = 1'b0;
    paced = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      rx_plan[p].delete();
      rx_current[p] = null;
      rx_taken[p].delete();
      tx_beats[p].delete();
      tx_held[p] = 1'b0;
      rx_opened[p] = 1'b0;
      backlog_checked[p] = 1'b0;

      // Hold a new cell on every rx port so that it is taken in the first open cycle.
      if (!skip_first_cell[p]) begin
        rx_plan[p].push_back(make_cell(p, first_write_group, BEATS, 0));
      end
    end
    foreach (mgmt_outstanding[k]) begin
      mgmt_outstanding[k].flushed = 1'b1;
    end
    foreach (mgmt_plan[k]) begin
      mgmt_plan[k].flushed = 1'b1;
    end
    if (mgmt_current != null) begin
      mgmt_current.flushed = 1'b1;
    end
    mgmt_outstanding.delete();
    mgmt_plan.delete();
    mgmt_current = null;
    mgmt_response.delete();
    mgmt_tx_held = 1'b0;
    mgmt_opened = 1'b0;

    // Hold the first group write on the management port in the same way.
    first_write = post(OP_WRITE, first_write_target, REG_GROUP_BASE + 16'(first_write_group), first_write_value);
  endfunction

  task automatic assert_core_reset(int cycles);
    #0.05;
    $display("edge %0d: core_rst_n low for %0d cycles", edge_count, cycles);
    core_rst_n = 1'b0;
    in_reset = 1'b1;
    flush_after_reset();
    repeat (cycles) @(posedge core_clk_out);
    #0.05;
    core_rst_n = 1'b1;
  endtask

  // Closed ports during reset, and the reopening edges
  // Edge 1 is the first edge after the clear ends, and a port that opens at
  // edge n is first seen open at edge n + 1. Each opening may come one edge late.
  localparam int RX_OPEN_EDGE = RESET_RELEASE_EDGES + RESET_STAGES + 256;
  localparam int MGMT_OPEN_EDGE = RESET_RELEASE_EDGES + RESET_STAGES + INIT_CYCLES + 1;

  function automatic void check_ports_closed();
    longint n;
    bit     closed_all;
    if (!checks_armed) begin
      return;
    end
    n = edge_count - release_edge + 1;
    closed_all = in_reset || n <= RESET_RELEASE_EDGES;

    for (int p = 0; p < PORTS; p++) begin
      if (rx_ready[p] === 1'b1) begin
        if (closed_all || n <= RX_OPEN_EDGE) begin
          fail($sformatf("rx%0d_ready high at edge %0d after the reset clear", p, n));
        end else if (!rx_opened[p]) begin
          rx_opened[p] = 1'b1;
          if (mgmt_opened) begin
            fail($sformatf("rx%0d_ready rose after mgmt_rx_ready", p));
          end
          if (!rx_valid[p] && !skip_first_cell[p]) begin
            fail($sformatf("rx%0d opened without a cell waiting, so the first open cycle went untested", p));
          end
          if (p == 0) begin
            $display("edge %0d: rx ports first open at edge %0d after the reset clear", edge_count, n);
          end
        end
      end else if (!rx_opened[p] && !in_reset && n > MGMT_OPEN_EDGE + 1) begin
        fail($sformatf("rx%0d_ready still low at edge %0d after the reset clear", p, n));
        rx_opened[p] = 1'b1;
      end
      if (closed_all && tx_valid[p] !== 1'b0) begin
        fail($sformatf("tx%0d_valid not low at edge %0d of reset", p, n));
      end
    end

    if (mgmt_rx_ready === 1'b1) begin
      if (closed_all || (!mgmt_opened && n < MGMT_OPEN_EDGE + 1)) begin
        fail($sformatf("mgmt_rx_ready high at edge %0d after the reset clear, expected from edge %0d",
                       n, MGMT_OPEN_EDGE + 1));
      end
      if (!mgmt_opened) begin
        mgmt_opened = 1'b1;
        if (!mgmt_rx_valid) begin
          fail("management port opened without a request waiting, so the first open cycle went untested");
        end
        $display("edge %0d: management port first open at edge %0d after the reset clear", edge_count, n);
      end
    end else if (!mgmt_opened && !in_reset && n > MGMT_OPEN_EDGE + 1) begin
      fail($sformatf("mgmt_rx_ready still low at edge %0d after the reset clear, expected from edge %0d",
                     n, MGMT_OPEN_EDGE + 1));
      mgmt_opened = 1'b1;
    end
    if (closed_all && mgmt_tx_valid !== 1'b0) begin
      fail($sformatf("mgmt_tx_valid not low at edge %0d of reset", n));
    end
  endfunction

  // Per-edge monitors

  function automatic void monitor_rx(int p);
    int               result;
    logic [STOPS-1:0] path;
    if (!(rx_valid[p] && rx_ready[p] === 1'b1) || rx_current[p] == null) begin
      return;
    end
    rx_taken[p].push_back(rx_data[p]);
    rx_beat[p]++;
    if (rx_last[p]) begin
      result = model.accept(p, rx_taken[p], edge_count);
      last_accept_edge[p] = edge_count;
      if (result == 0) begin
        accepted_by_port[p]++;
      end
      if (edge_count >= window_start && edge_count < window_end) begin
        window_accepted[p / 2]++;
        if (result == 0) begin
          path = hop_path(p / 2, model.last_fanout);
          for (int t = 0; t < STOPS; t++) begin
            window_hops[t] += longint'(path[t]);
          end
        end
      end
      rx_taken[p].delete();
      rx_current[p] = null;
    end
  endfunction

  function automatic void monitor_tx(int p);
    longint latency;
    string  message;

    if (p == trace_port) begin
      $display("edge %0d: tx%0d valid %b ready %b last %b beat %0d data %h", edge_count, p, tx_valid[p], tx_ready[p],
               tx_last[p], tx_beats[p].size(), tx_data[p]);
    end

    if (tx_held[p] && (tx_valid[p] !== 1'b1 || tx_data[p] !== tx_held_data[p] || tx_last[p] !== tx_held_last[p])) begin
      fail($sformatf("tx%0d: offered beat changed before it was taken", p));
    end
    tx_held[p] = (tx_valid[p] === 1'b1) && !tx_ready[p];
    tx_held_data[p] = tx_data[p];
    tx_held_last[p] = tx_last[p];

    if (tx_beats[p].size() != 0 && tx_ready[p] && tx_valid[p] !== 1'b1) begin
      fail($sformatf("tx%0d: gap after beat %0d of a cell while ready is high", p, tx_beats[p].size() - 1));
    end

    if (!(tx_valid[p] === 1'b1 && tx_ready[p])) begin
      return;
    end

    tx_beats[p].push_back(tx_data[p]);
    if (tx_beats[p].size() == 1) begin
      tx_beat0_edge[p] = edge_count;
    end

    if (tx_last[p] === 1'b1 || tx_beats[p].size() == BEATS) begin
      if (tx_last[p] !== 1'b1 || tx_beats[p].size() != BEATS) begin
        fail($sformatf("tx%0d: cell with last on beat %0d", p, tx_beats[p].size() - 1));
      end else begin
        message = model.deliver(p, tx_beats[p], tx_beat0_edge[p], latency);
        if (message != "") begin
          fail(message);
        end else begin
          delivered_by_port[p]++;
          if (class_logging) begin
            class_log[p].push_back(int'(model.last_class));
          end
          last_latency[p] = latency;
          last_beat0_edge[p] = tx_beat0_edge[p];
        end
      end
      tx_beats[p].delete();
    end
  endfunction

  function automatic void monitor_mgmt_rx();
    if (!(mgmt_rx_valid && mgmt_rx_ready === 1'b1) || mgmt_current == null) begin
      return;
    end
    mgmt_beat++;
    if (mgmt_rx_last) begin
      if (mgmt_current.expects_response) begin
        mgmt_current.expected = model.request(mgmt_current.opcode, mgmt_current.target,
                                              mgmt_current.address, mgmt_current.data);
        mgmt_outstanding.push_back(mgmt_current);
        if (mgmt_outstanding.size() > max_outstanding) begin
          max_outstanding = mgmt_outstanding.size();
        end
      end else begin
        model.count_both(TOP_UNIT, CNT_MGMT_DROPS);
      end
      mgmt_current = null;
    end
  endfunction

  function automatic void check_response();
    logic [3:0]  opcode;
    logic [3:0]  target;
    logic [7:0]  tag;
    logic [15:0] address;
    int          index;
    mgmt_request request;
    string       message;

    opcode = mgmt_response[0][3:0];
    target = mgmt_response[0][7:4];
    tag = mgmt_response[0][15:8];
    address = mgmt_response[0][31:16];

    // The oldest request to a target is answered first.
    index = -1;
    foreach (mgmt_outstanding[k]) begin
      if (index < 0 && mgmt_outstanding[k].target == target) begin
        index = k;
      end
    end
    if (index < 0) begin
      fail($sformatf("response tag %0d target %0d with no request outstanding", tag, target));
      return;
    end
    request = mgmt_outstanding[index];
    if (request.tag != tag) begin
      fail($sformatf("response tag %0d for target %0d, expected tag %0d first (lost or reordered response)",
                     tag, target, request.tag));
      return;
    end
    mgmt_outstanding.delete(index);
    mgmt_answers++;

    if (opcode != (request.opcode | 4'd8) || address != request.address) begin
      fail($sformatf("response tag %0d: opcode %0d address %h, expected %0d %h",
                     tag, opcode, address, request.opcode | 4'd8, request.address));
    end
    if (mgmt_response[0][63:33] != '0 || mgmt_response[1][63:32] != '0) begin
      fail($sformatf("response tag %0d: reserved bits set (%h %h)", tag, mgmt_response[0], mgmt_response[1]));
    end

    request.status = mgmt_response[0][32];
    request.read_data = mgmt_response[1][31:0];
    if (request.opcode == OP_WRITE && request.read_data != '0) begin
      fail($sformatf("write response tag %0d carries data %h", tag, request.read_data));
    end
    message = model.check_response(request.expected, request.read_data, request.status);
    if (message != "") begin
      fail($sformatf("response tag %0d (opcode %0d target %0d address %h): %s", tag,
                     request.opcode, target, address, message));
    end
    request.answered = 1'b1;
  endfunction

  function automatic void monitor_mgmt_tx();
    if (mgmt_tx_held && (mgmt_tx_valid !== 1'b1 || mgmt_tx_data !== mgmt_tx_held_data || mgmt_tx_last !== mgmt_tx_held_last)) begin
      fail("mgmt_tx: offered beat changed before it was taken");
    end
    mgmt_tx_held = (mgmt_tx_valid === 1'b1) && !mgmt_tx_ready;
    mgmt_tx_held_data = mgmt_tx_data;
    mgmt_tx_held_last = mgmt_tx_last;

    if (!(mgmt_tx_valid === 1'b1 && mgmt_tx_ready)) begin
      return;
    end
    mgmt_response.push_back(mgmt_tx_data);
    if (mgmt_tx_last === 1'b1 || mgmt_response.size() == 2) begin
      if (mgmt_tx_last !== 1'b1 || mgmt_response.size() != 2) begin
        fail($sformatf("mgmt_tx: response with last on beat %0d", mgmt_response.size() - 1));
      end else begin
        check_response();
      end
      mgmt_response.delete();
    end
  endfunction

  // Traffic sources and drivers

  function automatic logic [7:0] next_group(int p);
    int unsigned group;
    if (port_groups[p].size() == 0) begin
      return 8'd1;
    end
    group = port_groups[p][port_group_index[p] % port_groups[p].size()];
    port_group_index[p]++;
    return 8'(group);
  endfunction

  function automatic void generate_traffic(int p);
    if (!traffic_on) begin
      return;
    end
    if (paced) begin
      while (pace_cells[p] > 0 && pace_next[p] <= edge_count) begin
        rx_plan[p].push_back(make_cell(p, next_group(p), BEATS, pace_next[p]));
        pace_index[p]++;
        pace_next[p] = pace_start + longint'(pace_index[p] / pace_cells[p]) * pace_period
                       + (longint'(pace_index[p] % pace_cells[p]) * pace_period) / pace_cells[p]
                       + (p * 7) % 16;
      end
    end else if (random_rate_ppm[p] > 0 && rx_plan[p].size() < 8) begin
      if ($urandom_range(999999, 0) < random_rate_ppm[p]) begin
        rx_plan[p].push_back(make_cell(p, next_group(p), BEATS, edge_count));
      end
    end
  endfunction

  function automatic void drive_rx(int p);
    bit  held;
    int  backlog;

    held = rx_valid[p] && !(rx_ready[p] === 1'b1);
    if (rx_current[p] == null && rx_plan[p].size() != 0 && rx_plan[p][0].due <= edge_count) begin
      rx_current[p] = rx_plan[p].pop_front();
      rx_beat[p] = 0;
      rx_taken[p].delete();
      held = 1'b0;
    end

    backlog = rx_plan[p].size();
    if (backlog_checked[p] && backlog > backlog_limit && edge_count >= window_start && edge_count < window_end) begin
      fail($sformatf("rx%0d falls behind its offered load (%0d cells waiting)", p, backlog));
      backlog_checked[p] = 1'b0;
    end

    if (rx_current[p] == null) begin
      rx_valid_next[p] = 1'b0;
      rx_last_next[p] = 1'b0;
      return;
    end
    if (held) begin
      return;
    end
    if (rx_beat[p] > 0 && rx_gap_pct > 0 && $urandom_range(99, 0) < rx_gap_pct) begin
      rx_valid_next[p] = 1'b0;
      return;
    end
    rx_valid_next[p] = 1'b1;
    rx_data_next[p] = rx_current[p].beats[rx_beat[p]];
    rx_last_next[p] = (rx_beat[p] == rx_current[p].beats.size() - 1);
  endfunction

  function automatic void drive_tx_ready(int p);
    if (tx_ready_pct[p] >= 100) begin
      tx_ready_next[p] = 1'b1;
    end else if (tx_ready_pct[p] <= 0) begin
      tx_ready_next[p] = 1'b0;
    end else begin
      tx_ready_next[p] = ($urandom_range(99, 0) < tx_ready_pct[p]);
    end
  endfunction

  function automatic void drive_mgmt();
    bit held;
    held = mgmt_rx_valid && !(mgmt_rx_ready === 1'b1);
    if (mgmt_current == null && mgmt_plan.size() != 0) begin
      mgmt_current = mgmt_plan.pop_front();
      mgmt_beat = 0;
      held = 1'b0;
    end
    if (mgmt_current == null) begin
      mgmt_rx_valid_next = 1'b0;
      mgmt_rx_last_next = 1'b0;
    end else if (!held) begin
      if (mgmt_beat > 0 && mgmt_gap_pct > 0 && $urandom_range(99, 0) < mgmt_gap_pct) begin
        mgmt_rx_valid_next = 1'b0;
      end else begin
        mgmt_rx_valid_next = 1'b1;
        mgmt_rx_data_next = mgmt_current.beats[mgmt_beat];
        mgmt_rx_last_next = (mgmt_beat == mgmt_current.beats.size() - 1);
      end
    end

    if (mgmt_tx_ready_pct >= 100) begin
      mgmt_tx_ready_next = 1'b1;
    end else if (mgmt_tx_ready_pct <= 0) begin
      mgmt_tx_ready_next = 1'b0;
    end else begin
      mgmt_tx_ready_next = ($urandom_range(99, 0) < mgmt_tx_ready_pct);
    end
  endfunction

  // Sample at the edge, drive shortly after it
  always @(posedge core_clk_out) begin : edge_step
    realtime now;
    now = $realtime;
    edge_count++;

    // A stopped core clock means the PLL lost lock, so the core domain was reset.
    if (now - last_edge_time > 3.0 || edge_count == 1) begin
      $display("edge %0d: core clock started %0.1f reference cycles after ref_rst_n rose", edge_count,
               (now - ref_release_time) / period_ns);
      if (edge_count > 1 && !in_reset) begin
        in_reset = 1'b1;
        flush_after_reset();
      end
      if (ref_release_time > 0.0 && (now - ref_release_time < 80.0 * period_ns || now - ref_release_time > 83.5 * period_ns)) begin
        fail($sformatf("core clock started %0.1f reference cycles after ref_rst_n rose, expected 16 + 64 and the synchronizer",
                       (now - ref_release_time) / period_ns));
      end
    end else if (checks_armed && (now - last_edge_time - period_ns / 9.0 > 0.005 || period_ns / 9.0 - (now - last_edge_time) > 0.005)) begin
      fail($sformatf("core clock period %0.4f ns, expected the reference period divided by 9", now - last_edge_time));
    end
    last_edge_time = now;
    if (in_reset && core_rst_n && edge_count > 1) begin
      in_reset = 1'b0;
      release_edge = edge_count;
      model.reset_released();
      $display("edge %0d: core reset released", edge_count);
    end

    model.tick(edge_count);
    check_ports_closed();

    for (int p = 0; p < PORTS; p++) begin
      if (checks_armed) begin
        monitor_rx(p);
        monitor_tx(p);
      end
      generate_traffic(p);
      drive_rx(p);
      drive_tx_ready(p);
    end
    if (checks_armed) begin
      monitor_mgmt_rx();
      monitor_mgmt_tx();
    end
    drive_mgmt();
  end

  always @(posedge core_clk_out) begin : apply_inputs
    #0.1;
    for (int p = 0; p < PORTS; p++) begin
      rx_data[p] = rx_data_next[p];
    end
    rx_valid = rx_valid_next;
    rx_last = rx_last_next;
    tx_ready = tx_ready_next;
    mgmt_rx_data = mgmt_rx_data_next;
    mgmt_rx_valid = mgmt_rx_valid_next;
    mgmt_rx_last = mgmt_rx_last_next;
    mgmt_tx_ready = mgmt_tx_ready_next;
  end

  // Configuration tasks

  // Fanout from the stop offsets on each side, relative to the source stop
  function automatic logic [15:0] fanout_of(int stop, logic [7:0] side0, logic [7:0] side1);
    logic [15:0] fanout;
    fanout = '0;
    for (int d = 0; d < STOPS; d++) begin
      if (side0[d]) fanout[port_of((stop + d) % STOPS, 0)] = 1'b1;
      if (side1[d]) fanout[port_of((stop + d) % STOPS, 1)] = 1'b1;
    end
    return fanout;
  endfunction

  // Workload groups: fanout, class and share of the 87 cells per period
  localparam int MIX_GROUPS = 10;

  function automatic logic [31:0] workload_entry(int stop, int group);
    case (group)
      1: return {14'b0, 2'd0, fanout_of(stop, 8'h01, 8'h00)};
      2: return {14'b0, 2'd1, fanout_of(stop, 8'h02, 8'h01)};
      3: return {14'b0, 2'd2, fanout_of(stop, 8'h00, 8'h02)};
      4: return {14'b0, 2'd3, fanout_of(stop, 8'h04, 8'h04)};
      5: return {14'b0, 2'd0, fanout_of(stop, 8'h08, 8'h21)};
      6: return {14'b0, 2'd1, fanout_of(stop, 8'h50, 8'h90)};
      7: return {14'b0, 2'd2, 16'hFFFF};
      8: return {14'b0, 2'd3, fanout_of(stop, 8'h01, 8'h01)};
      9: return {14'b0, 2'd1, fanout_of(stop, 8'h00, 8'h01)};
      10: return {14'b0, 2'd0, fanout_of(stop, 8'h20, 8'h00)};
      default: return '0;
    endcase
  endfunction

  function automatic int workload_share(int group);
    case (group)
      1: return 14;
      2: return 10;
      3: return 10;
      4: return 8;
      5: return 10;
      6: return 6;
      7: return 1;
      8: return 8;
      9: return 14;
      10: return 6;
      default: return 0;
    endcase
  endfunction

  // Write the workload groups into every stop
  task automatic configure_workload_groups();
    mgmt_request requests [$];
    for (int s = 0; s < STOPS; s++) begin
      for (int g = 1; g <= MIX_GROUPS; g++) begin
        requests.push_back(post(OP_WRITE, 4'(s), REG_GROUP_BASE + 16'(g), workload_entry(s, g)));
      end
    end
    foreach (requests[k]) begin
      wait_answer(requests[k]);
    end
  endtask

  // Give each rx port of a stop its share of the mix in a shuffled order
  function automatic void assign_workload_mix();
    int unsigned stop_list [$];
    for (int s = 0; s < STOPS; s++) begin
      stop_list.delete();
      for (int g = 1; g <= MIX_GROUPS; g++) begin
        repeat (workload_share(g)) stop_list.push_back(g);
      end
      stop_list.shuffle();
      port_groups[port_of(s, 0)].delete();
      port_groups[port_of(s, 1)].delete();
      foreach (stop_list[k]) begin
        port_groups[port_of(s, k % 2)].push_back(stop_list[k]);
      end
      port_group_index[port_of(s, 0)] = 0;
      port_group_index[port_of(s, 1)] = 0;
    end
  endfunction

  function automatic void start_paced(longint start_edge);
    pace_start = start_edge;
    for (int p = 0; p < PORTS; p++) begin
      pace_cells[p] = port_groups[p].size();
      pace_index[p] = 0;
      pace_next[p] = start_edge + (p * 7) % 16;
      backlog_checked[p] = 1'b1;
    end
    paced = 1'b1;
    traffic_on = 1'b1;
  endfunction

  function automatic void start_random(int rate_ppm);
    for (int p = 0; p < PORTS; p++) begin
      random_rate_ppm[p] = rate_ppm;
      backlog_checked[p] = 1'b1;
    end
    paced = 1'b0;
    traffic_on = 1'b1;
  endfunction

  function automatic bit rx_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (rx_plan[p].size() != 0 || rx_current[p] != null) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Stop the sources and wait until every cell is out
  task automatic drain(int limit, output int undelivered);
    int waited;
    traffic_on = 1'b0;
    waited = 0;
    while ((!rx_idle() || model.undelivered() != 0) && waited < limit) begin
      @(posedge core_clk_out);
      waited++;
    end
    wait_cycles(2 * COUNT_LAG);
    undelivered = model.undelivered();
    $display("edge %0d: drained after %0d cycles, %0d cells undelivered", edge_count, waited, undelivered);
    model.show_undelivered(8);
  endtask

  // Read every counter at quiescence; the model judges each response
  task automatic read_all_counters();
    mgmt_request requests [$];
    for (int s = 0; s < STOPS; s++) begin
      for (int a = REG_RX0_CELLS; a <= REG_EGRESS_FREE; a++) begin
        requests.push_back(post(OP_READ, 4'(s), 16'(a), 32'h0));
      end
    end
    requests.push_back(post(OP_READ, TARGET_TOP, REG_TOKENS_INJECTED, 32'h0));
    requests.push_back(post(OP_READ, TARGET_TOP, REG_TOKENS_REMOVED, 32'h0));
    requests.push_back(post(OP_READ, TARGET_TOP, REG_MGMT_DROPS, 32'h0));
    foreach (requests[k]) begin
      wait_answer(requests[k]);
    end
  endtask

  // Start-up

  task automatic start_up();
    mgmt_request requests [$];

    $display("run %s seed %0d, ref_clk period %0.3f ns", test_name, seed, period_ns);
    core_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    #(10.0 * period_ns);
    ref_rst_n = 1'b1;
    ref_release_time = $realtime;

    // Judge nothing until the core clock has run with core_rst_n low.
    while ($realtime < ref_release_time + 16.0 * period_ns) begin
      @(posedge core_clk_out);
    end
    repeat (8) @(posedge core_clk_out);
    flush_after_reset();
    checks_armed = 1'b1;
    repeat (8) @(posedge core_clk_out);
    #0.05;
    core_rst_n = 1'b1;
    $display("edge %0d: core_rst_n released", edge_count);

    wait_answer(first_write, 2000);

    // Read the identities and the idle buffer space.
    for (int s = 0; s < STOPS; s++) begin
      requests.push_back(post(OP_READ, 4'(s), REG_STOP_ID, 32'h0));
      requests.push_back(post(OP_READ, 4'(s), REG_EGRESS_FREE, 32'h0));
    end
    requests.push_back(post(OP_READ, TARGET_TOP, REG_PLL_STATUS, 32'h0));
    foreach (requests[k]) begin
      wait_answer(requests[k]);
    end
    $display("edge %0d: start-up done, egress buffer depth %0d", edge_count, model.egress_depth);
  endtask

  // Runs

  // Sustained workload at line rate
  task automatic run_workload();
    int          periods;
    int          warmup;
    longint      start_edge;
    mgmt_request clears [$];
    mgmt_request busy [STOPS];
    mgmt_request cycles [STOPS];
    mgmt_request level [STOPS];
    real         lowest_rate;
    real         highest_load;
    real         load;
    real         expected_load;
    int          undelivered;

    periods = 8;
    warmup = 2;
    void'($value$plusargs("periods=%d", periods));
    configure_workload_groups();
    assign_workload_mix();
    start_edge = edge_count + 4;
    start_paced(start_edge);
    $display("edge %0d: workload starts, %0d warm-up and %0d measured periods of %0d cycles",
             edge_count, warmup, periods, pace_period);

    // Open the window after the warm-up
    wait_until(start_edge + warmup * pace_period);
    window_start = edge_count + 1;
    window_end = window_start + periods * pace_period;
    for (int s = 0; s < STOPS; s++) begin
      clears.push_back(post(OP_WRITE, 4'(s), REG_COUNTER_CLEAR, 32'h1));
    end
    foreach (clears[k]) begin
      wait_answer(clears[k]);
    end

    for (int k = 0; k < periods; k++) begin
      wait_until(window_start + longint'(k + 1) * pace_period);
      $display("edge %0d: period %0d, accepted per stop %0d %0d %0d %0d %0d %0d %0d %0d", edge_count, k,
               window_accepted[0], window_accepted[1], window_accepted[2], window_accepted[3],
               window_accepted[4], window_accepted[5], window_accepted[6], window_accepted[7]);
    end
    wait_until(window_end + 1);

    // Read the hop load and the ingress levels at the window end
    for (int s = 0; s < STOPS; s++) begin
      busy[s] = post(OP_READ, 4'(s), REG_BUSY_SLOTS, 32'h0);
      cycles[s] = post(OP_READ, 4'(s), REG_CYCLES, 32'h0);
      level[s] = post(OP_READ, 4'(s), REG_INGRESS_LEVEL, 32'h0);
    end
    lowest_rate = 1.0;
    highest_load = 0.0;
    for (int s = 0; s < STOPS; s++) begin
      wait_answer(busy[s]);
      wait_answer(cycles[s]);
      wait_answer(level[s]);
      load = real'(busy[s].read_data) / real'(cycles[s].read_data == 0 ? 1 : cycles[s].read_data);
      if (load > highest_load) begin
        highest_load = load;
      end
      if (real'(window_accepted[s]) / real'(window_end - window_start) < lowest_rate) begin
        lowest_rate = real'(window_accepted[s]) / real'(window_end - window_start);
      end
      expected_load = real'(window_hops[s]) / real'(window_end - window_start);
      $display("stop %0d: accepted %0d cells, hop load %0.4f (%0d of %0d, %0.4f from the cells' paths), ingress level %0d",
               s, window_accepted[s], load, busy[s].read_data, cycles[s].read_data, expected_load, level[s].read_data);

      // Configuration slots add a little to the data cells' load.
      if (load < expected_load - 0.01 || load > expected_load + 0.02) begin
        fail($sformatf("stop %0d BUSY_SLOTS gives a hop load of %0.4f, the cells' paths %0.4f", s, load, expected_load));
      end
      if (window_accepted[s] != longint'(periods) * (pace_cells[2*s] + pace_cells[2*s+1])) begin
        fail($sformatf("stop %0d accepted %0d cells in the window, %0d offered", s, window_accepted[s],
                       periods * (pace_cells[2*s] + pace_cells[2*s+1])));
      end
      if (level[s].read_data >= 32'(RESET_RESERVE_THRESHOLD)) begin
        fail($sformatf("stop %0d ingress level %0d at the window end (queue growing)", s, level[s].read_data));
      end
    end

    drain(4000, undelivered);
    $display("FIGURE stop_cells_per_cycle %0.4f", lowest_rate);
    $display("FIGURE max_hop_load %0.4f", highest_load);
    $display("FIGURE dropped_cells %0d", undelivered);
    if (undelivered != 0) begin
      fail($sformatf("%0d cells not delivered to every fanout port", undelivered));
    end
    read_all_counters();
  endtask

  // Queue one cell on an rx port, due at a given edge
  function automatic void send_cell(int port, logic [7:0] group, longint due);
    rx_plan[port].push_back(make_cell(port, group, BEATS, due));
  endfunction

  task automatic wait_delivered(int limit = 400);
    int waited;
    waited = 0;
    while ((!rx_idle() || model.undelivered() != 0) && waited < limit) begin
      @(posedge core_clk_out);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d cells not delivered within %0d cycles", model.undelivered(), limit));
    end
  endtask

  // Buffer write edge W from the tx beat 0 edge, relative to the last rx beat
  function automatic longint write_latency(int tx_port);
    return last_latency[tx_port] - 4;
  endfunction

  // Idle latency and the ring loop
  task automatic run_latency();
    longint      lone;
    longint      first;
    longint      second;
    longint      worst;
    longint      loop_cycles;
    longint      write_source;
    longint      write_next;

    // groups 1..4: own tx0, own tx1, own and next stop, both own ports
    for (int s = 0; s < STOPS; s++) begin
      write_register(s, REG_GROUP_BASE + 16'd1, {14'b0, 2'd0, fanout_of(s, 8'h01, 8'h00)});
      write_register(s, REG_GROUP_BASE + 16'd2, {14'b0, 2'd1, fanout_of(s, 8'h00, 8'h01)});
      write_register(s, REG_GROUP_BASE + 16'd3, {14'b0, 2'd2, fanout_of(s, 8'h03, 8'h00)});
      write_register(s, REG_GROUP_BASE + 16'd4, {14'b0, 2'd3, fanout_of(s, 8'h01, 8'h01)});
    end
    wait_cycles(100);

    worst = 0;
    for (int s = 0; s < STOPS; s++) begin
      // lone cell to the source stop
      send_cell(port_of(s, 0), 8'd1, edge_count + 2);
      wait_delivered();
      lone = write_latency(port_of(s, 0));
      if (lone != 23) begin
        fail($sformatf("stop %0d lone cell written at edge %0d after its last rx beat, expected 23", s, lone));
      end
      wait_cycles(40);

      // both rx ports finishing together
      send_cell(port_of(s, 0), 8'd1, edge_count + 2);
      send_cell(port_of(s, 1), 8'd2, edge_count + 2);
      wait_delivered();
      if (last_accept_edge[port_of(s, 0)] != last_accept_edge[port_of(s, 1)]) begin
        fail($sformatf("stop %0d: rx ports did not finish in the same cycle", s));
      end
      first = write_latency(port_of(s, 0));
      second = write_latency(port_of(s, 1));
      $display("stop %0d: buffer write %0d edges after the last rx beat (lone), %0d and %0d (pair)", s, lone, first, second);
      if (first > worst) worst = first;
      if (second > worst) worst = second;
      // The port 0 cell goes first, and the port 1 cell follows from the queue's write register.
      if (first != 23 || second != 24) begin
        fail($sformatf("stop %0d: cells finishing together written at %0d (rx0) and %0d (rx1), expected 23 and 24",
                       s, first, second));
      end
      wait_cycles(40);

      // one multicast cell to both own ports starts on both at once
      send_cell(port_of(s, 1), 8'd4, edge_count + 2);
      wait_delivered();
      if (last_beat0_edge[port_of(s, 0)] != last_beat0_edge[port_of(s, 1)]) begin
        fail($sformatf("stop %0d: a cell for both tx ports started at edges %0d and %0d", s,
                       last_beat0_edge[port_of(s, 0)], last_beat0_edge[port_of(s, 1)]));
      end
      if (write_latency(port_of(s, 0)) != 23) begin
        fail($sformatf("stop %0d: cell for both tx ports written at %0d, expected 23", s, write_latency(port_of(s, 0))));
      end
      wait_cycles(40);
    end
    $display("FIGURE idle_latency_cycles %0d", worst);
    if (worst > 25) begin
      fail($sformatf("idle latency %0d cycles exceeds 25", worst));
    end

    // ring loop from one cell to stop 0 and stop 1
    send_cell(port_of(0, 0), 8'd3, edge_count + 2);
    wait_delivered();
    write_source = write_latency(port_of(0, 0));
    write_next = write_latency(port_of(1, 0));
    loop_cycles = write_source - write_next + 2;
    $display("FIGURE ring_loop_cycles %0d", loop_cycles);
    if (loop_cycles != RING_SLOTS) begin
      fail($sformatf("ring loop %0d cycles, expected %0d", loop_cycles, RING_SLOTS));
    end

    // back-to-back cells into the same port leave in order
    for (int k = 0; k < 3; k++) begin
      send_cell(port_of(3, 0), 8'd4, edge_count + 2);
      send_cell(port_of(3, 1), 8'd4, edge_count + 2);
    end
    wait_delivered();
    read_all_counters();
  endtask

  // Each reset in mid-traffic
  task automatic run_resets();
    int          undelivered;
    int          count_before;
    int          cut_port;
    logic [31:0] value;

    // Run traffic before each reset and after it
    configure_workload_groups();
    assign_workload_mix();
    start_random(40000);
    wait_cycles(1500);

    // Reset the core domain alone for 24 cycles
    first_write_target = 4'd2;
    first_write_value = workload_entry(2, 1);
    assert_core_reset(24);
    wait_answer(first_write, 2000);
    configure_workload_groups();
    start_random(40000);
    wait_cycles(1500);

    // Reset the reference domain, which stops the PLL and the core clock
    first_write_target = 4'd5;
    first_write_value = workload_entry(5, 1);
    count_before = reset_count;
    #0.05;
    $display("edge %0d: ref_rst_n low for 4 reference cycles", edge_count);
    ref_rst_n = 1'b0;
    #(4.0 * period_ns);
    ref_rst_n = 1'b1;
    ref_release_time = $realtime;
    while (reset_count == count_before) begin
      @(posedge core_clk_out);
    end
    wait_answer(first_write, 2000);
    read_register(TARGET_TOP, REG_PLL_STATUS, value);
    configure_workload_groups();
    start_random(40000);
    wait_cycles(1500);

    // Pulse core_rst_n between two edges while rx0 of stop 3 is part way into a cell.
    // That port sends its first cell only after the groups are written again, so a
    // cut cell that the stop kept through its reset would cost a good cell.
    first_write_target = 4'd7;
    first_write_value = workload_entry(7, 1);
    cut_port = port_of(3, 0);
    skip_first_cell[cut_port] = 1'b1;
    while (rx_current[cut_port] == null || rx_beat[cut_port] < 2 || rx_beat[cut_port] > 5) begin
      @(posedge core_clk_out);
    end
    #0.05;
    $display("edge %0d: core_rst_n pulse of 0.45 ns between two edges, rx%0d cut after beat %0d", edge_count,
             cut_port, rx_beat[cut_port] - 1);
    core_rst_n = 1'b0;
    in_reset = 1'b1;
    flush_after_reset();
    #0.45;
    core_rst_n = 1'b1;
    wait_answer(first_write, 2000);
    skip_first_cell[cut_port] = 1'b0;
    configure_workload_groups();
    start_random(40000);
    wait_cycles(1500);

    // Deliver what the last reset left
    drain(3000, undelivered);
    if (undelivered != 0) begin
      fail($sformatf("%0d cells accepted after the last reset not delivered", undelivered));
    end
    $display("cells lost to resets %0d, delivered %0d", model.lost_to_reset, model.delivered_cells);
    read_all_counters();
  endtask

  // Random ready stalls and valid gaps
  task automatic run_stalls();
    int undelivered;

    // Stall every tx port and gap every source at random
    configure_workload_groups();
    assign_workload_mix();
    rx_gap_pct = 25;
    mgmt_gap_pct = 30;
    mgmt_tx_ready_pct = 60;
    for (int p = 0; p < PORTS; p++) begin
      tx_ready_pct[p] = 65 + $urandom_range(30, 0);
    end
    start_random(25000);
    for (int k = 0; k < 6; k++) begin
      wait_cycles(1000);
      void'(post(OP_READ, 4'(k), REG_TX0_CELLS, 32'h0));
      void'(post(OP_READ, TARGET_TOP, REG_TOKEN_TIMEOUT, 32'h0));
      $display("edge %0d: %0d cells delivered", edge_count, model.delivered_cells);
    end
    drain(4000, undelivered);
    if (undelivered != 0) begin
      fail($sformatf("%0d cells not delivered after the stalls", undelivered));
    end

    // Read the counters with the stalls lifted
    wait_mgmt_idle();
    for (int p = 0; p < PORTS; p++) begin
      tx_ready_pct[p] = 100;
    end
    mgmt_tx_ready_pct = 100;
    read_all_counters();
  endtask

  // Requests staged, then posted one target after another so that targets overlap
  mgmt_request staged [$];

  function automatic void stage(logic [3:0] opcode, logic [3:0] target, logic [15:0] address, logic [31:0] data);
    staged.push_back(make_request(opcode, target, address, data));
  endfunction

  function automatic void post_staged();
    int index;
    while (staged.size() != 0) begin
      for (int t = 0; t <= TARGET_TOP; t++) begin
        index = -1;
        foreach (staged[k]) begin
          if (index < 0 && staged[k].target == 4'(t)) begin
            index = k;
          end
        end
        if (index >= 0) begin
          mgmt_plan.push_back(staged[index]);
          staged.delete(index);
        end
      end
    end
  endfunction

  // Register and group table traffic under full data traffic
  function automatic void stage_register_sweep(int target);
    logic [31:0] value;
    int          free_threshold;
    int          port_threshold;
    if (target == TARGET_TOP) begin
      for (int a = 0; a <= 7; a++) begin
        stage(OP_READ, TARGET_TOP, 16'(a), 32'h0);
      end
      stage(OP_WRITE, TARGET_TOP, REG_TOKEN_TIMEOUT, 32'(3 + $urandom_range(5, 0)));
      stage(OP_READ, TARGET_TOP, REG_TOKEN_TIMEOUT, 32'h0);
      stage(OP_WRITE, TARGET_TOP, REG_TOKEN_TEST, 32'h2);
      stage(OP_WRITE, TARGET_TOP, REG_PLL_STATUS, 32'h0);
      stage(OP_WRITE, TARGET_TOP, 16'h0040, 32'h0);
      stage(OP_READ, TARGET_TOP, 16'hFFFF, 32'h0);
      return;
    end

    for (int a = REG_STOP_ID; a <= REG_EGRESS_FREE; a++) begin
      if (a != REG_COUNTER_CLEAR && (a <= REG_COUNTER_CLEAR || a >= REG_RX0_CELLS)) begin
        stage(OP_READ, 4'(target), 16'(a), 32'h0);
      end
    end
    stage(OP_READ, 4'(target), REG_COUNTER_CLEAR, 32'h0);
    stage(OP_READ, 4'(target), 16'h0006, 32'h0);
    stage(OP_READ, 4'(target), 16'h000F, 32'h0);
    stage(OP_READ, 4'(target), 16'h01C, 32'h0);
    stage(OP_READ, 4'(target), 16'h0200, 32'h0);
    stage(OP_WRITE, 4'(target), REG_STOP_ID, 32'h7);
    stage(OP_WRITE, 4'(target), REG_RX0_CELLS, 32'h55);
    stage(OP_WRITE, 4'(target), 16'h0300, 32'h1);
    stage(OP_WRITE, 4'(target), REG_COUNTER_CLEAR, 32'h0);

    // Thresholds only move towards earlier backpressure and keep
    // 2 x PORT_THRESHOLD + LATE_CELLS within EGRESS_DEPTH - FREE_THRESHOLD, so no cell is refused.
    free_threshold = 24 + $urandom_range(4, 0);
    port_threshold = (EGRESS_DEPTH - free_threshold - LATE_CELLS) / 2 - $urandom_range(3, 0);
    // Read each setting back at once and again after the others are written.
    stage(OP_WRITE, 4'(target), REG_RESERVE_THRESHOLD, 32'(4 + $urandom_range(4, 0)));
    stage(OP_READ, 4'(target), REG_RESERVE_THRESHOLD, 32'h0);
    stage(OP_WRITE, 4'(target), REG_PORT_THRESHOLD, 32'(port_threshold));
    stage(OP_READ, 4'(target), REG_PORT_THRESHOLD, 32'h0);
    stage(OP_WRITE, 4'(target), REG_FREE_THRESHOLD, 32'(free_threshold));
    stage(OP_READ, 4'(target), REG_FREE_THRESHOLD, 32'h0);
    value = $urandom();
    stage(OP_WRITE, 4'(target), REG_CLASS_WEIGHTS, value);
    stage(OP_READ, 4'(target), REG_CLASS_WEIGHTS, 32'h0);
    for (int a = REG_STOP_ID; a <= REG_CLASS_WEIGHTS; a++) begin
      stage(OP_READ, 4'(target), 16'(a), 32'h0);
    end

    // scratch groups above the traffic's groups
    for (int k = 0; k < 4; k++) begin
      int group;
      group = 128 + $urandom_range(127, 0);
      stage(OP_WRITE, 4'(target), REG_GROUP_BASE + 16'(group), $urandom());
      stage(OP_READ, 4'(target), REG_GROUP_BASE + 16'(group), 32'h0);
    end
    for (int g = 1; g <= MIX_GROUPS; g++) begin
      stage(OP_READ, 4'(target), REG_GROUP_BASE + 16'(g), 32'h0);
    end
  endfunction

  task automatic run_config();
    int     undelivered;
    bit     ready_fell;
    longint answers_before;

    // Run the workload, watched for backlog until the sweeps are over
    configure_workload_groups();
    assign_workload_mix();
    start_paced(edge_count + 4);
    window_start = edge_count + 200;
    window_end = window_start + 1000000;
    wait_cycles(200);

    // Sweep every target twice
    for (int round = 0; round < 2; round++) begin
      for (int t = 0; t <= TARGET_TOP; t++) begin
        stage_register_sweep(t);
      end
      post_staged();
      wait_mgmt_idle(6000);
      $display("edge %0d: register sweep %0d done, %0d responses so far, up to %0d outstanding",
               edge_count, round, mgmt_answers, max_outstanding);
    end

    // Hold the management output while reads keep arriving
    $display("edge %0d: mgmt_tx_ready held low", edge_count);
    mgmt_tx_ready_pct = 0;
    answers_before = mgmt_answers;
    max_outstanding = 0;
    for (int k = 0; k < 40; k++) begin
      void'(post(OP_READ, 4'(k % 9), k % 9 == TARGET_TOP ? REG_TOKEN_TIMEOUT : REG_CYCLES, 32'h0));
    end
    ready_fell = 1'b0;
    repeat (1500) begin
      @(posedge core_clk_out);
      if (mgmt_plan.size() != 0 && mgmt_rx_ready === 1'b0) begin
        ready_fell = 1'b1;
      end
    end
    $display("edge %0d: %0d requests taken while the output was held", edge_count, max_outstanding);
    if (!ready_fell || max_outstanding != 8) begin
      fail($sformatf("management input took %0d requests with the output held, expected 8", max_outstanding));
    end
    if (mgmt_answers != answers_before) begin
      fail("responses sent while mgmt_tx_ready was low");
    end
    mgmt_tx_ready_pct = 100;
    wait_mgmt_idle(6000);
    $display("edge %0d: output released, %0d responses in all", edge_count, mgmt_answers);

    window_end = edge_count;
    drain(4000, undelivered);
    if (undelivered != 0) begin
      fail($sformatf("%0d cells not delivered", undelivered));
    end
    read_all_counters();
  endtask

  // Back-to-back arrivals into non-empty egress queues, and bank read collisions
  task automatic run_burst();
    int undelivered;
    logic [31:0] value;

    // Every stop receives the same mix of port 0, port 1 and two-port cells. Each class
    // has one-port cells for one side only, so the other side's tail is an older two-port
    // cell when the next two-port cell needs both links.
    for (int s = 0; s < STOPS; s++) begin
      write_register(s, REG_GROUP_BASE + 16'd1, {14'b0, 2'd0, 16'h5555});
      write_register(s, REG_GROUP_BASE + 16'd2, {14'b0, 2'd1, 16'hAAAA});
      write_register(s, REG_GROUP_BASE + 16'd3, {14'b0, 2'd0, 16'hFFFF});
      write_register(s, REG_GROUP_BASE + 16'd4, {14'b0, 2'd1, 16'hFFFF});
    end
    for (int s = 0; s < STOPS; s++) begin
      write_register(s, REG_COUNTER_CLEAR, 32'h1);
    end

    for (int round = 0; round < 3; round++) begin
      // Let queues build while the tx ports are held, then burst from every rx port.
      for (int p = 0; p < PORTS; p++) begin
        tx_ready_pct[p] = round == 2 ? 100 : 0;
        for (int k = 0; k < 4; k++) begin
          rx_plan[p].push_back(make_cell(p, 8'(1 + (p + k) % 4), BEATS, edge_count + 2));
        end
      end
      wait_cycles(150);

      // both tx ports start different cells in the same cycle
      for (int p = 0; p < PORTS; p++) begin
        tx_ready_pct[p] = 100;
      end
      wait_cycles(2);
      for (int s = 0; s < STOPS && round < 2; s++) begin
        if (tx_beat0_edge[port_of(s, 0)] != tx_beat0_edge[port_of(s, 1)]) begin
          fail($sformatf("held tx ports of stop %0d started at edges %0d and %0d after a common ready", s,
                         tx_beat0_edge[port_of(s, 0)], tx_beat0_edge[port_of(s, 1)]));
        end
      end
      wait_delivered(3000);
      $display("edge %0d: burst round %0d delivered (%0d cells so far)", edge_count, round, model.delivered_cells);
    end

    drain(2000, undelivered);
    for (int s = 0; s < STOPS; s++) begin
      read_register(s, REG_REFUSED, value);
      if (value != 0) begin
        fail($sformatf("stop %0d refused %0d cells", s, value));
      end
    end

    check_class_weights();
    read_all_counters();
  endtask

  // Class shares of every backlogged port under weighted round robin
  task automatic check_class_weights();
    mgmt_request requests [$];
    int          weights [4];
    int          classes [$];
    int          count [4];
    int          window;

    // Weight 0 of class 0 counts as 1.
    weights = '{1, 1, 1, 8};
    for (int s = 0; s < STOPS; s++) begin
      requests.push_back(post(OP_WRITE, 4'(s), REG_CLASS_WEIGHTS, 32'h0801_0100));
      for (int c = 0; c < 4; c++) begin
        requests.push_back(post(OP_WRITE, 4'(s), REG_GROUP_BASE + 16'(10 + c), {14'b0, 2'(c), 16'hFFFF}));
      end
    end
    foreach (requests[k]) begin
      wait_answer(requests[k]);
    end

    // Queue 28 broadcast cells of class 3 and 4 of each other class behind held ports.
    for (int p = 0; p < PORTS; p++) begin
      tx_ready_pct[p] = 0;
      class_log[p].delete();
    end
    repeat (28) classes.push_back(3);
    for (int c = 0; c < 3; c++) begin
      repeat (4) classes.push_back(c);
    end
    classes.shuffle();
    foreach (classes[k]) begin
      send_cell(k % PORTS, 8'(10 + classes[k]), edge_count);
    end
    wait_cycles(300);

    class_logging = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      tx_ready_pct[p] = 100;
    end
    wait_delivered(3000);
    class_logging = 1'b0;

    // Skip the cells picked before the queues filled, then count two rounds.
    window = 2 * (weights[0] + weights[1] + weights[2] + weights[3]);
    for (int p = 0; p < PORTS; p++) begin
      count = '{0, 0, 0, 0};
      for (int k = 2; k < 2 + window && k < class_log[p].size(); k++) begin
        count[class_log[p][k]]++;
      end
      if (p == 0) begin
        $display("tx0 classes over %0d backlogged cells: %0d %0d %0d %0d for weights 0 1 1 8", window,
                 count[0], count[1], count[2], count[3]);
      end
      for (int c = 0; c < 4; c++) begin
        if (count[c] < weights[c] || count[c] > 3 * weights[c]) begin
          fail($sformatf("tx%0d served class %0d %0d times in %0d backlogged cells, weight %0d", p, c,
                         count[c], window, weights[c]));
        end
      end
    end

    requests.delete();
    for (int s = 0; s < STOPS; s++) begin
      requests.push_back(post(OP_WRITE, 4'(s), REG_CLASS_WEIGHTS, 32'h0101_0101));
    end
    foreach (requests[k]) begin
      wait_answer(requests[k]);
    end
  endtask

  // One paused tx port beside a busy sibling, and a stop sending to its own paused port
  task automatic run_pause();
    int     undelivered;
    int     paused_port;
    int     own_port;
    longint owed_start;
    longint sibling_start;
    longint sent;
    longint owed;
    logic [31:0] value;

    paused_port = port_of(5, 0);
    own_port = port_of(6, 0);
    for (int s = 0; s < STOPS; s++) begin
      write_register(s, REG_GROUP_BASE + 16'd1, {14'b0, 2'd0, 16'b1 << (paused_port + 1)});
      write_register(s, REG_GROUP_BASE + 16'd2, {14'b0, 2'd1, fanout_of(s, 8'h00, 8'h01)});
      write_register(s, REG_GROUP_BASE + 16'd3, {14'b0, 2'd2, fanout_of(s, 8'h00, 8'h0C)});
      write_register(s, REG_GROUP_BASE + 16'd4, {14'b0, 2'd0, 16'b1 << paused_port});
      write_register(s, REG_GROUP_BASE + 16'd5, {14'b0, 2'd3, 16'b1 << own_port});
    end

    // Stop 2 feeds the paused port, stop 6 its own paused port, the rest feed the sibling.
    for (int p = 0; p < PORTS; p++) begin
      port_groups[p].delete();
      port_group_index[p] = 0;
      if (p / 2 == 2) begin
        port_groups[p].push_back(4);
      end else if (p / 2 == 6) begin
        port_groups[p].push_back(5);
        port_groups[p].push_back(2);
      end else if (p / 2 == 5) begin
        port_groups[p].push_back(2);
        port_groups[p].push_back(3);
      end else begin
        port_groups[p].push_back(1);
        port_groups[p].push_back(2);
        port_groups[p].push_back(3);
      end
    end
    // Start stop 2 with a seven-beat cell on each port, which is dropped. Its odd
    // length moves the eighth beat of every later cell into the other skid entry,
    // where the beat waits while the full queue holds its cell back.
    for (int side = 0; side < 2; side++) begin
      rx_plan[port_of(2, side)].push_back(make_cell(port_of(2, side), 8'd4, BEATS - 1, edge_count));
    end

    tx_ready_pct[paused_port] = 0;
    tx_ready_pct[own_port] = 0;
    start_random(20000);
    backlog_checked[port_of(2, 0)] = 1'b0;
    backlog_checked[port_of(2, 1)] = 1'b0;
    backlog_checked[port_of(6, 0)] = 1'b0;
    backlog_checked[port_of(6, 1)] = 1'b0;
    backlog_limit = 4;
    wait_cycles(1000);

    window_start = edge_count + 1;
    window_end = window_start + 3000;
    owed_start = model.owed[paused_port + 1];
    sibling_start = delivered_by_port[paused_port + 1];
    for (int k = 0; k < 3; k++) begin
      for (int t = 0; t <= TARGET_TOP; t++) begin
        read_register(t, t == TARGET_TOP ? REG_TOKEN_TIMEOUT : REG_INGRESS_LEVEL, value);
      end
      wait_cycles(500);
      $display("edge %0d: sibling tx%0d sent %0d cells in the pause, paused ports waiting", edge_count,
               paused_port + 1, delivered_by_port[paused_port + 1] - sibling_start);
    end
    wait_until(window_end + 1);

    // Stop 2 queue filled behind the pause
    read_register(2, REG_INGRESS_LEVEL, value);
    $display("edge %0d: stop 2 ingress level %0d behind the paused port", edge_count, value);
    if (value < 32'(INGRESS_CELLS)) begin
      fail($sformatf("stop 2 ingress level %0d behind the paused port, its queue of %0d never filled", value, INGRESS_CELLS));
    end

    sent = delivered_by_port[paused_port + 1] - sibling_start;
    owed = model.owed[paused_port + 1] - owed_start;
    $display("sibling tx%0d sent %0d cells in %0d cycles, %0d accepted for it", paused_port + 1, sent,
             window_end - window_start, owed);
    if (sent < owed - 12) begin
      fail($sformatf("sibling tx%0d slowed by its paused neighbour (%0d cells sent, %0d accepted for it)",
                     paused_port + 1, sent, owed));
    end
    if (delivered_by_port[paused_port] != 0 || delivered_by_port[own_port] != 0) begin
      fail("a paused port sent cells");
    end

    tx_ready_pct[paused_port] = 100;
    tx_ready_pct[own_port] = 100;
    drain(6000, undelivered);
    if (undelivered != 0) begin
      fail($sformatf("%0d cells not delivered after the pause", undelivered));
    end

    check_paused_backlog();
    read_all_counters();
  endtask

  // Port 0 of every stop paused under cells from the stop upstream of it
  // A paused port holds at most PORT_THRESHOLD + LATE_CELLS cells, and its idle
  // sibling holds none. The congested bits of each paused port pass every other
  // stop and both wrap stations before they reach the source.
  task automatic check_paused_backlog();
    mgmt_request requests [$];
    int          undelivered;
    int          lowest;

    for (int s = 0; s < STOPS; s++) begin
      requests.push_back(post(OP_WRITE, 4'(s), REG_GROUP_BASE + 16'd20,
                              {14'b0, 2'(s % 4), 16'b1 << port_of((s + 1) % STOPS, 0)}));
    end
    foreach (requests[k]) begin
      wait_answer(requests[k]);
    end

    for (int s = 0; s < STOPS; s++) begin
      tx_ready_pct[port_of(s, 0)] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      backlog_checked[p] = 1'b0;
      for (int k = 0; k < 24; k++) begin
        send_cell(p, 8'd20, edge_count);
      end
    end
    wait_cycles(600);

    requests.delete();
    for (int s = 0; s < STOPS; s++) begin
      requests.push_back(post(OP_READ, 4'(s), REG_EGRESS_FREE, 32'h0));
    end
    lowest = EGRESS_DEPTH;
    foreach (requests[k]) begin
      wait_answer(requests[k]);
      if (int'(requests[k].read_data) < lowest) begin
        lowest = int'(requests[k].read_data);
      end
      if (int'(requests[k].read_data) < EGRESS_DEPTH - int'(RESET_PORT_THRESHOLD) - LATE_CELLS) begin
        fail($sformatf("paused tx%0d holds %0d cells, more than PORT_THRESHOLD + %0d", port_of(k, 0),
                       EGRESS_DEPTH - int'(requests[k].read_data), LATE_CELLS));
      end
    end
    $display("edge %0d: every port 0 paused, at most %0d cells held for one", edge_count, EGRESS_DEPTH - lowest);

    for (int s = 0; s < STOPS; s++) begin
      tx_ready_pct[port_of(s, 0)] = 100;
    end
    drain(4000, undelivered);
    if (undelivered != 0) begin
      fail($sformatf("%0d cells not delivered after every port 0 was paused", undelivered));
    end
  endtask

  // Refusals under misconfigured thresholds, with the order rule
  task automatic run_refuse();
    int          undelivered;
    int          target;
    logic [31:0] refused;
    logic [31:0] admitted;
    logic [31:0] sent0;
    logic [31:0] sent1;
    logic [31:0] value;

    target = 4;
    model.refusals_allowed = 1'b1;
    for (int s = 0; s < STOPS; s++) begin
      for (int c = 0; c < 4; c++) begin
        write_register(s, REG_GROUP_BASE + 16'(1 + c), {14'b0, 2'(c), 16'b1 << port_of(target, 0)});
        write_register(s, REG_GROUP_BASE + 16'(5 + c), {14'b0, 2'(c), 16'b11 << port_of(target, 0)});
      end
      write_register(s, REG_GROUP_BASE + 16'd9, {14'b0, 2'd2, fanout_of(s, 8'h00, 8'h02)});
    end
    write_register(target, REG_FREE_THRESHOLD, 32'h0);
    write_register(target, REG_PORT_THRESHOLD, 32'hFF);

    for (int p = 0; p < PORTS; p++) begin
      port_groups[p].delete();
      port_group_index[p] = 0;
      for (int g = 1; g <= 9; g++) begin
        port_groups[p].push_back(g);
      end
      port_groups[p].shuffle();
      backlog_checked[p] = 1'b0;
    end
    tx_ready_pct[port_of(target, 0)] = 0;
    tx_ready_pct[port_of(target, 1)] = 0;
    start_random(60000);
    wait_cycles(1500);
    $display("edge %0d: %0d cells accepted with the target held", edge_count, model.accepted_cells);
    tx_ready_pct[port_of(target, 0)] = 70;
    tx_ready_pct[port_of(target, 1)] = 100;
    wait_cycles(1500);

    // Drain at full rate
    // The backlog owed to the 70% port takes longer than the drain limit at that rate.
    tx_ready_pct[port_of(target, 0)] = 100;
    drain(8000, undelivered);
    if (undelivered != 0) begin
      fail($sformatf("%0d cells not delivered after refusals", undelivered));
    end
    read_register(target, REG_REFUSED, refused);
    read_register(target, REG_ADMITTED, admitted);
    read_register(target, REG_TX0_CELLS, sent0);
    read_register(target, REG_TX1_CELLS, sent1);
    $display("stop %0d refused %0d times, wrote %0d cells into its buffer, sent %0d and %0d", target, refused,
             admitted, sent0, sent1);
    if (refused == 0) begin
      fail("no refusal provoked, so the order rule went untested");
    end

    // Oversubscribe both ports with cells for both, one class for each source
    // Both refused lists then fill as on port 0 before, and each source's cells
    // must leave both ports in order.
    for (int p = 0; p < PORTS; p++) begin
      port_groups[p].delete();
      port_groups[p].push_back(5 + p % 4);
      port_group_index[p] = 0;
    end
    tx_ready_pct[port_of(target, 0)] = 70;
    tx_ready_pct[port_of(target, 1)] = 70;
    start_random(20000);
    wait_cycles(1000);
    tx_ready_pct[port_of(target, 0)] = 100;
    tx_ready_pct[port_of(target, 1)] = 100;
    drain(4000, undelivered);
    if (undelivered != 0) begin
      fail($sformatf("%0d cells not delivered after refusals on both ports", undelivered));
    end
    read_register(target, REG_REFUSED, value);
    $display("edge %0d: stop %0d refused %0d times in all", edge_count, target, value);

    fill_every_stop();
    read_all_counters();
  endtask

  // Every buffer, ingress queue and slot filled behind held ports
  task automatic fill_every_stop();
    mgmt_request requests [$];
    int          undelivered;

    // Set FREE_THRESHOLD 0 and PORT_THRESHOLD 255 on every stop, so that no congested
    // bit holds a cell back before its buffer is full.
    for (int s = 0; s < STOPS; s++) begin
      for (int c = 0; c < 4; c++) begin
        requests.push_back(post(OP_WRITE, 4'(s), REG_GROUP_BASE + 16'(10 + c), {14'b0, 2'(c), 16'hFFFF}));
      end
      requests.push_back(post(OP_WRITE, 4'(s), REG_GROUP_BASE + 16'd14, {14'b0, 2'd0, 16'h5555}));
      requests.push_back(post(OP_WRITE, 4'(s), REG_GROUP_BASE + 16'd15, {14'b0, 2'd1, 16'hAAAA}));
      requests.push_back(post(OP_WRITE, 4'(s), REG_FREE_THRESHOLD, 32'h0));
      requests.push_back(post(OP_WRITE, 4'(s), REG_PORT_THRESHOLD, 32'hFF));
    end
    foreach (requests[k]) begin
      wait_answer(requests[k]);
    end

    // Fill every buffer behind held ports, with a few cells left on the ring
    for (int p = 0; p < PORTS; p++) begin
      tx_ready_pct[p] = 0;
      backlog_checked[p] = 1'b0;
    end
    for (int k = 0; k < EGRESS_DEPTH + 4; k++) begin
      send_cell(k % PORTS, 8'(10 + k % 4), edge_count);
    end
    wait_cycles(300);
    requests.delete();
    for (int s = 0; s < STOPS; s++) begin
      requests.push_back(post(OP_READ, 4'(s), REG_EGRESS_FREE, 32'h0));
    end
    foreach (requests[k]) begin
      wait_answer(requests[k]);
      if (requests[k].read_data != 0) begin
        fail($sformatf("stop %0d holds only %0d broadcast cells behind held ports, EGRESS_FREE %0d", k,
                       EGRESS_DEPTH - int'(requests[k].read_data), requests[k].read_data));
      end
    end
    $display("edge %0d: every buffer full", edge_count);

    // Offer more cells than the ingress queues and the ring can hold, a third of them for one side
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 36; k++) begin
        send_cell(p, 8'(10 + (p + k) % 6), edge_count);
      end
    end
    wait_cycles(800);
    $display("edge %0d: every port held, %0d cells accepted, %0d still offered", edge_count,
             model.undelivered(), EGRESS_DEPTH + 4 + 36 * PORTS - model.undelivered());

    for (int p = 0; p < PORTS; p++) begin
      tx_ready_pct[p] = 100;
    end
    drain(8000, undelivered);
    if (undelivered != 0) begin
      fail($sformatf("%0d cells not delivered after every stop was filled", undelivered));
    end
  endtask

  // Token loss and duplicate, and reservation with a low threshold
  task automatic run_token();
    int          undelivered;
    logic [31:0] value;
    logic [31:0] injected;
    longint      saturated_start [STOPS];

    configure_workload_groups();
    assign_workload_mix();
    write_register(TARGET_TOP, REG_TOKEN_TIMEOUT, 32'd2);
    for (int s = 0; s < STOPS; s++) begin
      write_register(s, REG_RESERVE_THRESHOLD, 32'd1);
    end
    start_paced(edge_count + 4);
    wait_cycles(600);

    $display("edge %0d: token removed", edge_count);
    write_register(TARGET_TOP, REG_TOKEN_TEST, 32'h1);
    wait_cycles(8 * RING_SLOTS);
    read_register(TARGET_TOP, REG_TOKENS_INJECTED, value);
    $display("edge %0d: TOKENS_INJECTED %0d", edge_count, value);

    $display("edge %0d: second token injected", edge_count);
    write_register(TARGET_TOP, REG_TOKEN_TEST, 32'h2);
    wait_cycles(4 * RING_SLOTS);
    read_register(TARGET_TOP, REG_TOKENS_REMOVED, value);
    $display("edge %0d: TOKENS_REMOVED %0d", edge_count, value);

    write_register(TARGET_TOP, REG_TOKEN_TIMEOUT, 32'd0);
    write_register(TARGET_TOP, REG_TOKEN_TEST, 32'h1);
    wait_cycles(6 * RING_SLOTS);
    read_register(TARGET_TOP, REG_TOKENS_INJECTED, value);
    $display("edge %0d: TOKENS_INJECTED %0d with a timeout of 0", edge_count, value);
    wait_cycles(400);

    // Hold the watchdog back with a timeout of 128 laps, then lower it to 1
    write_register(TARGET_TOP, REG_TOKEN_TIMEOUT, 32'd128);
    read_register(TARGET_TOP, REG_TOKENS_INJECTED, injected);
    write_register(TARGET_TOP, REG_TOKEN_TEST, 32'h1);
    wait_cycles(6 * RING_SLOTS);
    read_register(TARGET_TOP, REG_TOKENS_INJECTED, value);
    if (value != injected) begin
      fail($sformatf("watchdog injected %0d tokens within 6 laps under a timeout of 128", value - injected));
    end
    write_register(TARGET_TOP, REG_TOKEN_TIMEOUT, 32'd1);
    wait_cycles(3 * RING_SLOTS);
    read_register(TARGET_TOP, REG_TOKENS_INJECTED, value);
    $display("edge %0d: TOKENS_INJECTED %0d after the timeout fell from 128 to 1", edge_count, value);
    if (value != injected + 1) begin
      fail($sformatf("watchdog injected %0d tokens after the timeout fell from 128 to 1, expected 1", value - injected));
    end

    // Fill every slot with full-loop cells of stops 0 to 6, then start stop 7.
    // Each slot frees at its source and is refilled there, so stop 7 only gets
    // the slots that it reserves on the token.
    drain(4000, undelivered);
    for (int p = 0; p < PORTS; p++) begin
      port_groups[p].delete();
      port_groups[p].push_back(p % 2 == 0 ? 1 : 9);
      port_group_index[p] = 0;
      backlog_checked[p] = 1'b0;
      random_rate_ppm[p] = (p / 2 == STOPS - 1) ? 0 : 1000000;
    end
    paced = 1'b0;
    traffic_on = 1'b1;
    wait_cycles(400);
    random_rate_ppm[port_of(STOPS - 1, 0)] = 1000000;
    random_rate_ppm[port_of(STOPS - 1, 1)] = 1000000;
    wait_cycles(200);
    for (int s = 0; s < STOPS; s++) begin
      saturated_start[s] = delivered_by_port[port_of(s, 0)] + delivered_by_port[port_of(s, 1)];
    end
    wait_cycles(1000);
    for (int s = 0; s < STOPS; s++) begin
      longint share;
      share = delivered_by_port[port_of(s, 0)] + delivered_by_port[port_of(s, 1)] - saturated_start[s];
      $display("stop %0d: %0d cells carried in 1000 saturated cycles", s, share);
      if (share < 10) begin
        fail($sformatf("stop %0d starved on a saturated ring (%0d cells in 1000 cycles)", s, share));
      end
    end

    drain(4000, undelivered);
    if (undelivered != 0) begin
      fail($sformatf("%0d cells not delivered", undelivered));
    end
    read_all_counters();
  endtask

  // Malformed cells and management packets
  task automatic run_malformed();
    int          undelivered;
    int          lengths [7];
    mgmt_request request;
    logic [31:0] value;

    for (int s = 0; s < STOPS; s++) begin
      write_register(s, REG_GROUP_BASE + 16'd2, {14'b0, 2'd1, fanout_of(s, 8'h00, 8'h08)});
      write_register(s, REG_GROUP_BASE + 16'd3, {14'b0, 2'd3, 16'h0});
      write_register(s, REG_COUNTER_CLEAR, 32'h1);
    end

    // cells of the first group write, taken after the start-up
    for (int p = 0; p < PORTS; p++) begin
      rx_plan[p].push_back(make_cell(p, 8'd1, BEATS, edge_count));
    end
    wait_delivered(1000);

    // short, long and empty-fanout cells between good ones
    lengths = '{1, 3, 7, 9, 12, 8, 2};
    rx_gap_pct = 20;
    foreach (lengths[k]) begin
      for (int p = 0; p < PORTS; p++) begin
        rx_plan[p].push_back(make_cell(p, 8'd2, lengths[k], edge_count));
        rx_plan[p].push_back(make_cell(p, 8'd3, BEATS, edge_count));
        rx_plan[p].push_back(make_cell(p, 8'd200, BEATS, edge_count));
        rx_plan[p].push_back(make_cell(p, 8'd2, BEATS, edge_count));
      end
      wait_delivered(2000);
    end
    rx_gap_pct = 0;

    // malformed management packets between good ones
    request = make_request(OP_READ, 4'd0, REG_STOP_ID, 32'h0);
    void'(request.beats.pop_back());
    request.expects_response = 1'b0;
    mgmt_plan.push_back(request);
    void'(post(OP_READ, 4'd1, REG_STOP_ID, 32'h0));
    request = make_request(OP_WRITE, 4'd2, REG_GROUP_BASE + 16'd2, 32'h0);
    request.beats.push_back(64'h1234);
    request.expects_response = 1'b0;
    mgmt_plan.push_back(request);
    request = make_request(OP_WRITE, TARGET_TOP, REG_TOKEN_TIMEOUT, 32'h0);
    for (int k = 0; k < 4; k++) begin
      request.beats.push_back(64'(k));
    end
    request.expects_response = 1'b0;
    mgmt_plan.push_back(request);
    void'(post(4'd0, 4'd3, REG_STOP_ID, 32'h0));
    void'(post(4'd3, 4'd3, REG_GROUP_BASE + 16'd2, 32'h0));
    void'(post(4'd15, TARGET_TOP, REG_TOKEN_TIMEOUT, 32'h0));
    void'(post(OP_READ, 4'd9, REG_STOP_ID, 32'h0));
    void'(post(OP_WRITE, 4'd15, REG_STOP_ID, 32'h0));
    void'(post(OP_READ, 4'd3, 16'h0123, 32'h0));
    void'(post(OP_READ, 4'd3, REG_GROUP_BASE + 16'd2, 32'h0));
    void'(post(OP_READ, TARGET_TOP, REG_TOKEN_TIMEOUT, 32'h0));
    wait_mgmt_idle();

    // the group survives the malformed write and still delivers
    for (int p = 0; p < PORTS; p++) begin
      rx_plan[p].push_back(make_cell(p, 8'd2, BEATS, edge_count));
    end
    drain(3000, undelivered);
    if (undelivered != 0) begin
      fail($sformatf("%0d good cells not delivered", undelivered));
    end
    $display("cells dropped by rule %0d", model.rule_drops);
    read_register(TARGET_TOP, REG_MGMT_DROPS, value);
    $display("MGMT_DROPS %0d", value);

    check_group_numbers();
    read_all_counters();
  endtask

  // Group numbers with one bit set or one bit clear, each to its own tx port
  task automatic check_group_numbers();
    mgmt_request requests [$];
    logic [7:0]  groups [16];
    int          undelivered;

    for (int j = 0; j < 8; j++) begin
      groups[j] = 8'(1 << j);
      groups[j + 8] = ~groups[j];
    end
    for (int s = 0; s < STOPS; s++) begin
      for (int j = 0; j < 16; j++) begin
        requests.push_back(post(OP_WRITE, 4'(s), REG_GROUP_BASE + 16'(groups[j]),
                                {14'b0, 2'(j % 4), 16'b1 << ((s + j) % PORTS)}));
      end
    end
    foreach (requests[k]) begin
      wait_answer(requests[k]);
    end

    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < 16; j++) begin
        send_cell(p, groups[(p + j) % 16], edge_count);
      end
    end
    drain(3000, undelivered);
    if (undelivered != 0) begin
      fail($sformatf("%0d cells of the one-bit group numbers not delivered", undelivered));
    end
  endtask

  // Main

  initial begin
    #0.01;
    for (int p = 0; p < PORTS; p++) begin
      tx_ready_pct[p] = 100;
    end
    mgmt_tx_ready_pct = 100;
    first_write_target = 4'd0;
    first_write_group = 8'd1;
    first_write_value = workload_entry(0, 1);
    start_up();

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "reset": run_resets();
      "stalls": run_stalls();
      "config": run_config();
      "burst": run_burst();
      "pause": run_pause();
      "refuse": run_refuse();
      "token": run_token();
      "malformed": run_malformed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_mgmt_idle();
    finish_run();
  end

endmodule
