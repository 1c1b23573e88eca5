// Write buffer of eight records and the port schedule of the four way macros.
module slice_write_buffer (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,

  // reads from S1
  input  logic [3:0]     read_enable,
  input  logic [7:0]     read_set,

  // copies for S2, taken in S1
  input  logic           forward_take,
  input  logic [7:0]     forward_set,
  output logic [3:0]     forward_hit,
  output logic [511:0]   forward_record,

  // S3, early in the cycle
  input  logic [7:0]     s3_set,
  output logic [3:0]     direct_ok,
  output logic [3:0]     entry_match,
  output logic           slot_open,
  output logic [3:0]     way_open,          // free, with nothing waiting, so a result can move in

  // S3, from the way choice
  input  logic [3:0]     chosen,
  input  logic           changed,
  input  logic           write_result,      // false where the chosen way keeps its record
  input  logic           allocated,
  input  logic           invalidated,
  input  logic           moved,             // the result goes to move_way instead
  input  logic [3:0]     move_way,
  input  logic [127:0]   new_record,

  // scanner
  output logic [3:0]     pending_write,

  // way macro ports
  output logic [3:0]     ram_enable,
  output logic [3:0]     ram_write,
  output logic [31:0]    ram_address,
  output logic [511:0]   ram_write_data,

  // write events
  output logic           event_write,
  output logic [3:0]     write_latency
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0]   entry_valid;
  logic [7:0]           entry_set [ENTRIES];
  logic [1:0]           entry_way [ENTRIES];
  logic [127:0]         entry_record [ENTRIES];
  logic [3:0]           entry_latency [ENTRIES];
  logic [27:0]          order;             // per pair i < j: entry i entered before entry j
  logic [ENTRIES-1:0]   older [ENTRIES];   // older[i][j]: entry i entered before entry j

  // ORDER OF ENTRY
  for (genvar i = 0; i < ENTRIES; i++) begin : g_order_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_order_column
      if (i < j) begin : g_before
        assign older[i][j] = order[i * (2 * ENTRIES - i - 1) / 2 + j - i - 1];
      end else if (i > j) begin : g_after
        assign older[i][j] = !order[j * (2 * ENTRIES - j - 1) / 2 + i - j - 1];
      end else begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // ENTRIES PER WAY
  logic [ENTRIES-1:0] in_way [4];
  logic [ENTRIES-1:0] oldest [4];
  logic [ENTRIES-1:0] same_set;
  logic [ENTRIES-1:0] forward_match;
  logic [3:0]         forward_hit_next;
  logic [511:0]       forward_record_next;
  logic [3:0]         has_entry;
  logic [7:0]         oldest_set [4];
  logic [127:0]       oldest_record [4];
  logic [3:0]         oldest_latency [4];
  logic [3:0]         match_latency [4];
  logic [3:0]         way_free;
  logic [ENTRIES-1:0] freed;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_compare
    assign same_set[e] = entry_set[e] == s3_set;
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_forward_compare
    assign forward_match[e] = entry_valid[e] & (entry_set[e] == forward_set);
  end

  logic [ENTRIES-1:0] load;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int e = 0; e < ENTRIES; e++)
        in_way[w][e] = entry_valid[e] & (entry_way[e] == 2'(w));
      for (int e = 0; e < ENTRIES; e++) begin
        oldest[w][e] = in_way[w][e];
        for (int j = 0; j < ENTRIES; j++)
          if (j != e && in_way[w][j] && older[j][e])
            oldest[w][e] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      has_entry[w] = |in_way[w];
      oldest_set[w] = '0;
      oldest_record[w] = '0;
      oldest_latency[w] = '0;
      entry_match[w] = 1'b0;
      match_latency[w] = '0;
      forward_hit_next[w] = 1'b0;
      forward_record_next[128*w +: 128] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (oldest[w][e]) begin
          oldest_set[w] = oldest_set[w] | entry_set[e];
          oldest_record[w] = oldest_record[w] | entry_record[e];
          oldest_latency[w] = oldest_latency[w] | entry_latency[e];
        end
        if (in_way[w][e] & same_set[e]) begin
          entry_match[w] = 1'b1;
          match_latency[w] = match_latency[w] | entry_latency[e];
        end
        if (in_way[w][e] & forward_match[e]) begin
          forward_hit_next[w] = 1'b1;
          forward_record_next[128*w +: 128] = forward_record_next[128*w +: 128] | entry_record[e];
        end
      end
    end
  end

  // COPIES FOR S2
  // The entries of the S1 operation's set are copied at the end of S1. A later change of
  // such an entry comes from the S3 result of the same cycle, which S2 takes from the
  // result register, and an entry written to its way keeps its record in the copy.
  logic forward_clk;

  clock_gate u_forward_gate (
    .clk        (clk),
    .enable     (forward_take),
    .test_enable(scan_en),
    .gated_clk  (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_hit <= forward_hit_next;
    forward_record <= forward_record_next;
  end

  // WAY PORT SCHEDULE
  // A way that S1 does not read is free: it writes its oldest entry, or the S3 result when
  // that entry is for the same set or there is none. A free way with nothing waiting can also
  // take a result that moves in from another way of its set.
  assign way_free = ~read_enable;
  assign way_open = way_free & ~has_entry;
  assign pending_write = has_entry;

  logic [3:0] direct;
  logic [3:0] result_first;     // the S3 result goes first on this way if it is free

  // The data select leaves out the read of S1, the overflow, a saturation on a hit and the
  // move, which arrive late. A way that is read is not written, no overflow can happen where
  // an entry of the same set and way waits, a saturated record leaves its way invalid, and a
  // way with nothing waiting can only take the S3 result.
  logic [3:0] take_result;

  for (genvar w = 0; w < 4; w++) begin : g_port
    assign result_first[w] = !has_entry[w] | (oldest_set[w] == s3_set);
    assign direct_ok[w] = way_free[w] & result_first[w];
    assign direct[w] = chosen[w] & changed & direct_ok[w];
    assign ram_write[w] = way_free[w] & (has_entry[w] | (chosen[w] & changed)
                                       | (move_way[w] & moved));
    assign ram_enable[w] = read_enable[w] | ram_write[w];
    assign ram_address[8*w +: 8] = read_enable[w] ? read_set
                                 : has_entry[w] ? oldest_set[w] : s3_set;
    assign take_result[w] = !has_entry[w] | (chosen[w] & write_result & result_first[w]);
    assign ram_write_data[128*w +: 128] = take_result[w] ? new_record : oldest_record[w];
  end

  always_comb begin
    freed = '0;
    for (int w = 0; w < 4; w++)
      if (way_free[w])
        freed = freed | oldest[w];
  end

  // NEW AND MERGED ENTRIES
  logic [ENTRIES-1:0] open;
  logic [ENTRIES-1:0] first_open;
  logic [ENTRIES-1:0] target;
  logic [ENTRIES-1:0] renew;
  logic [ENTRIES-1:0] cancel;
  logic               buffered;
  logic               merge;
  logic [1:0]         chosen_way;

  assign open = ~entry_valid | freed;
  assign slot_open = |open;

  always_comb begin
    first_open = '0;
    for (int e = ENTRIES - 1; e >= 0; e--)
      if (open[e])
        first_open = ENTRIES'(1) << e;
  end

  always_comb begin
    target = '0;
    for (int w = 0; w < 4; w++)
      if (chosen[w])
        target = target | (in_way[w] & same_set);
  end

  assign chosen_way = {chosen[3] | chosen[2], chosen[3] | chosen[1]};
  assign merge = |target;
  assign buffered = changed & !(|direct) & !moved;
  assign load = {ENTRIES{buffered}} & (merge ? target : first_open);
  assign renew = load & {ENTRIES{!merge | allocated}};
  assign cancel = {ENTRIES{invalidated | moved}} & target;

  // ENTRY REGISTERS
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic gated_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (load[e]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    logic [7:0]   set_q;
    logic [1:0]   way_q;
    logic [127:0] record_q;

    always_ff @(posedge gated_clk) begin
      set_q <= s3_set;
      way_q <= chosen_way;
      record_q <= new_record;
    end

    assign entry_set[e] = set_q;
    assign entry_way[e] = way_q;
    assign entry_record[e] = record_q;

    // The latency reads 4 in the cycle after the result enters, so it equals the cycles
    // since the oldest descriptor that the entry carries was presented.
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[e] <= 1'b0;
        entry_latency[e] <= 4'd0;
      end else begin
        entry_valid[e] <= load[e] | (entry_valid[e] & !freed[e] & !cancel[e]);
        if (renew[e])
          entry_latency[e] <= 4'd4;
        else if (entry_latency[e] != 4'd15)
          entry_latency[e] <= entry_latency[e] + 4'd1;
      end
    end
  end

  // A renewed entry becomes the youngest; at most one entry is renewed per cycle.
  for (genvar i = 0; i < ENTRIES - 1; i++) begin : g_order_low
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_order_high
      localparam int PAIR = i * (2 * ENTRIES - i - 1) / 2 + j - i - 1;

      always_ff @(posedge clk) begin
        if (reset)
          order[PAIR] <= 1'b0;
        else if (renew[i])
          order[PAIR] <= 1'b0;
        else if (renew[j])
          order[PAIR] <= 1'b1;
      end
    end
  end

  // WRITE EVENTS
  // Latencies are ranked before the late write enables select among them. A fresh record
  // written over the waiting entry of its victim carries only its own descriptor. A way with
  // nothing waiting takes only the S3 result, written directly or moved in, and a moved
  // record keeps the latency of the entry it leaves behind.
  logic [3:0] latency [4];
  logic [3:0] latency_top;
  logic [3:0] latency_max;
  logic [3:0] moved_latency;

  always_comb begin
    moved_latency = 4'd3;
    for (int w = 0; w < 4; w++)
      if (chosen[w] & entry_match[w])
        moved_latency = match_latency[w];
  end

  for (genvar w = 0; w < 4; w++) begin : g_latency
    logic [3:0] beaten;

    assign latency[w] = !has_entry[w] ? moved_latency
                      : (chosen[w] & allocated & result_first[w]) ? 4'd3 : oldest_latency[w];

    for (genvar v = 0; v < 4; v++) begin : g_rival
      if (v == w) begin : g_self
        assign beaten[v] = 1'b0;
      end else begin : g_other
        assign beaten[v] = ram_write[v] & (latency[v] > latency[w]);
      end
    end

    assign latency_top[w] = ram_write[w] & !(|beaten);
  end

  always_comb begin
    latency_max = 4'd0;
    for (int w = 0; w < 4; w++)
      if (latency_top[w])
        latency_max = latency_max | latency[w];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_write <= 1'b0;
      write_latency <= 4'd0;
    end else begin
      event_write <= |ram_write;
      write_latency <= latency_max;
    end
  end

endmodule
