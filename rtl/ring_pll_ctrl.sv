// PLL control
module ring_pll_ctrl (
  input  logic       ref_clk,
  input  logic       ref_rst_n,
  input  logic       pll_lock,
  output logic       pll_reset,
  output logic [5:0] pll_div
);

  localparam logic [5:0] PLL_DIVIDER = 6'd9;
  localparam int PLL_RESET_CYCLES = 16;

  logic       ref_sync_rst_n;
  logic       lock_ref;
  logic       lock_ref_last;
  logic       was_locked;
  logic       lock_lost;
  logic [4:0] hold_count;

  // Reference reset and lock synchronizers
  cell_reset_sync #(
    .STAGES(2)
  ) u_ref_reset_sync (
    .clk    (ref_clk),
    .clear_n(ref_rst_n),
    .rst_n  (ref_sync_rst_n)
  );

  cell_sync u_lock_sync (
    .clk     (ref_clk),
    .async_in(pll_lock),
    .sync_out(lock_ref)
  );

  // Detect loss of lock
  // Two low samples are needed, so a glitch shorter than one reference
  // period resets only the core domain and never restarts the PLL.
  assign lock_lost = was_locked & ~lock_ref & ~lock_ref_last;

  // Run the PLL reset sequence
  always_ff @(posedge ref_clk) begin
    if (!ref_sync_rst_n) begin
      pll_reset <= 1'b1;
      pll_div <= '0;
      hold_count <= '0;
      was_locked <= 1'b0;
      lock_ref_last <= 1'b0;
    end else begin
      pll_div <= PLL_DIVIDER;
      lock_ref_last <= lock_ref;
      if (lock_lost) begin
        pll_reset <= 1'b1;
        hold_count <= '0;
        was_locked <= 1'b0;
      end else if (pll_reset) begin
        hold_count <= hold_count + 5'd1;
        if (hold_count == 5'(PLL_RESET_CYCLES - 1)) begin
          pll_reset <= 1'b0;
        end
      end else if (lock_ref) begin
        was_locked <= 1'b1;
      end
    end
  end

endmodule
