// Stop egress: buffer, class queues and transmit ports
module ring_egress #(
  parameter int EGRESS_DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [511:0] rx_payload,
  input  logic [1:0]   rx_class,
  input  logic         rx_capture,
  input  logic [1:0]   rx_admit,
  output logic         admit_ready,
  output logic [1:0]   congested,
  output logic [63:0]  capture_word0,
  output logic [63:0]  capture_word1,

  input  logic [7:0]   port_threshold,
  input  logic [7:0]   free_threshold,
  input  logic [31:0]  class_weights,

  output logic [63:0]  tx0_data,
  output logic         tx0_valid,
  output logic         tx0_last,
  input  logic         tx0_ready,
  output logic [63:0]  tx1_data,
  output logic         tx1_valid,
  output logic         tx1_last,
  input  logic         tx1_ready,

  output logic         admitted,
  output logic [1:0]   tx_cell,
  output logic [7:0]   egress_free
);

  localparam int CELL_BITS = $clog2(EGRESS_DEPTH);
  localparam int LINK_QUEUE = 35;
  localparam int LINK_LEVEL = 8;
  localparam int USED_BITS = $clog2(LINK_QUEUE + 1);

  // Write register, loaded at the stage B edge
  logic                 write_clk;
  logic [511:0]         write_payload;
  logic                 write_valid;
  logic [1:0]           write_ports;
  logic [1:0]           write_class;
  logic [CELL_BITS-1:0] write_cell;
  logic [CELL_BITS-1:0] alloc_cell;
  logic                 take;

  assign take = |rx_admit;

  cell_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (rx_capture),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_payload <= rx_payload;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_ports <= '0;
    end else begin
      write_valid <= take;
      write_ports <= rx_admit;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_class <= rx_class;
      write_cell <= alloc_cell;
    end
  end

  assign capture_word0 = write_payload[63:0];
  assign capture_word1 = write_payload[127:64];
  assign admitted = write_valid;

  // Bank read requests of both ports
  logic [1:0]           read_request;
  logic [2:0]           read_beat [2];
  logic [CELL_BITS-1:0] read_cell [2];
  logic [1:0]           read_grant;
  logic [7:0]           bank_read;
  logic [CELL_BITS-1:0] bank_address [8];
  logic [63:0]          bank_data [8];

  // Buffer banks, beat k of every cell in bank k
  for (genvar k = 0; k < 8; k++) begin : g_bank
    ring_egress_bank #(
      .DEPTH(EGRESS_DEPTH)
    ) u_bank (
      .clk  (clk),
      .wen  (write_valid),
      .waddr(write_cell),
      .wdata(write_payload[64*k +: 64]),
      .ren  (bank_read[k]),
      .raddr(bank_address[k]),
      .rdata(bank_data[k])
    );
  end

  // Bank read arbitration, one read serves both ports on the same cell.
  // On a conflict the port that read in the last cycle goes on, because it has no beat
  // to spare, and the other one can wait a cycle from its buffer.
  logic       conflict;
  logic       second_first;
  logic       second_wins;
  logic       same_cell;
  logic       same_beat;
  logic [1:0] landing;
  logic [7:0] want [2];
  logic [7:0] first_takes;

  assign same_cell = (read_cell[0] == read_cell[1]);
  assign same_beat = (read_beat[0] == read_beat[1]);
  assign second_wins = (landing == 2'b10) | ((landing[0] == landing[1]) & second_first);
  assign conflict = read_request[0] & read_request[1] & same_beat & ~same_cell;
  assign read_grant[0] = read_request[0] & ~(conflict & second_wins);
  assign read_grant[1] = read_request[1] & ~(conflict & ~second_wins);

  // Per bank, so the macro address sees the requests through two gates
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      want[0][k] = read_request[0] & (read_beat[0] == 3'(k));
      want[1][k] = read_request[1] & (read_beat[1] == 3'(k));
      first_takes[k] = want[0][k] & (~want[1][k] | same_cell | ~second_wins);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_first <= 1'b0;
    end else if (conflict) begin
      second_first <= ~second_first;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bank_read[k] = want[0][k] | want[1][k];
      bank_address[k] = first_takes[k] ? read_cell[0] : read_cell[1];
    end
  end

  // Cell allocation and release
  logic                 ready_after_take;
  logic                 ready_after_idle;
  logic [1:0]           done_valid;
  logic [CELL_BITS-1:0] done_cell [2];
  logic [CELL_BITS:0]   free_count;

  ring_egress_alloc #(
    .DEPTH(EGRESS_DEPTH)
  ) u_alloc (
    .clk             (clk),
    .rst_n           (rst_n),
    .take            (take),
    .free_cell       (alloc_cell),
    .ready_after_take(ready_after_take),
    .ready_after_idle(ready_after_idle),
    .enq_valid       (write_valid),
    .enq_cell        (write_cell),
    .enq_ports       (write_ports),
    .done_valid      (done_valid),
    .done_cell       (done_cell),
    .free_count      (free_count)
  );

  // Class queues and links
  logic [1:0]           link_push;
  logic [CELL_BITS-1:0] link_tail [2];
  logic [USED_BITS-1:0] link_used;
  logic [1:0]           link_staged;
  logic [1:0]           link_request;
  logic [CELL_BITS-1:0] link_cell [2];
  logic [1:0]           link_ack;
  logic                 link_return;
  logic                 link_port;
  logic [CELL_BITS-1:0] link_next;
  logic [1:0]           room;
  logic [CELL_BITS:0]   to_send [2];

  ring_egress_links #(
    .DEPTH(EGRESS_DEPTH),
    .QUEUE(LINK_QUEUE)
  ) u_links (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (link_push),
    .push_tail   (link_tail),
    .push_next   (write_cell),
    .used        (link_used),
    .staged      (link_staged),
    .read_request(link_request),
    .read_cell   (link_cell),
    .read_ack    (link_ack),
    .return_valid(link_return),
    .return_port (link_port),
    .return_next (link_next)
  );

  for (genvar p = 0; p < 2; p++) begin : g_sched
    ring_egress_sched #(
      .DEPTH(EGRESS_DEPTH)
    ) u_sched (
      .clk          (clk),
      .rst_n        (rst_n),
      .class_weights(class_weights),
      .enq_valid    (write_valid & write_ports[p]),
      .enq_class    (write_class),
      .enq_cell     (write_cell),
      .link_push    (link_push[p]),
      .link_tail    (link_tail[p]),
      .link_request (link_request[p]),
      .link_cell    (link_cell[p]),
      .link_ack     (link_ack[p]),
      .link_return  (link_return & (link_port == 1'(p))),
      .link_next    (link_next),
      .room         (room[p]),
      .read_request (read_request[p]),
      .read_beat    (read_beat[p]),
      .read_cell    (read_cell[p]),
      .read_grant   (read_grant[p]),
      .done_valid   (done_valid[p]),
      .done_cell    (done_cell[p]),
      .to_send      (to_send[p])
    );
  end

  // Transmit ports
  ring_egress_tx u_tx0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .fire     (read_grant[0]),
    .fire_bank(read_beat[0]),
    .fire_last(read_beat[0] == 3'd7),
    .bank_data(bank_data),
    .room     (room[0]),
    .landing  (landing[0]),
    .tx_ready (tx0_ready),
    .tx_data  (tx0_data),
    .tx_valid (tx0_valid),
    .tx_last  (tx0_last),
    .tx_cell  (tx_cell[0])
  );

  ring_egress_tx u_tx1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .fire     (read_grant[1]),
    .fire_bank(read_beat[1]),
    .fire_last(read_beat[1] == 3'd7),
    .bank_data(bank_data),
    .room     (room[1]),
    .landing  (landing[1]),
    .tx_ready (tx1_ready),
    .tx_data  (tx1_data),
    .tx_valid (tx1_valid),
    .tx_last  (tx1_last),
    .tx_cell  (tx_cell[1])
  );

  // Admission status for the next slot, counting two link writes for every arrival not yet staged
  logic [USED_BITS+1:0] link_need;
  logic                 room_after_take;
  logic                 room_after_idle;

  assign link_need = (USED_BITS+2)'(link_used) + (USED_BITS+2)'(link_staged) + (USED_BITS+2)'({write_valid, 1'b0}) + (USED_BITS+2)'(2);
  assign room_after_idle = link_need <= (USED_BITS+2)'(LINK_QUEUE);
  assign room_after_take = link_need <= (USED_BITS+2)'(LINK_QUEUE - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_ready <= 1'b0;
    end else if (take) begin
      admit_ready <= ready_after_take & room_after_take;
    end else begin
      admit_ready <= ready_after_idle & room_after_idle;
    end
  end

  // Congestion per port; a filling links write queue congests both ports, so that it
  // never refuses the lap of cells that can still arrive after the bits are set
  logic [8:0] free_wide;
  logic [8:0] to_send_wide [2];
  logic       shared_full;

  assign free_wide = 9'(free_count);
  assign to_send_wide[0] = 9'(to_send[0]);
  assign to_send_wide[1] = 9'(to_send[1]);
  assign shared_full = (free_wide <= {1'b0, free_threshold}) | (({1'b0, link_used} + (USED_BITS+1)'(link_staged)) >= (USED_BITS+1)'(LINK_LEVEL));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      congested <= '0;
    end else begin
      congested[0] <= (to_send_wide[0] >= {1'b0, port_threshold}) | shared_full;
      congested[1] <= (to_send_wide[1] >= {1'b0, port_threshold}) | shared_full;
    end
  end

  // Free cells for the status register, saturated at its eight bits
  assign egress_free = (free_wide > 9'd255) ? 8'd255 : free_wide[7:0];

endmodule
