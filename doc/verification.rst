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

The core clock has the period given by ``+period_ns`` (1.111 ns in the
sign-off runs of the 900 MHz grade; the bench's own default is 1.25 ns).
The channel clock runs at 2.008 times that period (2.230 ns at
1.111 ns), 0.4% slower than its nominal 2.222 ns, so that its phase
against the core clock moves through every position during a run, once
in about 370 core cycles. The bench rounds each half period to 1 ps. Both resets are asserted together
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
       the last status written at the locator, or the counter's value. A
       slot beyond its batch's size reads as the slot-pair rules give it:
       tag and count 0 in the pair of the batch's last slot, and status,
       ECC and retry counts 0 once that slot has completed. A pair with no
       slot of the batch keeps the earlier batch's entries, or 0 since
       the core reset.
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
       (21.2 ns at 1.111 ns) of the filling operation's handshake, with
       no other traffic. The 5 channel cycles cover the queue's pointer
       crossing and the channel output register.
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
   * - Time of an entry write
     - The ports do not show when the block writes the map or a status
       entry. The first pair's map entries count as written when the
       batch's first descriptor reaches its port, the second pair's when
       the slot 2 descriptor does. A status entry, and the zeros that the
       last slot of a batch of one or three writes beside it, count as
       written once the parent's completion has left or the identifier
       has been given to another batch. Before that, and for a query
       already accepted when a write happens, only the bits in which the
       old and the new value agree are checked.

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
   * - ``+test=beyond_size``
     - In each half, single operations held at three controllers (and
       beyond their credits, at a fourth) take the identifiers below a
       target, 31 in the north and 52 in the south, so that every later
       batch of the half takes the target. Batches of 4, 1, 4, 3, 2 and 1
       operations with non-zero status then use it in turn on the fourth
       channel. All four slots are queried after each parent completes,
       and for the batches of one and three also while their controller
       holds the completion. The run fails if a batch does not take the
       target identifier.
     - R10

In release 1.4 the runs ``error_query`` and ``beyond_size`` run one
after the other in one simulation, as the design file's entry
``+test=error_query+beyond_size``, because the sign-off command takes
at most 12 runs and release 1.4 adds ``+test=chain_enable``
(section 13). Both keep every check.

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
check was run alone (``signoff run signoff/smolyan_mps.toml --only
mutants -j 4``) with the ``beyond_size`` run in the bench, on the RTL of
release 1.0. It caught 28 of the 30 mutants (93.3%) and 20 of the 20 in
control logic (100%), in 570 s on four threads. Runs s4 and s5, before
``beyond_size``, caught 27 of the 30. The release run of 1.1 (run s6)
caught 28 of 30 and 20 of 20 in both sign-off configurations, on the
RTL and bench of release 1.0 and on the patched copy of release 1.1.

Mutant 6 (``cpl_unit`` line 382, south half, identifier 52, bit 0 of the
entry's last slot stuck at 1) is caught by ``beyond_size``. With it, the
completion of the last slot of a batch of one or three leaves the slot
beyond it with the earlier batch's status, where the interface
specification (section 5.2) requires 0. Put by hand into a copy of
``cpl_unit.v``, it made ``beyond_size`` fail with 6 errors: locators
2d1 and 2d3 (south, identifier 52, slots 1 and 3) read the earlier
batch's status.

The two mutants that survive change the batch table of a completion
unit and are equivalent. They are listed below by their number in the
check's list.

.. list-table::
   :header-rows: 1
   :widths: 8 14 26 52

   * - Mutant
     - Module, line
     - Change
     - Reason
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
because the testbench does not look inside the block. The ten runs were then simulated with monitors on both batch tables. No
batch start or completion reached a table during a sweep, and the
highest identifier given out was 46. A stream of single batches that
held every credit of the north half for about 13,000 core cycles raised
it to 64.

The RTL of release 1.2 gives the check a new draw. In the record run
s8 it caught 28 of the 30 mutants (93.3%) and 19 of the 20 in control
logic (95%), and proved one of the 30 and two of the 20 equivalent.
Three mutants survive the locked testbench. Each sits in an enable term
that another term or a gate covers, so none changes a value at the
ports, and each stands in ``signoff/pending`` with its reason.

.. list-table::
   :header-rows: 1
   :widths: 8 14 26 52

   * - Mutant
     - Module, line
     - Change
     - Reason
   * - 19
     - ``dispatcher``, 461
     - Half 1, free map group 2. The reset term of the group gate's
       enable is stuck at 1.
     - The group gate opens in every cycle that its half's map gate
       opens. Its 16 flops then load their own value whenever the
       group's other terms are 0, so only the clock activity changes.
   * - 27
     - ``cpl_unit``, 395
     - South half, identifier 14. Bit 4 of the sweep address is stuck
       at 0 in the entry's clear match.
     - The same change as mutant 29 of release 1.0. The entry is now
       clocked only through its own gate, whose enable compares the
       whole address, and no batch start or completion reaches the
       table during a sweep, for the reasons given above.
   * - 94
     - ``window_engine``, 322
     - Die 17. The close-all term of the die's flag gate is stuck at 0.
     - A close-all clears the open flag and sets the pending flag of an
       open die, and changes nothing in a die that is neither open nor
       pending. An open or pending die's own terms open the gate, so
       only the clock activity of a closed die changes.

In the record run of release 1.3 (s10) the sign-off command proved
mutant 94 equivalent, so its control draw reads 20 of 20 and mutants 19
and 27 are the two that survive. The proof is held to 39 s of processor
time and took 30.8 s in s10, while in s8 it reached the limit, so the
verdict on mutant 94 follows the load of the machine. The gate enable test of section 12
catches all three. Each was made by
hand in a copy of the RTL, and the locked testbench passed in all 24 runs
of every copy.

Mutant 19 opens the gate of half 1's group 2 in cycles in which no
identifier of the group is handed out or returned. The test fails the
free map group gates in all 24 runs, at 875 to 6,853 samples a run.

Mutant 94 leaves die 17's flag gate closed when a packet to select 0 or
1 is decided while the die is neither open nor pending. The test fails
the die flag gates in the ten runs that decide such a packet then
(``workload``, ``latency``, ``batching``, ``config`` and ``core_reset`` at
seeds 1 and 2), at 3 to 68 samples a run.

Mutant 27 changes the entry's data logic and no enable, so the
simulation passes with it. The proof of the south completion unit
against release 1.1, with the clock gates held open, ends not equivalent
after 11 min 37 s on four processors and names the pending bits of
identifier 14. The north unit is proved equal. The proof is stricter
than the ports: no batch start or completion reaches the table during a
sweep, so the mutant still changes nothing that the block shows, and the
survivors stay in the pending list, with the sign-off count of 28 of 30
in the draw of all mutants.

Mutant 94 was drawn again in release 1.6, on line 323, and survives the
locked testbench (run b3). ``make closed-window`` proves it equivalent.
The window engine and a copy with the close-all term of die 17's flag
gate held at 0 share one decoder, and the outputs of both engines are
compared in every cycle by induction from reset. Both engines power up
in the same state and the reset is low in the first cycle. Every other
input is free in every cycle, the reset and ``scan_en`` included. Each
clock gate is taken as the enable of the registers behind it. The
proof holds each pair of die registers equal, and the window counter
and live flag of die 17 equal while the die is open. It also holds the
decoder's selects to one die in both forms once the decode register has
loaded, and before that holds die 17's window equal too. The decision
reads the selected die's live flag in every cycle, and during a reset
its result is written into the die fields, but a loaded decoder selects
one die, and a closed die gives no append whatever its live flag. The
same target with the term ``open`` held at 0
(``CLOSED_WINDOW_TERM=open``) fails.

7 Queue depths
==============

The main testbench runs the block at its default queue depth of 6. A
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
check-margins       routed WNS predicted from placement and post-CTS slack by   30 ps, table fitted
                    the committed margin table                                  on other builds
gate-shadow         release 1.1's re-gated units beside the block's, outputs    equal outputs
                    compared in all bench runs
gate-enable         each gate enable since release 1.2 against its write        every cycle, proof
                    terms in all bench runs, and the completion units proved    equivalent
                    against the release 1.6 unit with every gate held open,
                    except that each gate without a hold multiplexer behind
                    it is a load enable in the unit under proof
throughput-sweep    the workload run at every core period from 0.900 to         1,000 in every
                    1.300 ns in 2 ps steps, from 1.100 to 1.122 ns and from     run
                    1.240 to 1.260 ns in 1 ps steps, and at seeds 1 to 40 at
                    1.111 and 1.25 ns
cancel-gap          one channel queue six deep of each channel number 0 to 7,   every descriptor
                    with a gap between slots 1 and 2 of a four-slot batch, in   as written
                    the simulator
completion-issue    one completion unit with its input buffers and map writes   issue, refill,
                    that meet stage 1, in the simulator (section 22)            order and map
                                                                                rules
second-discard      the block at 1.111 ns with queues six deep, a second pair   pair dropped
                    waiting at a channel reset
reset-record        the block at 1.111 ns with a four-slot batch half taken     section 15
                    by its channel, across a channel reset alone and a core
                    reset alone (section 15)
table-sweep         the south completion unit with mutant 26 and the north      equal outputs,
                    unit with mutant 2 against ``rtl/``'s, beside the clear     proof complete
                    sweep, by proof (sections 12 and 16)
closed-window       the window engine against a copy without the close-all      equal outputs,
                    term of die 17's flag gate, proved by induction from reset  proof complete
credit-limits       the block at 1.111 ns with every channel's completions      exactly the limit
                    held, at its reset limit and at every legal limit, 4 to     outstanding
                    16 (section 16)
query-rate          runs of 100 status queries and of 100 counter queries       100 cycles a run,
                    back to back with nothing in flight (section 17)            answers as sent
query-start         32 single reads taking identifiers 0 to 31 and 80 status    80 queries in 80
                    queries back to back across their starts, queues six and    cycles, answers
                    two deep (section 17)                                       before or after
error-word-rate     illegal packets or reserved kinds among two-plane pairs     1,000 per 1,000
                    with plane count 2 on every die (section 17)                cycles, every word
core-reset-edge     two blocks at 1.111 and 1.25 ns, a core reset falling       section 18
                    just after a sub-op or a completion is offered, over the
                    whole channel period (section 18)
reset-hold          the block at 1.111 ns, a single after a channel reset of    fill bound,
                    the idle block and at a power-on with core_rst_n            counter 2 at most 9,
                    released first, and aborts at a channel reset of 20 and     hold of 11 + A
                    10 ns (section 19)                                          cycles
error-backlog       the block at 1.111 ns, bursts of 3 to 12 error              stall, resume,
                    descriptors with ``cpl_ready`` held low (section 20)        every word once
abort-scan          the north completion unit, a channel reset with batches     each abort once
                    at chosen identifiers and at every identifier (section      in order, none
                    20)                                                         dropped, hold ends
read-forward        a north and a south completion unit, each status queue      every lane as the
                    held with 1 to 6 words at every read pointer while every    youngest deciding
                    lane of its words is read (section 21)                      word gives it
query-waits         the ingress, both completion units and the egress under     port ready, at
                    free traffic with ``cpl_ready`` high, by bounded proof      most 9 tracker
                    from reset and a cover of the bound (section 23)            entries
cross-read-wait     the block at 1.111 ns, bursts of status queries at one      every answer once,
                    bank with the halves in turn among two-plane pairs, so      port never stopped,
                    that reads toward the bank across wait there (section 24)   20 waits of each kind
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
* Batch identifiers above 52. The ``beyond_size`` run raises the north
  half to 31 and the south half to 52, and no other run goes above 46. A
  half has at most 64 credits, so at most 64 of its batches hold
  credits at once, and the block gives out the lowest free identifier.
  That identifier is found a cycle ahead, so a batch that starts on a
  credit just returned can still take identifier 64. Identifiers 65 to
  127 are never used.

* How the ``beyond_size`` run reaches identifiers 31 and 52 rests on the
  block giving out the lowest free identifier, which the runs show but
  the interface specification does not fix. If that changes, the run
  fails with a message that a batch did not take the target, rather
  than passing without the case.
* A query sent a few cycles before a batch's first descriptor reaches
  its port, which could meet the map write; no run sends one.

10 Release 1.1
==============

The change of release 1.1 was made as a patch of the model and the
testbench, with the RTL patch beside it (``eco/eco1`` in commit 94bf265),
and the ECO's sign-off configuration ran the patched bench on the patched
RTL. From release 1.2 the patches are folded into ``rtl/`` and ``tb/``,
and the testbench of release 1.1 is the locked one: it does not change
while the power recovery of release 1.2 runs, and a check that this
work needs beyond it goes into ``tests/`` with a make target of its
own. The reference model drops a page operation whose parent operation
count is 0 (interface specification, section 3.2). It expects that
operation's error word (section 5.3: kind 10, opcode in [61:59], die
index in [58:53], bit 51 set, parent tag in [8:0], every other bit 0),
and block counter 3 counts it (section 3.4). The model creates no
parent, batch or sub-op for it and closes no open batch.

One run is added, ``+test=zero_count``. It sends:

* four open two-plane batches in both halves (channels 1, 6, 4, 2).
  Behind each come two count-0 operations on that die, one that would
  append or one of opcode 5 or 6 that would close, and then the parent
  that reuses their tag and fills the batch to four slots. That parent
  must complete with count 2 and severity 44.
* an open cache-read chain with a count-0 operation on its next page,
  then the chain's last two pages on the reused tag.
* five count-0 operations back to back on four dies of both halves,
  then two singles on the same tag.
* 1,500 cycles of the mixed stream, in which 35% of parents have one to
  three count-0 operations in front of them on their own tag, on random
  dies and opcodes.

Every error word must match exactly. Counter 3 is read by a status
query and must equal the number of count-0 operations, and so must the
number of error words. The number of sub-op descriptors must equal the
number of legal page operations. The checks of section 2 cover
batching, descriptors and parent completions.

On the release 1.1 RTL all twelve runs pass in the simulator and in
Verilator, and the eleven earlier runs print what they print on release
1.0. ``zero_count`` sent 259 count-0 operations (271 in Verilator), and
259 error words left, with counter 3 reading 259; seeds 2 to 5 pass
too. On the release 1.0 RTL ``zero_count`` fails with 17 errors, in both
simulators (seed 1)::

    ERROR at 368.085 ns: channel 1: descriptor of operation 1
          got      09600587e00808002c6f000000000001
          expected 09600587e00c08002c6f000000000001
    ERROR at 373.105 ns: channel 1: descriptor of no accepted operation: 09700687e02800000000000000000003
    ...
    ERROR at 385.655 ns: channel 1: completion of unknown operation 4
    BENCH FAIL (17 errors)

On release 1.0 the count-0 operation appends to the open batch, which
leaves as three slots instead of four, both count-0 operations go out as
sub-ops, no error word comes, and the parent that reuses the tag never
completes.

Not checked for release 1.1: count-0 operations during a reset or while
the completion port is stopped, and counter 3 at saturation.

11 Release 1.2
==============

Release 1.2 changes no function, and its testbench is release 1.1's,
which does not change while the power work runs. Its finer clock gates
and unit gates are checked beyond the bench by the shadow test,
``make gate-shadow`` (``tests/gate_shadow``), which ``make own-checks``
runs.

The test binds release 1.1's copies of the units whose gating changed
(the window engine, slot store, dispatcher, both completion units,
parent counter and completion egress) beside the block's own units in
the locked testbench. ``tests/gate_shadow/make_reference.py`` generates
the copies from commit 94bf265, with its ECO patch applied, under names
ending in ``_r11``, and the test first checks that the committed copies
still match that commit. Each copy takes the inputs of the block's unit
of the same name and the core clock, and every output of the two is
compared on every core clock edge after the unit's reset is released,
in all twelve bench runs at seeds 1 and 2 in the four-state simulator.
A bit counts as different where the copy's bit is known and the
block's is not the same, an unknown bit included. Two outputs are
compared only where their valid is 1, because release 1.2 lets them
change while it is 0: the window engine's expiry entries, now gated by
channel, and the dispatcher's queue write data, held at 0 toward the
channels that a lane is not for. Every reader of these two takes them
only under their valid.

On the RTL of commit 8d4833c all 169 items pass (seven units in 24
runs, and the check of the copies) in 35 s. Each of the following
one-term drops, made by hand in a copy of the RTL (of release 1.1 for
the first four, of release 1.2 for the rest), fails the unit it breaks
and no other: the flag gate's group term in the window engine, the returned
identifier in the free map's enable, the FIFO reset term of a
completion unit's hold gate (only in the runs with a channel reset),
the slot write term of the slot store's queue gate, the sweep and the
bank valids in the parent counter's unit gate, and the output valid,
the parent valids and the query valid in the egress's unit gate. A
changed copy fails the copy check. With the reset term dropped from the
egress's busy gate and unit gate enables, the bench still passes in the
run ``first_access`` at seed 1, and the shadow test fails the egress
there at 575 samples.

Release 1.8 takes a status query in every cycle, and the copies take
that change as ``tests/gate_shadow/lookup_entry.patch`` (each completion
unit's second lookup entry, and the egress's eight-entry tracker, which
gives an answer to the oldest waiting entry of its stream) and
``tests/gate_shadow/error_first.patch`` (the port arbiter, which serves
error words and answers ahead of parent completions). Without them the
test passed 143 of 171 items on that RTL, and with them it passes 171 of
171 (run ``tgate``). A copy whose lookup entry gate loses its take term
fails the north unit and the parent counter in both ``error_query``
runs (167 of 171).

Release 1.9 gives status reads queues of their own (commit afab13c),
and the copies take the completion unit's and the egress's sections of
that commit as ``tests/gate_shadow/status_read.patch``. These are the
read queues with the banks' first turn and forwarding from the status
queue, the read channel between the units, the 41-bit status queue
word and the twelve-entry tracker. The hunks of the status queue
entries fit release 1.7's entries, which leave out the unit's half bit,
so the completion unit's copy also takes
``tests/gate_enable/half_bit.patch``, which changes no output. The
monitor connects the read channel inputs of both copies to the block's
units and compares ``cross_read_valid``, ``cross_read_data`` (under its
valid) and ``peer_read_ready``. On the RTL of commit afab13c, with the
locked testbench of commit 62deaaa, the test without the change passed
123 of 171 items, because both completion units failed every run. With
it the test passes 171 of 171 (run ``g_final``). The egress copy with
eight entries had passed every run, since no run holds eight queries
in the tracker at once. Section 12.2 gives the faulty copies that fail
the test.

Release 1.9 also replaces each completion unit's lookup register and
second entry with a lookup queue of four entries (commit 472e8f7), and
the completion unit's copy takes that commit's section as
``tests/gate_shadow/lookup_queue.patch``, after ``status_read.patch``,
whose unit its hunks fit. The unit's ports do not change, so the
monitor connects and compares what it did before. On the RTL of commit
472e8f7 the test passes 171 of 171 items with the change, and it also
passed 171 of 171 without it, because no run holds two lookups in a
unit at once. The queue and the register with its second entry first
differ in lookup ready, which falls in neither while fewer than two
lookups wait. Section 12.3 gives the results and the faulty copies.

Not seen by the test: a difference inside a unit that never reaches its
outputs in these runs, outputs whose reference value is still unknown,
a gate enable that arrives too late or a glitch (the simulation has no
delays; timing covers these), and scan shift, which the scan check
covers on the netlist.

12 Gate enable test
===================

The gate enable test, ``make gate-enable`` (``tests/gate_enable``),
which ``make own-checks`` runs, checks each of the 604 clock gates that
release 1.2 added, the 274 that release 1.7 added, the 12 tracker field
gates that release 1.8 added, and the 24 read queue entry gates, 12
tracker field gates and 8 lookup queue entry gates that release 1.9
added. For every gate it forms, from the block's registered
signals, the OR of the terms that ask for a write of the registers
behind it, as sections 7 and 12.2 of the specification describe them. It
compares this with the gate's enable at every rising core clock edge
from the first core reset on, in all twelve bench runs at seeds 1 and 2
in the four-state simulator. A kind fails in a run when a gate is open
while no term asks, closed while a term asks, or unknown while its
terms are known. The terms are written from the meaning of each write,
as the table shows.

=========================  ======  ==============================================
Gates                      Number  Terms
=========================  ======  ==============================================
die batch fields           64      reset, a page operation decided on the die
die flags and counter      64      reset, a page operation decided on the die, a
                                   packet to select 0 or 1, the die's open flag,
                                   its pending flag
channel expiry entries     8       a die of the channel that may expire, open
                                   with its window run out or pending, and
                                   neither decided on nor closed in the cycle
ready list entry           192     the entry is among the places written in the
                                   cycle, counted from the write pointer
free map group             16      reset, a batch at a ready list head of the
                                   half with the next identifier in the group,
                                   an identifier of the group returned
completion table entry     256     the sweep at the entry's row modulo 128, the
                                   allocation of the entry, a completion of a
                                   pending slot of the entry leaving stage 1
unit gate                  4       every gate below it (69, 69, 17 and 52
                                   gates) and the registers it clocks directly
ingress buffer entry       6       a query or error word pushed while its
                                   buffer's write pointer is at the entry
                                   (release 1.7)
completion table           256     the allocation of the entry, unless the sweep
allocation                         is at its row (release 1.7)
query tracker field        36      allocation fields: the entry's allocation;
                                   map part: a map answer for the entry;
                                   status part: the allocation or a status
                                   answer for the entry (release 1.7, eight
                                   entries from release 1.8, twelve from
                                   release 1.9)
read queue entry           24      a status lookup leaving stage 2 for the
                                   queue's bank while the queue's write
                                   pointer, counted by the monitor, is at the
                                   entry (release 1.9)
lookup queue entry         8       a lookup taken at the unit's lookup port
                                   while the queue's write pointer, counted by
                                   the monitor, is at the entry (release 1.9)
=========================  ======  ==============================================

Every identifier handed out must fall under the hand-out term. A count
of the gates and register blocks on each unit clock guards the unit
gates' lists, and every gate must be seen open and closed over the 24
runs. The bench allocates batch identifiers 0 to 51 of each half and
no higher (section 9), so of the table allocation gates only those 104
must be seen open. The sweep opens every table entry gate. No run sends
a status query to an odd identifier of the south half, so the south
unit's read queue toward bank 1 is never written, and of the read queue
entry gates only the other 18 must be seen open.

From release 1.8 the tracker has eight entries and an answer's tag names
its stream, {bank, half}, rather than the entry. The monitor keeps each
entry's waiting flags and stream from the query port and takes an
answer as being for the first waiting entry of its stream from the head,
so the map and status terms do not come from the tracker's own match.
The proof's reference takes the unit's part of ``lookup_entry.patch``,
and the unit's count includes its second lookup entry gate. On that RTL
the test passes 259 of 259 items (run ``tgate``). A copy whose map gates
open for every entry of the answer's stream, waiting or not, fails the
tracker fields in both ``error_query`` runs (325 openings with no term),
and a copy whose held lookup loads the wrong entry fails both proofs.

From release 1.9 the tracker has twelve entries, whose pointers wrap
from 11 to 0, and each completion unit has a read queue of six entries
toward each bank, each entry with its own gate and no hold multiplexer.
The monitor counts each queue's write pointer from the pushes since the
last core reset, rather than reading it from the queue. The unit gate
terms take the 12 read queue entry gates of each unit and the tracker
field gates of entries 8 to 11, and the unit's count lists 20 gate
instances. The proof's reference takes the unit's part of
``status_read.patch``, and the read queue entries are load enables in
both designs (section 12.1). Section 12.2 gives the results.

Commit 472e8f7 replaces each completion unit's lookup register and
second entry, and their two gates, with a lookup queue of four entries,
each with its own gate and no hold multiplexer. The monitor counts the
queue's write pointer from the lookups taken at the unit's port since
the last core reset. The unit gate terms take the four lookup queue
entry gates of each unit in place of the two removed gates, and the
unit's count lists 19 gate instances, since the four entries are one
instance in the source. The proof's reference takes
``tests/gate_shadow/lookup_queue.patch``, and the lookup queue entries
are load enables in both designs (section 12.1). Section 12.3 gives the
results.

Each completion unit is also proved against release 1.1's copy, one
proof for each half, with every clock gate held open. Every register is
then clocked in every cycle, so the proof shows that its data logic is
release 1.1's. Both proofs start from four cycles of the core and FIFO
resets with scan held off. With the gates kept, the proof did not
decide within 7 minutes, so the gates are left to the simulation.

From release 1.6 the reference of both proofs is the release 1.6
completion unit with every gate held open (a fixed copy in
``tests/gate_shadow/reference``), since its input buffers hold the pop
request high where release 1.1's slot held it low, and the shadow test
runs the same copy with the unit gate and the table entry gates held
open. Both tests were seen to fail on faulty copies of the new unit,
except that a wrong enable on a buffer's second entry gate passes the
gate enable test and fails only the shadow test. With this reference
the south proof still fails on mutant 26 (release 1.5's 27). With
``tests/table_sweep/mutant_26.patch`` applied to a copy of ``rtl/``
given as ``GATE_ENABLE_RTL``, ``make gate-enable`` ends with 181 of 182
items and ``proof.cpl_unit_half1`` not equivalent (run k1). In record run s17
the shadow test passes 171 of 171 items and the gate enable test 182 of
182.

On the RTL of release 1.2 all 181 items pass in 62 s on four
processors. Each surviving mutant of section 6 fails the test. A copy
with the egress's output gate moved off the unit clock fails its count,
and one that hands out identifiers with no batch at a head fails the
free map groups. Not seen by the test: a lost write whose enable is
right (the shadow test covers outputs), enable timing, glitches, the
gates that release 1.1 had, and scan shift. The test runs in the
four-state simulator only, not in the sign-off command's Verilator.

Mutant 26 changes only the data logic of the south unit's table entry
14, whose clear match then also takes sweep addresses 30 and 158. The
entry's own gate compares the whole address, so the changed match
decides only in a cycle in which the sweep meets an allocation of the
entry or a completion that clears it. The release 1.6 reference leaves
the sweep inputs of the unit proof free, and with the mutant copy of
``tests/table_sweep/mutant_26.patch`` the south proof ends not
equivalent, with the sweep at address 30 and the entry allocated. That
case lies outside the unit's use, since the block starts no batch and
issues no completion while the sweep runs.

``make table-sweep`` (``tests/table_sweep``) decides the mutant on the
unit's use. Two copies of the south unit, one from ``rtl/`` and one
from the folder under proof (by default ``rtl/`` with the patch), each
stand with the parent counter's clear sweep and the block's two reset
synchronizers (``table_sweep_harness.v``) and form a sequential miter
of every output. The clock gates keep their latches, every macro is
cut at its pins (its inputs compared, its outputs shared), and both
copies start from zeros with scan held off. Every input of the unit is
free at every step but the batch start, which is held low while the
sweep runs, because the core reset empties the front end and the
command port is not ready until the sweep ends (*Smolyan-MPS interface
specification*, sections 6.8 and 6.10). Signal correspondence in the
open ABC tool merges the registers that agree, and property directed
reachability must then prove the miter's output 0 in every reachable
state. The equivalence checker left the same pair undecided (exit 2 after
10 min 30 s), so the open tools take this step.

The results are given in the table below, with the proof's time on one
processor. Building the miter takes about 20 s more, and ``rtl/``
against itself passes in 2 s.

===========================================  ===================================  ============
Unit under proof                             Result                               Time
===========================================  ===================================  ============
mutant 26                                    equivalent                           410 s
mutant 26, batch start free during the       not equivalent at frame 65, about    348 s
sweep (``TABLE_SWEEP_FRONT_END=0``)          32 core cycles
map row with bit 4 of the sweep address at   not equivalent at frame 35           3 s
0, both units
===========================================  ===================================  ============

The proof covers one unit. That the block starts no batch while the
sweep runs rests on the reset and the command port as stated above.
The table gives release 1.6's check. Release 1.7 changed the check as
section 16 describes.

12.1 Registers loaded by their gate alone
-----------------------------------------

From release 1.7 some register banks have no hold multiplexer: their
gate opens only in cycles that write them, so the gate alone loads them
(*Smolyan-MPS block specification*, section 7). A gate held open would load
such a bank in every cycle. The unit proof holds every gate open, so
the unit under proof is now a copy of the completion unit in which each
listed gate becomes a load enable on the register blocks that it
clocks, with that gate's own enable from the RTL under test, which is
the term under check. ``tests/gate_shadow/make_reference.py
--load-gate`` makes the copy, and it was seen to fail on a name that
matches no gate and on a group gate whose clock drives the entry gates
below it. The
reference stays the release 1.6 unit, a fixed copy, whose hold
multiplexers give the load terms of the same registers, so no load term
of the reference is taken from the RTL under test and a wrong enable
shows as a difference. Every other gate of both designs stays held
open. Each bank is one line of ``GATE_ENABLE_LOAD_GATES``
(``UNIT:LABEL.INSTANCE``, the gate instance within its generate block).

The read queue entries of release 1.9 have no hold multiplexer in the
reference either, since the reference takes them from
``status_read.patch``. With their gates held open both designs would
load every lookup into every entry and agree whatever the enables, so
each read queue entry gate is a load enable in both designs: in the
unit under proof with the term of the RTL under test, and in the
reference (``GATE_ENABLE_REFERENCE_LOAD_GATES``) with the term of the
patch, which stays fixed in the test. The lookup queue entries of
commit 472e8f7 are treated in the same way, with the reference's term
from ``lookup_queue.patch``.

The proof's reference also takes release 1.7's half bit change
(``tests/gate_enable/half_bit.patch``), since the status and update
queue entries no longer store the unit's half. Without it the registers
of the two designs do not pair, and both proofs ended undecided at the
900 s budget.

The shadow test's copies are release 1.1's units and release 1.6's
completion unit, with their hold multiplexers, so a hold-less bank of the block is compared
against the release's load terms with no change to the copies. From
release 1.7 a core reset leaves the batch fields of every die open,
because they load the write-back bus in the reset cycles (*Smolyan-MPS
block specification*, section 6.3). On the release 1.7 RTL the shadow test
failed the window engine in the runs ``core_reset`` and
``first_access`` at both seeds (98, 114, 2 and 2 samples), all of them
in ``close_old_entry`` while its valid was 0, where the block carries
the count of a die that has not been decided on since the reset. The
window engine's copy therefore takes ``tests/gate_shadow/reset_fields.patch``,
under which those fields load unknown values in a reset cycle, so that
no output bit formed from a field not written since the reset is
compared. In ``core_reset`` at seed 1 the unknown reference samples of
``close_old_entry`` rise from 681 to 1,091, and no valid output has an
unknown reference bit.

The table gives the banks of release 1.7, with the read queue and
lookup queue entries of release 1.9, and the checks that cover each.

==============================  =====  ============================  ==========  ===============
Bank                            Gates  Enable against write terms    Unit proof  Shadow copy
==============================  =====  ============================  ==========  ===============
die batch fields                64     die batch fields              none        release 1.1
ingress query and error         6      ingress buffer entry          none        none
buffer entries
completion table pending mask   256    completion table entry        both units  release 1.6
completion table batch size     256    completion table allocation   both units  release 1.6
and channel
query tracker fields            36     query tracker field           none        release 1.1
read queue entries              24     read queue entry              both units  release 1.6
lookup queue entries            8      lookup queue entry            both units  release 1.6
==============================  =====  ============================  ==========  ===============

Both tests were run on the RTL of this release (commit aa258aa, the
front end's and the completion path's area measures merged) and on
copies of its ``rtl/`` with one change each, given as
``GATE_ENABLE_RTL`` and as the shadow test's ``RTL_FILES``, on three
processors (runs ``ev_*``). The copies with a wrong enable term start from the second
row, so that the proof fails on the wrong term alone. The results are
given in the table below, with the items passed and the time.

=================================  ====================================  ======================
RTL                                Gate enable test                      Shadow test
=================================  ====================================  ======================
area measures merged (aa258aa)     257 of 259, 148 s; both proofs not    171 of 171, 61 s
                                   equivalent (see below)
allocation gates opened only       259 of 259, 97 s; both proofs         171 of 171, 72 s
without a sweep at the entry       equivalent
(the release's term, 09198c0)
die 5's field gate also opens on   239 of 259: die batch fields fail in  151 of 171: window
a decision for die 6               18 runs                               engine in 18 runs
die 5's field gate without the     221 of 259: die batch fields in 20    153 of 171: window
decision term                      runs, expiry entries in 16            engine in 18 runs
entry 5's allocation gate also     234 of 259: table allocation in 23    135 of 171: completion
opens on the allocation of         runs; both proofs not equivalent at   units in 36 runs
entry 6                            frame 25 (26 s each)
entry 5's allocation gate never    233 of 259: table allocation in 23    134 of 171: completion
opens                              runs; both proofs not equivalent at   units in 36 runs,
                                   frame 43 (25 s each)                  egress in 1
entry 5's entry gate also opens    table entries fail in 22 runs; the    137 of 171: completion
on the allocation of entry 6       north proof was stopped undecided     units in 34 runs
                                   after 7 minutes
entry 5's entry gate without its   235 of 258: table entries in 22       137 of 171: completion
clear term                         runs; north proof not equivalent at   units in 34 runs
                                   frame 494 (710 s), south not run
ingress query entry 0's gate also  249 of 257: ingress buffer entries    not compared
opens on an error push             in 8 runs (proofs not run)
tracker entry 1's map gate         255 of 257: tracker fields in the 2   169 of 171: egress in
without lane 1's map answers       ``error_query`` runs (proofs not      the same 2 runs
                                   run)
=================================  ====================================  ======================

On the merged area measures both proofs ended not equivalent: the batch
size and channel of table entry 0 load on an allocation of the entry in
a cycle in which the clear sweep is at its row, where release 1.6's
hold multiplexer gave the sweep priority and kept them. The case lies
outside the unit's use, because the block starts no batch while the
sweep runs, as for mutant 26 above, and the bench never meets it. The
RTL of the release therefore opens the allocation gate only while the
sweep is not at the entry, which keeps release 1.6's priority (commit
09198c0, *Smolyan-MPS block specification*, section 7), and both tests
pass whole on it (second row; on the release's main line, run ``lead``,
the shadow test passed 171 of 171 and the gate enable test 259 of 259
on four processors).

The ingress buffer entries are checked only against their terms in the
simulation, since no unit proof or shadow copy holds the command
ingress. The die fields and the tracker fields are checked by the
simulation and the shadow test but not proved, since only the
completion unit has a unit proof. A proof of each such unit against its
release 1.6 copy, with the listed gates as load enables, would close
this.

12.2 Read path of release 1.9
-----------------------------

Both tests were run on the RTL of commit afab13c, with the locked
testbench of commit 62deaaa, and on copies of its ``rtl/`` with one
change each, given as ``GATE_ENABLE_RTL`` and as the shadow test's
``RTL_FILES``, one run at a time on four processors (runs ``g_base``,
``ge_base``, ``g_final``, ``ge_*`` and ``gs_*``). The first row gives the tests as they stood
before release 1.9's changes. The patches of the two faulty copies
of the read path are kept in ``tests/gate_enable``. The results are
given in the table below, with the items passed and the time.

=================================  ====================================  ======================
RTL                                Gate enable test                      Shadow test
=================================  ====================================  ======================
afab13c, tests of release 1.8      252 of 259, 59 s: unit count (20      123 of 171, 71 s: both
                                   instances against 19), tracker        completion units in all
                                   fields in 4 runs, both proofs         24 runs
                                   refused for the width of
                                   ``cross_data``
afab13c                            284 of 284, 71 s; both proofs         171 of 171, 59 s
                                   equivalent
north read queue entry 2 toward    280 of 284, 108 s: read queue         169 of 171, 49 s: north
bank 1 opens on every push but     entries in both ``error_query`` runs  unit in both
its own                            (30 openings with no term, 6          ``error_query`` runs
(``read_entry_pointer.patch``)     closings with a term), their
                                   coverage, north proof not equivalent
tracker entry 10's map gate        282 of 284, 67 s: tracker fields in   169 of 171, 56 s:
without lane 1's map answers       both ``error_query`` runs             egress in the same 2
(``tracker_lane.patch``)                                                 runs
mutant 2, north entry 58's sweep   258 of 284, 135 s: table entries in   not run
match with bit 2 inverted          all 24 runs, their coverage, north
                                   proof not equivalent
mutant 96, north entry 71's        235 of 284, 109 s: table entries and  not run
allocation match inverted          table allocation in all 24 runs,
                                   north proof not equivalent
mutant 20, reset term of half 1's  259 of 284, 76 s: free map groups in  not run
free map group 2 gate stuck at 1   all 24 runs, their coverage
north lookup entry gate without    not run                               167 of 171, 56 s: north
its take term (section 11)                                               unit and parent counter
                                                                         in both ``error_query``
                                                                         runs
=================================  ====================================  ======================

Only the two ``error_query`` runs send status reads, 80 each. A monitor
outside the tests counted them at seeds 1 and 2: 6 go to the north
unit's read queue toward bank 0, 36 to its queue toward bank 1 and 38
to the south unit's queue toward bank 0, and none takes its lane from
the status queue. The tests therefore do not reach the forwarding from
the status queue or the south unit's queue toward bank 1, and each of
the six entries of the north queue toward bank 0 is written once a
run. The egress copy with eight tracker entries passed every run, so no
run holds eight queries in the tracker at once, and a full tracker of
twelve is not reached. The status and update queue entry gates, which
have no hold multiplexer either, are checked only within the unit gate
terms and through the shadow test's outputs, as before.

12.3 Lookup queue of release 1.9
--------------------------------

Both tests were run on the RTL of commit 472e8f7, with the locked
testbench of commit 62deaaa, and on copies of its ``rtl/`` with one
change each, given as ``GATE_ENABLE_RTL`` and as the shadow test's
``RTL_FILES``, one run at a time on four processors (runs ``q_*``). The
first row gives the tests as they stood after section 12.2, and the
last row gives the tests of this section on the RTL before commit
472e8f7. The patches of the two faulty copies are kept in
``tests/gate_enable``. The results are given in the table below, with
the items passed and the time.

=================================  ====================================  ======================
RTL                                Gate enable test                      Shadow test
=================================  ====================================  ======================
472e8f7, tests of section 12.2     6 of 34, 78 s: unit count (19         171 of 171, 58 s
                                   instances against 20), no verdict in
                                   any run, since the monitor names the
                                   removed gates, coverage, both proofs
                                   not equivalent
472e8f7                            309 of 309, 68 s; both proofs         171 of 171, 45 s
                                   equivalent
north lookup queue entry 2 opens   304 of 309, 80 s: lookup queue        169 of 171, 69 s: north
on every take but its own          entries in both ``error_query`` runs  unit in both
(``lookup_entry_pointer.patch``)   (23 openings with no term, 7          ``error_query`` runs
                                   closings with a term), their
                                   coverage (5 of 8 seen open), read
                                   queue entry coverage (14 of 18),
                                   north proof not equivalent
north lookup queue entry 2 opens   304 of 309, 73 s: lookup queue        171 of 171, 55 s
while the write pointer is at it,  entries (2,918 openings with no
with or without a take             term) and unit gates (2,566 and
(``lookup_entry_idle.patch``)      2,567 closings with a term) in both
                                   ``error_query`` runs, north proof
                                   not equivalent
afab13c, lookup register and       5 of 34, 5 s: unit count (20          171 of 171, 47 s
second entry                       instances against 19), no run
                                   compiles, the unit under proof is
                                   not made, so neither proof runs
=================================  ====================================  ======================

The first faulty copy loses lookups, and the bench fails it too, with
53 errors in each ``error_query`` run. The second copy only opens a
gate more often than needed. Its entry is written again before it is
read, so the shadow test cannot see it, while the gate enable test
fails it in the lookup queue entries, in the unit gate, whose enable
has no term for an entry gate that opens without a take, and in the
north proof, where the entry's load enable differs from the
reference's.

Only the two ``error_query`` runs send lookups, 42 to the north unit
and 38 to the south unit. A monitor outside the tests read each unit's
queue count at seeds 1 and 2. The queue never held more than one
lookup, and every lookup issued in the cycle after it was taken, so
lookup ready never fell and each entry was written nine to eleven
times a run into an empty queue. The tests therefore do not reach a queue
holding two to four lookups, a full queue, or a take in a cycle in
which the head issues while other lookups wait. For the same reason
the shadow test passes the RTL before commit 472e8f7 against the new
reference (last row), and the change of its reference shows in none
of these runs.

12.4 Stage 1 without the map write stall
----------------------------------------

Commit e803b88 takes the stall on a map write out of stage 1 of the
completion unit, and stage 2 takes the lane of the written pair from the
registered write data behind a gate of its own. Both tests take that
change as ``tests/gate_shadow/stage1_map.patch``, applied after
``lookup_queue.patch``, and the gate enable test counts 20 gate
instances in the unit and adds the new gate's enable to the unit gate's
terms. Both tests were run on the RTL of commit e07e8a0 and on release
1.9's ``rtl/`` (commit 2492866), one run at a time on four processors.
The results are given in the table below, with the items passed and the
time.

=================================  ====================================  ======================
RTL                                Gate enable test                      Shadow test
=================================  ====================================  ======================
e07e8a0                            309 of 309, 90 s; both proofs         171 of 171, 51 s
                                   equivalent
2492866 (release 1.9)              6 of 34, 45 s: unit count (19         171 of 171, 46 s
                                   instances against 20), no verdict in
                                   any run, since the monitor names the
                                   new gate, both proofs not equivalent
=================================  ====================================  ======================

The shadow test passes release 1.9's RTL against the new reference, so
no run of the locked testbench shows a map write meeting stage 1 on its
identifier in a way that changes an output. The completion issue test
(section 22) covers the change. With every gate held open, the proof
does not judge the enable of the new gate, since its register loads the
same value in both designs and is read only in the cycle after a load.
A copy of ``rtl/`` whose new gate loads the lane for lookups alone
(``tests/completion_issue/map_lane_gate.patch``) passes the gate enable
test (309 of 309, both proofs equivalent) and the shadow test (171 of
171), and fails the completion issue test with 41 wrong counter updates.

13 Release 1.4
==============

Release 1.4 adds the cache chain enable, configuration select 3
(*Smolyan-MPS interface specification*, sections 3.3 and 6.1 to 6.3).
The model, the scoreboard and the testbench stood in ``eco/eco2`` as
patches of release 1.3's, and make applied them to a copy together with
the RTL patch. Release 1.5 folded them into ``tb/``. They were written from the specification and the text of
the change, not from the RTL.

The model holds the register, which a core reset sets to 1 and a
channel reset leaves. It takes select 3 as legal only at index 0 with
a value field of 0 or 1, and with the register at 0 it applies the
multi-plane rule alone. The scoreboard records the batch size in which
each operation left, so that the directed cases compare it with sizes
written by hand and a model that ignored the register could not hide a
wrong RTL. Random traffic sends select 3 packets of value 0 and 1 in
every random run but ``workload``, whose traffic stays that of release
1.3, since it gives the throughput figure and the activity of the power
figure. Its log is line for line that of release 1.3.

The new run ``+test=chain_enable`` holds the cases below, each also
alone with ``+case=NAME``. Every step also checks that its commands
were accepted in consecutive cycles, so that a select 3 packet neither
holds the port nor stands anywhere but in the cycle between its
operations.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Case
     - Checks
   * - ``first``
     - Chaining off as the first command. Next pages of one die leave
       singly, for both opcodes and both halves, while multi-plane pairs
       and fours still batch. A next page, then a second plane, leaves as
       1, 2, 2 (release 1.3 gives 2, 2, 1).
   * - ``between``
     - The packet in the cycle before and in the cycle after the second
       page of a chain, turning chaining off and on, for both opcodes.
   * - ``open``
     - Chaining turned off with a chain open in a window of 200: nothing
       leaves for 60 cycles, and the next page closes the chain. A chain
       of three with a fourth page refused, a read closing a chain, off
       and on again before the next page (which appends), neither value
       closing a multi-plane batch, a lone cache operation taking a
       second plane, a chain closed by its window, and a plane count of
       1 with chaining off.
   * - ``illegal``
     - At each register value: indexes 1 to 63, values 2, 3, 0xFFFE,
       0xFFFF and random ones, every bit of [15:1] alone and with bit 0
       set, random index with random value, and selects 4 to 7 at index
       0. Each gives its error word, and a chain afterwards shows the
       register unchanged. Illegal packets inside an open chain change
       nothing. Counter 3 rises by exactly the 261 illegal packets.
   * - ``port``
     - 48 packets back to back, then packets alternating with
       operations.
   * - ``traffic``
     - Chaining off and on again in mid-traffic, dense and mixed, and
       at random.
   * - ``core_reset``
     - A core reset in mid-traffic with the register at 0. Chains that
       wait at the port are taken at the first ``cmd_ready`` and leave as
       batches of four.
   * - ``chan_reset``
     - A channel reset in mid-traffic with the register at 0. A command
       is taken in the first core cycle after the release, chains then
       leave singly, and chaining can be turned on again.

The run ``config`` sends 24 select 3 packets, legal and illegal, in
mid-traffic, and select 3 joins its mixed stream that must run at one
command per cycle. The run ``core_reset`` turns chaining off before the
core reset of its reset-value step, and its chains of four on all eight
channels must leave as batches of four.

One outcome of release 1.3's bench changes: a packet to select 3 at
index 0 with value 0 or 1 was a configuration error in the model and is
now a legal write. Only ``config`` could send one, and at seed 1 it did
not.

Each new check was seen to fail. With release 1.3's RTL, ``chain_enable``
fails, as does each of its cases alone, and so do ``batching``,
``config``, ``credit``, ``core_reset``, ``chan_reset``,
``first_access`` and ``zero_count`` through their random packets. With
release 1.3's RTL and model together, the hand-written sizes still fail
every case but ``traffic`` and ``core_reset``. Copies of the release 1.4
RTL with a fault each failed as listed below.

==========================================  ==========================
Fault in the copy                           Fails
==========================================  ==========================
index ignored                               ``illegal``, ``config``
only value bits [7:0] decoded               ``illegal``
select 3 holds the port                     ``port``, ``config``
select 3 closes every batch                 ``open``
register takes effect a cycle late          ``between``
register not reset by a core reset          ``core_reset``
register set by a channel reset             ``chan_reset``,
                                            ``first_access``
lone cache operation closed at plane        ``open``
count 1
==========================================  ==========================

On the release 1.4 RTL, with ``signoff run --only
design,bench,coverage,mutants``, every run passed in the simulator of
the sign-off command and in the four-state simulator, coverage was
99.895% of lines and 98.301% of branches (as in release 1.3; the line
not covered is the default arm of the configuration write), and the
mutant check caught 28 of 30 and 20 of 20 in control. The survivors
are mutants 19 and 27 of section 6. No drawn mutant touched the
changed lines, so the faulty copies above stand in for mutants of the
change.

A weakness found while the bench was written, and not of the change:
the mixed-kinds rate check of ``config`` reads 999, and once 998, per
1,000 cycles at some seeds. Over seeds 1 to 30 it failed at seeds 11 and
19 with release 1.3's bench and at seeds 7, 12, 15 and 22 with release
1.4's. The stalls come from ``cmd_ingress`` finding no slot write queue
room, and a select 3 packet stood among the commands before them only
at seed 7. The sign-off command runs seed 1, which passes. The check is
left as it is and listed here.

14 Release 1.5
==============

Release 1.5 is the 900 MHz grade. Its testbench is release 1.4's, now
in ``tb/``, and every sign-off run gives it ``+period_ns=1.111``. The
throughput target must hold at every phase of the two clocks, and the
workload run at one period samples only the phases that its clocks
pass through. The own test ``make throughput-sweep`` therefore builds
the bench once in Verilator, as the sign-off command does, and runs
``+test=workload`` at every core period from 1.100 to 1.122 ns and from
1.240 to 1.260 ns in 1 ps steps, four runs at a time. The bench rounds
each half period to 1 ps and sets the channel period to 2.008 core
periods, so each step moves the edges of the two clocks against each
other. A period fails when either figure of the run (the mixed stream
and the two-plane batches of one half) is under 1,000, when a figure is
missing, when the run does not end with ``BENCH PASS`` or when it runs
past 60 s. A failed build fails every period.

The simulator's own compiled build takes the bench's random draws in
another order, since the bench draws several numbers among the
arguments of one call and the language leaves their order open. It ran
another stimulus and read 1,000 at 1.05 and 1.2 ns where Verilator
reads 995 and 999, so the sweep stays in Verilator.

On release 1.4's RTL, with queues four deep, the sweep failed 14 of its
44 periods, every one on the two-plane batches of one half. The table
gives the failing periods by figure.
It also failed on a bench that does not build and on a run time limit
of 1 s.

=================  ===============================================
Two-plane batches  Periods (ns)
of one half
=================  ===============================================
995                1.120
997                1.111, 1.115, 1.117, 1.240, 1.247
998                1.109, 1.245, 1.257, 1.259
999                1.102, 1.121, 1.254, 1.258
=================  ===============================================

At the other 30 periods it read 1,000, and the mixed stream read 1,000
at every period. With queues six deep (run t1) the sweep passes all 44
periods.

Run t1 also swept 0.900 to 1.300 ns in 2 ps steps, outside the test. At
depth 6 the two-plane batches of one half read 996 to 999 at 8 of the
201 periods, 0.924, 0.996, 1.018, 1.044, 1.128, 1.162, 1.202 and
1.284 ns, each with a channel at 15 or 16 of its 16 credits. These
misses are open (design review, row V1). No run holds one phase of the
two clocks, since the bench has no phase offset (row V5).

A two-state start with every register random, in either simulator,
fires the design's assertions at the first clock edge when a reset
synchronizer starts at 1, because the assertions are gated by the
synchronized reset, which is then high until that edge. In 132 runs
of the simulator (12 tests, one four-state and ten random starts each)
and in 84 Verilator runs, every log was otherwise line for line that
of the same test from a zero or unknown start, and the workload run's
port traces from three random starts equalled the four-state run's
wherever a value was known. The sign-off command starts from zero, and
the four-state simulator from unknown, so neither shows these
assertion lines.

With queues six deep two mutants survive the locked testbench for the
first time (record run s15). Mutant 21 keeps a dispatcher's second pair
from being dropped while its channel is blocked, and mutant 112 lets a
channel queue's cancel load act at any gap inside a batch, outside the
stale drain after a core reset. Both change what the ports see, but the
bench no longer reaches either case at 1.111 ns: the targeted case of
``chan_reset`` fills a queue of four, so a six-deep queue takes the
whole batch and no second pair waits, and no run leaves a gap inside a
batch (none in 78 runs at seeds 1 to 3 and periods from 1.0 to 2.0 ns).
With queues four deep the bench catches both. The bench's own
``chan_reset`` run catches mutant 21 at 1.0 and 2.0 ns, seed 1, and
``make cancel-gap``, a unit bench of one queue of each channel number,
catches mutant 112.
Mutant 21 has no catching test at the sign-off period, and the loss of
the targeted case's reach at depth 6 is a weakness of the locked bench
that is listed, not mended.

15 Reset record test
====================

``make reset-record`` runs ``tests/reset_record`` on the whole block at
1.111 ns, with queues six deep and the channel clock at 2.230 ns. Its
expectations come from *Smolyan-MPS interface specification* alone,
and it reads the ports only. The controller of channel 2 takes slots 0
and 1 of a four-slot batch and no more, so slot 2 waits at the port.
Five singles (three in case B) are held at channel 3 before it, so the
batch takes a nonzero identifier (5, and 3 in case B). Case A then
gives a channel reset alone and, once the aborts are done, a core reset
alone. Case B gives a core reset alone on the same case. Each reset is
asserted 0.2 ns after a clock edge and released between edges, with
held sub-ops at channels 2 and 3. The bench ends with a third core
reset with nothing outstanding.

The checks and the sections of the interface specification that they
rest on are listed below.

=================================  ==========  ==========================================================
Check                              Section     Expected at the ports
=================================  ==========  ==========================================================
a_case_reached, b_case_reached     4.1         slots 0 and 1 taken, one nonzero identifier, size 4, slot
                                               2 waiting
a_channel_reset_aborts             6.9, 5.1    the batch's parent and the five held singles complete
                                               once with severity FF
a_no_cancel_after_channel_reset    6.9         no cancelled descriptor on any channel, nothing on
                                               channel 2
a_first_after_channel_reset        6.10        a single sent in the first core cycle after the release
                                               is taken at once and reaches channel 3 as written
a_first_after_core_reset,          6.10        a command held at the port is taken at the first edge
b_first_after_core_reset                       with ``cmd_ready`` high after the clear sweep
a_no_cancel_after_core_reset       6.8, 4.2    no cancelled descriptor, since the channel reset left the
                                               controller holding no batch
a_credits, b_credits               3.3, 6.4    16 sub-ops of four new batches leave with no completion
                                               returned, and a single waits for a returned credit
a_fill_stale_holds,                6.8         channel 3 sends nothing until its stale completions (1
a_fill_stale_ends,                             in case A, 3 in case B) are returned, then its new
b_fill_stale_holds,                            single
b_fill_stale_ends
b_cancelled_slots                  6.8, 4.1    exactly two descriptors, cancelled slots 2 and 3 of the
                                               batch, size field 3, every other bit 0
b_no_other_cancel                  6.8         no cancelled descriptor on another channel
b_drain_holds                      6.8         three of the four stale completions returned, nothing
                                               new sent
b_drain_ends, b_new_batch          6.8, 6.6    after the fourth the new batch leaves as written and its
                                               parent completes once, on its own four completions
a_new_traffic, b_credits_return    6.4, 6.6    every parent after the reset completes once with
                                               severity 00; the parent held at the core reset never
                                               completes
b_outstanding_zero                 6.8         after a core reset with nothing outstanding, no
                                               cancelled descriptor and a new batch sent with every
                                               completion held
no_drop                            6.7         block counter 0 reads 0, so no stale completion reached
                                               the north completion unit
closed_in_reset                    6.8, 6.9    no ready or valid high from the second edge of a reset
=================================  ==========  ==========================================================

On ``rtl/`` of release 1.6 (commit 1a2c379) the test gives 24 passed, 0
failed, in 0.75 s of wall time. It was run on two bad copies of
``rtl/``, each made from a patch in ``tests/reset_record`` with the
commands below (``record_hold`` likewise).

.. code-block:: sh

   mkdir -p build/reset_record_copy_record_reset
   cp -r rtl build/reset_record_copy_record_reset/
   patch -p1 -d build/reset_record_copy_record_reset < tests/reset_record/record_reset.patch
   make reset-record RESET_RECORD_RTL=build/reset_record_copy_record_reset/rtl RUN=reset_record_record_reset

The results are listed below.

=================  ==========================================  ===========  ====================================================
Copy               Change in ``chan_queue``                    Result       Failing checks
=================  ==========================================  ===========  ====================================================
record_reset       the record of the last accepted descriptor  21 passed,   a_no_cancel_after_core_reset (cancelled slots 2 and
                   (``sent_id``, ``sent_slot``,                3 failed     3 of batch 5, which the reset controller never
                   ``sent_last``) loses its reset and the                   held), a_credits (2 sub-ops sent, the drain waits for
                   reset term of its gate                                   their completions), a_new_traffic
record_hold        the record's gate also opens on the         17 passed,   a_no_cancel_after_core_reset (slot 3 of batch 5
                   channel-side FIFO reset, which a core       7 failed     cancelled), a_credits, a_new_traffic,
                   reset alone asserts; the record has no                   b_cancelled_slots (none sent), b_drain_holds (the new
                   hold beside its gate                                     batch leaves after two stale completions),
                                                                            b_drain_ends, b_new_batch
