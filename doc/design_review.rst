.. ==========================================================================
.. design_review.rst : failing cases found in the architecture
.. ==========================================================================

===========================
Smolyan-MPS design review
===========================

1 Cases
=======

Each row below is a concrete case, worked step by step through an
earlier version of the architecture, that broke it. Every case was fixed
in the architecture before design work, and no target was eased. The
last column names the test or run that covers the case and what it
showed on the latest run.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With a queue depth of 4, slots 0 and 1 are written in one core
       cycle. The Gray write pointer jumps from 000 to 011, the channel
       clock samples 010, and entry 2 leaves before it is written.
     - serious
     - The storage takes two descriptors per cycle, but the crossing
       pointer moves one step per core cycle. Depths that are not a
       power of two count through a cyclic Gray sequence of twice the
       depth.
     - Covered by the crossing-pointer assertion in the channel queue and
       the queue-depth simulation target (depths 2 to 6), both run
       and passing. The crossing check at sign-off passes in both
       modes (runs s2 and r7).
   * - R2
     - Operation A (die 5, read) opens a batch in slot 0. Operation B
       (die 5, program) follows in the next cycle, closes it, and its
       write to slot 0 of die 5 waits in the write queue. The read of A's
       slot takes B's data, so A is lost and B is sent twice.
     - serious
     - A batch generation on every write queue and ready list entry. A
       queued write is forwarded to a read only when the generations
       match.
     - Covered by +test=ids_slots, run and passing.
   * - R3
     - The controller of channel 0 holds all 16 credits. An operation
       for channel 0 waits in the decision stage, the command port stops,
       and channels 1 to 7 starve although they have credits.
     - serious
     - Credits are taken when a batch starts. Closed batches wait on a
       ready list per channel, and the decision checks only the die's
       dispatch state.
     - Covered by +test=credit, run and passing at 1,000 operations per
       1,000 cycles.
   * - R4
     - A channel reset alone, with a completion FIFO's pointers at 5,
       returns the write pointer to 0 while the read pointer stays at 5,
       so three old completions are read again. A core reset alone
       replays a descriptor in the same way.
     - serious
     - Either reset clears both sides of every FIFO. It asserts in both
       domains at once and is released by a synchronizer in each, and
       the ports stay off until both sides are out of reset.
     - Covered by +test=core_reset, +test=chan_reset and
       +test=first_access, run and passing.
   * - R5
     - A channel has a limit of 8, with four sub-ops at the controller,
       two queued and two in an open batch. Restoring the limit at a
       channel reset, then returning six credits with the aborts and two
       with the open batch, gives 16 credits against a limit of 8.
     - serious
     - No credit is restored in bulk. Credits return only through real
       or abort completions.
     - Covered by +test=credit and +test=chan_reset and the credit
       assertion in the dispatcher, run and passing.
   * - R6
     - With a one-bit reset epoch, two core resets during one long erase
       bring the epoch back. The batch identifier is reused, and the old
       completion reaches a new parent.
     - serious
     - No epoch. The channel side counts the sub-ops outstanding at the
       controller, turns that count into a stale count at a core reset,
       drops that many completions, and sends nothing new until the
       count is zero.
     - Covered by +test=core_reset, run and passing.
   * - R7
     - At a channel reset, slots 0 and 1 of batch 9 are at the controller
       and slots 2 and 3 in the queue. Dropping the queue and aborting
       only slots 0 and 1 leaves the parent incomplete, and 128 such
       batches deadlock the half. A sweep over the live batch table also
       aborts a batch started during the sweep, which later completes a
       second time.
     - serious
     - The abort set is latched at the reset. The completion FIFOs drain
       first, and the dispatcher stays off the queues until the set is
       completed.
     - Covered by +test=chan_reset, run and passing.
   * - R8
     - With a queue depth of 2 and a single in-order FIFO of closed
       batches, one channel's full queue holds both lanes. The block
       then runs at about 0.4 operation per cycle, or deadlocks if a
       whole batch must fit.
     - moderate
     - A ready list per channel, and a slot pair starts only when its
       queue has room.
     - Covered by the depth-2 run of the queue-depth target and by
       +test=workload, both run and passing. The one-half workload
       reaches 1,000 at depth 4.
   * - R9
     - Dies on channels 0 to 3 fill four-slot batches on consecutive
       cycles. The even slot memories must read slots 0 and 2 of every
       batch, and the fourth batch's first descriptor reaches its queue
       in cycle 10.
     - moderate
     - The first pair of a batch goes ahead of later pairs of other
       batches.
     - Covered by +test=latency, run and passing with a worst latency of
       6 cycles.
   * - R10
     - The host cannot name the sub-op behind a failed parent, so a
       status query has no key, and the entry is reused with its batch
       identifier.
     - moderate
     - The parent completion carries the locator of a sub-op with the
       worst severity. The answer carries the map's tag (R20).
     - Covered by +test=error_query, run and passing.
   * - R11
     - With macro views of the generated shape and pins facing west, the
       six completion macros need about 117 um of the 93 um of east edge
       between the channel strips.
     - serious
     - The kit's own macros, in three columns with a routing channel,
       and the outline derived again.
     - The first floorplan run placed the macros legally and passed the
       floorplan check. Global route left a small overflow and
       detailed routing did not close yet.
   * - R12
     - Output registers, completion FIFO storage and the decode, lane,
       egress and configuration registers (about 3,300 flops) stay
       clocked at idle. That is near 39% of the register clocking at full
       load, against an idle target of 15%.
     - serious
     - Every register bank with a load enable is behind a clock gate,
       and the flop inventory keeps the flops clocked at idle under 10%.
     - The idle-power check measured 23.5% on run r2. With the
       bookkeeping registers and macro clocks gated it reads 13.7% on
       run r7, and 291 of 23,532 flops are clocked at idle.
   * - R13
     - The outline was drawn for 5,300 um2 of macros, a figure that no
       available view gives, so 52% utilization did not hold on it.
     - moderate
     - Macro areas from the kit's views, 3,650 um2. The outline is
       derived from the first synthesis and fixed at RTL freeze.
     - Utilization was measured at the first floorplan run. The outline
       was derived again from the first synthesis.
   * - R14
     - A clock root at the west edge with a level of clock gates reaches
       the far sinks in about 370 to 385 ps, over the 350 ps cap.
     - moderate
     - A pre-placed, buffered M7 trunk of double width to the centre of
       each domain's sinks, with the clock gates as the first branch
       level.
     - The project script measures the routed trees. Run r2 read 424 ps
       with a buffer every 40 um of trunk. Run r7, with two SLVT trunk
       buffers per domain, reads 279 ps and 259 ps of insertion delay
       and 36 ps and 19 ps of skew.
   * - R15
     - Generated SRAM views were used although the kit has a two-port
       128x64 register file with write mask and a 256x64 RAM, and the
       technology set-up may only remove cells. With the kit's
       single-port 256x32, two counter banks give at most one
       read-modify-write per cycle against one completion per cycle.
     - serious
     - The kit's ``fakeregfile_128x64`` and ``fakeram_256x64``, with the
       256x32 parent counters held two to a row in the register file.
     - Covered by +test=workload, run and passing. The mixed workload
       reaches 1,000.
   * - R16
     - With a one-bit generation, die 5 has batch A closed and waiting
       for credit, batch B closed behind it, and batch C open. C's write
       to slot 0 waits in the write queue with the generation of A, so
       the read of A's slot 0 takes C's data.
     - serious
     - A generation of several bits that cannot repeat while any batch
       of the die is in the write queue or on the ready list.
     - Covered by +test=ids_slots, run and passing.
   * - R17
     - A single reset leaves the controller with part of a batch. After
       a core reset the controller holds slots 0 and 1 of a four-slot
       batch and waits for slots 2 and 3. After a channel reset the
       front end writes the unsent second pair of a started batch into
       the cleared queue.
     - serious
     - After a core reset the channel side sends the missing slots as
       cancelled descriptors and counts them as stale. At a channel
       reset the front end drops the unsent pair, and the back end
       aborts it with the rest.
     - Covered by +test=core_reset and +test=chan_reset, run and passing.
   * - R18
     - A credit limit below the batch size hangs the block. With a limit
       of 2, a closed four-slot batch never finds four free credits, its
       channel stops, the write queue fills and the command port stops.
     - serious
     - The least legal limit is 4, the largest batch. A packet with a
       smaller limit changes nothing and returns a configuration error.
     - Covered by +test=config, run and passing.
   * - R19
     - With one status bank per half, traffic on one half needs 1.5
       accesses per sub-op of one single-port bank, which limits that
       half to 0.67 operation per cycle.
     - moderate
     - The banks are selected by bit 0 of the batch identifier and
       shared by both halves, which gives 0.75 access per cycle per bank.
     - Covered by +test=workload, run and passing. The one-half stream
       reaches 1,000 at depth 4.
   * - R20
     - After a batch identifier is reused, a query of an old locator
       returns the status of another parent with no sign of it.
       Identifiers return out of order, so the stated reuse distance of
       127 batches does not hold.
     - moderate
     - The answer carries the tag and count from the map. No fixed reuse
       distance is stated.
     - Covered by +test=error_query, run and passing.

