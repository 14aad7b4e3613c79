Supply grid and static IR drop
==============================

The routed database of the ``make signoff`` run at 9e4eea4 failed the
sign-off ir check on VSS (run again with the feed points of 3d53a54), and
the IR map failed at 1.25 times the power:

.. code-block:: text

   fail drop/VSS: 3.3111 % (at most 2.4), 23.2 mV at clkbuf_4_11_0_clk_regs (248.94, 89.1)
   VSS   12      28.66     4.09     FAIL    clkbuf_4_11_0_clk_regs (248.9, 89.1)

The worst point is a BUFx12f of the clock tree in the first row above the F
banks, at the 4 um gap between F1 and F2. The banks span y = 3.1 to
87.1 um, so with the 2 um halo the rows start at 89.1 um.

Method
------

Every figure here comes from that routed database and the power table of
the same run's full sign-off (136.5 mW). To try a grid, the VDD and VSS
special wires were deleted, the bump cells and supply block pins were taken
out while pdngen ran (in the flow they are added after it), flow/pdn.tcl was
sourced and pdngen run, and the bumps and pins were put back. Signal routing
stays in place and plays no part in the drop. Rebuilt with the grid script
of 9e4eea4, the grid equals the routed one shape for shape (100,222 wires
and vias) and gives the same map figures.

Each database was judged by the IR map (flow/ir_map.tcl as ``make ir-maps``
runs it, with ``IR_ODB`` and ``IR_POWER`` set) at 1.0 and 1.25 times the
power, and the final one also by ``signoff run --only ir`` with a copy of
the configuration whose ``[files] odb`` names it.

Cause
-----

The ground rail at y = 89.1 um has no M2 to M5 via across the four F banks.
pdngen cuts the core's straps at the SRAM grid's halo, which ends at
89.096 um. The rows there start at 89.1 um, 4 nm further out, so the lower
half of the 18 nm rail lies inside the halo, and pdngen puts no via on it.
The power rail at 89.37 um is clear of the halo and gets its vias as usual:

.. code-block:: text

   VSS rail y = 89.1 um    M2-M5 stacks at x = 202.33, 223.93, 274.14 um, none between
   VDD rail y = 89.37 um   M2-M5 stacks every 10.8 um from 207.73 to 294.13 um
   VSS M5 over the rows    starts at y = 89.617 um (VDD at 89.347 um)

Between the channel stacks at 223.9 and 274.1 um, the row's ground current
runs along the M1 and M2 rails alone. At the kit's 1.268 and 0.832 ohm/sq,
two 18 nm rails give 27.9 ohm/um, or 1.4 kohm over the 50 um span. The row
draws 61.1 uW there, 25.9 uW of it in clkbuf_4_11_0_clk_regs at the middle.
The sign-off voltage table traces the resulting parabola along the rail:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 225.0
     - 231.7
     - 240.0
     - 246.3
     - 249.5
     - 258.0
     - 264.2
     - 273.1
   * - VSS (mV)
     - 7.5
     - 13.9
     - 20.4
     - 22.7
     - 22.6
     - 16.5
     - 12.0
     - 4.8

The M8 and M9 change did not move the worst point. The grid of 221d996's
parent (12 um M9 straps, 1.6 um M8) on the same database gives VSS 4.16%
(29.13 mV) at 1.25 times at the same buffer, and VDD 2.90%. On the first
routed database (67ef533) the worst point was on the west edge. That
database came before the fixed outline of 0dd4d21 and had another placement
and clock tree. Whether its rows above the F banks had the same unfed rail
was not checked.

Once the F rail is fed, the west edge is the worst VSS region. The first VSS
bump column is at 75 um, and the M5 and M7 patterns start with VDD at the
core's edge, so the first VSS straps stood at 7.9 um (M5) and 9.5 um (M7).
VSS M6 and M8 also stopped there.

Fix
---

