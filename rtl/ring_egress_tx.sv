// Output buffer and transmit register of one port
module ring_egress_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fire,
  input  logic [2:0]  fire_bank,
  input  logic        fire_last,
  input  logic [63:0] bank_data [8],
  output logic        room,
  output logic        landing,

  input  logic        tx_ready,
  output logic [63:0] tx_data,
  output logic        tx_valid,
  output logic        tx_last,
  output logic        tx_cell
);

  // Beat arriving from the bank read of the last edge
  logic        land_valid;
  logic [2:0]  land_bank;
  logic        land_last;
  logic [63:0] land_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      land_bank <= '0;
      land_last <= 1'b0;
    end else begin
      land_valid <= fire;
      land_bank <= fire_bank;
      land_last <= fire_last;
    end
  end

  assign land_data = bank_data[land_bank];

  // Three-beat buffer behind the bank read, pointers one-hot
  logic [63:0] entry0_data;
  logic [63:0] entry1_data;
  logic [63:0] entry2_data;
  logic        entry0_last;
  logic        entry1_last;
  logic        entry2_last;
  logic [63:0] buffer_data;
  logic        buffer_last;
  logic [1:0]  occupancy;
  logic [2:0]  write_place;
  logic [2:0]  read_place;
  logic        from_buffer;
  logic        load;
  logic        pop;
  logic        push;

  assign load = tx_ready | ~tx_valid;
  assign from_buffer = (occupancy != 2'd0);
  assign pop = load & from_buffer;
  assign push = land_valid & (from_buffer | ~load);
  assign landing = land_valid;

  // Allow a read only if the buffer can take every beat in flight while the sink stalls.
  // The third entry gives a port that resumes after a stall one beat of slack, so it can
  // lose a bank to the other port without a gap inside its cell.
  assign room = ~(occupancy[1] & (occupancy[0] | land_valid));

  logic entry0_clk;
  logic entry1_clk;
  logic entry2_clk;

  cell_clock_gate u_entry0_gate (
    .clk        (clk),
    .enable     (push & write_place[0]),
    .test_enable(scan_en),
    .gated_clk  (entry0_clk)
  );

  cell_clock_gate u_entry1_gate (
    .clk        (clk),
    .enable     (push & write_place[1]),
    .test_enable(scan_en),
    .gated_clk  (entry1_clk)
  );

  cell_clock_gate u_entry2_gate (
    .clk        (clk),
    .enable     (push & write_place[2]),
    .test_enable(scan_en),
    .gated_clk  (entry2_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_data <= land_data;
    entry0_last <= land_last;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_data <= land_data;
    entry1_last <= land_last;
  end

  always_ff @(posedge entry2_clk) begin
    entry2_data <= land_data;
    entry2_last <= land_last;
  end

  assign buffer_data = (entry0_data & {64{read_place[0]}}) | (entry1_data & {64{read_place[1]}}) | (entry2_data & {64{read_place[2]}});
  assign buffer_last = (entry0_last & read_place[0]) | (entry1_last & read_place[1]) | (entry2_last & read_place[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      write_place <= 3'b001;
      read_place <= 3'b001;
    end else begin
      occupancy <= occupancy + 2'(push) - 2'(pop);
      if (push) begin
        write_place <= {write_place[1:0], write_place[2]};
      end
      if (pop) begin
        read_place <= {read_place[1:0], read_place[2]};
      end
    end
  end

  // Transmit register, loaded straight from tx_ready
  logic tx_clk;

  cell_clock_gate u_tx_gate (
    .clk        (clk),
    .enable     (load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    tx_valid <= rst_n & (from_buffer | land_valid);
    tx_last <= rst_n & (from_buffer ? buffer_last : land_last);
    tx_data <= from_buffer ? buffer_data : land_data;
  end

  // Sent cells
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_cell <= 1'b0;
    end else begin
      tx_cell <= tx_valid & tx_ready & tx_last;
    end
  end

endmodule
