# ==========================================================================
# smolyan_mps.toml : sign-off configuration of the block
# ==========================================================================

include = ["signoff/smolyan_mps.limits.toml", "signoff/smolyan_mps.common.toml"]
design  = "design.json"

# --------------------------------------------------------------------------
# Flow results
# --------------------------------------------------------------------------

# The make flow names its run with -D run=NAME.
[vars]
run = "smolyan_mps"

[files]
synth = "build/$run/synth.v"
def   = "build/$run/final.def"
gds   = "build/$run/final.gds"

# The outline goal (die_area_um2) stands in the limits file, which is
# included unchanged and binds.

