.. ==========================================================================
.. verification.rst : testbench, runs and what each run checks
.. ==========================================================================

==============================
Smolyan-MPS verification plan
==============================

1 Testbench
===========

The block is verified at its ports by a self-checking testbench,
``smolyan_mps_tb``, written from the Smolyan-MPS interface
specification. Every expected outcome comes from a reference model of
that specification and not from the RTL. The testbench instantiates the
block once, as ``dut``, with its default parameters, and does not look
inside it.

The testbench is built from the files below.

=========================  ================================================
File                       Contents
=========================  ================================================
``tb/mps_model.sv``        reference model: batching decisions, sub-op
                           descriptors, configuration registers and errors,
                           query answers, parent completion outcomes
``tb/mps_bench_pkg.sv``    channel controller model, scoreboard, random
                           numbers and reporting
``tb/smolyan_mps_tb.sv``   clocks, resets, command driver, completion
                           monitor, watchdogs and the runs
=========================  ================================================

The sign-off command builds the testbench with the simulator in two-state
mode and runs it once for each run of section 4, from the project root,
with ``+period_ns`` set to the core clock period. A run passes when its
last line is ``BENCH PASS``. Any failed check prints an ``ERROR`` line
and the run ends with ``BENCH FAIL``. The same runs also pass in the
four-state simulator.

1.1 Clocks and resets
---------------------

The core clock has the period given by ``+period_ns`` (1.25 ns). The
channel clock runs at 2.008 times that period (2.51 ns), 0.4% slower
than its nominal 2.5 ns, so that its phase against the core clock moves
through every position during a run. Both resets are asserted together
at power-on for 16 core cycles. A reset in mid-traffic is asserted
0.2 ns after a channel clock edge and released between clock edges.

The block may start in any state, as it does in gate-level simulation
from a random start. Its reset synchronizers clear at their first edge
with the reset low, and the flops behind them at the second. The
testbench therefore judges no port of a clock domain, and takes no
transfer on it, until the third edge of that clock after time 0 at
which its resets have been low. Until then the controller models do
not run and the command driver only holds its first command.

1.2 Channel controller model
----------------------------

Each of the eight channels has a controller model. It accepts sub-op
descriptors, keeps each batch whole, and returns exactly one completion
for every descriptor it accepted, cancelled ones included. The model can
delay its completions by a random number of channel cycles, return them
out of order, hold them back, stall ``chN_sub_ready`` at random, stop
after a given number of descriptors, and send completions that are not
outstanding. A channel reset resets the model with the block, and it
then forgets every sub-op it held.

1.3 Host context
----------------

The block passes the 77-bit host context of a page operation to its
channel unchanged. The testbench uses that field to name each operation
and to tell the controller model which completion to return, as the
table shows.

==========  =====  ===============================================
Bits        Width  Use
==========  =====  ===============================================
[31:0]      32     serial number of the operation, never 0
[47:32]     16     status to return
[55:48]     8      ECC count to return
[62:56]     7      retry count to return
[74:63]     12     extra completion delay in channel cycles
[76:75]     2      random
==========  =====  ===============================================

2 Checks in every run
=====================

The checks below apply in every run, whatever it drives. Section
numbers refer to the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - Rule
     - Section
   * - Batch contents
     - Every page operation leaves exactly once, on its own channel, in
       the batch, slot and batch size that the model decides from the
       handshake cycles, with every descriptor field as specified.
     - 4.1, 6.1, 6.2, 6.3
   * - Batch integrity
     - The descriptors of a batch are consecutive on one channel, in
       slot order, with one identifier and one size.
     - 4.1
   * - Start order
     - Batches of one channel start in the order in which they closed.
       Batches that closed in the same cycle may start in either order.
     - 6.4
   * - Identifiers
     - A batch never takes an identifier of its half while an earlier
       batch with that identifier has a sub-op without completion.
     - 6.4
   * - Credits
     - The sub-ops accepted by a controller and not yet completed never
       exceed the channel's credit limit.
     - 6.4
   * - Parent completions
     - Each parent completes exactly once, only after all its
       operations have completed, with its tag and count, the worst
       severity of its sub-ops and the locator of a sub-op of that
       severity.
     - 5.1, 6.6
   * - Query answers
     - Answers leave in query order and hold the map's tag and count and
       the last status written at the locator, or the counter's value.
     - 3.4, 5.2, 5.4
   * - Configuration errors
     - Every illegal packet and every reserved descriptor returns its
       error word, and no other error word appears.
     - 3.3, 5.3
   * - Handshakes
     - ``cpl_valid`` and ``chN_sub_valid`` never fall before their
       transfer, and their data never change while valid is high.
     - 2.2
   * - Ports in reset
     - At every clock edge at which a reset is low, and until 256 core
       cycles after a core reset is released, ``cmd_ready``,
       ``cpl_valid``, ``chN_sub_valid`` and ``chN_done_ready`` are low.
       For every reset after power-on the check starts at the first
       edge at which the reset is sampled low.
     - 6.8, 6.9, 6.10
   * - Watchdogs
     - A run fails after 30,000 core cycles, after 6,000 core cycles
       with no transfer on any port, or when a step does not finish
       within its own limit.
     - --

