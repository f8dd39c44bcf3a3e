.. ==========================================================================
.. integration.rst : notes for chip integration
.. ==========================================================================

===============================
Smolyan-MPS integration notes
===============================

1 Block
=======

Smolyan-MPS (``smolyan_mps``) is a hard block of 220.752 um by
171.180 um on ASAP7 that serves eight NAND channels. The controller
places two of them, one for channels 0 to 7 and one for channels 8
to 15. The ports and their behaviour are given in *Smolyan-MPS
interface specification*, and the outline, floorplan and budgets in
*Smolyan-MPS block specification*. The outline was fixed at RTL freeze
and is given in its section 8.1.

2 Clocks
========

The block takes the clocks below at the middle of its west edge. They
are those of the 900 MHz grade, release 1.5. Releases 1.0 to 1.4 are
the 800 MHz grade, at 800 and 400 MHz, on the same outline and pins.

============  ==========  ==============================================
Pin           Frequency   Requirement
============  ==========  ==============================================
``core_clk``  900 MHz     the clock of the command and completion ports
``chan_clk``  450 MHz     the clock of all eight channel ports, any phase
                          and frequency relation to ``core_clk``
============  ==========  ==============================================

In scan shift both pins carry the 100 MHz shift clock. Inside the block
each clock has at most 350 ps of insertion delay and 80 ps of skew. The
port budgets of section 4 are counted from the mean arrival of the clock
at the block's registers. The chip's tree must therefore deliver the
clock to the registers outside the block at that same time, which is
about the block's insertion delay after its clock pin.

3 Resets
========

Both resets are active low and asynchronous at the pin. Each is
synchronized inside the block, so no outside synchronizer is needed.

==============  ===============================================================
Pin             Resets
==============  ===============================================================
``core_rst_n``  the core domain and both sides of every channel FIFO
``chan_rst_n``  the channel domain and both sides of every channel FIFO
==============  ===============================================================

The order of the resets is free. Both clocks must run while a reset is
low and while it is released, and a reset is held low for at least 10 ns
and for at least two periods of each clock. At power-on both resets are
asserted together and may be released in either order. The command port
stays not ready until the core side is out of reset and the clear sweep
of 256 core cycles after the release of ``core_rst_n`` has ended. A
channel port opens when both of its sides are out of reset and the clear
sweep has ended.

Either reset may also be applied alone in operation. The effect of each
is given in *Smolyan-MPS interface specification*, sections 6.8 and
6.9. A core reset does not lose the count of sub-ops that the channel
controllers hold, so the channel controllers need not be reset with it.

4 Port timing budgets
=====================

The outside logic is given the share of each cycle listed below. The
block's share is the rest of the period, less the setup uncertainty.

==============================  ==========  =========  =======  ==========  ==========
Ports                           Clock       Edge       Input    Output      Block
                                                       delay    delay       share
==============================  ==========  =========  =======  ==========  ==========
``cmd_*``, ``cpl_*``            core_clk    west       560 ps   560 ps      517.7 ps
``ch0_*`` to ``ch3_*``          chan_clk    north      1.0 ns   1.0 ns      1.155 ns
``ch4_*`` to ``ch7_*``          chan_clk    south      1.0 ns   1.0 ns      1.155 ns
==============================  ==========  =========  =======  ==========  ==========

The minimum input and output delay is 0. The budgets assume that every
input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives
5 fF. Every port has a register next to its pins, and no ready output
depends on the valid input of its own port within the cycle. The
outside shares are those of the 800 MHz grade, whose block shares were
652.5 ps and 1.425 ns.

5 Channel controller
====================

A channel controller must follow the rules below.

1. It returns exactly one completion for every sub-op descriptor it
   accepts, in any order, with the batch identifier and slot of that
   descriptor.
2. It completes a cancelled descriptor (bit 81 set) without performing
   it. Such descriptors are sent after a core reset for the slots of a
   batch of which the controller holds only a part.
3. It is reset by ``chan_rst_n``, together with the block, and then
   returns no completion for a sub-op accepted before the reset. The
   eight controllers of a block share this reset.
4. It may hold ``chN_sub_ready`` low at any time. In normal operation it
   holds at most the channel's credit limit of sub-ops at once.
