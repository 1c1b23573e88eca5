// Valid bits, partial tags and update order of the 256 sets, one clock-gated group per set.
module slice_way_state (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic [7:0] read_set,
  output logic [3:0] read_valid,
  output logic [7:0] read_tags,
  output logic [5:0] read_order,
  input  logic       update,
  input  logic [7:0] update_set,
  input  logic [3:0] update_valid,    // the whole state of the set after the operation
  input  logic [7:0] update_tags,
  input  logic [5:0] update_order
);

  logic [1023:0] ways_valid;
  logic [2047:0] ways_tags;
  logic [1535:0] sets_order;

  // SET GROUPS
  // The partial tags and the order are not reset. Neither is read for a way until its valid
  // bit is set, and a full set has made each of its ways newest since the reset.
  for (genvar s = 0; s < 256; s++) begin : g_set
    logic       gated_clk;
    logic [3:0] valid_q;
    logic [7:0] tags_q;
    logic [5:0] order_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (reset | (update & (update_set == 8'(s)))),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset)
        valid_q <= 4'b0000;
      else
        valid_q <= update_valid;
    end

    always_ff @(posedge gated_clk) begin
      tags_q <= update_tags;
      order_q <= update_order;
    end

    assign ways_valid[4*s +: 4] = valid_q;
    assign ways_tags[8*s +: 8] = tags_q;
    assign sets_order[6*s +: 6] = order_q;
  end

  // READ
  assign read_valid = ways_valid[4*read_set +: 4];
  assign read_tags = ways_tags[8*read_set +: 8];
  assign read_order = sets_order[6*read_set +: 6];

endmodule
