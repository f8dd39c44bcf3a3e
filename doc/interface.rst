.. ==========================================================================
.. interface.rst : ports, formats and visible behaviour
.. ==========================================================================

=====================================
Smolyan-MPS interface specification
=====================================

1 Overview
==========

Smolyan-MPS (``smolyan_mps``) accepts page operations for eight NAND
channels on one command port, merges operations to the same die into
multi-plane and cache-chain batches, sends each batch to its channel as
one sub-op descriptor per slot, and returns one completion per parent
command on the completion port. This document gives everything that is
seen at the ports. It is the reference for the testbench and for the
reference model, and it takes precedence over the block specification
where they differ.

Time is counted in core cycles (``core_clk``, 1.111 ns) unless a channel
cycle (``chan_clk``, 2.222 ns) is named. These are the clocks of the
900 MHz grade, releases 1.5 and 1.6. Releases 1.0 to 1.4 are the
800 MHz grade (1.25 ns and 2.5 ns), and every figure in cycles is the
same in both.
Cycle 0 of a command is the core cycle in which ``cmd_valid`` and
``cmd_ready`` are both high at the rising edge.

2 Ports
=======

2.1 Port list
-------------

The block has the ports listed below. Every port is synchronous to the
clock given, and every valid/ready pair transfers on a rising edge at
which both are high.

=====================  =====  =========  ==========  =====================================
Port                   Dir    Width      Clock       Function
=====================  =====  =========  ==========  =====================================
``core_clk``           in     1          --          core clock, 900 MHz
``chan_clk``           in     1          --          channel clock, 450 MHz, asynchronous
``core_rst_n``         in     1          async       core reset, active low
``chan_rst_n``         in     1          async       channel reset, active low
``cmd_valid``          in     1          core_clk    command descriptor valid
``cmd_ready``          out    1          core_clk    command descriptor accepted
``cmd_data``           in     128        core_clk    command descriptor (section 3)
``cpl_valid``          out    1          core_clk    completion valid
``cpl_ready``          in     1          core_clk    completion accepted
``cpl_data``           out    64         core_clk    completion or answer (section 5)
``chN_sub_valid``      out    1          chan_clk    sub-op descriptor valid, N = 0..7
``chN_sub_ready``      in     1          chan_clk    sub-op descriptor accepted
``chN_sub_data``       out    128        chan_clk    sub-op descriptor (section 4)
``chN_done_valid``     in     1          chan_clk    sub-op completion valid
``chN_done_ready``     out    1          chan_clk    sub-op completion accepted
``chN_done_data``      in     40         chan_clk    sub-op completion (section 4.2)
``scan_en``            in     1          shift       scan shift enable
``scan_in``            in     16         shift       scan chain inputs
``scan_out``           out    16         shift       scan chain outputs
=====================  =====  =========  ==========  =====================================

Channels 0 to 3 form the north half and channels 4 to 7 the south half.
``scan_en`` must be low in functional operation. In the RTL the scan
outputs are tied low; the chains are stitched after placement.

2.2 Handshake rules
-------------------

A sender holds valid and data stable until the transfer. The block never
lowers ``cpl_valid`` or ``chN_sub_valid`` before the transfer, and never
changes their data while valid is high. ``cmd_ready``, ``chN_done_ready``
and the outside ``cpl_ready`` and ``chN_sub_ready`` may change in any
cycle. No ready depends combinationally on the valid of the same port.

2.3 Scan
--------

The scan ports serve the shift mode alone. Every flop but the
synchronizers is on a chain, from release 1.6 the completion units'
input buffers included, and ``scan_en`` high opens every clock gate. A
shift overwrites the state of the block, so functional operation after
a shift starts with both resets, which together are the power-on reset.

3 Command descriptors
=====================

3.1 Kinds
---------

Bits [127:126] of ``cmd_data`` give the kind of a descriptor.

=========  ==================  =========================================
[127:126]  Kind                Handling
=========  ==================  =========================================
00         page operation      batched and sent to its channel
01         configuration       writes a configuration register (3.3)
10         status query        answered on ``cpl_data`` (3.4)
11         reserved            accepted and dropped, counted as an error
=========  ==================  =========================================

3.2 Page operation
------------------

A page operation has the fields below.

===========  =====  ===================================================
Bits         Width  Field
===========  =====  ===================================================
[127:126]    2      kind, 00
[125:123]    3      opcode (table below)
[122:120]    3      channel
[119:117]    3      die within the channel
[116:115]    2      plane
[114:103]    12     block
[102:93]     10     page
[92:84]      9      parent tag
[83:77]      7      parent operation count, 1 to 127
[76:0]       77     host context, passed to the channel unchanged
===========  =====  ===================================================

