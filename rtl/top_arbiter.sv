// Round-robin choice of one slice partial per cycle.
module top_arbiter (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   evict_valid,
  output logic [3:0]   evict_grant,
  input  logic [543:0] evict_data,      // slice s at bits 136s+135 to 136s

  output logic         out_valid,
  input  logic         out_ready,
  output logic [135:0] out_data         // partial without its cause
);

  logic [1:0]   pointer;                // slice searched first
  logic [1:0]   winner;
  logic         found;
  logic [1:0]   candidate;

  // SEARCH FROM POINTER
  always_comb begin
    found = 1'b0;
    winner = pointer;
    for (int step = 0; step < 4; step++) begin
      candidate = pointer + 2'(step);
      if (!found && evict_valid[candidate]) begin
        found = 1'b1;
        winner = candidate;
      end
    end
  end

  assign out_valid = found;

  always_comb begin
    evict_grant = '0;
    evict_grant[winner] = found && out_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pointer <= 2'd0;
    else if (found && out_ready)
      pointer <= winner + 2'd1;
  end

  assign out_data = evict_data[136*winner +: 136];

endmodule
