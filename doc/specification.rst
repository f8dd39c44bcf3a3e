.. ==========================================================================
.. specification.rst : block specification, floorplan and clocking
.. ==========================================================================

=================================
Smolyan-MPS block specification
=================================

1 Design
========

Smolyan-MPS (``smolyan_mps``) is the multi-plane and cache-operation
command splitter of an SSD controller. The controller has sixteen NAND
channels and two of these blocks, each serving eight channels of eight
four-plane dies. The block takes page operations from the host side,
merges operations to one die into multi-plane and cache-chain batches,
sends every batch to its channel as one sub-op descriptor per slot, and
returns one completion for every parent command.

The block is flat on ASAP7 with a core clock of 800 MHz and a channel
clock of 400 MHz. It holds about 48,000 standard cells and ten SRAM
macros of the kit. Ports, formats and visible behaviour are given in
*Smolyan-MPS interface specification*, which is the reference wherever
this document summarizes it. Unit boundaries and the signals between the
front and back end are given in *Smolyan-MPS microarchitecture*.

2 Operation
===========

2.1 Normal operation
--------------------

Each core cycle the command port can accept one 128-bit descriptor. A
descriptor is a page operation, a configuration packet or a status
query. A page operation names its die by channel and die within the
channel, which gives 64 dies. It carries a 9-bit parent tag and the
parent's operation count, because one host command can be split into up
to 127 page operations.

The window engine keeps the state of every die in flops and decides
each operation in one core cycle. The operation either joins the die's
open batch or closes that batch and opens a new one. It joins a
multi-plane batch when it has the batch's opcode and page and a plane
that the batch does not yet hold. It joins a chain when it is the next
page of the same plane and block in a cache-read or cache-program
chain. A batch holds at most four operations. It closes by count, when
an operation cannot join, when its window expires, or when a legal
window or plane-count packet is decided.

A closed batch waits on its channel's ready list. The dispatcher starts
it when the channel has a free credit for every slot and room in its
queue for the first pair of slots. At the start the batch takes all its
credits and a batch identifier of its half (channels 0 to 3 form the
north half and 4 to 7 the south half). Its slots are read from the slot
memories and written into the channel queue as sub-op descriptors, in
slot order and with no descriptor of another batch between them. The
batch-to-parent map of the half records the tag and count of every
slot.

The channel controller returns one completion for every sub-op. The
completion unit of the half looks up the parent in the map, writes the
sub-op's status into the status bank, and adds one to the parent's
counter. The completion leaves on the completion port when the counter
reaches the parent's operation count. It carries the worst severity of
the parent's sub-ops and the locator (half, batch identifier, slot) of a
sub-op that has it. The credit of each sub-op returns when its
completion is processed, and the identifier returns when the last slot
of its batch completes.

2.2 Configuration and queries
-----------------------------

Configuration packets set the window length of each of the four window
classes, the plane count of each die and the credit limit of each
channel. They take effect in order with the operations around them. A
status query reads the status entry of one locator, or one of the block
counters, and is answered on the completion port.

2.3 Special cases
-----------------

The less common cases are handled as listed below.

=======================================  ====================================================
Case                                     Handling
=======================================  ====================================================
illegal configuration packet             changes nothing, a configuration error word leaves
reserved descriptor kind                 dropped, an error word leaves, the error counter
                                         counts it
credit limit below 4                     refused as illegal, since a four-slot batch could
                                         never start
credit limit lowered below the credits   the channel starts no batch until completions bring
in use                                   it below the new limit
completion of a slot not outstanding     accepted, dropped and counted by its half
query of a reused locator                answered with the tag from the map, so that the host
                                         sees that the entry belongs to another parent
core reset or channel reset alone        section 6.3
=======================================  ====================================================

3 Units
=======

The block is written as one module per file, flat below
``smolyan_mps``. The table lists the units in order of data flow, with
their clock domains and main storage.

==================  =========  ===========  =================================================
Unit                Instances  Clocks       Main storage
==================  =========  ===========  =================================================
``cmd_ingress``     1          core         skid buffer
``die_decoder``     1          core         decode register, one-hot die select
``config_regs``     1          core         4 window lengths, 64 plane counts, 8 credit limits
``window_engine``   1          core         state of 64 dies, window counters
``slot_store``      1          core         slot write queue, four slot macros
``dispatcher``      1          core         ready lists, credit counters, identifier lists
``chan_queue``      8          core, chan   QUEUE_DEPTH descriptors, output register,
                                            outstanding and stale counts
