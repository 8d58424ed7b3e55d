// Ingress cell queue and insert register
module ring_ingress_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   cell_ready,
  input  logic [511:0] cell_payload_0,
  input  logic [511:0] cell_payload_1,
  input  logic [17:0]  cell_descriptor_0,
  input  logic [17:0]  cell_descriptor_1,
  output logic [1:0]   cell_accept,

  output logic         ins_valid,
  output logic [511:0] ins_payload,
  output logic [15:0]  ins_fanout,
  output logic [1:0]   ins_class,
  input  logic         ins_taken,
  output logic         ins_urgent,
  input  logic [6:0]   reserve_threshold,
  output logic [6:0]   level
);

  localparam int DEPTH = 64;

  logic [6:0]   count;
  logic [5:0]   head;
  logic [5:0]   tail;
  logic         port1_first;

  logic         queue_empty;
  logic         queue_full;
  logic         bypass_open;
  logic         first_port;
  logic         bypass;
  logic         push;
  logic         push_port;
  logic [511:0] push_payload;
  logic [17:0]  push_descriptor;

  logic         head_in_write_register;
  logic         head_in_read_data;
  logic         queue_ready;
  logic         pop_if_taken;
  logic         pop_if_held;
  logic         load_if_taken;
  logic         load_if_held;
  logic         load;
  logic [511:0] load_payload;
  logic [17:0]  load_descriptor;

  logic [5:0]   head_plus;
  logic [6:0]   count_pushed;
  logic [6:0]   count_popped;
  logic [5:0]   head_if_taken;
  logic [5:0]   head_if_held;
  logic [6:0]   count_if_taken;
  logic [6:0]   count_if_held;
  logic         read_valid;
  logic [5:0]   read_address;
  logic         read_if_taken;
  logic         read_if_held;
  logic [5:0]   address_if_taken;
  logic [5:0]   address_if_held;
  logic [1:0]   arrivals;
  logic [6:0]   level_minus_one;
  logic [6:0]   level_plus_one;
  logic [6:0]   level_plus_two;
  logic [6:0]   level_if_held;
  logic [6:0]   level_if_taken;
  logic [6:0]   level_next;
  logic         urgent_if_held;
  logic         urgent_if_taken;
  logic         urgent_minus_one;
  logic         urgent_same;
  logic         urgent_plus_one;
  logic         urgent_plus_two;

  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [511:0] write_payload;
  logic [511:0] read_payload;
  logic [17:0]  descriptors [DEPTH];

  // Port arbitration

  // The older complete cell goes first. Cells that complete in the same
  // cycle go port 0 first.
  assign queue_empty = count == 7'd0;
  assign queue_full = count == 7'(DEPTH);
  assign bypass_open = ~ins_valid & queue_empty;
  assign first_port = cell_ready[1] & (~cell_ready[0] | port1_first);
  assign bypass = (|cell_ready) & bypass_open;
  assign push = bypass_open ? (&cell_ready) : ((|cell_ready) & ~queue_full);
  assign push_port = bypass_open ? ~first_port : first_port;
  assign cell_accept[0] = (bypass & ~first_port) | (push & ~push_port);
  assign cell_accept[1] = (bypass & first_port) | (push & push_port);
  assign push_payload = push_port ? cell_payload_1 : cell_payload_0;
  assign push_descriptor = push_port ? cell_descriptor_1 : cell_descriptor_0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      port1_first <= 1'b0;
    else
      port1_first <= cell_ready[1] & ~cell_accept[1] & (~(cell_ready[0] & ~cell_accept[0]) | port1_first);
  end

  // Head cell source

  // With one cell queued it is still in the write register. Deeper cells
  // come from the memory, read ahead of ins_taken.
  assign head_in_write_register = count == 7'd1;
  assign head_in_read_data = read_valid & (read_address == head);
  assign queue_ready = ~queue_empty & (head_in_write_register | head_in_read_data);

  // Use ins_taken only as the last select of every cone that it reaches,
  // because it arrives late from the hop decision.
  assign pop_if_taken = queue_ready;
  assign pop_if_held = queue_ready & ~ins_valid;
  assign load_if_taken = bypass | pop_if_taken;
  assign load_if_held = bypass | pop_if_held;
  assign load = ins_taken ? load_if_taken : load_if_held;

  assign load_payload = bypass ? (first_port ? cell_payload_1 : cell_payload_0)
                      : (head_in_write_register ? write_payload : read_payload);
  assign load_descriptor = bypass ? (first_port ? cell_descriptor_1 : cell_descriptor_0)
                         : descriptors[head];

  // Queue pointers

  assign head_plus = head + 6'd1;
  assign count_pushed = count + {6'd0, push};
  assign count_popped = count_pushed - 7'd1;
  assign head_if_taken = pop_if_taken ? head_plus : head;
  assign head_if_held = pop_if_held ? head_plus : head;
  assign count_if_taken = pop_if_taken ? count_popped : count_pushed;
  assign count_if_held = pop_if_held ? count_popped : count_pushed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 7'd0;
      head <= 6'd0;
      tail <= 6'd0;
    end else begin
      count <= ins_taken ? count_if_taken : count_if_held;
      head <= ins_taken ? head_if_taken : head_if_held;
      if (push)
        tail <= tail + 6'd1;
    end
  end

  // Gate each descriptor entry, which costs less than a load mux per bit.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_descriptor
    logic        entry_clk;
    logic [17:0] data;

    cell_clock_gate u_gate (
      .clk        (clk),
      .enable     (push & (tail == entry[5:0])),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_descriptor;
    end

    assign descriptors[entry] = data;
  end

  // Memory access for the next cycle

  // Read the head again in every cycle without a write, so the insert
  // register never depends on the read data holding through idle or write
  // cycles.
  assign read_if_taken = ~push & (count_if_taken >= 7'd2);
  assign read_if_held = ~push & (count_if_held >= 7'd2);
  assign address_if_taken = push ? tail : head_if_taken;
  assign address_if_held = push ? tail : head_if_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      ram_enable <= push | (ins_taken ? read_if_taken : read_if_held);
      ram_write <= push;
      read_valid <= ram_enable & ~ram_write;
    end
  end

  always_ff @(posedge clk) begin
    ram_address <= ins_taken ? address_if_taken : address_if_held;
    read_address <= ram_address;
  end

  // Write register and insert register

  for (genvar beat = 0; beat < 8; beat++) begin : g_beat
    logic        write_clk;
    logic        insert_clk;
    logic [63:0] write_beat;
    logic [63:0] insert_beat;

    cell_clock_gate u_write_gate (
      .clk        (clk),
      .enable     (push),
      .test_enable(scan_en),
      .gated_clk  (write_clk)
    );

    cell_clock_gate u_insert_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (insert_clk)
    );

    always_ff @(posedge write_clk) begin
      write_beat <= push_payload[64*beat +: 64];
    end

    always_ff @(posedge insert_clk) begin
      insert_beat <= load_payload[64*beat +: 64];
    end

    assign write_payload[64*beat +: 64] = write_beat;
    assign ins_payload[64*beat +: 64] = insert_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ins_valid <= 1'b0;
      ins_fanout <= 16'd0;
      ins_class <= 2'd0;
    end else begin
      ins_valid <= ins_taken ? load_if_taken : (ins_valid | load_if_held);
      if (load) begin
        ins_fanout <= load_descriptor[15:0];
        ins_class <= load_descriptor[17:16];
      end
    end
  end

  // Cell memories, low half and high half

  mem_sp_64x256 u_low (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (ram_write),
    .address   (ram_address),
    .write_data(write_payload[255:0]),
    .read_data (read_payload[255:0])
  );

  mem_sp_64x256 u_high (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (ram_write),
    .address   (ram_address),
    .write_data(write_payload[511:256]),
    .read_data (read_payload[511:256])
  );

  // Level and reservation request

  // Compare every possible next level with the threshold from registers
  // alone, then pick with the arrivals and ins_taken, which come late.
  assign arrivals = {1'b0, push} + {1'b0, bypass};
  assign level_minus_one = level - 7'd1;
  assign level_plus_one = level + 7'd1;
  assign level_plus_two = level + 7'd2;

  assign urgent_minus_one = level > reserve_threshold;
  assign urgent_same = level >= reserve_threshold;
  assign urgent_plus_one = level_plus_one >= reserve_threshold;
  assign urgent_plus_two = level_plus_two >= reserve_threshold;

  always_comb begin
    case (arrivals)
      2'd0: begin
        level_if_held = level;
        level_if_taken = level_minus_one;
        urgent_if_held = urgent_same;
        urgent_if_taken = urgent_minus_one;
      end
      2'd1: begin
        level_if_held = level_plus_one;
        level_if_taken = level;
        urgent_if_held = urgent_plus_one;
        urgent_if_taken = urgent_same;
      end
      default: begin
        level_if_held = level_plus_two;
        level_if_taken = level_plus_one;
        urgent_if_held = urgent_plus_two;
        urgent_if_taken = urgent_plus_one;
      end
    endcase
  end

  assign level_next = ins_taken ? level_if_taken : level_if_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= 7'd0;
      ins_urgent <= 1'b0;
    end else begin
      level <= level_next;
      ins_urgent <= ins_taken ? urgent_if_taken : urgent_if_held;
    end
  end

endmodule
