// Descriptor port, beat decode and the two CTU slots.
// Beats land in a two-entry skid with a registered ready and are decoded from its head, one a cycle.
// A header takes the next slot in turn and copies the configuration as it stands, and it waits while that
// slot is busy. A slot holds the header fields, the per-CTU quantizer and decision parameters and its 64 coarse
// vectors until its last decision.
module desc_unit (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_q,
  input  logic                 scan_en,

  input  logic                 desc_valid,
  input  logic [127:0]         desc_data,
  output logic                 desc_ready,

  output logic                 config_rate_we,
  output logic                 config_rate_half,
  output logic [63:0]          config_rate_wdata,
  output logic                 config_offset_we,
  output logic [5:0]           config_offset_first,
  output logic [95:0]          config_offset_wdata,
  output logic                 config_deadzone_we,
  output logic [8:0]           config_deadzone_wdata,
  output logic [5:0]           config_offset_qp,
  input  logic [127:0]         config_rate_table,
  input  logic [23:0]          config_offset,
  input  logic [8:0]           config_deadzone,

  input  logic                 free_valid,
  input  logic                 free_slot,

  output logic [1:0]           slot_present,
  output logic [1:0][2:0]      slot_stream,
  output logic [1:0][5:0]      slot_ctu_col,
  output logic [1:0]           slot_first_row,
  output logic [1:0]           slot_last_in_row,
  output logic [1:0][3:0]      slot_ref_idx,
  output logic [1:0][15:0]     slot_lambda,
  output logic [1:0][2:0]      slot_qp_mod6,
  output logic [1:0][3:0]      slot_qp_div6,
  output logic [1:0][127:0]    slot_rate_table,
  output logic [1:0][23:0]     slot_offset,
  output logic [1:0][8:0]      slot_deadzone,

  input  logic                 vector_slot,
  input  logic [2:0]           vector_blk_x,
  input  logic [2:0]           vector_blk_y,
  output logic [27:0]          coarse_vector
);

  logic [127:0]        skid [2];
  logic                skid_head;
  logic                skid_tail;
  logic                skid_pending;
  logic [1:0]          skid_count;
  logic [1:0]          skid_fill;
  logic                skid_capture;
  logic                skid_pop;
  logic [127:0]        beat;
  logic [3:0]          beat_type;
  logic                beat_valid;

  logic [1:0]          busy;
  logic [1:0][4:0]     vector_count;
  logic                header_seen;
  logic                current_slot;
  logic                next_slot;

  logic                header_next;
  logic                take_header;
  logic                take_vector;
  logic                param_pending;
  logic                param_slot;
  logic [5:0]          param_qp;
  logic [5:0]          qp_clamped;
  logic [11:0]         qp_times43;
  logic [3:0]          qp_div6;
  logic [2:0]          qp_mod6;

  logic [31:0]         beat_select;
  logic [3:0]          lane_select;
  logic [1:0][111:0]   slot_vectors;
  logic [111:0]        vector_beat;

  // Skid entries from the port, gated one by one
  assign skid_capture = skid_tail ^ skid_pending;
  assign skid_fill = skid_count + {1'b0, skid_pending};

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic         entry_gclk;
    logic [127:0] stored;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (desc_ready & (skid_capture == e[0])),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      stored <= desc_data;
    end

    assign skid[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
      skid_pending <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      skid_head <= skid_head ^ skid_pop;
      skid_tail <= skid_capture;
      skid_pending <= desc_valid & desc_ready;
      skid_count <= skid_fill - {1'b0, skid_pop};
    end
  end

  // The ready assumes a beat arrives at every edge where it is high
  always_ff @(posedge clk) begin
    desc_ready <= rst_n & (!rst_q | ({1'b0, skid_fill} + {2'b0, desc_ready} - {2'b0, skid_pop} < 3'd2));
  end

  // Beat decode
  assign beat = skid[skid_head];
  assign beat_type = beat[127:124];
  assign beat_valid = skid_fill != 2'd0;

  assign header_next = beat_valid & (beat_type == 4'd1);
  assign take_header = header_next & !busy[next_slot];
  assign take_vector = beat_valid & (beat_type == 4'd2) & header_seen & (vector_count[current_slot] != 5'd16);
  assign skid_pop = beat_valid & ((beat_type != 4'd1) | !busy[next_slot]);

  assign config_rate_we = beat_valid & (beat_type == 4'd3);
  assign config_rate_half = beat[64];
  assign config_rate_wdata = beat[63:0];
  assign config_offset_we = beat_valid & (beat_type == 4'd4);
  assign config_offset_first = beat[101:96];
  assign config_offset_wdata = beat[95:0];
  assign config_deadzone_we = beat_valid & (beat_type == 4'd5);
  assign config_deadzone_wdata = beat[8:0];

  // QP stage. A header's QP parameters and skip offset are formed in the cycle after the header, from its
  // registered QP. A configuration beat decoded in that cycle writes only at its end, so the offset read
  // is still the one that stood at the header.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      param_pending <= 1'b0;
    end else begin
      param_pending <= take_header;
    end
  end

  assign qp_clamped = (beat[16:11] > 6'd51) ? 6'd51 : beat[16:11];

  always_ff @(posedge clk) begin
    if (take_header) begin
      param_slot <= next_slot;
      param_qp <= qp_clamped;
    end
  end

  // QP split. We take qp / 6 as (qp * 43) >> 8, which is exact up to 51.
  assign qp_times43 = {1'b0, param_qp, 5'd0} + {3'd0, param_qp, 3'd0}
                    + {5'd0, param_qp, 1'b0} + {6'd0, param_qp};
  assign qp_div6 = qp_times43[11:8];
  assign qp_mod6 = 3'(param_qp - {qp_div6, 2'd0} - {1'b0, qp_div6, 1'b0});
  assign config_offset_qp = param_qp;

  // Slot state
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      busy <= 2'b00;
      header_seen <= 1'b0;
      current_slot <= 1'b0;
      next_slot <= 1'b0;
      vector_count <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (take_header && next_slot == s[0]) begin
          busy[s] <= 1'b1;
          vector_count[s] <= 5'd0;
        end else begin
          if (free_valid && free_slot == s[0]) begin
            busy[s] <= 1'b0;
          end
          // A header at the head of the skid closes the current slot's vector run, whether or not it can be
          // taken yet. Its next slot frees only after the current CTU has started, so a run left open until
          // the header is taken would stall the row after a short vector run.
          if (header_next) begin
            vector_count[s] <= 5'd16;
          end else if (take_vector && current_slot == s[0]) begin
            vector_count[s] <= vector_count[s] + 5'd1;
          end
        end
      end
      if (take_header) begin
        header_seen <= 1'b1;
        current_slot <= next_slot;
        next_slot <= !next_slot;
      end
    end
  end

  // A slot counts as present a cycle after its last vector lands, so that the predictor's preparation
  // stages have read the vectors before the scheduler sees the CTU.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      slot_present <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        slot_present[s] <= busy[s] & (vector_count[s] == 5'd16);
      end
    end
  end

  // Slot registers, gated as a header bank, a QP bank and sixteen vector banks per slot
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic           header_write;
    logic           header_gclk;
    logic           param_write;
    logic           param_gclk;
    logic [2:0]     stream;
    logic [5:0]     ctu_col;
    logic           first_row;
    logic           last_in_row;
    logic [15:0]    lambda;
    logic [3:0]     ref_idx;
    logic [2:0]     qp_mod6_q;
    logic [3:0]     qp_div6_q;
    logic [127:0]   rate_table;
    logic [23:0]    offset;
    logic [8:0]     deadzone;
    logic [111:0]   vectors [16];

    assign header_write = take_header & (next_slot == s[0]);

    clock_gate u_header_gate (
      .clk     (clk),
      .enable  (header_write),
      .scan_en (scan_en),
      .gclk    (header_gclk)
    );

    always_ff @(posedge header_gclk) begin
      stream <= beat[2:0];
      ctu_col <= beat[8:3];
      first_row <= beat[9];
      last_in_row <= beat[10];
      lambda <= beat[32:17];
      ref_idx <= beat[36:33];
      rate_table <= config_rate_table;
      deadzone <= config_deadzone;
    end

    assign param_write = param_pending & (param_slot == s[0]);

    clock_gate u_param_gate (
      .clk     (clk),
      .enable  (param_write),
      .scan_en (scan_en),
      .gclk    (param_gclk)
    );

    always_ff @(posedge param_gclk) begin
      qp_mod6_q <= qp_mod6;
      qp_div6_q <= qp_div6;
      offset <= config_offset;
    end

    for (genvar b = 0; b < 16; b++) begin : g_vector
      logic           vector_write;
      logic           vector_gclk;
      logic [111:0]   stored;

      assign vector_write = take_vector & (current_slot == s[0]) & (vector_count[s] == 5'(b));

      clock_gate u_vector_gate (
        .clk     (clk),
        .enable  (vector_write),
        .scan_en (scan_en),
        .gclk    (vector_gclk)
      );

      always_ff @(posedge vector_gclk) begin
        stored <= beat[111:0];
      end

      assign vectors[b] = stored;
    end

    assign slot_stream[s] = stream;
    assign slot_ctu_col[s] = ctu_col;
    assign slot_first_row[s] = first_row;
    assign slot_last_in_row[s] = last_in_row;
    assign slot_lambda[s] = lambda;
    assign slot_ref_idx[s] = ref_idx;
    assign slot_qp_mod6[s] = qp_mod6_q;
    assign slot_qp_div6[s] = qp_div6_q;
    assign slot_rate_table[s] = rate_table;
    assign slot_offset[s] = offset;
    assign slot_deadzone[s] = deadzone;

    always_comb begin
      slot_vectors[s] = '0;
      for (int b = 0; b < 16; b++) begin
        slot_vectors[s] = slot_vectors[s] | (vectors[b] & {112{beat_select[16*s + b]}});
      end
    end
  end

  // Coarse vector read
  // The beat and lane selects are registered one-hot a cycle behind the scheduler's position, so that
  // they drive the wide read directly. The predictor's preparation stages leave room for that cycle.
  always_ff @(posedge clk) begin
    beat_select <= 32'd1 << {vector_slot, vector_blk_x, vector_blk_y[2]};
    lane_select <= 4'd1 << vector_blk_y[1:0];
  end

  always_comb begin
    vector_beat = slot_vectors[0] | slot_vectors[1];
    coarse_vector = '0;
    for (int t = 0; t < 4; t++) begin
      coarse_vector = coarse_vector | (vector_beat[28*t +: 28] & {28{lane_select[t]}});
    end
  end

endmodule
