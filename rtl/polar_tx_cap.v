// Capture of aligned amplitude and phase pairs, and firmware read-back
//
// A start toggle from the settings shadows starts a capture of 1,024 pairs,
// written in order into four single-port memories, pair i at memory i[9:8]
// and address i[7:0]. Firmware reads come in as a request toggle from aclk.
// We fetch the indexed pair, hold the data and error flag, and then toggle the
// acknowledge. A read is refused while a capture runs or is starting. A
// capture that runs when the datapath clear is applied ends there, undone.
module polar_tx_cap (
  input             clk,
  input             rst,
  input             scan_en,
  input             start_toggle,
  input             stop,
  input      [16:0] amp,
  input             amp_valid,
  input      [15:0] phase,
  input             phase_valid,
  input             rd_req_toggle,
  input             rd_link_clear,
  input      [9:0]  rd_index,
  output reg        rd_ack_toggle,
  output reg [32:0] rd_data,
  output reg        rd_err,
  output reg        busy,
  output reg        done
);

  // request and clear synchronizers on the ungated clock
  wire request_sync;
  wire clear_sync;

  sync_2ff u_sync_request (
    .clk (clk),
    .d   (rd_req_toggle),
    .q   (request_sync)
  );

  sync_2ff u_sync_clear (
    .clk (clk),
    .d   (rd_link_clear),
    .q   (clear_sync)
  );

  // clock gate
  // The read handshake clears whenever the aclk end clears, so both toggles
  // return to 0 together and a request left over from before a reset is
  // never served.
  reg  start_seen;
  wire clk_capture;
  wire read_clear = rst | clear_sync;
  wire starting = (start_toggle != start_seen);
  wire read_pending = (request_sync != rd_ack_toggle);
  wire gate_enable = read_clear | busy | starting | read_pending;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  // stop on the datapath clear
  // Only the clear's rising edge ends a capture, so a start taken while
  // transmission is off still waits for the first aligned pairs.
  reg  stop_seen;
  wire stopping = stop & !stop_seen;

  always @(posedge clk) begin
    if (rst) begin
      stop_seen <= 1'b1;
    end else begin
      stop_seen <= stop;
    end
  end

  // capture control
  reg  [9:0] pair_count;
  wire       pair_write = busy & amp_valid & phase_valid;

  always @(posedge clk_capture) begin
    if (rst) begin
      start_seen <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      pair_count <= 10'd0;
    end else begin
      start_seen <= start_toggle;
      if (starting && !busy) begin
        busy <= 1'b1;
        done <= 1'b0;
        pair_count <= 10'd0;
      end else if (busy && stopping) begin
        busy <= 1'b0;
      end else if (pair_write) begin
        pair_count <= pair_count + 10'd1;
        if (pair_count == 10'd1023) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // read handshake
  localparam READ_IDLE  = 2'd0;
  localparam READ_ISSUE = 2'd1;
  localparam READ_DATA  = 2'd2;

  reg [1:0] read_state;
  reg [9:0] read_index;
  reg       read_refused;
  reg [32:0] read_word;

  always @(posedge clk_capture) begin
    if (read_clear) begin
      read_state <= READ_IDLE;
      read_index <= 10'd0;
      read_refused <= 1'b0;
      rd_ack_toggle <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_pending) begin
            read_index <= rd_index;
            read_refused <= busy | starting;
            read_state <= READ_ISSUE;
          end
        end
        READ_ISSUE: begin
          read_state <= READ_DATA;
        end
        default: begin
          rd_ack_toggle <= !rd_ack_toggle;
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // read data
  // The data and error flag have no reset. An answer whose acknowledge is
  // already on its way when the clk_half reset arrives must still find them.
  always @(posedge clk_capture) begin
    if (read_state == READ_DATA) begin
      rd_data <= read_refused ? 33'd0 : read_word;
      rd_err <= read_refused;
    end
  end

  // memories
  // A read is issued only when no capture runs, so the two never share a cycle.
  wire        read_issue = (read_state == READ_ISSUE) & !read_refused;
  wire        memory_active = pair_write | read_issue;
  wire [9:0]  memory_index = pair_write ? pair_count : read_index;
  wire [32:0] pair_word = {amp, phase};
  wire [32:0] read_data0;
  wire [32:0] read_data1;
  wire [32:0] read_data2;
  wire [32:0] read_data3;

  mem_capture u_mem0 (
    .clk          (clk_capture),
    .enable       (memory_active & (memory_index[9:8] == 2'd0)),
    .write_enable (pair_write),
    .address      (memory_index[7:0]),
    .write_data   (pair_word),
    .read_data    (read_data0)
  );

  mem_capture u_mem1 (
    .clk          (clk_capture),
    .enable       (memory_active & (memory_index[9:8] == 2'd1)),
    .write_enable (pair_write),
    .address      (memory_index[7:0]),
    .write_data   (pair_word),
    .read_data    (read_data1)
  );

  mem_capture u_mem2 (
    .clk          (clk_capture),
    .enable       (memory_active & (memory_index[9:8] == 2'd2)),
    .write_enable (pair_write),
    .address      (memory_index[7:0]),
    .write_data   (pair_word),
    .read_data    (read_data2)
  );

  mem_capture u_mem3 (
    .clk          (clk_capture),
    .enable       (memory_active & (memory_index[9:8] == 2'd3)),
    .write_enable (pair_write),
    .address      (memory_index[7:0]),
    .write_data   (pair_word),
    .read_data    (read_data3)
  );

  always @(*) begin
    case (read_index[9:8])
      2'd0: read_word = read_data0;
      2'd1: read_word = read_data1;
      2'd2: read_word = read_data2;
      default: read_word = read_data3;
    endcase
  end

endmodule
