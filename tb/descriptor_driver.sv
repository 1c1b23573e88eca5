module descriptor_driver (
  input  logic        clk,
  input  longint      cycle,
  output logic        valid,
  output logic [95:0] data
);

  // PENDING DESCRIPTORS
  logic [95:0] queued_data[$];
  int          queued_gap[$];             // idle cycles wanted before it
  longint      queued_at[$];              // exact edge, or -1 for the next free slot
  int          idle;
  bit          sent_last;
  bit          sent_before;
  int          errors;

  initial begin
    valid = 1'b0;
    data = '0;
    idle = 0;
    sent_last = 1'b0;
    sent_before = 1'b0;
    errors = 0;
  end

  function automatic void push(logic [63:0] fingerprint, logic [15:0] length, logic [7:0] flags, int gap = 0, longint at = -1);
    logic [7:0] reserved;
    reserved = 8'($urandom);
    queued_data.push_back({reserved, flags, length, fingerprint});
    queued_gap.push_back(gap);
    queued_at.push_back(at);
  endfunction

  function automatic bit busy();
    return queued_data.size() != 0;
  endfunction

  function automatic int pending();
    return queued_data.size();
  endfunction

  // DRIVE AT THE FALLING EDGE
  // A timed entry is presented at its own edge, so its spacing is the caller's duty.
  always @(negedge clk) begin
    longint next_edge;
    bit send;
    next_edge = cycle + 1;
    send = 1'b0;
    if (queued_data.size() != 0) begin
      if (queued_at[0] >= 0) begin
        if (queued_at[0] < next_edge) begin
          errors++;
          $display("ERROR descriptor driver: edge %0d of a timed descriptor has passed", queued_at[0]);
          void'(queued_data.pop_front());
          void'(queued_gap.pop_front());
          void'(queued_at.pop_front());
        end else
          send = queued_at[0] == next_edge;
      end else
        send = idle >= queued_gap[0] && !(sent_last && sent_before);
    end
    if (send) begin
      valid = 1'b1;
      data = queued_data.pop_front();
      void'(queued_gap.pop_front());
      void'(queued_at.pop_front());
      idle = 0;
    end else begin
      valid = 1'b0;
      data = {$urandom, $urandom, $urandom};
      idle++;
    end
    sent_before = sent_last;
    sent_last = send;
  end

endmodule
