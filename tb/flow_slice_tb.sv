module flow_slice_tb;

  localparam int MAX_CYCLES = 8192;
  localparam int WORDS = 4;                 // per cycle, as model/slice_vectors.py writes them

  // CLOCK
  real    period_ns;
  logic   clk;
  longint cycle;                            // number of the cycle under way

  initial begin
    period_ns = 1.1199;
    void'($value$plusargs("period_ns=%f", period_ns));
    cycle = 1;
    clk = 1'b1;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b1;
      cycle = cycle + 1;
    end
  end

  // DUT PORTS
  logic         rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic [95:0]  desc_data = '0;
  logic [15:0]  now = '0;
  logic         aging_enable = 1'b0;
  logic [15:0]  aging_timeout = '0;
  logic         flush_start = 1'b0;
  logic         flush_busy;
  logic         evict_valid;
  logic         evict_ready = 1'b0;
  logic [137:0] evict_data;
  logic         event_descriptor;
  logic         event_hit;
  logic         event_miss;
  logic         event_capacity;
  logic         event_aging;
  logic         event_saturation;
  logic         event_flush;
  logic         event_overflow;
  logic         event_drop;
  logic [11:0]  drop_packets;
  logic [19:0]  drop_bytes;
  logic         event_write;
  logic [3:0]   write_latency;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  flow_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .now             (now),
    .aging_enable    (aging_enable),
    .aging_timeout   (aging_timeout),
    .flush_start     (flush_start),
    .flush_busy      (flush_busy),
    .evict_valid     (evict_valid),
    .evict_ready     (evict_ready),
    .evict_data      (evict_data),
    .event_descriptor(event_descriptor),
    .event_hit       (event_hit),
    .event_miss      (event_miss),
    .event_capacity  (event_capacity),
    .event_aging     (event_aging),
    .event_saturation(event_saturation),
    .event_flush     (event_flush),
    .event_overflow  (event_overflow),
    .event_drop      (event_drop),
    .drop_packets    (drop_packets),
    .drop_bytes      (drop_bytes),
    .event_write     (event_write),
    .write_latency   (write_latency),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CASE FILE
  // A run takes one case or several joined by commas, back to back, each from its own reset.
  logic [137:0] vectors [WORDS * MAX_CYCLES];
  string        case_dir = "tests/cases";
  string        case_list;
  string        case_names [$];
  string        case_name;
  string        case_path;
  int           cycles = 0;
  longint       first_cycle = 1;            // cycle in which the case's first line is presented

  // COMPARE
  // Outputs are checked a quarter period after the falling edge, once the inputs of the
  // cycle are applied.
  logic [137:0] control;
  logic [137:0] expected;
  logic [137:0] expected_data;
  logic [47:0]  seen;

  function automatic logic [47:0] port_word();
    return {drop_bytes, drop_packets, write_latency, event_write, event_drop, event_overflow,
            event_flush, event_saturation, event_aging, event_capacity, event_miss, event_hit,
            event_descriptor, evict_valid, flush_busy};
  endfunction

  function automatic string port_name(int bit_index);
    string names [11] = '{"flush_busy", "evict_valid", "event_descriptor", "event_hit",
                          "event_miss", "event_capacity", "event_aging", "event_saturation",
                          "event_flush", "event_overflow", "event_drop"};
    if (bit_index < 11)
      return names[bit_index];
    if (bit_index == 11)
      return "event_write";
    if (bit_index < 16)
      return "write_latency";
    if (bit_index < 28)
      return "drop_packets";
    return "drop_bytes";
  endfunction

  function automatic logic [19:0] field(logic [47:0] word, int bit_index);
    if (bit_index < 12)
      return 20'(word[bit_index]);
    if (bit_index < 16)
      return 20'(word[15:12]);
    if (bit_index < 28)
      return 20'(word[27:16]);
    return word[47:28];
  endfunction

  task automatic fail(string message);
    $error("case %s, cycle %0d (line %0d of %s): %s", case_name, cycle - first_cycle + 1,
           cycle - first_cycle + 3, case_path, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic check_outputs(int index);
    logic [47:0] mask;

    control = vectors[WORDS * index];
    expected = vectors[WORDS * index + 2];
    expected_data = vectors[WORDS * index + 3];
    if (!control[1])
      return;

    mask = 48'h0000_0000_0FFF;
    if (expected[11])
      mask[15:12] = 4'hF;
    if (expected[10])
      mask[47:16] = '1;
    seen = port_word();
    if (((seen ^ expected[47:0]) & mask) != '0) begin
      for (int bit_index = 0; bit_index < 48; bit_index++) begin
        if (mask[bit_index] && seen[bit_index] != expected[bit_index]) begin
          fail($sformatf("%s expected 'h%0h, seen 'h%0h", port_name(bit_index),
                         field(expected[47:0], bit_index), field(seen, bit_index)));
          return;
        end
      end
    end
    if (expected[1] && evict_data != expected_data)
      fail($sformatf("evict_data expected 'h%h, seen 'h%h", expected_data, evict_data));
  endtask

  // STIMULUS
  task automatic drive(int index);
    control = vectors[WORDS * index];
    rst_n = control[2];
    desc_valid = control[3];
    flush_start = control[4];
    evict_ready = control[5];
    aging_enable = control[6];
    now = control[22:7];
    aging_timeout = control[38:23];
    desc_data = vectors[WORDS * index + 1][95:0];
  endtask

  // Inputs change at the falling edge with blocking assignments, away from the rising edge
  // at which the clock-gated registers sample them.
  initial begin
    case_list = "buffer";
    void'($value$plusargs("case=%s", case_list));
    case_name = "";
    foreach (case_list[index]) begin
      if (case_list[index] == ",") begin
        case_names.push_back(case_name);
        case_name = "";
      end else
        case_name = {case_name, case_list[index]};
    end
    case_names.push_back(case_name);

    foreach (case_names[number]) begin
      if (number > 0)
        first_cycle = cycle + 1;
      case_name = case_names[number];
      case_path = {case_dir, "/slice_", case_name, ".hex"};
      for (int index = 0; index < WORDS * MAX_CYCLES; index++)
        vectors[index] = '0;
      $readmemh(case_path, vectors);
      cycles = 0;
      while (cycles < MAX_CYCLES && vectors[WORDS * cycles][0])
        cycles++;
      if (cycles == 0 || !vectors[WORDS * (cycles - 1)][39]) begin
        $error("%s is missing or cut short: %0d cycles read, the last without its end mark",
               case_path, cycles);
        $display("BENCH FAIL");
        $finish;
      end
      $display("case %s, %0d cycles from %s, clk period %.4f ns", case_name, cycles, case_path,
               period_ns);
      for (int index = 0; index < cycles; index++) begin
        @(negedge clk);
        drive(index);
        #(period_ns / 4.0);
        check_outputs(index);
      end
    end
    @(negedge clk);
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    wait (cycle > first_cycle + longint'(cycles) + 100);
    $error("watchdog: case %s passed %0d cycles", case_name, cycles + 100);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
