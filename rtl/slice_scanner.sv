// Aging scanner and flush sequencer, one way of one set per operation.
module slice_scanner (
  input  logic       clk,
  input  logic       reset,
  input  logic       descriptor_taken,
  input  logic       flush_start,
  input  logic [3:0] pending_write,   // the write buffer holds an entry for this way
  input  logic       room,            // the eviction FIFO can take one more record
  input  logic       forced_room,     // as room, counting only scanner operations in flight
  output logic       claim,           // held for the limit, so descriptors keep a FIFO place
  output logic       issue,
  output logic       issue_flush,
  output logic [7:0] issue_set,
  output logic [1:0] issue_way,
  output logic       flush_active_next
);

  logic [9:0] aging_index;            // set in bits 9:2, way in bits 1:0
  logic [9:0] flush_index;
  logic [9:0] index;
  logic       flush_active;
  logic       idle;
  logic [4:0] held_count;             // idle slots lost, up to 16

  // NEXT OPERATION
  // Waiting writes of the way or a FIFO without room hold the operation back for 16 idle
  // slots at most. A stream that keeps one way busy or the FIFO full would otherwise stop
  // aging and flush for good. After the limit the operation waits only for a FIFO place that
  // no descriptor can take from it.
  assign index = flush_active ? flush_index : aging_index;
  assign issue_set = index[9:2];
  assign issue_way = index[1:0];
  assign issue_flush = flush_active;
  assign idle = !reset & !descriptor_taken;
  assign claim = held_count[4];
  assign issue = idle & (claim ? forced_room : room & !pending_write[index[1:0]]);

  always_ff @(posedge clk) begin
    if (reset)
      held_count <= 5'd0;
    else if (idle)
      held_count <= issue ? 5'd0 : held_count + {4'd0, !claim};
  end

  // POINTERS
  assign flush_active_next = !reset & (flush_start
                                     | (flush_active & !(issue & (flush_index == 10'd1023))));

  always_ff @(posedge clk) begin
    if (reset) begin
      aging_index <= 10'd0;
      flush_index <= 10'd0;
    end else begin
      if (issue & !flush_active)
        aging_index <= aging_index + 10'd1;

      if (flush_start)
        flush_index <= 10'd0;
      else if (issue & flush_active)
        flush_index <= flush_index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    flush_active <= flush_active_next;
  end

endmodule