The die index is {channel, die}, 0 to 63. The opcodes and their window
classes are as follows.

======  ===============  ============  ==============================
Code    Operation        Window class  Batching
======  ===============  ============  ==============================
0       read             0             multi-plane
1       program          1             multi-plane
2       erase            2             multi-plane
3       cache read       3             multi-plane or chain
4       cache program    3             multi-plane or chain
5..7    other            --            always a batch of one
======  ===============  ============  ==============================

From release 1.4 cache reads and cache programs are batched as chains
only while the cache chain enable of section 3.3 is 1.

Every operation of one parent carries the same tag and count. A count of
0 is illegal. The host reuses a tag only after the parent's completion
has left the block and any query of its locator has been answered.

Release 1.1: a page operation with a count of 0 is dropped at ingress,
before batching. It takes no batch, slot, credit, batch identifier or
map entry, closes no open batch and sends no sub-op. It returns a
zero-count error word on ``cpl_data`` (section 5.3) with its opcode,
its die index and its parent tag, and block counter 3 counts it (section
3.4). The tag stays free: a later legal parent may use it at once, and
its completion is that of a parent with no earlier operations. In
release 1.0 the behaviour of such an operation is not specified.

3.3 Configuration packet
------------------------

A configuration packet writes one register. Packets take effect in
order with the operations around them.

===========  =====  ==========================================
Bits         Width  Field
===========  =====  ==========================================
[127:126]    2      kind, 01
[125:123]    3      register select
[122:117]    6      index
[116:16]     101    ignored
[15:0]       16     value
===========  =====  ==========================================

The registers are listed below with their reset values.

======  ============================  ============  =========  ==========  =========================
Select  Register                      Index         Value      Reset       Legal values
======  ============================  ============  =========  ==========  =========================
0       window length, core cycles    class 0..3    [7:0]      16          0 to 255
1       plane count                   die 0..63     [2:0]      4           1 to 4
2       credit limit                  channel 0..7  [4:0]      16          4 to 16
3       cache chain enable            0             [0]        1           0 or 1, [15:1] at 0
4..7    reserved                      --            --         --          --
======  ============================  ============  =========  ==========  =========================

A packet whose select, index or value is not legal changes nothing and
returns a configuration error on ``cpl_data`` (section 5.3). The value
is the whole 16-bit field, so a packet with a bit set above the Value
column is illegal. A legal
packet to select 0 or 1 first closes every open batch (section 6.3),
whether or not the value changes. A credit limit below 4, the largest
batch, would leave a four-slot batch waiting for credits that never
come, so it is refused.

Release 1.4: select 3 is the cache chain enable. While it is 0, cache
reads and cache programs are batched by the multi-plane rule alone
(section 6.1). A packet to select 3 with an index of 1 to 63, or with a
value of 2 or more in the 16-bit value field, is illegal. Only packets
to select 0 and 1 close the open batches, so a packet to select 3
closes no batch and does not hold the command port. In releases 1.0 to
1.3 select 3 is reserved, and every packet to it is illegal.

3.4 Status query
----------------

A status query reads one sub-op status entry or one block counter.

===========  =====  ===============================================
Bits         Width  Field
===========  =====  ===============================================
[127:126]    2      kind, 10
[125]        1      query type: 0 sub-op status, 1 block counter
[124:115]    10     type 0: locator {half, batch identifier, slot}
[124:122]    3      type 1: counter select (table below)
===========  =====  ===============================================

Other bits of a query are ignored.

The block counters are listed below. Each saturates at its largest
value, 16'hFFFF for counters 0, 1 and 3 and 255 for counter 2. Counter
3 counts the error words of section 5.3: illegal configuration packets,
reserved descriptor kinds and, from release 1.1, page operations with a
parent operation count of 0. Counter 3 counts an error word when it
is queued for the completion port, so a counter query counts the error
words of every descriptor accepted before it.

======  =============================================  ============
Select  Counter                                        On read
======  =============================================  ============
0       completions dropped by the north half (6.7)    kept
1       completions dropped by the south half (6.7)    kept
2       worst fill latency in core cycles (6.5)        cleared
3       error words sent (section 5.3)                 kept
4..7    reserved, reads 0                              --
======  =============================================  ============

4 Channel interface
===================

4.1 Sub-op descriptor
---------------------

