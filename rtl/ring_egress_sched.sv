// Class queues and weighted round robin of one transmit port
module ring_egress_sched #(
  parameter int DEPTH = 128,
  parameter int CELL_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [31:0]          class_weights,

  input  logic                 enq_valid,
  input  logic [1:0]           enq_class,
  input  logic [CELL_BITS-1:0] enq_cell,
  output logic                 link_push,
  output logic [CELL_BITS-1:0] link_tail,

  output logic                 link_request,
  output logic [CELL_BITS-1:0] link_cell,
  input  logic                 link_ack,
  input  logic                 link_return,
  input  logic [CELL_BITS-1:0] link_next,

  input  logic                 room,
  output logic                 read_request,
  output logic [2:0]           read_beat,
  output logic [CELL_BITS-1:0] read_cell,
  input  logic                 read_grant,

  output logic                 done_valid,
  output logic [CELL_BITS-1:0] done_cell,
  output logic [CELL_BITS:0]   to_send
);

  // Class queues
  logic [CELL_BITS-1:0] head [4];
  logic [CELL_BITS-1:0] tail [4];
  logic [3:0]           nonempty;
  logic [3:0]           head_ok;
  logic [1:0]           link_class;

  // Link a new cell behind the tail of a queue that is not empty
  assign link_push = enq_valid & nonempty[enq_class];
  assign link_tail = tail[enq_class];

  // Weighted round robin over the classes that have a head
  logic [1:0] current;
  logic [7:0] left;
  logic       left_any;
  logic [3:0] ready;
  logic       stay;
  logic [1:0] next_class;
  logic [1:0] pick_class;
  logic [7:0] credit [4];
  logic       active;
  logic       waiting;
  logic       link_wait;
  logic       pick;
  logic [CELL_BITS-1:0] picked_cell;

  assign ready = nonempty & head_ok;
  assign stay = ready[current] & left_any;

  always_comb begin
    next_class = current;
    for (int k = 3; k >= 1; k--) begin
      if (ready[2'(current + 2'(k))]) begin
        next_class = 2'(current + 2'(k));
      end
    end
  end

  assign pick_class = stay ? current : next_class;
  assign picked_cell = head[pick_class];

  // Cells a class may still send after its first one, a weight of 0 counting as 1
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      credit[c] = (class_weights[8*c +: 8] == 8'd0) ? 8'd0 : class_weights[8*c +: 8] - 8'd1;
    end
  end

  assign pick = ~waiting & (|ready) & ~link_request & ~link_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= '0;
      left <= '0;
      left_any <= 1'b0;
    end else if (pick && stay) begin
      left <= left - 8'd1;
      left_any <= (left != 8'd1);
    end else if (pick) begin
      current <= next_class;
      left <= credit[next_class];
      left_any <= (credit[next_class] != 8'd0);
    end
  end

  // Queue bookkeeping
  logic [3:0] enq_hit;
  logic [3:0] pick_hit;
  logic [3:0] several;
  logic       more;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      enq_hit[c] = enq_valid & (enq_class == 2'(c));
      pick_hit[c] = pick & (stay ? (current == 2'(c)) : (next_class == 2'(c)));
    end
  end

  // A queue with a valid head holds more than one cell when its head is not its tail
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      several[c] = (head[c] != tail[c]);
    end
  end

  // The picked queue keeps cells when it held two or gains one now
  assign more = several[pick_class] | enq_hit[pick_class];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) begin
        nonempty[c] <= 1'b0;
        head_ok[c] <= 1'b0;
      end else begin
        if (enq_hit[c]) begin
          nonempty[c] <= 1'b1;
        end else if (pick_hit[c]) begin
          nonempty[c] <= more;
        end
        if (enq_hit[c] && !nonempty[c]) begin
          head_ok[c] <= 1'b1;
        end else if (link_return && link_class == 2'(c)) begin
          head_ok[c] <= 1'b1;
        end else if (pick_hit[c]) begin
          head_ok[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (enq_hit[c]) begin
        tail[c] <= enq_cell;
      end
      if (enq_hit[c] && !nonempty[c]) begin
        head[c] <= enq_cell;
      end else if (link_return && link_class == 2'(c)) begin
        head[c] <= link_next;
      end
    end
  end

  // Fetch the link of the picked head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_request <= 1'b0;
      link_wait <= 1'b0;
    end else begin
      link_request <= (link_request & ~link_ack) | (pick & more);
      link_wait <= (link_wait & ~link_return) | link_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      link_cell <= picked_cell;
      link_class <= pick_class;
    end
  end

  // Read the picked cell beat by beat, bank k holds beat k. The next cell is picked while
  // the current one is read, so cells follow without an idle cycle.
  logic [2:0]           beat;
  logic [CELL_BITS-1:0] cell_index;
  logic [CELL_BITS-1:0] waiting_cell;
  logic                 last;
  logic                 finish;

  assign last = (beat == 3'd7);
  assign finish = read_grant & last;
  assign read_request = active & room;
  assign read_beat = beat;
  assign read_cell = cell_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      waiting <= 1'b0;
      beat <= '0;
    end else begin
      if (finish) begin
        active <= waiting | pick;
        beat <= '0;
      end else if (read_grant) begin
        beat <= beat + 3'd1;
      end else if (pick && !active) begin
        active <= 1'b1;
        beat <= '0;
      end
      if (finish) begin
        waiting <= 1'b0;
      end else if (pick && active) begin
        waiting <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish && waiting) begin
      cell_index <= waiting_cell;
    end else if (pick && (finish || !active)) begin
      cell_index <= picked_cell;
    end
  end

  always_ff @(posedge clk) begin
    if (pick && active && !finish) begin
      waiting_cell <= picked_cell;
    end
  end

  // Release events and cells still to send
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      to_send <= '0;
    end else begin
      done_valid <= finish;
      to_send <= to_send + (CELL_BITS+1)'(enq_valid) - (CELL_BITS+1)'(done_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      done_cell <= cell_index;
    end
  end

endmodule
