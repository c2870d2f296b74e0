// Issue control for the diagonal wavefront of a CTU row.
// We walk the row diagonal by diagonal and issue an 8x8 block once its source beats, CTU slot, decision credit,
// neighbour timing, window strips and above context are ready, then its four 4x4 blocks on consecutive cycles.
// Most readiness terms are registered views of the block at the current position, which a block may use
// because it starts at least four cycles after the position moves. Strip readiness looks two cycles ahead so
// that the last fill beats of a strip land in the two free memory edges before the first read of the pair.
module scheduler #(
  parameter int SCORE_DELAY = 16
) (
  input  logic              clk,
  input  logic              rst_q,

  input  logic [1:0]        slot_present,
  input  logic [1:0][2:0]   slot_stream,
  input  logic [1:0][5:0]   slot_ctu_col,
  input  logic [1:0]        slot_last_in_row,

  input  logic [3:0]        src_count,
  input  logic              src_pop,
  input  logic              dec_pop_q,

  input  logic              strip_done,
  input  logic [4:0]        fill_beat,
  input  logic [1:0]        fill_level,

  input  logic              prefetch_valid,
  output logic              prefetch_req,
  output logic [11:0]       prefetch_addr,
  output logic              prefetch_take,

  output logic [2:0]        next_blk_x,
  output logic [2:0]        next_blk_y,
  output logic              next_slot,
  output logic              next_column_zero,

  output logic              issue,
  output logic [1:0]        issue_q,
  output logic              issue_start,
  output logic              issue_ctu_odd,
  output logic              issue_ctu_first,
  output logic [1:0]        issue_release,
  output logic              issue_row_end,
  output logic              issue_row_odd
);

  logic [1:0]        phase;
  logic [8:0]        diagonal;
  logic [8:0]        column;
  logic [2:0]        row;
  logic              column_zero;
  logic              row_slot0;
  logic              row_known;
  logic [5:0]        last_ctu;
  logic [7:0]        row_strip_total;
  logic [7:0]        row_strips;
  logic [7:0]        row_strips_kept;
  logic [7:0]        row_strips_added;
  logic              row_ending;
  logic [3:0]        held;
  logic [2:0]        src_owed;
  logic [1:0]        recent;
  // Packed, so that synthesis and sign-off's reading of the RTL name its registers alike
  logic [7:0][4:0]   row_timer;
  logic [7:0]        row_clear;
  logic [4:0]        first_column_timer;
  logic              first_column_clear;
  logic [8:0]        prefetch_column;
  logic              prefetch_asked;

  logic              ctu_ready;
  logic [7:0]        strips_need;
  logic              strips_have;
  logic              strips_short;
  logic              row_last;
  logic              diagonal_end;
  logic              ctu_last;
  logic [8:0]        jump_column;
  logic [2:0]        jump_row;
  logic              jump_column_zero;

  logic [5:0]        ctu;
  logic              current_slot;
  logic [7:0]        pair;
  logic [7:0]        pair_need;
  logic [8:0]        diagonal_next;
  logic [8:0]        row_last_column;
  logic [8:0]        row_first;
  logic              source_ready;
  logic              closing;
  logic              strip_ok;
  logic              timer_ok;
  logic              start;
  logic [5:0]        prefetch_ctu;
  logic              prefetch_slot;
  logic              prefetch_in_row;
  logic              prefetch_start;
  logic              row_last_here;
  logic              diagonal_end_here;

  assign ctu = column[8:3];
  assign current_slot = row_slot0 ^ ctu[0];

  // Registered views of the block at the current position
  assign pair = diagonal[8:1];
  assign pair_need = pair + 8'd3;
  assign diagonal_next = diagonal + 9'd1;
  assign row_last_column = {last_ctu, 3'b111};
  assign row_first = (row_known && diagonal_next > row_last_column) ? diagonal_next - row_last_column : 9'd0;
  assign row_last_here = (row == 3'd7) & (column[2:0] == 3'd7) & slot_last_in_row[current_slot];
  assign diagonal_end_here = (row == 3'd7) | column_zero;

  always_ff @(posedge clk) begin
    ctu_ready <= slot_present[current_slot] & (slot_ctu_col[current_slot] == ctu);
    strips_need <= (row_known && pair_need > row_strip_total) ? row_strip_total : pair_need;
    strips_have <= row_strips >= strips_need;
    strips_short <= row_strips + 8'd1 == strips_need;
    ctu_last <= slot_last_in_row[current_slot];
    row_last <= row_last_here;
    diagonal_end <= diagonal_end_here;
    issue_release <= row_last_here ? 2'd2 : {1'b0, diagonal_end_here & diagonal[0] & (pair >= 8'd5)};
    jump_column <= diagonal_next - row_first;
    jump_row <= row_first[2:0];
    jump_column_zero <= diagonal_next == row_first;
  end

  // Four source beats free for the block
  assign source_ready = src_count >= {1'b0, src_owed} + 4'd4;

  // Strip readiness with the two-cycle look-ahead
  assign closing = (fill_beat == 5'd31 && fill_level != 2'd0) || (fill_beat == 5'd30 && fill_level >= 2'd2);
  assign strip_ok = strips_have | (strips_short & closing & (recent == 2'b00));

  assign timer_ok = column_zero ? ((row == 3'd0) | first_column_clear) : row_clear[row];

  assign start = (phase == 2'd0) & ctu_ready & source_ready & !held[3] & timer_ok & strip_ok
                 & ((row != 3'd0) | prefetch_valid);

  assign issue = start | (phase != 2'd0);
  assign issue_q = phase;
  assign issue_start = start;

  // Position and issued block fields
  assign next_blk_x = column[2:0];
  assign next_blk_y = row;
  assign next_slot = current_slot;
  assign next_column_zero = column_zero;
  assign issue_ctu_odd = ctu[0];
  assign issue_ctu_first = ctu == 6'd0;
  assign issue_row_end = row_last;
  assign issue_row_odd = !ctu[0];

  // Walk of the row
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      phase <= 2'd0;
      diagonal <= 9'd0;
      column <= 9'd0;
      row <= 3'd0;
      column_zero <= 1'b1;
      row_slot0 <= 1'b0;
      row_known <= 1'b0;
      last_ctu <= 6'd0;
      row_strip_total <= 8'd0;
    end else begin
      phase <= issue ? phase + 2'd1 : 2'd0;
      if (start) begin
        if (ctu_last) begin
          row_known <= 1'b1;
          last_ctu <= ctu;
          row_strip_total <= {ctu + 6'd1, 2'b00};
        end
        if (row_last) begin
          diagonal <= 9'd0;
          column <= 9'd0;
          row <= 3'd0;
          column_zero <= 1'b1;
          row_slot0 <= row_slot0 ^ !ctu[0];
          row_known <= 1'b0;
        end else if (diagonal_end) begin
          diagonal <= diagonal_next;
          column <= jump_column;
          row <= jump_row;
          column_zero <= jump_column_zero;
        end else begin
          column <= column - 9'd1;
          row <= row + 3'd1;
          column_zero <= column == 9'd1;
        end
      end
    end
  end

  // Strips of the current row written so far. The count runs on into the next row's strips, and the
  // cycle after the row's last block takes the row's own 4n off. strip_done comes late from the fill
  // write, so it only picks between the two next counts.
  assign row_strips_kept = row_strips - (row_ending ? row_strip_total : 8'd0);
  assign row_strips_added = row_strips_kept + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      row_strips <= 8'd0;
      row_ending <= 1'b0;
    end else begin
      row_strips <= strip_done ? row_strips_added : row_strips_kept;
      row_ending <= start & row_last;
    end
  end

  // Decision and source credits
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      held <= 4'd0;
      src_owed <= 3'd0;
      recent <= 2'b00;
    end else begin
      held <= held + {3'd0, start} - {3'd0, dec_pop_q};
      src_owed <= src_owed + {2'd0, issue} - {2'd0, src_pop};
      recent <= {recent[0], issue};
    end
  end

  // Neighbour timers
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      for (int r = 0; r < 8; r++) begin
        row_timer[r] <= 5'd0;
      end
      row_clear <= 8'hff;
      first_column_timer <= 5'd0;
      first_column_clear <= 1'b1;
    end else begin
      for (int r = 0; r < 8; r++) begin
        if (start && row == r[2:0]) begin
          row_timer[r] <= 5'(SCORE_DELAY - 1);
        end else if (row_timer[r] != 5'd0) begin
          row_timer[r] <= row_timer[r] - 5'd1;
        end
        row_clear[r] <= !(start && row == r[2:0]) && row_timer[r] <= 5'd1;
      end
      if (start && column_zero) begin
        first_column_timer <= 5'(SCORE_DELAY - 1);
      end else if (first_column_timer != 5'd0) begin
        first_column_timer <= first_column_timer - 5'd1;
      end
      first_column_clear <= !(start && column_zero) && first_column_timer <= 5'd1;
    end
  end

  // Above context prefetch
  assign prefetch_ctu = prefetch_column[8:3];
  assign prefetch_slot = row_slot0 ^ prefetch_ctu[0];
  assign prefetch_in_row = !(row_known & (prefetch_ctu > last_ctu));
  assign prefetch_start = !prefetch_asked & slot_present[prefetch_slot] & (slot_ctu_col[prefetch_slot] == prefetch_ctu) & prefetch_in_row;
  assign prefetch_take = start & (row == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      prefetch_column <= 9'd0;
      prefetch_asked <= 1'b0;
      prefetch_req <= 1'b0;
    end else begin
      prefetch_req <= prefetch_start;
      if (start && row_last) begin
        prefetch_column <= 9'd0;
        prefetch_asked <= 1'b0;
      end else if (prefetch_take) begin
        prefetch_column <= column + 9'd1;
        prefetch_asked <= 1'b0;
      end else if (prefetch_start) begin
        prefetch_asked <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_start) begin
      prefetch_addr <= {slot_stream[prefetch_slot], prefetch_column};
    end
  end

endmodule
