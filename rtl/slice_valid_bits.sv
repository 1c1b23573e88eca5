// Valid bits of the slice's 1,024 records, one clock-gated group of four per set.
module slice_valid_bits (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic [7:0] read_set,
  output logic [3:0] read_ways,
  input  logic       update,
  input  logic [7:0] update_set,
  input  logic [3:0] update_ways      // all four bits of the set after the operation
);

  logic [1023:0] ways_valid;

  // SET GROUPS
  for (genvar s = 0; s < 256; s++) begin : g_set
    logic       gated_clk;
    logic [3:0] ways_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (reset | (update & (update_set == 8'(s)))),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset)
        ways_q <= 4'b0000;
      else
        ways_q <= update_ways;
    end

    assign ways_valid[4*s +: 4] = ways_q;
  end

  // READ
  assign read_ways = ways_valid[4*read_set +: 4];

endmodule
