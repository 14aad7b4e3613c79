Lhotse-HME integration
======================

``lhotse_hme`` is the hierarchical motion-estimation lookahead engine of the
8K encoder. It is one flat ASAP7 block of 363.072 by 202.612 um with twelve
SRAM macros and its own supply bumps. Current luma and reference strips enter
on the west edge. For every 16x16 luma block one 64-bit word leaves on the
east edge, holding a full-pel motion vector, an inter cost, an intra cost with
its mode and the block index. It accepts a new block every 80 cycles at
1.0625 GHz and returns each result exactly 312 cycles after that block's last
input beat.

The block is not signed off. Unless another run is named, every measured
figure in these notes comes from the ``make signoff`` run at commit 9e4eea4
on a build from an empty folder (Sign-off runs, Build from an empty folder),
called the sign-off run below, and from its routed database, which is not
signed off. That run ended in SIGNOFF OPEN, and its misses are listed under
Open items. Values that the specification or the constraints set carry no
run.

Ports
-----

All signal pins are on M4, grouped by interface in bus order, 411 on the
west edge and 114 on the east edge in the hand-off pin order of the sign-off
run (9e4eea4). The full port table is in Lhotse-HME interface, Ports, and
the pin positions are under Bumps and pins.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - dir
     - width
     - protocol
   * - west
     - ``clk``
     - in
     - 1
     - core clock, or the tester's shift clock in shift mode
   * - west
     - ``rst_n``
     - in
     - 1
     - asynchronous, active low, synchronized inside
   * - west
     - ``s_cur_tdata``, ``s_cur_tvalid``, ``s_cur_tlast``, ``s_cur_tuser``
     - in
     - 128, 1, 1, 1
     - AXI4-Stream, current luma in 17-beat block packets and configuration beats marked by ``tuser``
   * - west
     - ``s_cur_tready``
     - out
     - 1
     - registered
   * - west
     - ``s_ref_tdata``, ``s_ref_tvalid``, ``s_ref_tlast``
     - in
     - 256, 1, 1
     - AXI4-Stream, reference luma in 40-beat strips
   * - west
     - ``s_ref_tready``
     - out
     - 1
     - registered
   * - east
     - ``m_res_valid``, ``m_res_data``
     - out
     - 1, 64
     - valid only, one word per block, no back-pressure
   * - east
     - ``m_cfg_valid``, ``m_cfg_data``
     - out
     - 1, 32
     - valid only, one readback word per request, no back-pressure
   * - west
     - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - low in functional mode, static in each test mode
   * - west
     - ``scan_in``
     - in
     - 16
     - one bit per scan chain
   * - east
     - ``scan_out``
     - out
     - 16
     - one bit per scan chain

A beat moves on a rising edge of ``clk`` with ``tvalid`` and ``tready`` both
high, and the source holds a beat until it moves. Both ``tready`` outputs
come from registers and never depend on ``tvalid`` in the same cycle.

Current stream
~~~~~~~~~~~~~~

A block packet is 17 beats with ``tuser`` low. Beat 0 is the row above the
block and beats 1 to 16 are rows 0 to 15, pixel i in ``tdata[8i+7:8i]``, with
``tlast`` on beat 16. Beat 16 is taken only at grid phase 0 and only once the
block's strips are in, so it is always the block's last input beat.
``s_cur_tready`` follows a fixed grid of period 80. The grid phase is 0 at the
fourth rising edge of ``clk`` after ``rst_n`` rises, and a beat 16 that misses
phase 0 waits for the next one. The rules for each beat are in Lhotse-HME
interface, Current stream.

Reference stream
~~~~~~~~~~~~~~~~

A strip is 40 beats, strip rows 2k and 2k + 1 in bytes 0 to 15 and 16 to 31
of beat k, with ``tlast`` on beat 39. A frame of N blocks takes exactly N
strips in raster order. Strips 0 to 3 are a prologue, and block n then brings
strip n + 4. ``s_ref_tready`` is low between frames, until the block five
blocks before the strip has started, and while a write buffer of the
reference memories is full (Lhotse-HME interface, Reference stream).

