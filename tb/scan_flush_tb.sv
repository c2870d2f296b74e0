`timescale 1ns/1ps

// Scan shift through the eight chains of the placed netlist
module scan_flush_tb;

  localparam real HALF_PERIOD = 5.0;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int RANDOM_CYCLES = 256;
  localparam int ZERO_CYCLES = 64;
  localparam int ONE_CYCLES = 64;
  localparam int PATTERN_CYCLES = RANDOM_CYCLES + ZERO_CYCLES + ONE_CYCLES;

  // DUT ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  wire          desc_ready;
  logic         src_valid = 1'b0;
  logic [127:0] src_data = '0;
  wire          src_ready;
  logic         fill_valid = 1'b0;
  logic [511:0] fill_data = '0;
  wire          fill_ready;
  wire          dec_valid;
  wire  [63:0]  dec_data;
  logic         dec_ready = 1'b0;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  skip_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .src_valid  (src_valid),
    .src_data   (src_data),
    .src_ready  (src_ready),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .fill_ready (fill_ready),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .dec_ready  (dec_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic [7:0]  driven [MAX_CYCLES];
  logic [7:0]  observed [MAX_CYCLES];
  logic [30:0] lfsr [CHAINS];
  int cycles;
  int failures = 0;

  // Pattern
  // Every chain has its own seed, so that a chain joined to another shows up as a mismatch.
  function automatic logic [7:0] next_pattern(input int n);
    logic [7:0] bits;
    for (int k = 0; k < CHAINS; k++) begin
      if (n >= RANDOM_CYCLES && n < RANDOM_CYCLES + ZERO_CYCLES) begin
        bits[k] = 1'b0;
      end else if (n >= RANDOM_CYCLES + ZERO_CYCLES && n < PATTERN_CYCLES) begin
        bits[k] = 1'b1;
      end else begin
        bits[k] = lfsr[k][30];
        lfsr[k] = {lfsr[k][29:0], lfsr[k][30] ^ lfsr[k][27]};
      end
    end
    return bits;
  endfunction

  // Whether scan_out of chain k is scan_in delayed by delay cycles over the whole run
  function automatic bit follows(input int k, input int delay, input bit inverted);
    for (int n = delay; n < cycles; n++) begin
      if (observed[n][k] !== (driven[n - delay][k] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_chain(input int k);
    int measured;
    bit inverted;
    int expected;
    int expected_inverted;
    string polarity;
    string netlist_polarity;

    // measured delay
    // We take the shortest delay at which the output follows the input from then on.
    // Flops start unknown or random, so a shorter one would have to match the old chain content.
    measured = -1;
    for (int delay = 1; delay <= cycles - PATTERN_CYCLES && measured < 0; delay++) begin
      if (follows(k, delay, 1'b0)) begin
        measured = delay;
        inverted = 1'b0;
      end else if (follows(k, delay, 1'b1)) begin
        measured = delay;
        inverted = 1'b1;
      end
    end
    if (measured < 0) begin
      $display("scan_flush: chain %0d: scan_out follows scan_in at no delay up to %0d cycles", k,
               cycles - PATTERN_CYCLES);
      failures++;
      return;
    end
    polarity = inverted ? "inverted" : "not inverted";

    // netlist length and polarity
    if (!$value$plusargs($sformatf("length%0d=%%d", k), expected) ||
        !$value$plusargs($sformatf("invert%0d=%%d", k), expected_inverted)) begin
      $display("scan_flush: chain %0d: delay %0d, %s, no length from the netlist", k, measured, polarity);
      failures++;
      return;
    end
    netlist_polarity = expected_inverted != 0 ? "inverting" : "not inverting";
    $display("scan_flush: chain %0d: delay %0d, %s, netlist %0d flops, %s", k, measured, polarity, expected,
             netlist_polarity);
    if (measured != expected || inverted != (expected_inverted != 0)) failures++;
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2048;
    if (cycles > MAX_CYCLES) cycles = MAX_CYCLES;
    for (int k = 0; k < CHAINS; k++) lfsr[k] = 31'h1234567 + 31'(k) * 31'h0abcdef;

    // shift
    for (int n = 0; n < cycles; n++) begin
      observed[n] = scan_out;
      driven[n] = next_pattern(n);
      scan_in = driven[n];
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
    end

    for (int k = 0; k < CHAINS; k++) check_chain(k);
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
