// Full-level refinement of three centers by 16 x 16 SAD, with the reference rows of the winner for the SATD stage.
module hme_full_refine
  import hme_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic block_start,
  input  block_desc_t block_desc,
  input  logic half_done,
  input  half_vector_t half_vector [2],
  output logic full_cur_read,
  output logic [6:0] full_cur_read_address,
  input  logic [63:0] cur_rdata0,
  input  logic [63:0] cur_rdata1,
  output logic [3:0] full_read,
  output logic [7:0] full_read_address [4],
  input  logic [127:0] full_rdata [4],
  output logic final_done,
  output full_vector_t final_vector,
  output logic ref_row_valid,
  output logic [127:0] ref_row
);

  // event phases of the front block (t = 160 + phase)
  localparam int PHASE_CURRENT_READ = 2;   // requests for t = 163 to 178
  localparam int PHASE_CENTER = 10;        // centers clamped at t = 170, 188 and 206
  localparam int CENTER_SPACING = 18;
  localparam int PHASE_SCORE = 31;         // first candidate in the array at t = 192

  // reference rows in cycles after final_done
  localparam int BACK_STREAM_FIRST = 13;   // row 0 read at t = 264
  localparam int BACK_STREAM_LAST = 28;
  localparam int BACK_LAST = 29;

  localparam int REGION_ROW_STREAM = 16;   // buffer row that feeds ref_row

  typedef struct packed {
    logic [2:0]        record;
    logic [3:0]        first_slot;         // slot of window strip -4
    logic signed [6:0] low;                // lo_f + 1
    logic signed [6:0] high;               // hi_f - 1
    logic              left;               // bx > 0
  } block_fields_t;

  logic [6:0]    phase;
  block_fields_t captured;
  logic [2:0]    stage_valid;
  block_fields_t stage_fields [3];         // stage k holds the block at t = 80 k + 2 to 80 k + 81
  logic          front_valid;
  block_fields_t front;
  logic signed [9:0] columns_right;

  logic         current_read_next;
  logic [7:0]   current_load [2];          // half takes a new row, one copy per row
  logic [7:0]   current_left [2];          // half moves one column left
  logic [1:0]   current_right;             // half moves one column right
  logic [1:0]   current_load_next;
  logic [1:0]   current_left_next;
  logic [1:0]   current_right_next;
  logic [1151:0] current_pixels [2];      // half h holds rows 8 h to 8 h + 7

  logic         center_now;
  logic [1:0]   center_index;
  half_vector_t chosen_half;
  logic signed [7:0] source_x;
  logic signed [6:0] source_y;
  logic signed [7:0] low_x;
  logic signed [7:0] high_x;
  full_vector_t clamped;
  full_vector_t center_vector [3];
  logic         loader_setup;
  logic [1:0]   loader_index;
  logic [1:0]   center_buffer [3];         // region buffer of each center
  logic [2:0]   loader_target;
  logic [2:0]   read_target;
  logic [143:0] region_row;

  logic         score_active;
  logic [1:0]   score_center;
  logic [3:0]   score_step;
  logic         score_half;
  logic         score_active_next;
  logic [1:0]   score_center_next;
  logic [3:0]   score_step_next;
  logic         score_half_next;
  logic [5:0]   score_select_next;         // bit 2 b + h reads rows 8 h to 8 h + 7 of buffer b
  logic [5:0]   score_select [8];          // one copy per band row
  logic [7:0]   band_half;                 // copies of score_half, one per band row
  logic [3:0]   column_valid;              // columns 0, 1, 16 and 17 of the band count
  logic [3:0]   column_valid_next;

  logic [4:0]   back_count;
  logic [1:0]   up_count;
  logic [1:0]   stream_shift;              // column of the winner's column 0
  logic         align_up;
  logic         stream_next;

  logic [2:0]   move_up;
  logic [2:0]   move_load;
  logic [2:0]   stream_select;
  logic [2:0]   move_up_next;
  logic [2:0]   stream_select_next;
  logic [2591:0] region_pixels [3];

  logic [1151:0] reference_band;
  logic [1151:0] current_band;
  logic          sum_valid;
  logic [14:0]   sum;

  logic         result_half;
  logic [1:0]   result_center;
  logic [3:0]   result_step;
  logic [14:0]  partial_sum;
  logic [16:0]  sad_margin;                // best cost less the first half, two's complement
  logic         compare_now;
  logic         compare_last;
  logic [15:0]  candidate_sad;
  logic signed [7:0] offset_x;
  logic signed [6:0] offset_y;
  full_vector_t result_center_vector;
  full_vector_t candidate_vector;
  logic         candidate_better;
  logic [15:0]  best_sad;
  full_vector_t best_vector;
  logic [1:0]   best_center;
  logic [3:0]   best_step;
  logic [15:0]  best_sad_next;
  full_vector_t best_vector_next;
  logic [1:0]   best_center_next;
  logic [3:0]   best_step_next;
  logic         second_better;             // center 1 beat center 0
  logic [1:0]   winner_center;
  logic [3:0]   winner_step;
  logic         clock_reference_row;
  logic [143:0] stream_row;
  logic [127:0] reference_row_next;

  // offsets in snake order
  function automatic logic signed [7:0] step_x(input logic [3:0] step);
    case (step)
      4'd0, 4'd5, 4'd6: return -8'sd1;
      4'd1, 4'd4, 4'd7: return 8'sd0;
      default: return 8'sd1;
    endcase
  endfunction

  function automatic logic signed [6:0] step_y(input logic [3:0] step);
    case (step)
      4'd0, 4'd1, 4'd2: return -7'sd1;
      4'd3, 4'd4, 4'd5: return 7'sd0;
      default: return 7'sd1;
    endcase
  endfunction

  // PHASE AND DESCRIPTORS
  // Starts are multiples of 80 cycles apart, so every block in flight sees the same phase.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else if (block_start) begin
      phase <= 7'(T_START + 1);
    end else if (phase == 7'(INTERVAL - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 7'd1;
    end
  end

  always_comb begin
    columns_right = 10'(block_desc.width) - 10'(block_desc.bx) - 10'sd1;

    captured.record = block_desc.record;
    captured.first_slot = (block_desc.slot >= 4'd4) ? block_desc.slot - 4'd4 : block_desc.slot + 4'd8;
    captured.low = (block_desc.bx >= 9'd4) ? -7'sd63 : 7'sd1 - 7'(block_desc.bx << 4);
    captured.high = (columns_right >= 10'sd4) ? 7'sd63 : 7'(columns_right << 4) - 7'sd1;
    captured.left = (block_desc.bx != 9'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else if (block_start || phase == 7'(T_START)) begin
      stage_valid <= {stage_valid[1:0], block_start};
    end
  end

  always_ff @(posedge clk) begin
    if (block_start || phase == 7'(T_START)) begin
      stage_fields[0] <= captured;
      stage_fields[1] <= stage_fields[0];
      stage_fields[2] <= stage_fields[1];
    end
  end

  assign front_valid = stage_valid[2];
  assign front = stage_fields[2];

  // CURRENT BLOCK
  assign current_read_next = front_valid && phase >= 7'(PHASE_CURRENT_READ) && phase < 7'(PHASE_CURRENT_READ + 16);

  always_ff @(posedge clk) begin
    if (rst) begin
      full_cur_read <= 1'b0;
    end else begin
      full_cur_read <= current_read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (current_read_next) begin
      full_cur_read_address <= 7'(front.record) * 7'd21 + (phase - 7'(PHASE_CURRENT_READ));
    end
  end

  always_comb begin
    current_load_next[0] = front_valid && phase >= 7'(PHASE_CURRENT_READ + 1) && phase < 7'(PHASE_CURRENT_READ + 9);
    current_load_next[1] = front_valid && phase >= 7'(PHASE_CURRENT_READ + 9) && phase < 7'(PHASE_CURRENT_READ + 17);
  end

  // Each half moves at the end of its own read cycle, and once more in the next cycle for the step of two
  // columns back to the first candidate of the next center.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      current_left_next[half] = 1'b0;
      current_right_next[half] = 1'b0;
      if (score_active_next && score_half_next == 1'(half)) begin
        case (score_step_next)
          4'd0, 4'd1, 4'd6, 4'd7: current_right_next[half] = 1'b1;
          4'd3, 4'd4: current_left_next[half] = 1'b1;
          4'd8: current_left_next[half] = (score_center_next != 2'd2);
          default: ;
        endcase
      end
    end

    if (score_active_next && score_half_next && score_step_next == 4'd8 && score_center_next != 2'd2) begin
      current_left_next[0] = 1'b1;
    end
    if (score_active_next && !score_half_next && score_step_next == 4'd0 && score_center_next != 2'd0) begin
      current_left_next[1] = 1'b1;
    end
  end

  // Each half has one copy of its moves per row, 144 loads each, kept apart like the band selects.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int half = 0; half < 2; half++) begin
        current_load[half] <= '0;
        current_left[half] <= '0;
      end
      current_right <= '0;
    end else begin
      current_right <= current_right_next;
      for (int half = 0; half < 2; half++) begin
        current_load[half][0] <= current_load_next[half];
        current_left[half][0] <= current_left_next[half];
        for (int row = 1; row < 8; row++) begin
          current_load[half][row] <= current_load[half][row] ^ current_load[half][0] ^ current_load_next[half];
          current_left[half][row] <= current_left[half][row] ^ current_left[half][0] ^ current_left_next[half];
        end
      end
    end
  end

  // The rows of the next block arrive at t = 244 to 259 of this block. Rows 0 to 7 shift in only after
  // the last candidate's first half has been read at t = 244, and rows 8 to 15 after its second half.
  for (genvar half = 0; half < 2; half++) begin : g_current
    hme_full_current u_current (
      .clk         (clk),
      .scan_en     (scan_en),
      .load        (current_load[half]),
      .shift_left  (current_left[half]),
      .shift_right (current_right[half]),
      .load_row    ({cur_rdata1, cur_rdata0}),
      .pixels      (current_pixels[half])
    );
  end

  // CENTERS
  // Center 2 is the final vector of the previous block, which is in place from t = 170 of this block.
  always_comb begin
    center_now = front_valid
      && (phase == 7'(PHASE_CENTER) || phase == 7'(PHASE_CENTER + CENTER_SPACING) || phase == 7'(PHASE_CENTER + 2 * CENTER_SPACING));

    if (phase == 7'(PHASE_CENTER)) begin
      center_index = 2'd0;
    end else if (phase == 7'(PHASE_CENTER + CENTER_SPACING)) begin
      center_index = 2'd1;
    end else begin
      center_index = 2'd2;
    end

    chosen_half = half_vector[center_index[0]];

    if (center_index == 2'd2) begin
      source_x = front.left ? final_vector.x : 8'sd0;
      source_y = front.left ? final_vector.y : 7'sd0;
    end else begin
      source_x = {chosen_half.x, 1'b0};
      source_y = {chosen_half.y, 1'b0};
    end

    low_x = {front.low[6], front.low};
    high_x = {front.high[6], front.high};

    if (source_x < low_x) begin
      clamped.x = low_x;
    end else if (source_x > high_x) begin
      clamped.x = high_x;
    end else begin
      clamped.x = source_x;
    end

    if (source_y < -7'sd31) begin
      clamped.y = -7'sd31;
    end else if (source_y > 7'sd31) begin
      clamped.y = 7'sd31;
    end else begin
      clamped.y = source_y;
    end
  end

  always_ff @(posedge clk) begin
    if (center_now) begin
      center_vector[center_index] <= clamped;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loader_setup <= 1'b0;
      loader_index <= '0;
    end else begin
      loader_setup <= center_now;
      loader_index <= center_index;
    end
  end

  // WINDOW READS
  assign loader_target = 3'b001 << center_buffer[loader_index];

  hme_full_loader u_loader (
    .clk               (clk),
    .rst               (rst),
    .setup             (loader_setup),
    .center            (center_vector[loader_index]),
    .first_slot        (front.first_slot),
    .target            (loader_target),
    .full_read         (full_read),
    .full_read_address (full_read_address),
    .full_rdata        (full_rdata),
    .read_target       (read_target),
    .region_row        (region_row)
  );

  // CANDIDATE SEQUENCE
  // A step down the snake turns the region buffer up by one row, and a step sideways moves the current block
  // inside its 18-column frame, so the array reads fixed positions and masks the two empty frame columns.
  always_comb begin
    score_active_next = score_active;
    score_center_next = score_center;
    score_step_next = score_step;
    score_half_next = score_half;

    if (front_valid && phase == 7'(PHASE_SCORE)) begin
      score_active_next = 1'b1;
      score_center_next = 2'd0;
      score_step_next = 4'd0;
      score_half_next = 1'b0;
    end else if (score_active) begin
      score_half_next = ~score_half;
      if (score_half) begin
        if (score_step != 4'd8) begin
          score_step_next = score_step + 4'd1;
        end else if (score_center != 2'd2) begin
          score_step_next = 4'd0;
          score_center_next = score_center + 2'd1;
        end else begin
          score_step_next = 4'd0;
          score_center_next = 2'd0;
          score_active_next = 1'b0;
        end
      end
    end

    case (score_step_next)
      4'd0, 4'd5, 4'd6: column_valid_next = 4'b0011;
      4'd1, 4'd4, 4'd7: column_valid_next = 4'b0110;
      default: column_valid_next = 4'b1100;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      score_active <= 1'b0;
      score_center <= '0;
      score_step <= '0;
      score_half <= 1'b0;
    end else begin
      score_active <= score_active_next;
      score_center <= score_center_next;
      score_step <= score_step_next;
      score_half <= score_half_next;
    end
  end

  // BAND SELECTS
  // Every band row has its own copy of the selects, 144 loads each. Copy 0 loads the next value and the
  // others toggle when it changes, so their logic differs and synthesis does not merge them into one flop.
  always_comb begin
    for (int buffer = 0; buffer < 3; buffer++) begin
      score_select_next[2 * buffer] = score_active_next && !score_half_next && center_buffer[score_center_next] == 2'(buffer);
      score_select_next[2 * buffer + 1] = score_active_next && score_half_next && center_buffer[score_center_next] == 2'(buffer);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int row = 0; row < 8; row++) begin
        score_select[row] <= '0;
      end
      band_half <= '0;
    end else begin
      score_select[0] <= score_select_next;
      band_half[0] <= score_half_next;
      for (int row = 1; row < 8; row++) begin
        score_select[row] <= score_select[row] ^ score_select[0] ^ score_select_next;
        band_half[row] <= band_half[row] ^ band_half[0] ^ score_half_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    column_valid <= column_valid_next;
  end

  // BUFFER MOVES
  // A buffer moves up after the second half of a candidate when the snake goes down a row, and the
  // winner's buffer is turned after final_done so that its row 0 reaches buffer row 16.
  always_comb begin
    align_up = (back_count != 5'd0) && (up_count != 2'd0);
    stream_next = (back_count >= 5'(BACK_STREAM_FIRST)) && (back_count <= 5'(BACK_STREAM_LAST));

    for (int buffer = 0; buffer < 3; buffer++) begin
      move_up_next[buffer] = score_active_next && score_half_next
        && (score_step_next == 4'd2 || score_step_next == 4'd5)
        && center_buffer[score_center_next] == 2'(buffer);
      stream_select_next[buffer] = stream_next && center_buffer[2] == 2'(buffer);
      if (center_buffer[2] == 2'(buffer)) begin
        move_up_next[buffer] = move_up_next[buffer] | align_up | stream_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      move_up <= '0;
      move_load <= '0;
      stream_select <= '0;
    end else begin
      move_up <= move_up_next;
      move_load <= read_target;
      stream_select <= stream_select_next;
    end
  end

  // REGION BUFFERS
  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_region
    hme_region_full u_region (
      .clk      (clk),
      .scan_en  (scan_en),
      .shift    (move_up[buffer] | move_load[buffer]),
      .load     (move_load[buffer]),
      .load_row (region_row),
      .pixels   (region_pixels[buffer])
    );
  end

  // SAD ARRAY
  always_comb begin
    reference_band = '0;
    for (int row = 0; row < 8; row++) begin
      for (int buffer = 0; buffer < 3; buffer++) begin
        reference_band[144 * row +: 144] = reference_band[144 * row +: 144]
          | (region_pixels[buffer][144 * row +: 144] & {144{score_select[row][2 * buffer]}})
          | (region_pixels[buffer][1152 + 144 * row +: 144] & {144{score_select[row][2 * buffer + 1]}});
      end

      current_band[144 * row +: 144] = band_half[row] ? current_pixels[1][144 * row +: 144] : current_pixels[0][144 * row +: 144];
    end
  end

  hme_full_sad u_sad (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .valid        (score_active),
    .reference    (reference_band),
    .current      (current_band),
    .column_valid (column_valid),
    .sum_valid    (sum_valid),
    .sum          (sum)
  );

  // COMPARE
  always_ff @(posedge clk) begin
    if (rst) begin
      result_half <= 1'b0;
      result_center <= '0;
      result_step <= '0;
    end else if (sum_valid) begin
      result_half <= ~result_half;
      if (result_half) begin
        if (result_step != 4'd8) begin
          result_step <= result_step + 4'd1;
        end else begin
          result_step <= 4'd0;
          result_center <= (result_center == 2'd2) ? 2'd0 : result_center + 2'd1;
        end
      end
    end
  end

  // The compare takes best_sad less the first half a cycle early, so that the sum of the two halves is
  // off the select path. best_sad is written only on a second half, so it cannot change in between.
  always_ff @(posedge clk) begin
    if (sum_valid && !result_half) begin
      partial_sum <= sum;
      sad_margin <= 17'(best_sad) - 17'(sum);
    end
  end

  always_comb begin
    compare_now = sum_valid && result_half;
    compare_last = compare_now && result_center == 2'd2 && result_step == 4'd8;

    candidate_sad = 16'(partial_sum) + 16'(sum);
    offset_x = step_x(result_step);
    offset_y = step_y(result_step);
    result_center_vector = center_vector[result_center];
    candidate_vector.x = result_center_vector.x + offset_x;
    candidate_vector.y = result_center_vector.y + offset_y;
    candidate_better = (result_center == 2'd0 && result_step == 4'd0) || (!sad_margin[16] && 16'(sum) < sad_margin[15:0]);

    if (compare_now && candidate_better) begin
      best_sad_next = candidate_sad;
      best_vector_next = candidate_vector;
      best_center_next = result_center;
      best_step_next = result_step;
    end else begin
      best_sad_next = best_sad;
      best_vector_next = best_vector;
      best_center_next = best_center;
      best_step_next = best_step;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_now) begin
      best_sad <= best_sad_next;
      best_vector <= best_vector_next;
      best_center <= best_center_next;
      best_step <= best_step_next;
    end
    if (compare_now && result_center == 2'd1 && result_step == 4'd8) begin
      second_better <= best_center_next[0];
    end
    if (compare_last) begin
      winner_center <= best_center_next;
      winner_step <= best_step_next;
    end
  end

  // FINAL VECTOR
  always_ff @(posedge clk) begin
    if (rst) begin
      final_done <= 1'b0;
      final_vector <= '0;
    end else begin
      final_done <= compare_last;
      if (compare_last) begin
        final_vector <= best_vector_next;
      end
    end
  end

  // BUFFER ROTATION
  // The next block loads its first center into the buffer of the worse of centers 0 and 1, its second
  // into the other buffer without the winner, and its third into the winner's buffer after streaming.
  always_ff @(posedge clk) begin
    if (rst) begin
      center_buffer[0] <= 2'd0;
      center_buffer[1] <= 2'd1;
      center_buffer[2] <= 2'd2;
    end else if (final_done) begin
      center_buffer[0] <= center_buffer[second_better ? 0 : 1];
      center_buffer[1] <= (winner_center == 2'd2) ? center_buffer[second_better ? 1 : 0] : center_buffer[2];
      center_buffer[2] <= center_buffer[winner_center];
    end
  end

  // WINNER ALIGNMENT AND STREAM
  always_ff @(posedge clk) begin
    if (rst) begin
      back_count <= '0;
      up_count <= '0;
    end else if (final_done) begin
      back_count <= 5'd1;
      up_count <= 2'(1 + step_y(winner_step));
    end else if (back_count != 5'd0) begin
      back_count <= (back_count == 5'(BACK_LAST)) ? 5'd0 : back_count + 5'd1;
      if (align_up) begin
        up_count <= up_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (final_done) begin
      stream_shift <= 2'(1 + step_x(winner_step));
    end
  end

  hme_clock_gate u_gate_reference_row (
    .clk         (clk),
    .enable      (|stream_select),
    .test_enable (scan_en),
    .gated_clk   (clock_reference_row)
  );

  always_comb begin
    stream_row = '0;
    for (int buffer = 0; buffer < 3; buffer++) begin
      stream_row = stream_row | (region_pixels[buffer][144 * REGION_ROW_STREAM +: 144] & {144{stream_select[buffer]}});
    end

    case (stream_shift)
      2'd0: reference_row_next = stream_row[0 +: 128];
      2'd1: reference_row_next = stream_row[8 +: 128];
      default: reference_row_next = stream_row[16 +: 128];
    endcase
  end

  always_ff @(posedge clock_reference_row) begin
    ref_row <= reference_row_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_row_valid <= 1'b0;
    end else begin
      ref_row_valid <= |stream_select;
    end
  end

  // CONTRACT CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      if (block_start && stage_valid != 3'b000) begin
        assert (phase == 7'(T_START))
          else $error("full refine: block_start off the 80-cycle grid");
      end
      assert (half_done == (front_valid && phase == 7'(PHASE_CENTER)))
        else $error("full refine: half_done is not at t = 170");
      if (|full_read) begin
        assert (front_valid && phase >= 7'(PHASE_CENTER))
          else $error("full refine: window read outside t = 170 to 239");
      end
      if (compare_now && !(result_center == 2'd0 && result_step == 4'd0)) begin
        assert (candidate_better == (candidate_sad < best_sad))
          else $error("full refine: early compare differs from the sum of the halves");
      end
      for (int buffer = 0; buffer < 3; buffer++) begin
        assert (!(move_up[buffer] && move_load[buffer]))
          else $error("full refine: buffer %0d is loaded and turned in one cycle", buffer);
      end
      for (int row = 1; row < 8; row++) begin
        assert (score_select[row] == score_select[0] && band_half[row] == band_half[0])
          else $error("full refine: select copy of band row %0d differs", row);
      end
      for (int half = 0; half < 2; half++) begin
        assert (32'(current_load[half][0]) + 32'(current_left[half][0]) + 32'(current_right[half]) <= 1)
          else $error("full refine: current half %0d has two moves in one cycle", half);
        assert (current_load[half] == {8{current_load[half][0]}} && current_left[half] == {8{current_left[half][0]}})
          else $error("full refine: move copies of current half %0d differ", half);
      end
    end
  end

endmodule
