// Ring hop: stage A, slot decision, stage B
module ring_hop
  import ring_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   stop_id,

  input  logic [511:0] ring_in_payload,
  input  logic [47:0]  ring_in_header,
  output logic [511:0] ring_out_payload,
  output logic [47:0]  ring_out_header,

  input  logic         ins_valid,
  input  logic [511:0] ins_payload,
  input  logic [15:0]  ins_fanout,
  input  logic [1:0]   ins_class,
  input  logic         ins_urgent,
  output logic         ins_taken,

  output logic         cfg_req_valid,
  input  logic         rsp_valid,
  input  logic [63:0]  rsp_word0,
  input  logic [63:0]  rsp_word1,
  output logic         rsp_taken,

  output logic [511:0] rx_payload,
  output logic [1:0]   rx_class,
  output logic         rx_capture,
  output logic [1:0]   rx_admit,
  input  logic         egress_ready,
  input  logic [1:0]   egress_congested,

  output logic         inserted,
  output logic [1:0]   refused,
  output logic         busy_out
);

  // Stop number, registered once so that the decision sees flops only
  logic [2:0]  id;
  logic [7:0]  id_onehot;
  logic [15:0] port0_mask;
  logic [15:0] port1_mask;
  logic [15:0] local_mask;

  always_ff @(posedge clk) begin
    id <= stop_id;
    id_onehot <= 8'b1 << stop_id;
  end

  always_comb begin
    for (int s = 0; s < STOPS; s++) begin
      port0_mask[2*s] = id_onehot[s];
      port0_mask[2*s+1] = 1'b0;
      port1_mask[2*s] = 1'b0;
      port1_mask[2*s+1] = id_onehot[s];
    end
  end

  assign local_mask = port0_mask | port1_mask;

  // Stage A, whose spare bit is never read
  /* verilator lint_off UNUSEDSIGNAL */
  header_t      a_header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [511:0] a_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_header <= '0;
    end else begin
      a_header <= ring_in_header;
    end
  end

  always_ff @(posedge clk) begin
    a_payload <= ring_in_payload;
  end

  // Second copy of the slot number for the list storage, so the order match sees a light load
  (* keep *) logic [4:0] a_slot_copy;

  always_ff @(posedge clk) begin
    a_slot_copy <= ring_in_header[H_SLOT_ID +: 5];
  end

  // Slot kind
  logic is_data;
  logic is_request;
  logic request_here;

  assign is_data = a_header.busy & (a_header.kind[1] ~^ a_header.kind[0]);
  assign is_request = a_header.busy & (a_header.kind == KIND_CFG_REQ);
  assign request_here = is_request & (a_payload[7:4] == {1'b0, id});

  // Local fanout bits and the other bits, in parallel
  logic want0;
  logic want1;
  logic others_zero;

  assign want0 = |(a_header.fanout & port0_mask);
  assign want1 = |(a_header.fanout & port1_mask);
  assign others_zero = ~|(a_header.fanout & ~local_mask);

  // Order rule against the refused-slot lists
  logic [1:0]       list_empty;
  logic [4:0]       list_head [2];
  logic [1:0]       pass;
  logic [1:0]       admit;
  logic [1:0]       refuse;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pass[p] = egress_ready & (list_empty[p] | (list_head[p] == a_header.slot_id));
    end
  end

  assign admit[0] = is_data & want0 & pass[0];
  assign admit[1] = is_data & want1 & pass[1];
  assign refuse[0] = is_data & want0 & ~pass[0];
  assign refuse[1] = is_data & want1 & ~pass[1];

  for (genvar p = 0; p < 2; p++) begin : g_list
    ring_hop_order_list u_list (
      .clk    (clk),
      .rst_n  (rst_n),
      .slot_id(a_slot_copy),
      .pop    (admit[p] & ~list_empty[p]),
      .refuse (refuse[p]),
      .empty  (list_empty[p]),
      .head   (list_head[p])
    );
  end

  // Free and fill, kept flat because this is the longest path of the stop
  logic data_done;
  logic slot_free;
  logic reserved_mine;
  logic slot_open;
  logic can_fill;

  assign data_done = is_data & others_zero & (~want0 | pass[0]) & (~want1 | pass[1]);
  assign slot_free = ~a_header.busy | data_done | request_here;
  assign reserved_mine = a_header.reserved & (a_header.owner == id);
  assign slot_open = ~a_header.reserved | reserved_mine;
  assign can_fill = slot_free & slot_open;

  // Congestion view with this stop's own bits taken from the egress
  logic [15:0] congested_view;
  logic        head_held;

  assign congested_view = (a_header.congested & ~local_mask) | ({8{egress_congested}} & local_mask);
  assign head_held = |(ins_fanout & congested_view);

  // Insert a waiting response ahead of data
  logic insert_response;
  logic insert_data;

  assign insert_response = can_fill & rsp_valid;
  assign insert_data = can_fill & ~rsp_valid & ins_valid & ~head_held;

  // Reservation on the token
  logic holding;
  logic pending;
  logic reserve_trigger;
  logic reserve_want;
  logic mark;

  assign reserve_trigger = a_header.token & ins_urgent & ins_valid & ~holding & ~head_held;
  assign reserve_want = pending | reserve_trigger;
  assign mark = reserve_want & slot_open & ~insert_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
      pending <= 1'b0;
    end else begin
      holding <= mark | (holding & ~reserved_mine);
      pending <= reserve_want & ~slot_open;
    end
  end

  // Next header
  header_t     b_next;
  logic [15:0] cleared;

  assign cleared = (port0_mask & {16{admit[0]}}) | (port1_mask & {16{admit[1]}});

  always_comb begin
    b_next.busy = ~slot_free | insert_response | insert_data;
    b_next.kind = a_header.kind;
    b_next.fanout = a_header.fanout & ~cleared;
    b_next.class_id = a_header.class_id;
    if (insert_response) begin
      b_next.kind = KIND_CFG_RSP;
      b_next.fanout = '0;
      b_next.class_id = '0;
    end
    if (insert_data) begin
      b_next.kind = KIND_DATA;
      b_next.fanout = ins_fanout;
      b_next.class_id = ins_class;
    end
    b_next.reserved = (a_header.reserved & ~reserved_mine) | mark;
    b_next.owner = mark ? id : a_header.owner;
    b_next.token = a_header.token;
    b_next.slot_id = a_header.slot_id;
    b_next.congested = congested_view;
    b_next.spare = 1'b0;
  end

  // Stage B
  header_t b_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_header <= '0;
    end else begin
      b_header <= b_next;
    end
  end

  // Payload select, words 0 and 1 also carry a response
  always_ff @(posedge clk) begin
    if (insert_response) begin
      ring_out_payload[127:0] <= {rsp_word1, rsp_word0};
    end else if (insert_data) begin
      ring_out_payload[127:0] <= ins_payload[127:0];
    end else begin
      ring_out_payload[127:0] <= a_payload[127:0];
    end
  end

  always_ff @(posedge clk) begin
    if (insert_data) begin
      ring_out_payload[511:128] <= ins_payload[511:128];
    end else begin
      ring_out_payload[511:128] <= a_payload[511:128];
    end
  end

  assign ring_out_header = b_header;
  assign busy_out = b_header.busy;

  // Egress write path
  assign rx_payload = a_payload;
  assign rx_class = a_header.class_id;
  assign rx_capture = (is_data & (want0 | want1)) | request_here;
  assign rx_admit = admit;

  // Handshakes of the insert register and the response
  assign ins_taken = insert_data;
  assign rsp_taken = insert_response;

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req_valid <= 1'b0;
      inserted <= 1'b0;
      refused <= '0;
    end else begin
      cfg_req_valid <= request_here;
      inserted <= insert_data;
      refused <= refuse;
    end
  end

endmodule
