// Multicast group table
module ring_ingress_group (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  lookup_request,
  input  logic [7:0]  lookup_group_0,
  input  logic [7:0]  lookup_group_1,
  output logic [1:0]  lookup_grant,
  output logic [1:0]  lookup_return,
  output logic [17:0] lookup_entry,

  input  logic        grp_req,
  input  logic        grp_write,
  input  logic [7:0]  grp_addr,
  input  logic [31:0] grp_wdata,
  output logic        grp_ack,
  output logic [31:0] grp_rdata,

  output logic        init_done
);

  logic        sweeping;
  logic [7:0]  sweep_address;
  logic        config_start;
  logic        config_busy;
  logic        config_in_memory;
  logic        config_read_out;

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;
  logic [1:0]  lookup_in_memory;

  // Arbitration

  // Port 0 wins a tie. A port asks at most once every three cycles, so the
  // other port waits one cycle at most.
  assign lookup_grant[0] = ~sweeping & lookup_request[0];
  assign lookup_grant[1] = ~sweeping & lookup_request[1] & ~lookup_request[0];

  // A configuration access takes only a cycle without a lookup request, so a
  // lookup in the cycle of a waiting write still reads the old entry.
  assign config_start = ~sweeping & ~(|lookup_request) & grp_req & ~config_busy;

  // Clear sweep after reset

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_address <= 8'd0;
      init_done <= 1'b0;
    end else begin
      if (sweeping)
        sweep_address <= sweep_address + 8'd1;
      if (sweeping && sweep_address == 8'hFF)
        sweeping <= 1'b0;
      init_done <= ~sweeping;
    end
  end

  // Registered memory inputs

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= sweeping | (|lookup_grant) | config_start;
      ram_write <= sweeping | (config_start & grp_write);
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping)
      ram_address <= sweep_address;
    else if (lookup_grant[0])
      ram_address <= lookup_group_0;
    else if (lookup_grant[1])
      ram_address <= lookup_group_1;
    else
      ram_address <= grp_addr;
  end

  always_ff @(posedge clk) begin
    if (sweeping)
      ram_write_data <= 32'd0;
    else if (config_start)
      ram_write_data <= grp_wdata;
  end

  mem_sp_256x32 u_table (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (ram_write),
    .address   (ram_address),
    .write_data(ram_write_data),
    .read_data (ram_read_data)
  );

  // Track each access through the memory

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_in_memory <= 2'b00;
      lookup_return <= 2'b00;
      config_in_memory <= 1'b0;
      config_read_out <= 1'b0;
      config_busy <= 1'b0;
      grp_ack <= 1'b0;
    end else begin
      lookup_in_memory <= lookup_grant;
      lookup_return <= lookup_in_memory;
      config_in_memory <= config_start;
      config_read_out <= config_in_memory;
      grp_ack <= config_read_out;
      if (config_start)
        config_busy <= 1'b1;
      else if (grp_ack)
        config_busy <= 1'b0;
    end
  end

  // The read data is valid only in the cycle after the read.
  assign lookup_entry = ram_read_data[17:0];

  always_ff @(posedge clk) begin
    if (config_read_out)
      grp_rdata <= ram_read_data;
  end

endmodule
