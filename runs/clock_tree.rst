Clock tree
==========

The first tree was built on the placed database of commit 72f9bc2 after the
scan chains were stitched, with the stock tree builder (LVT x4, x8 and x12
buffers, M5 wire estimate) and the macros held off the net until it was
built. Setup repair after it ran 1,260 moves in about 20 minutes and was
stopped at WNS -103.4 ps with 3,055 endpoints failing. The tree was the
cause.

Most of the 30,191 registers sit behind about 115 clock gates. The builder
makes one tree to the gates and one to the free registers, then pads the
shorter one with latency buffers. The gates' own subtrees differ by up to
200 ps, which that padding can't follow. Timing analysis of the tree (slow
corner, placement parasitics) showed:

.. code-block:: text

   366.70  network latency u_input.u_strip.band_address[7]$_DFFE_PP_/CLK
           664.83 network latency u_input.u_sequencer.block_lambda[4]$_DFFE_PP_/CLK
           302.13 skew

The worst datapath ends were SAD pair sums launched from a free register at
559 ps and captured by a gated one at 425 ps. Two other builder settings were
tried on the same database without a change in the spread: level balancing
(-balance_levels, alone and with -sink_clustering_levels 2) gave 363 to
668 ps, and no insertion delay gave 291 to 613 ps.

The fix is flow/clock_balance.tcl, run after the tree. It removes the
builder's latency buffers, measures the mean arrival of every leaf, sets the
target at the 95th percentile of the leaf means, and adds BUFx4 chains first
ahead of every clock gate whose registers all arrive early and then on every
leaf that still does. A chain ahead of a leaf drives only that leaf's
registers and macros, so the subtree below a mixed net keeps its arrival.
One BUFx4 stage measured 25.5 ps.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, placement parasitics)
     - stock tree
     - balanced (trial on a copy)
   * - leaf mean arrival
     - 338 to 564 ps
     - 514 to 561 ps
   * - register clock pins
     - 363 to 665 ps (302 ps skew)
     - 444 to 561 ps (117 ps skew)
   * - setup WNS, TNS before repair
     - -192.7 ps, -69.4 ns
     - -205.0 ps, -32.0 ns
   * - balancing buffers
     - 81 latency buffers
     - 3,822

The worst ends after balancing are clock-gate enables, whose gate is clocked
about 250 ps before the registers it feeds and which have a setup time of
over 100 ps at a slow input edge. On the balanced tree, setup repair over
every failing endpoint ran 1,212 moves in a quarter of an hour from -212 to
-61.6 ps with all 2,949 still failing, so repair now works on the worst 5%
of them (flow/cts.mk) and leaves the rest to the repair after global route.

The stage in the flow (``make cts``, 8 threads, 53 minutes) then gave:

.. code-block:: text

   clock balance: 81 latency buffers of the tree builder removed
   clock balance: 3950 leaves, mean arrival 337 to 561 ps, target 527 ps
   clock balance: 382 buffers ahead of clock gates
   clock balance: 3981 buffers, leaf means now 515 to 561 ps
   final |  10 | 2932 |  14 | 0 |  8 | +0.0% | -44.462 |  -5054.6 | -16362.1 | 1008 | (setup repair)
   final |  48 | 2277 |   0 |   +6.5% | -51.688 | -1288.655 | u_ref_half_bank0.u_macro/wd_in[121]   (hold repair)
   tns max -18048.81
   wns max -44.46
   worst slack min -51.69

Hold repair found 29,037 endpoints under its 20 ps margin, most of them
scan inputs between leaves, and inserted 2,277 buffers (HB cells allowed)
for 6.5% more cell area. It could not repair the SRAM data inputs at
-51.7 ps, which have too little setup slack to take more delay. The
database has 226,012 placed cells. These figures are with placement
parasitics and both corners loaded. Not checked here: the skew and arrivals
of the built stage at the fast corner, which ``make layout-checks`` reports
on the final database.

SRAM clock drivers
------------------

