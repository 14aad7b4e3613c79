// Reference strip intake with decimation and buffered writes to F, H and Q.
module hme_input_strip (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // STRIP STREAM
  input  logic [255:0] s_ref_tdata,
  input  logic s_ref_tvalid,
  input  logic s_ref_tlast,
  output logic s_ref_tready,

  // SEQUENCER
  input  logic admit,                      // beat 0 of a strip may be taken next cycle
  input  logic restart,                    // slot numbering starts again at 0
  output logic strip_begin,
  output logic strip_done,                 // last band of the strip written to Q
  output logic tlast_error,
  output logic idle,

  // F WRITES
  output logic [3:0] full_write,
  output logic [7:0] full_write_address [4],
  output logic [127:0] full_write_data [4],
  input  logic [3:0] full_busy,

  // H WRITES
  output logic [1:0] half_write,
  output logic [7:0] half_write_address [2],
  output logic [127:0] half_write_data [2],
  input  logic [1:0] half_busy,

  // Q WRITES
  output logic [1:0] quarter_write,
  output logic [5:0] quarter_write_address [2],
  output logic [255:0] quarter_write_data [2],
  input  logic [1:0] quarter_busy
);

  // Three H words a bank carry a strip through the first two S2 region loads, which hold both H
  // banks back to back at the start of an interval. The last H word and F rows of a strip are
  // pushed before its last Q band, which is written before the t = 0 of the first block that
  // reads the strip, so the age limits keep its H words ahead of t = 80 and its F rows ahead of
  // t = 170.
  localparam int HALF_DEPTH = 3;
  localparam int FULL_AGE_LIMIT = 170;
  localparam int HALF_AGE_LIMIT = 80;
  localparam int QUARTER_AGE_LIMIT = 79;

  logic ready;
  logic accept;
  logic [5:0] beat;                        // next beat at the port
  logic [5:0] beat_following;
  logic [5:0] beat_next;
  logic [5:0] beat_reset_next;
  logic [3:0] slot;
  logic [3:0] slot_following;
  logic port_clk;
  logic beat_valid;                        // beat in the port register
  logic [5:0] beat_number;
  logic [3:0] beat_slot;
  logic beat_tlast;
  logic [255:0] beat_data;
  logic [7:0] full_base;
  logic [7:0] half_base;
  logic [5:0] quarter_base;

  logic [1:0] row_bank;
  logic [1:0] row_bank_second;
  logic [7:0] full_push_address;
  logic [3:0] full_push;
  logic [127:0] full_push_data [4];
  logic [3:0] full_pending;
  logic [3:0] full_full_next;

  logic beat_leave;
  logic [1:0] hold_bank;
  logic [1:0] hold_bank_second;
  logic [3:0] slot_after;
  logic clear_hold;
  logic clear_after;
  logic room_hold;
  logic room_after;
  (* keep *) logic ready_hold;             // kept so that the accept stays next to the register
  (* keep *) logic ready_after;

  logic [63:0] half_row;
  logic stage_clk;
  logic [63:0] half_even;
  logic [63:0] half_odd;
  logic word_ready;
  logic [4:0] quarter_index;
  logic [7:0] band_address;                // last band, bank, address

  logic [1:0] half_push;
  logic half_bank;
  logic [7:0] half_push_address;
  logic [1:0] half_pending;
  logic [1:0] half_full_next;

  logic [31:0] quarter_row;
  logic [31:0] band_rows [7];
  logic band_end;
  logic [255:0] band_word;
  logic quarter_pending;
  logic quarter_full_next;
  logic quarter_head_busy;
  logic quarter_head_write;
  logic [7:0] quarter_head_address;
  logic [255:0] quarter_head_data;

  function automatic logic [7:0] mean4(input logic [7:0] a, input logic [7:0] b,
                                       input logic [7:0] c, input logic [7:0] d);
    logic [9:0] sum;
    sum = {2'b00, a} + {2'b00, b} + {2'b00, c} + {2'b00, d} + 10'd2;
    return sum[9:2];
  endfunction

  // PORT STAGE
  // Only the beat and slot counters, the valid flag and the ready register see s_ref_tvalid.
  // The beat is taken into the port register in every cycle with tready high, and all writes
  // start from there. It leaves once both of its F banks are empty, and stays while they are
  // not, with tready low.
  assign s_ref_tready = ready & ~rst;
  assign accept = s_ref_tvalid & s_ref_tready;
  assign beat_following = (beat == 6'd39) ? 6'd0 : beat + 6'd1;
  assign slot_following = (slot == 4'd11) ? 4'd0 : slot + 4'd1;

  // The beat counter takes its reset through kit gates. Mapped as one cone with the reset, its
  // own output met itself in one gate, and a four-state simulation kept it unknown through reset.
  assign beat_next = accept ? beat_following : beat;

  hme_reset_gate #(
    .WIDTH (6)
  ) u_beat_reset (
    .rst   (rst),
    .next  (beat_next),
    .gated (beat_reset_next)
  );

  always_ff @(posedge clk) begin
    beat <= beat_reset_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept | (beat_valid & ~beat_leave);

      if (restart) begin
        slot <= 4'd0;
      end else if (accept && beat == 6'd39) begin
        slot <= slot_following;
      end
    end
  end

  hme_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (s_ref_tready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    beat_data <= s_ref_tdata;
    beat_number <= beat;
    beat_slot <= slot;
    beat_tlast <= s_ref_tlast;
  end

  assign beat_leave = beat_valid & ~full_pending[row_bank] & ~full_pending[row_bank_second];
  assign strip_begin = beat_leave & (beat_number == 6'd0);
  assign tlast_error = beat_leave & (beat_tlast != (beat_number == 6'd39));

  // SLOT BASE ADDRESSES
  assign full_base = {beat_slot, 4'b0000} + {2'b00, beat_slot, 2'b00};
  assign half_base = {1'b0, beat_slot, 3'b000} + {3'b000, beat_slot, 1'b0};
  assign quarter_base = {2'b00, beat_slot[3:1], 1'b0} + {3'b000, beat_slot[3:1]};

  // F ROWS
  // Rows 2k and 2k + 1 of beat k go to two neighbouring banks at the same address.
  assign row_bank = {beat_number[0], 1'b0} + beat_slot[1:0];
  assign row_bank_second = row_bank + 2'd1;
  assign full_push_address = full_base + {3'b000, beat_number[5:1]};

  for (genvar bank = 0; bank < 4; bank++) begin : g_full
    assign full_push[bank] = beat_leave & ((row_bank == 2'(bank)) | (row_bank_second == 2'(bank)));
    assign full_push_data[bank] = (row_bank == 2'(bank)) ? beat_data[127:0] : beat_data[255:128];

    hme_write_buffer #(
      .WIDTH         (128),
      .ADDRESS_WIDTH (8),
      .DEPTH         (1),
      .AGE_LIMIT     (FULL_AGE_LIMIT)
    ) u_full_buffer (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .push          (full_push[bank]),
      .push_address  (full_push_address),
      .push_data     (full_push_data[bank]),
      .busy          (full_busy[bank]),
      .write         (full_write[bank]),
      .write_address (full_write_address[bank]),
      .write_data    (full_write_data[bank]),
      .pending       (full_pending[bank]),
      .full_next     (full_full_next[bank])
    );
  end

  // ADMISSION
  // A beat is offered only if the beat in the port register is sure to leave in that cycle,
  // and if the H and Q buffers the offered beat feeds have room once it gets there. The ready
  // value is prepared from registers for both outcomes at the port, and the accept selects one.
  assign hold_bank = {beat[0], 1'b0} + slot[1:0];
  assign hold_bank_second = hold_bank + 2'd1;
  assign slot_after = (beat == 6'd39) ? slot_following : slot;

  assign clear_hold = ~(beat_valid & ~beat_leave)
                    | (~full_full_next[row_bank] & ~full_full_next[row_bank_second]);

  assign clear_after = ~full_full_next[hold_bank] & ~full_full_next[hold_bank_second];

  assign room_hold = ~(beat[0] & half_full_next[beat[1] ^ slot[0]])
                   & ~(((beat == 6'd15) | (beat == 6'd31) | (beat == 6'd39)) & quarter_full_next);

  assign room_after = ~(beat_following[0] & half_full_next[beat_following[1] ^ slot_after[0]])
                    & ~(((beat_following == 6'd15) | (beat_following == 6'd31) | (beat_following == 6'd39))
                        & quarter_full_next);

  assign ready_hold = clear_hold & room_hold & ((beat != 6'd0) | admit);
  assign ready_after = clear_after & room_after & ((beat_following != 6'd0) | admit);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else if (accept) begin
      ready <= ready_after;
    end else begin
      ready <= ready_hold;
    end
  end

  // HALF ROW
  for (genvar pixel = 0; pixel < 8; pixel++) begin : g_half_pixel
    assign half_row[8*pixel +: 8] = mean4(beat_data[16*pixel +: 8],
                                          beat_data[16*pixel + 8 +: 8],
                                          beat_data[128 + 16*pixel +: 8],
                                          beat_data[128 + 16*pixel + 8 +: 8]);
  end

  // H WORDS
  // An odd beat completes the word with the even half row of the beat before.
  assign half_bank = beat_number[1] ^ beat_slot[0];
  assign half_push_address = half_base + {4'b0000, beat_number[5:2]};

  for (genvar bank = 0; bank < 2; bank++) begin : g_half
    assign half_push[bank] = beat_leave & beat_number[0] & (half_bank == 1'(bank));

    hme_write_buffer #(
      .WIDTH         (128),
      .ADDRESS_WIDTH (8),
      .DEPTH         (HALF_DEPTH),
      .AGE_LIMIT     (HALF_AGE_LIMIT)
    ) u_half_buffer (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .push          (half_push[bank]),
      .push_address  (half_push_address),
      .push_data     ({half_row, half_even}),
      .busy          (half_busy[bank]),
      .write         (half_write[bank]),
      .write_address (half_write_address[bank]),
      .write_data    (half_write_data[bank]),
      .pending       (half_pending[bank]),
      .full_next     (half_full_next[bank])
    );
  end

  // QUARTER STAGE
  hme_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (beat_leave | word_ready),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      word_ready <= 1'b0;
    end else begin
      word_ready <= beat_leave & beat_number[0];
    end
  end

  always_ff @(posedge stage_clk) begin
    if (beat_leave && !beat_number[0]) begin
      half_even <= half_row;
    end

    if (beat_leave && beat_number[0]) begin
      half_odd <= half_row;
      quarter_index <= beat_number[5:1];
      band_address <= {beat_number[5:4] == 2'd2, beat_slot[0], quarter_base + {4'b0000, beat_number[5:4]}};
    end

    for (int row = 0; row < 7; row++) begin
      if (word_ready && !band_end && quarter_index[2:0] == 3'(row)) begin
        band_rows[row] <= quarter_row;
      end
    end
  end

  // QUARTER ROWS AND BANDS
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_quarter_pixel
    assign quarter_row[8*pixel +: 8] = mean4(half_even[16*pixel +: 8],
                                             half_even[16*pixel + 8 +: 8],
                                             half_odd[16*pixel +: 8],
                                             half_odd[16*pixel + 8 +: 8]);
  end

  assign band_end = (quarter_index[2:0] == 3'd7) | (quarter_index == 5'd19);

  // Band 2 holds quarter rows 16 to 19 only, so its upper half is written as zero.
  assign band_word = quarter_index[4]
                   ? {128'd0, quarter_row, band_rows[2], band_rows[1], band_rows[0]}
                   : {quarter_row, band_rows[6], band_rows[5], band_rows[4], band_rows[3],
                      band_rows[2], band_rows[1], band_rows[0]};

  assign quarter_head_busy = quarter_busy[quarter_head_address[6]];

  hme_write_buffer #(
    .WIDTH         (256),
    .ADDRESS_WIDTH (8),
    .DEPTH         (1),
    .AGE_LIMIT     (QUARTER_AGE_LIMIT)
  ) u_quarter_buffer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .push          (word_ready & band_end),
    .push_address  (band_address),
    .push_data     (band_word),
    .busy          (quarter_head_busy),
    .write         (quarter_head_write),
    .write_address (quarter_head_address),
    .write_data    (quarter_head_data),
    .pending       (quarter_pending),
    .full_next     (quarter_full_next)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_quarter
    assign quarter_write[bank] = quarter_head_write & (quarter_head_address[6] == 1'(bank));
    assign quarter_write_address[bank] = quarter_head_address[5:0];
    assign quarter_write_data[bank] = quarter_head_data;
  end

  assign strip_done = quarter_head_write & quarter_head_address[7];

  // DRAINED
  assign idle = ~(|full_pending) & ~(|half_pending) & ~quarter_pending & ~word_ready & ~beat_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(s_ref_tready && beat_valid && !beat_leave))
        else $error("strip beat offered while the port register is held");
    end
  end

endmodule