A sub-op descriptor on ``chN_sub_data`` is the page operation as
received, with bits [92:77] replaced as below.

===========  =====  ==================================================
Bits         Width  Field
===========  =====  ==================================================
[127:93]     35     as received (kind 00, opcode, channel, die, plane,
                    block, page)
[92:86]      7      batch identifier within the half
[85:84]      2      slot, 0 to 3, in arrival order within the batch
[83:82]      2      batch size minus one
[81]         1      cancelled (6.8); all other fields but batch
                    identifier, slot and size are then 0
[80:77]      4      0
[76:0]       77     host context, as received
===========  =====  ==================================================

The descriptors of one batch leave on one channel in slot order, with no
descriptor of another batch between them.

4.2 Sub-op completion
---------------------

The channel controller returns exactly one completion on
``chN_done_data`` for every sub-op descriptor it accepted, cancelled
ones included, in any order.

===========  =====  ===========================================
Bits         Width  Field
===========  =====  ===========================================
[39:33]      7      batch identifier
[32:31]      2      slot
[30:15]      16     status; [15:8] is the severity, 0 for success
[14:7]       8      ECC corrected bit count
[6:0]        7      retry count
===========  =====  ===========================================

A channel reset resets the channel controller too, so that it returns no
completion for a sub-op accepted before the reset.

5 Completion port
=================

Bits [63:62] of ``cpl_data`` give the kind of a word.

5.1 Parent completion
---------------------

One parent completion leaves for each parent, once all its operations
have completed.

===========  =====  ==================================================
Bits         Width  Field
===========  =====  ==================================================
[63:62]      2      kind, 00
[61:53]      9      parent tag
[52:46]      7      parent operation count
[45:38]      8      worst severity, the highest status[15:8] of the
                    parent's sub-ops
[37:28]      10     locator {half, batch identifier, slot} of a sub-op
                    with the worst severity; which one is free
[27:0]       28     0
===========  =====  ==================================================

A sub-op completed by a channel reset (6.9) has the abort status
16'hFFFF.

5.2 Query answer
----------------

===========  =====  ==================================================
Bits         Width  Field
===========  =====  ==================================================
[63:62]      2      kind, 01
[61]         1      query type
[60:52]      9      type 0: parent tag of the slot, from the batch map
[51:45]      7      type 0: parent operation count, from the batch map
[44:29]      16     type 0: status
[28:21]      8      type 0: ECC count
[20:14]      7      type 0: retry count
[13:4]       10     type 0: the locator queried
[60:58]      3      type 1: counter select
[15:0]       16     type 1: counter value
===========  =====  ==================================================

Unused bits are 0. An answer for a locator holds what the block last
wrote there. Once a batch identifier is reused, the map gives the new
batch's tag at dispatch, and the status entry changes when the new
sub-op completes. An answer whose tag differs from the parent's shows
that the entry was replaced. There is no fixed number of batches before
an identifier is reused. A query accepted after a parent completion has
left sees the status written by every sub-op of that parent.

The block writes the map and the status entries in slot pairs, slots 0
and 1 and slots 2 and 3. A locator whose slot lies beyond its batch's
size (slot ``s`` of a batch of ``n`` operations, ``s >= n``) therefore
reads as follows, from the batch most recently dispatched with that
identifier in that half:

* Slot ``n`` of a batch of one or three operations, whose pair holds
  the batch's last slot ``n - 1``: tag and count read 0 from the
  dispatch of the pair. Status, ECC count and retry count read 0 once
  the completion of slot ``n - 1`` has been written, and hold what was
  there before until then. A query sent after the parent's completion
  has left the block reads all five fields as 0.
* Slots 2 and 3 of a batch of one or two operations, whose pair holds
  none of the batch's slots: the batch writes neither entry, and both
  read what an earlier batch with that identifier last wrote there, or
  0 if none has since the last core reset.

The zeros of the first case keep a host from reading an earlier
parent's status under the locator of a smaller batch.

5.3 Error word
--------------

An error word leaves for each illegal configuration packet, each
descriptor of the reserved kind and, from release 1.1, each page
operation with a parent operation count of 0 (section 3.2). Bits [61:53]
and [15:0] are the descriptor's bits [125:117] and [15:0] for the first
two, so that a reserved kind gives the fields of a configuration
packet.

===========  =====  ==================================================
Bits         Width  Field
===========  =====  ==================================================
[63:62]      2      kind, 10
[61:59]      3      register select as given; opcode of a zero-count
                    page operation
