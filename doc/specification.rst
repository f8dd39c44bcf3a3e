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

The block is flat on ASAP7 with a core clock of 900 MHz and a channel
clock of 450 MHz (releases 1.5 and 1.6). Releases 1.0 to 1.4 are the
800 MHz grade, with a channel clock of 400 MHz, on the same outline,
pins and macros. It was planned at about 48,000 standard cells and
synthesized to 84,769 in release 1.0 (run s4, section 8.1) and to
79,024 in release 1.3 (run s10), with ten SRAM macros of the kit. Ports, formats and visible behaviour are given in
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
chain, and from release 1.4 only while the cache chain enable is 1
(section 2.2). A batch holds at most four operations. It closes by
count, when an operation cannot join, when its window expires, or when
a legal window or plane-count packet is decided.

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
completion unit of the half takes the completions of its four channels
in turn, each channel's in the order returned. It looks up the parent in
the map, writes the sub-op's status into the status bank, and adds one
to the parent's counter. The completion leaves on the completion port when the counter
reaches the parent's operation count. It carries the worst severity of
the parent's sub-ops and the locator (half, batch identifier, slot) of a
sub-op that has it. The credit of each sub-op returns when its
completion is processed, and the identifier returns when the last slot
of its batch completes.

2.2 Configuration and queries
-----------------------------

Configuration packets set the window length of each of the four window
classes, the plane count of each die and the credit limit of each
channel. They take effect in order with the operations around them.
Release 1.4 adds the cache chain enable (select 3, reset value 1). While
it is 0, cache reads and cache programs join batches by the multi-plane
rule alone, and a chain batch already open takes no further page. A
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
page operation with parent operation     release 1.1: dropped in ``cmd_ingress`` before the
count 0                                  window engine, so that it takes no batch, slot,
                                         credit, identifier or map entry and closes no open
                                         batch; an error word with bit 51 set, its opcode,
                                         die index and parent tag leaves through the error
                                         buffer, and the error counter (block counter 3)
                                         counts it. Release 1.0 batched it like any other,
                                         and its parent counter entry then never completed
illegal packet to select 3               release 1.4: a packet to select 3 with an index of
                                         1 to 63, or a value of 2 and above, changes nothing
                                         and a configuration error word leaves. Releases 1.0
                                         to 1.3 refuse every packet to select 3
legal packet to select 3                 release 1.4: closes no open batch and does not hold
                                         the command port, like a credit limit packet. A
                                         chain batch open when chaining is turned off takes
                                         no further page while it stays off, and closes by
                                         its window, at the next operation to its die or at
                                         a window or plane-count packet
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
``cmd_ingress``     1          core         skid buffer, query and error buffers of three
                                            entries
``die_decoder``     1          core         decode register, one-hot die select
``config_regs``     1          core         4 window lengths, 64 plane counts, 8 credit limits,
                                            cache chain enable (release 1.4)
``window_engine``   1          core         state of 64 dies, window counters
``slot_store``      1          core         slot write queue, four slot macros
``dispatcher``      1          core         ready lists, credit counters, identifier lists
``chan_queue``      8          core, chan   QUEUE_DEPTH descriptors, output register,
                                            outstanding and stale counts
``done_fifo``       8          core, chan   four completions
``cpl_unit``        2          core         batch table, map macro, abort set,
                                            input buffer of two completions per
                                            done FIFO (release 1.6)
``parent_counter``  1          core         two counter macros, forwarding registers
``cpl_egress``      1          core         twelve-entry query tracker, two parent FIFOs,
                                            block counters, skid buffer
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
   both halves use both banks. Each half hands out the lowest free
   identifier of its 128-bit free map, found a cycle ahead, which
   spreads sustained traffic over both banks. The balance is not guaranteed for
   every pattern, and the one-half throughput run measures it.
10. A query answer carries the tag and count from the map, read at the
    same time as the status. Identifiers return out of order, so no
    fixed number of batches passes before an identifier is reused.
11. Release 1.4: the cache chain enable is written at the end of its
    packet's decision cycle and read in each operation's decision
    cycle, next to the operation's registered cache flag. An operation
    decided in the cycle after the packet therefore sees the new value
    with no bypass, where the window length and plane count, which the
    decoder reads a cycle earlier, are forwarded from the packet.

5.3 Completion path
-------------------

Each completion unit serves the four done FIFOs of its half, and each
FIFO feeds the unit through an input buffer of two entries (release
1.6). The pop request of a buffer to its FIFO is the inverse of the
buffer's full flag, a register, so no path runs in one cycle from the
unit's arbiter back to the FIFOs in the channel strips. A completion
passes the stages below. Cycle 0 is the core cycle in which it leaves
its done FIFO.

======  ==================================================================
Cycle   Stage
======  ==================================================================
0       pop, written into the buffer entry that the write pointer names
1       issue, round robin over the four buffers, stage 1 register written
2       stage 1, batch table entry read and the slot cleared, map read
3       stage 2, map data or the lane of a map write met in stage 1,
        credit and identifier returned, counter and status requests
        queued
from 4  counter queue to the parent counter, status queue to its bank
======  ==================================================================

A word that enters an empty buffer can issue in the next cycle, so the
buffer adds no latency. While one entry waits for its grant, the other
takes the next word, and a FIFO that offers words keeps its buffer
holding one. Each entry has a clock gate of its own and is written
once for each word. A read pointer selects the head, and only the head
of a buffer can issue, so the completions of one done FIFO issue in
the order of that FIFO.

The unit issues at most one completion, lookup or abort per cycle. It
issues a buffered completion in every cycle in which a buffer holds a
word whose status queue and counter queue have room, except in the
cases below:

* the abort scan of a channel reset runs (section 6.3);
* the clear sweep runs;
* a status lookup is held, since it goes first.

Stage 1 never waits. The map is written in the cycle after a map write
arrives at the unit, so a map read of the same row in that cycle finds
the word from before the write. Stage 1 compares its identifier and
pair with the registered map write, and on a match stage 2 takes the
slot's lane from the write data in place of the register file's data.
A completion, lookup or abort therefore sees every map write that
reached the unit before its stage 1 cycle, and the design uses no
register file data of a lane written in the cycle of its read.

The status queue is that of the bank that bit 0 of the batch identifier
selects. A queue has room when its count plus the entries of stages 1
and 2 bound for it is below its depth, 6 for a status queue and 4 for
the counter queue, so a dropped completion in flight also takes room.
A lookup takes room in the unit's read queue toward its bank instead
(section 5.4). The round robin starts after the buffer granted last and
passes over a buffer whose head has no room in its status queue. In
releases 1.0 to 1.5 each done FIFO fed a single-entry slot, which took a
new word only in the cycle after its grant, so one FIFO gave at most one
completion every two cycles and the unit could stand idle with words
waiting in the FIFOs.

5.4 Queries, answers and error words
------------------------------------

A status query or an error word (an illegal packet, a reserved kind or
a zero-count page operation) leaves the ingress register in cycle 1
after its descriptor is accepted and is pushed into the query or the
error buffer of ``cmd_ingress``. Each buffer has three entries. The
ready register of the command port is formed a cycle ahead, so it
reserves an entry for the descriptor accepted in the current cycle and
one for the descriptor that may be accepted in the next. A buffer that
loses a word in every cycle in which it gains one therefore holds at
most one word and never stops the port.

The completion egress takes a query from its buffer in the cycle in
which the word arrives, provided that the query tracker has a free
entry, that the lookup queues of both completion units can take a
lookup and that no error word waits in the error buffer. The last
condition lets block counter 3 count every error word that was
accepted before the query. A block counter query reads its counter when
it is taken and is complete at once. A sub-op status query passes the
stages below. Cycle 0 is the cycle in which the egress takes it.

======  ==================================================================
Cycle   Stage
======  ==================================================================
0       tracker entry allocated, lookup written into the lookup queue
        of the unit of its half
1       lookup issued ahead of completions, stage 1 register written
2       stage 1, map read
3       stage 2, map data, read queued in the unit's read queue toward
        the status bank selected by bit 0 of the batch identifier
4       map part written into the tracker entry, bank read granted
        ahead of completions, lane forwarded from a queued write
5       bank read data
6       status part written into the tracker entry
7       answer at the tracker head granted at the completion port
8       answer in the port's output register
======  ==================================================================

A lookup that cannot issue (no room in its read queue, the clear sweep
or the abort scan) stays at the head of the unit's lookup queue of four
entries, and the lookups behind it wait in order. A unit's lookup ready
is formed from the queue's registered count, and a head that issues
makes room for the next lookup in the same cycle. Page operations,
completions and map writes never hold a lookup, so with room in its
read queue a lookup issues in the cycle after the egress takes it, and
a lookup that meets the start of its batch in stage 1 answers with the
map from after that start for the slot's pair.

Each unit has a read queue of six entries toward each bank, beside
its status queue, and a lookup issues only while its read queue has
room for it and the reads of stages 1 and 2, as a completion needs room
in its status queue. At a bank, reads go ahead of the writes and merges
of both status queues, and the two units' read queues take turns. A
read therefore waits only for another read, for the second cycle of a
merge already granted and for the clear sweep, never for completions;
a write or merge waits while reads are offered to its bank. A read
does not wait for a queued write of its own word either: the read at
the head of a read queue takes its lane from the youngest word of the
unit's status queue toward the same bank that decides that lane. A
write or merge of the same lane gives its status, a write of the other
lane of the word gives 0, as the bank holds after that write, and a
merge of the other lane leaves the lane to older words. With no such
word the lane comes from the bank. The answer is therefore the status
that the bank holds once the writes queued ahead of the read are done,
and a query accepted after a parent completion has left sees the
status of every sub-op of that parent (*Smolyan-MPS interface
specification*, section 5.2).

