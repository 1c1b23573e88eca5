module ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        in_valid,
  output logic [31:0] in_data,
  input  logic        out_valid,
  input  logic [31:0] out_data
);

  localparam logic [3:0] NODE = 4'd1;

  longint      redge;                     // rising edges of ring_clk so far
  longint      release_edge;              // first edge with ring_rst_n sampled high (R)
  longint      assert_edge;               // first edge with it sampled low (A)
  bit          in_reset;
  int          reset_edges;
  longint      pass_edge[$];              // words due on ring_out, and their edges
  logic [31:0] pass_word[$];
  bit          want_response;
  logic [31:0] want_header;
  longint      deadline;
  longint      lead_edge;                 // edges that sample the last access's lead word and header
  longint      header_edge;
  bit          header_seen;
  longint      data_edge;
  realtime     data_time;                 // when the last access's data word was sampled
  bit          response_done;
  bit          response_lost;
  logic [31:0] response_header;
  logic [31:0] response_data;
  bit          busy;
  int          errors;
  longint      accesses;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    redge = 0;
    release_edge = -1;
    assert_edge = -1;
    in_reset = 1'b0;
    reset_edges = 0;
    want_response = 1'b0;
    header_seen = 1'b0;
    header_edge = -2;
    response_done = 1'b0;
    response_lost = 1'b0;
    busy = 1'b0;
    errors = 0;
    accesses = 0;
  end

  function automatic void complain(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR ring at ring edge %0d: %s", redge, text);
  endfunction

  // A word due on ring_out at this edge, if any, is checked and taken off the list.
  function automatic bit check_pass();
    if (pass_edge.size() == 0 || pass_edge[0] != redge)
      return 1'b0;
    if (out_valid !== 1'b1 || out_data !== pass_word[0])
      complain($sformatf("word %h did not pass, ring_out shows valid %b data %h", pass_word[0], out_valid, out_data));
    void'(pass_edge.pop_front());
    void'(pass_word.pop_front());
    return 1'b1;
  endfunction

  // RING OUTPUT MONITOR
  always @(posedge ring_clk) begin
    redge++;
    if (redge == header_edge + 1)
      data_time = $realtime;
    if (!ring_rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_edges = 0;
        assert_edge = redge;
      end
      reset_edges++;

      // The node works on until it is cleared at edge A+2, so words it took up to edge A+1
      // still pass, and from A+3 on ring_out is quiet. A response may be cut off meanwhile.
      if (reset_edges <= 3)
        void'(check_pass());
      else if (out_valid !== 1'b0)
        complain("ring_out_valid high during the ring reset");
      if (reset_edges >= 3) begin
        pass_edge.delete();
        pass_word.delete();
      end
      if (want_response) begin
        want_response = 1'b0;
        response_lost = 1'b1;
        response_done = 1'b1;
      end
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        release_edge = redge;
      end
      if ($isunknown(out_valid))
        complain("ring_out_valid unknown");
      if (!check_pass()) begin
        if (want_response && header_seen && redge == data_edge) begin
          if (out_valid !== 1'b1)
            complain("response header without its data word");
          response_data = out_data;
          want_response = 1'b0;
          response_done = 1'b1;
        end else if (out_valid === 1'b1) begin
          if (want_response && !header_seen) begin
            response_header = out_data;
            header_seen = 1'b1;
            data_edge = redge + 1;
            if ((out_data & ~32'h0300_0000) !== (want_header | 32'h0400_0000) || out_data[25:24] == 2'd2)
              complain($sformatf("response header %h to request %h", out_data, want_header));
          end else
            complain($sformatf("unexpected word %h on ring_out", out_data));
        end
      end
      if (want_response && !header_seen && redge > deadline) begin
        complain($sformatf("no response to %h within 16 ring cycles of its data word", want_header));
        want_response = 1'b0;
        response_done = 1'b1;
      end
    end
  end

  // ACCESSES
  task automatic drive_word(bit valid, logic [31:0] word);
    @(negedge ring_clk);
    in_valid = valid;
    in_data = valid ? word : $urandom;
  endtask

  // When a ring reset takes the response, response_lost is set.
  // A leading word, when given, goes one cycle ahead of the header; it must be ignored.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] value,
                        output logic [31:0] result, output logic [1:0] status,
                        input bit lead = 1'b0, input logic [31:0] lead_word = 32'h0);
    logic [31:0] header;
    while (busy)
      @(posedge ring_clk);
    busy = 1'b1;
    header = {NODE, write, 1'b0, 2'b00, 12'h000, address};
    lead_edge = -1;
    if (lead) begin
      drive_word(1'b1, lead_word);
      lead_edge = redge + 1;
    end
    drive_word(1'b1, header);
    header_edge = redge + 1;
    drive_word(1'b1, write ? value : $urandom);
    want_header = header;
    header_seen = 1'b0;
    response_done = 1'b0;
    response_lost = 1'b0;
    deadline = redge + 1 + 16;
    want_response = 1'b1;
    drive_word(1'b0, 32'h0);
    while (!response_done)
      @(posedge ring_clk);
    accesses++;
    result = response_data;
    status = response_header[25:24];
    if (!response_lost && write && status == 2'd0 && response_data !== 32'h0)
      complain($sformatf("write response to %h carries data %h", address, response_data));
    busy = 1'b0;
  endtask

  // A word for another node, expected on ring_out one ring cycle later
  task automatic drive_passing(logic [31:0] word);
    drive_word(1'b1, word);
    pass_edge.push_back(redge + 2);
    pass_word.push_back(word);
  endtask

  // Pairs for other nodes, back to back
  task automatic pass_pairs(int count, bit spaced);
    while (busy)
      @(posedge ring_clk);
    busy = 1'b1;
    for (int pair = 0; pair < count; pair++) begin
      logic [31:0] header;
      logic [31:0] value;
      header = $urandom;
      if (header[31:28] == NODE)
        header[26] = 1'b1;                // a response addressed to this node passes too
      value = $urandom;
      drive_passing(header);
      drive_passing(value);
      if (spaced)
        repeat ($urandom_range(3)) drive_word(1'b0, 32'h0);
    end
    drive_word(1'b0, 32'h0);
    while (pass_edge.size() != 0)
      @(posedge ring_clk);
    busy = 1'b0;
  endtask

endmodule
