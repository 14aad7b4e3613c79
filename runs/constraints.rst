Constraint checks by mode
=========================

The flow's SDC check (flow/check_sdc.tcl) reads each mode's SDC on the
synthesized netlist and fails on a name that matches nothing. Until
f344f36 it failed on unconstrained endpoints only for flow.sdc and
func.sdc, and reported capture and shift, on the reason that test_mode held
every clock gate open. That reason was wrong. Every ``hme_clock_gate`` takes
its test enable from ``scan_en``, and ``test_mode`` reaches only the reset
synchronizer, so in capture (``test_mode`` 1, ``scan_en`` 0) every gate runs
on its functional enable as in func.

Capture is now held to the same rule as func, and the check runs as a stage
of its own after synthesis. On the synthesized netlist of this build
(1_2_yosys.v, md5 9795a9afd757, the same netlist as 7a1d2bf):

.. code-block:: text

   constraints/capture.sdc: every name matches
   constraints/flow.sdc: every name matches
   constraints/func.sdc: every name matches
   Warning: There are 12367 unconstrained endpoints.
   constraints/shift.sdc: every name matches

Shift
-----

A probe on the same netlist under shift.sdc found every one of the 30,217
registers clocked by ``scan_clk``, but no path at all, with
``report_checks -unconstrained``, into the D pin of a register behind a
clock gate from another gated register (``u_coarse.active_current[5]``,
whose only start point is ``u_coarse.pending_current[5]``). With SE held at
1 by ``scan_en``, OpenSTA times nothing between gated registers. The other
unconstrained ends in shift sit behind the stream inputs, which shift.sdc
false-paths (``u_input.u_strip.beat_data``), and on the false-pathed outputs.
So shift stays reported only, with that reason, and sign-off times it on the
final netlist.

Bad input
---------

tests/flow/capture_gates_open.sdc is capture.sdc with ``scan_en`` held at 1.
``make check-flow-fails`` (after this build's floorplan) runs the check on it,
and on the misspelt name of tests/flow/unmatched.sdc, and both fail as they
should:

.. code-block:: text

   Error: check_sdc.tcl, 35 tests/flow/capture_gates_open.sdc: 11980 endpoints
   are unconstrained, first {m_res_data[0]} {m_res_data[10]} ...

A first bad input, a false path to every register's data pin, left only the
reset synchronizer's first stage unconstrained (OpenSTA does not count a
false-pathed register end), so it was replaced.
