// Test clock mux: select 1 takes the test clock
module clock_mux (
  input  func_clk,
  input  test_clk,
  input  select,
  output clk
);

  assign clk = select ? test_clk : func_clk;

endmodule