The global route of that tree showed each SRAM clock 240 ps late, because
the SRAMs hung on the balancing chains of register leaves
(global_route.rst). The stage of commit aa9b5ec gives each SRAM clock pin a
BUFx8 of its own, fed from the input of the nearest ungated register leaf's
buffer, before the balancing pass measures the leaves. The stage ran again
on the same placed database (``make cts``, 8 threads, 62 minutes):

.. code-block:: text

   cts: u_ref_full_bank0.u_macro clocked by clkbuf_u_ref_full_bank0.u_macro from clknet_4_11__leaf_clk_regs
   clock balance: 3962 leaves, mean arrival 337 to 561 ps, target 527 ps
   clock balance: 4020 buffers, leaf means now 515 to 559 ps
   final |  11 | 2612 |  39 | 2 | 23 | +0.0% | -28.156 | -1812.1 | -4720.3 | 504 | (setup repair)
   [INFO RSZ-0032] Inserted 1008 hold buffers.
   tns max -4683.39
   wns max -28.16
   worst slack min -17.56

.. list-table::
   :header-rows: 1

   * - figure (slow corner, placement parasitics)
     - 5fe4552
     - aa9b5ec
   * - setup WNS
     - -44.5 ps
     - -28.2 ps
   * - setup TNS
     - -18.0 ns
     - -4.7 ns
   * - hold WNS (20 ps repair margin not included)
     - -51.7 ps
     - -17.6 ps
   * - hold buffers, cell area added by hold repair
     - 2,277, +6.5%
     - 1,008, +6.2%
   * - placed cells after the stage
     - 226,012
     - 224,862

The hold misses at the SRAM write-data inputs are gone; the worst hold end
is now a scan input between leaves.

Chains out to their sinks, bounded hold repair
----------------------------------------------

The full sign-off run found 156 register clock pins over the 60 ps slew limit
at TT (signoff.rst). All of them sat behind balancing chains that stood at
their leaf's driver, up to about 100 um from the registers. Three versions of
the chain placement ran as the stage of a new build from an empty build
folder (placement of 221d996, which has the new supply grid):

.. list-table::
   :header-rows: 1

   * - chain placement
     - leaf means after balancing
     - result
   * - whole chain at the driver (aa9b5ec)
     - 515 to 559 ps
     - the slew misses above
   * - chain spread in equal steps, then only its last buffer moved, to the cells' origins (d943caa, 847693e)
     - 515 to 681 ps
     - stopped: stages carried up to 120 ps more wire delay than the 25 ps step, and a chain to a macro ended at the macro's far corner
   * - last buffer at the middle of the sinks' pins, late leaves lose head stages (ef352e8)
     - 515 to 558 ps
     - setup repair to -18.2 ps (321 ends); hold repair then ran for over 17,000 iterations

