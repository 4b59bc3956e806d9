// Capture memory wrapper: 256 x 64 single-port SRAM, 33 bits used
module mem_capture (
  input         clk,
  input         enable,
  input         write_enable,
  input  [7:0]  address,
  input  [32:0] write_data,
  output [32:0] read_data
);

  wire [63:0] macro_read_data;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   ({31'b0, write_data}),
    .rd_out  (macro_read_data)
  );

  assign read_data = macro_read_data[32:0];

endmodule
