// Lookup stages S1 and S2: precompare, way reads and forwarding of newer copies.
module slice_lookup (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,

  // operation presented in S0
  input  logic           op_valid,
  input  logic           op_desc,
  input  logic           op_flush,
  input  logic [63:0]    op_fingerprint,
  input  logic [1:0]     op_way,
  input  logic [15:0]    op_length,
  input  logic [7:0]     op_flags,
  input  logic [15:0]    op_stamp,

  // operation in S3
  input  logic           s3_valid,
  input  logic           s3_desc,
  input  logic [63:0]    s3_fingerprint,

  // result register
  input  logic           result_valid,
  input  logic [7:0]     result_set,
  input  logic [1:0]     result_way,
  input  logic [3:0]     result_ways_valid,
  input  logic [7:0]     result_tags,
  input  logic [5:0]     result_order,
  input  logic           result_changed,
  input  logic [127:0]   result_record,

  // set state and way reads in S1
  output logic [7:0]     s1_set,
  input  logic [3:0]     stored_ways_valid,
  input  logic [7:0]     stored_tags,
  input  logic [5:0]     stored_order,
  output logic [3:0]     read_enable,
  input  logic [511:0]   read_data,

  // write buffer copies in S2
  input  logic [3:0]     buffer_hit,
  input  logic [511:0]   buffer_record,

  // S1 occupancy, for the scanner's room and the flush status
  output logic           s1_occupied,
  output logic           s1_flush_op,

  // S2 results, registered by S3
  output logic           s2_valid,
  output logic           s2_desc,
  output logic           s2_flush,
  output logic [63:0]    s2_fingerprint,
  output logic [1:0]     s2_way,
  output logic [15:0]    s2_length,
  output logic [7:0]     s2_flags,
  output logic [15:0]    s2_stamp,
  output logic           s2_same_set_next,    // the operation one ahead has the same set
  output logic           s2_same_flow_next,   // and is a descriptor of the same flow
  output logic [3:0]     s2_ways_valid,
  output logic [7:0]     s2_tags,             // partial tags, two bits per way
  output logic [5:0]     s2_order,            // pairs 0-1, 0-2, 0-3, 1-2, 1-3, 2-3: first is newer
  output logic [3:0]     s2_tag_equal,
  output logic [511:0]   s2_record,
  output logic [159:0]   s2_update,           // per way: flags, bytes, packets after a hit
  output logic [3:0]     s2_saturate,
  output logic [15:0]    s2_scan_last_age,    // last-seen age of the operation's own way
  output logic           s2_scan_first_old    // its first-seen age is 2^15 or more
);

  logic        s1_valid;
  logic        s1_desc;
  logic        s1_flush;
  logic [63:0] s1_fingerprint;
  logic [1:0]  s1_way;
  logic [15:0] s1_length;
  logic [7:0]  s1_flags;
  logic [15:0] s1_stamp;

  logic        s1_same_set_1;
  logic        s1_same_flow_1;
  logic        s1_same_set_2;
  logic        s1_same_flow_2;
  logic        s1_same_set_3;
  logic        s1_no_read;
  logic [3:0]  s1_ways_valid;
  logic [7:0]  s1_tags;
  logic [5:0]  s1_order;
  logic [3:0]  s1_way_select;

  logic        s2_same_set_2;
  logic [3:0]  s2_read;
  logic [3:0]  s2_stored_valid;
  logic [7:0]  s2_stored_tags;
  logic [5:0]  s2_stored_order;

  logic        s1_clk;
  logic        s2_clk;

  // S1 REGISTERS
  clock_gate u_s1_gate (
    .clk        (clk),
    .enable     (op_valid),
    .test_enable(scan_en),
    .gated_clk  (s1_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      s1_valid <= 1'b0;
    else
      s1_valid <= op_valid;
  end

  always_ff @(posedge s1_clk) begin
    s1_desc <= op_desc;
    s1_flush <= op_flush;
    s1_fingerprint <= op_fingerprint;
    s1_way <= op_way;
    s1_length <= op_length;
    s1_flags <= op_flags;
    s1_stamp <= op_stamp;
  end

  assign s1_set = s1_fingerprint[7:0];
  assign s1_occupied = s1_valid;
  assign s1_flush_op = s1_valid & !s1_desc & s1_flush;

  // S1 PRECOMPARE
  // Operations one, two and three ahead sit in S2, S3 and the result register.
  assign s1_same_set_1 = s2_valid & (s2_fingerprint[7:0] == s1_set);
  assign s1_same_flow_1 = s2_valid & s2_desc & s1_desc & (s2_fingerprint == s1_fingerprint);
  assign s1_same_set_2 = s3_valid & (s3_fingerprint[7:0] == s1_set);
  assign s1_same_flow_2 = s3_valid & s3_desc & s1_desc & (s3_fingerprint == s1_fingerprint);
  assign s1_same_set_3 = result_valid & (result_set == s1_set);

  // S1 WAY READS
  // A descriptor reads no way when its latest same-set predecessor in S2 or S3 is its own
  // flow, whose result reaches it later. The set must then have more invalid ways than
  // same-set descriptors ahead, because that predecessor can miss and leave the set full.
  logic [3:0] s1_invalid;
  logic       s1_one_free;
  logic       s1_two_free;

  assign s1_ways_valid = s1_same_set_3 ? result_ways_valid : stored_ways_valid;
  assign s1_tags = s1_same_set_3 ? result_tags : stored_tags;
  assign s1_order = s1_same_set_3 ? result_order : stored_order;
  assign s1_invalid = ~s1_ways_valid;
  assign s1_one_free = |s1_invalid;
  assign s1_two_free = (s1_invalid[0] & (|s1_invalid[3:1])) | (s1_invalid[1] & (|s1_invalid[3:2]))
                     | (s1_invalid[2] & s1_invalid[3]);
  assign s1_no_read = (s1_same_flow_1 & ((s1_same_set_2 & s3_desc) ? s1_two_free : s1_one_free))
                    | (!s1_same_set_1 & s1_same_flow_2 & s1_one_free);

  // A descriptor reads the ways whose partial tag matches and, in a full set, the way updated
  // longest ago. Both are exact only while no descriptor of the set is one or two ahead. Such a
  // descriptor can still allocate, move or reorder, so the lookup then reads every valid way.
  logic       s1_full_read;
  logic [3:0] s1_tag_match;
  logic [3:0] s1_oldest;
  logic [3:0] s1_narrow;

  assign s1_full_read = (s1_same_set_1 & s2_desc) | (s1_same_set_2 & s3_desc);

  for (genvar w = 0; w < 4; w++) begin : g_tag_match
    assign s1_tag_match[w] = s1_tags[2*w +: 2] == s1_fingerprint[9:8];
  end

  assign s1_oldest[0] = !s1_order[0] & !s1_order[1] & !s1_order[2];
  assign s1_oldest[1] = s1_order[0] & !s1_order[3] & !s1_order[4];
  assign s1_oldest[2] = s1_order[1] & s1_order[3] & !s1_order[5];
  assign s1_oldest[3] = s1_order[2] & s1_order[4] & s1_order[5];
  assign s1_narrow = s1_tag_match | (s1_oldest & {4{&s1_ways_valid}});

  always_comb begin
    s1_way_select = 4'b0000;
    s1_way_select[s1_way] = 1'b1;
    if (s1_desc)
      s1_way_select = s1_full_read ? 4'b1111 : s1_narrow;
  end

  assign read_enable = {4{s1_valid & !s1_no_read}} & s1_ways_valid & s1_way_select;

  // S2 REGISTERS
  clock_gate u_s2_gate (
    .clk        (clk),
    .enable     (s1_valid),
    .test_enable(scan_en),
    .gated_clk  (s2_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge s2_clk) begin
    s2_desc <= s1_desc;
    s2_flush <= s1_flush;
    s2_fingerprint <= s1_fingerprint;
    s2_way <= s1_way;
    s2_length <= s1_length;
    s2_flags <= s1_flags;
    s2_stamp <= s1_stamp;
    s2_same_set_next <= s1_same_set_1;
    s2_same_flow_next <= s1_same_flow_1;
    s2_same_set_2 <= s1_same_set_2;
    s2_read <= read_enable;
    s2_stored_valid <= s1_ways_valid;
    s2_stored_tags <= s1_tags;
    s2_stored_order <= s1_order;
  end

  // S2 FORWARDING
  // Newest first: the result register, then the write buffer, then the word read in S1.
  assign s2_ways_valid = s2_same_set_2 ? result_ways_valid : s2_stored_valid;
  assign s2_tags = s2_same_set_2 ? result_tags : s2_stored_tags;
  assign s2_order = s2_same_set_2 ? result_order : s2_stored_order;

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic         from_result;
    logic         known;
    logic [127:0] record;
    logic [11:0]  packets;
    logic [20:0]  bytes;

    assign from_result = s2_same_set_2 & result_changed & (result_way == 2'(w));
    assign known = from_result | buffer_hit[w] | s2_read[w];

    always_comb begin
      if (from_result)
        record = result_record;
      else if (buffer_hit[w])
        record = buffer_record[128*w +: 128];
      else
        record = read_data[128*w +: 128];
    end

    assign s2_record[128*w +: 128] = record;
    assign s2_tag_equal[w] = known & (record[55:0] == s2_fingerprint[63:8]);

    // update after a hit
    assign packets = record[99:88] + 12'd1;
    assign bytes = {1'b0, record[119:100]} + {5'd0, s2_length};
    assign s2_update[40*w +: 40] = {record[127:120] | s2_flags, bytes[19:0], packets};
    assign s2_saturate[w] = (packets == 12'd4095) | (bytes > 21'd983040);
  end

  // SCANNER AGES
  logic [15:0] scan_first_age;

  assign s2_scan_last_age = s2_stamp - s2_record[128*s2_way+56 +: 16];
  assign scan_first_age = s2_stamp - s2_record[128*s2_way+72 +: 16];
  assign s2_scan_first_old = scan_first_age >= 16'h8000;

endmodule