[58:53]      6      index as given; die index {channel, die} of a
                    zero-count page operation
[52]         1      1 for a reserved descriptor kind
[51]         1      release 1.1: 1 for a zero-count page operation,
                    0 otherwise
[15:0]       16     value as given; parent tag in [8:0], with [15:9]
                    0, for a zero-count page operation
===========  =====  ==================================================

All other bits are 0. In release 1.0 bit [51] is always 0 and a
zero-count page operation returns no error word.

5.4 Order
---------

Parent completions, answers and errors share the port. Their order is
free, except that the answer to a query leaves after the answer to any
earlier query. Error words and answers go ahead of parent completions,
so a parent completion waits while error words or answers are ready.

6 Behaviour
===========

6.1 Batching
------------

The block keeps an open batch for each die, with at most four
operations in slots 0 to 3 in arrival order. Each page operation is
decided in cycle 2 against its die's state, and either appends to the
open batch or closes it and opens a new one with itself in slot 0.

An operation appends when one of the following holds:

* multi-plane: the batch is a single operation or multi-plane, the
  opcode is the batch's, its plane is not yet in the batch, its page
  equals the batch's page, and the batch holds fewer operations than the
  die's plane count;
* chain, while the cache chain enable is 1: the opcode is cache read or
  cache program and equal to the batch's, the batch is a single
  operation or a chain, plane and block equal the last operation's, its
  page is the last page plus one, and no page follows page 1023, and
  the batch holds fewer than four operations.

Opcodes 5 to 7 never append and are never appended to. The first
appended operation fixes the batch as multi-plane or chain.

Release 1.4: the chain rule reads the cache chain enable (section 3.3)
in the operation's decision cycle. While the register is 0, a cache
read or cache program appends only by the multi-plane rule. With the
register at 1 the batching is that of release 1.3, and in releases 1.0
to 1.3 the chain rule always applies.

6.2 Closing
-----------

A batch closes when one of the following happens:

* an operation for its die cannot append;
* by count, after the operation that makes a multi-plane batch reach the
  die's plane count, a chain reach four operations, or a single
  operation of opcode 0, 1 or 2 reach a plane count of 1, or after any
  operation of opcode 5 to 7;
* its window expires: a batch that opens in cycle t with window length W
  of its opcode's class is closed at the end of cycle t + W if it is
  still open, so that an operation decided in cycle t + W no longer
  appends. With W = 0 every operation is a batch of one;
* a legal configuration packet to select 0 or 1 is decided.

Release 1.4 adds no way of closing a batch, and a packet to select 3
closes none. A chain batch that is open when chaining is turned off
takes no further operation while the register is 0, because the
multi-plane rule needs a batch that is a single operation or
multi-plane. While the register stays 0, it is closed by its window,
by the next operation to its die, which cannot append to it, or by a
packet to select 0 or 1. If chaining is turned on again while the batch
is still open, the batch takes chain pages again and closes by count as
before. Note that a batch of one cache operation on a die with a plane
count of 1 is not closed by count, with chaining on or off. With
chaining off it can take no further operation and is closed in the
same three ways.

6.3 Configuration packets
-------------------------

A configuration packet is decided in order with page operations. A
window or plane-count packet closes every open batch, so no operation
after it joins a batch opened before it. The new value applies from the
next operation. A new window length applies to batches opened after the
packet. A credit limit applies at once; a channel then holding more
credits than the new limit starts no batch until completions bring it
below the limit.

Release 1.4: a packet to select 3 is decided in cycle 2 like a page
operation, and the register is written at the end of that cycle. An
operation decided after the packet sees the new value, and one decided
before it the old. The packet closes no batch, so an operation after it
can join a batch opened before it by whichever rule the new value
allows.

The table lists every case in which a packet to select 3 and the
operations of one die meet. A and B are cache operations of one opcode
to that die, with one plane and block, and B is on the page after A. B
is decided after A and inside the window of A's batch, with no other
operation for the die between them. Chaining is on before the packet
unless the row says otherwise.

==========  ================================  ====================================================
Value       Packet decided                    Result
==========  ================================  ====================================================
0           between A and B, with A in an     B cannot append. It closes the batch, which holds
            open chain or a batch of one      the pages up to A, and opens a new batch with B in
                                              slot 0
0, then 1   both between A and B              B sees 1 and joins A's batch as its next chain
                                              page, as if neither packet had come
0           before A, with no batch open      A opens a batch of one and B closes it. While
            for the die                       chaining stays off, every page of the sequence is
                                              a batch of its own unless operations on other
                                              planes join it by the multi-plane rule
