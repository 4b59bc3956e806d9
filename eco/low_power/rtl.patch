--- a/rtl/mem_delay_line.v
+++ b/rtl/mem_delay_line.v
@@ -1,30 +1,47 @@
-// Delay line wrapper: 128 x 64 register file, WIDTH bits used
-module mem_delay_line #(
-  parameter WIDTH = 17
-) (
-  input              clk,
-  input              write_enable,
-  input  [6:0]       write_address,
-  input  [WIDTH-1:0] write_data,
-  input              read_enable,
-  input  [6:0]       read_address,
-  output [WIDTH-1:0] read_data
+// Delay line wrapper: 128 x 64 register file, whole 64-bit words
+//
+// Each clock pin has a clock gate of its own, enabled only in the cycles
+// that access its port, so the macro's clock pins toggle only on accesses.
+// The enables come from registers launched one edge earlier. The test pin of
+// each gate holds it open while the chains shift.
+module mem_delay_line (
+  input         clk,
+  input         test_enable,
+  input         write_enable,
+  input  [6:0]  write_address,
+  input  [63:0] write_data,
+  input         read_enable,
+  input  [6:0]  read_address,
+  output [63:0] read_data
 );
 
-  wire [63:0] macro_read_data;
+  wire write_clk;
+  wire read_clk;
+
+  clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (test_enable),
+    .gated_clk   (write_clk)
+  );
+
+  clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (test_enable),
+    .gated_clk   (read_clk)
+  );
 
   fakeregfile_128x64 u_macro (
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
-    .wdata_in  ({{(64-WIDTH){1'b0}}, write_data}),
+    .wdata_in  (write_data),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
-    .rdata_out (macro_read_data)
+    .rdata_out (read_data)
   );
 
-  assign read_data = macro_read_data[WIDTH-1:0];
-
 endmodule
--- a/rtl/mem_in_store.v
+++ b/rtl/mem_in_store.v
@@ -1,6 +1,12 @@
 // Input store wrapper: 64 x 64 register file, both ports on one clock
+//
+// Each clock pin has a clock gate of its own, enabled only in the cycles
+// that access its port: the write port on stored words and the read port on
+// takes. The enables come from registers launched one edge earlier. The test
+// pin of each gate holds it open while the chains shift.
 module mem_in_store (
   input         clk,
+  input         test_enable,
   input         write_enable,
   input  [5:0]  write_address,
   input  [63:0] write_data,
@@ -9,13 +15,30 @@
   output [63:0] read_data
 );
 
+  wire write_clk;
+  wire read_clk;
+
+  clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (test_enable),
+    .gated_clk   (write_clk)
+  );
+
+  clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (test_enable),
+    .gated_clk   (read_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data)
--- a/rtl/polar_tx.v
+++ b/rtl/polar_tx.v
@@ -127,6 +127,7 @@
   polar_tx_in u_in (
     .clk           (clk_qtr_dp),
     .rst           (dp_rst_qtr),
+    .scan_en       (scan_en),
     .fe_data       (fe_data),
     .fe_valid      (fe_valid),
     .flag_clear_toggle (cfg_flag_clear_toggle),
@@ -162,6 +163,7 @@
   polar_tx_align u_align (
     .clk           (clk_half_dp),
     .rst           (dp_rst_half),
+    .scan_en       (scan_en),
     .amp_delay     (cfg_amp_delay),
     .phase_delay   (cfg_phase_delay),
     .amp_in        (cd_amp),
--- a/rtl/polar_tx_align.v
+++ b/rtl/polar_tx_align.v
@@ -1,7 +1,10 @@
 // Amplitude and phase delay lines
+// The amplitude line packs three 17-bit samples into each 64-bit word (43
+// words) and the phase line four 16-bit samples (32 words).
 module polar_tx_align (
   input         clk,
   input         rst,
+  input         scan_en,
   input  [6:0]  amp_delay,
   input  [6:0]  phase_delay,
   input  [16:0] amp_in,
@@ -14,10 +17,13 @@
 );
 
   polar_tx_align_line #(
-    .WIDTH (17)
+    .WIDTH (17),
+    .LANES (3),
+    .WORDS (43)
   ) u_amp (
     .clk       (clk),
     .rst       (rst),
+    .scan_en   (scan_en),
     .delay     (amp_delay),
     .in_data   (amp_in),
     .in_valid  (in_valid),
@@ -26,10 +32,13 @@
   );
 
   polar_tx_align_line #(
-    .WIDTH (16)
+    .WIDTH (16),
+    .LANES (4),
+    .WORDS (32)
   ) u_phase (
     .clk       (clk),
     .rst       (rst),
+    .scan_en   (scan_en),
     .delay     (phase_delay),
     .in_data   (phase_in),
     .in_valid  (in_valid),
--- a/rtl/polar_tx_align_line.v
+++ b/rtl/polar_tx_align_line.v
@@ -1,15 +1,26 @@
-// One delay line of 0 to 127 samples
+// One delay line of 0 to 127 samples, LANES samples to a memory word
 //
-// Every valid sample is written at the write address, and the read address
-// trails it by the delay, so a delay of 1 to 127 never reads the word being
-// written. A delay of 0 skips the memory through two registers, which match the
-// memory read and its output register. The fill count marks the first delay
-// samples after a clear invalid, and a new delay setting clears the line.
+// Samples are counted by a write pointer of word and lane. Every valid sample
+// enters a history of the LANES-1 samples before it, and the sample that
+// fills the last lane is written together with that history, so the memory
+// is written once per LANES samples. The read pointer trails the write
+// pointer by the delay. The word of a lane-0 sample is read when that sample
+// is due, and the macro holds its read data until its next read, so the
+// word's other lanes come from the same read through the lane multiplexer in
+// front of the read-sample register. From a delay of LANES on, the word is
+// complete at least one sample before its read and is never the word being
+// written. Shorter delays are served from the history through two registers
+// of the same latency as the memory path, and the memory is then neither
+// written nor read. The fill count marks the first delay samples after a
+// clear invalid, and a new delay setting clears the line.
 module polar_tx_align_line #(
-  parameter WIDTH = 17
+  parameter WIDTH = 17,
+  parameter LANES = 3,
+  parameter WORDS = 43
 ) (
   input              clk,
   input              rst,
+  input              scan_en,
   input  [6:0]       delay,
   input  [WIDTH-1:0] in_data,
   input              in_valid,
@@ -17,23 +28,58 @@
   output             out_valid
 );
 
-  // addresses and fill count
-  reg  [6:0] write_address;
-  reg  [6:0] read_address;
+  localparam [2:0] LANE_COUNT = LANES[2:0];
+  localparam [1:0] LAST_LANE = LANE_COUNT[1:0] - 2'd1;
+  localparam [7:0] WORD_COUNT = WORDS;
+  localparam [6:0] LAST_WORD = WORDS - 1;
+
+  // pointers and fill count
+  reg  [6:0] write_word;
+  reg  [1:0] write_lane;
+  reg  [6:0] read_word;
+  reg  [1:0] read_lane;
   reg  [6:0] line_delay;
   reg  [6:0] fill;
 
-  wire [6:0] next_write_address = write_address + {6'd0, in_valid};
-  wire       bypass = line_delay == 7'd0;
+  wire       last_lane = write_lane == LAST_LANE;
+  wire [1:0] next_write_lane = !in_valid ? write_lane : (last_lane ? 2'd0 : write_lane + 2'd1);
+  wire [6:0] next_write_word = !(in_valid && last_lane) ? write_word :
+                               (write_word == LAST_WORD ? 7'd0 : write_word + 7'd1);
+  wire       memory_path = line_delay >= {4'd0, LANE_COUNT};
   wire       sample_valid = in_valid && fill >= line_delay;
 
+  // the read pointer, delay samples behind a write pointer
+  wire [6:0] delay_words = delay / {4'd0, LANE_COUNT};
+  wire [6:0] delay_rest = delay % {4'd0, LANE_COUNT};
+  wire [1:0] delay_lanes = delay_rest[1:0];
+
+  function [8:0] behind;
+    input [6:0] word;
+    input [1:0] lane;
+    input [6:0] words_back;
+    input [1:0] lanes_back;
+    reg         borrow;
+    reg  [1:0]  behind_lane;
+    reg  [7:0]  behind_word;
+    begin
+      borrow = lane < lanes_back;
+      behind_lane = borrow ? lane + LANE_COUNT[1:0] - lanes_back : lane - lanes_back;
+      behind_word = {1'b0, word} + WORD_COUNT - {1'b0, words_back} - {7'd0, borrow};
+      if (behind_word >= WORD_COUNT)
+        behind_word = behind_word - WORD_COUNT;
+      behind = {behind_word[6:0], behind_lane};
+    end
+  endfunction
+
   always @(posedge clk) begin
     if (rst) begin
-      write_address <= 7'd0;
-      read_address <= 7'd0 - delay;
+      write_word <= 7'd0;
+      write_lane <= 2'd0;
+      {read_word, read_lane} <= behind(7'd0, 2'd0, delay_words, delay_lanes);
     end else begin
-      write_address <= next_write_address;
-      read_address <= next_write_address - delay;
+      write_word <= next_write_word;
+      write_lane <= next_write_lane;
+      {read_word, read_lane} <= behind(next_write_word, next_write_lane, delay_words, delay_lanes);
     end
   end
 
@@ -48,22 +94,50 @@
       fill <= fill + 7'd1;
   end
 
+  // history of the LANES-1 samples before the current one, newest in the
+  // low bits
+  reg [(LANES-1)*WIDTH-1:0] history;
+
+  always @(posedge clk) begin
+    if (in_valid)
+      history <= {history[(LANES-2)*WIDTH-1:0], in_data};
+  end
+
   // memory
-  wire [WIDTH-1:0] memory_data;
+  // The sample of the last lane and the history fill a word, lane 0 the
+  // oldest.
+  wire [63:0] write_data;
+
+  genvar lane;
+  generate
+    for (lane = 0; lane < LANES - 1; lane = lane + 1) begin : g_lane
+      assign write_data[lane * WIDTH +: WIDTH] = history[(LANES - 2 - lane) * WIDTH +: WIDTH];
+    end
+  endgenerate
+  assign write_data[(LANES - 1) * WIDTH +: WIDTH] = in_data;
+  generate
+    if (LANES * WIDTH < 64) begin : g_unused
+      assign write_data[63:LANES * WIDTH] = {(64 - LANES * WIDTH){1'b0}};
+    end
+  endgenerate
+
+  wire [63:0] memory_data;
 
-  mem_delay_line #(
-    .WIDTH (WIDTH)
-  ) u_memory (
+  mem_delay_line u_memory (
     .clk           (clk),
-    .write_enable  (in_valid),
-    .write_address (write_address),
-    .write_data    (in_data),
-    .read_enable   (in_valid && !bypass),
-    .read_address  (read_address),
+    .test_enable   (scan_en),
+    .write_enable  (in_valid && memory_path && last_lane),
+    .write_address (write_word),
+    .write_data    (write_data),
+    .read_enable   (in_valid && memory_path && read_lane == 2'd0),
+    .read_address  (read_word),
     .read_data     (memory_data)
   );
 
-  // read data and bypass registers
+  // lane multiplexer, read-sample and bypass registers
+  reg [1:0]       lane_taken;
+  reg [WIDTH-1:0] lane_data;
+  reg [WIDTH-1:0] history_data;
   reg [WIDTH-1:0] read_data;
   reg [WIDTH-1:0] bypass_early;
   reg [WIDTH-1:0] bypass_late;
@@ -72,9 +146,28 @@
   reg             valid_taken;
   reg             valid_out;
 
+  always @* begin
+    case (lane_taken)
+      2'd0: lane_data = memory_data[0 * WIDTH +: WIDTH];
+      2'd1: lane_data = memory_data[1 * WIDTH +: WIDTH];
+      2'd2: lane_data = memory_data[2 * WIDTH +: WIDTH];
+      default: lane_data = LANES > 3 ? memory_data[(LANES - 1) * WIDTH +: WIDTH] : {WIDTH{1'b0}};
+    endcase
+  end
+
+  // a delay of 1 to LANES-1 samples takes the history
+  always @* begin
+    case (line_delay[1:0])
+      2'd2: history_data = history[1 * WIDTH +: WIDTH];
+      2'd3: history_data = LANES > 3 ? history[(LANES - 2) * WIDTH +: WIDTH] : {WIDTH{1'b0}};
+      default: history_data = history[0 +: WIDTH];
+    endcase
+  end
+
   always @(posedge clk) begin
-    read_data <= memory_data;
-    bypass_early <= in_data;
+    lane_taken <= read_lane;
+    read_data <= lane_data;
+    bypass_early <= line_delay == 7'd0 ? in_data : history_data;
     bypass_late <= bypass_early;
   end
 
@@ -85,7 +178,7 @@
       valid_taken <= 1'b0;
       valid_out <= 1'b0;
     end else begin
-      bypass_taken <= bypass;
+      bypass_taken <= !memory_path;
       bypass_out <= bypass_taken;
       valid_taken <= sample_valid;
       valid_out <= valid_taken;
--- a/rtl/polar_tx_clkrst.v
+++ b/rtl/polar_tx_clkrst.v
@@ -77,9 +77,13 @@
   wire qtr_enable  = (div_count == 2'd0);
 
   // root gates
+  // root_enable powers up unknown, and at 0 the clk_tx gate would drop the
+  // first edge of a reset applied at power-up, which then reaches the
+  // domains one edge late. The gate is also held open while tx_rst_n is low,
+  // as every gate is in its domain's reset.
   clock_gate u_gate_tx (
     .clk         (clk_tx_root),
-    .enable      (root_enable),
+    .enable      (root_enable | !tx_rst_n),
     .test_enable (scan_en),
     .gated_clk   (clk_tx_gated)
   );
--- a/rtl/polar_tx_in.v
+++ b/rtl/polar_tx_in.v
@@ -7,6 +7,7 @@
 module polar_tx_in (
   input             clk,
   input             rst,
+  input             scan_en,
   input      [63:0] fe_data,
   input             fe_valid,
   input      [1:0]  flag_clear_toggle,
@@ -103,6 +104,7 @@
 
   mem_in_store u_store (
     .clk           (clk),
+    .test_enable   (scan_en),
     .write_enable  (write_now),
     .write_address (write_pointer),
     .write_data    (capture_data),
