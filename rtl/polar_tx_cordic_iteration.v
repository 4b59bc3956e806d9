// One vectoring CORDIC iteration, rotating toward y = 0
module polar_tx_cordic_iteration #(
  parameter SHIFT = 0,
  parameter [19:0] ANGLE = 20'd0
) (
  input  [20:0] x,
  input  [20:0] y,
  input  [19:0] z,
  output [20:0] x_next,
  output [20:0] y_next,
  output [19:0] z_next
);

  wire signed [20:0] x_signed = x;
  wire signed [20:0] y_signed = y;
  wire [20:0] x_shifted = x_signed >>> SHIFT;
  wire [20:0] y_shifted = y_signed >>> SHIFT;
  wire rotate_down = ~y[20];

  assign x_next = rotate_down ? x + y_shifted : x - y_shifted;
  assign y_next = rotate_down ? y - x_shifted : y + x_shifted;
  assign z_next = rotate_down ? z + ANGLE : z - ANGLE;

endmodule
