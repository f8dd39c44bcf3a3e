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


# --------------------------------------------------------------------------
# Power goal of release 1.2
# --------------------------------------------------------------------------

# Standard-cell power on the sign-off workload at the typical corner at
# least 15% below release 1.1's. Release 1.1, rebuilt from commit 94bf265
# with the final DEF of its release run s6 (run r11), gives power_mw
# 39.164 and macro_power_mw 29.810, so 9.354 mW of standard cells, and
# the goal is 0.85 of it. The own idle power check gave release 1.1
# 12.733 mW at full load and 1.762 mW at idle (run s6).
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw - pad_power_mw"
max    = 7.951
