// Envelope interpolation by four and scaling to the modulator input
//
// Both the current and the previous amplitude are multiplied by the gain in
// the same cycle, so a gain change never mixes two gains in one sample. The
// four blends (4 - r) a[n-1] + r a[n] are then formed from the two products,
// shifted to 12 fraction bits and clamped below 62 code steps.
module polar_tx_interp (
  input             clk,
  input             rst,
  input      [15:0] gain,
  input      [16:0] amp,
  input             amp_valid,
  output reg [71:0] bundle,
  output reg        bundle_valid
);

  // products of both amplitudes
  reg [16:0] previous_amp;
  reg [32:0] previous_product;
  reg [32:0] current_product;
  reg        product_valid;

  always @(posedge clk) begin
    if (rst)
      previous_amp <= 17'd0;
    else
      previous_amp <= amp;
  end

  always @(posedge clk) begin
    previous_product <= {16'd0, previous_amp} * {17'd0, gain};
    current_product <= {16'd0, amp} * {17'd0, gain};
  end

  always @(posedge clk) begin
    if (rst)
      product_valid <= 1'b0;
    else
      product_valid <= amp_valid;
  end

  // blends in units of 2^-14 step, the first being four times the previous product
  wire [34:0] blend1 = {1'b0, previous_product, 1'b0} + {2'd0, previous_product} + {2'd0, current_product};
  wire [34:0] blend2 = {1'b0, previous_product, 1'b0} + {1'b0, current_product, 1'b0};
  wire [34:0] blend3 = {2'd0, previous_product} + {1'b0, current_product, 1'b0} + {2'd0, current_product};

  // clamp below 62 steps
  localparam [17:0] LIMIT = 18'd253951;

  wire [17:0] x0 = previous_product[32:30] != 3'd0 || previous_product[29:12] > LIMIT ? LIMIT : previous_product[29:12];
  wire [17:0] x1 = blend1[34:32] != 3'd0 || blend1[31:14] > LIMIT ? LIMIT : blend1[31:14];
  wire [17:0] x2 = blend2[34:32] != 3'd0 || blend2[31:14] > LIMIT ? LIMIT : blend2[31:14];
  wire [17:0] x3 = blend3[34:32] != 3'd0 || blend3[31:14] > LIMIT ? LIMIT : blend3[31:14];

  // bundle register, launched to the modulator
  always @(posedge clk) begin
    if (rst || !product_valid)
      bundle <= 72'd0;
    else
      bundle <= {x3, x2, x1, x0};
  end

  always @(posedge clk) begin
    if (rst)
      bundle_valid <= 1'b0;
    else
      bundle_valid <= product_valid;
  end

endmodule
