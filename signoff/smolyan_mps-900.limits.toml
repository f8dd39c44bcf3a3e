# Smolyan-MPS sign-off limits of the 900 MHz speed grade, from the
# specification: core clock 900 MHz, channel clock 450 MHz

kind = "block"
kit = "asap7"
cells = 96000                  # ceiling: twice the planned 48,000

[limits]
ir_drop_pct = 2.0              # static drop per rail

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[power]
# 1.2 mW per SRAM at 800 MHz, scaled with the clock
macro_mw.fakeregfile_128x64 = 1.35
macro_mw.fakeram_256x64 = 1.35

# Clocks: setup uncertainty 3% of period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = "chan_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.0667]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Command and completion ports, west edge, on core_clk; the outside
# share stays 560 ps at the faster clock
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Channel ports, north and south edges, on chan_clk
[[timing.port]]
name = "ch*_sub_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ch*_done_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# One page operation per core cycle, from the sustained workload
[[goal]]
figure = "bench_ops_per_kcycle"
min = 1000

# Filling operation to first queued descriptor, without contention
[[goal]]
figure = "bench_fill_latency_cycles"
max = 9

# Outline at RTL freeze: die 220.752 x 171.180 um, from 52% starting
# utilization at 1.3:1
[[goal]]
figure = "die_area_um2"
min = 37780
max = 37800
