// Polar conversion of the resampler stream, one sample per clk_half cycle.
// A toggle that is 0 in every cycle starting on a clk_qtr edge picks the
// earlier sample of the resampler pair at the end of that cycle and the later
// one at the end of the next. Each sample is folded into the right half-plane
// and rotated onto the x axis by 16 iterations, two or three per stage, and
// the last stage scales x by the inverse CORDIC gain.
module polar_tx_cordic (
  input             clk,
  input             rst,
  input      [63:0] pair,
  input             pair_valid,
  output reg [16:0] amp,
  output reg [15:0] phase,
  output reg        valid
);

  // pair select
  reg        second_half;
  reg [31:0] sample;
  reg        sample_valid;

  always @(posedge clk) begin
    if (rst) begin
      second_half <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      second_half <= ~second_half;
      sample_valid <= pair_valid;
    end
  end

  always @(posedge clk) begin
    sample <= second_half ? pair[63:32] : pair[31:0];
  end

  // fold into the right half-plane
  wire [15:0] in_i = sample[15:0];
  wire [15:0] in_q = sample[31:16];
  wire        left = in_i[15];
  wire [20:0] i_scaled = {{2{in_i[15]}}, in_i, 3'b000};
  wire [20:0] q_scaled = {{2{in_q[15]}}, in_q, 3'b000};

  wire [20:0] x_chain [0:16];
  wire [20:0] y_chain [0:16];
  wire [19:0] z_chain [0:16];
  wire        valid_chain [0:16];

  assign x_chain[0] = left ? 21'd0 - i_scaled : i_scaled;
  assign y_chain[0] = left ? 21'd0 - q_scaled : q_scaled;
  assign z_chain[0] = left ? 20'h80000 : 20'h00000;
  assign valid_chain[0] = sample_valid;

  // Angles are round(2^20 atan(2^-i) / 2 pi). Stages end after iterations
  // 1, 4, 7, 10 and 13, and the output registers close the last one.
  localparam [16*20-1:0] ANGLES = {
    20'd5, 20'd10, 20'd20, 20'd41, 20'd81, 20'd163, 20'd326, 20'd652,
    20'd1304, 20'd2607, 20'd5213, 20'd10417, 20'd20753, 20'd40884, 20'd77376, 20'd131072
  };
  localparam [15:0] STAGE_ENDS = 16'b0010_0100_1001_0010;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_iteration
      wire [20:0] x_next;
      wire [20:0] y_next;
      wire [19:0] z_next;

      polar_tx_cordic_iteration #(
        .SHIFT (i),
        .ANGLE (ANGLES[20*i +: 20])
      ) u_iteration (
        .x      (x_chain[i]),
        .y      (y_chain[i]),
        .z      (z_chain[i]),
        .x_next (x_next),
        .y_next (y_next),
        .z_next (z_next)
      );

      if (STAGE_ENDS[i]) begin : g_register
        reg [20:0] x_stage;
        reg [20:0] y_stage;
        reg [19:0] z_stage;
        reg        valid_stage;

        always @(posedge clk) begin
          x_stage <= x_next;
          y_stage <= y_next;
          z_stage <= z_next;
        end

        always @(posedge clk) begin
          if (rst) begin
            valid_stage <= 1'b0;
          end else begin
            valid_stage <= valid_chain[i];
          end
        end

        assign x_chain[i+1] = x_stage;
        assign y_chain[i+1] = y_stage;
        assign z_chain[i+1] = z_stage;
        assign valid_chain[i+1] = valid_stage;
      end else begin : g_through
        assign x_chain[i+1] = x_next;
        assign y_chain[i+1] = y_next;
        assign z_chain[i+1] = z_next;
        assign valid_chain[i+1] = valid_chain[i];
      end
    end
  endgenerate

  // gain correction and rounding
  wire [35:0] amp_scaled = {15'd0, x_chain[16]} * 36'd19898 + 36'd131072;

  always @(posedge clk) begin
    amp <= amp_scaled[34:18];
    phase <= z_chain[16][19:4] + {15'd0, z_chain[16][3]};
  end

  always @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_chain[16];
    end
  end

endmodule
