.. ==========================================================================
.. a2_area_measures.rst : area measures of release 1.7
.. ==========================================================================

==========================================
Run a2: area measures of the 900 MHz grade
==========================================

1 Cause
=======

Release 1.6 starts at 54.30% utilization on the fixed outline, against
the specification's 52% (run a1). Run a1 found three causes that the
RTL can remove without cutting a function: hold multiplexers behind
clock gates that open only when their registers are written (969.5 um2
of cells serve only register feedback), registers that hold a value
the specification fixes (76 constant registers, the kind and channel
fields of every queued sub-op), and registers that repeat another
register (57 twins). Every measure below was written down with its
estimated saving before it was built, and was judged at synthesis, at
the floorplan and after placement's repairs on builds of four threads
from release 1.6's flow (runs rc, rp and rc2). A saving counts only as
far as it stands after placement's repairs.

2 Measures
==========

The table gives each measure in the order it was built, with its
estimate and what the build showed. Savings are cell area in um2 with
every flop at its scan twin's area, as the utilization check counts.
Builds of nearly equal netlists differ by about 20 um2 from synthesis
mapping alone, so small measures were judged together.

====  ===================================================  ========  =========  =========  ======
No.   Measure                                              Estimate  Synthesis  Floorplan  Placed
====  ===================================================  ========  =========  =========  ======
C1    window engine die fields load on their gate alone,   215-250   299        303        276
      bus gated per group of eight dies
C2    ingress query and error entries, one gate each       8         43         33         79
C3    13 duplicate registers of the close entries          5         (with C2)  (with C2)  (with C2)
C4    kind and die bits along the slot path not held,      47        64         76         30
      credit limits in four bits
C5    multi-plane flag formed from count and chain flag,   30        14         18         54
      dispatcher pair bits from the first-pair registers
P1    batch table entries without hold terms, size and     150       174        184        175
      channel under an allocation gate
P2    queue entries leave out the kind bits                48        65         72         59
P3    half, bank and zero bits of the completion path      45        43         51         47
P4    query tracker fields under three gates               20        44         40         56
P5    parent FIFO tag bit 0                                4         -9         -15        -18
P6    queue entries leave out the channel field            71        87         102        105
P7    queue output register holds 119 bits                 26        --         0          --
====  ===================================================  ========  =========  =========  ======

P5 and P7 read within the mapping noise. They were kept because each
removes registers whose value the specification fixes, and the
combined build decides.

3 Judged on the combined builds
===============================

Build c1 is commit 2932c85, every measure above, built as the release
is built (eight threads, the release flow). The gate enable test's unit
proof then found the two completion units apart from release 1.6's: a
table entry's allocation gate loaded the batch size and channel when an
allocation met the clear sweep at that entry, where release 1.6 gave
the sweep priority. The block starts no batch during the sweep, but the
unit's own behaviour had changed, so commit 09198c0 opens the
allocation gate only while the sweep is not at the entry (4.8 um2 more
at synthesis). Build c2 is that commit, and its netlist is the
release's (the later removal of an unused wire leaves it byte for byte
the same). The table compares both with release 1.6's build of run
s19. Setup is the flow's estimate on the routed database before the ECO
stage, at the slow corner.

==================================  ============  ============  ============
Figure                              s19 (1.6)     c1            c2
==================================  ============  ============  ============
synthesized cells                   85,994        76,374        76,420
registers                           25,776        25,158        25,158
synthesized area, macros included   17,530.6 um2  16,695.9 um2  16,700.7 um2
starting utilization (floorplan)    54.30%        51.85%        51.87%
utilization after placement         56.16%        53.74%        53.72%
setup after routing, flow estimate  +49.3 ps      +26.6 ps      +58.6 ps
==================================  ============  ============  ============

The sign-off command's slack and electrical checks (``--only
slack,electrical``) passed on both: on c2 the worst setup is +72.5 ps
at SS, from a read pointer synchronizer of channel 3 into the
dispatcher, and the worst hold +4.9 ps at FF, a channel 7 completion
input into its done FIFO word. On c1 the worst setup after routing ran
from the window engine's expiry flags into the dispatcher's head size
register, a path that no measure changed; on c2 that path has moved
with the placement.

4 Power on three placements
===========================

DR-26 asked whether a bank that lost its hold multiplexer on a
broadcast bus pays the saving back on its data pins. The die fields see
the write-back bus only in the group of eight dies that a decision
writes, the batch table's size and channel see registers that change
only on an allocation, and every queue entry still sees the lane data
only in the cycle it is written. The sign-off power check
(``signoff run signoff/smolyan_mps-900.toml --only power``) was run on
each combined build and on its placement seeds 2 and 3, made as it is.
Standard-cell power is the total less the macros' power.

=========  =========  ==========  ===========  ===========
Build      Total      Macros      Cells        Clock
=========  =========  ==========  ===========  ===========
s17 (1.6)  42.122 mW  33.395 mW   8.727 mW     --
c1         41.754 mW  33.388 mW   8.366 mW     2.518 mW
c1s2       41.724 mW  33.400 mW   8.324 mW     2.575 mW
c1s3       41.793 mW  33.392 mW   8.401 mW     2.592 mW
c2         41.732 mW  33.397 mW   8.335 mW     2.563 mW
c2s2       41.812 mW  33.390 mW   8.422 mW     2.631 mW
c2s3       41.838 mW  33.391 mW   8.447 mW     2.666 mW
=========  =========  ==========  ===========  ===========

Every placement is under the goal of 8.945 mW and the aim of 8.85 mW,
about 0.3 to 0.4 mW below release 1.6's, so no measure was dropped for
power.

5 Margin table
==============

The margin table was fitted on c1s2 and c1s3 first and judged on c1
(-4.5 ps from placement, +1.5 ps after the tree). With c2's netlist it
was fitted again on c2s2 and c2s3 (``make margin-table
MARGIN_FIT_RUNS="c2s2 c2s3"``), the table of the release.

6 Not done
==========

Measures looked at and left: the configuration registers' hold terms
(about 3 um2, and a gate per die's plane count costs more than it
saves), the dispatcher's second-pair fields and three more derivable
dispatcher registers (their loads are late paths), the slot store's
owner counters, the free maps, read pointers, window counters and flags
(their feedback is function, not hold), the window counters and expiry
entries (no spare bit in the specification's ranges), the Gray pointer
top-bit and side-open twins (crossing sources into synchronizers), and
the 8,651 inverters on flop outputs, which synthesis adds because every
register keeps its own polarity. No reset was removed: the registers
with a reset in the changed units are pointers, counts, valid flags or
the channel side's record, which DR-24 keeps.
