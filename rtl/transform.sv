// HEVC 4x4 forward core transform, kept positions only.
// The row pass keeps its even parts as plain sums (T = 32x exactly, which folds into
// the column rounding) and leaves its odd parts in carry-save form. Because 36 is even,
// twice the rounded odd output is the product plus the parity of its first butterfly,
// so we put that bit into the free carry LSB and the columns work on 2T with no
// rounding of their own. Stage 2 forms the column butterflies and the sum-only
// positions, stage 3 the shift-add positions and the column rounding.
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

  // Scan positions 8 (odd column of k = 2) and 9 (k = 3) are the only optional paths
  localparam bit NEED_ODD_Y = KEPT_COEFFS > 8;
  localparam bit NEED_K3 = KEPT_COEFFS > 9;

  // positions finished in stage 2
  localparam bit FINISHED_EARLY [12] = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};

  // 3:2 compressor; the carry's free LSB takes carry_in
  function automatic logic [63:0] csa(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c, input logic carry_in);
    logic [31:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[30:0], carry_in, a ^ b ^ c};
  endfunction

  // sum of four rows plus two
  function automatic logic [31:0] add_4(input logic [31:0] rows [4], input logic [1:0] carry_in);
    logic [31:0] sum_1;
    logic [31:0] carry_1;
    logic [31:0] sum_2;
    logic [31:0] carry_2;
    {carry_1, sum_1} = csa(rows[0], rows[1], rows[2], carry_in[0]);
    {carry_2, sum_2} = csa(sum_1, carry_1, rows[3], carry_in[1]);
    return sum_2 + carry_2;
  endfunction

  // six rows to two
  function automatic logic [63:0] compress_6(input logic [31:0] rows [6], input logic [3:0] carry_in);
    logic [31:0] level_1 [4];
    logic [31:0] level_2 [2];
    logic [31:0] level_3 [2];
    {level_1[1], level_1[0]} = csa(rows[0], rows[1], rows[2], carry_in[0]);
    {level_1[3], level_1[2]} = csa(rows[3], rows[4], rows[5], carry_in[1]);
    {level_2[1], level_2[0]} = csa(level_1[0], level_1[1], level_1[2], carry_in[2]);
    {level_3[1], level_3[0]} = csa(level_2[0], level_2[1], level_1[3], carry_in[3]);
    return {level_3[1], level_3[0]};
  endfunction

  // 83 a + 36 b + offset, and 36 a - 83 b + offset
  function automatic logic [31:0] odd_forward(input logic [31:0] a, input logic [31:0] b, input logic [31:0] offset);
    logic [31:0] rows [6];
    logic [31:0] sum;
    logic [31:0] carry;
    logic [31:0] final_sum;
    logic [31:0] final_carry;
    rows = '{a << 6, a << 4, a << 1, a, b << 5, b << 2};
    {carry, sum} = compress_6(rows, 4'b0000);
    {final_carry, final_sum} = csa(sum, carry, offset, 1'b0);
    return final_sum + final_carry;
  endfunction

  function automatic logic [31:0] odd_backward(input logic [31:0] a, input logic [31:0] b, input logic [31:0] offset);
    logic [31:0] rows [6];
    logic [31:0] sum;
    logic [31:0] carry;
    logic [31:0] final_sum;
    logic [31:0] final_carry;
    rows = '{a << 5, a << 2, ~(b << 6), ~(b << 4), ~(b << 1), ~b};
    {carry, sum} = compress_6(rows, 4'b1111);
    {final_carry, final_sum} = csa(sum, carry, offset, 1'b0);
    return final_sum + final_carry;
  endfunction

  // row pass
  logic signed [10:0] even_sum [4];
  logic signed [10:0] even_difference [4];
  logic [19:0]        odd_1_sum [4];
  logic [19:0]        odd_1_carry [4];
  logic [19:0]        odd_3_sum [4];
  logic [19:0]        odd_3_carry [4];

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      logic [31:0] e [4];
      logic [31:0] odd_0;
      logic [31:0] odd_1;
      logic [31:0] odd_1_negated;
      logic [31:0] rows_1 [6];
      logic [31:0] rows_3 [6];
      logic [31:0] sum;
      logic [31:0] carry;
      for (int u = 0; u < 4; u++) begin
        e[u] = 32'($signed(residual[9*(4*v+u) +: 9]));
      end
      even_sum[v] = 11'(add_4('{e[0], e[1], e[2], e[3]}, 2'b00));
      even_difference[v] = 11'(add_4('{e[0], e[3], ~e[1], ~e[2]}, 2'b11));
      odd_0 = e[0] - e[3];
      odd_1 = e[1] - e[2];
      odd_1_negated = e[2] - e[1];
      rows_1 = '{odd_0 << 6, odd_0 << 4, odd_0 << 1, odd_0, odd_1 << 5, odd_1 << 2};
      rows_3 = '{odd_0 << 5, odd_0 << 2, odd_1_negated << 6, odd_1_negated << 4, odd_1_negated << 1, odd_1_negated};
      {carry, sum} = compress_6(rows_1, 4'b0000);
      odd_1_sum[v] = sum[19:0];
      odd_1_carry[v] = {carry[19:1], odd_0[0]};
      {carry, sum} = compress_6(rows_3, 4'b0000);
      odd_3_sum[v] = sum[19:0];
      odd_3_carry[v] = {carry[19:1], odd_1[0]};
    end
  end

  // stage 1 registers
  logic               valid_1;
  logic [TAG_W-1:0]   tag_1;
  logic signed [10:0] even_sum_1 [4];
  logic signed [10:0] even_difference_1 [4];
  logic [19:0]        odd_1_sum_1 [4];
  logic [19:0]        odd_1_carry_1 [4];
  logic [19:0]        odd_3_sum_1 [4];
  logic [19:0]        odd_3_carry_1 [4];
  logic               clk_1;

  clock_gate u_gate_1 (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (clk_1)
  );

  always_ff @(posedge clk_1) begin
    tag_1 <= in_tag;
    even_sum_1 <= even_sum;
    even_difference_1 <= even_difference;
    odd_1_sum_1 <= odd_1_sum;
    odd_1_carry_1 <= odd_1_carry;
  end

  if (NEED_K3) begin : g_row_k3
    always_ff @(posedge clk_1) begin
      odd_3_sum_1 <= odd_3_sum;
      odd_3_carry_1 <= odd_3_carry;
    end
  end else begin : g_no_row_k3
    assign odd_3_sum_1 = '{default: '0};
    assign odd_3_carry_1 = '{default: '0};
  end

  // column butterflies and sum-only positions
  // The odd rows hold 2T modulo 2^20, which is wide enough for every sum of them,
  // so these sums wrap freely at 32 bits and only their low 20 bits are kept.
  logic signed [15:0] early [12];
  logic [19:0]        even_t1 [2];
  logic signed [16:0] odd_t1 [2];
  logic [19:0]        even_t3 [2];
  logic signed [11:0] odd_x [2];
  logic signed [11:0] odd_y [2];

  always_comb begin
    logic [31:0] x [4];
    logic [31:0] y [4];
    logic [31:0] s1 [4];
    logic [31:0] c1 [4];
    logic [31:0] s3 [4];
    logic [31:0] c3 [4];
    logic [31:0] difference_0;
    logic [31:0] difference_1;
    for (int v = 0; v < 4; v++) begin
      x[v] = 32'(even_sum_1[v]);
      y[v] = 32'(even_difference_1[v]);
      s1[v] = 32'(odd_1_sum_1[v]);
      c1[v] = 32'(odd_1_carry_1[v]);
      s3[v] = 32'(odd_3_sum_1[v]);
      c3[v] = 32'(odd_3_carry_1[v]);
    end
    for (int n = 0; n < 12; n++) begin
      early[n] = '0;
    end
    early[0] = 16'(add_4('{x[0], x[1], x[2], x[3]}, 2'b00) << 3);
    early[3] = 16'(add_4('{x[0], x[3], ~x[1], ~x[2]}, 2'b11) << 3);
    early[5] = 16'(add_4('{y[0], y[1], y[2], y[3]}, 2'b00) << 3);
    early[11] = 16'(add_4('{y[0], y[3], ~y[1], ~y[2]}, 2'b11) << 3);
    even_t1[0] = 20'(add_4('{s1[0], c1[0], s1[3], c1[3]}, 2'b00));
    even_t1[1] = 20'(add_4('{s1[1], c1[1], s1[2], c1[2]}, 2'b00));
    even_t3[0] = 20'(add_4('{s3[0], c3[0], s3[3], c3[3]}, 2'b00));
    even_t3[1] = 20'(add_4('{s3[1], c3[1], s3[2], c3[2]}, 2'b00));
    difference_0 = add_4('{s1[0], c1[0], ~s1[3], ~c1[3]}, 2'b11);
    difference_1 = add_4('{s1[1], c1[1], ~s1[2], ~c1[2]}, 2'b11);
    odd_t1[0] = 17'($signed(difference_0[19:0]) >>> 1);
    odd_t1[1] = 17'($signed(difference_1[19:0]) >>> 1);
    odd_x[0] = 12'(x[0] - x[3]);
    odd_x[1] = 12'(x[1] - x[2]);
    odd_y[0] = 12'(y[0] - y[3]);
    odd_y[1] = 12'(y[1] - y[2]);
  end

  // stage 2 registers
  logic               valid_2;
  logic [TAG_W-1:0]   tag_2;
  logic signed [15:0] early_2 [12];
  logic [19:0]        even_t1_2 [2];
  logic signed [16:0] odd_t1_2 [2];
  logic [19:0]        even_t3_2 [2];
  logic signed [11:0] odd_x_2 [2];
  logic signed [11:0] odd_y_2 [2];
  logic               clk_2;

  clock_gate u_gate_2 (
    .clk     (clk),
    .enable  (valid_1),
    .scan_en (scan_en),
    .gclk    (clk_2)
  );

  always_ff @(posedge clk_2) begin
    tag_2 <= tag_1;
    even_t1_2 <= even_t1;
    odd_t1_2 <= odd_t1;
    odd_x_2 <= odd_x;
  end

  if (NEED_ODD_Y) begin : g_odd_y
    always_ff @(posedge clk_2) begin
      odd_y_2 <= odd_y;
    end
  end else begin : g_no_odd_y
    assign odd_y_2 = '{default: '0};
  end

  if (NEED_K3) begin : g_column_k3
    always_ff @(posedge clk_2) begin
      even_t3_2 <= even_t3;
    end
  end else begin : g_no_column_k3
    assign even_t3_2 = '{default: '0};
  end

  for (genvar n = 0; n < 12; n++) begin : g_early
    if (n < KEPT_COEFFS && FINISHED_EARLY[n]) begin : g_kept
      always_ff @(posedge clk_2) begin
        early_2[n] <= early[n];
      end
    end else begin : g_unused
      assign early_2[n] = '0;
    end
  end

  // shift-add positions and column rounding
  logic signed [15:0] late [12];

  always_comb begin
    logic [31:0] even_0;
    logic [31:0] even_1;
    logic [31:0] even_k3_0;
    logic [31:0] even_k3_1;
    logic [31:0] t1_odd_0;
    logic [31:0] t1_odd_1;
    logic [31:0] x_odd_0;
    logic [31:0] x_odd_1;
    logic [31:0] y_odd_0;
    logic [31:0] y_odd_1;
    logic [31:0] sum;
    logic [31:0] carry;
    even_0 = 32'($signed(even_t1_2[0]));
    even_1 = 32'($signed(even_t1_2[1]));
    even_k3_0 = 32'($signed(even_t3_2[0]));
    even_k3_1 = 32'($signed(even_t3_2[1]));
    t1_odd_0 = 32'(odd_t1_2[0]);
    t1_odd_1 = 32'(odd_t1_2[1]);
    x_odd_0 = 32'(odd_x_2[0]);
    x_odd_1 = 32'(odd_x_2[1]);
    y_odd_0 = 32'(odd_y_2[0]);
    y_odd_1 = 32'(odd_y_2[1]);
    for (int n = 0; n < 12; n++) begin
      late[n] = early_2[n];
    end
    {carry, sum} = csa(even_0, even_1, 32'd4, 1'b0);
    late[2] = 16'($signed(sum + carry) >>> 3);
    {carry, sum} = csa(even_0, ~even_1, 32'd4, 1'b1);
    late[7] = 16'($signed(sum + carry) >>> 3);
    {carry, sum} = csa(even_k3_0, even_k3_1, 32'd4, 1'b0);
    late[9] = 16'($signed(sum + carry) >>> 3);
    late[1] = 16'($signed(odd_forward(x_odd_0, x_odd_1, 32'd4)) >>> 3);
    late[6] = 16'($signed(odd_backward(x_odd_0, x_odd_1, 32'd4)) >>> 3);
    late[8] = 16'($signed(odd_forward(y_odd_0, y_odd_1, 32'd4)) >>> 3);
    late[4] = 16'($signed(odd_forward(t1_odd_0, t1_odd_1, 32'd128)) >>> 8);
    late[10] = 16'($signed(odd_backward(t1_odd_0, t1_odd_1, 32'd128)) >>> 8);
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
      coeff[16*n +: 16] <= late[n];
    end
  end

endmodule
