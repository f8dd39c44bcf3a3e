.. ==========================================================================
.. microarchitecture.rst : units, pipeline and unit interfaces
.. ==========================================================================

=================================
Smolyan-MPS microarchitecture
=================================

1 Units
=======

The RTL is flat below ``smolyan_mps``, one module per file, in the
units below. The front end runs from the command port to the channel
queues, and the back end from the channel ports to the completion port.

==================  ======  ===================================================
Unit                Group   Function
==================  ======  ===================================================
``cmd_ingress``     front   skid buffer on the command port, kind split
``die_decoder``     front   die index, opcode class, one-hot die select
``config_regs``     front   window lengths, plane counts, credit limits
``window_engine``   front   die state array, append-or-close loop, windows
``slot_store``      front   slot write queue, four slot macros, read lanes
``dispatcher``      front   ready lists, credits, identifiers, map writes
``chan_queue``      back    dual-clock sub-op FIFO, stale and cancel logic
``done_fifo``       back    dual-clock completion FIFO, stale drop
``cpl_unit``        back    per half: map, status bank, batch table, aborts
``parent_counter``  back    two counter banks, read-modify-write
``cpl_egress``      back    completion arbiter, queries, counters, skid buffer
==================  ======  ===================================================

2 Wrappers
==========

Every macro, clock gate and synchronizer stands behind a wrapper with
the ports below. Read data of both memories is valid in the cycle after
the read is issued.

=====================  ==========================================================
Wrapper                Ports
=====================  ==========================================================
``regfile_128x64``     clk, scan_en, rd_en, rd_addr[6:0], rd_data[63:0], wr_en,
                       wr_addr[6:0], wr_data[63:0], wr_mask[63:0]
``sram_256x64``        clk, scan_en, enable, write, addr[7:0], wr_data[63:0],
                       rd_data[63:0]
``clock_gate``         clk, enable, test_enable, gated_clk
``sync_2ff``           #(WIDTH) clk, rst_n, d, q
``reset_sync``         clk, rst_n_in, rst_n_out
=====================  ==========================================================

A register file read of a word that is written in the same cycle is
not used by the design. ``test_enable`` of every clock gate is
``scan_en``.

3 Resets
========

The top synchronizes each reset pin into both domains with a
``reset_sync`` and forms the FIFO reset of each domain as the AND of
that domain's two synchronized resets.

===================  ==========  ==================================================
Reset                Clock       Source
===================  ==========  ==================================================
``core_rst_sync_n``  core_clk    ``u_core_reset``, from ``core_rst_n``
``chan_rst_core_n``  core_clk    ``u_chan_core_reset``, from ``chan_rst_n``
``chan_rst_sync_n``  chan_clk    ``u_chan_reset``, from ``chan_rst_n``
``core_rst_chan_n``  chan_clk    ``u_core_chan_reset``, from ``core_rst_n``
``fifo_rst_core_n``  core_clk    ``core_rst_sync_n`` AND ``chan_rst_core_n``
``fifo_rst_chan_n``  chan_clk    ``chan_rst_sync_n`` AND ``core_rst_chan_n``
===================  ==========  ==================================================

All other flops use the resets of their domain synchronously. The FIFO resets clear both
sides of every ``chan_queue`` and ``done_fifo``, except the channel
side's count of sub-ops outstanding at the controller and its record of
a partly accepted batch, which take ``chan_rst_sync_n`` alone. A unit that sees
``fifo_rst_core_n`` low while ``core_rst_sync_n`` is high is seeing a
channel reset alone, and one that sees ``fifo_rst_chan_n`` low while
``chan_rst_sync_n`` is high is seeing a core reset alone. A reset alone
releases a FIFO reset on the same edge as the domain's own reset,
because the FIFO reset is formed from it. The channel handshakes
``sub_valid`` and ``done_ready`` take ``chan_rst_sync_n`` at once and a
core reset only through registers, so a core reset changes them on a
chan_clk edge.

4 Front-to-back interfaces
==========================

4.1 Channel queue write port
----------------------------

One set per channel n.

==================  =====  ====  ===================================================
Signal              Width  Dir   Meaning
==================  =====  ====  ===================================================
``q_wr_valid``      1      F>B   write one or two descriptors this cycle
``q_wr_two``        1      F>B   two descriptors, ``q_wr_data0`` first
``q_wr_data0``      128    F>B   first descriptor
``q_wr_data1``      128    F>B   second descriptor
``q_room``          3      B>F   free entries, counting every earlier write
``q_ready``         1      B>F   core side out of reset
==================  =====  ====  ===================================================

The front end writes only when ``q_ready`` is high and ``q_room`` is at
least the number of descriptors written.

4.2 Batch start and map write
-----------------------------

One set per half h (0 north, 1 south).

