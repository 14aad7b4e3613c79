Lhotse-HME interface
====================

This note gives what is seen at the ports and registers of ``lhotse_hme``,
fully enough to verify the block from outside. The algorithm, the sizes and
the memory schedule are in the specification (Lhotse-HME specification). All
ports are synchronous to ``clk`` except ``rst_n``. Transfers on the two input
streams follow the AXI4-Stream handshake: a beat moves on a rising edge of
``clk`` with ``tvalid`` and ``tready`` both high, and the source holds a beat
until it moves. Both ``tready`` outputs come from registers and never depend on
``tvalid`` in the same cycle.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - clk
     - in
     - 1
     - west
     - core clock in functional and capture mode, shift clock in shift mode
   * - rst_n
     - in
     - 1
     - west
     - asynchronous reset, active low, synchronized inside
   * - s_cur_tdata
     - in
     - 128
     - west
     - current luma, 16 pixels a beat, or one register access
   * - s_cur_tvalid, s_cur_tlast, s_cur_tuser
     - in
     - 1 each
     - west
     - ``tuser`` high marks a configuration beat
   * - s_cur_tready
     - out
     - 1
     - west
     - registered
   * - s_ref_tdata
     - in
     - 256
     - west
     - reference luma, two 16-pixel strip rows a beat
   * - s_ref_tvalid, s_ref_tlast
     - in
     - 1 each
     - west
     - ``tlast`` on beat 39 of a strip
   * - s_ref_tready
     - out
     - 1
     - west
     - registered
   * - m_res_valid, m_res_data
     - out
     - 1, 64
     - east
     - one result word per block, valid for one cycle, no back-pressure
   * - m_cfg_valid, m_cfg_data
     - out
     - 1, 32
     - east
     - one readback word per request, valid for one cycle, no back-pressure
   * - scan_en, test_mode
     - in
     - 1 each
     - west
     - held low in functional mode
   * - scan_in
     - in
     - 16
     - west
     - one per scan chain
   * - scan_out
     - out
     - 16
     - east
     - one per scan chain

Current stream
--------------

A block packet is 17 beats with ``tuser`` low: beat 0 is the row above the
block and beats 1 to 16 are rows 0 to 15, pixel i in ``tdata[8i+7:8i]``, and
``tlast`` is high on beat 16. A configuration beat has ``tuser`` high and
carries one register access, the address in ``tdata[31:24]`` and the data in
``tdata[23:0]``. Configuration beats may stand between block packets, alone or
in groups, and ``tlast`` on them is ignored.

``s_cur_tready`` is high only in these cycles:

* for beats 0 to 15 of block n and for configuration beats, in grid phases 40
  to 79, 0 and 1, once block n - 1 has started, except in the cycle after a
  beat that completes a half-level row, and at phase 1 only when the next block
  beat would not complete one;
* for beat 16 of block n, at grid phase 0 only, once beats 0 to 15 are in and
  the last beat of strip min(n + 4, N - 1) of the frame was accepted at least
  4 cycles before that phase 0.

The grid phase counts 0 to 79 and is 0 at the fourth rising edge of ``clk``
after ``rst_n`` rises. Between frames the first rule applies to every beat. A
beat 16 that is not presented at phase 0 waits for the next phase 0.

Reference stream
----------------

A strip is 40 beats, rows 2k and 2k + 1 of the strip in bytes 0 to 15 and 16
to 31 of beat k, and ``tlast`` on beat 39. ``s_ref_tready`` is low between
frames, low until the block five blocks before the strip (counted across
frames) has started, and low in cycles where an internal write buffer of the
reference memories is full. Within a frame of N blocks exactly N strips are
taken.

Strip m can be taken from the second cycle after block m - 5 starts (grid
phase 2) and must be complete 4 cycles before the phase 0 of block m - 4.
While the full-level memory (F) is read, ``s_ref_tready`` is low in about half
the cycles of phases 14 to 67, so the fetch unit must offer a beat on every
cycle from grid phase 2 until the strip is complete to hold T = 80.

Block packets and strips are delimited by count, 17 and 40 beats. A ``tlast``
on any other of their beats, or none on beat 16 or 39, sets STATUS[4] and
changes nothing else.

Results
-------

