// Payload store of the write-combining queue: three 32x46 register files side by side.
module queue_ram (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [4:0]   read_address,
  output logic [137:0] read_data,   // valid in the cycle after a read
  input  logic         write_enable,
  input  logic [4:0]   write_address,
  input  logic [137:0] write_data
);

  for (genvar part = 0; part < 3; part++) begin : g_part
    fakeregfile_32x46 u_macro (
      .rclk     (clk),
      .ren_in   (read_enable),
      .raddr_in (read_address),
      .rdata_out(read_data[46*part +: 46]),
      .wclk     (clk),
      .wen_in   (write_enable),
      .waddr_in (write_address),
      .wdata_in (write_data[46*part +: 46]),
      .wmask_in ({46{1'b1}})
    );
  end

endmodule
