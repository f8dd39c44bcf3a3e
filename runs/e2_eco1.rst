.. ==========================================================================
.. e2_eco1.rst : the functional ECO of release 1.1 and its recorded sign-off
.. ==========================================================================

=========================================================================
Run e2: the ECO of release 1.1 on the released database, with its record
=========================================================================

1 What changed and why
======================

Release 1.0 batched a page operation with a parent operation count of 0
like any other; its parent counter counted up from 1 and met 0 only
after 128 completions, so no parent completion left and a later legal
parent on the same tag inherited the entry. Release 1.1 drops such an
operation at ingress and answers it with an error word (bit 51, opcode,
die index, parent tag), counted by block counter 3 (interface
specification, sections 3.2, 3.4 and 5.3; specification, section 2.3).

The RTL change (``eco/eco1/rtl.patch``) touches ``cmd_ingress`` and
``cpl_egress``: a zero-count page operation is an error, not a page, at
the ingress register; the error buffer's entries take one more bit and
carry the parent tag in the value field; the completion port's source
word puts that bit into bit 51. The model and testbench change
(``bench.patch``, ``design.patch``) adds the case and the run
``zero_count`` (verification plan, section 10), which fails on the 1.0
RTL with 17 errors and passes on the patched RTL.

The ECO ran on the final database that ``make`` rebuilt for release 1.0
in the project's build folder, from the files of commit e034c1b, whose
flow and RTL are those of release 1.0; that final DEF is byte for byte
the DEF of runs s4 and s5 (SHA-256 e1b71e9f11022f8a...). The ECO stages
then ran on 8 threads from the files of commit ff49c3b.

2 Changed logic
===============

``make eco-edits`` (``scripts/eco_cones.py``) compared the released
netlist (84,779 cells) with the patched one (84,797 cells):

::

    registers added: 3 (u_cmd_ingress.error_entry[0..2][26])
    registers removed: 0 (none)
    endpoints of another structure: 16542, compared by function in a swept miter
    changed endpoints: 59 (u_cmd_ingress 57, u_cpl_egress 2)
    patched cones: 544 cells, 869 nets, 312 sources
    released cones of the same endpoints: 507 cells

The 59 changed endpoints are the D pins of the 48 value bits and the 3
new bits of the three error buffer entries, the clock pins of the 3 new
registers, the D pins of ``head_error``, ``head_page`` and
``ready_held`` in ``cmd_ingress``, and of ``out_data[51]`` and
``skid_data[51]`` in ``cpl_egress``. The port ready register
``ready_held`` changes because a zero-count operation now takes
error-buffer room in place of slot-queue room. A first version of the
script that compared cones by random simulation (8,192 vectors, biased
from 3% to 97% ones) missed it; the SAT-swept miter found it. The sweep
of 16,542 endpoints took 15 s.

The script was seen to fail on a bad input: a patched netlist with one
cell of an unknown master stops it with ``no LEF view of INVx9_UNKNOWN``
(exit 1). ``scripts/eco_frozen.py`` stops on a cell list that shows a
moved released cell (exit 1).

3 ECO stage
===========

``make eco-layout`` (``flow/stages/eco_patch.tcl``) on a copy of the
released ``6_final.odb``; its report, ``build/smolyan_mps/eco1/eco.rpt``:

::

    start: released final database, smolyan_mps, 226994 instances
    edits: edits.txt
    before  slow  worst setup slack     38.0 ps, worst hold slack     16.3 ps
    before  fast  worst setup slack    369.3 ps, worst hold slack      6.8 ps
    netlist: 545 cells and 3 registers added, 56 endpoints moved, 147 cells removed, 156 nets dropped
    patched slow  worst setup slack   -279.2 ps, worst hold slack     14.9 ps
    patched fast  worst setup slack    210.7 ps, worst hold slack      7.0 ps
    patched slew, capacitance and fanout violations: 27, 0, 0
    changes: 555 cells added, 147 removed, 0 resized, 0 moved, 994 nets routed again
    router violations: 0
    unrouted nets: 0
    after   slow  worst setup slack      7.1 ps, worst hold slack     14.7 ps
    after   fast  worst setup slack    307.1 ps, worst hold slack      6.9 ps
    after   slew, capacitance and fanout violations: 0, 0, 0
    result: 5_route.odb

