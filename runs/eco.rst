ECO on the routed database
==========================

The routed database of the 67ef533 flow (the one judged in signoff.rst) was
the input for every trial below, with 8 threads. ``flow/eco.tcl`` extracts
the layout with the platform's RCX rules and reads the SPEF for each corner
on its own. On that database its figures equal the sign-off run's exactly:

.. code-block:: text

   wns max -303.53
   worst slack max -303.53
   worst slack min -53.09

Sizing, buffering and rerouting
-------------------------------

The first trial repaired slew, setup (worst 5% of the failing ends) and hold
(HB cells, at most 0.3% of the instances) as the global-route stage does,
then destroyed the wires of every net on a changed instance or pin and
routed them again.

.. code-block:: text

   final |  0 | 2554 |  0 | 19 | 122 | +0.0% |  -90.158 | -6651.6 | -39944.6 | 1759 | (setup repair)
   [INFO RSZ-0051] Resized 2554 instances: 242 up, 0 up match, 0 down, 2312 VT
   [INFO RSZ-0032] Inserted 704 hold buffers.
   eco: 14125 nets touched, 13064 of them lose their wires
       Completing 30% with 2005044 violations.

The detailed router took 10 minutes for pin access and then, 30% into its
first pass over the die, reported two million violations, where the full
routing had had 10,260 at the same point. At 50%, after 35 minutes and at
36.6 GB, the run was stopped. The cause was not found. The repair's own
slack (-90.2 ps) rests on wire-load estimates for every net it changed, so
it was not a measured figure either.

Threshold-voltage swaps alone
-----------------------------

Of the 2,554 resized instances, 2,312 had only changed flavour (R, L or SL).
The kit draws the three flavours of a cell with the same pins, so such a
swap needs no new wire. The stage now runs setup repair with the VT swap
move alone, on every failing end, and fails if any instance changed more
than its flavour.

.. list-table::
   :header-rows: 1

   * - trial
     - moves
     - setup WNS
     - setup TNS
     - failing ends
     - result
   * - before
     -
     - -303.5 ps
     - -143.5 ns
     - 2,621
     -
   * - VT swap
     - 4,232 VT, 52 sized up, 31 pin swaps
     - -95.1 ps
     - -3.66 ns
     - 264
     - the stage failed: 48 instances changed more than their flavour
   * - VT swap, no pin swap or last gasp
     - 4,208 VT
     - -95.1 ps
     - -5.98 ns
     - 344
     - the stage failed: 4 HB4xp67 hold buffers changed
   * - VT swap, hold buffers kept
     - 3,876 VT
     - -95.2 ps
     - -7.06 ns
     - 387
     - the check passed; the closing report stopped the script

The second trial shows why the check is there: the last phase of the repair
also sized cells up and swapped input pins, which moves nets between routed
pins. The third shows a second case: the resizer takes the HB sizes, whose
pins differ, for flavours of one another. The hold buffers are now held
with set_dont_touch.

In the fourth trial report_check_types listed the capacitance violators and
then stopped the script with "invalid command name capacitance", before the
database was written. The report is now caught, in this stage and after
global routing. Hold stayed at -53.09 ps, since no swap touches it.

The worst end in every trial is a full-level region register fed from an F
bank (``u_full.g_region[1].u_region.row_data[17][132]``, -95.1 ps), the
one-cycle read path that the plan names as a risk. No flavour swap can mend
it.

Not done: hold has no ECO, since every hold buffer needs new wires, and the
swaps were not judged by a sign-off run.

Global route of the 0dd4d21 build
---------------------------------

The same build that these trials were meant for stopped in its global-route
stage. The scan_out port buffers had been added there by odb, after the
global routes and ahead of the repair, and the repair stopped at once:

.. code-block:: text

   tns max -105692.30
   wns max -410.03
   worst slack min -120.87
   repair_design -verbose
   [ERROR EST-0104] inconsistent parasitics state

