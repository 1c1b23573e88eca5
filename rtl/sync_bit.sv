// Two-flop synchronizer for one level signal.
module sync_bit (
  input  logic clk,
  input  logic rst_n,           // synchronous, of the destination domain
  input  logic async_in,
  output logic sync_out
);

  logic meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      meta <= async_in;
      sync_out <= meta;
    end
  end

endmodule
