// Refused-slot list of one local port
module ring_hop_order_list
  import ring_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [4:0] slot_id,
  input  logic       pop,
  input  logic       refuse,
  output logic       empty,
  output logic [4:0] head
);

  localparam int POINTER_BITS = $clog2(RING_SLOTS);

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(RING_SLOTS - 1)) ? '0 : pointer + 1'b1;
  endfunction

  logic [4:0]              entry [RING_SLOTS];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    full;
  logic [RING_SLOTS-1:0]   member;
  logic [RING_SLOTS-1:0]   slot_onehot;
  logic [RING_SLOTS-1:0]   head_onehot;
  logic [4:0]              second;
  logic                    push;

  // Membership by slot number, so a refused slot is listed once
  always_comb begin
    for (int i = 0; i < RING_SLOTS; i++) begin
      slot_onehot[i] = (slot_id == 5'(i));
      head_onehot[i] = (head == 5'(i));
    end
  end

  assign push = refuse & ~|(member & slot_onehot);
  assign second = entry[step(read_pointer)];

  // Write the arriving id at the tail every cycle; push only makes it count
  always_ff @(posedge clk) begin
    if (!full) begin
      entry[write_pointer] <= slot_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      full <= 1'b0;
      empty <= 1'b1;
      member <= '0;
    end else if (pop) begin
      read_pointer <= step(read_pointer);
      count <= count - 1'b1;
      full <= 1'b0;
      empty <= (count == (POINTER_BITS+1)'(1));
      member <= member & ~head_onehot;
    end else if (push) begin
      write_pointer <= step(write_pointer);
      count <= count + 1'b1;
      full <= (count == (POINTER_BITS+1)'(RING_SLOTS - 1));
      empty <= 1'b0;
      member <= member | slot_onehot;
    end
  end

  // Head register, so the order match needs no read of the list
  always_ff @(posedge clk) begin
    if (pop) begin
      head <= second;
    end else if (push && empty) begin
      head <= slot_id;
    end
  end

endmodule
