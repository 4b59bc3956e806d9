// Behavioural model of fakeram7_256x34 with the pins of its LEF and Liberty.
// A write replaces the stored word; a read updates the output, which holds
// between reads.
module fakeram7_256x34 (
  input             clk,
  input             ce_in,
  input             we_in,
  input  [7:0]      addr_in,
  input  [33:0]     wd_in,
  output reg [33:0] rd_out
);

  reg [33:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
