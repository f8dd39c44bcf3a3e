.. ==========================================================================
.. flow.rst : implementation flow, its files and its tables
.. ==========================================================================

=================================
Smolyan-MPS implementation flow
=================================

1 Flow
======

The block is built from RTL to its hand-off views by one Makefile on
the ASAP7 platform of OpenROAD-flow-scripts. The stock flow runs the
layout stages, and the project's own hooks design the floorplan,
macros, pins, power grid, scan chains, clock trunks and repair. Every
setting of the layout stages stands in ``flow/config.mk``, arranged by
stage. The Makefile runs the stages in a folder of its own for each
run, ``build/RUN``, with the stock flow's databases under
``build/RUN/orfs/results/asap7/smolyan_mps/base``.

This document speaks of synthesis, the layout tool, the simulator and
equivalence. The tool that runs each step, with its version, is given
in *Smolyan-MPS tools*, section 2, in ``tools/``. The Makefile reaches
the tools only through the make variables of ``tools/tools.mk``
(``synthesize``, ``layout_script``, ``LAYOUT_FLOW_SETTINGS``,
``prove_equivalence``, ``simulate``, ``build_activity`` and
``run_activity``), so another tool changes that folder alone.

2 Stages
========

2.1 Order
---------

The stages run in the order below. A script named in the second column
is a hook that the stock flow sources at that point, or a script that
the Makefile runs on the stage's database.

====  ========================  ==========================================  ============================
Step  Stage                     Script or setting                           Result
====  ========================  ==========================================  ============================
1     technology set-up         ``flow/platform/make_platform.tcl``         ``build/platform/asap7``
2     synthesis                 synthesis script in ``tools/``,             ``build/RUN/synth.v``
                                ``flow/cells/vt_groups.txt``
3     floorplan outline         ``DIE_AREA``, ``CORE_AREA``,
                                ``flow/scripts/outline.tcl``
4     scan swap                 ``POST_FLOORPLAN_TCL``,
                                ``flow/scripts/scan_swap.tcl``
5     pins                      ``IO_CONSTRAINTS``,                         ``2_1_floorplan.odb``
                                ``flow/scripts/pins.tcl``
6     macros                    ``MACRO_PLACEMENT_TCL``,                    ``2_2_floorplan_macro.odb``
                                ``flow/scripts/macros.tcl``
7     keep-outs and taps        ``TAPCELL_TCL``,                            ``2_3_floorplan_tapcell.odb``
                                ``flow/scripts/floorplan.tcl``
8     power grid                ``PDN_TCL``, ``flow/scripts/pdn.tcl``       ``2_floorplan.odb``
9     global placement          ``GPL_TIMING_DRIVEN``,                      ``3_3_place_gp.odb``
                                ``GPL_ROUTABILITY_DRIVEN``
10    scan stitch               ``POST_GLOBAL_PLACE_TCL``,
                                ``flow/scripts/scan_stitch.tcl``
11    placement checks          ``flow/stages/check_placed.tcl``            ``build/RUN/place.def``,
                                                                            ``build/RUN/place.v``
12    resizing and detailed     stock steps                                 ``3_place.odb``
      placement
13    clock trunks, gate        ``PRE_CTS_TCL``,
      cells and spare cells     ``flow/stages/pre_cts.tcl``,
                                ``flow/scripts/clock_trunk.tcl``,
                                ``flow/scripts/spares.tcl``,
                                ``flow/cells/clock_cells.txt``
14    clock trees               ``CTS_BUF_LIST``,
                                ``SKIP_CTS_REPAIR_TIMING``
15    repair                    ``POST_CTS_TCL``,                           ``4_cts.odb``
                                ``flow/stages/post_cts.tcl``,
                                ``flow/scripts/clock_macros.tcl``
16    routing                   ``MIN_ROUTING_LAYER``,                      ``5_3_fillcell.odb``
                                ``MAX_ROUTING_LAYER``
17    ECO                       ``flow/stages/eco.tcl``                     ``5_route.odb``,
                                                                            ``build/RUN/eco.rpt``
18    final                     stock steps                                 ``build/RUN/final.def``,
                                                                            ``final.gds``, ``final.v``,
                                                                            ``6_final.spef``
19    hand-off views            ``flow/stages/write_views.tcl``,            ``build/RUN/handoff/``
                                ``flow/stages/write_constraints.tcl``