5. It receives the descriptors of one batch in slot order, with no
   other descriptor between them. The batch size and slot in each
   descriptor tell it when the batch is complete.

A completion that names a batch identifier and slot that is not
outstanding is accepted, dropped and counted. It does no harm, but it
shows a fault of the controller.

6 Host
======

The host side must follow the rules below.

1. Every page operation of one parent carries the same tag and the same
   operation count, from 1 to 127.
2. A tag is reused only after the parent's completion has left the
   block and any query of its locator has been answered.
3. Configuration packets take effect in order with the operations
   around them. A window length or plane count packet closes every open
   batch. The credit limit of a channel is 4 to 16. A packet with an
   illegal value changes nothing and returns a configuration error.
   From release 1.1 a page operation with a count of 0 is dropped and
   returns an error word with bit 51 set and its parent tag; its tag
   stays free (interface specification, sections 3.2 and 5.3).
   From release 1.4 select 3 turns cache chains on and off. A core
   reset turns them on again, so a host that wants them off writes
   select 3 after every core reset and before its first cache
   operation.
4. A status query names the locator from a parent completion. The
   answer carries the tag and count that the block's map holds for that
   locator, so an answer whose tag differs from the parent's shows that
   the entry has been reused. Answers to queries leave in the order of
   the queries.
5. While the host holds ``cpl_ready`` low, completions back up into the
   channel ports and credits stop returning. The command port stalls
   once the credits are spent.

7 Scan
======

The block has 16 scan chains, with the ports below, all on the west
edge.

==============  =====  ============================================================
Port            Width  Use
==============  =====  ============================================================
``scan_en``     1      high selects shift in every scan flop and opens every clock
                       gate, low in functional operation
``scan_in``     16     chain inputs
``scan_out``    16     chain outputs
==============  =====  ============================================================

The block is timed in two modes, functional and scan shift. In shift
both clock pins carry 100 MHz. Every flop is on a chain except the
reset and signal synchronizers. The chains are stitched by location
after placement, so their order and length are given with the hand-off
netlist.

8 Power
=======

The block's supply pins are straps on M9. The block uses M8 and M9 for
its own grid only, so chip signals do not cross it on those layers, and
the chip grid connects to the M9 straps. The block keeps static IR
drop within 2% of the supply on each rail, measured from its M9 pins,
with 1.2 mW assumed for each of its ten SRAM macros. This 2% is the
block's share, and the chip's own drop to the M9 pins adds to it, so
the chip's IR budget must allow for both. The macro power is an
assumption from abstract views, and the block's power figures that rest
on it are estimates.

9 Hand-off views
================

9.1 Views
---------

``make handoff`` writes the views below into ``build/RUN/handoff``
from the final stage of the run. The table gives what each file was
made from and what it leaves out.

=========================  ======================================  ======================================
File                       Made from                               Leaves out
=========================  ======================================  ======================================
``smolyan_mps.gds``        the GDS of the final stage, filler      metal density fill, and the layout of
                           cells included, with pin shapes on      the ten SRAM macros, which the kit
                           datatype 251 and pin labels on          does not have. Their cells
                           datatype 2 of the kit's layer map       ``fakeregfile_128x64`` and
                                                                   ``fakeram_256x64`` are empty, and
                                                                   chip integration merges their layout.
``smolyan_mps.lef``        an abstract of the routed block, with   routing over the block, since every
                           signal pins on M4 (west) and M5         layer that it uses, M1 to M9
                           (north and south), and ``VDD`` and      included, is obstructed over the
                           ``VSS`` on M9                           whole outline
``smolyan_mps_slow.lib``   a timing model of the routed database   power, noise and the paths inside the
                           with the final SPEF, at SS, 0.63 V,     block, which the block's sign-off
                           100 C, written with only the slow       covers
                           libraries loaded
``smolyan_mps_fast.lib``   the same at FF, 0.77 V, 0 C, with only  the same, and wire RC of its own,
                           the fast libraries loaded               since it takes the one extraction
                                                                   that the slow model takes
``smolyan_mps.v``          the netlist of the final stage, with    supply connections, and the
                           the stitched scan chains                physical-only cells (taps and
                                                                   fillers)
