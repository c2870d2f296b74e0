// Candidate vector and full-sample offset of each 8x8 block, and the left and above context registers.
// Two preparation stages gather and round the left, above and coarse vectors of the block at the scheduler's
// position before it issues, so stage 1 only waits for the skip flag of the latest neighbour, whose decision
// may land in the cycle after issue. Each block row keeps two context registers selected by the parity of the
// block column. A block writes its carried vector at stage 1 and its skip flag with its decision.
module predictor (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_q,
  input  logic                scan_en,
  input  logic                checks_on,

  input  logic [2:0]          next_blk_x,
  input  logic [2:0]          next_blk_y,
  input  logic                next_slot,
  input  logic                next_column_zero,
  input  logic [27:0]         coarse_vector,

  input  logic                issue,
  input  logic [1:0]          issue_q,
  input  logic                issue_start,
  input  logic                issue_ctu_odd,
  input  logic                issue_ctu_first,
  input  logic [1:0]          issue_release,
  input  logic                issue_row_end,
  input  logic                issue_row_odd,

  input  logic [1:0]          slot_first_row,
  input  logic [1:0]          slot_last_in_row,
  input  logic [1:0][3:0]     slot_ref_idx,

  input  logic                above_skip,
  input  logic [27:0]         above_vector,
  input  logic [3:0]          above_ref_idx,

  input  logic                done_valid,
  input  logic [2:0]          done_blk_x,
  input  logic [2:0]          done_blk_y,
  input  logic                done_skip,
  output logic [27:0]         done_vector,

  output logic                s2_valid,
  output logic [1:0]          s2_q,
  output logic [5:0]          s2_fx,
  output logic [6:0]          s2_fy,
  output logic [2:0]          s2_blk_x,
  output logic [2:0]          s2_blk_y,
  output logic                s2_slot,
  output logic                s2_ctu_odd,
  output logic                s2_ctu_first,
  output logic                s2_ctu_last,
  output logic [1:0]          s2_release,
  output logic                s2_row_end,
  output logic                s2_row_odd
);

  logic               prep_gclk;
  logic               s1_gclk;
  logic               s2_gclk;
  logic               skip_gclk;

  // Context entries are indexed by {block row, column parity}. The arrays are packed so
  // that synthesis and sign-off's reading of the RTL name their registers alike.
  logic [15:0][27:0]  context_vector;
  logic [15:0][3:0]   context_ref_idx;
  logic [15:0]        context_skip;
  logic [15:0]        context_decided;

  logic               prep_parity;
  logic [2:0]         prep_blk_y;
  logic               prep_column_zero;
  logic               prep_first_row;
  logic [3:0]         prep_ref_idx;
  logic [27:0]        prep_left_vector;
  logic               prep_left_usable;
  logic [27:0]        prep_up_vector;
  logic               prep_up_skip;
  logic [27:0]        prep_coarse;

  logic               row0;
  logic               memory_usable;
  logic [27:0]        up_vector;
  logic               up_skip;
  logic [5:0]         left_fx;
  logic [6:0]         left_fy;
  logic [5:0]         up_fx;
  logic [6:0]         up_fy;
  logic [5:0]         coarse_fx;
  logic [6:0]         coarse_fy;

  logic [27:0]        late_vector;
  logic [5:0]         late_fx;
  logic [6:0]         late_fy;
  logic               late_usable;
  logic [2:0]         late_row;
  logic               late_parity;
  logic [27:0]        rest_vector;
  logic [5:0]         rest_fx;
  logic [6:0]         rest_fy;
  logic               known_up_skip;

  logic               s1_valid;
  logic [1:0]         s1_q;
  logic [2:0]         s1_blk_x;
  logic [2:0]         s1_blk_y;
  logic               s1_slot;
  logic               s1_column_zero;
  logic               s1_ctu_odd;
  logic               s1_ctu_first;
  logic [1:0]         s1_release;
  logic               s1_row_end;
  logic               s1_row_odd;
  logic               s1_load;

  logic               late_bypass;
  logic               late_skip;
  logic               use_late;
  logic [2:0]         up_row;

  // Rounding to full samples and clamp. We test the saturation on the quarter-sample value, so the
  // rounding adder needs only the low eight bits.
  function automatic logic [5:0] round_x(input logic [13:0] quarter);
    logic [7:0] sum;
    sum = quarter[7:0] + 8'd2;
    if (!quarter[13] && quarter >= 14'd94) begin
      return 6'd24;
    end else if (quarter[13] && quarter <= 14'h3fa1) begin
      return 6'h28;
    end else begin
      return sum[7:2];
    end
  endfunction

  function automatic logic [6:0] round_y(input logic [13:0] quarter);
    logic [7:0] sum;
    sum = quarter[7:0] + 8'd2;
    if (!quarter[13] && quarter >= 14'd126) begin
      return 7'd32;
    end else if (quarter[13] && quarter <= 14'h3f81) begin
      return 7'h60;
    end else begin
      return {sum[7], sum[7:2]};
    end
  endfunction

  // Preparation gate, held in the issue cycle so that stage 1 sees the issued block
  clock_gate u_prep_gate (
    .clk     (clk),
    .enable  (!issue_start),
    .scan_en (scan_en),
    .gclk    (prep_gclk)
  );

  // Preparation stage A
  always_ff @(posedge prep_gclk) begin
    prep_parity <= next_blk_x[0];
    prep_blk_y <= next_blk_y;
    prep_column_zero <= next_column_zero;
    prep_first_row <= slot_first_row[next_slot];
    prep_ref_idx <= slot_ref_idx[next_slot];
    prep_left_vector <= context_vector[{next_blk_y, !next_blk_x[0]}];
    prep_left_usable <= !next_column_zero & (context_ref_idx[{next_blk_y, !next_blk_x[0]}] == slot_ref_idx[next_slot]);
    prep_up_vector <= context_vector[{3'(next_blk_y - 3'd1), next_blk_x[0]}];
    prep_up_skip <= context_skip[{3'(next_blk_y - 3'd1), next_blk_x[0]}];
    prep_coarse <= coarse_vector;
  end

  // Preparation stage B. The above context of a row-0 block comes from the prefetch register.
  assign row0 = prep_blk_y == 3'd0;
  assign memory_usable = !prep_first_row & (above_ref_idx == prep_ref_idx);
  assign up_vector = row0 ? above_vector : prep_up_vector;
  assign up_skip = row0 ? (memory_usable & above_skip) : prep_up_skip;

  assign left_fx = round_x(prep_left_vector[13:0]);
  assign left_fy = round_y(prep_left_vector[27:14]);
  assign up_fx = round_x(up_vector[13:0]);
  assign up_fy = round_y(up_vector[27:14]);
  assign coarse_fx = round_x(prep_coarse[13:0]);
  assign coarse_fy = round_y(prep_coarse[27:14]);

  always_ff @(posedge prep_gclk) begin
    known_up_skip <= prep_up_skip;
    if (!prep_column_zero) begin
      late_vector <= prep_left_vector;
      late_fx <= left_fx;
      late_fy <= left_fy;
      late_usable <= prep_left_usable;
      late_row <= prep_blk_y;
      late_parity <= !prep_parity;
    end else begin
      late_vector <= up_vector;
      late_fx <= up_fx;
      late_fy <= up_fy;
      late_usable <= !row0;
      late_row <= prep_blk_y - 3'd1;
      late_parity <= prep_parity;
    end
    if ((!prep_column_zero || row0) && up_skip) begin
      rest_vector <= up_vector;
      rest_fx <= up_fx;
      rest_fy <= up_fy;
    end else begin
      rest_vector <= prep_coarse;
      rest_fx <= coarse_fx;
      rest_fy <= coarse_fy;
    end
  end

  // Stage 1 registers
  clock_gate u_s1_gate (
    .clk     (clk),
    .enable  (issue_start),
    .scan_en (scan_en),
    .gclk    (s1_gclk)
  );

  always_ff @(posedge s1_gclk) begin
    s1_blk_x <= next_blk_x;
    s1_blk_y <= next_blk_y;
    s1_slot <= next_slot;
    s1_column_zero <= next_column_zero;
    s1_ctu_odd <= issue_ctu_odd;
    s1_ctu_first <= issue_ctu_first;
    s1_release <= issue_release;
    s1_row_end <= issue_row_end;
    s1_row_odd <= issue_row_odd;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_q <= issue_q;
    s2_q <= s1_q;
  end

  assign s1_load = s1_valid & (s1_q == 2'd0);

  // Latest neighbour's skip flag
  assign late_bypass = done_valid & (done_blk_y == late_row) & (done_blk_x[0] == late_parity);
  assign late_skip = late_bypass ? done_skip : context_skip[{late_row, late_parity}];
  assign use_late = late_usable & late_skip;

  // Stage 2 and own context
  clock_gate u_s2_gate (
    .clk     (clk),
    .enable  (s1_load),
    .scan_en (scan_en),
    .gclk    (s2_gclk)
  );

  always_ff @(posedge s2_gclk) begin
    s2_fx <= use_late ? late_fx : rest_fx;
    s2_fy <= use_late ? late_fy : rest_fy;
    s2_blk_x <= s1_blk_x;
    s2_blk_y <= s1_blk_y;
    s2_slot <= s1_slot;
    s2_ctu_odd <= s1_ctu_odd;
    s2_ctu_first <= s1_ctu_first;
    s2_ctu_last <= slot_last_in_row[s1_slot];
    s2_release <= s1_release;
    s2_row_end <= s1_row_end;
    s2_row_odd <= s1_row_odd;
    context_vector[{s1_blk_y, s1_blk_x[0]}] <= use_late ? late_vector : rest_vector;
    context_ref_idx[{s1_blk_y, s1_blk_x[0]}] <= slot_ref_idx[s1_slot];
  end

  // Skip flags
  clock_gate u_skip_gate (
    .clk     (clk),
    .enable  (done_valid),
    .scan_en (scan_en),
    .gclk    (skip_gclk)
  );

  always_ff @(posedge skip_gclk) begin
    context_skip[{done_blk_y, done_blk_x[0]}] <= done_skip;
  end

  // The decided block's carried vector is still in its context register. The next block of the row
  // with the same parity issues two neighbour delays after it.
  assign done_vector = context_vector[{done_blk_y, done_blk_x[0]}];

  // Context order checks
  assign up_row = s1_blk_y - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      context_decided <= 16'd0;
    end else begin
      if (done_valid) begin
        context_decided[{done_blk_y, done_blk_x[0]}] <= 1'b1;
      end
      if (s1_load) begin
        context_decided[{s1_blk_y, s1_blk_x[0]}] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && rst_q && checks_on && s1_load) begin
      assert (late_row == (s1_column_zero ? up_row : s1_blk_y) && late_parity == (s1_blk_x[0] ^ !s1_column_zero))
        else $error("prepared neighbours belong to another block");
      assert (!(late_usable || !s1_column_zero) || late_bypass || context_decided[{late_row, late_parity}])
        else $error("neighbour context read before its decision");
      assert (s1_column_zero || s1_blk_y == 3'd0
              || (context_decided[{up_row, s1_blk_x[0]}] && known_up_skip == context_skip[{up_row, s1_blk_x[0]}]))
        else $error("above context changed after preparation");
    end
  end

endmodule
