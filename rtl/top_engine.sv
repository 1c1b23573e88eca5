// Write-back engine: reads each drained flow's line, adds the record and writes it back or exports it.
module top_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,      // first distribution stage, asserts the port flops early
  input  logic         async_rst_n,     // synchronizer output, falls with rst_n itself
  input  logic         scan_en,
  input  logic         phase,           // 0 drain and line-buffer read, 1 line-buffer write

  // queue choice
  input  logic         drain_ready,
  input  logic [23:0]  drain_index,
  input  logic [34:0]  drain_address,   // address bits 39:5
  input  logic [63:0]  drain_fingerprint,
  output logic         drain,
  input  logic [119:0] drain_record,    // valid in the cycle after drain, as are the choice inputs

  // lines in flight
  input  logic [23:0]  partial_index,
  output logic         partial_in_flight,
  output logic [6:0]   partial_holder,
  output logic [5:0]   drain_read_id,
  output logic [5:0]   merged_read_id,
  output logic         line_moved,
  output logic [5:0]   moved_write_id,
  output logic         read_release,
  output logic         write_release,
  output logic [5:0]   released_write_id,

  // AXI4 master
  output logic [5:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [5:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [5:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [5:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // export stream
  output logic         export_valid,
  input  logic         export_ready,
  output logic [255:0] export_data,

  output logic         event_drain,
  output logic         event_line_written,
  output logic         event_export,
  output logic         event_read_error,
  output logic         event_write_error,
  output logic         idle
);

  logic port_reset;
  logic ar_valid;
  logic aw_valid;
  logic w_valid;
  logic export_pending;

  assign port_reset = !rst_n || !port_rst_n;

  // PORT VALIDS
  // The valids are masked by the synchronizer output, so that they fall as rst_n falls and
  // not at the next edge. Only the ports see the mask: the logic reads the registers, which
  // port_reset clears one edge later, so the asynchronous assertion reaches no register.
  assign axi_arvalid = ar_valid && async_rst_n;
  assign axi_awvalid = aw_valid && async_rst_n;
  assign axi_wvalid = w_valid && async_rst_n;
  assign export_valid = export_pending && async_rst_n;

  // IN-FLIGHT TABLES
  logic [63:0] read_busy;               // one per read ID, until its line leaves the engine
  logic [23:0] read_index [64];
  logic [63:0] write_busy;              // one per write ID, until its B
  logic [23:0] write_index [64];

  // READ ID CHOICE
  // Chosen one cycle ahead. The ID is still free in the drain cycle, because IDs are only
  // taken at drains and no drain ends a phase-1 cycle.
  logic [5:0] read_free_id;
  logic       read_free_any;
  logic [5:0] read_lowest_free;
  logic       read_some_free;

  always_comb begin
    read_lowest_free = 6'd0;
    read_some_free = 1'b0;
    for (int id = 63; id >= 0; id--) begin
      if (!read_busy[id]) begin
        read_lowest_free = 6'(id);
        read_some_free = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_free_id <= 6'd0;
      read_free_any <= 1'b0;
    end else begin
      read_free_id <= read_lowest_free;
      read_free_any <= read_some_free;
    end
  end

  // DRAIN
  // Every step of the engine stops with the port flops, so that nothing moves at the
  // ports in the two cycles before the rest of the core is reset
  assign drain = !phase && drain_ready && !ar_valid && read_free_any && !port_reset;

  logic         drain_stage;
  logic [5:0]   drain_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_stage <= 1'b0;
    end else begin
      drain_stage <= drain;
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      drain_id <= read_free_id;
    end
  end

  // AR CHANNEL
  always_ff @(posedge clk) begin
    if (port_reset) begin
      ar_valid <= 1'b0;
      axi_arid <= 6'd0;
      axi_araddr <= 40'd0;
    end else if (ar_valid) begin
      ar_valid <= !axi_arready;
    end else if (drain) begin
      ar_valid <= 1'b1;
      axi_arid <= read_free_id;
      axi_araddr <= {drain_address, 5'd0};
    end
  end

  // R REGISTER
  logic         r_valid;
  logic         r_valid_next;
  logic         r_push;
  logic         r_pop;
  logic         r_clk;
  logic [5:0]   r_id;
  logic         r_error;
  logic [255:0] r_data;
  logic         response_start;

  assign r_push = axi_rvalid && axi_rready;
  assign r_valid_next = r_push || (r_valid && !r_pop);

  // Ready also when the held response is taken at the next edge, so one R every two cycles goes through
  always_ff @(posedge clk) begin
    if (port_reset) begin
      axi_rready <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      axi_rready <= !r_valid_next || response_start;
      r_valid <= r_valid_next;
    end
  end

  clock_gate u_r_gate (
    .clk        (clk),
    .enable     (r_push),
    .test_enable(scan_en),
    .gated_clk  (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_id <= axi_rid;
    r_error <= axi_rresp[1];
    r_data <= axi_rdata;
  end

  // B CAPTURE
  logic       b_valid;
  logic [5:0] b_id;
  logic       b_error;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      axi_bready <= 1'b0;
      b_valid <= 1'b0;
      b_id <= 6'd0;
      b_error <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      b_valid <= axi_bvalid && axi_bready;
      b_id <= axi_bid;
      b_error <= axi_bresp[1];
    end
  end

  // LINE BUFFER
  logic         response_stage;
  logic         merged_valid;
  logic         merged_leave;
  logic [255:0] buffer_read_data;
  logic [255:0] buffer_write_data;

  // A response starts only when the merged stage is free by the time its result arrives
  assign response_start = !phase && r_valid && (!merged_valid || merged_leave) && !port_reset;
  assign r_pop = response_stage;

  always_ff @(posedge clk) begin
    if (!rst_n)
      response_stage <= 1'b0;
    else
      response_stage <= response_start;
  end

  // The record goes straight from the queue's read port into the entry of its read ID
  assign buffer_write_data = {13'd0, drain_index, drain_address, drain_record, drain_fingerprint};

  line_buffer_ram u_line_buffer (
    .clk       (clk),
    .enable    (drain_stage || response_start),
    .write     (drain_stage),
    .address   (drain_stage ? drain_id : r_id),
    .write_data(buffer_write_data),
    .read_data (buffer_read_data)
  );

  // LINE UPDATE
  logic [255:0] line;
  logic [5:0]   line_id;
  logic [63:0]  record_fingerprint;
  logic [19:0]  record_packets;
  logic [27:0]  record_bytes;
  logic [31:0]  record_first;
  logic [31:0]  record_last;
  logic [7:0]   record_flags;
  logic [34:0]  record_address;
  logic [23:0]  record_index;
  logic         read_error;
  logic         owned;
  logic         same_flow;
  logic         to_export;
  logic [39:0]  sum_packets;
  logic [55:0]  sum_bytes;
  logic [31:0]  first_difference;
  logic [31:0]  last_difference;
  logic [31:0]  sum_first;
  logic [31:0]  sum_last;
  logic [7:0]   sum_flags;
  logic [255:0] written_line;
  logic [255:0] exported_line;

  assign line = r_data;
  assign line_id = r_id;

  assign record_fingerprint = buffer_read_data[63:0];
  assign record_packets = buffer_read_data[83:64];
  assign record_bytes = buffer_read_data[111:84];
  assign record_first = buffer_read_data[143:112];
  assign record_last = buffer_read_data[175:144];
  assign record_flags = buffer_read_data[183:176];
  assign record_address = buffer_read_data[218:184];
  assign record_index = buffer_read_data[242:219];

  assign read_error = r_error;
  assign owned = line[232];
  assign same_flow = line[63:0] == record_fingerprint;
  assign to_export = read_error || (owned && !same_flow);

  assign first_difference = record_first - line[191:160];
  assign last_difference = record_last - line[223:192];

  assign sum_packets = (owned ? line[103:64] : 40'd0) + {20'd0, record_packets};
  assign sum_bytes = (owned ? line[159:104] : 56'd0) + {28'd0, record_bytes};
  assign sum_first = (owned && !first_difference[31]) ? line[191:160] : record_first;
  assign sum_last = (owned && last_difference[31]) ? line[223:192] : record_last;
  assign sum_flags = (owned ? line[231:224] : 8'd0) | record_flags;

  assign written_line = {21'd0, 2'd0, 1'b1, sum_flags, sum_last, sum_first, sum_bytes, sum_packets,
                         record_fingerprint};
  assign exported_line = {21'd0, 1'b0, read_error, 1'b1, record_flags, record_last, record_first,
                          {28'd0, record_bytes}, {20'd0, record_packets}, record_fingerprint};

  // MERGED STAGE
  logic         merged_export;
  logic         merged_error;
  logic [255:0] merged_line;
  logic [5:0]   merged_id;
  logic [23:0]  merged_index;
  logic [34:0]  merged_address;
  logic         merged_to_write;
  logic         merged_to_export;
  logic [5:0]   write_free_id;
  logic         write_free_any;

  always_comb begin
    write_free_id = 6'd0;
    write_free_any = 1'b0;
    for (int id = 63; id >= 0; id--) begin
      if (!write_busy[id]) begin
        write_free_id = 6'(id);
        write_free_any = 1'b1;
      end
    end
  end

  assign merged_to_write = merged_valid && !merged_export && !aw_valid && !w_valid
                        && write_free_any && !port_reset;
  assign merged_to_export = merged_valid && merged_export && !export_pending && !port_reset;
  assign merged_leave = merged_to_write || merged_to_export;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end else if (response_stage) begin
      merged_valid <= 1'b1;
    end else if (merged_leave) begin
      merged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (response_stage) begin
      merged_export <= to_export;
      merged_error <= read_error;
      merged_line <= to_export ? exported_line : written_line;
      merged_id <= line_id;
      merged_index <= record_index;
      merged_address <= record_address;
    end
  end

  // AW AND W CHANNELS
  logic write_clk;
  logic export_clk;

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (merged_to_write || port_reset),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge clk) begin
    if (port_reset) begin
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      if (aw_valid)
        aw_valid <= !axi_awready;
      else
        aw_valid <= merged_to_write;
      if (w_valid)
        w_valid <= !axi_wready;
      else
        w_valid <= merged_to_write;
    end
  end

  always_ff @(posedge write_clk) begin
    if (port_reset) begin
      axi_awid <= 6'd0;
      axi_awaddr <= 40'd0;
    end else begin
      axi_awid <= write_free_id;
      axi_awaddr <= {merged_address, 5'd0};
    end
  end

  // Data lines carry no reset, and their value before the first transfer is undefined
  logic write_data_clk;

  clock_gate u_write_data_gate (
    .clk        (clk),
    .enable     (merged_to_write),
    .test_enable(scan_en),
    .gated_clk  (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    axi_wdata <= merged_line;
  end

  // EXPORT
  clock_gate u_export_gate (
    .clk        (clk),
    .enable     (merged_to_export),
    .test_enable(scan_en),
    .gated_clk  (export_clk)
  );

  always_ff @(posedge clk) begin
    if (port_reset)
      export_pending <= 1'b0;
    else if (export_pending)
      export_pending <= !export_ready;
    else
      export_pending <= merged_to_export;
  end

  always_ff @(posedge export_clk) begin
    export_data <= merged_line;
  end

  // ID TABLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= '0;
      write_busy <= '0;
    end else begin
      for (int id = 0; id < 64; id++) begin
        if (drain && read_free_id == 6'(id))
          read_busy[id] <= 1'b1;
        else if (merged_leave && merged_id == 6'(id))
          read_busy[id] <= 1'b0;
        if (merged_to_write && write_free_id == 6'(id))
          write_busy[id] <= 1'b1;
        else if (b_valid && b_id == 6'(id))
          write_busy[id] <= 1'b0;
      end
    end
  end

  for (genvar id = 0; id < 64; id++) begin : g_index
    logic read_load;
    logic write_load;
    logic read_clk;
    logic write_entry_clk;

    assign read_load = drain && read_free_id == 6'(id);
    assign write_load = merged_to_write && write_free_id == 6'(id);

    clock_gate u_read_gate (
      .clk        (clk),
      .enable     (read_load),
      .test_enable(scan_en),
      .gated_clk  (read_clk)
    );

    clock_gate u_write_gate (
      .clk        (clk),
      .enable     (write_load),
      .test_enable(scan_en),
      .gated_clk  (write_entry_clk)
    );

    logic [23:0] read_stored;
    logic [23:0] write_stored;

    always_ff @(posedge read_clk) begin
      read_stored <= drain_index;
    end

    always_ff @(posedge write_entry_clk) begin
      write_stored <= merged_index;
    end

    assign read_index[id] = read_stored;
    assign write_index[id] = write_stored;
  end

  // LINES IN FLIGHT
  // The partial compared in this cycle is checked against the set as it stands after this
  // edge: the IDs freed at this edge are left out, and a line moving to a write ID or drained
  // at this edge is held by its new ID.
  logic [63:0] read_hit;
  logic [63:0] write_hit;
  logic [5:0]  read_hit_id;
  logic [5:0]  write_hit_id;
  logic        hit_moving;
  logic        hit_drained;

  assign drain_read_id = read_free_id;
  assign merged_read_id = merged_id;
  assign line_moved = merged_to_write;
  assign moved_write_id = write_free_id;
  assign read_release = merged_to_export;
  assign write_release = b_valid;
  assign released_write_id = b_id;

  always_comb begin
    for (int id = 0; id < 64; id++) begin
      read_hit[id] = read_busy[id] && !(merged_to_export && merged_id == 6'(id))
                  && read_index[id] == partial_index;
      write_hit[id] = write_busy[id] && !(b_valid && b_id == 6'(id))
                   && write_index[id] == partial_index;
    end
  end

  // At most one ID holds a line, so the hit IDs are ORed together
  always_comb begin
    read_hit_id = 6'd0;
    write_hit_id = 6'd0;
    for (int id = 0; id < 64; id++) begin
      if (read_hit[id])
        read_hit_id = read_hit_id | 6'(id);
      if (write_hit[id])
        write_hit_id = write_hit_id | 6'(id);
    end
  end

  assign hit_moving = merged_to_write && read_hit[merged_id];
  assign hit_drained = drain && drain_index == partial_index;
  assign partial_in_flight = |{read_hit, write_hit} || hit_drained;

  always_comb begin
    if (|write_hit)
      partial_holder = {1'b1, write_hit_id};
    else if (hit_moving)
      partial_holder = {1'b1, write_free_id};
    else if (|read_hit)
      partial_holder = {1'b0, read_hit_id};
    else
      partial_holder = {1'b0, read_free_id};
  end

  // EVENTS
  assign event_drain = drain;
  assign event_line_written = merged_to_write;
  assign event_export = merged_to_export;
  assign event_read_error = merged_to_export && merged_error;
  assign event_write_error = b_valid && b_error;
  assign idle = !(|read_busy) && !(|write_busy) && !export_pending;

endmodule
