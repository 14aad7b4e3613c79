// Half-level refinement that scores 25 vectors around each of five centers and keeps the best two.
module hme_half_refine
  import hme_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            block_start,
  input  block_desc_t     block_desc,
  input  logic            coarse_done,
  input  quarter_vector_t coarse_vector [4],
  output logic [1:0]      above_read,
  output logic [7:0]      above_read_address,
  input  logic [63:0]     above_rdata [2],
  output logic [1:0]      half_read,
  output logic [7:0]      half_read_address [2],
  input  logic [127:0]    half_rdata [2],
  output logic            half_cur_read,
  output logic [6:0]      half_cur_read_address,
  input  logic [63:0]     cur_rdata0,
  input  logic [63:0]     cur_rdata1,
  output logic            half_done,
  output half_vector_t    half_vector [2]
);

  // SCHEDULE
  // Loads start four cycles ahead of their first read. Center 0 moves to
  // the scan buffer just before the first pair, and each later center right
  // after the last pair of the one before, so the load buffer is free for
  // the next region from that cycle on.
  localparam int T_CENTER_ZERO = T_ABOVE_READ + 2;          // clamp of the above vector
  localparam int T_SCAN_START = T_HALF_C_READ + 4;          // transfer of center 0
  localparam int T_LOAD_ZERO = T_CENTER_ZERO + 1;           // reads from 83
  localparam int T_LOAD_ONE = T_SCAN_START - 4;             // reads from 103
  localparam int T_LOAD_TWO = T_SCAN_START + 9;             // reads from 116
  localparam int T_LOAD_THREE = T_SCAN_START + 21;          // reads from 128
  localparam int T_LOAD_FOUR = T_SCAN_START + 34;           // reads from 141

  // BLOCK TIME
  // Blocks start a whole number of intervals apart, so one phase counter
  // serves all blocks in flight. live[i] marks a block in its interval i.
  logic [6:0] phase;
  logic [2:0] live;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 7'd0;
      live <= 3'b000;
    end else begin
      if (block_start) begin
        phase <= 7'd2;
      end else if (phase == 7'(INTERVAL - 1)) begin
        phase <= 7'd0;
      end else begin
        phase <= phase + 7'd1;
      end

      if (phase == 7'd0 && !block_start) begin
        live <= {live[1:0], 1'b0};
      end
      if (block_start) begin
        live[0] <= 1'b1;
      end
    end
  end

  function automatic logic [6:0] phase_of(input int time_point);
    return 7'(time_point % INTERVAL);
  endfunction

  function automatic int interval_of(input int time_point);
    return (time_point - 1) / INTERVAL;
  endfunction

  logic above_request;
  logic activate;
  logic above_capture;
  logic center_zero_ready;
  logic current_request;
  logic scan_start;
  logic load_start;
  logic [2:0] load_index;

  assign above_request = live[interval_of(T_ABOVE_READ)] && phase == phase_of(T_ABOVE_READ - 1);
  assign activate = live[interval_of(T_ABOVE_READ)] && phase == phase_of(T_ABOVE_READ);
  assign above_capture = live[interval_of(T_ABOVE_READ + 1)] && phase == phase_of(T_ABOVE_READ + 1);
  assign center_zero_ready = live[interval_of(T_CENTER_ZERO)] && phase == phase_of(T_CENTER_ZERO);
  assign scan_start = live[interval_of(T_SCAN_START)] && phase == phase_of(T_SCAN_START);
  assign current_request = live[interval_of(T_HALF_C_READ)]
                        && phase >= phase_of(T_HALF_C_READ - 1)
                        && phase <= phase_of(T_HALF_C_READ + 2);

  always_comb begin
    load_start = 1'b1;
    load_index = 3'd0;
    if (live[interval_of(T_LOAD_ZERO)] && phase == phase_of(T_LOAD_ZERO)) begin
      load_index = 3'd0;
    end else if (live[interval_of(T_LOAD_ONE)] && phase == phase_of(T_LOAD_ONE)) begin
      load_index = 3'd1;
    end else if (live[interval_of(T_LOAD_TWO)] && phase == phase_of(T_LOAD_TWO)) begin
      load_index = 3'd2;
    end else if (live[interval_of(T_LOAD_THREE)] && phase == phase_of(T_LOAD_THREE)) begin
      load_index = 3'd3;
    end else if (live[interval_of(T_LOAD_FOUR)] && phase == phase_of(T_LOAD_FOUR)) begin
      load_index = 3'd4;
    end else begin
      load_start = 1'b0;
    end
  end

  // DESCRIPTOR
  // The next block's descriptor arrives while this block still loads, so it
  // waits in the pending copy until the above read.
  logic [8:0]        pending_column;
  logic              pending_top;                // by = 0
  logic [3:0]        pending_strip_base;
  logic [6:0]        pending_current_base;
  logic [3:0]        pending_low_step;           // bits 6 to 3 of the bounds
  logic [3:0]        pending_high_step;

  logic              active_bank;
  logic              active_top;
  logic [3:0]        active_strip_base;
  logic [6:0]        active_current_base;
  logic [3:0]        active_low_step;
  logic [3:0]        active_high_step;
  logic signed [6:0] active_low;
  logic signed [6:0] active_high;

  // Center limits are lo_h + 2 and hi_h - 2, and window strip 0 sits four
  // slots before the block's own strip.
  logic [9:0]        right_blocks;
  logic [4:0]        strip_sum;
  logic signed [6:0] low_next;
  logic signed [6:0] high_next;

  always_comb begin
    right_blocks = {1'b0, block_desc.width} - {1'b0, block_desc.bx} - 10'd1;
    strip_sum = {1'b0, block_desc.slot} + 5'd8;
    if (block_desc.bx >= 9'd4) begin
      low_next = -7'sd30;
    end else begin
      low_next = 7'sd2 - $signed({2'b00, block_desc.bx[1:0], 3'b000});
    end
    if (right_blocks >= 10'd4) begin
      high_next = 7'sd30;
    end else begin
      high_next = $signed({2'b00, right_blocks[1:0], 3'b000}) - 7'sd2;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      pending_column <= block_desc.bx;
      pending_top <= block_desc.by == 9'd0;
      pending_strip_base <= (strip_sum >= 5'd12) ? 4'(strip_sum - 5'd12) : strip_sum[3:0];
      pending_current_base <= 7'(21 * block_desc.record) + 7'd17;
      pending_low_step <= low_next[6:3];
      pending_high_step <= high_next[6:3];
    end
  end

  always_ff @(posedge clk) begin
    if (activate) begin
      active_bank <= pending_column[0];
      active_top <= pending_top;
      active_strip_base <= pending_strip_base;
      active_current_base <= pending_current_base;
      active_low_step <= pending_low_step;
      active_high_step <= pending_high_step;
    end
  end

  // Every low bound is 8k + 2 and every high bound 8k + 6, so their three low bits are not stored.
  assign active_low = $signed({active_low_step, 3'b010});
  assign active_high = $signed({active_high_step, 3'b110});

  // ROW ABOVE
  always_ff @(posedge clk) begin
    if (rst) begin
      above_read <= 2'b00;
    end else if (above_request && !pending_top) begin
      above_read <= pending_column[0] ? 2'b10 : 2'b01;
    end else begin
      above_read <= 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (above_request) begin
      above_read_address <= pending_column[8:1];
    end
  end

  // CENTERS
  half_vector_t center [5];
  half_vector_t above_half;

  function automatic half_vector_t clamp(input half_vector_t vector, input logic signed [6:0] low,
                                         input logic signed [6:0] high);
    half_vector_t result;

    result = vector;
    if (vector.x < low) begin
      result.x = low;
    end else if (vector.x > high) begin
      result.x = high;
    end
    if (vector.y < -6'sd14) begin
      result.y = -6'sd14;
    end else if (vector.y > 6'sd14) begin
      result.y = 6'sd14;
    end
    return result;
  endfunction

  // Halved above vector
  always_ff @(posedge clk) begin
    if (above_capture) begin
      if (active_top) begin
        above_half <= '0;
      end else if (active_bank) begin
        above_half <= {above_rdata[1][7:1], above_rdata[1][14:9]};
      end else begin
        above_half <= {above_rdata[0][7:1], above_rdata[0][14:9]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (center_zero_ready) begin
      center[0] <= clamp(above_half, active_low, active_high);
    end
    if (coarse_done) begin
      for (int index = 0; index < 4; index++) begin
        quarter_vector_t coarse;

        coarse = coarse_vector[index];
        center[index + 1] <= clamp({coarse.x, 1'b0, coarse.y, 1'b0}, active_low, active_high);
      end
    end
  end

  // REGION LOADS
  half_vector_t load_center;
  logic [95:0]  bus_even;
  logic [95:0]  bus_odd;
  logic [11:0]  write_first;
  logic [11:0]  write_second;
  logic [11:0]  write_rest;

  assign load_center = center[load_index];

  hme_half_load u_load (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .start             (load_start),
    .center            (load_center),
    .single_first      (load_index[0]),
    .strip_base        (active_strip_base),
    .half_read         (half_read),
    .half_read_address (half_read_address),
    .half_rdata        (half_rdata),
    .bus_even          (bus_even),
    .bus_odd           (bus_odd),
    .write_first       (write_first),
    .write_second      (write_second),
    .write_rest        (write_rest)
  );

  // CURRENT BLOCK
  // Half rows j and j + 4 arrive together, four reads in a row, and shift
  // into place so that pair j ends in entry j.
  logic [127:0] current_pair [4];
  logic         current_capture;
  logic         current_clock;
  logic [511:0] current_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_cur_read <= 1'b0;
      current_capture <= 1'b0;
    end else begin
      half_cur_read <= current_request;
      current_capture <= half_cur_read;
    end
  end

  always_ff @(posedge clk) begin
    if (current_request) begin
      half_cur_read_address <= active_current_base + 7'(phase - phase_of(T_HALF_C_READ - 1));
    end
  end

  hme_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_capture),
    .test_enable (scan_en),
    .gated_clk   (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current_pair[3] <= {cur_rdata1, cur_rdata0};
    for (int pair = 0; pair < 3; pair++) begin
      current_pair[pair] <= current_pair[pair + 1];
    end
  end

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      current_block[64 * row +: 64] = current_pair[row][63:0];
      current_block[64 * (row + 4) +: 64] = current_pair[row][127:64];
    end
  end

  // SCAN CONTROL
  logic         issue;
  logic         issue_second;
  logic [1:0]   second_view [8];
  logic         transfer;
  logic         move;
  logic         move_far;
  logic         pair_first;
  logic         pair_last;
  logic [6:0]   order0;
  logic [6:0]   order1;
  half_vector_t vector0;
  half_vector_t vector1;

  hme_half_scan u_scan (
    .clk          (clk),
    .rst          (rst),
    .start        (scan_start),
    .center       (center),
    .issue        (issue),
    .issue_second (issue_second),
    .second_view  (second_view),
    .transfer     (transfer),
    .move         (move),
    .move_far     (move_far),
    .first        (pair_first),
    .last         (pair_last),
    .order0       (order0),
    .order1       (order1),
    .vector0      (vector0),
    .vector1      (vector1)
  );

  // REGION BUFFERS
  logic [511:0] reference0;
  logic [511:0] reference1;
  logic [511:0] scan_next;
  logic [511:0] scan_wrap;
  logic [511:0] load_next;

  hme_region_half u_region (
    .clk          (clk),
    .scan_en      (scan_en),
    .bus_even     (bus_even),
    .bus_odd      (bus_odd),
    .write_first  (write_first),
    .write_second (write_second),
    .write_rest   (write_rest),
    .transfer     (transfer),
    .move         (move),
    .move_far     (move_far),
    .scan_view    (reference0),
    .scan_next    (scan_next),
    .scan_wrap    (scan_wrap),
    .load_next    (load_next)
  );

  // Lane 1 views as coded by the scan control
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      case (second_view[row])
        2'd0:    reference1[64 * row +: 64] = scan_next[64 * row +: 64];
        2'd1:    reference1[64 * row +: 64] = scan_wrap[64 * row +: 64];
        default: reference1[64 * row +: 64] = load_next[64 * row +: 64];
      endcase
    end
  end

  // SAD ARRAY
  logic         result0_valid;
  logic         result1_valid;
  logic [21:0]  result0_tag;
  logic [19:0]  result1_tag;
  logic [13:0]  result0_sad;
  logic [13:0]  result1_sad;

  hme_sad64 #(
    .TAG_WIDTH (22)
  ) u_sad0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (issue),
    .in_tag    ({pair_first, pair_last, order0, vector0}),
    .current   (current_block),
    .reference (reference0),
    .out_valid (result0_valid),
    .out_tag   (result0_tag),
    .sad       (result0_sad)
  );

  hme_sad64 #(
    .TAG_WIDTH (20)
  ) u_sad1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (issue_second),
    .in_tag    ({order1, vector1}),
    .current   (current_block),
    .reference (reference1),
    .out_valid (result1_valid),
    .out_tag   (result1_tag),
    .sad       (result1_sad)
  );

  // BEST TWO
  hme_best_two u_best (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .valid       (result0_valid),
    .first       (result0_tag[21]),
    .last        (result0_tag[20]),
    .sad0        (result0_sad),
    .order0      (result0_tag[19:13]),
    .vector0     (result0_tag[12:0]),
    .valid1      (result1_valid),
    .sad1        (result1_sad),
    .order1      (result1_tag[19:13]),
    .vector1     (result1_tag[12:0]),
    .half_done   (half_done),
    .half_vector (half_vector)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(transfer && (write_first != 12'd0 || write_second != 12'd0 || write_rest != 12'd0)));
      for (int row = 1; row < 8; row++) begin
        assert (second_view[row] == second_view[0]);
      end
    end
  end

endmodule
