// AXI4-Lite slave, register file and the aclk ends of the clk_half handshakes
//
// The slave serves one transfer at a time, a write first when a write and a
// read wait together. Every change to the settings is sent to the clk_half
// shadows as one held set under a toggle handshake, and a write during a
// transfer marks the set dirty so that another transfer follows. Capture reads
// fetch a pair from the capture unit under a second toggle handshake.
module polar_tx_regs (
  input             aclk,
  input             aresetn,
  input             scan_en,
  input             clk_half,
  input             rst_half,

  input      [11:0] s_axi_awaddr,
  input             s_axi_awvalid,
  output reg        s_axi_awready,
  input      [31:0] s_axi_wdata,
  input      [3:0]  s_axi_wstrb,
  input             s_axi_wvalid,
  output reg        s_axi_wready,
  output reg [1:0]  s_axi_bresp,
  output reg        s_axi_bvalid,
  input             s_axi_bready,
  input      [11:0] s_axi_araddr,
  input             s_axi_arvalid,
  output reg        s_axi_arready,
  output reg [31:0] s_axi_rdata,
  output reg [1:0]  s_axi_rresp,
  output reg        s_axi_rvalid,
  input             s_axi_rready,

  output            cfg_tx_en,
  output     [6:0]  cfg_amp_delay,
  output     [6:0]  cfg_phase_delay,
  output     [15:0] cfg_env_gain,
  output     [15:0] cfg_phase_gain,
  output            cfg_cap_start_toggle,
  output     [1:0]  cfg_flag_clear_toggle,

  input             tx_active,
  input             in_overflow,
  input             in_underflow,

  output reg        cap_rd_req_toggle,
  output            cap_rd_link_clear,
  output     [9:0]  cap_rd_index,
  input             cap_rd_ack_toggle,
  input      [32:0] cap_rd_data,
  input             cap_rd_err,
  input             cap_busy,
  input             cap_done
);

  localparam RESPONSE_OKAY   = 2'b00;
  localparam RESPONSE_SLVERR = 2'b10;

  localparam ID_VALUE = 32'h50540001;

  // word addresses
  localparam ADDRESS_ID          = 10'h000;
  localparam ADDRESS_CTRL        = 10'h001;
  localparam ADDRESS_AMP_DELAY   = 10'h002;
  localparam ADDRESS_PHASE_DELAY = 10'h003;
  localparam ADDRESS_ENV_GAIN    = 10'h004;
  localparam ADDRESS_PHASE_GAIN  = 10'h005;
  localparam ADDRESS_STATUS      = 10'h006;
  localparam ADDRESS_CAP_CTRL    = 10'h008;
  localparam ADDRESS_CAP_INDEX   = 10'h009;
  localparam ADDRESS_CAP_AMP     = 10'h00A;
  localparam ADDRESS_CAP_PHASE   = 10'h00B;

  // bus reset
  // The reset is held for 16 cycles after the synchronized aresetn rises, which
  // is longer than a round trip through either handshake. A bus reset that the
  // synchronizer catches therefore always clears the clk_half ends as well.
  wire      aresetn_sync;
  reg [3:0] reset_count;

  sync_2ff u_sync_aresetn (
    .clk (aclk),
    .d   (aresetn),
    .q   (aresetn_sync)
  );

  always @(posedge aclk) begin
    if (!aresetn_sync) begin
      reset_count <= 4'd0;
    end else if (reset_count != 4'd15) begin
      reset_count <= reset_count + 4'd1;
    end
  end

  wire rst_aclk = !aresetn_sync | (reset_count != 4'd15);

  // status synchronizers
  wire tx_reset_sync;
  wire tx_active_sync;
  wire cap_busy_sync;
  wire cap_done_sync;
  wire overflow_sync;
  wire underflow_sync;

  sync_2ff u_sync_tx_reset (
    .clk (aclk),
    .d   (rst_half),
    .q   (tx_reset_sync)
  );

  sync_2ff u_sync_tx_active (
    .clk (aclk),
    .d   (tx_active),
    .q   (tx_active_sync)
  );

  sync_2ff u_sync_cap_busy (
    .clk (aclk),
    .d   (cap_busy),
    .q   (cap_busy_sync)
  );

  sync_2ff u_sync_cap_done (
    .clk (aclk),
    .d   (cap_done),
    .q   (cap_done_sync)
  );

  sync_2ff u_sync_overflow (
    .clk (aclk),
    .d   (in_overflow),
    .q   (overflow_sync)
  );

  sync_2ff u_sync_underflow (
    .clk (aclk),
    .d   (in_underflow),
    .q   (underflow_sync)
  );

  // handshake clear
  // Both handshakes clear while either side is in reset. The registered copy
  // tells the clk_half end.
  wire link_clear = rst_aclk | tx_reset_sync;
  reg  link_clear_reg;

  always @(posedge aclk) begin
    link_clear_reg <= link_clear;
  end

  assign cap_rd_link_clear = link_clear_reg;

  // bus state
  localparam BUS_IDLE           = 3'd0;
  localparam BUS_WRITE          = 3'd1;
  localparam BUS_WRITE_RESPONSE = 3'd2;
  localparam BUS_READ           = 3'd3;
  localparam BUS_READ_CAPTURE   = 3'd4;
  localparam BUS_READ_RESPONSE  = 3'd5;

  reg [2:0] bus_state;

  wire       write_fire = (bus_state == BUS_WRITE);
  wire       read_fire = (bus_state == BUS_READ);
  wire [9:0] write_word = s_axi_awaddr[11:2];
  wire [9:0] read_word = s_axi_araddr[11:2];

  // register file clock gate
  wire clk_regs;

  clock_gate u_gate_regs (
    .clk         (aclk),
    .enable      (write_fire | rst_aclk),
    .test_enable (scan_en),
    .gated_clk   (clk_regs)
  );

  // register file
  reg        tx_en;
  reg [6:0]  amp_delay;
  reg [6:0]  phase_delay;
  reg [15:0] env_gain;
  reg [15:0] phase_gain;

  always @(posedge clk_regs) begin
    if (rst_aclk) begin
      tx_en <= 1'b0;
      amp_delay <= 7'd0;
      phase_delay <= 7'd0;
      env_gain <= 16'h7A00;
      phase_gain <= 16'h4000;
    end else if (write_fire) begin
      if (write_word == ADDRESS_CTRL && s_axi_wstrb[0]) begin
        tx_en <= s_axi_wdata[0];
      end
      if (write_word == ADDRESS_AMP_DELAY && s_axi_wstrb[0]) begin
        amp_delay <= s_axi_wdata[6:0];
      end
      if (write_word == ADDRESS_PHASE_DELAY && s_axi_wstrb[0]) begin
        phase_delay <= s_axi_wdata[6:0];
      end
      if (write_word == ADDRESS_ENV_GAIN && s_axi_wstrb[0]) begin
        env_gain[7:0] <= s_axi_wdata[7:0];
      end
      if (write_word == ADDRESS_ENV_GAIN && s_axi_wstrb[1]) begin
        env_gain[15:8] <= s_axi_wdata[15:8];
      end
      if (write_word == ADDRESS_PHASE_GAIN && s_axi_wstrb[0]) begin
        phase_gain[7:0] <= s_axi_wdata[7:0];
      end
      if (write_word == ADDRESS_PHASE_GAIN && s_axi_wstrb[1]) begin
        phase_gain[15:8] <= s_axi_wdata[15:8];
      end
    end
  end

  // capture start and flag clear
  wire start_write = write_fire & (write_word == ADDRESS_CAP_CTRL) & s_axi_wstrb[0] & s_axi_wdata[0];
  wire status_write = write_fire & (write_word == ADDRESS_STATUS) & s_axi_wstrb[0];
  wire [1:0] flag_clear_write = {2{status_write}} & s_axi_wdata[5:4];
  reg  cap_start_toggle;
  reg  [1:0] flag_clear_toggle;

  always @(posedge aclk) begin
    if (link_clear) begin
      cap_start_toggle <= 1'b0;
      flag_clear_toggle <= 2'b0;
    end else begin
      cap_start_toggle <= cap_start_toggle ^ start_write;
      flag_clear_toggle <= flag_clear_toggle ^ flag_clear_write;
    end
  end

  // settings transfer
  wire setting_address = (write_word >= ADDRESS_CTRL) & (write_word <= ADDRESS_PHASE_GAIN);
  wire settings_write = (write_fire & setting_address) | start_write | (|flag_clear_write);
  wire set_ack_toggle;
  wire set_ack_sync;
  reg  set_req_toggle;
  reg  set_pending;
  reg  set_in_flight;
  reg  delivered_start_toggle;
  wire set_start = set_pending & !set_in_flight & !link_clear;
  wire set_done = set_in_flight & (set_ack_sync == set_req_toggle);

  reg        held_tx_en;
  reg [6:0]  held_amp_delay;
  reg [6:0]  held_phase_delay;
  reg [15:0] held_env_gain;
  reg [15:0] held_phase_gain;
  reg        held_cap_start_toggle;
  reg [1:0]  held_flag_clear_toggle;

  sync_2ff u_sync_set_ack (
    .clk (aclk),
    .d   (set_ack_toggle),
    .q   (set_ack_sync)
  );

  always @(posedge aclk) begin
    if (link_clear) begin
      set_req_toggle <= 1'b0;
      set_pending <= 1'b1;
      set_in_flight <= 1'b0;
      delivered_start_toggle <= 1'b0;
    end else begin
      if (set_start) begin
        set_req_toggle <= !set_req_toggle;
        set_in_flight <= 1'b1;
        set_pending <= settings_write;
      end else if (settings_write) begin
        set_pending <= 1'b1;
      end
      if (set_done) begin
        set_in_flight <= 1'b0;
        delivered_start_toggle <= held_cap_start_toggle;
      end
    end
  end

  // The held set changes only when a transfer starts, so the clk_half end
  // always loads settled values.
  always @(posedge aclk) begin
    if (set_start) begin
      held_tx_en <= tx_en;
      held_amp_delay <= amp_delay;
      held_phase_delay <= phase_delay;
      held_env_gain <= env_gain;
      held_phase_gain <= phase_gain;
      held_cap_start_toggle <= cap_start_toggle;
      held_flag_clear_toggle <= flag_clear_toggle;
    end
  end

  wire sync_busy = set_pending | set_in_flight;
  wire start_pending = (cap_start_toggle != delivered_start_toggle);

  polar_tx_regs_shadow u_shadow (
    .clk                    (clk_half),
    .rst                    (rst_half),
    .link_clear             (link_clear_reg),
    .request_toggle         (set_req_toggle),
    .held_tx_en             (held_tx_en),
    .held_amp_delay         (held_amp_delay),
    .held_phase_delay       (held_phase_delay),
    .held_env_gain          (held_env_gain),
    .held_phase_gain        (held_phase_gain),
    .held_cap_start_toggle  (held_cap_start_toggle),
    .held_flag_clear_toggle (held_flag_clear_toggle),
    .ack_toggle             (set_ack_toggle),
    .cfg_tx_en              (cfg_tx_en),
    .cfg_amp_delay          (cfg_amp_delay),
    .cfg_phase_delay        (cfg_phase_delay),
    .cfg_env_gain           (cfg_env_gain),
    .cfg_phase_gain         (cfg_phase_gain),
    .cfg_cap_start_toggle   (cfg_cap_start_toggle),
    .cfg_flag_clear_toggle  (cfg_flag_clear_toggle)
  );

  // capture index and kept phase
  reg [9:0]  cap_index;
  reg [15:0] kept_phase;
  wire       cap_ack_sync;

  sync_2ff u_sync_cap_ack (
    .clk (aclk),
    .d   (cap_rd_ack_toggle),
    .q   (cap_ack_sync)
  );

  assign cap_rd_index = cap_index;

  // A capture read is refused at once when the capture unit cannot answer it:
  // during either reset, while a start is on its way, or while an earlier
  // request is still unanswered.
  wire cap_refuse = link_clear | start_pending | (cap_rd_req_toggle != cap_ack_sync);
  wire cap_answer = (bus_state == BUS_READ_CAPTURE) & !link_clear & (cap_ack_sync == cap_rd_req_toggle);

  always @(posedge aclk) begin
    if (rst_aclk) begin
      cap_index <= 10'd0;
    end else if (write_fire && write_word == ADDRESS_CAP_INDEX) begin
      if (s_axi_wstrb[0]) begin
        cap_index[7:0] <= s_axi_wdata[7:0];
      end
      if (s_axi_wstrb[1]) begin
        cap_index[9:8] <= s_axi_wdata[9:8];
      end
    end else if (read_fire && read_word == ADDRESS_CAP_PHASE) begin
      cap_index <= cap_index + 10'd1;
    end
  end

  always @(posedge aclk) begin
    if (rst_aclk) begin
      kept_phase <= 16'd0;
    end else if (cap_answer && !cap_rd_err) begin
      kept_phase <= cap_rd_data[15:0];
    end
  end

  always @(posedge aclk) begin
    if (link_clear) begin
      cap_rd_req_toggle <= 1'b0;
    end else if (read_fire && read_word == ADDRESS_CAP_AMP && !cap_refuse) begin
      cap_rd_req_toggle <= !cap_rd_req_toggle;
    end
  end

  // read decode
  // A start still on its way already reads as a running capture, so that
  // firmware polling CAP_BUSY or CAP_DONE never sees the previous state.
  wire [31:0] status_value = {
    25'd0,
    tx_reset_sync,
    underflow_sync,
    overflow_sync,
    cap_done_sync & !start_pending,
    cap_busy_sync | start_pending,
    tx_active_sync,
    sync_busy
  };
  reg  [31:0] read_value;
  reg         read_error;

  always @(*) begin
    read_value = 32'd0;
    read_error = 1'b0;
    case (read_word)
      ADDRESS_ID:          read_value = ID_VALUE;
      ADDRESS_CTRL:        read_value = {31'd0, tx_en};
      ADDRESS_AMP_DELAY:   read_value = {25'd0, amp_delay};
      ADDRESS_PHASE_DELAY: read_value = {25'd0, phase_delay};
      ADDRESS_ENV_GAIN:    read_value = {16'd0, env_gain};
      ADDRESS_PHASE_GAIN:  read_value = {16'd0, phase_gain};
      ADDRESS_STATUS:      read_value = status_value;
      ADDRESS_CAP_CTRL:    read_value = 32'd0;
      ADDRESS_CAP_INDEX:   read_value = {22'd0, cap_index};
      ADDRESS_CAP_AMP:     read_value = 32'd0;
      ADDRESS_CAP_PHASE:   read_value = {16'd0, kept_phase};
      default:             read_error = 1'b1;
    endcase
  end

  // write decode
  reg write_error;

  always @(*) begin
    case (write_word)
      ADDRESS_CTRL:        write_error = 1'b0;
      ADDRESS_AMP_DELAY:   write_error = 1'b0;
      ADDRESS_PHASE_DELAY: write_error = 1'b0;
      ADDRESS_ENV_GAIN:    write_error = 1'b0;
      ADDRESS_PHASE_GAIN:  write_error = 1'b0;
      ADDRESS_STATUS:      write_error = 1'b0;
      ADDRESS_CAP_CTRL:    write_error = 1'b0;
      ADDRESS_CAP_INDEX:   write_error = 1'b0;
      default:             write_error = 1'b1;
    endcase
  end

  // bus transfers
  always @(posedge aclk) begin
    if (rst_aclk) begin
      bus_state <= BUS_IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            bus_state <= BUS_WRITE;
          end else if (s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            bus_state <= BUS_READ;
          end
        end
        BUS_WRITE: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          s_axi_bresp <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
          s_axi_bvalid <= 1'b1;
          bus_state <= BUS_WRITE_RESPONSE;
        end
        BUS_WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            bus_state <= BUS_IDLE;
          end
        end
        BUS_READ: begin
          s_axi_arready <= 1'b0;
          if (read_word == ADDRESS_CAP_AMP && !cap_refuse) begin
            bus_state <= BUS_READ_CAPTURE;
          end else begin
            s_axi_rdata <= read_value;
            s_axi_rresp <= (read_error || read_word == ADDRESS_CAP_AMP) ? RESPONSE_SLVERR : RESPONSE_OKAY;
            s_axi_rvalid <= 1'b1;
            bus_state <= BUS_READ_RESPONSE;
          end
        end
        BUS_READ_CAPTURE: begin
          if (link_clear) begin
            s_axi_rdata <= 32'd0;
            s_axi_rresp <= RESPONSE_SLVERR;
            s_axi_rvalid <= 1'b1;
            bus_state <= BUS_READ_RESPONSE;
          end else if (cap_answer) begin
            s_axi_rdata <= cap_rd_err ? 32'd0 : {15'd0, cap_rd_data[32:16]};
            s_axi_rresp <= cap_rd_err ? RESPONSE_SLVERR : RESPONSE_OKAY;
            s_axi_rvalid <= 1'b1;
            bus_state <= BUS_READ_RESPONSE;
          end
        end
        default: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            bus_state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

endmodule