Hold repair repaired all but one end and then kept adding buffers around
it. Neither ``-max_passes`` nor ``-max_iterations`` stopped it (checked on
the stage's snapshot); ``-max_buffer_percent`` does, with an error that the
stage now catches. With a bound of 1.5% of the instances (78cf5d1) the
stage took 27 minutes instead of 62:

.. code-block:: text

   clock balance: 4013 buffers, leaf means now 515 to 558 ps
       final |      10 |    2934 |       60 |      2 |    40 |    +0.0% |  -18.208 |    -1029.8 |    -2139.2 |    321 | u_full.u_sad.pair_sum\[49\]\
       final |       4 |    3132 |            0 |    +0.8% | -14.016 | -41973.621 | u_satd.gen_queue[2].stored[21]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 3132 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   cts: hold repair stopped: RSZ-0060

.. list-table::
   :header-rows: 1

   * - figure (slow corner, placement parasitics)
     - aa9b5ec
     - 78cf5d1
   * - setup WNS
     - -28.2 ps
     - -18.2 ps
   * - setup TNS
     - -4.7 ns
     - -2.2 ns
   * - hold WNS (20 ps repair margin not included)
     - -17.6 ps
     - -14.0 ps, 42.0 ns over the ends still short of the margin
   * - hold buffers
     - 1,008
     - 3,132

The clock-pin slew of this tree was not measured; the hold ends left short
of the margin go to the repair after global routing. This build was then
started again from the floorplan, because its M9 fingers had come out
wrong (signoff.rst), so none of its later stages were kept.

Clock-pin slew
--------------

Sign-off judged 156 register clock pins over its 60 ps limit at TT on the
routed database of 67ef533. On the clock-tree database of the 0dd4d21 build
(chains placed at their sinks), a probe with the TT libraries and placement
estimates still counts 63 of 30,200 clock pins over 60 ps, worst 129.9 ps at
``u_half.u_sad0.group_sum[2][4]``. All 63 hang on eight tree buffers whose
farthest loads are 53 to 114 um away. Two causes showed up in their nets:

- The tree builder clusters the registers of one clock by the buffers' load
  alone. One leaf of the ``u_half.u_sad0`` gated clock holds registers at
  x = 117 um and at x = 254 um.
- Tree buffers of the strip write buffers' gated clocks stand in the channel
  between the F banks (x = 202.2 um), where legalization left them, while
  their registers sit 26 to 100 um east.

Three changes were tried on copies of the placed database; none is in the
flow.

.. list-table::
   :header-rows: 1

   * - trial
     - leaves
     - leaf mean arrivals after balancing
     - balancing buffers
     - setup / hold after repair (slow / fast)
     - clock pins over 60 ps (TT, estimate)
   * - flow as built
     - 3,886
     - 522 to 560 ps
     - 4,223
     - -20.1 / -32.3 ps
     - 63, worst 129.9 ps
   * - cluster size 20, diameter 30 um
     - 1,880
     - 509 to 550 ps
     - 2,216
     - -46.2 / -22.9 ps
     - 152, worst 128.7 ps
   * - every tree buffer to its loads' median
     - 3,886
     - 720 to 770 ps
     - 5,862
     - stopped before repair (-376.4 ps)
     - not measured
   * - buffers that drive registers to their loads' median
     - 3,886
     - 522 to 563 ps
     - 4,175
     - -21.6 / -33.7 ps (3,193 hold buffers)
     - 5, worst 78.4 ps

The cluster limits left the eight far buffers as they were and gave larger
leaves, so more pins came out over the limit. Moving every level of the tree
stretched the wires between levels and added about 200 ps of insertion
delay. The third trial moves only the 515 tree buffers that drive registers
to the median of their loads' pins, just after the tree is built and before
the macros join and the leaves are balanced, followed by detailed placement.
It keeps setup and hold within 2 ps of the flow as built and leaves 5 pins
over the limit, all on three leaves whose registers themselves lie 78 to
90 um apart. The clock-tree stage now does the same for every tree buffer that drives
registers, the leaf buffers included, and splits the leaves that stay wide
(flow/cts_post.tcl). A leaf whose loads spread over more than 50 um along
either axis is halved across its longer side until no group does, and each
further group gets a copy of the leaf's buffer on the same input net, so
the tree keeps its depth and the balancing sees the copies as leaves of
their own. The routed database judged in signoff.rst keeps the tree as it
was built, without this change.

The change was run as the flow's own clock-tree stage (``make global-route``
on the placed database of the build from an empty folder, 8 threads,
47 minutes) and probed the same way:

.. code-block:: text

   cts: 3874 tree buffers moved to their loads, 23 copies for wide leaves
   clock balance: 3902 leaves, mean arrival 324 to 553 ps, target 534 ps
   clock balance: 4187 buffers, leaf means now 522 to 562 ps
   [INFO RSZ-0032] Inserted 3193 hold buffers.
   wns max -25.79
   worst slack min -33.72
   probe: 30200 register clock pins, 0 over 60 ps, worst 43.247204 at u_cur_bank0.u_macro/clk

.. list-table::
   :header-rows: 1

   * - clock-tree stage
     - setup (slow)
     - setup TNS
     - hold (fast)
     - clock pins over 60 ps (TT, estimate)
   * - as built (routed and judged)
     - -20.1 ps
     - -1.9 ns
     - -32.3 ps
     - 63, worst 129.9 ps
   * - buffers at their loads, wide leaves split
     - -25.8 ps
     - -3.3 ns
     - -33.7 ps
     - 0, worst 43.2 ps

