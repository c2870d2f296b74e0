// Prediction select from the eight window bank words.
// The two words of a bank row pair form a 16-byte line with the odd bank in the upper
// half. Each line is rotated by byte_offset bytes, plus eight when left_odd is set,
// largest step first, and the four rows are then rotated by row_offset. The bank
// words arrive late in the cycle, so they only pass the data inputs of the muxes.
module window_align #(
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             rst_q,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [511:0]     bank_data,
  input  logic [2:0]       byte_offset,
  input  logic             left_odd,
  input  logic [1:0]       row_offset,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [127:0]     pred
);

  localparam int LATENCY = 1;

  // byte rotation of each bank row pair
  logic [31:0] row_line [4];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [7:0] line [16];
      logic [7:0] step8 [11];
      logic [7:0] step4 [7];
      logic [7:0] step2 [5];
      for (int b = 0; b < 16; b++) begin
        line[b] = bank_data[128*r + 8*b +: 8];
      end
      for (int b = 0; b < 11; b++) begin
        step8[b] = left_odd ? line[(b + 8) % 16] : line[b];
      end
      for (int b = 0; b < 7; b++) begin
        step4[b] = byte_offset[2] ? step8[b + 4] : step8[b];
      end
      for (int b = 0; b < 5; b++) begin
        step2[b] = byte_offset[1] ? step4[b + 2] : step4[b];
      end
      for (int b = 0; b < 4; b++) begin
        row_line[r][8*b +: 8] = byte_offset[0] ? step2[b + 1] : step2[b];
      end
    end
  end

  // row rotation
  logic [127:0] pred_next;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      logic [1:0] bank_row;
      bank_row = row_offset + 2'(v);
      pred_next[32*v +: 32] = row_line[bank_row];
    end
  end

  // prediction register
  logic data_clk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    out_tag <= in_tag;
    pred <= pred_next;
  end

endmodule