The tracker entry of a query is counted from cycle 1 to its grant, and
a query is taken only while the registered count is below the tracker
depth, twelve entries. With ``cpl_ready`` high and no reset, clear
sweep or abort scan running, the map part of a status query never
waits, and its status part waits only at its status bank, for at most
two cycles. The lookup issues in cycle 1 and the path
to the bank has a fixed length, so reads reach a bank at most once per
cycle and meet there only behind the second cycle of a merge, which
starts only while no read is offered. The read that arrives in that
cycle waits one cycle, and a read then waits at most one more while the
other unit's read queue has its turn or an older read of its own queue
goes first. A bank therefore holds at most two waiting reads, so a read
queue always has room and the lookup queue holds at most one lookup.
Every answer is ready for its grant by cycle 9. An error word reaches
the egress in the cycle in which its own descriptor would have brought
a query and is granted in that cycle, so it takes the port only in
cycles that take no query and never holds a query back. Parent
completions go after answers. Once the answer at the tracker head is
ready, each cycle grants it or an error word, so the count never
exceeds nine entries, the queries taken in the nine cycles up to the
grant of an answer that waited two cycles at its bank. The command
port therefore never stops for the tracker while ``cpl_ready`` is high,
and three entries are spare. An answer that waits for a low
``cpl_ready`` keeps its entry, and the command port stops taking
queries while all twelve entries are held.

Answers leave in query order from the tracker head, but the parts of
different entries can arrive out of query order, because the two units
issue their lookups independently and queue their reads for one bank
separately. The tag that a lookup
carries through the unit is therefore its stream, {bank, half}, and not
its entry. A unit returns its map parts in the order of its lookups,
and a bank returns the reads of each unit in the order queued, so each
map or status part belongs to the oldest entry of its tag that still
waits for that part. Every entry has a flag for each part that it waits
for, set at the allocation of a status query and cleared by the part.

The completion port's arbiter grants error words first, then answers,
and gives the remaining cycles to the two parent FIFOs in turn. Error
words and answers both hold the command port while they wait, and there
is at most one of them for each descriptor accepted. Parent completions
wait only while error words or answers are offered. A parent FIFO that
holds three completions raises its stop flag, which holds its parent
counter bank and, behind it, the completion units, so a long wait holds
credits and not the command port directly.

6 Clocks and resets
===================

6.1 Clocks
----------

The block has two functional clocks and one test clock, as listed
below.

==========  ==========  =========  ==============================================
Clock       Period      Mode       Source
==========  ==========  =========  ==============================================
core_clk    1.111 ns    func       ``core_clk`` port
chan_clk    2.222 ns    func       ``chan_clk`` port, asynchronous to core_clk
shift       10 ns       shift      both clock ports, keeping the names above
==========  ==========  =========  ==============================================

Each clock enters at the middle of the west edge and runs on a
pre-placed, buffered M7 trunk of double width to the centre of its
domain's sinks, where its tree starts. The clock gates form the first
branch level. For ``chan_clk`` the sinks lie in the north and south
strips, so the tree divides at the centre into a north and a south
branch.

The tree is balanced to its slowest branch, and the slowest branches
pass two or three clock gates. Gates that have gates below them are
therefore SLVT cells and the other gates LVT cells, which took the core
tree from 342 ps to under 311 ps of insertion delay (release 1.3,
runs m21a to m21d). Before the tree is built, each gate's clock pin is
given the lead by which the tree reaches the gate before its registers
(90, 65 and 40 ps for core gates one, two and three levels below the
trunk, 65 ps for channel gates), so that placement times every enable
against the clock the gate will have. The lead is the gate's alone, and
each gate's output is given no latency, since the tree balances the
registers behind a gate with all others. Carried on to the registers,
as in release 1.3, the lead predicted post-CTS slack 48.8 ps off on the
endpoints under 100 ps, against 13.5 ps at the gates alone (run g1).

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
alone               identifiers and both sides of every FIFO. The parent counters,
                    status banks and batch tables are swept for 256 cycles after
                    release. The
                    channel side keeps, for each channel, the count of sub-ops
                    that the controller has accepted and not completed. When the
                    channel port comes back it first sends the remaining slots
                    of a batch that the controller holds only in part, as
                    cancelled descriptors. The count, with these, becomes the
                    stale count. That many completions are accepted and dropped,
                    and no new sub-op is sent until the count is zero.
                    Completions in a done FIFO or in a completion unit's input
                    buffer are lost with the core state and are not part of
                    the stale count. The channel ports close at a chan_clk
                    edge, and a transfer at that edge is counted as the
                    controller counts it.
``chan_rst_n``      Clears the channel side and both sides of every FIFO, and
alone               resets the channel controllers. Descriptors still queued
                    and completions still in a FIFO are lost. The front end
                    drops the unsent pair of a batch whose first pair was
                    queued. Completions that had already left their FIFO for a
                    completion unit's input buffer are real completions and are
                    processed first. Once both entries of every buffer are
                    empty, each completion unit completes with the abort status
                    every sub-op that holds an identifier and is not completed.
                    Its scan visits, in rising order, only the identifiers
                    with a pending slot. Credits return only through these
                    completions. The dispatcher starts no batch until the
                    aborts are done and the channel side is out of reset.
                    Closed batches that had not started, and open batches, are
                    kept.
==================  ================================================================

No port accepts a transfer while the logic behind it is in reset or in
the clear sweep. A command in the first cycle in which ``cmd_ready``
rises after a reset is handled like any other.

The input buffers of release 1.6 take the core reset with the rest of
the completion unit. Their occupancy flags and pointers are cleared, and
their entries are left as they are, because no entry is read while its
flag is clear. A word in a buffer at a core reset is therefore lost in
the same way as a word in the done FIFO's storage. The channel side
lowered its count of sub-ops outstanding at the controller when it
accepted that word, so the word is not part of the stale count and the
controller returns nothing more for it. The parent it belonged to is
cleared by the same reset.

From release 1.7 the batch fields of a die (opcode, block, page, planes,
count and the chain flag) have no load enable. Their
gate opens only while the core reset is low and on a decision for that
die, so in the reset cycles they take what the write-back bus of their
group of eight dies carries, which depends on the last descriptor
decoded. A core reset alone leaves such values there, and a channel
reset alone leaves the fields as they were. No port or decision shows
them, because a field is read only while its die is open or pending,
the core reset clears both flags, and the decision that sets either
flag writes every field in the same cycle. The generation of each die
keeps its reset value.

The entries of the ingress query and error buffers have no reset and,
from release 1.7, no load enable either. A core reset clears their
counts and pointers, and its first edge can load one entry from the
head register, so a core reset alone leaves old or newly loaded words
there. No port shows them, because an entry is read only while its
buffer's count covers it. A channel reset alone does not touch them.

The batch table entries of each completion unit (pending mask, batch
size and channel) have no reset. After a core reset alone the clear
sweep writes every pending mask to 0 before the command port opens, and
the sizes and channels keep their old values. After a channel reset
alone the abort scan completes every sub-op still pending, which clears
the pending bits, and the sizes and channels are kept. No port shows an
old size or channel, because they are read only for a slot whose
pending bit an allocation after the sweep has set, and that allocation
writes them in the same cycle.

The query tracker entries of ``cpl_egress`` have no reset. A core reset
alone clears the tracker's pointers, count and waiting flags and leaves
the fields as they were, and a channel reset alone leaves the whole
tracker as it was. The lookup queue of each completion unit behaves in
the same way: a core reset clears its pointers and count and leaves
its four entries. From release
1.7 the allocation of a counter query loads bits [30:16] of the status
part from the status answer lanes, where release 1.6 loaded 0. No port
shows this, because a counter answer uses only bits [15:0] and a status
answer is taken only when its lanes are done.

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

Release 1.2 loads registers only where their data changes (section 12).
Below the group gates stand one gate for each die's flags and window
counter and one for its batch fields, on the same registered die
select. Below their bank gates stand one gate for each ready list entry,
on the bank and row decode that steers its write data, one for each
group of 16 identifiers of a free map, on the registered next
identifier and the returned one, one for each channel's expiry entries,
and one for each completion table entry. A gate below a gate adds one
level to its flops' clock path, and no flop has more than one added
level. The completion units, the parent counter and the completion
egress each have a unit gate above all their gates, whose enable is the
OR of the gates' enables, so that no write below it is lost and the
unit's branch of the tree is still at idle. A die that is neither open
nor pending keeps its window counter still, because the decision that
opens its next batch loads the counter before it is read.

Release 1.7 drops the load enable of registers whose gate opens only for
their own write, so that the gate alone loads them. These are each die's
batch fields (section 6.3) and each entry of the ingress query and error
buffers, which has a gate of its own in place of one gate for both
buffers. The die fields take the write-back bus through a copy for each
group of eight dies, gated by the registered group select, and the
buffer entries take their buffer's word gated by its push. The data pins
of registers that are not written therefore stay still, as the hold
multiplexers kept them in release 1.6.