==================  =====  ====  ===================================================
Signal              Width  Dir   Meaning
==================  =====  ====  ===================================================
``alloc_valid``     1      F>B   a batch starts with identifier ``alloc_id``
``alloc_id``        7      F>B   batch identifier
``alloc_size``      3      F>B   slots in the batch, 1 to 4
``alloc_chan``      2      F>B   channel within the half
``map_wr_valid``    1      F>B   write one pair of map slots
``map_wr_id``       7      F>B   batch identifier
``map_wr_pair``     1      F>B   0: slots 0 and 1, bits [31:0]; 1: slots 2, 3
``map_wr_data``     32     F>B   {odd slot, even slot}, each {tag[8:0], count[6:0]}
``cred_ret_valid``  1      B>F   one credit of ``cred_ret_chan`` returns
``cred_ret_chan``   2      B>F   channel within the half
``id_free_valid``   1      B>F   identifier ``id_free_id`` is free again
``id_free_id``      7      B>F   batch identifier
``hold``            1      B>F   a channel reset is being handled
==================  =====  ====  ===================================================

``alloc_valid`` comes no later than the first ``map_wr_valid`` of the
batch, and each pair's map write comes no later than the cycle in which
that pair is written into its queue. The front end starts no batch and
writes no queue in the cycle after ``hold`` of either half rises, nor
while it is high. At a channel reset it drops the unsent pair of a
partly started batch and frees its slots, and the back end aborts that
pair with the rest. The back end waits at least four cycles after
``hold`` rises before it reads its batch table for the aborts.

4.3 Queries, errors and counters
--------------------------------