``done_fifo``       8          core, chan   four completions
``cpl_unit``        2          core         batch table, map macro, abort set
``parent_counter``  1          core         two counter macros, forwarding registers
``cpl_egress``      1          core         block counters, skid buffer
==================  =========  ===========  =================================================

The two status banks are shared by both completion units through a
bank crossbar. Every macro, clock gate and synchronizer stands behind
one of the wrappers ``regfile_128x64``, ``sram_256x64``,
``clock_gate``, ``sync_2ff`` and ``reset_sync``. The window engine
carries the block's critical loop (section 10.2).

4 Memories
==========

The ten macros are the kit's own abstract views. Their sizes and uses
are listed below.

======================  ==============  =====  ======  ===========================================
Macro                   Size (um)       Count  um2     Use
======================  ==============  =====  ======  ===========================================
``fakeregfile_128x64``  8.36 x 33.60    4      1,124   slots, word {die, slot[1]}, two macros per
                                                       128-bit slot, pair p holding slot[0] = p
``fakeregfile_128x64``  8.36 x 33.60    2      562     batch-to-parent map of each half, word =
                                                       batch identifier, 4 slots of {tag, count}
``fakeregfile_128x64``  8.36 x 33.60    2      562     parent counters, 256 x 32 each, bank =
                                                       tag[0], row = tag[8:2], word half = tag[1]
``fakeram_256x64``      16.72 x 42.00   2      1,404   sub-op status, bank = batch identifier
                                                       bit 0, word {half, identifier[6:1],
                                                       slot[1]}, 2 slots of 32 bits
======================  ==============  =====  ======  ===========================================

The macros take 3,652 um2 in all. The register file has a read port and
a write port with a bit write mask, and the RAM has a single port
without a mask. Both clocks of a register file are tied to
``core_clk``. The map and the counters use the write mask, because each
of their words holds more than one entry. A status word holds two slots,
so the first completion of a slot pair writes the whole word and the
second reads and rewrites it.

Both views have every signal pin on the left edge on M4 and supply
stripes on M4. Neither has a layout, so both are black boxes at LVS and
the GDS merge must accept empty ``fake*`` cells. The kit's behavioural
models do not match the views' ports, so the project keeps its own model
of each macro behind its wrapper. The views have one typical Liberty
that gives read data 218 ps after the clock at every corner. Every
figure that rests on these views (macro timing, macro power and the IR
drop near the macros) is an estimate.

The parent counters and status banks are cleared by a sweep of 256 core
cycles after the core reset is released, and the command port stays not
ready until the sweep ends.

5 Pipeline and hazards
======================

5.1 Cycle table
---------------

A page operation passes the stages below. Cycle 0 is the core cycle in
which the command is accepted.

=====  ==================================================================
Cycle  Stage
=====  ==================================================================
0      ingress register
1      decode, one-hot die select registered
2      decision, die state selected 64 to 1, compared and written back
3      slot write queue, a closed batch joins its channel's ready list
4-5    slot read on both lanes, two cycles for a four-slot batch
6-7    lane register, queue write
=====  ==================================================================

5.2 Hazard rules
----------------

The rules below close the hazards between these stages.

1. The decision is a one-cycle loop. Back-to-back operations to one die
   see each other's state with no bypass.
2. A later operation of a die never overwrites the slots of the die's
   closed batch before they are read. Its write waits in the slot write
   queue, and the command port stalls only when that queue is full.
3. The operation that closes its batch by count goes straight to the
   dispatcher and is not read back from the slot memory.
4. Every die keeps a batch generation of several bits, carried by each
   slot write queue entry and ready list entry. A queued slot write is
   forwarded to a read of the same slot only when the generations
   match. The generation counts modulo a number larger than the batches
   of one die that the slot write queue and the ready list can hold
   together, so it never repeats while an older batch of the die is
   still waiting.
5. A batch takes credits for all its slots at its start. The credit
   limit is at least 4, the largest batch, so every closed batch can
   start once its channel's completions return.
6. The map entry of a batch is written before any of its sub-ops can
   reach the channel port.
7. The read scheduler starts a pair of slots only when its channel has
   room for it, so a full queue never holds a lane. The first pair of a
   batch goes ahead of later pairs of other batches.