=================  ==========================================  ===========  ====================================================

In ``record_hold`` the record loads the output register while the core
reset is low, and in case B it ends on slot 3, as a probe of its
registers (not part of the test) showed. The channel then sees no batch
held in part, sends no cancelled slot, counts 2 stale completions
instead of 4 and sends the new batch after the second. Two further copies, not kept as patches, also
fail: the record without its reset but with the reset term of its gate
(21 passed, 3 failed, one cancelled slot in case A) and the outstanding
count without its channel reset (12 passed, 12 failed).

The test does not cover a batch of three taken in part, a controller
that returns completions out of order, other phases of the two clocks
at a reset, or a completion offered in the first channel cycle after a
channel reset, since the reset controller holds none. The absence of a
sub-op is judged over fixed windows of 100 to 300 core cycles. The test
runs in the four-state simulator only.


16 Release 1.7 survivors
========================

The mutant check of record run r17, on the RTL of release 1.7 and the
locked testbench, leaves the survivors below, each listed with the own
check that fails with the mutation applied to a copy of ``rtl/``
(``GATE_ENABLE_RTL``, ``CANCEL_GAP_QUEUE`` or the test's own copy). The
design is not changed for any of them. Mutants 19 and 21 are release
1.6's and keep their checks. The earlier run c1_ci, on commit 2932c85,
drew 108 where r17 draws 111, and numbered 110 as 111.

======  =====================================================  ===========================
Mutant  Change                                                 Caught by
======  =====================================================  ===========================
2       ``cpl_unit`` line 422, north half, identifier 58. Bit  ``make gate-enable``
        2 of the sweep address inverted in the entry's sweep   (section 16.3);
        match, so the entry is cleared at address 62, not 58   ``make table-sweep``
                                                               undecided (section 16.2)
9       ``config_regs`` line 83, bit 0 of channel 5's credit   ``make credit-limits``
        limit read as 0, so 5 reads 4, 7 reads 6, and so on    (section 16.1)
96      ``cpl_unit`` line 423, north half, identifier 71. The  ``make gate-enable``
        entry's allocation match inverted                      (section 16.3)
110     ``chan_queue`` line 246, channel 6. The draining term  ``make cancel-gap``
        of the cancel load stuck at 1
111     ``cpl_unit`` line 422, north half, identifier 101.     ``make gate-enable``
        The entry's sweep match inverted                       (section 16.3)
======  =====================================================  ===========================

16.1 Credit limit test
----------------------

``make credit-limits`` runs ``tests/credit_limits`` on the whole block at
1.111 ns, with queues six deep and the channel clock at 2.222 ns. Its
expectations come from *Smolyan-MPS interface specification* alone, and
it reads the ports only. Every operation is a parent of one operation of
opcode 5, which is always a batch of one (section 6.2), so each sub-op
takes one credit. Each channel controller accepts every sub-op at once
and returns its completions in order, but only as many as the test lets
through (section 4.2 allows any time). A sub-op is outstanding from its
transfer on ``chN_sub_data`` to the transfer of its completion on
``chN_done_data``.

The test runs 15 rounds, each on all eight channels at once. The first
keeps the reset limit, 16 (section 3.3). In each of the next 13 a legal
packet to select 2 gives channel c the limit 4 + (r + c) mod 13, for
round r from 0 to 12, so
every channel sees every legal limit from 4 to 16 once, odd and even,
and the eight channels hold different limits in every round. Packets
with the values 3, 0 and 17 then go to every channel, and the last
round runs on the limits of the round before. In each round a channel
is sent its limit plus two operations. Each round has the steps below
for each channel.

==========  ==========  ===========================================================
Step        Section     Expected at the ports
==========  ==========  ===========================================================
fill        3.3, 6.3,   400 core cycles after the last command, exactly the limit
            6.4         sent and never more than the limit outstanding
resume 1,   6.4         after one completion is let through, exactly one more sub-op
resume 2                sent, and never more than the limit outstanding
drain       5.1, 6.6    with every completion let through, all sub-ops sent and
                        every parent completed once
==========  ==========  ===========================================================

The log gives the checks below, each over all 15 rounds.

=====================  ==========  ================================================
Check                  Section     Passes when
=====================  ==========  ================================================
channel_0 to           3.3, 6.3,   all 60 steps of the channel are as expected
channel_7              6.4, 6.6
illegal.errors         3.3, 5.3    24 error words for the 24 illegal packets, each
                                   with select 2, its index and value, and every
                                   other bit 0
parents                5.1         every parent completion has count 1 and worst
                                   severity 00
=====================  ==========  ================================================

On ``rtl/`` the test gives 10 passed, 0 failed, in 2.0 s of wall time.
It was run on two bad copies of ``rtl/``, each made from a patch in
``tests/credit_limits`` as in section 15 (``make credit-limits
CREDIT_LIMITS_RTL=build/credit_limits_copy_mutant_9/rtl``). The results
are listed below.

==========  ==========================================  ===========  ==============================================
Copy        Change in ``config_regs``                   Result       Failing checks
==========  ==========================================  ===========  ==============================================
mutant_9    mutant 9: bit 0 of channel 5's held limit   9 passed,    channel_5: 18 of 60 steps, the fill and both
            read as 0, for bits [3:0] and for the test  1 failed     resumes of the six odd limits (first: limit
            that forms bit 4                                         9, 8 sent)
limit_bit4  bit 4 of every limit formed from bits       2 passed,    channel_0 to channel_7: limit 8 (1000) reads
            [2:0] alone                                 8 failed     24, and all 10 operations are sent
==========  ==========================================  ===========  ==============================================

The test does not lower a limit below the credits in use (section 6.3),
send batches of more than one slot against a limit, or return
completions out of order. The absence of a sub-op is judged over fixed
windows of 400 core cycles, and two operations beyond the limit are
sent, so a limit two or more too high shows only as all operations sent.
The test runs in the four-state simulator only.

16.2 Clear sweep proofs
-----------------------

Release 1.7 names each entry's sweep match (``sweep_hit`` in
``cpl_unit``), and the match now opens the entry's own gate as well as
clearing its pending mask. Release 1.6's patch for mutant 26 no longer
applies. ``make table-sweep`` now runs two cases side by side, one
processor each, each from a patch in ``tests/table_sweep`` applied to a
copy of ``rtl/``.