- The SRAM grid's halo, which sets where the core grid stops, is 0.1 um
  smaller than the rows' halo (928c17e). The VSS M5 straps over the F rows
  now reach down to 89.077 um and put seven via stacks on the rail. The
  same change puts four stacks on the ground rail at 113.4 um below the H
  banks, which had the same gap under a lighter load.
- One VSS strap on M5 (0.12 um) and one on M7 (0.544 um) stand at the
  core's west edge, 0.5 um in (9822caf). VSS M6 and M8 now start at
  1.254 um.

The bump plan, the feed points and the M8 and M9 mesh are unchanged.
flow/bump_sources.py writes the same 840 points from the new grid, so
signoff/lhotse_hme.power.toml stands. The committed script, run on the same
build's floorplan database with flow/pdn_post.tcl, draws the same grid as
the trial, and both nets pass check_power_grid.

Results
-------

.. list-table::
   :header-rows: 1

   * - grid
     - check
     - power
     - VDD
     - VSS
   * - 9e4eea4
     - sign-off ir
     - 1.0 times
     - 2.23% (15.6 mV), u_cur_bank0.u_macro (99.1, 188.6)
     - 3.31% (23.2 mV), clkbuf_4_11_0_clk_regs (248.9, 89.1)
   * - 9e4eea4
     - IR map
     - 1.0 times
     - 2.13% (14.88 mV), u_cur_bank0.u_macro (99.1, 188.6)
     - 3.28% (22.93 mV), clkbuf_4_11_0_clk_regs (248.9, 89.1)
   * - 9e4eea4
     - IR map
     - 1.25 times
     - 2.66% (18.60 mV), u_cur_bank0.u_macro (99.1, 188.6)
     - 4.09% (28.66 mV), clkbuf_4_11_0_clk_regs (248.9, 89.1)
   * - 9822caf
     - sign-off ir
     - 1.0 times
     - 2.23% (15.6 mV), u_cur_bank0.u_macro (99.1, 188.6)
     - 2.27% (15.9 mV), u_cur_bank0.u_macro (99.1, 188.3)
   * - 9822caf
     - IR map
     - 1.0 times
     - 2.13% (14.88 mV), u_cur_bank0.u_macro (99.1, 188.6)
     - 2.17% (15.17 mV), u_cur_bank0.u_macro (99.1, 188.3)
   * - 9822caf
     - IR map
     - 1.25 times
     - 2.66% (18.60 mV), u_cur_bank0.u_macro (99.1, 188.6)
     - 2.71% (18.97 mV), u_cur_bank0.u_macro (99.1, 188.3)

The limits are 2.4% at 1.0 times (sign-off) and 3% at 1.25 times (map).

.. code-block:: text

   drop/VDD: 2.2264 % (at most 2.4), 15.6 mV at u_cur_bank0.u_macro (99.132, 188.64)
   drop/VSS: 2.27 % (at most 2.4), 15.9 mV at u_cur_bank0.u_macro (99.132, 188.256)

After the fix, the sign-off run puts the F row at 9.3 mV and the west
region at 15.4 mV, at (15.9, 133.4) um. Both rails are now worst at the pins of the
current-block bank u_cur_bank0 on the north edge. The ir check still failed
on that run, only because nothing failed under the pending ir row, which
holds for the routed database of 9e4eea4 until a database with the new grid
replaces it.

Grids that were tried, IR map at 1.25 times, VSS:

.. list-table::
   :header-rows: 1

   * - grid
     - VSS
     - worst point
   * - halo only (928c17e)
     - 2.94% (20.58 mV)
     - west edge (2.4, 134.5)
   * - halo, VSS M7 at the edge
     - 2.86% (19.99 mV)
     - west edge (2.4, 134.5)
   * - halo, VSS M5 at the edge
     - 2.72% (19.07 mV)
     - west region (15.9, 133.4)
   * - halo, VSS M5 and M7 at the edge (9822caf)
     - 2.71% (18.97 mV)
     - u_cur_bank0 (99.1, 188.3), west region at 18.19 mV
   * - halo, M5 pattern starting with VSS
     - 2.97% (20.80 mV)
     - west region (18.2, 133.4)
   * - halo, M5 and M7 patterns starting with VSS
     - 3.19% (22.32 mV)
     - u_cur_bank1 (125.9, 188.3)
   * - halo, VSS M7 at the edge, M8 1.0 um apart
     - 2.81% (19.70 mV)
     - west edge (2.4, 134.5)
   * - 9822caf with M8 1.0 um apart
     - 2.64% (18.48 mV)
     - u_cur_bank0 (99.1, 188.3)