Strip m can be taken from the second cycle after block m - 5 starts (grid
phase 2) and must be complete 4 cycles before the phase 0 of block m - 4.
While the full-level memory (F) is read, ``s_ref_tready`` is low in about half
the cycles of phases 14 to 67, so the fetch unit must offer a beat on every
cycle from grid phase 2 until the strip is complete to hold T = 80.

Results
~~~~~~~

``m_res_valid`` is high for one cycle with the result word, in block order.
The fields are the vector x in bits 7:0, vector y in 14:8, the inter cost in
29:15, the intra cost in 44:30, the intra mode in 46:45 and the block index in
63:47 (Lhotse-HME interface, Results). The east neighbour must take every
word in its cycle, since the port has no ``tready``.

Configuration and readback
~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration beat has ``tuser`` high and carries one register access, the
address in ``tdata[31:24]`` and the data in ``tdata[23:0]``. Configuration
beats may stand between block packets, alone or in groups.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - written
   * - 0x00
     - FRAME_SIZE
     - between frames only
   * - 0x01, 0x02
     - SEARCH_RANGE, LAMBDA
     - any time, used from the next block's beat 0
   * - 0x03
     - BIST
     - between frames only
   * - 0x04
     - READBACK
     - any time
   * - 0x05, 0x06
     - STATUS, PARAMS
     - read only

A READBACK write returns ``{address, register[23:0]}`` on ``m_cfg_data`` two
cycles after its beat is accepted. Words leave in request order, at least one
cycle apart, and a readback after a write in the same packet shows the new
value. A write that is refused in a frame has no effect and sets STATUS[1].
The fields, reset values and every case of requests that meet are in
Lhotse-HME interface, Registers and Requests that meet.

Reset
-----

``rst_n`` is asynchronous and active low. It passes a two-stage synchronizer
and a registered distribution stage, and every register then has a
synchronous reset or none, because the ASAP7 scan flip-flops have no
asynchronous reset. The clock must therefore run while ``rst_n`` is low.

* ``rst_n`` must stay low for at least 4 cycles of ``clk``.
* The reset acts from the third rising edge at which ``rst_n`` is low. From
  then both ``tready`` and both output valids are low until it ends.
* Beats taken at the first two edges are dropped, and so is every block in
  flight, with no result.
* Results and readbacks due at the first two edges still leave.
* ``tready`` rises at the earliest at the fourth edge after ``rst_n`` rises.
* After a reset both sources restart at a frame start and resend the
  configuration they need.
* In test mode the synchronized reset is held inactive.

The wire from the pin to the synchronizer is bounded at 470 ps and has no
hold check. The reset is described in Lhotse-HME interface, Reset, and in
Lhotse-HME specification, Reset.

Latency and block interval
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - block interval T
     - 80 cycles, ceil(561 / 8) + 9 at 8 lanes
     - bench ``test=workload``, sign-off run (9e4eea4)
   * - latency L, from the acceptance of beat 16 to ``m_res_valid``
     - 312 cycles for every block, against a limit of 4T + 8 = 328
     - every bench run, sign-off run (9e4eea4)
   * - throughput at 1.0625 GHz
     - 13.28 million blocks/s, 8K at 102 frames/s
     - follows from T

The latency does not depend on input timing, because a block starts only at
grid phase 0 and beat 16 is taken only then. PARAMS reads back LANES 8, T 80
and L 312 (Lhotse-HME specification, Sizing and block interval).

Clocking
--------

The block has one clock port, ``clk``. The SoC's clock controller selects the
PLL clock or the tester's shift clock ahead of ``clk``, so the block contains
no clock multiplexer and the shift clock is another frequency on the same
tree. Clock gates sit inside, one ``ICGx1_ASAP7_75t_R`` per stage and
register group (116 in the final netlist of the sign-off run, 9e4eea4), with
their test enable on ``scan_en``.

