// Configuration response queue
module ring_cfg_response_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ports_open,

  // reservation and local answers
  input  logic        reserve,
  output logic [2:0]  reserve_index,
  output logic        entry_free,
  output logic        free_after_reserve,
  input  logic        local_fill,
  input  logic [32:0] local_word0,
  input  logic [31:0] local_word1,

  // answers from the ring
  input  logic        ring_fill,
  input  logic [2:0]  ring_index,
  input  logic [32:0] ring_word0,
  input  logic [31:0] ring_word1,

  // management transmit port
  output logic [63:0] tx_data,
  output logic        tx_valid,
  output logic        tx_last,
  input  logic        tx_ready
);

  localparam int ENTRIES = 8;

  logic [32:0] entry_word0 [ENTRIES];
  logic [31:0] entry_word1 [ENTRIES];
  logic [ENTRIES-1:0] filled;
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  used;
  logic        second_beat;
  logic        tx_load;
  logic        pop;

  assign reserve_index = tail;
  assign entry_free = (used != 4'(ENTRIES));
  assign free_after_reserve = (used + 4'(reserve)) < 4'(ENTRIES);

  // Store answers
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (ring_fill && ring_index == 3'(e)) begin
        entry_word0[e] <= ring_word0;
        entry_word1[e] <= ring_word1;
      end else if (local_fill && tail == 3'(e)) begin
        entry_word0[e] <= local_word0;
        entry_word1[e] <= local_word1;
      end
    end
  end

  // Send the head entry in request order
  // The output register loads straight from tx_ready, so a stalled beat
  // is neither lost nor repeated.
  assign tx_load = ~tx_valid | (tx_ready & ports_open);
  assign pop = tx_load & second_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_data <= '0;
      tx_valid <= 1'b0;
      tx_last <= 1'b0;
      second_beat <= 1'b0;
    end else if (tx_load) begin
      if (second_beat) begin
        tx_data <= {32'd0, entry_word1[head]};
        tx_valid <= 1'b1;
        tx_last <= 1'b1;
        second_beat <= 1'b0;
      end else if (filled[head]) begin
        tx_data <= {31'd0, entry_word0[head]};
        tx_valid <= 1'b1;
        tx_last <= 1'b0;
        second_beat <= 1'b1;
      end else begin
        tx_valid <= 1'b0;
        tx_last <= 1'b0;
      end
    end
  end

  // Track entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      head <= '0;
      tail <= '0;
      used <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if ((ring_fill && ring_index == 3'(e)) || (local_fill && tail == 3'(e))) begin
          filled[e] <= 1'b1;
        end else if (pop && head == 3'(e)) begin
          filled[e] <= 1'b0;
        end
      end
      if (reserve) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      used <= used + 4'(reserve) - 4'(pop);
    end
  end

endmodule