Starting the patterns with VSS moves the VSS straps away from hot cells
and macros as often as toward them. M8 at its minimum spacing of 1.0 um
gains about 0.5 mV and was left out to keep the M8 spacing of the grid that
passed drc.

Routing cost
------------

No strap was added over the SAD arrays. The new metal is:

- the VSS M5 strap at x = 1.47 to 1.59 um, about five M5 tracks
- the VSS M7 strap at x = 1.25 to 1.80 um, about eleven M7 tracks
- 18 VSS M6 straps extended from 7.87 um to 1.25 um at the west edge
- 372 M2 to M5 via stacks on the ground rails at x = 1.53 um, and 11 more
  where the core's VSS M5 straps now reach the rails beside the SRAMs
- seven VSS M5 straps over the F rows, longer by 0.54 um

The west edge holds the 411 input pins on M4 at a 0.336 um pitch. Of these,
89 lie within 0.06 um of a ground rail, so the M4 landing of a new via stack
stands on their track 1.3 um inside the edge. The VDD stacks at 2.5 um
already do the same to 92 pins. Against the signal routes of the 9e4eea4
database, the new metal touches 92 M3 segments (74 nets), 59 M4 segments
(50 nets) and 17 M5 segments (11 nets), and nothing on M6 or M7. These nets
must take other tracks when the design is routed on the new grid.

Not checked
-----------

- Routing on the new grid. No placement, routing, drc or lvs has run with
  it, so the M3 and M4 detours at the west-edge pins and the spacing of the
  new straps to the macros' halos are unproven.
- The figures rest on the 9e4eea4 placement and clock tree. The next build
  will move cells, so its own drop analysis must confirm them.
- The VSS margin at the workload's power is 0.13 points (0.9 mV) at
  u_cur_bank0, and the VDD margin is 0.17 points at the same bank. The
  SRAM power is the specification's figure, not a measured one.

M9 fingers without a bump
-------------------------

The routed database of 7f48591 missed the VSS limit by 0.04 points, at a
tree buffer of the coarse window's gated clock on the west edge, (13.6,
131.8) um. The sign-off voltage table, binned in 25 um squares, shows the
ground drop rising toward both edges, which lie 75 um (west) and 88 um
(east) from the nearest VSS column, and varying by up to 7 mV between
neighbouring squares along the west edge:

.. code-block:: text

   y (um)    x 0-25   25-50   50-75  ...  325-350  350-363   (worst VSS drop, mV)
   150-175   10.64    9.20    6.25        12.38    12.87
   125-150   17.07   15.74    8.89        13.18    13.71
   100-125   15.46   15.19    8.39        14.52    15.38
    75-100   12.24   12.18    7.68        14.13    15.50

A bump column can only feed its own M9 fingers, so more M9 does not
shorten the M8 path from the edge to the column. It does tie the M8 straps
of one net together across the y range, which evens out the drop between
neighbouring rows. We added M9 fingers with no bump on the same 2 um width:
one VSS finger at each edge (x = 3 and 356.8 um) and, in each gap between
two columns, one finger of each net beside the column of its own net. The
fingers were added by an odb script to copies of the routed database of
7f48591, with an M8 to M9 via wherever they cross an M8 strap of their own
net, and sign-off's ir check ran on each copy:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst VSS point
   * - 9822caf, routed database of 7f48591
     - 2.22% (15.6 mV)
     - 2.44% (17.1 mV)
     - west edge, (13.6, 131.8)
   * - with the two edge fingers
     - 2.22% (15.6 mV)
     - 2.34% (16.4 mV)
     - same point
   * - with the edge fingers and the gap fingers
     - 2.15% (15.0 mV)
     - 2.32% (16.2 mV)
     - same point

