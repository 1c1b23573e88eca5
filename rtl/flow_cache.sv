// Cambrian-FC top level: four flow-cache slices, write-combining queue, write-back engine and ring node.
module flow_cache #(
  parameter int         QUEUE_DEPTH = 16,
  parameter logic [3:0] RING_NODE = 4'd1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         desc0_valid,
  input  logic [95:0]  desc0_data,
  input  logic         desc1_valid,
  input  logic [95:0]  desc1_data,
  input  logic         desc2_valid,
  input  logic [95:0]  desc2_data,
  input  logic         desc3_valid,
  input  logic [95:0]  desc3_data,

  input  logic [31:0]  time_base,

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
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  output logic         export_valid,
  input  logic         export_ready,
  output logic [255:0] export_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // CORE RESET
  logic core_reset_sync_n;
  logic core_reset_stage1_n;
  logic core_reset_stage2_n;
  logic slice_rst_n;
  logic core_rst_n;

  reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_stage1_n <= core_reset_sync_n;
    core_reset_stage2_n <= core_reset_stage1_n;
  end

  // Scan drives the reset pin straight to the logic, past the distribution stages too
  assign slice_rst_n = test_mode ? rst_n : core_reset_stage1_n;
  assign core_rst_n = test_mode ? rst_n : core_reset_stage2_n;

  // RING RESET
  logic ring_reset_sync_n;
  logic ring_reset_stage1_n;
  logic ring_reset_stage2_n;
  logic ring_reset_n;

  reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ring_reset_sync_n)
  );

  // Two stages, as for the core, so that the asynchronous assertion reaches no node register
  always_ff @(posedge ring_clk) begin
    ring_reset_stage1_n <= ring_reset_sync_n;
    ring_reset_stage2_n <= ring_reset_stage1_n;
  end

  assign ring_reset_n = test_mode ? ring_rst_n : ring_reset_stage2_n;

  // The core takes ring requests only once node_ready has been high. The node is cleared only
  // by ring_clk edges, so node_ready clears with the pin, also without the clock, and rises
  // with the node's last reset edge. Its bypass is tied off, so that the core synchronizes a
  // register, and in test mode it rises at edge R+1, before any request can reach the core.
  logic node_ready;

  reset_sync u_node_ready_reset_sync (
    .clk      (ring_clk),
    .rst_in_n (ring_reset_sync_n),
    .test_mode(1'b0),
    .rst_out_n(node_ready)
  );

  // TIME BASE
  logic [31:0] time_stage1;
  logic [31:0] time_stage2;

  always_ff @(posedge clk) begin
    time_stage1 <= time_base;
    time_stage2 <= time_stage1;
  end

  // SLICES
  logic         aging_enable;
  logic [15:0]  aging_timeout;
  logic         flush_start;
  logic [3:0]   flush_busy;
  logic [3:0]   slice_evict_valid;
  logic [3:0]   slice_evict_ready;
  logic [551:0] slice_evict_data;
  logic [3:0]   event_descriptor;
  logic [3:0]   event_hit;
  logic [3:0]   event_miss;
  logic [3:0]   event_capacity;
  logic [3:0]   event_aging;
  logic [3:0]   event_saturation;
  logic [3:0]   event_flush;
  logic [3:0]   event_overflow;
  logic [3:0]   event_drop;
  logic [47:0]  drop_packets;
  logic [79:0]  drop_bytes;
  logic [3:0]   event_write;
  logic [15:0]  write_latency;

  flow_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .desc_valid      (desc0_valid),
    .desc_data       (desc0_data),
    .now             (time_stage2[15:0]),
    .aging_enable    (aging_enable),
    .aging_timeout   (aging_timeout),
    .flush_start     (flush_start),
    .flush_busy      (flush_busy[0]),
    .evict_valid     (slice_evict_valid[0]),
    .evict_ready     (slice_evict_ready[0]),
    .evict_data      (slice_evict_data[0 +: 138]),
    .event_descriptor(event_descriptor[0]),
    .event_hit       (event_hit[0]),
    .event_miss      (event_miss[0]),
    .event_capacity  (event_capacity[0]),
    .event_aging     (event_aging[0]),
    .event_saturation(event_saturation[0]),
    .event_flush     (event_flush[0]),
    .event_overflow  (event_overflow[0]),
    .event_drop      (event_drop[0]),
    .drop_packets    (drop_packets[0 +: 12]),
    .drop_bytes      (drop_bytes[0 +: 20]),
    .event_write     (event_write[0]),
    .write_latency   (write_latency[0 +: 4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  flow_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .desc_valid      (desc1_valid),
    .desc_data       (desc1_data),
    .now             (time_stage2[15:0]),
    .aging_enable    (aging_enable),
    .aging_timeout   (aging_timeout),
    .flush_start     (flush_start),
    .flush_busy      (flush_busy[1]),
    .evict_valid     (slice_evict_valid[1]),
    .evict_ready     (slice_evict_ready[1]),
    .evict_data      (slice_evict_data[138 +: 138]),
    .event_descriptor(event_descriptor[1]),
    .event_hit       (event_hit[1]),
    .event_miss      (event_miss[1]),
    .event_capacity  (event_capacity[1]),
    .event_aging     (event_aging[1]),
    .event_saturation(event_saturation[1]),
    .event_flush     (event_flush[1]),
    .event_overflow  (event_overflow[1]),
    .event_drop      (event_drop[1]),
    .drop_packets    (drop_packets[12 +: 12]),
    .drop_bytes      (drop_bytes[20 +: 20]),
    .event_write     (event_write[1]),
    .write_latency   (write_latency[4 +: 4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  flow_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .desc_valid      (desc2_valid),
    .desc_data       (desc2_data),
    .now             (time_stage2[15:0]),
    .aging_enable    (aging_enable),
    .aging_timeout   (aging_timeout),
    .flush_start     (flush_start),
    .flush_busy      (flush_busy[2]),
    .evict_valid     (slice_evict_valid[2]),
    .evict_ready     (slice_evict_ready[2]),
    .evict_data      (slice_evict_data[276 +: 138]),
    .event_descriptor(event_descriptor[2]),
    .event_hit       (event_hit[2]),
    .event_miss      (event_miss[2]),
    .event_capacity  (event_capacity[2]),
    .event_aging     (event_aging[2]),
    .event_saturation(event_saturation[2]),
    .event_flush     (event_flush[2]),
    .event_overflow  (event_overflow[2]),
    .event_drop      (event_drop[2]),
    .drop_packets    (drop_packets[24 +: 12]),
    .drop_bytes      (drop_bytes[40 +: 20]),
    .event_write     (event_write[2]),
    .write_latency   (write_latency[8 +: 4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  flow_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .desc_valid      (desc3_valid),
    .desc_data       (desc3_data),
    .now             (time_stage2[15:0]),
    .aging_enable    (aging_enable),
    .aging_timeout   (aging_timeout),
    .flush_start     (flush_start),
    .flush_busy      (flush_busy[3]),
    .evict_valid     (slice_evict_valid[3]),
    .evict_ready     (slice_evict_ready[3]),
    .evict_data      (slice_evict_data[414 +: 138]),
    .event_descriptor(event_descriptor[3]),
    .event_hit       (event_hit[3]),
    .event_miss      (event_miss[3]),
    .event_capacity  (event_capacity[3]),
    .event_aging     (event_aging[3]),
    .event_saturation(event_saturation[3]),
    .event_flush     (event_flush[3]),
    .event_overflow  (event_overflow[3]),
    .event_drop      (event_drop[3]),
    .drop_packets    (drop_packets[36 +: 12]),
    .drop_bytes      (drop_bytes[60 +: 20]),
    .event_write     (event_write[3]),
    .write_latency   (write_latency[12 +: 4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[23:16] = 8'd0;

  // EVICTION REGISTERS
  logic [3:0]   evict_valid;
  logic [3:0]   evict_grant;
  logic [543:0] evict_data;

  // The cause bits end here, since the queue keeps none
  for (genvar slice = 0; slice < 4; slice++) begin : g_evict
    top_skid_buffer #(.WIDTH(136)) u_buffer (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .in_valid (slice_evict_valid[slice]),
      .in_ready (slice_evict_ready[slice]),
      .in_data  (slice_evict_data[138*slice +: 136]),
      .out_valid(evict_valid[slice]),
      .out_ready(evict_grant[slice]),
      .out_data (evict_data[136*slice +: 136])
    );
  end

  // ARBITER
  logic         granted_valid;
  logic         granted_ready;
  logic [135:0] granted_data;

  top_arbiter u_arbiter (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .evict_valid(evict_valid),
    .evict_grant(evict_grant),
    .evict_data (evict_data),
    .out_valid  (granted_valid),
    .out_ready  (granted_ready),
    .out_data   (granted_data)
  );

  // SLOT PHASE
  logic phase;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  // QUEUE
  logic [34:0]  table_base;
  logic [23:0]  index_mask;
  logic         drain;
  logic         queue_waiting;
  logic         queue_not_empty;
  logic         drain_ready;
  logic [23:0]  drain_index;
  logic [34:0]  drain_address;
  logic [63:0]  drain_fingerprint;
  logic [23:0]  partial_index;
  logic         partial_in_flight;
  logic [6:0]   partial_holder;
  logic [5:0]   drain_read_id;
  logic [5:0]   merged_read_id;
  logic         line_moved;
  logic [5:0]   moved_write_id;
  logic         read_release;
  logic         write_release;
  logic [5:0]   released_write_id;
  logic [137:0] read_result;
  logic         event_allocate;
  logic         event_merge;

  top_queue #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_queue (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .phase             (phase),
    .now               (time_stage2),
    .table_base        (table_base),
    .index_mask        (index_mask),
    .in_valid          (granted_valid),
    .in_ready          (granted_ready),
    .in_data           (granted_data),
    .waiting_any       (queue_waiting),
    .partial_index     (partial_index),
    .partial_in_flight (partial_in_flight),
    .partial_holder    (partial_holder),
    .drain_read_id     (drain_read_id),
    .merged_read_id    (merged_read_id),
    .line_moved        (line_moved),
    .moved_write_id    (moved_write_id),
    .read_release      (read_release),
    .write_release     (write_release),
    .released_write_id (released_write_id),
    .drain             (drain),
    .not_empty         (queue_not_empty),
    .drain_ready       (drain_ready),
    .drain_index       (drain_index),
    .drain_address     (drain_address),
    .drain_fingerprint (drain_fingerprint),
    .read_result       (read_result),
    .event_allocate    (event_allocate),
    .event_merge       (event_merge)
  );

  // ENGINE
  logic        event_drain;
  logic        event_line_written;
  logic        event_export;
  logic        event_read_error;
  logic        event_write_error;
  logic        engine_idle;

  top_engine u_engine (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .port_rst_n         (core_reset_stage1_n),
    .async_rst_n        (core_reset_sync_n),
    .scan_en            (scan_en),
    .phase              (phase),
    .drain_ready        (drain_ready),
    .drain_index        (drain_index),
    .drain_address      (drain_address),
    .drain_fingerprint  (drain_fingerprint),
    .drain              (drain),
    .drain_record       (read_result[119:0]),
    .partial_index      (partial_index),
    .partial_in_flight  (partial_in_flight),
    .partial_holder     (partial_holder),
    .drain_read_id      (drain_read_id),
    .merged_read_id     (merged_read_id),
    .line_moved         (line_moved),
    .moved_write_id     (moved_write_id),
    .read_release       (read_release),
    .write_release      (write_release),
    .released_write_id  (released_write_id),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .export_valid       (export_valid),
    .export_ready       (export_ready),
    .export_data        (export_data),
    .event_drain        (event_drain),
    .event_line_written (event_line_written),
    .event_export       (event_export),
    .event_read_error   (event_read_error),
    .event_write_error  (event_write_error),
    .idle               (engine_idle)
  );

  // REGISTERS
  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic [1:0]  response_status;
  logic        core_active;
  logic        queue_empty;

  assign queue_empty = !queue_not_empty && !queue_waiting && !(|evict_valid);

  top_registers u_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_write_data(request_write_data),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .response_status   (response_status),
    .core_active       (core_active),
    .node_ready        (node_ready),
    .event_descriptor  (event_descriptor),
    .event_hit         (event_hit),
    .event_miss        (event_miss),
    .event_capacity    (event_capacity),
    .event_aging       (event_aging),
    .event_saturation  (event_saturation),
    .event_flush       (event_flush),
    .event_overflow    (event_overflow),
    .event_drop        (event_drop),
    .drop_packets      (drop_packets),
    .drop_bytes        (drop_bytes),
    .event_write       (event_write),
    .write_latency     (write_latency),
    .flush_busy        (flush_busy),
    .event_allocate    (event_allocate),
    .event_merge       (event_merge),
    .event_drain       (event_drain),
    .event_line_written(event_line_written),
    .event_export      (event_export),
    .event_read_error  (event_read_error),
    .event_write_error (event_write_error),
    .queue_empty       (queue_empty),
    .engine_idle       (engine_idle),
    .aging_enable      (aging_enable),
    .aging_timeout     (aging_timeout),
    .flush_start       (flush_start),
    .table_base        (table_base),
    .index_mask        (index_mask)
  );

  // RING NODE
  top_ring_node #(.RING_NODE(RING_NODE)) u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_write_data(request_write_data),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .response_status   (response_status),
    .core_active       (core_active)
  );

endmodule