8. A queue's storage takes two descriptors in one core cycle, but the
   pointer that crosses to ``chan_clk`` moves one step per core cycle.
   Where ``QUEUE_DEPTH`` is not a power of two, the pointers count
   through a cyclic Gray sequence of 2 x ``QUEUE_DEPTH``.
9. The status banks are selected by bit 0 of the batch identifier, and
   both halves use both banks. Each half hands out identifiers from a
   free list in the order in which they were freed, which spreads
   sustained traffic over both banks. The balance is not guaranteed for
   every pattern, and the one-half throughput run measures it.
10. A query answer carries the tag and count from the map, read at the
    same time as the status. Identifiers return out of order, so no
    fixed number of batches passes before an identifier is reused.

6 Clocks and resets
===================

6.1 Clocks
----------

The block has two functional clocks and one test clock, as listed
below.

==========  ==========  =========  ==============================================
Clock       Period      Mode       Source
==========  ==========  =========  ==============================================
core_clk    1.25 ns     func       ``core_clk`` port
chan_clk    2.5 ns      func       ``chan_clk`` port, asynchronous to core_clk
shift       10 ns       shift      both clock ports, keeping the names above
==========  ==========  =========  ==============================================

Each clock enters at the middle of the west edge and runs on a
pre-placed, buffered M7 trunk of double width to the centre of its
domain's sinks, where its tree starts. The clock gates form the first
branch level. For ``chan_clk`` the sinks lie in the north and south
strips, so the tree divides at the centre into a north and a south
branch.

6.2 Crossings
-------------

Every crossing between the two clocks lies in ``chan_queue`` or
``done_fifo``. It is either a Gray-coded FIFO pointer or a flag
synchronized by two flops in ``sync_2ff``. The reset inputs cross
through ``reset_sync``.

6.3 Resets
----------

Each reset pin is asynchronous and active low. It enters through a
``reset_sync`` in each domain it acts on, which asserts at once and
releases after two clock edges. Every other flop takes a synchronized
reset synchronously, so every flop but the synchronizers can be a scan
flop. The four synchronized resets are listed in *Smolyan-MPS
microarchitecture*, section 3.

The effect of each reset alone is given below. Both together are the
power-on reset.

==================  ================================================================
Reset               Effect
==================  ================================================================
``core_rst_n``      Clears all core state, open and closed batches, credits,
alone               identifiers and both sides of every FIFO. The parent counters
                    and status banks are swept for 256 cycles after release. The
                    channel side keeps, for each channel, the count of sub-ops
                    that the controller has accepted and not completed. When the
                    channel port comes back it first sends the remaining slots
                    of a batch that the controller holds only in part, as
                    cancelled descriptors. The count, with these, becomes the
                    stale count. That many completions are accepted and dropped,
                    and no new sub-op is sent until the count is zero.
``chan_rst_n``      Clears the channel side and both sides of every FIFO, and
alone               resets the channel controllers. Descriptors still queued
                    and completions still in a FIFO are lost. The front end drops the unsent pair
                    of a batch whose first pair was queued. The completion units
                    latch the set of sub-ops that hold an identifier and are not
                    completed, drain their FIFOs, and complete the set with the
                    abort status. Credits return only through these aborts. The
                    dispatcher starts no batch until the set is done. Closed
                    batches that had not started, and open batches, are kept.
==================  ================================================================

No port accepts a transfer while the logic behind it is in reset or in
the clear sweep. A command in the first cycle in which ``cmd_ready``
rises after a reset is handled like any other.

7 Clock gating and flop inventory
=================================

A clock gate (``clock_gate``, the kit's ICG with its test enable on
``scan_en``) stands on every register bank that has a load enable. These
are the die state array in groups of eight dies, the window counters,
each queue's storage and output register, the done FIFO storage, the
decode, lane and egress registers, the configuration registers and each
completion unit, and every macro clock pin, which runs only in the
cycles that use its port. The bookkeeping registers are gated too: the ready list
pointers, counts and credits of each channel, the identifier and pick
state, the FIFO pointers of both sides, the expiry slots, the slot write
queue flags and the queue, hold and tracker state of the completion
path. Each of these gates opens whenever one of its registers can
change, the synchronous reset included, and its enable is formed from
registered signals through short logic. The gate of a group of eight dies opens on the
registered die select from cycle 1, not on the decision, because the
enable must arrive before the clock reaches the gate, earlier than the
flops' data.

