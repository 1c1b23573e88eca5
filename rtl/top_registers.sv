// Configuration registers, counters and the core side of the ring handshake.
module top_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ring node, held stable while request is high
  input  logic         request,
  input  logic [9:0]   request_address,   // byte address bits 11:2
  input  logic         request_write,
  input  logic [31:0]  request_write_data,
  output logic         acknowledge,
  output logic [31:0]  response_data,
  output logic [1:0]   response_status,
  output logic         core_active,
  input  logic         node_ready,        // ring domain, high once the node has been reset

  // slice events, bit s from slice s
  input  logic [3:0]   event_descriptor,
  input  logic [3:0]   event_hit,
  input  logic [3:0]   event_miss,
  input  logic [3:0]   event_capacity,
  input  logic [3:0]   event_aging,
  input  logic [3:0]   event_saturation,
  input  logic [3:0]   event_flush,
  input  logic [3:0]   event_overflow,
  input  logic [3:0]   event_drop,
  input  logic [47:0]  drop_packets,
  input  logic [79:0]  drop_bytes,
  input  logic [3:0]   event_write,
  input  logic [15:0]  write_latency,
  input  logic [3:0]   flush_busy,

  // queue and engine
  input  logic         event_allocate,
  input  logic         event_merge,
  input  logic         event_drain,
  input  logic         event_line_written,
  input  logic         event_export,
  input  logic         event_read_error,
  input  logic         event_write_error,
  input  logic         queue_empty,
  input  logic         engine_idle,

  // configuration
  output logic         aging_enable,
  output logic [15:0]  aging_timeout,
  output logic         flush_start,
  output logic [34:0]  table_base,
  output logic [23:0]  index_mask
);

  // EVENT REGISTERS
  logic [3:0]  descriptor_pulse;
  logic [3:0]  hit_pulse;
  logic [3:0]  miss_pulse;
  logic [3:0]  capacity_pulse;
  logic [3:0]  aging_pulse;
  logic [3:0]  saturation_pulse;
  logic [3:0]  flush_pulse;
  logic [3:0]  overflow_pulse;
  logic [3:0]  drop_pulse;
  logic [47:0] drop_packets_stage;
  logic [79:0] drop_bytes_stage;
  logic [3:0]  write_pulse;
  logic [15:0] write_latency_stage;
  logic [6:0]  top_pulse;
  logic [3:0]  flush_busy_stage;
  logic        queue_empty_stage;
  logic        engine_idle_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_pulse <= '0;
      hit_pulse <= '0;
      miss_pulse <= '0;
      capacity_pulse <= '0;
      aging_pulse <= '0;
      saturation_pulse <= '0;
      flush_pulse <= '0;
      overflow_pulse <= '0;
      drop_pulse <= '0;
      write_pulse <= '0;
      top_pulse <= '0;
      flush_busy_stage <= '0;
      queue_empty_stage <= 1'b1;
      engine_idle_stage <= 1'b1;
    end else begin
      descriptor_pulse <= event_descriptor;
      hit_pulse <= event_hit;
      miss_pulse <= event_miss;
      capacity_pulse <= event_capacity;
      aging_pulse <= event_aging;
      saturation_pulse <= event_saturation;
      flush_pulse <= event_flush;
      overflow_pulse <= event_overflow;
      drop_pulse <= event_drop;
      write_pulse <= event_write;
      top_pulse <= {event_write_error, event_read_error, event_export, event_line_written,
                    event_drain, event_merge, event_allocate};
      flush_busy_stage <= flush_busy;
      queue_empty_stage <= queue_empty;
      engine_idle_stage <= engine_idle;
    end
  end

  always_ff @(posedge clk) begin
    drop_packets_stage <= drop_packets;
    drop_bytes_stage <= drop_bytes;
    write_latency_stage <= write_latency;
  end

  // SLICE COUNTERS
  logic [31:0] slice_value [4][13];

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [3:0] latency;
    logic [3:0] latency_max;
    logic       late;

    assign latency = write_latency_stage[4*slice +: 4];
    assign late = write_pulse[slice] && latency > 4'd6;

    top_counter u_descriptors (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
      .enable(descriptor_pulse[slice]), .step(1'b1), .value(slice_value[slice][0])
    );

    top_counter u_hits (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
      .enable(hit_pulse[slice]), .step(1'b1), .value(slice_value[slice][1])
    );

    top_counter u_misses (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
      .enable(miss_pulse[slice]), .step(1'b1), .value(slice_value[slice][2])
    );

    top_counter u_capacity (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
      .enable(capacity_pulse[slice]), .step(1'b1), .value(slice_value[slice][3])
    );

    top_counter u_aging (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
      .enable(aging_pulse[slice]), .step(1'b1), .value(slice_value[slice][4])
    );

    top_counter u_saturation (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
      .enable(saturation_pulse[slice]), .step(1'b1), .value(slice_value[slice][5])
    );

    top_counter u_flush (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
      .enable(flush_pulse[slice]), .step(1'b1), .value(slice_value[slice][6])
    );

    top_counter u_overflows (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
      .enable(overflow_pulse[slice]), .step(1'b1), .value(slice_value[slice][7])
    );

    top_counter u_drops (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
      .enable(drop_pulse[slice]), .step(1'b1), .value(slice_value[slice][8])
    );

    top_counter u_late_writes (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
      .enable(late), .step(1'b1), .value(slice_value[slice][9])
    );

    always_ff @(posedge clk) begin
      if (!rst_n)
        latency_max <= 4'd0;
      else if (write_pulse[slice] && latency > latency_max)
        latency_max <= latency;
    end

    assign slice_value[slice][10] = {28'd0, latency_max};

    top_counter #(.STEP_WIDTH(12)) u_dropped_packets (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
      .enable(drop_pulse[slice]), .step(drop_packets_stage[12*slice +: 12]),
      .value(slice_value[slice][11])
    );

    top_counter #(.STEP_WIDTH(20)) u_dropped_bytes (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
      .enable(drop_pulse[slice]), .step(drop_bytes_stage[20*slice +: 20]),
      .value(slice_value[slice][12])
    );
  end

  // TOP COUNTERS
  logic [31:0] top_value [8];

  assign top_value[7] = 32'd0;

  for (genvar index = 0; index < 7; index++) begin : g_top
    top_counter u_counter (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
      .enable(top_pulse[index]), .step(1'b1), .value(top_value[index])
    );
  end

  // CONFIGURATION
  logic [26:0] table_base_low;
  logic [7:0]  table_base_high;
  logic [4:0]  table_index_bits;

  assign table_base = {table_base_high, table_base_low};

  always_ff @(posedge clk) begin
    if (!rst_n)
      index_mask <= 24'hFFFFF;
    else if (table_index_bits >= 5'd24)
      index_mask <= 24'hFFFFFF;
    else
      index_mask <= ~(24'hFFFFFF << table_index_bits);
  end

  // HANDSHAKE
  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    SELECT,
    ANSWER
  } access_state_t;

  access_state_t state;
  logic          request_sync;
  logic          node_ready_sync;
  logic          ring_ready;
  logic [9:0]    address;
  logic          write;
  logic [31:0]   write_data;

  sync_bit u_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(request),
    .sync_out(request_sync)
  );

  // No reset, so that a core reset alone leaves ring_ready set
  sync_bit u_node_ready_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .async_in(node_ready),
    .sync_out(node_ready_sync)
  );

  // Requests count only once the node has been reset since power-up. A core reset clears the
  // flag only while the node is not ready, which leaves a core or ring reset alone unchanged.
  always_ff @(posedge clk) begin
    if (node_ready_sync)
      ring_ready <= 1'b1;
    else if (!rst_n)
      ring_ready <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      core_active <= 1'b0;
    else
      core_active <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync && ring_ready)
            state <= DECODE;
        end
        DECODE: begin
          state <= SELECT;
        end
        SELECT: begin
          state <= ANSWER;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // The ring side holds these stable while the request is up, and they are sampled only under it
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync && ring_ready) begin
      address <= request_address;
      write <= request_write;
      write_data <= request_write_data;
    end
  end

  // DECODE
  logic        control_region;
  logic        slice_region;
  logic        top_region;
  logic [2:0]  control_index;
  logic [1:0]  slice_index;
  logic [3:0]  slice_offset;
  logic [2:0]  top_index;
  logic        known;
  logic        writable;
  logic        write_done;

  assign control_region = address[9:3] == 7'h00;
  assign slice_region = address[9:6] == 4'h1;
  assign top_region = address[9:3] == 7'h10;
  assign control_index = address[2:0];
  assign slice_index = address[5:4];
  assign slice_offset = address[3:0];
  assign top_index = address[2:0];

  assign known = (control_region && control_index != 3'd7)
              || (slice_region && slice_offset <= 4'd12)
              || (top_region && top_index != 3'd7);
  assign writable = control_region
                 && (control_index == 3'd1 || control_index >= 3'd3)
                 && control_index != 3'd7;
  assign write_done = state == DECODE && write && writable;

  // CONFIGURATION WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aging_enable <= 1'b0;
      flush_start <= 1'b0;
      aging_timeout <= 16'hFFFF;
      table_base_low <= 27'd0;
      table_base_high <= 8'd0;
      table_index_bits <= 5'd20;
    end else begin
      flush_start <= write_done && control_index == 3'd1 && write_data[1];
      if (write_done) begin
        case (control_index)
          3'd1: aging_enable <= write_data[0];
          3'd3: aging_timeout <= write_data[15:0];
          3'd4: table_base_low <= write_data[31:5];
          3'd5: table_base_high <= write_data[7:0];
          3'd6: table_index_bits <= write_data[4:0];
          default: ;
        endcase
      end
    end
  end

  // READ SELECT
  logic [31:0] control_value;
  logic [31:0] slice_select [4];
  logic [31:0] top_select;
  logic [31:0] control_select;
  logic [31:0] slice_chosen;
  logic        status_error;

  always_comb begin
    case (control_index)
      3'd0: control_value = 32'hCAFC0001;
      3'd1: control_value = {31'd0, aging_enable};
      3'd2: control_value = {26'd0, engine_idle_stage, queue_empty_stage, flush_busy_stage};
      3'd3: control_value = {16'd0, aging_timeout};
      3'd4: control_value = {table_base_low, 5'd0};
      3'd5: control_value = {24'd0, table_base_high};
      3'd6: control_value = {27'd0, table_index_bits};
      default: control_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      for (int slice = 0; slice < 4; slice++) begin
        slice_select[slice] <= (slice_offset <= 4'd12) ? slice_value[slice][slice_offset] : 32'd0;
      end
      top_select <= top_value[top_index];
      control_select <= control_value;
      status_error <= !known || (write && !writable);
    end
  end

  assign slice_chosen = slice_select[slice_index];

  // No reset: the node may store the answer for up to two ring edges after a core reset has
  // dropped the acknowledge, so it changes only when the next answer is loaded
  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      response_status <= status_error ? 2'd3 : 2'd0;
      if (write || status_error)
        response_data <= 32'd0;
      else if (control_region)
        response_data <= control_select;
      else if (slice_region)
        response_data <= slice_chosen;
      else
        response_data <= top_select;
    end
  end

endmodule
