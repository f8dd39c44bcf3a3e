# Smolyan-MPS

Smolyan-MPS (`smolyan_mps`) is the multi-plane and cache-operation command
splitter of an SSD controller. It takes page operations for eight NAND
channels on one 128-bit command port, merges operations to one die into
multi-plane and cache-chain batches, sends each batch to its channel as
one sub-op descriptor per slot on a 450 MHz channel clock, and returns
one completion per parent command. It is one flat block on ASAP7 at a
900 MHz core clock, with ten kit SRAM macros. Releases 1.0 to 1.4 are
its 800 MHz grade.

<img src="runs/layout_900.png" width="480" alt="Layout of release 1.10, run r23">

Layout of release 1.10, record run r23, drawn by `make layout-image`:
standard cells shaded by unit, the ten macros by instance name with
their pin edges in yellow, the port pins by edge, the two clock trunks
from the west edge and the M8 and M9 power straps. Signal routing is
not drawn.

**Release 1.10 is commit 52610f3.** It takes status queries at one
per core cycle where they meet the start of the batches that they name,
and keeps everything else of release 1.9 (below). It is a new layout
from synthesis on the same outline, pins, macros, power grid and spare
clusters. Its record run r23 (`runs/r23_signoff.rst`) is `make signoff
RUN=r23 SIGNOFF_FLAGS=--record` from a clean clone of commit 52610f3 on
an empty build folder, which ran to its end in 111 minutes. It ended
**SIGNOFF PASS**: every check and goal of the sign-off command in both
modes at every corner, with the lock, the mutant bar included (26 of 30
and 18 of 20). Its final DEF is byte for byte that of build i16 and of
run r22, an earlier `make signoff` of the same RTL and flow (commit
d16dade). The commits after 52610f3 change no RTL and no flow: they
hold records and the cross read wait test (below), which CI now runs.
The figures below are from r23 unless they name another run.

**The block is not signed off.** Two own checks miss, as in releases
1.8 and 1.9: the RC table's median error reads 10.95% at global route
against 8%, and the clear sweep proof of `make table-sweep` leaves its two
mutants undecided. Both stand in `signoff/pending` with their figures
and causes.

Release 1.9 is commit 2492866 (runs r20 and r21, SIGNOFF PASS), release
1.8 commit c1265cc (run r19, SIGNOFF OPEN on the mutant bar), release
1.7 commit 87f35dc (runs r17, r17b and r18, SIGNOFF PASS), release 1.6
commit afb8eac (runs s17 and s18), release 1.5 commit 2b65d43 (runs s15
and s16), release 1.4 commit 512c766 (run s14), release 1.3 commit
ea5b646 (run s11), release 1.2 commit afe51c8 (run s9), release 1.1
commit 94bf265 (run s6), release 1.0 commit 6afdd6e (run s5).

## Release 1.10

- **Status queries at batch starts (RTL).** Stage 1 of a completion
  unit no longer waits for a map write to the batch identifier that it
  holds. Stage 1 compares its identifier and pair with the registered
  map write, and on a match stage 2 takes the slot's lane from the
  write data, so a lookup, completion or abort sees every map write
  that reached the unit before its stage 1 cycle, as the wait gave, and
  the unit issues in every cycle (specification, section 5.3). A query
  that meets the start of its batch answers with the map from before
  or after it, as interface 6.6 allows.
- **Register file model.** A read of a word in the cycle in which it is
  written returns unknown bits in the lanes being written, so every
  simulation shows that the design uses no such lane.
- **Query tracker depth.** At one descriptor per core cycle with
  `cpl_ready` high, a status read waits at most two cycles at its bank
  and error words take the port only in cycles that take no query, so
  the tracker holds at most nine of its twelve entries (specification,
  section 5.4).
- **Result.** In `make query-start`, 246 runs of 32 batches starting one
  per cycle while 80 status queries back to back cross their starts,
  release 1.9 loses 1 to 14 cycles in every run at queue depth 6 (80
  queries in 94 cycles) and 1 or 2 in 44 runs at depth 2, and fails 148
  rate checks; release 1.10 passes 984 of 984 with no cycle lost and
  at most 7 tracker entries in use.
