// Behavioural model of fakeregfile_128x64 with the pins of its LEF
module fakeregfile_128x64 (
  rdata_out,
  wclk,
  rclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in,
  ren_in,
  raddr_in
);

  output reg [63:0] rdata_out;
  input             wclk;
  input             rclk;
  input             wen_in;
  input      [6:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;
  input             ren_in;
  input      [6:0]  raddr_in;

  reg [63:0] mem [0:127];

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read into the output register, which holds while ren_in is low
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
