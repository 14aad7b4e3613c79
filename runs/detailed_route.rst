Detailed route
==============

The global-route database of 5fe4552 (226,012 cells, no overflow) went to
the detailed router twice, and the kernel stopped it both times for lack of
memory on the machine's 48 GB.

.. list-table::
   :header-rows: 1

   * - threads
     - reached
     - violations then
     - router's memory
     - peak
   * - 14
     - 40% of the first pass after 9 minutes
     - 14,011
     - 41.4 GB
     - 48.9 GB
   * - 8
     - 70% of the first pass after 29 minutes
     - 27,470
     - 46.9 GB
     - 49.0 GB

.. code-block:: text

   Completing 70% with 27470 violations.
   elapsed time = 00:28:32, memory = 46859.59 (MB).
   Command terminated by signal 9
   Out of memory: Killed process 22104 (openroad.bin) ... anon-rss:48900592kB

The router held about 21 GB after the first tenth of its first pass and
grew with the routed share, almost regardless of the thread count.

Cause and fix
-------------

The router cuts the die into tiles of seven gcells and routes them in four
checkerboard batches, each of up to 1,024 tiles, and each tile keeps its
routing grid, widened by 2 um on every side, until its whole batch has
ended. On the global router's 0.57 um gcells this die has 4,641 tiles, so
one batch holds 1,024 tiles of 8 um by 8 um with their overlaps. Two trials
on the same global-route database (8 threads) separated the two effects:

.. list-table::
   :header-rows: 1

   * - allocator, gcells
     - 10% of the first pass
     - 20%
     - 30%
     - 40%
     - end
   * - C library, 0.57 um
     - 21.4 GB
     - 36.6 GB
     - 40.1 GB
     - 40.0 GB
     - killed at 49.0 GB (70%)
   * - jemalloc, 0.57 um
     - 20.3 GB
     - 34.6 GB
     - 13.9 GB
     - 29.9 GB
     - killed at 43.4 GB (45%, with a 5.6 GB job beside it)

With the C library's allocator the memory of an ended batch stayed with the
process, and the next batch came on top. jemalloc gives it back, so memory
falls after every batch, but one batch alone still reached over 43 GB.

The route stage now runs under jemalloc (``ROUTE_MALLOC`` in flow/flow.mk)
and gives the detailed router gcells twice as wide as the global router's
(flow/detail_route_pre.tcl). A quarter as many tiles then cover the die,
290 to a batch, and their widened areas add up to about two thirds as much.
The guides keep their global-route boxes. With both, the stage runs on 12
threads.

Routed
------

The global route of aa9b5ec (224,862 cells) then routed clean on 12
threads in 2 hours 43 minutes, with a peak of 34.1 GB (``make route``):

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
     - router's peak
   * - 0
     - 73,311
     - 46 min
     - 32.8 GB
   * - 1
     - 8,685
     - 46 min
     - 33.3 GB
   * - 2
     - 7,352
     - 37 min
     - 33.3 GB
   * - 3
     - 115
     - 18 min
     - 33.3 GB
   * - 4
     - 3
     - 5 min
     - 33.3 GB
   * - 5
     - 0
     - 8 s
     - 33.3 GB

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1657020 um.
   Total number of vias = 2241933.
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 2:43:16[h:]min:sec. CPU time: user 101237.36 sys 1079.44 (1044%). Peak memory: 34142344KB.

The first pass's 73,311 markers were mostly end-of-line keep-out and
recheck markers on M2 to M4, and the router cleared them in the passes that
rip up everything. Wire length fell from 2.03 m in the global route to
1.66 m.

Build from an empty folder
--------------------------

The global route of the build from an empty folder (synthesis of 0dd4d21,
routing stages of 4519ea0; global_route.rst) routed clean on the same 12
threads in 2 hours 18 minutes, with a peak of 33.6 GB. The run was started
by ``make signoff`` at 30dcc18 on that build folder, after an earlier
``make final`` had been ended with the session in the third pass. Every
pass repeated the earlier run's counts exactly.

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
   * - 0
     - 71,343
     - 46 min
   * - 1
     - 8,266
     - 38 min
   * - 2
     - 7,135
     - 28 min
   * - 3
     - 153
     - 13 min
   * - 4
     - 3
     - 2 min
   * - 5
     - 0
     - 7 s

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1633904 um.
   Total number of vias = 2176553.
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 2:17:43[h:]min:sec. CPU time: user 90161.19 sys 990.53 (1103%). Peak memory: 33567496KB.