Release 1.7 also holds no descriptor bit that is constant or held twice
on the way to the slot macros. Only page operations and legal packets
load the decode register, so bit 127 of its descriptor is 0 and is not
held. The slot write register and each of the 13 slot write queue
entries load only page operations, whose kind bits [127:126] are 00, and
their die bits [122:117] equal the die register beside them, so neither
is held in the word. The word written to the slot macros takes the die
bits from the write address, and a word forwarded from the queue takes
them from the entry's die, so the macros and the sub-op descriptors hold
the same bits as before. A legal credit limit is 4 to 16, so each of the
eight limits is held in four bits, 16 as 0000. A die's batch is
multi-plane exactly when it holds more than one operation and is not a
chain, because a decision writes the count and both flags together (0
and neither flag for a new batch, the count plus one and exactly one
flag for an append), so the multi-plane flag is formed from the count
and the chain flag and no register holds it. The dispatcher reads a
second pair whenever the issue register holds no first pair, so the
pair bit of the slot read and of the lane is formed from the first-pair
bit beside it. The close entries take their die, channel, generation
and slot count from the slot write register, and the decoder's
configuration flag is bit 126 of the decode register, so neither is
held twice. The table lists the registers that go, counted on the
RTL.

==============================================  =========
Registers                                       Count
==============================================  =========
decode register, kind bit 127                   1
slot write register, kind and die bits          8
slot write queue, 13 entries of 8 bits          104
credit limits, bit 4 of 8 limits                8
multi-plane flag of 64 dies                     64
read pair and lane pair bits                    2
close entry die, channel, generation and count  12
decoder configuration flag (decode bit 126)     1
total                                           200
==============================================  =========

The block is idle when its clocks run, no operation is in flight and no
batch is open. At idle only the synchronizers, the open flags that feed
them, the fill latency time base and a few one-bit valid and gate enable
registers are clocked, and these flops stay under 10% of all flops.
The inventory below holds that figure. ``scripts/flop_inventory.py``
counts it on the final netlist of run m18 by tracing each flop's clock
pin through the clock buffers to a clock gate or a clock port. A flop
counts as clocked at idle when its clock net toggles in the idle window
of the workload run, simulated on that netlist. The netlist holds 23,535
flops and 932 clock gates, 18 of them on the macro clock pins (release
1.1: 23,532 flops and 328 gates, run r7).

====================  ==========  ==========  ==========  ================
Unit                  Flops       Gated       Ungated     Clocked at idle
====================  ==========  ==========  ==========  ================
``cmd_ingress``       261         259         2           2
``die_decoder``       239         238         1           1
``config_regs``       200         200         0           0
``window_engine``     3,563       3,560       3           3
``slot_store``        2,128       2,128       0           0
``dispatcher``        4,450       4,437       13          13
``chan_queue`` (8)    5,424       5,416       8           8
``done_fifo`` (8)     1,384       1,376       8           8
``cpl_unit`` (2)      4,304       4,304       0           0
``parent_counter``    511         511         0           0
``cpl_egress``        823         823         0           0
synchronizers         248         0           248         248
total                 23,535      23,252      283         283
====================  ==========  ==========  ==========  ================

At idle 283 of the 23,535 flops are clocked, 1.2%, which is under the
10% bound. Of these, 248 are synchronizer stages. The rest are the 16
FIFO open flags, the nine-bit fill latency time base, two registered
gate enables of the identifier lists, and 8 one-bit valid, ready and
arbiter turn registers. The completion units' three input valids and
the parent counter's arbiter turn flags, ungated in release 1.1, are
now behind their unit gates. Release 1.4 adds one flop to
``config_regs``, the cache chain enable, which the netlist of run m18
does not hold.

Release 1.6 replaces the single-entry input slot of each done FIFO in
the completion units with a buffer of two entries (section 5.3). Each
entry is written through a clock gate of its own, which opens only for
the write to that entry. The two occupancy flags (one word held, both
entries full) and the write and read pointers are clocked by the unit's
busy gate with the unit's other bookkeeping, and the unit gate's enable
takes the buffer loads. The table gives the counts from the RTL for the
eight buffers of both units together.

=====================  ===========  ===========  ======
Item                   Release 1.5  Release 1.6  Change
=====================  ===========  ===========  ======
data flops             320          640          +320
control flops          8            32           +24
clock gates            8            16           +8
flops clocked at idle  0            0            0
=====================  ===========  ===========  ======

Each buffer has 2 x 40 data flops and four control flops, against 40
data flops and one full flag for a slot, so the two units gain 344
flops. At idle no done FIFO offers a word and no buffer holds one, so
the busy gate and the entry gates stay closed. The inventory above is
that of run m18 and has not been taken again on a release 1.6 netlist.
The entries, flags and pointers are scan flops like every other
register, and in shift ``scan_en`` opens their gates.

Release 1.7 takes the hold multiplexers off the completion path's
storage where a gate opens only in cycles that write its registers. Each
batch table entry has two gates below its group gate. The entry gate
opens on a sweep, allocation or clear of the entry, and every one of
those cycles writes the pending mask. The allocation gate opens on the
entry's allocation alone and loads the batch size and channel. The
sweep takes priority over an allocation of the same entry, for the
size and channel as for the mask, as in release 1.6. Each
query tracker entry in ``cpl_egress`` has one gate for the query type
and locator (allocation), one for the map part (map answer) and one for
the status part (allocation or status answer). None of these gates has
a reset term, since none of their registers has a reset, so each one
holds its registers in every cycle in which it is closed. The write data
of a pending mask is still selected per entry, so the data pins of the
other entries stay still while the completion being matched changes.
The batch size and channel pins see the allocation input registers,
which change only on an allocation, at an estimated 7 uW more at full
load than the hold multiplexers' input pins. The table gives the flops of both
units and the egress together.

======================================  =====  ===========  ===============
Registers                               Flops  Clock gates  Hold terms
======================================  =====  ===========  ===============
pending masks, 2 x 128 entries          1,024  256          removed
batch sizes and channels, 2 x 128       1,024  256 (new)    removed
query tracker entries, 12               696    36           removed
======================================  =====  ===========  ===============

Block counter 2, the worst fill latency (*Smolyan-MPS interface
specification*, section 6.5), costs most in the ready lists of the
dispatcher. Each of the eight lists holds 24 entries of 19 bits, 192
entries in all. Ten bits of every entry serve the counter: the nine-bit
stamp of the decision cycle and the flag of a batch closed by count.
Entries pushed at a window expiry or by a later operation carry zeros
there, but the bits exist in every entry. The age logic adds the
nine-bit time base, two five-bit wrap counts per list, the stamp and
flag registers of the decision stage, the latency and flag in the issue
and lane registers, and the worst-latency register. The table gives the
cost on the synthesized netlist of run s4.

=============================================  ==========  ===========
Part of block counter 2                        Registers   Other cells
=============================================  ==========  ===========
stamp and flag of 192 ready list entries       1,920       3,799
time base, wrap counts, age and worst latency  125         1,649
total                                          2,045       5,448
=============================================  ==========  ===========

The registers were found by their RTL names (bits 9 to 18 of
``list_data`` in ``dispatcher``, and ``fill_time``, ``older_once``,
``older_twice``, ``issue_latency``, ``lane_latency``,
``issue_by_count``, ``lane_by_count``, ``fill_latency_worst``,
``close_new_stamp`` and ``close_new_by_count``). The other cells are
those whose results reach only these registers, through other logic
cells, as ``scripts/unit_cells.py`` counts them with the registers given
as a group. The stamp cells are the write selection of the ten bits, and
the age cells are the read of the head stamp, the age and wrap
arithmetic and the worst-latency compare. Cells that also serve other
registers, such as the bank write decode of the lists, are left out, so
the cell figures are a lower bound. With its registers, the counter
takes 7,493 cells, 8.8% of the block's 84,769, and one clock gate. Of
the dispatcher's 4,450 flops, 1,920 are stamp and flag bits.

8 Floorplan
===========

8.1 Size and outline
--------------------

The core is a rectangle of 1.3 to 1 with its long side east-west, sized
for 52% utilization with cells and macros counted over the core. The
first estimate was 7,500 um2 of standard cells (48,000 cells, with about
13,500 scan flops of 0.36 um2) and 3,650 um2 of macros. Their sum of
11,150 um2 at 52% gave a core of about 21,440 um2, which at 1.3 to 1 is
167 um by 128 um. This estimate stays the planned size. The outline was
derived again from the first synthesis and fixed at RTL freeze.

The synthesized netlist of run s4 holds 84,769 standard cells, 23,532
of them registers, and the ten macros. This is 77% over the estimate
and under the ceiling of 96,000 cells in the sign-off limits. Registers
and clock gates keep their instance paths and are assigned to units by
the mapping of the flop inventory (section 7). Logic cells carry no
unit name, so each one is counted with the unit whose registers, clock
gates or macro inputs its result reaches through other logic cells.
Cells that reach more than one unit have a row of their own, and the
1,020 cells that drive only output ports, mostly inverters behind port
registers, count with the unit that feeds them. ``scripts/unit_cells.py``
makes this count (``make unit-cells``), which gives the table below.