The block is idle when its clocks run, no operation is in flight and no
batch is open. At idle only the synchronizers, the open flags that feed
them, the fill latency time base and a few one-bit valid and gate enable
registers are clocked, and these flops stay under 10% of all flops.
The inventory below holds that figure. ``scripts/flop_inventory.py``
counts it on the final netlist of run r7 by tracing each flop's clock
pin through the clock buffers to a clock gate or a clock port. A flop
counts as clocked at idle when its clock net toggles in the idle window
of the workload run, simulated on that netlist. The netlist holds 23,532
flops and 328 clock gates, 18 of them on the macro clock pins.

====================  ==========  ==========  ==========  ================
Unit                  Flops       Gated       Ungated     Clocked at idle
====================  ==========  ==========  ==========  ================
``cmd_ingress``       258         256         2           2
``die_decoder``       239         238         1           1
``config_regs``       200         200         0           0
``window_engine``     3,563       3,560       3           3
``slot_store``        2,128       2,128       0           0
``dispatcher``        4,450       4,437       13          13
``chan_queue`` (8)    5,424       5,416       8           8
``done_fifo`` (8)     1,384       1,376       8           8
``cpl_unit`` (2)      4,304       4,298       6           6
``parent_counter``    511         509         2           2
``cpl_egress``        823         823         0           0
synchronizers         248         0           248         248
total                 23,532      23,241      291         291
====================  ==========  ==========  ==========  ================

At idle 291 of the 23,532 flops are clocked, 1.2%, which is under the
10% bound. Of these, 248 are synchronizer stages. The rest are the 16
FIFO open flags, the nine-bit fill latency time base, two registered
gate enables of the identifier lists, and 16 one-bit valid, ready and
arbiter turn registers.

8 Floorplan
===========

8.1 Outline
-----------

The core is a rectangle of 1.3 to 1 with its long side east-west, sized
for 52% utilization with cells and macros counted over the core. The
first estimate is 7,500 um2 of standard cells (48,000 cells, with about
13,500 scan flops of 0.36 um2) and 3,650 um2 of macros. Their sum of
11,150 um2 at 52% gives a core of about 21,440 um2. At 1.3 to 1 this is
a core of 167 um by 128 um. The outline is derived again from the first
synthesis and is fixed at RTL freeze.

The outline at RTL freeze comes from the synthesized netlist with every
flop counted at its scan twin's area and the tap cells added, 18,707 um2
in all, at 52% and 1.3 to 1. It is given below.

===================  ======================================
Item                 Value
===================  ======================================
die                  220.752 x 171.180 um, 37,788 um2
core                 216.432 x 166.860 um, 36,114 um2
core origin          (2.16, 2.16) um
starting use         51.7% at the floorplan (run r7)
===================  ======================================

8.2 Regions
-----------

The regions follow the data flow from the west command pins through the
slot memories to the channel edges, and back through the completion
macros to the west. They are listed below.

========================  ================================================================
Region                    Contents
========================  ================================================================
west band, middle         ``cmd_ingress``, ``die_decoder``, ``config_regs`` and the
                          window engine, next to the command pins
centre                    the four slot macros as two back-to-back pairs, stacked
                          (about 17 x 67 um), pins on the outer sides, with the slot
                          write queue and the dispatcher's lanes on both sides
north strip, 22 um deep   ``chan_queue`` and ``done_fifo`` of channels 0 to 3, each
                          under its own pin segment, west to east
south strip, 22 um deep   channels 4 to 7 in the same way
east band, about 50 um    the six completion macros in three columns between the strips,
                          pins facing west across a routing channel, with the status
                          banks against the east edge, then the parent counters, then
                          the maps, and both ``cpl_unit`` and ``parent_counter`` west
                          of them
west band, lower          ``cpl_egress``, fed from the east band by a registered path
                          along the middle
========================  ================================================================

The two status banks stacked measure 84 um, which is the whole height
between the channel strips on a 128 um core. The strips must therefore
be no deeper than 22 um where they pass over the east band.

Every macro is placed so that its pin column lies 16 to 24 nm clear of
the M5 tracks. A track over the pin column lets the router drop a via
onto a pin whose M4 pad then meets the macro's own supply stripes, 24 nm
behind the pins. The two status banks are two M4 tracks (0.096 um)
apart, because each bank's M4 obstruction counts as wide metal next to
the other's pins. The two slot pairs have a 4.32 um routing channel
between them at the middle line, twice the 2.16 um keep-out, so that the
channel holds no rows and its blockage takes no tap cell. These figures
come from run r1.

