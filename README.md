# Smolyan-MPS

Smolyan-MPS (`smolyan_mps`) is the multi-plane and cache-operation
command splitter of an SSD controller. It takes page operations for eight
NAND channels on one 128-bit command port, merges operations to one die
into multi-plane and cache-chain batches, sends each batch to its channel
as one sub-op descriptor per slot on a 400 MHz channel clock, and returns
one completion per parent command. It is one flat block on ASAP7 at an
800 MHz core clock, with ten kit SRAM macros.

![Routed layout of run r1](runs/routed.png)

The block is **not signed off**. The RTL is complete at full size and
passes its testbench, and the layout is routed on the designed floorplan
with no router violation. The first whole sign-off run (run s1, commit
6d46f97) passed setup and hold slack in both modes at every corner,
electrical, parasitics, structure, equivalence, gate-level simulation,
DRC, LVS, placement, grid and macros, and failed crossings for want of its entries; the rest of that
run had not finished when it was recorded, so it has no verdict.

## Targets

The table gives each target of the specification against the latest
measured figure, with the run and commit that gave it. Layout figures are
the flow's own estimates until a sign-off run replaces them.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, WNS >= 0 | sign-off slack passes in both modes; +30.9 ps in the flow's final report | s1, 6d46f97 |
| Channel clock, setup at SS | 2.5 ns, WNS >= 0 | sign-off slack passes in both modes | s1, 6d46f97 |
| Hold at SS and FF | >= 0 | sign-off slack passes at SS and FF; +4.9 ps in the flow's final report | s1, 6d46f97 |
| Throughput | 1,000 page operations per 1,000 core cycles | 1,000 (mixed, one half, one channel out of credit) | bench, 24fab5e |
| Fill to first queued descriptor | at most 9 core cycles | 6 | bench, 24fab5e |
| Outline | 1.3:1 at 52% starting utilization | 209.52 x 162.54 um die; 51.7% before scan, 57.5% at the floorplan (own script) | p1, 24fab5e |
| Cells | about 48,000 (ceiling 96,000) | 84,443 synthesized | p1, 24fab5e |
| SLVT share | at most 25% of instances | 1.2% after the clock tree (own script) | p1, 24fab5e |
| Routing | signals M1 to M7, no violation | M1 to M7; 0 router violations, 9 M6 tracks overflowed at global route | r1, 077416d |
| Skew and insertion delay | 80 ps and 350 ps per domain | skew 30 ps (core) and 19 ps (channel); insertion 424 ps and 373 ps (own script) | p1, 24fab5e |
| Static IR drop | within 2% per rail | not measured on this design | -- |
| Idle power | at most 15% of full load | not measured | -- |
| RC table | median wire-capacitance error within 8% | not measured | -- |
| Margin table | placement and post-CTS within 30 ps of routed WNS | not measured | -- |
| Coverage | 90% of lines and branches | 99.9% lines, 98.5% branches | sign-off, 6057ba7 |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 20 of 20 | sign-off, 6057ba7 |

## What is closed and what is open

Closed: the specification (`doc/`), the full RTL with the ten macros, the
reference model and self-checking testbench (every run passes, with
coverage and mutants above their bars), the
queue-depth simulations at depths 2 to 6, constraints for the functional
and shift modes, the technology set-up generated from the installed kit,
synthesis, the designed floorplan with macro and pin placement, power
grid, clock trunks and scan chains, placement with timing at the slow
corner, the equivalence proof of the placed netlist against the RTL, and
the early sign-off of the placed design. The project's own checks of the
Vt share, skew and the four-state reset simulation pass.

Open, each with its figure in `tb/pending` or `signoff/pending` where the
sign-off command judges it:

- The whole sign-off run: crossings fail until the `[[crossing]]`
  entries are written (listed in `signoff/pending`), and routing, power, ir, rtl, clocks, sdc, constrained, exceptions, goals
  and record have no recorded result yet. The hand-off views have not
  been built.
- The project's own scripts for idle power and for the RC and margin
  correlation have not been written. The scan shift simulation exists
  (`scripts/scan_shift.py`) and has not yet run in `make signoff`.
- Insertion delay is over 350 ps in both domains and the starting
  utilization reads 57.5%, because the outline is sized before the scan
  flops and taps are added. Both are listed in `signoff/pending`.
- The cell count is 76% over the planned 48,000 (run q1 explains it).
- RTL freeze is not declared.

## Building and testing

The project needs the installed `signoff` command, OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off checks lock, design and bench, the flow through
global placement (which fails on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), the
equivalence proof of the placed netlist, the early sign-off of the placed
DEF and the floorplan and scan check. `make signoff` rebuilds every stage
from a clean checkout and runs the whole sign-off; `make handoff` builds
the hand-off views. `RUN=name` gives a run its own folder under `build/`,
and `NUM_CORES` sets the thread count.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | RTL, one module per file, and the macro simulation models |
| `tb/` | reference model and self-checking testbench |
| `tests/` | queue-depth simulation target |
| `doc/` | specification, interface, microarchitecture, integration notes, design review, verification plan |
| `flow/` | technology set-up, cell lists, constraints, stage settings and layout scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and the layout picture |
| `tools/` | tool-specific make include, synthesis script and equivalence job |