The 545 cells of the patched cones (the 3 registers are scan flops of the
kit, each stitched into the chain of a sibling register) were placed at
the mean of what they connect; legalization moved 41 of them by up to
14.4 um for want of nearer room. The patched database then missed setup
by 279.2 ps at the slow corner on two endpoints, the worst of them
``ready_held`` of ``cmd_ingress``, the port's ready register, and 27 pins of the new nets broke the
slew limit. With every released cell and net held, the repair round
fixed 17 slew misses (read with a margin of 10% on the global-route
estimate) by 13 resized cells and 7 buffers, then setup by 44 resized
new cells (37 of them a lower threshold voltage, 7 larger), and found
no slew miss left on the nets of the timing repair. No hold miss was
left, so hold repair did not run. The round ended 30.9 ps under the
released database's worst setup slack at the slow corner, and within
0.1 ps of its hold slack at both corners. The ``resized`` count of the
report counts released cells only: the 44 cells that setup repair
resized are new cells and count as added.

Earlier tries of the stage on the same database, and a first recorded
sign-off run of the ECO, failed and were mended before this run:

* The first ran hold repair at a margin of 0, as the setup miss had
  started repair. The hold repair then padded 869 endpoints that met
  hold narrowly, with 596 buffers, and the ECO added 1,174 cells. Hold
  repair now runs only where the patch left a hold miss, at a margin
  just under 0.
* The first also moved one released cell, ``_098833_``, by one site
  (0.054 um): setup repair shifts a neighbour to make room for a buffer.
  Legalization now puts every released cell back in its place before
  it locks them, and the report says so (``restored:``).
* A first sign-off run of the ECO configuration failed two checks.
  Parasitics found 12 nets on the new registers whose names did not
  match the netlist, because the stage had named the registers without
  the escapes that the database uses; it now names them as the database
  does, and keeps the names through repair. Electrical found the slew
  limit broken at 23 pins, and an input port, ``cmd_data[12]``, that
  drove new logic without a port buffer; the stage now buffers a port
  source unless the port's only load is a buffer, and repairs slew.
* The last try before this run repaired slew with no margin and left one pin,
  ``eco1_117288/A3``, at 320.02 ps against a limit of 320.00 ps in the
  routed extraction. The repair of slew, capacitance and fanout now
  works on the ECO's own nets only, to a margin of 10%, and runs again
  after timing repair.

4 Own checks on the ECO's database
==================================

``make eco-own-checks``, on the ECO's final database and netlist with
the patched RTL and bench, from the files of commit ff49c3b; every check
passed:

=========================  ====================================================
Check                      Figure
=========================  ====================================================
scan shift                 16 chains of 1,344 to 1,491 flops shift with no
                           wrong bit; chain 3 holds 1,491 flops, 3 more than
                           in release 1.0, the new registers among them
Vt share                   SLVT 3,119 of 101,214 logic instances, 3.08%
utilization                55.73% of the core after the ECO; 51.72% at the
                           released floorplan, within 50% to 54%
skew, insertion            core_clk 35.7 ps and 279.4 ps, chan_clk 19.3 ps
                           and 259.1 ps
four-state reset           no unknown sample of 18 control outputs in 1,541
                           samples
idle power                 1.7619 mW at idle against 12.7328 mW at full load,
                           13.84% (limit 15%)
=========================  ====================================================

The RC and margin tables are the flow's and were not fitted again.

5 Sign-off of the ECO, recorded
===============================

``signoff run signoff/smolyan_mps-eco1.toml -D run=smolyan_mps --record``
ran from 09:50 to 10:48 on the build above, at commit ff49c3b (52
minutes). It wrote the configuration's 24 figures to ``runs/signoff.csv``
under the name ``smolyan_mps-eco1``; the base configuration's rows, those
of run s4, were left as they were. The lines below are the command's.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 143 s
    PASS  size         2 of 2 items passed, 158 s
    PASS  grid         7 of 7 items passed, 175 s
    PASS  structure    6 of 6 items passed, 183 s
    PASS  bench        16 of 16 items passed, 249 s
    PASS  design       14 of 14 items passed, 255 s
    PASS  macros       11 of 11 items passed, 268 s
    PASS  mutants      2 of 2 items passed, 662 s
    PASS  parasitics   3 of 3 items passed, 741 s
    PASS  electrical   13 of 13 items passed, 743 s
    PASS  crossings    10 of 10 items passed, 747 s
    PASS  equiv        6 of 6 items passed, 758 s
    PASS  slack        42 of 42 items passed, 776 s
    PASS  corners      11 of 11 items passed, 781 s
    PASS  frozen       7 of 7 items passed, 880 s
            note: placement: frozen.except allows 147 changes
            note: clock_tree: frozen.except allows 3 changes
    PASS  coverage     3 of 3 items passed, 962 s
    PASS  gatesim      24 of 24 items passed, 1094 s
    PASS  lvs          7 of 7 items passed, 1182 s
    PASS  drc          3 of 3 items passed, 1798 s
    PASS  routing      5 of 5 items passed, 1904 s
    PASS  power        4 of 4 items passed, 1966 s
    PASS  rtl          7 of 7 items passed, 1997 s
    PASS  ir           2 of 2 items passed, 2262 s
    PASS  exceptions   3 of 3 items passed, 3131 s
    PASS  constrained  19 of 19 items passed, 3132 s
    PASS  clocks       16 of 16 items passed, 3132 s
    PASS  sdc          21 of 21 items passed, 3135 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS smolyan_mps-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's items, from the command's report: ports, pins, pin