Setup after the tree is 5.7 ps worse, within what the global-route repair
recovered on the build as routed. Not measured yet: slew at SS and after
routing, which the next routed database will show.

Insertion delay, skew and clock power
-------------------------------------

``make layout-checks`` now reports, at SS and FF in the functional mode,
the late rising clock arrival at the 30,188 register and 12 SRAM clock pins,
its skew over all of them, over the registers and over the SRAMs, the cells
on the clock nets and their share of the power. The clock gates' own pins
are not sinks here. The arrivals include the SDC's 1.05 late derate. A
register or SRAM clock pin without an arrival fails the check, which was
seen to fail with every clock gate disabled (28,951 of 30,200 pins).

We ran it on two databases (4 threads, 4 to 5 minutes and at most 4.1 GB
each):

- the routed database of commit 9e4eea4, with its SPEF and the workload's
  per-instance power table (TT) of the same sign-off run;
- the tree stage of commit 6aea6f1 from the next build, which has no SPEF
  and was timed on placement estimates (``LAYOUT_SPEF=
  LAYOUT_ESTIMATE=placement LAYOUT_POWER=``). Without a power table, its
  power is from ``report_power`` with OpenSTA's default activity.

.. list-table::
   :header-rows: 1

   * - figure
     - routed (9e4eea4), SS
     - routed (9e4eea4), FF
     - tree stage (6aea6f1), SS
     - tree stage (6aea6f1), FF
   * - insertion delay min, mean, max
     - 485.3, 520.4, 662.8 ps
     - 294.6, 327.0, 477.4 ps
     - 578.4, 632.4, 697.3 ps
     - 370.2, 434.1, 516.8 ps
   * - skew over registers and SRAMs
     - 177.5 ps
     - 182.8 ps
     - 119.0 ps
     - 146.6 ps
   * - skew over registers
     - 177.5 ps
     - 182.8 ps
     - 119.0 ps
     - 146.6 ps
   * - skew over SRAMs
     - 18.4 ps (516.9 to 535.3 ps)
     - 16.3 ps (319.4 to 335.7 ps)
     - 64.6 ps (613.2 to 677.8 ps)
     - 73.5 ps (407.3 to 480.8 ps)

.. list-table::
   :header-rows: 1

   * - cells on the clock nets
     - routed (9e4eea4)
     - tree stage (6aea6f1)
   * - tree buffers (``clkbuf_``, the SRAM drivers included)
     - 4,583
     - 4,606
   * - dummy loads of the tree builder (``clkload``)
     - 3,161
     - 3,161
   * - balancing buffers (``balance_``)
     - 4,219
     - 4,186
   * - clock gates
     - 116
     - 116
   * - other buffers
     - 5
     - 5
   * - clock network power
     - 20.88 mW of 117.27 mW (17.8%), workload table
     - 27.13 mW of 428.06 mW (6.3%) at SS, default activity

On the routed database the SRAMs arrive within 18.4 ps of each other and
close to the registers' mean, so none of them is clocked early. The register
skew comes from a late tail: the earliest register is 35 ps below the mean
and the latest, in the strip write buffer of bank 2
(``u_input.u_strip.g_full[2].u_full_buffer``), 142 ps above it at SS. That
is the late clock that Sign-off runs, "Build from an empty folder", gives
as a cause of the hold misses. On the tree stage
the registers spread over 119.0 ps at SS and 146.6 ps at FF, and the SRAMs
over about 70 ps, with an H bank earliest at SS (``u_ref_half_bank1``).
Why that tree has more skew at FF than at SS has not been traced. Its 23
extra tree buffers are the copies for wide leaves. The five other buffers
are repair buffers on the upper clock nets (``wire`` and ``max_length``),
the root of clk among them.

.. code-block:: text

   layout: INFO clock_skew_slow 177.5 ps over all, 177.5 ps over registers (485.3 to 662.8 ps), 18.4 ps over macros (516.9 to 535.3 ps, earliest u_ref_quarter_bank1.u_macro/clk)
   layout: INFO clock_power_slow 20.88 mW of 117.27 mW in all (17.8%), 26.2% of the standard cells' 79.69 mW, from the workload's table ...; tree buffers 10.23 mW, dummy loads 1.89 mW, balancing buffers 8.53 mW, clock gates 0.08 mW, other cells 0.14 mW; the registers' own clock-pin power is not counted

