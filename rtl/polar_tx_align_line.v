// One delay line of 0 to 127 samples
//
// Every valid sample is written at the write address, and the read address
// trails it by the delay, so a delay of 1 to 127 never reads the word being
// written. A delay of 0 skips the memory through two registers, which match the
// memory read and its output register. The fill count marks the first delay
// samples after a clear invalid, and a new delay setting clears the line.
module polar_tx_align_line #(
  parameter WIDTH = 17
) (
  input              clk,
  input              rst,
  input  [6:0]       delay,
  input  [WIDTH-1:0] in_data,
  input              in_valid,
  output [WIDTH-1:0] out_data,
  output             out_valid
);

  // addresses and fill count
  reg  [6:0] write_address;
  reg  [6:0] read_address;
  reg  [6:0] line_delay;
  reg  [6:0] fill;

  wire [6:0] next_write_address = write_address + {6'd0, in_valid};
  wire       bypass = line_delay == 7'd0;
  wire       sample_valid = in_valid && fill >= line_delay;

  always @(posedge clk) begin
    if (rst) begin
      write_address <= 7'd0;
      read_address <= 7'd0 - delay;
    end else begin
      write_address <= next_write_address;
      read_address <= next_write_address - delay;
    end
  end

  always @(posedge clk) begin
    line_delay <= delay;
  end

  always @(posedge clk) begin
    if (rst || delay != line_delay)
      fill <= 7'd0;
    else if (in_valid && fill != 7'd127)
      fill <= fill + 7'd1;
  end

  // memory
  wire [WIDTH-1:0] memory_data;

  mem_delay_line #(
    .WIDTH (WIDTH)
  ) u_memory (
    .clk           (clk),
    .write_enable  (in_valid),
    .write_address (write_address),
    .write_data    (in_data),
    .read_enable   (in_valid && !bypass),
    .read_address  (read_address),
    .read_data     (memory_data)
  );

  // read data and bypass registers
  reg [WIDTH-1:0] read_data;
  reg [WIDTH-1:0] bypass_early;
  reg [WIDTH-1:0] bypass_late;
  reg             bypass_taken;
  reg             bypass_out;
  reg             valid_taken;
  reg             valid_out;

  always @(posedge clk) begin
    read_data <= memory_data;
    bypass_early <= in_data;
    bypass_late <= bypass_early;
  end

  always @(posedge clk) begin
    if (rst) begin
      bypass_taken <= 1'b0;
      bypass_out <= 1'b0;
      valid_taken <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      bypass_taken <= bypass;
      bypass_out <= bypass_taken;
      valid_taken <= sample_valid;
      valid_out <= valid_taken;
    end
  end

  // invalid samples carry 0
  assign out_data = !valid_out ? {WIDTH{1'b0}} : (bypass_out ? bypass_late : read_data);
  assign out_valid = valid_out;

endmodule
