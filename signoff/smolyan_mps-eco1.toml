# ==========================================================================
# smolyan_mps-eco1.toml : sign-off configuration of the ECO of release 1.1
# ==========================================================================

# The ECO of release 1.1 (eco/eco1) on the released database of 1.0: a
# page operation with a parent operation count of 0 is dropped at
# ingress and answered by an error word. The limits are those of the
# block, included unchanged; the goals below are the ECO's own.
include = ["signoff/smolyan_mps.limits.toml", "signoff/smolyan_mps.common.toml", "eco/eco1/frozen.toml"]
name    = "smolyan_mps-eco1"

# The patched copy of the RTL, model and testbench, with its design
# file, made by make eco-src
design  = "build/$run/eco1/src/design.json"

[vars]
run = "smolyan_mps"

# The patched netlist is the reference of the equivalence proof, so
# that the proof covers the ECO.
[files]
synth = "build/$run/eco1/synth.v"
def   = "build/$run/eco1/final.def"
gds   = "build/$run/eco1/final.gds"

# --------------------------------------------------------------------------
# Frozen: the released final database
# --------------------------------------------------------------------------

# The [frozen] table stands in eco/eco1/frozen.toml, written by make
# eco-frozen from the ECO stage's cell lists: start is the released final
# DEF; ports, pins, pin order, outline, placement and the clock tree are
# kept; the exceptions are the ECO's new cells and registers and the
# released cells that it removed, by name.

# --------------------------------------------------------------------------
# Goals of the ECO (derivation in runs/, ECO run record)
# --------------------------------------------------------------------------

# Set from the cones of the patch before the ECO ran (scripts/eco_cones.py
# on the released and patched netlists): 59 changed endpoints, whose
# patched cones hold 544 cells and 869 nets, and 3 new registers; the
# released cones of the same endpoints hold 507 cells of the synthesized
# netlist. Added: the 547 cells and registers with a quarter more for
# timing repair. Removed: the released cones with half as many again for
# the buffers that the 1.0 flow put into them. Moved: none, since every
# released cell is locked. Nets routed again: the 869 nets of the new
# cones and one net for each removed cell.
[[goal]]
figure = "cells_added"
max    = 684

[[goal]]
figure = "cells_removed"
max    = 760

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1629
