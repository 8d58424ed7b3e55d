// Ingress receive port and cell assembly
module ring_ingress_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init_done,

  input  logic [63:0]  rx_data,
  input  logic         rx_valid,
  input  logic         rx_last,
  output logic         rx_ready,

  output logic         lookup_request,
  output logic [7:0]   lookup_group,
  input  logic         lookup_grant,
  input  logic         lookup_return,
  input  logic [17:0]  lookup_entry,

  output logic         cell_ready,
  output logic [511:0] cell_payload,
  output logic [17:0]  cell_descriptor,
  input  logic         cell_accept,

  output logic         accepted,
  output logic         dropped
);

  logic [1:0][63:0] skid_data;
  logic [1:0]       skid_last;
  logic [1:0]       skid_valid;
  logic [1:0]       skid_valid_next;
  logic             write_pointer;
  logic             read_pointer;
  logic             push;
  logic             pop;
  logic [63:0]      head_data;
  logic             head_last;
  logic             head_valid;

  logic [6:0][63:0] assembly;
  logic [2:0]       beat_count;
  logic             discarding;
  logic             at_last_beat;
  logic             take_beat;
  logic             complete;
  logic             short_drop;
  logic             long_drop;
  logic             empty_drop;

  logic             lookup_start;
  logic [1:0]       lookups_in_flight;
  logic             entry_ready;
  logic [17:0]      descriptor;

  // Skid buffer

  assign push = rx_valid & rx_ready;
  assign head_data = skid_data[read_pointer];
  assign head_last = skid_last[read_pointer];
  assign head_valid = skid_valid[read_pointer];

  // Load the entries straight from the port. The load enable uses registered
  // state only, so an entry also loads in cycles without valid, which is
  // harmless because the write pointer stays.
  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic        entry_clk;
    logic [63:0] data;
    logic        last;

    cell_clock_gate u_gate (
      .clk        (clk),
      .enable     (rx_ready & (write_pointer == entry[0])),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= rx_data;
      last <= rx_last;
    end

    assign skid_data[entry] = data;
    assign skid_last[entry] = last;

    always_comb begin
      skid_valid_next[entry] = skid_valid[entry];
      if (push && write_pointer == entry[0])
        skid_valid_next[entry] = 1'b1;
      else if (pop && read_pointer == entry[0])
        skid_valid_next[entry] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      rx_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      rx_ready <= init_done & ~(&skid_valid_next);
    end
  end

  // Beat classification

  assign at_last_beat = beat_count == 3'd7;
  assign take_beat = head_valid & ~discarding & ~at_last_beat;
  assign complete = head_valid & ~discarding & at_last_beat & head_last & entry_ready;
  assign short_drop = take_beat & head_last;
  assign long_drop = head_valid & discarding & head_last;
  assign empty_drop = complete & (descriptor[15:0] == 16'd0);
  assign cell_ready = complete & (descriptor[15:0] != 16'd0);

  // The eighth beat stays at the skid head until the cell moves on, so the
  // insert register can load the whole cell one edge after it arrives.
  assign pop = (head_valid & (discarding | ~at_last_beat))
             | (head_valid & at_last_beat & ~head_last)
             | cell_accept
             | empty_drop;

  // Assembly registers

  for (genvar beat = 0; beat < 7; beat++) begin : g_assembly
    logic        beat_clk;
    logic [63:0] data;

    cell_clock_gate u_gate (
      .clk        (clk),
      .enable     (take_beat & (beat_count == beat[2:0])),
      .test_enable(scan_en),
      .gated_clk  (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data <= head_data;
    end

    assign assembly[beat] = data;
  end

  assign cell_payload = {head_data, assembly[6], assembly[5], assembly[4], assembly[3], assembly[2], assembly[1], assembly[0]};
  assign cell_descriptor = descriptor;

  // Beat count and discard state

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 3'd0;
      discarding <= 1'b0;
    end else begin
      if (take_beat) begin
        if (head_last)
          beat_count <= 3'd0;
        else
          beat_count <= beat_count + 3'd1;
      end else if (cell_accept || empty_drop) begin
        beat_count <= 3'd0;
      end else if (head_valid && !discarding && at_last_beat && !head_last) begin
        beat_count <= 3'd0;
        discarding <= 1'b1;
      end else if (long_drop) begin
        discarding <= 1'b0;
      end
    end
  end

  // Group lookup

  // Start the lookup when the second beat arrives without last. Cells of one
  // or two beats then never use the table, which keeps free table cycles for
  // configuration accesses under any traffic.
  assign lookup_start = take_beat & (beat_count == 3'd1) & ~head_last;
  assign lookup_group = assembly[0][7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_request <= 1'b0;
      lookups_in_flight <= 2'd0;
      entry_ready <= 1'b0;
    end else begin
      if (lookup_start)
        lookup_request <= 1'b1;
      else if (lookup_grant)
        lookup_request <= 1'b0;

      lookups_in_flight <= lookups_in_flight + {1'b0, lookup_grant} - {1'b0, lookup_return};

      if (lookup_start)
        entry_ready <= 1'b0;
      else if (lookup_return && lookups_in_flight == 2'd1 && !lookup_request && !lookup_grant)
        entry_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_return)
      descriptor <= lookup_entry;
  end

  // Events

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      dropped <= 1'b0;
    end else begin
      accepted <= cell_accept;
      dropped <= short_drop | long_drop | empty_drop;
    end
  end

endmodule
