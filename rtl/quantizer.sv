// Dead-zone quantizer with the level saturated at 15, for every kept coefficient.
// Stage 1 multiplies |C| by the QP scale as an AND array whose rows are compressed to
// carry-save form together with the dead-zone row dz << (qp/6 + 10). We never form |C|
// because the array takes C XOR sign, which is |C| - 1 for a negative C, and one more
// row adds the scale back. Stage 2 adds the two rows and picks the four level bits at
// qp/6 + 19, forcing 15 when any bit above them is set.
module quantizer #(
  parameter int TAG_W = 1,
  parameter int KEPT_COEFFS = 8
) (
  input  logic                      clk,
  input  logic                      rst_q,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic [TAG_W-1:0]          in_tag,
  input  logic [16*KEPT_COEFFS-1:0] coeff,
  input  logic [2:0]                qp_mod6,
  input  logic [3:0]                qp_div6,
  input  logic [8:0]                deadzone,
  output logic                      out_valid,
  output logic [TAG_W-1:0]          out_tag,
  output logic [4*KEPT_COEFFS-1:0]  level
);

  localparam int LATENCY = 2;

  // Every scale is even, so the array has rows for bits 1 to 14 only
  localparam logic [14:0] SCALE [8] = '{15'd26214, 15'd23302, 15'd20560, 15'd18396, 15'd16384, 15'd14564, 15'd0, 15'd0};

  // fourteen array rows, the scale row and the dead-zone row
  localparam int ROWS = 16;
  localparam int LEVELS = 6;

  typedef int count_t [LEVELS+1];

  function automatic count_t level_counts();
    count_t count;
    count[0] = ROWS;
    for (int l = 0; l < LEVELS; l++) begin
      count[l+1] = count[l] - count[l] / 3;
    end
    return count;
  endfunction

  localparam count_t COUNT = level_counts();

  // scale and dead-zone offset
  logic [14:0] scale;
  logic [30:0] offset_row;

  assign scale = SCALE[qp_mod6];
  assign offset_row = 31'(deadzone) << (5'(qp_div6) + 5'd10);

  // array and compression
  logic [30:0] product_sum [KEPT_COEFFS];
  logic [30:0] product_carry [KEPT_COEFFS];

  always_comb begin
    for (int n = 0; n < KEPT_COEFFS; n++) begin
      logic [14:0] folded;
      logic        negative;
      logic [30:0] work [ROWS];
      negative = coeff[16*n + 15];
      folded = coeff[16*n +: 15] ^ {15{negative}};
      for (int i = 1; i < 15; i++) begin
        work[i-1] = scale[i] ? 31'(folded) << i : '0;
      end
      work[14] = negative ? 31'(scale) : '0;
      work[15] = offset_row;
      for (int l = 0; l < LEVELS; l++) begin
        logic [30:0] next [ROWS];
        for (int r = 0; r < ROWS; r++) begin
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
      product_sum[n] = work[0];
      product_carry[n] = work[1];
    end
  end

  // stage 1 registers
  logic             valid_1;
  logic [TAG_W-1:0] tag_1;
  logic [30:0]      product_sum_1 [KEPT_COEFFS];
  logic [30:0]      product_carry_1 [KEPT_COEFFS];
  logic [8:0]       shift_select_1;
  logic             clk_1;

  clock_gate u_gate_1 (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (clk_1)
  );

  always_ff @(posedge clk_1) begin
    tag_1 <= in_tag;
    product_sum_1 <= product_sum;
    product_carry_1 <= product_carry;
    shift_select_1 <= 9'b1 << qp_div6;
  end

  // level select and saturation
  // With s = qp/6 the level is total[s+22:s+19], saturated when any of
  // total[30:s+23] is set. The shift is held one-hot, so both are AND-OR terms.
  logic [4*KEPT_COEFFS-1:0] level_next;

  always_comb begin
    for (int n = 0; n < KEPT_COEFFS; n++) begin
      logic [30:0] total;
      logic [3:0]  selected;
      logic        saturated;
      total = product_sum_1[n] + product_carry_1[n];
      selected = '0;
      saturated = 1'b0;
      for (int s = 0; s < 9; s++) begin
        selected = selected | (total[s+19 +: 4] & {4{shift_select_1[s]}});
        for (int b = s + 23; b < 31; b++) begin
          saturated = saturated | (total[b] & shift_select_1[s]);
        end
      end
      level_next[4*n +: 4] = saturated ? 4'hf : selected;
    end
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
    level <= level_next;
  end

endmodule
