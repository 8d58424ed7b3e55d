// Egress buffer cell allocation and release
module ring_egress_alloc #(
  parameter int DEPTH = 128,
  parameter int CELL_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 take,
  output logic [CELL_BITS-1:0] free_cell,
  output logic                 ready_after_take,
  output logic                 ready_after_idle,

  input  logic                 enq_valid,
  input  logic [CELL_BITS-1:0] enq_cell,
  input  logic [1:0]           enq_ports,

  input  logic [1:0]           done_valid,
  input  logic [CELL_BITS-1:0] done_cell [2],

  output logic [CELL_BITS:0]   free_count
);

  localparam int GROUP = 8;
  localparam int GROUPS = DEPTH / GROUP;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int QUADS = GROUPS / 4;

  logic [DEPTH-1:0]  free_map;
  logic [1:0]        pending [DEPTH];

  // Lowest free bit of every group of eight, in parallel with the group choice
  logic [GROUPS-1:0] group_any;
  logic [GROUP-1:0]  bit_first [GROUPS];
  logic [2:0]        bit_index [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |free_map[g*GROUP +: GROUP];
      for (int b = 0; b < GROUP; b++) begin
        bit_first[g][b] = free_map[g*GROUP+b];
        for (int j = 0; j < b; j++) begin
          bit_first[g][b] = bit_first[g][b] & ~free_map[g*GROUP+j];
        end
      end
      bit_index[g] = {|bit_first[g][7:4], bit_first[g][3] | bit_first[g][2] | bit_first[g][7] | bit_first[g][6], bit_first[g][1] | bit_first[g][3] | bit_first[g][5] | bit_first[g][7]};
    end
  end

  // Lowest group with a free cell, by quads of groups
  logic [QUADS-1:0]  quad_any;
  logic [QUADS-1:0]  quad_first;
  logic [GROUPS-1:0] group_first;

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      quad_any[q] = |group_any[4*q +: 4];
    end
    for (int q = 0; q < QUADS; q++) begin
      quad_first[q] = quad_any[q];
      for (int j = 0; j < q; j++) begin
        quad_first[q] = quad_first[q] & ~quad_any[j];
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = quad_first[g/4] & group_any[g];
      for (int j = 4 * (g / 4); j < g; j++) begin
        group_first[g] = group_first[g] & ~group_any[j];
      end
    end
  end

  // Encode the found cell
  logic [GROUP_BITS-1:0] found_group;
  logic [2:0]            found_bit;
  logic                  found;

  always_comb begin
    found_group = '0;
    found_bit = '0;
    for (int g = 0; g < GROUPS; g++) begin
      found_group = found_group | (GROUP_BITS'(g) & {GROUP_BITS{group_first[g]}});
      found_bit = found_bit | (bit_index[g] & {3{group_first[g]}});
    end
  end

  assign found = |quad_any;

  // Two prefetched cells; the search refills from registered state only, so take stays off its path
  logic [CELL_BITS-1:0] spare [2];
  logic [1:0]           spare_count;
  logic                 spare_head;
  logic                 refill;

  assign refill = found & (spare_count != 2'd2);
  assign free_cell = spare[spare_head];
  assign ready_after_take = ({1'b0, spare_count} + 3'(refill)) >= 3'd2;
  assign ready_after_idle = ({1'b0, spare_count} + 3'(refill)) >= 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_count <= '0;
      spare_head <= 1'b0;
    end else begin
      spare_count <= spare_count + 2'(refill) - 2'(take);
      spare_head <= spare_head ^ take;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      spare[spare_head ^ spare_count[0]] <= {found_group, found_bit};
    end
  end

  // Release a cell when its last local port has read it
  logic [DEPTH-1:0] freed;
  logic [1:0]       clear [DEPTH];
  logic [1:0]       freed_count;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      clear[i][0] = done_valid[0] & (done_cell[0] == CELL_BITS'(i));
      clear[i][1] = done_valid[1] & (done_cell[1] == CELL_BITS'(i));
      freed[i] = (|pending[i]) & ~|(pending[i] & ~clear[i]);
    end
  end

  // A cell read by both ports in the same cycle is released once, by port 0
  logic       both_same;
  logic       other0;
  logic       other1;
  logic       release0;
  logic       release1;

  assign both_same = done_valid[0] & done_valid[1] & (done_cell[0] == done_cell[1]);
  assign other0 = pending[done_cell[0]][1];
  assign other1 = pending[done_cell[1]][0];
  assign release0 = done_valid[0] & ~(other0 & ~both_same);
  assign release1 = done_valid[1] & ~other1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_count <= '0;
    end else begin
      freed_count <= {1'b0, release0} + {1'b0, release1};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n) begin
        pending[i] <= '0;
      end else if (enq_valid && enq_cell == CELL_BITS'(i)) begin
        pending[i] <= enq_ports;
      end else begin
        pending[i] <= pending[i] & ~clear[i];
      end
    end
  end

  // Free map, a bit leaves when prefetched and returns when released
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < GROUP; b++) begin
        if (!rst_n) begin
          free_map[g*GROUP+b] <= 1'b1;
        end else begin
          free_map[g*GROUP+b] <= (free_map[g*GROUP+b] & ~(refill & group_first[g] & bit_first[g][b])) | freed[g*GROUP+b];
        end
      end
    end
  end

  // Count free cells, the prefetched ones included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= (CELL_BITS+1)'(DEPTH);
    end else begin
      free_count <= free_count - (CELL_BITS+1)'(enq_valid) + (CELL_BITS+1)'(freed_count);
    end
  end

endmodule
