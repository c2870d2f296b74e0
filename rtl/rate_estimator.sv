// Rate of one 4x4 block: the sum of the rate table entries picked by the kept levels.
// Stage 1 decodes each level one-hot, selects its entry by AND-OR and compresses the
// entries to carry-save form beside the all-zero flag, and stage 2 adds the two rows.
module rate_estimator #(
  parameter int TAG_W = 1,
  parameter int KEPT_COEFFS = 8
) (
  input  logic                     clk,
  input  logic                     rst_q,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic [TAG_W-1:0]         in_tag,
  input  logic [4*KEPT_COEFFS-1:0] level,
  input  logic [127:0]             rate_table,
  output logic                     out_valid,
  output logic [TAG_W-1:0]         out_tag,
  output logic [11:0]              rate,
  output logic                     zero
);

  localparam int LATENCY = 2;

  // levels needed to bring KEPT_COEFFS rows down to two
  function automatic int level_count();
    int rows;
    int levels;
    rows = KEPT_COEFFS;
    levels = 0;
    while (rows > 2) begin
      rows = rows - rows / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  typedef int count_t [LEVELS+1];

  function automatic count_t level_counts();
    count_t count;
    count[0] = KEPT_COEFFS;
    for (int l = 0; l < LEVELS; l++) begin
      count[l+1] = count[l] - count[l] / 3;
    end
    return count;
  endfunction

  localparam count_t COUNT = level_counts();

  // table lookup and compression
  logic [11:0] rate_sum;
  logic [11:0] rate_carry;
  logic        zero_next;

  always_comb begin
    logic [11:0] work [KEPT_COEFFS];
    for (int n = 0; n < KEPT_COEFFS; n++) begin
      logic [15:0] one_hot;
      logic [7:0]  entry;
      one_hot = 16'b1 << level[4*n +: 4];
      entry = '0;
      for (int e = 0; e < 16; e++) begin
        entry = entry | (rate_table[8*e +: 8] & {8{one_hot[e]}});
      end
      work[n] = 12'(entry);
    end
    for (int l = 0; l < LEVELS; l++) begin
      logic [11:0] next [KEPT_COEFFS];
      for (int r = 0; r < KEPT_COEFFS; r++) begin
        next[r] = '0;
      end
      for (int g = 0; g < COUNT[l] / 3; g++) begin
        next[2*g] = work[3*g] ^ work[3*g+1] ^ work[3*g+2];
        next[2*g+1] = ((work[3*g] & work[3*g+1]) | (work[3*g] & work[3*g+2]) | (work[3*g+1] & work[3*g+2])) << 1;
      end
      for (int r = 0; r < COUNT[l] % 3; r++) begin
        next[2*(COUNT[l]/3) + r] = work[3*(COUNT[l]/3) + r];
      end
      work = next;
    end
    rate_sum = work[0];
    rate_carry = work[1];
    zero_next = ~|level;
  end

  // stage 1 registers
  logic             valid_1;
  logic [TAG_W-1:0] tag_1;
  logic [11:0]      rate_sum_1;
  logic [11:0]      rate_carry_1;
  logic             zero_1;
  logic             clk_1;

  clock_gate u_gate_1 (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (clk_1)
  );

  always_ff @(posedge clk_1) begin
    tag_1 <= in_tag;
    rate_sum_1 <= rate_sum;
    rate_carry_1 <= rate_carry;
    zero_1 <= zero_next;
  end

  // output registers
  logic clk_2;

  clock_gate u_gate_2 (
    .clk     (clk),
    .enable  (valid_1),
    .scan_en (scan_en),
    .gclk    (clk_2)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      valid_1 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      out_valid <= valid_1;
    end
  end

  always_ff @(posedge clk_2) begin
    out_tag <= tag_1;
    rate <= rate_sum_1 + rate_carry_1;
    zero <= zero_1;
  end

endmodule