- **New own checks.** `make query-start` (the rule of interface 6.5 at
  batch starts, every answer the map from before or after the start,
  never unknown bits) and `make query-waits` (the tracker bound by
  bounded proof on the ingress, both completion units and the egress
  with free traffic, and a cover that reaches nine entries). `make
  completion-issue` now judges that stage 1 never holds a word and
  checks map answers, in a phase where map writes meet stage 1, and
  fails on release 1.9's RTL. The shadow and gate enable tests take the
  change as `stage1_map.patch` of their references. `make signoff` runs
  the sign-off command with eight jobs (`SIGNOFF_JOBS`), within the
  machine's memory.
- **Cost.** 80,790 cells at synthesis (80,868 in 1.9), 25,946 registers
  (25,912), starting utilization 53.91% (53.83%), setup +38.3 ps
  (+39.5 ps), hold +5.1 ps (+5.5 ps) and standard-cell power 8.714 mW
  (8.791 mW), all within their limits.

## Release 1.9

- **Status queries among page operations (RTL).** Each completion unit
  queues its status reads in read queues of their own, beside the
  status queues of its completions' writes. A status bank grants reads
  ahead of writes and merges, so a read waits only for another read,
  the second cycle of a merge already granted or the clear sweep,
  never for completions. A read takes its lane from the youngest write
  still queued for its word, so it never waits for a write either, and
  its answer is what the bank holds once the writes queued ahead of it
  are done (interface 5.2 kept). The query tracker has twelve entries
  and each unit a lookup queue of four (specification, section 5.4).
  Completions now wait while queries read their bank in every cycle
  (interface 6.6).
- **Result.** In `make query-mixed`, 44 runs of status queries among
  two-plane pairs and single operations with completions returned in
  bursts, release 1.8 takes 949 to 1,000 descriptors per 1,000 cycles
  and misses 34 rate checks; release 1.9 takes 1,000 in every run (133
  of 133 checks), with answers 10 to 13 core cycles after their queries.
- **New own checks.** `make query-mixed` (the rule of interface 6.5
  with queries and page operations together, and every answer against
  the controller's completion), `make read-forward` (forwarding from
  each status queue at every read pointer and position, which catches
  survivor 26), and `make abort-scan` with rounds at every identifier
  (survivor 27 at any identifier). The shadow and gate enable tests take
  the read path and the lookup queue as changes of their references.
- **Locked testbench.** The new version fills the error buffer, probes
  odd credit limits and drops a second pair behind deep queues; with
  it the mutant bar is met (26 of 30, 86.7%).
- **Cost.** 80,868 cells at synthesis (78,546 in 1.8), starting
  utilization 53.83% (52.70%), setup +39.5 ps (+50.3 ps) and
  standard-cell power 8.791 mW (8.590 mW), all within their limits.

## Release 1.8

- **Channel handshakes at a core reset (RTL).** `chN_sub_valid` and
  `chN_done_ready` no longer fall between chan_clk edges when
  `core_rst_n` falls. A transfer at the first channel edge of a core
  reset is counted by the block as the controller counts it (a sub-op
  in the stale count, a completion lost with the core state), and the
  ports are low from then on (interface, section 6.8, which also states
  that `cmd_ready` and `cpl_valid` fall between core edges). The
  locked testbench judges the channel ports from the second channel
  edge of a core reset.
- **Hold after a channel reset (RTL).** The abort scan visits only the
  identifiers with a pending slot, so an idle block no longer holds
  every batch for about 130 core cycles after a channel reset or a
  power-on with `core_rst_n` released first. Each domain's FIFO reset
  is the AND of that domain's two synchronized resets, so a core reset
  alone never starts the hold. Interface 6.9 gives the hold's length
  in core cycles.
- **Status query rate (RTL).** Each completion unit takes a lookup in
  every cycle and the query tracker has eight entries, so status
  queries back to back are taken at one per core cycle (196 cycles for
  100 before).
