// HEVC 4x4 forward core transform, kept positions only.
// The row pass keeps its even parts as plain sums (T = 32x exactly, which folds into
// the column rounding) and leaves its odd parts in carry-save form. Because 36 is even,
// twice the rounded odd output is the product plus the parity of its first butterfly,
// so we put that bit into the free carry LSB and the columns work on 2T with no
// rounding of their own. Stage 2 expands every kept position into shift-add rows of
// the stage 1 values and compresses them, and stage 3 adds the two rows and shifts.
module transform #(
  parameter int TAG_W = 1,
  parameter int KEPT_COEFFS = 8
) (
  input  logic                      clk,
  input  logic                      rst_q,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic [TAG_W-1:0]          in_tag,
  input  logic [143:0]              residual,
  output logic                      out_valid,
  output logic [TAG_W-1:0]          out_tag,
  output logic [16*KEPT_COEFFS-1:0] coeff
);

  localparam int LATENCY = 3;

  // Scan position 9 (k = 3) is the only one that needs the fourth row output
  localparam bit NEED_K3 = KEPT_COEFFS > 9;

  // Column sums are formed modulo 2^25, enough for 83 (2T0 - 2T3) + 36 (2T1 - 2T2)
  localparam int W = 25;
  localparam int MAX_ROWS = 25;

  // rows, final shift and kept width of each scan position
  localparam logic [0:12*8-1] ROW_COUNT = {8'd4, 8'd13, 8'd9, 8'd5, 8'd25, 8'd4, 8'd13, 8'd9, 8'd13, 8'd9, 8'd25, 8'd5};
  localparam logic [0:12*8-1] SHIFT = {8'd0, 8'd3, 8'd3, 8'd0, 8'd9, 8'd0, 8'd3, 8'd3, 8'd3, 8'd3, 8'd9, 8'd0};

  // Row arrays are packed with row 0 in the top bits, the order in which synthesis
  // flattens an unpacked array.
  typedef logic [W-1:0] row_t;
  typedef logic [0:3][W-1:0] quad_t;
  typedef logic [0:MAX_ROWS-1][W-1:0] rows_t;

  // 3:2 compressor
  function automatic logic [2*W-1:0] csa(input row_t a, input row_t b, input row_t c);
    row_t majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[W-2:0], 1'b0, a ^ b ^ c};
  endfunction

  // 3:2 levels needed to bring rows down to two, and the row count before each
  function automatic int level_count(input int rows);
    int remaining;
    int levels;
    remaining = rows;
    levels = 0;
    while (remaining > 2) begin
      remaining = remaining - remaining / 3;
      levels++;
    end
    return levels;
  endfunction

  function automatic logic [32*8-1:0] level_counts(input int rows);
    logic [32*8-1:0] count;
    count[31:0] = rows;
    for (int l = 0; l < 7; l++) begin
      count[32*(l+1) +: 32] = count[32*l +: 32] - count[32*l +: 32] / 3;
    end
    return count;
  endfunction

  // Value times 83 or 36 as shifted rows, inverted when negate is set. Each inverted
  // row needs a +1, which goes into the constant row.
  function automatic logic [4*W-1:0] times_83(input row_t value, input bit negate);
    logic [4*W-1:0] terms;
    terms = {value << 6, value << 4, value << 1, value};
    return negate ? ~terms : terms;
  endfunction

  function automatic logic [2*W-1:0] times_36(input row_t value, input bit negate);
    logic [2*W-1:0] terms;
    terms = {value << 5, value << 2};
    return negate ? ~terms : terms;
  endfunction

  // row pass
  logic signed [10:0] even_sum [4];
  logic signed [10:0] even_difference [4];
  row_t               odd_1_sum [4];
  row_t               odd_1_carry [4];
  row_t               odd_3_sum [4];
  row_t               odd_3_carry [4];

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      row_t e [4];
      row_t odd_0;
      row_t odd_1;
      row_t odd_1_negated;
      row_t rows_1 [6];
      row_t rows_3 [6];
      row_t level_1 [4];
      row_t level_2 [3];
      row_t sum;
      row_t carry;
      for (int u = 0; u < 4; u++) begin
        e[u] = W'($signed(residual[9*(4*v+u) +: 9]));
      end

      // even parts
      {carry, sum} = csa(e[0], e[1], e[2]);
      {carry, sum} = csa(sum, carry, e[3]);
      even_sum[v] = 11'(sum + carry);
      {carry, sum} = csa(e[0], e[3], ~e[1]);
      {carry, sum} = csa(sum, {carry[W-1:1], 1'b1}, ~e[2]);
      even_difference[v] = 11'(sum + {carry[W-1:1], 1'b1});

      // odd parts, 83 o0 + 36 o1 and 36 o0 - 83 o1
      odd_0 = e[0] - e[3];
      odd_1 = e[1] - e[2];
      odd_1_negated = e[2] - e[1];
      rows_1 = '{odd_0 << 6, odd_0 << 4, odd_0 << 1, odd_0, odd_1 << 5, odd_1 << 2};
      rows_3 = '{odd_0 << 5, odd_0 << 2, odd_1_negated << 6, odd_1_negated << 4, odd_1_negated << 1, odd_1_negated};
      {level_1[1], level_1[0]} = csa(rows_1[0], rows_1[1], rows_1[2]);
      {level_1[3], level_1[2]} = csa(rows_1[3], rows_1[4], rows_1[5]);
      {level_2[1], level_2[0]} = csa(level_1[0], level_1[1], level_1[2]);
      {carry, sum} = csa(level_2[0], level_2[1], level_1[3]);
      odd_1_sum[v] = sum;
      odd_1_carry[v] = {carry[W-1:1], odd_0[0]};
      {level_1[1], level_1[0]} = csa(rows_3[0], rows_3[1], rows_3[2]);
      {level_1[3], level_1[2]} = csa(rows_3[3], rows_3[4], rows_3[5]);
      {level_2[1], level_2[0]} = csa(level_1[0], level_1[1], level_1[2]);
      {carry, sum} = csa(level_2[0], level_2[1], level_1[3]);
      odd_3_sum[v] = sum;
      odd_3_carry[v] = {carry[W-1:1], odd_1[0]};
    end
  end

  // stage 1 registers
  logic              valid_1;
  logic [TAG_W-1:0]  tag_1;
  logic [0:3][10:0]  even_sum_1;
  logic [0:3][10:0]  even_difference_1;
  logic [0:3][W-1:0] odd_1_sum_1;
  logic [0:3][W-1:0] odd_1_carry_1;
  logic [0:3][W-1:0] odd_3_sum_1;
  logic [0:3][W-1:0] odd_3_carry_1;
  logic              clk_1;

  clock_gate u_gate_1 (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (clk_1)
  );

  always_ff @(posedge clk_1) begin
    tag_1 <= in_tag;
    for (int v = 0; v < 4; v++) begin
      even_sum_1[v] <= even_sum[v];
      even_difference_1[v] <= even_difference[v];
      odd_1_sum_1[v] <= odd_1_sum[v];
      odd_1_carry_1[v] <= odd_1_carry[v];
    end
  end

  if (NEED_K3) begin : g_row_k3
    always_ff @(posedge clk_1) begin
      for (int v = 0; v < 4; v++) begin
        odd_3_sum_1[v] <= odd_3_sum[v];
        odd_3_carry_1[v] <= odd_3_carry[v];
      end
    end
  end else begin : g_no_row_k3
    assign odd_3_sum_1 = '0;
    assign odd_3_carry_1 = '0;
  end

  // column rows of each kept position, compressed to two
  logic               valid_2;
  logic [TAG_W-1:0]   tag_2;
  logic               clk_2;
  logic signed [15:0] coeff_next [KEPT_COEFFS];

  clock_gate u_gate_2 (
    .clk     (clk),
    .enable  (valid_1),
    .scan_en (scan_en),
    .gclk    (clk_2)
  );

  always_ff @(posedge clk_2) begin
    tag_2 <= tag_1;
  end

  // stage 1 values widened to the column sum width
  quad_t x;
  quad_t y;
  quad_t s1;
  quad_t c1;
  quad_t s3;
  quad_t c3;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      x[v] = W'($signed(even_sum_1[v]));
      y[v] = W'($signed(even_difference_1[v]));
      s1[v] = odd_1_sum_1[v];
      c1[v] = odd_1_carry_1[v];
      s3[v] = odd_3_sum_1[v];
      c3[v] = odd_3_carry_1[v];
    end
  end

  // 8 (a0 + a1 + a2 + a3)
  function automatic rows_t even_rows(input quad_t a);
    rows_t rows;
    rows = '0;
    for (int v = 0; v < 4; v++) begin
      rows[v] = a[v] << 3;
    end
    return rows;
  endfunction

  // 8 (a0 - a1 - a2 + a3), where -8a is ~(8a) + 1
  function automatic rows_t alternate_rows(input quad_t a);
    rows_t rows;
    rows = '0;
    rows[0] = a[0] << 3;
    rows[1] = a[3] << 3;
    rows[2] = ~(a[1] << 3);
    rows[3] = ~(a[2] << 3);
    rows[4] = W'(2);
    return rows;
  endfunction

  // 83 (a0 - a3) + 36 (a1 - a2) + 4
  function automatic rows_t forward_rows(input quad_t a);
    rows_t rows;
    rows = '0;
    {rows[3], rows[2], rows[1], rows[0]} = times_83(a[0], 1'b0);
    {rows[7], rows[6], rows[5], rows[4]} = times_83(a[3], 1'b1);
    {rows[9], rows[8]} = times_36(a[1], 1'b0);
    {rows[11], rows[10]} = times_36(a[2], 1'b1);
    rows[12] = W'(4 + 6);
    return rows;
  endfunction

  // 2T0 + 2T1 + 2T2 + 2T3 + 4
  function automatic rows_t twice_t_rows(input quad_t sum, input quad_t carry);
    rows_t rows;
    rows = '0;
    for (int v = 0; v < 4; v++) begin
      rows[2*v] = sum[v];
      rows[2*v+1] = carry[v];
    end
    rows[8] = W'(4);
    return rows;
  endfunction

  for (genvar n = 0; n < KEPT_COEFFS; n++) begin : g_column
    localparam int ROWS = int'(ROW_COUNT[8*n +: 8]);
    localparam int WIDTH = int'(SHIFT[8*n +: 8]) + 16;

    localparam int LEVELS = level_count(ROWS);
    localparam logic [32*8-1:0] COUNT = level_counts(ROWS);

    rows_t            column_rows;
    logic [WIDTH-1:0] column_sum;
    logic [WIDTH-1:0] column_carry;

    case (n)
      0: begin : g_even_x
        assign column_rows = even_rows(x);
      end
      1: begin : g_forward_x
        assign column_rows = forward_rows(x);
      end
      2: begin : g_sum_t1
        assign column_rows = twice_t_rows(s1, c1);
      end
      3: begin : g_alternate_x
        assign column_rows = alternate_rows(x);
      end
      // 83 (2T0 - 2T3) + 36 (2T1 - 2T2) + 256
      4: begin : g_forward_t1
        always_comb begin
          column_rows = '0;
          {column_rows[3], column_rows[2], column_rows[1], column_rows[0]} = times_83(s1[0], 1'b0);
          {column_rows[7], column_rows[6], column_rows[5], column_rows[4]} = times_83(c1[0], 1'b0);
          {column_rows[11], column_rows[10], column_rows[9], column_rows[8]} = times_83(s1[3], 1'b1);
          {column_rows[15], column_rows[14], column_rows[13], column_rows[12]} = times_83(c1[3], 1'b1);
          {column_rows[17], column_rows[16]} = times_36(s1[1], 1'b0);
          {column_rows[19], column_rows[18]} = times_36(c1[1], 1'b0);
          {column_rows[21], column_rows[20]} = times_36(s1[2], 1'b1);
          {column_rows[23], column_rows[22]} = times_36(c1[2], 1'b1);
          column_rows[24] = W'(256 + 12);
        end
      end
      5: begin : g_even_y
        assign column_rows = even_rows(y);
      end
      // 36 (x0 - x3) - 83 (x1 - x2) + 4
      6: begin : g_backward_x
        always_comb begin
          column_rows = '0;
          {column_rows[1], column_rows[0]} = times_36(x[0], 1'b0);
          {column_rows[3], column_rows[2]} = times_36(x[3], 1'b1);
          {column_rows[7], column_rows[6], column_rows[5], column_rows[4]} = times_83(x[1], 1'b1);
          {column_rows[11], column_rows[10], column_rows[9], column_rows[8]} = times_83(x[2], 1'b0);
          column_rows[12] = W'(4 + 6);
        end
      end
      // 2T0 - 2T1 - 2T2 + 2T3 + 4
      7: begin : g_alternate_t1
        always_comb begin
          column_rows = '0;
          column_rows[0] = s1[0];
          column_rows[1] = c1[0];
          column_rows[2] = s1[3];
          column_rows[3] = c1[3];
          column_rows[4] = ~s1[1];
          column_rows[5] = ~c1[1];
          column_rows[6] = ~s1[2];
          column_rows[7] = ~c1[2];
          column_rows[8] = W'(4 + 4);
        end
      end
      8: begin : g_forward_y
        assign column_rows = forward_rows(y);
      end
      9: begin : g_sum_t3
        assign column_rows = twice_t_rows(s3, c3);
      end
      // 36 (2T0 - 2T3) - 83 (2T1 - 2T2) + 256
      10: begin : g_backward_t1
        always_comb begin
          column_rows = '0;
          {column_rows[1], column_rows[0]} = times_36(s1[0], 1'b0);
          {column_rows[3], column_rows[2]} = times_36(c1[0], 1'b0);
          {column_rows[5], column_rows[4]} = times_36(s1[3], 1'b1);
          {column_rows[7], column_rows[6]} = times_36(c1[3], 1'b1);
          {column_rows[11], column_rows[10], column_rows[9], column_rows[8]} = times_83(s1[1], 1'b1);
          {column_rows[15], column_rows[14], column_rows[13], column_rows[12]} = times_83(c1[1], 1'b1);
          {column_rows[19], column_rows[18], column_rows[17], column_rows[16]} = times_83(s1[2], 1'b0);
          {column_rows[23], column_rows[22], column_rows[21], column_rows[20]} = times_83(c1[2], 1'b0);
          column_rows[24] = W'(256 + 12);
        end
      end
      default: begin : g_alternate_y
        assign column_rows = alternate_rows(y);
      end
    endcase

    // compression
    always_comb begin
      rows_t rows;
      rows_t next;
      rows = column_rows;
      for (int l = 0; l < LEVELS; l++) begin
        next = '0;
        for (int g = 0; g < COUNT[32*l +: 32] / 3; g++) begin
          {next[2*g+1], next[2*g]} = csa(rows[3*g], rows[3*g+1], rows[3*g+2]);
        end
        for (int r = 0; r < COUNT[32*l +: 32] % 3; r++) begin
          next[2*(COUNT[32*l +: 32]/3) + r] = rows[3*(COUNT[32*l +: 32]/3) + r];
        end
        rows = next;
      end
      column_sum = rows[0][WIDTH-1:0];
      column_carry = rows[1][WIDTH-1:0];
    end

    // stage 2 registers and the final add
    logic [WIDTH-1:0] column_sum_2;
    logic [WIDTH-1:0] column_carry_2;
    logic [WIDTH-1:0] column_total;

    always_ff @(posedge clk_2) begin
      column_sum_2 <= column_sum;
      column_carry_2 <= column_carry;
    end

    assign column_total = column_sum_2 + column_carry_2;
    assign coeff_next[n] = column_total[WIDTH-1 -: 16];
  end

  // output registers
  logic clk_3;

  clock_gate u_gate_3 (
    .clk     (clk),
    .enable  (valid_2),
    .scan_en (scan_en),
    .gclk    (clk_3)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      out_valid <= valid_2;
    end
  end

  always_ff @(posedge clk_3) begin
    out_tag <= tag_2;
    for (int n = 0; n < KEPT_COEFFS; n++) begin
      coeff[16*n +: 16] <= coeff_next[n];
    end
  end

endmodule
