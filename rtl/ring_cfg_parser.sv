// Management packet parser
module ring_cfg_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ports_open,

  // management receive port
  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_last,
  output logic        rx_ready,

  // parsed request
  input  logic        accept_allowed,
  output logic        request_valid,
  output logic [31:0] request_word0,
  output logic [31:0] request_word1,
  input  logic        request_issue,
  output logic        packet_dropped
);

  typedef enum logic [1:0] {
    EXPECT_FIRST,
    EXPECT_SECOND,
    DISCARD
  } parse_state_t;

  parse_state_t parse_state;
  logic         beat_valid;
  logic [31:0]  beat_data;
  logic         beat_last;
  logic [31:0]  first_word;
  logic         packet_done;
  logic         request_held;

  // Register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data <= '0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= rx_valid & rx_ready & ports_open;
      beat_data <= rx_data;
      beat_last <= rx_last;
    end
  end

  // Count beats up to last
  assign packet_done = beat_valid & beat_last & (parse_state == EXPECT_SECOND);
  assign packet_dropped = beat_valid & beat_last & (parse_state != EXPECT_SECOND);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_state <= EXPECT_FIRST;
    end else if (beat_valid) begin
      if (beat_last) begin
        parse_state <= EXPECT_FIRST;
      end else if (parse_state == EXPECT_FIRST) begin
        parse_state <= EXPECT_SECOND;
      end else begin
        parse_state <= DISCARD;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && parse_state == EXPECT_FIRST) begin
      first_word <= beat_data;
    end
  end

  // Hold one request
  assign request_held = request_valid & ~request_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_held | packet_done;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_done) begin
      request_word0 <= first_word;
      request_word1 <= beat_data;
    end
  end

  // Register ready
  // Ready reaches the sender one cycle late, so it is lowered whenever the
  // request register is full. At most one more packet can then complete,
  // and it always finds the register empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= accept_allowed & ~(request_held | packet_done);
    end
  end

endmodule
