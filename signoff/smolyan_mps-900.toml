# ==========================================================================
# smolyan_mps-900.toml : sign-off configuration of the 900 MHz grade
# ==========================================================================

# Release 1.5, the 900 MHz grade: core_clk 1.111 ns and chan_clk 2.222 ns,
# with release 1.4's function in rtl/ and tb/. The grade's limits and the
# common settings are included unchanged.
include = ["signoff/smolyan_mps-900.limits.toml", "signoff/smolyan_mps.common.toml"]
name    = "smolyan_mps-900"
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

# --------------------------------------------------------------------------
# Power goal of the grade
# --------------------------------------------------------------------------

# Standard-cell power on the sign-off workload at the typical corner.
# Release 1.2's goal at 800 MHz was 7.951 mW (0.85 of release 1.1's
# 9.354 mW). The same energy per operation at 900 MHz is 7.951 mW times
# 900/800, so 8.945 mW.
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw - pad_power_mw"
max    = 8.945
