module export_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         valid,
  input  logic [255:0] data,
  output logic         ready
);

  int           ready_pct;                // chance of ready in a cycle
  bit           hold;                     // ready low until cleared
  logic [255:0] received[$];
  int           errors;
  bit           waiting;
  logic [255:0] held;

  initial begin
    ready_pct = 100;
    hold = 1'b0;
    errors = 0;
    waiting = 1'b0;
    held = '0;
    ready = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n)
      waiting = 1'b0;
    else begin
      if ($isunknown(valid)) begin
        errors++;
        $display("ERROR export at edge %0d: export_valid unknown", cycle);
      end
      if (waiting && !(valid === 1'b1 && data === held)) begin
        errors++;
        if (errors <= 20)
          $display("ERROR export at edge %0d: record withdrawn or changed before export_ready", cycle);
      end
      if (valid && ready)
        received.push_back(data);
      waiting = valid && !ready;
      held = data;
    end
  end

  always @(negedge clk)
    ready = !hold && $urandom_range(99) < ready_pct;

endmodule