The last row went into flow/pdn.tcl. A floorplan run with it gave the same
fingers and via counts as the odb copy (VSS 256 new M8 to M9 vias, VDD 224).
M9 carries no signals, so the fingers change no placement or route. The
VSS margin at the workload's power is 0.08 points, and the figures rest on
the placement and clock tree of 7f48591; the next routed database with this
grid must confirm them.

The project's own map (``make ir-maps``) ran on the same copy with all the
fingers, with the workload table of the sign-off run of 7f48591 scaled by
1.25 (138.54 mW, 173.17 mW used). Both rails pass the 3% limit:

.. code-block:: text

   net   bumps   drop_mv   drop_pct verdict worst
   VDD   16      17.97     2.57     PASS    u_cur_bank0.u_macro (99.1, 188.6)
   VSS   12      19.21     2.74     PASS    clkbuf_1_0__f_u_coarse.u_window_gate.gated_clk_group28 (13.6, 131.8)

The pictures in runs/ were then still those of the 9e4eea4 database with
the grid of 9822caf, because this copy is not a database that the flow
built.

Routed database of 7a1d2bf
--------------------------

The routed database of 7a1d2bf is the first that the flow built with the
fingers (detailed_route.rst). Sign-off's ir check on it (signoff.rst)
passes both rails at the workload's power, so the pending row for ir was
removed:

.. code-block:: text

   VDD.log: Worstcase IR drop: 1.50e-02 V   Percentage drop  : 2.14 %
   VSS.log: Worstcase IR drop: 1.53e-02 V   Percentage drop  : 2.19 %

``make ir-maps`` on its final database, with the workload table of that
sign-off run (cells 81.84 mW, macros 37.49 mW from the table and 19.20 mW
added, 138.52 mW in all) scaled by 1.25 to 173.15 mW, also passes both
rails:

.. code-block:: text

   net   bumps   drop_mv   drop_pct verdict worst
   VDD   16      17.93     2.56     PASS    u_cur_bank0.u_macro (99.1, 188.6)
   VSS   12      18.27     2.61     PASS    u_cur_bank0.u_macro (99.1, 188.3)

The worst point of both rails is now at current bank 0 on the north edge,
and the west-edge clock buffer that set the VSS figure on the copy (2.74%)
reads less with the tree of 7a1d2bf. runs/ir_map_vdd.png and
runs/ir_map_vss.png are the maps of this run. The ECO's repair step adds
11 cells to this database, which was not checked again.

Full-rate power window
----------------------

Every IR figure above was taken at the power of the whole workload run:
6,958 cycles with the reset, the first frame's prologue and the drain, in
which the blocks fill 5,760 cycles (82.8%). The maps at 1.25 times that
power therefore stood at about 1.25 x 0.828 = 1.035 times the full-rate
power, and sign-off's ir check (2.4% at 1.0 times) at 0.828 times.

From f344f36 the workload run prints the span in which the pipeline is full,
and sign-off's power settings take it as their window (``from_ns =
"power_from_ns"``, ``to_ns = "power_to_ns"``). The IR maps read sign-off's
power table, so they use the same window. ``make sim RUN="+test=workload
+case=workload"`` at f344f36:

.. code-block:: text

   FIGURE power_window_cycles 2560
   FIGURE power_from_ns 607.4
   FIGURE power_to_ns 3016.4
   FIGURE power_busy_coarse_lanes 88.8
   FIGURE power_busy_half_array 78.8
   FIGURE power_busy_full_array 67.5
   FIGURE power_busy_satd 28.8