Later changes to the architecture are reviewed in the same way, and
their cases are added to this table.

2 Power plan of release 1.2
===========================

The power plan of release 1.2 (specification, section 12) changes gate
enables inside the decision loop and in both clock domains, so it was
reviewed before its RTL changes, against the requirements, the
specification and the plan alone. Each row is a case that the review
worked through the plan. Where a case rested on a detail that the plan
did not give, the fix column says what the design does.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - The idle share misses 15% on the plan's own figures: with every
       measure at the middle of its range, 1.64 mW idle against
       10.33 mW full load is 15.9%. Each 1 mW cut from full load needs
       0.15 mW cut from idle.
     - serious
     - Unit gates over the completion units, the parent counter and the
       completion egress, whose branches hold 0.25 mW of the idle tree,
       and the slower leaf slew aim, which saves 0.17 mW at idle on its
       own. Unit gates placed at the trunk end were tried and dropped
       (run m15).
     - The idle power check of run m16: 1.520 mW against 10.900 mW,
       13.95%.
   * - P2
     - New gate levels are not budgeted. Flops below a unit gate and an
       entry gate get two more gate levels, which takes insertion delay
       from 286.9 ps to 327 to 347 ps against 350 ps if the tree is
       balanced, or skew over 80 ps if it is not.
     - serious
     - The dispatcher has no unit gate, so no flop gets more than one
       added level, and the insertion delay is measured at every run.
     - Clock check of run m16: 330.7 ps insertion, 36.2 ps skew on the
       core clock.
   * - P3
     - Release 1.1's idle power is given as 1.838 mW (run b0) and as
       1.76 mW (the target).
     - moderate
     - Both stand, on different layouts: 1.76 mW is the own check on
       release 1.1's ECO database (run s6), 1.838 mW on the same RTL
       through the full flow (run b0). The target is the lower one.
     - Runs s6 and b0, both named in section 12.1.
   * - P4
     - Balancing the new levels adds delay buffers above the gates,
       which toggle at idle.
     - moderate
     - None needed beyond measuring: the tree above the gates fell from
       1.176 mW to 0.890 mW.
     - Power breakdown of run m16.
   * - P5
     - If the batch generation lives under the per-die field gate and
       steps at an expiry close, the close's write is lost and a
       generation repeats.
     - moderate
     - None needed: the generation and every other batch field are
       written only by the die's own decision, whose fire and die
       select open the gate; an expiry changes only the flags.
     - The shadow test of the window engine, every bench run at two
       seeds, no mismatch.
   * - P6
     - Two pushes to one 24-entry ready list in one cycle at write
       pointer 23 must write rows 23 and 0, or a batch is lost.
     - moderate
     - The entry enable is the same bank and row decode that selects
       the write data.
     - The shadow test of the dispatcher, every bench run at two seeds,
       no mismatch.
   * - P7
     - The decision loop's skew budget of 20 ps is spread over 128
       per-die gates with 11 and 37 flops, and the fire signal gains
       128 loads.
     - moderate
     - None in the RTL. The loop's paths are timed with the built tree
       at both corners.
     - Sign-off timing of the release run.
   * - P8
     - The leaf slew measure counts leaves that the finer gates now
       drive straight, so its saving overlaps theirs.
     - moderate
     - The aim is stated (60 ps) and the measure is judged with the
       finer gates in place.
     - Runs f7 (alone) and m16 (with the others).
   * - P9
     - Power recovery before hold repair lets lighter loads speed up
       short paths at the fast corner, and a fixed 5% margin is not tied
       to the margin table.
     - moderate
     - Dropped with measure 6: the recovery changed no cell with the
       flow's cell lists (run f6).
     - Run f6.
   * - P10
     - Gates whose enables come from ungated flops can miss the
       clock-gating hold check once a unit gate delays their clock.
     - minor
     - None needed: the gate enable pins are timed for hold at the fast
       corner like any register input.
     - Sign-off hold at the fast corner.
   * - P11
     - The unit gate enables, an OR of up to 50 enables at a gate high
       in the tree, have no timing budget.
     - minor
     - They are timed with the built tree, and the enables are formed
       from the gates' own enables.
     - Sign-off setup at the slow corner.
   * - P12
     - The ready list entry enable is said to be timed like the list's
       data, but a gate enable is due earlier by the gate's delay and
       leaf net.
     - minor
     - Text corrected.
     - Section 12.2.
   * - P13
     - Measure 4 reads both as a split of the slot gate and as gates
       below it.
     - minor
     - Text corrected: eight gates below the slot gate.
     - Section 12.2.
   * - P14
     - Hazard rule 9 hands out identifiers in freed order, but the
       plan's free map with a registered next identifier gives the
       lowest free one.
     - minor
     - Rule 9 corrected to the lowest free identifier of the map, which
       the RTL has done since release 1.0.
     - Section 5.2 and the one-half throughput run of the bench.
   * - P15
     - The new gates add about 100 um2 on a fixed outline, and the
       counts of section 7 no longer hold.
     - minor
     - Counts taken again on the release 1.2 netlist.
     - Utilization check and flop inventory of the release run.
   * - P16
     - The plan gives no channel clock figures.
     - minor
     - Added.
     - Clock check of every run.
   * - P17
     - Some figures do not add up as printed (16.9% for 16.8%, rounded
       idle shares).
     - minor
     - Text corrected.
     - Section 12.

