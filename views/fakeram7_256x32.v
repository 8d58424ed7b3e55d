// Behavioural model of fakeram7_256x32
module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [31:0] mem [0:255];

  // Write the whole word
  // The kit's model ORs a write into the old word, so a cleared entry could
  // never be written again.
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  // Read, output held until the next read
  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