3 Bounds and allowances
=======================

The specification leaves a few outcomes open. The testbench accepts
each of them as the table states, and it bounds two delays that the
specification does not give as numbers.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Handling
   * - Locator of the worst sub-op
     - Any sub-op of the parent with the worst severity is accepted.
   * - First ``cmd_ready`` after a core reset
     - Between 256 and 270 core cycles after the release.
   * - First descriptor of a batch closed by count
     - At the channel port within 9 core cycles and 5 channel cycles
       (23.8 ns) of the filling operation's handshake, with no other
       traffic. The 5 channel cycles cover the queue's pointer crossing
       and the channel output register.
   * - Closed batch at a channel reset
     - A batch that closed before the reset, or within 8 core cycles
       after it, and had no descriptor at its port may be aborted or
       sent afterwards. Its parent then completes either way.
   * - Completion just before a channel reset
     - The last 6 completions accepted on each channel may still sit in
       a completion FIFO and be lost. Their sub-ops may complete with
       their status or with the abort status.
   * - Transfer at the first edge of a reset
     - It fails the port check. The model still counts it, so that the
       runs after it stay meaningful.
   * - Entries of a slot beyond a batch's size
     - Once a batch holds an identifier, the map and status entries of
       its slots beyond its size may read any value. The interface
       specification gives no sub-op for them, and a status word holds
       a slot pair that the first completion of the pair writes whole.

4 Runs
======

