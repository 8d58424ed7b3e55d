// Fabric PLL behavioural model
`timescale 1ns / 1ps

module fabric_pll (
  input  wire       ref_clk,
  input  wire       reset,
  input  wire [5:0] div,
  output wire       clk_out,
  output wire       lock
);

  localparam integer LOCK_CYCLES = 64;

  real    ref_period;
  real    last_ref_edge;
  real    out_period;
  real    start_time;
  integer edge_count;
  integer lock_count;
  reg     locked;
  reg     osc;

  initial begin
    ref_period = 0.0;
    last_ref_edge = -1.0;
    lock_count = 0;
    locked = 1'b0;
    osc = 1'b0;
  end

  // Measure the reference period
  always begin
    @(posedge ref_clk);
    if (last_ref_edge >= 0.0) begin
      ref_period = $realtime - last_ref_edge;
    end
    last_ref_edge = $realtime;
  end

  // Lock after LOCK_CYCLES reference edges out of reset
  always @(posedge ref_clk or posedge reset) begin
    if (reset) begin
      lock_count <= 0;
      locked <= 1'b0;
    end else if (lock_count < LOCK_CYCLES) begin
      lock_count <= lock_count + 1;
      locked <= (lock_count == LOCK_CYCLES - 1);
    end
  end

  // Run the output clock while locked
  // The first rising edge comes half a period after lock, so lock never
  // moves with a clock edge. Edges are placed from the lock time, not from
  // the previous edge, so the 1 ps rounding does not accumulate (888.9 ps on
  // average for 8 ns and 9).
  always begin
    if (locked) begin
      out_period = ref_period / ((div == 6'd0) ? 1.0 : div);
      start_time = $realtime;
      edge_count = 0;
      /* verilator lint_off ZERODLY */
      while (locked) begin
        osc = 1'b0;
        edge_count = edge_count + 1;
        #(start_time + (edge_count - 0.5) * out_period - $realtime);
        osc = 1'b1;
        #(start_time + edge_count * out_period - $realtime);
      end
      /* verilator lint_on ZERODLY */
    end else begin
      osc = 1'b0;
      @(posedge locked);
    end
  end

  assign clk_out = osc & locked;
  assign lock = locked;

endmodule
