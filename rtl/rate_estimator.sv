// Rate of one 4x4 block: the sum of the rate table entries that the quantizer looked up
// for its kept levels. The entries are compressed to carry-save form and added in one
// stage, and the all-zero flag rides beside them.
module rate_estimator #(
  parameter int TAG_W = 1,
  parameter int KEPT_COEFFS = 8
) (
  input  logic                     clk,
  input  logic                     rst_q,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic [TAG_W-1:0]         in_tag,
  input  logic [8*KEPT_COEFFS-1:0] entry,
  input  logic                     in_zero,
  output logic                     out_valid,
  output logic [TAG_W-1:0]         out_tag,
  output logic [11:0]              rate,
  output logic                     zero
);

  localparam int LATENCY = 1;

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

  // row count before each 3:2 level, 32 bits each
  function automatic logic [32*(LEVELS+1)-1:0] level_counts();
    logic [32*(LEVELS+1)-1:0] count;
    count[31:0] = KEPT_COEFFS;
    for (int l = 0; l < LEVELS; l++) begin
      count[32*(l+1) +: 32] = count[32*l +: 32] - count[32*l +: 32] / 3;
    end
    return count;
  endfunction

  localparam logic [32*(LEVELS+1)-1:0] COUNT = level_counts();

  // entry sum
  logic [11:0] rate_next;

  always_comb begin
    logic [11:0] work [KEPT_COEFFS];
    for (int n = 0; n < KEPT_COEFFS; n++) begin
      work[n] = 12'(entry[8*n +: 8]);
    end
    for (int l = 0; l < LEVELS; l++) begin
      logic [11:0] next [KEPT_COEFFS];
      for (int r = 0; r < KEPT_COEFFS; r++) begin
        next[r] = '0;
      end
      for (int g = 0; g < COUNT[32*l +: 32] / 3; g++) begin
        next[2*g] = work[3*g] ^ work[3*g+1] ^ work[3*g+2];
        next[2*g+1] = ((work[3*g] & work[3*g+1]) | (work[3*g] & work[3*g+2]) | (work[3*g+1] & work[3*g+2])) << 1;
      end
      for (int r = 0; r < COUNT[32*l +: 32] % 3; r++) begin
        next[2*(COUNT[32*l +: 32]/3) + r] = work[3*(COUNT[32*l +: 32]/3) + r];
      end
      for (int r = 0; r < KEPT_COEFFS; r++) begin
        work[r] = next[r];
      end
    end
    rate_next = work[0] + work[1];
  end

  // output registers
  logic out_clk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    out_tag <= in_tag;
    rate <= rate_next;
    zero <= in_zero;
  end

endmodule