``smolyan_mps.spef``       the final stage's extraction, made by   pin capacitance, the supply nets and
                           the flow's own RC extraction with the   the inside of the macros
                           kit's rules at one corner
``smolyan_mps_func.sdc``   the functional constraints as signed    the procedures of the sign-off
                           off, written from the routed database   command that the source file calls,
                           with every port budget resolved to the  the Tcl variables and loops of the
                           clock arrival of this layout's tree at  source file, and the clock arrival at
                           SS                                      FF, since the budgets are resolved at
                                                                   SS
``smolyan_mps_shift.sdc``  the shift-mode constraints as signed    the same
                           off, written in the same way
=========================  ======================================  ======================================

Each Liberty view is written by its own run of the layout tool, with
only its corner's libraries loaded. With both corners loaded, the fast
view would take the slow clock-to-output and hide hold paths at the
chip level. The views are written from the functional constraints
without their ``set_driving_cell`` lines, because a driving cell on a
clock port would count into every arc of the model, and the chip has
drivers of its own.

The SPEF is not the extraction of the sign-off command, on which the
block's sign-off figures rest. It is the extraction that the layout
flow times and repairs with.

Release 1.1 had the same views, under the same names, in
``build/RUN/eco1/handoff``, written the same way from the ECO's final
database of commit 94bf265. From release 1.2 the block is built by the
full flow again and its views stand in ``build/RUN/handoff`` as above.

9.2 Constraint variants
-----------------------

The functional constraints of the block, ``flow/constraints/func.sdc``,
treat scan enable in two ways. When the layout flow reads them,
``scan_en`` is free and timed against both clocks, so that repair also
closes hold on the shift paths. When the sign-off command reads them,
``scan_en`` is held at 0 by case analysis.

``smolyan_mps_func.sdc`` is the sign-off variant, with ``scan_en`` held
at 0, because it is what the block was signed off with in functional
mode. ``smolyan_mps_shift.sdc`` is the shift mode as signed off, with
``scan_en`` timed against both clocks and both clock pins at 100 MHz.
The Liberty views are written from the layout flow's variant, with
``scan_en`` free, so that they keep the arcs of ``scan_en``,
``scan_in`` and ``scan_out``. The chip's functional constraints must
hold ``scan_en`` at 0 themselves.

The source files place every port budget at the block's mean clock
arrival, which a procedure of the sign-off command finds on the built
tree. In the hand-off files each budget takes the clock pin of the
register nearest that arrival as its reference pin instead, so they
need no such procedure. They fit this netlist and layout only, and
every new layout comes with new files.

Each hand-off file repeats the constraint commands of its source file
in their order, under the source's section titles and comments, and
names their objects with the source's own queries: port buses such as
``cmd_data[*]``, the FIFO word pattern ``*store[*].word*`` and, in
shift mode, ``all_registers -clock chan_clk -data_pins``. The source
picks the synchronizer inputs of each clock in a Tcl loop, and the
hand-off files give them as bus patterns over the eight channels, one
for each synchronizer of a channel, such as
``g_channel[*].u_chan_queue.u_read_sync.stage1[*]$_SDFF_PP0_/D``.
Every query is run again as the file is written and must return exactly
the objects of its source command, or no file is written.

The table below gives the size of each file written from the final
database of run m20, whose layout the release run rebuilds, and the
size of the same constraints written object by object, as release 1.1
wrote its files, from the database of run m16.

=========================  ======  =====  ================
File                       Size    Lines  Object by object
=========================  ======  =====  ================
``smolyan_mps_func.sdc``   8.8 kB  182    1.6 MB
``smolyan_mps_shift.sdc``  9.5 kB  196    12.8 MB
=========================  ======  =====  ================

Both forms of each mode constrain the same paths. Loaded on the
database of run m16, they gave the same timed and unconstrained
endpoints, the same false paths and maximum delays over the same
endpoints, and the same setup and hold slack at every endpoint at SS.

9.3 Estimates
-------------

The macros have only a typical Liberty view, with the same timing at
every corner, and the constraints derate them by 10% early and late,
twice the 5% of the cells. Every figure that rests on macro timing is
therefore an estimate at SS and FF. This includes the arcs of both
Liberty views that pass through a macro and the block's own paths into
and out of the macros.

10 Metal-only changes
=====================

