// Two-flop synchronizer for one level signal
module sync_2ff (
  input      clk,
  input      d,
  output reg q
);

  reg first_stage;

  always @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
