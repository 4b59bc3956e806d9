// Behavioural model of fakeregfile_128x64 with the pins of its LEF and Liberty
module fakeregfile_128x64 (
  input             wclk,
  input             wen_in,
  input  [6:0]      waddr_in,
  input  [63:0]     wdata_in,
  input  [63:0]     wmask_in,
  input             rclk,
  input             ren_in,
  input  [6:0]      raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:127];

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the word being written returns unknown data
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
