// Skip decision of one 8x8 block from the terms of its four 4x4 blocks.
// Stage 1 compresses 128 energy + 127 - lambda rate to carry-save form (the product
// rows enter inverted, with their +1 corrections in one constant row), stage 2 adds
// the rows and shifts, which gives energy - floor(lambda rate / 128) exactly, and
// registers the term. Stage 3 is the margin loop, which also forms the decision of
// the last block from the same sum.
module decide #(
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             rst_q,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic             first,
  input  logic             last,
  input  logic [19:0]      energy,
  input  logic [11:0]      rate,
  input  logic             zero,
  input  logic [15:0]      lambda,
  input  logic [23:0]      offset,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic             skip,
  output logic             zero8,
  output logic [1:0]       cost,
  output logic [12:0]      rate8
);

  localparam int LATENCY = 3;

  // energy row, twelve inverted product rows and the constant row
  localparam int ROWS = 14;
  localparam int LEVELS = 6;

  // row count before each 3:2 level, 32 bits each
  function automatic logic [32*(LEVELS+1)-1:0] level_counts();
    logic [32*(LEVELS+1)-1:0] count;
    count[31:0] = ROWS;
    for (int l = 0; l < LEVELS; l++) begin
      count[32*(l+1) +: 32] = count[32*l +: 32] - count[32*l +: 32] / 3;
    end
    return count;
  endfunction

  localparam logic [32*(LEVELS+1)-1:0] COUNT = level_counts();

  // product compression
  logic [28:0] term_sum;
  logic [28:0] term_carry;

  always_comb begin
    logic [28:0] work [ROWS];
    work[0] = {2'b00, energy, 7'h7f};
    for (int i = 0; i < 12; i++) begin
      work[i+1] = ~(rate[i] ? 29'(lambda) << i : '0);
    end
    work[13] = 29'd12;
    for (int l = 0; l < LEVELS; l++) begin
      logic [28:0] next [ROWS];
      for (int r = 0; r < ROWS; r++) begin
        next[r] = '0;
      end
      for (int g = 0; g < COUNT[32*l +: 32] / 3; g++) begin
        next[2*g] = work[3*g] ^ work[3*g+1] ^ work[3*g+2];
        next[2*g+1] = ((work[3*g] & work[3*g+1]) | (work[3*g] & work[3*g+2]) | (work[3*g+1] & work[3*g+2])) << 1;
      end
      for (int r = 0; r < COUNT[32*l +: 32] % 3; r++) begin
        next[2*(COUNT[32*l +: 32]/3) + r] = work[3*(COUNT[32*l +: 32]/3) + r];
      end
      for (int r = 0; r < ROWS; r++) begin
        work[r] = next[r];
      end
    end
    term_sum = work[0];
    term_carry = work[1];
  end

  // stage 1 registers
  logic             valid_1;
  logic [TAG_W-1:0] tag_1;
  logic [28:0]      term_sum_1;
  logic [28:0]      term_carry_1;
  logic             first_1;
  logic             last_1;
  logic             zero_1;
  logic [11:0]      rate_1;
  logic [23:0]      offset_1;
  logic             clk_1;

  clock_gate u_gate_1 (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (clk_1)
  );

  always_ff @(posedge clk_1) begin
    tag_1 <= in_tag;
    term_sum_1 <= term_sum;
    term_carry_1 <= term_carry;
    first_1 <= first;
    last_1 <= last;
    zero_1 <= zero;
    rate_1 <= rate;
    offset_1 <= offset;
  end

  // term
  logic [28:0]        term_full;
  logic signed [21:0] term;

  assign term_full = term_sum_1 + term_carry_1;
  assign term = 22'($signed(term_full) >>> 7);

  // stage 2 registers
  logic               valid_2;
  logic [TAG_W-1:0]   tag_2;
  logic signed [21:0] term_2;
  logic               first_2;
  logic               last_2;
  logic               zero_2;
  logic [11:0]        rate_2;
  logic [23:0]        offset_2;
  logic               clk_2;

  clock_gate u_gate_2 (
    .clk     (clk),
    .enable  (valid_1),
    .scan_en (scan_en),
    .gclk    (clk_2)
  );

  always_ff @(posedge clk_2) begin
    tag_2 <= tag_1;
    term_2 <= term;
    first_2 <= first_1;
    last_2 <= last_1;
    zero_2 <= zero_1;
    rate_2 <= rate_1;
    offset_2 <= offset_1;
  end

  // margin loop
  // A decision is made only at the fourth 4x4 block, so the comparison and the cost take
  // the sum with margin_q, and the first-block select acts on the register input alone.
  // The comparison with the offset is its own three-input sum, so that it runs beside the
  // accumulating adder instead of after it.
  logic signed [23:0] margin_q;
  logic signed [23:0] margin_added;
  logic signed [23:0] margin_next;
  logic               below_offset;
  logic               zero_q;
  logic               zero_all;
  logic [13:0]        rate_q;
  logic [13:0]        rate_total;

  always_comb begin
    logic [24:0] compare_sum;
    logic [24:0] compare_carry;
    logic [24:0] compare_total;
    logic [24:0] margin_wide;
    logic [24:0] term_wide;
    logic [24:0] offset_inverted;
    margin_added = margin_q + 24'(term_2);
    margin_next = first_2 ? 24'(term_2) : margin_added;
    margin_wide = 25'(margin_q);
    term_wide = 25'(term_2);
    offset_inverted = ~25'($signed(offset_2));
    compare_sum = margin_wide ^ term_wide ^ offset_inverted;
    compare_carry = {((margin_wide[23:0] & term_wide[23:0]) | (margin_wide[23:0] & offset_inverted[23:0]) | (term_wide[23:0] & offset_inverted[23:0])), 1'b1};
    compare_total = compare_sum + compare_carry;
    below_offset = compare_total[24];
    zero_all = (first_2 | zero_q) & zero_2;
    rate_total = (first_2 ? '0 : rate_q) + 14'(rate_2);
  end

  logic clk_3;

  clock_gate u_gate_3 (
    .clk     (clk),
    .enable  (valid_2),
    .scan_en (scan_en),
    .gclk    (clk_3)
  );

  always_ff @(posedge clk_3) begin
    margin_q <= margin_next;
    zero_q <= zero_all;
    rate_q <= rate_total;
  end

  // decision
  logic       skip_next;
  logic [1:0] cost_next;

  always_comb begin
    logic high_margin;
    logic middle_margin;
    high_margin = !margin_added[23] && (|margin_added[22:16]);
    middle_margin = !margin_added[23] && (|margin_added[22:12]);
    skip_next = zero_all | below_offset;
    if (skip_next) begin
      cost_next = 2'd0;
    end else if (high_margin) begin
      cost_next = 2'd3;
    end else if (middle_margin) begin
      cost_next = 2'd2;
    end else begin
      cost_next = 2'd1;
    end
  end

  // output registers
  logic clk_4;

  clock_gate u_gate_4 (
    .clk     (clk),
    .enable  (valid_2 & last_2),
    .scan_en (scan_en),
    .gclk    (clk_4)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      out_valid <= valid_2 & last_2;
    end
  end

  always_ff @(posedge clk_4) begin
    out_tag <= tag_2;
    skip <= skip_next;
    zero8 <= zero_all;
    cost <= cost_next;
    rate8 <= rate_total[13:1];
  end

endmodule
