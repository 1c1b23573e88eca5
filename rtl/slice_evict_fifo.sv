// Eviction FIFO of four partial records, head first at the port.
module slice_evict_fifo (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         push,
  input  logic [137:0] push_data,
  output logic         evict_valid,
  input  logic         evict_ready,
  output logic [137:0] evict_data,
  output logic [2:0]   count,
  output logic         full_next,       // four records after this edge
  output logic         flush_next       // a flush record is held after this edge
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] entry_valid;        // filled from entry 0 upward
  logic [137:0]     entry [DEPTH];
  logic             pop;
  logic [2:0]       count_next;

  assign pop = entry_valid[0] & evict_ready;
  assign evict_valid = entry_valid[0];
  assign evict_data = entry[0];

  always_comb begin
    count = 3'd0;
    for (int i = 0; i < DEPTH; i++)
      count = count + {2'd0, entry_valid[i]};
  end

  assign count_next = count + {2'd0, push} - {2'd0, pop};
  assign full_next = count_next == 3'(DEPTH);

  always_comb begin
    flush_next = push & (push_data[137:136] == 2'd3);
    for (int i = 0; i < DEPTH; i++)
      if (i > 0 || !pop)
        flush_next = flush_next | (entry_valid[i] & (entry[i][137:136] == 2'd3));
  end

  // ENTRIES
  // The clock gates open for every entry that may shift or fill, whatever evict_ready says,
  // because the ready comes late from the top. Both next values are formed first, so the
  // pop selects between them in the last step.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         may_shift;
    logic         gated_clk;
    logic [137:0] entry_q;
    logic [137:0] after_pop;
    logic [137:0] without_pop;

    if (i < DEPTH - 1) begin : g_shift
      assign may_shift = entry_valid[0] & entry_valid[i+1];
      assign after_pop = entry_valid[i+1] ? entry[i+1] : push_data;
    end else begin : g_last
      assign may_shift = 1'b0;
      assign after_pop = push_data;
    end

    assign without_pop = (push & (count == 3'(i))) ? push_data : entry_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (may_shift | (push & ((count == 3'(i)) | (count == 3'(i + 1))))),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_q <= pop ? after_pop : without_pop;
    end

    assign entry[i] = entry_q;

    always_ff @(posedge clk) begin
      if (reset)
        entry_valid[i] <= 1'b0;
      else
        entry_valid[i] <= count_next > 3'(i);
    end
  end

endmodule
