// Configuration injector
module ring_cfg_injector
  import ring_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ports_open,

  // management stream
  input  logic [31:0] mgmt_rx_data,
  input  logic        mgmt_rx_valid,
  input  logic        mgmt_rx_last,
  output logic        mgmt_rx_ready,
  output logic [63:0] mgmt_tx_data,
  output logic        mgmt_tx_valid,
  output logic        mgmt_tx_last,
  input  logic        mgmt_tx_ready,

  // west wrap station
  output logic        request_valid,
  output logic [31:0] request_word0,
  output logic [31:0] request_word1,
  input  logic        request_taken,
  input  logic        response_valid,
  input  logic [32:0] response_word0,
  input  logic [31:0] response_word1,

  // token control and events
  output logic [7:0]  token_timeout,
  output logic        test_remove,
  output logic        test_inject,
  input  logic        token_injected,
  input  logic        token_removed,

  input  logic        pll_locked
);

  localparam logic [8:0] INIT_LAST = 9'(INIT_CYCLES - 1);

  logic        init_done;
  logic [8:0]  init_count;
  logic        accept_allowed;

  logic        parsed_valid;
  logic [31:0] parsed_word0;
  logic [31:0] parsed_word1;
  logic        parsed_issue;
  logic        packet_dropped;

  logic [3:0]  opcode;
  logic [3:0]  target;
  logic [15:0] address;
  logic        opcode_known;
  logic        for_stop;
  logic        for_top;
  logic        stop_busy;
  logic        issue_stop;
  logic        issue_local;

  logic [STOPS-1:0] outstanding;
  logic [2:0]       outstanding_entry [STOPS];
  logic [2:0]       response_stop;

  logic        entry_free;
  logic        free_after_reserve;
  logic [2:0]  reserve_index;
  logic [31:0] top_read_data;
  logic        top_error;
  logic [32:0] local_word0;
  logic [31:0] local_word1;

  // Hold off requests while the stops clear their tables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 9'd1;
      init_done <= (init_count == INIT_LAST);
    end
  end

  // Accept a packet only with a response entry free
  // Pops are left out, so ready can stay low one cycle after an entry frees.
  // This keeps mgmt_tx_ready off the path to mgmt_rx_ready.
  assign accept_allowed = init_done & free_after_reserve;

  ring_cfg_parser u_parser (
    .clk           (clk),
    .rst_n         (rst_n),
    .ports_open    (ports_open),
    .rx_data       (mgmt_rx_data),
    .rx_valid      (mgmt_rx_valid),
    .rx_last       (mgmt_rx_last),
    .rx_ready      (mgmt_rx_ready),
    .accept_allowed(accept_allowed),
    .request_valid (parsed_valid),
    .request_word0 (parsed_word0),
    .request_word1 (parsed_word1),
    .request_issue (parsed_issue),
    .packet_dropped(packet_dropped)
  );

  // Classify the request
  assign opcode = parsed_word0[3:0];
  assign target = parsed_word0[7:4];
  assign address = parsed_word0[31:16];
  assign opcode_known = (opcode == OP_WRITE) | (opcode == OP_READ);
  assign for_stop = opcode_known & ~target[3];
  assign for_top = opcode_known & (target == TARGET_TOP);
  assign stop_busy = outstanding[target[2:0]];

  // Issue after reserving a response entry
  assign issue_stop = parsed_valid & for_stop & entry_free & ~stop_busy & ~request_valid;
  assign issue_local = parsed_valid & ~for_stop & entry_free;
  assign parsed_issue = issue_stop | issue_local;

  // Hold the request until a slot takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (issue_stop) begin
      request_valid <= 1'b1;
    end else if (request_taken) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_stop) begin
      request_word0 <= parsed_word0;
      request_word1 <= parsed_word1;
    end
  end

  // Track one outstanding request per stop
  assign response_stop = response_word0[6:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int s = 0; s < STOPS; s++) begin
        if (issue_stop && target[2:0] == 3'(s)) begin
          outstanding[s] <= 1'b1;
        end else if (response_valid && response_stop == 3'(s)) begin
          outstanding[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STOPS; s++) begin
      if (issue_stop && target[2:0] == 3'(s)) begin
        outstanding_entry[s] <= reserve_index;
      end
    end
  end

  // Answer top and malformed requests here
  ring_cfg_top_regs u_top_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .access        (issue_local & for_top),
    .write         (opcode == OP_WRITE),
    .address       (address),
    .write_data    (parsed_word1[7:0]),
    .read_data     (top_read_data),
    .error         (top_error),
    .pll_locked    (pll_locked),
    .token_injected(token_injected),
    .token_removed (token_removed),
    .packet_dropped(packet_dropped),
    .token_timeout (token_timeout),
    .test_remove   (test_remove),
    .test_inject   (test_inject)
  );

  assign local_word0 = {~for_top | top_error, parsed_word0[31:4], opcode | 4'd8};
  assign local_word1 = (for_top && opcode == OP_READ) ? top_read_data : 32'd0;

  ring_cfg_response_queue u_response_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .ports_open        (ports_open),
    .reserve           (parsed_issue),
    .reserve_index     (reserve_index),
    .entry_free        (entry_free),
    .free_after_reserve(free_after_reserve),
    .local_fill        (issue_local),
    .local_word0       (local_word0),
    .local_word1       (local_word1),
    .ring_fill         (response_valid),
    .ring_index        (outstanding_entry[response_stop]),
    .ring_word0        (response_word0),
    .ring_word1        (response_word1),
    .tx_data           (mgmt_tx_data),
    .tx_valid          (mgmt_tx_valid),
    .tx_last           (mgmt_tx_last),
    .tx_ready          (mgmt_tx_ready)
  );

endmodule
