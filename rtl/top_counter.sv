// Wrapping 32-bit event counter on its own gated clock.
module top_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [31:0]           value
);

  logic counter_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (enable || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n)
      value <= 32'd0;
    else
      value <= value + 32'(step);
  end

endmodule