====================  ==========  ==========  ======
Unit                  Cells       Registers   Share
====================  ==========  ==========  ======
``cmd_ingress``       539         258         0.6%
``die_decoder``       604         239         0.7%
``config_regs``       767         200         0.9%
``window_engine``     14,641      3,563       17.3%
``slot_store``        5,603       2,128       6.6%
``dispatcher``        23,167      4,450       27.3%
``chan_queue`` (8)    16,339      5,424       19.3%
``done_fifo`` (8)     1,669       1,384       2.0%
``cpl_unit`` (2)      15,812      4,304       18.7%
``parent_counter``    1,809       511         2.1%
``cpl_egress``        2,457       823         2.9%
synchronizers         486         248         0.6%
several units         860         0           1.0%
top level             16          0           0.0%
total                 84,769      23,532      100.0%
====================  ==========  ==========  ======

The 16 cells of the top level hold the scan outputs low until the
chains are stitched. The 328 clock gates are counted in their units.
Release 1.4 adds one register to ``config_regs``, the cache chain
enable, which the netlist of run s4 does not hold. Release 1.5 makes
every channel queue six deep (section 10.3), which takes the queue
storage below to 6,144 registers. Its netlist (run g4) has 86,943 cells,
25,672 of them registers, and 17,550 um2 of cell area, against 79,360,
23,536 and 16,455 um2 at depth 4 (run g1).

The logic per register is close to the estimate. Besides its registers,
the netlist of run s4 has 61,237 cells, 2.6 per register, and the
estimate had 34,500 cells for 13,500 flops, also 2.6 per flop. The
surplus therefore follows the registers, 23,532 against about 13,500,
which is 74% more. The eight banks below hold 18,082 of them.

====================================================  =================  =========
Register bank                                         Unit               Registers
====================================================  =================  =========
queue storage, 8 queues of 4 descriptors of 128 bits  ``chan_queue``     4,096
ready lists, 192 entries of 19 bits                   ``dispatcher``     3,648
die state, 64 dies of 48 bits                         ``window_engine``  3,072
batch tables, 2 halves of 128 entries of 8 bits       ``cpl_unit``       2,048
slot write queue, 13 entries of 142 bits              ``slot_store``     1,846
done FIFO storage, 8 FIFOs of 4 entries of 40 bits    ``done_fifo``      1,280
status write queues, 4 of 6 entries of 43 bits        ``cpl_unit``       1,068
queue output registers, 8 of 128 bits                 ``chan_queue``     1,024
total                                                                    18,082
====================================================  =================  =========

The contributions that the counts isolate are listed below. Their cells
include their registers.

==========================================  ======  =========  ======
Contribution                                Cells   Registers  Run
==========================================  ======  =========  ======
queue depth 4 against depth 2               6,637   2,136      q1
stamps and age logic of block counter 2     7,493   2,045      s4
registers kept by synthesis                 261     261        s4
clock gates                                 328     0          s4
RTL changes from run q1 to RTL freeze       136     122        q1, s4
==========================================  ======  =========  ======

The queue depth figures compare the netlists of run q1 at depths 2 and 4
(77,996 and 84,633 standard cells), and 6,310 of the cells are in
``chan_queue``. The record of run q1 counts the ten macros with the
cells. The stamps are given in section 7. Synthesis keeps every register
of the RTL, so that the netlist pairs with the RTL register by register.
Of the kept registers, 204 have a constant input and 57 take the same
input and clock as another register, and synthesis could otherwise
remove or merge them. Scan adds no cell in synthesis, because the
floorplan swaps each flop for its scan twin one for one, but it adds
area.

The cell area grows with the count. Run s4 synthesizes to 13,160 um2 of
standard cells, and to 14,875 um2 with every flop at its scan twin's
area, against the estimated 7,500 um2. The flops take 8,578 um2 of
this, about 0.36 um2 each as estimated. The other cells take 6,298 um2,
0.10 um2 each against 0.077 um2 in the estimate.

The outline at RTL freeze comes from the synthesized netlist by the
rule of ``flow/scripts/outline.tcl``. Every flop counts at its scan
twin's area, and the tap cells are added. In run r3 this gave 14,857
um2 of cells, 198 um2 of taps and 3,652 um2 of macros, 18,707 um2 in
all. At 52% the core needs 35,975 um2, and at 1.3 to 1 a width of
216.26 um. The width is rounded up to a step of 0.432 um (nine M5
tracks) and the height of 166.49 um up to a step of 0.54 um (two cell
rows). The channel pins set a least core width of 166.8 um (section
8.3), so the area sets the outline. The netlist of run s4 gives 18,725
um2 by the same rule and the same core. The outline is given below.

===================  ======================================
Item                 Value
===================  ======================================
die                  220.752 x 171.180 um, 37,788 um2
core                 216.432 x 166.860 um, 36,114 um2, 1.297 to 1
core origin          (2.16, 2.16) um
starting use         51.7% at the floorplan (run s4)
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
                          (16.72 x 71.52 um with the channel between the pairs), pins
                          on the outer sides, with the slot write queue and the
                          dispatcher's lanes on both sides
north strip               ``chan_queue`` and ``done_fifo`` of channels 0 to 3, each
                          under its own pin segment, west to east
south strip               channels 4 to 7 in the same way
east band, 45.5 um        the six completion macros in three columns between the strips,
                          pins facing west across a routing channel, with the status
                          banks against the east edge, then the parent counters, then
                          the maps, and both ``cpl_unit`` and ``parent_counter`` west
                          of them
south-east                ``cpl_egress``, below the map and counter columns and beside the
                          completion units and the parent counter that feed it; its output
                          register drives the west completion pins through repeaters
========================  ================================================================

The macros of run s4 stand as follows. The two status banks are flush
with the east core edge, the south bank from 43.488 um to 85.488 um and
the north bank from 85.584 um to 127.584 um, 84.096 um together. On the
core of 166.86 um this leaves 41.3 um below the stack and 41.4 um above
it, so the channel strips can be up to 41 um deep where they pass over
the east band. The counter and map columns stand west of the banks with
6.05 um between columns, each 67.2 um tall about the middle line. The
west edge of the map column, at 173.064 um, makes the east band 45.5 um
wide. The slot pairs take x from 101.98 um to 118.70 um and y from
49.824 um to 121.344 um.

The completion egress is placed beside its sources and not beside its
port. In run m16 its 823 registers are centred at (179, 31) um, and its
registers, clock gates and logic lie between x = 141 um and 205 um and
between y = 21 um and 50 um. The egress takes 208 bits from the
completion units and the parent counter and 8 bits from the dispatcher.
It sends 65 bits to the completion pins, which stand on the west edge
from y = 4 um to 84 um. The placement is chosen for wire length. In run
m16 the 208 input bits are routed with 5,485 um of wire and the 65
output bits with 11,526 um. With the egress moved into the lower west
band and every other cell left in place, the input bits would need about
38,500 um and the output bits about 1,200 um. These are half-perimeter
lengths scaled by 1.03, the ratio of routed to half-perimeter length of
the long connections of run m16. The placement in the south-east
therefore saves about 22,600 um of wire on these 273 bits. Their
switching power at full load is about 21 uW in either placement, because
the output bits toggle about as often in total as the input bits. Both
placements meet the port budgets of section 10.1. At the slow corner of
run m16 the data outputs keep at least 294 ps of setup slack and
``cpl_ready`` keeps 159 ps. The worst output, ``cpl_valid``, keeps 139 ps
on a path that starts at the core reset synchronizer and depends little
on the egress position. The query and error buffers of ``cmd_ingress``
(128 registers) are drawn to the egress as well and lie at about
(150, 44) um. Release 1.0's plan put the egress in the lower west band;
no layout of the block placed it there.

The regions are not fenced. The macros and pins fix them, and placement
draws each unit's cells between its pins and its macros. In run s4,
98.8% of the registers of channels 0 to 3 lie within 41.3 um of the
north core edge, and half of them within 15.1 um. Of the registers of
channels 4 to 7, 57.2% lie within 41.3 um of the south core edge. The
other 1,510 are 1,257 queue storage bits, 251 queue output register bits
and two synchronizer stages, placed at y from 43 um to 133 um around the
slot macros. Part of each south queue is therefore not under its pin
segment. The sign-off timing of run s4, with the port delays of section
10.1, passes with this placement.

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

=====  ======  ==========================================  =====  ================
Edge   Pins    Ports                                       Layer  Pitch
=====  ======  ==========================================  =====  ================
north  688     channels 0 to 3, 172 each                   M5     0.288 um
south  688     channels 4 to 7, 172 each                   M5     0.288 um
west   233     command, completion, scan, clocks, resets   M4     0.56 and 0.99 um
east   0       none                                        --     --
=====  ======  ==========================================  =====  ================

A channel has 130 sub-op pins and 42 completion pins. Each channel takes
one contiguous segment, with channels 0 and 4 at the west end. The pins
stand on the die edge, 2.16 um outside the core. The layout script puts
every channel pin on an M5 track at least 3 um from the corners, spaces
the pins of an edge by the largest whole number of tracks that still
holds all 688, at least five tracks (0.24 um), and centres the row on
the edge. On the frozen die that is six tracks of 0.048 um, 0.288 um.

