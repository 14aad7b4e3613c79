module lhotse_hme_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SPECIFICATION
  localparam int LANES = 8;
  localparam int INTERVAL = 80;
  localparam int LATENCY = 312;
  localparam int RESET_DELAY = 2;
  localparam int MIN_RESET = 4;
  localparam int BIST_CYCLES = 10 * 256;
  localparam int BLOCK_BEATS = 17;
  localparam int STRIP_BEATS = 40;
  localparam int PROLOGUE_STRIPS = 4;
  localparam int READBACK_DELAY = 2;
  localparam int FREE_PHASE_FIRST = 40;
  localparam int FREE_PHASE_LAST = 2;
  localparam int REFERENCE_READ_FIRST = 1;
  localparam int REFERENCE_READ_LAST = 249;
  localparam logic [7:0] BIST_ADDRESS = 8'h03;
  localparam logic [7:0] READBACK_ADDRESS = 8'h04;
  localparam logic [7:0] PARAMS_ADDRESS = 8'h06;

  // CASE LIMITS
  localparam int MAX_CUR = 40000;
  localparam int MAX_REF = 80000;
  localparam int MAX_RES = 2500;
  localparam int MAX_CFG = 64;
  localparam int MAX_SEGMENTS = 8;
  localparam int MAX_PASSES = 3 * MAX_SEGMENTS;

  // BENCH LIMITS
  localparam int START_RESET_CYCLES = 10;
  localparam int MAX_RESET = 20;
  localparam int WATCHDOG_CYCLES = 6000;
  localparam int DRAIN_CYCLES = LATENCY + INTERVAL;
  localparam int LATE_WAIT = 40;

  typedef enum int {
    RUN_TO_END,
    RESET_MIDWAY,
    RESET_AT_FIRST_BEAT,
    RESET_IN_BIST,
    RESET_AT_RANDOM
  } pass_mode_t;

  // PORTS
  logic clk;
  logic rst_n;
  logic [127:0] s_cur_tdata;
  logic s_cur_tvalid;
  logic s_cur_tlast;
  logic s_cur_tuser;
  wire s_cur_tready;
  logic [255:0] s_ref_tdata;
  logic s_ref_tvalid;
  logic s_ref_tlast;
  wire s_ref_tready;
  wire m_res_valid;
  wire [63:0] m_res_data;
  wire m_cfg_valid;
  wire [31:0] m_cfg_data;
  wire [15:0] scan_out;

  lhotse_hme dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_cur_tdata  (s_cur_tdata),
    .s_cur_tvalid (s_cur_tvalid),
    .s_cur_tlast  (s_cur_tlast),
    .s_cur_tuser  (s_cur_tuser),
    .s_cur_tready (s_cur_tready),
    .s_ref_tdata  (s_ref_tdata),
    .s_ref_tvalid (s_ref_tvalid),
    .s_ref_tlast  (s_ref_tlast),
    .s_ref_tready (s_ref_tready),
    .m_res_valid  (m_res_valid),
    .m_res_data   (m_res_data),
    .m_cfg_valid  (m_cfg_valid),
    .m_cfg_data   (m_cfg_data),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  string case_name;
  string case_folder;
  int unsigned seed;
  real period_ns;
  real high_ns;
  real drive_ns;
  bit stall_cur;
  bit stall_ref;

  // CASE CONTENTS
  logic [131:0] cur_beats [MAX_CUR];              // bit 131 marks an empty entry
  logic [259:0] ref_beats [MAX_REF];              // bit 259 marks an empty entry
  logic [67:0] res_words [MAX_RES];               // bit 67 marks an empty entry
  logic [35:0] cfg_words [MAX_CFG];               // bit 35 marks an empty entry
  logic [131:0] segment_lines [MAX_SEGMENTS];
  logic [131:0] count_lines [1];
  int cur_count;
  int ref_count;
  int res_count;
  int cfg_count;
  int segment_count;
  int segment_cur_end [MAX_SEGMENTS];
  int segment_ref_end [MAX_SEGMENTS];
  int segment_res_end [MAX_SEGMENTS];
  int segment_cfg_end [MAX_SEGMENTS];
  bit segment_has_bist [MAX_SEGMENTS];            // a BIST start between frames
  int frame_first [MAX_RES];                      // result of block 0 of the same frame
  int frame_length [MAX_RES];
  int lanes_figure;

  // PASS PLAN
  // A pass presents one or more segments from their first beat, and ends in a reset or runs to the end of the case.
  int pass_count;
  int pass_first_segment [MAX_PASSES];
  int pass_last_segment [MAX_PASSES];
  pass_mode_t pass_mode [MAX_PASSES];

  // PASS STATE
  int pass_index;
  pass_mode_t mode;
  int cur_begin;
  int cur_end;
  int cur_next;
  int ref_begin;
  int ref_end;
  int ref_next;
  int res_begin;
  int res_end;
  int res_next;
  int cfg_begin;
  int cfg_end;
  int cfg_next;
  int block_beat;
  int blocks_opened;
  int blocks_started;
  int start_cycle [MAX_RES];
  real start_ns [MAX_RES];
  bit frame_open;
  bit grid_known;
  int grid_origin;
  int early_beat_cycles [$];
  int half_row_cycle;
  int res_due [$];
  int cfg_due [$];
  int bist_cycle;
  int transfers;
  bit armed;
  int trigger_target;
  int trigger_cycle;
  int cur_gap;
  int ref_gap;
  int ref_quiet_low;

  // RESET STATE
  int reset_left;
  int reset_length;
  bit start_reset;
  bit hold_in_reset;

  // RUN STATE
  int cycle;
  int idle_cycles;
  int drain_left;
  bit finishing;
  int interval_max;
  int latency_seen;
  int results_checked;
  int readbacks_checked;
  int resets_applied;
  int unsigned random_cur;
  int unsigned random_ref;
  int unsigned random_reset;

  // FAILURE
  task automatic fail(input string message);
    $display("BENCH FAIL %s (cycle %0d, test %s, case %s)", message, cycle, test_name, case_name);
    $finish;
    forever @(posedge clk);
  endtask

  // RANDOM NUMBERS
  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_below(inout int unsigned state, input int limit);
    int unsigned value;
    value = next_random(state);
    return int'(value % int'(limit));
  endfunction

  function automatic int draw_gap(inout int unsigned state);
    int choice;
    choice = random_below(state, 100);
    if (choice < 60) return 0;
    if (choice < 90) return 1 + random_below(state, 4);
    if (choice < 98) return 5 + random_below(state, 20);
    return 30 + random_below(state, 90);
  endfunction

  // CASE FIELDS
  function automatic int frame_block(input int result);
    return int'(res_words[result][63:47]);
  endfunction

  function automatic int cur_start(input int segment);
    return segment == 0 ? 0 : segment_cur_end[segment - 1];
  endfunction

  function automatic int ref_start(input int segment);
    return segment == 0 ? 0 : segment_ref_end[segment - 1];
  endfunction

  function automatic int res_start(input int segment);
    return segment == 0 ? 0 : segment_res_end[segment - 1];
  endfunction

  function automatic int cfg_start(input int segment);
    return segment == 0 ? 0 : segment_cfg_end[segment - 1];
  endfunction

  // FILE CHECKS
  task automatic open_case_file(input string name, input int lines, output string path);
    int handle;
    path = {case_folder, "/", case_name, "/", name};
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    if (lines == 0 && $fgetc(handle) != -1)
      fail($sformatf("%s has lines but its count is zero", path));
    $fclose(handle);
  endtask

  // CASE LOADING
  task automatic load_case();
    string path;
    int blocks;
    int beat_in_block;
    int readbacks;
    int first;
    bit open;

    open_case_file("count.hex", 1, path);
    count_lines[0] = {1'b1, 131'd0};
    $readmemh(path, count_lines);
    if (count_lines[0][131:128] != 4'h0)
      fail($sformatf("%s holds no count line", path));
    cur_count = int'(count_lines[0][127:96]);
    ref_count = int'(count_lines[0][95:64]);
    res_count = int'(count_lines[0][63:32]);
    cfg_count = int'(count_lines[0][31:0]);
    if (cur_count > MAX_CUR || ref_count > MAX_REF || res_count > MAX_RES || cfg_count > MAX_CFG)
      fail($sformatf("counts %0d %0d %0d %0d exceed the case limits", cur_count, ref_count, res_count, cfg_count));

    // Stream and result files
    foreach (cur_beats[i]) cur_beats[i] = {1'b1, 131'd0};
    foreach (ref_beats[i]) ref_beats[i] = {1'b1, 259'd0};
    foreach (res_words[i]) res_words[i] = {1'b1, 67'd0};
    foreach (cfg_words[i]) cfg_words[i] = {1'b1, 35'd0};
    foreach (segment_lines[i]) segment_lines[i] = {1'b1, 131'd0};

    open_case_file("cur.hex", cur_count, path);
    if (cur_count > 0) $readmemh(path, cur_beats);
    for (int i = 0; i < cur_count; i++)
      if (cur_beats[i][131:130] != 2'b00)
        fail($sformatf("%s line %0d is missing or too wide", path, i + 1));
    if (cur_count < MAX_CUR && !cur_beats[cur_count][131])
      fail($sformatf("%s has more than %0d lines", path, cur_count));

    open_case_file("ref.hex", ref_count, path);
    if (ref_count > 0) $readmemh(path, ref_beats);
    for (int i = 0; i < ref_count; i++)
      if (ref_beats[i][259:257] != 3'b000)
        fail($sformatf("%s line %0d is missing or too wide", path, i + 1));
    if (ref_count < MAX_REF && !ref_beats[ref_count][259])
      fail($sformatf("%s has more than %0d lines", path, ref_count));

    open_case_file("res.hex", res_count, path);
    if (res_count > 0) $readmemh(path, res_words);
    for (int i = 0; i < res_count; i++)
      if (res_words[i][67:64] != 4'h0)
        fail($sformatf("%s line %0d is missing or too wide", path, i + 1));
    if (res_count < MAX_RES && !res_words[res_count][67])
      fail($sformatf("%s has more than %0d lines", path, res_count));

    open_case_file("cfg.hex", cfg_count, path);
    if (cfg_count > 0) $readmemh(path, cfg_words);
    for (int i = 0; i < cfg_count; i++)
      if (cfg_words[i][35:32] != 4'h0)
        fail($sformatf("%s line %0d is missing or too wide", path, i + 1));
    if (cfg_count < MAX_CFG && !cfg_words[cfg_count][35])
      fail($sformatf("%s has more than %0d lines", path, cfg_count));

    // Segment table
    open_case_file("seg.hex", 1, path);
    $readmemh(path, segment_lines);
    segment_count = 0;
    while (segment_count < MAX_SEGMENTS && segment_lines[segment_count][131:128] == 4'h0)
      segment_count++;
    if (segment_count == 0)
      fail($sformatf("%s has no segment", path));
    for (int s = 0; s < segment_count; s++) begin
      segment_cur_end[s] = int'(segment_lines[s][127:96]);
      segment_ref_end[s] = int'(segment_lines[s][95:64]);
      segment_res_end[s] = int'(segment_lines[s][63:32]);
      segment_cfg_end[s] = int'(segment_lines[s][31:0]);
      if (segment_cur_end[s] < cur_start(s) || segment_ref_end[s] < ref_start(s)
          || segment_res_end[s] < res_start(s) || segment_cfg_end[s] < cfg_start(s))
        fail($sformatf("segment %0d of %s ends before it starts", s, path));
    end
    if (segment_lines[segment_count - 1][127:0] != count_lines[0][127:0])
      fail("the last segment does not end at the case counts");

    // Segment contents
    for (int s = 0; s < segment_count; s++) begin
      blocks = 0;
      beat_in_block = 0;
      readbacks = 0;
      open = 1'b0;
      segment_has_bist[s] = 1'b0;
      for (int i = cur_start(s); i < segment_cur_end[s]; i++) begin
        if (cur_beats[i][128]) begin
          if (cur_beats[i][31:24] == READBACK_ADDRESS)
            readbacks++;
          if (cur_beats[i][31:24] == BIST_ADDRESS && cur_beats[i][0] && !open)
            segment_has_bist[s] = 1'b1;
        end else begin
          if (beat_in_block == 0 && res_start(s) + blocks < segment_res_end[s])
            if (frame_block(res_start(s) + blocks) == 0)
              open = 1'b1;
          beat_in_block++;
          if (beat_in_block == BLOCK_BEATS) begin
            if (res_start(s) + blocks + 1 == segment_res_end[s]
                || frame_block(res_start(s) + blocks + 1) == 0)
              open = 1'b0;
            beat_in_block = 0;
            blocks++;
          end
        end
      end
      if (beat_in_block != 0)
        fail($sformatf("segment %0d ends inside a block packet", s));
      if (blocks != segment_res_end[s] - res_start(s))
        fail($sformatf("segment %0d has %0d blocks and %0d results", s, blocks, segment_res_end[s] - res_start(s)));
      if (readbacks != segment_cfg_end[s] - cfg_start(s))
        fail($sformatf("segment %0d has %0d readback requests and %0d readback words", s, readbacks,
                       segment_cfg_end[s] - cfg_start(s)));
      if (segment_ref_end[s] - ref_start(s) != STRIP_BEATS * blocks)
        fail($sformatf("segment %0d has %0d reference beats for %0d blocks", s, segment_ref_end[s] - ref_start(s), blocks));

      // Frames from the block indices
      first = res_start(s);
      for (int r = res_start(s); r < segment_res_end[s]; r++) begin
        if (frame_block(r) == 0)
          first = r;
        else if (r == res_start(s) || frame_block(r) != frame_block(r - 1) + 1)
          fail($sformatf("result %0d has block index %0d after %0d", r, frame_block(r),
                         r == res_start(s) ? -1 : frame_block(r - 1)));
        frame_first[r] = first;
      end
      for (int r = segment_res_end[s] - 1; r >= res_start(s); r--)
        if (r == segment_res_end[s] - 1 || frame_block(r + 1) == 0)
          frame_length[r] = frame_block(r) + 1;
        else
          frame_length[r] = frame_length[r + 1];
    end

    // Parameters read back
    lanes_figure = LANES;
    for (int i = 0; i < cfg_count; i++)
      if (cfg_words[i][31:24] == PARAMS_ADDRESS) begin
        lanes_figure = int'(cfg_words[i][3:0]);
        if (int'(cfg_words[i][11:4]) != INTERVAL || int'(cfg_words[i][20:12]) != LATENCY)
          fail($sformatf("PARAMS word %08h gives T %0d and L %0d, the specification %0d and %0d", cfg_words[i][31:0],
                         cfg_words[i][11:4], cfg_words[i][20:12], INTERVAL, LATENCY));
      end
    if (res_count == 0 && cfg_count == 0)
      fail("the case has no result and no readback word to check");
  endtask

  // PASS PLAN
  task automatic add_pass(input int first, input int last, input pass_mode_t kind);
    pass_first_segment[pass_count] = first;
    pass_last_segment[pass_count] = last;
    pass_mode[pass_count] = kind;
    pass_count++;
  endtask

  task automatic plan_passes();
    pass_count = 0;
    if (test_name == "reset_mid") begin
      for (int s = 0; s < segment_count - 1; s++)
        add_pass(s, s, RESET_MIDWAY);
      if (segment_count == 1)
        add_pass(0, 0, RESET_MIDWAY);
      add_pass(segment_count - 1, segment_count - 1, RUN_TO_END);
    end else if (test_name == "reset_random") begin
      for (int s = 0; s < segment_count; s++) begin
        if (s == 0)
          add_pass(0, 0, RESET_AT_FIRST_BEAT);
        if (segment_has_bist[s])
          add_pass(s, s, RESET_IN_BIST);
        if (s < segment_count - 1 || segment_count == 1)
          add_pass(s, s, RESET_AT_RANDOM);
      end
      add_pass(segment_count - 1, segment_count - 1, RUN_TO_END);
    end else begin
      add_pass(0, segment_count - 1, RUN_TO_END);
    end
  endtask

  task automatic begin_pass();
    int first;
    int last;
    first = pass_first_segment[pass_index];
    last = pass_last_segment[pass_index];
    mode = pass_mode[pass_index];
    cur_begin = cur_start(first);
    ref_begin = ref_start(first);
    res_begin = res_start(first);
    cfg_begin = cfg_start(first);
    cur_end = segment_cur_end[last];
    ref_end = segment_ref_end[last];
    res_end = segment_res_end[last];
    cfg_end = segment_cfg_end[last];
    cur_next = cur_begin;
    ref_next = ref_begin;
    res_next = res_begin;
    cfg_next = cfg_begin;
    block_beat = 0;
    blocks_opened = 0;
    blocks_started = 0;
    frame_open = 1'b0;
    grid_known = 1'b0;
    grid_origin = 0;
    early_beat_cycles.delete();
    half_row_cycle = -2;
    res_due.delete();
    cfg_due.delete();
    bist_cycle = -1;
    transfers = 0;
    armed = 1'b0;
    trigger_cycle = 0;
    cur_gap = 0;
    ref_gap = stall_ref ? draw_gap(random_ref) : 0;
    ref_quiet_low = 0;

    // Reset trigger
    case (mode)
      RESET_MIDWAY: begin
        if (res_end > res_begin)
          trigger_target = (res_end - res_begin + 1) / 2;
        else
          trigger_target = (cur_end - cur_begin + 1) / 2;
      end
      RESET_IN_BIST:
        trigger_target = 1 + random_below(random_reset, BIST_CYCLES - 160);
      RESET_AT_RANDOM:
        trigger_target = 1 + random_below(random_reset, cur_end - cur_begin + ref_end - ref_begin + 1);
      default:
        trigger_target = 0;
    endcase
  endtask

  task automatic start_reset_now();
    if (test_name == "reset_mid") begin
      reset_left = MIN_RESET;
      hold_in_reset = 1'b1;
    end else begin
      reset_left = MIN_RESET + random_below(random_reset, MAX_RESET - MIN_RESET + 1);
      hold_in_reset = random_below(random_reset, 2) == 1;
    end
    reset_length = reset_left;
    resets_applied++;
    $display("reset %0d, %0d cycles, %s in segment %0d after %0d blocks started, %0d results and %0d beats, %0s", resets_applied,
             reset_left, mode.name(), pass_first_segment[pass_index], blocks_started, res_next - res_begin, transfers,
             hold_in_reset ? "beats held" : "beats dropped");
  endtask

  // OUTPUT CHECKS
  task automatic check_quiet_in_reset();
    int elapsed;
    elapsed = reset_length - reset_left + 1;

    // The reset passes the two-stage synchronizer first, so the first two edges with rst_n low may still transfer.
    if (elapsed <= RESET_DELAY)
      return;
    if (s_cur_tready || s_ref_tready)
      fail($sformatf("tready high in cycle %0d of %0d of a reset (s_cur_tready %0b, s_ref_tready %0b)", elapsed, reset_length,
                     s_cur_tready, s_ref_tready));
    if (m_res_valid)
      fail($sformatf("m_res_valid high in cycle %0d of %0d of a reset with %016h", elapsed, reset_length, m_res_data));
    if (m_cfg_valid)
      fail($sformatf("m_cfg_valid high in cycle %0d of %0d of a reset with %08h", elapsed, reset_length, m_cfg_data));
  endtask

  // Reference reads of S1 to S3, t = 1 to 249 of each block
  function automatic bit reference_read(input int when);
    int t;
    for (int block = blocks_started - 1; block >= 0; block--) begin
      t = when - start_cycle[block];
      if (t > REFERENCE_READ_LAST)
        return 1'b0;
      if (t >= REFERENCE_READ_FIRST)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic check_readies();
    if (!frame_open && s_ref_tready)
      fail("s_ref_tready high between frames");
    if (bist_cycle >= 0 && cycle <= bist_cycle + BIST_CYCLES && (s_cur_tready || s_ref_tready))
      fail($sformatf("tready high %0d cycles after the BIST start, during the test", cycle - bist_cycle));

    // Every buffer writes in a cycle with no read, so a buffer that held s_ref_tready low has room in the next one.
    if (frame_open && !s_ref_tready && ref_next < ref_end && (ref_next - ref_begin) % STRIP_BEATS != 0
        && !reference_read(cycle - 1)) begin
      ref_quiet_low++;
      if (ref_quiet_low > 1)
        fail($sformatf("s_ref_tready low in two cycles in a row at beat %0d of strip %0d, with no reference read before either",
                       (ref_next - ref_begin) % STRIP_BEATS, (ref_next - ref_begin) / STRIP_BEATS));
    end else begin
      ref_quiet_low = 0;
    end
  endtask

  // A late word is failed when it arrives, so that the message gives its timing, or once the wait has passed.
  task automatic check_results();
    int latency;
    if (m_res_valid) begin
      if (res_due.size() == 0)
        fail($sformatf("result with no block in flight, after result %0d: expected none, got %016h", res_next - 1, m_res_data));
      latency = cycle - (res_due[0] - LATENCY);
      if (latency != LATENCY)
        fail($sformatf("result %0d (block %0d of its frame) %0d cycles after its last input beat, not %0d: expected %016h, got %016h",
                       res_next, frame_block(res_next), latency, LATENCY, res_words[res_next][63:0], m_res_data));
      if (m_res_data != res_words[res_next][63:0])
        fail($sformatf("result %0d (block %0d of its frame) mismatch: expected %016h, got %016h", res_next, frame_block(res_next),
                       res_words[res_next][63:0], m_res_data));
      void'(res_due.pop_front());
      latency_seen = latency;
      res_next++;
      results_checked++;
    end else if (res_due.size() > 0 && cycle > res_due[0] + LATE_WAIT) begin
      fail($sformatf("result %0d (block %0d of its frame) missing %0d cycles after its last input beat: expected %016h, got none",
                     res_next, frame_block(res_next), LATENCY, res_words[res_next][63:0]));
    end
  endtask

  task automatic check_readbacks();
    if (m_cfg_valid) begin
      if (cfg_due.size() == 0)
        fail($sformatf("readback word with no request in flight, after word %0d: expected none, got %08h", cfg_next - 1, m_cfg_data));
      if (cfg_due[0] != cycle)
        fail($sformatf("readback word %0d %0d cycles after its request, not %0d: expected %08h, got %08h", cfg_next,
                       cycle - cfg_due[0] + READBACK_DELAY, READBACK_DELAY, cfg_words[cfg_next][31:0], m_cfg_data));
      if (m_cfg_data != cfg_words[cfg_next][31:0])
        fail($sformatf("readback word %0d mismatch: expected %08h, got %08h", cfg_next, cfg_words[cfg_next][31:0], m_cfg_data));
      void'(cfg_due.pop_front());
      cfg_next++;
      readbacks_checked++;
    end else if (cfg_due.size() > 0 && cycle > cfg_due[0] + LATE_WAIT) begin
      fail($sformatf("readback word %0d missing %0d cycles after its request: expected %08h, got none", cfg_next,
                     READBACK_DELAY, cfg_words[cfg_next][31:0]));
    end
  endtask

  // INPUT TIMING CHECKS
  function automatic int grid_phase(input int when);
    return ((when - grid_origin) % INTERVAL + INTERVAL) % INTERVAL;
  endfunction

  task automatic check_block_beat_phase(input int when);
    int phase;
    phase = grid_phase(when);
    if (phase > FREE_PHASE_LAST && phase < FREE_PHASE_FIRST)
      fail($sformatf("block beat accepted at grid phase %0d, outside %0d to %0d and 0 to %0d", phase, FREE_PHASE_FIRST,
                     INTERVAL - 1, FREE_PHASE_LAST));
  endtask

  task automatic take_block_start(input int result);
    int block;
    int needed;
    block = blocks_opened - 1;

    // Grid
    if (!grid_known) begin
      grid_known = 1'b1;
      grid_origin = cycle;
      foreach (early_beat_cycles[i])
        check_block_beat_phase(early_beat_cycles[i]);
      early_beat_cycles.delete();
    end else if (grid_phase(cycle) != 0) begin
      fail($sformatf("result %0d (block %0d of its frame) started %0d cycles off the grid of the first start", result,
                     frame_block(result), grid_phase(cycle)));
    end

    // Strips already in
    needed = frame_first[result] - res_begin + 1;
    needed += frame_block(result) + PROLOGUE_STRIPS < frame_length[result] - 1 ? frame_block(result) + PROLOGUE_STRIPS
                                                                               : frame_length[result] - 1;
    if (ref_next - ref_begin < STRIP_BEATS * needed)
      fail($sformatf("result %0d (block %0d of its frame) started with %0d reference beats in, %0d needed", result,
                     frame_block(result), ref_next - ref_begin, STRIP_BEATS * needed));

    // Interval from block 4 on
    if (frame_block(result) >= PROLOGUE_STRIPS) begin
      if (cycle - start_cycle[block - 1] > interval_max)
        interval_max = cycle - start_cycle[block - 1];
    end

    start_cycle[block] = cycle;
    start_ns[block] = $realtime;
    blocks_started++;
    res_due.push_back(cycle + LATENCY);
    if (frame_block(result) == frame_length[result] - 1)
      frame_open = 1'b0;
  endtask

  task automatic take_cur_beat();
    logic [129:0] beat;
    int result;
    beat = cur_beats[cur_next][129:0];
    if (beat[128]) begin
      if (beat[31:24] == READBACK_ADDRESS)
        cfg_due.push_back(cycle + READBACK_DELAY);
      if (beat[31:24] == BIST_ADDRESS && beat[0] && !frame_open)
        bist_cycle = cycle;
    end else begin
      result = res_begin + blocks_opened - (block_beat == 0 ? 0 : 1);
      if (block_beat == 0) begin
        blocks_opened++;
        if (frame_block(result) == 0)
          frame_open = 1'b1;
      end
      if (block_beat < BLOCK_BEATS - 1) begin
        if (cycle == half_row_cycle + 1)
          fail($sformatf("beat %0d of result %0d (block %0d of its frame) accepted in the cycle after a beat that completes a half row",
                         block_beat, result, frame_block(result)));
        if (grid_known)
          check_block_beat_phase(cycle);
        else
          early_beat_cycles.push_back(cycle);
      end
      if (block_beat >= 2 && block_beat % 2 == 0)
        half_row_cycle = cycle;
      if (block_beat == BLOCK_BEATS - 1)
        take_block_start(result);
      block_beat = (block_beat + 1) % BLOCK_BEATS;
    end
    cur_next++;
  endtask

  task automatic take_ref_beat();
    int strip;
    strip = (ref_next - ref_begin) / STRIP_BEATS;
    if ((ref_next - ref_begin) % STRIP_BEATS == 0 && strip > PROLOGUE_STRIPS)
      if (blocks_started <= strip - PROLOGUE_STRIPS - 1 || start_cycle[strip - PROLOGUE_STRIPS - 1] >= cycle)
        fail($sformatf("strip %0d accepted before block %0d had started (both counted from the reset)", strip,
                       strip - PROLOGUE_STRIPS - 1));
    ref_next++;
  endtask

  // RESET TRIGGERS
  function automatic bit pass_complete();
    return cur_next == cur_end && ref_next == ref_end && res_next == res_end && cfg_next == cfg_end;
  endfunction

  // A midway reset falls inside a strip, where s_ref_tready is usually high in the next cycle as well.
  function automatic bit reset_due(input bit fired, input bit inside_strip);
    case (mode)
      RESET_MIDWAY: begin
        if (!armed && (res_end > res_begin ? blocks_started : transfers) >= trigger_target) begin
          armed = 1'b1;
          trigger_cycle = cycle + 2 * INTERVAL;
        end
        return pass_complete() || (armed && res_due.size() > 0 && inside_strip)
               || (armed && fired && cycle >= trigger_cycle);
      end
      RESET_AT_FIRST_BEAT:
        return fired || pass_complete();
      RESET_IN_BIST: begin
        if (bist_cycle >= 0)
          return cycle >= bist_cycle + trigger_target;
        return pass_complete();
      end
      RESET_AT_RANDOM: begin
        if (!armed && transfers >= trigger_target) begin
          armed = 1'b1;
          trigger_cycle = cycle + random_below(random_reset, INTERVAL);
        end
        return pass_complete() || (armed && cycle >= trigger_cycle);
      end
      default:
        return 1'b0;
    endcase
  endfunction

  // POWER WINDOW
  // In a run of blocks f to g that start exactly one interval apart, only those blocks are in flight from the result
  // of f to the result of g - 3, so every unit repeats one interval's work there. The power check takes its
  // activity from that span of the longest run.
  localparam int POWER_MIN_INTERVALS = 16;
  int power_from_cycle;
  int power_to_cycle;

  task automatic print_power_window();
    int run_first;
    int best_first;
    int best_last;
    run_first = 0;
    best_first = 0;
    best_last = 0;
    for (int block = 1; block < blocks_started; block++) begin
      if (start_cycle[block] - start_cycle[block - 1] != INTERVAL)
        run_first = block;
      if (block - run_first > best_last - best_first) begin
        best_first = run_first;
        best_last = block;
      end
    end
    if (best_last - 3 - best_first < POWER_MIN_INTERVALS)
      fail($sformatf("the longest run of blocks one interval apart gives a full pipeline for %0d intervals, fewer than %0d",
                     best_last - 3 - best_first, POWER_MIN_INTERVALS));
    power_from_cycle = start_cycle[best_first] + LATENCY;
    power_to_cycle = start_cycle[best_last - 3] + LATENCY;
    $display("FIGURE power_window_cycles %0d", power_to_cycle - power_from_cycle);
    $display("FIGURE power_from_ns %0.1f", start_ns[best_first] + LATENCY * period_ns);
    $display("FIGURE power_to_ns %0.1f", start_ns[best_last - 3] + LATENCY * period_ns);
  endtask

  // BUSY COUNTERS
  // The counters read enables inside the design by name, which a netlist does not keep, so only the RTL build of
  // make sim defines BUSY_COUNTERS. They count from the cycle after the first block start to the last result.
`ifdef BUSY_COUNTERS
  localparam int BUSY_UNITS = 16;
  localparam int BUSY_MAX_CYCLES = 100000;
  localparam string BUSY_NAMES [BUSY_UNITS] = '{
    "coarse_lanes", "half_array", "full_array", "satd",
    "sram_f0", "sram_f1", "sram_f2", "sram_f3", "sram_h0", "sram_h1",
    "sram_q0", "sram_q1", "sram_c0", "sram_c1", "sram_r0", "sram_r1"
  };

  logic [BUSY_UNITS-1:0] busy_now;
  int busy_total [BUSY_UNITS];
  int busy_at_result [BUSY_UNITS];
  int busy_first_start = -1;
  int busy_last_result = -1;
  int busy_running [BUSY_UNITS][BUSY_MAX_CYCLES];

  // Arrays
  assign busy_now[0] = dut.u_coarse.search_active;
  assign busy_now[1] = dut.u_half.u_sad0.in_valid | dut.u_half.u_sad1.in_valid;
  assign busy_now[2] = dut.u_full.u_sad.valid;
  assign busy_now[3] = dut.u_satd.input_load | dut.u_satd.column_active | dut.u_satd.term_active
                       | dut.u_satd.partial_load | dut.u_satd.total_load | dut.u_satd.accumulate_load;

  // Macro enables
  assign busy_now[4] = dut.u_ref_full_bank0.u_macro.ce_in;
  assign busy_now[5] = dut.u_ref_full_bank1.u_macro.ce_in;
  assign busy_now[6] = dut.u_ref_full_bank2.u_macro.ce_in;
  assign busy_now[7] = dut.u_ref_full_bank3.u_macro.ce_in;
  assign busy_now[8] = dut.u_ref_half_bank0.u_macro.ce_in;
  assign busy_now[9] = dut.u_ref_half_bank1.u_macro.ce_in;
  assign busy_now[10] = dut.u_ref_quarter_bank0.u_macro.ce_in;
  assign busy_now[11] = dut.u_ref_quarter_bank1.u_macro.ce_in;
  assign busy_now[12] = dut.u_cur_bank0.u_macro.ce_in;
  assign busy_now[13] = dut.u_cur_bank1.u_macro.ce_in;
  assign busy_now[14] = dut.u_above_bank0.u_macro.ce_in;
  assign busy_now[15] = dut.u_above_bank1.u_macro.ce_in;

  task automatic count_busy();
    if (busy_first_start < 0) begin
      if (blocks_started > 0)
        busy_first_start = cycle;
      return;
    end
    for (int unit = 0; unit < BUSY_UNITS; unit++) begin
      if (busy_now[unit] === 1'b1)
        busy_total[unit]++;
      if (cycle < BUSY_MAX_CYCLES)
        busy_running[unit][cycle] = busy_total[unit];
    end
    if (m_res_valid) begin
      busy_at_result = busy_total;
      busy_last_result = cycle;
    end
  endtask

  task automatic print_busy();
    int window;
    window = busy_last_result - busy_first_start;
    $display("FIGURE busy_window_cycles %0d", window);
    for (int unit = 0; unit < BUSY_UNITS; unit++)
      $display("FIGURE busy_%s %0.1f", BUSY_NAMES[unit], 100.0 * busy_at_result[unit] / window);

    // Power window
    if (power_to_cycle >= BUSY_MAX_CYCLES || power_from_cycle <= busy_first_start)
      fail($sformatf("the power window, cycles %0d to %0d, lies outside the busy counts", power_from_cycle, power_to_cycle));
    window = power_to_cycle - power_from_cycle;
    for (int unit = 0; unit < BUSY_UNITS; unit++)
      $display("FIGURE power_busy_%s %0.1f", BUSY_NAMES[unit],
               100.0 * (busy_running[unit][power_to_cycle] - busy_running[unit][power_from_cycle]) / window);
  endtask
`else
  task automatic count_busy();
  endtask

  task automatic print_busy();
  endtask
`endif

  // CYCLE
  task automatic step();
    bit cur_fire;
    bit ref_fire;
    cycle++;

    // Reset in progress
    if (!rst_n) begin
      if (!start_reset)
        check_quiet_in_reset();
      reset_left--;
      if (reset_left == 0) begin
        start_reset = 1'b0;
        begin_pass();
      end
      return;
    end

    // Outputs and readies
    cur_fire = s_cur_tvalid && s_cur_tready;
    ref_fire = s_ref_tvalid && s_ref_tready;
    check_readies();
    check_results();
    check_readbacks();

    // Transfers
    if (cur_fire) take_cur_beat();
    if (ref_fire) take_ref_beat();
    if (cur_fire) transfers++;
    if (ref_fire) transfers++;
    count_busy();

    // Watchdog
    if (cur_fire || ref_fire || m_res_valid || m_cfg_valid)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles > WATCHDOG_CYCLES)
      fail($sformatf("no transfer and no output for %0d cycles, %0d of %0d results and %0d of %0d readback words in",
                     WATCHDOG_CYCLES, res_next, res_count, cfg_next, cfg_count));

    // Source gaps
    if (cur_fire)
      cur_gap = stall_cur ? draw_gap(random_cur) : 0;
    else if (cur_gap > 0)
      cur_gap--;
    if (ref_fire)
      ref_gap = stall_ref ? draw_gap(random_ref) : 0;
    else if (ref_gap > 0)
      ref_gap--;

    // End of pass
    if (finishing) begin
      drain_left--;
    end else if (mode == RUN_TO_END) begin
      if (pass_complete()) begin
        finishing = 1'b1;
        drain_left = DRAIN_CYCLES;
      end
    end else if (reset_due(cur_fire || ref_fire, ref_fire && (ref_next - ref_begin) % STRIP_BEATS != 0)) begin
      start_reset_now();
      pass_index++;
    end
  endtask

  // DRIVE
  // Data are random while tvalid is low. A source keeps or drops its beat through a reset, as hold_in_reset says.
  task automatic drive();
    bit present;
    rst_n = reset_left == 0;

    present = cur_gap == 0 && cur_next < cur_end && (rst_n || hold_in_reset);
    s_cur_tvalid = present;
    if (present) begin
      s_cur_tlast = cur_beats[cur_next][129];
      s_cur_tuser = cur_beats[cur_next][128];
      s_cur_tdata = cur_beats[cur_next][127:0];
    end else begin
      s_cur_tlast = next_random(random_cur) % 2 == 1;
      s_cur_tuser = next_random(random_cur) % 2 == 1;
      s_cur_tdata = {next_random(random_cur), next_random(random_cur), next_random(random_cur), next_random(random_cur)};
    end

    present = ref_gap == 0 && ref_next < ref_end && (rst_n || hold_in_reset);
    s_ref_tvalid = present;
    if (present) begin
      s_ref_tlast = ref_beats[ref_next][256];
      s_ref_tdata = ref_beats[ref_next][255:0];
    end else begin
      s_ref_tlast = next_random(random_ref) % 2 == 1;
      for (int i = 0; i < 8; i++)
        s_ref_tdata[32*i +: 32] = next_random(random_ref);
    end
  endtask

  // SUMMARY
  task automatic finish_run();
    if (test_name == "workload") begin
      if (results_checked == 0)
        fail("the workload produced no result to time");
      if (interval_max == 0)
        fail($sformatf("no frame has more than %0d blocks to measure the block interval", PROLOGUE_STRIPS));
      if (interval_max != INTERVAL)
        fail($sformatf("largest block interval inside a frame at full rate is %0d cycles, expected %0d", interval_max, INTERVAL));
      $display("FIGURE lanes %0d", lanes_figure);
      $display("FIGURE block_interval_cycles %0d", interval_max);
      $display("FIGURE latency_cycles %0d", latency_seen);
      print_power_window();
      print_busy();
    end
    $display("%0d results and %0d readback words checked, %0d resets, %0d cycles", results_checked, readbacks_checked,
             resets_applied, cycle);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // CLOCK
  initial begin
    clk = 1'b0;
    period_ns = 0.941;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("no +period_ns, clock at %0.3f ns", period_ns);
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    drive_ns = $floor(period_ns * 250.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // MAIN
  initial begin
    rst_n = 1'b0;
    s_cur_tvalid = 1'b0;
    s_cur_tlast = 1'b0;
    s_cur_tuser = 1'b0;
    s_cur_tdata = '0;
    s_ref_tvalid = 1'b0;
    s_ref_tlast = 1'b0;
    s_ref_tdata = '0;
    cycle = 0;
    idle_cycles = 0;
    drain_left = 0;
    finishing = 1'b0;
    interval_max = 0;
    latency_seen = 0;
    results_checked = 0;
    readbacks_checked = 0;
    resets_applied = 0;
    cur_next = 0;
    cur_end = 0;
    ref_next = 0;
    ref_end = 0;
    cur_gap = 0;
    ref_gap = 0;
    hold_in_reset = 1'b0;

    // Plusargs
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test");
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case");
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_cur = 32'h1234_5678 ^ (seed * 32'h9e37_79b9);
    random_ref = 32'h8765_4321 ^ (seed * 32'h85eb_ca6b);
    random_reset = 32'h0f1e_2d3c ^ (seed * 32'hc2b2_ae35);
    if (random_cur == 0) random_cur = 1;
    if (random_ref == 0) random_ref = 1;
    if (random_reset == 0) random_reset = 1;
    case (test_name)
      "workload", "check", "reset_mid", "reset_random": begin
        stall_cur = 1'b0;
        stall_ref = 1'b0;
      end
      "stalls": begin
        stall_cur = 1'b1;
        stall_ref = 1'b1;
      end
      "readback": begin
        stall_cur = 1'b1;
        stall_ref = 1'b0;
      end
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase

    load_case();
    plan_passes();
    $display("test %s, case %s, seed %0d, %0d segments, %0d passes, %0d results, %0d readback words, clock %0.3f ns",
             test_name, case_name, seed, segment_count, pass_count, res_count, cfg_count, period_ns);

    // Start reset
    pass_index = 0;
    start_reset = 1'b1;
    reset_left = START_RESET_CYCLES;
    // Inputs change a quarter period after the rising edge, clear of the edge at which a netlist's buffered clock samples them.
    forever begin
      @(posedge clk);
      step();
      if (finishing && drain_left == 0)
        finish_run();
      #(drive_ns);
      drive();
    end
  end

endmodule
