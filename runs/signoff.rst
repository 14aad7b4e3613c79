Sign-off on the first routed database
=====================================

The routed database of 67ef533 (detailed_route.rst) went through the final
stage (``make final``: fill, extraction, GDS, 20 minutes) and then to
``signoff run`` by groups, each with its own output folder, so that the
groups that finished first could be read before the session ended. The
full run with ``--record`` has not run yet, so runs/signoff.csv is not
written, and the groups logic, function (gatesim) and drc had not finished
when these figures were taken.

The first GDS was drawn four times too large. The merge takes the database
unit of the last GDS that it reads, and the bump cells' GDS was written in
1 nm units against the platform's 0.25 nm, so lvs found every wire missing:

.. code-block:: text

   fail gds/wires: 10884583 wires, vias or pins of the database are missing from the GDS
   fail gds/cells: 931938 cells differ between the GDS and the database

flow/bump.py now writes 0.25 nm units, the GDS was streamed again, and the
bump cells are named under [[macro]] with their LEF and GDS. Then:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - placement, grid, macros, power, routing, lvs, parasitics, corners
     - pass
     - workload power 136.4 mW at TT (cells 79.6, macros 37.6 from Liberty, 19.2 added)
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - slack
     - fail, 41 of 54 items
     - setup -303.5 ps at SS (2,621 ends); hold -53.1 ps at FF (157 ends)
   * - electrical
     - fail
     - 267 pins over 320 ps slew at SS, 2 over the capacitance limit
   * - ir
     - fail on VSS
     - VDD passes; VSS 2.59% (18.1 mV) against 2.4%

.. code-block:: text

   fail setup/func/SS: -0.30353 ns (at least 0), u_full.u_loader.data_select[0][5]$_DFFE_PP_/QN to u_full.g_region[1].u_region.row_data[17][132]$_DFF_P_/D; 2621 of 62131 endpoints miss, by 143.5 ns in all
   fail hold/func/FF: -0.053087 ns (at least 0), u_input.u_strip.g_full[1].u_full_buffer.entry_address[0][5]$_DFFE_PP_/QN to u_input.u_strip.g_full[2].u_full_buffer.entry_address[0][4]$_DFFE_PP_/SI; 157 of 62130 endpoints miss, by 1.263 ns in all
   fail drop/VSS: 2.5917 % (at most 2.4), 18.1 mV at clkbuf_4_9__f_u_coarse.u_window_gate.gated_clk (13.77, 131.22)

Setup at SS is 25 ps better than on the global routes (-328.4 ps) and has
the same worst path. The stand-in power of the placed database (212.8 mW)
overstated the load: at the workload's 136 mW the grid nearly holds, and
the VSS miss sits on the west edge, where the nearest VSS bump column is at
x = 75 um.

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

``make handoff`` then wrote the GDS, LEF abstract, Liberty at the slow,
typical and fast corners (a session each), netlist, SPEF, SDC, bump map, pin
order and IR report into build/handoff from the same database. Not run on
it yet: the logic and function groups, drc, and the whole ``make signoff``
from a clean checkout.
