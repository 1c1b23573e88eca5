`timescale 1ns/1ps
module reset_x_tb;

  localparam int DESCRIPTORS_PER_PORT = 6;   // one more than the ways of a set, so one capacity eviction
  localparam int RUN_CYCLES = 600;
  localparam int RING_LATE_CYCLES = 40;     // from the core's release to the first edge of ring_clk

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;

  always begin
    #0.56 clk = 1'b1;
    cycle++;
    #0.56 clk = 1'b0;
  end

  // A case may hold ring_clk stopped, from the start or after a rising edge
  bit ring_running;

  initial begin
    #3.7;
    forever begin
      wait (ring_running);
      #5.0 ring_clk = ~ring_clk;
    end
  end

  // DESIGN
  logic         rst_n;
  logic         ring_rst_n;
  logic         desc_valid [4];
  logic [95:0]  desc_data [4];
  logic [31:0]  time_base = 32'd4096;
  logic [5:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready = 1'b1;
  logic [255:0] axi_wdata;
  logic         axi_wvalid;
  logic         axi_wready = 1'b1;
  logic [5:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [5:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [5:0]   axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic         export_valid;
  logic [255:0] export_data;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [23:0]  scan_out;

  initial
    for (int port = 0; port < 4; port++) begin
      desc_valid[port] = 1'b0;
      desc_data[port] = '0;
    end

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
    .axi_rlast      (1'b1),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .export_valid   (export_valid),
    .export_ready   (1'b1),
    .export_data    (export_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (24'd0),
    .scan_out       (scan_out)
  );

  // FAR CONTROLLER
  // Reads return an unowned line, so a drain writes, except that every fourth read answers
  // SLVERR and sends its record out the export stream. One response of each kind at a time.
  logic [5:0] read_ids [$];
  logic [5:0] write_ids [$];
  int reads = 0;
  int writes = 0;
  int exports = 0;
  int responses = 0;

  always @(posedge clk) begin
    if (axi_rvalid && axi_rready)
      axi_rvalid <= 1'b0;
    if (axi_bvalid && axi_bready)
      axi_bvalid <= 1'b0;
    if (rst_n === 1'b1) begin
      if (axi_arvalid === 1'b1) begin
        read_ids.push_back(axi_arid);
        reads++;
      end
      if (axi_awvalid === 1'b1) begin
        write_ids.push_back(axi_awid);
        writes++;
      end
      if (export_valid === 1'b1)
        exports++;
    end
    if ((!axi_rvalid || axi_rready) && read_ids.size() > 0) begin
      axi_rvalid <= 1'b1;
      axi_rid <= read_ids.pop_front();
      axi_rresp <= responses % 4 == 3 ? 2'b10 : 2'b00;
      responses++;
    end
    if ((!axi_bvalid || axi_bready) && write_ids.size() > 0) begin
      axi_bvalid <= 1'b1;
      axi_bid <= write_ids.pop_front();
    end
  end

  // CONTROL OUTPUTS
  // Checked after every clk edge from the second edge of the core reset on, the edge from
  // which the interface specification has the port outputs low.
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int unknowns = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int ring_responses = 0;

  task automatic unknown(string name, logic [63:0] value);
    unknowns++;
    if (unknowns <= 20)
      $error("%s is unknown (%h) after clk edge %0d", name, value, cycle);
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(axi_arvalid)) unknown("axi_arvalid", 64'(axi_arvalid));
      if ($isunknown(axi_awvalid)) unknown("axi_awvalid", 64'(axi_awvalid));
      if ($isunknown(axi_wvalid)) unknown("axi_wvalid", 64'(axi_wvalid));
      if ($isunknown(axi_rready)) unknown("axi_rready", 64'(axi_rready));
      if ($isunknown(axi_bready)) unknown("axi_bready", 64'(axi_bready));
      if ($isunknown(export_valid)) unknown("export_valid", 64'(export_valid));
      if (axi_arvalid === 1'b1 && $isunknown(axi_arid)) unknown("axi_arid", 64'(axi_arid));
      if (axi_arvalid === 1'b1 && $isunknown(axi_araddr)) unknown("axi_araddr", 64'(axi_araddr));
      if (axi_awvalid === 1'b1 && $isunknown(axi_awid)) unknown("axi_awid", 64'(axi_awid));
      if (axi_awvalid === 1'b1 && $isunknown(axi_awaddr)) unknown("axi_awaddr", 64'(axi_awaddr));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", 64'(ring_out_valid));
      if (ring_out_valid === 1'b1)
        ring_responses++;
    end
  end

  // RING RESPONSES
  logic [31:0] ring_words [$];
  int          ring_errors = 0;

  always @(posedge ring_clk)
    if (ring_checked && ring_out_valid === 1'b1)
      ring_words.push_back(ring_out_data);

  // STIMULUS
  string   case_name;
  realtime data_time;                       // ring edge that sampled the last request's data word

  task automatic ring_word(logic valid, logic [31:0] word);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = word;
  endtask

  task automatic ring_access(bit write, logic [11:0] address, logic [31:0] value, output logic [1:0] status,
                             output logic [31:0] data);
    logic [31:0] header;
    header = {4'd1, write, 1'b0, 2'd0, 12'd0, address};
    ring_words.delete();
    ring_word(1'b1, header);
    ring_word(1'b1, value);
    @(posedge ring_clk);
    data_time = $realtime;
    ring_word(1'b0, 32'd0);
    for (int edges = 0; edges < 20 && ring_words.size() < 2; edges++)
      @(posedge ring_clk);
    status = 2'bxx;
    data = 'x;
    if (ring_words.size() != 2 || (ring_words[0] & ~32'h0300_0000) !== (header | 32'h0400_0000)) begin
      ring_errors++;
      $error("%s %h: response words %p", write ? "write" : "read", address, ring_words);
    end else begin
      status = ring_words[0][25:24];
      data = ring_words[1];
    end
  endtask

  task automatic ring_expect(logic [11:0] address, logic [31:0] expected);
    logic [1:0]  status;
    logic [31:0] data;
    ring_access(1'b0, address, 32'd0, status, data);
    if (status !== 2'd0 || data !== expected) begin
      ring_errors++;
      $error("register %h reads status %b data %h, expected status 0 data %h", address, status, data, expected);
    end
  endtask

  // Six flows in set 5 of every port, the sixth evicting the oldest, then a read of ID and a flush
  task automatic traffic();
    for (int flow = 0; flow < DESCRIPTORS_PER_PORT; flow++) begin
      @(negedge clk);
      for (int port = 0; port < 4; port++) begin
        desc_valid[port] = 1'b1;
        desc_data[port] = {8'd0, 8'h00, 16'd64, 48'(port * 16 + flow + 1), 8'h05, 8'h05};
      end
      @(negedge clk);
      for (int port = 0; port < 4; port++)
        desc_valid[port] = 1'b0;
      @(negedge clk);
    end

    // Read ID, then start a flush of every slice
    ring_word(1'b1, {4'd1, 1'b0, 1'b0, 2'd0, 12'd0, 12'h000});
    ring_word(1'b1, 32'd0);
    ring_word(1'b0, 32'd0);
    repeat (20) @(negedge ring_clk);
    ring_word(1'b1, {4'd1, 1'b1, 1'b0, 2'd0, 12'd0, 12'h004});
    ring_word(1'b1, 32'd2);
    ring_word(1'b0, 32'd0);
  endtask

  task automatic finish(bit passed);
    @(negedge clk);
    $display("core samples %0d, ring samples %0d, reads %0d, writes %0d, exports %0d, ring response words %0d, unknown %0d",
             core_samples, ring_samples, reads, writes, exports, ring_responses, unknowns);
    if (passed && unknowns == 0 && ring_errors == 0)
      $display("FOUR STATE PASS");
    else
      $error("FOUR STATE FAIL");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "both_clocks";
    ring_running = case_name != "ring_late";
    $display("case %s", case_name);
    case (case_name)
      "both_clocks": both_clocks();
      "ring_late":   ring_late();
      "ring_answer": ring_answer();
      default: begin
        $error("no case named %s", case_name);
        $finish;
      end
    endcase
  end

  // Both resets fall from unknown before the first edge of either clock
  task automatic both_clocks();
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    core_checked = 1'b1;
    @(posedge ring_clk);
    ring_checked = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    traffic();
    wait (cycle >= RUN_CYCLES);
    finish(reads > 0 && writes > 0 && exports > 0 && ring_responses >= 4);
  endtask

  // ring_clk runs again, with the ring reset held for four of its edges
  task automatic restart_ring();
    ring_running = 1'b1;
    @(posedge ring_clk);
    ring_checked = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic expect_reset_values();
    ring_expect(12'h000, 32'hCAFC_0001);
    ring_expect(12'h004, 32'h0000_0000);
    ring_expect(12'h00C, 32'h0000_FFFF);
    ring_expect(12'h018, 32'd20);
  endtask

  // The core leaves reset while ring_clk has not run, so the ring node is still unknown, and
  // later while the node, stopped with its clock, still holds a request that it raised before
  // both resets. The core must not act on a request of a node in reset, so every register
  // reads its reset value once the ring runs again. The simulator takes an unknown condition
  // as false, so in the first part the node's unknown request never reaches the registers,
  // and only the second part can show a core that takes such a request.
  task automatic ring_late();
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    core_checked = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RING_LATE_CYCLES) @(posedge clk);
    restart_ring();
    expect_reset_values();

    // a write of AGING_TIMEOUT, stopped at the ring edge at which the node raises its request
    ring_word(1'b1, {4'd1, 1'b1, 1'b0, 2'd0, 12'd0, 12'h00C});
    ring_word(1'b1, 32'h0000_1234);
    ring_word(1'b0, 32'd0);
    @(posedge ring_clk);
    #0.3;
    ring_running = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RING_LATE_CYCLES) @(posedge clk);
    restart_ring();
    expect_reset_values();

    traffic();
    repeat (RUN_CYCLES) @(posedge clk);
    finish(reads > 0 && writes > 0 && exports > 0 && ring_responses >= 20);
  endtask

  // RING ANSWER ACROSS A CORE RESET
  // The node stores the core's answer at the ring edge at which its synchronizer shows the
  // acknowledge. Simulation orders that edge against the clk edge at which a core reset clears
  // the core, so the ports cannot show an answer that changes close to it. These probes check
  // that the answer holds from the rise of the acknowledge to one clk period after every ring
  // edge at which the node may store it.
  localparam real CLK_PERIOD = 1.12;
  localparam int  ANSWER_STEPS = 28;

  wire        node_waiting = dut.u_ring_node.request;
  wire        node_acknowledge = dut.u_ring_node.acknowledge_sync;
  wire        core_acknowledge = dut.u_registers.acknowledge;
  wire [33:0] core_answer = {dut.u_registers.response_status, dut.u_registers.response_data};

  bit      probing = 1'b0;
  realtime answer_changed = 0.0;
  realtime acknowledge_rose = 0.0;
  realtime answer_stored = -100.0;
  int      stores = 0;
  int      unstable = 0;

  always @(core_answer) begin
    answer_changed = $realtime;
    if (probing && $realtime - answer_stored < CLK_PERIOD) begin
      unstable++;
      $error("core answer changed to %h %.3f ns after the ring node stored it", core_answer,
             $realtime - answer_stored);
    end
  end

  always @(posedge core_acknowledge)
    acknowledge_rose = $realtime;

  always @(posedge ring_clk)
    if (probing && node_waiting === 1'b1 && node_acknowledge === 1'b1) begin
      stores++;
      answer_stored = $realtime;
      if (answer_changed > acknowledge_rose) begin
        unstable++;
        $error("core answer changed %.3f ns before the ring node stored it, after the acknowledge rose",
               $realtime - answer_changed);
      end
    end

  // Edge A+2 of the last core reset, A being the first clk edge with rst_n low
  int      core_low_edges = 0;
  realtime clear_time;

  always @(posedge clk)
    if (rst_n === 1'b0) begin
      core_low_edges++;
      if (core_low_edges == 3)
        clear_time = $realtime;
    end else
      core_low_edges = 0;

  // A read of DESCRIPTORS of slice 0 after three descriptors, with rst_n falling at a later point
  // of each request. G is the first ring edge after clk edge A+2 and w the data word's edge; at
  // G-4 and G-3 the node stores an answer the core gave just before the reset.
  task automatic ring_answer();
    int around_clear[10];                   // steps by G-w, -1 to 8
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    core_checked = 1'b1;
    @(posedge ring_clk);
    ring_checked = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    probing = 1'b1;
    foreach (around_clear[index])
      around_clear[index] = 0;

    for (int step = 0; step < ANSWER_STEPS; step++) begin
      logic [1:0]  status;
      logic [31:0] data;
      longint      to_clear;
      for (int flow = 0; flow < 3; flow++) begin
        @(negedge clk);
        desc_valid[0] = 1'b1;
        desc_data[0] = {8'd0, 8'h10, 16'd64, 48'(1000 * step + flow + 1), 8'h07, 8'h07};
        @(negedge clk);
        desc_valid[0] = 1'b0;
      end
      repeat (20) @(posedge clk);

      @(posedge ring_clk);
      fork
        ring_access(1'b0, 12'h100, 32'd0, status, data);
        begin
          #(3.0 + 2.9 * step);
          @(negedge clk);
          rst_n = 1'b0;
          #80.0;
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      repeat (6) @(posedge clk);
      repeat (3) @(posedge ring_clk);

      to_clear = longint'($floor((clear_time - data_time) / 10.0)) + 1;
      around_clear[to_clear < -1 ? 0 : to_clear > 8 ? 9 : to_clear + 1]++;
      if (to_clear >= 5 ? {status, data} !== {2'd0, 32'd3}
                        : to_clear >= 3 ? {status, data} !== {2'd0, 32'd3} && {status, data} !== {2'd1, 32'd0}
                                        : {status, data} !== {2'd1, 32'd0}) begin
        ring_errors++;
        $error("read of DESCRIPTORS with G-w %0d answered status %b data %h", to_clear, status, data);
      end
    end

    $display("ring answers by G-w from -1: %p; %0d answers stored, %0d changes near a store", around_clear, stores,
             unstable);
    repeat (10) @(posedge clk);
    finish(around_clear[4] != 0 && around_clear[5] != 0 && stores != 0 && unstable == 0);
  endtask

endmodule
