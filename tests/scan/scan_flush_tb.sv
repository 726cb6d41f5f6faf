// Scan flush of the rpu netlist through every chain on the four staggered shift clocks.
`timescale 1ns / 1ps

module scan_flush_tb
  import rpu_pkg::*;
;

  localparam int SETTLE_CYCLES = 8;
  localparam int MAX_CYCLES = 2048;

  // PORTS
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   axi_rst_n = 1'b0;
  logic                   test_clk = 1'b0;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   shift_clk_out;
  logic                   axi_clk_out;
  logic                   fill_ready;
  logic                   out_valid;
  logic [511:0]           out_data;
  logic                   rr_valid;
  logic [31:0]            rr_data;
  logic                   s_axi_awready;
  logic                   s_axi_wready;
  logic                   s_axi_bvalid;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arready;
  logic                   s_axi_rvalid;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;

  rpu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .shift_clk_out (shift_clk_out),
    .fill_valid    (1'b0),
    .fill_ready    (fill_ready),
    .fill_data     (512'd0),
    .out_valid     (out_valid),
    .out_ready     (1'b0),
    .out_data      (out_data),
    .rr_valid      (rr_valid),
    .rr_ready      (1'b0),
    .rr_data       (rr_data),
    .axi_clk_out   (axi_clk_out),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (8'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (8'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // TEST CLOCK
  always #1.25 test_clk = ~test_clk;

  // EXPECTATIONS
  // One word per chain: [31] mapped, [16] inversion at scan_out, [15:0] shift cycles from scan_in.
  logic [31:0] expect_word [SCAN_CHAINS];
  int          latency [SCAN_CHAINS];
  logic        inverted [SCAN_CHAINS];
  int          longest;
  int          pattern_length;
  int          shift_cycles;
  string       expect_file;

  // PATTERN
  // Each chain gets its own 16-bit LFSR sequence, so a wrong length or a crossed chain shows up as
  // mismatches and not as a shifted copy of the same bits.
  logic [15:0]           lfsr [SCAN_CHAINS];
  logic [MAX_CYCLES-1:0] sent [SCAN_CHAINS];
  logic                  bit_in;

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  int compared;
  int mismatches;
  int chain_mismatches [SCAN_CHAINS];
  int first_mismatch [SCAN_CHAINS];
  int failed_chains;
  int unmapped;

  initial begin
    if (!$value$plusargs("expect=%s", expect_file)) begin
      $display("SCAN FLUSH FAIL: no +expect=FILE");
      $finish;
    end
    for (int i = 0; i < SCAN_CHAINS; i++) begin
      expect_word[i] = '0;
    end
    $readmemh(expect_file, expect_word);

    longest = 0;
    unmapped = 0;
    for (int i = 0; i < SCAN_CHAINS; i++) begin
      latency[i] = expect_word[i][15:0];
      inverted[i] = expect_word[i][16];
      if (!expect_word[i][31]) begin
        unmapped++;
        $display("chain %0d: no expectation in %s", i, expect_file);
      end
      if (latency[i] > longest) begin
        longest = latency[i];
      end
    end
    pattern_length = longest + 64;
    shift_cycles = pattern_length + longest;
    if (shift_cycles > MAX_CYCLES) begin
      $display("SCAN FLUSH FAIL: latency %0d needs more than %0d shift cycles", longest, MAX_CYCLES);
      $finish;
    end
    for (int i = 0; i < SCAN_CHAINS; i++) begin
      lfsr[i] = 16'hace1 ^ (i * 16'd40503) | 16'd1;
      sent[i] = '0;
      chain_mismatches[i] = 0;
      first_mismatch[i] = -1;
    end

    // PHASE GENERATOR RESET
    // test_mode low clears the Johnson counter through its synchronizer; rst_n stays low throughout.
    repeat (8) @(posedge test_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;

    // STAGED SCAN ENABLES
    repeat (SETTLE_CYCLES) @(posedge shift_clk_out);

    // SHIFT
    // Bit n enters 1 ns after edge n of shift_clk_out and must leave after edge n + latency.
    compared = 0;
    mismatches = 0;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(posedge shift_clk_out);
      #1;
      for (int i = 0; i < SCAN_CHAINS; i++) begin
        if (expect_word[i][31] && cycle >= latency[i] && cycle - latency[i] < pattern_length) begin
          compared++;
          bit_in = sent[i][cycle - latency[i]];
          if (scan_out[i] !== (bit_in ^ inverted[i])) begin
            mismatches++;
            chain_mismatches[i]++;
            if (first_mismatch[i] < 0) begin
              first_mismatch[i] = cycle;
            end
          end
        end
        sent[i][cycle] = lfsr[i][0];
        scan_in[i] = lfsr[i][0];
        lfsr[i] = lfsr_step(lfsr[i]);
      end
    end

    // RESULT
    failed_chains = 0;
    for (int i = 0; i < SCAN_CHAINS; i++) begin
      if (chain_mismatches[i] > 0) begin
        failed_chains++;
        if (failed_chains <= 20) begin
          $display("chain %0d: %0d mismatches, first at shift cycle %0d (latency %0d, inversion %0d)",
                   i, chain_mismatches[i], first_mismatch[i], latency[i], inverted[i]);
        end
      end
    end
    if (mismatches == 0 && unmapped == 0 && compared > 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d bits compared over %0d shift cycles, longest latency %0d",
               SCAN_CHAINS, compared, shift_cycles, longest);
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains with mismatches, %0d mismatches in %0d bits, %0d chains unmapped",
               failed_chains, SCAN_CHAINS, mismatches, compared, unmapped);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #100us;
    $display("SCAN FLUSH FAIL: watchdog, shift_clk_out stopped");
    $finish;
  end

endmodule
