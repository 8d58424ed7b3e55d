// Reset synchronizer
module cell_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic clear_n,
  output logic rst_n
);

  logic [STAGES-1:0] stage;

  // Assert asynchronously on clear_n, release after STAGES edges
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  assign rst_n = stage[STAGES-1];

endmodule