10.1 Procedure
--------------

A change after the base masks is made in metal alone with the spare
cells of *Smolyan-MPS block specification*, section 13. Every register
lies within 36 um of a cluster of 19 spare gates and 2 spare flops,
whose inputs are tied and whose outputs are open. Such a change keeps
every cell, fill cell included, in its place and changes only wires and
vias, so the chip's base masks stay valid. Release 1.4 was made so, on
release 1.3's routed database, and the steps below are those that it
ran.

The change stands in ``eco/NAME`` as patches of the RTL, the model, the
testbench and the design file, and as ``spares.txt``, which gives the
changed logic as gates of the spare mix (inverter, buffer, NAND2,
NOR2, AND2, OR2, NAND3, NOR3, AND3, OR3, AOI21, OAI21, AOI22, AO22,
XOR2, XNOR2 and the scan flop SDFH), grouped so that each group fits
one cluster. Each input of the gates is a tap: the net behind an input
port's buffer, the net on a register pin, a net of the reset or clock
tree, or a logic net found by its function. Each output either feeds
other gates of the change or takes loads off a tap. ``make signoff``
runs the steps in order.

1. ``make eco-src`` applies the patches to a copy under the run's
   folder, and ``make eco-synth`` synthesizes its RTL, as the
   reference of the equivalence proof. No cell of that netlist enters
   the layout.
2. ``make eco-taps`` (``scripts/spare_taps.py``) simulates the fan-in
   cone of a named register pin in the released netlist over biased
   random descriptors and lists every net whose values equal each logic
   tap's expression. A tap that matches no net stops the step.
3. ``make eco-layout`` (``flow/stages/spare_patch.tcl``) starts from a
   copy of the release's ``6_final.odb``. Each group takes the cluster
   whose centre is nearest, summed over its taps' pins and the loads
   that it takes, among those with free spares of every kind that it
   needs. A spare is free while its output is open. Each used input
   leaves its tie net for its tap, the nearest candidate where a tap has
   several, and each output gets a net of its own.
4. A used spare flop is clocked from the leaf net of the clock gate
   that the tap names, and stitched into the scan chain just ahead of
   the nearest register on that leaf whose scan input comes straight
   from another register. It takes that register's scan enable net.
5. The moved loads leave their taps for the change's outputs, all loads
   but scan inputs, or only the load on one named cell. The used gates
   keep their don't-touch mark. A used spare with an input left on a tie,
   or an open pin, stops the step.
6. The wires of every net whose pins changed are destroyed, tie nets
   included, and the incremental global route and the detailed router
   route them again. Fill stays, and the step stops on any cell that was
   added, removed, moved or resized, on a router violation, on an
   unrouted net and on an antenna violation.
7. The step writes the table of the spares used (``spares_used.txt``):
   each spare with its group, cluster, kind, the nets on its pins with
   their routed length, the used flop's clock, scan enable and chain
   neighbours, and the loads moved. The report (``eco.rpt``) gives the
   worst setup and hold slack at both corners and the worst path through
   each used spare, on the flow's own extraction.
8. ``make eco-final`` runs the stock final stage of the change's flow
   variant, and ``make eco-handoff`` writes the hand-off views of the
   changed layout (section 9) into ``build/RUN/eco2/handoff``.

The sign-off configuration of the change
(``signoff/smolyan_mps-eco2.toml``) includes the locked limits and the
common settings unchanged, keeps the power goal, names the patched
design file and the patched RTL's netlist, and holds a ``[frozen]``
table whose start is release 1.3's final DEF, with ``keep =
["base_layers", "ports", "pins", "pin_order", "outline"]``, and goals of
0 for cells added, removed, resized and moved. ``make signoff`` then
runs the sign-off command on the change and the own checks on the
changed layout (``make eco-own-checks``), among them the spare report,
which counts the used spares per cluster and fails on a spare left half
connected.

A change that needs more cells than the clusters near its taps hold,
or a path that the spares' wires break beyond three well-founded
attempts, is not a metal-only change and goes through the functional
ECO flow of section 2.11 of the implementation flow instead.

10.2 Release 1.4
----------------