On the west edge ``core_clk`` takes the M4 track above the one nearest
the middle and ``chan_clk`` the track below it, and the resets stand
four tracks from the middle. The command port with eight scan pairs
fills the upper half, and the completion port, ``scan_en`` and the other
eight scan pairs fill the lower half. The script spreads each half's pins evenly over its M4
tracks, from 3 um off the corner to 1 um short of the resets, with the
scan pairs at equal steps along the port. The upper half holds 146 pins
over 81.36 um, 0.56 um apart on average (11 or 12 tracks), and the lower
half 83 pins over 81.36 um, 0.99 um apart (20 or 21 tracks).

The pins of the routed DEF of run s4 take the edges as given below. The
span runs from the first pin's centre to the last.

=====  ======  ===========  ===========  =====================  =======
Edge   Pins    Edge (um)    Span (um)    From, to (um)          Share
=====  ======  ===========  ===========  =====================  =======
north  688     220.752      197.856      11.436, 209.292        89.6%
south  688     220.752      197.856      11.436, 209.292        89.6%
west   233     171.180      165.120      3.036, 168.156         96.5%
east   0       171.180      --           --                     --
=====  ======  ===========  ===========  =====================  =======

The channel pins leave 11.4 um free at each end of the long edges. At
the least spacing of five tracks, 688 pins would span 164.88 um, so they
limit the outline only below a core width of 166.8 um, which the outline
rule keeps as its least width. Both clock pins are at the middle of the
west edge.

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
late. Hold is also met at FF. The port budgets are fixed in ns, so the
faster grade takes its whole gain from the inside share.

===============================  ============  ============  ============
Item                             core_clk      chan_clk      shift
===============================  ============  ============  ============
period                           1,111 ps      2,222 ps      10,000 ps
setup uncertainty, 3%            33.3 ps       66.7 ps       300 ps
hold uncertainty                 8 ps          8 ps          8 ps
outside share of a port path     560 ps        1,000 ps      --
inside share of a port path      517.7 ps      1,155.3 ps    --
skew cap                         80 ps         80 ps         --
insertion delay cap              350 ps        350 ps        --
===============================  ============  ============  ============

The inside share is the period less the outside share and the setup
uncertainty. It covers the clock-to-output and the setup of the port
register, the wire to the pin and any buffer. Every port is served by a
register next to its pins, so the inside share is mostly wire. The
800 MHz grade had 652.5 ps and 1,425 ps.

The command port's ready register is the exception. It takes the kind
of the descriptor accepted in the same cycle, so its input path decodes
``cmd_data``. On the first layouts of the 900 MHz grade (run g3) that
path kept +68.5 ps of slack at SS within its 517.7 ps, and the
completion port's valid output +84.6 ps.

10.2 Decision loop
------------------

The decision reads one die's state and writes it back in the same cycle,
so it is the block's critical loop. Its budget at 1.111 ns is shown
below beside the 800 MHz grade's plan and the worst loop path of run g3
at sign-off parasitics (``u_window_engine.die[20].live`` into
``die[22].pending``, SS). The plan's figures are for the kit's LVT flops.

==================================  ==========  ==========  ============
Part of the cycle                   1.25 ns     1.111 ns    Run g3
==================================  ==========  ==========  ============
period                              1,250 ps    1,111 ps    1,111 ps
setup uncertainty                   37.5 ps     33.3 ps     33.3 ps
OCV, 5% of the data path            55 ps       50 ps       in the rows
skew within the die state array     20 ps       20 ps       10.0 ps
clock to output of a state flop     70 ps       70 ps       163.1 ps
setup of a state flop               30 ps       30 ps       33.8 ps
logic and wire                      1,037.5 ps  907.7 ps    741.4 ps
slack                               --          --          129.3 ps
==================================  ==========  ==========  ============

The measured clock to output is that of the RVT scan flop with its
inverted output, which synthesis chose, and the skew is the capture
clock's early arrival less the common path pessimism removed. The
logic and wire share of the 1.111 ns budget is divided as follows.

============================================================  ==========
Step                                                          Budget
============================================================  ==========
state of one die out of 64, on the registered one-hot select  220 ps
opcode, plane mask, page, chain, count and dispatch compares   175 ps
append-or-close decision                                      105 ps
new state and its broadcast to the 64 entries                 220 ps
reserve                                                       187.7 ps
============================================================  ==========

An LVT gate with a fanout of four takes 20 to 30 ps at SS, so the loop
has room for about 30 gate levels. The path of run g3 has 16 gate levels,
all RVT, so cell choice alone still holds a reserve.

10.3 Queue depth and credits
----------------------------

A channel queue refills over a loop through both clock domains. When
the channel side moves an entry into its output register, the read
pointer crosses to ``core_clk``, the dispatcher sees the room and
starts a slot pair, the pair is read and written into the queue, and
the write pointer crosses back to ``chan_clk``, where the new entry is
loaded. Run t1 timed each step, entry by entry, on the sustained
workload's two-plane batches of one half at depth 4 and at every phase
of the two clocks. The steps are listed below with the cycles of their
own clock and the values measured at 1.111 ns.

===========================  ==============  =================================
Step                         Cycles          Measured at 1.111 ns
===========================  ==============  =================================
read pointer crossing        1 to 2 core     1.06 to 1.94 by phase, mean 1.50
pick, slot read, lane        3 core          included in the next row
room to pair published       4 to 5 core     mean 5.0, longer behind other
                                             channels' picks
write pointer crossing       1 to 2 channel  1.28 to 1.67 by phase, mean 1.50
load into output register    1 channel       mean 1.4 with older entries
                                             ahead
loop of one entry            6 channel       5 to 8, mean 6.1
===========================  ==============  =================================

A two-descriptor pair needs two free entries, so the first entry freed
waits for its partner one channel cycle later, and the second entry is
published one core cycle after the first. The two crossings change
with the phase in opposite directions, so the loop is six channel
cycles at every phase, with means of 6.0, 6.1, 6.4 and 6.3 channel
cycles at 1.05, 1.111, 1.2 and 1.25 ns. The loop in channel cycles is
the same at both speed grades.

A queue of depth D therefore lets a channel with batches waiting send
about D/6 descriptors per channel cycle, up to one. The table below
gives, for release 1.5's completion units, this bound, the rate that run t1 measured on channels with at
least two batches waiting and credit to start them, the workload's
figure on two-plane batches of one half at four periods, the number of
periods from 0.900 to 1.300 ns in 2 ps steps with that figure below
1,000, and the storage of all eight queues.

===========  =====  ========  =====  =====  =====  =====  ===========  =======
QUEUE_DEPTH  Bound  Measured  1.05   1.111  1.2    1.25   Below 1,000  Storage
===========  =====  ========  =====  =====  =====  =====  ===========  =======
2            0.33   0.33      622    579    613    633    not run      2,048
3            0.50   0.40      744    704    732    737    not run      3,072
4            0.67   0.66      995    997    999    1,000  50 of 201    4,096
5            0.83   0.79      1,000  1,000  1,000  1,000  12 of 201    5,120
6            1.00   --        1,000  1,000  1,000  1,000  8 of 201     6,144
===========  =====  ========  =====  =====  =====  =====  ===========  =======

At depth 3 a pair still needs two free entries, so the third entry
shortens the wait only part of the time, and the measured rate is 0.40.
At depth 6 no channel waited long enough with credit to measure the
rate, because the credits bind first.

Traffic spread evenly over all eight channels needs 0.125 descriptor per
core cycle and channel, which every depth covers. The half stream gives
each of its four channels 0.25 descriptor per core cycle, about 0.5 per
channel cycle, on channels drawn at random. At depth 4 a burst on one
channel above 0.66 per channel cycle leaves batches on its ready list
(seven to nine at the stalls of run t1), later operations to those dies
wait in the slot write queue, and the command port stalls once that
queue has fewer free entries than the operations ahead of the port.

A batch takes its credits at its start, and they return when the
completion unit has processed the completions. On the half stream a
credit is out 34 to 40 core cycles on average, about 2 in the
dispatcher, 8 in the queue, 13 to 17 at the controller and 11 to 13 in
the completion path. The completion unit of a half takes at most one
completion per core cycle, which is the whole rate of the half stream,
so completions wait in the done FIFOs and at the controllers. The
reset limit of 16 thus carries about 0.43 descriptor per core cycle
on one channel, 0.87 per channel cycle. From depth 5 up the credits,
not the queue, bound a channel's burst, and every period of the wide
sweep that stays below 1,000 at depth 6 shows a channel at 15 or 16
credits.

Release 1.6 measured the depths again with the two-entry input buffers
of the completion units (section 5.3), through the throughput sweep of
the own checks. The table gives, for each depth, the runs with a
figure below 1,000 on either stream: periods of the wide sweep, periods
of the 1 ps ranges from 1.100 to 1.122 ns and from 1.240 to 1.260 ns,
and seeds 1 to 40 at 1.111 and 1.25 ns.

===========  ==========  ==============  ============  ============
QUEUE_DEPTH  Wide sweep  1 ps ranges     Seeds at      Seeds at
             of 201      of 44           1.111 ns      1.25 ns
===========  ==========  ==============  ============  ============
4            53          6               7 of 40       6 of 40
5            3           0               0 of 40       0 of 40
6            0           0               0 of 40       0 of 40
===========  ==========  ==============  ============  ============

Release 1.5's completion units with depth 6 read below 1,000 at 8 of
the 201 wide-sweep periods and at seed 40 at 1.25 ns, all on the half
stream. With the buffers, depth 5 still reads 999 on the mixed stream
at 0.970, 1.280 and 1.282 ns, as its refill bound of about 0.79
descriptor per channel cycle predicts, so the block keeps depth 6. The
credit hold times were not measured again in release 1.6.

