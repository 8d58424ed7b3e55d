// Class queue links: write queue, links memory and read-through
module ring_egress_links #(
  parameter int DEPTH = 128,
  parameter int CELL_BITS = $clog2(DEPTH),
  parameter int QUEUE = 25,
  parameter int USED_BITS = $clog2(QUEUE + 1)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [1:0]           push,
  input  logic [CELL_BITS-1:0] push_tail [2],
  input  logic [CELL_BITS-1:0] push_next,
  output logic [USED_BITS-1:0] used,
  output logic [1:0]           staged,

  input  logic [1:0]           read_request,
  input  logic [CELL_BITS-1:0] read_cell [2],
  output logic [1:0]           read_ack,
  output logic                 return_valid,
  output logic                 return_port,
  output logic [CELL_BITS-1:0] return_next
);

  // Several cells share a word when the buffer is deeper than the memory
  localparam int PER_WORD = (DEPTH > 128) ? DEPTH / 128 : 1;
  localparam int OFFSET_BITS = (PER_WORD > 1) ? $clog2(PER_WORD) : 1;
  localparam int POINTER_BITS = $clog2(QUEUE);

  function automatic logic [6:0] word_of(input logic [CELL_BITS-1:0] index);
    return 7'(index / CELL_BITS'(PER_WORD));
  endfunction

  function automatic logic [OFFSET_BITS-1:0] offset_of(input logic [CELL_BITS-1:0] index);
    return OFFSET_BITS'(index % CELL_BITS'(PER_WORD));
  endfunction

  // Write queue entries
  logic [CELL_BITS-1:0]    entry_tail [QUEUE];
  logic [1:0]              entry_port [QUEUE];
  logic [CELL_BITS-1:0]    entry_next [QUEUE];
  logic [QUEUE-1:0]        entry_valid;
  logic [1:0]              entry_live [QUEUE];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(QUEUE - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Stage the links of one arrival for a cycle, with the merge decided on the way in
  logic [1:0]           stage_push;
  logic                 stage_same;
  logic [CELL_BITS-1:0] stage_tail [2];
  logic [CELL_BITS-1:0] stage_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_push <= '0;
    end else begin
      stage_push <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (|push) begin
      stage_same <= (push_tail[0] == push_tail[1]);
      stage_tail[0] <= push_tail[0];
      stage_tail[1] <= push_tail[1];
      stage_next <= push_next;
    end
  end

  assign staged = {stage_push[0] & stage_push[1], stage_push[0] ^ stage_push[1]};

  // Merge the two tail links when both ports end on the same cell
  logic                 merged;
  logic [1:0]           count;
  logic [CELL_BITS-1:0] first_tail;
  logic [1:0]           first_port;

  assign merged = stage_push[0] & stage_push[1] & stage_same;
  assign count = {1'b0, stage_push[0] | stage_push[1]} + {1'b0, stage_push[0] & stage_push[1] & ~merged};
  assign first_tail = stage_push[0] ? stage_tail[0] : stage_tail[1];
  assign first_port = stage_push[0] ? {merged, 1'b1} : 2'b10;

  // Drain one entry per cycle into the links memory through a register, so the macro
  // pins see flops only; the entry stays in the queue, and visible to lookups, until
  // the edge that writes it
  logic                    load_drain;
  logic                    drain_valid;
  logic [POINTER_BITS-1:0] drain_index;
  logic [6:0]              drain_word;
  logic [63:0]             drain_mask;
  logic [63:0]             drain_data;
  logic [63:0]             next_mask;
  logic [63:0]             next_data;

  assign load_drain = entry_valid[read_pointer];

  always_comb begin
    next_mask = '0;
    for (int o = 0; o < PER_WORD; o++) begin
      for (int p = 0; p < 2; p++) begin
        if (entry_port[read_pointer][p] && offset_of(entry_tail[read_pointer]) == OFFSET_BITS'(o)) begin
          next_mask[(2*o+p)*CELL_BITS +: CELL_BITS] = '1;
        end
      end
    end
  end

  always_comb begin
    next_data = '0;
    for (int f = 0; f < 2 * PER_WORD; f++) begin
      next_data[f*CELL_BITS +: CELL_BITS] = entry_next[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= load_drain;
    end
  end

  always_ff @(posedge clk) begin
    if (load_drain) begin
      drain_index <= read_pointer;
      drain_word <= word_of(entry_tail[read_pointer]);
      drain_mask <= next_mask;
      drain_data <= next_data;
    end
  end

  // Queue update, the place after the write pointer is kept in a register of its own
  logic [POINTER_BITS-1:0] second_pointer;

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (count != 2'd0 && write_pointer == POINTER_BITS'(i)) begin
        entry_tail[i] <= first_tail;
        entry_port[i] <= first_port;
        entry_next[i] <= stage_next;
      end else if (count == 2'd2 && second_pointer == POINTER_BITS'(i)) begin
        entry_tail[i] <= stage_tail[1];
        entry_port[i] <= 2'b10;
        entry_next[i] <= stage_next;
      end
    end
  end

  // A newer link for the same cell and port retires the older one, so a lookup hits once at most
  logic [1:0] retire [QUEUE];

  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      retire[i][0] = stage_push[0] & (entry_tail[i] == stage_tail[0]);
      retire[i][1] = stage_push[1] & (entry_tail[i] == stage_tail[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= '0;
      second_pointer <= POINTER_BITS'(1);
      read_pointer <= '0;
      used <= '0;
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        if (count != 2'd0 && write_pointer == POINTER_BITS'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (count == 2'd2 && second_pointer == POINTER_BITS'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (drain_valid && drain_index == POINTER_BITS'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (count == 2'd1) begin
        write_pointer <= second_pointer;
        second_pointer <= step(second_pointer);
      end else if (count == 2'd2) begin
        write_pointer <= step(second_pointer);
        second_pointer <= step(step(second_pointer));
      end
      if (load_drain) begin
        read_pointer <= step(read_pointer);
      end
      used <= used + USED_BITS'(count) - USED_BITS'(drain_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (!rst_n) begin
        entry_live[i] <= '0;
      end else if (count != 2'd0 && write_pointer == POINTER_BITS'(i)) begin
        entry_live[i] <= first_port;
      end else if (count == 2'd2 && second_pointer == POINTER_BITS'(i)) begin
        entry_live[i] <= 2'b10;
      end else if (drain_valid && drain_index == POINTER_BITS'(i)) begin
        entry_live[i] <= '0;
      end else begin
        entry_live[i] <= entry_live[i] & ~retire[i];
      end
    end
  end

  // Link reads, port 0 first, registered before the memory and the queue are searched
  logic                 lookup_valid;
  logic                 read_port;
  logic [CELL_BITS-1:0] lookup_cell;
  logic [63:0]          memory_data;

  assign read_ack[0] = read_request[0];
  assign read_ack[1] = read_request[1] & ~read_request[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= |read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_request) begin
      read_port <= ~read_request[0];
      lookup_cell <= read_request[0] ? read_cell[0] : read_cell[1];
    end
  end

  mem_rf_128x64 u_links (
    .clk  (clk),
    .wen  (drain_valid),
    .waddr(drain_word),
    .wdata(drain_data),
    .wmask(drain_mask),
    .ren  (lookup_valid),
    .raddr(word_of(lookup_cell)),
    .rdata(memory_data)
  );

  // Read through the queue for a link not yet written
  logic [QUEUE-1:0]     match;
  logic                 hit;
  logic [CELL_BITS-1:0] hit_next;

  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      match[i] = entry_live[i][read_port] & (entry_tail[i] == lookup_cell);
    end
  end

  assign hit = |match;

  always_comb begin
    hit_next = '0;
    for (int i = 0; i < QUEUE; i++) begin
      hit_next = hit_next | (entry_next[i] & {CELL_BITS{match[i]}});
    end
  end

  // Return the link one cycle after the read
  logic                   fetch_valid;
  logic                   fetch_hit;
  logic [CELL_BITS-1:0]   fetch_next;
  logic [OFFSET_BITS-1:0] fetch_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      return_port <= read_port;
      fetch_hit <= hit;
      fetch_next <= hit_next;
      fetch_offset <= offset_of(lookup_cell);
    end
  end

  assign return_valid = fetch_valid;
  assign return_next = fetch_hit ? fetch_next : memory_data[(2*fetch_offset+OFFSET_BITS'(return_port))*CELL_BITS +: CELL_BITS];

endmodule
