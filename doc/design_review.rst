Design review
=============

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and a second set of cases was raised against the
plan later. Each finding below is a failing case worked through the plan. The
fix is the one in the specification, and the last column names the test or
run that covers it. Bench runs are named by their plusargs (see the
testbench's README).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With two full-level region buffers, the next block's first load overwrote the winner's reference before S4 had read it, when the winner came from the first center.
     - serious
     - Three region buffers in rotation. The next block loads into the worse of the first two centers' buffers, then into the remaining non-winner buffer, and into the winner's buffer only after its rows have gone to S4 (t = 265 to 280).
     - bench run ``test=check,case=centers`` (winners from each of the three centers, against the model's inter cost); unit test of the full refinement
   * - R2
     - Row y of every strip sat in bank y mod 4, so a region spanning three strips read 15 words from one bank and collided with the strip writes.
     - serious
     - Row r of slot s in bank (r + s) mod 4. Region rows read 2 or 3 words from different banks in one cycle, and strip rows wait in a small buffer for a bank that is not read.
     - RTL assertions that no bank sees two requests in a cycle; ``test=workload`` with motions that are multiples of 16 pels (three-strip regions at every center) holding the interval of 80
   * - R3
     - A refinement around a coarse winner on the range edge read outside the window, so a cost depended on when strips arrived.
     - serious
     - Centers are clamped so that all their candidates stay inside the range and the frame (horizontally), and the window is nine strips wide with a four-strip lead.
     - ``test=check,case=edges`` (winners at each corner of the range and each frame edge); RTL assertions on every refinement read
   * - R4
     - Block (r + 1, 0) lacked the strips of its row, the last blocks of a sequence never left, and a BIST packet waited forever for an empty pipeline.
     - serious
     - Strips in raster order across rows with a four-strip prologue, the last four blocks bring none, frame-size and BIST packets only between frames, and both streams restart at a frame start after a reset or a BIST run.
     - ``test=check,case=frames`` (frames of several sizes back to back, a BIST between frames); ``test=reset_mid,case=reset``
   * - R5
     - The cell estimate (about 66,000 at 10 lanes, 63,000 at 8) exceeded the planned 50,000 placed cells.
     - serious
     - LANES set to 8, the nearest to the plan; the trial synthesis counts the cells by unit, and the planned size is corrected if still off, with no function cut.
     - trial synthesis and placement counts in the run table
   * - R6
     - The refinement bands of the floorplan were too small for their flip-flops.
     - minor
     - C and R moved west beside the coarse search; the outline follows from the synthesized area at 52% utilization.
     - density map and layout picture of the trial placement
   * - R7
     - A lambda or range write reached blocks already in flight.
     - minor
     - Lambda and range are latched with beat 0 of each block, frame size at the frame start.
     - ``test=check,case=config`` (lambda and range changed between blocks in mid-frame)
   * - R8
     - In a frame narrower than 3 blocks, the above block's vector was read before it was written.
     - minor
     - Frames are at least 3 blocks wide; a narrower FRAME_SIZE write is rejected and flagged in STATUS.
     - ``test=check,case=config`` (a 3-wide frame, a rejected 2-wide write)
   * - R9
     - The half refinement's time and the latency were understated.
     - minor
     - A candidate pair may span two centers (125 candidates in 63 cycles), the above block's center loads first, and the latency is fixed at 312 cycles against the limit of 328.
     - ``test=workload`` prints the latency of every block
   * - S1
     - A block delivered late started less than a whole interval after its predecessor's slot, so two stages used one SRAM port in the same cycle.
     - serious
     - Blocks start only on a free-running grid of period T; a block that misses phase 0 waits for the next one.
     - ``test=stalls`` runs (random gaps on both streams) with the port assertions
   * - S2
     - The next frame's prologue strips could be taken ahead of a BIST or frame-size packet, which then destroyed them or blocked the stream.
     - serious
     - ``s_ref_tready`` stays low between frames until block 0's first beat has been taken, and frame-size and BIST packets are only taken before it.
     - ``test=check,case=frames`` (BIST between frames with strips waiting)
   * - S3
     - A block whose packet arrived early started only at the next slot, so its latency from its last input beat varied and could exceed the limit.
     - serious
     - Beat 16 of a packet is taken only at the grid phase at which the block starts, so it is always the last input beat and the latency is always 312.
     - every bench run checks the latency of every result; ``test=stalls`` varies the input timing

Review of the first full pass
-----------------------------

The records of the first routed build (9e4eea4) were then read against the
requirements: the sign-off run, the clock-tree, global-route and ECO
records, the pending list, the floorplan and grid scripts and the layout
pictures. No flow was run for that review. Its findings follow, each with
what was done and the run that measures it. A row whose last column names a
miss is still open and stands in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The clock tree spent more than half the period. Register and macro clock pins were reached 485 to 663 ps after the port at SS, behind about 4,200 balancing buffers, because each of the 115 clock gates had a subtree sized by its group and the subtrees ended up to 200 ps apart. The tree drew 20.9 of the 117.3 mW of the cells, and the worst VSS point sat at a tree buffer.
     - serious
     - Each gate is copied into compact groups of at most 32 registers within 30 um before the tree is built (1,497 gates), and the enables are repaired first. Register skew at the tree stage fell from 119.0 to 80.4 ps at SS and from 146.6 to 91.7 ps at FF, and mean insertion from 632 to 564 ps. Insertion is still over the working aim of 350 ps, with 3,142 balancing buffers, because the latest leaves lie far from a root at the middle of the core. On the routed database of 7f48591 the register skew was 154.8 ps at SS and the mean insertion 483 ps; on that of 7a1d2bf, with the branch wires mended, 101.6 ps and 475.4 ps, with 3,035 balancing buffers and 23.9 mW of clock power (20% of the workload's). The SAD pair stage there lost 77 ps to a launching leaf behind five balance stages, so the balancing now ends with a pass that takes stages off leaves that launch failing setup paths, where the captured paths keep 20 ps and functional hold stays positive; after the tree of the next build, setup TNS is -0.078 ns against -2.07.
     - clock figures of ``make layout-checks`` (runs/clock_tree.rst, "Clock gates copied into register groups"); sign-off clocks and slack
   * - C2
     - Chains stitched by place before the tree joined registers of different leaves, and scan inputs led the hold misses at every corner.
     - serious
     - Chains are stitched after the tree, by clock group first and place second, 16 equal chains west to east, with their port buffers. Direct shift links between clock nets fell from 11,352 of 19,480 to 920 of 23,740.
     - the stitching report of the tree stage and the link count in runs/clock_tree.rst; sign-off hold
   * - C3
     - VSS dropped 3.31% against 2.4% at a tree buffer between the F bank pairs.
     - serious
     - The cause was a VSS rail on the first row above the F banks with no via to M5 over 50 um, because the SRAM grid's halo covered half of it. The SRAM halo is now 0.1 um smaller than the rows', and the west edge gets one more VSS strap on M5 and M7. On the routed database of 7f48591, built with that grid, sign-off gives VSS 2.44% against 2.4% at a clock buffer on the west edge, 75 um from the nearest VSS column, and VDD 2.22%. M9 fingers without a bump at both edges and in every gap between columns even out the M8 straps of each net; on copies of that database with the fingers added, sign-off gives VSS 2.32% and VDD 2.15%, and the project's maps at 1.25 times give VSS 2.74% and VDD 2.57% against 3%. The fingers are in flow/pdn.tcl. On the routed database of 7a1d2bf, the first built by the flow with them, sign-off gives VDD 2.14% and VSS 2.19% at 1.0 times, and the maps at 1.25 times give VDD 2.56% and VSS 2.61%.
     - sign-off ir and ``make ir-maps`` on the routed database of 7a1d2bf (runs/power_grid.rst)
   * - C4
     - The one-cycle F read missed by 30.6 ps at SS.
     - serious
     - On the worst path the F macro's clock came 82 ps after the region register's, behind four balancing buffers, and the read also held about 330 ps of wire delay at the macro output and after one buffer. The F and H macros are now balanced to 50 ps before the registers. The wire is not yet mended. On the global routes of 0a82a45 the F macros' clock buffers hung on the long branch net of C8 and were clocked at up to 630 ps. With that branch mended (7a1d2bf), no F read is among the failing setup ends, on the global routes or in sign-off on the routed database (4 ends, all in the coarse lanes and the quarter-level rows).
     - sign-off slack at SS on the routed database of 7a1d2bf
   * - C5
     - Bits of the half-level bounds were constant and had no reset, so 31 next states of the netlist differed from the RTL.
     - serious
     - Only bits 6 to 3 of the bounds are stored (5a53f59).
     - sign-off rtl on the next full run
   * - C6
     - s_ref_tready was unknown after reset in the four-state simulation of the mapped netlist, through the strip beat counter.
     - serious
     - The counter's next state passes through kit AND cells with the inverted reset (``hme_reset_gate``), so the reset is the last gate after mapping (e31eea7). The check is unchanged.
     - ``make gate-xcheck`` on the final netlist of the routed build of 7f48591 passes with resets of 4 and 12 cycles (control outputs known for 756 cycles after reset)
   * - C7
     - On the global routes hold repair took setup from -22.5 to -133.9 ps.
     - serious
     - Routed afresh, that database had hold buffers on 11 of its 200 worst setup paths, all into the write data of F bank 0, and the rest of the loss came from legalization and rerouting after the buffers went in. The new tree meets hold at the tree stage, and the global-route stage ends with a resizing and flavour round under the hold margin that adds no cell. On the next build the stage ends at setup -64.6 ps (TNS -3.5 ns, was -16.3 ns), with the left neighbour's vector worst. On the build from an empty folder at 7f48591 the stage ended at -153.6 ps, worst on the full-level compare, whose select came through the sum of the two halves; with the compare restructured (ee9c812) and the launch stages taken off after the tree, setup repair on the global routes reaches -62.6 ps (TNS -9.67 ns, was -31.3 ns) before hold repair; hold repair takes it to -212.1 ps and the resizing round back to -59.9 ps (TNS -1.48 ns). With the tree's branch wires mended (7a1d2bf), setup repair reaches -26.9 ps, hold repair takes it to -81.7 ps, and the stage ends at -18.5 ps (TNS -0.062 ns, 6 failing ends); routed and after the ECO's flavour swaps, sign-off reads -12.6 ps on 4 ends. Hold repair still costs setup that the resizing round must win back. The ECO's second step now swaps flavours on clock and data cells alone; on a copy of that routed database it took sign-off setup to -2.9 ps on 2 ends and met hold in every mode and corner with 26 swaps, 22 of them on clock cells (8dbf1fb at a trial limit of 150).
     - the global-route record of the next build; sign-off slack
   * - C8
     - Hold repair ran to its buffer bound around one end.
     - minor
     - The ends were the first register of a chain on an unbuffered scan port (now buffered with the chain) and, on the new tree, the write data of H bank 0, which meets hold at +8.6 ps but not the repair margin of 20 ps without losing setup. On the global routes of the next build the end is the full refinement's running minimum (``u_full.best_sad``, -58.9 ps), captured behind a leaf buffer whose input wire is 92 ps long at FF; a repeater on such wires is the next step. Each log now lists the ends left under the margin. On the global routes of the build with the stage scripts of 0a82a45 the end is a scan input, ``u_full.column_valid[1]/SI`` at -69.0 ps, where hold repair inserted and removed buffers for more than 2,000 passes without a gain. Its capture clock came 190 ps after its launch, behind a branch net of the tree that fed two leaf buffers 130 and 134 um away (slew 522 ps at SS). A tree buffer over 60 um from its driver is now fed from the nearest branch of the same depth (7a1d2bf); on the global routes of that build hold repair starts at -9.4 ps, meets hold within 60 passes, and the stage ends at +5.2 ps with no end under 0. The repair still spends its bound on the 20 ps margin.
     - the repair logs of the tree and global-route stages