The block uses ``QUEUE_DEPTH`` 6. It is the only depth from 2 to 6
that reads 1,000 on both streams at every period from 1.100 to
1.122 ns and from 1.240 to 1.260 ns in 1 ps steps and at 0.95, 1.0,
1.05, 1.15 and 1.2 ns. Depth 5 reads 999 at 1.102, 1.114 and 1.120 ns.
Each step of depth adds 1,024 storage flops. In the trial synthesis of
run q1 the two steps from 4 to 6 added 2,136 registers, 4,581 cells and
994 um2 of cell area.

The credit limit bounds the sub-ops of one channel from the start of
their batch until the completion unit has processed their completions,
so a credit is held in the dispatcher, the queue and its output
register, at the controller and on the completion path. At the half
stream's rates 16 credits carry 0.80 to 0.94 descriptor per channel
cycle, under the queue's bound at depth 6, so the longest bursts of a
channel are held by its credits (design review, row V1). The least legal limit is 4, the
largest batch, because a batch takes all its credits at its start. A
half has four channels, so at most 64 of its batches are outstanding
under the largest limit, and its 128 identifiers never run out.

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
and each queue's crossing pointer moves once per core cycle. Status
queries and error words are taken at the same rate under the
conditions of section 5.4. The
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
core clock                          900 MHz (800 MHz in releases 1.0 to 1.4)
channel clock                       450 MHz, asynchronous to the core clock
                                    (400 MHz in releases 1.0 to 1.4)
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
static IR drop                      2% per rail, with 1.35 mW per SRAM
                                    (1.2 mW at 800 MHz)
threshold voltage mix               SLVT at most 25% of instances, LVT free
clock skew                          80 ps in each domain
insertion delay                     350 ps in each domain
idle power                          standard cells at most 15% of full load
standard-cell power                 at most 8.945 mW on the sign-off workload at
                                    TT (7.951 mW at 800 MHz, the same energy per
                                    operation)
throughput                          one page operation per core cycle, at every
                                    phase of the two clocks
fill latency                        at most 9 core cycles without contention
size                                about 48,000 cells and ten SRAM macros
pre-route RC                        median absolute per-net wire capacitance
                                    error within 8% over all signal nets
margin table                        placement and post-CTS slack predictions
                                    within 30 ps of the extracted post-route WNS,
                                    from a table fitted on other builds
==================================  ===============================================

12 Power
========

12.1 Where the power goes
-------------------------

The power target of release 1.2 is standard-cell power on the sign-off
workload at the typical corner, at least 15% below release 1.1's, with
idle power at most 15% of full load and no higher than release 1.1's
1.76 mW. Macro power rests on typical-only views and is reported, but
does not count.

The table gives the standard-cell power of run b0, the release 1.1 RTL
through the release 1.1 flow, in the full-load and idle windows of the
workload (``make power-breakdown``, which takes the activity of the
idle power check). Clock buffers are split at the clock gates, and flop
power into the part that the clock pin alone draws, with the data pins
held, and the rest.

=================================  =========  =======  =========  =======
Group                              Load, mW   Share    Idle, mW   Share
=================================  =========  =======  =========  =======
clock buffers above the gates      1.176      9.4%     1.176      64.0%
clock buffers below the gates      2.044      16.3%    0.000      0.0%
clock gates                        0.167      1.3%     0.080      4.4%
flop clock pins                    2.856      22.8%    0.179      9.8%
flop data                          1.889      15.1%    0.083      4.5%
logic                              4.318      34.5%    0.230      12.5%
leakage, RVT                       0.014      0.1%     0.016      0.9%
leakage, LVT                       0.002      0.0%     0.003      0.1%
leakage, SLVT                      0.061      0.5%     0.070      3.8%
standard cells                     12.527              1.838      14.7%
=================================  =========  =======  =========  =======

Half of the full-load power is in the clock network, and the clock
network below the gates and the flops' clock pins draw 4.9 mW. In the
full-load window the flops see 8.68 million clock edges, and 11.1% of
them change the flop (``scripts/gate_activity.py`` on the SAIF of the
window). The edges that change nothing are concentrated in a few
gates, each of which clocks a whole bank for a write to one part of it.

==========================================  =====  ==========  ========
Gate                                        Flops  Edges/flop  Useful
==========================================  =====  ==========  ========
die state flags and window counters, each   88     1,520 to    4.0 to
of 8 groups of eight dies                          1,785       4.4%
die state batch fields, each of 8 groups    296    256 to 345  4.4 to
                                                               4.8%
ready list storage, each of 8 channels      456    169 to 211  1.6 to
                                                               1.9%
identifier free map, each of 2 halves       128    1,659 to    0.7%
                                                   1,707
expiry entries of the 32 expiry slots       288    1,050       3.2%
==========================================  =====  ==========  ========

These five kinds of gate give 3.06 million of the 8.68 million edges.
The die state flag bank of a group is clocked whenever any of its eight
dies is open, 68% of the cycles, but a die is open 12.3% of the time on
average (T1 of the ``open`` flops in the SAIF). Leakage is 0.6% of the
total, so a threshold-voltage swap saves little by itself. At idle 64%
of the power is the clock tree above the gates, which reaches all 328
gates and the 291 ungated flops and toggles in every cycle.

12.2 Measures
-------------

Each measure below is judged by the flow through the final netlist and
the power breakdown of the idle power check, then by the sign-off
command's power check. The savings are estimates from run b0. A flop
clock edge costs about 1.0 fJ in the flop and 0.7 fJ in the clock
network below its gate, so 1 million edges in the 3 us load window are
about 0.57 mW.

===  ===========================================  ==========  ==========
No.  Measure                                      Load, mW    Idle, mW
===  ===========================================  ==========  ==========
1    one gate for each die's flags and one for    -0.9        0
     its batch fields, below the group's gates
2    one gate for each ready list entry, below    -0.35       0
     the channel's list gate
3    free map gates for 16 identifiers each,      -0.2        0
     below the half's map gate
4    expiry entry gates by channel, below the     -0.15       0
     slot gate
5    unit gates above the gates of the two        small       -0.1 to
     completion units, the parent counter and                 -0.2
     the completion egress
6    power recovery after the clock tree: sizes   -0.2 to     small
     and threshold voltages on paths with slack   -0.4
7    clock tree leaves at a slower slew aim       -0.2 to     -0.05
                                                  -0.4
===  ===========================================  ==========  ==========

1. The enable of a die's batch field gate is the fire of a page
   operation and the registered one-hot die select of cycle 1, as the
   group gate's enable is now with the group select. The enable of a
   die's flag gate adds the die's own open and pending flags, the
   close-all of a configuration packet and the reset. A die that is
   neither open nor pending keeps its window counter still, where
   release 1.1 counted it down. Its value is not used, because the
   counter is loaded again by the decision that opens the die's next
   batch, and an append needs an open die. Each new gate stands below
   its group's gate, so the tree above the gates keeps its 328 sinks.
   Risks: the decision loop's own paths are unchanged, but the gate
   enables add 128 loads to the die select and the flags, and an
   enable that misses the die's decision would lose a write.
2. A ready list entry is written when its bank is written at its row.
   The enable of an entry's gate is that term, the same decode that
   steers the write data, formed from the registered push valids and
   the write pointer. It is the latest of the new enables, and it is due
   earlier than the list's data by the gate's delay and leaf net.
3. A half's free map changes at most at the identifier handed out,
   which is the registered next identifier, and at the identifier
   returned. Each of the eight gates of a half opens when either falls
   in its group of 16, or at reset.
4. The expiry entries of a channel are written only when one of that
   channel's four slots is picked, so eight gates stand below the slot
   gate, one for each channel, each enable being the OR of four picks.
   A channel with no pick keeps its older entries while their valid
   bits are 0, and the dispatcher reads an entry only under its valid.
5. A unit gate opens when any gate below it opens: its enable is the OR
   of their enables, so no write below it can be lost. At idle the tree
   above the gates then ends at the unit gate, and the gates of the
   completion units, the parent counter and the completion egress are
   off the idle tree. Their branches held 0.25 mW of the idle tree in
   run b0. The slot store and the dispatcher, near the trunk's end, get
   no unit gate, so that no flop has two added gate levels. Risks: one more gate of insertion
   delay on those flops (about 20 ps against 63 ps of margin to the
   350 ps limit in run b0), and an enable that is an OR of up to 50
   enables and must arrive at a gate higher in the tree.
6. ``repair_timing -recover_power`` after the clock tree, keeping a
   setup margin of 5% of the period, downsizes cells and moves them to
   higher threshold voltages on paths with slack. Logic and flop data
   draw 6.2 mW at full load, and a saving of 3 to 6% of it is expected.
   Risks: slack given away before routing, and the hold fixes that
   slower cells can need. The threshold voltage check reports the
   share of every class.
7. The tree's leaves aim at a 37.5 ps slew at the registers in run b0,
   with 1,053 leaf buffers on the core clock. A slower aim lets each
   leaf drive more registers. Risks: skew and insertion (run b0: 29.6 ps
   and 286.9 ps against 80 ps and 350 ps), and the flops' own clock
   power, which rises with the slew.