The runs are listed below with their plusargs. The last column names
the cases of the Smolyan-MPS design review that each run covers.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - What it drives and checks
     - Review cases
   * - ``+test=workload``
     - ``cmd_valid`` held high with a mixed stream of multi-plane,
       chain, single and multi-die parents over all channels, the
       controllers completing at full rate, for 2,400 cycles. Then
       two-plane batches on channels 0 to 3 only (plane count 2) for
       2,400 cycles. Each stream must accept one page operation per
       core cycle. Then 1,000 idle cycles with no transfer.
     - R8, R15, R19
   * - ``+test=latency``
     - Batches closed by count, one at a time: four planes, plane counts
       1, 2 and 3, a chain of four, opcode 6, and four batches on four
       channels filled on consecutive cycles, in each half and across
       halves, with plane batches and chains. Then 40 four-plane
       batches, five on each channel, spread over about 1,500 cycles.
       Each first descriptor is timed at its port, and block counter 2
       is read through a status query. The counter must read 1 to 9.
     - R9
   * - ``+test=batching``
     - Directed cases of every append and close rule: plane order,
       repeated plane, page and block, chain breaks, cache read against
       cache program, shape fixed by the first append, opcodes 5 to 7,
       window lengths 0, 1 and 3, plane counts 1 to 3. Then dense random
       traffic on four dies with window and plane-count packets among
       it.
     - --
   * - ``+test=config``
     - Mixed traffic with legal and illegal packets of every register,
       reserved selects and reserved descriptors, with random ignored
       bits. A credit limit of 4 under traffic. Limit 3 is refused and
       limit 4 admits exactly four sub-ops. Block counter 3 is read.
       Then page operations with queries and credit packets mixed in
       must be accepted at one command per cycle.
     - R18
   * - ``+test=credit``
     - Channel 2 holds its completions with six four-slot batches
       waiting. The other channels must accept one operation per cycle
       and channel 2 must hold exactly 16 sub-ops. Then completion port
       back-pressure (35% ready, then 600 cycles stopped) with stalling
       controllers. Then credit limits 8 and 16, each admitting exactly
       its limit.
     - R3, R5
   * - ``+test=core_reset``
     - A core reset in mid-traffic with the queues and completion FIFOs
       filled, then counters read as 0. Two core resets while 32 erases
       of 700 channel cycles are at the controllers, the same dies and
       tags used again afterwards. No completion from before a reset may
       reach the completion port, and no new sub-op may leave while a
       stale completion is outstanding. Then three batches accepted in
       part (2 of 4, 1 of 3, 3 of 4) at a core reset, which must be
       finished by exactly 5 cancelled descriptors. Then plane counts of
       1 to 3 on all 64 dies and windows of 0, a core reset, and a
       four-plane batch on every die, which must leave as four slots
       (reset values of section 3.3).
     - R4, R6, R17
   * - ``+test=chan_reset``
     - A channel reset in mid-traffic with sub-ops queued, at the
       controllers and in the completion FIFOs. A four-slot batch behind
       0 to 3 queued sub-ops with the controller stopped, on channels 3
       and 0, and a four-slot batch half sent, each at a channel reset.
       A second pair left unsent must be aborted and never sent later. A channel
       reset with the completion port stopped. Every parent completes
       once, and afterwards every channel admits exactly its credit
       limit.
     - R4, R5, R7, R17
   * - ``+test=first_access``
     - A command waits at the port through power-on, a core reset and
       another core reset (a query), and must be taken in the first
       cycle of ``cmd_ready``. A stale completion waits at a channel and
       must be taken when ``chN_done_ready`` first rises. Commands keep
       coming through a channel reset whose controller answers at once.
     - R4
   * - ``+test=ids_slots``
     - One die closed and reopened at every slot position, and 28
       back-to-back operations to one die that never append. Then, on a
       channel without credit, batches A, B and C of one die closed
       behind each other with a fourth open, for A of sizes 1 to 4, and
       the same behind a full queue.
     - R2, R16
   * - ``+test=error_query``
     - Parents with error statuses: the worst of four slots, the worst
       in the south half of a parent on both halves, and none. Each
       completion's locator is queried. Completions that are not
       outstanding (free identifiers and a slot beyond a batch's size)
       in both halves, read in counters 0 and 1. Batches until the
       queried identifier is used again, then the locator is queried and
       must show the new tag. Twelve queries back to back.
     - R10, R20

A run that fails on the RTL is not changed to pass. It stays in the
list, and the sign-off pending list of the testbench names it with the
figure or port behaviour that misses and the section of the interface
specification that it misses.

5 Figures
=========

The runs print the figures below. The sign-off command reads
``ops_per_kcycle`` and ``fill_latency_cycles`` against the block's goals
of at least 1,000 and at most 9.

=======================================  ==============  =========================================
Figure                                   Run             Meaning
=======================================  ==============  =========================================
``ops_per_kcycle``                       workload        lower of the two streams below
``ops_per_kcycle_mixed``                 workload        page operations per 1,000 cycles, mixed
``ops_per_kcycle_half``                  workload        the same, two-plane batches on one half
``load_start_ns``, ``load_end_ns``       workload        window of the mixed stream, for power
``idle_start_ns``, ``idle_end_ns``       workload        idle window, for power
``fill_latency_cycles``                  latency         block counter 2 after the latency cases
``fill_latency_port_ns``                 latency         worst first-descriptor time at the ports
``commands_per_kcycle_mixed_kinds``      config          commands per 1,000 cycles, all kinds
``ops_per_kcycle_one_channel_held``      credit          operations while channel 2 has no credit
=======================================  ==============  =========================================

6 Mutants
=========

The sign-off command's mutant check draws 30 mutants over all modules
and 20 more in control logic. A mutant is caught when some run fails or
hangs with it, and the bars are 85% of the 30 and 70% of the 20. The
check was run with the bench and coverage checks alone
(``signoff run signoff/smolyan_mps.toml --only bench,coverage,mutants
-j 4``) on commit 5e09ed1, whose RTL and testbench are those of run s4.
It caught 27 of the 30 mutants (90%) and 20 of the 20 in control logic
(100%), as run s4 did. Every bench figure was that of run s4. The
mutant check took 692 s on four threads.

The three mutants that survive all change the batch table of a
completion unit. They are listed below by their number in the check's
list, with the reason that no run catches them.

.. list-table::
   :header-rows: 1
   :widths: 8 14 26 52

   * - Mutant
     - Module, line
     - Change
     - Reason
   * - 6
     - ``cpl_unit``, 382
     - South half, identifier 52. Bit 0 of the entry's last slot is
       stuck at 1.
     - Only a batch of one or three slots with this identifier is
       affected. The completion of its last slot then reads and
       rewrites the status word instead of writing it whole. The slot
       beyond the batch's size keeps the status of its last sub-op
       instead of reading 0, and the status bank is busy for one more
       cycle. The interface specification gives no value for a slot
       beyond a batch's size, which the testbench accepts as any value
       (section 3), and no timing for the bank. No check written from
       the specification can therefore catch the mutant.
   * - 28
     - ``cpl_unit``, 382
     - North half, identifier 111. Bit 1 of the entry's last slot is
       stuck at 0.
     - Equivalent. Identifier 111 is never given out (section 9), so
       the entry is never allocated. Its last slot is then read only
       for a completion that is not outstanding or for a query, and
       neither uses it.
   * - 29
     - ``cpl_unit``, 383
     - South half, identifier 14. Bit 4 of the sweep address is stuck
       at 0 in the entry's clear match.
     - Equivalent. The entry also matches sweep addresses 30 and 158,
       but its group of eight entries is clocked at those addresses
       only for a batch start or a completion in that group. Neither
       happens while the sweep runs, because the command port is not
       ready, the ready lists are empty after the core reset and the
       completion pipeline issues nothing.

These reasons were checked in simulation, outside the testbench,
because the testbench does not look inside the block. A directed case
gave identifier 52 of the south half to batches of two, one, four and
three slots in turn, behind 52 single batches with long completion
delays, and queried the slots beyond each size. Every check passed
with and without mutant 6. Every transfer at the ports was the same and
in the same order, except the answers for slots 1 and 3, which showed
the status of the earlier batches (16'h2222 and 16'h4003) instead of 0.
The ten runs were then simulated with monitors on both batch tables. No
batch start or completion reached a table during a sweep, and the
highest identifier given out was 46. A stream of single batches that
held every credit of the north half for about 13,000 core cycles raised
it to 64.

7 Queue depths
==============

The main testbench runs the block at its default queue depth of 4. A
separate target, ``tests/run_queue_depths.sh``, builds the block at
every ``QUEUE_DEPTH`` from 2 to 6 with its own small testbench
(``tests/queue_depth/queue_depth_tb.sv``). At each depth it sends 368
four-slot batches at full rate over all channels, behind stalling
controllers, and all to one channel, with the same model and
scoreboard. The script fails if any depth fails to build, to run or to
pass. It covers R1 and R8 of the design review.

8 Checks of the layout
======================

The sign-off command judges the netlist, layout and timing. The
project's own checks, run by ``make own-checks`` after it, cover the
targets that it does not measure. They are listed below, and each was
seen to fail on a bad input.

==================  ==========================================================  ===================
Target              What it runs                                                Bound
==================  ==========================================================  ===================
check-scan          a shift of random bits through all 16 chains of the final   every bit
                    netlist, in the simulator
check-reset-x       four-state RTL run with every register unknown at start;    no X or Z
                    control outputs sampled each cycle after both resets
check-vt            threshold flavours of the final layout                      SLVT at most 25%
check-util          cells, taps and macros over the core at the floorplan       50% to 54%
check-clock         latest and earliest clock arrival per domain on the         80 ps skew,
                    routed tree with extracted parasitics, slow corner          350 ps insertion
check-idle-power    standard-cell power of the final netlist over the idle      15% of full load
                    and full-load windows of the workload, typical corner
check-rc            per-net wire capacitance of the global-route estimate and   median error 8%,
                    of the RC table on the routed lengths, each against the     each figure
                    final extraction
check-margins       routed WNS predicted from placement and post-CTS slack by   30 ps
                    the committed margin table
==================  ==========================================================  ===================

9 Not checked
=============

The testbench leaves out the cases below.

* Counter saturation at 65,535.
* Chains that would pass page 1,023, and configuration values with bits
  set above the register's width, whose handling is not specified.
* The ECC and retry counts of an aborted sub-op in a query answer, which
  are not specified.
* Scan shift, which has its own simulation.
* Batch identifiers above 46, which the block gives out in no run. A
  half has at most 64 credits, so at most 64 of its batches hold
  credits at once, and the block gives out the lowest free identifier.
  That identifier is found a cycle ahead, so a batch that starts on a
  credit just returned can still take identifier 64. Identifiers 65 to
  127 are never used.
