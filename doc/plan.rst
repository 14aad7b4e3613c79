Lhotse-HME specification
========================

Lhotse-HME is the hierarchical motion-estimation lookahead engine of the 8K
encoder. For every 16x16 luma block of a frame it returns one full-pel motion
vector, an inter cost, an intra cost with its mode, and the block index. The
SoC has one engine. It is a single flat block, ``lhotse_hme``, in ASAP7 at
1.0625 GHz (0.941 ns) at the SS corner (0.63 V, 100 C), with twelve SRAM
macros and its own supply bumps.

The search runs on three levels of a luma pyramid. A full search over a
quarter-resolution window finds four candidate vectors. A refinement at half
resolution around those four and the vector of the block above keeps two. A
refinement at full resolution around those two and the left neighbor's final
vector picks the winner, whose Hadamard cost is compared against three intra
predictions.

Sizing and block interval
-------------------------

The coarse search scores LANES 4x4 candidates a cycle. The block interval is
T = ceil(561 / LANES) + 9 cycles. The plan allowed LANES from 8 to 10 and asked
for the value that comes nearest 50,000 placed cells. The cell estimate by
unit was above 50,000 at every lane count (about 63,000 at 8 lanes), so we use
the fewest lanes:

.. list-table::
   :header-rows: 1

   * - parameter
     - value
   * - LANES
     - 8
   * - block interval T
     - 80 cycles (ceil(561 / 8) + 9)
   * - throughput at 1.0625 GHz
     - 13.28 million blocks/s, 8K (129,600 blocks) at 102 frames/s
   * - latency L
     - 312 cycles from the block's last input beat to its result
   * - latency limit
     - 4T + 8 = 328 cycles

At 80 cycles every pipeline stage fits in one interval, so the memory
schedule below is the same in every interval.

The trial synthesis (run table, trial synthesis) counts 182,460 cells and
29,711 flip-flops at 8 lanes, so 8 is also the lane count nearest the plan.
The planned size is corrected to about 185,000 cells. The region, window and
cache registers with their multiplexers, the five SAD arrays and the SATD unit
make up most of it. No function was cut to reach a size.

Frame, strips and blocks
------------------------

A frame is W by H blocks of 16x16 pixels, with 3 <= W <= 480 and
1 <= H <= 270. Block n of a frame is at column bx = n mod W and row
by = n div W. Its result carries n (17 bits) as the block index.

Current luma arrives on ``s_cur`` as one 17-beat packet a block. Beat 0 holds
the 16 pixels directly above the block (row 16 by - 1, as the scaler supplies
it, padded at the top of the frame). Beats 1 to 16 hold rows 0 to 15. Pixel i
of a beat is ``tdata[8i+7:8i]``. ``tuser`` is low on every beat of a block
packet and ``tlast`` is high on beat 16.

Reference luma arrives on ``s_ref`` as one strip a block. Strip m of a frame
belongs to the block position of block m. It is 16 pixels wide (x from 16 bx to
16 bx + 15) and 80 rows tall (y from 16 by - 32 to 16 by + 47), padded by the
fetch unit above and below the frame. Beat k (0 to 39) holds row 2k in bytes 0
to 15 and row 2k + 1 in bytes 16 to 31, and ``tlast`` is high on beat 39.

Strips follow raster order across rows. A frame opens with a prologue of
strips 0 to 3, and block n then brings strip n + 4, so the last four blocks of
a frame bring none. A frame of N = W H blocks has exactly N strips.

Block packets and strips are delimited by count, 17 and 40 beats. A ``tlast``
on any other of their beats, or none on beat 16 or 39, sets STATUS[4] and
changes nothing else.

The search window of a block is nine strips, its own and four on each side
(x from -64 to +79 and y from -32 to +47 in full pels from the block's
corner). Strips of another block row or outside the frame never contribute,
because every vector is clamped to the frame horizontally. Vertically, vectors
may point into the padding above and below the frame, which lies inside the
strips.

Algorithm
---------

This section is bit exact. The reference model implements it and the RTL
must give the same result words.

Decimation
~~~~~~~~~~