Measures 1 to 4 lower full-load power and leave idle power where it is,
so idle as a share of full load rises: 1.838 mW against about 10.9 mW
is 16.8%, over the 15% limit, and 1.84 mW is over release 1.1's 1.76 mW.
Measure 5 and the tree's own power at idle must make up for it. Holding
idle logic at constant inputs is not taken up: logic draws 0.23 mW at
idle, and at full load its inputs move with real operations. The
decision loop's select and compare take the registered decode, whose
gate is closed at idle. The drivers of the macros' address and data
inputs were not traced.

12.3 Placement of the completion egress
---------------------------------------

Release 1.0's plan placed ``cpl_egress`` in the lower west band, next
to its port, but every layout put its registers in the south-east,
beside the completion units (centred at (183, 30) um in run b0). Section
8.2 now states that placement and its reason: a west egress would need
about 22,600 um more wire on its 273 port and input bits for the same
switching power, about 21 uW at full load (run m16).

12.4 Results
------------

The table gives release 1.1 (run r11, release 1.1's database rebuilt
from its commit) against release 1.2 (run m20, whose layout the
release run rebuilds), by group, in mW at the typical corner. Full load
and idle are the idle check's windows.

=================================  ========  ========  ========  ========
Group                              1.1 load  1.2 load  1.1 idle  1.2 idle
=================================  ========  ========  ========  ========
clock buffers above the gates      1.085     0.670     1.085     0.670
clock buffers below the gates      2.156     1.914     0.000     0.000
clock gates                        0.170     0.217     0.082     0.046
flop clock pins                    2.859     1.864     0.180     0.173
flop data                          1.901     1.460     0.085     0.080
logic                              4.468     4.281     0.224     0.263
leakage, all classes               0.093     0.078     0.107     0.088
standard cells                     12.733    10.484    1.762     1.320
=================================  ========  ========  ========  ========

Full-load power fell by 17.7% and idle power by 25.1%, to 12.6% of full
load. The measures that were kept are 1 to 5 and 7 of section 12.2, and
the queue write data held at 0 toward the channels that a lane is not
for, which the breakdown of the first full pass showed (run m16).
Measure 6 changed no cell and was dropped. The sign-off figure is
given in the README and in the record run's report.

12.5 Release 1.3
----------------

Release 1.3 changes the clock gate cells by level (section 6.1) and adds
the spare cells of section 13. The table gives release 1.2 (run m20)
against release 1.3 (run s10's layout) by group, in mW at the typical
corner over the idle check's windows.

=================================  ========  ========  ========  ========
Group                              1.2 load  1.3 load  1.2 idle  1.3 idle
=================================  ========  ========  ========  ========
clock buffers above the gates      0.670     0.737     0.670     0.737
clock buffers below the gates      1.914     1.890     0.000     0.000
clock gates                        0.217     0.268     0.046     0.063
flop clock pins                    1.864     1.866     0.173     0.173
flop data                          1.460     1.477     0.080     0.080
logic                              4.281     3.963     0.263     0.183
leakage, all classes               0.078     0.084     0.088     0.094
standard cells                     10.484    10.285    1.320     1.330
=================================  ========  ========  ========  ========

The faster gates draw 0.05 mW more at full load and the tree above them
0.07 mW more, while synthesis, with the gates' lead in the constraints,
gave 1,551 fewer cells and 0.32 mW less logic power. Idle power rose by
0.010 mW to 12.94% of full load, under the 15% target. The 806 spare
cells leak 0.072 uW.

On the sign-off workload the standard cells draw 7.748 mW against the
goal of 7.951 mW (record run s10). Two other builds of the same netlist,
placed with other seeds, read 7.842 mW and 7.748 mW, so the spread
between builds is 0.094 mW and the smallest margin of the three
0.109 mW.

13 Spare cells
==============

The block carries clusters of spare gates and flops, so that a fault
found after the base masks can be mended by a change in metal alone.
The layout flow places them at the start of the clock tree stage,
once the clock trunks are built and the scan chains stitched, and fixes
them there. They are not part of the RTL. Every spare cell and tie cell
is named ``spare_<cluster>_<kind>_<n>``, and its tie net takes the tie
cell's name with ``_net``, so that a check or a sign-off setting can
name them all as ``spare_*``.

13.1 Cluster content
--------------------

The fixes that this block is likely to need are of the kinds its RTL is
made of. The append decision of the window engine is an AND of flags
and short compares (``same_opcode`` compares 3 bits, ``chain_room``
2 bits), some of them inverted (``multi_fit``), and an OR of two such
terms (``append``). The clock gate enables are ORs of a reset term and
a few valid bits, and the new count and generation of a die are
two-way selects. A fix of such a term, or a register bit for a missing
state, takes a few gates of two or three inputs, an AND-OR or OR-AND
term, an exclusive OR for a compare, a select and one or two flops.
Each cluster therefore holds the cells below, with each input held at
the level given.

=========================  =====  ============  ===========================
Cell                       Count  Inputs held   Use
=========================  =====  ============  ===========================
``INVx1_ASAP7_75t_R``      2      high          polarity, select of a mux
``BUFx2_ASAP7_75t_R``      1      low           drive, hold delay
``NAND2x1_ASAP7_75t_R``    2      low           terms of two inputs
``NOR2x1_ASAP7_75t_R``     1      high
``AND2x2_ASAP7_75t_R``     1      low
``OR2x2_ASAP7_75t_R``      1      high
``NAND3x1_ASAP7_75t_R``    1      low           terms of three inputs
``NOR3x1_ASAP7_75t_R``     1      high
``AND3x1_ASAP7_75t_R``     1      low
``OR3x1_ASAP7_75t_R``      1      high
``AOI21x1_ASAP7_75t_R``    1      high          AND-OR and OR-AND terms
``OAI21x1_ASAP7_75t_R``    1      low
``AOI22x1_ASAP7_75t_R``    1      high          inverting two-way select
``AO22x1_ASAP7_75t_R``     1      high          two-way select
``XOR2x1_ASAP7_75t_R``     1      high          compares
``XNOR2x1_ASAP7_75t_R``    2      high
``SDFHx1_ASAP7_75t_R``     2      low           register bits
``TIELOx1_ASAP7_75t_R``    2      --            low inputs, 24 pins
``TIEHIx1_ASAP7_75t_R``    3      --            high inputs, 29 pins
=========================  =====  ============  ===========================

The kit has no two-way multiplexer, so AO22 with one of the inverters
on the select stands in for it, and AOI22 gives the inverted output.
The gates are RVT, the flavour of 95% of the block's logic instances
and of its flops, so that a spare in a changed path has the delay of the
cells that synthesis chose around it and the SLVT share of section 11
is not touched. The sizes are the smallest that the flow's don't-use
list allows for each function. The flops are the block's own scan flop,
so that a spare flop that a change uses can join a chain like any other.

13.2 Placement
--------------

Every register of the block lies within 36 um, Manhattan, of the centre
of a cluster. This distance D covers both clock domains, the channel
clock logic along the north and south edges included. The flow finds
rows, registers by unit and clock domain, macros, hard blockages, port
pins and the clock trunks by query, and sets the sites in four steps.

1. The core is cut into tiles of about 33 um, 7 by 5. A tile with at
   least 40 registers gets a cluster at the centre of its registers.
2. A unit in one clock domain with at least 100 registers whose box
   holds no cluster gets one at the centre of its registers. In the
   layout of release 1.3 these are the channel sides of the done FIFOs
   of channels 2, 6 and 7, each a strip along its pin segment.
3. While a register lies farther than 34 um from every cluster, a
   cluster goes to the centre of the uncovered registers around it.
4. The cluster that serves the fewest registers is removed while the
   others still hold every register within 34 um and every unit box of
   step 2.

A site moves to the nearest point at which an 8 um by 4 um footprint
lies on rows and clear of the macros with their 2.16 um halo, the hard
blockages, the pin-access bands and the clock trunks. A pin-access band
runs along the pins of an edge, from the die edge to 5 um inside the
core. A trunk keeps 3 um clear on each side of its path from the pin
through its buffers. Sites are planned to 34 um, 2 um inside D, because
legalization moves the cells by a few sites. The spares are legalized
with every other cell locked, so the placement of the function stays as
placement left it, and are then fixed. The gates and tie cells are also
set don't-touch, so that no repair resizes, buffers or removes them.
The flops are only fixed, because a don't-touch flop stops the tree
builder.

The figure shows the clusters of release 1.3's layout, numbered from the
north-west (``make layout-image LAYOUT_SPARES=1``).

.. figure:: ../runs/spares.png
   :width: 100%

   Spare clusters of release 1.3, with the units, macros, pins and trunks
   of the floorplan figure.

The steps gave 34 tile clusters, 3 unit clusters and 1 cover cluster,
and 7 clusters were then removed. The flow writes each
cluster's planned and placed centre and its step into ``spares.txt``
among the stock flow's reports. The results of ``make spare-report`` on
that layout are given below.

================================  ========================================
Item                              Value
================================  ========================================
clusters                          31
cells                             806, of them 589 gates, 62 flops and
                                  155 tie cells
share of the cells                1.02% of the 79,024 synthesized cells,
                                  0.86% of the 93,829 cells of the final
                                  layout, taps and fill aside
area                              95.4 um2, 0.26% of the core
utilization, final layout         54.42%, 54.15% without the spares
farthest register, core clock     33.9 um, a ``window_engine`` register
farthest register, channel clock  31.9 um, a channel 4 ``chan_queue``
                                  register
mean distance                     15.8 um core clock, 13.5 um channel clock
clusters nearest to one unit      1 to 16
================================  ========================================

13.3 Ties, outputs and power
----------------------------

Every input of a spare is held by a tie cell of its own cluster, at most
12 pins to a tie cell. Neither the kit's Liberty nor the sign-off limits
give the tie cells a fanout limit. The bound keeps each tie net inside
its cluster, so a change that takes a pin off it routes a short net
again. Each gate's inputs are held at the level that gives it the least
leakage in the kit's typical Liberty, low for NAND, AND, OAI21 and the
buffer, high for the others. A NAND2x1 leaks 54 pW with both inputs low
against 91 pW on the average of its states, and a NOR2x1 31 pW with
both high against 82 pW. The outputs are open.

The flops have their clock, data, scan enable and scan input held low.
They draw no clock power at full load or at idle, and keep whatever
state they power up in. At the typical corner the 806 spare cells leak
0.072 uW, 0.09% of the 78.1 uW of all standard cells, which is
0.00007 mW against the power goal's margin. The idle power check of
release 1.3 gives 1.330 mW at idle and 10.285 mW at full load, 12.94%,
against 1.320 mW, 10.484 mW and 12.59% for release 1.2 (run m20). The
differences come from the clock gate cells, the clock tree and the
repairs after it, which the flow builds again around the fixed spares.

13.4 Scan and clocks
--------------------

The spare flops join no chain, because a held clock would stop the
shift. A change that uses a spare flop connects its clock pin to the
nearest leaf clock net of the wanted domain, below a clock gate if the
new register has a load enable of its own, and stitches the flop into
a chain of that domain in metal, between two neighbouring flops of the
chain. The new flop then counts in the skew, insertion and scan shift
checks like any other.

13.5 Size of a change
---------------------

One cluster takes a change of the size that section 13.1 describes. For
example, a sticky flag set when a 2-bit field matches a configured value
while a valid bit is set and a mode bit is clear uses 8 of its 21
cells: two XNOR2 and the AND2 for the compare, the AND3 and one inverter
for the term, and the OAI21, the other inverter and one flop for the
flag, whose next state is the set term or its held value unless it is
cleared. The cluster then still has 12 gates and a flop for a second
bit of that kind or for the buffers that a hold repair needs. One
cluster therefore takes two such changes, or one change of up to 19
gates and two register bits whose functions match its cells.

The spares near a unit are those of the clusters that are the nearest
to at least one of its registers. In release 1.3 the channel sides of
the done FIFOs of channels 0 and 6, the core sides of those of channels
1, 3 and 7, and the four reset synchronizers reach one cluster, 19 gates
and 2 flops. The window engine reaches 16 clusters, 304 gates and 32
flops, and the dispatcher, the command ingress and the die decoder 13
clusters, 247 gates and 26 flops. ``make spare-report`` gives the figures for every unit
and domain. A spare up to 36 um from its registers adds up to about
72 um of wire to the changed path. Whether that path has the slack for
it is decided by the sign-off timing of the changed layout.

13.6 Checks and sign-off
------------------------

``make spare-report`` reads the final database and judges the spares. It
fails when the clusters differ in content, when a spare is not fixed or
a gate or tie cell not don't-touch, when a spare is half connected
(an input off its tie net while its output is still open), when a tie
cell drives more than 12 pins or a pin of another cluster, when a
register lies farther than D from every cluster, and when a cluster is
the nearest to no register. It is one of the own checks of ``make
own-checks``, and ``SPARE_REPORT_DISTANCE`` sets another distance. On
release 1.2's layout rebuilt with the spares it failed with 30 um on 24
of the 46 units and domains. On a scratch copy of that database with
one cluster removed, one spare input moved to ``scan_en`` and one spare
unfixed, it failed the distance, state, fixed and don't-touch items.

The own checks that count cells take the spares apart from the
function's cells, as the table shows.

===============================  ==========================================
Check                            Spares
===============================  ==========================================
clock skew and insertion delay   spare flop clock pins without an arrival
                                 are counted and left out of the figures
scan shift                       spare flops outside the chains are
                                 counted, and any other flop left out fails
flop inventory                   spare flops are counted on a line of
                                 their own, and the idle share is given
                                 with and without them
threshold flavours               shares are judged on the function's
                                 instances and given with the spares too
utilization                      spare cells are a kind of their own, and
                                 utilization is given with and without them
===============================  ==========================================

The sign-off command passed on release 1.3 with the spares in (record
run s10), with nothing listed for them in the sign-off configuration.
Tied inputs, open outputs and the held clock pins of the spare flops
are no fault for its structure, timing and equivalence checks, and the
spares stand in the final netlist, the GDS and the hand-off netlist.

13.7 Readiness
--------------

The flow with the spares was first run on release 1.2's sources (the
layout of run m20 with the spares placed at the clock tree stage), where
setup came out at +80.1 ps and hold at +5.2 ps in the sign-off command's
structure, timing and equivalence checks, against +88.2 ps and +6.1 ps
without the spares (run s8). Release 1.3 carries them in its record run
s10, whose figures are given below.

