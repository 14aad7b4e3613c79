Placement
=========

The flow of commit 72f9bc2 (``make place``, 8 threads) took the RTL with
registered input ports and replicated selects from synthesis through detailed
placement on the designed floorplan.

.. list-table::
   :header-rows: 1

   * - figure
     - trial placement (b617866)
     - this run (72f9bc2)
   * - synthesized cells
     - 182,460
     - 182,787 (30,191 flip-flops)
   * - setup WNS, TNS after global placement
     - -308 ps, -154.8 ns
     - -61.4 ps, -1.10 ns
   * - failing endpoints after global placement
     - 1,650
     - 105
   * - setup WNS, TNS after detailed placement
     - not reached
     - -4.5 ps, -12.2 ps
   * - hold WNS before hold repair
     - not reached
     - -11.1 ps (155 endpoints, at SRAM data inputs)
   * - global placement
     - 1,974 s
     - about 55 minutes, ended at overflow 0.195 after divergence
   * - placed instances, area
     - not reached
     - 197,777 (12 macros, 28 bumps), 40,903 um2, 56.5%

Slack is from the flow's report (both corners loaded, ideal clock,
placement parasitics). Hold is repaired after the clock tree, so its figure
here only shows the SRAM data inputs that will need delay cells.

After global placement the remaining failing paths were inside the front end
(90 endpoints), mostly from the current beat's port register to the quarter
block computed in the block-start cycle:

.. code-block:: text

   PATHS 90 u_input -> u_input
   PATHS 7 u_coarse -> u_coarse
   PATHS 5 u_full -> u_full
   PATHS 3 u_input -> u_coarse
   WORST -61 u_input.u_current.beat_data[16] -> u_input.u_current.quarter_rows[0][5]
   GROUP u_full worst -8.9: u_full.score_select[0][2] -> u_full.u_sad.pair_sum[5][5]
   GROUP u_coarse worst -8.3: u_coarse.lane_wrap_row[1][3] -> u_coarse.g_lane[4].u_sad.pair_sum[1][25]

Setup repair after placement took these to -4.5 ps, within the 5% of the
period (47 ps) that the trial stage allows. The floorplan check passes every
item but the scan chains, which are not stitched yet:

.. code-block:: text

   PASS  utilization        55.2% of 72332 um2 (band 48 to 56%)
   PASS  channel_blockages  5 channels, each under a soft blockage
   PASS  pin_edges          inputs and treadys west, outputs east
   PASS  macro_orientation  12 banks as planned
   PASS  routing_layers     M2 to M7 in the settings and the database, no signal pin or wire above M7
   PASS  scan_flops         30191 scan flops, 0 flops of u_reset_sync kept off the chains
   OPEN  scan_chains        not stitched: SI of 30191 of 30191 scan flops is tied low

Not run yet: scan stitching, the clock tree, hold repair, routing and the
whole sign-off run. The global placement alone takes most of the CI time.

Fanout limit at placement (5af80ce)
-----------------------------------

The only signal pins over the slew limit on the routed database of 7a1d2bf
were far loads of one net of 100 loads that the global-route estimate had
kept under the limit (global_route.rst). A fanout limit of 64 at global
route made it worse, so the limit now applies in the placement repair
(flow/place_repair.tcl), where ``repair_design`` runs a second time under it
and the new buffers are placed with everything else. The limit is set in
that step alone, since the stage's SDC is copied from the floorplan's.

Two layouts ran with it in this session, each from a build folder that held
only the synthesis of the same netlist (md5 9795a9afd757):

.. list-table::
   :header-rows: 1

   * - build
     - grid
     - fanout repair
     - setup after placement repair
     - reached
   * - trial at 6940b2d with the limit
     - 6940b2d
     - 99 nets, 248 buffers
     - +23 ps, no end failing
     - global route (below)
   * - 2377003
     - 2377003
     - 107 nets, 247 buffers
     - -16.6 ps, 2 ends
     - global route (global_route.rst)

On the trial the tree stage ended at wns -22.04 ps, tns -110.92 ps and
hold +9.57 ps, with hold repair stopped at its buffer bound (3,134 hold
buffers). The largest net degree at global route fell from 101 to 71. Its
global-route stage (8 threads, 2 h 0 min beside the other build) ended
worse than the same stage of 7a1d2bf:

.. code-block:: text

                          trial, limit at placement   7a1d2bf
   wns max                 -29.55                      -18.45
   tns max                -120.90                      -62.08
   worst slack min           3.32                        5.22
   max slew, worst pins    _305873_/B 414.85, _302806_/B 413.86,
                           _225121_/Y 371.52, wire44977/A 356.79,
                           _315249_/B 337.23 (5 pins)                 1 pin over

The stage's slew repair had found 303 pins over the limit at its start and
mended them, so the pins over at its end appeared later in the stage, after
hold repair and the resizing round. Read on the trial's global-route
database, four of them are the single loads of two-pin nets whose ends lie
95 to 119 um apart (driven by two BUFx16f wire buffers, a BUFx3 and an
OA211x2, with 35 to 45 fF of wire each), and the fifth is an AOI21x1 driving a write-data
pin of F bank 0 over 21 um. The stage now repairs slew once more at its end
(46fc854). The global route of 2377003 (global_route.rst) was decided by
the F macros' clock branch, so the limit is not yet shown to mend the
routed slew it was aimed at.
``signoff run --early`` on the global placement of 2377003 passed its five
checks (lock, placement, constrained, exceptions, sdc), and
``make check-floorplan`` passed, with scan_chains open as before.