=========  ====  ==============================================================
Case       Half  Change in the entry's ``sweep_hit``
=========  ====  ==============================================================
mutant_26  1     identifier 14, bit 4 of the sweep address at 0 (release 1.6's
                 mutant 26 on the new line), so the entry also matches
                 addresses 30 and 158
mutant_2   0     identifier 58, bit 2 of the sweep address inverted (mutant 2),
                 so the entry matches addresses 62 and 190 and not 58 and 186
=========  ====  ==============================================================

``TABLE_SWEEP_RTL`` names a folder to prove for both halves instead, and
``TABLE_SWEEP_FRONT_END=0`` leaves the batch start free during the sweep.
The harness takes the half as a parameter.

Release 1.6's miter cut the macros with an exposure of the whole
design, which also made every named internal wire of both units an
output of the miter. The check then compared every named wire, not only
the ports, and a mutant of a named wire such as ``sweep_hit`` fails at
once. From release 1.7 only the macro instances are exposed, and the
miter compares the unit's outputs, the parent counter's sweep outputs
and the macro pins. With ``rtl/`` given for both halves, both proofs pass
in 3 s each (run table_sweep_self).

The results are given in the table below, with each proof's time on one
processor. The two held cases ran side by side with a limit of 1,800 s
(build smolyan_mps), the free cases one at a time (builds
table_sweep_free_mutant_2 and table_sweep_free_mutant_26), and the map row copy with ``TABLE_SWEEP_RTL``
(build table_sweep_map_row).