=======================================  ======================
Figure                                   Release 1.3 (run s10)
=======================================  ======================
sign-off setup slack, SS                 +63.4 ps
sign-off hold slack, FF                  +2.6 ps
core clock skew, insertion delay         46.2 ps, 310.3 ps
channel clock skew, insertion delay      16.8 ps, 232.3 ps
function instances, spare cells          92,559 and 806
SLVT share of the function               3.21%
idle power share                         12.94%
=======================================  ======================

The clock, scan shift, threshold flavour, utilization, idle power and
spare checks passed on that layout, and so did the whole sign-off run.
Release 1.4, the cache chain enable of section 2.2, is the first
metal-only change on the spares. It used 17 of them in clusters 14 and
19 and left 634 free gates and flops (run s12). Every register still
lies within 36 um of a cluster, but the three reset synchronizers,
whose nearest cluster is 14, no longer find a free NAND2, NOR2, NOR3,
OR3, OAI21 or AO22 there; every other unit finds every kind in its
nearest clusters. Its procedure and figures
are in *Smolyan-MPS integration notes*, section 10.

14 Status
=========

RTL freeze is declared with the RTL of run r7, with ``QUEUE_DEPTH`` 4
and the outline of section 8.1. From RTL freeze on, an RTL change needs
a reason from a report, a review or a failing test, and its commit
records that reason. Release 1.4 adds the cache chain enable of section
2.2 and is made as a metal-only change on release 1.3's layout.

Release 1.5 is the 900 MHz grade. It folds release 1.4's change into
the RTL, sets ``QUEUE_DEPTH`` to 6 for the throughput at every phase of
the clocks (section 10.3, run t1), and is a new layout from synthesis
on the same outline, pins and macros.

Release 1.6 is to close the 900 MHz grade. Release 1.5 is not signed
off, because it misses the standard-cell power goal, the starting
utilization, the RC table and the margin table's placement figure.
Release 1.6 gives each done FIFO a two-entry input buffer in its
completion unit (section 5.3), so that the completion unit adds no idle
cycle to the credit loop of section 10.3, and the queue depth is chosen
again with the new unit. The outline, pins, macros and spare clusters
stay those of release 1.5.

Release 1.7 takes the 900 MHz grade to the starting utilization of 52%
that section 8.1 sets, since release 1.6 started at
54.30% on the fixed outline. It removes hold multiplexers behind clock
gates that open only for their own write, registers that hold a value
this specification fixes and registers that repeat another (section 7
and *Smolyan-MPS microarchitecture*, section 6), and keeps every
function, the queue depth of 6, the completion buffers, the scan
chains, the spare clusters, the outline, pins, macros and power grid.

Release 1.8 mends four faults seen at the ports of release 1.7 and
keeps everything else. The channel handshakes close on a chan_clk edge
at a core reset (*Smolyan-MPS interface specification*, section 6.8).
Each domain's FIFO reset is formed from that domain's two synchronized
resets, and the abort scan of a channel reset visits only identifiers
with a pending slot, so the dispatcher's hold lasts only while
something is left to abort (section 6.9 there). Each completion unit
took a lookup in every cycle, so status queries back to back were
taken at one per core cycle, and the completion port serves error
words and answers ahead of parent completions, so error words no longer
hold the command port. It is a new layout from synthesis on the same
outline, pins, macros, power grid and spare clusters.

Release 1.9 takes status queries at one per core cycle among page
operations too, however busy the status banks are with completions.
Each completion unit queues its status reads apart from its
completions' writes, a status bank serves reads first and takes a
read's lane from a write still queued for the same word, the query
tracker has twelve entries and each unit a lookup queue of four
(section 5.4). It keeps everything else and is a new layout from
synthesis on the same outline, pins, macros, power grid and spare
clusters.

Release 1.10 takes status queries at one per core cycle where they meet
the start of the batches that they name. Stage 1 of each completion
unit takes the lane of a map write to its own row from the write
itself and never waits (section 5.3), and at most nine of the query
tracker's twelve entries are held while the port is ready (section
5.4). It
keeps everything else and is a new layout from synthesis on the same
outline, pins, macros, power grid and spare clusters.
