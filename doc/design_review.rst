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
