// East wrap station
module ring_wrap_east
  import ring_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [PAYLOAD_BITS-1:0] ring_in_payload,
  input  logic [HEADER_BITS-1:0]  ring_in_header,
  output logic [PAYLOAD_BITS-1:0] ring_out_payload,
  output logic [HEADER_BITS-1:0]  ring_out_header
);

  logic [PAYLOAD_BITS-1:0] mid_payload;
  logic [HEADER_BITS-1:0]  mid_header;

  // Register the headers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_header <= '0;
      ring_out_header <= '0;
    end else begin
      mid_header <= ring_in_header;
      ring_out_header <= mid_header;
    end
  end

  // Register the payload
  // The payload of an empty slot is don't-care, so these stages take no reset.
  always_ff @(posedge clk) begin
    mid_payload <= ring_in_payload;
    ring_out_payload <= mid_payload;
  end

endmodule