==========================  =====  ====  =============================================
Signal                      Width  Dir   Meaning
==========================  =====  ====  =============================================
``query_valid``             1      F>B   a status query
``query_data``              11     F>B   {type, locator[9:0] or {select[2:0], 7'b0}}
``query_ready``             1      B>F   query accepted
``err_valid``               1      F>B   a configuration error or reserved kind
``err_data``                26     F>B   {select[2:0], index[5:0], reserved, value[15:0]}
``err_ready``               1      B>F   error accepted
``fill_latency_worst``      8      F>B   block counter 2
``fill_latency_clear``      1      B>F   counter 2 was read
``sweep_busy``              1      B>F   clear sweep running; command port not ready
==========================  =====  ====  =============================================

5 Clock gates of the bookkeeping registers
==========================================

Besides the gates of the storage, stage and output registers, the
pointers, counts and flags that would otherwise be clocked at idle stand
behind the gates in the table below. Each enable is true in every cycle
in which one of the gate's registers can change, reset included, and
is formed from registered state, so the registers hold exactly the
values that an ungated clock would give them. Gray pointer registers
share the gate of their position register, so a crossing only ever sees
a held value.

==========================================  ==================  ==========================================================  =====
Gate                                        Unit                Enable                                                      Flops
==========================================  ==================  ==========================================================  =====
``channel[c].u_state_gate`` (8)             ``dispatcher``      reset, a ready list push, an entry, a pending second         36
                                                                pair, descriptors in flight, a credit return
``half[h].u_next_gate`` (2)                 ``dispatcher``      the free map's enable in this cycle or the last one          8
``u_pick_gate``                             ``dispatcher``      reset, any ready list entry or pending second pair           35
``u_latency_gate``                          ``dispatcher``      reset, a lane register load, a read of counter 2             8
``u_expire_gate``                           ``window_engine``   reset, a die open without a window or pending, an expiry     32
``u_queue_gate``                            ``slot_store``      reset, a slot write, a slot read, an entry or held match     52
``u_core_pointer_gate`` (8)                 ``chan_queue``      FIFO reset, a queue write, a crossing pointer behind         11
``u_chan_state_gate`` (8)                   ``chan_queue``      either reset, a load, an output or a completion taken,       15
                                                                a drain
``u_write_pointer_gate`` (8)                ``done_fifo``       FIFO reset, a completion stored                              6
``u_read_pointer_gate`` (8)                 ``done_fifo``       FIFO reset, an entry to pop                                  6
``u_hold_gate`` (2)                         ``cpl_unit``        reset, a FIFO reset, the hold machine away from idle         16
``u_busy_gate`` (2)                         ``cpl_unit``        reset, work in an input slot, pipeline stage, queue,         60
                                                                bank request or hold, a done FIFO or peer request
``u_busy_gate``                             ``cpl_egress``      reset, a parent completion, query, answer or error,          51
                                                                a held entry or a loaded port
``u_pointer_gate``                          ``cmd_ingress``     reset, a command at the head, a query or error waiting       12
``counter_bank[b].u_valid_gate`` (2)        ``parent_counter``  reset, a counter update offered or in the pipeline           5
``u_read_gate``, ``u_write_gate`` (8)       ``regfile_128x64``  the port's read or write enable                              --
``u_gate`` (2)                              ``sram_256x64``     the RAM's enable                                             --
==========================================  ==================  ==========================================================  =====

The flops column counts the flops behind one instance of the gate. The
gates of the memory wrappers drive a macro clock pin and no flop.

6 Completion path storage
=========================

Some bits of the completion path's registers hold a value that the
specification fixes, so they are not stored and the logic that reads the
register sees the fixed value in their place (release 1.7). The table
lists them.

================================================  ==================  ==============  =========================================
Register                                          Unit                Bits            Value put back
================================================  ==================  ==============  =========================================
``store[e].word`` (6 per queue)                   ``chan_queue``      [127:126]       00, the kind of a page operation
``store[e].word`` (6 per queue)                   ``chan_queue``      [122:120]       the queue's channel (parameter ``CHANNEL``)
``store[e].word`` (6 per queue)                   ``chan_queue``      [81:77]         0, the cancelled flag and the zero field
``output_word``                                   ``chan_queue``      [127:126]       00
``output_word``                                   ``chan_queue``      [122:120]       the queue's channel, 0 in a cancelled sub-op
``output_word``                                   ``chan_queue``      [80:77]         0
``status_queue[b].status_entry[e].word``          ``cpl_unit``        [39]            the unit's half
``update_entry[e].word``                          ``cpl_unit``        [9]             the unit's half
``counter_bank[b].p1_stored``, ``p2_stored``      ``parent_counter``  [25]            the bank, bit 0 of every tag routed to it
``counter_bank[b].out_stored``                    ``parent_counter``  [25]            the bank
``counter_bank[b].p3_counters``, ``p4_counters``  ``parent_counter``  [38:32], [6:0]  0, the bits below each counter of a row
``parent_fifo[b].parent_entry[e].word``            ``cpl_egress``      [25]            the bank, bit 0 of the parent tag
================================================  ==================  ==============  =========================================

The bits below each counter are 0 in every row that the clear sweep or
a counter update has written, and no update reads a row before the
sweep after a core reset has written it. The counter macros still hold
these bits, and they are written as 0. The channel queue's output
register, ``output_word``, holds the other 119 bits of
``chN_sub_data``; the port takes the channel field from the cancelled
flag, bit [81], since a cancelled sub-op carries 0 there.

7 Lookups and answers
=====================

The completion egress sends each sub-op status query to the completion
unit of its half as a lookup, and takes the two parts of the answer
back from the units. The signals are listed below, with h the half of
the unit, b its status bank, and the direction from the egress to the
unit (E>U) or back (U>E).

============================  =====  ====  =============================================
Signal                        Width  Dir   Meaning
============================  =====  ====  =============================================
``lookup_valid[h]``           1      E>U   a lookup for half h
``lookup_ready[h]``           1      U>E   the unit's lookup queue has a free entry
``lookup_entry``              9      E>U   {batch identifier, slot}
``lookup_tag``                2      E>U   {identifier bit 0, half}, the answer stream
``map_answer_valid[h]``       1      U>E   map part of a lookup of half h
``map_answer_tag``            2      U>E   tag of that lookup
``map_answer_data``           16     U>E   {tag[8:0], count[6:0]} of the slot
``status_answer_valid[b]``    1      U>E   status part read from bank b
``status_answer_tag``         2      U>E   {b, half of the unit that read}
``status_answer_data``        31     U>E   {status, ECC count, retry count}
============================  =====  ====  =============================================

The egress offers a lookup only while both units' ``lookup_ready`` are
high. The tag names a stream, not a tracker entry. A unit answers its
lookups from the map in lookup order, and a bank answers the reads of
each unit in the order that unit queued them, so the egress gives each
part to the oldest tracker entry of the same tag that still waits for
that part (*Smolyan-MPS block specification*, section 5.4).

Each unit queues its status reads toward the two banks in two read
queues of six entries, {identifier[6:1], slot}, beside its two status
queues. The read queue toward the other unit's bank reaches that bank
over a read channel of its own, next to the status queue's channel, so
that a read never queues behind a write. The signals are listed below
for the read channel from unit h to the bank of the other unit.

============================  =====  ====  =============================================
Signal                        Width  Dir   Meaning
============================  =====  ====  =============================================
``cross_read_valid``          1      h>b   a read at the head of the read queue
``cross_read_ready``          1      b>h   the bank grants it in this cycle
``cross_read_data``           40     h>b   {identifier[6:1], slot, forwarded, lane}
============================  =====  ====  =============================================

The forwarded flag and the 31-bit lane come from the reading unit's own
status queue toward that bank, which holds every write of the reading
half to it (*Smolyan-MPS block specification*, section 5.4). The bank
latches them with the read and answers with the lane in place of its
read data when the flag is set, so the answer stream of each
{bank, half} keeps the order of the unit's read queue.