Release 1.4 used 17 spares in two clusters. The ingress group (8
gates, cluster ``spare_14``) makes select 3 at index 0 with value 0 or
1 legal: it gates the kind bit 126 input of the error flag's gate with
"not a legal select 3 packet", and adds the legal select 3 packets to
the packet flag ahead of its register. The chain group (8 gates and a
flop, cluster ``spare_19``) holds the cache chain enable and gates the
registered cache flag of the decision cycle with it. The flop is
clocked from a leaf below the configuration gate, which opens on every
packet and in reset, takes its reset as a term of its data logic on the
synchronized core reset, and stands in a chain between two plane count
registers of ``config_regs``. The table below lists the spares used,
from run s12.

============  ======================  ======  ==================================================================
Group         Spare                   Kind    Function
============  ======================  ======  ==================================================================
ingress, 14   ``spare_14_or3_0``      OR3     index bits [5:3] or select bit 2, kind bit 127, value bit 1
ingress, 14   ``spare_14_nor3_0``     NOR3    index bits [2:0] all 0
ingress, 14   ``spare_14_nand2_0``    NAND2   select bits [1:0] not both 1
ingress, 14   ``spare_14_nor2_0``     NOR2    none of the early terms
ingress, 14   ``spare_14_nand2_1``    NAND2   not a select 3 packet by its early bits
ingress, 14   ``spare_14_ao22_0``     AO22    kind bit 126 for the error flag, cleared for a legal select 3 packet
ingress, 14   ``spare_14_inv_0``      INV     packet flag inverted
ingress, 14   ``spare_14_oai21_0``    OAI21   packet flag with the legal select 3 packets
chain, 19     ``spare_19_nor2_0``     NOR2    decoded select bits [1:0] both 1
chain, 19     ``spare_19_and2_0``     AND2    decoded select is 3
chain, 19     ``spare_19_nand2_0``    NAND2   decoded select is not 3
chain, 19     ``spare_19_inv_0``      INV     value bit 0
chain, 19     ``spare_19_inv_1``      INV     the enable, from the flop's QN
chain, 19     ``spare_19_aoi22_0``    AOI22   next value inverted: the written bit or the held value
chain, 19     ``spare_19_nand2_1``    NAND2   next value, 1 while the core reset is asserted
chain, 19     ``spare_19_flop_0``     SDFH    the cache chain enable
chain, 19     ``spare_19_or2_0``      OR2     registered cache flag inverted, or chaining off
============  ======================  ======  ==================================================================

The flop is clocked from ``clknet_leaf_0__024955_`` below
``u_config_regs.u_config_gate``, takes scan enable from ``net6018``
and stands in scan chain 5 between ``u_config_regs.planes[7][1]`` and
``u_config_regs.planes[12][0]``, which now holds 1,490 flops. The loads
moved are the kind input A1 of the error flag's AO21, the data pin of
``u_cmd_ingress.head_packet`` and input A of the NOR2 in which the
registered cache flag enters the chain rule. Run s12 gave these
figures on the changed layout.

=====================================  =====================================
Figure                                 Run s12
=====================================  =====================================
cells added, removed, resized, moved   0, 0, 0, 0 (frozen check passed)
nets routed again                      48 (46 connected again by the change)
router, DRC, antenna violations        0, 0, none (the kit has no antenna
                                       rules; the stage's own check found 0)
worst setup through the new logic      +62.4 ps at SS, ``cmd_data[125]`` to
                                       ``u_cmd_ingress.ready_held``
worst hold through the new logic       +32.4 ps at FF, into the flop's data
                                       pin
setup and hold of the block            +60.0 ps (SS) and +1.5 ps (FF)
standard-cell power                    7.754 mW, goal at most 7.951 mW
=====================================  =====================================

The slack through the new logic comes from a timing session of the
layout tool on the sign-off command's extraction in functional mode.

Three mappings were tried for the ingress group, all on the same
cluster distance of about 35 um (run record m22). Gating the legal
decode's last gate put that gate's slow x1 output on the wire to the
cluster and back and left -29.3, then -11.8 ps at the slow corner;
gating the window class input instead loaded the decode's x1 OR gates
and left -32.0 ps. The mapping of release 1.4 gates the kind bit,
whose input to the error flag had 372.9 ps to spare, and left the
legal decode as it was: +48.3 ps through the new logic.
