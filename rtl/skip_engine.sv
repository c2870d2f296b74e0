// Early-skip decision engine
module skip_engine #(
  parameter int KEPT_COEFFS = 6
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          desc_valid,
  input  logic [127:0]  desc_data,
  output logic          desc_ready,

  input  logic          src_valid,
  input  logic [127:0]  src_data,
  output logic          src_ready,

  input  logic          fill_valid,
  input  logic [511:0]  fill_data,
  output logic          fill_ready,

  output logic          dec_valid,
  output logic [63:0]   dec_data,
  input  logic          dec_ready,

  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // The block tag is {slot, q, blk_x, blk_y}. From residual to decide the energy rides above it.
  localparam int TAG_W = 9;
  localparam int ENERGY_TAG_W = TAG_W + 20;

  // Datapath latencies. They repeat each unit's LATENCY, and the context checks in the predictor
  // fire if they fall behind the units.
  localparam int ALIGN_LATENCY = 1;
  localparam int RESIDUAL_LATENCY = 3;
  localparam int TRANSFORM_LATENCY = 3;
  localparam int QUANTIZER_LATENCY = 3;
  localparam int RATE_LATENCY = 1;
  localparam int DECIDE_LATENCY = 3;

  // Cycles from the issue of an 8x8 block to its decision. The first 4x4 block reaches the window
  // alignment three cycles after issue and the fourth enters the datapath three cycles after the first.
  localparam int DECISION_LATENCY = 3 + 3 + ALIGN_LATENCY + RESIDUAL_LATENCY + TRANSFORM_LATENCY
                                    + QUANTIZER_LATENCY + RATE_LATENCY + DECIDE_LATENCY;

  // The predictor reads the contexts one cycle after issue and takes a decision made in that cycle
  // through its bypass, so a block may follow its neighbour one cycle sooner than the full latency.
  localparam int SCORE_DELAY = DECISION_LATENCY - 1;

  logic                 rst_q;

  logic                 config_rate_we;
  logic                 config_rate_half;
  logic [63:0]          config_rate_wdata;
  logic                 config_offset_we;
  logic [5:0]           config_offset_first;
  logic [95:0]          config_offset_wdata;
  logic                 config_deadzone_we;
  logic [8:0]           config_deadzone_wdata;
  logic [5:0]           config_offset_qp;
  logic [127:0]         config_rate_table;
  logic [23:0]          config_offset;
  logic [8:0]           config_deadzone;

  logic [1:0]           slot_present;
  logic [1:0][2:0]      slot_stream;
  logic [1:0][5:0]      slot_ctu_col;
  logic [1:0]           slot_first_row;
  logic [1:0]           slot_last_in_row;
  logic [1:0][3:0]      slot_ref_idx;
  logic [1:0][15:0]     slot_lambda;
  logic [1:0][2:0]      slot_qp_mod6;
  logic [1:0][3:0]      slot_qp_div6;
  logic [1:0][127:0]    slot_rate_table;
  logic [1:0][23:0]     slot_offset;
  logic [1:0][8:0]      slot_deadzone;
  logic [27:0]          coarse_vector;

  logic [3:0]           src_level;
  logic [127:0]         source;
  logic                 dec_pop_q;

  logic                 strip_done;
  logic [4:0]           fill_beat;
  logic [1:0]           fill_level;

  logic                 prefetch_valid;
  logic                 prefetch_req;
  logic [11:0]          prefetch_addr;
  logic                 prefetch_take;
  logic                 above_skip;
  logic [27:0]          above_vector;
  logic [3:0]           above_ref_idx;

  logic [2:0]           next_blk_x;
  logic [2:0]           next_blk_y;
  logic                 next_slot;
  logic                 next_column_zero;
  logic                 issue;
  logic [1:0]           issue_q;
  logic                 issue_start;
  logic                 issue_ctu_odd;
  logic                 issue_ctu_first;
  logic [1:0]           issue_release;
  logic                 issue_row_end;
  logic                 issue_row_odd;

  logic                 s2_valid;
  logic [1:0]           s2_q;
  logic [5:0]           s2_fx;
  logic [6:0]           s2_fy;
  logic [2:0]           s2_blk_x;
  logic [2:0]           s2_blk_y;
  logic                 s2_slot;
  logic                 s2_ctu_odd;
  logic                 s2_ctu_first;
  logic                 s2_ctu_last;
  logic [1:0]           s2_release;
  logic                 s2_row_end;
  logic                 s2_row_odd;

  logic                 s3_valid;
  logic [1:0]           s3_q;
  logic [2:0]           s3_blk_x;
  logic [2:0]           s3_blk_y;
  logic                 s3_slot;
  logic [2:0]           s3_byte_offset;
  logic                 s3_left_odd;
  logic [1:0]           s3_row_offset;
  logic [511:0]         bank_data;

  logic                 align_valid;
  logic [TAG_W-1:0]     align_tag;
  logic [127:0]         pred;
  logic                 residual_valid;
  logic [TAG_W-1:0]     residual_tag;
  logic [143:0]         residual;
  logic [19:0]          energy;
  logic                 transform_valid;
  logic [ENERGY_TAG_W-1:0] transform_tag;
  logic [16*KEPT_COEFFS-1:0] coeff;
  logic                 quant_valid;
  logic [ENERGY_TAG_W-1:0] quant_tag;
  logic [8*KEPT_COEFFS-1:0] entry;
  logic                 quant_zero;
  logic                 quant_slot;
  logic                 rate_valid;
  logic [ENERGY_TAG_W-1:0] rate_tag;
  logic [11:0]          rate;
  logic                 rate_zero;
  logic                 decide_slot;
  logic                 done_valid;
  logic [TAG_W-1:0]     done_tag;
  logic                 done_skip;
  logic                 done_zero;
  logic [1:0]           done_cost;
  logic [12:0]          done_rate;
  logic                 done_slot;
  logic [2:0]           done_blk_x;
  logic [2:0]           done_blk_y;
  logic [27:0]          done_vector;
  logic [63:0]          decision;

  logic [18:0]          read_age;
  logic [18:0]          read_oldest;
  logic [18:0]          read_retire;
  logic                 checks_armed;
  logic                 checks_on;

  assign scan_out = 8'd0;

  // Registered reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Assertion enable
  // A shift loads every register with chain data, so the assertions stay off from a shift until a reset
  // has acted.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      checks_armed <= 1'b1;
    end else if (scan_en) begin
      checks_armed <= 1'b0;
    end
  end

  assign checks_on = checks_armed & !scan_en;

  // Descriptors and configuration
  desc_unit u_desc (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .rst_q                 (rst_q),
    .scan_en               (scan_en),
    .desc_valid            (desc_valid),
    .desc_data             (desc_data),
    .desc_ready            (desc_ready),
    .config_rate_we        (config_rate_we),
    .config_rate_half      (config_rate_half),
    .config_rate_wdata     (config_rate_wdata),
    .config_offset_we      (config_offset_we),
    .config_offset_first   (config_offset_first),
    .config_offset_wdata   (config_offset_wdata),
    .config_deadzone_we    (config_deadzone_we),
    .config_deadzone_wdata (config_deadzone_wdata),
    .config_offset_qp      (config_offset_qp),
    .config_rate_table     (config_rate_table),
    .config_offset         (config_offset),
    .config_deadzone       (config_deadzone),
    .free_valid            (done_valid & (done_blk_x == 3'd7) & (done_blk_y == 3'd7)),
    .free_slot             (done_slot),
    .slot_present          (slot_present),
    .slot_stream           (slot_stream),
    .slot_ctu_col          (slot_ctu_col),
    .slot_first_row        (slot_first_row),
    .slot_last_in_row      (slot_last_in_row),
    .slot_ref_idx          (slot_ref_idx),
    .slot_lambda           (slot_lambda),
    .slot_qp_mod6          (slot_qp_mod6),
    .slot_qp_div6          (slot_qp_div6),
    .slot_rate_table       (slot_rate_table),
    .slot_offset           (slot_offset),
    .slot_deadzone         (slot_deadzone),
    .vector_slot           (next_slot),
    .vector_blk_x          (next_blk_x),
    .vector_blk_y          (next_blk_y),
    .coarse_vector         (coarse_vector)
  );

  config_regs u_config (
    .clk            (clk),
    .scan_en        (scan_en),
    .rate_we        (config_rate_we),
    .rate_half      (config_rate_half),
    .rate_wdata     (config_rate_wdata),
    .offset_we      (config_offset_we),
    .offset_first   (config_offset_first),
    .offset_wdata   (config_offset_wdata),
    .deadzone_we    (config_deadzone_we),
    .deadzone_wdata (config_deadzone_wdata),
    .offset_qp      (config_offset_qp),
    .rate_table     (config_rate_table),
    .offset         (config_offset),
    .deadzone       (config_deadzone)
  );

  // Issue
  scheduler #(
    .SCORE_DELAY (SCORE_DELAY)
  ) u_scheduler (
    .clk              (clk),
    .rst_q            (rst_q),
    .slot_present     (slot_present),
    .slot_stream      (slot_stream),
    .slot_ctu_col     (slot_ctu_col),
    .slot_last_in_row (slot_last_in_row),
    .src_count        (src_level),
    .src_pop          (s3_valid),
    .dec_pop_q        (dec_pop_q),
    .strip_done       (strip_done),
    .fill_beat        (fill_beat),
    .fill_level       (fill_level),
    .prefetch_valid   (prefetch_valid),
    .prefetch_req     (prefetch_req),
    .prefetch_addr    (prefetch_addr),
    .prefetch_take    (prefetch_take),
    .next_blk_x       (next_blk_x),
    .next_blk_y       (next_blk_y),
    .next_slot        (next_slot),
    .next_column_zero (next_column_zero),
    .issue            (issue),
    .issue_q          (issue_q),
    .issue_start      (issue_start),
    .issue_ctu_odd    (issue_ctu_odd),
    .issue_ctu_first  (issue_ctu_first),
    .issue_release    (issue_release),
    .issue_row_end    (issue_row_end),
    .issue_row_odd    (issue_row_odd)
  );

  // Candidate and offset
  predictor u_predictor (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_q            (rst_q),
    .scan_en          (scan_en),
    .checks_on        (checks_on),
    .next_blk_x       (next_blk_x),
    .next_blk_y       (next_blk_y),
    .next_slot        (next_slot),
    .next_column_zero (next_column_zero),
    .coarse_vector    (coarse_vector),
    .issue            (issue),
    .issue_q          (issue_q),
    .issue_start      (issue_start),
    .issue_ctu_odd    (issue_ctu_odd),
    .issue_ctu_first  (issue_ctu_first),
    .issue_release    (issue_release),
    .issue_row_end    (issue_row_end),
    .issue_row_odd    (issue_row_odd),
    .slot_first_row   (slot_first_row),
    .slot_last_in_row (slot_last_in_row),
    .slot_ref_idx     (slot_ref_idx),
    .above_skip       (above_skip),
    .above_vector     (above_vector),
    .above_ref_idx    (above_ref_idx),
    .done_valid       (done_valid),
    .done_blk_x       (done_blk_x),
    .done_blk_y       (done_blk_y),
    .done_skip        (done_skip),
    .done_vector      (done_vector),
    .s2_valid         (s2_valid),
    .s2_q             (s2_q),
    .s2_fx            (s2_fx),
    .s2_fy            (s2_fy),
    .s2_blk_x         (s2_blk_x),
    .s2_blk_y         (s2_blk_y),
    .s2_slot          (s2_slot),
    .s2_ctu_odd       (s2_ctu_odd),
    .s2_ctu_first     (s2_ctu_first),
    .s2_ctu_last      (s2_ctu_last),
    .s2_release       (s2_release),
    .s2_row_end       (s2_row_end),
    .s2_row_odd       (s2_row_odd)
  );

  context_store u_context (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_q         (rst_q),
    .scan_en       (scan_en),
    .checks_on     (checks_on),
    .read_req      (prefetch_req),
    .read_addr     (prefetch_addr),
    .read_take     (prefetch_take),
    .read_valid    (prefetch_valid),
    .above_skip    (above_skip),
    .above_vector  (above_vector),
    .above_ref_idx (above_ref_idx),
    .write_req     (done_valid & (done_blk_y == 3'd7)),
    .write_stream  (slot_stream[done_slot]),
    .write_column  ({slot_ctu_col[done_slot], done_blk_x}),
    .write_skip    (done_skip),
    .write_vector  (done_vector),
    .write_ref_idx (slot_ref_idx[done_slot]),
    .write_cost    (done_cost)
  );

  // Window and source
  window_store u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_q           (rst_q),
    .scan_en         (scan_en),
    .checks_on       (checks_on),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready),
    .s2_valid        (s2_valid),
    .s2_q            (s2_q),
    .s2_fx           (s2_fx),
    .s2_fy           (s2_fy),
    .s2_blk_x        (s2_blk_x),
    .s2_blk_y        (s2_blk_y),
    .s2_slot         (s2_slot),
    .s2_ctu_odd      (s2_ctu_odd),
    .s2_ctu_first    (s2_ctu_first),
    .s2_ctu_last     (s2_ctu_last),
    .s2_release      (s2_release),
    .s2_row_end      (s2_row_end),
    .s2_row_odd      (s2_row_odd),
    .strip_done      (strip_done),
    .fill_beat       (fill_beat),
    .fill_level      (fill_level),
    .s3_valid        (s3_valid),
    .s3_q            (s3_q),
    .s3_blk_x        (s3_blk_x),
    .s3_blk_y        (s3_blk_y),
    .s3_slot         (s3_slot),
    .s3_byte_offset  (s3_byte_offset),
    .s3_left_odd     (s3_left_odd),
    .s3_row_offset   (s3_row_offset),
    .bank_data       (bank_data)
  );

  src_fifo u_src (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_q     (rst_q),
    .scan_en   (scan_en),
    .checks_on (checks_on),
    .src_valid (src_valid),
    .src_data  (src_data),
    .src_ready (src_ready),
    .level     (src_level),
    .pop       (s3_valid),
    .source    (source)
  );

  // Datapath
  window_align #(
    .TAG_W (TAG_W)
  ) u_window_align (
    .clk         (clk),
    .rst_q       (rst_q),
    .scan_en     (scan_en),
    .in_valid    (s3_valid),
    .in_tag      ({s3_slot, s3_q, s3_blk_x, s3_blk_y}),
    .bank_data   (bank_data),
    .byte_offset (s3_byte_offset),
    .left_odd    (s3_left_odd),
    .row_offset  (s3_row_offset),
    .out_valid   (align_valid),
    .out_tag     (align_tag),
    .pred        (pred)
  );

  residual #(
    .TAG_W (TAG_W)
  ) u_residual (
    .clk       (clk),
    .rst_q     (rst_q),
    .scan_en   (scan_en),
    .in_valid  (align_valid),
    .in_tag    (align_tag),
    .source    (source),
    .pred      (pred),
    .out_valid (residual_valid),
    .out_tag   (residual_tag),
    .residual  (residual),
    .energy    (energy)
  );

  transform #(
    .TAG_W       (ENERGY_TAG_W),
    .KEPT_COEFFS (KEPT_COEFFS)
  ) u_transform (
    .clk       (clk),
    .rst_q     (rst_q),
    .scan_en   (scan_en),
    .in_valid  (residual_valid),
    .in_tag    ({energy, residual_tag}),
    .residual  (residual),
    .out_valid (transform_valid),
    .out_tag   (transform_tag),
    .coeff     (coeff)
  );

  assign quant_slot = transform_tag[TAG_W-1];

  quantizer #(
    .TAG_W       (ENERGY_TAG_W),
    .KEPT_COEFFS (KEPT_COEFFS)
  ) u_quantizer (
    .clk        (clk),
    .rst_q      (rst_q),
    .scan_en    (scan_en),
    .in_valid   (transform_valid),
    .in_tag     (transform_tag),
    .in_slot    (quant_slot),
    .coeff      (coeff),
    .qp_mod6    (slot_qp_mod6),
    .qp_div6    (slot_qp_div6),
    .deadzone   (slot_deadzone),
    .rate_table (slot_rate_table),
    .out_valid  (quant_valid),
    .out_tag    (quant_tag),
    .entry      (entry),
    .zero       (quant_zero)
  );

  rate_estimator #(
    .TAG_W       (ENERGY_TAG_W),
    .KEPT_COEFFS (KEPT_COEFFS)
  ) u_rate (
    .clk       (clk),
    .rst_q     (rst_q),
    .scan_en   (scan_en),
    .in_valid  (quant_valid),
    .in_tag    (quant_tag),
    .entry     (entry),
    .in_zero   (quant_zero),
    .out_valid (rate_valid),
    .out_tag   (rate_tag),
    .rate      (rate),
    .zero      (rate_zero)
  );

  assign decide_slot = rate_tag[TAG_W-1];

  decide #(
    .TAG_W (TAG_W)
  ) u_decide (
    .clk       (clk),
    .rst_q     (rst_q),
    .scan_en   (scan_en),
    .in_valid  (rate_valid),
    .in_tag    (rate_tag[TAG_W-1:0]),
    .first     (rate_tag[7:6] == 2'd0),
    .last      (rate_tag[7:6] == 2'd3),
    .energy    (rate_tag[ENERGY_TAG_W-1:TAG_W]),
    .rate      (rate),
    .zero      (rate_zero),
    .lambda    (slot_lambda[decide_slot]),
    .offset    (slot_offset[decide_slot]),
    .out_valid (done_valid),
    .out_tag   (done_tag),
    .skip      (done_skip),
    .zero8     (done_zero),
    .cost      (done_cost),
    .rate8     (done_rate)
  );

  // Decision beat
  assign done_slot = done_tag[8];
  assign done_blk_x = done_tag[5:3];
  assign done_blk_y = done_tag[2:0];

  assign decision = {
    done_rate,
    done_vector[27:14],
    done_vector[13:0],
    slot_ref_idx[done_slot],
    done_cost,
    done_zero,
    done_skip,
    done_blk_y,
    done_blk_x,
    slot_ctu_col[done_slot],
    slot_stream[done_slot]
  };

  dec_fifo u_dec (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_q     (rst_q),
    .scan_en   (scan_en),
    .checks_on (checks_on),
    .push      (done_valid),
    .push_data (decision),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .dec_ready (dec_ready),
    .pop_q     (dec_pop_q)
  );

  // A block's result must be usable by its neighbours within 18 cycles of its first window read. Like
  // every check here, it waits for rst_n and rst_q to be high, since registers start with power-up values,
  // and for checks_on.
  always_comb begin
    read_oldest = 19'd0;
    for (int k = 0; k < 19; k++) begin
      if (read_age[k]) begin
        read_oldest = 19'd1 << k;
      end
    end
  end

  assign read_retire = done_valid ? read_oldest : 19'd0;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_age <= 19'd0;
    end else begin
      read_age <= {read_age[17:0] & ~read_retire[17:0], s2_valid & (s2_q == 2'd0)};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && rst_q && checks_on) begin
      assert (!read_age[18] || read_retire[18])
        else $error("block result later than 18 cycles after its first window read");
    end
  end

endmodule