The clock tree's insertion delay from the ``clk`` pin was 422.0 to 682.2 ps
at SS and 257.6 to 496.9 ps at FF over its sinks, clock gates included
(``make layout-checks`` in the sign-off run, 9e4eea4). The hand-off Liberty
models carry this latency. The port budgets below count from the mean clock
arrival at the block's own registers, not from the pin. We therefore assume
that the top-level tree delivers the neighbours' clocks at about that
arrival.

Timing budgets
--------------

The block is timed in three modes, each with its own SDC, and
``test_mode`` and ``scan_en`` are held constant in each by case analysis.
Delays are the outside part of each path, counted from the mean clock
arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - item
     - func
     - shift
     - capture
   * - clock, period
     - ``clk``, 0.941 ns
     - ``scan_clk`` on ``clk``, 10 ns
     - ``clk``, 0.941 ns
   * - ``test_mode``, ``scan_en``
     - 0, 0
     - 1, 1
     - 1, 0
   * - stream inputs (west), input delay
     - 425 ps max, 0 min
     - not timed
     - 425 ps max, 0 min
   * - ``s_cur_tready``, ``s_ref_tready``, output delay
     - 425 ps max, 0 min
     - not timed
     - 425 ps max, 0 min
   * - result and readback outputs (east), output delay
     - 375 ps max, 0 min
     - not timed
     - 375 ps max, 0 min
   * - ``scan_in``, ``scan_out``
     - not timed
     - 4.0 ns max, 0 min
     - not timed
   * - ``rst_n``
     - 470 ps to the synchronizer, no hold
     - 470 ps, no hold
     - 470 ps, no hold

The same items hold in every mode:

* Clock uncertainty is 28 ps for setup and 8 ps for hold on both clocks.
* Every input is driven by ``BUFx4_ASAP7_75t_L``.
* The ``tready`` outputs drive 6 fF (west, across a channel), and the east
  outputs and ``scan_out`` drive 3 fF (an adjacent block).
* Cells and nets are derated by 5% early and late, and the SRAM macros by
  10%, since their views are typical only (the sign-off rule for such
  instances, Lhotse-HME specification, Clocks and modes).