3 Cache chain enable of release 1.4
===================================

The change of release 1.4 was reviewed in the same way before its RTL
and testbench were written. The reviewer had the requirements, the
block and interface specifications and the text of the change, and
worked cases on die 5 at a plane count of 4 and a window of 16, with
cache reads A, B and C on pages 10, 11 and 12 of one plane and block,
and packets P0 and P1 to select 3 with value 0 and 1. The rows below
are its findings. The runs named are cases of the bench run
``chain_enable`` (``+case=NAME``) unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - The change names no cycle for the register's write and read. With
       the read in decode and the write at the packet's decision, A, P0,
       B lets B chain; with the write at ingress and the read at the
       decision, A, B, P0 stops B from chaining.
     - serious
     - The packet writes at the end of its decision cycle and each
       operation reads the register in its own decision cycle, next to
       its registered cache flag (specification, rule 11 of section
       5.2, and interface, section 6.3). No bypass is needed.
     - ``between``, with the packet in the cycle before and after the
       second page in both directions. A copy of the RTL whose register
       takes effect a cycle late fails it.
   * - C2
     - A, B (chain open), P0, P1, C: the order rule lets C chain, while
       "takes no further chain page" reads as for good. The closings
       of such a batch leave out a window or plane count packet.
     - minor
     - Interface section 6.2: no chain page while the register is 0,
       chain pages again once it is 1, and every way the batch closes.
     - ``open``: off then on again before the next page, which appends;
       the chain closed by the next page, by a read and by its window.
   * - C3
     - The register table gives the value as bit 0, so 16'h0002 and
       16'h0003 read as legal writes, while the change makes them
       errors.
     - minor
     - Interface section 3.3: legal values 0 or 1 with bits [15:1] at
       0, and the 16-bit value field named in the text.
     - ``illegal``: every high bit alone and with bit 0 set, 0xFFFE,
       0xFFFF and random values, each with its error word; counter 3
       rises by the 261 illegal packets sent.
   * - C4
     - At a plane count of 1 with chaining off, a lone cache operation
       can never append, is not closed by count and waits for its
       window.
     - minor
     - None in the design: the change adds no closing rule, and the
       9-cycle bound of interface section 6.5 holds for batches closed
       by count. The case is stated in interface section 6.2.
     - ``open``, step at plane count 1.
   * - C5
     - A window length applies only to batches opened after its packet,
       so select 3 could be read the same way, and B would chain onto A
       after P0.
     - minor
     - Interface section 6.3: the packet closes no batch, and a later
       operation joins a batch opened before it by whatever rule the
       new value allows.
     - ``between`` and ``open``.
   * - C6
     - "With 1 the block behaves exactly as release 1.3" is false for
       the packet itself, which release 1.3 answers with an error word.
     - minor
     - Interface section 6.1 says that the batching is release 1.3's,
       and the special cases of specification section 2.3 give the
       legal and illegal select 3 packets beside release 1.1's row.
     - ``config`` (legal select 3 packets in mid-traffic, no error
       word) and ``illegal``.
   * - C7
     - The spare flop has no reset pin and powers up unknown. Taken from
       a channel reset it would lose its value there, and clocked below
       a gate that opens only for selects 0 to 2 it would miss its
       writes.
     - note
     - The register's reset is a term of its data logic on the
       synchronized core reset, and it is clocked below the
       configuration gate, which opens on every packet and in reset
       (integration notes, section 10).
     - ``core_reset`` and ``chan_reset`` cases, the four-state reset
       simulation of the changed RTL, and the sign-off equivalence and
       RTL checks of the changed layout.
   * - C8
     - A cache read to channel 0, die 0 has the bits [125:117] of a
       select 3 packet at index 0, and so can a reserved-kind
       descriptor. A decode without the kind writes the register.
     - note
     - The change gates the error flag's kind bit 126 and adds to the
       packet flag only descriptors with kind 01.
     - Sign-off equivalence and RTL checks of the changed layout. No
       directed bench case sends that bit pattern.
   * - C9
     - Interface section 3.2, specification sections 2.1 and 2.2, and
       interface sections 6.8 and 6.9 say nothing of the register, and
       the host cannot read it back.
     - note
     - Text added in each section. The host writes select 3 after every
       core reset and before its first cache operation when chaining is
       to stay off (integration notes, section 6).
     - Documents.

