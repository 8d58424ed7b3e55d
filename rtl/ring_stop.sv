// Ring stop partition
module ring_stop #(
  parameter int EGRESS_DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   stop_id,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,
  input  logic [511:0] ring_in_payload,
  input  logic [47:0]  ring_in_header,
  output logic [511:0] ring_out_payload,
  output logic [47:0]  ring_out_header,
  input  logic [63:0]  rx0_data,
  input  logic         rx0_valid,
  input  logic         rx0_last,
  output logic         rx0_ready,
  input  logic [63:0]  rx1_data,
  input  logic         rx1_valid,
  input  logic         rx1_last,
  output logic         rx1_ready,
  output logic [63:0]  tx0_data,
  output logic         tx0_valid,
  output logic         tx0_last,
  input  logic         tx0_ready,
  output logic [63:0]  tx1_data,
  output logic         tx1_valid,
  output logic         tx1_last,
  input  logic         tx1_ready
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Insert register and group table
  logic         ins_valid;
  logic [511:0] ins_payload;
  logic [15:0]  ins_fanout;
  logic [1:0]   ins_class;
  logic         ins_taken;
  logic         ins_urgent;
  logic         grp_req;
  logic         grp_write;
  logic [7:0]   grp_addr;
  logic [31:0]  grp_wdata;
  logic         grp_ack;
  logic [31:0]  grp_rdata;
  logic [6:0]   ingress_level;
  logic [1:0]   rx_cell;
  logic [1:0]   rx_drop;

  // Settings
  logic [6:0]   reserve_threshold;
  logic [7:0]   port_threshold;
  logic [7:0]   free_threshold;
  logic [31:0]  class_weights;

  // Configuration cells
  logic         cfg_req_valid;
  logic [63:0]  cfg_req_word0;
  logic [63:0]  cfg_req_word1;
  logic         rsp_valid;
  logic [63:0]  rsp_word0;
  logic [63:0]  rsp_word1;
  logic         rsp_taken;

  // Hop to egress
  logic [511:0] rx_payload;
  logic [1:0]   rx_class;
  logic         rx_capture;
  logic [1:0]   rx_admit;
  logic         admit_ready;
  logic [1:0]   congested;

  // Events
  logic         inserted;
  logic         admitted;
  logic [1:0]   refused;
  logic         busy_out;
  logic [1:0]   tx_cell;
  logic [7:0]   egress_free;

  // The insert sweep status is used inside the ingress only
  /* verilator lint_off PINCONNECTEMPTY */
  ring_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .rx0_data         (rx0_data),
    .rx0_valid        (rx0_valid),
    .rx0_last         (rx0_last),
    .rx0_ready        (rx0_ready),
    .rx1_data         (rx1_data),
    .rx1_valid        (rx1_valid),
    .rx1_last         (rx1_last),
    .rx1_ready        (rx1_ready),
    .ins_valid        (ins_valid),
    .ins_payload      (ins_payload),
    .ins_fanout       (ins_fanout),
    .ins_class        (ins_class),
    .ins_taken        (ins_taken),
    .ins_urgent       (ins_urgent),
    .reserve_threshold(reserve_threshold),
    .grp_req          (grp_req),
    .grp_write        (grp_write),
    .grp_addr         (grp_addr),
    .grp_wdata        (grp_wdata),
    .grp_ack          (grp_ack),
    .grp_rdata        (grp_rdata),
    .init_done        (),
    .level            (ingress_level),
    .rx_cell          (rx_cell),
    .rx_drop          (rx_drop)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  ring_stop_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .stop_id          (stop_id),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_word0    (cfg_req_word0),
    .cfg_req_word1    (cfg_req_word1),
    .rsp_valid        (rsp_valid),
    .rsp_word0        (rsp_word0),
    .rsp_word1        (rsp_word1),
    .rsp_taken        (rsp_taken),
    .grp_req          (grp_req),
    .grp_write        (grp_write),
    .grp_addr         (grp_addr),
    .grp_wdata        (grp_wdata),
    .grp_ack          (grp_ack),
    .grp_rdata        (grp_rdata),
    .reserve_threshold(reserve_threshold),
    .port_threshold   (port_threshold),
    .free_threshold   (free_threshold),
    .class_weights    (class_weights),
    .rx_cell          (rx_cell),
    .rx_drop          (rx_drop),
    .tx_cell          (tx_cell),
    .inserted         (inserted),
    .admitted         (admitted),
    .refused          (refused),
    .busy_out         (busy_out),
    .ingress_level    (ingress_level),
    .egress_free      (egress_free)
  );

  ring_hop u_hop (
    .clk             (clk),
    .rst_n           (rst_n),
    .stop_id         (stop_id),
    .ring_in_payload (ring_in_payload),
    .ring_in_header  (ring_in_header),
    .ring_out_payload(ring_out_payload),
    .ring_out_header (ring_out_header),
    .ins_valid       (ins_valid),
    .ins_payload     (ins_payload),
    .ins_fanout      (ins_fanout),
    .ins_class       (ins_class),
    .ins_urgent      (ins_urgent),
    .ins_taken       (ins_taken),
    .cfg_req_valid   (cfg_req_valid),
    .rsp_valid       (rsp_valid),
    .rsp_word0       (rsp_word0),
    .rsp_word1       (rsp_word1),
    .rsp_taken       (rsp_taken),
    .rx_payload      (rx_payload),
    .rx_class        (rx_class),
    .rx_capture      (rx_capture),
    .rx_admit        (rx_admit),
    .egress_ready    (admit_ready),
    .egress_congested(congested),
    .inserted        (inserted),
    .refused         (refused),
    .busy_out        (busy_out)
  );

  // The egress write register also carries the words of a request for this stop
  ring_egress #(
    .EGRESS_DEPTH(EGRESS_DEPTH)
  ) u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rx_payload    (rx_payload),
    .rx_class      (rx_class),
    .rx_capture    (rx_capture),
    .rx_admit      (rx_admit),
    .admit_ready   (admit_ready),
    .congested     (congested),
    .capture_word0 (cfg_req_word0),
    .capture_word1 (cfg_req_word1),
    .port_threshold(port_threshold),
    .free_threshold(free_threshold),
    .class_weights (class_weights),
    .tx0_data      (tx0_data),
    .tx0_valid     (tx0_valid),
    .tx0_last      (tx0_last),
    .tx0_ready     (tx0_ready),
    .tx1_data      (tx1_data),
    .tx1_valid     (tx1_valid),
    .tx1_last      (tx1_last),
    .tx1_ready     (tx1_ready),
    .admitted      (admitted),
    .tx_cell       (tx_cell),
    .egress_free   (egress_free)
  );

endmodule