order, outline, placement and clock tree each with 0 changes outside the
exceptions, and 0 names of ``frozen.except`` that match no change. Its
figures: 555 cells added, 147 removed, 0 resized, 0 moved and 1,277 nets
routed again. The stage's report counts 994 nets routed again, the nets
whose wires it removed; the command also counts the neighbouring nets
that the router moved to make room, which the stage does not touch.

5.1 The ECO's goals and their derivation
----------------------------------------

The goals were set in ``signoff/smolyan_mps-eco1.toml`` from the size of
the patched cones, as ``scripts/eco_cones.py`` gave it before the ECO
stage ran (section 2): 59 changed endpoints, whose patched cones hold
544 cells and 869 nets, 3 new registers, and 507 cells in the released
cones of the same endpoints in the synthesized netlist.

=================  ======  ==================================================  ========
Figure             Bound   Derivation                                          Measured
=================  ======  ==================================================  ========
``cells_added``    684     the 544 cells and 3 registers of the patched        555
                           cones, with a quarter more for timing repair
                           (547 x 1.25)
``cells_removed``  760     the 507 cells of the released cones, with half as   147
                           many again for the buffers that the 1.0 flow put
                           into them (507 x 1.5)
``cells_moved``    0       every released cell is locked around legalization   0
``nets_rerouted``  1,629   the 869 nets of the new cones, and one net for      1,277
                           each cell that may be removed (869 + 760)
=================  ======  ==================================================  ========

Only 147 released cells were removed, since most of the released cones'
gates still drive an endpoint that did not change.

5.2 Figures and worst paths
---------------------------

Against release 1.0 (run s4, recorded): setup slack +27.2 ps against
+52.6 ps, hold slack +3.1 ps against +3.6 ps, 39.16 mW against 39.14 mW
(typical corner, workload test), 84,787 synthesized cells against 84,769
as the command counts them, 803,295 um of wire against 792,942, and the
same die, core and bench figures. The static drop is 0.52% on VDD and
0.41% on VSS. Line coverage is 99.9% and branch coverage 98.7% on the
patched RTL and bench, and 28 of 30 mutants and 20 of 20 control mutants
are caught.

The worst setup and hold path of each mode, from the command's slack
report:

=====  ======  ======  =========  ====================================================================
Mode   Check   Corner  Slack      Path
=====  ======  ======  =========  ====================================================================
func   setup   SS      +27.2 ps   ``cmd_data[9]`` to ``u_cmd_ingress.ready_held``
func   hold    FF      +3.1 ps    ``cmd_data[12]`` to ``u_cmd_ingress.head_data[12]``
shift  setup   SS      +868.5 ps  ``g_channel[6].u_chan_queue.store[1].word[26]`` to
                                  ``g_channel[6].u_chan_queue.sub_data[26]``
shift  hold    FF      +3.1 ps    ``cmd_data[12]`` to ``u_cmd_ingress.head_data[12]``
=====  ======  ======  =========  ====================================================================

The worst setup path of the functional mode ends at a changed register,
``ready_held``, the port's ready register, which now also reads whether
the error buffer has room for a zero-count operation. It ends 25.4 ps
under the released database's worst path, which the ECO left as it was.
The worst hold path moved from ``cmd_data[46]`` (+3.6 ps in 1.0) to
``cmd_data[12]``, one of the ports whose new logic the stage fed through
a buffer of its own (``edits.txt``, sources); why its released path to
``head_data[12]`` now has the worst hold slack was not traced. The worst output hold
is +49.6 ps at FF, from ``u_cmd_ingress.head_data[40]`` to
``scan_out[10]`` (+49.7 ps in 1.0).
