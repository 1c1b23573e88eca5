// Update stage S3, with the result and eviction registers.
module slice_update (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,

  // S2 results
  input  logic           s2_valid,
  input  logic           s2_desc,
  input  logic           s2_flush,
  input  logic [63:0]    s2_fingerprint,
  input  logic [1:0]     s2_way,
  input  logic [15:0]    s2_length,
  input  logic [7:0]     s2_flags,
  input  logic [15:0]    s2_stamp,
  input  logic           s2_same_set_next,
  input  logic           s2_same_flow_next,
  input  logic [3:0]     s2_ways_valid,
  input  logic [7:0]     s2_tags,
  input  logic [5:0]     s2_order,
  input  logic [3:0]     s2_tag_equal,
  input  logic [511:0]   s2_record,
  input  logic [159:0]   s2_update,
  input  logic [3:0]     s2_saturate,
  input  logic [15:0]    s2_scan_last_age,
  input  logic           s2_scan_first_old,

  // aging controls, registered on entry
  input  logic           aging_enable,
  input  logic [15:0]    aging_timeout,
  input  logic           flush_busy,        // no record moves while it is high

  // S3 operation, for precompare
  output logic           s3_valid,
  output logic           s3_desc,
  output logic [63:0]    s3_fingerprint,

  // write buffer, early in the cycle
  input  logic [3:0]     direct_ok,         // the way can take the result straight away
  input  logic [3:0]     entry_match,       // the buffer holds an entry for this set and way
  input  logic           slot_open,         // an entry is free or freed in this cycle
  input  logic [3:0]     way_open,          // the way is free and nothing waits for it

  // write buffer, from the way choice
  output logic [3:0]     chosen,
  output logic           changed,           // the chosen way holds a new record
  output logic           write_result,      // the chosen way may take the S3 result as data
  output logic           allocated,         // that record is a fresh one
  output logic           invalidated,       // the chosen way became invalid
  output logic           moved,             // the result goes to another way of its set
  output logic [3:0]     move_way,
  output logic [127:0]   new_record,

  // eviction FIFO
  input  logic           fifo_full_next,

  // result register
  output logic           result_valid,
  output logic [7:0]     result_set,
  output logic [1:0]     result_way,
  output logic [3:0]     result_ways_valid,
  output logic [7:0]     result_tags,
  output logic [5:0]     result_order,
  output logic           result_changed,
  output logic [127:0]   result_record,

  // eviction register and events
  output logic           evict_pending,     // a record to push into the FIFO
  output logic           evict_drop,
  output logic [137:0]   evict_record,
  output logic           flush_evicting,    // a flush eviction is decided in this cycle
  output logic           event_descriptor,
  output logic           event_hit,
  output logic           event_miss,
  output logic           event_capacity,
  output logic           event_aging,
  output logic           event_saturation,
  output logic           event_flush,
  output logic           event_overflow
);

  localparam logic [1:0] CAUSE_CAPACITY = 2'd0;
  localparam logic [1:0] CAUSE_AGING = 2'd1;
  localparam logic [1:0] CAUSE_SATURATION = 2'd2;
  localparam logic [1:0] CAUSE_FLUSH = 2'd3;

  logic         s3_flush;
  logic         s3_same_set_next;
  logic         s3_same_flow_next;
  logic [1:0]   s3_way;
  logic [15:0]  s3_length;
  logic [7:0]   s3_flags;
  logic [3:0]   s3_ways_valid;
  logic [7:0]   s3_tags;
  logic [5:0]   s3_order;
  logic [15:0]  s3_stamp;
  logic [3:0]   s3_tag_equal;
  logic [511:0] s3_record;
  logic [159:0] s3_update;
  logic [3:0]   s3_saturate;
  logic [15:0]  s3_scan_last_age;
  logic         s3_scan_first_old;
  logic [7:0]   s3_set;
  logic [3:0]   s3_start;       // one-hot way at which the search for an invalid way starts

  logic         s3_clk;

  // S3 REGISTERS
  clock_gate u_s3_gate (
    .clk        (clk),
    .enable     (s2_valid),
    .test_enable(scan_en),
    .gated_clk  (s3_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge s3_clk) begin
    s3_desc <= s2_desc;
    s3_flush <= s2_flush;
    s3_fingerprint <= s2_fingerprint;
    s3_way <= s2_way;
    s3_length <= s2_length;
    s3_flags <= s2_flags;
    s3_stamp <= s2_stamp;
    s3_same_set_next <= s2_same_set_next;
    s3_same_flow_next <= s2_same_flow_next;
    s3_ways_valid <= s2_ways_valid;
    s3_tags <= s2_tags;
    s3_order <= s2_order;
    s3_tag_equal <= s2_tag_equal;
    s3_record <= s2_record;
    s3_update <= s2_update;
    s3_saturate <= s2_saturate;
    s3_scan_last_age <= s2_scan_last_age;
    s3_scan_first_old <= s2_scan_first_old;
    s3_start <= 4'b0001 << s2_fingerprint[1:0];
  end

  assign s3_set = s3_fingerprint[7:0];

  // RESULT OF THE PREVIOUS OPERATION
  // This is the one-cycle loop: only selects that depend on the previous result stay here.
  logic [3:0]   override;
  logic [3:0]   ways_valid;
  logic [3:0]   hit;
  logic         hit_any;
  logic [3:0]   invalid;
  logic         invalid_any;
  logic [3:0]   first_invalid;
  logic [3:0]   victim;
  logic [3:0]   scan_way;
  logic [127:0] result_updated;
  logic         result_saturate;
  logic [20:0]  result_bytes;
  logic [11:0]  result_packets;

  for (genvar w = 0; w < 4; w++) begin : g_override
    assign override[w] = s3_same_set_next & result_changed & (result_way == 2'(w));
    assign ways_valid[w] = s3_same_set_next ? result_ways_valid[w] : s3_ways_valid[w];
    assign hit[w] = override[w] ? (s3_same_flow_next & result_ways_valid[w])
                                : (s3_tag_equal[w] & ways_valid[w]);
    assign invalid[w] = !ways_valid[w];
  end

  assign hit_any = |hit;
  assign invalid_any = |invalid;

  // first of the given ways, searching upward from fingerprint bits 1:0
  function automatic logic [3:0] first_from(input logic [3:0] start, input logic [3:0] ways);
    logic [3:0] first;
    logic       passed;
    for (int w = 0; w < 4; w++) begin
      passed = 1'b0;
      for (int b = 0; b < 4; b++)
        for (int v = 0; v < 4; v++)
          if ((v - b + 4) % 4 < (w - b + 4) % 4)
            passed = passed | (start[b] & ways[v]);
      first[w] = ways[w] & !passed;
    end
    return first;
  endfunction

  assign first_invalid = first_from(s3_start, invalid);

  // way updated longest ago
  logic [5:0] order;            // per pair, the lower way was updated after the other

  assign order = s3_same_set_next ? result_order : s3_order;
  assign victim[0] = !order[0] & !order[1] & !order[2];
  assign victim[1] = order[0] & !order[3] & !order[4];
  assign victim[2] = order[1] & order[3] & !order[5];
  assign victim[3] = order[2] & order[4] & order[5];

  always_comb begin
    scan_way = 4'b0000;
    scan_way[s3_way] = 1'b1;
  end

  always_comb begin
    if (!s3_desc)
      chosen = scan_way;
    else if (hit_any)
      chosen = hit;
    else if (invalid_any)
      chosen = first_invalid;
    else
      chosen = victim;
  end

  // RECORD UPDATE
  assign result_packets = result_record[99:88] + 12'd1;
  assign result_bytes = {1'b0, result_record[119:100]} + {5'd0, s3_length};
  assign result_saturate = (result_packets == 12'd4095) | (result_bytes > 21'd983040);
  assign result_updated = {result_record[127:120] | s3_flags, result_bytes[19:0], result_packets,
                           result_record[87:72], s3_stamp, result_record[55:0]};

  logic [127:0] fresh_record;
  logic [127:0] hit_record;
  logic [127:0] chosen_record;
  logic         saturated;
  (* keep *) logic close_record;                    // a net of its own, for the late change's term

  assign fresh_record = {s3_flags, 4'd0, s3_length, 12'd1, s3_stamp, s3_stamp,
                         s3_fingerprint[63:8]};

  always_comb begin
    hit_record = '0;
    chosen_record = '0;
    saturated = 1'b0;
    for (int w = 0; w < 4; w++) begin
      if (hit[w]) begin
        if (override[w]) begin
          hit_record = hit_record | result_updated;
          saturated = saturated | result_saturate;
        end else begin
          hit_record = hit_record | {s3_update[40*w +: 40], s3_record[128*w+72 +: 16], s3_stamp,
                                     s3_record[128*w +: 56]};
          saturated = saturated | s3_saturate[w];
        end
      end
      if (chosen[w])
        chosen_record = chosen_record | (override[w] ? result_record : s3_record[128*w +: 128]);
    end
  end

  assign new_record = hit_any ? hit_record : fresh_record;

  // Conditions that evict a record right after its update
  assign close_record = saturated;

  // EVICTIONS
  logic        need_slot;
  logic        overflow;
  logic        leave;
  logic        capacity;
  logic        aging_due;
  logic        scan_evict;
  logic        scan_override;
  logic [15:0] result_last_age;
  logic [15:0] result_first_age;
  logic [15:0] last_age;
  logic        first_old;

  // A result that its own way can't take now moves to the first free invalid way of its set
  // that nothing waits for. No record moves while a flush is under way, because it could
  // land behind the flush pointer and outlive the flush.
  logic       deferred;
  logic [3:0] movable;
  logic       can_move;

  assign deferred = !(|(chosen & direct_ok));
  assign movable = invalid & way_open;
  assign can_move = !flush_busy & (|movable);
  assign move_way = first_from(s3_start, movable);
  assign moved = s3_valid & s3_desc & !close_record & deferred & can_move;

  assign need_slot = deferred & !(|(chosen & entry_match));
  assign overflow = s3_desc & !close_record & need_slot & !slot_open & !can_move;
  assign leave = s3_desc & (close_record | overflow);
  assign capacity = s3_desc & !hit_any & !invalid_any & !leave;

  // Scanner ages come from S2, or from the result register when the previous operation
  // rewrote the scanned way.
  assign scan_override = |(scan_way & override);
  assign result_last_age = s3_stamp - result_record[71:56];
  assign result_first_age = s3_stamp - result_record[87:72];
  assign last_age = scan_override ? result_last_age : s3_scan_last_age;
  assign first_old = scan_override ? (result_first_age >= 16'h8000) : s3_scan_first_old;
  assign aging_due = (aging_enable & (last_age > aging_timeout)) | first_old;
  assign scan_evict = !s3_desc & (|(scan_way & ways_valid)) & (s3_flush | aging_due);

  assign changed = s3_valid & s3_desc & !leave;
  assign write_result = s3_valid & s3_desc & (hit_any | !close_record);
  assign allocated = changed & !hit_any;
  assign invalidated = s3_valid & ((s3_desc & hit_any & leave) | scan_evict);

  // NEXT STATE OF THE SET
  // The way that keeps a descriptor's result takes its partial tag and becomes the newest.
  logic [3:0] taken;
  logic [3:0] kept;
  logic [3:0] next_ways_valid;
  logic [7:0] tags;
  logic [7:0] next_tags;
  logic [5:0] next_order;

  assign taken = moved ? move_way : chosen;
  assign kept = {4{changed}} & taken;

  always_comb begin
    next_ways_valid = ways_valid;
    if (changed)
      next_ways_valid = (ways_valid & ~({4{moved}} & chosen)) | kept;
    if (s3_valid & s3_desc & leave)
      next_ways_valid = ways_valid & ~hit;
    if (scan_evict)
      next_ways_valid = ways_valid & ~scan_way;
  end

  assign tags = s3_same_set_next ? result_tags : s3_tags;

  for (genvar w = 0; w < 4; w++) begin : g_next_tag
    assign next_tags[2*w +: 2] = kept[w] ? s3_fingerprint[9:8] : tags[2*w +: 2];
  end

  for (genvar a = 0; a < 3; a++) begin : g_order_low
    for (genvar b = a + 1; b < 4; b++) begin : g_order_high
      localparam int PAIR = 3 * a - (a * (a - 1)) / 2 + b - a - 1;
      assign next_order[PAIR] = kept[a] | (order[PAIR] & !kept[b]);
    end
  end

  // the record that leaves, and its cause
  logic         evicting;
  logic [1:0]   cause;
  logic [127:0] leaving;
  logic [63:0]  leaving_fingerprint;

  assign evicting = s3_valid & (leave | capacity | scan_evict);
  assign flush_evicting = evicting & !s3_desc & s3_flush;
  assign leaving = leave ? new_record : chosen_record;
  assign leaving_fingerprint = {leaving[55:0], s3_set};

  always_comb begin
    if (s3_desc)
      cause = capacity ? CAUSE_CAPACITY : CAUSE_SATURATION;
    else
      cause = s3_flush ? CAUSE_FLUSH : CAUSE_AGING;
  end

  // RESULT REGISTER
  logic result_clk;

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (s3_valid),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= s3_valid;
  end

  always_ff @(posedge result_clk) begin
    result_set <= s3_set;
    result_way <= {taken[3] | taken[2], taken[3] | taken[1]};
    result_ways_valid <= next_ways_valid;
    result_tags <= next_tags;
    result_order <= next_order;
    result_changed <= changed;
    result_record <= new_record;
  end

  // EVICTION REGISTER AND EVENTS
  logic evict_clk;

  // The register loads for every operation, because the eviction decision comes too late
  // for a clock gate's enable.
  clock_gate u_evict_gate (
    .clk        (clk),
    .enable     (s3_valid),
    .test_enable(scan_en),
    .gated_clk  (evict_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      evict_pending <= 1'b0;
      evict_drop <= 1'b0;
      event_descriptor <= 1'b0;
      event_hit <= 1'b0;
      event_miss <= 1'b0;
      event_capacity <= 1'b0;
      event_aging <= 1'b0;
      event_saturation <= 1'b0;
      event_flush <= 1'b0;
      event_overflow <= 1'b0;
    end else begin
      evict_pending <= evicting & !fifo_full_next;
      evict_drop <= evicting & fifo_full_next;
      event_descriptor <= s3_valid & s3_desc;
      event_hit <= s3_valid & s3_desc & hit_any;
      event_miss <= s3_valid & s3_desc & !hit_any;
      event_capacity <= evicting & s3_desc & capacity;
      event_aging <= evicting & !s3_desc & !s3_flush;
      event_saturation <= evicting & s3_desc & leave;
      event_flush <= evicting & !s3_desc & s3_flush;
      event_overflow <= s3_valid & overflow;
    end
  end

  always_ff @(posedge evict_clk) begin
    evict_record <= {cause, leaving[127:120], leaving[71:56], leaving[87:72], leaving[119:100],
                     leaving[99:88], leaving_fingerprint};
  end

endmodule
