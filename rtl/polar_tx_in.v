// Input store and its reader on the 9-cycle frame schedule.
// Front-end words are captured at the port, written into the 64-word store
// one edge later and count as stored from then on. The reader decides in each
// take slot (f = 0, 2, 4, 7) whether it takes the oldest word, and the word
// reaches the resampler two cycles after that decision, together with the
// slot number and the reader state it was taken under.
module polar_tx_in (
  input             clk,
  input             rst,
  input      [63:0] fe_data,
  input             fe_valid,
  input      [1:0]  flag_clear_toggle,
  output reg        overflow,
  output reg        underflow,
  output reg [63:0] word,
  output reg        word_take,
  output reg [3:0]  frame_slot,
  output reg        running
);

  // front-end capture
  reg [63:0] capture_data;
  reg        capture_valid;

  always @(posedge clk) begin
    capture_data <= fe_data;
  end

  always @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= fe_valid;
    end
  end

  // store occupancy
  reg [5:0] write_pointer;
  reg [5:0] read_pointer;
  reg [6:0] stored;

  wire store_full = stored[6];
  wire write_now = capture_valid & ~store_full;
  wire dropped = capture_valid & store_full;

  // frame counter
  reg [3:0] slot;

  always @(posedge clk) begin
    if (rst) begin
      slot <= 4'd0;
    end else if (slot == 4'd8) begin
      slot <= 4'd0;
    end else begin
      slot <= slot + 4'd1;
    end
  end

  // reader decision
  reg reader_running;

  wire take_slot = (slot == 4'd0) | (slot == 4'd2) | (slot == 4'd4) | (slot == 4'd7);
  wire have_one = (stored != 7'd0);
  wire have_two = (stored[6:1] != 6'd0);
  wire start_now = take_slot & ~reader_running & (slot == 4'd0) & have_two;
  wire read_now = take_slot & (reader_running ? have_one : start_now);
  wire starved = take_slot & reader_running & ~have_one;

  always @(posedge clk) begin
    if (rst) begin
      reader_running <= 1'b0;
    end else if (start_now) begin
      reader_running <= 1'b1;
    end else if (starved) begin
      reader_running <= 1'b0;
    end
  end

  // Reads need at least one counted word and writes need a free entry, so
  // the two pointers differ whenever both ports are active in one cycle.
  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored <= 7'd0;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 6'd1;
      end
      if (write_now & ~read_now) begin
        stored <= stored + 7'd1;
      end else if (read_now & ~write_now) begin
        stored <= stored - 7'd1;
      end
    end
  end

  // input store
  wire [63:0] read_data;

  mem_in_store u_store (
    .clk           (clk),
    .write_enable  (write_now),
    .write_address (write_pointer),
    .write_data    (capture_data),
    .read_enable   (read_now),
    .read_address  (read_pointer),
    .read_data     (read_data)
  );

  // read data stage
  reg       read_done;
  reg       pending_take;
  reg [3:0] pending_slot;
  reg       pending_running;

  always @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
      pending_take <= 1'b0;
      pending_slot <= 4'd0;
      pending_running <= 1'b0;
    end else begin
      read_done <= read_now;
      pending_take <= take_slot;
      pending_slot <= slot;
      pending_running <= start_now | (reader_running & ~starved);
    end
  end

  // resampler interface
  always @(posedge clk) begin
    word <= read_done ? read_data : 64'd0;
  end

  always @(posedge clk) begin
    if (rst) begin
      word_take <= 1'b0;
      frame_slot <= 4'd0;
      running <= 1'b0;
    end else begin
      word_take <= pending_take;
      frame_slot <= pending_slot;
      running <= pending_running;
    end
  end

  // sticky flags
  reg  [1:0] clear_seen;

  wire [1:0] clear_now = clear_seen ^ flag_clear_toggle;

  always @(posedge clk) begin
    if (rst) begin
      clear_seen <= 2'b0;
    end else begin
      clear_seen <= flag_clear_toggle;
    end
  end

  // A flag set in the cycle of a clear stays set, so no event is lost.
  always @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
      underflow <= 1'b0;
    end else begin
      overflow <= dropped | (overflow & ~clear_now[0]);
      underflow <= starved | (underflow & ~clear_now[1]);
    end
  end

endmodule