8.3 Pins
--------

The pins are placed by edge as follows.

=====  ======  ==========================================  =====  ==============
Edge   Pins    Ports                                       Layer  Pitch
=====  ======  ==========================================  =====  ==============
north  688     channels 0 to 3, 172 each                   M5     0.24 um
south  688     channels 4 to 7, 172 each                   M5     0.24 um
west   233     command, completion, scan, clocks, resets   M4     about 0.55 um
east   0       none                                        --     --
=====  ======  ==========================================  =====  ==============

A channel has 130 sub-op pins and 42 completion pins. At five M5 tracks
of 0.048 um, 688 pins take 165 um of the 167 um edge, so the long side
cannot shrink below about 166 um while the channel pins use one layer.
Both clock pins are at the middle of the west edge.

9 Power grid
============

Signals use M1 to M7, and M8 and M9 carry power only. The grid is built
from the layers below.

=====  ===============================================================
Layer  Use
=====  ===============================================================
M1     rails along the cell rows
M2     rails along the cell rows
M5     straps, also strapping the macros' M4 supply stripes
M6     straps
M7     straps, to reach M8
M8     straps
M9     straps and the block's supply pins
=====  ===============================================================

Static IR drop stays within 2% of the supply on each rail, with 1.2 mW
assumed for each SRAM. This 2% is the block's share, measured from its
M9 pins.

10 Sizes and margins
====================

10.1 Timing budgets
-------------------

The budgets below hold at SS, 0.63 V and 100 C with 5% OCV early and
late. Hold is also met at FF.

===============================  ============  ============  ============
Item                             core_clk      chan_clk      shift
===============================  ============  ============  ============
period                           1,250 ps      2,500 ps      10,000 ps
setup uncertainty, 3%            37.5 ps       75 ps         300 ps
hold uncertainty                 8 ps          8 ps          8 ps
outside share of a port path     560 ps        1,000 ps      --
inside share of a port path      652.5 ps      1,425 ps      --
skew cap                         80 ps         80 ps         --
insertion delay cap              350 ps        350 ps        --
===============================  ============  ============  ============

The inside share is the period less the outside share and the setup
uncertainty. It covers the clock-to-output and the setup of the port
register, the wire to the pin and any buffer. Every port is served by a
register next to its pins, so the inside share is mostly wire.

10.2 Decision loop
------------------

The decision reads one die's state and writes it back in the same cycle,
so it is the block's critical loop. Its budget is shown below, from the
kit's LVT flops at SS. These figures are estimates until first
synthesis.

============================================================  ==========
Part of the cycle                                             Budget
============================================================  ==========
period                                                        1,250 ps
setup uncertainty                                             37.5 ps
OCV, 5% of the data path                                      55 ps
skew within the die state array                               20 ps
clock to output of a state flop                               70 ps
setup of a state flop                                         30 ps
logic and wire                                                1,037.5 ps
============================================================  ==========

The logic and wire share is divided as follows.

============================================================  ==========
Step                                                          Budget
============================================================  ==========
state of one die out of 64, on the registered one-hot select  250 ps
opcode, plane mask, page, chain, count and dispatch compares   200 ps
append-or-close decision                                      120 ps
new state and its broadcast to the 64 entries                 250 ps
reserve                                                       217.5 ps
============================================================  ==========

An LVT gate with a fanout of four takes 20 to 30 ps at SS, so the loop
has room for about 35 gate levels.

10.3 Queue depth and credits
----------------------------

A queue refills over a loop through both clock domains. The read
pointer needs about three core cycles to cross, the scheduler, slot read
and lane take about four more before the next write, and the write
pointer needs two to three channel cycles to cross back. The loop is
about six channel cycles, so a queue of depth D lets its channel send
about D/6 descriptors per channel cycle. The estimate for each depth is
below, with the storage of all eight queues.

===========  =====================  =====================  ================
QUEUE_DEPTH  per channel cycle      per core cycle         storage flops
===========  =====================  =====================  ================
2            0.33                   0.17                   2,048
3            0.50                   0.25                   3,072
4            0.67                   0.33                   4,096
5            0.83                   0.42                   5,120
6            1.00                   0.50                   6,144
===========  =====================  =====================  ================