Main with the new tree and grid
-------------------------------

The global route of main at 7f48591 (build from an empty folder, the RTL of
e31eea7, the tree of 267c287 and the grid of 9822caf; global_route.rst)
was routed by ``make final`` in a worktree of that commit, on 12 threads.
Placement, tree and global-route trials ran beside it on 4 threads for most
of the time, so the 15 cores carried 16 threads, and the router took
4 hours 7 minutes, against 2 hours 18 minutes alone on the earlier build.

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
   * - 0
     - 77,154
     - 55 min
   * - 1
     - 9,418
     - 69 min
   * - 2
     - 8,238
     - 67 min
   * - 3
     - 184
     - 41 min
   * - 4
     - 5
     - 7 min
   * - 5 to 7
     - 0
     - 2 min

.. code-block:: text

   Total wire length = 1670043 um.
   Total number of vias = 2206383.
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 4:07:08[h:]min:sec. CPU time: user 163799.43 sys 798.24 (1109%). Peak memory: 34075708KB.

The ECO stage's own timing of the routed database (both corners loaded,
``estimate_parasitics`` on the routes) found setup -76.0 ps at SS on
``u_full.best_sad`` (464 ends, TNS -8.30 ns) and hold -32.0 ps. Its 447
threshold-voltage swaps took TNS to -3.39 ns and left the worst end as it
was, since that path's cells were already SLVT. The global route of the
same database had read -153.6 ps (TNS -14.0 ns), so the routes came out
78 ps better than their global estimate on the worst end.

``make gate-scan gate-xcheck gate-mbist layout-checks`` on the final
database of that build (the ECO's database with fill, GDS of the same run):

.. code-block:: text

   GATE PASS scan: 16 chains, 3838 shift cycles from cycle 2
   GATE PASS xcheck: reset of 4 cycles, control outputs known for 756 cycles after it, 3 results, 2 readback words
   GATE PASS mbist: all 12 macros pass, BIST word 03005000, readback taken 2566 cycles after the start
   layout: PASS slvt_share 11.2% SLVT, 23582 of 210130 standard cells (limit 25%)
   layout: INFO clock_insertion_slow 432.1 ps min at u_ref_half_bank1.u_macro/clk, 483.3 ps mean, 590.6 ps max at u_input.u_strip.g_full[2].u_full_buffer.write_data[31]$_DFFE_PP_/CLK, ...
   layout: INFO clock_skew_slow 158.5 ps over all, 154.8 ps over registers (435.8 to 590.6 ps), 71.2 ps over macros (432.1 to 503.3 ps, earliest u_ref_half_bank1.u_macro/clk)
   layout: INFO clock_skew_fast 126.7 ps over all, 114.5 ps over registers (273.6 to 388.1 ps), 51.4 ps over macros (261.4 to 312.8 ps, earliest u_ref_full_bank2.u_macro/clk)
   layout: INFO clock_power_slow 29.09 mW of 443.86 mW in all (6.6%), ... tree buffers 17.78 mW, dummy loads 1.71 mW, balancing buffers 7.77 mW, clock gates 1.82 mW

On the extracted routes the register skew is 154.8 ps at SS, against
80.4 ps that the trial tree read with placement parasitics
(clock_tree.rst). The balancing measures arrivals on placement estimates,
and the latest registers, the strip write buffers of bank 2, end 590.6 ps
after the port. Mean insertion fell from 632 ps to 483 ps. The final
report also lists 96 pins over the 320 ps slew limit, most of them the
test-enable pins of the region buffers' clock-gate copies: the copies hang
on the scan-enable net, whose buffering was sized for the 115 gates before
copying.

Tree with mended branch wires (7a1d2bf)
---------------------------------------

The global-route database of 7a1d2bf (setup -18.5 ps, hold +5.2 ps, no
overflow; global_route.rst) was routed on 12 threads under jemalloc, and
the build from an empty folder at df2cdb3 showed that the same database
comes from the committed files alone. The router took 4 h 30 min and left
no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 75986.    (first pass)
   [INFO DRT-0199]   Number of violations = 8791.
   [INFO DRT-0199]   Number of violations = 8048.
   [INFO DRT-0199]   Number of violations = 111.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1674829 um.
   [INFO DRT-0267] cpu time = 50:26:20, elapsed time = 04:30:24, memory = 8799.73 (MB), peak = 33016.69 (MB)

The ECO stage's own timing on the extracted routes (slow and fast corners)
then read:

.. code-block:: text

   tns max -2097.85
   wns max -37.80
   worst slack min 0.95
   [INFO RSZ-0051] Resized 106 instances: 0 up, 0 up match, 0 down, 106 VT
   tns max -34.68
   wns max -12.59

.. list-table::
   :header-rows: 1

   * - figure
     - global routes, end of stage
     - routed, extracted
     - after 106 flavour swaps
   * - setup WNS at SS
     - -18.5 ps
     - -37.8 ps
     - -12.6 ps (4 ends)
   * - setup TNS at SS
     - -0.062 ns
     - -2.10 ns
     - -0.035 ns
   * - hold WNS, slow and fast corners
     - +5.2 ps
     - +0.95 ps
     - +0.95 ps
   * - pins over the 320 ps slew limit
     - none on the estimate
     - 39, worst 349.0 ps
     - 39

The four failing ends are a coarse lane's SAD pair (``u_coarse.g_lane[7]``,
-12.6 ps) and the quarter-level rows of the current block (-10.2 ps), the
same two groups as on the global routes. No F read fails, and no clock pin
is over the slew limit: all 39 are data pins, 38 of them the loads of one
net, at most 349 ps. The typical corner, which this stage does not load,
is read by the repair step in eco.rst.