- **Error word rate (RTL).** The completion port serves error words and
  answers ahead of parent completions (interface 5.4), so bursts of
  illegal packets among page operations no longer stall the command
  port (839 per 1,000 cycles before, 1,000 now).
- **New own checks.** `make core-reset-edge`, `make reset-hold`, `make
  query-rate` and `make error-word-rate` fail on release 1.7's RTL and
  pass on 1.8's. `make error-backlog`, `make abort-scan` and `make
  cancel-gap` on every channel number catch the survivors of the
  mutant run that no own check caught. The shadow and gate enable
  tests take the new abort scan and query path as changes of their
  references.
- **Cost.** 78,546 cells at synthesis (76,420 in 1.7), starting
  utilization 52.70% (51.87%), setup +50.3 ps (+72.5 ps) and
  standard-cell power 8.590 mW (8.335 mW), all within their limits.

## Release 1.7

Release 1.7 takes the 900 MHz grade to the specification's starting
utilization of 52% on the outline of release 1.0, with every function,
the queue depth of 6, the completion buffers, the scan chains, the
spare clusters and the power goal of release 1.6 kept. Run a1
(`runs/a1_area_breakdown.rst`) broke release 1.6's cell area down by
cause first, and run a2 (`runs/a2_area_measures.rst`) gives each
measure with its estimate and its area at synthesis, at the floorplan
and after placement's repairs.

- **Registers loaded by their gate alone (RTL).** Where a clock gate
  opens only in cycles that write its registers, the hold multiplexer
  is gone: each die's batch fields in the window engine (2,368 flops,
  303 um2 at the floorplan), each completion table entry's pending mask
  and, under a new allocation gate, its batch size and channel (2,048
  flops, 184 um2), the query tracker fields (40 um2) and the ingress
  query and error buffer entries. The die fields take the write-back
  bus through a copy for each group of eight dies, so the data pins of
  dies that are not written stay still. The specification (sections
  6.3 and 7) states what each reset alone leaves in these registers and
  why no port or decision shows it. No reset was removed.
- **Registers that hold a fixed value (RTL).** The channel queues no
  longer store a sub-op's kind and channel fields (240 flops over the eight queues,
  174 um2), the queue output register holds 119 bits, the decode, slot
  write and slot queue registers drop the kind and die bits held beside
  them, the credit limits keep four bits, and the completion path drops
  its half, bank and zero bits (microarchitecture, section 6).
- **Duplicate registers (RTL).** The multi-plane flag is formed from a
  die's count and chain flag, and the close entries, the decoder's
  configuration flag and the dispatcher's pair bits come from the
  registers they repeated: 79 registers.
- **Result.** 618 fewer registers and 9,574 fewer cells at synthesis.
  The starting utilization reads 51.87% (54.30% in release 1.6), and
  standard-cell power fell from 8.727 to 8.335 mW on the release build
  (8.422 and 8.447 mW on placement seeds 2 and 3).
- **New own checks.** `make reset-record` (a batch half accepted across
  a channel reset and a core reset, DR-24), `make credit-limits` (every
  legal credit limit on every channel, which catches mutant 9), and the
  gate enable and shadow tests with the new load gates (DR-23).

## Release 1.6

- **Completion input buffers (RTL).** Each done FIFO now feeds a
  two-entry buffer in its completion unit, where release 1.5 had a
  single-entry slot that took a new word only in the cycle after its
  grant. The unit issues in every cycle in which a buffer holds a word
  with room, and the pop request stays the inverse of a register
  (specification, section 5.3). The wide sweep of `make
  throughput-sweep` (0.900 to 1.300 ns in 2 ps steps, 1 ps steps
  around 1.111 and 1.25 ns, seeds 1 to 40 at both) reads 1,000 in all
  302 runs, where release 1.5 missed 9.
- **Queue depth tried again.** With the new unit, depth 4 misses 67
  runs of the sweep, depth 5 three (999 on the mixed stream) and depth
  6 none, so the queues stay six deep (specification, section 10.3).
- **Power at its cause.** Run w1 broke release 1.5's 9.137 mW down
  (`runs/w1_power_breakdown.rst`). The largest single cause was the
  channel queues' storage, whose every entry saw each lane write on its
  data pins. Each entry now sees the lane data only in the cycle it is
  written. A second measure in the window engine was left out because
  the shadow test failed it after a core reset.
- **Area.** Synthesis at high effort, tie cells shared in groups of 32
  and five always-zero bits of each queue entry no longer stored take
  the starting utilization from 54.88% (release 1.5 with the buffers)
  to 54.30% with the queue entry measure in (53.91% without it).
- **Margin table.** The detailed placement stage is now timed after the
  setup repair that the flow makes after the tree, since the unrepaired
  worst path there moved with the placement seed (flow notes, section
  6). The table is fitted on seeds 2 and 3 of the release netlist on
  eight threads.
- **New own checks.** `make completion-issue` (the buffers' issue rule,
  refill and order), `make second-discard` (mutant 21 at 1.111 ns), and
  the shadow test and unit proof with the new completion unit as
  reference.

## Targets

The table gives each target of the specification against release 1.9
(record run r20) and release 1.10 (record run r23), both at 900 MHz.
Sign-off figures are the `signoff` command's, the others come from the
project's own checks. Paths and power that touch the macros rest on
their typical-only views and are estimates.

| Target | Specification | Release 1.9 | Release 1.10 |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, WNS >= 0 | +39.5 ps | +38.3 ps |
| Channel clock, setup at SS | 2.222 ns, WNS >= 0 | passes in both modes | passes in both modes |
| Hold at SS and FF | >= 0 | +5.5 ps (FF, a scan shift path between channel queue entries) | +5.1 ps (FF, `cmd_data[34]` to the ingress head register) |
| Command port path, inside share | 517.7 ps | passes | passes |
| Standard-cell power, sign-off workload, TT | at most 8.945 mW, aim 8.85 mW | 8.791 mW (no other placement seed measured) | 8.714 mW (no other placement seed measured) |
| Idle power | standard cells at most 15% of full load | 14.6% (1.712 of 11.705 mW) | 14.3% (1.659 of 11.593 mW) |
| Throughput | 1,000 page operations per 1,000 core cycles | 1,000; 302 of 302 runs of the wide sweep | 1,000; 302 of 302 runs of the wide sweep |
| Command port with queries among page operations | one descriptor per core cycle (interface 6.5) | 1,000 in all 44 runs of `make query-mixed` | 1,000 in all 44 runs of `make query-mixed` |
| Command port with queries at batch starts | one descriptor per core cycle (interface 6.5) | **missed**: 1 to 14 cycles lost in every run of depth 6 of `make query-start` (80 queries in 94 cycles), 148 rate checks fail | 80 queries in 80 cycles in all 246 runs of `make query-start` |
| Fill to first queued descriptor | at most 9 core cycles | 6 | 6 |
| Outline | 1.3:1 at 52% starting utilization, fixed at RTL freeze | the same die; 53.83% (own check window 50 to 54%) | the same die; 53.91% (own check window 50 to 54%) |
| Cells | about 48,000 (ceiling 96,000) | 80,868 synthesized, 25,912 registers | 80,790 synthesized, 25,946 registers |
| Spare cells | clusters within 36 um of every register | spare report 9 of 9 | spare report 9 of 9 |
| SLVT share | at most 25% of instances | 4.91% | 3.62% |
| Routing | signals M1 to M7, no violation | no router or DRC violation | no router or DRC violation |
| Skew, core_clk and chan_clk | 80 ps | 37.6 ps and 21.3 ps | 46.5 ps and 23.9 ps |
| Insertion delay, core_clk and chan_clk | 350 ps | 305.5 ps and 242.8 ps | 313.1 ps and 239.5 ps |
| Static IR drop | within 2% per rail (1.35 mW per SRAM) | 0.46% | 0.64% |
| RC table | median per-net wire capacitance error within 8% | **open**: 11.06% at global route, 11.27% on routed lengths | **open**: 10.95% at global route, 11.14% on routed lengths |
| Margin table | placement and post-CTS predictions within 30 ps of routed WNS | +21.9 ps from placement; +10.9 ps post-CTS, with the table fitted on release 1.9's seeds (runs r20 and r21; release 1.7's table: +30.6 ps, a miss, in r20's own checks) | -0.2 ps from placement; +14.0 ps post-CTS, with release 1.9's table |
| Coverage | 90% of lines and branches | 99.9% lines, 98.8% branches | 99.7% lines, 98.8% branches |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 (18, 21, 26, 27, 97 and 111 survive, each caught by an own check) | 26 of 30, 18 of 20 (the same six survive, each caught by an own check) |
| Scan | every chain shifts | 16 chains | 16 chains |
| Reset | no control output unknown after reset | no unknown sample | no unknown sample |
| Shadow and gate enable tests | reference units' outputs; gates open exactly on their terms | 171 of 171 and 309 of 309 | 171 of 171 and 309 of 309 |

## Releases and how to rebuild them

Each release is rebuilt from its own commit, on an empty build folder:

| Release | Commit | Rebuild | What it builds and signs off |
|---|---|---|---|
| 1.0 | 6afdd6e | `git checkout 6afdd6e && make signoff` | the 1.0 database, 800 MHz (run s5) |
| 1.1 | 94bf265 | `git checkout 94bf265 && make signoff` | the 1.0 database, then release 1.1 as an ECO on it from `eco/eco1` (run s6) |
| 1.2 | afe51c8 | `git checkout afe51c8 && make signoff` | the 1.2 database from the full flow (run s9) |
| 1.3 | ea5b646 | `git checkout ea5b646 && make signoff` | the 1.3 database from the full flow, spare cells included (run s11) |
| 1.4 | 512c766 | `git checkout 512c766 && make signoff` | the 1.3 database, then release 1.4 as a metal-only change on it from `eco/eco2` (run s14) |
| 1.5 | 2b65d43 | `git checkout 2b65d43 && make signoff` | the 900 MHz grade from the full flow, `signoff/smolyan_mps-900.toml` (run s16) |
| 1.6 | afb8eac | `git checkout afb8eac && make signoff` | the 900 MHz grade with the completion buffers (runs s17 and s18) |
| 1.7 | 87f35dc | `git checkout 87f35dc && make signoff` | the 900 MHz grade at 52% starting utilization (runs r17, r17b and r18) |
| 1.8 | c1265cc | `git checkout c1265cc && make signoff` | the 900 MHz grade with the four port faults of 1.7 mended (run r19, on the RTL and flow of 42f09ec) |
| 1.9 | 2492866 | `git checkout 2492866 && make signoff` | the 900 MHz grade with status reads ahead of completions (run r20, from a clean clone of 4a5fafd fast-forwarded to 1a1367c) |
| 1.10 | 52610f3 | `git checkout 52610f3 && make signoff` | the 900 MHz grade with stage 1 never waiting for a map write (run r23, from a clean clone of 52610f3) |

The configurations of the 800 MHz grade (`signoff/smolyan_mps.toml`,
`signoff/smolyan_mps-eco2.toml`) and release 1.4's patches live at their
commits; `signoff/smolyan_mps.limits.toml` stays because the lock holds
it. The `eco-*` targets are kept for a next change and need `ECO=NAME`.
The hand-off views (`make handoff`, `build/RUN/handoff`) are the 900 MHz
layout's, and its constraints by mode carry the new periods.

## What is closed and what is open

Closed:

- The specification (`doc/`) of the 900 MHz grade with release 1.10's
  completion unit and query tracker bound (block specification 5.3 and
  5.4, interface 6.6), release 1.9's read path and release 1.8's
  statements; the RTL, the reference model and the self-checking
  testbench (the locked copy).
- Synthesis, the designed floorplan with macro and pin placement, power
  grid to M9, clock trunks with gate cells by level, spare cell
  clusters, clock trees, scan swap and stitching, placement, repair at
  the slow and fast corners, routing, fill, the ECO stage, GDS, final
  DEF and netlist, and the hand-off views.
- Every check and every goal of the sign-off command for release 1.10,
  in record run r23 from a clean clone (SIGNOFF PASS): timing in both
  modes at every corner, crossings, equivalence, DRC, LVS, IR drop, the
  power goal (8.714 mW against 8.945 mW) and the mutant bar (26 of 30,
  18 of 20).
- The command port rule of interface 6.5 with status queries at the
  start of their batches: `make query-start` fails 148 rate checks on
  release 1.9's RTL and passes 984 of 984 on 1.10's. Stage 1 of the
  completion unit never waits, and `make completion-issue` judges it.
- Twenty-seven of the twenty-nine own checks in run r23: scan shift,
  four-state reset, Vt share, utilization, skew and insertion delay,
  idle power, the margin table, the shadow and gate enable tests, the
  spare report, the wide throughput sweep (302 of 302), `cancel-gap`,
  `completion-issue`, `second-discard`, `reset-record`,
  `closed-window`, `credit-limits`, `query-rate`, `query-mixed`,
  `query-start`, `error-word-rate`, `core-reset-edge`, `reset-hold`,
  `error-backlog`, `abort-scan`, `read-forward` and `query-waits`. The
  RC table and `table-sweep` miss.
- `make signoff` from a clean clone runs to its end with the sign-off
  command's eight jobs (run r23, 111 minutes).
- The read queue handshake toward the status bank across: `make
  cross-read-wait` (verification plan, section 24) makes status reads
  wait at the bank across, behind a merge and behind the other unit's
  read, and judges every answer and parent at the ports. It passes 35
  of 35 on the RTL of commit 781a2bf, in CI (run k3). A copy whose read
  queue toward the bank across pops without its grant
  (`tests/cross_read_wait/cross_read_pop.patch`) fails 24 checks with
  moved and missing answers and a stopped port, and CI fails on it
  (run k3). The test came after run r23, so r23's own checks do not
  include it.
- Every mutant that survives the locked testbench is caught by an own
  check with the mutation applied to a copy of the RTL
  (`signoff/pending`): `make gate-enable` (18, 21 and 97), `make
  read-forward` (26), `make abort-scan` (27), `make completion-issue`
  (97) and `make cancel-gap` (111).

Open:

- **RC table.** Release 1.0's table reads 10.95% at global route and
  11.14% on the routed lengths of run r23 against 8% (r20: 11.06% and
  11.27%; on r20's nets the floor of a per-layer table was 11.03% and
  the best fit, 10.19%, needed a capacitance per via cut). No new fit
  was tried.
- **Clear sweep proof.** `make table-sweep` left both release 1.6
  mutants undecided at its limit of 780 s a proof in run r23 (786 s and
  788 s), so it fails as in releases 1.8 and 1.9. Mutant 2 is caught by `make
  gate-enable`, so no survivor rests on the proof, and its equivalent
  verdicts are not relied on (verification plan, section 16).
- **Margin table spread.** The table of release 1.9 (commit 912f7c9)
  passes on r23's layout (-0.2 ps from detailed placement, +14.0 ps
  from the tree), but its margin at detailed placement spread by 32.9
  ps between its two fit seeds, so that prediction is loose. It was not
  refitted on release 1.10's netlist.
- **Completions behind queries.** Status reads go ahead of completions
  at the status banks, so a host that queries one bank in every cycle
  holds that bank's completions for as long (interface 6.6). Parent
  completions likewise wait for as long as error words or answers are
  ready (interface 5.4).
- **Query tracker depth, every later cycle.** The bound of nine
  entries is derived in specification 5.4, and `make query-waits`
  proves it, with the port ready and every query taken on arrival, for
  the first 16 cycles after a reset, which hold the worst case, and
  reaches nine entries by a cover; a copy with nine entries fails. The
  induction that would cover every later state has not closed, and the
  harness leaves out the parent counter, the dispatcher and the channel
  side (verification plan, section 23).
- **Batch start answers.** `make query-start` accepts either map for
  most answers that meet a start, since the ports show no cycle for the
  start of a batch closed by its window, and only slot 0 tells the two
  apart; it returns no completion while the queries run, and it catches
  a unit that takes the written lane from the register file only
  through the model's unknown bits.
- **Map lane coverage.** The locked testbench never has a map write
  meet stage 1 on the lane that it reads (the stage 2 lane load,
  `rtl/cpl_unit.v` lines 550 and 551, is the sign-off coverage's
  uncovered pair), and the gate enable test's proof holds every gate
  open, so it does not judge the lane gate's enable; only `make
  completion-issue` does (`tests/completion_issue/map_lane_gate.patch`
  passes the shadow and gate enable tests). `make completion-issue`
  drives no channel reset, so aborts that meet map writes are left to
  the block's runs.
- **Review of the change.** The changes of releases 1.8, 1.9 and 1.10
  have had no design review of their own.
- **Own checks outside CI.** CI runs only the cross read wait test of
  the own checks. The own checks that catch the six mutants surviving
  the locked testbench (`signoff/pending`) run in `make signoff`, not
  in CI, so no check of CI catches those mutants.
- **Cross read wait test.** It accepts about a third of its answers
  against every value that the sub-op held while the query was in
  flight, judges the status and map parts apart, and does not tell
  apart two queries of one sub-op in a row. Its minimum of 20 waits of
  each kind holds over all runs, and a few runs reach only one or two.
  It sends no three- or four-slot batch, cache chain or block counter
  query, keeps every channel's `sub_ready` high, returns completions in
  order and drives no reset. In the runs with `cpl_ready` low, it
  excuses the port for 16 cycles after a low `cpl_ready` or with 9
  queries unanswered, bounds that the bench chose. Its wait counts read
  signals inside the completion units by name.
- **Test gaps.** The shadow and gate enable tests run the locked
  testbench's traffic, which never holds more than one lookup in a
  lookup queue and never forwards from a status queue; `make
  read-forward` checks forwarding with no completion entering or
  leaving a queue during a read. The two reset synchronizers of one pin
  releasing on different edges cannot be shown in a zero-delay
  simulation, and `cmd_ready` and `cpl_valid` are not judged between
  core edges.
- **Thin hold.** The worst hold, +5.1 ps at FF, is the input port
  `cmd_data[34]` to the ingress head register.
- **Idle power.** 14.3% of full load against 15%.
- No run holds one phase of the clocks (design review, row V5).
- A select 3 packet's bit pattern sent as a cache read to channel 0,
  die 0 or as a reserved kind has no directed bench case (design
  review, row C8).
- The mixed-kinds rate check of the `config` run reads 999 per 1,000
  cycles at some seeds other than the sign-off's (verification plan,
  section 13).
- The ingress buffer entries, the die fields and the query tracker
  fields that lost their hold multiplexer are checked by simulation
  against their write terms, not by a unit proof (verification plan,
  section 12.1).
- The cell count is 80,790 synthesized, 68% over the planned 48,000
  and under the ceiling of 96,000, and the starting utilization of
  53.91% is over the specification's 52%, inside the own check's
  window.
- The sign-off command's rtl check proves 42 of 80,283 compare points,
  data pins of the status banks, only by random simulation.

## Building and testing

The project needs the installed `signoff` command, OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and KLayout, Verilator,
Python 3 with NumPy, git (the shadow test reads release 1.1's units from
its commit), Yosys with ABC, and sby with Yices (the proofs of `make
table-sweep`, `make closed-window` and `make query-waits`), and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off checks lock, design, bench, coverage and mutants,
the cross read wait test (`CI_OWN_CHECKS`), the flow through global
placement at 1.111 ns (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), the equivalence proof of the placed
netlist, the early sign-off of the placed DEF and the floorplan and scan
check. Through `.ci/run`, from a fresh clone of release 1.6 (commit afb8eac)
with an empty home folder, it passed in 15 minutes 41 seconds, alone on
the machine. From a fresh clone of commit 34ff59f it passed in 12
minutes 5 seconds, and from a fresh clone of release 1.7 (commit
87f35dc) in 13 minutes 31 seconds, each alone on the machine. From a
fresh clone of commit 839e7b9 (release 1.8 with its pending list) it
passed in 19 minutes 26 seconds, beside the own checks of run r19;
its mutant run ends open on the listed miss of the mutant bar. From a
fresh clone of commit ddfbeb7 (release 1.9 with its records) it passed
in 16 minutes 7 seconds, alone on the machine, with the mutant bar met. From a fresh clone of
commit 52610f3 (release 1.10's record run) it passed in 18 minutes 53
seconds, beside the own checks of run r23, with the mutant bar met.
From a fresh clone of commit 781a2bf, which adds the cross read wait
test, it passed in 18 minutes 42 seconds, alone on the machine (run
k3).

`make signoff` rebuilds every stage from a clean checkout to the final
database, the ECO stage included (its report is `build/RUN/eco.rpt`),
writes the hand-off views, runs the whole sign-off of
`signoff/smolyan_mps-900.toml` and then the project's own checks (`make
own-checks`: scan shift, four-state reset, Vt share, utilization, skew
and insertion delay, idle power, RC table, margin table, the shadow
test, the gate enable test, the spare report, the throughput sweep,
`make cancel-gap`, `make completion-issue`, `make second-discard`,
`make reset-record`, `make credit-limits`, `make table-sweep`, the
window engine proof `make closed-window`, `make query-rate`, `make
query-mixed`, `make query-start`, `make error-word-rate`, `make
core-reset-edge`, `make reset-hold`, `make error-backlog`, `make
abort-scan`, `make read-forward`, the tracker proof `make
query-waits` and `make cross-read-wait`). The sign-off command runs
with eight jobs (`SIGNOFF_JOBS`), which kept it within this machine's 48 GB.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make
throughput-sweep` runs the workload over the wide sweep and the seeds
(`THROUGHPUT_SWEEP_RANGES`, `THROUGHPUT_SWEEP_SEEDS`), `make gate-lead-check` times a clock tree
database with and without the gates' lead on their registers, `make
path-budgets` gives the worst path of each budgeted class, `make
power-breakdown` splits power by group and unit after the idle check,
`make rc-table` writes the RC table from a run and `make margin-table
MARGIN_FIT_RUNS="a b"` the margin table from other builds
(`PLACEMENT_SEED=N` places one with another seed), `make spare-report`
lists the spare cells, `make layout-image` draws the floorplan picture,
`make unit-cells` counts cells and registers per unit and `make
area-breakdown` splits the netlist's cell area by unit, register bank
and class beside the floorplan and placed layouts (`AREA_SUMMARY=1`
prints its summary table alone). `RUN=name`
gives a run its own folder under `build/`, and `NUM_CORES` (default 8)
sets the thread count; runs repeat exactly at a fixed count.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | RTL, one module per file, and the macro simulation models |
| `tb/` | reference model and self-checking testbench, the locked copy |
| `tests/` | queue-depth simulation target, the four-state reset bench, the shadow test of the re-gated units, the gate enable test, the throughput sweep, the unit benches of one channel queue at each channel number, one completion unit, the abort scan and the second pair at a channel reset, the block benches of the descriptor record across resets, the credit limits, the channel handshakes at a core reset, the hold after a channel reset, the query and error word rates, queries among page operations and the error backlog, the unit bench of read forwarding, and the two mutant proofs |
| `doc/` | specification with the power plan, interface, microarchitecture, integration notes with the hand-off views, implementation flow, design review, verification plan |
| `flow/` | technology set-up, cell lists, RC table, margin table, constraints, stage settings and layout scripts |
| `scripts/` | the project's own checks, the spare report, the power breakdown and gate activity count, the unit count, the slack reports by unit, endpoint and budget, the floorplan picture, and the ECO scripts |
| `eco/` | how a change after a release is made; no change is open |
| `signoff/` | the sign-off configuration of the 900 MHz grade, the shared settings, the locked limits of both grades and the open items |
| `runs/` | run table, run records, sign-off record and the layout pictures |
| `tools/` | tool-specific make include, synthesis script and equivalence job |
