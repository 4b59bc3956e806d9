// Delay line wrapper: 128 x 64 register file, WIDTH bits used
module mem_delay_line #(
  parameter WIDTH = 17
) (
  input              clk,
  input              write_enable,
  input  [6:0]       write_address,
  input  [WIDTH-1:0] write_data,
  input              read_enable,
  input  [6:0]       read_address,
  output [WIDTH-1:0] read_data
);

  wire [63:0] macro_read_data;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({{(64-WIDTH){1'b0}}, write_data}),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data)
  );

  assign read_data = macro_read_data[WIDTH-1:0];

endmodule
