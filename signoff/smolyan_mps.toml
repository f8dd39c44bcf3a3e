# ==========================================================================
# smolyan_mps.toml : sign-off configuration of the block
# ==========================================================================

include = "signoff/smolyan_mps.limits.toml"
design  = "design.json"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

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
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in at the floorplan and the chains stitched after placement"

# --------------------------------------------------------------------------
# Port budgets that the specification's limits leave out
# --------------------------------------------------------------------------

# Clocks and resets have drivers only. The scan ports are timed against
# both clocks in both modes, and the functional ports keep their budgets
# while shifting.
[[timing.port]]
name   = "*_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "*_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "cmd_*"
modes     = ["shift"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "cpl_*"
modes     = ["shift"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "ch*_sub_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "ch*_done_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5
