// Dead-zone quantizer and rate table lookup for every kept coefficient.
// Stage 1 takes |C| and registers the radix-4 Booth digits of the CTU's scale with the
// dead-zone row. Stage 2 compresses the eight Booth rows and the dead-zone row to
// carry-save form. Stage 3 adds the two rows, picks the four level bits at qp/6 + 19
// (15 when any bit above them is set) and looks the level up in the CTU's rate table.
module quantizer #(
  parameter int TAG_W = 1,
  parameter int KEPT_COEFFS = 8
) (
  input  logic                      clk,
  input  logic                      rst_q,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic [TAG_W-1:0]          in_tag,
  input  logic                      in_slot,
  input  logic [16*KEPT_COEFFS-1:0] coeff,
  input  logic [1:0][2:0]           qp_mod6,
  input  logic [1:0][3:0]           qp_div6,
  input  logic [1:0][8:0]           deadzone,
  input  logic [1:0][127:0]         rate_table,
  output logic                      out_valid,
  output logic [TAG_W-1:0]          out_tag,
  output logic [8*KEPT_COEFFS-1:0]  entry,
  output logic                      zero
);

  localparam int LATENCY = 3;

  localparam int DIGITS = 8;
  localparam int ROWS = DIGITS + 1;
  localparam int LEVELS = 4;

  // Booth digits of a scale, as magnitude one, magnitude two and negative. Bit 15 of every
  // scale is clear, so digit 7 is never negative.
  function automatic logic [3*DIGITS-1:0] booth_digits(input logic [14:0] scale);
    logic [16:0]       bits;
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] negative;
    bits = {1'b0, scale, 1'b0};
    for (int k = 0; k < DIGITS; k++) begin
      one[k] = bits[2*k+1] ^ bits[2*k];
      two[k] = (bits[2*k+2] & !bits[2*k+1] & !bits[2*k]) | (!bits[2*k+2] & bits[2*k+1] & bits[2*k]);
      negative[k] = bits[2*k+2] & !(bits[2*k+1] & bits[2*k]);
    end
    return {negative, two, one};
  endfunction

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

  // magnitudes
  logic [15:0] magnitude [KEPT_COEFFS];

  always_comb begin
    for (int n = 0; n < KEPT_COEFFS; n++) begin
      logic [15:0] value;
      value = coeff[16*n +: 16];
      magnitude[n] = value[15] ? -value : value;
    end
  end

  // Booth digits and dead-zone row of the block's CTU
  // A negative digit enters its row inverted over the full width, so the constant row also
  // counts the negative digits, which are the +1 of each inversion. The rows wrap modulo
  // 2^31, which is exact because the total stays below 2^31.
  logic [0:7][14:0]    scale_table;
  logic [3:0]          div6;
  logic [3*DIGITS-1:0] digits;
  logic [DIGITS-1:0]   digit_negative;
  logic [30:0]         constant_row;

  // The scale table is a net because not every simulator accepts packed array parameters.
  assign scale_table = {15'd26214, 15'd23302, 15'd20560, 15'd18396, 15'd16384, 15'd14564, 15'd0, 15'd0};

  assign div6 = qp_div6[in_slot];
  assign digits = booth_digits(scale_table[qp_mod6[in_slot]]);
  assign digit_negative = digits[3*DIGITS-1 -: DIGITS];
  assign constant_row = (31'(deadzone[in_slot]) << (5'(div6) + 5'd10)) | 31'($countones(digit_negative));

  // stage 1 registers
  // Register arrays are packed with element 0 in the top bits, the order in which
  // synthesis flattens an unpacked array.
  logic                         valid_1;
  logic [TAG_W-1:0]             tag_1;
  logic                         slot_1;
  logic [0:KEPT_COEFFS-1][15:0] magnitude_1;
  logic [DIGITS-1:0]            digit_one_1;
  logic [DIGITS-1:0]            digit_two_1;
  logic [DIGITS-1:0]            digit_negative_1;
  logic [30:0]                  constant_row_1;
  logic                         clk_1;

  clock_gate u_gate_1 (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (clk_1)
  );

  always_ff @(posedge clk_1) begin
    tag_1 <= in_tag;
    slot_1 <= in_slot;
    for (int n = 0; n < KEPT_COEFFS; n++) begin
      magnitude_1[n] <= magnitude[n];
    end
    digit_one_1 <= digits[DIGITS-1:0];
    digit_two_1 <= digits[2*DIGITS-1:DIGITS];
    digit_negative_1 <= digit_negative;
    constant_row_1 <= constant_row;
  end

  // Booth rows and compression
  logic [30:0] product_sum [KEPT_COEFFS];
  logic [30:0] product_carry [KEPT_COEFFS];

  always_comb begin
    for (int n = 0; n < KEPT_COEFFS; n++) begin
      logic [30:0] work [ROWS];
      for (int k = 0; k < DIGITS; k++) begin
        logic [16:0] multiple;
        multiple = ({1'b0, magnitude_1[n]} & {17{digit_one_1[k]}}) | ({magnitude_1[n], 1'b0} & {17{digit_two_1[k]}});
        work[k] = (31'(multiple) << (2 * k)) ^ {31{digit_negative_1[k]}};
      end
      work[DIGITS] = constant_row_1;
      for (int l = 0; l < LEVELS; l++) begin
        logic [30:0] next [ROWS];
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
      product_sum[n] = work[0];
      product_carry[n] = work[1];
    end
  end

  // stage 2 registers
  logic                         valid_2;
  logic [TAG_W-1:0]             tag_2;
  logic                         slot_2;
  logic [8:0]                   shift_select_2;
  logic [0:KEPT_COEFFS-1][30:0] product_sum_2;
  logic [0:KEPT_COEFFS-1][30:0] product_carry_2;
  logic                         clk_2;

  clock_gate u_gate_2 (
    .clk     (clk),
    .enable  (valid_1),
    .scan_en (scan_en),
    .gclk    (clk_2)
  );

  always_ff @(posedge clk_2) begin
    tag_2 <= tag_1;
    slot_2 <= slot_1;
    shift_select_2 <= 9'b1 << qp_div6[slot_1];
    for (int n = 0; n < KEPT_COEFFS; n++) begin
      product_sum_2[n] <= product_sum[n];
      product_carry_2[n] <= product_carry[n];
    end
  end

  // level select, saturation and rate lookup
  // With s = qp/6 the level is total[s+22:s+19], saturated when any of total[30:s+23]
  // is set. The shift is held one-hot, so both are AND-OR terms. We look up the selected
  // bits and the saturated entry side by side.
  logic [127:0]             table_2;
  logic [8*KEPT_COEFFS-1:0] entry_next;
  logic                     zero_next;

  assign table_2 = rate_table[slot_2];

  always_comb begin
    zero_next = 1'b1;
    for (int n = 0; n < KEPT_COEFFS; n++) begin
      logic [30:0] total;
      logic [3:0]  selected;
      logic        saturated;
      total = product_sum_2[n] + product_carry_2[n];
      selected = '0;
      saturated = 1'b0;
      for (int s = 0; s < 9; s++) begin
        selected = selected | (total[s+19 +: 4] & {4{shift_select_2[s]}});
        for (int b = s + 23; b < 31; b++) begin
          saturated = saturated | (total[b] & shift_select_2[s]);
        end
      end
      entry_next[8*n +: 8] = saturated ? table_2[127:120] : table_2[8*selected +: 8];
      zero_next = zero_next & !saturated & (selected == 4'd0);
    end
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
    entry <= entry_next;
    zero <= zero_next;
  end

endmodule