Skew on both sides of failing paths (b75f270)
---------------------------------------------

The global-route database of b75f270 (setup -25.75 ps on 2 ends, hold
+8.66 ps, no overflow; global_route.rst) was routed by ``make route`` on
12 threads under jemalloc. The router took 4 h 24 min, peaked at 33.3 GB
and left no violation. The last four markers, metal spacing on M3, needed
a stubborn-tiles pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 75339.    (first pass, 57 min)
   [INFO DRT-0199]   Number of violations = 9693.     (1 h 12 min)
   [INFO DRT-0199]   Number of violations = 8655.     (1 h 4 min)
   [INFO DRT-0199]   Number of violations = 202.      (40 min)
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.        (stubborn tiles, 15 min)
   Total wire length = 1696257 um.
   [INFO ANT-0002] Found 0 net violations.

The ECO stage's own timing on the extracted routes (slow and fast
corners) then read:

.. code-block:: text

   tns max -1839.38
   wns max -43.93
   worst slack min -2.96
   [INFO RSZ-0051] Resized 127 instances: 0 up, 0 up match, 0 down, 127 VT
   tns max -0.63
   wns max -0.63
   eco: 0 slew and 0 capacitance misses

.. list-table::
   :header-rows: 1

   * - figure
     - global routes, end of stage
     - routed, extracted
     - after 127 flavour swaps
   * - setup WNS at SS
     - -25.75 ps
     - -43.93 ps
     - -0.63 ps (1 end)
   * - setup TNS at SS
     - -0.046 ns
     - -1.84 ns
     - -0.63 ps
   * - hold WNS, slow and fast corners
     - +8.66 ps
     - -2.96 ps
     - -2.96 ps
   * - pins over the 320 ps slew limit
     - none on the estimate
     - n/r
     - none

The end left is a coarse lane's SAD pair
(``u_coarse.g_lane[7].u_sad.pair_sum[3][7]``), not the full-level pair
that led on the global routes. The hold misses are F macro address inputs
(banks 1 and 3, at most -1.9 ps in the ECO stage's report). Against the
7a1d2bf route, no data pin is over the slew limit: the placement's split
of nets of more than 64 loads removed the one net of 100 loads that held
the 37 misses.