0           with an open batch of one cache   The batch takes a second operation only by the
            operation                         multi-plane rule, with its opcode and page on
                                              another plane, and then becomes multi-plane. B
                                              closes it
0 or 1      with an open multi-plane batch    Nothing changes. The multi-plane rule does not
                                              read the register, and a multi-plane batch never
                                              takes a chain page
0           with an open chain batch, in the  The batch closes at the end of its window (section
            last cycle of its window or       6.2) with the pages it holds, as before. The
            earlier, with no operation for    packet does not change the window
            the die before the window ends
1           with chaining off and a batch     A batch of one cache operation takes B as a chain
            open for the die                  page when B is decided after the packet, and
                                              becomes a chain. A chain batch opened before
                                              chaining was turned off, and still open, takes
                                              chain pages again. A multi-plane batch stays
                                              multi-plane
0           in the cycle directly after A     A is decided with the value 1 and B, in a later
                                              cycle, with 0. B closes A's batch as in the first
                                              row
0           in the cycle directly before B    B sees 0, because the register is written at the
                                              end of the packet's decision cycle. B closes A's
                                              batch as in the first row
unchanged   at any time                       Nothing changes. No batch closes, and the batching
                                              is the same as without the packet
==========  ================================  ====================================================

The rows for the cycle directly after A and the cycle directly before B
hold in the same way for a packet of value 1 with chaining off. A packet
that turns chaining on in the cycle directly before B therefore lets B
join A's batch as a chain page.

6.4 Dispatch and credits
------------------------

A closed batch waits on its channel's ready list. It is started when
its channel has as many credits free as the batch has slots and room in
the channel queue for its first pair of slots. All credits of the batch
are taken at its start, and each returns when the completion of its
sub-op, real or abort, is processed. A batch gets a batch identifier of
its half (0 to 127) at its start, and the identifier returns when every
slot of the batch has completed. A channel with no credit holds back
only its own batches. Batches of one channel start in the order in which
they closed. Batches of one channel that close in the same cycle start
in any order, except that those of one die start in the order of their
operations.

6.5 Latency and throughput
--------------------------

With credits, identifiers and queue room available and no other
traffic, the first descriptor of a batch closed by count is written into
its channel queue at most 9 core cycles after cycle 0 of the operation
that filled it. Block counter 2 keeps the worst such latency, measured
for every batch closed by count, since it was last read.

The command port accepts one descriptor per core cycle while credits,
identifiers and queue room last, whatever the mix of page operations,
packets and queries, and whichever half the traffic uses. A legal
packet to select 0 or 1 holds the port while the batches that it
closes join their ready lists, so the next command is accepted up to
12 core cycles after the packet.

6.6 Completion
--------------

The completion of a sub-op is matched to its batch identifier and slot.
Its status is written to the status entry of its locator, and the
parent's count of completed sub-ops goes up by one. When that count
reaches the parent's operation count, the parent completion (5.1)
leaves and the parent's counter is cleared.

The completions of one channel are processed in the order in which the
channel returned them. The completion unit of a half takes its four
channels in turn, so the order between completions of different
channels is free. A status query and a completion of the locator that
it names can be in the block at the same time, and the order between
them is free, so the answer can hold the status from before or after
that completion. A query and the start of a batch that takes its
identifier can also meet, and the answer then holds the map from before
or after that start; which one is free.

Each half processes at most one sub-op completion per core cycle.
Status queries go ahead of completions, at the issue of a half and at
the status banks, so completions wait while queries are offered in
every cycle.
Release 1.6: each channel's completions pass from the channel's FIFO
into an input buffer of two entries in front of the completion unit.
A completion that enters an empty buffer can be processed in the next
core cycle, so the buffer adds no latency. The half processes one
buffered completion in every core cycle in which a buffer holds one
whose status bank queue and parent counter queue have room, except
while a status query goes first, the clear sweep runs or the abort
scan of a channel reset runs (6.9). Room
is judged inside the unit, so at the ports the rate can be checked only
as an upper bound. In releases 1.0 to 1.5 each channel
had a single-entry slot there, and a channel's completions were taken at
most every second core cycle.

6.7 Completions that are not outstanding
----------------------------------------

A completion whose batch identifier and slot is not outstanding is
accepted, dropped and counted in its half's counter.

6.8 Core reset alone
--------------------

