# ==========================================================================
# smolyan_mps.common.toml : sign-off settings shared by the block's grades
# ==========================================================================

# The constraint audit of the shift mode at the slow corner ran past the
# one-hour time-out in run s2, so every time-out is tripled.
patience = 3

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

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
# Clock-domain crossings
# --------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through a two-flop
# reset_sync in each domain. A domain's FIFO reset is the AND of the two
# synchronized resets of that domain.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage*", "u_core_chan_reset.stage*"]
reason = "core reset, released by its synchronizers in the core and channel domains"

[[crossing]]
scheme = "reset"
from   = ["chan_rst_n"]
to     = ["u_chan_reset.stage*", "u_chan_core_reset.stage*"]
reason = "channel reset, released by its synchronizers in the channel and core domains"

# Gray pointers and the open flags of both FIFO sides, into sync_2ff. The
# synchronizers clear on their own side's FIFO reset.
[[crossing]]
scheme   = "synchroniser"
from     = ["g_channel[*].u_chan_queue.publish_gray", "g_channel[*].u_chan_queue.read_gray",
            "g_channel[*].u_chan_queue.core_open", "g_channel[*].u_done_fifo.write_gray",
            "g_channel[*].u_done_fifo.read_gray", "g_channel[*].u_done_fifo.core_open",
            "g_channel[*].u_chan_queue.chan_open"]
gated_by = ["u_core_reset.stage2", "u_chan_core_reset.stage2", "u_chan_reset.stage2", "u_core_chan_reset.stage2"]
reason   = "Gray-coded FIFO pointers and side-open flags, each through a two-flop synchronizer"

# FIFO words are read only at entries that a synchronized pointer shows
# as written, and they hold still while they are read.
[[crossing]]
scheme = "qualified"
from   = ["g_channel[*].u_chan_queue.store[*].word"]
to     = ["g_channel[*].u_chan_queue.output_word"]
reason = "channel queue storage, read on the channel clock behind the synchronized publish pointer"

[[crossing]]
scheme = "qualified"
from   = ["g_channel[*].u_done_fifo.store_entry[*].word"]
to     = ["u_cpl_north.input_buffer[*].word0", "u_cpl_north.input_buffer[*].word1",
          "u_cpl_south.input_buffer[*].word0", "u_cpl_south.input_buffer[*].word1"]
reason = "done FIFO storage, read on the core clock behind the synchronized write pointer"

# Sub-op bits that the interface fixes: the kind is 00, bits [80:77] are
# 0, and the channel field is the channel's number or 0 when cancelled,
# so its zero bits are constant on each channel. The queue's output
# register does not hold them.
[[allow]]
what   = "constant_output"
names  = ["ch*_sub_data[127]", "ch*_sub_data[126]", "ch*_sub_data[80]", "ch*_sub_data[79]",
          "ch*_sub_data[78]", "ch*_sub_data[77]",
          "ch0_sub_data[122]", "ch0_sub_data[121]", "ch0_sub_data[120]",
          "ch1_sub_data[122]", "ch1_sub_data[121]", "ch2_sub_data[122]", "ch2_sub_data[120]",
          "ch3_sub_data[122]", "ch4_sub_data[121]", "ch4_sub_data[120]", "ch5_sub_data[121]",
          "ch6_sub_data[120]"]
reason = "sub-op bits fixed by the interface specification (sections 3.2 and 4.1): kind, zero field and the channel field's zero bits"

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
