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

The block takes the clocks below at the middle of its west edge.

============  ==========  ==============================================
Pin           Frequency   Requirement
============  ==========  ==============================================
``core_clk``  800 MHz     the clock of the command and completion ports
``chan_clk``  400 MHz     the clock of all eight channel ports, any phase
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
low and while it is released, and a reset is held low for at least
10 ns. At power-on both resets are asserted together and may be released
in either order. The command port stays not ready until the core side
is out of reset and the clear sweep of 256 core cycles after the release
of ``core_rst_n`` has ended. A channel port opens when both of its
sides are out of reset and the clear sweep has ended.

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
``cmd_*``, ``cpl_*``            core_clk    west       560 ps   560 ps      652.5 ps
``ch0_*`` to ``ch3_*``          chan_clk    north      1.0 ns   1.0 ns      1.425 ns
``ch4_*`` to ``ch7_*``          chan_clk    south      1.0 ns   1.0 ns      1.425 ns
==============================  ==========  =========  =======  ==========  ==========

The minimum input and output delay is 0. The budgets assume that every
input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives
5 fF. Every port has a register next to its pins, and no ready output
depends on the valid input of its own port within the cycle.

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

This section is a draft. The procedure below has not been run on the
block.

A fault found after the base masks is mended in metal alone with the
spare cells of *Smolyan-MPS block specification*, section 13. Every
register lies within 36 um of a cluster of 19 spare gates and 2 spare
flops, whose inputs are tied and whose outputs are open. Such a change
keeps every cell, fill cell included, in its place and changes only
wires and vias, so the chip's base masks stay valid.

A metal-only change is a variant of the stock flow of its own
(``FLOW_VARIANT``), in the way of a functional ECO. Its RTL, testbench
and design file changes stand as patches in ``eco/NAME``, from which
the changed cones are found as for a functional ECO. Its layout script
works on a copy of the release's ``6_final.odb`` in these steps.

1. The constraints of the release are read, and the router's
   incremental mode is started (``global_route -start_incremental``).
2. Each gate of the changed cones is mapped onto a free spare of the
   same function in the cluster nearest to the registers it feeds, by
   name pattern ``spare_*``. A function that the cluster lacks is built
   from its other cells, a two-way select from AO22 and an inverter.
3. The spares are connected by database edits. Each used pin is taken
   off its tie net and put on the function's net, each used output
   drives its loads, and the endpoint that the change moves is taken
   off its old driver. The used spares lose their don't-touch setting.
   A tie net that is left without a load keeps its tie cell.
4. A used spare flop has its clock pin connected to the nearest leaf
   clock net of its domain, or below the clock gate of the registers it
   joins, and its scan enable to the scan enable net. It is stitched
   into a chain of its domain between two neighbouring flops of that
   chain.
5. The wires of every net whose pins changed are destroyed
   (``odb::dbWire_destroy``), tie nets included. Then
   ``global_route -end_incremental`` and ``detailed_route`` route them
   again. No cell is added, moved, resized or removed, and the fill
   stays, so no filler is taken out for the routing.
6. Hold or slew that the new wires break is mended with the spare
   buffers and inverter pairs of the same cluster only.
7. The result is written as ``6_1_fill.odb`` with its constraints in
   the variant's results, and the stock final stage
   (``do-6_report do-gds``) writes its DEF, GDS and netlist.

The sign-off configuration of the change includes the locked limits and
the common settings unchanged, names the patched design file and
netlist, and holds a ``[frozen]`` table whose start is the release's
final DEF, with ``keep = ["base_layers"]`` together with the ports,
pins, pin order and outline. The check then fails on any cell that was
added, removed, moved or resized. The sign-off command, the scan shift
check and the spare report of the specification, section 13.6, must pass
on the changed layout. The spare report then counts the used spares and
fails on a spare that is left half connected.

A change that needs more cells than the clusters near its registers
hold, or a path whose slack does not allow the wire to the spares, is
not a metal-only change and goes through the functional ECO flow
instead.