Traffic spread over all eight channels needs 0.125 descriptor per core
cycle and channel, which every depth covers. The planned depth of 4
keeps one operation per core cycle with traffic spread over three or
more channels. Each step of depth adds 1,024 flops, about 370 um2 of
cells, so the depth is chosen between 2 and 6 from the area of the first
synthesis.

The credit limit bounds the sub-ops of one channel in its queue and at
its controller together. Its reset value of 16 covers a full queue of
four and three four-slot batches at the controller. The least legal
limit is 4, the largest batch, because a batch takes all its credits at
its start. A half has four channels, so at most 64 of its batches are
outstanding under the largest limit, and its 128 identifiers never run
out.

10.4 Memory access rates
------------------------

At the full rate of one sub-op completion per core cycle, the block
needs the accesses below.

==============  =================  ===========================  ==================
Memory          Port               Accesses                     Load at full rate
==============  =================  ===========================  ==================
slot macros     1 write, 1 read    1 write and at most 1 read   0.5 of read port
                each               per operation, 2 slots read
                                   per cycle
map, per half   1 write, 1 read    1 read per sub-op, 1 write   up to 1.0 of read
                                   per slot pair                port
status banks    single port        1.5 per sub-op at most       0.75 per bank
parent          1 write, 1 read    1 read-modify-write per      0.5 per bank,
counters        each               sub-op                       1.0 with one tag
                                                                parity
==============  =================  ===========================  ==================

A status query adds one map read and one status read, and takes the
place of an operation at the command port.

A slot pair in a status word costs one write for its first completion
and a read and a write for its second, so 1.5 accesses per sub-op. With
the banks selected by identifier bit 0 and identifiers spread evenly,
each bank carries half the sub-ops, 0.75 accesses per cycle. A single
bank per half would carry 1.5 per cycle when one half takes all the
traffic, which limits that half to 0.67 operation per cycle.

The parent counters are banked by tag bit 0. Each bank completes one
read-modify-write per cycle, with a forward of the row written in the
cycle before, so the counters keep pace with one completion per cycle
even when every tag has the same bit 0. In that case one bank carries
the whole rate with no margin.

10.5 Throughput and latency
---------------------------

The command port accepts one descriptor per core cycle while credits,
identifiers and queue room last. Every stage up to the queue write
takes one operation per cycle, the slot lanes read two slots per cycle,
and each queue's crossing pointer moves once per core cycle. The
sustained workload reports the accepted page operations per 1,000 core
cycles, with a target of 1,000.

From cycle 0 of the operation that fills a batch, the first descriptor
is written into its queue by the end of cycle 7 when the lanes are
free. The bound of 9 core cycles leaves two cycles for a lane that is
still busy with the second pair of an earlier batch. Rule 7 of section
5.2 keeps a first pair from waiting behind later pairs of other
batches.

11 Targets
==========

The block is held to the targets below.

==================================  ===============================================
Target                              Value
==================================  ===============================================
core clock                          800 MHz
channel clock                       400 MHz, asynchronous to the core clock
scan shift clock                    100 MHz
modes                               functional and scan shift
analysis corners                    setup at SS, 0.63 V, 100 C with OCV, hold at
                                    SS and FF
setup uncertainty                   3% of the period
hold uncertainty                    8 ps
command and completion ports        west edge, 560 ps input and output delay
channel ports                       0 to 3 north, 4 to 7 south, 1.0 ns input and
                                    output delay on the channel clock
outline                             rectangle 1.3 to 1, long side east-west, 52%
                                    starting utilization, fixed at RTL freeze
routing layers                      signals on M1 to M7, M8 and M9 for power only
static IR drop                      2% per rail, with 1.2 mW per SRAM
threshold voltage mix               SLVT at most 25% of instances, LVT free
clock skew                          80 ps in each domain
insertion delay                     350 ps in each domain
idle power                          standard cells at most 15% of full load
throughput                          one page operation per core cycle
fill latency                        at most 9 core cycles without contention
size                                about 48,000 cells and ten SRAM macros
pre-route RC                        median absolute per-net wire capacitance
                                    error within 8% over all signal nets
margin table                        placement and post-CTS slack predictions
                                    within 30 ps of the extracted post-route WNS
==================================  ===============================================

12 Status
=========

RTL freeze is declared with the RTL of run r7. ``QUEUE_DEPTH`` is 4
and the outline is the one of section 8.1. From RTL freeze on, an RTL
change needs a reason from a report, a review or a failing test, and its
commit records that reason.