Both pyramids use the rounded 2x2 mean. A half-level pixel is
``(a + b + c + d + 2) >> 2`` of the four full-level pixels below it, and a
quarter-level pixel is the same function of four half-level pixels. The
current block gives an 8x8 half block and a 4x4 quarter block. A strip gives
an 8-pixel by 40-row half strip and a 4-pixel by 20-row quarter strip. Half
row h of a strip comes from strip rows 2h and 2h + 1, that is from one beat.

Vector ranges and clamps
~~~~~~~~~~~~~~~~~~~~~~~~

Vectors are (x, y) displacements of the reference block from the current
block, in pixels of their level. The horizontal frame bounds at each level are

* quarter: lo_q = max(-16, -4 bx), hi_q = min(16, 4 (W - 1 - bx))
* half: lo_h = max(-32, -8 bx), hi_h = min(32, 8 (W - 1 - bx))
* full: lo_f = max(-64, -16 bx), hi_f = min(64, 16 (W - 1 - bx))

A refinement center is clamped so that every candidate around it stays inside
the range. Half-level centers are clamped to x in [lo_h + 2, hi_h - 2] and y in
[-14, 14]. Full-level centers are clamped to x in [lo_f + 1, hi_f - 1] and y in
[-31, 31]. Since W >= 3, these intervals are never empty. All candidates of a
clamped center are then inside the window, so no refinement read leaves it.

Coarse search
~~~~~~~~~~~~~

The coarse search scores the 561 quarter-level candidates dx from -16 to 16
and dy from -8 to 8 in raster order, with candidate index
k = (dy + 8) 33 + (dx + 16). The cost is the 4x4 sum of absolute differences
(SAD, at most 4080). A candidate is scored only if it is valid:

