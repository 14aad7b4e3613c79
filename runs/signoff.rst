Sign-off runs
=============

Flavour-swap ECO on the 7a1d2bf database
-----------------------------------------

``signoff run --only slack,electrical,clocks -j 6`` ran on the final
database that ``make final`` built in main after the ECO stage of
8dbf1fb, with the repair step at a trial limit of 150 in two rounds
(eco.rst), on the copy of the routed database of 7a1d2bf. The pending rows
were still those of 7a1d2bf.

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 2547 s
           fail slew/capture/FF: 37 pins over; worst _272949_/C 0.3469 ns (at most 0.32) ...
   OPEN  slack        52 of 54 items passed, 2550 s
           fail setup/func/SS: -0.002914 ns (at least 0), u_coarse.lane_wrap_row[0][0]$_DFFE_PP_/QN
                to u_coarse.g_lane[0].u_sad.pair_sum[1][7]$_DFF_P_/D; 2 of 63610 endpoints miss, by 0.002928 ns in all

.. list-table::
   :header-rows: 1

   * - check
     - 7a1d2bf, 106 swaps
     - after the flavour ECO (132 swaps)
   * - setup at SS, func and capture
     - -12.6 ps, 4 ends
     - -2.9 ps, 2 ends
   * - hold at SS / TT / FF, func and capture
     - -1.7 ps / met / met
     - +4.3 / +5.5 / +0.3 ps
   * - hold in shift at SS / TT / FF
     - -11.0 / -7.4 / -8.7 ps
     - +9.3 / +10.5 / +2.2 ps
   * - slew pins at SS / TT / FF
     - 37 / 34 / 38
     - 19 / 20 / 37 (worst 330.6 / 333.0 / 346.9 ps)

The figures agree with the ECO stage's own timing to within 0.3 ps, with
the port budgets read again after extraction. The two setup ends left are
those that the repair step had no trials left for. The clocks check had not
ended after 70 minutes (its audits of func and shift at SS had run, one at a
time) and the run was stopped, so the clock checks of the swapped clock
cells have no verdict from this run.

Tree with mended branch wires (7a1d2bf)
---------------------------------------

