module axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic [5:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic         wvalid,
  output logic         wready,
  output logic [5:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [5:0]   arid,
  input  logic [39:0]  araddr,
  input  logic         arvalid,
  output logic         arready,
  output logic [5:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  // SETTINGS
  int          read_latency;
  int          write_latency;
  int          jitter;                    // extra random latency, which reorders responses across IDs
  int          ar_stall_pct;
  int          aw_stall_pct;
  int          w_stall_pct;
  bit          ar_hold;
  int          read_error_pct;
  int          write_error_pct;
  logic [39:0] table_base;
  int          index_bits;

  // CONTENTS AND STATE
  typedef enum int {IDLE, READING, DECIDING, WRITING} line_state_t;

  logic [255:0] lines[longint];           // absent lines read as zero
  line_state_t  line_state[longint];
  logic [255:0] line_old[longint];        // what the last read of the line returned
  int           read_error_lines[longint];

  bit           read_busy[64];
  longint       read_line[64];
  longint       read_due[64];
  logic [1:0]   read_answer[64];
  bit           write_busy[64];
  bit           write_paired[64];
  longint       write_line[64];
  longint       write_due[64];
  logic [1:0]   write_answer[64];
  logic [255:0] write_data[64];
  int           aw_waiting[$];            // write IDs whose W has not arrived
  logic [255:0] w_waiting[$];

  bit           r_taken;
  bit           b_taken;

  // EPOCH FIGURES
  longint       reads;
  longint       writes;
  longint       read_errors;
  longint       write_errors;
  longint       lost_packets[logic [63:0]];
  longint       lost_bytes[logic [63:0]];
  logic [31:0]  lost_first[logic [63:0]];
  logic [31:0]  lost_last[logic [63:0]];
  logic [7:0]   lost_flags[logic [63:0]];
  longint       read_cycles[$];           // edge of every AR
  int           errors;

  // previous edge, for the stability checks
  bit           ar_waiting_ready;
  logic [45:0]  ar_held;
  bit           aw_waiting_ready;
  logic [45:0]  aw_held;
  bit           w_waiting_ready;
  logic [255:0] w_held;

  initial begin
    read_latency = 100;
    write_latency = 100;
    jitter = 0;
    ar_stall_pct = 0;
    aw_stall_pct = 0;
    w_stall_pct = 0;
    ar_hold = 1'b0;
    read_error_pct = 0;
    write_error_pct = 0;
    table_base = '0;
    index_bits = 20;
    errors = 0;
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b1;
    clear_port();
    clear_figures();
  end

  function automatic void complain(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR memory at edge %0d: %s", cycle, text);
  endfunction

  function automatic void clear_port();
    for (int id = 0; id < 64; id++) begin
      read_busy[id] = 1'b0;
      write_busy[id] = 1'b0;
      write_paired[id] = 1'b0;
    end
    line_state.delete();
    aw_waiting.delete();
    w_waiting.delete();
    r_taken = 1'b0;
    b_taken = 1'b0;
    ar_waiting_ready = 1'b0;
    aw_waiting_ready = 1'b0;
    w_waiting_ready = 1'b0;
  endfunction

  function automatic void clear_figures();
    reads = 0;
    writes = 0;
    read_errors = 0;
    write_errors = 0;
    lost_packets.delete();
    lost_bytes.delete();
    lost_first.delete();
    lost_last.delete();
    lost_flags.delete();
    read_cycles.delete();
    read_error_lines.delete();
  endfunction

  // Reads of absent keys are kept out of conditional expressions: there the simulator inserts the key.
  function automatic logic [255:0] line_at(longint line);
    logic [255:0] value;
    value = '0;
    if (lines.exists(line))
      value = lines[line];
    return value;
  endfunction

  function automatic longint first_line();
    return longint'(table_base >> 5);
  endfunction

  function automatic longint index_mask();
    int bits;
    bits = index_bits > 24 ? 24 : index_bits;
    return (64'd1 << bits) - 1;
  endfunction

  function automatic longint line_of(logic [63:0] fingerprint);
    return first_line() + (longint'(fingerprint[31:8]) & index_mask());
  endfunction

  function automatic bit earlier(logic [31:0] a, logic [31:0] b);
    return $signed(a - b) < 0;
  endfunction

  function automatic bit in_table(logic [39:0] address);
    longint index;
    index = longint'(address >> 5) - first_line();
    return address[4:0] == 5'd0 && index >= 0 && index <= index_mask();
  endfunction

  function automatic logic [1:0] error_answer(int percent);
    if (percent > 0 && $urandom_range(99) < percent)
      return $urandom_range(1) ? 2'b10 : 2'b11;
    return 2'b00;
  endfunction

  function automatic bit outstanding();
    for (int id = 0; id < 64; id++)
      if (read_busy[id] || write_busy[id])
        return 1'b1;
    return aw_waiting.size() != 0 || w_waiting.size() != 0;
  endfunction

  function automatic bit aw_without_w();
    return aw_waiting.size() != 0;
  endfunction

  // READ ADDRESS
  function automatic void take_read();
    longint line;
    if (!in_table(araddr))
      complain($sformatf("AR address %h is not a line of the table", araddr));
    if (read_busy[arid])
      complain($sformatf("read ID %0d reused before its R", arid));
    line = longint'(araddr >> 5);
    if (line_state.exists(line) && (line_state[line] == READING || line_state[line] == WRITING))
      complain($sformatf("AR to line %h while a transaction to it is in flight", araddr));
    line_state[line] = READING;
    read_busy[arid] = 1'b1;
    read_line[arid] = line;
    read_due[arid] = cycle + read_latency + (jitter > 0 ? $urandom_range(jitter) : 0);
    read_answer[arid] = error_answer(read_error_pct);
    reads++;
    read_cycles.push_back(cycle);
  endfunction

  function automatic void finish_read();
    longint line;
    line = read_line[rid];
    read_busy[rid] = 1'b0;
    if (rresp == 2'b00) begin
      line_state[line] = DECIDING;
      line_old[line] = rdata;
    end else begin
      line_state[line] = IDLE;
      read_errors++;
      if (read_error_lines.exists(line))
        read_error_lines[line] += 1;
      else
        read_error_lines[line] = 1;
    end
  endfunction

  // WRITE ADDRESS AND DATA
  function automatic void take_write_address();
    longint line;
    line = longint'(awaddr >> 5);
    if (!in_table(awaddr))
      complain($sformatf("AW address %h is not a line of the table", awaddr));
    if (write_busy[awid])
      complain($sformatf("write ID %0d reused before its B", awid));
    if (!line_state.exists(line) || line_state[line] != DECIDING)
      complain($sformatf("AW address %h is not that of the last AR answered for its line", awaddr));
    line_state[line] = WRITING;
    write_busy[awid] = 1'b1;
    write_paired[awid] = 1'b0;
    write_line[awid] = line;
    write_answer[awid] = error_answer(write_error_pct);
    aw_waiting.push_back(awid);
    writes++;
  endfunction

  function automatic void check_written(longint line, logic [255:0] value);
    logic [255:0] old;
    logic [63:0]  fingerprint;
    longint       packets;
    longint       bytes;
    old = '0;
    if (line_old.exists(line))
      old = line_old[line];
    fingerprint = value[63:0];
    if (value[232] !== 1'b1 || value[234:233] !== 2'b00 || value[255:235] !== '0)
      complain($sformatf("written line %h has owned %b, cause %b, top bits %h", line, value[232], value[234:233], value[255:235]));
    if (line_of(fingerprint) != line)
      complain($sformatf("line %h written with flow %h, whose line is %h", line, fingerprint, line_of(fingerprint)));
    if (old[232] && old[63:0] != fingerprint)
      complain($sformatf("line %h owned by %h written with flow %h", line, old[63:0], fingerprint));
    packets = longint'(value[103:64] - old[103:64]);
    bytes = longint'(value[159:104] - old[159:104]);
    if (packets < 1 || bytes < 64 * packets)
      complain($sformatf("line %h of flow %h grew by %0d packets and %0d bytes", line, fingerprint, packets, bytes));
    if (old[232] && (earlier(old[191:160], value[191:160]) || earlier(value[223:192], old[223:192]) || (old[231:224] & ~value[231:224]) != 0))
      complain($sformatf("line %h of flow %h lost its stamps or flags: %h to %h", line, fingerprint, old[231:160], value[231:160]));
  endfunction

  function automatic void pair_writes();
    while (aw_waiting.size() != 0 && w_waiting.size() != 0) begin
      int id;
      id = aw_waiting.pop_front();
      write_data[id] = w_waiting.pop_front();
      write_paired[id] = 1'b1;
      write_due[id] = cycle + write_latency + (jitter > 0 ? $urandom_range(jitter) : 0);
      check_written(write_line[id], write_data[id]);
    end
  endfunction

  function automatic void lose(logic [255:0] value, logic [255:0] old);
    logic [63:0] fingerprint;
    fingerprint = value[63:0];
    if (!lost_packets.exists(fingerprint)) begin
      lost_packets[fingerprint] = 0;
      lost_bytes[fingerprint] = 0;
      lost_first[fingerprint] = value[191:160];
      lost_last[fingerprint] = value[223:192];
      lost_flags[fingerprint] = 0;
    end
    lost_packets[fingerprint] += longint'(value[103:64] - old[103:64]);
    lost_bytes[fingerprint] += longint'(value[159:104] - old[159:104]);
    if (earlier(value[191:160], lost_first[fingerprint]))
      lost_first[fingerprint] = value[191:160];
    if (earlier(lost_last[fingerprint], value[223:192]))
      lost_last[fingerprint] = value[223:192];
    lost_flags[fingerprint] |= value[231:224];
  endfunction

  function automatic void finish_write();
    longint line;
    line = write_line[bid];
    write_busy[bid] = 1'b0;
    line_state[line] = IDLE;
    if (bresp == 2'b00)
      lines[line] = write_data[bid];
    else begin
      write_errors++;
      lose(write_data[bid], line_old[line]);
    end
  endfunction

  // SAMPLE AT THE RISING EDGE
  always @(posedge clk) begin
    if (!rst_n)
      clear_port();
    else begin
      if (ar_waiting_ready && !(arvalid === 1'b1 && {arid, araddr} === ar_held))
        complain("AR valid or payload changed before ARREADY");
      if (aw_waiting_ready && !(awvalid === 1'b1 && {awid, awaddr} === aw_held))
        complain("AW valid or payload changed before AWREADY");
      if (w_waiting_ready && !(wvalid === 1'b1 && wdata === w_held))
        complain("W valid or payload changed before WREADY");
      if ($isunknown({arvalid, awvalid, wvalid, rready, bready}))
        complain("AXI valid or ready unknown");
      if (arvalid && arready)
        take_read();
      if (awvalid && awready)
        take_write_address();
      if (wvalid && wready)
        w_waiting.push_back(wdata);
      pair_writes();
      if (rvalid && rready) begin
        finish_read();
        r_taken = 1'b1;
      end
      if (bvalid && bready) begin
        finish_write();
        b_taken = 1'b1;
      end
      ar_waiting_ready = arvalid && !arready;
      ar_held = {arid, araddr};
      aw_waiting_ready = awvalid && !awready;
      aw_held = {awid, awaddr};
      w_waiting_ready = wvalid && !wready;
      w_held = wdata;
    end
  end

  // DRIVE AT THE FALLING EDGE
  always @(negedge clk) begin
    if (!rst_n) begin
      arready = 1'b0;
      awready = 1'b0;
      wready = 1'b0;
      rvalid = 1'b0;
      bvalid = 1'b0;
    end else begin
      int chosen;
      arready = !ar_hold && $urandom_range(99) >= ar_stall_pct;
      awready = $urandom_range(99) >= aw_stall_pct;
      wready = $urandom_range(99) >= w_stall_pct;

      if (r_taken)
        rvalid = 1'b0;
      r_taken = 1'b0;
      if (!rvalid) begin
        chosen = -1;
        for (int id = 0; id < 64; id++)
          if (read_busy[id] && read_due[id] <= cycle && (chosen < 0 || read_due[id] < read_due[chosen]))
            chosen = id;
        if (chosen >= 0) begin
          rvalid = 1'b1;
          rid = 6'(chosen);
          rresp = read_answer[chosen];
          rdata = read_answer[chosen] == 2'b00 ? line_at(read_line[chosen]) : {8{$urandom}};
          read_due[chosen] = 64'h7fff_ffff_ffff_ffff;   // presented once
        end else begin
          rid = 6'($urandom);
          rdata = {8{$urandom}};
          rresp = 2'($urandom);
        end
      end

      if (b_taken)
        bvalid = 1'b0;
      b_taken = 1'b0;
      if (!bvalid) begin
        chosen = -1;
        for (int id = 0; id < 64; id++)
          if (write_busy[id] && write_paired[id] && write_due[id] <= cycle && (chosen < 0 || write_due[id] < write_due[chosen]))
            chosen = id;
        if (chosen >= 0) begin
          bvalid = 1'b1;
          bid = 6'(chosen);
          bresp = write_answer[chosen];
          write_due[chosen] = 64'h7fff_ffff_ffff_ffff;
        end else begin
          bid = 6'($urandom);
          bresp = 2'($urandom);
        end
      end
    end
  end

  // ARESETn clears the port at once
  always @(negedge rst_n) begin
    arready = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    rvalid = 1'b0;
    bvalid = 1'b0;
  end

endmodule
