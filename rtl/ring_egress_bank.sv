// One beat bank of the egress buffer
module ring_egress_bank #(
  parameter int DEPTH = 128,
  parameter int CELL_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 wen,
  input  logic [CELL_BITS-1:0] waddr,
  input  logic [63:0]          wdata,
  input  logic                 ren,
  input  logic [CELL_BITS-1:0] raddr,
  output logic [63:0]          rdata
);

  localparam int MACROS = (DEPTH + 127) / 128;

  if (MACROS == 1) begin : g_one

    mem_rf_128x64 u_mem (
      .clk  (clk),
      .wen  (wen),
      .waddr(7'(waddr)),
      .wdata(wdata),
      .wmask({64{1'b1}}),
      .ren  (ren),
      .raddr(7'(raddr)),
      .rdata(rdata)
    );

  end else begin : g_many

    localparam int SELECT_BITS = CELL_BITS - 7;

    logic [63:0]            macro_data [MACROS];
    logic [SELECT_BITS-1:0] read_select;

    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      mem_rf_128x64 u_mem (
        .clk  (clk),
        .wen  (wen && waddr[CELL_BITS-1:7] == SELECT_BITS'(m)),
        .waddr(waddr[6:0]),
        .wdata(wdata),
        .wmask({64{1'b1}}),
        .ren  (ren && raddr[CELL_BITS-1:7] == SELECT_BITS'(m)),
        .raddr(raddr[6:0]),
        .rdata(macro_data[m])
      );
    end

    // Track the macro that was read last, its output holds until the next read
    always_ff @(posedge clk) begin
      if (ren) begin
        read_select <= raddr[CELL_BITS-1:7];
      end
    end

    assign rdata = macro_data[read_select];

  end

endmodule