The reviewer also worked these cases and found no fault in them: P0,
A, B gives two batches of one; A, B, P0, C closes {A, B} at C; A, P1, B
with the register at 1 chains; multi-plane appends with chaining off;
a chain batch takes no multi-plane operation; window ends with
chaining off; chaining turned on over an open multi-plane batch and
over a batch of one; select 0 and 1 packets still close every batch; a
packet held by ``cmd_ready``; the first cycle after each reset; the
error decode of selects 3 to 7; an illegal select 3 packet between
chain pages; the other registers left untouched; zero-count
operations and opcodes 5 to 7.

4 Speed grade of 900 MHz
========================

The plan of the 900 MHz grade (both clocks one eighth faster, the
outline, pins, macros and every other target kept) was reviewed before
the grade's layouts. The reviewer had the requirements, the plan and
the released project, and hunted faults against the budgets. Its rows
are below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-16
     - The plan kept the throughput in cycles because the clock ratio
       is unchanged, yet release 1.4 reads 997 operations per 1,000
       cycles on two-plane batches of one half at 1.111 ns (999 at 1.2,
       995 at 1.05, 1,000 at 1.25 ns). Depth 4 was chosen at 1.25 ns
       alone.
     - serious
     - The queue refill loop is six channel cycles at every phase (run
       t1), so each channel queue is now six deep (specification,
       section 10.3).
     - The workload run of the sign-off bench at 1.111 ns, and ``make
       throughput-sweep``, which fails on any figure under 1,000 from
       1.100 to 1.122 ns and from 1.240 to 1.260 ns in 1 ps steps. Both
       pass with depth 6.
   * - DR-17
     - The margin table was fitted at 1.25 ns and its check refuses
       other constraint files, so the 900 MHz layout cannot be judged
       with it, and repair's gain after global routing depends on the
       distance from closure.
     - moderate
     - The table is fitted again on two builds of this grade placed
       with placer seeds 2 and 3, and judged on the release build.
     - The margin check of the release run.
   * - DR-18
     - The completion port's valid output kept 139 ps at 800 MHz and
       would keep about 4 ps at 1.111 ns. The command port's decode
       into its ready register misses the new inside share of 517.7 ps
       by about 72 ps.
     - moderate
     - Both port paths were watched at each stage of the first layouts.
       Fresh synthesis at 1.111 ns left the decode well inside its
       share, so the RTL was not changed for it (run g3).
     - Placed timing by path group and the sign-off port budgets. In
       run g3 the command port path kept +68.5 ps and ``cpl_valid``
       +84.6 ps at SS.

