// Rate table, per-QP skip offsets and dead-zone offset, kept through reset
module config_regs (
  input  logic          clk,
  input  logic          scan_en,

  input  logic          rate_we,
  input  logic          rate_half,
  input  logic [63:0]   rate_wdata,

  input  logic          offset_we,
  input  logic [5:0]    offset_first,
  input  logic [95:0]   offset_wdata,

  input  logic          deadzone_we,
  input  logic [8:0]    deadzone_wdata,

  input  logic [5:0]    offset_qp,
  output logic [127:0]  rate_table,
  output logic [23:0]   offset,
  output logic [8:0]    deadzone
);

  logic          rate_gclk;
  logic          offset_gclk;
  logic          deadzone_gclk;
  logic [63:0]   first_onehot;
  logic [63:0]   qp_onehot;
  logic [51:0]   offset_load;
  logic [1:0]    lane_source [4];
  logic [23:0]   lane [4];
  // Packed, so that synthesis and sign-off's reading of the RTL name its registers alike
  logic [51:0][23:0] offsets;

  // Clock gates per bank
  clock_gate u_rate_gate (
    .clk     (clk),
    .enable  (rate_we),
    .scan_en (scan_en),
    .gclk    (rate_gclk)
  );

  clock_gate u_offset_gate (
    .clk     (clk),
    .enable  (offset_we),
    .scan_en (scan_en),
    .gclk    (offset_gclk)
  );

  clock_gate u_deadzone_gate (
    .clk     (clk),
    .enable  (deadzone_we),
    .scan_en (scan_en),
    .gclk    (deadzone_gclk)
  );

  // Rate table halves
  always_ff @(posedge rate_gclk) begin
    if (rate_half) begin
      rate_table[127:64] <= rate_wdata;
    end else begin
      rate_table[63:0] <= rate_wdata;
    end
  end

  // Skip offset entries. We rotate the four lanes of the beat so that lane r always carries the
  // entry whose QP is r mod 4, which leaves each entry a single source.
  assign first_onehot = 64'd1 << offset_first;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      lane_source[r] = 2'(r) - offset_first[1:0];
      lane[r] = offset_wdata[24*lane_source[r] +: 24];
    end
    for (int e = 0; e < 52; e++) begin
      offset_load[e] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (e >= k) begin
          offset_load[e] = offset_load[e] | first_onehot[e - k];
        end
      end
    end
  end

  always_ff @(posedge offset_gclk) begin
    for (int e = 0; e < 52; e++) begin
      if (offset_load[e]) begin
        offsets[e] <= lane[e % 4];
      end
    end
  end

  // Offset read as a one-hot AND-OR
  assign qp_onehot = 64'd1 << offset_qp;

  always_comb begin
    offset = '0;
    for (int e = 0; e < 52; e++) begin
      offset = offset | (offsets[e] & {24{qp_onehot[e]}});
    end
  end

  // Dead-zone offset
  always_ff @(posedge deadzone_gclk) begin
    deadzone <= deadzone_wdata;
  end

endmodule