``m_res_valid`` is high for one cycle exactly L = 312 cycles after the
acceptance of the block's beat 16, and results leave in block order.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - vector x, full pels, two's complement
   * - 14:8
     - vector y, full pels, two's complement
   * - 29:15
     - inter cost, saturated at 32,767
   * - 44:30
     - intra cost, saturated at 32,767
   * - 46:45
     - intra mode (0 DC, 1 horizontal, 2 vertical)
   * - 63:47
     - block index in the frame

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x00
     - FRAME_SIZE
     - read, write between frames
     - width [8:0] (3 to 480), height [20:12] (1 to 270)
     - 480, 270
   * - 0x01
     - SEARCH_RANGE
     - read, write
     - range_x [4:0], range_y [11:8], read back as written. Above 16 and 8 the search uses 16 and 8.
     - 16, 8
   * - 0x02
     - LAMBDA
     - read, write
     - lambda [7:0]
     - 4
   * - 0x03
     - BIST
     - read, write between frames
     - write data[0] = 1 starts, and between frames a write with data[0] = 0 has no effect; read fail [11:0], done [12], running [13], pass [14]. Running [13] reads 0 at every readback, since no beat is taken while BIST runs.
     - 0
   * - 0x04
     - READBACK
     - write
     - address to read back [7:0]
     - reads 0
   * - 0x05
     - STATUS
     - read
     - frame size rejected [0], write refused in frame [1], frame open [2], BIST running [3], tlast misplaced [4]. BIST running [3] reads 0 at every readback, since no beat is taken while BIST runs.
     - 0
   * - 0x06
     - PARAMS
     - read
     - LANES [3:0], T [11:4], L [20:12]
     - 8, 80, 312

The fail bits of BIST are in the order F0 to F3, H0, H1, Q0, Q1, C0, C1, R0,
R1. A readback word is ``{address, register[23:0]}``, given two cycles after
the READBACK beat is accepted.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a SEARCH_RANGE or LAMBDA write and blocks in flight
     - every block uses the values in force when its beat 0 is accepted; blocks already started keep theirs
   * - a FRAME_SIZE write and an open frame
     - refused, no effect, STATUS[1] set; between frames it applies to the next frame, while blocks of the previous frame finish with their own size
   * - a FRAME_SIZE write with an illegal size
     - rejected between frames, STATUS[0] set until a legal FRAME_SIZE write. In an open frame the size is not checked and STATUS[0] does not change.
   * - a BIST write and an open frame
     - refused, STATUS[1] set
   * - a BIST write between frames and blocks still in flight
     - taken; both ``tready`` go low, the test starts when the last block has left (its result still appears) and lasts about 2,600 cycles; the register then shows done and the fail bits, and both streams restart at a frame start. BIST leaves the other registers and STATUS as they were.
   * - the next frame's prologue strips and a BIST or FRAME_SIZE packet
     - the prologue is taken only after block 0's first beat, so a configuration packet ahead of block 0 always goes first
   * - a READBACK and a result in the same cycle
     - both leave, on their own ports
   * - two READBACK requests
     - answered in request order, one cycle apart at the least
   * - a READBACK after a write in the same packet
     - shows the register after the write
   * - beat 16 of a block and a late strip
     - beat 16 waits for the first phase 0 at least 4 cycles after the strip's last beat is accepted; the latency from beat 16 is always L
   * - reset and a transfer
     - the reset acts from the third rising edge at which ``rst_n`` is low; from then both ``tready`` and both output valids are low until it ends; beats taken at the first two edges and blocks already taken are dropped with no result, but results and readbacks due at the first two edges still leave; a source restarts at a frame start, and ``tready`` rises at the earliest at the fourth edge after ``rst_n`` rises

Reset
-----

``rst_n`` must stay low for at least 4 cycles of ``clk``. The reset drops
every block in flight, aborts a BIST run, returns the registers to their reset
values, clears STATUS, restarts the grid phase and the strip and block
counters, and leaves the engine between frames. A source must restart both
streams at a frame start after a reset and resend the configuration it needs.

Test mode
---------

In shift mode (``test_mode`` and ``scan_en`` high, ``scan_clk`` on ``clk``),
every register shifts from ``scan_in`` to ``scan_out`` through 16 chains. In
capture mode (``test_mode`` high, ``scan_en`` low) the registers take their
functional next state at speed. In test mode the synchronized reset is held
inactive.