The change to depth 6 was then reviewed on its own by a reviewer who
had only the requirements, the specification and the change. Its rows
follow.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1
     - A credit is out 34 to 40 core cycles, so a channel at its full
       port rate holds 17 to 20 credits against the largest limit of
       16. At depth 6 the half stream still reads 996 to 999 at 8 of
       201 periods from 0.900 to 1.300 ns in 2 ps steps, each with a
       channel at 15 or 16 credits. 1.128 ns is one of them.
     - serious
     - None in release 1.5. More credits change the interface, and a
       completion unit slot that refills in its grant cycle (which read
       1,000 at all 201 periods in a trial) changes a unit that the
       shadow and gate enable tests compare with release 1.1. The
       specification's text on the credits was corrected, and the
       residual is listed as an open item. Release 1.6 takes the idle
       cycles out of the completion units. Each input slot becomes a
       two-entry buffer whose pop request comes from a register, so a
       done FIFO with words keeps its unit busy without a path from the
       unit's arbiter to the channel strips (specification, section
       5.3, and rows DR-19 to DR-22).
     - Run t1's wide sweep for release 1.5, whose ``make
       throughput-sweep`` covers 1.100 to 1.122 ns and 1.240 to
       1.260 ns. From release 1.6 ``make throughput-sweep`` covers the
       wide sweep too (row DR-19).
   * - V2
     - Depth 6 adds about 1,100 um2 to the fixed outline, so the
       starting utilization rises to about 55% against the 52% that
       sized the outline.
     - serious
     - None that keeps the throughput: depth 5 misses 999 at three
       periods of the sweep. The outline is locked, so the layout
       takes the higher utilization, and the floorplan check's window
       of 50 to 54% is missed and listed as pending.
     - ``make check-util``: 54.38% at the floorplan in run g4.
   * - V3
     - The interface specification still gave 1.25 ns and 800 MHz,
       and it takes precedence over the block specification.
     - moderate
     - Interface sections 1 and 2.1 give the 900 MHz grade and name
       releases 1.0 to 1.4 as the 800 MHz grade.
     - Documents, and the sign-off bench at 1.111 ns.
   * - V4
     - Specification section 14 still said that the depth is 4.
     - minor
     - Corrected.
     - Documents.
   * - V5
     - No run holds one phase of the two clocks. The bench's channel
       period of 2.008 core periods turns the phase about every 370
       core cycles, while real clocks a few ppm apart stay near one
       phase far longer. At the slowest phase of run t1 (a loop of 6.24
       channel cycles) depth 6 allows 0.96 descriptor per channel
       cycle.
     - note
     - None shown: the credits bind first. The locked bench has no
       phase offset, so fixed-phase runs are listed as not run.
     - Not covered.

