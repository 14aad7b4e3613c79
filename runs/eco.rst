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
