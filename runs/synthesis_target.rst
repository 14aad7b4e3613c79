Synthesis with a delay target
=============================

The worst setup ends of the global routes of commit 7f48591 (build from an
empty folder, 1,888 failing ends before repair, -153.6 ps after it) were the
full-level compare (``u_full.best_sad``, ``best_vector`` and
``final_vector``), the pair stage of the SAD arrays and the F read. A second
global route of the same database (``estimate_parasitics -global_routing``)
gave the worst path from the SAD sum to the best cost:

.. code-block:: text

     4    5.6   27.1   49.7  572.0 v u_full.u_sad.sum[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
     2    1.9   16.5   31.6  605.9 v _295622_/Y (OA22x2_ASAP7_75t_SL)
     ...                                      (thirteen MAJx2 in a row)
     1   31.1   93.1   44.1 1035.5 v _295636_/Y (MAJx3_ASAP7_75t_SL)
               257.9   83.7 1119.2 v place23918/A (BUFx12f_ASAP7_75t_SL)
     ...
               227.9   76.0 1445.9 ^ rebuffer36969/A (BUFx12f_ASAP7_75t_SL)
     ...
                11.5    0.1 1535.4 v u_full.best_sad[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
     -142.15   slack (VIOLATED)

The sum of the two halves of a candidate is a ripple carry of fifteen
majority gates, 460 ps, and the compare result then crosses 150 um to the
vector registers and back (160 ps of wire). The RTL writes a plain sum and
compare, and the flow maps adders to a prefix structure before ABC, so the
ripple came from ABC.

Cause
-----

The flow's stock ABC script (``&nf`` rounds) has no delay target. ABC maps
for the least delay of the deepest cone in the whole design and then
recovers area on every other cone up to that delay, which turned prefix
carries back into ripple carries. Timing of the synthesized netlist without
wires (ideal clocks, slow corner) shows every unit packed just under that
delay:

.. list-table::
   :header-rows: 1

   * - synthesized netlist
     - stock script
     - ``map -D 560``
     - ``map -D 480``
   * - cell area (um2, macros included)
     - 37,538
     - 36,657
     - 37,557
   * - cells
     - 184,156
     - 178,815
     - 189,048
   * - SLVT cells
     - 24,622 (13.4%)
     - not counted
     - 41,940 (22.2%)
   * - ends with under 250 ps of slack
     - 3,227
     - 915
     - 287
   * - worst slack, full compare (``best_sad``)
     - 198.9 ps
     - 306.6 ps
     - 336.5 ps
   * - worst slack, full SAD pair stage
     - 174.4 ps
     - 230.8 ps
     - 312.3 ps
   * - worst slack, SATD vertical terms
     - 164.4 ps
     - 235.0 ps
     - 310.9 ps
   * - worst slack, F read into the region rows
     - 281.8 ps
     - 305.6 ps
     - 305.6 ps

Fix
---

At cd99e32, ``flow/synth.tcl`` ran the stock synthesis script with one
change: ABC mapped with ``map -D`` and a required time, followed by the
stock sizing commands.
Of the 941 ps period, uncertainty, setup and clock-to-output leave about
850 ps for logic and wires. The worst paths at global route spent 250 to
340 ps on wires, repair buffers and skew, so the target of 480 ps leaves
about 370 ps for them. A target of 560 ps left the SAD pair stages 80 ps
slower for 2.3% less area, so 480 ps was taken.

Trial to the clock tree
-----------------------

The synthesis of cd99e32 was taken through placement and the tree in a
build folder of its own, with the stage scripts of main (4 threads beside
the detailed router). The placed design fills 55.5% of the core and the
floorplan check passes with 18.3% SLVT among 194,691 logic cells.

.. list-table::
   :header-rows: 1

   * - after the tree (placement parasitics)
     - stock script (7f48591)
     - ``map -D 480`` (cd99e32)
   * - ends failing setup before repair
     - 1,257
     - 1,074
   * - setup WNS after repair
     - -24.8 ps
     - -41.8 ps
   * - setup TNS after repair
     - -2.07 ns
     - -0.49 ns
   * - hold after repair
     - -0.58 ps
     - +2.7 ps (buffer bound reached, 3,231 buffers)

TNS after the tree fell to a quarter, and the worst ends are now the full
SAD pair stage, behind one hold buffer:

.. code-block:: text

     1    1.0   26.7   62.7  634.8 v u_full.g_region[0].u_region.row_data[2][22]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2    1.7   50.8  122.5  757.3 v hold39830/Y (HB4xp67_ASAP7_75t_R)
     ...
                89.8   29.2 1440.6 v u_full.u_sad.pair_sum[19][6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     -59.1   slack (VIOLATED)

Hold repair put a 122 ps delay cell on a region register's output, which
feeds both the next row of the region (a direct shift) and the SAD array.
The region registers of that group are clocked at 572 ps and the pair
registers at 475 ps, so the shift to the next row, across two clock groups,
needs the delay, while the read into the array has no room for it. The
next step is the delay on the shift branch alone, and a balance of the
region groups against the SAD array measured on routed parasitics.

Global route of the trial
-------------------------

The global router did not converge on this netlist. The stock netlist of
7f48591 needed 11 of the router's extra passes. This one needed 15 for the
first nets and then ran four rounds of 30 extra passes on the rest,
taking the non-default rule (double spacing) off four clock nets between
rounds to free tracks:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_full.u_sad.clock_pair_group33
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_input.u_strip.g_half\[1\].u_half_buffer.gated_clk_group15
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs

The run was stopped by hand after 2 hours 20 minutes, in the fifth round.
The router prints no overflow figure between rounds, so the size and place
of the overflow were not read, and no timing on global routes exists for
this netlist. The placement density and cell area are those of the stock
netlist (55.5% against 55.8%), so the likely cause is the wiring of the
prefix adders that now stay in place of ripple carries, inside the SAD
arrays. That was not checked. The next run judges the congestion map of a
global route with the target of 560 ps (2.3% less area and 5% fewer cells)
against this one, before any detailed routing.

Because the trial netlist does not route globally, the script was taken
out of main again, and main's flow maps with the stock script, whose
netlist routed clean (detailed_route.rst). The finding stands: the
stock mapping leaves the SAD arrays, the full-level compare and the SATD
terms with ripple carries and little room for wires.

Target of 560 ps with the early compare
---------------------------------------

The next build (build from an empty folder at 68a29df) took the target of
560 ps together with the RTL change of ee9c812, which takes the sum of the
two halves off the full-level compare's select, and a slew margin of 30%
for repair on the global routes. Synthesis gave 178,694 cells and 36,663
um2. Placement and the tree, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - after the tree, after repair
     - stock script (7f48591)
     - ``map -D 480`` (cd99e32)
     - ``map -D 560`` and early compare (68a29df)
   * - setup WNS
     - -24.8 ps
     - -41.8 ps
     - -8.2 ps
   * - setup TNS
     - -2.07 ns
     - -0.49 ns
     - -0.24 ns
   * - hold
     - -0.58 ps
     - +2.7 ps (3,231 buffers, bound)
     - +3.5 ps (3,082 buffers, bound)

The global router did not converge here either: 30 extra passes, then the
non-default rule taken off ``clknet_0_clk`` for a second round, at which
point the run was stopped (1 h 10 min in the stage). This time the router's
congestion reports, written every five passes, were read. Summed over each
report, by 25 um square:

.. list-table::
   :header-rows: 1

   * - report
     - gcells over capacity
     - overflow
     - worst squares (x, y of the corner, um: overflow)
   * - stock script (7f48591), pass 10
     - 8
     - 8
     - (275, 25): 6, (275, 50): 2
   * - ``map -D 480``, pass 25
     - 399
     - 427
     - (200, 25): 80, (200, 50): 78, (175, 100): 76, (200, 75): 55
   * - ``map -D 560``, pass 25
     - 261
     - 275
     - (175, 100): 62, (200, 75): 58, (200, 25): 52, (200, 50): 41

Every crowded gcell lies in x = 175 to 225 um, the gap between the F bank
pairs and the region buffers above it, and the nets named in them are the
F banks' read data (``u_ref_full_bank*.read_data``) and the bank select and
byte rotation logic between the banks and the region registers. With a
required time, ABC maps that logic with more parallel cells and wires than
the stock script's area recovery leaves, in the one channel that all 512
read bits cross. The pin count per 25 um square agrees: the stock netlist's
busiest square holds 16,326 pins and the 560 ps netlist's 17,427, although
the latter has 4% fewer pins in all (692,133 against 720,892).

A delay target for the whole flat netlist therefore crowds the F channel,
and the flow maps with the stock script again. The early compare stays,
since it shortens the path that the target was meant for without adding
wires, and the SAD pair stage is left to the clock balance and repair.
