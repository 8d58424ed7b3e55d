// Core reset distribution
module ring_reset_dist
  import ring_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             pll_lock,
  input  logic             scan_mode,
  output logic             ports_open,
  output logic [STOPS-1:0] line_ports_open,
  output logic [STOPS-1:0] stop_rst_n,
  output logic             west_rst_n,
  output logic             east_rst_n
);

  logic                                clear_n;
  logic                                release_stage;
  logic                                release_n;
  logic [RESET_STAGES-1:0][STOPS-1:0] stop_stage;
  logic [RESET_STAGES-1:0][1:0]        top_stage;

  // Clear on reset pin or lost lock
  // The core clock stops while the PLL is unlocked, so lock must clear the
  // synchronizer asynchronously. Scan mode masks lock because scan_clk runs.
  assign clear_n = core_rst_n & (pll_lock | scan_mode);

  cell_reset_sync #(
    .STAGES(RESET_RELEASE_EDGES - 1)
  ) u_core_reset_sync (
    .clk    (core_clk),
    .clear_n(clear_n),
    .rst_n  (release_stage)
  );

  // Last synchronizer stage, one copy for each group of ports
  // The gate reaches ports on every edge of the die, so the last stage is
  // copied and each copy is placed beside its own ports. All copies share the
  // clear and the stage before them, so they release at the same edge. The
  // management copy (ports_open) also serves the configuration injector, and
  // release_n starts the stage chains.
  always_ff @(posedge core_clk or negedge clear_n) begin
    if (!clear_n) begin
      release_n       <= 1'b0;
      ports_open      <= 1'b0;
      line_ports_open <= '0;
    end else begin
      release_n       <= release_stage;
      ports_open      <= release_stage;
      line_ports_open <= {STOPS{release_stage}};
    end
  end

  // Stage the reset equally to every stop and the top
  // The chains are identical, so synthesis merges them unless they are kept
  // apart to be placed near each stop. The top's own logic sits at both ends
  // of the die, about 880 um apart, so it has one chain for the west wrap
  // station and the configuration injector and one for the east wrap station.
  always_ff @(posedge core_clk) begin
    stop_stage[0] <= {STOPS{release_n}};
    for (int k = 1; k < RESET_STAGES; k++) begin
      stop_stage[k] <= stop_stage[k-1];
    end
    top_stage[0] <= {2{release_n}};
    for (int k = 1; k < RESET_STAGES; k++) begin
      top_stage[k] <= top_stage[k-1];
    end
  end

  assign stop_rst_n = stop_stage[RESET_STAGES-1];
  assign west_rst_n = top_stage[RESET_STAGES-1][0];
  assign east_rst_n = top_stage[RESET_STAGES-1][1];

endmodule