==========================================  ===========  ========================================  ==========
Unit under proof                            Front end    Result                                    Time
==========================================  ===========  ========================================  ==========
``rtl/``, both halves                       held         equivalent                                3 s each
mutant_26, south                            held         undecided, no counterexample up to        1,800 s
                                                         frame 432
mutant_2, north                             held         undecided, no counterexample up to        1,800 s
                                                         frame 429
mutant_2, north                             free         undecided, no counterexample up to        763 s
                                                         frame 409 (stopped)
mutant_26, south                            free         equivalent, proved at frame 415           561 s
map row with bit 4 of the sweep address at  held         not equivalent at frame 35                2 s
0, north
==========================================  ===========  ========================================  ==========

Neither mutant is decided, so ``make table-sweep`` fails, and it stays
in as a miss. With the proofs held to 780 s each by default, the check
ends in about 14 minutes. Property directed reachability advances one
frame at a time through the clear sweep, which takes 256 core cycles, or
about 520 frames with the clock as an input. Both mutants leave a
difference in the state during the sweep: mutant 26 in the latch of
entry 14's gate at addresses 30 and 158, and mutant 2 in entry 58's
mask, which it keeps from address 58 to address 62 of each pass. A
completion or an abort reads the table only after the sweep, so such a
difference can reach the outputs only beyond about frame 520, and the
proof must show that it never does.
For the same reason the free batch start gives no counterexample for
mutant 2 within the time. For mutant 26 with the batch start free (build
table_sweep_free_mutant_26, 780 s limit) the proof ends equivalent, which
is not understood: an allocation of identifier 14 at sweep addresses
143 to 157, followed by an allocation in group 1 at address 158, should
leave the entry pending in ``rtl/``'s unit and cleared in the mutant's
once the sweep ends. Until that case has been simulated, the proofs'
equivalent verdicts should not be relied on. Release 1.6's mutant 26 left no register different and was
decided by the comparison of every named wire. A proof that takes each
clock gate as the enable of its registers, as ``make closed-window``
does, would halve the frames, and was not tried.

