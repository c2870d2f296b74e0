`timescale 1ns/1ps

// Four-state check of the stream controls after reset
module xcheck_tb;

  localparam real HALF_PERIOD = 5.0;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 40;
  localparam int TRAFFIC_CYCLES = 1500;
  localparam int WANTED_DECISIONS = 32;
  localparam int DESC_CAPACITY = 1 << 12;
  localparam int SRC_CAPACITY = 1 << 15;
  localparam int FILL_CAPACITY = 1 << 14;
  localparam int REPORT_LIMIT = 10;

  // DUT ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         desc_valid;
  logic [127:0] desc_data;
  logic         desc_ready;
  logic         src_valid;
  logic [127:0] src_data;
  logic         src_ready;
  logic         fill_valid;
  logic [511:0] fill_data;
  logic         fill_ready;
  logic         dec_valid;
  logic [63:0]  dec_data;
  logic         dec_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;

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

  // Case contents
  logic [127:0] desc_beats [DESC_CAPACITY];
  logic [127:0] src_beats [SRC_CAPACITY];
  logic [511:0] fill_beats [FILL_CAPACITY];
  logic [31:0]  meta_words [16];
  int           desc_count;
  int           src_count;
  int           fill_count;

  // Traffic state
  bit traffic = 1'b0;
  int desc_next = 0;
  int src_next = 0;
  int fill_next = 0;

  // Check state
  bit checking = 1'b0;
  int cycle = 0;
  int decisions = 0;
  int errors = 0;
  string phase = "reset";

  always #(HALF_PERIOD) clk = ~clk;

  // Stream drivers
  assign desc_valid = traffic && desc_next < desc_count;
  assign src_valid = traffic && src_next < src_count;
  assign fill_valid = traffic && fill_next < fill_count;
  assign desc_data = desc_valid ? desc_beats[desc_next] : '0;
  assign src_data = src_valid ? src_beats[src_next] : '0;
  assign fill_data = fill_valid ? fill_beats[fill_next] : '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (desc_valid && desc_ready === 1'b1) desc_next <= desc_next + 1;
    if (src_valid && src_ready === 1'b1) src_next <= src_next + 1;
    if (fill_valid && fill_ready === 1'b1) fill_next <= fill_next + 1;
    if (dec_valid === 1'b1 && dec_ready) decisions <= decisions + 1;
  end

  task automatic report(input string what);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("xcheck: cycle %0d (%s): %s", cycle, phase, what);
    end
  endtask

  // Sampling half a cycle after each edge
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(desc_ready)) report($sformatf("desc_ready is %b", desc_ready));
      if ($isunknown(src_ready)) report($sformatf("src_ready is %b", src_ready));
      if ($isunknown(fill_ready)) report($sformatf("fill_ready is %b", fill_ready));
      if ($isunknown(dec_valid)) report($sformatf("dec_valid is %b", dec_valid));
      if (dec_valid === 1'b1 && $isunknown(dec_data)) report($sformatf("dec_data is %h with dec_valid high", dec_data));
    end
  end

  task automatic load_case(input string dir);
    for (int k = 0; k < 16; k++) meta_words[k] = '0;
    $readmemh({dir, "/meta.hex"}, meta_words);
    desc_count = int'(meta_words[0]);
    src_count = int'(meta_words[1]);
    fill_count = int'(meta_words[2]);
    if (desc_count == 0 || src_count == 0 || fill_count == 0) begin
      $display("XCHECK FAIL: no traffic in %s", dir);
      $finish;
    end
    if (desc_count > DESC_CAPACITY || src_count > SRC_CAPACITY || fill_count > FILL_CAPACITY) begin
      $display("XCHECK FAIL: case %s is larger than the bench arrays", dir);
      $finish;
    end
    $readmemh({dir, "/desc.hex"}, desc_beats, 0, desc_count - 1);
    $readmemh({dir, "/src.hex"}, src_beats, 0, src_count - 1);
    $readmemh({dir, "/fill.hex"}, fill_beats, 0, fill_count - 1);
  endtask

  initial begin
    string dir;
    if (!$value$plusargs("case=%s", dir)) dir = "tests/cases/config";
    load_case(dir);

    // reset with every input known
    // We check from the cycle after the first reset edge, since the interface holds the four
    // controls low in every reset cycle and not only after the release.
    @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 1) @(posedge clk);
    rst_n <= 1'b1;

    // idle, valids low
    @(posedge clk);
    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk);

    // traffic from the case
    traffic <= 1'b1;
    phase = "traffic";
    for (int k = 0; k < TRAFFIC_CYCLES && decisions < WANTED_DECISIONS; k++) begin
      @(posedge clk);
    end
    @(negedge clk);

    $display("xcheck: %0d cycles, %0d descriptor, %0d source and %0d fill beats accepted, %0d decisions taken",
             cycle, desc_next, src_next, fill_next, decisions);
    if (errors > 0) begin
      $display("XCHECK FAIL: %0d unknown samples", errors);
    end else if (decisions == 0) begin
      $display("XCHECK FAIL: no decision in %0d cycles of traffic, dec_data never checked", TRAFFIC_CYCLES);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