20    sign-off                  ``signoff/smolyan_mps-900.toml``            sign-off report
21    own checks                ``scripts/``                                ``build/RUN/own_checks/``
22    functional ECO            ``eco/ECO/*.patch``,                        ``build/RUN/ECO/``,
                                ``scripts/eco_cones.py``,                   ``results/.../ECO/``
                                ``flow/stages/eco_patch.tcl``,
                                ``signoff/smolyan_mps-ECO.toml``
====  ========================  ==========================================  ============================

Steps 1 to 21 build the released database of the 900 MHz grade. Step
22, section 2.11, makes a change on a released final database without
changing any of them. No change is open in release 1.5.

2.2 Technology set-up
---------------------

The set-up is generated at build time from the installed kit.
``make_platform.tcl`` copies the kit's ASAP7 platform into
``build/platform/asap7`` and may only remove cells or tighten rules, so
the kit's decks still apply to the layout. It adds the don't-use list of
``flow/cells/dont_use.txt`` and stops signal routing at M7. It gives M8
and M9 the resistance of the kit's extraction rules, because the kit's
RC set-up leaves them without one and a grid on them would show no drop.
Last it appends the fitted RC table, ``flow/platform/rc_table.tcl``, so
that its lines replace the kit's for every layer, via and wire class
they name. The script fails when the kit lacks a file it reads, when a
resistance table is not understood, or when the kit already sets M8 or
M9. No kit file is kept in the repository.

2.3 Synthesis
-------------

Synthesis reads the slow libraries (SS, 0.63 V, 100 C) of every
threshold flavour in ``flow/cells/vt_groups.txt``, the macro views and
the functional constraints. Registers keep their RTL names and polarity,
so that equivalence can pair them with the RTL. The log states the cell
count, the register count and the area.

2.4 Floorplan
-------------

The outline has been fixed in ``flow/config.mk`` since RTL freeze.
``outline.tcl`` still runs on every floorplan and writes to
``build/RUN/outline.log`` the outline that its rule gives for the
current netlist. The rule counts every flop at its scan twin's area,
adds the tap cells, and sizes the core at 52% utilization and 1.3 to 1.
The long side is at least as wide as the 688 channel pins of one edge
need. The printed outline changes nothing.

The stock floorplan step then runs the hooks in the order of the table
in section 2.1. The scan swap replaces every ``DFFHQN`` with the ``SDFH``
of the same drive and flavour and ties its enable to ``scan_en``. The
reset synchronizers have no scan twin and stay as they are. The pins,
macros, keep-outs and power grid follow *Smolyan-MPS block
specification*, sections 8 and 9. The regions of its section 8.2 are not
fenced. The macros and the pins fix them, and timing-driven placement
draws each unit's cells between its pins and its macros.

2.5 Placement
-------------

Global placement is timing and routability driven. The scan chains are
stitched after it, by clock domain and location. Each domain takes a
share of the 16 chains by flop count, each chain runs east and back
west in a band of its domain so that both of its ends lie at the west
scan pins, and the two stages of a synchronizer stay together. The
placement checks then fail on any constraint query of either mode that
matches nothing, an unconstrained endpoint, a macro that is not fixed,
outside the core, off the grid or overlapping another, an unconnected
supply pin, a missing grid, or a threshold flavour over its share. They
write ``place.def`` for the early sign-off and ``place.v`` for
equivalence.

2.6 Clock trunks, trees and repair
----------------------------------

Before the tree, ``clock_trunk.tcl`` gives each clock port a buffered
trunk. The trunk runs east from the pin along its row, then north or
south, to the centre of the domain's sinks, where a clock gate counts
once for each register behind it, through the gates below it. It has a
buffer every 150 um and
double width and spacing, and its buffers are fixed and kept from
repair. The script holds the macro clock pins off the net, so that the
tree builder gives them no branch of their own. The stock tree builder
then grows each tree below its trunk from the buffers of
``flow/cells/clock_cells.txt``, without its own repair. Its leaves aim
at a slew of 60 ps at the register clock pins (``CTS_LEAF_SLEW``), where
the libraries would give 37.5 ps, so that a leaf drives about 1.7 times
the load; a flop's clock pin power moves by under 1% between 40 and
80 ps of slew, and the aim took 0.36 mW off full load and 0.17 mW off
idle on release 1.1's RTL (run f7). The unit gates of the east units
stay where placement puts them, beside their units: placed beside the
trunk's last buffer, each unit's branch ran on its own from the middle
of the block and cost more at full load than it saved at idle (run
m15).

The clock gates are placed as synthesis mapped them, all
``ICGx1_ASAP7_75t_R``. At the start of the stage ``clock_trunk.tcl``
gives the 63 gates that have gates below them the SLVT cell and the
other 869 the LVT cell (``upper_gate`` and ``leaf_gate`` in
``clock_cells.txt``). The tree builder balances every branch to the
slowest one, which passes two or three gates, so the faster gates
shorten the whole tree. This took the core tree at the clock tree stage
from 342.0 ps to 297.1 ps (runs m21c and m21b). Until the tree is
built, the functional constraints give each gate's clock pin a negative
latency, the lead by which the tree reaches a gate before its registers
(90, 65 and 40 ps for core gates of levels 1 to 3, 65 ps for channel
gates, measured on m21b). Placement and its repair then time a gate's
enable as the tree will. Without it, run m20's clock tree database had
its worst setup at a unit gate's enable (+17.5 ps), which global
routing's sizing then took to +159 ps. Each gate's output gets no
latency, so that the lead stays with the gate and the registers behind
it are timed as the tree balances them. In release 1.3 the lead passed
on to those registers, and on run g1's clock tree database it then
predicted post-CTS slack 48.8 ps off on the endpoints under 100 ps,
against 13.5 ps with the lead at the gates (``make gate-lead-check``
times a clock tree database both ways and with its tree). The trunk
script drops the latencies of both pins of every gate before the tree
is built. Left on the gates' outputs, they stayed in every constraint
file that the flow wrote after the tree and cut the tree below each
gate, and run g2's late repairs saw the command inputs 285 ps early.

``pre_cts.tcl`` runs the trunk script and then ``spares.tcl``, which
places the spare cells of the specification's section 13. The spares
keep clear of the trunks, so they come after them, and they come before
the tree so that the tree and the repairs after it are built around
them. Only the spares move in their legalization.

After the tree, ``post_cts.tcl`` hangs each macro's clock pins on a
buffer of its own, fed from one level above the nearest leaf buffer. It
reads the constraints again, because the port budgets count from the
mean clock arrival at the registers, which exists only once the tree is
built. It then repairs setup at a margin of 0 and hold at a margin of
10 ps, which covers the difference between the flow's estimate and
extracted parasitics at the fast corner, and legalizes the placement.

2.7 Routing
-----------

Global routing runs on M2 to M7 with the stock repair after it, which
works on global-route parasitics. Detailed routing and filler cells
follow.

2.8 ECO
-------

The ECO stage, ``flow/stages/eco.tcl``, closes what remains after
routing. The Makefile runs it in the stock flow's environment on the
routed database with filler cells (``5_3_fillcell.odb``), and it writes
``5_route.odb``, which the final stage reads. It extracts the design
with the kit's rules, reads the result at the slow and fast corners,
and repairs the setup, hold, slew, capacitance and fanout misses that
remain, with the usual sizing and buffering commands, at a setup margin
of 0 and a hold margin of 5 ps. The slack it repairs is measured on
extracted parasitics, but the sign-off command extracts again: on run
m19 the flow read +1.4 ps of hold slack at the fast corner where the
sign-off read -0.5 ps on one endpoint. Hold is repaired only at the
ends under the margin (``-hold_missed_only``): a full hold repair at
5 ps reworked 1,987 cells of run m20 for two ends and sized a port
buffer down past its slew limit, where the repair of the two ends
resizes one cell. It then legalizes the new and resized cells
with every other cell held in place, routes the changed nets
incrementally, places the filler cells again and extracts once more.

The stage writes ``build/RUN/eco.rpt`` with the worst setup and hold
slack at each corner and the slew, capacitance and fanout violations
before and after, the cells added, removed, resized and moved, the nets
routed again, and the router's violations. Violations that routing left count as misses too, and the
stage fails when the router leaves a violation after its repair. On a
clean layout it changes nothing, says so in the report, and copies the
routed database unchanged, so that the final stage sees the same
database as in a flow without the ECO stage. In run s5 it found +38.0 ps
of setup slack at the slow corner and +6.8 ps of hold slack at the fast
one, no limit violation and no router violation, and changed nothing.
With margins of 45 ps for setup and 10 ps for hold, given by hand on
the routed database of run s4 as a trial of its repair path, it added
2,039 cells, resized 1,200, routed 6,298 nets again with no violation
and ended at +45.6 ps and +11.7 ps.

2.9 Final stage and views
-------------------------

The final stage extracts the routed design with the kit's extraction
rules into ``6_final.spef``, writes the final report, DEF and netlist,
and merges the GDS. The macros have no layout in the kit, so the merge
is allowed to leave them empty (``GDS_ALLOW_EMPTY``). The Makefile copies
the DEF, GDS and netlist to ``build/RUN``. ``make handoff`` then writes
the views that *Smolyan-MPS integration notes*, section 9, describes.

2.10 Sign-off and own checks
----------------------------

``make signoff`` builds every stage up to the final database and the
hand-off views, runs the sign-off command with
``signoff/smolyan_mps-900.toml`` on the final DEF and GDS in both
modes, and then runs the own checks even when the sign-off run fails.
It fails when either misses and names the one that did. A miss that
stays open is listed in ``signoff/pending`` with its figure.

The own checks cover the targets that the sign-off command does not
measure. They are listed below. Each writes a log under
``build/RUN/own_checks`` whose last line counts the checks passed and
failed, and anything else is a miss.

====================  =====================================  ======================================
Target                Script                                 Judges
====================  =====================================  ======================================
``check-scan``        ``scripts/scan_shift.py``              a shift through every chain of the
                                                             final netlist in the simulator
``check-vt``          ``scripts/check_vt.tcl``               threshold shares of the final layout
``check-util``        ``scripts/check_utilization.tcl``      utilization at the floorplan, judged
                                                             in a window of 50% to 54%
``check-clock``       ``scripts/check_clock.tcl``            skew and insertion delay of the routed
                                                             trees with extracted parasitics
``check-reset-x``     ``tests/cases/reset_x_tb.sv``          no control output unknown after reset,
                                                             in four states
``check-idle-power``  ``scripts/idle_power.tcl``,            standard-cell power at idle against
                      ``scripts/flop_inventory.py``          full load, and the flop inventory
``check-rc``          ``scripts/rc_table.py``,               the RC table of section 5
                      ``scripts/rc_estimate.tcl``
``check-margins``     ``scripts/margin_table.py``,           the margin table of section 6
                      ``scripts/stage_slack.tcl``
``gate-shadow``       ``tests/gate_shadow``                  reference units beside the block's,
                                                             outputs equal (release 1.1's, and the
                                                             release 1.6 completion unit)
``gate-enable``       ``tests/gate_enable``                  each release 1.2 gate's enable
                                                             against its write terms, and the
                                                             completion units against the release
                                                             1.6 unit with every gate open
``spare-report``      ``scripts/spare_report.tcl``           the spare cells of the final database
                                                             against the plan's distance
``throughput-sweep``  ``tests/throughput_sweep``             the workload's figures from 0.900 to
                                                             1.300 ns in 2 ps steps, in 1 ps steps
                                                             around 1.111 and 1.25 ns, and at
                                                             seeds 1 to 40 at 1.111 and 1.25 ns
``cancel-gap``        ``tests/cancel_gap``                   one channel queue's cancel load
                                                             against a gap inside a batch
``completion-issue``  ``tests/completion_issue``             one completion unit's issue rate,
                                                             refill and order
``second-discard``    ``tests/second_discard``               a second pair waiting at a channel
                                                             reset is dropped, at 1.111 ns
``reset-record``      ``tests/reset_record``                 a four-slot batch half taken by its
                                                             channel, across a channel reset alone
                                                             and a core reset alone
``table-sweep``       ``tests/table_sweep``                  the completion units with mutants 26
                                                             and 2 proved equal to ``rtl/``'s
                                                             through the clear sweep (undecided
                                                             in release 1.7)
``closed-window``     ``tests/closed_window``                the window engine equals a copy
                                                             without the close-all term of die
                                                             17's flag gate, by induction
``credit-limits``     ``tests/credit_limits``                exactly the credit limit outstanding
                                                             on every channel at every legal
                                                             limit
``query-rate``        ``tests/query_rate``                   runs of 100 queries taken in 100 core
                                                             cycles and answered as sent
``error-word-rate``   ``tests/error_word_rate``              1,000 descriptors per 1,000 cycles
                                                             with illegal packets among pairs
``core-reset-edge``   ``tests/core_reset_edge``              the channel handshakes change only on
                                                             chan_clk edges at a core reset, and
                                                             the stale drain agrees with the
                                                             controllers, at 1.111 and 1.25 ns
``reset-hold``        ``tests/reset_hold``                   the first batch after a channel reset
                                                             or a power-on with core_rst_n
                                                             released first within the fill bound
====================  =====================================  ======================================

2.11 Changes on a released database
-----------------------------------

A change after release is made on the released final database, so that
the RTL, the testbench and every script of steps 1 to 21 stay as they
are and ``make`` still rebuilds the released database. Release 1.1 was
the first such change, a functional ECO with new cells: its patches
stood in ``eco/eco1`` on release 1.0's database (commit 94bf265 holds
them, with their configuration ``signoff/smolyan_mps-eco1.toml``), and
release 1.2 folded it into ``rtl/`` and ``tb/``. Release 1.4 is a
metal-only change on release 1.3's database, ``eco/eco2``, which also
held ``spares.txt`` (*Smolyan-MPS integration notes*, section 10); a
change with that file takes the metal-only stages below. Commit 512c766
holds it, with ``signoff/smolyan_mps-eco2.toml``, and release 1.5 folded
it into ``rtl/``, ``tb/`` and ``tests/``. The change's stages have hash
stamps of their own, under the names ``eco_src`` to ``eco_views``, and
its results lie in ``build/RUN/ECO`` and in the stock flow's variant
``ECO`` of the run (``FLOW_VARIANT``). No change is open, so every
target below needs ``ECO=NAME`` of a folder in ``eco/``, and
``make eco-signoff-all`` runs a change's sign-off and own checks.

==================  =================================================  ================================
Target              Work                                               Result
==================  =================================================  ================================
``eco-src``         copies ``rtl/``, ``tb/``, the shadow and gate      ``build/RUN/ECO/src/``
                    enable tests and ``design.json`` and applies
                    ``eco/ECO/*.patch`` to the copy in name order;
                    the copy's design file names the copy
``eco-synth``       synthesis of the patched copy, with the settings   ``build/RUN/ECO/synth.v``
                    of step 2
``eco-edits``       ``scripts/eco_cones.py``: the changed endpoints    ``build/RUN/ECO/edits.txt``,
                    and the cones to copy                              ``cones.log``
``eco-taps``        metal-only: ``scripts/spare_taps.py``, the logic   ``build/RUN/ECO/taps.txt``
                    taps of ``spares.txt`` found by function in the
                    released final netlist
``eco-layout``      ``flow/stages/eco_patch.tcl``, or for a            ``5_route.odb`` of the variant,
                    metal-only change                                  ``build/RUN/ECO/eco.rpt``,
                    ``flow/stages/spare_patch.tcl``, on a copy of the  ``spares_used.txt``
                    released ``6_final.odb``
``eco-final``       the stock final stage of step 18 on the variant    ``build/RUN/ECO/final.def``,
                                                                       ``final.gds``, ``final.v``
``eco-handoff``     the views of step 19 from the ECO's database       ``build/RUN/ECO/handoff/``
``eco-frozen``      ``scripts/eco_frozen.py``: the ``[frozen]`` table  ``eco/ECO/frozen.toml``
                    of the ECO's configuration, from the stage's
                    cell lists (committed)
``eco-signoff``     the sign-off run of ``signoff/smolyan_mps-ECO``    sign-off report
``eco-own-checks``  the own checks on the change's database and        ``build/RUN/ECO/own_checks/``
                    patched RTL, bench and tests: scan, four-state
                    reset, Vt share, utilization, skew and
                    insertion, idle power, RC and margin tables
                    (with the release's stage databases up to global
                    routing), shadow and gate enable tests (the
                    release 1.1 copies of a unit that the change
                    alters take the change's part of that unit) and
                    the spare report
==================  =================================================  ================================

The changed logic is found by comparing the synthesized netlists of the
released and the patched RTL endpoint by endpoint. Endpoints are the
data and enable inputs of registers, clock gates and macros, and the
output ports; a cone ends at registers, clock gates, macros and input
ports, which both netlists name alike. Synthesis restructures much of
an unchanged design (16,542 endpoints of release 1.1 had another
structure), so the endpoints whose structure differs are compared by
function: both cones go into one miter over the same sources, and a SAT
sweep with the open ABC tool proves equal all but the changed ones
(59 for release 1.1, among them the port ready register, whose change
shows only for a rare mix of queue room and error-buffer room). An
endpoint not proved equal counts as changed, so an undecided proof only
makes the patch larger. The whole cone of each changed endpoint is
copied from the patched netlist under new names (the ECO's prefix); only
its sources are taken from the database, behind the input buffer of a
port.

The ECO stage then works on the database in six steps: (1) it creates
the new cells and the patch's new registers, each as the scan twin of
its synthesized flop on the clock and scan-enable nets of a released
register of the same clock gate, stitched into that register's chain
just ahead of it; (2) it moves the changed endpoints to the new cones
and removes the cells that then drive nothing, round by round; (3) it
places each new cell at the mean of the placed cells it connects to and
legalizes with every released cell locked, putting back any released
cell that a step shifted; (4) it routes the touched nets again
incrementally; (5) where the patch left a negative slack or a broken
slew, capacitance or fanout limit, it repairs at both corners with
every released cell held, so that only new cells are resized and only
buffers are added: the limits first and again after timing repair, on
the ECO's own nets only and to a margin of 10% (the repair reads the
global route's estimate, and one pin came out 0.02 ps over its slew
limit in the routed extraction with no margin), then setup, and hold
to a margin just under 0 so that it pads no endpoint that already
meets hold; (6) it puts the fill back and writes ``5_route.odb`` with the
released constraints. The report gives the worst slacks of the released
database, of the patched one and of the result at both corners, the
cells added, removed, resized and moved, the nets routed again and the
router's violations; the stage fails on a router violation or an
unrouted net, and the cell lists beside the report feed ``eco-frozen``.

The ECO's sign-off configuration includes the locked limits and
``signoff/smolyan_mps.common.toml`` unchanged, names the patched design
file, the patched netlist as ``files.synth`` (the equivalence check then
proves the ECO's netlist equal to it) and the ECO's DEF and GDS, takes
its ``[frozen]`` table from ``eco/ECO/frozen.toml`` (start: the released
final DEF; kept: ports, pins, pin order, outline, placement and clock
tree; exceptions: the new registers and the removed cells by name), and
sets its own goals on cells added, removed and moved and nets routed
again, derived from the size of the cones before the ECO runs. The RC
and margin tables are the flow's and are not fitted again.

A metal-only change takes no cell from the patched netlist. Its
layout stage maps the groups of ``spares.txt`` onto free spares and
connects them, and stops on any cell added, removed, moved or resized;
its configuration keeps the base layers frozen (*Smolyan-MPS
integration notes*, section 10).

A functional ECO reuses all of this and starts from the released
database: ``make final`` at the release commit rebuilds that database
(its final DEF is the one the release run signed off, which its frozen
check compares); the change's patches of ``rtl/``, ``tb/`` and
``design.json`` go into a new folder ``eco/NAME``; a configuration
``signoff/smolyan_mps-NAME.toml`` is made after that of ``eco1`` in
commit 94bf265 (the locked limits and the common settings included,
the patched design file and netlist, ``eco/NAME/frozen.toml``, and goals
of its own derived from the cones); and ``make ECO=NAME eco-frozen`` and
``make ECO=NAME eco-signoff`` build and sign it off, with ``make ECO=NAME
eco-own-checks`` for the layout checks. A change that drops registers or
moves an output port is refused by the stage as it stands, which says
so. When the change is released, its patches are folded into ``rtl/``
and ``tb/`` and ``eco/NAME`` leaves the main line, as for release 1.1.

3 Rebuilds and threads
======================

3.1 Hash stamps
---------------

Each stage has a stamp in ``build/RUN/stamps``, and its result depends
on that stamp rather than on the dates of its inputs. A stamp holds the
values of the settings of ``flow/config.mk`` that the stage reads, the
hashes of the files that those settings name, the version lines of the
tools, and the hashes of the stage's inputs, the previous stage's
database among them. It is rewritten only when this content changes,
and make then prints ``STAGE: inputs changed`` and redoes that stage,
and each later stage whose inputs then change. A file that is touched
but not changed redoes nothing, and a new tool version redoes every
stage.

The stages that read a setting are taken from the stock flow's list of
variables. A setting that the stock flow does not know, such as
``CLOCK_MACROS_TCL``, counts for every stage. Scripts in
``flow/scripts`` that no setting names count for every layout stage,
from the floorplan to the final stage, because a hook may source
them.

The technology set-up has its own stamp, ``build/platform/platform.sum``,
over its script, the don't-use list, the RC table and the kit files
it reads. The platform is shared by every run under ``build/``, and
synthesis hashes its stamp, so a new RC table redoes every run from
synthesis on.

3.2 Threads
-----------

``NUM_CORES`` sets the threads of synthesis and of every layout stage,
and the Makefile sets it to 8. The placer, the tree builder and the
router give the same layout again at the same thread count. Runs s3 and
s4, from clean checkouts, gave the same final DEF as run r7, and runs
r3 to r7, s3 and s4 all ran on 8 threads. Runs m21d and n1 of release 1.3, on 4 and 8
threads, gave the same final DEF too, so a thread count does not make
another build. The stamps do not hold ``NUM_CORES``. Another build of
the same netlist and flow comes from another placer seed
(``PLACEMENT_SEED``, empty for the placer's default), which the
placement stage's stamp holds. The margin table is fitted on such
builds (section 6).

3.3 Make targets
----------------

The main targets are listed below. ``RUN=name`` selects the folder
``build/name`` (by default ``build/smolyan_mps``).

=========================  ===============================================================
Target                     Work
=========================  ===============================================================
``platform``               technology set-up
``synth``                  synthesis
``floorplan``              through the power grid
``place``                  through global placement, scan stitch and the placement checks
``cts``                    through the clock trees and repair
``route``                  through routing and filler cells
``eco``                    through the ECO stage
``final``                  through the final stage
``handoff``                hand-off views of release 1.0 and of the ECO, and the default
                           target
``layout-image``           picture of the routed layout
``equivalence``            the placed netlist against the RTL
``check-floorplan``        floorplan and scan targets on the placed design
``early``                  early sign-off of ``place.def``
``ci``                     the checks of continuous integration
``signoff``                every stage and the ECO, both sign-off runs and the own checks
``own-checks``             the own checks of section 2.10, each also a target of its own
``rc-table``               a new ``flow/platform/rc_table.tcl`` from the run
``margin-table``           a new ``flow/margins.txt`` from the runs in ``MARGIN_FIT_RUNS``
``spare-report``           spare cells of the final database by unit and clock domain
``eco-*``                  the change on the released database, section 2.11
``clean``                  removes ``build/RUN``
=========================  ===============================================================

4 Files
=======

4.1 Files of this block
-----------------------

The files below hold this block's own design and are written again for
a next block.

====================================  ===============================================================
File                                  Content
====================================  ===============================================================
``flow/config.mk``                    outline (``DIE_AREA``, ``CORE_AREA``), macro list, hold
                                      margin, and the hook settings, whose structure carries over
``flow/scripts/macros.tcl``           macro placement, by the instance names of the units
``flow/scripts/pins.tcl``             pin edges and order, scan pins among the host pins
``flow/constraints/func.sdc``,        constraints of both modes, with their exceptions and reasons
``flow/constraints/shift.sdc``
``signoff/smolyan_mps.toml``          sign-off configuration, crossings and port budgets
``scripts/check_floorplan.tcl``       floorplan and scan targets, with the macro names and pin sides
``scripts/flop_inventory.py``         the units of the flop inventory
``flow/scripts/spares.tcl``           spare cell mix, cluster rules and distance, by the units'
                                      instance names
====================================  ===============================================================

The regions have no file of their own. They follow from the macros and
pins, as section 2.4 gives. The trunk end points are not written down
either. ``clock_trunk.tcl`` finds them from each domain's sinks on
every run.

4.2 Files that carry over
-------------------------

The files below carry over unchanged to a next block, except for what
the second column names.

======================================  =================================================================
File                                    This block's content
======================================  =================================================================
``flow/platform/make_platform.tcl``     signals stop at M7, as the routing targets ask
``flow/platform/rc_table.tcl``          fitted on this block, replaced as section 5 gives
``flow/margins.txt``                    measured on this block, replaced as section 6 gives
``flow/cells/dont_use.txt``             none
``flow/cells/vt_groups.txt``            none, the shares are the specification's limits
``flow/cells/clock_cells.txt``          SLVT clock buffers, chosen for this block's insertion delay
``flow/scripts/outline.tcl``            52% and 1.3 to 1 of the specification, and the least core
                                        width that 688 channel pins at 0.24 um set
``flow/scripts/floorplan.tcl``          none
``flow/scripts/pdn.tcl``                the two macro kinds of the macro grid, and strap pitches
                                        judged only against this block's IR drop
``flow/scripts/scan_swap.tcl``          the port ``scan_en``
``flow/scripts/scan_stitch.tcl``        16 chains, ``scan_in`` and ``scan_out``, and at most two clock
                                        domains, beyond which the script stops with an error
``flow/scripts/clock_trunk.tcl``        the ports ``core_clk`` and ``chan_clk``, and the 150 um buffer
                                        pitch
``flow/scripts/clock_macros.tcl``       none
``scripts/layout_image.py``             the units' instance names and colours, the trunk buffer names
                                        of ``clock_trunk.tcl`` and the power layers M8 and M9
``scripts/unit_cells.py``               the unit mapping of ``flop_inventory.py``
``flow/stages/*.tcl``                   the block name in the Liberty and LEF file names of
                                        ``write_views.tcl``
``Makefile``                            the design name, the queue-depth trial, and the workload, reset
                                        bench, power scope and utilization window of the own checks
``tools/``                              the top module, clocks, resets and scan ports in the synthesis
                                        script and the equivalence job
``scripts/rc_table.py``,                the 8% limit and the signal layers M1 to M7
``scripts/rc_estimate.tcl``
``scripts/margin_table.py``,            the 30 ps limit and the two judged stages
``scripts/stage_slack.tcl``
``scripts/check_clock.tcl``             the two clock names and the 80 ps and 350 ps limits
``scripts/check_vt.tcl``                none
``scripts/check_utilization.tcl``       none, but it stops with an error on a layout without macros
``scripts/idle_power.tcl``,             the 15% limit, and the testbench's name in the harness
``scripts/idle_power_harness.cpp``,
``scripts/idle_power_cells.v``
``scripts/scan_shift.py``               the default top module and the two clock names
======================================  =================================================================

The constraints of both modes source the SDC procedures of the sign-off
command and place the port budgets at the mean clock arrival once the
tree is built. A script that reads them after the tree sets
``::clock_tree_built`` first, as ``post_cts.tcl`` and ``write_views.tcl``
do.

5 RC table
==========

5.1 Use
-------

The RC table gives per-layer wire resistance and capacitance, per-cut
via resistance, and one layer-free value for signal and for clock nets.
The flow uses it for every estimate before extraction, in placement,
repair, the clock tree and global routing. Extraction uses the kit's
rules and does not read it.

5.2 Regenerating
----------------

A next block fits its own table from its first routed run, as follows.

1. The first run is built to its final stage with the table that
   carried over (``make final RUN=first``).
2. ``make rc-table RUN=first`` fits a new table on that run's final DEF
   and SPEF and writes it to ``flow/platform/rc_table.tcl``, with the
   run's name in its header. Layers that carry under 0.1% of the routed
   length keep the kit's values.
3. The next build of any run sees the new table in the platform stamp,
   makes the set-up again and redoes every stage (section 3.1).
4. ``make check-rc`` on a later run judges the table against that run's
   extraction twice, with the global-route estimate that the table
   gives and with the table applied to the routed lengths. Each judged
   figure is the median absolute per-net error of the wire capacitance
   over all routed signal and clock nets, and the limit is 8%. The
   check also prints, as information, three fits on the run's own
   routed lengths and the share of the error on short nets.

5.3 Figures
-----------

The table in the flow was fitted on run r2, whose folder name
``route2`` its header gives, and entered the flow with runs r4 and r5.
On run s4 the global-route estimate with this table has a median error
of 11.89%, and the table on the routed lengths 11.75%, both against the
8% limit, where the kit's table gives 14.34%. The miss stands in
``signoff/pending``. The figures and the fits are given in *Run s4: RC
table at global route and after routing*.

5.4 Limits
----------

The three fits on the routed lengths of run s4 gave 11.90% (least
squares per layer), 11.67% (least median error per layer) and 10.55%
(least median error per layer with a capacitance per via cut). The
second is the floor of a per-layer table on these nets, and the fitted
table lies 0.08 points above it. The third cannot be held by the flow's
RC commands. Short nets set the limit. Half the nets are under 2 um,
and they hold 56.6% of the nets over 8%, at 14.75% against 9.45% for
the rest, with four times as many via cuts per um as the longer nets.
Coupling is a quarter of the capacitance, but a per-layer table fitted
without it reaches only 12.93%, so coupling does not set the limit. A
next block should expect the same floor wherever short nets dominate.

6 Margin table
==============

The margin table gives, for each stage, the setup WNS of the stage minus
the routed WNS of the same build, at the slow corner with the functional
constraints as the layout flow reads them. The flow does not read it. A
later build predicts its routed WNS as a stage's WNS minus that stage's
margin. The specification judges the predictions from detailed placement
and from the clock tree, each within 30 ps of the routed WNS of the
release build.

6.1 Method
----------

``make check-margins RUN=name`` times the five stage databases of a
build in the layout tool and writes one log per stage. Before and after
these sessions it takes the sha256 of the final DEF, the extraction,
each stage database and the RC and constraint files that the stages are
timed with, and keeps them beside the logs. A file that changes during
the sessions fails the check, and its logs cannot be fitted on.

``make margin-table MARGIN_FIT_RUNS="a b"`` fits ``flow/margins.txt`` on
the logs of those builds. The margin of a stage is the mean of the
builds' margins. The table also gives each build's margin, the spread
between the largest and the smallest, and the hashes of every fit
build. The fit refuses logs without hashes, a build whose layout has
changed since it was timed, two builds that share a stage database, and
builds timed with different RC or constraint files.

The table is fitted on builds of the release netlist and flow other
than the release build, placed with other seeds, and the release build
judges it. The check refuses a table that shares the final DEF or a
stage database with the judged build, because its predictions would
then repeat its own fit. It also refuses a table timed with other RC or
constraint files, and a table without hashes. A second table can be
judged on the same build for information with ``MARGIN_TABLE_EXTRA``.
Its lines begin with ``INFO extra`` and do not count in the verdict.

The flow repairs no setup on the placed design: the resizing step
after placement repairs only slew, capacitance and fanout, and the first
setup repair follows the clock tree. Before that repair the worst path
at detailed placement is the deep path that the placer's seed happened
to stretch most. In release 1.5 this was the dispatcher's issue logic
fed from a channel queue's read-pointer synchronizer, at -4.9 ps with
the default seed and at -59.2 and -55.6 ps with seeds 2 and 3, and the
repair after the tree took it above +58 ps in every build. The check
therefore times the detailed placement database after that same setup
repair, with the flow's setup margin and don't-use list, in its own
session and without writing the database (the ``repair`` column of the
table). Timed this way the three builds read +48.3, +49.8 and +53.6 ps.
The thread count does not make another build: seeds 2 and 3 placed on
8 and on 3 threads gave the same stage databases, final DEF and
extraction byte for byte. A table whose repair column differs from the
measurement is refused.

6.2 Figures
-----------

The table in the flow is fitted on builds v9s2 and v9s3 of release 1.9,
the release netlist placed with seeds 2 and 3 on eight threads as the
release build is, and judged on the release build, whose placer seed is
the default. Its margins are given below. The predictions on the
release build are in the run record of the release.

====================  ======  ===========  ===========
Stage                 Repair  Margin (ps)  Spread (ps)
====================  ======  ===========  ===========
global placement      none    -169.1       132.0
detailed placement    setup   +27.3        32.9
clock tree            none    -4.1         4.3
global route          none    -15.8        18.5
routed                none    0            0
====================  ======  ===========  ===========

The margin at detailed placement spreads over 32.9 ps between the two
seeds of release 1.9 (+10.9 and +43.8 ps), against 1.8 ps between
release 1.6's, so a prediction from that stage is good to about half
that spread on either side. Release 1.7's table, fitted on builds c2s2
and c2s3 of its netlist (+18.6 ps at detailed placement, -4.2 ps after
the tree), predicted release 1.9's release build 30.6 ps high from
detailed placement, over the limit, and within 11.0 ps from the clock
tree (run r20); it predicted v9s2 and v9s3 within 25.2 ps. Release
1.7's table served releases 1.7 and 1.8. Release 1.6's table was fitted
on builds b3s2 and b3s3 of its netlist (+20.7 ps at detailed placement
with a spread of 1.8 ps, -2.0 ps after the tree).

The table fitted on release 1.5's netlist (seeds 2 and 3) predicted
b3s2 and b3s3 within 1.0 ps from detailed placement and 3.4 ps from the
clock tree. Global placement is timed before any repair, so its margin
varies by over 100 ps between seeds and it is no predictor.

Earlier tables, for the record: release 1.3's table, fitted on builds
v2 and v3, predicted its release build +10.5 ps off from detailed
placement and +15.6 ps off from the clock tree.
Release 1.2's table, fitted on run m20 alone, predicts the same build
+8.2 ps off from detailed placement and +56.2 ps off from the clock
tree. Its post-CTS margin of -60.1 ps came from a gate enable that was
the worst path of m20's clock tree database (section 2.6). With the
gates' lead in the constraints before the tree, the clock tree stage's
worst path is a register path, and its margin moves by 5.1 ps between
the two fit builds. Global placement times the enables against that
lead before any repair, so its margin varies by 160 ps and it is no
predictor. Judged on run m20 with release 1.2's constraints, a table
fitted on run m19 missed by 66.3 ps and 67.9 ps, and one fitted on m20
itself was refused.
