module flow_cache_tb;

  // REGISTER MAP
  localparam logic [11:0] ID               = 12'h000;
  localparam logic [11:0] CONTROL          = 12'h004;
  localparam logic [11:0] STATUS           = 12'h008;
  localparam logic [11:0] AGING_TIMEOUT    = 12'h00C;
  localparam logic [11:0] TABLE_BASE_LO    = 12'h010;
  localparam logic [11:0] TABLE_BASE_HI    = 12'h014;
  localparam logic [11:0] TABLE_INDEX_BITS = 12'h018;

  localparam int DESCRIPTORS       = 0;   // slice counters, in address order
  localparam int HITS              = 1;
  localparam int MISSES            = 2;
  localparam int EVICT_CAPACITY    = 3;
  localparam int EVICT_AGING       = 4;
  localparam int EVICT_SATURATION  = 5;
  localparam int EVICT_FLUSH       = 6;
  localparam int BUFFER_OVERFLOWS  = 7;
  localparam int DROPS             = 8;
  localparam int LATE_WRITES       = 9;
  localparam int MAX_WRITE_LATENCY = 10;
  localparam int DROPPED_PACKETS   = 11;
  localparam int DROPPED_BYTES     = 12;
  localparam int SLICE_COUNTERS    = 13;

  localparam int QUEUE_ALLOCATIONS = 0;   // top counters, in address order
  localparam int QUEUE_MERGES      = 1;
  localparam int DRAINS            = 2;
  localparam int LINES_WRITTEN     = 3;
  localparam int EXPORTS           = 4;
  localparam int AXI_READ_ERRORS   = 5;
  localparam int AXI_WRITE_ERRORS  = 6;
  localparam int TOP_COUNTERS      = 7;

  localparam logic [31:0] BLOCK_ID = 32'hCAFC_0001;

  function automatic logic [11:0] slice_register(int slice, int counter);
    return 12'(12'h100 + 12'h40 * slice + 4 * counter);
  endfunction

  function automatic logic [11:0] top_register(int counter);
    return 12'(12'h200 + 4 * counter);
  endfunction

  // CLOCKS
  real    period_ns;
  logic   clk;
  logic   ring_clk;
  longint cycle;                          // number of the last rising edge of clk

  initial begin
    period_ns = 1.1199;
    void'($value$plusargs("period_ns=%f", period_ns));
    cycle = 0;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // The ring clock starts on an odd phase, so its edges drift against clk.
  initial begin
    ring_clk = 1'b0;
    #3.7;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // DESIGN
  logic         rst_n;
  logic         ring_rst_n;
  logic [31:0]  time_base;
  logic         desc_valid [4];
  logic [95:0]  desc_data [4];
  logic [5:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [5:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [5:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [5:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         export_valid;
  logic         export_ready;
  logic [255:0] export_data;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  flow_cache dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc0_valid    (desc_valid[0]),
    .desc0_data     (desc_data[0]),
    .desc1_valid    (desc_valid[1]),
    .desc1_data     (desc_data[1]),
    .desc2_valid    (desc_valid[2]),
    .desc2_data     (desc_data[2]),
    .desc3_valid    (desc_valid[3]),
    .desc3_data     (desc_data[3]),
    .time_base      (time_base),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .export_valid   (export_valid),
    .export_ready   (export_ready),
    .export_data    (export_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH MODULES
  descriptor_driver source0 (.clk(clk), .cycle(cycle), .valid(desc_valid[0]), .data(desc_data[0]));
  descriptor_driver source1 (.clk(clk), .cycle(cycle), .valid(desc_valid[1]), .data(desc_data[1]));
  descriptor_driver source2 (.clk(clk), .cycle(cycle), .valid(desc_valid[2]), .data(desc_data[2]));
  descriptor_driver source3 (.clk(clk), .cycle(cycle), .valid(desc_valid[3]), .data(desc_data[3]));

  axi_memory memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .cycle   (cycle),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  export_sink sink (
    .clk   (clk),
    .rst_n (rst_n),
    .cycle (cycle),
    .valid (export_valid),
    .data  (export_data),
    .ready (export_ready)
  );

  ring_master ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data)
  );

  // ERRORS
  int errors;
  bit ending;

  function automatic void complain(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR at edge %0d: %s", cycle, text);
  endfunction

  function automatic int all_errors();
    return errors + memory.errors + sink.errors + ring.errors
           + source0.errors + source1.errors + source2.errors + source3.errors;
  endfunction

  task automatic finish_run();
    ending = 1'b1;
    if (all_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", all_errors());
    $finish;
  endtask

  // DESCRIPTOR PORTS
  function automatic void push(int port, logic [63:0] fingerprint, logic [15:0] length, logic [7:0] flags,
                               int gap = 0, longint at = -1);
    case (port)
      0: source0.push(fingerprint, length, flags, gap, at);
      1: source1.push(fingerprint, length, flags, gap, at);
      2: source2.push(fingerprint, length, flags, gap, at);
      default: source3.push(fingerprint, length, flags, gap, at);
    endcase
  endfunction

  function automatic bit sources_busy();
    return source0.busy() || source1.busy() || source2.busy() || source3.busy();
  endfunction

  function automatic void clear_sources();
    source0.queued_data.delete();
    source0.queued_gap.delete();
    source0.queued_at.delete();
    source1.queued_data.delete();
    source1.queued_gap.delete();
    source1.queued_at.delete();
    source2.queued_data.delete();
    source2.queued_gap.delete();
    source2.queued_at.delete();
    source3.queued_data.delete();
    source3.queued_gap.delete();
    source3.queued_at.delete();
  endfunction

  task automatic wait_sources();
    while (sources_busy())
      @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  // TIME BASE
  int     tick_cycles;
  longint next_tick;

  initial begin
    time_base = 32'h0003_FFF0;
    tick_cycles = 4096;
    next_tick = 4096;
  end

  // A run sets its start value before the first edge, after the value above.
  task automatic start_time_base(logic [31:0] value, longint first_tick);
    #0.05;
    time_base = value;
    next_tick = first_tick;
  endtask

  always @(negedge clk) begin
    if (cycle + 1 >= next_tick) begin
      time_base = time_base + 1;
      next_tick = next_tick + tick_cycles;
    end
  end

  // RESETS AND QUIET OUTPUTS
  bit     in_core_reset;
  int     core_low_edges;
  longint assert_edge;                    // edge A of the last core reset
  longint release_edge;                   // edge E of the last core reset
  int     live_edges;                     // from E to the first edge that takes a descriptor
  realtime clear_time;                    // time of edge A+2
  realtime active_time;                   // time of edge E+4
  logic [31:0] time_seen [4];

  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    in_core_reset = 1'b0;
    core_low_edges = 0;
    assert_edge = -1;
    release_edge = -1;
    live_edges = 4;
    errors = 0;
    ending = 1'b0;
    next_line = 0;

    // Both pins fall after time 0, so that the synchronizers' asynchronous clear is seen
    // whatever value a random start gave them.
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  function automatic void check_quiet_outputs();
    if ({axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready, export_valid} !== 6'b0)
      complain($sformatf("core in reset, yet AXI valid or ready or export_valid is high: ar %b aw %b w %b r %b b %b export %b",
                         axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready, export_valid));
  endfunction

  function automatic bit core_live();
    return rst_n && !in_core_reset && release_edge >= 0 && cycle >= release_edge + live_edges;
  endfunction

  // SHADOW OF WHAT WAS TAKEN
  longint      sent_packets[logic [63:0]];
  longint      sent_bytes[logic [63:0]];
  logic [31:0] sent_first[logic [63:0]];
  logic [31:0] sent_last[logic [63:0]];
  logic [7:0]  sent_flags[logic [63:0]];
  longint      taken[4];
  longint      first_taken[4];
  longint      last_taken[4];
  bit          valid_last[4];
  bit          valid_before[4];

  function automatic bit earlier(logic [31:0] a, logic [31:0] b);
    return $signed(a - b) < 0;
  endfunction

  function automatic void take(int port, logic [95:0] descriptor, logic [31:0] stamp);
    logic [63:0] fingerprint;
    fingerprint = descriptor[63:0];
    if (!sent_packets.exists(fingerprint)) begin
      sent_packets[fingerprint] = 0;
      sent_bytes[fingerprint] = 0;
      sent_first[fingerprint] = stamp;
      sent_last[fingerprint] = stamp;
      sent_flags[fingerprint] = 0;
    end
    sent_packets[fingerprint] += 1;
    sent_bytes[fingerprint] += longint'(descriptor[79:64]);
    if (earlier(stamp, sent_first[fingerprint]))
      sent_first[fingerprint] = stamp;
    if (earlier(sent_last[fingerprint], stamp))
      sent_last[fingerprint] = stamp;
    sent_flags[fingerprint] |= descriptor[87:80];
    if (taken[port] == 0)
      first_taken[port] = cycle;
    last_taken[port] = cycle;
    taken[port]++;
  endfunction

  always @(posedge clk) begin
    time_seen[cycle % 4] = time_base;
    // test_mode moves every step of the core reset to the pin's own edges
    if (!rst_n) begin
      if (!in_core_reset) begin
        in_core_reset = 1'b1;
        core_low_edges = 0;
        assert_edge = cycle;
      end
      core_low_edges++;
      if (core_low_edges >= (test_mode ? 2 : 3))
        check_quiet_outputs();
    end else begin
      if (in_core_reset) begin
        in_core_reset = 1'b0;
        release_edge = cycle;
        live_edges = test_mode ? 1 : 4;
      end
      if (release_edge >= 0 && cycle < release_edge + live_edges)
        check_quiet_outputs();
    end
    if (cycle == assert_edge + 2)
      clear_time = $realtime;
    if (cycle == release_edge + 4)
      active_time = $realtime;
    for (int port = 0; port < 4; port++) begin
      if (desc_valid[port] && valid_last[port] && valid_before[port])
        complain($sformatf("port %0d offered three descriptors in a row", port));
      if (desc_valid[port] && core_live())
        take(port, desc_data[port], time_seen[(cycle - 2) % 4]);
      valid_before[port] = valid_last[port];
      valid_last[port] = desc_valid[port];
    end
  end

  // EXPORT RECORDS
  longint      export_packets[logic [63:0]];
  longint      export_bytes[logic [63:0]];
  logic [31:0] export_first[logic [63:0]];
  logic [31:0] export_last[logic [63:0]];
  logic [7:0]  export_flags[logic [63:0]];
  longint      exports;
  longint      exports_on_error;

  function automatic void take_export(logic [255:0] record);
    logic [63:0]  fingerprint;
    longint       line;
    logic [255:0] owner;
    fingerprint = record[63:0];
    line = memory.line_of(fingerprint);
    owner = memory.line_at(line);
    exports++;
    if (record[232] !== 1'b1 || record[255:235] !== '0 || record[234:233] > 2'd1)
      complain($sformatf("export record of flow %h has owned %b, cause %0d, top bits %h",
                         fingerprint, record[232], record[234:233], record[255:235]));
    if (record[234:233] == 2'd0 && !(owner[232] && owner[63:0] != fingerprint))
      complain($sformatf("flow %h exported as foreign-owned, but its line %h is owned by %h (owned %b)",
                         fingerprint, line, owner[63:0], owner[232]));
    if (record[234:233] == 2'd1) begin
      exports_on_error++;
      if (memory.read_error_lines.exists(line) && memory.read_error_lines[line] > 0)
        memory.read_error_lines[line]--;
      else
        complain($sformatf("flow %h exported on a read error that its line %h never had", fingerprint, line));
    end
    if (record[103:64] == 0)
      complain($sformatf("export record of flow %h holds no packet", fingerprint));
    if (!export_packets.exists(fingerprint)) begin
      export_packets[fingerprint] = 0;
      export_bytes[fingerprint] = 0;
      export_first[fingerprint] = record[191:160];
      export_last[fingerprint] = record[223:192];
      export_flags[fingerprint] = 0;
    end
    export_packets[fingerprint] += longint'(record[103:64]);
    export_bytes[fingerprint] += longint'(record[159:104]);
    if (earlier(record[191:160], export_first[fingerprint]))
      export_first[fingerprint] = record[191:160];
    if (earlier(export_last[fingerprint], record[223:192]))
      export_last[fingerprint] = record[223:192];
    export_flags[fingerprint] |= record[231:224];
  endfunction

  always @(negedge clk)
    while (sink.received.size() != 0)
      take_export(sink.received.pop_front());

  // LINE MONITOR
  // Runs that check ordering on one line follow every transfer at the AXI ports. A line is in
  // flight from its AR to its B, or to its R when no write follows, so a second AR must wait
  // for that. An AR after an R is taken as following an export here, and a write that comes
  // after it all the same is the memory model's to report.
  typedef enum int {LINE_IDLE, LINE_READING, LINE_ANSWERED, LINE_WRITING} line_step_t;

  bit          watch_lines;
  line_step_t  line_step[longint];
  longint      line_reads[longint];
  longint      line_writes[longint];
  longint      line_first_read[longint];  // edge of the first AR
  longint      line_first_done[longint];  // edge of the first B
  longint      line_first_packets[longint];
  longint      read_id_line[64];
  longint      write_id_line[64];
  longint      written_at[logic [63:0]];  // edge of the first W or export of each flow
  longint      first_write_packets[logic [63:0]];   // where a run knows them in advance

  function automatic void clear_line_monitor();
    line_step.delete();
    line_reads.delete();
    line_writes.delete();
    line_first_read.delete();
    line_first_done.delete();
    line_first_packets.delete();
    written_at.delete();
    first_write_packets.delete();
  endfunction

  function automatic void watch_read(longint line);
    if (line_step.exists(line) && (line_step[line] == LINE_READING || line_step[line] == LINE_WRITING))
      complain($sformatf("AR to line %h while its previous drain is in flight (%s)", line,
                         line_step[line] == LINE_READING ? "no R yet" : "no B yet"));
    line_step[line] = LINE_READING;
    if (line_reads.exists(line))
      line_reads[line]++;
    else begin
      line_reads[line] = 1;
      line_first_read[line] = cycle;
    end
  endfunction

  function automatic void watch_data(logic [255:0] data);
    longint line;
    line = memory.line_of(data[63:0]);
    if (!written_at.exists(data[63:0])) begin
      written_at[data[63:0]] = cycle;
      if (first_write_packets.exists(data[63:0]) && longint'(data[103:64]) != first_write_packets[data[63:0]])
        complain($sformatf("first write of flow %h carries %0d packets, expected %0d", data[63:0], data[103:64],
                           first_write_packets[data[63:0]]));
    end
    if (line_writes.exists(line))
      line_writes[line]++;
    else begin
      line_writes[line] = 1;
      line_first_packets[line] = longint'(data[103:64]);
    end
  endfunction

  // EPOCHS
  // An epoch starts empty on chip: after a core reset, or after closed accounts.
  logic [255:0] snapshot[longint];
  logic [31:0]  base_slice[4][SLICE_COUNTERS];
  logic [31:0]  base_top[TOP_COUNTERS];
  logic [31:0]  slice_count[4][SLICE_COUNTERS];
  logic [31:0]  top_count[TOP_COUNTERS];
  bit           aging_enabled;
  bit           aging_used;               // aging enabled at some time in the epoch

  function automatic void new_epoch(bit counters_cleared);
    snapshot = memory.lines;
    aging_used = aging_enabled;
    memory.clear_figures();
    sent_packets.delete();
    sent_bytes.delete();
    sent_first.delete();
    sent_last.delete();
    sent_flags.delete();
    export_packets.delete();
    export_bytes.delete();
    export_first.delete();
    export_last.delete();
    export_flags.delete();
    exports = 0;
    exports_on_error = 0;
    for (int port = 0; port < 4; port++) begin
      taken[port] = 0;
      first_taken[port] = 0;
      last_taken[port] = 0;
    end
    // otherwise the counts read by the last closed accounts
    for (int slice = 0; slice < 4; slice++)
      for (int counter = 0; counter < SLICE_COUNTERS; counter++)
        base_slice[slice][counter] = counters_cleared ? 32'h0 : slice_count[slice][counter];
    for (int counter = 0; counter < TOP_COUNTERS; counter++)
      base_top[counter] = counters_cleared ? 32'h0 : top_count[counter];
  endfunction

  // REGISTER ACCESS
  // One process makes every ring access, so the access code is built once rather than at each call.
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_value;
  bit          request_lead;
  logic [31:0] request_lead_word;
  bit          request_pending;
  bit          request_done;
  logic [31:0] answer_value;
  logic [1:0]  answer_status;
  bit          answer_lost;                // a ring reset took the response

  initial begin
    request_pending = 1'b0;
    request_done = 1'b0;
    forever begin
      while (!request_pending)
        @(posedge ring_clk);
      ring.access(request_write, request_address, request_value, answer_value, answer_status, request_lead,
                  request_lead_word);
      answer_lost = ring.response_lost;
      request_pending = 1'b0;
      request_done = 1'b1;
    end
  end

  task automatic ring_request(bit write, logic [11:0] address, logic [31:0] value, output logic [31:0] result,
                              output logic [1:0] status, input bit lead = 1'b0, input logic [31:0] lead_word = 32'h0);
    request_write = write;
    request_address = address;
    request_value = value;
    request_lead = lead;
    request_lead_word = lead_word;
    request_done = 1'b0;
    request_pending = 1'b1;
    while (!request_done)
      @(posedge ring_clk);
    result = answer_value;
    status = answer_status;
  endtask

  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] value, output logic [31:0] result,
                            input logic [1:0] expected_status);
    logic [1:0] status;
    ring_request(write, address, value, result, status);
    if (answer_lost)
      complain($sformatf("the response to register %h was lost", address));
    else if (status !== expected_status)
      complain($sformatf("%s of register %h answered status %b, expected %0d", write ? "write" : "read", address,
                         status, expected_status));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value, 2'd0);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] ignored;
    reg_access(1'b1, address, value, ignored, 2'd0);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      complain($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  task automatic read_counters();
    for (int slice = 0; slice < 4; slice++)
      for (int counter = 0; counter < SLICE_COUNTERS; counter++)
        reg_read(slice_register(slice, counter), slice_count[slice][counter]);
    for (int counter = 0; counter < TOP_COUNTERS; counter++)
      reg_read(top_register(counter), top_count[counter]);
  endtask

  task automatic set_table(logic [39:0] base, int bits);
    reg_write(TABLE_BASE_LO, base[31:0]);
    reg_write(TABLE_BASE_HI, {24'h0, base[39:32]});
    reg_write(TABLE_INDEX_BITS, bits);
    memory.table_base = {base[39:5], 5'b0};
    memory.index_bits = bits & 31;
  endtask

  task automatic set_aging(bit enable, logic [15:0] timeout);
    reg_write(AGING_TIMEOUT, {16'h0, timeout});
    reg_write(CONTROL, {31'h0, enable});
    aging_enabled = enable;
    aging_used |= enable;
  endtask

  // START OF EVERY RUN
  task automatic start_core(real low_ns);
    #(low_ns);
    @(negedge clk);
    #(period_ns / 5.0);
    rst_n = 1'b1;
    while (!core_live())
      @(posedge clk);
  endtask

  task automatic start_ring();
    #(27.3);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);       // the node takes words from edge R+4
  endtask

  task automatic start_up();
    aging_enabled = 1'b0;
    fork
      start_core(20.0);
      start_ring();
    join
    new_epoch(1'b1);
  endtask

  // TRAFFIC
  function automatic logic [63:0] flow(int set, longint index);
    return {$urandom, 24'(index), 8'(set)};
  endfunction

  function automatic logic [63:0] any_flow();
    return {$urandom, $urandom};
  endfunction

  // A line of its own for every flow, so that no drain of the mix waits for a line in flight.
  int unsigned next_line;

  function automatic logic [63:0] own_line_flow();
    next_line++;
    return {$urandom, 24'(next_line), 8'($urandom)};
  endfunction

  function automatic logic [63:0] set_flow(int set);
    next_line++;
    return {$urandom, 24'(next_line), 8'(set)};
  endfunction

  function automatic logic [15:0] packet_length();
    int draw;
    draw = $urandom_range(999);
    if (draw < 4)
      return 16'hFFFF;
    if (draw < 404)
      return 16'd64;
    if (draw < 704)
      return 16'd1518;
    return 16'($urandom_range(1518, 64));
  endfunction

  function automatic logic [7:0] tcp_flags();
    int draw;
    draw = $urandom_range(99);
    if (draw < 80)
      return 8'h10;
    if (draw < 90)
      return 8'h18;
    if (draw < 94)
      return 8'h02;
    if (draw < 97)
      return 8'h11;
    return 8'h14;
  endfunction

  // Most packets go to a hot set of flows, skewed toward its head, and a share to new flows.
  task automatic offer_mix(int port, int count, int hot, int new_pct, int gap);
    logic [63:0] flows[$];
    for (int index = 0; index < hot; index++)
      flows.push_back(own_line_flow());
    for (int packet = 0; packet < count; packet++) begin
      logic [63:0] fingerprint;
      if ($urandom_range(99) < new_pct)
        fingerprint = own_line_flow();
      else
        fingerprint = flows[($urandom_range(hot - 1) * $urandom_range(hot - 1)) / hot];
      push(port, fingerprint, packet_length(), tcp_flags(), gap);
    end
  endtask

  // IDLE AND FLUSH
  longint poll_request[$];
  longint poll_answer[$];
  logic [31:0] poll_status[$];

  // Once STATUS shows every slice done and the queue and engine idle, no further drain or export may come.
  longint idle_reads;
  longint idle_exports;

  task automatic wait_idle(longint limit);
    logic [31:0] status;
    longint start;
    longint requested;
    int quiet;
    start = cycle;
    quiet = 0;
    while (quiet < 1) begin
      requested = cycle;
      reg_read(STATUS, status);
      poll_request.push_back(requested);
      poll_answer.push_back(cycle);
      poll_status.push_back(status);
      if (status[3:0] == 4'h0 && status[4] && status[5])
        quiet++;
      idle_reads = memory.reads;
      idle_exports = exports;
      if (cycle - start > limit) begin
        complain($sformatf("not idle %0d cycles after the flush, STATUS %h", limit, status));
        return;
      end
    end
  endtask

  task automatic flush_now(longint limit);
    memory.ar_hold = 1'b0;
    sink.hold = 1'b0;
    poll_request.delete();
    poll_answer.delete();
    poll_status.delete();
    reg_write(CONTROL, {30'h0, 1'b1, aging_enabled});
    reg_expect(CONTROL, {31'h0, aging_enabled});
    wait_idle(limit);
  endtask

  // ACCOUNTING
  longint line_packets[logic [63:0]];
  longint line_bytes[logic [63:0]];
  bit     line_fresh[logic [63:0]];
  longint dropped_packets;
  longint dropped_bytes;
  longint total_drops;

  function automatic logic [31:0] slice_delta(int slice, int counter);
    return slice_count[slice][counter] - base_slice[slice][counter];
  endfunction

  function automatic logic [31:0] top_delta(int counter);
    return top_count[counter] - base_top[counter];
  endfunction

  function automatic void tally_lines();
    line_packets.delete();
    line_bytes.delete();
    line_fresh.delete();
    foreach (memory.lines[line]) begin
      logic [255:0] now;
      logic [255:0] previous;
      logic [63:0]  fingerprint;
      now = memory.lines[line];
      previous = '0;
      if (snapshot.exists(line))
        previous = snapshot[line];
      if (now == previous)
        continue;
      fingerprint = now[63:0];
      if (now[232] !== 1'b1)
        complain($sformatf("line %h changed but is not owned", line));
      if (previous[232] && previous[63:0] != fingerprint)
        complain($sformatf("line %h changed owner from %h to %h", line, previous[63:0], fingerprint));
      if (memory.line_of(fingerprint) != line)
        complain($sformatf("line %h holds flow %h, whose line is %h", line, fingerprint, memory.line_of(fingerprint)));
      line_packets[fingerprint] = longint'(now[103:64] - previous[103:64]);
      line_bytes[fingerprint] = longint'(now[159:104] - previous[159:104]);
      line_fresh[fingerprint] = !previous[232];
    end
  endfunction

  // Every packet taken is in the table, an export record, a dropped record or a failed write.
  function automatic void check_balance(bit must_be_exact);
    longint sent_total_packets;
    longint sent_total_bytes;
    longint found_total_packets;
    longint found_total_bytes;
    int     reported;
    sent_total_packets = 0;
    sent_total_bytes = 0;
    found_total_packets = 0;
    found_total_bytes = 0;
    reported = 0;
    tally_lines();

    foreach (line_packets[fingerprint])
      if (!sent_packets.exists(fingerprint))
        complain($sformatf("the table holds flow %h, which was never sent", fingerprint));
    foreach (export_packets[fingerprint])
      if (!sent_packets.exists(fingerprint))
        complain($sformatf("flow %h was exported, but never sent", fingerprint));
    foreach (memory.lost_packets[fingerprint])
      if (!sent_packets.exists(fingerprint))
        complain($sformatf("a failed write carried flow %h, which was never sent", fingerprint));

    foreach (sent_packets[fingerprint]) begin
      longint      packets;
      longint      bytes;
      logic [31:0] first;
      logic [31:0] last;
      logic [7:0]  flags;
      bit          stamps_known;
      bit          any;
      packets = 0;
      bytes = 0;
      flags = 0;
      any = 0;
      stamps_known = 1'b1;
      first = 0;
      last = 0;
      if (line_packets.exists(fingerprint)) begin
        logic [255:0] line;
        line = memory.lines[memory.line_of(fingerprint)];
        packets += line_packets[fingerprint];
        bytes += line_bytes[fingerprint];
        stamps_known = line_fresh[fingerprint];
        first = line[191:160];
        last = line[223:192];
        flags = line[231:224];
        any = 1'b1;
      end
      if (export_packets.exists(fingerprint)) begin
        packets += export_packets[fingerprint];
        bytes += export_bytes[fingerprint];
        if (!any || earlier(export_first[fingerprint], first))
          first = export_first[fingerprint];
        if (!any || earlier(last, export_last[fingerprint]))
          last = export_last[fingerprint];
        flags |= export_flags[fingerprint];
        any = 1'b1;
      end
      if (memory.lost_packets.exists(fingerprint)) begin
        packets += memory.lost_packets[fingerprint];
        bytes += memory.lost_bytes[fingerprint];
        if (!any || earlier(memory.lost_first[fingerprint], first))
          first = memory.lost_first[fingerprint];
        if (!any || earlier(last, memory.lost_last[fingerprint]))
          last = memory.lost_last[fingerprint];
        flags |= memory.lost_flags[fingerprint];
        any = 1'b1;
      end
      sent_total_packets += sent_packets[fingerprint];
      sent_total_bytes += sent_bytes[fingerprint];
      found_total_packets += packets;
      found_total_bytes += bytes;

      if (must_be_exact ? (packets != sent_packets[fingerprint] || bytes != sent_bytes[fingerprint])
                        : (packets > sent_packets[fingerprint] || bytes > sent_bytes[fingerprint])) begin
        reported++;
        if (reported <= 10)
          complain($sformatf("flow %h sent %0d packets, %0d bytes; found %0d packets, %0d bytes", fingerprint,
                             sent_packets[fingerprint], sent_bytes[fingerprint], packets, bytes));
      end else if (any && stamps_known) begin
        bit wrong;
        if (must_be_exact)
          wrong = first != sent_first[fingerprint] || last != sent_last[fingerprint] || flags != sent_flags[fingerprint];
        else
          wrong = earlier(first, sent_first[fingerprint]) || earlier(sent_last[fingerprint], last)
                  || (flags & ~sent_flags[fingerprint]) != 0;
        if (wrong)
          reported++;
        if (wrong && reported <= 10)
          complain($sformatf("flow %h sent first %h last %h flags %h; found first %h last %h flags %h", fingerprint,
                             sent_first[fingerprint], sent_last[fingerprint], sent_flags[fingerprint], first, last, flags));
      end
    end

    if (sent_total_packets != found_total_packets + dropped_packets || sent_total_bytes != found_total_bytes + dropped_bytes)
      complain($sformatf("balance: sent %0d packets, %0d bytes; found %0d packets, %0d bytes and dropped %0d packets, %0d bytes",
                         sent_total_packets, sent_total_bytes, found_total_packets, found_total_bytes, dropped_packets, dropped_bytes));
    $display("balance: %0d flows, %0d packets, %0d bytes; %0d exported records, %0d dropped packets, %0d failed writes",
             sent_packets.num(), sent_total_packets, sent_total_bytes, exports, dropped_packets, memory.write_errors);
  endfunction

  function automatic void check_counters();
    longint evictions;
    longint drops;
    evictions = 0;
    drops = 0;
    dropped_packets = 0;
    dropped_bytes = 0;
    for (int slice = 0; slice < 4; slice++) begin
      longint slice_evictions;
      slice_evictions = longint'(slice_delta(slice, EVICT_CAPACITY)) + longint'(slice_delta(slice, EVICT_AGING))
                        + longint'(slice_delta(slice, EVICT_SATURATION)) + longint'(slice_delta(slice, EVICT_FLUSH));
      if (slice_delta(slice, DESCRIPTORS) != 32'(taken[slice]))
        complain($sformatf("slice %0d DESCRIPTORS %0d, taken %0d", slice, slice_delta(slice, DESCRIPTORS), taken[slice]));
      if (slice_delta(slice, HITS) + slice_delta(slice, MISSES) != slice_delta(slice, DESCRIPTORS))
        complain($sformatf("slice %0d HITS %0d plus MISSES %0d differ from DESCRIPTORS %0d", slice,
                           slice_delta(slice, HITS), slice_delta(slice, MISSES), slice_delta(slice, DESCRIPTORS)));
      if (longint'(slice_delta(slice, MISSES)) != slice_evictions)
        complain($sformatf("slice %0d allocated %0d records and evicted %0d, with nothing left after the flush", slice,
                           slice_delta(slice, MISSES), slice_evictions));
      if (slice_delta(slice, BUFFER_OVERFLOWS) > slice_delta(slice, EVICT_SATURATION))
        complain($sformatf("slice %0d BUFFER_OVERFLOWS %0d exceed EVICT_SATURATION %0d", slice,
                           slice_delta(slice, BUFFER_OVERFLOWS), slice_delta(slice, EVICT_SATURATION)));
      if (slice_delta(slice, DROPS) > slice_delta(slice, EVICT_CAPACITY) + slice_delta(slice, EVICT_SATURATION))
        complain($sformatf("slice %0d dropped %0d records, more than its descriptor-forced evictions", slice,
                           slice_delta(slice, DROPS)));
      if ((slice_delta(slice, DROPS) == 0) != (slice_delta(slice, DROPPED_PACKETS) == 0)
          || slice_delta(slice, DROPPED_PACKETS) < slice_delta(slice, DROPS)
          || slice_delta(slice, DROPPED_BYTES) < 64 * slice_delta(slice, DROPPED_PACKETS))
        complain($sformatf("slice %0d DROPS %0d, DROPPED_PACKETS %0d, DROPPED_BYTES %0d disagree", slice,
                           slice_delta(slice, DROPS), slice_delta(slice, DROPPED_PACKETS), slice_delta(slice, DROPPED_BYTES)));
      // no first-seen age reaches 2^15 ticks in a run, so only enabled aging evicts
      if (!aging_used && slice_delta(slice, EVICT_AGING) != 0)
        complain($sformatf("slice %0d aged %0d records with aging disabled", slice, slice_delta(slice, EVICT_AGING)));
      if ((slice_count[slice][LATE_WRITES] != 0) != (slice_count[slice][MAX_WRITE_LATENCY] > 6)
          || (slice_count[slice][DESCRIPTORS] != 0 && slice_count[slice][MAX_WRITE_LATENCY] == 0)
          || slice_count[slice][MAX_WRITE_LATENCY] > 15)
        complain($sformatf("slice %0d LATE_WRITES %0d and MAX_WRITE_LATENCY %0d disagree", slice,
                           slice_count[slice][LATE_WRITES], slice_count[slice][MAX_WRITE_LATENCY]));
      evictions += slice_evictions;
      drops += slice_delta(slice, DROPS);
      dropped_packets += slice_delta(slice, DROPPED_PACKETS);
      dropped_bytes += slice_delta(slice, DROPPED_BYTES);
    end
    total_drops = drops;
    if (evictions - drops != longint'(top_delta(QUEUE_ALLOCATIONS)) + longint'(top_delta(QUEUE_MERGES)))
      complain($sformatf("%0d evictions less %0d drops, but QUEUE_ALLOCATIONS %0d plus QUEUE_MERGES %0d", evictions, drops,
                         top_delta(QUEUE_ALLOCATIONS), top_delta(QUEUE_MERGES)));
    if (top_delta(QUEUE_ALLOCATIONS) != top_delta(DRAINS))
      complain($sformatf("QUEUE_ALLOCATIONS %0d, DRAINS %0d with the queue empty", top_delta(QUEUE_ALLOCATIONS), top_delta(DRAINS)));
    if (longint'(top_delta(DRAINS)) != memory.reads)
      complain($sformatf("DRAINS %0d, reads seen %0d", top_delta(DRAINS), memory.reads));
    if (longint'(top_delta(LINES_WRITTEN)) != memory.writes)
      complain($sformatf("LINES_WRITTEN %0d, writes seen %0d", top_delta(LINES_WRITTEN), memory.writes));
    if (longint'(top_delta(EXPORTS)) != exports)
      complain($sformatf("EXPORTS %0d, export records seen %0d", top_delta(EXPORTS), exports));
    if (top_delta(DRAINS) != top_delta(LINES_WRITTEN) + top_delta(EXPORTS))
      complain($sformatf("DRAINS %0d, but LINES_WRITTEN %0d and EXPORTS %0d", top_delta(DRAINS), top_delta(LINES_WRITTEN),
                         top_delta(EXPORTS)));
    if (longint'(top_delta(AXI_READ_ERRORS)) != memory.read_errors || exports_on_error != memory.read_errors)
      complain($sformatf("AXI_READ_ERRORS %0d, read errors given %0d, exports on error %0d", top_delta(AXI_READ_ERRORS),
                         memory.read_errors, exports_on_error));
    if (longint'(top_delta(AXI_WRITE_ERRORS)) != memory.write_errors)
      complain($sformatf("AXI_WRITE_ERRORS %0d, write errors given %0d", top_delta(AXI_WRITE_ERRORS), memory.write_errors));
  endfunction

  // Flush, wait for the queue and engine, and close the balance.
  task automatic close_now(longint limit);
    wait_sources();
    flush_now(limit);
    repeat (20) @(posedge clk);
    if (memory.outstanding())
      complain("STATUS shows the engine idle while the memory holds a transaction");
    read_counters();
    if (memory.reads != idle_reads || exports != idle_exports)
      complain($sformatf("%0d reads and %0d exports came after STATUS showed the flush done and the engine idle",
                         memory.reads - idle_reads, exports - idle_exports));
    check_counters();
    check_balance(total_drops == 0);
  endtask

  // Flush and accounting run in one process of their own, so that their code is built once.
  int     service;                        // 1 flush, 2 close the accounts
  longint service_limit;

  initial begin
    service = 0;
    forever begin
      while (service == 0)
        @(posedge clk);
      if (service == 1)
        flush_now(service_limit);
      else
        close_now(service_limit);
      service = 0;
    end
  end

  task automatic flush(longint limit);
    service_limit = limit;
    service = 1;
    while (service != 0)
      @(posedge clk);
  endtask

  task automatic close_accounts(longint limit = 60000);
    service_limit = limit;
    service = 2;
    while (service != 0)
      @(posedge clk);
  endtask

  function automatic void print_slice_counts();
    for (int slice = 0; slice < 4; slice++)
      $display("slice %0d: descriptors %0d hits %0d misses %0d capacity %0d aging %0d saturation %0d flush %0d overflows %0d drops %0d late %0d max latency %0d",
               slice, slice_delta(slice, DESCRIPTORS), slice_delta(slice, HITS), slice_delta(slice, MISSES),
               slice_delta(slice, EVICT_CAPACITY), slice_delta(slice, EVICT_AGING), slice_delta(slice, EVICT_SATURATION),
               slice_delta(slice, EVICT_FLUSH), slice_delta(slice, BUFFER_OVERFLOWS), slice_delta(slice, DROPS),
               slice_count[slice][LATE_WRITES], slice_count[slice][MAX_WRITE_LATENCY]);
    $display("top: allocations %0d merges %0d drains %0d lines written %0d exports %0d read errors %0d write errors %0d",
             top_delta(QUEUE_ALLOCATIONS), top_delta(QUEUE_MERGES), top_delta(DRAINS), top_delta(LINES_WRITTEN),
             top_delta(EXPORTS), top_delta(AXI_READ_ERRORS), top_delta(AXI_WRITE_ERRORS));
  endfunction

  task automatic expect_slice(int slice, int counter, longint expected, string name);
    if (longint'(slice_delta(slice, counter)) != expected)
      complain($sformatf("slice %0d %s is %0d, expected %0d", slice, name, slice_delta(slice, counter), expected));
  endtask

  // TESTS

  task automatic print_figures_of_latency();
    longint worst;
    longint late;
    worst = 0;
    late = 0;
    for (int slice = 0; slice < 4; slice++) begin
      if (slice_count[slice][MAX_WRITE_LATENCY] > worst)
        worst = slice_count[slice][MAX_WRITE_LATENCY];
      late += slice_count[slice][LATE_WRITES];
    end
    $display("FIGURE max_write_latency %0d", worst);
    $display("FIGURE late_writes %0d", late);
  endtask

  // A pool of recent flows on one port, whose first descriptors are all new flows. A new flow replaces a
  // random member once the pool is full, and a pick goes to one of its 16 newest members with the given
  // share, otherwise to any member.
  localparam int NEWEST_FLOWS = 16;

  task automatic offer_pool(int port, int fill, int count, int pool_limit, int new_pct, int newest_pct);
    logic [63:0] pool[$];
    logic [63:0] newest[$];
    for (int packet = 0; packet < count; packet++) begin
      logic [63:0] fingerprint;
      logic [7:0]  flags;
      if (packet < fill || $urandom_range(99) < new_pct) begin
        fingerprint = own_line_flow();
        if (pool.size() < pool_limit)
          pool.push_back(fingerprint);
        else begin
          int victim;
          int found[$];
          victim = $urandom_range(pool_limit - 1);
          found = newest.find_first_index(member) with (member == pool[victim]);
          if (found.size() != 0)
            newest.delete(found[0]);
          pool[victim] = fingerprint;
        end
        newest.push_back(fingerprint);
        if (newest.size() > NEWEST_FLOWS)
          void'(newest.pop_front());
      end else if ($urandom_range(99) < newest_pct)
        fingerprint = newest[$urandom_range(newest.size() - 1)];
      else
        fingerprint = pool[$urandom_range(pool.size() - 1)];

      if ($urandom_range(99) == 0)
        flags = $urandom_range(1) ? 8'h11 : 8'h14;
      else
        flags = $urandom_range(9) == 0 ? 8'h18 : 8'h10;
      push(port, fingerprint, packet_length(), flags);
    end
  endtask

  // Records each slice holds now, from its counters. A ring read takes a few hundred cycles, and MISSES
  // is read ahead of the eviction counts, so the result is a lower bound while records are evicted.
  task automatic read_residents(output longint residents[4]);
    for (int slice = 0; slice < 4; slice++) begin
      reg_read(slice_register(slice, MISSES), slice_count[slice][MISSES]);
      reg_read(slice_register(slice, EVICT_CAPACITY), slice_count[slice][EVICT_CAPACITY]);
      reg_read(slice_register(slice, EVICT_AGING), slice_count[slice][EVICT_AGING]);
      reg_read(slice_register(slice, EVICT_SATURATION), slice_count[slice][EVICT_SATURATION]);
      reg_read(slice_register(slice, EVICT_FLUSH), slice_count[slice][EVICT_FLUSH]);
      residents[slice] = longint'(slice_delta(slice, MISSES)) - longint'(slice_delta(slice, EVICT_CAPACITY))
                         - longint'(slice_delta(slice, EVICT_AGING)) - longint'(slice_delta(slice, EVICT_SATURATION))
                         - longint'(slice_delta(slice, EVICT_FLUSH));
    end
  endtask

  // SUSTAINED WORKLOAD
  // A slice counts as full once it holds 95% of its 256 x 4 ways, because under random set choice a
  // few sets stay short of four records for long. The first 2,000 descriptors of a port are new
  // flows, which fill its slice within about 7,000 cycles.
  localparam int     SLICE_RECORDS = 256 * 4;
  localparam int     FULL_RECORDS = SLICE_RECORDS * 95 / 100;
  localparam int     WORKLOAD_FILL = 2000;
  localparam int     WORKLOAD_DESCRIPTORS = 40000;
  localparam int     WORKLOAD_POOL = 900;
  localparam longint WORKLOAD_CAPACITY_EVICTIONS = 2000;

  // All ports at two in three into a full cache, then the flush of the cache that it leaves.
  task automatic test_workload();
    real    lowest;
    real    share;
    longint window_start;
    longint window_end;
    longint drains;
    longint first_read;
    longint last_read;
    longint residents[4];
    longint peak[4];
    longint full_at[4];
    longint all_full_at;
    longint offer_start;
    longint late;
    longint descriptors;
    int     run_start;
    int     run_length;
    int     best_start;
    int     best_length;
    start_time_base(32'h0003_FFFE, 4096);
    start_up();
    set_table(40'h00_8000_0000, 20);
    set_aging(1'b1, 16'hFFFF);
    offer_start = cycle;
    for (int port = 0; port < 4; port++)
      offer_pool(port, WORKLOAD_FILL, WORKLOAD_DESCRIPTORS, WORKLOAD_POOL, 5, 50);

    // residency while the ports are busy
    foreach (peak[slice]) begin
      peak[slice] = 0;
      full_at[slice] = -1;
    end
    while (sources_busy()) begin
      read_residents(residents);
      foreach (residents[slice]) begin
        if (residents[slice] > peak[slice])
          peak[slice] = residents[slice];
        if (residents[slice] >= FULL_RECORDS && full_at[slice] < 0)
          full_at[slice] = cycle;
      end
      repeat (500) @(posedge clk);
    end
    all_full_at = offer_start;
    foreach (full_at[slice]) begin
      $display("slice %0d: peak of %0d records in %0d ways, %0d or more from edge %0d", slice, peak[slice],
               SLICE_RECORDS, FULL_RECORDS, full_at[slice]);
      if (peak[slice] > SLICE_RECORDS)
        complain($sformatf("slice %0d held %0d records, more than its %0d ways", slice, peak[slice], SLICE_RECORDS));
      if (full_at[slice] < 0)
        all_full_at = cycle;
      else if (full_at[slice] > all_full_at)
        all_full_at = full_at[slice];
    end
    $display("workload: offered from edge %0d to %0d, every slice full from edge %0d", offer_start, cycle, all_full_at);
    if (all_full_at - offer_start > (cycle - offer_start) / 5)
      complain($sformatf("the cache filled at edge %0d, after the first fifth of the workload", all_full_at));

    wait_sources();
    close_accounts();
    print_slice_counts();
    for (int slice = 0; slice < 4; slice++)
      if (slice_delta(slice, EVICT_CAPACITY) < WORKLOAD_CAPACITY_EVICTIONS)
        complain($sformatf("slice %0d made only %0d capacity evictions, so it was hardly full", slice,
                           slice_delta(slice, EVICT_CAPACITY)));

    late = 0;
    descriptors = 0;
    for (int slice = 0; slice < 4; slice++) begin
      share = 100.0 * real'(slice_count[slice][LATE_WRITES]) / real'(slice_delta(slice, DESCRIPTORS));
      $display("slice %0d: late writes %0d of %0d descriptors, %.3f%%", slice, slice_count[slice][LATE_WRITES],
               slice_delta(slice, DESCRIPTORS), share);
      late += slice_count[slice][LATE_WRITES];
      descriptors += slice_delta(slice, DESCRIPTORS);
    end
    $display("late writes: %0d of %0d descriptors, %.3f%%", late, descriptors, 100.0 * real'(late) / real'(descriptors));

    lowest = 1.0e9;
    for (int port = 0; port < 4; port++) begin
      longint offered;
      real    rate;
      offered = ((last_taken[port] - first_taken[port] + 1 + 2) / 3) * 3;
      rate = 1000.0 * real'(slice_count[port][DESCRIPTORS]) / real'(offered);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE descriptors_per_kcycle %.1f", lowest);

    // The window is the longest run of STATUS polls that all show a slice still flushing and the queue not empty.
    best_start = 0;
    best_length = 0;
    run_start = 0;
    run_length = 0;
    for (int poll = 0; poll < poll_status.size(); poll++) begin
      if (poll_status[poll][3:0] != 4'h0 && !poll_status[poll][4]) begin
        if (run_length == 0)
          run_start = poll;
        run_length++;
        if (run_length > best_length) begin
          best_length = run_length;
          best_start = run_start;
        end
      end else
        run_length = 0;
    end
    if (best_length < 2)
      complain("the flush never kept the queue busy over two STATUS polls");
    else begin
      window_start = poll_answer[best_start];
      window_end = poll_request[best_start + best_length - 1];
      // rate from the first to the last read in the window, one interval per read after the first
      drains = 0;
      first_read = 0;
      last_read = 0;
      foreach (memory.read_cycles[index])
        if (memory.read_cycles[index] >= window_start && memory.read_cycles[index] <= window_end) begin
          if (drains == 0)
            first_read = memory.read_cycles[index];
          last_read = memory.read_cycles[index];
          drains++;
        end
      if (last_read - first_read < 1000)
        complain($sformatf("drain window of %0d cycles is too short to measure", last_read - first_read));
      else begin
        $display("drain window: reads at edges %0d to %0d, %0d reads", first_read, last_read, drains);
        $display("FIGURE drains_per_kcycle %.1f", 1000.0 * real'(drains - 1) / real'(last_read - first_read));
      end
    end
    print_figures_of_latency();
  endtask

  // One flow at line rate, two flows alternating in one way, and same-set descriptors back to back.
  task automatic test_line_rate();
    logic [63:0] single;
    logic [63:0] alternate[2];
    logic [63:0] crowd[6];
    logic [63:0] neighbours[4];
    logic [63:0] resident[8][4];
    logic [63:0] crowd_sets[12][4];
    logic [31:0] late_before;
    logic [31:0] value;
    longint      at;
    start_time_base(32'h1234_0000, 4096);
    start_up();
    set_table(40'h00_0000_0000, 20);
    single = flow(8'h05, $urandom);
    alternate[0] = flow(8'h10, $urandom);
    alternate[1] = flow(8'h20, $urandom);
    for (int index = 0; index < 6; index++)
      crowd[index] = flow(8'h33, $urandom);
    for (int index = 0; index < 4; index++)
      neighbours[index] = flow(8'h77, $urandom);

    for (int packet = 0; packet < 3000; packet++) begin
      push(0, single, 16'($urandom_range(300, 64)), 8'h10);
      push(1, alternate[packet % 2], 16'($urandom_range(600, 64)), 8'h10);
      push(2, crowd[$urandom_range(5)], packet_length(), tcp_flags());
      push(3, packet % 3 == 2 ? neighbours[1 + $urandom_range(2)] : neighbours[0], 16'($urandom_range(300, 64)), tcp_flags());
    end
    close_accounts();
    print_slice_counts();
    expect_slice(0, MISSES, 1, "MISSES");
    expect_slice(0, HITS, 2999, "HITS");
    expect_slice(0, EVICT_SATURATION, 0, "EVICT_SATURATION");
    expect_slice(0, BUFFER_OVERFLOWS, 0, "BUFFER_OVERFLOWS");
    expect_slice(0, EVICT_FLUSH, 1, "EVICT_FLUSH");
    // A scanner operation on set 5 makes the next descriptor read the record's way as the result two
    // ahead is written. That result moves to an invalid way, so every write has latency 3.
    expect_slice(0, MAX_WRITE_LATENCY, 3, "MAX_WRITE_LATENCY");
    expect_slice(0, LATE_WRITES, 0, "LATE_WRITES");
    expect_slice(3, MISSES, 4, "MISSES");
    expect_slice(3, EVICT_CAPACITY, 0, "EVICT_CAPACITY");
    if (slice_delta(2, EVICT_CAPACITY) == 0)
      complain("six flows in one set made no capacity eviction");
    print_figures_of_latency();

    // Hits to way 2 of seven full sets, two in three cycles, wait for the free cycles of the way, oldest first,
    // while hits to way 1 of another set are written in the same cycles with smaller latencies.
    // Reads are held so that a full eviction FIFO keeps the scanner out of the free cycles.
    // Each resident's partial tag is its way, so a hit reads its own way and way 0, the way updated longest ago.
    new_epoch(1'b0);
    memory.ar_hold = 1'b1;
    for (int index = 0; index < 8; index++)
      for (int way = 0; way < 4; way++) begin
        resident[index][way] = flow(8'h80 + 4 * index, $urandom);
        resident[index][way][9:8] = 2'(way);
        push(0, resident[index][way], 16'd64, 8'h10, 3);
      end
    for (int index = 0; index < 40; index++)
      push(0, flow(8'hE0, $urandom), 16'd64, 8'h10, 3);
    wait_sources();
    repeat (100) @(posedge clk);
    reg_read(slice_register(0, LATE_WRITES), late_before);
    at = cycle + 40;
    for (int index = 0; index < 7; index++)
      push(0, resident[index][2], 16'd64, 8'h10, 0, at + 1 + index + index / 2);
    for (int index = 0; index < 20; index++)
      push(0, resident[7][1], 16'd64, 8'h10, 0, at + 11 + index + (index + 1) / 2);
    wait_sources();
    repeat (20) @(posedge clk);
    // The first hit to way 1 reads only ways 1 and 0, so way 2 is also free in cycle g+12, and the
    // seven are written in cycles g+4, 7, 10, 12, 13, 16, 19 with latencies 3, 5, 6, 7, 6, 8, 9.
    reg_read(slice_register(0, MAX_WRITE_LATENCY), value);
    if (value != 9)
      complain($sformatf("seven hits to one way: MAX_WRITE_LATENCY %0d, expected 9", value));
    reg_read(slice_register(0, LATE_WRITES), value);
    if (value - late_before != 3)
      complain($sformatf("seven hits to one way: %0d cycles with a late write, expected 3", value - late_before));
    close_accounts();
    print_slice_counts();

    // A second descriptor of a flow 1 to 8 cycles after the first, alone, and from 3 cycles on also with a
    // flow of its set between: one record each time.
    new_epoch(1'b0);
    at = cycle + 20;
    for (int spacing = 1; spacing <= 8; spacing++) begin
      logic [63:0] first;
      logic [63:0] between;
      first = flow(8'h10 + spacing, $urandom);
      push(2, first, 16'($urandom_range(1518, 64)), 8'h02, 0, at);
      push(2, first, 16'($urandom_range(1518, 64)), 8'h10, 0, at + spacing);
      at += 12;
      if (spacing >= 3) begin
        first = flow(8'h30 + spacing, $urandom);
        between = flow(8'h30 + spacing, $urandom);
        push(2, first, 16'($urandom_range(1518, 64)), 8'h02, 0, at);
        push(2, between, 16'($urandom_range(1518, 64)), 8'h02, 0, at + 1);
        push(2, first, 16'($urandom_range(1518, 64)), 8'h11, 0, at + spacing);
        at += 12;
      end
    end
    close_accounts();
    print_slice_counts();
    expect_slice(2, MISSES, 20, "MISSES");
    expect_slice(2, HITS, 14, "HITS");
    expect_slice(2, EVICT_CAPACITY, 0, "EVICT_CAPACITY");
    expect_slice(2, EVICT_FLUSH, 20, "EVICT_FLUSH");

    // Hits at line rate that return to three full sets at a time take their records from waiting buffer
    // entries of every way. A record missed there would be allocated a second time, at a capacity eviction.
    new_epoch(1'b0);
    for (int set = 0; set < 12; set++)
      for (int way = 0; way < 4; way++) begin
        resident[set % 8][way] = flow(8'h40 + set, $urandom);
        crowd_sets[set][way] = resident[set % 8][way];
        push(3, crowd_sets[set][way], 16'd64, 8'h10, 3);
      end
    for (int packet = 0; packet < 1200; packet++)
      push(3, crowd_sets[3 * (packet / 300) + $urandom_range(2)][$urandom_range(3)], 16'($urandom_range(1518, 64)),
           tcp_flags());
    close_accounts();
    print_slice_counts();
    expect_slice(3, EVICT_CAPACITY, 0, "EVICT_CAPACITY");
    if (slice_delta(3, BUFFER_OVERFLOWS) == 0) begin
      expect_slice(3, MISSES, 48, "MISSES");
      expect_slice(3, HITS, 1200, "HITS");
    end
  endtask

  // Saturation by bytes and by packets, back to back, and the flag union.
  task automatic test_saturation();
    logic [63:0] big_flow;
    logic [63:0] small_flow;
    logic [63:0] mid_flow;
    logic [63:0] flagged[15];
    logic [63:0] pair[2];
    logic [63:0] resident[24][4];
    logic [63:0] mirror[24][4];
    start_time_base(32'h0000_A5A5, 4096);
    start_up();
    set_table(40'h00_2000_0000, 20);
    big_flow = flow(8'h41, $urandom);
    small_flow = flow(8'h42, $urandom);
    mid_flow = flow(8'h43, $urandom);
    for (int index = 0; index < 15; index++)
      flagged[index] = flow(8'h50 + index, $urandom);
    pair[0] = flow(8'h66, $urandom);
    pair[1] = flow(8'h66, $urandom);

    for (int packet = 0; packet < 645; packet++)
      push(0, big_flow, 16'hFFFF, 8'h10);
    for (int packet = 0; packet < 4105; packet++)
      push(1, small_flow, 16'd64, 8'h10);
    for (int packet = 0; packet < 4000; packet++) begin
      if (packet % 3 == 0 && packet < 4200)
        push(2, mid_flow, 16'd1518, 8'h10);
      else
        push(2, flagged[$urandom_range(14)], 16'($urandom_range(1518, 64)), 8'($urandom) & 8'h3F);
    end
    for (int packet = 0; packet < 1200; packet++)
      push(3, pair[packet % 2], packet % 2 == 0 ? 16'hFFFF : 16'd64, packet % 2 == 0 ? 8'h10 : 8'h01);
    close_accounts();
    print_slice_counts();

    expect_slice(0, EVICT_SATURATION, 40, "EVICT_SATURATION");
    expect_slice(0, MISSES, 41, "MISSES");
    expect_slice(0, HITS, 604, "HITS");
    expect_slice(0, BUFFER_OVERFLOWS, 0, "BUFFER_OVERFLOWS");
    expect_slice(0, EVICT_FLUSH, 1, "EVICT_FLUSH");
    expect_slice(1, EVICT_SATURATION, 1, "EVICT_SATURATION");
    expect_slice(1, MISSES, 2, "MISSES");
    expect_slice(1, EVICT_FLUSH, 1, "EVICT_FLUSH");
    if (slice_delta(2, EVICT_SATURATION) < 2)
      complain($sformatf("slice 2 EVICT_SATURATION %0d, expected at least 2", slice_delta(2, EVICT_SATURATION)));
    if (slice_delta(3, EVICT_SATURATION) < 37)
      complain($sformatf("slice 3 EVICT_SATURATION %0d, expected at least 37", slice_delta(3, EVICT_SATURATION)));

    // A long run of hits to way 0 of full sets fills the write buffer, and misses into those sets, whose
    // victims are in way 0 too, then overflow it. The sets have fingerprint bits 1:0 at 0, so the first
    // resident of each is allocated in way 0. Slice 3 takes the same run with flows of its own, whose
    // first resident in each set also has partial tag 0.
    // The fill leaves one idle cycle between descriptors. The operation in S1 while a new record is
    // written is then always the next descriptor, which does not read that way. A scanner read of the
    // way in that cycle would relocate the record, and the runs before decide where the scanner stands.
    new_epoch(1'b0);
    for (int set = 0; set < 24; set++)
      for (int way = 0; way < 4; way++) begin
        resident[set][way] = flow(8'h80 + 4 * set, $urandom);
        mirror[set][way] = flow(8'h80 + 4 * set, $urandom);
        if (way == 0)
          mirror[set][way][9:8] = 2'd0;
        push(1, resident[set][way], 16'd64, 8'h10, 1);
        push(3, mirror[set][way], 16'd64, 8'h10, 1);
      end
    wait_sources();
    repeat (50) @(posedge clk);
    for (int set = 0; set < 24; set++) begin
      push(1, resident[set][0], 16'($urandom_range(1518, 64)), 8'h10);
      push(3, mirror[set][0], 16'($urandom_range(1518, 64)), 8'h10);
    end
    for (int set = 0; set < 8; set++) begin
      push(1, flow(8'h80 + 4 * set, $urandom), 16'($urandom_range(1518, 64)), 8'h10);
      push(3, flow(8'h80 + 4 * set, $urandom), 16'($urandom_range(1518, 64)), 8'h10);
    end
    close_accounts();
    print_slice_counts();
    for (int slice = 1; slice < 4; slice += 2)
      if (slice_delta(slice, BUFFER_OVERFLOWS) == 0)
        complain($sformatf("a run of 32 writes to one way never overflowed the write buffer of slice %0d", slice));
  endtask

  // Quiet flows age out at line rate across the wrap of the 16-bit stamps, while active flows stay.
  localparam longint SWEEP_BOUND = 4096;

  function automatic void check_victim(logic [63:0] fingerprint, bit evicted);
    logic [255:0] line;
    longint       found;
    line = memory.line_at(memory.line_of(fingerprint));
    found = 0;
    if (export_packets.exists(fingerprint))
      found = export_packets[fingerprint];
    if (line[232] && line[63:0] == fingerprint)
      found += longint'(line[103:64]);
    if (found != (evicted ? sent_packets[fingerprint] : 0))
      complain($sformatf("capacity victim: flow %h has %0d of its %0d packets written, expected %s", fingerprint, found,
                         sent_packets[fingerprint], evicted ? "all" : "none"));
  endfunction

  task automatic test_aging();
    logic [63:0] active[4][$];
    logic [63:0] quiet[4][$];
    logic [63:0] revived[4][$];
    logic [63:0] older[4][5];             // set C1: ways 1, 2, 3, 0 in order of allocation
    logic [63:0] equal[4][5];             // set C2: ways 2, 3, 0, 1
    longint      start;
    longint      eligible;
    longint      checked;
    logic [31:0] value;
    start_time_base(32'h0001_FFFE, 4096);
    start_up();
    set_table(40'h00_0000_0000, 20);
    set_aging(1'b1, 16'd0);
    start = cycle;
    next_tick = start + 2000;
    eligible = next_tick + tick_cycles;
    checked = eligible + SWEEP_BOUND + 400;

    for (int port = 0; port < 4; port++) begin
      for (int set = 0; set < 64; set++) begin
        active[port].push_back(flow(set, $urandom));
        quiet[port].push_back(flow(64 + set, $urandom));
      end
      for (int set = 0; set < 32; set++)
        revived[port].push_back(flow(128 + set, $urandom));
      for (int way = 0; way < 5; way++) begin
        older[port][way] = flow(8'hC1, $urandom);
        equal[port][way] = flow(8'hC2, $urandom);
      end
      for (int way = 0; way < 4; way++) begin
        push(port, older[port][way], packet_length(), tcp_flags());
        push(port, equal[port][way], packet_length(), tcp_flags());
      end
      for (int round = 0; round < 3; round++)
        for (int index = 0; index < 96; index++) begin
          push(port, index < 64 ? quiet[port][index] : revived[port][index - 64], packet_length(), tcp_flags());
          push(port, active[port][$urandom_range(63)], packet_length(), tcp_flags());
        end
      // active flows until the check, with the revived flows during the sweep
      for (longint packet = 0; packet < (checked - start) * 2 / 3; packet++) begin
        longint at_cycle;
        at_cycle = start + 600 + packet * 3 / 2;
        if (at_cycle == start + 2400) begin
          // one tick later: the oldest way goes, and among equal ages the first from way fingerprint 1:0
          for (int way = 1; way < 5; way++)
            push(port, older[port][way], packet_length(), tcp_flags());
          push(port, equal[port][4], packet_length(), tcp_flags());
        end
        if (at_cycle > eligible && at_cycle < eligible + 3000 && $urandom_range(99) < 2)
          push(port, revived[port][$urandom_range(31)], packet_length(), tcp_flags());
        else
          push(port, active[port][$urandom_range(63)], packet_length(), tcp_flags());
      end
    end

    // within the first tick every age is 0, which a timeout of 0 does not exceed
    while (cycle < start + 1000)
      @(posedge clk);
    for (int slice = 0; slice < 4; slice++) begin
      reg_read(slice_register(slice, EVICT_AGING), value);
      if (value != 0)
        complain($sformatf("slice %0d aged %0d records of age 0 with AGING_TIMEOUT 0", slice, value));
    end
    reg_write(AGING_TIMEOUT, 32'd1);
    if (cycle > start + 1900)
      complain("AGING_TIMEOUT was set too late for the first tick");

    while (cycle < start + 4000)
      @(posedge clk);
    for (int port = 0; port < 4; port++)
      for (int way = 0; way < 4; way++) begin
        check_victim(older[port][way], way == 0);
        check_victim(equal[port][way], way == 0);
      end

    while (cycle < eligible - 600)
      @(posedge clk);
    for (int slice = 0; slice < 4; slice++) begin
      reg_read(slice_register(slice, EVICT_AGING), value);
      if (value != 0)
        complain($sformatf("slice %0d aged %0d records before any was older than AGING_TIMEOUT", slice, value));
    end

    while (cycle < checked)
      @(posedge clk);
    for (int port = 0; port < 4; port++)
      foreach (quiet[port][index]) begin
        logic [63:0]  fingerprint;
        logic [255:0] line;
        longint       found;
        fingerprint = quiet[port][index];
        line = memory.line_at(memory.line_of(fingerprint));
        found = 0;
    if (export_packets.exists(fingerprint))
      found = export_packets[fingerprint];
        if (line[232] && line[63:0] == fingerprint)
          found += longint'(line[103:64]);
        if (found != sent_packets[fingerprint])
          complain($sformatf("quiet flow %h of port %0d: %0d of %0d packets written %0d cycles after it could age",
                             fingerprint, port, found, sent_packets[fingerprint], checked - eligible));
      end

    close_accounts();
    print_slice_counts();
    for (int slice = 0; slice < 4; slice++) begin
      expect_slice(slice, EVICT_CAPACITY, 2, "EVICT_CAPACITY");
      if (slice_delta(slice, EVICT_AGING) < 67 || slice_delta(slice, EVICT_AGING) > 104)
        complain($sformatf("slice %0d EVICT_AGING %0d, expected 67 quiet flows, and up to 37 more", slice,
                           slice_delta(slice, EVICT_AGING)));
    end
  endtask

  // A full cache flushed while hits go on, with exact accounting and no drop.
  task automatic test_flush();
    logic [63:0] resident[4][$];
    logic [63:0] last_flow;
    logic [31:0] value;
    start_time_base(32'hFFFF_FFFE, 2000);
    start_up();
    set_table(40'h10_0000_0000, 22);
    for (int port = 0; port < 4; port++) begin
      for (int set = 0; set < 256; set++)
        for (int way = 0; way < 4; way++) begin
          resident[port].push_back(flow(set, $urandom));
          push(port, resident[port][$], 16'($urandom_range(600, 64)), tcp_flags());
        end
      for (int packet = 0; packet < 300; packet++)
        push(port, resident[port][$urandom_range(1023)], 16'($urandom_range(600, 64)), tcp_flags());
    end
    wait_sources();
    for (int slice = 0; slice < 4; slice++) begin
      reg_read(slice_register(slice, MISSES), value);
      if (value != 1024)
        complain($sformatf("slice %0d allocated %0d records for 1024 flows in 256 sets", slice, value));
      reg_read(slice_register(slice, EVICT_CAPACITY), value);
      if (value != 0)
        complain($sformatf("slice %0d made %0d capacity evictions while filling", slice, value));
    end

    reg_write(CONTROL, 32'h2);
    reg_read(STATUS, value);
    if (value[3:0] != 4'hF || value[4])
      complain($sformatf("STATUS %h just after a flush of a full cache", value));
    for (int port = 0; port < 2; port++)
      for (int packet = 0; packet < 600; packet++)
        push(port, resident[port][$urandom_range(1023)], 16'($urandom_range(600, 64)), tcp_flags());
    wait_sources();
    wait_idle(40000);

    // A second flush while one flow of set 255, allocated in way 3, is hit two in every three cycles.
    // The flow's first packet was on chip when this flush started, so the flush must evict the
    // record, and no relocation may carry it past the sweep. The sweep gets only the idle slots, so
    // its last operation, on set 255 way 3, meets hits on both sides while it is still in the
    // pipeline after the flush has stopped. The 1,100 idle slots cover the 1,024 operations.
    last_flow = set_flow(255);
    last_flow[9:8] = 2'd3;
    push(3, last_flow, 16'd64, 8'h10);
    wait_sources();
    repeat (20) @(posedge clk);
    reg_write(CONTROL, 32'h2);
    for (int packet = 0; packet < 2200; packet++)
      push(3, last_flow, 16'd64, 8'h10);
    wait_sources();
    reg_read(STATUS, value);
    if (value[3])
      complain($sformatf("STATUS %h: slice 3 still flushing after 1,100 idle slots", value));
    repeat (100) @(posedge clk);
    begin
      logic [255:0] line;
      longint       found;
      line = memory.line_at(memory.line_of(last_flow));
      found = export_packets.exists(last_flow) ? export_packets[last_flow] : 0;
      if (line[232] && line[63:0] == last_flow)
        found += longint'(line[103:64]);
      if (found == 0)
        complain($sformatf("flow %h was on chip when a flush started, yet no packet of it left the slice", last_flow));
    end

    close_accounts();
    print_slice_counts();
    if (total_drops != 0)
      complain($sformatf("%0d records dropped in a flush with no capacity eviction", total_drops));
    for (int slice = 0; slice < 4; slice++)
      if (slice_delta(slice, EVICT_FLUSH) < 1024)
        complain($sformatf("slice %0d flushed %0d records of 1024", slice, slice_delta(slice, EVICT_FLUSH)));
  endtask

  // New flows at line rate while the engine cannot read: records are dropped, and every drop is counted.
  task automatic test_overflow();
    logic [31:0] value;
    start_time_base(32'h8000_0000, 1500);
    start_up();
    set_table(40'h00_0000_0000, 20);

    // New flows at line rate with the reads held, then sparse new flows once they are released, while every
    // record older than a tick is due for aging: aging operations and forced evictions meet at a full FIFO.
    set_aging(1'b1, 16'd0);
    memory.ar_hold = 1'b1;
    for (int port = 0; port < 4; port++) begin
      for (int packet = 0; packet < 2000; packet++)
        push(port, any_flow(), packet_length(), tcp_flags());
      for (int packet = 0; packet < 300; packet++)
        push(port, any_flow(), packet_length(), tcp_flags(), 9);
    end
    while (source0.pending() > 300)
      @(posedge clk);
    memory.ar_hold = 1'b0;
    wait_sources();

    // flush against a full queue, which must wait rather than drop
    memory.ar_hold = 1'b1;
    repeat (200) @(posedge clk);
    reg_write(CONTROL, 32'h3);
    repeat (800) @(posedge clk);
    reg_read(STATUS, value);
    if (value[3:0] == 4'h0 || value[4])
      complain($sformatf("STATUS %h while the flush waits for a full queue", value));
    memory.ar_hold = 1'b0;
    close_accounts();
    print_slice_counts();
    if (total_drops == 0)
      complain("the overflow stress dropped no record");
    for (int slice = 0; slice < 4; slice++)
      if (slice_delta(slice, EVICT_AGING) < 100)
        complain($sformatf("slice %0d aged %0d records during the overflow stress", slice, slice_delta(slice, EVICT_AGING)));

    new_epoch(1'b0);
    aging_under_overload();
  endtask

  // AGING AND FLUSH UNDER OVERLOAD
  // The scanner and a flush get only the idle slots, one in every three cycles at line rate. The
  // bound allows each of the 1,024 operations of a sweep 17 of them.
  localparam longint OVERLOAD_SWEEP = 1024 * 17 * 3;
  localparam longint OVERLOAD_MARGIN = 2000;
  localparam int     QUIET_RECORDS = 40;

  function automatic longint packets_out(logic [63:0] fingerprint);
    logic [255:0] line;
    longint       found;
    line = memory.line_at(memory.line_of(fingerprint));
    found = 0;
    if (export_packets.exists(fingerprint))
      found = export_packets[fingerprint];
    if (line[232] && line[63:0] == fingerprint)
      found += longint'(line[103:64]);
    return found;
  endfunction

  // New flows in sets 0 to 127 of slice 0, two in every three cycles, for the given cycles
  task automatic overload(longint cycles);
    longint stop_at;
    stop_at = cycle + cycles;
    while (cycle < stop_at) begin
      while (source0.pending() < 600)
        push(0, set_flow($urandom_range(127)), packet_length(), 8'h10);
      repeat (50) @(posedge clk);
    end
  endtask

  // Quiet records in sets 128 to 255 of slice 0, then new flows in sets 0 to 127 of that slice in
  // two of every three cycles. Once those sets are full every descriptor evicts a record, faster
  // than the top drains, so the slice's eviction FIFO stays full and forced evictions are dropped.
  // The scanner must still age the quiet records out, and a flush must still end.
  task automatic aging_under_overload();
    logic [63:0] quiet[QUIET_RECORDS];
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [31:0] status;
    longint      eligible;
    longint      deadline;
    longint      flush_start;
    int          aged;
    set_table(40'h00_4000_0000, 20);
    set_aging(1'b1, 16'd0);
    memory.read_latency = 100;
    memory.write_latency = 100;
    memory.ar_hold = 1'b0;
    sink.ready_pct = 100;
    sink.hold = 1'b0;

    // the quiet records may age from the next tick, by when sets 0 to 127 are full
    tick_cycles = 4096;
    next_tick = cycle + 3000;
    eligible = next_tick + 2;
    foreach (quiet[index]) begin
      quiet[index] = set_flow(128 + 3 * index);
      push(0, quiet[index], packet_length(), 8'h10);
    end
    wait_sources();
    overload(eligible - cycle);
    reg_read(slice_register(0, DROPS), drops_before);

    deadline = eligible + OVERLOAD_SWEEP + OVERLOAD_MARGIN;
    aged = 0;
    while (aged < QUIET_RECORDS && cycle < deadline) begin
      overload(250);
      aged = 0;
      foreach (quiet[index])
        if (packets_out(quiet[index]) == sent_packets[quiet[index]])
          aged++;
    end
    reg_read(slice_register(0, DROPS), drops_after);
    $display("overload: %0d of %0d quiet records aged out %0d cycles after they could, %0d drops meanwhile", aged,
             QUIET_RECORDS, cycle - eligible, drops_after - drops_before);
    if (drops_after == drops_before)
      complain("the overload dropped no record, so slice 0's eviction FIFO was never full");
    if (aged < QUIET_RECORDS)
      foreach (quiet[index])
        if (packets_out(quiet[index]) != sent_packets[quiet[index]])
          complain($sformatf("quiet flow %h still on chip or lost %0d cycles after it could age, under overload",
                             quiet[index], cycle - eligible));

    // a flush started under the same load ends while the load lasts
    drops_before = drops_after;
    reg_write(CONTROL, 32'h3);
    flush_start = cycle;
    deadline = flush_start + OVERLOAD_SWEEP + OVERLOAD_MARGIN;
    status = 32'hF;
    while (status[3:0] != 4'h0 && cycle < deadline) begin
      overload(100);
      reg_read(STATUS, status);
    end
    reg_read(slice_register(0, DROPS), drops_after);
    if (status[3:0] == 4'h0)
      $display("overload: flush done %0d cycles after its start, %0d drops meanwhile", cycle - flush_start,
               drops_after - drops_before);
    else
      complain($sformatf("STATUS %h: flush not done %0d cycles after its start, under overload", status,
                         cycle - flush_start));
    if (drops_after == drops_before)
      complain("the overload dropped no record during the flush");

    clear_sources();
    close_accounts();
    print_slice_counts();
    // every record of the load holds one packet
    if (slice_delta(0, DROPS) == 0 || slice_delta(0, DROPPED_PACKETS) != slice_delta(0, DROPS)
        || slice_delta(0, DROPS) > slice_delta(0, EVICT_CAPACITY))
      complain($sformatf("slice 0 under overload: DROPS %0d, DROPPED_PACKETS %0d, EVICT_CAPACITY %0d",
                         slice_delta(0, DROPS), slice_delta(0, DROPPED_PACKETS), slice_delta(0, EVICT_CAPACITY)));
    if (slice_delta(0, EVICT_AGING) < QUIET_RECORDS)
      complain($sformatf("slice 0 aged %0d records under overload, fewer than the %0d quiet ones",
                         slice_delta(0, EVICT_AGING), QUIET_RECORDS));
  endtask

  // Lines shared by flows, second drains of one flow, and evictions of one flow from two slices at once.
  task automatic test_lines();
    logic [63:0] twins[8];
    logic [63:0] shared;
    logic [63:0] crowd[2][24];
    logic [63:0] blocker;
    logic [63:0] heavy;
    logic [31:0] value;
    longint      at;
    start_time_base(32'h5A5A_5A40, 4096);
    start_up();
    set_table(40'h01_2345_6000, 4);
    memory.read_latency = 40;
    memory.write_latency = 40;
    for (int index = 0; index < 8; index++)
      twins[index] = flow(8'h10 + index, $urandom);
    shared = flow(8'hF0, $urandom);
    for (int port = 0; port < 2; port++)
      for (int index = 0; index < 24; index++)
        crowd[port][index] = flow(8'h40 + index, $urandom);

    // ports 0 and 1 in lockstep, so their slices evict the same flow in the same cycle
    at = cycle + 20;
    for (int packet = 0; packet < 1200; packet++) begin
      logic [63:0] fingerprint;
      logic [15:0] length;
      logic [7:0]  flags;
      int          pick;
      pick = $urandom_range(7);
      fingerprint = twins[pick];
      length = pick < 2 ? 16'hFFFF : 16'($urandom_range(1518, 64));
      flags = tcp_flags();
      push(0, fingerprint, length, flags, 0, at);
      push(1, fingerprint, length, flags, 0, at);
      at += packet % 2 == 0 ? 1 : 2;
    end
    for (int port = 2; port < 4; port++)
      for (int packet = 0; packet < 1000; packet++) begin
        if ($urandom_range(9) == 0)
          push(port, shared, 16'hFFFF, 8'h10, $urandom_range(2));
        else
          push(port, crowd[port - 2][$urandom_range(23)], $urandom_range(99) < 30 ? 16'hFFFF : packet_length(),
               tcp_flags(), $urandom_range(2));
      end
    close_accounts();
    print_slice_counts();
    if (exports == 0)
      complain("no record met a line owned by another flow");
    if (top_delta(LINES_WRITTEN) <= 16)
      complain($sformatf("only %0d lines written over 16 lines, so no flow was drained twice", top_delta(LINES_WRITTEN)));

    // one flow from two slices, k cycles apart, to meet its entry at the drain
    new_epoch(1'b0);
    set_table(40'h00_0000_0000, 20);
    memory.read_latency = 100;
    memory.write_latency = 100;
    at = cycle + 400;
    for (int offset = 0; offset < 16; offset++) begin
      logic [63:0] one;
      logic [63:0] other;
      longint      step;
      one = any_flow();
      other = any_flow();
      step = 0;
      for (int packet = 0; packet < 16; packet++) begin
        push(0, one, 16'hFFFF, 8'h10, 0, at + step);
        push(1, one, 16'hFFFF, 8'h10, 0, at + step + offset);
        push(2, other, 16'hFFFF, 8'h10, 0, at + step);
        push(3, other, 16'hFFFF, 8'h10, 0, at + step);
        step += packet % 2 == 0 ? 1 : 2;
      end
      at += 64;
    end
    close_accounts();
    print_slice_counts();
    if (top_delta(QUEUE_MERGES) == 0)
      complain("no partial merged into a waiting entry");

    // A table of 512 lines with slow write responses: every write ID busy, and drains that wait for them.
    new_epoch(1'b0);
    set_table(40'h00_0000_2000, 9);
    memory.write_latency = 200;
    for (int port = 0; port < 4; port++)
      for (int packet = 0; packet < 250; packet++)
        push(port, any_flow(), 16'($urandom_range(1518, 64)), tcp_flags(), 1);
    close_accounts();
    print_slice_counts();
    memory.write_latency = 100;

    // an entry takes 255 partials at most: with the reads held, 272 partials of one flow take two entries
    new_epoch(1'b0);
    set_table(40'h00_0000_0000, 20);
    memory.ar_hold = 1'b1;
    blocker = any_flow();
    heavy = any_flow();
    for (int packet = 0; packet < 16; packet++)
      push(0, blocker, 16'hFFFF, 8'h10);
    wait_sources();
    repeat (60) @(posedge clk);
    for (int port = 0; port < 4; port++)
      for (int packet = 0; packet < 1088; packet++)
        push(port, heavy, 16'hFFFF, port == 3 && packet == 700 ? 8'h01 : 8'h10);
    wait_sources();
    repeat (100) @(posedge clk);
    reg_read(top_register(QUEUE_ALLOCATIONS), value);
    if (value - base_top[QUEUE_ALLOCATIONS] != 3)
      complain($sformatf("273 partials of two flows with the reads held opened %0d entries, expected 3",
                         value - base_top[QUEUE_ALLOCATIONS]));
    reg_read(top_register(QUEUE_MERGES), value);
    if (value - base_top[QUEUE_MERGES] != 270)
      complain($sformatf("273 partials of two flows with the reads held made %0d merges, expected 270",
                         value - base_top[QUEUE_MERGES]));
    close_accounts();
    print_slice_counts();
  endtask

  // Read and write errors, out-of-order responses, and back-pressure on every channel.
  task automatic test_axi_errors();
    logic [63:0] flows[4][32];
    start_time_base(32'h0F0F_0F0F, 4096);
    start_up();
    set_table(40'h00_0400_0000, 6);
    memory.read_error_pct = 8;
    memory.write_error_pct = 8;
    memory.jitter = 80;
    memory.ar_stall_pct = 30;
    memory.aw_stall_pct = 30;
    memory.w_stall_pct = 30;
    sink.ready_pct = 40;
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 32; index++)
        flows[port][index] = flow(8 * index + port, $urandom);
    for (int round = 0; round < 3; round++) begin
      for (int port = 0; port < 4; port++)
        for (int packet = 0; packet < 400; packet++)
          push(port, flows[port][$urandom_range(31)], $urandom_range(99) < 30 ? 16'hFFFF : packet_length(), tcp_flags(), 1);
      wait_sources();
      if (round < 2)
        flush(40000);
    end
    close_accounts();
    print_slice_counts();
    if (memory.read_errors == 0 || memory.write_errors == 0 || exports == exports_on_error)
      complain($sformatf("read errors %0d, write errors %0d, foreign-owned exports %0d: a case went untested",
                         memory.read_errors, memory.write_errors, exports - exports_on_error));
  endtask

  // RING ACCESSES ACROSS A CORE RESET
  localparam real RING_PERIOD = 10.0;
  localparam logic [11:0] UNKNOWN = 12'h01C;

  int around_clear[8];                    // accesses by G-w, -2 to 5 (clipped)
  int around_active[4];                   // accesses by F-w, -2 to 1 (clipped)

  // Ring edges from the edge that sampled the last data word to the first ring edge after a time
  function automatic longint ring_edges_to(realtime at);
    return longint'($floor((at - ring.data_time) / RING_PERIOD)) + 1;
  endfunction

  // Four kinds of access: read ID, write AGING_TIMEOUT, write ID (read-only), read an unknown address
  function automatic bit kind_write(int kind);
    return kind == 1 || kind == 2;
  endfunction

  function automatic logic [11:0] kind_address(int kind);
    case (kind)
      0, 2:    return ID;
      1:       return AGING_TIMEOUT;
      default: return UNKNOWN;
    endcase
  endfunction

  // G is the first ring edge after clk edge A+2, F the first after E+4, and w the data word's edge.
  task automatic check_across_reset(int kind, logic [31:0] written, logic [31:0] result, logic [1:0] status);
    longint      to_clear;
    longint      to_active;
    logic [1:0]  normal_status;
    logic [31:0] normal_data;
    logic [1:0]  want_status;
    logic [31:0] want_data;
    bit          either;
    string       case_name;
    to_clear = ring_edges_to(clear_time);
    to_active = ring_edges_to(active_time);
    around_clear[to_clear < -2 ? 0 : to_clear > 5 ? 7 : to_clear + 2]++;
    around_active[to_active < -2 ? 0 : to_active > 1 ? 3 : to_active + 2]++;

    normal_status = kind >= 2 ? 2'd3 : 2'd0;
    normal_data = kind == 0 ? BLOCK_ID : 32'h0;
    either = 1'b0;
    if (to_clear >= 5 || to_active <= -1) begin
      case_name = "normal";
      want_status = normal_status;
      want_data = normal_data;
    end else if (to_clear >= 3) begin
      // The core answered just before the reset. The node stores that answer or the cleared
      // one, never a mix of the two.
      case_name = "answered before the reset";
      want_status = 2'd1;
      want_data = 32'h0;
      either = 1'b1;
    end else begin
      case_name = "core in reset";
      want_status = 2'd1;
      want_data = 32'h0;
    end
    if (answer_lost || !({status, result} === {want_status, want_data}
                         || either && {status, result} === {normal_status, normal_data}))
      complain($sformatf("%s %h with G-w %0d, F-w %0d (%s): status %b data %h, expected status %0d data %h%s",
                         kind_write(kind) ? "write" : "read", kind_address(kind), to_clear, to_active, case_name,
                         status, result, want_status, want_data,
                         either ? $sformatf(" or status %0d data %h", normal_status, normal_data) : ""));

    // a write survives only when the core takes it after the reset
    if (kind == 1)
      reg_expect(AGING_TIMEOUT, to_active <= -1 ? written : 32'h0000_FFFF);
  endtask

  task automatic ring_across_core_reset();
    logic [31:0] result;
    logic [1:0]  status;
    logic [31:0] written;
    foreach (around_clear[index])
      around_clear[index] = 0;
    foreach (around_active[index])
      around_active[index] = 0;

    // the reset falls at a later point of each request, from before its header to after its response
    for (int step = 0; step < 28; step++) begin
      int kind;
      kind = step % 4;
      written = 32'h0000_2000 + step;
      @(posedge ring_clk);
      fork
        ring_request(kind_write(kind), kind_address(kind), written, result, status);
        begin
          #(3.0 + 2.9 * step);
          @(negedge clk);
          rst_n = 1'b0;
          #(80.0);
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      while (!core_live())
        @(posedge clk);
      repeat (3) @(posedge ring_clk);
      check_across_reset(kind, written, result, status);
    end

    // the reset rises at a later point of each request
    for (int step = 0; step < 16; step++) begin
      int kind;
      kind = step % 4;
      written = 32'h0000_3000 + step;
      @(negedge clk);
      rst_n = 1'b0;
      repeat (4) @(posedge ring_clk);
      fork
        begin
          @(posedge ring_clk);
          ring_request(kind_write(kind), kind_address(kind), written, result, status);
        end
        begin
          #(1.0 + 2.9 * step);
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      while (!core_live())
        @(posedge clk);
      repeat (3) @(posedge ring_clk);
      check_across_reset(kind, written, result, status);
    end

    $display("ring accesses by G-w from -2: %p; by F-w from -2: %p", around_clear, around_active);
    foreach (around_clear[index])
      if (around_clear[index] == 0)
        complain($sformatf("no ring access had its data word at G-w %0d", index - 2));
    foreach (around_active[index])
      if (around_active[index] == 0)
        complain($sformatf("no ring access had its data word at F-w %0d", index - 2));
  endtask

  // Both resets with test_mode high and scan_en low, where the pins reach the logic directly.
  task automatic resets_in_test_mode();
    logic [63:0] early[4];
    logic [63:0] first[4];
    logic [31:0] value;
    logic [1:0]  status;
    logic [31:0] lead_word;
    longint      edge_e;

    @(negedge clk);
    test_mode = 1'b1;
    repeat (2) @(posedge clk);

    // core reset, then descriptors at E and E+1
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    new_epoch(1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    edge_e = cycle + 1;
    for (int port = 0; port < 4; port++) begin
      early[port] = any_flow();
      first[port] = any_flow();
      push(port, early[port], 16'd100, 8'h02, 0, edge_e);
      push(port, first[port], 16'd200, 8'h02, 0, edge_e + 1);
      for (int packet = 0; packet < 12; packet++)
        push(port, any_flow(), packet_length(), tcp_flags(), 1);
    end
    wait_sources();
    repeat (20) @(posedge clk);
    if (release_edge != edge_e)
      complain($sformatf("release edge in test mode taken as %0d, expected %0d", release_edge, edge_e));
    for (int slice = 0; slice < 4; slice++) begin
      reg_read(slice_register(slice, DESCRIPTORS), value);
      if (value != 32'(taken[slice]) || taken[slice] != 13)
        complain($sformatf("test mode: slice %0d DESCRIPTORS %0d, taken %0d of 13", slice, value, taken[slice]));
      if (sent_packets.exists(early[slice]) || !sent_packets.exists(first[slice]))
        complain($sformatf("port %0d: in test mode the bench took the descriptor at E or missed the one at E+1", slice));
    end

    // ring reset, then a header at R behind a word at R-1 that must be ignored
    reg_write(AGING_TIMEOUT, 32'h0000_0777);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    lead_word = {4'd1, 1'b0, 1'b0, 2'b00, 12'h0, ID};
    fork
      ring_request(1'b0, AGING_TIMEOUT, 32'h0, value, status, 1'b1, lead_word);
      begin
        wait (ring_in_valid && ring_in_data == lead_word);
        @(posedge ring_clk);
        #2.0;
        ring_rst_n = 1'b1;
      end
    join
    if (ring.lead_edge != ring.release_edge - 1 || ring.header_edge != ring.release_edge)
      complain($sformatf("test mode: request after the ring reset at edges R%0d and R%0d, meant for R-1 and R",
                         ring.lead_edge - ring.release_edge, ring.header_edge - ring.release_edge));
    if (status !== 2'd0 || value !== 32'h0000_0777)
      complain($sformatf("test mode: first request after the ring reset: status %b, AGING_TIMEOUT %h", status, value));

    @(negedge clk);
    test_mode = 1'b0;
    repeat (4) @(posedge clk);
    reg_expect(ID, BLOCK_ID);
  endtask

  // rst_n is also ARESETn, so no AXI or export valid may be high while it is low, from the
  // fall itself and not only from the edges the synchronizer sees.
  function automatic void check_valids_low(string moment);
    if ({axi_arvalid, axi_awvalid, axi_wvalid, export_valid} !== 4'b0)
      complain($sformatf("rst_n low, %s: arvalid %b awvalid %b wvalid %b export_valid %b", moment, axi_arvalid,
                         axi_awvalid, axi_wvalid, export_valid));
  endfunction

  // 0 AR, 1 AW and W, 2 export
  function automatic bit channel_waiting(int channel);
    case (channel)
      0:       return axi_arvalid === 1'b1;
      1:       return axi_awvalid === 1'b1 && axi_wvalid === 1'b1;
      default: return export_valid === 1'b1;
    endcase
  endfunction

  task automatic wait_channel(int channel, string name);
    for (int wait_cycles = 0; wait_cycles < 200 && !channel_waiting(channel); wait_cycles++)
      @(posedge clk);
    if (!channel_waiting(channel))
      complain($sformatf("no %s waiting 200 cycles after its record was evicted", name));
  endtask

  // An AR, an AW with its W and an export wait at the ports when rst_n falls between two edges.
  task automatic valids_at_reset_fall();
    logic [63:0]  owner;
    logic [63:0]  sharer;
    logic [63:0]  written;
    logic [63:0]  blocked;
    logic [255:0] line;
    set_table(40'h00_0020_0000, 20);
    memory.read_latency = 20;
    memory.write_latency = 20;
    memory.jitter = 0;
    memory.ar_stall_pct = 0;
    memory.aw_stall_pct = 0;
    memory.w_stall_pct = 0;
    memory.ar_hold = 1'b0;
    sink.ready_pct = 100;
    sink.hold = 1'b0;

    // the owner takes the line that the sharer's drain later finds foreign
    owner = set_flow(8'h31);
    sharer = {~owner[63:32], owner[31:0]};
    written = set_flow(8'h32);
    blocked = set_flow(8'h33);
    saturate(0, owner, cycle + 10);
    wait_sources();
    repeat (100) @(posedge clk);
    line = memory.line_at(memory.line_of(owner));
    if (!line[232] || line[63:0] != owner)
      complain($sformatf("flow %h was not written to its line before the reset", owner));

    // each record stops at its own port
    memory.aw_stall_pct = 100;
    memory.w_stall_pct = 100;
    sink.hold = 1'b1;
    saturate(1, written, cycle + 10);
    wait_channel(1, "AW and W");
    saturate(2, sharer, cycle + 10);
    wait_channel(2, "export");
    memory.ar_hold = 1'b1;
    saturate(3, blocked, cycle + 10);
    wait_channel(0, "AR");
    if ({axi_arvalid, axi_awvalid, axi_wvalid, export_valid} !== 4'b1111)
      complain($sformatf("before the reset: arvalid %b awvalid %b wvalid %b export_valid %b, expected all waiting",
                         axi_arvalid, axi_awvalid, axi_wvalid, export_valid));

    // the fall lands a quarter period ahead of edge A
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    #(period_ns / 8.0);
    check_valids_low("just after the fall");
    @(posedge clk);
    #(period_ns / 8.0);
    check_valids_low("after edge A");
    @(negedge clk);
    check_valids_low("between edges A and A+1");
    @(posedge clk);
    #(period_ns / 8.0);
    check_valids_low("after edge A+1");
    new_epoch(1'b1);

    memory.aw_stall_pct = 0;
    memory.w_stall_pct = 0;
    memory.ar_hold = 1'b0;
    sink.hold = 1'b0;
    repeat (40) @(posedge clk);
    @(negedge clk);
    #(period_ns / 5.0);
    rst_n = 1'b1;
    while (!core_live())
      @(posedge clk);
    reg_expect(ID, BLOCK_ID);
  endtask

  // Core reset alone in mid-traffic, with the memory port, then descriptors at E+3 and E+4.
  task automatic test_core_reset();
    logic [63:0] hot[4][$];
    logic [63:0] early[4];
    logic [63:0] first[4];
    logic [31:0] value;
    longint      asserted;
    longint      edge_e;
    start_time_base(32'h0000_0100, 4096);
    start_up();
    set_table(40'h00_0010_0000, 20);
    set_aging(1'b1, 16'h1234);
    memory.w_stall_pct = 60;
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 200; index++)
        hot[port].push_back(any_flow());
      for (int packet = 0; packet < 3000; packet++)
        push(port, $urandom_range(9) == 0 ? any_flow() : hot[port][$urandom_range(199)], packet_length(), tcp_flags());
    end

    repeat (1500) @(posedge clk);
    for (int wait_cycles = 0; wait_cycles < 2000 && !memory.aw_without_w(); wait_cycles++)
      @(posedge clk);
    if (!memory.aw_without_w())
      $display("note: no write address was waiting for its data when the reset came");
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    asserted = cycle;
    aging_enabled = 1'b0;
    @(posedge clk);
    @(negedge clk);
    new_epoch(1'b1);

    // registers answer status 1 while the core is in reset
    reg_access(1'b0, ID, 32'h0, value, 2'd1);
    reg_access(1'b1, AGING_TIMEOUT, 32'h0000_0042, value, 2'd1);
    reg_access(1'b0, slice_register(2, DESCRIPTORS), 32'h0, value, 2'd1);
    while (cycle < asserted + 300)
      @(posedge clk);
    clear_sources();
    repeat (3) @(posedge clk);
    @(negedge clk);
    #(period_ns / 5.0);
    rst_n = 1'b1;
    edge_e = cycle + 1;
    @(negedge clk);
    if (release_edge != edge_e)
      complain($sformatf("release edge taken as %0d, expected %0d", release_edge, edge_e));
    for (int port = 0; port < 4; port++) begin
      early[port] = any_flow();
      first[port] = any_flow();
      push(port, early[port], 16'd100, 8'h02, 0, edge_e + 3);
      push(port, first[port], 16'd200, 8'h02, 0, edge_e + 4);
    end
    repeat (10) @(posedge clk);

    reg_expect(CONTROL, 32'h0);
    reg_expect(AGING_TIMEOUT, 32'h0000_FFFF);
    reg_expect(TABLE_BASE_LO, 32'h0);
    reg_expect(TABLE_BASE_HI, 32'h0);
    reg_expect(TABLE_INDEX_BITS, 32'd20);
    for (int slice = 0; slice < 4; slice++)
      reg_expect(slice_register(slice, DESCRIPTORS), 32'd1);
    set_table(40'h00_0010_0000, 20);

    for (int port = 0; port < 4; port++)
      for (int packet = 0; packet < 1500; packet++)
        push(port, $urandom_range(4) == 0 ? any_flow() : hot[port][$urandom_range(199)], packet_length(), tcp_flags());
    close_accounts();
    print_slice_counts();
    for (int port = 0; port < 4; port++)
      if (sent_packets.exists(early[port]) || !sent_packets.exists(first[port]))
        complain($sformatf("port %0d: the bench took the descriptor at E+3 or missed the one at E+4", port));

    ring_across_core_reset();
    resets_in_test_mode();
    valids_at_reset_fall();
  endtask

  // A count read in mid-traffic lies between the last one read and the descriptors taken so far.
  function automatic void check_count_read(int slice, logic [31:0] value, inout longint counted);
    longint count;
    count = longint'(value - base_slice[slice][DESCRIPTORS]);
    if (count < counted || count > taken[slice])
      complain($sformatf("slice %0d DESCRIPTORS reads %0d, after %0d and with %0d taken", slice, count, counted,
                         taken[slice]));
    counted = count;
  endfunction

  // Ring resets at a later point of each access, under traffic. A request whose data word is
  // sampled at edge A or before reaches the core, so a write in flight takes effect then.
  task automatic ring_resets_across_accesses();
    logic [31:0] value;
    logic [1:0]  status;
    logic [31:0] timeout;
    longint      counted[4];                 // DESCRIPTORS of each slice at its last read
    int          outcomes[3];                // writes with the data word at A, writes after A, complete responses
    reg_read(AGING_TIMEOUT, timeout);
    counted = '{0, 0, 0, 0};
    outcomes = '{0, 0, 0};

    for (int step = 0; step < 10; step++) begin
      bit          write;
      int          slice;
      logic [31:0] written;
      longint      data_edge;
      write = step < 3 || step % 2 == 0;
      slice = (step / 2) % 4;
      written = 32'h0000_4000 + step;
      @(posedge ring_clk);
      fork
        if (write)
          ring_request(1'b1, AGING_TIMEOUT, written, value, status);
        else
          ring_request(1'b0, slice_register(slice, DESCRIPTORS), 32'h0, value, status);
        begin
          #(2.0 + 10.4 * step);
          ring_rst_n = 1'b0;
          @(posedge ring_clk);
          @(negedge ring_clk);
        end
      join
      data_edge = ring.header_edge + 1;
      if (write && data_edge <= ring.assert_edge)
        timeout = written;
      if (write && data_edge >= ring.assert_edge)
        outcomes[data_edge == ring.assert_edge ? 0 : 1]++;
      if (!answer_lost) begin
        outcomes[2]++;
        if (status !== 2'd0 || (write && value !== 32'h0))
          complain($sformatf("access before the ring reset answered status %b data %h", status, value));
        if (!write)
          check_count_read(slice, value, counted[slice]);
      end
      repeat (3) @(posedge ring_clk);
      @(negedge ring_clk);
      #2.0;
      ring_rst_n = 1'b1;

      // a counter read at R+4, behind a word at R+3 that must be ignored
      repeat (2) @(negedge ring_clk);
      ring_request(1'b0, slice_register(slice, DESCRIPTORS), 32'h0, value, status, 1'b1,
                   {4'd1, 1'b0, 1'b0, 2'b00, 12'h0, ID});
      if (ring.lead_edge != ring.release_edge + 3 || ring.header_edge != ring.release_edge + 4)
        complain($sformatf("counter read after the ring reset at edges R+%0d and R+%0d, meant for R+3 and R+4",
                           ring.lead_edge - ring.release_edge, ring.header_edge - ring.release_edge));
      if (status !== 2'd0)
        complain($sformatf("slice %0d DESCRIPTORS at R+4 answered status %b", slice, status));
      check_count_read(slice, value, counted[slice]);
      reg_expect(AGING_TIMEOUT, timeout);
    end
    $display("ring resets across accesses: %0d writes with the data word at A, %0d after A, %0d responses complete",
             outcomes[0], outcomes[1], outcomes[2]);
    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0)
      complain("a case of the ring resets across accesses went untested");
    if (!sources_busy())
      complain("the traffic ended before the last ring reset");

    // with the traffic over, every count is exact
    wait_sources();
    repeat (20) @(posedge clk);
    for (int slice = 0; slice < 4; slice++) begin
      logic [31:0] hits;
      logic [31:0] misses;
      reg_read(slice_register(slice, DESCRIPTORS), value);
      reg_read(slice_register(slice, HITS), hits);
      reg_read(slice_register(slice, MISSES), misses);
      if (value - base_slice[slice][DESCRIPTORS] != 32'(taken[slice])
          || hits + misses - base_slice[slice][HITS] - base_slice[slice][MISSES] != 32'(taken[slice]))
        complain($sformatf("slice %0d after the ring resets: DESCRIPTORS %0d, HITS %0d, MISSES %0d, taken %0d", slice,
                           value - base_slice[slice][DESCRIPTORS], hits - base_slice[slice][HITS],
                           misses - base_slice[slice][MISSES], taken[slice]));
    end
  endtask

  // Ring reset alone in mid-traffic, a lost response, then a request in the first cycle after.
  task automatic test_ring_reset();
    logic [31:0] value;
    logic [1:0]  status;
    start_time_base(32'h7654_3210, 4096);
    start_up();
    set_table(40'h00_0004_0000, 18);
    set_aging(1'b0, 16'h0BCD);
    for (int port = 0; port < 4; port++)
      offer_mix(port, 4500, 256, 5, 0);
    repeat (1500) @(posedge clk);

    // The reset is sampled at edge A, two ring cycles after the request's data word. The node
    // works on until it is cleared at A+2, so a pair for another node sampled at A and A+1
    // still passes, and one sampled from A+2 on is lost.
    fork
      ring_request(1'b0, slice_register(1, DESCRIPTORS), 32'h0, value, status);
      begin
        longint first;
        wait (ring.want_response);
        @(negedge ring_clk);
        @(posedge ring_clk);
        #2.0;
        ring_rst_n = 1'b0;
        ring.drive_passing(32'h5200_0A01);
        first = ring.redge + 1;
        ring.drive_passing(32'h0BAD_F00D);
        ring.drive_passing(32'h6200_0A02);
        ring.drive_passing(32'h1357_9BDF);
        if (first != ring.assert_edge)
          complain($sformatf("the pairs across the ring reset start at ring edge %0d, A is %0d", first, ring.assert_edge));
      end
    join
    if (!answer_lost)
      complain("the response came before the ring reset, so no response was lost");

    // Requests in the reset are ignored
    for (int word = 0; word < 4; word++)
      ring.drive_word(1'b1, {4'd1, 1'b0, 1'b0, 2'b00, 12'h0, STATUS});
    ring.drive_word(1'b0, 32'h0);
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;

    // The first word taken is the one sampled at edge R+4. A read of ID goes one cycle ahead
    // of it and must be ignored.
    repeat (2) @(negedge ring_clk);
    ring_request(1'b0, AGING_TIMEOUT, 32'h0, value, status, 1'b1, {4'd1, 1'b0, 1'b0, 2'b00, 12'h0, ID});
    if (ring.lead_edge != ring.release_edge + 3 || ring.header_edge != ring.release_edge + 4)
      complain($sformatf("first request after the ring reset at edges R+%0d and R+%0d, meant for R+3 and R+4",
                         ring.lead_edge - ring.release_edge, ring.header_edge - ring.release_edge));
    if (status !== 2'd0 || value !== 32'h0000_0BCD)
      complain($sformatf("first request after the ring reset: status %b, AGING_TIMEOUT %h", status, value));
    reg_expect(TABLE_BASE_LO, 32'h0004_0000);
    reg_expect(TABLE_INDEX_BITS, 32'd18);
    reg_expect(CONTROL, 32'h0);
    ring.pass_pairs(4, 1'b0);
    ring_resets_across_accesses();
    close_accounts();
    print_slice_counts();
  endtask

  // Every register: reset values, masks, read-only and unknown addresses, status 1, and passing frames.
  task automatic test_ring_regs();
    logic [31:0] value;
    logic [11:0] unknown[$];
    start_time_base(32'hFFFF_0000, 4096);
    start_up();
    reg_expect(ID, BLOCK_ID);
    reg_expect(CONTROL, 32'h0);
    reg_read(STATUS, value);
    if (value[5:0] != 6'h30)
      complain($sformatf("STATUS %h after reset", value));
    reg_expect(AGING_TIMEOUT, 32'h0000_FFFF);
    reg_expect(TABLE_BASE_LO, 32'h0);
    reg_expect(TABLE_BASE_HI, 32'h0);
    reg_expect(TABLE_INDEX_BITS, 32'd20);
    read_counters();
    for (int slice = 0; slice < 4; slice++)
      for (int counter = 0; counter < SLICE_COUNTERS; counter++)
        if (slice_count[slice][counter] != 0)
          complain($sformatf("slice %0d counter %0d reads %0d after reset", slice, counter, slice_count[slice][counter]));
    for (int counter = 0; counter < TOP_COUNTERS; counter++)
      if (top_count[counter] != 0)
        complain($sformatf("top counter %0d reads %0d after reset", counter, top_count[counter]));

    // address bits 1:0 are ignored
    reg_expect(12'h001, BLOCK_ID);
    reg_expect(12'h003, BLOCK_ID);
    reg_write(12'h00E, 32'h0000_1234);
    reg_expect(AGING_TIMEOUT, 32'h0000_1234);

    // fields and masks
    reg_write(AGING_TIMEOUT, 32'hFFFF_ABCD);
    reg_expect(AGING_TIMEOUT, 32'h0000_ABCD);
    reg_write(TABLE_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(TABLE_BASE_LO, 32'hFFFF_FFE0);
    reg_write(TABLE_BASE_HI, 32'hFFFF_FFFF);
    reg_expect(TABLE_BASE_HI, 32'h0000_00FF);
    reg_write(TABLE_INDEX_BITS, 32'hFFFF_FFFF);
    reg_expect(TABLE_INDEX_BITS, 32'h0000_001F);
    reg_write(CONTROL, 32'hFFFF_FFFD);
    reg_expect(CONTROL, 32'h0000_0001);
    reg_write(CONTROL, 32'h0);
    reg_expect(CONTROL, 32'h0);

    // read-only and unknown registers answer status 3
    reg_access(1'b1, ID, 32'h1234_5678, value, 2'd3);
    reg_access(1'b1, STATUS, 32'hFFFF_FFFF, value, 2'd3);
    reg_access(1'b1, slice_register(0, DESCRIPTORS), 32'h55, value, 2'd3);
    reg_access(1'b1, slice_register(3, DROPPED_BYTES), 32'h55, value, 2'd3);
    reg_access(1'b1, top_register(QUEUE_ALLOCATIONS), 32'h55, value, 2'd3);
    reg_access(1'b1, top_register(AXI_WRITE_ERRORS), 32'h55, value, 2'd3);
    reg_expect(ID, BLOCK_ID);
    reg_expect(slice_register(0, DESCRIPTORS), 32'h0);
    reg_expect(slice_register(3, DROPPED_BYTES), 32'h0);
    reg_expect(top_register(QUEUE_ALLOCATIONS), 32'h0);
    reg_expect(top_register(AXI_WRITE_ERRORS), 32'h0);
    unknown = '{12'h01C, 12'h0FC, 12'h134, 12'h13C, 12'h1F4, 12'h21C, 12'h300, 12'hFFC};
    foreach (unknown[index]) begin
      reg_access(1'b0, unknown[index], 32'h0, value, 2'd3);
      reg_access(1'b1, unknown[index], 32'hFFFF_FFFF, value, 2'd3);
    end

    // frames for other nodes pass, back to back and spaced
    ring.pass_pairs(12, 1'b0);
    ring.pass_pairs(8, 1'b1);

    // core registers answer status 1 during a core reset, while the ring carries on
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    new_epoch(1'b1);
    reg_access(1'b0, ID, 32'h0, value, 2'd1);
    reg_access(1'b1, CONTROL, 32'h1, value, 2'd1);
    reg_access(1'b0, top_register(DRAINS), 32'h0, value, 2'd1);
    ring.pass_pairs(4, 1'b0);
    @(negedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b1;
    while (!core_live())
      @(posedge clk);
    reg_expect(CONTROL, 32'h0);

    // an index width over 24 acts as 24, and a base above 4 GB
    set_table(40'hA5_8000_0000, 31);
    for (int port = 0; port < 4; port++)
      for (int packet = 0; packet < 40; packet++)
        push(port, any_flow(), packet_length(), tcp_flags());
    close_accounts();

    // a table of one line
    new_epoch(1'b0);
    set_table(40'h00_0000_0400, 0);
    for (int port = 0; port < 4; port++)
      for (int packet = 0; packet < 30; packet++)
        push(port, any_flow(), packet_length(), tcp_flags(), 2);
    close_accounts();
    print_slice_counts();
    if (top_delta(LINES_WRITTEN) != 1)
      complain($sformatf("a table of one line took %0d writes from distinct flows", top_delta(LINES_WRITTEN)));
  endtask

  // Sixteen packets of 65,535 bytes saturate a record, so each such group makes one partial.
  function automatic void saturate(int port, logic [63:0] fingerprint, longint first);
    for (int packet = 0; packet < 16; packet++)
      push(port, fingerprint, 16'hFFFF, 8'h10, 0, first + packet + packet / 2);
  endfunction

  // With the read of a blocker held at the port no entry drains, so sixteen flows fill the
  // queue and a second partial of each must merge, one into every entry. The four youngest
  // flows take a third partial while the queue drains oldest first, one entry per phase-0
  // cycle at most, so their entries are still waiting then, and these partials must merge
  // too although the first compare of each of them falls in a drain cycle.
  task automatic merge_every_entry();
    logic [63:0]  blocker;
    logic [63:0]  group[4][4];             // by port, then in order of allocation
    logic [31:0]  start_count[3];
    logic [31:0]  end_count[3];
    longint       expected[3];
    longint       start;
    longint       unheld;
    longint       third;
    string        names[3] = '{"QUEUE_ALLOCATIONS", "QUEUE_MERGES", "DRAINS"};

    for (int counter = 0; counter < 3; counter++)
      reg_read(top_register(QUEUE_ALLOCATIONS + counter), start_count[counter]);

    blocker = set_flow(40);
    foreach (group[port, order])
      group[port][order] = set_flow(41 + 4 * port + order);
    start = cycle + 10;
    unheld = start + 275;
    memory.ar_hold = 1'b1;
    saturate(0, blocker, start);
    for (int round = 0; round < 2; round++)
      for (int order = 0; order < 4; order++)
        for (int port = 0; port < 4; port++)
          saturate(port, group[port][order], start + 40 + 110 * round + 24 * order);

    // A third partial is compared 7 cycles after its saturating descriptor, which comes 22 cycles
    // after the first. The four are compared alone, four cycles apart from edge unheld+6 or +7,
    // each in a phase-0 cycle in which an older entry drains, and the youngest entries cannot
    // drain before unheld+25.
    third = unheld - 23;
    if ((third + 29 - release_edge) % 2 != 0)
      third++;
    for (int port = 0; port < 4; port++)
      saturate(port, group[port][3], third + 4 * port);
    while (cycle < unheld)
      @(posedge clk);
    memory.ar_hold = 1'b0;
    wait_sources();
    repeat (150) @(posedge clk);

    for (int counter = 0; counter < 3; counter++)
      reg_read(top_register(QUEUE_ALLOCATIONS + counter), end_count[counter]);
    $display("merges into every entry: QUEUE_ALLOCATIONS %0d, QUEUE_MERGES %0d, DRAINS %0d", end_count[0] - start_count[0],
             end_count[1] - start_count[1], end_count[2] - start_count[2]);
    expected = '{17, 20, 17};
    for (int counter = 0; counter < 3; counter++)
      if (longint'(end_count[counter] - start_count[counter]) != expected[counter])
        complain($sformatf("merges into every entry: %s grew by %0d, expected %0d", names[counter],
                           end_count[counter] - start_count[counter], expected[counter]));
    foreach (group[port, order]) begin
      longint       line;
      logic [255:0] content;
      line = memory.line_of(group[port][order]);
      content = memory.line_at(line);
      if (!line_reads.exists(line) || line_reads[line] != 1 || longint'(content[103:64]) != (order == 3 ? 48 : 32))
        complain($sformatf("flow %h of entry order %0d on port %0d: line read %0d times, holds %0d packets, expected once and %0d",
                           group[port][order], order, port, line_reads.exists(line) ? line_reads[line] : 0,
                           content[103:64], order == 3 ? 48 : 32));
    end
  endtask

  // Sixteen entries wait on lines whose reads are in flight, each behind the drain of another
  // flow of its line, while the lines of four other flows move to writes and take their B.
  // Reads take 300 cycles and writes 4, so those B come long before the reads that the
  // waiting entries follow, and an entry that took the holder of another line would drain
  // onto a line still in flight, which the memory model reports.
  task automatic holders_across_moves();
    logic [63:0] owner[2][8];              // by port 0 and 1, in order of drain
    logic [63:0] sharer[2][8];             // same lines, from ports 2 and 3
    logic [63:0] mover[2][2];
    longint      start;
    longint      first_exports;
    longint      earliest_done;
    longint      latest_done;
    longint      earliest_answer;
    memory.read_latency = 300;
    memory.write_latency = 4;
    first_exports = exports;
    foreach (owner[port, order]) begin
      owner[port][order] = set_flow(60 + order);
      sharer[port][order] = {~owner[port][order][63:32], owner[port][order][31:0]};
    end
    foreach (mover[port, order])
      mover[port][order] = set_flow(70 + order);

    // Sharers follow their owners by 12 cycles, and the last one is compared at start+209.
    // The movers drain early enough for their R to come after that and their B before the
    // first owner's R.
    start = cycle + 120;
    foreach (mover[port, order])
      saturate(2 + port, mover[port][order], start - 100 + 24 * order);
    foreach (owner[port, order]) begin
      saturate(port, owner[port][order], start + 24 * order);
      saturate(2 + port, sharer[port][order], start + 24 * order + 12);
    end
    wait_sources();
    repeat (2 * 300 + 100) @(posedge clk);

    // the movers' B fall between the last sharer's compare and the first owner's R
    earliest_done = 1000000;
    latest_done = 0;
    foreach (mover[port, order]) begin
      longint line;
      line = memory.line_of(mover[port][order]);
      if (line_first_done.exists(line)) begin
        earliest_done = line_first_done[line] < earliest_done ? line_first_done[line] : earliest_done;
        latest_done = line_first_done[line] > latest_done ? line_first_done[line] : latest_done;
      end else
        complain($sformatf("mover %h was never written", mover[port][order]));
    end
    earliest_answer = 1000000;
    foreach (owner[port, order]) begin
      longint line;
      line = memory.line_of(owner[port][order]);
      if (!line_first_read.exists(line) || !line_first_done.exists(line) || line_reads[line] != 2
          || line_writes[line] != 1 || line_first_packets[line] != 16)
        complain($sformatf("line of owner %h and sharer %h: %0d reads and %0d writes, expected 2 and 1 of 16 packets",
                           owner[port][order], sharer[port][order], line_reads.exists(line) ? line_reads[line] : 0,
                           line_writes.exists(line) ? line_writes[line] : 0));
      else if (line_first_read[line] + 300 < earliest_answer)
        earliest_answer = line_first_read[line] + 300;
    end
    $display("holders across moves: movers' B at edges %0d to %0d, sharers compared by %0d, first owner's R at %0d",
             earliest_done, latest_done, start + 209, earliest_answer);
    if (earliest_done <= start + 209 || latest_done >= earliest_answer)
      complain("the movers' B did not fall between the sharers' compares and the owners' R");
    if (exports - first_exports != 16)
      complain($sformatf("%0d sharers exported from lines their owners had written, expected 16", exports - first_exports));
    memory.read_latency = 20;
    memory.write_latency = 20;
  endtask

  // A partial merges into the head entry in the last merge slot before its drain, swept across
  // that drain by one cycle per step, then fresh entries are drained straight after their
  // allocation.
  localparam int MERGE_STEPS = 16;
  localparam int FIRST_OFFSET = -13;
  localparam int QUEUE_ENTRIES = 16;

  task automatic drain_after_merge();
    bit     merged[MERGE_STEPS];
    longint spacing[2];
    int     changes;
    memory.read_latency = 20;
    memory.write_latency = 20;
    watch_lines = 1'b1;
    clear_line_monitor();

    // Slice 2 evicts a blocker, whose read is held at the port, so that slice 0's eviction of F
    // (10 packets) waits at the head. Slice 1 evicts F again (5 packets) at an offset from the
    // edge at which the held read is let go, and F's entry drains in the first drain slot after.
    for (int step = 0; step < MERGE_STEPS; step++) begin
      int          offset;
      logic [63:0] heavy;
      logic [63:0] blocker[5];
      logic [63:0] fill[2][4];
      longint      start;
      longint      unheld;         // edge after which the held read goes
      longint      line;
      longint      reads;
      longint      writes;
      logic [255:0] content;
      offset = FIRST_OFFSET + step;
      heavy = set_flow(16 + step);
      for (int index = 0; index < 5; index++)
        blocker[index] = set_flow(16 + step);
      for (int slice = 0; slice < 2; slice++)
        for (int index = 0; index < 4; index++)
          fill[slice][index] = set_flow(16 + step);
      start = cycle + 10;
      unheld = start + 60;
      if ((unheld - release_edge) % 2 != 0)
        unheld++;
      memory.ar_hold = 1'b1;

      for (int index = 0; index < 5; index++)
        push(2, blocker[index], 16'd64, 8'h10, 0, start + index + index / 2);
      for (int index = 0; index < 14; index++)
        push(0, index < 10 ? heavy : fill[0][index - 10], 16'(100 + index), 8'h10, 0, start + index + index / 2);
      for (int index = 0; index < 8; index++)
        push(1, index < 5 ? heavy : fill[1][index - 5], 16'(200 + index), 8'h18, 0, start + index + index / 2);
      push(1, fill[1][3], 16'd300, 8'h10, 0, unheld + offset);

      while (cycle < unheld)
        @(posedge clk);
      memory.ar_hold = 1'b0;
      repeat (150) @(posedge clk);

      line = memory.line_of(heavy);
      content = memory.line_at(line);
      reads = line_reads.exists(line) ? line_reads[line] : 0;
      writes = line_writes.exists(line) ? line_writes[line] : 0;
      merged[step] = reads == 1;
      if (reads > 0)
        $display("offset %0d: eviction at edge %0d, first read of F at edge %0d, %0d drains, first write %0d packets",
                 offset, unheld + offset, line_first_read[line], reads, line_first_packets[line]);
      if (reads < 1 || reads > 2 || writes != reads || longint'(content[103:64]) != sent_packets[heavy]
          || longint'(content[159:104]) != sent_bytes[heavy])
        complain($sformatf("offset %0d: line of flow %h holds %0d packets and %0d bytes after %0d reads and %0d writes, sent %0d and %0d",
                           offset, heavy, content[103:64], content[159:104], reads, writes, sent_packets[heavy],
                           sent_bytes[heavy]));
    end

    // A partial compared before the drain cycle merges, and one compared in it or later opens a
    // new entry. Offsets step by one cycle, so the last one that merges did so in the cycle
    // before the drain.
    changes = 0;
    for (int step = 0; step + 1 < MERGE_STEPS; step++)
      if (merged[step] != merged[step + 1])
        changes++;
    if (changes != 1 || !merged[0])
      complain($sformatf("the sweep changed %0d times between merging and a new entry, expected once, from merging",
                         changes));

    // One flow per queue entry in turn, each evicted by the next flow of a full set, so each flow
    // leaves with 1 to 4 packets. Residents 0, 2 and 3 are hit after every new flow, which leaves
    // that flow the way updated longest ago. Resident 0 is also hit before the first new flow, so
    // the first victim is resident 1, not the resident allocated first.
    begin
      logic [63:0] resident[4];
      logic [63:0] chain[2 * QUEUE_ENTRIES + 8];
      logic [63:0] leaver[2 * QUEUE_ENTRIES + 8];       // evicted by chain[index]
      longint      evicted_at[2 * QUEUE_ENTRIES + 8];
      longint      start;
      longint      at;
      longint      fastest;
      longint      slowest;
      start = cycle + 10;
      foreach (resident[index]) begin
        resident[index] = set_flow(200);
        push(3, resident[index], 16'd64, 8'h10, 0, start + index + index / 2);
      end
      push(3, resident[0], 16'd64, 8'h10, 0, start + 7);
      first_write_packets[resident[1]] = 1;
      at = start + 12;
      foreach (chain[index]) begin
        int slot;
        chain[index] = set_flow(200);
        leaver[index] = index == 0 ? resident[1] : chain[index - 1];
        evicted_at[index] = at;
        first_write_packets[chain[index]] = 1 + index % 4;
        push(3, chain[index], 16'(500 + index), 8'h10, 0, at);
        for (slot = 1; slot <= index % 4; slot++)
          push(3, chain[index], 16'(600 + slot), 8'h10, 0, at + slot + slot / 2);
        foreach (resident[way])
          if (way != 1) begin
            push(3, resident[way], 16'd64, 8'h10, 0, at + slot + slot / 2);
            slot++;
          end
        at += 9 + index % 4;
      end
      wait_sources();
      repeat (100) @(posedge clk);

      fastest = 1000;
      slowest = 0;
      spacing[0] = 0;
      spacing[1] = 0;
      foreach (leaver[index]) begin
        longint       line;
        logic [255:0] content;
        longint       packets;
        longint       delay;
        line = memory.line_of(leaver[index]);
        content = memory.line_at(line);
        packets = index == 0 ? 1 : 1 + (index - 1) % 4;
        if (!line_reads.exists(line) || line_reads[line] != 1 || !line_writes.exists(line) || line_writes[line] != 1
            || longint'(content[103:64]) != packets || longint'(content[159:104]) != sent_bytes[leaver[index]]) begin
          complain($sformatf("fresh entry %0d of flow %h: line read %0d and written %0d times, holds %0d packets and %0d bytes, expected %0d and %0d",
                             index, leaver[index], line_reads.exists(line) ? line_reads[line] : 0,
                             line_writes.exists(line) ? line_writes[line] : 0, content[103:64], content[159:104],
                             packets, sent_bytes[leaver[index]]));
          continue;
        end
        delay = line_first_read[line] - evicted_at[index];
        fastest = delay < fastest ? delay : fastest;
        slowest = delay > slowest ? delay : slowest;
        spacing[(evicted_at[index] - release_edge) % 2]++;
      end
      // Only the slot phase may add a cycle, so every entry was drained in its earliest slot.
      $display("fresh entries: read %0d to %0d cycles after the evicting descriptor, %0d and %0d at each parity",
               fastest, slowest, spacing[0], spacing[1]);
      if (slowest - fastest > 1 || spacing[0] == 0 || spacing[1] == 0)
        complain($sformatf("fresh entries read %0d to %0d cycles after their eviction, %0d and %0d at each parity",
                           fastest, slowest, spacing[0], spacing[1]));
    end

    merge_every_entry();
    holders_across_moves();
    close_accounts();
    print_slice_counts();
    if (total_drops != 0)
      complain($sformatf("%0d records dropped in the merge sweep", total_drops));
  endtask

  task automatic test_drain_after_merge();
    start_time_base(32'h2468_0000, 1000000);
    start_up();
    set_table(40'h00_4000_0000, 20);
    drain_after_merge();
  endtask

  // Flow F is drained again while its line is in flight, and so are two flows of one line,
  // while ports 1 to 3 offer new flows whose evictions reach the queue at 0.3 per cycle.
  // Ticks of 8 cycles order the ages in every set, so each new flow evicts the oldest one,
  // which the bench follows to that record's write or export. Every fourth new flow takes
  // the line of a record written long before, so that exports release lines meanwhile.
  localparam int     LOAD_SETS = 8;
  localparam int     LOAD_ROUNDS = 150;
  localparam int     SHARE_ROUNDS = 24;
  localparam longint READ_LATENCY = 100;
  // From the descriptor, its eviction shows at the slice port after 5 cycles and is compared
  // in the queue 2 cycles later, or up to 3 more behind the other slices. An entry drains at
  // most 3 cycles after its allocation, and 2 more for each older entry that drains first.
  // The W or export handshake follows the drain by the read latency and 5 cycles (AR, line
  // buffer read, merged stage, AW and W or export).
  localparam longint WRITE_BOUND = 5 + 2 + 3 + 3 + 2 * (QUEUE_ENTRIES - 1) + READ_LATENCY + 5;

  task automatic line_in_flight();
    logic [63:0] resident[4][LOAD_SETS][$];
    logic [63:0] victim[$];
    longint      due[$];
    logic [63:0] heavy;
    logic [63:0] owner;
    logic [63:0] sharer;
    longint      start;
    longint      load_start;
    longint      heavy_second;
    longint      sharer_at;
    longint      late;
    longint      worst;
    memory.read_latency = READ_LATENCY;
    memory.write_latency = READ_LATENCY;
    watch_lines = 1'b1;
    clear_line_monitor();
    tick_cycles = 8;
    next_tick = cycle + 8;

    // four residents in each load set, at least one tick apart within a set
    start = cycle + 20;
    for (int port = 1; port < 4; port++)
      for (int index = 0; index < 4 * LOAD_SETS; index++) begin
        logic [63:0] fingerprint;
        fingerprint = set_flow(64 + index % LOAD_SETS);
        resident[port][index % LOAD_SETS].push_back(fingerprint);
        push(port, fingerprint, 16'd64, 8'h02, 0, start + index + index / 2);
      end

    // one new flow per port every 10 cycles, ports staggered
    load_start = start + 80;
    for (int round = 0; round < LOAD_ROUNDS; round++)
      for (int port = 1; port < 4; port++) begin
        logic [63:0] fingerprint;
        longint      at;
        int          set;
        set = round % LOAD_SETS;
        at = load_start + 10 * round + 3 * port;
        fingerprint = set_flow(64 + set);
        if (round % 4 == 3 && round >= SHARE_ROUNDS)
          fingerprint[31:8] = victim[3 * (round - SHARE_ROUNDS) + port - 1][31:8];
        victim.push_back(resident[port][set].pop_front());
        due.push_back(at + WRITE_BOUND);
        resident[port][set].push_back(fingerprint);
        push(port, fingerprint, packet_length(), tcp_flags(), 0, at);
      end

    // F saturates its record every 16 packets of 65,535 bytes, three times at line rate
    heavy = set_flow(8'h11);
    for (int packet = 0; packet < 48; packet++)
      push(0, heavy, 16'hFFFF, 8'h10, 0, load_start + 300 + packet + packet / 2);
    heavy_second = load_start + 300 + 31 + 15;

    // G and H, which shares G's line, alternate and saturate one or two cycles apart
    owner = set_flow(8'h22);
    sharer = {~owner[63:32], owner[31:0]};
    for (int packet = 0; packet < 32; packet++)
      push(0, packet % 2 == 0 ? owner : sharer, 16'hFFFF, 8'h10, 0, load_start + 800 + packet + packet / 2);
    sharer_at = load_start + 800 + 31 + 15;

    wait_sources();
    repeat (2 * READ_LATENCY + 100) @(posedge clk);
    read_counters();

    // no record dropped and no overflow below the rated drain rate
    for (int slice = 0; slice < 4; slice++)
      if (slice_delta(slice, DROPS) != 0 || slice_delta(slice, DROPPED_PACKETS) != 0
          || slice_delta(slice, BUFFER_OVERFLOWS) != 0)
        complain($sformatf("slice %0d: DROPS %0d, DROPPED_PACKETS %0d, BUFFER_OVERFLOWS %0d at 0.3 new flows per cycle",
                           slice, slice_delta(slice, DROPS), slice_delta(slice, DROPPED_PACKETS),
                           slice_delta(slice, BUFFER_OVERFLOWS)));

    // every evicted record written or exported within the bound
    late = 0;
    worst = 0;
    foreach (victim[index]) begin
      longint delay;
      delay = written_at.exists(victim[index]) ? written_at[victim[index]] - (due[index] - WRITE_BOUND) : 100000;
      worst = delay > worst ? delay : worst;
      if (delay > WRITE_BOUND) begin
        late++;
        if (late <= 5)
          complain($sformatf("flow %h evicted by the descriptor at edge %0d %s", victim[index], due[index] - WRITE_BOUND,
                             delay == 100000 ? "was never written or exported"
                                             : $sformatf("left %0d cycles later, bound %0d", delay, WRITE_BOUND)));
      end
    end
    $display("%0d evicted records, %0d late; longest descriptor to write or export %0d cycles, bound %0d", victim.size(),
             late, worst, WRITE_BOUND);

    // the second drains came while the first ones were in flight
    begin
      longint heavy_line;
      longint owner_line;
      heavy_line = memory.line_of(heavy);
      owner_line = memory.line_of(owner);
      if (!line_first_done.exists(heavy_line) || line_first_done[heavy_line] <= heavy_second
          || line_reads[heavy_line] < 2)
        complain("F was not saturated again while its first write was in flight, or not drained twice");
      else
        $display("F: %0d drains, first read at edge %0d, first B at edge %0d, second saturation at edge %0d",
                 line_reads[heavy_line], line_first_read[heavy_line], line_first_done[heavy_line], heavy_second);
      if (!line_first_done.exists(owner_line) || line_first_done[owner_line] <= sharer_at
          || line_reads[owner_line] != 2)
        complain("H was not saturated while the write of G to their line was in flight, or the line not read twice");
      else
        $display("G and H: first read at edge %0d, first B at edge %0d, saturation of H at edge %0d",
                 line_first_read[owner_line], line_first_done[owner_line], sharer_at);
    end

    close_accounts();
    print_slice_counts();
  endtask

  task automatic test_line_in_flight();
    start_time_base(32'h0100_0000, 8);
    start_up();
    set_table(40'h00_0800_0000, 20);
    line_in_flight();
  endtask

  // Both of the above in one run.
  task automatic test_drain_hazards();
    test_drain_after_merge();
    new_epoch(1'b0);
    line_in_flight();
  endtask

  // RUN SELECTION
  string test;
  longint watchdog_cycles;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    watchdog_cycles = 200000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    $display("test %s, clk period %.4f ns", test, period_ns);
    case (test)
      "workload":   test_workload();
      "line_rate":  test_line_rate();
      "saturation": test_saturation();
      "aging":      test_aging();
      "flush":      test_flush();
      "overflow":   test_overflow();
      "lines":      test_lines();
      "axi_errors": test_axi_errors();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring_regs":  test_ring_regs();
      "drain_after_merge": test_drain_after_merge();
      "line_in_flight": test_line_in_flight();
      "drain_hazards": test_drain_hazards();
      default:      complain($sformatf("no test named %s", test));
    endcase
    repeat (10) @(posedge clk);
    finish_run();
  end

  // WATCHDOG AND EARLY END
  always @(posedge clk) begin
    if (!ending && cycle > watchdog_cycles) begin
      complain($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (!ending && all_errors() != 0) begin
      ending = 1'b1;
      fork
        begin
          repeat (50) @(posedge clk);
          finish_run();
        end
      join_none
    end
  end

  // LINE MONITOR PROCESS
  // Declared last, so that the processes above keep their random seeds.
  always @(posedge clk) begin
    if (watch_lines && core_live()) begin
      if (axi_arvalid && axi_arready) begin
        read_id_line[axi_arid] = longint'(axi_araddr >> 5);
        watch_read(longint'(axi_araddr >> 5));
      end
      if (axi_rvalid && axi_rready && line_step.exists(read_id_line[axi_rid])
          && line_step[read_id_line[axi_rid]] == LINE_READING)
        line_step[read_id_line[axi_rid]] = axi_rresp[1] ? LINE_IDLE : LINE_ANSWERED;
      if (axi_awvalid && axi_awready) begin
        write_id_line[axi_awid] = longint'(axi_awaddr >> 5);
        line_step[longint'(axi_awaddr >> 5)] = LINE_WRITING;
      end
      if (axi_wvalid && axi_wready)
        watch_data(axi_wdata);
      if (export_valid && export_ready && !written_at.exists(export_data[63:0]))
        written_at[export_data[63:0]] = cycle;
      if (axi_bvalid && axi_bready) begin
        line_step[write_id_line[axi_bid]] = LINE_IDLE;
        if (!line_first_done.exists(write_id_line[axi_bid]))
          line_first_done[write_id_line[axi_bid]] = cycle;
      end
    end
  end

endmodule
