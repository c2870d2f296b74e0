`timescale 1ns/1ps

module skip_engine_tb;

  localparam int DESC_CAPACITY = 1 << 15;
  localparam int SRC_CAPACITY = 1 << 18;
  localparam int FILL_CAPACITY = 1 << 17;
  localparam int DEC_CAPACITY = 1 << 16;
  localparam int META_CAPACITY = 128;
  localparam int MAX_CTUS = 60;
  localparam int SILENCE_LIMIT = 20000;
  localparam int TAIL_CYCLES = 400;
  localparam int STARTUP_RESET_CYCLES = 5;
  localparam int MIN_PAUSE = 12;
  localparam int CTU_CYCLES = 384;
  localparam int MAX_DIAGONALS = 8 * MAX_CTUS + 7;

  // The reset run cuts its first row with a one-cycle reset while the engine issues the last 4x4
  // block of a pair. We send the cut block's beats after a pause long enough that the engine waits
  // for nothing else. It then issues the block in the cycle after its fourth beat and the last 4x4
  // block three cycles later.
  localparam int CUT_PAUSE = 128;
  localparam int CUT_DELAY = 4;
  localparam int FIRST_RELEASING_DIAGONAL = 11;

  // After the reset the source waits this long before each block of block row 7. The fill, offered
  // in every cycle, then runs as far ahead as its ring credits allow while the pair still has to read
  // its oldest strip.
  localparam int RING_PAUSE = 40;

  // Each scan shift starts up to SHIFT_DELAY cycles after a chosen decision and lasts SHIFT_MIN to
  // SHIFT_MAX cycles of the 10 ns shift clock (the last one LONG_SHIFT cycles), and a reset of SCAN_RESET_CYCLES follows it. The chosen
  // decision lies TAIL_END to TAIL_END + TAIL_SPAN - 1 decisions before the end of a row that another
  // row follows. The shift then catches blocks in flight at the row's right edge while the next row's
  // strips are being written, which is where a shifted state is most likely to trip a check.
  localparam int SCAN_SHIFTS = 6;
  localparam int SHIFT_MIN = 200;
  localparam int SHIFT_MAX = 1000;
  localparam int SHIFT_DELAY = 8;
  localparam int TAIL_END = 3;
  localparam int TAIL_SPAN = 14;
  localparam int SCAN_RESET_CYCLES = 2;
  localparam int MAX_ROWS = 16;
  localparam real SHIFT_PERIOD_NS = 10.0;

  // The Interface has scan_out low in the RTL; in the final netlist each scan_out ends a scan chain.
  // The last shift of the scan run lasts LONG_SHIFT cycles, so that its data passes through every
  // chain of up to CHAIN_MAX flops and leaves LONG_SHIFT - CHAIN_MAX cycles of it to compare at
  // scan_out. Each scan_out bit must either stay low in every cycle after the first reset, or follow
  // its scan_in bit through the last shift at a fixed delay of at most CHAIN_MAX cycles, inverted or
  // not, since every scan flop inverts.
  localparam int LONG_SHIFT = 2560;
  localparam int CHAIN_MAX = 2048;

  localparam int DESC = 0;
  localparam int SRC = 1;
  localparam int FILL = 2;

  localparam int RESET_PENDING = 0;
  localparam int RESET_ACTIVE = 1;
  localparam int RESET_DONE = 2;

  localparam int SCAN_TRAFFIC = 0;
  localparam int SCAN_SHIFT = 1;
  localparam int SCAN_RESET = 2;
  localparam int SCAN_RESUME = 3;

  // DUT ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic         desc_ready;
  logic         src_valid = 1'b0;
  logic [127:0] src_data = '0;
  logic         src_ready;
  logic         fill_valid = 1'b0;
  logic [511:0] fill_data = '0;
  logic         fill_ready;
  logic         dec_valid;
  logic [63:0]  dec_data;
  logic         dec_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  skip_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .src_valid  (src_valid),
    .src_data   (src_data),
    .src_ready  (src_ready),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .fill_ready (fill_ready),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .dec_ready  (dec_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Case contents. The reset run keeps its traffic before the reset in part 0
  // and the traffic after it in part 1, one behind the other in each array.
  logic [127:0] desc_beats [DESC_CAPACITY];
  logic [127:0] src_beats [SRC_CAPACITY];
  logic [511:0] fill_beats [FILL_CAPACITY];
  logic [63:0]  dec_expected [DEC_CAPACITY];
  logic [63:0]  dec_care [DEC_CAPACITY];
  logic [31:0]  meta_words [META_CAPACITY];
  bit           src_pause_point [SRC_CAPACITY];
  bit           src_row_seven [SRC_CAPACITY];
  int           diagonal_last_beat [MAX_DIAGONALS];

  int parts;
  int stream_base [2][3];
  int stream_count [2][3];
  int dec_base [2] = '{0, 0};
  int dec_count [2] = '{0, 0};
  int kept_coeffs [2];
  int row_count [2];
  int row_end [2][MAX_ROWS];
  bit partial_row [2];
  int row0_ctus [2];
  int row0_decisions [2];
  int ctu_first_beat [MAX_CTUS];
  string case_dir [2];
  string row_lengths [2];

  // Run options
  string test_name;
  string case_root;
  int seed;
  real period_ns;
  real next_edge_ns;
  bit workload_mode;
  bit stall_mode;
  bit reset_mode;
  bit short_mode;
  bit scan_mode;
  int cycle_cap;
  real half_period_ns;

  // Traffic state
  int cycle = 0;
  int active_part = 0;
  bit offer [3];
  bit filler [3];
  bit taken [3];
  int next_beat [3];
  int accepted [3];
  int offer_percent [3];
  int ready_percent;
  int phase_left;
  int pause_left;
  int paused_beat;
  int pause_count;
  logic [31:0] random_state;

  // Decision state
  int dec_next = 0;
  int dec_end = 0;
  int silence;
  int tail_left;
  bit tail_started;
  logic [63:0] last_taken;
  bit have_last_taken;
  bit held_valid;
  logic [63:0] held_data;

  // Reset state
  bit reset_now;
  bit was_in_reset;
  int reset_cycles;
  int mid_reset_state;
  int mid_reset_left;
  int mid_reset_length;
  int cut_beat;
  int cut_first_cycle;
  int cut_last_cycle;
  int mid_reset_cycle;
  int pre_decisions;
  bit post_first_checked;

  // Scan shift state
  bit judging;
  int shift_state;
  int shifts_done;
  int shift_after;
  int shift_delay;
  int shift_length;
  int shift_left;
  int scan_reset_left;
  logic [7:0] scan_out_moved;
  logic [7:0] long_in [LONG_SHIFT];
  logic [7:0] long_out [LONG_SHIFT];
  int long_samples;

  // Ready stability
  bit mid_sampled;
  logic [2:0] mid_readies;

  // Throughput figures
  int ctu_accept_cycle [MAX_CTUS];
  int next_ctu;
  int row_end_cycle;

  // Helpers

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int k = 0; k < 16; k++)
      value[32*k +: 32] = next_random();
    return value;
  endfunction

  event never_event;

  // Park the calling process after $finish so that no second verdict follows
  task automatic finish_fail(string message);
    $display("  test %s, cycle %0d, decisions taken %0d of %0d", test_name, cycle, dec_next - dec_base[active_part],
             dec_count[active_part]);
    $display("BENCH FAIL %s", message);
    $finish;
    @(never_event);
  endtask

  function automatic int field_value(logic [63:0] word, int field);
    int lsb [11] = '{0, 3, 9, 12, 15, 16, 17, 19, 23, 37, 51};
    int width [11] = '{3, 6, 3, 3, 1, 1, 2, 4, 14, 14, 13};
    logic [63:0] shifted;
    int value;
    shifted = word >> lsb[field];
    value = int'(shifted & ((64'd1 << width[field]) - 1));
    if ((field == 8 || field == 9) && value[13])
      value -= 1 << 14;
    return value;
  endfunction

  function automatic logic [63:0] field_mask(int field);
    int lsb [11] = '{0, 3, 9, 12, 15, 16, 17, 19, 23, 37, 51};
    int width [11] = '{3, 6, 3, 3, 1, 1, 2, 4, 14, 14, 13};
    return ((64'd1 << width[field]) - 1) << lsb[field];
  endfunction

  function automatic bit field_defined(logic [63:0] care, int field);
    return (care & field_mask(field)) == field_mask(field);
  endfunction

  function automatic bit agrees_with(logic [63:0] actual, int index);
    return ((actual ^ dec_expected[index]) & dec_care[index]) == '0;
  endfunction

  function automatic string field_name(int field);
    string names [11] = '{"slot", "ctu_col", "blk_x", "blk_y", "skip", "zero", "cost",
                          "ref_idx", "vec_x", "vec_y", "rate"};
    return names[field];
  endfunction

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic string decode(logic [63:0] word);
    string text = "";
    for (int f = 0; f < 11; f++) begin
      if (f > 0)
        text = {text, " "};
      text = {text, $sformatf("%s %0d", field_name(f), field_value(word, f))};
    end
    return text;
  endfunction

  // Case loading

  function automatic int count_lines(string path);
    int handle;
    int lines = 0;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    while ($fgets(line, handle) != 0) begin
      int first = 0;
      while (first < line.len() && (line[first] == " " || line[first] == "\t"))
        first++;
      if (first >= line.len() || line[first] == "\n" || line[first] == "\r")
        continue;
      if (first + 1 < line.len() && line[first] == "/" && line[first + 1] == "/")
        continue;
      lines++;
    end
    $fclose(handle);
    return lines;
  endfunction

  task automatic check_length(string path, int beats, int capacity_left);
    int lines;
    lines = count_lines(path);
    if (lines < 0)
      finish_fail($sformatf("cannot read %s", path));
    if (!(lines == beats || (beats == 0 && lines == 1)))
      finish_fail($sformatf("%s holds %0d beats, meta.hex says %0d", path, lines, beats));
    if (beats > capacity_left)
      finish_fail($sformatf("%s holds %0d beats, more than the bench can store", path, beats));
  endtask

  task automatic load_case(string dir, int part);
    int meta_lines;
    string path;

    case_dir[part] = dir;
    path = {dir, "/meta.hex"};
    meta_lines = count_lines(path);
    if (meta_lines < 7)
      finish_fail($sformatf("cannot read %s or it has fewer than 7 words", path));
    if (meta_lines > META_CAPACITY)
      finish_fail($sformatf("%s has too many words", path));
    for (int k = 0; k < META_CAPACITY; k++)
      meta_words[k] = '0;
    $readmemh(path, meta_words);

    stream_count[part][DESC] = int'(meta_words[0]);
    stream_count[part][SRC] = int'(meta_words[1]);
    stream_count[part][FILL] = int'(meta_words[2]);
    dec_count[part] = int'(meta_words[3]);
    kept_coeffs[part] = int'(meta_words[4]);
    row0_ctus[part] = int'(meta_words[5]);
    row0_decisions[part] = int'(meta_words[6]);
    if (row0_ctus[part] < 1 || row0_ctus[part] > MAX_CTUS || meta_lines != 7 + row0_ctus[part])
      finish_fail($sformatf("%s gives %0d CTUs in the first row and has %0d words", path, row0_ctus[part], meta_lines));
    if (part == 0)
      for (int c = 0; c < row0_ctus[part]; c++)
        ctu_first_beat[c] = int'(meta_words[7 + c]);

    for (int s = 0; s < 3; s++)
      stream_base[part][s] = (part == 0) ? 0 : stream_base[0][s] + stream_count[0][s];
    dec_base[part] = (part == 0) ? 0 : dec_base[0] + dec_count[0];

    path = {dir, "/desc.hex"};
    check_length(path, stream_count[part][DESC], DESC_CAPACITY - stream_base[part][DESC]);
    $readmemh(path, desc_beats, stream_base[part][DESC]);
    path = {dir, "/src.hex"};
    check_length(path, stream_count[part][SRC], SRC_CAPACITY - stream_base[part][SRC]);
    $readmemh(path, src_beats, stream_base[part][SRC]);
    path = {dir, "/fill.hex"};
    check_length(path, stream_count[part][FILL], FILL_CAPACITY - stream_base[part][FILL]);
    $readmemh(path, fill_beats, stream_base[part][FILL]);
    path = {dir, "/dec.hex"};
    check_length(path, dec_count[part], DEC_CAPACITY - dec_base[part]);
    $readmemh(path, dec_expected, dec_base[part]);

    // Decision fields that the case leaves undefined are cleared in care.hex
    path = {dir, "/care.hex"};
    for (int k = 0; k < dec_count[part]; k++)
      dec_care[dec_base[part] + k] = '1;
    if (count_lines(path) >= 0) begin
      check_length(path, dec_count[part], DEC_CAPACITY - dec_base[part]);
      $readmemh(path, dec_care, dec_base[part]);
    end
  endtask

  // Walk the issue order of every row found in the descriptors. This marks the
  // pause points of the source stream and cross-checks the case files.
  int map_beat;
  int map_decision;
  int map_slots [MAX_CTUS];
  int map_refs [MAX_CTUS];

  task automatic map_row(int part, int ctus, int row, bit partial);
    int last_diagonal;

    // A row cut short has no last_in_row yet, and its blocks can only come from
    // the CTUs whose headers were sent, so the walk stops at diagonal 8 ctus - 1.
    last_diagonal = partial ? 8 * ctus - 1 : 8 * ctus + 6;
    for (int d = 0; d <= last_diagonal; d++) begin
      for (int j = 0; j < 8; j++) begin
        int i;
        logic [63:0] expected;
        i = d - j;
        if (i < 0 || i > 8 * ctus - 1)
          continue;
        if (partial && map_beat == stream_count[part][SRC] && map_decision == dec_count[part])
          return;
        if (map_beat + 4 > stream_count[part][SRC])
          finish_fail($sformatf("%s: src.hex ends inside block (%0d, %0d) of row %0d", case_dir[part], i, j, row));
        src_pause_point[stream_base[part][SRC] + map_beat] = (j >= 1);
        src_row_seven[stream_base[part][SRC] + map_beat] = (j == 7);
        if (part == 0 && row == 0)
          diagonal_last_beat[d] = map_beat;
        if (row == 0 && j == 0 && i % 8 == 0 && part == 0 && ctu_first_beat[i / 8] != map_beat)
          finish_fail($sformatf("%s: meta.hex puts CTU %0d at source beat %0d, the issue order at %0d",
                                case_dir[part], i / 8, ctu_first_beat[i / 8], map_beat));
        if (map_decision >= dec_count[part])
          finish_fail($sformatf("%s: dec.hex ends before block (%0d, %0d) of row %0d", case_dir[part], i, j, row));
        expected = dec_expected[dec_base[part] + map_decision];
        if (field_value(expected, 0) != map_slots[i / 8] || field_value(expected, 1) != i / 8 ||
            field_value(expected, 2) != i % 8 || field_value(expected, 3) != j ||
            field_value(expected, 7) != map_refs[i / 8])
          finish_fail($sformatf("%s: decision %0d (%s) is not block (%0d, %0d) of row %0d",
                                case_dir[part], map_decision, decode(expected), i, j, row));
        map_beat += 4;
        map_decision++;
      end
    end
  endtask

  task automatic map_case(int part);
    int ctus = 0;
    int whole_ctus = 0;
    int rows = 0;
    string lengths = "";

    map_beat = 0;
    map_decision = 0;
    for (int b = 0; b < stream_count[part][DESC]; b++) begin
      logic [127:0] word;
      word = desc_beats[stream_base[part][DESC] + b];
      if (word[127:124] != 4'd1)
        continue;
      if (int'(word[8:3]) != ctus || ctus >= MAX_CTUS)
        finish_fail($sformatf("%s: header %0d has ctu_col %0d, expected %0d", case_dir[part], b, word[8:3], ctus));
      map_slots[ctus] = int'(word[2:0]);
      map_refs[ctus] = int'(word[36:33]);
      ctus++;
      if (!word[10])
        continue;

      map_row(part, ctus, rows, 1'b0);
      if (rows < MAX_ROWS)
        row_end[part][rows] = map_decision;
      if (rows == 0 && (ctus != row0_ctus[part] || 64 * ctus != row0_decisions[part]))
        finish_fail($sformatf("%s: first row has %0d CTUs, meta.hex says %0d CTUs and %0d decisions",
                              case_dir[part], ctus, row0_ctus[part], row0_decisions[part]));
      if (rows > 0)
        lengths = {lengths, " "};
      lengths = {lengths, $sformatf("%0d", ctus)};
      rows++;
      whole_ctus += ctus;
      ctus = 0;
    end

    partial_row[part] = (ctus != 0);
    if (partial_row[part]) begin
      map_row(part, ctus, rows, 1'b1);
      lengths = {lengths, $sformatf(" and a cut row of %0d", ctus)};
    end
    if (rows == 0)
      finish_fail($sformatf("%s: the descriptors hold no complete row", case_dir[part]));
    if (map_beat != stream_count[part][SRC] || map_decision != dec_count[part])
      finish_fail($sformatf("%s: its rows need %0d source beats and %0d decisions, the case has %0d and %0d",
                            case_dir[part], map_beat, map_decision, stream_count[part][SRC], dec_count[part]));
    if (partial_row[part] ? stream_count[part][FILL] < 128 * whole_ctus : stream_count[part][FILL] != 128 * whole_ctus)
      finish_fail($sformatf("%s: %0d whole CTUs need %0d fill beats, the case has %0d",
                            case_dir[part], whole_ctus, 128 * whole_ctus, stream_count[part][FILL]));
    row_count[part] = rows;
    row_lengths[part] = lengths;
  endtask

  // The cut block closes the first odd diagonal from pair 5 on that lies in the second half of the
  // first row, so that its last 4x4 block gives a ring credit back.
  task automatic choose_cut();
    for (int d = FIRST_RELEASING_DIAGONAL; d <= 8 * row0_ctus[0] + 6 && cut_beat < 0; d += 2)
      if (diagonal_last_beat[d] >= 2 * row0_decisions[0])
        cut_beat = diagonal_last_beat[d];
  endtask

  // Options and set-up

  task automatic setup();
    int hash = 0;

    if (!$value$plusargs("test=%s", test_name))
      finish_fail("no +test given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9375;
    if (period_ns <= 0.0)
      finish_fail("+period_ns must be positive");
    if (!$value$plusargs("case=%s", case_root))
      case_root = {"tests/cases/", test_name};

    workload_mode = (test_name == "workload");
    stall_mode = (test_name == "stalls");
    reset_mode = (test_name == "reset");
    short_mode = (test_name == "short_vectors");
    scan_mode = (test_name == "scan_shift");
    if (!(workload_mode || stall_mode || reset_mode || short_mode || scan_mode || test_name == "config" ||
          test_name == "slots" || test_name == "clamp" || test_name == "bottom" || test_name == "zero"))
      finish_fail($sformatf("unknown test %s", test_name));

    for (int k = 0; k < test_name.len(); k++)
      hash = hash * 31 + int'(test_name[k]);
    random_state = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ hash;
    if (random_state == 0)
      random_state = 32'h1;

    for (int k = 0; k < SRC_CAPACITY; k++) begin
      src_pause_point[k] = 1'b0;
      src_row_seven[k] = 1'b0;
    end
    for (int d = 0; d < MAX_DIAGONALS; d++)
      diagonal_last_beat[d] = -1;

    if (reset_mode) begin
      parts = 2;
      load_case({case_root, "/pre"}, 0);
      load_case(case_root, 1);
    end else if (scan_mode) begin
      parts = 2;
      load_case({case_root, "/a"}, 0);
      load_case({case_root, "/b"}, 1);
    end else begin
      parts = 1;
      load_case(case_root, 0);
    end
    for (int g = 0; g < parts; g++)
      map_case(g);
    if (scan_mode && (row_count[0] < 2 || row_count[1] < 2))
      finish_fail("each part of the scan case needs at least two whole rows");

    cycle_cap = 100000;
    for (int g = 0; g < parts; g++)
      for (int s = 0; s < 3; s++)
        cycle_cap += 20 * stream_count[g][s];

    cycle = 0;
    active_part = 0;
    for (int s = 0; s < 3; s++) begin
      offer[s] = 1'b0;
      filler[s] = 1'b0;
      taken[s] = 1'b0;
      next_beat[s] = 0;
      accepted[s] = 0;
      offer_percent[s] = 100;
    end
    ready_percent = 100;
    phase_left = 0;
    pause_left = 0;
    paused_beat = -1;
    pause_count = 0;

    dec_next = dec_base[0];
    dec_end = dec_base[0] + dec_count[0];
    silence = 0;
    tail_left = 0;
    tail_started = 1'b0;
    last_taken = '0;
    have_last_taken = 1'b0;
    held_valid = 1'b0;
    held_data = '0;

    reset_now = 1'b0;
    was_in_reset = 1'b0;
    reset_cycles = 0;
    mid_reset_state = RESET_PENDING;
    mid_reset_left = 0;
    mid_reset_length = 0;
    mid_reset_cycle = -1;
    pre_decisions = 0;
    post_first_checked = 1'b0;
    cut_first_cycle = -1;
    cut_last_cycle = -1;
    cut_beat = -1;
    if (reset_mode)
      choose_cut();

    judging = 1'b1;
    shift_state = SCAN_TRAFFIC;
    shifts_done = 0;
    shift_left = 0;
    scan_reset_left = 0;
    scan_out_moved = '0;
    long_samples = 0;
    if (scan_mode)
      plan_shift();

    mid_sampled = 1'b0;
    mid_readies = '0;
    next_ctu = 0;
    row_end_cycle = -1;
    for (int c = 0; c < MAX_CTUS; c++)
      ctu_accept_cycle[c] = -1;

    $display("test %s seed %0d period %0.4f ns, case %s, KEPT_COEFFS %0d", test_name, seed, period_ns,
             case_root, kept_coeffs[parts - 1]);
    for (int g = 0; g < parts; g++)
      $display("  %s: rows of %s CTUs, %0d desc, %0d src, %0d fill beats, %0d decisions", case_dir[g],
               row_lengths[g], stream_count[g][DESC], stream_count[g][SRC], stream_count[g][FILL], dec_count[g]);
  endtask

  // Sampling just before each rising edge

  task automatic check_outputs(bit in_reset);
    if ($isunknown({desc_ready, src_ready, fill_ready, dec_valid}))
      finish_fail($sformatf("X or Z on a ready or dec_valid: desc_ready %b src_ready %b fill_ready %b dec_valid %b",
                            desc_ready, src_ready, fill_ready, dec_valid));
    if (dec_valid && $isunknown(dec_data))
      finish_fail($sformatf("X or Z on dec_data while dec_valid is high: %h", dec_data));

    if (in_reset && (desc_ready || src_ready || fill_ready || dec_valid))
      finish_fail($sformatf("reset cycle with desc_ready %b src_ready %b fill_ready %b dec_valid %b",
                            desc_ready, src_ready, fill_ready, dec_valid));
    if (!in_reset && was_in_reset && !(desc_ready && src_ready && fill_ready))
      finish_fail($sformatf("first cycle after reset with desc_ready %b src_ready %b fill_ready %b",
                            desc_ready, src_ready, fill_ready));

    if (mid_sampled && mid_readies != {desc_ready, src_ready, fill_ready})
      finish_fail($sformatf("a ready changed between edges: desc/src/fill %b mid-cycle, %b before the edge",
                            mid_readies, {desc_ready, src_ready, fill_ready}));

    if (held_valid && !in_reset) begin
      if (!dec_valid)
        finish_fail($sformatf("dec_valid fell while dec_ready was low, dropping %s", decode(held_data)));
      if (dec_data != held_data)
        finish_fail($sformatf("dec_data changed while held: %s became %s", decode(held_data), decode(dec_data)));
    end
  endtask

  task automatic report_mismatch(logic [63:0] expected, logic [63:0] care, logic [63:0] actual);
    string differing = "";
    string line;
    $display("decision %0d of %0d taken at the end of cycle %0d", dec_next - dec_base[active_part], dec_count[active_part], cycle);
    $display("  %s%s%s", pad("field", 10), pad("expected", 12), "actual");
    for (int f = 0; f < 11; f++) begin
      bit differs;
      differs = field_defined(care, f) && field_value(expected, f) != field_value(actual, f);
      line = {pad(field_name(f), 10),
              pad(field_defined(care, f) ? $sformatf("%0d", field_value(expected, f)) : "undefined", 12),
              $sformatf("%0d", field_value(actual, f))};
      if (differs)
        line = {pad(line, 34), "<<"};
      $display("  %s", line);
      if (differs && differing != "")
        differing = {differing, ", "};
      if (differs)
        differing = {differing, field_name(f)};
    end
    if (have_last_taken && actual == last_taken)
      finish_fail($sformatf("decision %0d repeats the previous one (%s)", dec_next - dec_base[active_part], decode(actual)));
    if (dec_next + 1 < dec_end && agrees_with(actual, dec_next + 1))
      finish_fail($sformatf("decision %0d is missing, the next one came in its place", dec_next - dec_base[active_part]));
    finish_fail($sformatf("decision %0d of %s differs in %s", dec_next - dec_base[active_part], case_dir[active_part], differing));
  endtask

  task automatic take_decision();
    if (dec_next >= dec_end)
      finish_fail($sformatf("extra decision after the last expected one: %s", decode(dec_data)));
    if (!agrees_with(dec_data, dec_next))
      report_mismatch(dec_expected[dec_next], dec_care[dec_next], dec_data);
    if (active_part == 0 && dec_next - dec_base[0] == row0_decisions[0] - 1)
      row_end_cycle = cycle;
    last_taken = dec_data;
    have_last_taken = 1'b1;
    dec_next++;
    silence = 0;
  endtask

  task automatic take_beat(int s);
    if (s == SRC && reset_mode && active_part == 0 && next_beat[SRC] == cut_beat)
      cut_first_cycle = cycle;
    if (s == SRC && reset_mode && active_part == 0 && next_beat[SRC] == cut_beat + 3)
      cut_last_cycle = cycle;
    if (s == SRC && active_part == 0 && next_ctu < row0_ctus[0] && next_beat[SRC] == ctu_first_beat[next_ctu]) begin
      ctu_accept_cycle[next_ctu] = cycle;
      next_ctu++;
    end
    next_beat[s]++;
    accepted[s]++;
  endtask

  // Samples scan_in and scan_out before each rising edge after the first reset; scan_in is the bit that
  // the edge shifts in, scan_out the last flop of the chain.
  task automatic sample_scan();
    if ($isunknown(scan_out))
      finish_fail($sformatf("X or Z on scan_out: %b", scan_out));
    scan_out_moved |= scan_out;
    if (scan_en && shifts_done == SCAN_SHIFTS - 1 && long_samples < LONG_SHIFT) begin
      long_in[long_samples] = scan_in;
      long_out[long_samples] = scan_out;
      long_samples++;
    end
  endtask

  // Judges each scan_out bit at the end of the scan run (see LONG_SHIFT)
  task automatic check_scan_out();
    int found;
    bit inverted;
    bit same;
    if (long_samples != LONG_SHIFT)
      finish_fail($sformatf("the last shift gave %0d samples of scan_out, not %0d", long_samples, LONG_SHIFT));
    for (int k = 0; k < 8; k++) begin
      if (!scan_out_moved[k]) begin
        $display("  scan_out[%0d] low in every cycle after the first reset", k);
        continue;
      end
      found = 0;
      for (int d = 1; d <= CHAIN_MAX && found == 0; d++) begin
        inverted = long_out[d][k] ^ long_in[0][k];
        same = 1'b1;
        for (int t = d; t < LONG_SHIFT && same; t++)
          same = (long_out[t][k] == (long_in[t - d][k] ^ inverted));
        if (same)
          found = d;
      end
      if (found == 0)
        finish_fail($sformatf("scan_out[%0d] is neither low nor scan_in[%0d] delayed by at most %0d cycles", k, k,
                              CHAIN_MAX));
      $display("  scan_out[%0d] follows scan_in[%0d] %0d cycles later%s", k, k, found,
               inverted ? string'(", inverted") : string'(""));
    end
  endtask

  task automatic sample_cycle();
    bit in_reset;
    bit beat_lost;
    bit fire [3];

    in_reset = reset_now;
    beat_lost = (rst_n == 1'b0);

    if (scan_mode && cycle > STARTUP_RESET_CYCLES)
      sample_scan();

    if (cycle >= 1 && judging)
      check_outputs(in_reset);

    // A beat taken at an edge that sees rst_n low is lost with the engine's traffic
    fire[DESC] = desc_valid && desc_ready;
    fire[SRC] = src_valid && src_ready;
    fire[FILL] = fill_valid && fill_ready;
    for (int s = 0; s < 3; s++) begin
      taken[s] = fire[s] && !beat_lost && judging;
      if (taken[s])
        take_beat(s);
    end

    if (reset_mode && active_part == 1 && !in_reset && was_in_reset && !post_first_checked) begin
      if (!fire[DESC] || next_beat[DESC] != 1)
        finish_fail("the first descriptor beat after reset was not accepted in the first cycle after reset");
      post_first_checked = 1'b1;
    end

    if (tail_started && dec_valid)
      finish_fail($sformatf("extra decision offered after the last expected one: %s", decode(dec_data)));
    if (judging && dec_valid && dec_ready)
      take_decision();
    held_valid = judging && dec_valid && !dec_ready;
    held_data = dec_data;

    silence = judging ? silence + 1 : 0;
    if (silence > SILENCE_LIMIT && dec_next < dec_end)
      finish_fail($sformatf("no decision for %0d cycles while block (%0d, %0d) of slot %0d is due", SILENCE_LIMIT,
                            8 * field_value(dec_expected[dec_next], 1) + field_value(dec_expected[dec_next], 2),
                            field_value(dec_expected[dec_next], 3), field_value(dec_expected[dec_next], 0)));
    if (silence > SILENCE_LIMIT)
      finish_fail($sformatf("no decision for %0d cycles", SILENCE_LIMIT));
    if (cycle > cycle_cap)
      finish_fail($sformatf("the run exceeded its cap of %0d cycles", cycle_cap));

    if (in_reset)
      reset_cycles++;
    was_in_reset = in_reset;
    reset_now = !rst_n;
    mid_sampled = 1'b0;
  endtask

  // Driving in the middle of each cycle

  task automatic start_part(int part);
    active_part = part;
    for (int s = 0; s < 3; s++) begin
      offer[s] = 1'b0;
      taken[s] = 1'b0;
      next_beat[s] = 0;
    end
    pause_left = 0;
    paused_beat = -1;
    dec_next = dec_base[part];
    dec_end = dec_base[part] + dec_count[part];
    have_last_taken = 1'b0;
    held_valid = 1'b0;
    silence = 0;
  endtask

  task automatic switch_to_post();
    pre_decisions = dec_next - dec_base[0];
    start_part(1);
  endtask

  // Scan shift control

  task automatic plan_shift();
    int rows;
    rows = row_count[active_part] < MAX_ROWS ? row_count[active_part] : MAX_ROWS;
    shift_after = row_end[active_part][next_random() % (rows - 1)] - TAIL_END - int'(next_random() % TAIL_SPAN);
    shift_delay = int'(next_random() % SHIFT_DELAY);
    shift_length = SHIFT_MIN + int'(next_random() % (SHIFT_MAX - SHIFT_MIN + 1));
    if (shifts_done == SCAN_SHIFTS - 1)
      shift_length = LONG_SHIFT;
  endtask

  task automatic start_shift();
    if (dec_next >= dec_end)
      finish_fail($sformatf("shift %0d starts at cycle %0d, after the last decision of its pass", shifts_done + 1, cycle));
    $display("  shift %0d in cycles %0d to %0d after %0d decisions of %s", shifts_done + 1, cycle,
             cycle + shift_length - 1, dec_next - dec_base[active_part], case_dir[active_part]);
    pre_decisions += dec_next - dec_base[active_part];
    judging = 1'b0;
    shift_left = shift_length;
    shift_state = SCAN_SHIFT;
  endtask

  // A shift leaves every flop with chain data, so nothing is judged from its first cycle until the
  // reset after it has acted. Each pass after a reset replays the other part from its start.
  task automatic scan_control();
    rst_n = 1'b1;
    scan_en = 1'b0;
    case (shift_state)
      SCAN_TRAFFIC: begin
        if (shifts_done < SCAN_SHIFTS && dec_next - dec_base[active_part] >= shift_after) begin
          if (shift_delay > 0)
            shift_delay--;
          else
            start_shift();
        end
      end
      SCAN_RESET: begin
        // rst_n rises in the last reset cycle, so traffic resumes one cycle later
        if (scan_reset_left == 0) begin
          shift_state = SCAN_RESUME;
        end else begin
          rst_n = 1'b0;
          scan_reset_left--;
        end
      end
      SCAN_RESUME: begin
        shifts_done++;
        start_part(shifts_done % 2);
        plan_shift();
        judging = 1'b1;
        shift_state = SCAN_TRAFFIC;
      end
      default: ;
    endcase

    if (shift_state == SCAN_SHIFT && shift_left == 0) begin
      shift_state = SCAN_RESET;
      scan_reset_left = SCAN_RESET_CYCLES - 1;
      rst_n = 1'b0;
    end else if (shift_state == SCAN_SHIFT) begin
      scan_en = 1'b1;
      scan_in = next_random();
      shift_left--;
    end
  endtask

  task automatic idle_cycle();
    logic [511:0] noise;
    noise = random_wide();
    for (int s = 0; s < 3; s++)
      offer[s] = 1'b0;
    desc_valid = 1'b0;
    src_valid = 1'b0;
    fill_valid = 1'b0;
    desc_data = noise[127:0];
    src_data = noise[255:128];
    fill_data = noise;
    dec_ready = chance(50);
  endtask

  task automatic new_phase();
    int offer_choices [6] = '{100, 100, 90, 70, 40, 15};
    int ready_choices [6] = '{100, 100, 80, 50, 20, 5};
    int moderate_choices [4] = '{100, 90, 75, 55};
    for (int s = 0; s < 3; s++)
      offer_percent[s] = stall_mode ? offer_choices[next_random() % 6] : moderate_choices[next_random() % 4];
    ready_percent = stall_mode ? ready_choices[next_random() % 6] : moderate_choices[next_random() % 4];
    phase_left = 100 + int'(next_random() % 1400);
  endtask

  task automatic start_pause(int length);
    pause_left = length;
    paused_beat = next_beat[SRC];
    pause_count++;
  endtask

  task automatic choose_offers();
    for (int s = 0; s < 3; s++) begin
      int index;
      if (offer[s] && !taken[s])
        continue;
      index = stream_base[active_part][s] + next_beat[s];
      offer[s] = 1'b0;
      if (next_beat[s] >= stream_count[active_part][s])
        continue;
      if (s == SRC && reset_mode && active_part == 0 && next_beat[s] >= cut_beat + 4)
        continue;
      if (s == SRC && paused_beat != next_beat[s]) begin
        if (stall_mode && src_pause_point[index] && next_random() % 3 == 0)
          start_pause(MIN_PAUSE + int'(next_random() % 24));
        else if (reset_mode && active_part == 0 && next_beat[s] == cut_beat)
          start_pause(CUT_PAUSE);
        else if (reset_mode && active_part == 1 && src_row_seven[index])
          start_pause(RING_PAUSE);
      end
      if (s == SRC && pause_left > 0) begin
        pause_left--;
        continue;
      end
      offer[s] = chance(offer_percent[s]);
    end
  endtask

  // In the cycle that first drives rst_n low, a stream with no beat left still
  // offers noise, so that every valid is high into the reset. The edge sees
  // rst_n low, so the beat counts as lost whatever the ready.
  task automatic offer_fillers();
    for (int s = 0; s < 3; s++) begin
      filler[s] = reset_mode && mid_reset_state == RESET_ACTIVE && !reset_now && !offer[s];
      if (filler[s])
        offer[s] = 1'b1;
    end
  endtask

  task automatic drive_cycle();
    logic [511:0] idle_noise;

    mid_readies = {desc_ready, src_ready, fill_ready};
    mid_sampled = (cycle >= 1);

    // Reset control
    if (cycle < STARTUP_RESET_CYCLES) begin
      rst_n = 1'b0;
    end else if (scan_mode) begin
      scan_control();
    end else if (reset_mode && mid_reset_state == RESET_PENDING && cut_last_cycle >= 0
                 && cycle == cut_last_cycle + CUT_DELAY) begin
      if (cut_last_cycle - cut_first_cycle != 3)
        finish_fail($sformatf("the four beats of the cut block were taken in cycles %0d to %0d, not back to back",
                              cut_first_cycle, cut_last_cycle));
      rst_n = 1'b0;
      mid_reset_state = RESET_ACTIVE;
      mid_reset_left = 1;
      mid_reset_length = mid_reset_left;
      mid_reset_cycle = cycle;
    end else if (mid_reset_state == RESET_ACTIVE) begin
      if (reset_now && active_part == 0)
        switch_to_post();
      mid_reset_left--;
      if (mid_reset_left == 0) begin
        rst_n = 1'b1;
        mid_reset_state = RESET_DONE;
      end
    end else begin
      rst_n = 1'b1;
    end

    if (!judging) begin
      idle_cycle();
      return;
    end

    // Traffic rates
    if (workload_mode || reset_mode || short_mode || scan_mode) begin
      for (int s = 0; s < 3; s++)
        offer_percent[s] = 100;
      ready_percent = reset_mode ? 60 : 100;
    end else begin
      if (phase_left == 0)
        new_phase();
      phase_left--;
    end

    choose_offers();
    offer_fillers();

    // Idle buses carry noise, except in the workload where they hold for power
    idle_noise = workload_mode ? fill_data : random_wide();
    if (offer[DESC] && !filler[DESC])
      desc_data = desc_beats[stream_base[active_part][DESC] + next_beat[DESC]];
    else if (!workload_mode)
      desc_data = idle_noise[127:0];
    if (offer[SRC] && !filler[SRC])
      src_data = src_beats[stream_base[active_part][SRC] + next_beat[SRC]];
    else if (!workload_mode)
      src_data = idle_noise[255:128];
    if (offer[FILL] && !filler[FILL])
      fill_data = fill_beats[stream_base[active_part][FILL] + next_beat[FILL]];
    else if (!workload_mode)
      fill_data = idle_noise;
    desc_valid = offer[DESC];
    src_valid = offer[SRC];
    fill_valid = offer[FILL];

    dec_ready = tail_started ? 1'b1 : chance(ready_percent);
  endtask

  // End of run

  task automatic finish_pass();
    string names [3] = '{"desc", "src", "fill"};
    // A cut row may leave fill beats that its decisions never needed
    for (int s = 0; s < 3; s++)
      if (next_beat[s] < stream_count[active_part][s] && !(s == FILL && partial_row[active_part]))
        finish_fail($sformatf("%0d %s beats of %s were never accepted", stream_count[active_part][s] - next_beat[s],
                              names[s], case_dir[active_part]));
    if (reset_mode && !(mid_reset_state == RESET_DONE && post_first_checked && pre_decisions >= 1))
      finish_fail("the reset in mid-row did not take place as planned");
    if (scan_mode)
      check_scan_out();

    if (workload_mode) begin
      int first;
      int last;
      int per_ctu;
      if (row0_ctus[0] < 2)
        finish_fail("the workload case needs at least two CTUs in its first row");
      if (row0_ctus[0] >= 41) begin
        first = 20;
        last = 40;
      end else begin
        first = row0_ctus[0] / 3;
        last = (2 * row0_ctus[0]) / 3;
        if (last == first)
          last = first + 1;
      end
      if (ctu_accept_cycle[first] < 0 || ctu_accept_cycle[last] < 0 || ctu_accept_cycle[0] < 0 || row_end_cycle < 0)
        finish_fail("the workload figures could not be measured");
      per_ctu = (ctu_accept_cycle[last] - ctu_accept_cycle[first] + (last - first) - 1) / (last - first);
      $display("  CTUs %0d to %0d of the first row started at cycles %0d and %0d", first, last,
               ctu_accept_cycle[first], ctu_accept_cycle[last]);
      $display("FIGURE cycles_per_ctu %0d", per_ctu);
      $display("FIGURE row_cycles %0d", row_end_cycle - ctu_accept_cycle[0]);
      if (per_ctu > CTU_CYCLES)
        finish_fail($sformatf("%0d cycles a CTU in the middle of the row, more than %0d", per_ctu, CTU_CYCLES));
    end

    if (scan_mode)
      $display("  %0d shifts, each followed by a reset, then %0d decisions of %s", shifts_done, dec_count[active_part],
               case_dir[active_part]);
    if (reset_mode)
      $display("  reset in cycles %0d to %0d after %0d decisions of %s, then %0d decisions of %s",
               mid_reset_cycle + 1, mid_reset_cycle + mid_reset_length, pre_decisions, case_dir[0],
               dec_count[1], case_dir[1]);
    $display("  %0d decisions checked in %0d cycles, beats taken: desc %0d, src %0d, fill %0d",
             dec_next - dec_base[active_part] + pre_decisions, cycle, accepted[DESC], accepted[SRC], accepted[FILL]);
    $display("  reset cycles %0d, source pauses %0d", reset_cycles, pause_count);
    $display("BENCH PASS");
    $finish;
    @(never_event);
  endtask

  // Clock and cycle loop

  // Inputs change at the falling edge and outputs are sampled just before the
  // rising edge. This keeps the bench free of zero-delay races with gated or
  // buffered clocks inside a netlist.

  initial begin
    setup();
    next_edge_ns = 0.0;
    half_period_ns = period_ns / 2.0;
    forever begin
      next_edge_ns += half_period_ns;
      #(next_edge_ns - $realtime);
      sample_cycle();
      clk = 1'b1;
      cycle++;

      if (tail_started) begin
        tail_left--;
        if (tail_left == 0)
          finish_pass();
      end else if (dec_next == dec_end && (scan_mode ? shifts_done == SCAN_SHIFTS : active_part == parts - 1)) begin
        tail_started = 1'b1;
        tail_left = TAIL_CYCLES;
      end

      next_edge_ns += half_period_ns;
      #(next_edge_ns - $realtime);
      drive_cycle();
      clk = 1'b0;
      half_period_ns = scan_en ? SHIFT_PERIOD_NS / 2.0 : period_ns / 2.0;
    end
  end

endmodule