In record run r17, on eight processors beside the rest of the own
checks, the proof of mutant 2 ended equivalent in 672 s and that of
mutant 26 undecided at 783 s, so the check failed with 3 of 4 items.
For the reason above, that equivalent verdict is not relied on either.

16.3 Gate enable test on mutants 2, 96 and 108
----------------------------------------------

Mutants 2, 96 and 108 were each put by hand into a copy of ``rtl/``
and given to ``make gate-enable`` as ``GATE_ENABLE_RTL``, with the test
as it stands at commit 2932c85 (one processor, runs
gate_enable_mutant_2, gate_enable_mutant_96 and gate_enable_mutant_108).
Mutant 2 is ``tests/table_sweep/mutant_2.patch``. The other two change
one line of ``cpl_unit.v`` for one entry of the north half
(``HALF == 0``):

* mutant 96, line 423: ``alloc_hit`` of group 8, member 7 is
  ``alloc_in_valid && !(alloc_in_id == ENTRY_ID)``;
* mutant 108, line 431: in the enable of the entry gate of group 11,
  member 7, ``clear_hit`` is replaced by 0.

The test as it stood at commit 2932c85 did not run on release 1.7's
RTL: every bench run stopped at elaboration, because its monitor named
a gate (``u_gate``) that the RTL no longer had, so on ``rtl/`` and on
each copy it gave the same 4 passed, 28 failed, and caught none of the
three. With the test of section 12.1 (load gates, release 1.7's gate
names) and the release's allocation gate term, the copies were run
again on two processors (runs mut2, mut96, mut108 and mut111n):

* mutant 2: the table entry gate check fails in every run (a gate open
  with no term and one closed with a term);
* mutant 96: the table entry and allocation gate checks fail in every
  run (2,183 openings with no term in the workload run);
