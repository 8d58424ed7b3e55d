// Core reset distribution
module ring_reset_dist
  import ring_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             pll_lock,
  input  logic             scan_mode,
  output logic             ports_open,
  output logic [STOPS-1:0] stop_rst_n,
  output logic             top_rst_n
);

  logic                    clear_n;
  logic [STOPS-1:0]        stop_stage [RESET_STAGES];
  logic [RESET_STAGES-1:0] top_stage;

  // Clear on reset pin or lost lock
  // The core clock stops while the PLL is unlocked, so lock must clear the
  // synchronizer asynchronously. Scan mode masks lock because scan_clk runs.
  assign clear_n = core_rst_n & (pll_lock | scan_mode);

  cell_reset_sync #(
    .STAGES(RESET_RELEASE_EDGES)
  ) u_core_reset_sync (
    .clk    (core_clk),
    .clear_n(clear_n),
    .rst_n  (ports_open)
  );

  // Stage the reset equally to every stop and the top
  // The chains are identical, so synthesis merges them unless they are kept
  // apart to be placed near each stop.
  always_ff @(posedge core_clk) begin
    stop_stage[0] <= {STOPS{ports_open}};
    for (int k = 1; k < RESET_STAGES; k++) begin
      stop_stage[k] <= stop_stage[k-1];
    end
    top_stage <= {top_stage[RESET_STAGES-2:0], ports_open};
  end

  assign stop_rst_n = stop_stage[RESET_STAGES-1];
  assign top_rst_n = top_stage[RESET_STAGES-1];

endmodule
