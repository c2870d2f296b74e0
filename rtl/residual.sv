// Residual and residual energy of one 4x4 block.
// The first stage forms the residual and its magnitude. The second expands the sixteen
// squares into folded partial product rows and compresses them in carry-save form, and
// the third finishes the sum, so the residual is delayed to leave with the energy.
module residual #(
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             rst_q,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [127:0]     source,
  input  logic [127:0]     pred,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [143:0]     residual,
  output logic [19:0]      energy
);

  localparam int LATENCY = 3;

  // Five packed rows per square and sixteen squares take ten 3:2 levels down to two
  // rows, SQUARE_LEVELS of them in stage 2 and the rest in stage 3.
  localparam int SQUARE_ROWS = 80;
  localparam int LEVELS = 10;
  localparam int SQUARE_LEVELS = 9;

  // row count before each 3:2 level, 32 bits each
  function automatic logic [32*(LEVELS+1)-1:0] level_counts();
    logic [32*(LEVELS+1)-1:0] count;
    count[31:0] = SQUARE_ROWS;
    for (int l = 0; l < LEVELS; l++) begin
      count[32*(l+1) +: 32] = count[32*l +: 32] - count[32*l +: 32] / 3;
    end
    return count;
  endfunction

  localparam logic [32*(LEVELS+1)-1:0] COUNT = level_counts();
  localparam int SUM_ROWS = COUNT[32*SQUARE_LEVELS +: 32];

  // difference and magnitude
  logic [143:0] difference;
  logic [127:0] magnitude;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [8:0] source_minus_pred;
      logic [7:0] pred_minus_source;
      source_minus_pred = {1'b0, source[8*i +: 8]} - {1'b0, pred[8*i +: 8]};
      pred_minus_source = pred[8*i +: 8] - source[8*i +: 8];
      difference[9*i +: 9] = source_minus_pred;
      magnitude[8*i +: 8] = source_minus_pred[8] ? pred_minus_source : source_minus_pred[7:0];
    end
  end

  // stage 1 registers
  logic             valid_1;
  logic [TAG_W-1:0] tag_1;
  logic [143:0]     difference_1;
  logic [127:0]     magnitude_1;
  logic             clk_1;

  clock_gate u_gate_1 (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (clk_1)
  );

  always_ff @(posedge clk_1) begin
    tag_1 <= in_tag;
    difference_1 <= difference;
    magnitude_1 <= magnitude;
  end

  // folded square rows
  // Row i of a square holds a_i at bit 2i and a_i a_j at bit i+j+1 (j > i), so it
  // spans bits 2i to i+8 and rows 5, 6 and 7 fit beside rows 0, 1 and 2.
  localparam logic [0:8*3-1] PACKED_ROW = {3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd0, 3'd1, 3'd2};

  logic [19:0] square_rows [SQUARE_ROWS];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [7:0]  value;
      logic [15:0] packed_rows [5];
      value = magnitude_1[8*s +: 8];
      for (int r = 0; r < 5; r++) begin
        packed_rows[r] = '0;
      end
      for (int i = 0; i < 8; i++) begin
        packed_rows[PACKED_ROW[3*i +: 3]][2*i] = value[i];
        for (int j = i + 1; j < 8; j++) begin
          packed_rows[PACKED_ROW[3*i +: 3]][i+j+1] = value[i] & value[j];
        end
      end
      for (int r = 0; r < 5; r++) begin
        square_rows[5*s + r] = 20'(packed_rows[r]);
      end
    end
  end

  // carry-save compression
  logic [19:0] sum_rows [SUM_ROWS];

  always_comb begin
    logic [19:0] work [SQUARE_ROWS];
    for (int r = 0; r < SQUARE_ROWS; r++) begin
      work[r] = square_rows[r];
    end
    for (int l = 0; l < SQUARE_LEVELS; l++) begin
      logic [19:0] next [SQUARE_ROWS];
      for (int r = 0; r < SQUARE_ROWS; r++) begin
        next[r] = '0;
      end
      for (int g = 0; g < COUNT[32*l +: 32] / 3; g++) begin
        next[2*g] = work[3*g] ^ work[3*g+1] ^ work[3*g+2];
        next[2*g+1] = ((work[3*g] & work[3*g+1]) | (work[3*g] & work[3*g+2]) | (work[3*g+1] & work[3*g+2])) << 1;
      end
      for (int r = 0; r < COUNT[32*l +: 32] % 3; r++) begin
        next[2*(COUNT[32*l +: 32]/3) + r] = work[3*(COUNT[32*l +: 32]/3) + r];
      end
      for (int r = 0; r < SQUARE_ROWS; r++) begin
        work[r] = next[r];
      end
    end
    for (int r = 0; r < SUM_ROWS; r++) begin
      sum_rows[r] = work[r];
    end
  end

  // stage 2 registers
  // Register arrays are packed with element 0 in the top bits, the order in which
  // synthesis flattens an unpacked array.
  logic                      valid_2;
  logic [TAG_W-1:0]          tag_2;
  logic [143:0]              difference_2;
  logic [0:SUM_ROWS-1][19:0] sum_rows_2;
  logic                      clk_2;

  clock_gate u_gate_2 (
    .clk     (clk),
    .enable  (valid_1),
    .scan_en (scan_en),
    .gclk    (clk_2)
  );

  always_ff @(posedge clk_2) begin
    tag_2 <= tag_1;
    difference_2 <= difference_1;
    for (int r = 0; r < SUM_ROWS; r++) begin
      sum_rows_2[r] <= sum_rows[r];
    end
  end

  // energy sum
  logic [19:0] energy_next;

  always_comb begin
    logic [19:0] work [SUM_ROWS];
    for (int r = 0; r < SUM_ROWS; r++) begin
      work[r] = sum_rows_2[r];
    end
    for (int l = SQUARE_LEVELS; l < LEVELS; l++) begin
      logic [19:0] next [SUM_ROWS];
      for (int r = 0; r < SUM_ROWS; r++) begin
        next[r] = '0;
      end
      for (int g = 0; g < COUNT[32*l +: 32] / 3; g++) begin
        next[2*g] = work[3*g] ^ work[3*g+1] ^ work[3*g+2];
        next[2*g+1] = ((work[3*g] & work[3*g+1]) | (work[3*g] & work[3*g+2]) | (work[3*g+1] & work[3*g+2])) << 1;
      end
      for (int r = 0; r < COUNT[32*l +: 32] % 3; r++) begin
        next[2*(COUNT[32*l +: 32]/3) + r] = work[3*(COUNT[32*l +: 32]/3) + r];
      end
      for (int r = 0; r < SUM_ROWS; r++) begin
        work[r] = next[r];
      end
    end
    energy_next = work[0] + work[1];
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
    residual <= difference_2;
    energy <= energy_next;
  end

endmodule