The four arrays are busy for exactly their planned share of an interval
there, against 82.0%, 72.8%, 62.4% and 26.6% from the first block start to
the last result, and less again over the whole run. The run fails when the
longest stretch of full intervals is shorter than 16; the config case, whose
frames are short, gives 8 and fails that way when run as a workload.

No routed database has been judged with the window yet. Scaled from the
records (cells and table macros at full rate), the power is about 158 to
163 mW against the 138.5 mW used, and since a static drop scales with the
load, sign-off's VSS 2.19% and VDD 2.14% on the routed database of 7a1d2bf
would be about 2.5 to 2.6% and 2.4 to 2.5% at full rate, at or over the 2.4%
bar on both rails.
That is an estimate, not a run.

Grid for the full-rate window (2377003)
---------------------------------------

With the window the grid that passed on 7a1d2bf is expected to miss on both
rails (above), so it was mended before the next layout. Its worst point on
7a1d2bf, for both rails, was the current-block bank u_cur_bank0 on the north
edge, with u_cur_bank1 next to it. A bank is 16.72 by 21.6 um, and at the
SRAM grid's M6 pitch of 10.88 um only two M6 straps of each net crossed it to
take its current up to M7.

No workload table exists for a new layout before sign-off, so the probes
used a proxy on the placed database of this build (global placement of
6940b2d, legalized on a copy): ``report_power`` at TT with OpenSTA's default
activity (``make ir-dev-power``), the combinational cells' power scaled by
0.3 to the share of the workload tables, 0.8 uW added to each flip-flop for
the clock tree that is not built yet, and the specification's macro
figures, 173 mW in all as in the 7a1d2bf maps. On the banks it gives
16.8 mV (VDD) and 17.3 mV (VSS) against 17.9 and 18.3 mV in those maps, but
its worst VSS point, 27.1 mV on the north-east edge, is not one that the
workload tables showed, so it overstates the arrays there. The probe scripts
stayed outside the repository.

Each layer's resistance halved in turn, worst drop in mV (VDD, VSS):

.. list-table::
   :header-rows: 1

   * - halved
     - worst VDD
     - worst VSS
     - u_cur_bank0 VDD, VSS
   * - none
     - 17.2
     - 27.1
     - 16.8, 17.3
   * - M1 and M2
     - 16.8
     - 23.2
     - 16.8, 17.3
   * - M5
     - 15.7
     - 22.2
     - 15.6, 16.0
   * - M6
     - 16.1
     - 25.9
     - 14.7, 15.8
   * - M7
     - 17.0
     - 26.9
     - 16.3, 16.3
   * - M8 and M9
     - 15.3
     - 25.4
     - 13.9, 14.8
   * - V1 to V4
     - 16.4
     - 24.6
     - 16.4, 16.8

M5 is the largest share away from the banks and M6 at the banks. The grid
was then drawn again on the same database (pdngen after removing the grid
and bumps, then flow/pdn_post.tcl, which reproduced the stock figures
exactly):

.. list-table::
   :header-rows: 1

   * - grid
     - worst VDD
     - worst VSS
     - u_cur_bank0 VDD, VSS
   * - 6940b2d
     - 17.2
     - 27.1
     - 16.8, 17.3
   * - M6 over the current banks at 5.44 um
     - 17.2
     - 27.1
     - 12.2, 12.0
   * - core M5 0.216 um
     - 16.8
     - 22.1
     - 16.8, 17.3
   * - both (2377003)
     - 14.1
     - 22.1
     - 12.2, 12.0
   * - M5 0.312 um and the banks' M6
     - 20.2, at a cell beside Q0
     - 20.6
     - 12.2, 12.0

The 0.312 um straps left a region by the quarter bank worse, so 0.216 um
was taken. An M5 track is 0.048 um, so a 0.216 um strap takes about two
tracks more than a 0.12 um one, two straps in each 10.8 um of 225 tracks.
The extra M6 straps lie over the two banks only. This is a probe on a proxy
power, not a sign-off figure. The grid's own figures come from sign-off's ir
check on its routed database, which has not run yet.