* mutant 108: the north unit proof ends not equivalent (258 of 259);
* mutant 111 of run r17 (identifier 101's sweep match inverted): the
  table entry gate check fails in every run (270 openings with no
  term).

On ``rtl/`` the same test passes 259 of 259.

Mutants 96 and 108 touch entries that the block does not use.
Identifier 95 is never given out (section 9), so entry 95 is never
pending and no completion clears it, and mutant 108 changes only its
clock activity. Mutant 96 loads entry 71 on an allocation of another
identifier, but only in a cycle in which group 8's gate is open, which
needs an allocation or a completion of identifiers 64 to 70 in that
cycle. Of these only 64 can be given out.
After such an allocation a completion of identifier 71, which is not
outstanding, would be taken as outstanding instead of being dropped and
counted (interface specification, section 6.7). No test reaches that
case.


17 Command port rate tests
==========================

Two block-level tests judge the rule of section 6.5 of *Smolyan-MPS
interface specification*, one descriptor per core cycle at the command
port whatever the mix of kinds. Both run the whole block at 1.111 ns,
with queues six deep and the channel clock at 2.222 ns, take their
expectations from that specification alone and read the ports only.
``cpl_ready`` is held high. Each channel controller takes every sub-op
at once and offers its completion from the sixth channel edge after the
edge that took it, in order, so a completion passes at the seventh edge
at the earliest. The host context carries the operation's serial
number, and every sub-op is compared with its operation (section 4.1).
On release 1.7's RTL (commit 87f35dc) both tests fail, as section 17.3
gives. A third block-level test of the same rule, the mixed query test
of release 1.9 (``make query-mixed``, end of section 17.1), returns
completions in bursts instead and is described there, and a fourth,
the batch start query test (``make query-start``), follows it.

17.1 Query rate test
--------------------

``make query-rate`` runs ``tests/query_rate``. After power-on and the
clear sweep the test writes known contents: 48 four-plane read batches
on random dies, each operation a parent of one with a tag of its own
and a random status, ECC count and retry count from the controller. It
then sends 5 reserved-kind descriptors, so that block counter 3 reads 5,
and reads block counter 2 once, so that it reads 0 afterwards. The test
waits until every parent and error word has left, so nothing is in
flight when the runs start.

Each run offers 100 queries back to back, each in the cycle after the
one before is taken, and waits for the answers. The runs are listed
below, with the locators {half, batch identifier, slot} that they
query.

====================  =====================================================
Run                   Queries
====================  =====================================================
random                status queries, locators drawn from all 1,024
one_locator           status queries, one locator written by the batches
written               status queries, locators written by the batches
north_half            status queries, locators of the north half
south_half            status queries, locators of the south half
alternate_halves      status queries, north and south in turn
even_identifiers      status queries, batch identifier bit 0 at 0
counters              block counter queries, selects 0 to 7 at random
====================  =====================================================

The log gives the checks below.

====================  ==========  ================================================
Check                 Section     Passes when
====================  ==========  ================================================
fill                  4.1, 5.1,   192 parents and 5 error words leave, and every
                      5.3         sub-op is its operation with a batch size of 4
each run              6.5, 5.2,   the 100 queries are taken in exactly 100 core
                      5.4         cycles from the first offer, so ``cmd_ready``
                                  is high in each, and 100 answers leave in query
                                  order, each equal to the answer that the
                                  locator's contents or the counter give, with no
                                  other word on the port
====================  ==========  ================================================

An answer of a locator that no batch wrote reads 0 in every field but
the locator (section 5.2). The counters read 0, 0, 0 and 5 for selects 0 to 3, and 0 for
the reserved selects.

``make query-mixed`` runs ``tests/query_mixed``, the same rule with
status queries among page operations, in 44 runs from power-on on the
block of the default build, with plane count 2 on every die and credit
limits of 16. In every core cycle the host offers the next descriptor of
a repeating pattern of two-plane pairs (one parent of two reads, the
pairs on channels 0 to 7 in turn), single operations of opcode 5 to 7
and status queries. The controllers hold every completion in cycles 0
to 39 of each 80 and return them in a burst in the rest. The runs are
base_1 to base_4 (a pair and three queries), eight runs with every query
in one status bank of one half, eight more of these with bursts held 60
of 120 cycles and the queried half's pairs second in the rotation, and,
at four seeds each, bursts held 20 of 40 and 60 of 120 cycles, single
parents beside the pairs, and query shares of 1/2, 3/4 and 7/8. Each
run must take 1,000 descriptors in core cycles 1,000 to 1,999 of its
stream, and a LOST line gives for each lost cycle the credits and
identifiers possibly in use and the queries unanswered, as the ports
show them.

Half the queries name a random locator. The others name a batch whose
parent completions have left and whose identifier has not been seen
again at the ports: either the batch done last, first its last slot and
then the other slot of that pair, whose status may still wait at its
bank, or a batch drawn from all such batches. Every descriptor takes a
fixed number of random draws, and the controller's status, ECC and retry
counts are a hash of the operation's serial number, so the random
stream does not depend on the block's timing. Every query is answered
once in order with its locator. An answer to a query accepted after its
batch's parent completions have left must hold the map and the
controller's status, ECC and retry counts (section 5.2), unless a new
batch at that identifier had its last operation accepted at or before
the edge at which the answer left. A later batch is dispatched, and its
map written, only after that, so it cannot change the answer. The first
sub-op of every batch must reach its port within 32 core cycles of its
last operation's acceptance, and answers are compared 32 cycles after they leave. The
runs with queries to any locator must compare at least 25 answers each,
and all runs together at least 2,500. For each run a FIGURE line gives
the most status queries unanswered at once and the shortest and longest
time in core cycles from a query's acceptance to its answer at
``cpl_data``.

On ``rtl/`` at commit 472e8f7 the test gives 133 passed, 0 failed, in
about 3 s of wall time. Every run takes 1,000 descriptors. Runs
compare 62 to 434 answers each (67 at the least in the runs with a
floor), 8,262 in all, and 2,465 more read as 0 beyond the batch size.
At most 6 to 12 queries are unanswered at once, 12 with queries at 7 in
8, and every answer leaves 10 to 13 core cycles after its query. The
port count includes the cycles before a query's tracker entry is taken
and after its grant, so the tracker holds fewer. At one query per cycle
each cycle of waiting holds one more entry, and no answer waits more
than 3 cycles beyond the shortest time, inside the five entries that
the specification keeps for waits.

On a copy of ``rtl/`` at commit 42f09ec (release 1.8), made with the
commands below, the test gives 99 passed, 34 failed, every failure a
rate check, and 8,692 answers compared, all as expected.

.. code-block:: sh

   mkdir -p build/rtl_1_8
   git archive 42f09ec rtl | tar -x -C build/rtl_1_8
   make query-mixed QUERY_MIXED_RTL=build/rtl_1_8/rtl RUN=query_mixed_1_8

The table below gives the descriptors taken.

======================================  ===================  ===============
Runs                                    Descriptors taken    Rate checks
======================================  ===================  ===============
base                                    972 to 990           4 of 4 fail
one bank, bursts 40 of 80               958 to 1,000         2 of 8 fail
one bank, bursts 60 of 120              950 to 970           8 of 8 fail
bursts 20 of 40                         995 to 1,000         3 of 4 fail
bursts 60 of 120                        949 to 965           4 of 4 fail
singles                                 998 to 1,000         1 of 4 fail
shares 1/2, 3/4, 7/8                    954 to 995           12 of 12 fail
======================================  ===================  ===============

On that copy at most 10 or 11 queries are unanswered at once, and
answers leave 10 to 28 core cycles after their queries. Of the 36 runs that the
test had before, 26 fail on release 1.8 against 30 with the former
draws. Each run draws its own random stream, and which runs miss
varies with it. At eight seeds each, the one-bank runs of bank 0
missed at 12 of 16 with the former draws and 13 of 16 with these, and
the base runs at all 8 with both.

The answer comparison was run on the bad copies listed below, each
made from a patch in ``tests/query_mixed``. Only answer checks failed.

===================  ========================================  ===========  ===================================
Copy                 Change                                    Result       Failing answer checks
===================  ========================================  ===========  ===================================
answer_retry         the bench expects bit 0 of every retry    88 passed,   every run, and the count over all
                     count inverted                            45 failed    runs (0 compared)
merge_decides        in ``cpl_unit``, a merge of the other     121 passed,  the 8 runs of bank 0 and the 4
                     lane decides a forwarded read             12 failed    burst runs of bank 1, 117 wrong
                                                                            answers
oldest_decides       in ``cpl_unit``, the oldest deciding      129 passed,  the burst runs of bank 0, 46 wrong
                     word wins                                 4 failed     answers
forward_unused       in ``cpl_unit``, the forwarded lane is    121 passed,  as merge_decides, 233 wrong
                     never used                                12 failed    answers
write_beside_read    in ``cpl_unit``, a local status write is  91 passed,   all but south_bank_0_1 and _2,
                     granted in a cycle that starts a read     42 failed    2,591 wrong answers
===================  ========================================  ===========  ===================================

Without the burst runs of bank 0 the oldest_decides copy passes. In
the whole test only those four runs compare answers read while two
queued words decided the lane (43 in all, by a probe of the block's
internals that is not part of the test), and none reads so at bank 1.
Forwarded answers are compared about 220 times among 54,608 queries.

.. code-block:: sh

   mkdir -p build/query_mixed_copy_answer_retry
   cp --parents tests/query_mixed/query_mixed_tb.sv build/query_mixed_copy_answer_retry/
   patch -p1 -d build/query_mixed_copy_answer_retry < tests/query_mixed/answer_retry.patch
   make query-mixed QUERY_MIXED_BENCH=build/query_mixed_copy_answer_retry/tests/query_mixed/query_mixed_tb.sv \
       RUN=query_mixed_answer_retry
   mkdir -p build/query_mixed_copy_merge_decides
   cp -r rtl build/query_mixed_copy_merge_decides/
   patch -p1 -d build/query_mixed_copy_merge_decides < tests/query_mixed/merge_decides.patch
   make query-mixed QUERY_MIXED_RTL=build/query_mixed_copy_merge_decides/rtl RUN=query_mixed_merge_decides

The other copies are made likewise.

``make query-start`` runs ``tests/query_start``, the same rule where
status queries meet the start of the batches that they name
(*Smolyan-MPS interface specification*, section 6.6), in 246 runs from
power-on, 104 on the block of the default build and 142 with queues two
deep. Each run sets a plane count of 4 on the 32 dies of one half and a
read window of 40 core cycles, with credit limits of 16. In core cycles
0 to 31 the host offers 32 reads, operation i to channel i mod 4 of the
half, die i div 4 and plane 0, each a parent of one. Each opens a batch,
and the batches close by their window one per cycle and take identifiers
0 to 31 in order, since nothing returns meanwhile (*Smolyan-MPS block
specification*, section 5.2, item 9). In the next 80 cycles, query j
names identifier 2j - K of that half, or identifier 127, which no batch
takes, where 2j - K lies outside 0 to 31, so K sets where the queries
cross the starts. K takes every value from 22 to 49 in each half with
slot j mod 4 and in the north half with slot 0, and every third value
with slot 0 in the south half and slot 1 in the north. At depth 2 the
controllers also hold ``chN_sub_ready`` low except at one channel edge
in two or three, so the later batches start as queue room returns. Every
completion is held until the last answer has left.

Each run must take every descriptor in the cycle that offers it, give
operation i identifier i (in the stalled runs, each of 0 to 31 once and
in operation order on each channel) and complete every parent once. Every
answer must leave in query order and equal the answer from before the
start, every field 0, or from after it, which differs only in slot 0
with the tag and a count of 1. Unknown bits never pass. An answer that
leaves before its operation's window can end must be the former, and
one to a query accepted after the batch's sub-op reached its port the
latter. A FIGURE line gives the cycles lost and, by a probe, the most
query tracker entries in use.

On ``rtl/`` at commit e07e8a0 the test gives 984 passed, 0 failed, in
about 5 s of wall time, with no cycle lost and at most 7 tracker
entries in every run. The results on release 1.9's RTL (commit 2492866)
and on a copy of ``rtl/`` with ``tests/query_start/map_lane.patch``,
whose completion unit takes the map lane from the macro even in the
cycle of a map write to it, are listed below.

==============  ============  ================================================
Copy            Result        Failing checks
==============  ============  ================================================
release 1.9     836 passed,   rate alone: every run of depth 6 loses 1 to 14
                148 failed    cycles (80 queries in 94 cycles at K = 22) with
                              9 tracker entries, and 44 of depth 2 lose 1 or 2
map_lane        840 passed,   answers alone: one answer with unknown bits in
                144 failed    76 runs of depth 6, every slot 0 and slot 1 run
                              among them, and in 68 of depth 2
==============  ============  ================================================

.. code-block:: sh

   mkdir -p build/rtl_1_9
   git archive 2492866 rtl | tar -x -C build/rtl_1_9
   make query-start QUERY_START_RTL=build/rtl_1_9/rtl RUN=query_start_1_9
   mkdir -p build/query_start_copy_map_lane
   cp -r rtl build/query_start_copy_map_lane/
   patch -p1 -d build/query_start_copy_map_lane < tests/query_start/map_lane.patch
   make query-start QUERY_START_RTL=build/query_start_copy_map_lane/rtl RUN=query_start_map_lane

17.2 Error word rate test
-------------------------

``make error-word-rate`` runs ``tests/error_word_rate``. After power-on
and the clear sweep a packet to select 1 gives every die a plane count
of 2. Each run then offers groups of descriptors back to back, with no
gap, until at least 1,500 are taken and the last group is whole. A
group is a burst of error descriptors followed by two-plane pairs. A
pair is two read operations on planes 0 and 1 of one die, block and
page, on a random channel and die, forming one parent with a count of
2. Each sub-op returns a random status with a severity of 0 to 3. The
runs are listed below.

================  ============================================================  =================
Run               Error descriptors                                             Group
================  ============================================================  =================
packets_8_8       configuration packets to selects 4 to 7, random index,        8 errors, 8 pairs
                  value and ignored bits
reserved_8_8      reserved kind, every other bit random                         8 errors, 8 pairs
packets_3_2       as packets_8_8                                                3 errors, 2 pairs
================  ============================================================  =================

The groups of 8 and 8 need 0.67 completion words per core cycle, and
those of 3 and 2 need 0.71. The command port is judged over core cycles
201 to 1,200 of each run, counted from the first cycle in which a
descriptor is offered, so the first 200 cycles fill the block. The log
gives two checks for each run.

==========  ==========  ===========================================================
Check       Section     Passes when
==========  ==========  ===========================================================
rate        6.5         1,000 descriptors are taken in the 1,000 core cycles of
                        the window
words       5.1, 5.3,   every parent completes once with count 2, the worst
            5.4, 4.1    severity of its two sub-ops and the locator of a sub-op
                        with that severity; every error descriptor returns one
                        error word with its fields and nothing else, in any
                        order; every sub-op is its operation in a batch of two,
                        plane 0 in slot 0
==========  ==========  ===========================================================

17.3 Results
------------

On release 1.7's RTL (commit 87f35dc) ``make query-rate`` gives 2
passed, 7 failed, in 1.2 s of wall time, and ``make error-word-rate``
gives 3 passed, 3 failed, in 1.9 s. Every answer, parent completion and
error word is as expected, and only the rate is missed. The figures are
listed below.

==============================  ================================  ==========
Run                             Measured                          Required
==============================  ================================  ==========
query_rate, each status run     196 core cycles for 100 queries   100
query_rate counters             100 core cycles for 100 queries   100
error_word_rate packets_8_8     839 descriptors per 1,000 cycles  1,000
error_word_rate reserved_8_8    836 descriptors per 1,000 cycles  1,000
error_word_rate packets_3_2     953 descriptors per 1,000 cycles  1,000
==============================  ================================  ==========

The content checks were each run on a bad copy of ``rtl/``, made from a
patch in the test's folder as in section 15. The results are listed
below.

===============  ======================================  ===========  ==========================================
Copy             Change in ``cpl_egress``                Result       Failing content checks
===============  ======================================  ===========  ==========================================
answer_count     bit 0 of the count field of every       2 passed,    every status run: 100 of 100 answers
                 status answer at 0                      7 failed     wrong in one_locator and written, 1 to 5
                                                                      in the others
reserved_flag    bit 52 of every error word at 0         2 passed,    reserved_8_8.words: 504 error words not
                                                         4 failed     as sent
===============  ======================================  ===========  ==========================================

The tests do not mix queries with page operations or packets, return
completions out of order or late, or hold ``cpl_ready`` low. No query
run reads a locator while its status is being written. The error word runs use one completion delay and one window
position, and the window is judged on one seed, so a stall that comes
only at another phase of the two clocks can be missed. The tests run in
the four-state simulator only.

18 Core reset edge test
=======================

``make core-reset-edge`` runs ``tests/core_reset_edge`` on two whole
blocks side by side, one at 1.111 and 2.222 ns and one at 1.25 and
2.5 ns, each clock exact to 1 ps, with queues six deep. Its expectations
come from *Smolyan-MPS interface specification*, sections 2.1 and 6.8,
and *Smolyan-MPS integration notes*, sections 3 and 4, and it reads the
ports only. The register of each channel controller sees ``sub_valid``,
``sub_data`` and ``done_ready`` as they were 1.0 ns before each rising
``chan_clk`` edge, the outside share of section 4, and the controller
drives its own outputs 0.1 ns after the edge. A channel reset clears a
controller, a core reset does not.

Each point starts from a power-on reset. One opcode-5 single (the old
sub-op, its completion status 8000h) goes to each channel of the point.
A channel of the sub-op handshake keeps its ready low while the single
waits at its port, a channel of the completion handshake takes the
single and holds its completion. Just after a rising edge E the first
raises ready and the second raises valid, and ``core_rst_n`` falls a
given time before edge E+1 and stays low for 20 ns. Ten core cycles
after ``cmd_ready`` rises, a new single (status 0000h) goes to each
channel. The controllers hold every completion for 80 core cycles, then
return only the old ones for 60, then the rest, in the order taken.

The points are cases A and B of a fall 300 ps before E+1 on channel 0,
the completion and the sub-op handshake alone, and a sweep of the fall
from 35 ps before E+1 to one channel period in 50 ps steps (44 points
at 2.222 ns, 50 at 2.5 ns). A sweep point runs the sub-op handshake on
channel i mod 4 and 4 + (i + 2) mod 4 and the completion handshake on
(i + 1) mod 4 and 4 + (i + 3) mod 4, so every channel takes both. The
checks of a case are printed one by one; those of a sweep point give
one verdict.

================================  ==========  ==========================================================
Check                             Section     Expected at the ports
================================  ==========  ==========================================================
reached                           4.1         the old singles wait at the sub-op ports and are held
                                              at the other controllers
ports_on_edges                    2.1, 6.8    ``chN_sub_valid`` and ``chN_done_ready`` change only at
                                              a rising ``chan_clk`` edge while ``chan_rst_n`` is high
low_from_second_edge              6.8         both low at the pin and 1.0 ns before it, at every
                                              ``chan_clk`` edge from the second of the core reset
                                              until ``cmd_ready`` rises
chN_new_sub_op                    6.8, 6.5    with nothing owed, the new single at its port within the
                                              fill bound of its cycle 0
chN_drain_holds, chN_drain_ends   6.8         with the old completion owed, nothing sent until it is
                                              returned, then the new single within the fill bound
chN_parent_waits, chN_new_parent  6.6, 6.8    the new parent completes only after its own completion,
                                              once, with severity 00
chN_old_parent                    6.8         the parent from before the reset never completes
dropped                           6.7, 6.8    block counters 0 and 1 read 0
no_error_words                    5.3         no error word
================================  ==========  ==========================================================

The fill bound at the port is 9 core cycles from cycle 0 to the queue
(section 6.5), then two ``chan_clk`` edges through the write pointer
synchronizer and one into the output register (*Smolyan-MPS block
specification*, section 10.3): 16.665 ns at 1.111 ns and 18.75 ns at
1.25 ns.

On ``rtl/`` of release 1.7 (commit 87f35dc) the test gives 18 passed,
112 failed, in 7 s of wall time. Every sweep point changes both ports
at the fall of ``core_rst_n``, between edges. The figures of the sweep
are listed below.

==================================  ==========  ==========
Figure                              1.111 ns    1.25 ns
==================================  ==========  ==========
points                              44          50
ports changed between edges         44          50
ports high from the second edge     0           0
controller and block disagree       20          20
==================================  ==========  ==========

The points that disagree are the falls 35 to 985 ps before E+1, inside
the controller's 1.0 ns. In case A the controller takes the completion,
the block does not count it, and channel 0 sends nothing after the
sweep. In case B the controller takes the sub-op that the block does
not count, the new single leaves at once, its parent completes with
severity 80h on the old completion before its own is returned, and
block counter 0 reads 1. A copy of ``rtl/`` in which ``sub_valid`` and
``done_ready`` are no longer gated by the channel-side FIFO reset passes
130 of 130.

In a zero-delay simulation the block's outputs change at the edge, so
the test shows a fall between edges and a transfer at E+1, but not the
output delay of the layout, nor a fall so close to E+1 that the
channel side's reset synchronizer goes metastable. ``cmd_ready`` and
``cpl_valid`` are not judged between ``core_clk`` edges. Batches of more
than one slot, cancelled slots and more than one old sub-op a channel
are left to ``make reset-record``. The absence of a sub-op or a parent
is judged over fixed windows of 80 and 60 core cycles. The test runs in
the four-state simulator only.

19 Reset hold test
==================

``make reset-hold`` runs ``tests/reset_hold`` on the whole block at
1.111 and 2.222 ns, each clock exact to 1 ps, with queues six deep. Its
expectations come from *Smolyan-MPS interface specification*, sections
3.4, 6.5, 6.9 and 6.10, *Smolyan-MPS integration notes*, section 3, and
*Smolyan-MPS block specification*, sections 5.3, 6.3 and 10.4, and it
reads the ports only. Each controller takes every sub-op and returns
its completion, status 0000h, at the next edge unless the test holds
it.

Case A resets the channel domain of the idle block alone. ``chan_rst_n``
falls 0.3 ns after a ``chan_clk`` edge, stays low for 20 ns and rises
0.4 ns after a ``core_clk`` edge. One opcode-5 single, a batch closed
by count, is taken k core cycles after the release, for k from 0 to 20
and then every fifth to 150, on channel k mod 8. Case B is a power-on
with both resets low for 20 ns, ``core_rst_n`` released first and
``chan_rst_n`` 1.5, 2.5, 5, 10, 20, 40 and then every 20 to 200 ns
later, before the clear sweep ends. The single is held at the command
port through the reset and taken in the first cycle of ``cmd_ready``.

Each single is timed from its cycle 0 to the rise of its
``chN_sub_valid``, against the fill bound of section 18, 16.665 ns. A
queue has room only once both of its sides are out of reset, two
``chan_clk`` edges and then two ``core_clk`` edges after ``chan_rst_n``
rises, so when cycle 0 comes before that point the time to it is added.
The check of each point, ``a_kK`` or ``b_lag_Tps``, passes when the
single reaches its port within the bound, block counter 2 then reads at
most 9, and its parent completes once with severity 00.

19.1 Aborts at a channel reset
------------------------------

The last part holds sub-ops at the controllers at a channel reset and
judges the hold of the dispatcher that follows. Each run starts from a
power-on reset, sends the held sub-ops, waits 200 core cycles and then
resets the channel domain. A single for channel 2 is sent in the first
core cycle after the release. The long reset is that of case A. The
short reset holds ``chan_rst_n`` low for exactly 10 ns, the least length
that the integration notes allow at these clocks, so that the aborts and
not the release end the hold.
The runs are listed below, with A the number of aborts in the half that
has most.

============  =======  ==================================================  ===
Run           Reset    Sub-ops held                                        A
============  =======  ==================================================  ===
one           long     one single at channel 1                             1
batch         long     one four-plane batch at channel 1                   4
credits       long     16 singles at channel 1                             16
halves        long     16 singles at each of channels 1 and 5              16
short_north   short    16 singles at each of channels 0 and 1              32
short_south   short    16 singles at channel 5                             16
short_halves  short    16 singles at each of channels 0, 1, 4 and 5        32
short_uneven  short    8 singles at channel 1, 16 at each of channels      32
                       4 and 5
============  =======  ==================================================  ===

Each run has two checks. ``NAME_aborts`` passes when every held parent
completes once with severity FFh and the single's parent once with 00h.
``NAME_hold`` passes when the single reaches its port no later than the
bound below.

The core side sees ``chan_rst_n`` low at the first ``core_clk`` edge
after it falls, E0, because its reset synchronizer asserts at once. A
half holds the dispatcher for 9 core cycles from E0 with nothing to
abort and for 11 + A with A aborts, and the dispatcher starts no batch
until both halves are done, so the half with most aborts sets the end.
The hold never ends before the third ``core_clk`` edge after
``chan_rst_n`` rises, which is E0 + 21 cycles for the long reset and
E0 + 11 cycles for the short one. The single waits on its ready list
through the hold, so the end of the hold takes the place of its cycle 0
in the fill bound, as the queue room does in case A. The latest arrival
is therefore the later of E0 + (11 + A) core cycles and the third edge,
plus 16.665 ns.

The hold is longer for each cycle in which an abort waits for room in a
status bank queue or the counter queue, and for input buffer words or
the clear sweep after its 8th cycle, and it starts again on a batch
start or map write in its first 8 cycles. The workload gives none of
these, so the bound adds nothing for them. The held completions never
leave their controllers, the clear sweep has ended, and no batch starts
in the 200 cycles before the reset. Each held single is a batch of one,
whose abort writes its status word once, and the four-plane batch gives
four entries to one status queue of depth 6. The held batches of a half
have consecutive identifiers, which alternate between the two status
banks, so each bank takes at most one access a cycle on average. Four
singles of a channel make one parent, so at most one parent completion
leaves for every four aborts of a half. North tags are even and south
tags odd, so the two halves never share a parent counter bank, and one
bank keeps pace with one update a cycle.

The parents of four matter. With one parent for each single, aborts in
both halves complete two parents a cycle, the completion port takes one
word a cycle, and the counter queues fill. In that workload ``halves``
reached its port 8 core cycles later than ``credits``, and
``short_halves`` 22 cycles later than ``short_north``, both beyond the
bound.

The test gives 78 passed, 0 failed on ``rtl/`` of commit 7f0ec21, in
about 3 s of wall time. Case A reaches its port within 15.368 ns with
block counter 2 at most 8, and case B within 12.035 ns with the counter
at 6. The figures of the abort runs are listed below, in core cycles
after E0.

============  ====  ==========  ===========  =====  =======  =========
Run           A     Hold ends   Set by       Bound  At port  Margin
============  ====  ==========  ===========  =====  =======  =========
one           1     21.0        release      36.0   32.8     3.519 ns
batch         4     21.0        release      36.0   32.8     3.519 ns
credits       16    27.0        aborts       42.0   34.8     7.963 ns
halves        16    27.0        aborts       42.0   34.8     7.963 ns
short_north   32    43.0        aborts       58.0   50.8     7.963 ns
short_south   16    27.0        aborts       42.0   34.8     7.963 ns
short_halves  32    43.0        aborts       58.0   50.8     7.963 ns
short_uneven  32    43.0        aborts       58.0   50.8     7.963 ns
============  ====  ==========  ===========  =====  =======  =========

Where the aborts end the hold, the single reaches its port 7.8 core
cycles after the end. A probe of the completion units, which is not
part of the test, showed holds of exactly 11 + A core cycles there.

The test was run on two bad copies of ``rtl/``, each made from a patch
in ``tests/reset_hold`` with the commands below (``wait_longer``
likewise).

.. code-block:: sh

   mkdir -p build/reset_hold_copy_scan_step
   cp -r rtl build/reset_hold_copy_scan_step/
   patch -p1 -d build/reset_hold_copy_scan_step < tests/reset_hold/scan_step.patch
   make reset-hold RESET_HOLD_RTL=build/reset_hold_copy_scan_step/rtl RUN=reset_hold_scan_step

The results are listed below.

===========  ========================================  ===========  =============================================
Copy         Change in ``cpl_unit``                    Result       Failing checks
===========  ========================================  ===========  =============================================
scan_step    the abort scan of release 1.7, from       17 passed,   every ``NAME_hold``, the single at 144.8 to
             identifier 0 to 127, one identifier a     61 failed    148.8 core cycles after E0; cases A and B
             core cycle                                             before k = 115 and at every lag
wait_longer  the wait before the scan lasts 16 cycles  72 passed,   the ``NAME_hold`` of the six runs that the
             without a batch start instead of 8        6 failed     aborts end, each 0.925 ns late
===========  ========================================  ===========  =============================================

In ``scan_step`` the figures of cases A and B are those of release 1.7
(commit 87f35dc), listed below.

============================================  ===================  ==================
Case                                          Cycle 0 to the port  Block counter 2
============================================  ===================  ==================
A, k = 0                                      139.8 ns             121
A, k = 60                                     73.1 ns              61
A, k = 100                                    28.7 ns              21
A, k = 110                                    17.6 ns              11
A, k = 115 to 150 (pass)                      12.0 to 13.1 ns      6
B, every lag from 1.5 to 200 ns               152.0 ns             132
============================================  ===================  ==================

In ``wait_longer`` the runs ``one`` and ``batch`` pass, because the
release ends their hold later than the aborts. The bound leaves 7.2
core cycles beyond the 7.8 that the block takes after the hold, since
the fill bound counts the ingress, decode and decision cycles that a
waiting batch has already passed, and the crossing at its longest. A hold up to 7 cycles too long
therefore passes.

The test does not show a core reset alone whose two synchronizers of
``core_rst_n`` release on different ``core_clk`` edges, since a
zero-delay simulation releases both on one edge. It runs at one clock
phase, with the clocks in a fixed ratio of two, at 1.111 ns only, and
on the four-state simulator only. The abort runs give none of the extra
cycles of the hold, so the bound with them is not judged, nor is the
earliest start after the hold. Completions in flight at the reset, a
batch started in the hold's first 8 cycles and aborts of more than 32
sub-ops in a half are not run.

20 Error backlog and abort scan tests
=====================================

Four mutants survived the locked testbench and every earlier own check:
mutant 1 (the gate of entry 0 of the ingress error buffer also opens on
a write to entry 2), mutant 19 (the abort scan of the north unit picks
40, 41, 44 or 45 for 42, 43, 46 or 47 when 32 to 39 hold nothing),
mutant 25 (identifier 107 of the north unit stays a scan candidate
after the scan passes it) and mutant 110 (channel 6's cancel load acts
outside the stale drain). The tests below, with their expectations from
*Smolyan-MPS interface specification*, sections 3.3, 5.3, 5.4, 6.5 and
6.9, and *Smolyan-MPS block specification*, sections 5.4 and 6.3,
catch each of them.

``make cancel-gap`` runs its queue bench once for each channel number
0 to 7, each descriptor carrying its queue's channel. Each queue gives
its own verdict, and fewer than eight verdicts is a failure. What each
queue is judged on is unchanged.

``make error-backlog`` runs ``tests/error_backlog`` on the whole block
at 1.111 ns with queues six deep and no page operations. Each round
lowers ``cpl_ready`` and offers a burst of error descriptors back to
back, each with a value of its own: configuration packets to selects
4 to 7 or reserved kinds, bursts of 3 to 8 each held 10 cycles, a
burst of 12 held 200 cycles and a burst of 6 released at once. A held
word fits in the error buffer's three entries, the egress skid buffer or
the port's output register, so the port must stall after 3 to 5 of a
burst of more than 5. The checks of each round are ``stall`` (bursts
of more than 5), ``resume`` (every descriptor taken once ``cpl_ready``
rises) and ``words`` (one error word for each descriptor, with its
fields, none twice, none other, and no offered word withdrawn or
changed while ``cpl_ready`` is low). A last check counts no sub-op.

``make abort-scan`` runs ``tests/abort_scan`` on one north completion
unit (``rtl/cpl_unit.v``, or the copy named by ``ABORT_SCAN_UNIT``).
The block hands out identifiers in order, so the bench allocates
batches of 1 to 4 slots at chosen identifiers instead, with their maps
and no completions, then drops the channel side's FIFO reset for 30
cycles. The rounds are 5, 42, 46, 107 and 120; 107, 47, 43 and 100;
40 to 47; 107 alone; 127 and 107; 33 and 42; every identifier, 0 to
127 (``every_id``); every even identifier (``every_even_id``); and every
odd identifier (``every_odd_id``). In the last three rounds the batch
sizes run through 1 to 4, and each size falls on both even and odd
identifiers in ``every_id``. Each round checks ``aborts`` (every pending
slot gives one counter update with severity FFh, that of status FFFFh,
and its map, in rising identifier and slot order, and nothing else),
``free`` (each identifier freed once), ``hold`` (the hold rises during
the reset and falls within 300 cycles plus one for each pending sub-op
after it) and ``drops`` (the unit's count of completions that are not
outstanding, block counter 0 of *Smolyan-MPS interface specification*,
sections 3.4 and 6.7, is unchanged).

A scan that returns to an identifier after its last abort issues that
slot a second time. The batch table then finds the slot no longer
pending and drops it, so the aborts that reach the parent counters are
still right and only ``drops`` fails. This is how the form of mutant 25
shows at an identifier that is not the lowest of its round. On the
lowest one the scan starts above it and comes back to it, and
``aborts`` fails as well.

==============  ===========================  ===========  =================================================
Test            Copy                         Result       Failing checks
==============  ===========================  ===========  =================================================
cancel-gap      ``rtl/``                     8 passed,    none
                                             0 failed
cancel-gap      mutant 110                   7 passed,    channel 6: slot 0 unknown, slot 2 cancelled
                                             1 failed
cancel-gap      mutant 110 on every channel  0 passed,    every channel
                                             8 failed
error-backlog   ``rtl/``                     37 passed,   none; 5 descriptors taken while held in each
                                             0 failed     burst of more than 5
error-backlog   mutant 1                     33 passed,   ``words`` of packets_5, packets_8, reserved_5 and
                                             4 failed     reserved_8: one word lost, one sent twice
abort-scan      ``rtl/``                     36 passed,   none; the hold falls 2 or 3 cycles after the
                                             0 failed     reset in the first six rounds, and lasts 331,
                                                          230 and 171 cycles in the last three
abort-scan      mutant 19                    9 passed,    the scan aborts 40 and 41, which hold nothing,
                                             27 failed    then stays at 40 and the hold never ends;
                                                          ``aborts``, ``free`` and ``hold`` of every round
abort-scan      mutant 25                    28 passed,   ``aborts`` of only_107 (none) and 107_127
                                             8 failed     (127 before 107), ``free`` of only_107,
                                                          ``drops`` of four rounds with 107 and of
                                                          every_id and every_odd_id
abort-scan      mutant 25's form at each     128 of 128   ``every_id.drops`` in each; 1 to 8 of 36 checks
                identifier 0 to 127          copies fail  fail per copy
==============  ===========================  ===========  =================================================

Mutant 25's form was applied to each identifier K of 0 to 127 of the
north unit in turn, on the RTL of commit 472e8f7, with the commands
below. Each copy is checked to differ from ``rtl/cpl_unit.v``, and at
most six simulations run at a time.

.. code-block:: sh

   mkdir -p build/scan_above
   seq 0 127 | xargs -P 6 -I {} sh -c 'sed "/id_pending_bit/,/endgenerate/s/!scanning || (scan_id < id_index)/(((HALF == 0) \&\& (id_index == {})) ? scanning : !scanning) || (scan_id < id_index)/" rtl/cpl_unit.v > build/scan_above/cpl_unit_{}.v
     if cmp -s rtl/cpl_unit.v build/scan_above/cpl_unit_{}.v; then echo "{} unchanged"
     elif make -s abort-scan ABORT_SCAN_UNIT=build/scan_above/cpl_unit_{}.v RUN=scan_above_{} > /dev/null 2>&1; then echo "{} passed"
     else echo "{} failed"; fi' | sort -n > build/scan_above/results.txt
   awk '{ print $2 }' build/scan_above/results.txt | sort | uniq -c

All 128 copies fail, each with a verdict on all 36 checks, in 13 s of
wall time. Before the last three rounds were added, only 5 of the 128
failed (5, 33, 40, 43 and 107, the lowest identifier of a round).
``every_id.drops`` fails on every copy. The two rounds of every second
identifier fail on 113 copies. They miss the identifiers 6 modulo 8,
which hold single-slot batches in ``every_even_id`` and whose second
issue waits for room in the status queue. The copy for K = 107 is
mutant 25.

The backlog test holds ``cpl_ready`` low with error words alone, never
with parent completions or answers waiting, and does not send
zero-count page operations. The abort scan test runs the north unit
only, without completions in flight, at one start of the reset, and
checks the status FFFFh through the severity of the counter update
rather than by a status query. The bench takes every word toward the
peer unit at once, so only the even identifiers, whose status queue
goes to the unit's own bank, wait for room (59 cycles in ``every_even_id``). The hold
length is bounded but not checked against the 11 + A cycles of the
interface specification, although ``every_id`` and ``every_odd_id``
give exactly that. All three run on the four-state simulator only.

21 Read forwarding test
=======================

Mutant 26 of the draw of release 1.9 survived the locked testbench and
every own check: the position of entry 4 of the north unit's status
queue toward bank 1 takes bit 0 of the read pointer as 0, which shows
only with that queue full and its read pointer at 5. ``make
read-forward`` runs ``tests/read_forward`` on a north and a south
completion unit (``rtl/cpl_unit.v``, or the copy named by
``READ_FORWARD_UNIT``), with its expectations from *Smolyan-MPS block
specification*, section 5.4. The bench plays the other unit. It holds
the bank across with ``cross_ready`` low and the local bank by offering
reads of the other unit in every cycle, since reads go first. Completions
enter one at a time through the done FIFO ports, so the bench knows the
order of each queue and, from the words written since reset, its read
pointer. In each state every queue holds 1 to 6 words at each read
pointer 0 to 5, four times over, drawn from batches of 1 to 4 slots on
three identifiers, and reused identifiers queue several words for one
bank word. Every lane of those identifiers is read, then read again
once the queue has drained. A read toward the bank across must carry
the forwarded flag and lane of the youngest deciding word at the read
channel, and an answer of the local bank must be the status that the
bank holds once the queued words are written. Answers to the other
unit's reads are checked too. The test fails if any pair of read
pointer and position of the deciding word is left without a forwarded
read in either queue of either unit, or if no read meets one of the
cases: an own-lane write or merge, an other-lane write that gives 0,
other-lane merges passed over, older deciding words behind the youngest
and no deciding word.

On the RTL of commit 472e8f7, unchanged at commit 4a5fafd, the test
passes 16 of 16 in about 32,300 cycles and 1 s of wall time. Each unit
runs 288 queue states and checks 1,872 reads toward the bank across,
1,872 answers of its own bank (north 544 and 522 forwarded), 3,744
reads after the queue drained and about 5,950 answers to the other
unit's reads. Each of the 36 pairs of read pointer and position gets 4
to 31 forwarded reads in each queue, and the north queue toward bank 1
at read pointer 5 gets 5 from position 5. The copies below were made
from ``rtl/`` with the patch named.

=============================================  ==========  ========================================
Copy                                           Result      Failing checks
=============================================  ==========  ========================================
``tests/read_forward/mutant_26.patch``         15 passed,  north reads toward bank 1: 5 misses,
                                               1 failed    every one at read pointer 5, position 5
``tests/query_mixed/merge_decides.patch``      12 passed,  reads across and local answers of both
(other-lane merges decide)                     4 failed    units, 136 to 146 misses each
``tests/query_mixed/forward_unused.patch``     12 passed,  local answers of both units (425 and
(the answer ignores the forwarded flag)        4 failed    417) and answers to the other unit's
                                                           reads (2,983 and 2,946)
``tests/query_mixed/oldest_decides.patch``     12 passed,  reads across and local answers of both
(the oldest deciding word wins)                4 failed    units, 200 to 209 misses each
=============================================  ==========  ========================================

.. code-block:: sh

   mkdir -p build/read_forward_copy_mutant_26
   cp -r rtl build/read_forward_copy_mutant_26/
   patch -p1 -d build/read_forward_copy_mutant_26 < tests/read_forward/mutant_26.patch
   make read-forward READ_FORWARD_UNIT=build/read_forward_copy_mutant_26/rtl/cpl_unit.v RUN=read_forward_mutant_26

The test sends no lookup while completions are in flight, so a queue
never changes under a read, and it never writes the other half's words
of a bank, whose reads therefore see only cleared words. It runs on the
four-state simulator only.

22 Completion issue test
========================

``make completion-issue`` runs ``tests/completion_issue`` on one north
completion unit fed by four done FIFOs, in the simulator, with its
expectations from *Smolyan-MPS block specification*, section 5.3. The
RTL is ``rtl/``, or the folder named by ``COMPLETION_ISSUE_RTL``. After
the clear sweep the bench streams each FIFO alone, then all four back to
back, then adds gaps, counter queue back-pressure, lookups and pair 1
map writes that come late while the completions of pair 0 pass. A last
phase times pair 1 map writes to meet stage 1: the pair's completions
and a lookup of the pair leave a cycle before the write, so that either
can reach stage 1 in the cycle in which the write is registered and
never earlier, and other writes go out in the cycle in which the unit
issues a pair 0 completion of their batch.

In every cycle in which an input buffer holds a word with room, the
unit must issue unless the abort scan, the clear sweep or a held lookup
has the slot. Stage 1 must take a new word or empty in every cycle, so
a word seen there for a second cycle is a miss and is not counted as an
issue. Each FIFO's words must issue in FIFO order and exactly once, and
each counter update and map answer must carry the map as written up to
its stage 1 cycle. The bench keeps the map rows as the unit holds them
for the answers, and compares each update with the map fields of its
batch.

On the RTL of commit e07e8a0 the test passes 11 of 11 in less than a
second. It checks 6,741 completions and 849 map answers. In 310 cycles
a map write meets stage 1 on its identifier: 205 with a completion of
the other pair, 41 with a completion of the written pair and 64 with a
lookup of the written pair. The copies below were run with
``COMPLETION_ISSUE_RTL``, and the patches are kept in
``tests/completion_issue``.

=============================================  ==========  ========================================
Copy                                           Result      Failing checks
=============================================  ==========  ========================================
release 1.9's ``rtl/`` with its macro models   9 passed,   ``stage1_never_held`` (305 cycles) and
(commit 2492866), whose stage 1 stalls on a    2 failed    ``issue_every_cycle`` (234 misses)
map write to its identifier
``rtl/`` with stage 2 always taking the map's  9 passed,   ``map_answers`` (64) and ``fifo_order``
data (``map_lane_unused.patch``)               2 failed    (41 updates with unknown map bits)
``rtl/`` whose stage 2 map lane gate opens     10 passed,  ``fifo_order`` (41 updates with the
for lookups alone (``map_lane_gate.patch``)    1 failed    map from before the write)
``rtl/`` with ``mutant_96.patch`` (the          9 passed,   ``exactly_once`` (1) and ``credits``
allocation match of identifier 71 inverted)    2 failed    (5)
=============================================  ==========  ========================================

The misses of the second copy are exactly the meets of the written
pair, since the register file model returns unknown bits in the lanes
written in the cycle of a read. The test drives no channel reset, so
the abort scan and aborts meeting map writes are left to the block's
runs.

23 Query tracker depth proof
============================

``make query-waits`` runs ``tests/query_waits``, which checks the
tracker paragraph of the specification, section 5.4: with ``cpl_ready``
high the command port is ready in every cycle whatever the mix of page
operations, packets, error descriptors and queries, and the query
tracker never holds more than nine entries. The harness
(``query_waits_proof.sv``) holds ``cmd_ingress``, both completion units
and ``cpl_egress`` from the RTL under test, wired as in the block. Each
clock gate is taken as the enable of its registers, as in ``make
closed-window``. The memory macros' read data and the batch table entry
that stage 1 reads are free in every cycle, so any completion can
merge. Every other input is free in every cycle, except as follows:

* a core reset in the first cycle only, and no clear sweep, channel
  reset or scan;
* ``cpl_ready`` high;
* ``queue_free`` of at least 4, so that slot write queue room lasts;
* no legal window length or plane count packet, which holds the port
  by design (*Smolyan-MPS interface specification*, section 6.5).

The asserted properties are: ``cmd_ready`` high from the second cycle
after the reset, every query and error word taken by the egress in its
cycle of arrival, both lookup queues ready, the tracker count seen at
the ports equal to the egress's own count and at most 9, every tracker
entry holding its map part by its fourth cycle and its status part by
its eighth, and the invariants that the induction needs: the tracker's
pointers against its count, at most one lookup in a lookup queue, one
lookup per cycle in each stage, at most two reads waiting at a bank and
one during the second cycle of a merge, and, for each stream {bank,
half}, one waiting map and status part for each lookup in flight, the
map parts placed by age. A cover statement must reach a count of 9.

The results on ``rtl/`` of commit e07e8a0 and on copies made with the
patches in the test's folder are given below.

=============================================  ===================================================
Run                                            Result
=============================================  ===================================================
``rtl/``, bmc (first 16 cycles)                cycles 0 to 15 proved in 32 minutes, cycle 14
                                               alone, the first in which a count of 10 could
                                               appear, taking about 9 of them
``rtl/``, cover                                count 9 reached at step 14 in 10 s: a read of the
                                               north half toward bank 1 arrives in the second
                                               cycle of a merge there, and the south half's read
                                               wins the next cycle, so the answer is ready in
                                               cycle 9
``rtl/``, induct (every cycle, depth 12)       not closed: the step with a premise of 10
                                               cycles had no answer after 30 minutes
``track_depth_9.patch``                        fails at cycle 13: a query waits at the egress
                                               while nine entries are held, 6 min 20 s
``track_depth_10.patch``                       passes, cycles 0 to 15 proved in 21 min 26 s
=============================================  ===================================================

.. code-block:: sh

   make query-waits
   make query-waits QUERY_WAITS_PATCH=tests/query_waits/track_depth_9.patch RUN=query_waits_9
   make query-waits QUERY_WAITS_TASKS=induct

The bounded proof covers the first cycles after a reset, which hold the
worst case, but not every later state, and the induction that would
cover them has not closed. The parent counter, the dispatcher and the
channel side are left out, so completions reach the units in any order
and at any rate, which covers the block's own.

24 Cross read wait test
=======================

A status read of either completion unit that goes to the bank of the
other unit crosses the bank crossbar, and at that bank it can wait for
the second cycle of a merge already granted and then for the owner's
own read when that one has the turn (*Smolyan-MPS block
specification*, section 5.4). The locked testbench rarely makes such
a read wait, and a read queue toward the bank across that pops without
its grant, so that it drops a read that waits, passes it. ``make
cross-read-wait``, which CI runs after the sign-off checks, runs ``tests/cross_read_wait`` on the block of the
default build at 1.111 ns, or on the copy of ``rtl/`` named by
``CROSS_READ_WAIT_RTL``, with plane count 2 on every die and credit
limits of 16. Its expectations come from *Smolyan-MPS interface
specification*, sections 5 and 6, and it judges the ports only.

In every core cycle the host offers the next descriptor of a repeating
pattern: two-plane pairs of one parent on channels 0 to 7 in turn,
singles of opcode 5 to 7, and status queries of one half toward one
bank. The controllers take every sub-op at once and hold their
completions for part of every period, so the bursts that follow keep
writes and merges queued at both banks. The queries come in bursts of
four at one bank with the two halves in turn, and the half that starts
changes from one burst of a bank to the next, so that the first read
of a burst can meet the second cycle of a merge and the reads behind
it meet the other unit's read with the turn. The runs are listed
below, with the cycles of each period in which completions are held.

==================  ============================  ==========  ==================================
Runs                Pattern                       Held        Queries
==================  ============================  ==========  ==================================
turns_1 to _3       ``PP0202PP2020PP1313PP3131``  30 of 60    bursts of four at one bank
turns_short_1, _2   ``P0202P2020P1313P3131``      40 of 80    the same with one pair between
banks_1, _2         ``PP0213PP2031PP1302PP3120``  30 of 60    bursts across both banks
random_1, _2        ``PPxxxxPSxxxx``              20 of 40    random half and bank, singles
held_1, _2          as turns                      30 of 60    ``cpl_ready`` low about a fifth
                                                              of the cycles, in stretches of
                                                              about 4
==================  ============================  ==========  ==================================

In a pattern ``P`` is a pair, ``S`` a single, ``x`` a query of a
random half and bank, and digit ``d`` a query of half ``d / 2``
toward bank ``d % 2``. Half
the queries name the last batch of that half and bank whose parent
completions have left, first its last slot and then the other slot of
its pair, a quarter name an earlier such batch and a quarter any
identifier of that bank. Each run offers 3,000 cycles of its pattern.

Every query must be answered once, in query order, with its locator.
The bench keeps what each locator held, in the order written: the
controller's status, ECC and retry counts of each completion, the 0
that the first completion of a slot pair leaves in the other lane, and
the map of each batch start. An answer must hold a status and a map of
its locator from the newest entry that was certain when the query was
accepted (its parent completion had left, or its batch's first sub-op
had reached its port) up to the newest one possible when the answer
left, judged 40 core cycles later. An answer with one choice in both
parts is counted as exact, the others as loose, and each run must
compare at least 200 exactly. Every parent must complete once with its
count, worst severity and the locator of a worst sub-op, every sub-op
must be its operation, and no port may show unknown bits. The command
port must take the descriptor offered in every cycle unless a channel
may hold more than 14 of its 16 credits or a half all 128 identifiers,
and in the held runs unless ``cpl_ready`` was low in the last 16
cycles or 9 queries are unanswered. A port that takes nothing for 1,000
cycles ends the run's stream.

A probe inside both completion units counts, for figures, each cycle in
which a read at the head of a read queue is not granted while its bank
is in the second cycle of a merge, or while the bank grants the other
unit's read. Each such cycle is one read waiting, since a read waits at
most once for each. The test fails unless each unit's reads waited at
least 20 times behind a merge and 20 times behind the other unit's
read, toward the bank across and toward its own bank.

On ``rtl/`` at commit e64d54c the test gives 35 passed, 0 failed, in
about 2 s of wall time. The runs answer all 17,728 queries, 12,240 of
them compared exactly and 5,488 loosely, with at most 17 unanswered at
once, and no cycle is lost where the port must take the descriptor.
The waits reached are given below.

=================================  ============  ============
Reads                              North unit    South unit
=================================  ============  ============
across, behind a merge             205           233
across, behind the other's turn    290           193
own bank, behind a merge           281           153
own bank, behind the other's turn  467           181
=================================  ============  ============

A copy with ``tests/cross_read_wait/cross_read_pop.patch``, which pops
the read queue toward the bank across whenever it offers a read,
gives 11 passed, 24 failed. Every answer check and every port check
fails. Each dropped read moves the status parts of its stream by one
query, so 1 to 467 answers per run carry a status that the locator
never held, and the entry left without its status holds the tracker
head until the port stops. Nine runs end their streams with 15 queries
unanswered (twelve tracker entries and three in the query buffer), and
the two turns_short runs lose 714 and 724 cycles with 10 unanswered at
the end. Both wait checks fail as well, because a read across that
waits once is dropped and never loses a turn (0 and 3 such waits).
Every parent check passes.

.. code-block:: sh

   make cross-read-wait
   mkdir -p build/cross_read_wait_copy
   cp -r rtl build/cross_read_wait_copy/
   patch -p1 -d build/cross_read_wait_copy < tests/cross_read_wait/cross_read_pop.patch
   make cross-read-wait CROSS_READ_WAIT_RTL=build/cross_read_wait_copy/rtl RUN=cross_read_wait_copy

Which cycle a read reaches its bank in is fixed by the design, so the
probe's counts depend on the clock phase and the bursts' alignment
with merges, and a few runs reach only one or two waits of a kind. The
minimum is over all runs. The test sends no three- or four-slot batch
or cache chain, keeps every ``chN_sub_ready`` high and drives no reset
in traffic. Answers whose locator was written while the query was in
flight are accepted against every value it held in that time, and
answers of one locator queried twice in a row are not told apart.
