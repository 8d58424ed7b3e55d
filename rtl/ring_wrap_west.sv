// West wrap station
module ring_wrap_west
  import ring_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // ring
  input  logic [PAYLOAD_BITS-1:0] ring_in_payload,
  input  logic [HEADER_BITS-1:0]  ring_in_header,
  output logic [PAYLOAD_BITS-1:0] ring_out_payload,
  output logic [HEADER_BITS-1:0]  ring_out_header,

  // configuration requests and responses
  input  logic                    request_valid,
  input  logic [31:0]             request_word0,
  input  logic [31:0]             request_word1,
  output logic                    request_taken,
  output logic                    response_valid,
  output logic [32:0]             response_word0,
  output logic [31:0]             response_word1,

  // token control and events
  input  logic [7:0]              token_timeout,
  input  logic                    test_remove,
  input  logic                    test_inject,
  output logic                    token_injected,
  output logic                    token_removed
);

  localparam logic [4:0] LAST_SLOT = 5'(RING_SLOTS - 1);

  logic [PAYLOAD_BITS-1:0] mid_payload;
  header_t                 mid_header;
  header_t                 next_header;
  logic [PAYLOAD_BITS-1:0] next_payload;

  logic [4:0] slot_count;
  logic [4:0] token_cycle;
  logic [7:0] token_laps;
  logic [7:0] timeout_laps;
  logic       remove_pending;
  logic       inject_pending;

  logic response_here;
  logic slot_free;
  logic insert_request;
  logic token_seen;
  logic duplicate;
  logic test_remove_now;
  logic keep_token;
  logic watchdog_fire;
  logic test_inject_now;
  logic restart_age;

  // Register the incoming slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_header <= '0;
    end else begin
      mid_header <= ring_in_header;
    end
  end

  always_ff @(posedge clk) begin
    mid_payload <= ring_in_payload;
  end

  // Remove responses and insert requests
  // A response frees its slot here, so a request can take that same slot.
  assign response_here = mid_header.busy & (mid_header.kind == KIND_CFG_RSP);
  assign slot_free = ~mid_header.busy | response_here;
  assign insert_request = request_valid & slot_free & ~mid_header.reserved;

  assign request_taken = insert_request;
  assign response_valid = response_here;
  assign response_word0 = mid_payload[32:0];
  assign response_word1 = mid_payload[95:64];

  // Watch the token and remove duplicates
  // token_laps and token_cycle give the age of the last token that left the
  // station. A token that arrives within one lap of it is a duplicate.
  assign timeout_laps = (token_timeout == 8'd0) ? 8'd1 : token_timeout;
  assign token_seen = mid_header.token;
  assign duplicate = token_seen & (token_laps == 8'd0);
  assign test_remove_now = token_seen & ~duplicate & remove_pending;
  assign keep_token = token_seen & ~duplicate & ~remove_pending;
  assign watchdog_fire = ~token_seen & (token_cycle == 5'd0) & (token_laps >= timeout_laps);
  assign test_inject_now = inject_pending & ~token_seen & ~watchdog_fire;
  assign restart_age = keep_token | watchdog_fire | test_remove_now;

  assign token_injected = watchdog_fire;
  assign token_removed = duplicate;

  // Count slots and token age
  // The age starts saturated, so the watchdog puts the first token into
  // slot 0 in the first cycle after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      token_cycle <= '0;
      token_laps <= 8'hFF;
    end else begin
      slot_count <= (slot_count == LAST_SLOT) ? 5'd0 : slot_count + 5'd1;
      if (restart_age) begin
        token_cycle <= 5'd1;
        token_laps <= 8'd0;
      end else if (token_cycle == LAST_SLOT) begin
        token_cycle <= 5'd0;
        token_laps <= token_laps + 8'd1;
      end else begin
        token_cycle <= token_cycle + 5'd1;
      end
    end
  end

  // Hold test requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remove_pending <= 1'b0;
      inject_pending <= 1'b0;
    end else begin
      if (test_remove) begin
        remove_pending <= 1'b1;
      end else if (test_remove_now) begin
        remove_pending <= 1'b0;
      end
      if (test_inject) begin
        inject_pending <= 1'b1;
      end else if (test_inject_now) begin
        inject_pending <= 1'b0;
      end
    end
  end

  // Build the outgoing slot
  always_comb begin
    next_header = mid_header;
    next_header.slot_id = slot_count;
    next_header.token = keep_token | watchdog_fire | test_inject_now;
    next_header.spare = 1'b0;
    if (response_here) begin
      next_header.busy = 1'b0;
      next_header.kind = KIND_DATA;
    end
    if (insert_request) begin
      next_header.busy = 1'b1;
      next_header.kind = KIND_CFG_REQ;
      next_header.fanout = '0;
      next_header.class_id = '0;
    end
  end

  always_comb begin
    next_payload = mid_payload;
    if (insert_request) begin
      next_payload[63:0] = {32'd0, request_word0};
      next_payload[127:64] = {32'd0, request_word1};
    end
  end

  // Register the outgoing slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_header <= '0;
    end else begin
      ring_out_header <= next_header;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_payload <= next_payload;
  end

endmodule