The clock power counts every cell on the clock nets, whose switching power
includes the register and SRAM clock pins that they charge. It equals the
clock group of the sign-off power check (20.9 mW). The registers' internal
power at their own clock pins sits in their rows together with their data
power and is not counted. The table holds 117.27 mW, and sign-off's total of
136.5 mW adds 19.2 mW of SRAM power from the specification, against which
the clock network takes 15.3%. Of the standard cells' 79.69 mW it takes
26.2%, and the balancing buffers draw almost as much as the tree itself
(8.53 against 10.23 mW). The default activity of the tree-stage run
overstates the data power, so its share does not compare with the
workload's. Its clock cells draw 27.13 mW at SS and 45.58 mW at FF.

The clock line that the checks printed before is kept as it was (422.0 to
682.2 ps at SS on the routed database). Its range is wider because it is
not limited to late rising arrivals at these pins. Not checked: clock slew,
since the functional SDC sets no clock-path limit, and the tree stage on its
own global routes, the default for a database without SPEF.

Clock gates copied into register groups
---------------------------------------

The tree of 6aea6f1 still gave each of the 115 clock gates a subtree of its
own, sized by its register group (20 to 1,152 registers spread over a
unit). Those subtrees ended 200 ps apart, and the balancing made them up with
4,186 buffers. On the tree stage the registers spread over 119.0 ps at SS
and 146.6 ps at FF, and the hold repair after the tree spent its whole bound
of 3,193 buffers and left -33.7 ps.

We now copy each gate into compact groups before the tree is built
(flow/cts_pre.tcl of 267c287). A gate's registers are halved across the
longer side until a group holds at most 32 registers within 30 um, and each
group gets a copy of the gate at its middle, on the same enable, test enable
and clock. The 115 gates became 1,497, each one leaf deep. Copies spread an
enable to up to 150 gates, and unbuffered such nets had a slew of 1.6 ns at
the gates (the first trial ended setup repair at -120.9 ps on gate enables),
so the nets are repaired before the tree is built. Three other changes went
into the same run:

- The F and H macros are balanced to 50 ps ahead of the registers, for the
  one-cycle full-level read (flow/clock_balance.tcl).
- The chains are stitched after the tree, by clock group first and place
  second (flow/scan_stitch.tcl). A chain passes from one group to the next
  3,493 times in all, one crossing per group.
- The scan port buffers go in with the chains. Left on the port net, the
  first register of chain 15 held the hold repair after the tree for 1,800
  passes without a gain in the first trial.

Both runs below start from the placement of build3 (netlist of 30dcc18) and
were measured with `make layout-checks` with placement estimates.

.. list-table::
   :header-rows: 1

   * - tree stage
     - 6aea6f1
     - 267c287
   * - register insertion at SS (min, mean, max)
     - 578.4, 632.4, 697.3 ps
     - 531.5, 564.0 (with macros), 611.8 ps
   * - register skew at SS and FF
     - 119.0 and 146.6 ps
     - 80.4 and 91.7 ps
   * - macro arrivals at SS
     - 613.2 to 677.8 ps
     - 527.1 (H bank 0) to 624.2 ps (Q bank 1)
   * - tree, dummy and balancing buffers, gates
     - 4,606, 3,161, 4,186, 116
     - 5,420, 1,693, 3,142, 1,497
   * - direct shift links between clock nets
     - 11,352 of 19,480
     - 920 of 23,740
   * - setup after repair
     - -25.8 ps, TNS -3.3 ns
     - -32.1 ps, TNS -1.26 ns
   * - hold after repair (bound 3,193 buffers)
     - -33.7 ps
     - +8.6 ps, every end met

.. code-block:: text

   cts: 115 clock gates, 1382 copies for compact register groups
   clock balance: 3511 leaves, mean arrival 335 to 522 ps, target 501 ps
   clock balance: 3143 buffers, leaf means now 458 to 525 ps
   scan: 3499 clock groups, 3493 shift paths between groups
   [INFO RSZ-0032] Inserted 3193 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   worst slack min 8.59

