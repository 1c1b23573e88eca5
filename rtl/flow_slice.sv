// Flow-cache slice of one port, with four ways of 256 sets.
module flow_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc_valid,
  input  logic [95:0]  desc_data,
  input  logic [15:0]  now,
  input  logic         aging_enable,
  input  logic [15:0]  aging_timeout,
  input  logic         flush_start,
  output logic         flush_busy,
  output logic         evict_valid,
  input  logic         evict_ready,
  output logic [137:0] evict_data,
  output logic         event_descriptor,
  output logic         event_hit,
  output logic         event_miss,
  output logic         event_capacity,
  output logic         event_aging,
  output logic         event_saturation,
  output logic         event_flush,
  output logic         event_overflow,
  output logic         event_drop,
  output logic [11:0]  drop_packets,
  output logic [19:0]  drop_bytes,
  output logic         event_write,
  output logic [3:0]   write_latency,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // RESET AND CONTROLS
  logic        rst_q;
  logic        reset;
  logic        aging_enable_q;
  logic [15:0] aging_timeout_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    aging_enable_q <= aging_enable;
    aging_timeout_q <= aging_timeout;
  end

  assign reset = !rst_q;

  // Chains are stitched after placement.
  assign scan_out = 4'b0000;

  // S0: DESCRIPTOR OR SCANNER OPERATION
  logic        descriptor_taken;
  logic        scan_issue;
  logic        scan_flush;
  logic [7:0]  scan_set;
  logic [1:0]  scan_way;
  logic        flush_active_next;
  logic        scan_room;
  logic        scan_forced_room;
  logic        scan_claim;
  logic [3:0]  pending_write;

  logic        op_valid;
  logic [63:0] op_fingerprint;

  assign descriptor_taken = desc_valid & rst_q;
  assign op_valid = descriptor_taken | scan_issue;
  assign op_fingerprint = descriptor_taken ? desc_data[63:0] : {56'd0, scan_set};

  slice_scanner u_scanner (
    .clk             (clk),
    .reset           (reset),
    .descriptor_taken(descriptor_taken),
    .flush_start     (flush_start),
    .pending_write   (pending_write),
    .room            (scan_room),
    .forced_room     (scan_forced_room),
    .claim           (scan_claim),
    .issue           (scan_issue),
    .issue_flush     (scan_flush),
    .issue_set       (scan_set),
    .issue_way       (scan_way),
    .flush_active_next(flush_active_next)
  );

  // LOOKUP, S1 AND S2
  logic           s2_valid;
  logic           s2_desc;
  logic           s2_flush;
  logic [63:0]    s2_fingerprint;
  logic [1:0]     s2_way;
  logic [15:0]    s2_length;
  logic [7:0]     s2_flags;
  logic [15:0]    s2_stamp;
  logic           s2_same_set_next;
  logic           s2_same_flow_next;
  logic [3:0]     s2_ways_valid;
  logic [7:0]     s2_tags;
  logic [5:0]     s2_order;
  logic [3:0]     s2_tag_equal;
  logic [511:0]   s2_record;
  logic [159:0]   s2_update;
  logic [3:0]     s2_saturate;
  logic [15:0]    s2_scan_last_age;
  logic           s2_scan_first_old;
  logic [7:0]     s1_set;

  logic           s3_valid;
  logic           s3_desc;
  logic [63:0]    s3_fingerprint;

  logic           result_valid;
  logic [7:0]     result_set;
  logic [1:0]     result_way;
  logic [3:0]     result_ways_valid;
  logic [7:0]     result_tags;
  logic [5:0]     result_order;
  logic           result_changed;
  logic [127:0]   result_record;

  logic [3:0]     stored_ways_valid;
  logic [7:0]     stored_tags;
  logic [5:0]     stored_order;
  logic [3:0]     read_enable;
  logic [511:0]   read_data;
  logic [3:0]     buffer_hit;
  logic [511:0]   buffer_record;

  logic           s1_occupied;
  logic           s1_flush_op;

  slice_lookup u_lookup (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .op_valid         (op_valid),
    .op_desc          (descriptor_taken),
    .op_flush         (scan_flush),
    .op_fingerprint   (op_fingerprint),
    .op_way           (scan_way),
    .op_length        (desc_data[79:64]),
    .op_flags         (desc_data[87:80]),
    .op_stamp         (now),
    .s3_valid         (s3_valid),
    .s3_desc          (s3_desc),
    .s3_fingerprint   (s3_fingerprint),
    .result_valid     (result_valid),
    .result_set       (result_set),
    .result_way       (result_way),
    .result_ways_valid(result_ways_valid),
    .result_tags      (result_tags),
    .result_order     (result_order),
    .result_changed   (result_changed),
    .result_record    (result_record),
    .s1_set           (s1_set),
    .stored_ways_valid(stored_ways_valid),
    .stored_tags      (stored_tags),
    .stored_order     (stored_order),
    .read_enable      (read_enable),
    .read_data        (read_data),
    .buffer_hit       (buffer_hit),
    .buffer_record    (buffer_record),
    .s1_occupied      (s1_occupied),
    .s1_flush_op      (s1_flush_op),
    .s2_valid         (s2_valid),
    .s2_desc          (s2_desc),
    .s2_flush         (s2_flush),
    .s2_fingerprint   (s2_fingerprint),
    .s2_way           (s2_way),
    .s2_length        (s2_length),
    .s2_flags         (s2_flags),
    .s2_stamp         (s2_stamp),
    .s2_same_set_next (s2_same_set_next),
    .s2_same_flow_next(s2_same_flow_next),
    .s2_ways_valid    (s2_ways_valid),
    .s2_tags          (s2_tags),
    .s2_order         (s2_order),
    .s2_tag_equal     (s2_tag_equal),
    .s2_record        (s2_record),
    .s2_update        (s2_update),
    .s2_saturate      (s2_saturate),
    .s2_scan_last_age (s2_scan_last_age),
    .s2_scan_first_old(s2_scan_first_old)
  );

  slice_way_state u_state (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .read_set    (s1_set),
    .read_valid  (stored_ways_valid),
    .read_tags   (stored_tags),
    .read_order  (stored_order),
    .update      (result_valid),
    .update_set  (result_set),
    .update_valid(result_ways_valid),
    .update_tags (result_tags),
    .update_order(result_order)
  );

  // UPDATE, S3
  logic [3:0]   direct_ok;
  logic [3:0]   entry_match;
  logic         slot_open;
  logic [3:0]   way_open;
  logic [3:0]   chosen;
  logic         changed;
  logic         write_result;
  logic         allocated;
  logic         invalidated;
  logic         moved;
  logic [3:0]   move_way;
  logic [127:0] new_record;
  logic         fifo_full_next;
  logic         evict_full;
  logic         evict_pending;
  logic         evict_drop;
  logic [137:0] evict_record;
  logic         flush_evicting;

  slice_update u_update (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .s2_valid         (s2_valid),
    .s2_desc          (s2_desc),
    .s2_flush         (s2_flush),
    .s2_fingerprint   (s2_fingerprint),
    .s2_way           (s2_way),
    .s2_length        (s2_length),
    .s2_flags         (s2_flags),
    .s2_stamp         (s2_stamp),
    .s2_same_set_next (s2_same_set_next),
    .s2_same_flow_next(s2_same_flow_next),
    .s2_ways_valid    (s2_ways_valid),
    .s2_tags          (s2_tags),
    .s2_order         (s2_order),
    .s2_tag_equal     (s2_tag_equal),
    .s2_record        (s2_record),
    .s2_update        (s2_update),
    .s2_saturate      (s2_saturate),
    .s2_scan_last_age (s2_scan_last_age),
    .s2_scan_first_old(s2_scan_first_old),
    .aging_enable     (aging_enable_q),
    .aging_timeout    (aging_timeout_q),
    .flush_busy       (flush_busy),
    .s3_valid         (s3_valid),
    .s3_desc          (s3_desc),
    .s3_fingerprint   (s3_fingerprint),
    .direct_ok        (direct_ok),
    .entry_match      (entry_match),
    .slot_open        (slot_open),
    .way_open         (way_open),
    .chosen           (chosen),
    .changed          (changed),
    .write_result     (write_result),
    .allocated        (allocated),
    .invalidated      (invalidated),
    .moved            (moved),
    .move_way         (move_way),
    .new_record       (new_record),
    .fifo_full_next   (evict_full),
    .result_valid     (result_valid),
    .result_set       (result_set),
    .result_way       (result_way),
    .result_ways_valid(result_ways_valid),
    .result_tags      (result_tags),
    .result_order     (result_order),
    .result_changed   (result_changed),
    .result_record    (result_record),
    .evict_pending    (evict_pending),
    .evict_drop       (evict_drop),
    .evict_record     (evict_record),
    .flush_evicting   (flush_evicting),
    .event_descriptor (event_descriptor),
    .event_hit        (event_hit),
    .event_miss       (event_miss),
    .event_capacity   (event_capacity),
    .event_aging      (event_aging),
    .event_saturation (event_saturation),
    .event_flush      (event_flush),
    .event_overflow   (event_overflow)
  );

  // WRITE BUFFER AND WAY MACROS
  logic [3:0]   ram_enable;
  logic [3:0]   ram_write;
  logic [31:0]  ram_address;
  logic [511:0] ram_write_data;

  slice_write_buffer u_buffer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_set      (s1_set),
    .forward_take  (s1_occupied),
    .forward_set   (s1_set),
    .forward_hit   (buffer_hit),
    .forward_record(buffer_record),
    .s3_set        (s3_fingerprint[7:0]),
    .direct_ok     (direct_ok),
    .entry_match   (entry_match),
    .slot_open     (slot_open),
    .way_open      (way_open),
    .chosen        (chosen),
    .changed       (changed),
    .write_result  (write_result),
    .allocated     (allocated),
    .invalidated   (invalidated),
    .moved         (moved),
    .move_way      (move_way),
    .new_record    (new_record),
    .pending_write (pending_write),
    .ram_enable    (ram_enable),
    .ram_write     (ram_write),
    .ram_address   (ram_address),
    .ram_write_data(ram_write_data),
    .event_write   (event_write),
    .write_latency (write_latency)
  );

  for (genvar w = 0; w < 4; w++) begin : g_way
    way_ram u_ram (
      .clk       (clk),
      .enable    (ram_enable[w]),
      .write     (ram_write[w]),
      .address   (ram_address[8*w +: 8]),
      .write_data(ram_write_data[128*w +: 128]),
      .read_data (read_data[128*w +: 128])
    );
  end

  // EVICTION FIFO
  logic [2:0] fifo_count;
  logic       fifo_flush_next;

  slice_evict_fifo u_fifo (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (evict_pending),
    .push_data  (evict_record),
    .evict_valid(evict_valid),
    .evict_ready(evict_ready),
    .evict_data (evict_data),
    .count      (fifo_count),
    .full_next  (fifo_full_next),
    .flush_next (fifo_flush_next)
  );

  // FIFO PLACES
  // Scanner and flush operations issue only while the FIFO can take an eviction from every
  // operation already in flight and one more, so they are never dropped. An operation held
  // back for the limit counts only the scanner's own operations, because every descriptor
  // eviction then keeps a place for each scanner operation in S1 and S2 and for the held
  // one, and is dropped instead.
  logic       s1_scan;
  logic       s2_scan;
  logic       s3_scan;
  logic [2:0] records_held;
  logic [3:0] records_kept;
  logic       pop;
  logic       keep_full;

  always_ff @(posedge clk) begin
    if (reset)
      s1_scan <= 1'b0;
    else
      s1_scan <= scan_issue;
  end

  assign s2_scan = s2_valid & !s2_desc;
  assign s3_scan = s3_valid & !s3_desc;
  assign records_held = fifo_count + {2'd0, evict_pending};
  assign scan_room = ({1'b0, records_held} + {3'd0, s1_occupied} + {3'd0, s2_valid}
                      + {3'd0, s3_valid}) <= 4'd3;
  assign scan_forced_room = ({1'b0, records_held} + {3'd0, s1_scan} + {3'd0, s2_scan}
                             + {3'd0, s3_scan}) <= 4'd3;

  // The pop comes late from the top, so it only selects between the two limits.
  assign records_kept = {1'b0, records_held} + {3'd0, s1_scan} + {3'd0, s2_scan}
                      + {3'd0, scan_claim};
  assign pop = evict_valid & evict_ready;
  assign keep_full = pop ? (records_kept >= 4'd5) : (records_kept >= 4'd4);
  assign evict_full = fifo_full_next | (s3_desc & keep_full);

  // EVENTS
  assign event_drop = evict_drop;
  assign drop_packets = evict_record[75:64];
  assign drop_bytes = evict_record[95:76];

  // FLUSH STATUS
  // Registered from the next state of every place a flush operation or record can be.
  always_ff @(posedge clk) begin
    if (reset)
      flush_busy <= 1'b0;
    else
      flush_busy <= flush_active_next | (scan_issue & scan_flush) | s1_flush_op
                  | (s2_valid & !s2_desc & s2_flush) | flush_evicting | fifo_flush_next;
  end

endmodule