``make signoff-full NUM_CORES=6`` ran in a worktree of 7a1d2bf on the
database that ``make final`` had built there from its detailed route
(detailed_route.rst), with the pending rows of that commit, which
described 7f48591. The global routes of that database come out the same
from an empty folder at df2cdb3 (global_route.rst). The hand-off views
had not been rebuilt, so the rebuilt check stopped at once:

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.built: there is no file build/handoff/lef/*.lef

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - size, design, structure, bench, placement, coverage, grid, equiv, lvs, gatesim, power, crossings, rtl, parasitics, drc, corners, mutants, macros, exceptions, constrained, clocks, sdc, routing, goals, faults
     - pass
     - mutants: the same two survivors as before (tb/README.rst); clocks: every item, the clock-pin slew at TT among them
   * - ir
     - every measured item passes
     - VDD 2.14%, VSS 2.19% against 2.4%; the pending row for ir failed because nothing failed under it, and is removed
   * - slack
     - open, 47 of 54 items
     - setup -12.6 ps at SS in func and capture (4 ends, 0.035 ns); hold -1.7 ps at SS in func and capture (2 ends); hold in shift -11.0 ps at SS, -8.7 ps at FF, -7.4 ps at TT (2 ends)
   * - electrical
     - open, 10 of 19 items
     - 37 pins over 320 ps at SS, 34 at TT, 38 at FF; worst 349.0 ps at ``_272949_/C`` at FF; no clock pin
   * - record
     - fail, 18 of 21 items
     - hold slack, timed ends and wire length differ from the row that runs/signoff.csv holds for 9e4eea4; that row changes only with a whole ``make signoff`` run

.. code-block:: text

   fail setup/func/SS: -0.012593 ns (at least 0), u_coarse.lane_wrap_row[7][1]$_DFFE_PP_/QN to u_coarse.g_lane[7].u_sad.pair_sum[3][7]$_DFF_P_/D; 4 of 63610 endpoints miss, by 0.03468 ns in all
   fail hold/func/SS: -0.001696 ns (at least 0), s_ref_tdata[48] to u_input.u_strip.beat_data[48]$_DFF_P_/D; 2 of 63609 endpoints miss, by 0.001949 ns in all
   fail hold/shift/SS: -0.011045 ns (at least 0), scan_in[8] to u_coarse.window_row[3][186]$_DFF_P_/SI; 2 of 63238 endpoints miss, by 0.0172 ns in all
   fail slew/func/FF: 38 pins over; worst _272949_/C 0.349 ns (at most 0.32), _275056_/C 0.3489 ns (at most 0.32)
   PASS  routing      5 of 5 items passed, 5507 s
   SIGNOFF FAIL lhotse_hme (not signed off): 25 passed; failed: ir, rebuilt, record; open: slack, electrical; not applicable: lock, frozen, antenna, levels

The run took 92 minutes, most of it in the routing check. Its figures:
setup -12.593 ps, hold -11.045 ps, power 138.52 mW, 183,110 synthesized
cells, cell area 29,353 um2, wire 1.6748 m. The lock check does not apply
in a worktree outside the project's folder.

Against 7f48591, setup went from -76.0 ps on 80 ends to -12.6 ps on 4,
hold at FF in func from -32.0 ps on 9 ends to no miss, the slew pins from
96 to 37, and the supply drop now passes on both rails. No F read and no
clock pin is among the misses.

The hold misses are port paths. Sign-off puts the stream inputs' and the
scan inputs' budgets at the mean clock arrival on the extracted wires,
412.6 ps at SS for ``s_ref_tdata[48]``. The flow's SDC keeps the
reference pin that the tree stage chose for that mean on placement
parasitics, which now arrives about 15 ps later, so the ECO stage read
+13.5 ps on the same end and repaired nothing there. The ECO's repair step
now reads the SDC again after the SPEF (eco.rst). The setup ends are the
two groups that already failed on the global routes, and the slew pins are
the loads of long signal routes, 38 of them on one net. The repair step
mends both kinds on a copy, but has not finished a run.

The project's own steps on the same final database, in the same worktree:

.. code-block:: text

   GATE PASS xcheck: reset of 4 cycles, control outputs known for 756 cycles after it, 3 results, 2 readback words
   GATE PASS xcheck: reset of 12 cycles, control outputs known for 756 cycles after it, 3 results, 2 readback words
   GATE PASS scan: 16 chains, 3840 shift cycles from cycle 2
   GATE PASS mbist: all 12 macros pass, BIST word 03005000, readback taken 2566 cycles after the start
   layout: PASS slvt_share 10.2% SLVT, 20829 of 203405 standard cells (limit 25%)
   ir: PASS   (VDD 2.56%, VSS 2.61% at 1.25 times; power_grid.rst)

``make layout-picture`` drew runs/layout_routed.png from its GDS. The
hand-off views (``make handoff-views handoff-ir``) were not rebuilt on it.

Main with the new RTL, tree and grid
------------------------------------

``make signoff-full NUM_CORES=8`` ran in a worktree of 7f48591 on the
database that ``make final`` had routed there (detailed_route.rst), with the
pending rows of that commit, which still described 9e4eea4. The worktree
sits outside the project's folder, so the lock check found nothing to
compare, and the rebuilt check stopped because the hand-off views of this
database had not been written before it. The routing check was still
running after 70 minutes of the run and was stopped with the run, so it
has no verdict here, nor do goals and record. The results of the checks
that had ended:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - size, structure, bench, design, coverage, placement, equiv, grid, crossings, gatesim, rtl, drc, mutants, parasitics, corners, lvs, power, macros, exceptions, constrained, sdc
     - pass
     - rtl: no next state differs from the RTL (was 31 on 9e4eea4)
   * - clocks
     - every measured item passes, the clock-pin slew at TT among them
     - the pending row for that slew (63 pins over 60 ps on 9e4eea4) failed because nothing failed under it, and is removed
   * - slack
     - open, 46 of 54 items
     - setup -76.0 ps at SS (80 ends); hold -32.0 ps at FF (9 ends) and -19.1 ps at TT (1 end); no pulse-width miss
   * - electrical
     - open, 10 of 19 items
     - 96 pins over 320 ps at SS, most of them test-enable pins of clock-gate copies; the scan port buffer item passes
   * - ir
     - open, 1 of 2 items
     - VSS 2.44% against 2.4%; VDD passes

.. code-block:: text

   fail setup/func/SS: -0.075978 ns (at least 0), u_full.partial_sum[0]$_DFFE_PP_/QN to u_full.best_sad[11]$_DFFE_PP_/D; 80 of 63577 endpoints miss, by 3.391 ns in all
   fail hold/func/FF: -0.032041 ns (at least 0), u_full.u_sad.sum[13]$_DFF_P_/QN to u_full.best_sad[13]$_DFFE_PP_/D; 9 of 63576 endpoints miss, by 0.104 ns in all
   fail hold/func/TT: -0.019098 ns (at least 0), u_full.u_sad.sum[13]$_DFF_P_/QN to u_full.best_sad[13]$_DFFE_PP_/D; 1 of 63576 endpoints miss, by 0.0191 ns in all
   fail slew/func/SS: 96 pins over; worst _308805_/B 0.4385 ns (at most 0.32), u_full.g_region[0].u_region.u_clock_gate.u_icg_group111/SE 0.413 ns (at most 0.32)
   fail drop/VSS: 2.4386 % (at most 2.4), 17.1 mV at clkbuf_1_0__f_u_coarse.u_window_gate.gated_clk_group28 (13.554, 131.76)

Against 9e4eea4, the hold misses fell from 4,379 ends at FF to 9, and the
misses at SS and the pulse-width misses are gone, with the tree of
267c287. The VSS peak over the F banks is gone with the grid of 9822caf,
and the worst point is now on the west edge. The setup miss grew, since
this build's full-level compare is the path that ABC had slowed (runs/
synthesis_target.rst). The project's own steps on the same database
(gate-scan, gate-xcheck, gate-mbist, layout-checks) pass
(detailed_route.rst).

Build from an empty folder
--------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran at commit 9e4eea4
(pending rows of 6a30b75) on the build folder that ``make final`` had begun
from empty: synthesis of 0dd4d21, placement to global route of 4519ea0,
detailed route, ECO, fill and GDS in this run. The stages already built
were taken by content hash. The whole command was started three times,
because sign-off found two faults of the ECO stage in the first two
(eco.rst). The third run's ``signoff run`` took 82 minutes.

.. code-block:: text

   SIGNOFF OPEN lhotse_hme (not signed off): 22 passed; open: size, rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - lock, design, bench, coverage, mutants, gatesim, equiv, structure, crossings, grid, placement, macros, lvs, drc, routing, power, parasitics, corners, sdc, constrained, exceptions, goals
     - pass
     - coverage 99.9% of lines and branches; mutants 93.3% (all) and 100% (control); workload power 136.5 mW at TT; wire length 1.634 m, 2,176,553 vias, 0 router violations; drc: no marker in a judged rule in 156 of 777 windows
   * - size
     - open
     - 176,381 logic cells against 150,000
   * - rtl
     - open, 5 of 6 items
     - 31 of 30,294 registers' next states differ
   * - slack
     - open, 37 of 54 items
     - setup -30.6 ps at SS (15 of 62,126 ends, 0.197 ns in all); hold -31.8 ps at FF (4,379 ends), -25.4 ps at SS (596 ends), -18.1 ps at TT (1,915 ends); minimum pulse width -64.6 ps on 3 clock pins
   * - electrical
     - open, 9 of 19 items
     - 126 pins over 320 ps slew at SS (worst 514.8 ps, a clock pin); scan_in[0] drives its first register with no port buffer
   * - clocks
     - open, 12 of 15 items
     - clock-pin slew at TT 499.9 ps against 60 ps on 63 of 30,188 pins
   * - ir
     - open
     - stopped: the feed points lay on no wire of the new M9 fingers

.. code-block:: text

   fail setup/func/SS: -0.030646 ns (at least 0), u_ref_full_bank0.u_macro/rd_out[111] to u_full.g_region[1].u_region.row_data[17][127]$_DFF_P_/D; 15 of 62126 endpoints miss, by 0.1974 ns in all
   fail hold/func/FF: -0.0318 ns (at least 0), u_full.u_sad.pair_sum[1][1]$_DFF_P_/QN to u_input.u_strip.g_full[2].u_full_buffer.write_data[80]$_DFFE_PP_/SI; 4379 of 62125 endpoints miss, by 17.55 ns in all
   fail hold/func/SS: -0.025372 ns (at least 0), u_half.u_sad1.pair_negative[18]$_DFF_P_/QN to u_half.u_scan.second_view[5]$_SDFF_PP0_/SI; 596 of 62125 endpoints miss, by 2.229 ns in all
   fail pulse_width/func/SS: -0.064616 ns (at least 0), u_input.u_strip.g_full[2].u_full_buffer.write_data[82]$_DFFE_PP_/CLK; 3 of 30188 endpoints miss, by 0.1924 ns in all
   fail slew/func/SS: 126 pins over; worst u_input.u_strip.g_full[2].u_full_buffer.write_data[82]$_DFFE_PP_/CLK 0.5148 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
   fail slew/func/TT: 499.91 ps (at most 60), u_input.u_strip.g_full[2].u_full_buffer.write_data[82]$_DFFE_PP_/CLK; 63 of 30188 pins over
   fail registers: 31 of 30294 registers' next states differ from the RTL: u_half.center[10], u_half.center[11], u_half.center[12], u_half.center[20], u_half.center[21] and 26 more
   error drop/VSS: power.sources: ['M9', 73.0, 17.0] lies on no wire of VSS

The feed points in signoff/lhotse_hme.power.toml had been written for the
12 um straps. ``make power-sources`` wrote them again from the placed
database (840 points), and ``signoff run --only ir`` on the same final
database then measured the drop:

.. code-block:: text

   fail drop/VSS: 3.3111 % (at most 2.4), 23.2 mV at clkbuf_4_11_0_clk_regs (248.94, 89.1)

The project's own steps in the same run ended "5 passed, 3 failed":

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``gate-scan``
     - ``GATE PASS scan: 16 chains, 3838 shift cycles from cycle 2`` (chains of 1,886 to 1,887 flops)
   * - ``gate-xcheck``
     - ``GATE FAIL xcheck: control output unknown: s_cur_tready 1, s_ref_tready x, m_res_valid 0, m_cfg_valid 0 (cycle 9)``, the same with a 12-cycle reset (tests/gate/README.rst)
   * - ``gate-mbist``
     - ``GATE PASS mbist: all 12 macros pass``
   * - ``ir-maps``
     - fail: VSS 4.09% (28.7 mV) at 1.25 times the workload's 136.5 mW against 3%, worst at (248.9, 89.1) um; VDD 2.66%
   * - ``layout-checks``
     - pass: 11.6% SLVT of 210,624 cells, utilization 60.1%, clock skew 333.3 ps (setup) at SS, reported only
   * - ``layout-picture``
     - runs/layout_routed.png
   * - ``handoff``
     - fail: the bump table stopped on ``bump_0_0 has no block pin of net VDD under it``, since the pads' supply pins are now fingers; fixed in flow/handoff_tables.py (5930929), after which ``make handoff`` on the same database wrote every view: GDS, LEF, Liberty for the three corners, netlist, SPEF, SDC for the three modes, bump map, pin order and IR report

Against the first routed database (below):

.. list-table::
   :header-rows: 1

   * - figure
     - 67ef533
     - this build
   * - setup at SS
     - -303.5 ps, 2,621 ends
     - -30.6 ps, 15 ends
   * - hold at FF
     - -53.1 ps, 157 ends
     - -31.8 ps, 4,379 ends
   * - data and clock slew over 320 ps at SS
     - 267 pins
     - 126 pins
   * - clock-pin slew over 60 ps at TT
     - 156 pins, worst 214.8 ps
     - 63 pins, worst 499.9 ps
   * - drc
     - 13 markers of M9.W.5
     - none
   * - VSS drop at 1.0 times the power
     - 2.59%
     - 3.31%
   * - rtl next states that differ
     - 20,189
     - 31

Causes of what is open:

- **slack.** The 15 setup ends are full-level region registers behind the F
  banks, the one-cycle read path that the plan names as a risk. Hold misses
  at every corner, and the worst ends are scan inputs across leaves: into
  the strip write buffer of bank 2, whose clock arrives late through the
  wide leaves below, and between the half-level SAD and its scan registers.
  The global-route stage left hold at -64.5 ps with its buffer bound spent;
  routing brought it to -31.8 ps.
- **clocks, electrical.** The worst clock pins and the worst slew are the
  same registers, ``u_input.u_strip.g_full[2].u_full_buffer.write_data``,
  which hang on tree buffers up to 114 um away (clock_tree.rst). The
  clock-tree stage now moves those buffers to their loads and splits wide
  leaves. scan_in[0] was the one scan input behind which hold repair had
  placed no buffer, since the chains are stitched after the ports are
  buffered. The global-route stage now buffers every scan port.
- **ir.** VSS, worst over the F banks (above).
- **rtl.** Bits 1 and 2 of the half-level bounds have no reset and take the
  same value at every load, so synthesis keeps them as constants.
- **size.** Over the locked limit (trial_synthesis.rst).

Sign-off on the first routed database
-------------------------------------

The routed database of 67ef533 (detailed_route.rst) went through the final
stage (``make final``: fill, extraction, GDS, 20 minutes) and then through
``signoff run signoff/lhotse_hme.toml -j 8 --record`` in full, from a
checkout of commit 6f908c1 whose build folder held that database. The run
took 1 h 46 min and wrote runs/signoff.csv.

The first GDS was drawn four times too large. The merge takes the database
unit of the last GDS that it reads, and the bump cells' GDS was written in
1 nm units against the platform's 0.25 nm, so lvs found every wire missing:

.. code-block:: text

   fail gds/wires: 10884583 wires, vias or pins of the database are missing from the GDS
   fail gds/cells: 931938 cells differ between the GDS and the database

flow/bump.py now writes 0.25 nm units, the GDS was streamed again, and the
bump cells are named under [[macro]] with their LEF and GDS.

Full run
~~~~~~~~

.. code-block:: text

   SIGNOFF FAIL lhotse_hme (not signed off): 21 passed; failed: rtl, clocks; open: size, ir, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - lock, design, bench, coverage, mutants, gatesim, equiv, structure, crossings, placement, macros, grid, routing, power, lvs, parasitics, corners, sdc, constrained, exceptions, goals
     - pass
     - coverage 99.9% of lines and branches; mutants 93.3% (all) and 95.0% (control); workload power 136.4 mW at TT; wire length 1.657 m, 0 router violations
   * - size
     - open
     - 172,432 logic cells against 150,000
   * - slack
     - open, 41 of 54 items
     - setup -303.5 ps at SS (2,621 of 62,131 ends, 143.5 ns in all), -51.7 ps at TT; hold -53.1 ps at FF (157 ends)
   * - electrical
     - open, 0 of 19 items
     - 267 pins over 320 ps slew at SS, 2 over the capacitance limit, 16 scan_out ports without a port buffer
   * - ir
     - open
     - VSS 2.59% (18.1 mV) against 2.4%; VDD passes
   * - drc
     - open
     - 13 markers of M9.W.5 (M9 wider than 2 um) in 156 of 777 windows; 117,309 markers in rules that stock blocks break too
   * - clocks
     - fail
     - clock-pin slew at TT 214.8 ps against 60 ps on 156 of 30,191 pins
   * - rtl
     - fail
     - 4 outputs, 20,189 next states and 94 macro inputs differ from the RTL
   * - antenna, levels, frozen, rebuilt, faults, record
     - N/A
     - no antenna rules in the kit; one level; no ECO yet

.. code-block:: text

   fail setup/func/SS: -0.30353 ns (at least 0), u_full.u_loader.data_select[0][5]$_DFFE_PP_/QN to u_full.g_region[1].u_region.row_data[17][132]$_DFF_P_/D; 2621 of 62131 endpoints miss, by 143.5 ns in all
   fail hold/func/FF: -0.053087 ns (at least 0), u_input.u_strip.g_full[1].u_full_buffer.entry_address[0][5]$_DFFE_PP_/QN to u_input.u_strip.g_full[2].u_full_buffer.entry_address[0][4]$_DFFE_PP_/SI; 157 of 62130 endpoints miss, by 1.263 ns in all
   fail slew/func/TT: 214.79 ps (at most 60), u_input.u_strip.g_full[2].u_full_buffer.entry_data[0][103]$_DFFE_PP_/CLK; 156 of 30191 pins over
   fail rule/M9.W.5: 13 of 'Max. width of M9 : 2000nm' at (275.00, 103.08) in lhotse_hme, (225.00, 99.95) in lhotse_hme, (325.00, 99.95) in lhotse_hme and 10 more; stock blocks have none
   fail drop/VSS: 2.5917 % (at most 2.4), 18.1 mV at clkbuf_4_9__f_u_coarse.u_window_gate.gated_clk (13.77, 131.22)
   fail outputs: 4 of 100 outputs differ from the RTL: m_cfg_valid, m_res_valid, s_cur_tready, s_ref_tready

The pending rows for rtl and clocks were then added with their causes, and
the whole run was repeated with ``--record`` from a checkout of 3d439dc on the
same database (1 h 50 min). It gave the same figures and runs/signoff.csv,
and every miss now stands under its row:

.. code-block:: text

   SIGNOFF OPEN lhotse_hme (not signed off): 21 passed; open: size, rtl, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Causes
~~~~~~

- **slack.** No repair ran after global routing. The worst ends are the
  full-level region loads, whose byte-rotation selects fan out from single
  registers of the loader (global_route.rst). A trial of the repair on the
  global routes took setup from -283 to -71 ps, and the flow now runs it.
- **clocks.** Every pin over the limit is a register of the strip write
  buffers along the south edge. Their balancing chains stood where the
  leaf's driver was, up to about 100 um away, so the last BUFx4 drove the
  wire to all the registers. The chains now run out to the middle of their
  sinks (flow/clock_balance.tcl).
- **drc.** M9 may be at most 2 um wide. The M9 straps were 12 um and the bump
  pads 16 um. They are now drawn as 2 um fingers, 4 um apart: five under
  each bump column and three in each 14 um pad (flow/pdn.tcl, flow/bump.py).
  A first try with fingers 1 um apart came out of pdngen with every other
  finger missing, so the pads' fingers fell between the straps' and touched
  none of them; the floorplan's own grid check passed, and the IR map of the
  placed database found the bumps on no strap.
- **ir.** West of the first VSS column at x = 75 um the ground current runs
  one way along M8. The M8 straps are now 2.0 um wide instead of 1.6 um.
- **electrical.** Slew misses sit behind hold buffers on scan inputs, which
  the repair after global routing now sees. The scan_out ports reach their
  chains only when the chains are stitched, after the flow has buffered its
  ports, so the global-route stage now adds their port buffers.
- **rtl.** The front end reads register arrays that are written in loops as
  memories (for example ``u_satd.current_bottom_sum``, 16 words of 12 bits),
  and memory mapping names their flops by merged 96-bit words (``[0][0]`` to
  ``[1][95]``). No RTL name matches them, so 6,947 registers stay unmatched,
  2,958 are undecided, and what they feed differs. The final netlist equals
  the synthesized one (equiv passes) and the bench passes on both (gatesim).
  Synthesis has to keep the element names, which needs a new synthesis and a
  full rebuild. Two trials were synthesized from the same RTL in a scratch
  folder, with a hook at the flow's canonicalization step that turns the
  arrays into flops before the memory passes, and judged by ``signoff run
  --only rtl`` on their synthesized database:

  .. list-table::
     :header-rows: 1

     * - hook
       - cells
       - rtl check
     * - none (the routed database)
       - 182,775
       - 3 of 6 items; 20,189 next states, 4 outputs and 94 macro inputs differ
     * - ``proc; opt_clean; memory -nowiden -nordff``
       - 186,598
       - 5 of 6 items; 122 next states differ, through ``order_ahead``, whose
         constant bits the memory passes drop and renumber
     * - ``proc; opt_clean; memory_collect; memory_map``
       - 186,793
       - 5 of 6 items; 31 next states differ

  In the last trial every difference comes through six RTL registers with no
  partner, bits 1 and 2 of the half-level bounds ``u_half.pending_low``,
  ``pending_high``, ``active_low`` and ``active_high``. Those bits have no
  reset and take the same value at every load (the low bound is -30 or
  2 - 8k, the high bound 30 or 8k - 2), so synthesis keeps them as
  constants. The hook costs about 4,000 cells, and because the outline is
  still derived from the synthesized area, the flow has to fix the die and
  core at the frozen outline before a new synthesis can be used. Neither is
  in the flow yet.
- **size.** The cell count is over the locked limit (trial_synthesis.rst).

Every miss stands in signoff/pending with its figure. The fixes above are
in the flow for the next routed database and have not been measured on a
routed layout yet.

The project's own checks on the same final netlist and layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make gate-scan``
     - pass: 16 chains of 1,886 or 1,887 flops, 3,838 shift cycles, 0 wrong bits
   * - ``make gate-xcheck``
     - pass: control outputs known for 756 cycles after resets of 4 and 12 cycles
   * - ``make gate-mbist``
     - pass: all 12 macros, readback 2,566 cycles after the start
   * - ``make layout-checks``
     - SLVT 9.1% of 224,862 cells; utilization 62.0%; clock insertion 414.8 to 610.6 ps at SS (skew 343.0 ps) and 257.2 to 408.3 ps at FF, from the final SPEF
   * - ``make ir-maps`` (1.25 times 136.4 mW)
     - VDD 2.87% passes; VSS 3.13% fails against 3%

The 343 ps skew that layout-checks reports is that of the clock-gate clock
pins against the registers. Over the 30,203 register and macro clock pins
alone, the arrivals at SS from the final SPEF lie between 481 and 582 ps.

``make handoff`` wrote the GDS, LEF abstract, Liberty at the slow, typical
and fast corners (a session each), netlist, SPEF, SDC, bump map, pin order
and IR report into build/handoff from the same database, which is not
signed off. Not run: ``make signoff`` from a clean checkout in one go; the
stages were built one at a time over several sessions into the same build
folder, each rerun when its inputs changed.
