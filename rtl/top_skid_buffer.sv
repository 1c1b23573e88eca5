// Two-entry register slice whose ready to the sender comes straight from a flop.
module top_skid_buffer #(
  parameter int WIDTH = 138
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             skid_valid_next;
  logic             main_clk;
  logic             skid_clk;

  assign in_fire = in_valid && in_ready;
  assign main_free = !out_valid || out_ready;
  assign main_load = main_free && (skid_valid || in_fire);
  assign skid_load = in_fire && !main_free;

  // in_ready is high only while the skid entry is empty
  assign skid_valid_next = skid_valid ? !main_free : skid_load;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free)
        out_valid <= skid_valid || in_fire;
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // DATA
  clock_gate u_main_gate (
    .clk        (clk),
    .enable     (main_load),
    .test_enable(scan_en),
    .gated_clk  (main_clk)
  );

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