* abs(dx) <= range_x and abs(dy) <= range_y (the block's search range), and
* lo_q <= dx <= hi_q.

The search keeps the four best candidates, ordered by (SAD, k). Before the
first candidate the four entries hold SAD 8191 and vector (0, 0), so a block
with fewer than four valid candidates keeps some of these entries. The
candidate (0, 0) is always valid.

Half-level refinement
~~~~~~~~~~~~~~~~~~~~~

The five centers, in evaluation order, are:

1. the final vector of the block above, halved (each component shifted right
   arithmetically by one), or (0, 0) when by = 0;
2. to 5. the four coarse vectors, doubled.

Each center is clamped as above. Around each, the 25 offsets ox, oy in
[-2, 2] are scored in snake order: rows oy = -2 to 2, and within a row ox
runs from -2 to 2 when oy + 2 is even and from 2 to -2 when it is odd. The
cost is the 8x8 SAD (at most 16,320). With evaluation number
e = 25 c + s (center c from 0 to 4, snake step s), the refinement keeps the
first two of all 125 evaluations ordered by (SAD, e). The two may be the same
vector when centers coincide.

Full-level refinement
~~~~~~~~~~~~~~~~~~~~~

The three centers, in evaluation order, are the two half-level results
doubled, then the left neighbor's final vector ((0, 0) when bx = 0). Each is
clamped as above. Around each, the 9 offsets in [-1, 1] are scored in snake
order (oy = -1: ox -1, 0, 1; oy = 0: ox 1, 0, -1; oy = 1: ox -1, 0, 1). The
cost is the 16x16 SAD (at most 65,280). The final vector is the first of the
27 evaluations ordered by (SAD, e), e = 9 c + s.

Costs
~~~~~

For a 4x4 residual D, let M = H D H with H the 4x4 Hadamard matrix
(rows 1 1 1 1, 1 -1 1 -1, 1 1 -1 -1, 1 -1 -1 1). SATD4 is the sum of the
absolute values of M. The SATD of a 16x16 residual is the sum of its sixteen
SATD4 values, shifted right by one.

The inter cost is the SATD of the current block minus the reference block at
the final vector, plus lambda times the vector bits, saturated at 32,767. The
vector bits are b(x) + b(y), where b(v) = 2 floor(log2(u + 1)) + 1 with
u = 2v - 1 for v > 0 and u = -2v otherwise (the signed Exp-Golomb length).

The intra cost is the smallest SATD of the current block against three
predictions, saturated at 32,767. A is the row above (beat 0 of the packet).
L is the left column, pixel 15 of rows 0 to 15 of block n - 1, and is used only
when bx > 0.

.. list-table::
   :header-rows: 1

   * - mode
     - code
     - prediction for bx > 0
     - prediction for bx = 0
   * - DC
     - 0
     - (sum A + sum L + 16) >> 5
     - (sum A + 8) >> 4
   * - horizontal
     - 1
     - P[y][x] = L[y]
     - 128
   * - vertical
     - 2
     - P[y][x] = A[x]
     - P[y][x] = A[x]

Ties go to the lower mode code.

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - final vector x, full pels, two's complement (-64 to 64)
   * - 14:8
     - final vector y, two's complement (-32 to 32)
   * - 29:15
     - inter cost
   * - 44:30
     - intra cost
   * - 46:45
     - intra mode
   * - 63:47
     - block index n

Configuration
-------------

A configuration packet has ``tuser`` high on every beat. Each beat is one
register access: ``tdata[31:24]`` is the address and ``tdata[23:0]`` the write
data. The other bits and ``tlast`` are ignored. The registers, with their
reset values, are:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - fields
     - reset
     - takes effect
   * - 0x00
     - FRAME_SIZE
     - width [8:0], height [20:12]
     - 480 x 270
     - at the next frame start; accepted only between frames
   * - 0x01
     - SEARCH_RANGE
     - range_x [4:0], range_y [11:8], read back as written. Above 16 and 8 the search uses 16 and 8.
     - 16, 8
     - for each block whose first beat is accepted after the write
   * - 0x02
     - LAMBDA
     - lambda [7:0]
     - 4
     - for each block whose first beat is accepted after the write
   * - 0x03
     - BIST
     - write: start when data[0] is 1, and between frames a write with data[0] = 0 has no effect. read: fail per macro [11:0], done [12], running [13], pass [14]
     - 0
     - accepted only between frames
   * - 0x04
     - READBACK
     - write: data[7:0] is the address to read back
     - (reads 0)
     - immediately
   * - 0x05
     - STATUS
     - frame size rejected [0], write refused in frame [1], frame open [2], BIST running [3], tlast misplaced [4]
     - 0
     - read only
   * - 0x06
     - PARAMS
     - LANES [3:0], T [11:4], L [20:12]
     - 8, 80, 312
     - read only

Between frames, a FRAME_SIZE write with width outside 3 to 480 or height
outside 1 to 270 is rejected and sets STATUS[0], and an accepted FRAME_SIZE
write clears it. A FRAME_SIZE or BIST write while a frame is open is refused,
has no effect and sets STATUS[1]. In an open frame the size is not checked
and STATUS[0] does not change. STATUS[1] and STATUS[4] stay set until reset.
Unused register bits and unknown addresses read 0.

A READBACK write returns, two cycles after its beat is accepted, one word on
``m_cfg_data`` (``m_cfg_valid`` high for one cycle) holding the address in
bits [31:24] and the register in bits [23:0], as it stands after every earlier
beat. Readback words leave in request order, and never collide with results,
which have their own port.

Frames and the sequencer
------------------------

The engine is between frames after reset, after a BIST run and once the last
block of a frame has started. While between frames, ``s_ref_tready`` is low.
The first block beat (``tuser`` low) accepted between frames opens a frame with
the current FRAME_SIZE and makes it block 0. Frame-size and BIST packets are
therefore taken only ahead of block 0's first beat, and the next frame's
prologue can never overtake them.

Blocks start on a free-running grid of period T. The grid phase p counts 0 to
79 and is 0 at the fourth rising edge of ``clk`` after ``rst_n`` rises. Block
n starts in the cycle at p = 0 in which the 17th beat of its packet is
accepted. ``s_cur_tready`` is offered for that beat only at p = 0 and only if
these hold:

* beats 0 to 15 of the packet are in and written,
* the last beat of strip min(n + 4, N - 1) of the frame was accepted at least
  4 cycles before that p = 0, which leaves time to write its quarter level.

A block whose last beat is not presented at p = 0 waits a whole interval. The
17th beat is thus always the block's last input beat, the result leaves
exactly L cycles after it, and consecutive starts are multiples of T apart, so
every stage meets the memory schedule below whatever the input timing.

Beats 0 to 15 of block n are taken only after block n - 1 has started, at
p = 40 to 79, 0 and 1, and not in the cycle after a beat that completes a
half-level row. A beat that completes a half-level row is not taken at p = 1.
Every write request comes from a register, so a row reaches C in the cycle
after its beat and a half row two cycles after the beat that completes it.
The writes then fall at p = 41 to 79 and 0 to 2, where the current memory is
free (see below). Lambda and the search range are latched with beat 0.

Strip m (counted across frames, for its slot) is taken only after the block
that is five blocks earlier has started, which frees its slot in every
memory. Its beats are taken while the write buffers of the three reference
memories have room.

The last four blocks of a frame need no strip. Once block N - 1 has started,
the engine is between frames again, and the next frame may begin while the
last blocks are still in the pipeline, since each block carries its own frame
size.

Pipeline
--------

Times t are in cycles from the acceptance of the block's 17th beat (t = 0).

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - window
     - memory accesses
     - result
   * - S0
     - input and decimator
     - before t = 0
     - writes C, F, H, Q
     - block start pulse and quarter block at t = 1
   * - S1
     - coarse search
     - 1 to 90
     - reads Q at t = 1 to 79
     - best four at t = 90
   * - S2
     - half refinement
     - 76 to 170
     - reads R at t = 76, H at t = 80 to 159, C at t = 99 to 102
     - best two at t = 170
   * - S3
     - full refinement
     - 163 to 280
     - reads C at t = 163 to 178, F at t = 170 to 249
     - final vector at t = 250, reference rows at t = 265 to 280
   * - S4
     - SATD and result
     - 250 to 312
     - reads C at t = 263 to 279, writes R at t = 300
     - result on the east port at t = 312

The coarse search holds a five-row by 36-pixel window of quarter-level rows.
Each cycle it scores 8 consecutive candidates and rotates the rows by 8
pixels, so every lane reads fixed positions. Lanes past a row wrap read the
next four rows at a position three pixels on, which is a 2:1 select. Quarter
words are read ahead into a word cache of two sets of nine words.

The half refinement has one 12x12 load buffer, filled from H, and one scan
buffer under its 128-pixel SAD array. Each center is copied from the load
buffer to the scan buffer in one cycle, so the next center loads while this
one is scored. The scan buffer is a 144-pixel chain that steps by 2 or 9
places, which keeps every array input on a fixed position. The above block's
center loads first, while the coarse search finishes. A pair of candidates
may come from two centers, so the 125 candidates take 63 cycles. This
replaces the plan's two alternating region buffers, which gave the same
schedule for about 6,000 more cells.

The full refinement has three 18x18 region buffers in rotation. The next
block's first center loads into the buffer of the worse of this block's first
two centers, its second into the remaining buffer that does not hold the
winner, and its third into the winner's buffer once the winner's rows have
been handed to S4 (t = 265 to 280). A region buffer only rotates up by one row
and is loaded from the bottom, one region row a cycle from up to three F
banks. Sideways steps between candidates move the current block instead,
inside an 18-column frame, and the array scores 8 rows of 18 pixels with the
two unused columns masked. The current block sits in two 8-row halves with
their own clock gates, so the next block's current rows can enter while this
block's last candidates are scored. F is read at t = 173 to 226, one center
each 18 cycles, and the array scores at t = 192 to 245.

The left neighbor's final vector is a loop from S3 of one block to S3 of the
next, which pipelining can't remove. Block n - 1 has its final vector at its
own t = 250, that is at t = 170 of block n, and block n loads its third center
from about t = 206, so the loop has about 36 cycles of slack.

The vector of the block above is read from R at t = 76. It was written at
t = 300 of that block, at least W T = 240 cycles earlier, so it is always in
place (R8). This is why a frame is at least 3 blocks wide.

Memories
--------

Each macro sits behind a wrapper that also carries the BIST multiplexer. The
fakeram models have no write mask, so every write is a whole word, and a
single port serves one read or one write a cycle. Read data appears in the
cycle after the read and is valid for that cycle only.

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - word
     - bank and address
   * - F, full-level window
     - 4 x fakeram_256x128
     - one 16-pixel row of one strip
     - row r of slot s: bank (r + s) mod 4, address 20 s + (r div 4)
   * - H, half-level window
     - 2 x fakeram_256x128
     - half rows 2w and 2w + 1 of one half strip (bits 63:0 and 127:64)
     - word w of slot s: bank (w + s) mod 2, address 10 s + (w div 2)
   * - Q, quarter-level window
     - 2 x fakeram7_64x256
     - quarter rows 8g to 8g + 7 of one quarter strip, row j in bits 32j + 31 to 32j (band 2 holds rows 16 to 19, upper half zero)
     - band g of slot s: bank s mod 2, address 3 (s div 2) + g
   * - C, current blocks
     - 2 x fakeram7_128x64
     - 8 pixels
     - record c (0 to 4) at address 21 c + k: k = 0 to 15 full row k (bank 0 pixels 0 to 7, bank 1 pixels 8 to 15), k = 16 the row above, k = 17 to 20 half rows k - 17 (bank 0) and k - 13 (bank 1)
   * - R, row above
     - 2 x fakeram_256x64
     - the result word of one block
     - column bx: bank bx mod 2, address bx div 2

A strip with global number m (counted from reset or the last BIST) uses slot
m mod 12 in F, H and Q. A block with global number j uses C record j mod 5.
The slot rules hold every live entry: strip m overwrites strip m - 12, whose
last reader is S3 of block m - 8, which ends before block m - 5 starts.

Port schedule per interval
~~~~~~~~~~~~~~~~~~~~~~~~~~

Phases p = t mod 80. Reads of the search stages have fixed times. Writes from
the strip path wait in small buffers and take any cycle in which their bank is
not read, and ``s_ref_tready`` falls while a buffer is full.

.. list-table::
   :header-rows: 1

   * - memory
     - reads (per bank, worst case)
     - writes (per bank)
     - total of 80
   * - F
     - S3, 3 regions of 18 rows, each row 2 or 3 words: up to 14 per region, 42
     - 20 (40 beats, two rows each)
     - 62
   * - H
     - S2, 5 regions of up to 7 x 3 words: 53
     - 10
     - 63
   * - Q
     - S1, 3 bands of 9 strips: 14
     - 2 (3 per strip)
     - 16
   * - C
     - S2 4, S3 16, S4 17 (both banks together, at p = 19 to 22, 3 to 18 and 23 to 39)
     - 17 beats and 8 half rows
     - 62
   * - R
     - 1 (p = 76)
     - 1 (p = 60)
     - 2

Activity at full rate
~~~~~~~~~~~~~~~~~~~~~

Power and IR drop are judged on the workload run, so we count how often each
array and macro works in it. A unit is busy in a cycle as follows:

* The coarse lanes are busy in a cycle in which they score a group of 8
  candidate positions (``search_active``). Positions outside the block's
  range or the frame are scored as well and only dropped by the best-four
  selection, so they count.
* The half-level array is busy when either of its two 64-pixel lanes takes a
  candidate (``in_valid`` of ``u_sad0`` or ``u_sad1``).
* The full-level array is busy when it takes one 8-row half of a candidate
  (``valid`` of ``u_sad``).
* The SATD unit is busy while any of its stages loads, from the first row
  into its first adder level to the last accumulation (t = 264 to 286).
* A macro is busy when its chip enable (``ce_in``) is high, for a read or a
  write.

The planned share is that of one interval of 80 cycles, from the pipeline
table and the port schedule, and for a memory it is the mean over its banks.

Power is taken over a window of the workload run in which the pipeline is
full. The bench finds the longest run of blocks f to g that start exactly one
interval apart. From the result of block f to the result of block g - 3 only
these blocks are in flight, so every unit repeats one interval's work there.
The bench prints the window's bounds as ``power_from_ns`` and
``power_to_ns``, and the sign-off power check and the IR maps take their
activity from it. In the workload run (two 12x3 frames of noise texture) the
window is blocks 0 to 35 of the first frame, 2,560 cycles (32 intervals) from
607.4 to 3,016.4 ns. The measured share below counts the enables above in that
window (``make sim RUN="+test=workload +case=workload"`` at f344f36).

.. list-table::
   :header-rows: 1

   * - unit
     - work per block
     - planned share of an interval
     - measured share of the window
   * - coarse lanes
     - 71 cycles
     - 88.8%
     - 88.8%
   * - half-level array
     - 63 cycles
     - 78.8%
     - 78.8%
   * - full-level array
     - 54 cycles
     - 67.5%
     - 67.5%
   * - SATD unit
     - 23 cycles
     - 28.8%
     - 28.8%
   * - F0, F1, F2, F3
     - 108 to 162 reads, 80 writes
     - 58.8% to 75.6%
     - 69.9%, 69.3%, 69.3%, 69.9%
   * - H0, H1
     - 60 to 105 reads, 20 writes
     - 50.0% to 78.1%
     - 58.2%, 58.2%
   * - Q0, Q1
     - 27 reads, 3 writes
     - 18.8%
     - 18.4%, 18.5%
   * - C0, C1
     - 37 reads on both banks, 21 writes on each
     - 72.5%
     - 72.5%, 72.5%
   * - R0, R1
     - 1 read, 1 write
     - 1.25%
     - 1.1%, 1.1%

The arrays match the schedule exactly. The memories lie inside their planned
ranges, and Q and C within 0.4 points of their planned shares. R is lower
than planned because the top row of a frame reads nothing from it.

Several units are idle by the schedule:

* The F banks are free for at least 78 of their 320 bank cycles in every
  interval. A block reads 54 region rows of 2 or 3 words, three only when the
  region starts in the last column of a strip, and its strip writes 80 words,
  at most 242 bank cycles. This traffic is fixed per block. At 10 lanes
  (T = 66) it would fill 242 of 264 bank cycles, and at 8 lanes the 14 cycles
  that each bank gains per interval stay free.
* The coarse lanes wait 9 cycles of every interval, the margin in
  T = ceil(561 / 8) + 9.
* The SATD unit takes one row a cycle, so it works 23 cycles of 80.
* Q carries only the 27 quarter words of the coarse search and 3 words of a
  strip, and R one read and one write a block.

Note that the port schedule counts all eight half rows of a block against
each C bank, while each bank takes four of them, so a C bank is planned at 58
of 80 cycles and not 62.

Reset
-----

``rst_n`` is asynchronous and active low. It passes the two-stage synchronizer
and a registered distribution stage, and every register then has a
synchronous reset or none, because the ASAP7 scan flip-flops have no
asynchronous reset. In test mode the synchronized reset is held inactive.

The minimum reset is 4 cycles of ``clk`` with ``rst_n`` low. The reset acts
from the third rising edge at which ``rst_n`` is low, once it has passed the
synchronizer. From then until the units leave reset, ``s_cur_tready``,
``s_ref_tready``, ``m_res_valid`` and ``m_cfg_valid`` are low, so no port
accepts or delivers a transfer while the logic behind it is in reset. A beat
taken at the first two edges is dropped with the rest, while results and
readbacks due at the first two edges still leave. After ``rst_n`` rises,
``tready`` can rise at the earliest at the fourth edge.
The reset drops every other block in flight with no result, aborts a BIST
run, returns the registers to their reset values, restarts the grid and the
strip and block counters, and leaves the engine between frames. The
memory contents are kept but are never read before they are written again.

Memory BIST
-----------

A BIST write between frames starts a March C- test
({w0} up {r0 w1} up {r1 w0} down {r0 w1} down {r1 w0} {r0}, solid
backgrounds) on all twelve macros in parallel, each over its own depth and
width. The write is taken when it arrives. The test waits until the last block
in flight has left, then runs for 10 times 256 cycles plus a few. Both
``tready`` signals stay low from the BIST beat to the end of the test. The
result stands in the BIST register with one fail bit a macro, in the order F0
to F3, H0, H1, Q0, Q1, C0, C1, R0, R1. The memory contents are undefined
afterwards, so both streams start again at a frame start.

Clocks and modes
----------------

There is one clock port. The SoC's clock controller selects the PLL clock or
the tester's shift clock ahead of ``clk``, so the shift clock is only another
frequency on the same tree.

.. list-table::
   :header-rows: 1

   * - mode
     - SDC clock
     - period
     - case analysis
   * - func
     - clk
     - 0.941 ns
     - test_mode 0, scan_en 0
   * - shift
     - scan_clk
     - 10 ns
     - test_mode 1, scan_en 1
   * - capture
     - clk
     - 0.941 ns
     - test_mode 1, scan_en 0

The SRAM macros have only a typical timing view, which is used at every corner
with a derate of 10% early and late. This 10% is the sign-off rule for
instances with only a typical view.

Clock gates sit behind ``hme_clock_gate`` (an ICG cell), one per stage and
register group, with the test enable on ``scan_en`` so that every register
shifts. Full scan uses 16 chains of equal length, stitched after the clock
tree by clock group and then from west to east, and no chain ends on the
synchronizer's first stage.

Scan and clock tree
~~~~~~~~~~~~~~~~~~~

Every flip-flop is a scan flop (SDFH, which has only QN, so a chain inverts
at each flop). The chains are stitched after the clock tree, by clock group
first and place second, so that a shift path leaves its clock group only
where the chain passes to the next group. The groups (the nets at the
registers' clock pins) are ordered by their middle from north to south and
cut into 16 bands of equal flop count, and chain k takes band k from the
north, since ``scan_in[k]`` and ``scan_out[k]`` are placed in that order.
Within a band the chain runs west to east from group to group. Chains hold
1,886 or 1,887 flops, and every scan port gets a BUFx4 at its pin.

Before the tree is built, each clock gate is copied into compact register
groups of at most 32 registers within 30 um, each copy at its group's middle
and on the gate's enable, test enable and clock, so that every gated subtree
is one leaf deep. The enables, which now reach up to 150 gate copies, are
repaired before the tree.

The tree is built with LVT buffers (x4, x8 and x12) and is estimated on M5,
whose resistance per micron is a third of the platform's clock default. The
tree builder balances the gates' subtrees against the free registers only
coarsely, so we remove its own latency buffers and add chains of BUFx4 ahead
of each clock gate whose registers all arrive early, and then on each leaf
that still does, up to the 95th percentile of the leaf means. The macros
leave the clock net while the tree is built. Each then gets a BUFx8 of its
own at its clock pin, fed from the net that feeds the register leaf nearest
it. The balancing brings the Q, C and R macros to the registers' arrival and
the F and H macros (256x128) to 50 ps before it, because a full-level read
runs from the macro's clock to a region register in one cycle. The offset
costs the same 50 ps on the paths into those macros and gives it to their
hold. Hold repair may use the HB delay cells; nothing else does.

Repair and ECO
~~~~~~~~~~~~~~

Setup is repaired on the worst 5% of the failing ends after the tree and
again on the global routes, where slew, capacitance and hold are repaired as
well. After detailed routing, the ECO stage extracts the layout and repairs
setup on every failing end by threshold-voltage swaps first. The R, L and SL
flavours of a cell have the same pins, so no net is routed again, and that
step fails if any instance changed more than its flavour. A second step
loads the typical corner as well, sets the port budgets again from the mean
clock arrival on the extracted wires, and repairs what is left by flavour
swaps alone, on clock cells as well as data cells. For each end under zero
it tries the data cells of the worst path and the six clock cells nearest
each register, on one side of the pair only: an earlier launch clock, a
later capture clock or faster data for setup, the reverse for hold. A swap
is kept when the negative slack of setup and hold over all three corners
falls, no worst slack goes further below zero and no slew limit is newly
broken. The clock cells that feed the pins of the port budgets are left
alone. No cell is added after detailed routing, because the router's first
three passes on a routed database visit every tile of the die and need more
memory than the machine has.

Floorplan
---------

The core is a 1.8:1 rectangle, long axis west to east, at 52% starting
utilization: core area = (standard-cell area + 13,666 um2 of macros) / 0.52.
With the synthesized standard-cell area of about 24,000 um2 this gives a core
of 361.044 by 200.34 um (72,333 um2). The outline is fixed at RTL freeze, and
the flow now sets the die and core directly (``DIE_AREA`` and ``CORE_AREA``),
so that a change in synthesis no longer moves them. The floorplan checks still
hold the placed design to within 4 points of the planned 52%:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die width
     - 363.072 um
   * - die height
     - 202.612 um
   * - die area
     - 73,562.7 um2
   * - core
     - (1.026, 1.08) to (362.07, 201.42) um

Inputs enter on the west edge and outputs leave on the east edge, grouped by
interface in bus order. The data flow runs west to east and each memory sits
at the edge beside the unit that reads it.

.. list-table::
   :header-rows: 1

   * - x range (fraction of the width)
     - north edge
     - middle
     - south edge
   * - 0 to 0.14
     -
     - input, decoder, decimator, BIST
     -
   * - 0.14 to 0.40
     - Q0, C0, C1
     - coarse search
     - Q1, R0, R1
   * - 0.40 to 0.56
     - H0, H1, pins facing
     - half refinement
     -
   * - 0.56 to 0.87
     -
     - full refinement
     - F0 to F3, two facing pairs
   * - 0.87 to 1
     -
     - SATD, result, outputs
     -

Signals route on M2 to M7, and M8 and M9 carry only the supply mesh, which is
fed from VDD and VSS bumps alternating on a 50 um grid from (25, 25) um.

RTL freeze
----------

The RTL was frozen at commit 72f9bc2, and the outline above is fixed with
it. After that, ``rtl/`` changes only where a sign-off report of the routed
design shows that the mapped netlist cannot match the RTL, or that a path
misses setup by more than sizing and placement can recover, in which case the
logic is restructured without changing what any port sees. Each such change
is listed below with its reason, and the bench, coverage and mutant runs are
repeated on it. The outline does not change with them. Any other change to
the RTL is made as an ECO: a patch in ``eco/`` applied to a copy, with a
script on the frozen database and a sign-off configuration of its own.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - commit
     - report
     - change
   * - 5a53f59
     - The rtl check of the sign-off run of commit 9e4eea4 found 31 next
       states that differ from the RTL. Bits 0 to 2 of the half-level bounds
       (``u_half`` pending and active low and high) take one value at every
       load and have no reset, so synthesis kept them as constants while the
       RTL starts them unknown.
     - Only bits 6 to 3 of each bound are stored. The low bits are constant
       (010 for a low bound, 110 for a high bound).
   * - e31eea7
     - The four-state reset simulation of the final netlist of commit 9e4eea4
       left ``s_ref_tready`` unknown after reset. Bits 3 and 4 of the strip
       beat counter stayed unknown, because their mapped next-state logic
       took the register's own output on two paths that met in one gate.
     - The counter's next state passes through ``hme_reset_gate``, two-input
       AND cells of the kit with the inverted reset, so the reset is the last
       gate after mapping. The register keeps its synchronous reset and its
       scan flop.
   * - ee9c812
     - The sign-off run on the routed database of commit 7f48591 missed
       setup by 76.0 ps at SS on 57 ends of the full-level compare
       (``best_sad``, ``best_vector``, ``final_vector``). The select of each
       came through the 16-bit sum of the candidate's two halves and then the
       compare with the best cost.
     - The first half's cycle also registers the best cost less the first
       half (``sad_margin``), and the second half is compared with it, so
       the sum feeds only the data of ``best_sad``. The best cost is written
       only on a second half, so it is the same in both cycles. A bench
       assertion holds the early compare to the sum on every candidate.
