// Stop ingress
module ring_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [63:0]  rx0_data,
  input  logic         rx0_valid,
  input  logic         rx0_last,
  output logic         rx0_ready,
  input  logic [63:0]  rx1_data,
  input  logic         rx1_valid,
  input  logic         rx1_last,
  output logic         rx1_ready,

  output logic         ins_valid,
  output logic [511:0] ins_payload,
  output logic [15:0]  ins_fanout,
  output logic [1:0]   ins_class,
  input  logic         ins_taken,

  output logic         ins_urgent,
  input  logic [6:0]   reserve_threshold,

  input  logic         grp_req,
  input  logic         grp_write,
  input  logic [7:0]   grp_addr,
  input  logic [31:0]  grp_wdata,
  output logic         grp_ack,
  output logic [31:0]  grp_rdata,

  output logic         init_done,
  output logic [6:0]   level,
  output logic [1:0]   rx_cell,
  output logic [1:0]   rx_drop
);

  logic [1:0]   lookup_request;
  logic [1:0]   lookup_grant;
  logic [1:0]   lookup_return;
  logic [7:0]   lookup_group_0;
  logic [7:0]   lookup_group_1;
  logic [17:0]  lookup_entry;

  logic [1:0]   cell_ready;
  logic [1:0]   cell_accept;
  logic [511:0] cell_payload_0;
  logic [511:0] cell_payload_1;
  logic [17:0]  cell_descriptor_0;
  logic [17:0]  cell_descriptor_1;

  // Receive ports

  ring_ingress_rx u_rx0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .rx_data        (rx0_data),
    .rx_valid       (rx0_valid),
    .rx_last        (rx0_last),
    .rx_ready       (rx0_ready),
    .lookup_request (lookup_request[0]),
    .lookup_group   (lookup_group_0),
    .lookup_grant   (lookup_grant[0]),
    .lookup_return  (lookup_return[0]),
    .lookup_entry   (lookup_entry),
    .cell_ready     (cell_ready[0]),
    .cell_payload   (cell_payload_0),
    .cell_descriptor(cell_descriptor_0),
    .cell_accept    (cell_accept[0]),
    .accepted       (rx_cell[0]),
    .dropped        (rx_drop[0])
  );

  ring_ingress_rx u_rx1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .rx_data        (rx1_data),
    .rx_valid       (rx1_valid),
    .rx_last        (rx1_last),
    .rx_ready       (rx1_ready),
    .lookup_request (lookup_request[1]),
    .lookup_group   (lookup_group_1),
    .lookup_grant   (lookup_grant[1]),
    .lookup_return  (lookup_return[1]),
    .lookup_entry   (lookup_entry),
    .cell_ready     (cell_ready[1]),
    .cell_payload   (cell_payload_1),
    .cell_descriptor(cell_descriptor_1),
    .cell_accept    (cell_accept[1]),
    .accepted       (rx_cell[1]),
    .dropped        (rx_drop[1])
  );

  // Group table

  ring_ingress_group u_group (
    .clk           (clk),
    .rst_n         (rst_n),
    .lookup_request(lookup_request),
    .lookup_group_0(lookup_group_0),
    .lookup_group_1(lookup_group_1),
    .lookup_grant  (lookup_grant),
    .lookup_return (lookup_return),
    .lookup_entry  (lookup_entry),
    .grp_req       (grp_req),
    .grp_write     (grp_write),
    .grp_addr      (grp_addr),
    .grp_wdata     (grp_wdata),
    .grp_ack       (grp_ack),
    .grp_rdata     (grp_rdata),
    .init_done     (init_done)
  );

  // Cell queue and insert register

  ring_ingress_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cell_ready       (cell_ready),
    .cell_payload_0   (cell_payload_0),
    .cell_payload_1   (cell_payload_1),
    .cell_descriptor_0(cell_descriptor_0),
    .cell_descriptor_1(cell_descriptor_1),
    .cell_accept      (cell_accept),
    .ins_valid        (ins_valid),
    .ins_payload      (ins_payload),
    .ins_fanout       (ins_fanout),
    .ins_class        (ins_class),
    .ins_taken        (ins_taken),
    .ins_urgent       (ins_urgent),
    .reserve_threshold(reserve_threshold),
    .level            (level)
  );

endmodule