The buffers are now inserted with insert_buffer in a hook ahead of global
routing, followed by detailed placement, and the stage was started again.


ECO stage of the build from an empty folder
-------------------------------------------

The eco stage then ran on the routed database of that build (detailed
route of the build from an empty folder, detailed_route.rst), in the same
``make signoff`` run, with 8 threads, in 9 minutes. Setup repair by flavour
swaps alone took the worst end from -60.3 to -30.6 ps and left 15 failing
ends of 633, and the check on changed instances passed:

.. code-block:: text

   tns max -9957.58
   wns max -60.33
   worst slack min -31.80
       final |  0 | 690 |  0 |  0 |  0 | +0.0% | -30.646 | -22.3 | -197.4 | 15 | u_full.g_region\[1\].u_region.row_data\[17\]\[127\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 690 instances: 0 up, 0 up match, 0 down, 690 VT
   tns max -197.41
   wns max -30.65

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after the swaps
   * - setup WNS
     - -60.3 ps
     - -30.6 ps
   * - setup TNS
     - -9.96 ns
     - -0.197 ns
   * - failing setup ends
     - 633
     - 15
   * - hold WNS
     - -31.8 ps
     - -31.8 ps

The worst end is again a full-level region register behind an F bank. The
stage's slew report still lists 158 pins over 320 ps. The worst are clock
pins of ``u_input.u_strip.g_full[2].u_full_buffer.write_data`` at 515 ps,
the wide leaves that the clock-tree record describes, and the rest are data
pins up to 385 ps. These figures come from the stage's own extraction, and
the sign-off run's figures are in signoff.rst.

Two faults of the stage, found by sign-off
------------------------------------------

The first sign-off run on that database failed grid, lvs and drc:

.. code-block:: text

   fail pins: 14226 supply pins are on no net of their kind (global_connect ties cells that were added late): hold38981/VDD, hold38981/VSS, ...
   fail opens: 2057 of 209410 nets open: net42941 (u_input.u_current.beat_data[76]$_DFF_P_/SI on V1 at 2.889 164.817 um does not reach _171476_/A), ...
   fail rule/V1.M2.EN.2: 48078 of 'enclosure of V1 by M2 on one side : 5nm' at (181.09, 33.80) in lhotse_hme, ...

- **Supply pins.** The 7,113 hold buffers reach the stage without supply
  connections, and the final stage's global_connect ties them. The stage
  had marked them dont_touch, the mark was saved with the database, and
  global_connect passed over every marked instance. A probe on the final
  database found 7,113 unconnected instances, all marked, and none after
  the marks were cleared and global_connect ran again.
- **Opens.** ``global_route -end_incremental`` had dropped the detailed
  wires of every net on a swapped instance. In the routed database net
  ``_001771_`` has 162 wire shapes and in the ECO's database none, although
  none of its own cells changed. The drc markers come from the same
  unwired pins.

The stage now makes the swaps a second time, by odb, on the routed
database read afresh into a second database in the same session, and
writes that copy. A probe swapped one NAND2x1 there and found the 162
shapes of its net in place after writing and reading the copy back. The
copy carries no dont_touch mark. The sign-off run that follows is in
signoff.rst.

Sizing and rerouting on the routed database of 7f48591
-------------------------------------------------------

A second trial of an ECO that sizes, buffers and routes the changed nets
again ran on a copy of the routed database of 7f48591 (8 threads). Unlike
the first trial, every cell that kept its size was locked during
legalization, so that only the 60 new and 123 resized cells could move, and
the fillers were taken out first. The script is not on main.

.. code-block:: text

   wns max -75.98
   worst slack min -32.04
   [INFO RSZ-0034] Found 33 slew violations.
       final |       0 |     473 |        5 |     22 |    88 |    +0.0% |   -8.970 |      -36.3 |      -86.8 |     14 | u_full.best_sad\[12\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: 60 instances added, 123 resized, 277 flavour swaps, 73 moved
   [INFO DRT-0157] Number of guides:     2000821
       Completing 20% with 0 violations.
       Completing 30% with 2313341 violations.

The repair's own figures (setup -76.0 to -9.0 ps, hold -32.0 to +5.2 ps)
rest on estimates for the nets it changed. The detailed router read the
guides of every net of the die, as many as the full routing stage had read
(2,002,116), and routed them all again over the wires that were still in
place, so that a third of the way through it reported 2.3 million
violations, where the full routing had had 10,928. The run was stopped
there. An ECO with new cells on this design therefore costs a full
detailed route, and the stage stays with flavour swaps, which need none.

Repair and rerouting of the changed nets, on the routed trial of 0a82a45
------------------------------------------------------------------------

The flavour swaps leave every miss that a swap can't mend, and on the
routed trial of the 0a82a45 global routes (global_route.rst) that was
setup -59.8 ps, hold -60.3 ps at FF and -18.6 ps at TT, and 36 pins over
the slew limit at SS. A second step, ``flow/eco_repair.tcl``, now follows
the swaps in the same stage. We tried it on a copy of that database with 2
threads.

It loads the typical corner beside the slow and the fast one, since
sign-off judges hold there too, and reads the SPEF for each. Its figures
before repair equal sign-off's on the same database:

.. code-block:: text

   wns max -59.79                                               (sign-off -59.786 ps)
   u_full.column_valid[1]$_SDFF_PN0_/SI ... -18.59 (VIOLATED)   typical corner (sign-off -18.6 ps at TT)
   u_ref_full_bank2.u_macro/ce_in ... -60.31 (VIOLATED)         fast corner (sign-off -60.3 ps at FF)

The repair then ran with the fillers out and the global router tracking
every change, and the new cells were legalized:

.. code-block:: text

   [INFO RSZ-0038] Inserted 2 buffers in 17 nets.
       final |  0 | 33 |  0 |  7 | 39 | +0.0% |  -2.670 |  -2.7 |  -2.7 |  1 | u_full.u_sad.pair_sum\[14\]\[7\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 20 hold buffers.
   max displacement           21.0 u
   eco repair: 56 cells added

.. list-table::
   :header-rows: 1

   * - figure
     - routed, after the swaps
     - after the repair, changed nets on estimates
   * - setup WNS at SS
     - -59.8 ps
     - -2.7 ps (1 end)
   * - setup TNS at SS
     - -1.71 ns
     - -0.003 ns
   * - hold WNS at TT
     - -18.6 ps
     - +18.4 ps
   * - hold WNS at FF
     - -60.3 ps
     - +3.0 ps

The figures after the repair rest on estimates for the nets that it
changed, so they are not measured figures. Three faults of this step were
found and mended before it went into the flow:

- **The router took every net.** Every net of the routed database keeps
  the guides of the global-route stage, and an earlier trial (above)
  routed them all again over their own wires. The step now clears the
  guides of every net that kept its wires. On the copy of this database the
  router then read 11,891 guides for the 612 open nets, against 2,002,116
  in the routing stage. Its first pass was stopped when the machine ran
  short of memory beside the routing of the next build, so the time and
  the violations of an incremental route were not measured on it.
- **Slews on long wires went unseen.** The resizer rebuilds a net from its
  own estimate, so it repaired 17 of the 36 pins over the limit and left
  the worst data pin (``_310089_/B``, 431 ps, on a 2-pin net from a
  BUFx16f) as it was. The step now puts a BUFx4f repeater halfway between
  the driver and the loads that are over the limit on the extracted
  wires, on every signal net. On the copy it placed 17 repeaters for 32
  pins, and 50 nets were left open for the router. The four clock pins over
  the limit sit on the tree branch that 7a1d2bf mends, and the step leaves
  clock nets alone.
- **insert_buffer crashed.** On a net of one load it stopped with a
  segmentation fault in ``odb::dbBlock::makeNewInstName``. The repeaters
  are made and wired by odb instead.

The resizer's slew repair with the parasitics source set to detailed
routing stopped with RSZ-0074 ("Failed to build tree from global routes"),
so that source is not used.

Repair step on the routed database of 7a1d2bf
---------------------------------------------

The routed database of 7a1d2bf (detailed_route.rst) was copied, and the
ECO stage with the repair step ran on the copy with 12 threads while the
stage scripts of 7a1d2bf (swaps only) finished the original for sign-off.
After the 106 flavour swaps the repair step read, with the typical corner
loaded:

.. code-block:: text

   wns max -12.59
   u_input.u_strip.beat_data[48]$_DFF_P_/D ... 13.50 (MET)           hold, slow corner
   u_input.u_strip.beat_data[48]$_DFF_P_/D ... 13.99 (MET)           hold, typical corner
   u_ref_full_bank2.u_macro/wd_in[124] (fakeram_256x128) ... 0.95 (MET)   hold, fast corner
   _272949_/C    320.00  348.98  -28.98 (VIOLATED)                    39 pins, 38 of them on net34788
   eco repair: repeater on net34788 at (38.8, 25.6) for 38 loads
   eco repair: repeater on net39490 at (253.2, 42.9) for 1 loads
       final |  0 |  6 |  0 |  0 |  5 | +0.0% |  0.008 |  0.0 |  0.0 |  0 | u_full.u_sad.pair_sum\[
   [INFO RSZ-0032] Inserted 9 hold buffers.
   max displacement           18.1 u
   eco repair: 11 cells added
   eco repair: 67 nets to route
   [INFO DRT-0157] Number of guides:     1341
   [INFO DRT-0267] cpu time = 01:01:18, elapsed time = 00:05:15, memory = 10945.91 (MB), peak = 11016.46 (MB)

Setup repair met every end with 6 resizes and 5 pin swaps. Pin access over
the whole die took 5 minutes, and the router then read guides for the 67
open nets alone. In its first pass the process grew to 32.7 GB beside the
sign-off run of the original (20.8 GB) and the kernel ended it:

.. code-block:: text

   Out of memory: Killed process 4130 (openroad.bin) total-vm:43757564kB, anon-rss:32734484kB

A second try was stopped in pin access, to leave the memory to that
sign-off run, so this step has not yet finished a run. The router's first
pass holds as much memory with 1,341 guides as the full route held with
two million (33.0 GB), so the stage must run alone, as it does in
``make signoff``.

Sign-off on the original found what the stage's own timing had not seen
(signoff.rst): hold -1.7 ps at SS on two stream inputs
(``s_ref_tdata[48]`` to ``u_input.u_strip.beat_data[48]``) and -11.0 ps
in shift on two scan inputs, where the stage's own timing had no hold end
under +0.95 ps (the stream input read +13.5 ps at the slow corner). The
stage times with the SDC that the flow wrote, which keeps the reference pin
that the tree stage chose for the mean clock arrival. Sign-off finds the
mean on the extracted wires, and its input delay there sits 15 ps earlier.
The repair step now reads the SDC again after the SPEF, and the SPEF once
more after it, so that its port budgets count from the same mean. Its run
with that change is still to come.

Incremental route of the repair, alone on the machine
-----------------------------------------------------

The stage with the repair step (3884ca7, with the SDC read again) ran on the
copy of the 7a1d2bf database with nothing else on the machine. The repair
itself did what the trials had shown, now with sign-off's port budgets:

.. code-block:: text

   u_input.u_strip.beat_data[48]$_DFF_P_/D ... -1.81 (VIOLATED)       hold, slow corner, before
   u_coarse.window_row[3][186]$_DFF_P_/SI ... -11.15 (VIOLATED)       shift hold, slow corner, before
       final |  0 |  6 |  0 |  0 |  5 | +0.0% |  0.008 |  0.0 |  0.0 |  0 | u_full.u_sad.pair_sum\[
       final |  0 | 16 |  0 | +0.0% |  3.163 |  0.000 | u_input.u_strip.beat_data[158]$_DFF_P_/D
   eco repair: 18 cells added
   eco repair: 81 nets to route

The router then failed twice on memory:

.. code-block:: text

   (12 threads, parasitics of three corners loaded)
       Completing 10% with 0 violations.
       elapsed time = 00:05:19, memory = 41472.34 (MB).
   Out of memory: Killed process 21299 (openroad.bin) total-vm:60347388kB, anon-rss:49004432kB

   (8 threads, a session of its own with no parasitics)
   [INFO DRT-0267] cpu time = 01:04:18, elapsed time = 00:08:04, memory = 2846.04 (MB), peak = 2920.64 (MB)
       Completing 10% with 0 violations.
       elapsed time = 00:09:08, memory = 29113.61 (MB).

The second run was stopped at 43.8 GB, still rising by about 1.6 GB every
30 seconds. The router's source explains both. On a database that already
has routes, its first three passes run in the incremental ripup mode, and
each pass creates a worker for every 7 by 7 gcell tile of the die, whether
or not a net there needs routing. A batch of workers stays in memory until
the whole batch ends, and the thread count only changes how fast a batch is
worked. Here a tenth of the die took 26 GB in the incremental pass against
10 GB in the first pass of the full route, since every worker also holds
the finished routes of its tile. Each pass over the die took about an hour
at 12 threads in the full route, so the 81 nets would have cost three such
passes and more memory than the machine has.

The repair step therefore adds no cell. It was rewritten to mend setup, hold
and slew by flavour swaps alone, on clock cells as well as data cells, since
the flavours of a cell share its footprint and pin shapes and the routes
stay valid.

Flavour swaps on clock and data cells
-------------------------------------

The worst paths showed where the time went. The setup miss on
``u_coarse.g_lane[7].u_sad.pair_sum[3][7]`` had every data cell in SLVT
already, while its launch clock passed five balancing buffers
(``balance_764`` to ``balance_768``, BUFx4 LVT) and arrived 51 ps after the
capture clock. The hold miss on ``s_ref_tdata[48]`` ended at a register
whose gated clock arrived 71 ps after the pin that stands for the mean
arrival, and the shift hold miss on ``scan_in[8]`` went through one BUFx4
into a register 45 ps late. Each can be mended by the threshold flavour of
a clock or data cell, which keeps the footprint and the pin shapes, so the
routes stay valid.

The repair step (8dbf1fb) now lists, for every end under zero, the data
cells of its worst path and the six clock cells nearest each of the two
registers, and tries the cells of one side only: for setup an earlier launch
clock, a later capture clock or a faster data cell, for hold the reverse. A
swap is kept when the negative slack of setup and hold over all three
corners falls, no worst slack goes further below zero and no slew limit is
newly broken. The clock cells of the pins that set the port budgets are left
alone, since sign-off finds its own pin at the mean arrival. The search aims
2 ps inside both uncertainties. A driver of far loads over the slew limit is
tried in its faster flavours.

On the copy of the 7a1d2bf database, after the 106 swaps of the first step,
with the SDC read once after extraction, and with a limit of 150 trials in
two rounds:

.. code-block:: text

   eco: before repair
   wns max -12.59   (4 ends)                                       setup, slow
   u_input.u_strip.beat_data[48]$_DFF_P_/D ... -1.81 (VIOLATED)     hold, slow
   u_coarse.window_row[3][186]$_DFF_P_/SI ... -11.15 (VIOLATED)     shift hold, slow
   eco: 39 slew and 0 capacitance misses
   eco repair: 13 clock cells serve the reference pins
   eco repair: balance_768 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL (setup at u_coarse.g_lane\[7\].u_sad.pair_sum\[3\]\[7\]...)
   eco repair: scan_port_buffer36296 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_R (hold at u_coarse.window_row\[3\]\[186\]...)
   eco repair: 26 flavour swaps kept of 153 tried
   eco: after repair
   tns max -2.93   wns max -2.91
   u_coarse.g_lane[0].u_sad.pair_sum[1][7]$_DFF_P_/D ... -2.91 (VIOLATED)
   u_input.u_strip.beat_data[19]$_DFF_P_/D ... 4.74 (MET)           hold, slow
   u_input.u_strip.beat_data[19]$_DFF_P_/D ... 0.63 (MET)           hold, fast
   eco: 37 slew and 0 capacitance misses

.. list-table::
   :header-rows: 1

   * - flow timing, extracted
     - before
     - after
   * - setup, slow
     - -12.59 ps, 4 ends
     - -2.91 ps, 2 ends
   * - hold, slow / typical / fast
     - -1.81 / met / +0.95 ps
     - +4.74 / +5.25 / +0.63 ps
   * - hold in shift, slow
     - -11.15 ps
     - met (+9.68 ps)
   * - pins over the slew limit
     - 39
     - 37 (worst 346.9 ps)

Of the 26 swaps, 22 are on clock cells (18 from LVT to SLVT, 4 from RVT to
LVT) and 4 on data cells (two scan port buffers to RVT, two slew drivers).
Seventeen served hold, seven setup and two the slew. The run ended on its
trial limit with two setup ends short, so the limit is now 400 trials in
three rounds. A run at that setting on another copy of the routed database
was stopped in its first round, with 30 swaps kept, to end the session's
runs; it gave no figures. The slews of ``net34788``
moved by 2 ps only and stay open (global_route.rst). The whole stage took
31 minutes and the final stage 17.

ECO stage on the routed database of b75f270
-------------------------------------------

``make eco`` ran on the detailed route of b75f270 (detailed_route.rst)
with 12 threads. The resizer's threshold-voltage swaps took setup at SS
from -43.93 ps to -0.63 ps (127 swaps). The repair step then read the SDC
again after the SPEF, with all three corners, and found 12 hold ends and
21 setup ends inside its 2 ps margins. It used its 400 trials in the
first round and kept 14 swaps, 13 of them on clock cells. Rounds 2 and 3
found no hold end and one setup end inside the margins, and had no trials
left:

.. code-block:: text

   eco repair: round 1, 12 hold ends under zero
   eco repair: round 1, 21 setup ends under zero
   eco repair: round 2, 0 hold ends under zero
   eco repair: round 2, 1 setup ends under zero
   eco repair: 14 flavour swaps kept of 400 tried
   eco: after repair
   tns max 0.00
   wns max 0.00
   u_half.u_sad1.pair_sum[4][7]$_DFF_P_/D ... 1.61 (MET)         setup, slow
   u_input.u_strip.beat_data[242]$_DFF_P_/D ... 7.72 (MET)       hold, slow
   u_input.u_strip.beat_data[242]$_DFF_P_/D ... 6.32 (MET)       hold, typical
   u_coarse.window_row[0][33]$_DFF_P_/D ... 2.94 (MET)           hold, fast
   eco: 0 slew and 0 capacitance misses

.. list-table::
   :header-rows: 1

   * - flow timing, extracted
     - before the resizer
     - before the repair step
     - after
   * - setup, slow
     - -43.93 ps
     - -0.63 ps, 1 end
     - +1.61 ps
   * - hold, slow / typical / fast
     - -2.96 ps (worst of slow and fast)
     - -1.89 ps at the F bank 1 and 3 address inputs
     - +7.72 / +6.32 / +2.94 ps
   * - pins over the slew limit
     - n/r
     - none
     - none

This is the flow's own timing with the flow's SDC, in which shift and
capture paths are timed together with func. It is not sign-off, which
times each mode on its own and puts the port budgets at its own mean
clock arrival; on the 7a1d2bf ECO the two agreed to within 0.3 ps
(signoff.rst). The stage took 67 minutes, against 31 on the 7a1d2bf
database, since it ran 400 trials against 153. Sign-off has not
yet run on this database.
