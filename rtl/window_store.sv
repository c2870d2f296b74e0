// Reference window in eight 256x64 banks, a ring of eight 16-column strips by 128 rows.
// Stage 2 turns a 4x4 block's offset into one address per bank, and a fill beat is written into all eight
// banks at any edge without a read. The first beat of a strip takes a ring credit, and the last block of
// a pair gives credits back when it reads. Fill beats wait in a three-entry buffer with a registered ready.
module window_store (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_q,
  input  logic              scan_en,
  input  logic              checks_on,

  input  logic              fill_valid,
  input  logic [511:0]      fill_data,
  output logic              fill_ready,

  input  logic              s2_valid,
  input  logic [1:0]        s2_q,
  input  logic [5:0]        s2_fx,
  input  logic [6:0]        s2_fy,
  input  logic [2:0]        s2_blk_x,
  input  logic [2:0]        s2_blk_y,
  input  logic              s2_slot,
  input  logic              s2_ctu_odd,
  input  logic              s2_ctu_first,
  input  logic              s2_ctu_last,
  input  logic [1:0]        s2_release,
  input  logic              s2_row_end,
  input  logic              s2_row_odd,

  output logic              strip_done,
  output logic [4:0]        fill_beat,
  output logic [1:0]        fill_level,

  output logic              s3_valid,
  output logic [1:0]        s3_q,
  output logic [2:0]        s3_blk_x,
  output logic [2:0]        s3_blk_y,
  output logic              s3_slot,
  output logic [2:0]        s3_byte_offset,
  output logic              s3_left_odd,
  output logic [1:0]        s3_row_offset,
  output logic [511:0]      bank_data
);

  logic [511:0]       fill_buffer [3];
  logic [1:0]         fill_head;
  logic [1:0]         fill_tail;
  logic               fill_pending;
  logic [1:0]         fill_count;
  logic [1:0]         fill_capture;
  logic               fill_waiting;
  logic               fill_write;
  logic [511:0]       fill_word;

  logic [3:0]         free;
  logic [3:0]         free_next;
  logic [4:0]         beat_next;
  logic               credit_ok;
  logic               beat_left;
  logic               free_left;
  logic [2:0]         fill_position;
  logic [2:0]         origin;
  logic [7:0]         strip_full;

  logic               last_read;
  logic [5:0]         column_in_ctu;
  logic signed [7:0]  local_x;
  logic signed [7:0]  clamped_x;
  logic [6:0]         ring_column;
  logic [6:0]         window_row;
  logic [3:0]         word;
  logic [2:0]         even_half;
  logic [2:0]         odd_half;
  logic [4:0]         row_group [4];
  logic [7:0]         read_addr [8];
  logic [2:0]         right_position;
  logic               s3_gclk;

  // Fill buffer entries, gated one by one so that the capture pointer drives three enables
  assign fill_level = fill_count + {1'b0, fill_pending};
  assign fill_capture = fill_pending ? ((fill_tail == 2'd2) ? 2'd0 : fill_tail + 2'd1) : fill_tail;

  for (genvar e = 0; e < 3; e++) begin : g_fill_entry
    logic         entry_gclk;
    logic [511:0] stored;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (fill_ready & (fill_capture == 2'(e))),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      stored <= fill_data;
    end

    assign fill_buffer[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      fill_head <= 2'd0;
      fill_tail <= 2'd0;
      fill_pending <= 1'b0;
      fill_count <= 2'd0;
    end else begin
      if (fill_write) begin
        fill_head <= (fill_head == 2'd2) ? 2'd0 : fill_head + 2'd1;
      end
      fill_tail <= fill_capture;
      fill_pending <= fill_valid & fill_ready;
      fill_count <= fill_level - {1'b0, fill_write};
    end
  end

  // The ready assumes a beat arrives at every edge where it is high
  always_ff @(posedge clk) begin
    fill_ready <= rst_n & (!rst_q | ({1'b0, fill_level} + {2'b0, fill_ready} - {2'b0, fill_write} < 3'd3));
  end

  // Fill writes and ring credits. A registered flag says whether a beat may go in, so that the write
  // decision, which fans out to every bank, stays a few gates deep.
  assign fill_word = fill_buffer[fill_head];
  assign fill_waiting = fill_pending | (fill_count != 2'd0);
  assign fill_write = fill_waiting & credit_ok & !s2_valid;
  assign strip_done = fill_write & (fill_beat == 5'd31);
  assign last_read = s2_valid & (s2_q == 2'd3);
  assign beat_next = fill_beat + {4'd0, fill_write};
  assign free_next = free - {3'd0, fill_write & (fill_beat == 5'd0)} + (last_read ? {2'd0, s2_release} : 4'd0);
  assign beat_left = fill_write ? (fill_beat != 5'd31) : (fill_beat != 5'd0);
  assign free_left = (free > 4'd1) | ((free == 4'd1) & !(fill_write & (fill_beat == 5'd0))) | (last_read & (s2_release != 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      free <= 4'd8;
      credit_ok <= 1'b1;
      fill_beat <= 5'd0;
      fill_position <= 3'd0;
      origin <= 3'd0;
    end else begin
      free <= free_next;
      credit_ok <= beat_left | free_left;
      fill_beat <= beat_next;
      if (strip_done) begin
        fill_position <= fill_position + 3'd1;
      end
      if (last_read && s2_row_end) begin
        origin <= origin + {s2_row_odd, 2'b00};
      end
    end
  end

  // Ring column
  assign column_in_ctu = {s2_blk_x, s2_q[0], 2'b00};
  assign local_x = {2'b00, column_in_ctu} + {{2{s2_fx[5]}}, s2_fx};

  always_comb begin
    if (s2_ctu_first && local_x < 8'sd0) begin
      clamped_x = 8'sd0;
    end else if (s2_ctu_last && local_x > 8'sd60) begin
      clamped_x = 8'sd60;
    end else begin
      clamped_x = local_x;
    end
  end

  assign ring_column = {origin, 4'd0} + {s2_ctu_odd, 6'd0} + clamped_x[6:0];
  assign window_row = 7'd32 + {1'b0, s2_blk_y, s2_q[1], 2'b00} + s2_fy;

  // Bank addresses
  assign word = ring_column[6:3];
  assign odd_half = word[3:1];
  assign even_half = word[3:1] + {2'b00, word[0]};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      row_group[b] = window_row[6:2] + {4'd0, (2'(b) < window_row[1:0])};
      read_addr[2*b] = {row_group[b], even_half};
      read_addr[2*b+1] = {row_group[b], odd_half};
    end
  end

  // Banks
  for (genvar k = 0; k < 8; k++) begin : g_bank
    sram_256x64 u_bank (
      .clk   (clk),
      .ce    ((s2_valid | fill_write) & !scan_en),
      .we    (fill_write),
      .addr  (s2_valid ? read_addr[k] : {fill_beat, fill_position}),
      .wdata (fill_word[64*k +: 64]),
      .rdata (bank_data[64*k +: 64])
    );
  end

  // Stage 3 registers
  clock_gate u_s3_gate (
    .clk     (clk),
    .enable  (s2_valid),
    .scan_en (scan_en),
    .gclk    (s3_gclk)
  );

  always_ff @(posedge s3_gclk) begin
    s3_q <= s2_q;
    s3_blk_x <= s2_blk_x;
    s3_blk_y <= s2_blk_y;
    s3_slot <= s2_slot;
    s3_byte_offset <= ring_column[2:0];
    s3_left_odd <= word[0];
    s3_row_offset <= window_row[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // Checks
  assign right_position = 3'((word + 4'd1) >> 1);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      strip_full <= 8'd0;
    end else begin
      if (fill_write && fill_beat == 5'd0) begin
        strip_full[fill_position] <= 1'b0;
      end
      if (strip_done) begin
        strip_full[fill_position] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && rst_q && checks_on && s2_valid) begin
      assert (strip_full[word[3:1]] && (ring_column[2:0] < 3'd5 || strip_full[right_position]))
        else $error("window read of a strip that is not complete");
    end
    if (rst_n && rst_q && checks_on && fill_valid && fill_ready) begin
      assert (fill_level != 2'd3)
        else $error("fill buffer overflow");
    end
  end

endmodule
