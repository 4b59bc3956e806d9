// Scan shift through every chain of the polar_tx netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 64;
  localparam real SHIFT_HALF_NS = 5.0;

  logic        scan_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire  [11:0] pa_code;
  wire         pa_valid;
  wire  [23:0] dco_fword;
  wire         dco_valid;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;

  // Shift mode holds the functional clocks low and the other inputs still.
  polar_tx dut (
    .clk_tx        (1'b0),
    .tx_rst_n      (1'b0),
    .fe_data       (64'd0),
    .fe_valid      (1'b0),
    .pa_code       (pa_code),
    .pa_valid      (pa_valid),
    .dco_fword     (dco_fword),
    .dco_valid     (dco_valid),
    .aclk          (1'b0),
    .aresetn       (1'b0),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The chain table holds one word a chain: bit 16 set where the chain
  // inverts, and its length in flops below.
  logic [16:0] chain_table [CHAINS];
  int          length [CHAINS];
  bit          inverted [CHAINS];
  bit [PATTERN_BITS-1:0] pattern [CHAINS];
  int          seen [CHAINS];
  int          errors = 0;

  function automatic bit [PATTERN_BITS-1:0] make_pattern(input int chain);
    bit [31:0] state = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
    bit [PATTERN_BITS-1:0] bits;
    for (int i = 0; i < PATTERN_BITS; i++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      bits[i] = state[0];
    end
    return bits;
  endfunction

  initial begin
    string table_file;
    int longest;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no chain table: give +chains=FILE");
    end
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]) || chain_table[chain][15:0] == 0) begin
        $fatal(1, "chain table %s has no entry for chain %0d", table_file, chain);
      end
      length[chain] = chain_table[chain][15:0];
      inverted[chain] = chain_table[chain][16];
      pattern[chain] = make_pattern(chain);
      seen[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Bit k of the pattern enters before rising edge k + 1, so after rising
    // edge n a chain of L flops shows bit n - L at scan_out.
    for (int edge_count = 1; edge_count <= longest + PATTERN_BITS; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = edge_count <= PATTERN_BITS ? pattern[chain][edge_count - 1] : 1'b0;
      end
      #(SHIFT_HALF_NS) scan_clk = 1'b1;
      #(SHIFT_HALF_NS) scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = edge_count - length[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          if (scan_out[chain] === (pattern[chain][index] ^ inverted[chain])) begin
            seen[chain]++;
          end else begin
            errors++;
            if (errors <= 20) begin
              $display("chain %0d, edge %0d: scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], pattern[chain][index] ^ inverted[chain]);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d of %0d pattern bits at scan_out after %0d shifts",
               chain, length[chain], inverted[chain] ? "inverting" : "not inverting",
               seen[chain], PATTERN_BITS, length[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d bits wrong", errors);
    end
    $finish;
  end

endmodule
