# ==========================================================================
# smolyan_mps-eco2.toml : sign-off configuration of release 1.4
# ==========================================================================

# Release 1.4 (eco/eco2) is a metal-only change on release 1.3's routed
# database: configuration select 3, the cache chain enable, made of spare
# cells, wires and vias. The limits and the common settings are included
# unchanged, and the power goal is release 1.3's.
include = ["signoff/smolyan_mps.limits.toml", "signoff/smolyan_mps.common.toml"]
name    = "smolyan_mps-eco2"

# The patched copy of the RTL, model and testbench, with its design
# file, made by make eco-src
design  = "build/$run/eco2/src/design.json"

[vars]
run = "smolyan_mps"

# The patched RTL's netlist is the reference of the equivalence proof,
# so that the proof covers the change. No cell of it enters the layout.
[files]
synth = "build/$run/eco2/synth.v"
def   = "build/$run/eco2/final.def"
gds   = "build/$run/eco2/final.gds"

# --------------------------------------------------------------------------
# Frozen: release 1.3's final layout
# --------------------------------------------------------------------------

# The base masks stay those of release 1.3: the same cells in the same
# places, fill included, with the same ports, pin shapes, pin order and
# outline. The start is release 1.3's final DEF, which make rebuilds from
# the unchanged rtl/ and flow byte for byte (runs s11 and s12).
[frozen]
start  = "build/$run/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "metal-only change: the base layers of release 1.3 must stay valid"

# --------------------------------------------------------------------------
# Goals
# --------------------------------------------------------------------------

# Power goal of release 1.2, kept: standard-cell power on the sign-off
# workload at the typical corner at most 0.85 of release 1.1's 9.354 mW.
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw - pad_power_mw"
max    = 7.951

# A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
