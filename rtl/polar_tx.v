// polar_tx: digital polar transmit modulator, one transmit chain
module polar_tx #(
  parameter TAPS = 5
) (
  // clock and reset
  input         clk_tx,
  input         tx_rst_n,

  // front end
  input  [63:0] fe_data,
  input         fe_valid,

  // PA serializer
  output [11:0] pa_code,
  output        pa_valid,

  // DCO interface
  output [23:0] dco_fword,
  output        dco_valid,

  // AXI4-Lite
  input         aclk,
  input         aresetn,
  input  [11:0] s_axi_awaddr,
  input         s_axi_awvalid,
  output        s_axi_awready,
  input  [31:0] s_axi_wdata,
  input  [3:0]  s_axi_wstrb,
  input         s_axi_wvalid,
  output        s_axi_wready,
  output [1:0]  s_axi_bresp,
  output        s_axi_bvalid,
  input         s_axi_bready,
  input  [11:0] s_axi_araddr,
  input         s_axi_arvalid,
  output        s_axi_arready,
  output [31:0] s_axi_rdata,
  output [1:0]  s_axi_rresp,
  output        s_axi_rvalid,
  input         s_axi_rready,

  // test
  input         scan_clk,
  input         scan_mode,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  // clocks and resets
  wire clk_half;
  wire clk_tx_dp;
  wire clk_half_dp;
  wire clk_qtr_dp;
  wire aclk_root;
  wire rst_half;
  wire dp_rst_tx;
  wire dp_rst_half;
  wire dp_rst_qtr;
  wire tx_active;

  // settings shadows (clk_half)
  wire        cfg_tx_en;
  wire [6:0]  cfg_amp_delay;
  wire [6:0]  cfg_phase_delay;
  wire [15:0] cfg_env_gain;
  wire [15:0] cfg_phase_gain;
  wire        cfg_cap_start_toggle;
  wire [1:0]  cfg_flag_clear_toggle;

  // input store status (clk_qtr)
  wire in_overflow;
  wire in_underflow;

  // store to resampler
  wire [63:0] in_word;
  wire        in_word_take;
  wire [3:0]  in_frame_slot;
  wire        in_running;

  // datapath
  wire [63:0] rs_pair;
  wire        rs_pair_valid;
  wire [16:0] cd_amp;
  wire [15:0] cd_phase;
  wire        cd_valid;
  wire [16:0] al_amp;
  wire        al_amp_valid;
  wire [15:0] al_phase;
  wire        al_phase_valid;
  wire [71:0] ip_bundle;
  wire        ip_valid;

  // capture read handshake
  wire        cap_rd_req_toggle;
  wire        cap_rd_link_clear;
  wire [9:0]  cap_rd_index;
  wire        cap_rd_ack_toggle;
  wire [32:0] cap_rd_data;
  wire        cap_rd_err;
  wire        cap_busy;
  wire        cap_done;

  polar_tx_clkrst u_clkrst (
    .clk_tx       (clk_tx),
    .aclk         (aclk),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .tx_rst_n     (tx_rst_n),
    .cfg_tx_en    (cfg_tx_en),
    .clk_tx_root  (),
    .clk_half     (clk_half),
    .clk_qtr      (),
    .clk_tx_dp    (clk_tx_dp),
    .clk_half_dp  (clk_half_dp),
    .clk_qtr_dp   (clk_qtr_dp),
    .aclk_root    (aclk_root),
    .rst_half     (rst_half),
    .dp_rst_tx    (dp_rst_tx),
    .dp_rst_half  (dp_rst_half),
    .dp_rst_qtr   (dp_rst_qtr),
    .tx_active    (tx_active)
  );

  polar_tx_in u_in (
    .clk           (clk_qtr_dp),
    .rst           (dp_rst_qtr),
    .fe_data       (fe_data),
    .fe_valid      (fe_valid),
    .flag_clear_toggle (cfg_flag_clear_toggle),
    .overflow      (in_overflow),
    .underflow     (in_underflow),
    .word          (in_word),
    .word_take     (in_word_take),
    .frame_slot    (in_frame_slot),
    .running       (in_running)
  );

  polar_tx_rsmp #(.TAPS(TAPS)) u_rsmp (
    .clk           (clk_qtr_dp),
    .rst           (dp_rst_qtr),
    .word          (in_word),
    .word_take     (in_word_take),
    .frame_slot    (in_frame_slot),
    .running       (in_running),
    .pair          (rs_pair),
    .pair_valid    (rs_pair_valid)
  );

  polar_tx_cordic u_cordic (
    .clk           (clk_half_dp),
    .rst           (dp_rst_half),
    .pair          (rs_pair),
    .pair_valid    (rs_pair_valid),
    .amp           (cd_amp),
    .phase         (cd_phase),
    .valid         (cd_valid)
  );

  polar_tx_align u_align (
    .clk           (clk_half_dp),
    .rst           (dp_rst_half),
    .amp_delay     (cfg_amp_delay),
    .phase_delay   (cfg_phase_delay),
    .amp_in        (cd_amp),
    .phase_in      (cd_phase),
    .in_valid      (cd_valid),
    .amp_out       (al_amp),
    .amp_valid     (al_amp_valid),
    .phase_out     (al_phase),
    .phase_valid   (al_phase_valid)
  );

  polar_tx_phase u_phase (
    .clk           (clk_half_dp),
    .rst           (dp_rst_half),
    .gain          (cfg_phase_gain),
    .phase         (al_phase),
    .phase_valid   (al_phase_valid),
    .dco_fword     (dco_fword),
    .dco_valid     (dco_valid)
  );

  polar_tx_interp u_interp (
    .clk           (clk_half_dp),
    .rst           (dp_rst_half),
    .gain          (cfg_env_gain),
    .amp           (al_amp),
    .amp_valid     (al_amp_valid),
    .bundle        (ip_bundle),
    .bundle_valid  (ip_valid)
  );

  polar_tx_dsm u_dsm (
    .clk           (clk_tx_dp),
    .rst           (dp_rst_tx),
    .bundle        (ip_bundle),
    .bundle_valid  (ip_valid),
    .pa_code       (pa_code),
    .pa_valid      (pa_valid)
  );

  polar_tx_cap u_cap (
    .clk           (clk_half),
    .rst           (rst_half),
    .scan_en       (scan_en),
    .start_toggle  (cfg_cap_start_toggle),
    .stop          (dp_rst_half),
    .amp           (al_amp),
    .amp_valid     (al_amp_valid),
    .phase         (al_phase),
    .phase_valid   (al_phase_valid),
    .rd_req_toggle (cap_rd_req_toggle),
    .rd_link_clear (cap_rd_link_clear),
    .rd_index      (cap_rd_index),
    .rd_ack_toggle (cap_rd_ack_toggle),
    .rd_data       (cap_rd_data),
    .rd_err        (cap_rd_err),
    .busy          (cap_busy),
    .done          (cap_done)
  );

  polar_tx_regs u_regs (
    .aclk            (aclk_root),
    .aresetn         (aresetn),
    .scan_en         (scan_en),
    .clk_half        (clk_half),
    .rst_half        (rst_half),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .cfg_tx_en       (cfg_tx_en),
    .cfg_amp_delay   (cfg_amp_delay),
    .cfg_phase_delay (cfg_phase_delay),
    .cfg_env_gain    (cfg_env_gain),
    .cfg_phase_gain  (cfg_phase_gain),
    .cfg_cap_start_toggle   (cfg_cap_start_toggle),
    .cfg_flag_clear_toggle  (cfg_flag_clear_toggle),
    .tx_active       (tx_active),
    .in_overflow     (in_overflow),
    .in_underflow    (in_underflow),
    .cap_rd_req_toggle      (cap_rd_req_toggle),
    .cap_rd_link_clear      (cap_rd_link_clear),
    .cap_rd_index    (cap_rd_index),
    .cap_rd_ack_toggle      (cap_rd_ack_toggle),
    .cap_rd_data     (cap_rd_data),
    .cap_rd_err      (cap_rd_err),
    .cap_busy        (cap_busy),
    .cap_done        (cap_done)
  );

  // chains are stitched in the layout
  assign scan_out = 8'b0;

endmodule