Hold repair still reached its bound, because it works to a margin of 20 ps.
Every end was met after 1,000 passes, and the rest went around one end, the
write data of H bank 0 (``u_ref_half_bank0.u_macro/wd_in[115]``, +8.6 ps).
That bank is now clocked early, so the setup at its inputs is short, and
repair finds no buffer that keeps both. The end meets hold without margin.

Insertion is still well above the working aim of 350 ps, and the balancing
still adds 3,142 buffers. The registers' target is set by the latest 5% of
the leaves, which are far from the root at the middle of the core (the west
input buffers and the east edge), and the port is on the west edge, so the
root alone costs about 100 ps at SS. Quarter bank 1 came out latest of all
(624.2 ps). The latch of every gate copy adds 1.8 of the 28.8 mW of clock
power at SS (default activity). The database of this run is an
experiment on the older netlist and was not routed. The same scripts build
the tree of the next build.

Launch stages taken off for setup
---------------------------------

On the routed database of 7f48591 the SAD pair stage of the full
refinement missed setup by 41.4 ps after the ECO. The path report, read
with sign-off's extracted parasitics and constraints, shows where the time
went:

.. code-block:: text

     1    1.0   12.1   26.5  383.4 ^ balance_1873/Y (BUFx4_ASAP7_75t_L)
     ...                                      (four more balance stages)
     9    7.1   29.3   36.1  498.7 ^ balance_1877/Y (BUFx4_ASAP7_75t_L)
                29.3    0.7  499.5 ^ u_full.score_select[1][4]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)
     ...
                16.7    0.5 1363.6 ^ u_full.u_sad.pair_sum[10][7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -41.4   slack (VIOLATED)

The band selects are launched from a free leaf that the balancing brought
to its target with five BUFx4 stages, 499.5 ps after the port, while the
pair registers behind their clock gate are clocked at 422.6 ps. The path
lost 77 ps to skew that the balance added.

``flow/clock_balance.tcl`` now ends with a pass that takes balance stages
off such leaves. The leaves that launch the 400 worst failing setup paths
and sit behind a balance chain are candidates. A leaf loses one stage
(about 25 ps) when the setup paths that its registers capture at D keep
20 ps after the change and its worst functional hold path keeps a positive
slack. Shift paths into scan inputs are not counted, because hold repair
delays them at the scan input alone. The pass repeats up to four times.

A first version counted the shift paths too. On the tree database of the
560 ps trial (after hold repair) it rejected nearly every leaf, with
worst hold slacks of 15 to 34 ps to scan inputs against 24 to 81 ps to
data inputs. That version was not used.

In the stage of the build with the stock script and the early compare
(stage scripts of 0a82a45, 8 threads), the pass took off 24, 20, 17 and 15
stages in its four rounds:

.. list-table::
   :header-rows: 1

   * - after the tree, after repair (placement parasitics)
     - 7f48591
     - stock script, early compare, launch stages (0a82a45)
   * - setup WNS
     - -24.8 ps
     - -25.3 ps (``u_input.u_current.quarter_rows[2][7]``)
   * - setup TNS
     - -2.07 ns
     - -0.078 ns
   * - failing setup ends after repair
     - 247 (worst ``u_full.best_sad[11]``)
     - 5
   * - hold
     - -0.58 ps (3,141 buffers, bound)
     - -3.2 ps at a scan input of the F write buffer (3,125 buffers, bound)
   * - balance buffers, leaf means
     - 3,163, 455 to 520 ps
     - 3,037 before the pass, 449 to 516 ps

The setup total after the tree fell to a 27th. The part due to the
early compare and the part due to the launch stages were not separated.
The effect on the SAD pair stage is judged on the routed database.

The global routes of that build showed clock-tree leaf inputs at up to 522
ps of slew, most likely where the pass had taken off the only stage of a
chain and left the leaf's registers on an upper net of the tree
(global_route.rst). The pass now keeps the last stage of every chain. On
the tree database of 68a29df it then took off 6, 1 and 1 stages in its
first three rounds, against 9, 2 and 1.

Branch wires
------------

The 522 ps slews had another cause. A probe on the global routes of that
build (stage scripts of 0a82a45) read the slew at every tree buffer input
at the slow corner. The 21 inputs over 150 ps all hang on a few branch nets,
and the worst net feeds leaves that the tree stage had moved to their
registers, more than 100 um from the branch buffer:

.. code-block:: text

   slew (ps)  input                              fed by                   wire (um)
   522.0      clkbuf_leaf_104_clk_regs           clkbuf_4_11_0_clk_regs   130.3
   521.8      clkbuf_leaf_103_clk_regs           clkbuf_4_11_0_clk_regs   134.0
   463.4      clkbuf_u_ref_full_bank3.u_macro    clkbuf_4_11_0_clk_regs    90.3
   458.8      clkbuf_u_ref_full_bank2.u_macro    clkbuf_4_11_0_clk_regs    85.2
   399.9      clkbuf_u_ref_full_bank1.u_macro    clkbuf_4_11_0_clk_regs    42.9
   392.3      clkbuf_u_ref_full_bank0.u_macro    clkbuf_4_11_0_clk_regs    37.8

That one net (17 loads, 81 fF) took 174 ps of wire to leaf 103 at SS and
171 ps at FF, and it lies behind the worst ends of that stage on both
checks. The SAD pair stage (-59.9 ps) is launched from leaf 103 at 658 ps.
The looping hold end (``u_full.column_valid[1]/SI``, -68.5 ps) is captured
behind leaf 103 while its launch comes from a leaf 190 ps earlier, and the F
bank enable (-53.0 ps) is captured behind the F macro buffers on the same
net. Taking off stages had no part in it, so the launch pass keeps its
rule from 8bbb502 only as a precaution.

The tree stage now ends its buffer moves with a pass over the branch
wires. A tree buffer more than 60 um from its feed is fed instead from the
nearest buffer of the same depth under the same clock gate, so the tree
keeps its depth and the balancing evens out the arrivals.

In the build of 7a1d2bf (same netlist and placement as 0a82a45, 8
threads) the pass fed 35 tree buffers from a nearer branch. Afterwards 30
tree loads are still 60 to 111 um from their driver, where no branch of
their depth lies nearer: the F and Q macro buffers at the south edge (83
to 94 um) and leaves of the F region and the SATD unit. The longest, 111
um, is ``clkbuf_leaf_177_clk_regs`` on the net of another leaf buffer,
``clkbuf_leaf_34_clk_regs``. The pass runs before the balancing removes
the tree builder's latency buffers, so a buffer that it found under a
latency buffer (``clkbuf_4_14_0_clk_regs_part2``) hangs on that buffer's
driver afterwards, 73 um away. The stage then ran as before:

.. list-table::
   :header-rows: 1

   * - after the tree, after repair (placement parasitics)
     - 0a82a45 stage scripts
     - 7a1d2bf
   * - setup WNS
     - -25.3 ps
     - -26.1 ps
   * - setup TNS
     - -0.078 ns
     - -0.113 ns
   * - hold
     - -3.2 ps (3,125 buffers, bound)
     - +2.35 ps (3,126 buffers, bound)
   * - balance buffers, leaf means
     - 3,037 before the launch pass, 449 to 516 ps
     - 3,072 before the launch pass, 459 to 527 ps
   * - launch pass, stages removed
     - 24, 20, 17, 15
     - 15, 11, 6, 3

The tree stage looks the same in its own figures, because placement
parasitics with the M5 clock estimate hide a long branch. The gain shows
on the global routes (global_route.rst).

Routed tree of 7a1d2bf
----------------------

``make layout-checks`` on the final database of 7a1d2bf (the flavour swaps
of the ECO stage, extracted routes) read:

.. code-block:: text

   layout: INFO clock_insertion_slow 399.6 ps min at u_full.score_select[0][5]$_SDFF_PP0_/CLK, 475.4 ps mean, 505.9 ps max at u_ref_full_bank3.u_macro/clk
   layout: INFO clock_skew_slow 106.3 ps over all, 101.6 ps over registers (399.6 to 501.1 ps), 62.0 ps over macros (444.0 to 505.9 ps, earliest u_ref_half_bank0.u_macro/clk)
   layout: INFO clock_skew_fast 69.4 ps over all, 69.4 ps over registers (249.0 to 318.5 ps), 42.5 ps over macros (272.6 to 315.1 ps, earliest u_ref_half_bank0.u_macro/clk)
   layout: INFO clock_cells_slow 5603 tree buffers, 1686 dummy loads, 3035 balancing buffers, 1566 clock gates, 2 other cells on 10207 clock nets
   layout: INFO clock_power_slow 23.87 mW of 119.32 mW in all (20.0%), 29.2% of the standard cells' 81.84 mW

.. list-table::
   :header-rows: 1

   * - routed, SS
     - 7f48591
     - 7a1d2bf
   * - register skew
     - 154.8 ps
     - 101.6 ps
   * - insertion, mean and max over register and macro pins
     - 483.3 ps, 590.6 ps
     - 475.4 ps, 505.9 ps
   * - balancing buffers
     - 3,142 (at the tree stage)
     - 3,035
   * - clock power, of the power table's total
     - 29.1 of 443.9 mW
     - 23.9 of 119.3 mW (the workload's table)

The latest registers are no longer the strip write buffers behind wide
leaves, and the macro clocks, at most 505.9 ps, end the tree. The skew and
insertion are still over the working aims of 60 and 350 ps. Sign-off's
clock checks on this database are in signoff.rst.

Skew on both sides of failing paths (b75f270)
---------------------------------------------

On the tree with branch repeaters (6282bdc) the stage ended at -67.65 ps,
led by the coarse search's pair stage, and the launch-stage pass had not
moved the leaves of that path. The pass chose its leaves from the 400
worst failing ends and counted a leaf's own paths against a move, although
a path between two registers of one leaf keeps its slack when the leaf
moves.

The pass in ``flow/clock_balance.tcl`` now takes every leaf that launches
or captures a failing end, at placement parasitics before repair. A
launching leaf behind a balance chain loses a stage, and a capturing leaf
gains one BUFx4 at its sinks. Either move is made only while the paths it
makes worse, between this leaf and any other, keep 20 ps of setup and a
positive hold slack. Each leaf moves at most one stage a round, in up to
four rounds.

The stage ran twice from the placement of 2377003, once with both sides
(8 threads) and once with the launch side alone (6 threads, for
comparison). The stage log of the first read:

.. code-block:: text

   clock balance: setup pass 1, 52 launching and 325 capturing leaves, 24 stages removed and 265 added
   clock balance: setup pass 2, 31 launching and 124 capturing leaves, 7 stages removed and 56 added
   clock balance: setup pass 3, 22 launching and 77 capturing leaves, 0 stages removed and 5 added
   clock balance: setup pass 4, 20 launching and 72 capturing leaves, 0 stages removed and 0 added

Of the 661 moves tried, 262 were refused on hold and 42 on setup. The
capturing leaves that gained a stage first were the pair registers of the
coarse lanes and of the full refinement, with failing ends at -68 to -93
ps before repair. The launch side alone removed 47 stages and left the
pair stage as it was.

.. list-table::
   :header-rows: 1

   * - after the tree, after repair (placement parasitics)
     - old pass (6282bdc)
     - launch side only
     - both sides (b75f270)
   * - setup WNS
     - -67.65 ps
     - -67.65 ps
     - -3.42 ps (``u_coarse.g_lane[7].u_sad.pair_sum[3][7]``)
   * - setup TNS
     - -277.5 ps
     - -277.5 ps
     - -3.42 ps, one end
   * - hold
     - +5.11 ps
     - -8.53 ps
     - -1.73 ps at a scan input (``u_full.u_loader.setup_base[0][7]``)
   * - hold buffers
     - 3,147 (bound)
     - 3,147 (bound)
     - 3,152 (bound)

Hold repair still stops at its bound of 1.5% of the instances. The 326
added stages raise the clock power, which has not been measured on this
tree.