The reviewer also worked these cases and found no fault in them: the
Gray sequence of 12 codes with one bit changing at every step and the
wrap, two descriptors written in one core cycle with one pointer step
per cycle, full, empty and room at six entries, the register count,
the queue storage's read bound of one core period, a core reset alone
and a channel reset alone with a full queue, a credit limit of 4 with
the identifiers, the fill latency, the recomputed budgets of the grade,
the idle share and the power goal (an estimate with a thin margin).

5 Closing the 900 MHz grade, release 1.6
========================================

The plan of release 1.6 gives each done FIFO a two-entry input buffer
in its completion unit, chooses the queue depth again with the new
unit, breaks down the standard-cell power and aims at 8.85 mW, and
removes the spread of the margin table's placement figure at its cause.
It was reviewed by one reviewer who had the requirements, the plan and
release 1.5, and who hunted faults against the budgets, at limits, at
resets and at mode changes. Its rows are below. A covering run that has
not yet been made is marked as not run.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-19
     - The plan counted on depth 5 once the completion units lose no
       cycle. The queue refill loop, about six channel cycles, does not
       pass through the completion path, so depth 5 keeps its bound of
       about 0.79 descriptor per channel cycle. At the eight misses of
       depth 6 a channel already carried at least 16 credits in 40 core
       cycles, 0.80 per channel cycle, with more demand behind it. With
       depth 6 and the new buffers (about 160 um2) the starting
       utilization comes to about 54.8%.
     - serious
     - The depth is measured again, not assumed. Each depth tried is
       swept with the new completion unit before anything depends on
       it. If depth 6 stays, about 300 um2 must be removed elsewhere to
       bring the starting utilization into 50 to 54%, or the miss stays
       listed with this cause.
     - ``make throughput-sweep`` at each depth tried, on both streams:
       0.900 to 1.300 ns in 2 ps steps, 1.100 to 1.122 ns and 1.240 to
       1.260 ns in 1 ps steps, and seeds 1 to 40 at 1.111 and 1.25 ns.
       At depth 6 all 302 runs read 1,000, at depth 5 three periods
       read 999 on the mixed stream, at depth 4 67 runs miss, so the
       block keeps depth 6 (specification, section 10.3).
       ``make check-util`` on record run s17: 54.30%, missed and
       listed.
   * - DR-20
     - The power plan has no margin. From 9.137 mW, one step less of
       queue depth saves about 0.25 mW (the own check's full-load
       figure scaled by 0.75 to the sign-off workload), and the 32
       control flops of the buffers, clocked with their unit, add about
       0.03 mW. That gives about 8.92 mW, 0.025 mW under the goal of
       8.945 mW, while two seed builds of one netlist differ by
       0.094 mW. At depth 6 about 0.22 mW must be found, and the plan
       named no measure for it.
     - serious
     - The design aims at 8.85 mW or less with the buffers counted. RTL
       measures, each with its estimated saving, are named before they
       are built, starting with the largest causes that the breakdown
       shows (the queues' read path, the clock tree, and the buffers
       that placement's repairs add). A result is judged on two
       placement seeds.
     - The power breakdown of run w1, and the sign-off power check on
       the release build: 8.727 mW in record run s17 against the
       goal of 8.945 mW. Run w3 measured the release netlist on
       placement seeds 2 and 3: 8.901 and 8.793 mW, so the goal holds
       on both and seed 2 misses the aim by 0.05 mW, a spread in the
       clock network's power.
   * - DR-21
     - The shadow test and the completion unit proof compare each
       completion unit with release 1.1's copy. That unit holds its pop
       request low while its slot is full, where the new buffer holding
       one word keeps it high, so both checks would fail at the first
       such cycle of any run.
     - moderate
     - The reference of the completion units becomes the new unit,
       release 1.5's with the buffer change, with its release 1.2
       gates (the unit gate and the table entry gates) held open in the
       shadow test and every gate held open in the proof. The units
       that do not change keep release 1.1's copies as reference.
     - ``make gate-shadow`` and ``make gate-enable`` on the release
       build: 171 of 171 and 182 of 182 in record run s17. Faulty
       copies of the unit fail the shadow test (four copies) and the
       gate enable test (three of them; a wrong enable on the second
       entry's gate passes it).
   * - DR-22
     - The plan's property, no idle cycle while any done FIFO of the
       half holds a word, cannot hold. A word whose pointer has just
       crossed is popped at the end of cycle t and issued in t + 1, and
       a full status queue or counter queue also stalls the unit. An
       assertion written from it would fire at the start of every
       burst.
     - minor
     - The property is stated on the buffers. The unit issues in every
       cycle in which a buffer holds a word whose status queue and
       counter queue have room, apart from the abort scan, the clear
       sweep and a held status lookup (specification, section 5.3).
     - ``make completion-issue``, a bench of one completion unit that
       asserts the property and the order of each FIFO. A copy of the
       unit with the one-cycle refill gap fails its refill and stream
       rate checks (the issue property alone does not show the gap),
       and so does release 1.5's unit. 9 of 9 in record run s17.

The reviewer also worked the cases below and found no fault in them:

* one completion per cycle from a two-entry buffer, and no cycle added
  by the buffer to the credit loop;
* about 87,700 cells at depth 6 against the ceiling of 96,000;
* a core reset alone, at which the buffers clear with the unit and the
  stale count stays exact;
* a channel reset alone, at which buffered words are processed as real
  completions before the abort scan, which waits until both entries of
  every buffer are empty;
* scan shift, and the pop request and data registered at both ends at
  1.111 ns;
* the margin table fitted on builds other than the one it judges.

The buffer change itself was reviewed by one reviewer who had only the
requirements, the specification and the change. The rows below give its
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - The crossing entry of the sign-off configuration still named
       the slot registers of release 1.5, so the done FIFO's 640 new
       crossings into the buffer entries matched no listed scheme and
       the crossings check would fail.
     - serious
     - The entry names both entries of every buffer.
     - The crossings check, 10 of 10 in record run s17.
   * - B2
     - The interface listed only a map write to the batch of the
       completion ahead as a stall, but the stall holds for any
       completion, query or abort in stage 1, and room counts the
       entries of stages 1 and 2, so a bench written from the interface
       would count missed cycles.
     - minor
     - The interface (section 6.6) and the specification (section 5.3)
       state every cycle in which the unit does not issue and how room
       is counted.
     - ``make completion-issue``, which takes room from the unit.
   * - B3
     - The interface read as if the slots of earlier releases were not
       on a scan chain.
     - note
     - None made in this release.
     - ``make check-scan``.
   * - B4
     - ``slot_data``, ``slot_index`` and ``held`` now name buffer
       heads and occupancy beside the batch slots and the bank's held
       request.
     - note
     - Names kept, since the shadow test's reference copy is made from
       the same source.
     - --

6 Area recovery of the 900 MHz grade, release 1.7
=================================================

The plan of release 1.7 takes the starting utilization from 54.30% to
the specification's 52% on the same outline, by removing hold
multiplexers behind gates that open only for their own write, registers
that hold a value the specification fixes and registers that repeat
another. It was reviewed by one reviewer who had the requirements, the
plan and release 1.6. Its rows are below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-23
     - A bank whose gate opens only on its own write loses its hold
       multiplexer, but the gate enable and shadow tests hold every gate
       open in their copies. Entry 5 of a list would then load every
       push of its channel, the die fields of all 64 dies the state of
       each decided die, so both checks fail on correct RTL, and
       exempting the banks leaves their enables unchecked where an
       extra opening overwrites data.
     - serious
     - Each gate whose registers lose the hold multiplexer becomes a
       load enable on those registers in the copy under proof, with its
       own enable, against a fixed reference whose hold multiplexers
       give the load terms; every other gate stays held open.
     - ``make gate-enable`` (259 of 259) and ``make gate-shadow`` (171
       of 171) on the release RTL, each failed by copies with one
       enable term wrong (verification plan, section 12.1).
   * - DR-24
     - Channel 2 accepts slots 0 and 1 of a four-slot batch, a channel
       reset alone aborts it, then a core reset alone. If the channel
       side's record of the last accepted descriptor lost its reset, it
       would still name that batch and the channel would send cancelled
       slots of a batch the reset controller never held. Without the
       channel reset, a record whose gate carried the core reset term
       would lose its hold in the core reset, and slots 2 and 3 would
       never be cancelled.
     - serious
     - A reset is removed only where the value is written again before
       any read since the last reset of either domain, and a hold only
       where the gate holds the register in every cycle it opens, reset
       cycles included. The record, the outstanding count and buffered
       completions keep reset and hold. No reset was removed in this
       release.
     - ``make reset-record``, 24 checks at the ports, failed by copies
       whose record loses its reset (3 failed) or loads in a core reset
       (7 failed).
   * - DR-25
     - Synthesis buffers removed at the floorplan lower the starting
       figure, and placement's repair puts equivalent buffers back, so
       the saving exists only in the starting utilization.
     - moderate
     - A saving counts only if it stands after placement's repairs. No
       measure of this release acts on buffers.
     - Run a2 gives each measure's area at synthesis, at the floorplan
       and after placement's repairs.
   * - DR-26
     - A bank on a broadcast bus that loses its hold multiplexer sees
       the bus on its data pins in every cycle, as the queue entries did
       before release 1.6's power measure, so an area measure can undo
       the power goal.
     - moderate
     - The queue entry measure stays. The die fields take the write-back
       bus through a copy for each group of eight dies, the ingress
       entries their word gated by the push, and the table's size and
       channel registers that change only on an allocation.
     - The sign-off power check on the release build and two seed
       builds (run a2): 8.335, 8.422 and 8.447 mW against the aim of
       8.85 mW.

The change itself was reviewed at resets and mode changes by one
reviewer who had only the requirements, the specification and the
change. The reviewer also ran release 1.6's and the changed RTL side by
side from one random stimulus on seven seeds, with about 60 resets of
each kind a seed, and their ports agreed in every cycle. That stimulus
was the reviewer's own and is not part of the project. The rows below
give its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A1
     - A core reset whose first edge finds a query at the ingress head
       loads one buffer entry and clears the pointers and count in the
       same edge, and the specification said nothing of what either
       reset leaves in these entries, which lost their hold.
     - minor
     - The specification (section 6.3) states it and why no port shows
       it.
     - -- (no test of the project reaches the case; the locked bench's
       reset runs pass)
   * - A2
     - The batch table entries lost their hold, and the specification
       named neither what each reset leaves there nor the table among
       the arrays that the core reset sweeps.
     - minor
     - The specification (section 6.3) states both.
     - ``make reset-record``; ``make gate-enable``.
   * - A3
     - The query tracker entries lost their hold, a counter query now
       loads bits [30:16] of the status part from the answer lanes
       where release 1.6 loaded 0, and the specification said neither.
     - minor
     - The specification (section 6.3) states both and why no port
       shows them.
     - ``make gate-shadow``, whose egress copy is release 1.1's.
   * - A4
     - The table of registers removed counted 187 and left out the 13
       duplicates of the close entries and the decoder.
     - minor
     - The table counts 200.
     - --
   * - A5
     - A per-die wire of the window engine, the multi-plane flag
       formed from the count and chain flag, drove nothing.
     - minor
     - Removed, with its comparison in the window engine proof; the
       netlist is unchanged.
     - ``make closed-window``.

The reviewer worked these cases without showing a fault: a core reset
whose first edge falls on an append decision; unknown die fields at
power-up in four-state simulation; the multi-plane flag formed from
the count and chain flag, also when a die is read in the cycle after it
is written; the slot write path with forwarding and draining; the
dispatcher's pair bits and the close entries; the credit limit held in
four bits; a core reset with a batch half accepted, whose cancelled
sub-ops carry channel 0; the fixed bits put back in the completion
path; an allocation meeting the sweep of its entry; a status answer in
the cycle of an allocation; a scan shift followed by both resets; and
a command in the first cycle after each reset.
