.. ==========================================================================
.. g1_first_layouts.rst : first layouts of the 900 MHz grade
.. ==========================================================================

==========================================================
Runs g1 to g3: first layouts at 1.111 ns and the gate lead
==========================================================

1 Starting point
================

Runs g1 to g3 built release 1.4's function, folded into ``rtl/`` (commit
492123c), with the constraints at 1.111 ns and 2.222 ns and every flow
setting of release 1.3. Synthesis gave 79,360 cells, 23,536 of them
registers, and 16,455 um2 of cell area, and its own estimate met the
1.111 ns clock with 4 ps to spare. The path groups that the plan named
(the window engine's expire flags into the dispatcher's held head size,
the command port's decode into ``u_cmd_ingress.ready_held`` and the
completion port's valid output) were watched at each stage.

2 Run g1: the gate lead on the gated registers
==============================================

At global placement g1 read -169.4 ps, on a path from a channel queue's
read pointer synchronizer into ``u_dispatcher.issue_die[2]``. The capture
register was clocked 90 ps early: the constraints gave each clock gate's
clock pin the tree's lead before the tree is built (release 1.3), and
with ideal clocks that latency passes on to every register behind the
gate. In this netlist 23,253 of the 23,536 registers are behind a gate,
so each register was shifted by the lead of its gate's level (90, 65 or
40 ps).

The clock tree database of g1 was timed three ways with placement
parasitics: ideal clocks with the lead carried to the registers, ideal
clocks with the lead at the gates only (each gate's output set back to
no latency), and the built tree. The errors below are the ideal slack
less the tree's, over the endpoints whose slack on the tree is under the
limit given.

==================================  ======  ======================  ========  ========
Endpoints                           Count   Method                  Mean      Mean abs
==================================  ======  ======================  ========  ========
data pins, tree slack < 100 ps      322     lead to registers       -35.7 ps  48.8 ps
data pins, tree slack < 100 ps      322     lead at gates only      +12.2 ps  13.5 ps
data pins, tree slack < 200 ps      3,273   lead to registers       +1.5 ps   34.8 ps
data pins, tree slack < 200 ps      3,273   lead at gates only      +21.5 ps  22.1 ps
==================================  ======  ======================  ========  ========

With the lead at the gates only, the worst endpoint is predicted at
+24.7 ps on ``u_dispatcher.channel[5].head_size_held[0]`` against +22.2 ps
on the tree for the same kind of endpoint. Carried to the registers, it
predicts -53.7 ps on ``u_dispatcher.issue_die[1]``, a path that the tree
does not make critical. The constraints now keep the lead at the gates
and give each gate's output no latency until the tree is built. g1 went
on to the final stage with the old method: +23.8 ps of setup and +5.4 ps
of hold at the fast corner in the flow's ECO report. It had no sign-off
run.

3 Run g2: a latency left on the gates' outputs
==============================================

Run g2 placed with the new constraints. Its sign-off run (``--only
slack,electrical,power``) failed setup by -257.7 ps from ``cmd_data[10]``
into ``u_cmd_ingress.ready_held`` and hold by -44.0 ps at SS from
``scan_in[1]``, while the flow's ECO report read +6.3 ps of setup:

.. code-block:: text

   fail setup/func/SS: -0.25768 ns (at least 0), cmd_data[10] to u_cmd_ingress.ready_held$_SDFF_PP0_/D; 21 of 48836 endpoints miss
   fail hold/func/SS: -0.043981 ns (at least 0), scan_in[1] to u_window_engine.die[58].block[7]$_DFFE_PP_/SI; 332 of 48836 endpoints miss

The clock tree stage removes the gates' latencies from the clock pins
only, so the new zero latencies on the gates' outputs stayed in every
constraint file that the flow wrote from then on (932 lines in
``4_cts.sdc``). There they cut the propagated tree below each gate, and
the port budgets' reference register, itself behind a gate, arrived
about 285 ps early. Global routing's repair and the ECO stage therefore
saw each input arrive 285 ps early: setup on the port paths looked
met, and hold repair put chains of hold buffers on the command inputs
(four into ``ready_held``, eleven into ``head_valid``), which the
sign-off command then timed as setup misses. The clock tree stage now
removes the latencies of both pins of each gate (``clock_trunk.tcl``).

4 Run g3: the first closed layout
=================================

Run g3 is g2 with that fix. The stages read as follows (flow figures at
SS, except the last row).

==============================  ============  ==============================================
Stage                           Setup WNS     Worst endpoint
==============================  ============  ==============================================
detailed placement, ideal       -22.1 ps      ``u_window_engine.die[53].live``
clock tree, after repair        +20.5 ps      ``u_dispatcher.channel[0].head_size_held[0]``
global route, after repair      +28.1 ps      ``u_dispatcher.channel[0].older_twice[3]``
routed, extracted (ECO report)  +40.9 ps      hold at FF -0.3 ps before, +5.3 ps after
sign-off, SS                    +52.0 ps      ``u_dispatcher.channel[0].older_twice[3]``
==============================  ============  ==============================================

At detailed placement the setup slack by unit and path group
(``scripts/unit_slack.tcl``, endpoints within 60 ps) was:

=========  ===================  ===================  ========  =========
Group      From                 To                   Worst     Endpoints
=========  ===================  ===================  ========  =========
core_clk   u_window_engine      u_window_engine      -22.1 ps  1,144
core_clk   g_channel[*]         u_dispatcher         -16.3 ps  86
core_clk   u_cpl_north          u_cpl_north          -11.4 ps  648
core_clk   u_window_engine      u_dispatcher         +28.8 ps  9
core_clk   u_dispatcher         u_dispatcher         +34.7 ps  3
core_clk   u_parent_counter     u_parent_counter     +45.1 ps  20
core_clk   u_slot_store         u_cmd_ingress        +48.4 ps  1
=========  ===================  ===================  ========  =========

The worst placed path, 2% of the period, is the decision loop from a
die's count to ``live`` of another die. No placed path came within
5% of the period of failing in any other group, so the full flow went
on without a change of the RTL.

The sign-off run of g3 (``--only slack,electrical,power``) passed slack
and electrical in both modes at every corner: setup +52.0 ps and hold
+2.6 ps (FF, ``cmd_data[85]`` into ``u_cmd_ingress.head_data[85]``). The
port paths, timed again in the router's timer on the sign-off's SS
parasitics, read +68.5 ps from ``cmd_data[1]`` into ``ready_held``,
+174.8 ps from ``cmd_valid``, +76.9 ps from ``cpl_ready`` and, for the
outputs, +55.5 ps into ``cpl_valid``, +120.7 ps into ``cmd_ready`` and
+206.5 ps into ``cpl_data``. The sign-off's own output figure for
``cpl_valid`` is +84.6 ps. The power check could not run: the workload
run reads 997 operations per 1,000 cycles at this period and fails on the
final netlist too.

On g3's clock tree database the gate lead comparison (``make
gate-lead-check``) read 16.5 ps of mean error with the lead at the gates
against 53.8 ps with it on the registers, over the 300 data pins under
100 ps, and 21.1 ps against 76.4 ps over the 451 gate enables under
200 ps.

5 Not checked
=============

Runs g1 to g3 had no full sign-off run, no own checks and no power
figure, since the workload run fails at 1.111 ns. Hold at the fast
corner, +2.6 ps, is thin: see the record of the release run.
