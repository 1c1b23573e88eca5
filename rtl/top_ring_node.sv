// Register ring node: passes foreign pairs on and turns its own requests into core accesses.
module top_ring_node #(
  parameter logic [3:0] RING_NODE = 4'd1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,       // synchronized ring reset

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // core access, held stable while request is high
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,      // core domain
  input  logic [31:0] response_data,    // core domain, stable while acknowledge is high
  input  logic [1:0]  response_status,
  input  logic        core_active       // core domain
);

  // SYNCHRONIZERS
  logic acknowledge_sync;
  logic core_active_sync;

  sync_bit u_acknowledge_sync (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  sync_bit u_core_active_sync (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .async_in(core_active),
    .sync_out(core_active_sync)
  );

  // FRAMING
  logic second_word;                    // next valid word is the data word of a pair
  logic taking;                         // the pair on ring_in is a request to this node
  logic header_word;
  logic data_word;
  logic own_request;
  logic forward;

  assign header_word = ring_in_valid && !second_word;
  assign data_word = ring_in_valid && second_word;
  assign own_request = header_word && ring_in_data[31:28] == RING_NODE && !ring_in_data[26];
  assign forward = ring_in_valid && !own_request && !(data_word && taking);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      second_word <= 1'b0;
      taking <= 1'b0;
    end else begin
      second_word <= header_word;
      if (own_request)
        taking <= 1'b1;
      else if (data_word)
        taking <= 1'b0;
    end
  end

  // REQUEST
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    RESPOND_HEADER,
    RESPOND_DATA
  } node_state_t;

  node_state_t state;
  logic        pending;
  logic [31:0] header;
  logic [31:0] answer_data;
  logic [1:0]  answer_status;

  assign request_address = header[11:2];
  assign request_write = header[27];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      pending <= 1'b0;
      request <= 1'b0;
      header <= 32'd0;
      request_write_data <= 32'd0;
      answer_data <= 32'd0;
      answer_status <= 2'd0;
    end else begin
      if (own_request)
        header <= ring_in_data;
      if (data_word && taking) begin
        request_write_data <= ring_in_data;
        pending <= 1'b1;
      end

      case (state)
        IDLE: begin
          // A new access waits until the core has dropped the previous acknowledge
          if (pending && !acknowledge_sync) begin
            pending <= 1'b0;
            if (core_active_sync) begin
              request <= 1'b1;
              state <= ACCESS;
            end else begin
              answer_status <= 2'd1;
              answer_data <= 32'd0;
              state <= RESPOND_HEADER;
            end
          end
        end
        ACCESS: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            answer_status <= response_status;
            answer_data <= header[27] ? 32'd0 : response_data;
            state <= RESPOND_HEADER;
          end else if (!core_active_sync) begin
            request <= 1'b0;
            answer_status <= 2'd1;
            answer_data <= 32'd0;
            state <= RESPOND_HEADER;
          end
        end
        RESPOND_HEADER: begin
          state <= RESPOND_DATA;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // OUTPUT
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
    end else if (state == RESPOND_HEADER) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {header[31:27], 1'b1, answer_status, header[23:0]};
    end else if (state == RESPOND_DATA) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= answer_data;
    end else begin
      ring_out_valid <= forward;
      ring_out_data <= forward ? ring_in_data : 32'd0;
    end
  end

endmodule