Setup and hold figures at SS and FF are estimates wherever a path starts or
ends at a macro, because the fakeram views are typical only and carry the 10%
derate at every corner. For comparison, the kit's LVT cells take
about 1.4 times their TT delay at SS and 0.75 times at FF (BUFx4_ASAP7_75t_L
in the kit's Liberty files).

In the sign-off run (9e4eea4) every output path met its budget in all three
modes and at every corner, with the least output setup slack 65.5 ps at SS
(``m_res_data[53]``, func and capture). The setup and hold misses of that run
are inside the block (see Open items).

What the block assumes of its neighbours
----------------------------------------

* The scaler and the fetch unit sit across a channel on the west side, and
  the mode decision sits adjacent on the east side. The budgets leave each
  neighbour 425 ps or 375 ps, so every neighbour drives the block from a
  register and captures the block's outputs in a register near its port.
* Both sources keep the AXI4-Stream rules and hold a beat until it moves.
* The east neighbour takes every result and readback word in the cycle its
  valid is high.
* The scaler supplies beat 0 of each block packet as the row above the
  block, padded at the top of the frame.
* The fetch unit supplies each strip as 80 rows, the block row's 16 with 32
  rows above and 32 below, padded above and below the frame, and sends the
  strips in raster order with the four-strip prologue.
* The fetch unit offers a strip beat on every cycle from grid phase 2 of block
  m - 5 until strip m is complete, which holds T = 80 (Reference stream above).
* Frames are 3 to 480 blocks wide and 1 to 270 blocks high. Any other
  FRAME_SIZE written between frames is rejected and sets STATUS[0]. In an
  open frame the size is not checked and STATUS[0] does not change.
* FRAME_SIZE and BIST packets are sent only between frames, that is ahead of
  block 0's first beat. In a frame they are refused and set STATUS[1].
* ``tlast`` stands on beat 16 of a block packet and beat 39 of a strip.
  Packets are delimited by count, 17 and 40 beats, so a misplaced or missing
  ``tlast`` on either stream sets STATUS[4] and changes nothing else.
* After a reset or a BIST run both streams restart at a frame start.
* ``test_mode`` and ``scan_en`` are low in functional mode.
* The clock runs while ``rst_n`` is low.
* The block draws its supply only through its own bumps, and the top routes
  nothing across it, since the abstract blocks M1 to M9 over the whole block
  (Lhotse-HME hand-off views, Abstract).

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clock
     - registers
   * - functional
     - 0
     - 0
     - PLL, 0.941 ns
     - functional next state
   * - shift
     - 1
     - 1
     - tester, 10 ns
     - shift from ``scan_in`` to ``scan_out``, every clock gate open
   * - capture
     - 1
     - 0
     - PLL at speed, 0.941 ns
     - functional next state, clock gates on their functional enables

``test_mode`` and ``scan_en`` are static within each mode, and no mode times
a change of ``scan_en``. The test controller should therefore switch it while
the clock is slow or stopped, which suits launch-on-capture patterns. In
test mode the synchronized reset is held inactive, so ``rst_n`` has no effect
and a reset state must be shifted in.

Scan chains
~~~~~~~~~~~

Every flip-flop is a scan flop (SDFH), and the macros are on no chain. The
flow stitches 16 chains after the clock tree and its balancing, by clock group
and then by place (Lhotse-HME specification, Scan and clock tree). Chain k
runs from ``scan_in[k]`` to ``scan_out[k]`` and takes the k-th band from the
north. SDFH has only a QN output, so a chain inverts at each flop and a chain
of odd length inverts as a whole. No chain ends on the reset synchronizer's
first stage.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - polarity
     - run
   * - 0, 4, 8, 12
     - 1,886
     - non-inverting
     - scan stitching and ``make gate-scan``, sign-off run (9e4eea4)
   * - the other twelve
     - 1,887
     - inverting
     - the same

The stitching step of the sign-off run reported ``scan: 30188 flops stitched
into 16 chains``, and its chain table matches the one that ``gate-scan``
traced from the final netlist.

A shift load or unload takes 1,887 cycles, the longest chain, and the next
load overlaps the unload. ``scan_in`` is sampled on the rising edge of
``clk``, and the tester gets 4.0 ns of the 10 ns shift cycle on each side.
In the sign-off run (9e4eea4) ``make gate-scan`` shifted random bits through
all 16 chains of the final netlist for 3,838 cycles at 10 ns, twice the
longest chain plus 64, and every bit came out after exactly its chain's
length with its polarity (``GATE PASS scan: 16 chains, 3838 shift cycles``).
That run checks shift only.

Memory BIST
~~~~~~~~~~~

A BIST write (address 0x03, data[0] = 1) between frames starts a March C-
test on all twelve macros in parallel with solid backgrounds. Both ``tready``
go low from the BIST beat. The test waits until the last block in flight has
left, at most 312 cycles after that block's start, and then runs.

The address counter sweeps 256 addresses in each March element for every
macro, and the 128-word C macros and the 64-word Q macros are enabled only
below their depth. March C- makes 10 operations on each address
({w0}, up {r0 w1}, up {r1 w0}, down {r0 w1}, down {r1 w0}, {r0}), so the test
takes 10 x 256 = 2,560 cycles, set by the 256-word F, H and R macros.

The result stands in the BIST register: fail bits [11:0] in the order F0 to
F3, H0, H1, Q0, Q1, C0, C1, R0, R1, done [12], running [13] and pass [14]. A
READBACK of 0x03 in the same packet as the BIST write is taken only after the
test, because ``s_cur_tready`` stays low while it runs, so one packet starts
the test and returns its result. The memory contents are undefined
afterwards, and both streams restart at a frame start.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - BIST beat to the acceptance of the READBACK beat, empty pipeline
     - 2,566 cycles (2,560 of March C- and 6 of hand-over)
     - ``make gate-mbist`` on the final netlist, sign-off run (9e4eea4)
   * - readback word
     - ``03005000`` (done and pass, no fail bit), two cycles later
     - the same

Power and IR drop
-----------------

Power was computed by the sign-off power check on the final netlist with its
extracted parasitics, over the bench run ``test=workload`` in func mode at
0.941 ns and at TT (0.70 V, 25 C). The fakeram views charge each macro a
fixed clock energy per cycle and its leakage, and nothing for the reads and
writes of the array, so the sign-off limits add an estimate per macro.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
     - run
   * - clock network
     - 20.9
     - sign-off run (9e4eea4)
   * - registers
     - 21.6
     - sign-off run (9e4eea4)
   * - combinational cells
     - 37.3
     - sign-off run (9e4eea4)
   * - macros, from their views
     - 37.6
     - sign-off run (9e4eea4)
   * - macros, estimates added
     - 19.2
     - sign-off limits, the table below
   * - total at the workload
     - 136.5, of which 1.9 leakage
     - sign-off run (9e4eea4)

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - estimate each (mW)
     - in all (mW)
   * - fakeram_256x128
     - F0 to F3, H0, H1
     - 2.0
     - 12.0
   * - fakeram_256x64
     - R0, R1
     - 1.2
     - 2.4
   * - fakeram7_128x64
     - C0, C1
     - 0.8
     - 1.6
   * - fakeram7_64x256
     - Q0, Q1
     - 1.6
     - 3.2

The static IR drop is checked at two loads. The specification's bar is 3% per
rail at 1.25 times the workload's power, which sign-off holds as 2.4% at the
workload's power. Both are static drops from the bumps, with ideal supplies
at the bump fingers.

.. list-table::
   :header-rows: 1

   * - rail
     - load
     - drop
     - limit
     - run
   * - VDD
     - 1.0 times, 136.5 mW
     - 2.23% (15.6 mV), passes
     - 2.4%
     - ``signoff run --only ir`` on the sign-off run's database (9e4eea4), feed points of 3d53a54
   * - VSS
     - 1.0 times, 136.5 mW
     - 3.31% (23.2 mV) at (248.9, 89.1) um, fails
     - 2.4%
     - the same
   * - VDD
     - 1.25 times, 170.6 mW
     - 2.66% (18.6 mV), passes
     - 3% (21.0 mV)
     - ``make ir-maps``, sign-off run (9e4eea4)
   * - VSS
     - 1.25 times, 170.6 mW
     - 4.09% (28.7 mV) at (248.9, 89.1) um, fails
     - 3% (21.0 mV)
     - the same

The worst VSS point lies over the F banks. All four figures are estimates,
since 19.2 mW of the load is the macro estimate above, and all come from a
database that is not signed off.

Bumps and pins
--------------

The supply mesh runs on M8 and M9 and is fed from 28 bumps on a 50 um grid
from (25, 25) um, VDD and VSS alternating by column. Each bump is a 14 um pad
on M9, drawn as three 2 um fingers.

.. list-table::
   :header-rows: 1

   * - net
     - columns, x (um)
     - rows, y (um)
     - bumps
   * - VDD
     - 25, 125, 225, 325
     - 25, 75, 125, 175
     - 16
   * - VSS
     - 75, 175, 275
     - 25, 75, 125, 175
     - 12

``make handoff`` writes the bump table to
``build/handoff/bumps/lhotse_hme_bumps.csv`` (target ``handoff-bumps``,
flow/handoff_tables.py), one row per bump with its name (``bump_COLUMN_ROW``),
net, centre in um, layer and size. The pin order for the signal ports is in
``build/handoff/pins/lhotse_hme_pins.csv`` beside it. Both were written from
the sign-off run's database (9e4eea4). Copies from that database are
committed in handoff/, with the LEF abstract, the Liberty models of func and
shift mode at SS, TT and FF, the SDC files and the IR report (Lhotse-HME
committed views).

.. image:: ../runs/pins_routed.png
   :alt: outline of lhotse_hme with the twelve macros, the signal pins by edge and the VDD and VSS bumps

The picture is drawn by ``make pin-picture`` (flow/pin_picture.py) from the
final database of the sign-off run (9e4eea4),
``build/flow/results/asap7/lhotse_hme/base/6_final.odb``. On the west edge
the reference stream's pins run from y = 14.3 to 101.0 um with ``rst_n``,
``scan_en``, ``test_mode`` and ``scan_in`` below them, and the current
stream's pins and ``clk`` run from 101.3 to 145.6 um. On the east edge
``scan_out``, the readback and the result pins run from 82.5 to 120.4 um.
Pins are 0.336 um apart.

Checks not run
--------------

* Stuck-at pattern generation and fault coverage. No ATPG tool is installed
  on this machine (neither ``fault`` nor ``atalanta`` is found). The Fault
  DFT toolchain can be installed from PyPI as ``fault-dft``, but we have not
  installed or tried it, so the coverage of the chains is unknown.
* At-speed (transition) pattern generation. Capture mode is timed at
  0.941 ns, but no pattern was generated or simulated.
* Scan capture in simulation. ``gate-scan`` checks shift only.
* Gate-level simulation with delays. The bench on the netlists and the
  project's gate-level checks use cells without delay.
* Dynamic IR drop, electromigration and crosstalk. Only the static drop was
  computed, and no timing run includes coupling noise.
* Antenna checks, since the kit has no antenna rules.
* Power at any corner other than TT, and peak power.
* DRC and LVS as full decks. The kit has no sign-off decks, so sign-off runs
  the flow's KLayout deck on 156 of 777 windows, without the rules that stock
  blocks also break, and LVS extracts no devices.
* One ``make signoff`` run that builds every stage. The sign-off run took
  synthesis (0dd4d21) and placement to global route (4519ea0) from the same
  build folder by content hash.

Open items
----------

The design is not signed off. The sign-off run ended in SIGNOFF OPEN, and
every miss stands as a row of the pending list with its figure. All figures
are from the sign-off run (9e4eea4) unless named otherwise.

.. list-table::
   :header-rows: 1

   * - row
     - figure
   * - slack
     - Setup -30.6 ps at SS in func and capture (15 of 62,126 ends, on the one-cycle F read path). Hold -31.8 ps at FF (4,379 ends), -25.4 ps at SS and -18.1 ps at TT. The SS and FF figures are estimates, since the macro views are typical only (Timing budgets). Minimum pulse width -64.6 ps on 3 clock pins.
   * - electrical
     - 126 pins over the 320 ps slew limit at SS, worst 514.8 ps on clock pins of the strip write buffer. ``scan_in[0]`` drives its first register with no port buffer.
   * - ir
     - VSS 3.31% (23.2 mV) against 2.4% at the workload's power, worst at (248.9, 89.1) um. VDD passes.
   * - ir_maps
     - VSS 4.09% (28.7 mV) at 1.25 times the workload's 136.5 mW against 3%. VDD 2.66% passes.
   * - rtl
     - 31 of 30,294 registers' next states differ from the RTL, through bits of the half-level bounds that have no reset and are kept as constants.
   * - clocks, slew
     - 63 of 30,188 register clock pins over 60 ps at TT, worst 499.9 ps.
   * - gate_xcheck
     - In the four-state reset simulation of the final netlist ``s_ref_tready`` is unknown in the first cycle after resets of 4 and 12 cycles.

Two effects of four-state simulation will reach SoC simulations of the
hand-off netlist. ``s_ref_tready`` can stay unknown after reset (the
gate_xcheck row), and the vector and cost fields of the first results are
unknown, because some control registers are kept in toggling copies
(Gate-level simulation, Four-state reset). Both come from the simulator's
handling of unknowns, not from the logic. ``m_res_valid`` and
``m_cfg_valid`` stay known.

The sign-off run also found the cell count open, 176,381 logic cells against
the locked 150,000. The planned size has since been corrected and that row
removed, with no sign-off run after it. The clock-tree and global-route
stages have changed for the next build, which moves tree buffers to their
loads and buffers every scan port. Its global route of 247d1f5 left setup at
-133.9 ps for a cause not yet traced, so it has not been routed (Global
route, Global route on the new clock tree).