While ``core_rst_n`` is low, and until the clear sweep that follows its
release ends, ``cmd_ready``, ``cpl_valid``, every ``chN_sub_valid`` and
every ``chN_done_ready`` are low from the edges given below, and all
core state, open batches, ready lists, credits, identifiers, parent counters and
status entries are cleared. The clear sweep takes 256 core cycles after
the reset's synchronized release.

``cmd_ready`` and ``cpl_valid`` fall as soon as ``core_rst_n`` falls,
between core_clk edges. A command or completion word that the outside
logic takes at the first core_clk edge of the reset is lost with the
core state. The channel ports change only on chan_clk edges. A transfer
at the first rising chan_clk edge at which the channel side sees
``core_rst_n`` low is taken by the block and by the controller alike
and belongs to the old state: a sub-op taken there is part of the stale
count below, and a completion taken there is lost with the core state.
From that edge on the channel ports are low.

For each channel the channel side keeps the number of sub-ops that the
controller accepted and has not completed. A core reset does not clear
it. When the channel port comes back, the channel side first sends, as
cancelled descriptors, the slots of a batch of which the controller has
accepted only some, and counts them as outstanding. It then drops that
many completions, the stale count, and accepts them without passing
them on. It sends no new sub-op until the stale count is zero. A
completion from before a core reset therefore never reaches the new
state, however many core resets follow.

A completion that the channel side accepted before the core reset and
that is still in the block, in a completion FIFO or, from release 1.6,
in a completion unit's input buffer, is lost with the core state, as is
the parent it belongs to. The channel side counted it as completed when
it accepted it, so it is not part of the stale count, and the
controller returns nothing more for it.

Release 1.4: a core reset returns the cache chain enable to 1, as it
returns the other configuration registers to their reset values
(section 3.3). Like theirs, its reset is synchronous, and it takes
effect on the core clock edges at which the synchronized reset is low,
before ``cmd_ready`` rises again.

Release 1.7: the batch fields of each die's open batch (opcode, block,
page, plane mask, slot count and chain flag) are not reset. The
multi-plane flag is not held: it reads 1 for a batch of more than one
operation that is not a chain. During a core reset they load the window engine's write-back
bus, so after it they hold values that depend on the last descriptor
decoded. No output, decision or count reads them before the decision
that opens the die's next batch writes them, since the core reset
closes every batch. The batch generation of each die is reset as
before. A channel reset alone leaves all of these fields unchanged.

6.9 Channel reset alone
-----------------------

While ``chan_rst_n`` is low, every ``chN_sub_valid`` and
``chN_done_ready`` is low. The channel side of every queue and every
completion FIFO is cleared, and so is the core side of each. Descriptors
still in a queue and completions still in a FIFO are lost.

A completion that the channel side accepted before the reset and that
had already left its FIFO for the completion unit's input buffer (up to
two per channel from release 1.6, one in earlier releases) is processed
with its own status. The abort scan starts only when every such buffer
is empty.

The core side then completes with the abort status 16'hFFFF and ECC
and retry counts of 0 every sub-op of every batch that has an identifier and is not completed: those at the
controllers, those dropped from the queues, those whose completions
were lost in a FIFO, and the slots of a batch whose first pair was
queued and whose second was not. A completion accepted shortly before
the reset can therefore end either way, with its own status or with the
abort status, and which one is free. No sub-op gets both. Parents
complete normally as their counts fill, and each abort returns its
credit. The dispatcher starts no batch until every abort is done and
the channel side is out of reset. Closed batches that had not started,
and open batches, are kept and sent afterwards.

The hold of the dispatcher starts at the first core_clk edge at which
the core side sees ``chan_rst_n`` low. Counted from that edge, a half
with no sub-op to abort holds it for 9 core cycles, and a half with
``A`` sub-ops to abort for ``11 + A`` core cycles. The hold is longer by
one core cycle for each cycle in which an abort waits for room in a
status bank queue or the parent counter queue, and for each cycle after
the 8th in which an input buffer of the half holds a word or the clear
sweep runs. A batch start or map write of the half in the first 8 cycles
starts the count again. The hold never ends before the third core_clk
edge after ``chan_rst_n`` rises, when the core side of the queues and
FIFOs is out of reset. A core reset alone starts no hold.

Release 1.4: a channel reset leaves the cache chain enable at its value,
as it leaves the other configuration registers.

6.10 Ports after a reset
------------------------

No port accepts a transfer while the logic behind it is in reset or in
the clear sweep. In the first cycle in which ``cmd_ready`` is high after
a reset, a command is accepted and handled like any other.
