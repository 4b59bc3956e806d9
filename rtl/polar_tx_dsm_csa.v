// Carry-save adder modulo 2^WIDTH
module polar_tx_dsm_csa #(
  parameter WIDTH = 12
) (
  input  [WIDTH-1:0] a,
  input  [WIDTH-1:0] b,
  input  [WIDTH-1:0] c,
  output [WIDTH-1:0] sum,
  output [WIDTH-1:0] carry
);

  wire [WIDTH-2:0] majority;

  // the carry out of the top bit is dropped
  assign sum = a ^ b ^ c;
  assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
  assign carry = {majority, 1'b0};

endmodule
