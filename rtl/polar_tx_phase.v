// Phase difference to DCO frequency word
//
// Each phase sample is differenced with the previous one modulo one turn, then
// scaled by the gain in two multiply stages (two byte products, then their sum),
// rounded, saturated to 24 bits and registered at the port. The five stages
// after the phase line's read data register are fixed, because the DCO's
// two-point injection is matched to that latency.
module polar_tx_phase (
  input             clk,
  input             rst,
  input      [15:0] gain,
  input      [15:0] phase,
  input             phase_valid,
  output reg [23:0] dco_fword,
  output reg        dco_valid
);

  // wrapped difference
  reg [15:0] previous_phase;
  reg [15:0] delta;
  reg        delta_valid;

  always @(posedge clk) begin
    if (rst)
      previous_phase <= 16'd0;
    else
      previous_phase <= phase;
  end

  always @(posedge clk) begin
    delta <= phase - previous_phase;
  end

  // byte products, signed delta by unsigned gain
  wire [23:0] delta_wide = {{8{delta[15]}}, delta};
  wire [23:0] low_product = delta_wide * {16'd0, gain[7:0]};

  reg  [23:0] high_part;
  reg  [18:0] low_part;
  reg         product_valid;

  always @(posedge clk) begin
    high_part <= delta_wide * {16'd0, gain[15:8]};
    low_part <= low_product[23:5];
  end

  // sum, kept as the product over 32
  reg  [26:0] scaled;
  reg         scaled_valid;

  always @(posedge clk) begin
    scaled <= {high_part + {{8{low_part[18]}}, low_part[18:3]}, low_part[2:0]};
  end

  // round and saturate
  wire [25:0] rounded = scaled[26:1] + {25'd0, scaled[0]};
  wire        overflow = rounded[25:23] != 3'b000 && rounded[25:23] != 3'b111;

  reg  [23:0] fword;
  reg         fword_valid;

  always @(posedge clk) begin
    if (!overflow)
      fword <= rounded[23:0];
    else if (rounded[25])
      fword <= 24'h800000;
    else
      fword <= 24'h7fffff;
  end

  // valid pipeline
  always @(posedge clk) begin
    if (rst) begin
      delta_valid <= 1'b0;
      product_valid <= 1'b0;
      scaled_valid <= 1'b0;
      fword_valid <= 1'b0;
    end else begin
      delta_valid <= phase_valid;
      product_valid <= delta_valid;
      scaled_valid <= product_valid;
      fword_valid <= scaled_valid;
    end
  end

  // port register
  always @(posedge clk) begin
    if (rst || !fword_valid)
      dco_fword <= 24'd0;
    else
      dco_fword <= fword;
  end

  always @(posedge clk) begin
    if (rst)
      dco_valid <= 1'b0;
    else
      dco_valid <= fword_valid;
  end

endmodule
