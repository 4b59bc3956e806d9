// Settings shadows in clk_half, the receiving end of the settings handshake
//
// A change of the request toggle loads the whole held set into the shadows.
// The capture start and flag-clear toggles of the set are compared with the
// last ones received, and a difference flips the matching output toggle. The
// acknowledge follows two cycles after the load, so that the capture unit has
// taken a new start before the aclk side sees the transfer end.
module polar_tx_regs_shadow (
  input             clk,
  input             rst,
  input             link_clear,
  input             request_toggle,
  input             held_tx_en,
  input      [6:0]  held_amp_delay,
  input      [6:0]  held_phase_delay,
  input      [15:0] held_env_gain,
  input      [15:0] held_phase_gain,
  input             held_cap_start_toggle,
  input      [1:0]  held_flag_clear_toggle,
  output reg        ack_toggle,
  output reg        cfg_tx_en,
  output reg [6:0]  cfg_amp_delay,
  output reg [6:0]  cfg_phase_delay,
  output reg [15:0] cfg_env_gain,
  output reg [15:0] cfg_phase_gain,
  output reg        cfg_cap_start_toggle,
  output reg [1:0]  cfg_flag_clear_toggle
);

  // synchronizers
  wire clear_sync;
  wire request_sync;

  sync_2ff u_sync_clear (
    .clk (clk),
    .d   (link_clear),
    .q   (clear_sync)
  );

  sync_2ff u_sync_request (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  // receive
  // The shadows return to their reset values while either side is in reset,
  // and no request is taken until the aclk side has left its own clear.
  wire      receive_clear = rst | clear_sync;
  reg [1:0] settle;
  reg       start_seen;
  reg [1:0] flag_clear_seen;
  wire      load = (request_sync != ack_toggle) & (settle == 2'd0);

  always @(posedge clk) begin
    if (receive_clear) begin
      ack_toggle <= 1'b0;
      settle <= 2'd0;
      start_seen <= 1'b0;
      flag_clear_seen <= 2'b0;
      cfg_tx_en <= 1'b0;
      cfg_amp_delay <= 7'd0;
      cfg_phase_delay <= 7'd0;
      cfg_env_gain <= 16'h7A00;
      cfg_phase_gain <= 16'h4000;
    end else if (load) begin
      settle <= 2'd1;
      start_seen <= held_cap_start_toggle;
      flag_clear_seen <= held_flag_clear_toggle;
      cfg_tx_en <= held_tx_en;
      cfg_amp_delay <= held_amp_delay;
      cfg_phase_delay <= held_phase_delay;
      cfg_env_gain <= held_env_gain;
      cfg_phase_gain <= held_phase_gain;
    end else if (settle == 2'd1) begin
      settle <= 2'd2;
    end else if (settle == 2'd2) begin
      settle <= 2'd0;
      ack_toggle <= !ack_toggle;
    end
  end

  // output toggles
  // These clear only with the clk_half reset, together with their readers, so
  // that a bus reset alone never looks like a start or a flag clear.
  always @(posedge clk) begin
    if (rst) begin
      cfg_cap_start_toggle <= 1'b0;
      cfg_flag_clear_toggle <= 2'b0;
    end else if (load && !clear_sync) begin
      cfg_cap_start_toggle <= cfg_cap_start_toggle ^ held_cap_start_toggle ^ start_seen;
      cfg_flag_clear_toggle <= cfg_flag_clear_toggle ^ held_flag_clear_toggle ^ flag_clear_seen;
    end
  end

endmodule
