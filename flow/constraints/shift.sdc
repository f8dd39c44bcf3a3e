# ==========================================================================
# shift.sdc : scan shift mode constraints
# ==========================================================================

# Times in ps, loads in fF. Both clock ports carry the 100 MHz shift
# clock of the tester, so the two clocks are in phase in this mode.

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name chan_clk -period 10000 [get_ports chan_clk]

set_clock_uncertainty -setup 300 [get_clocks {core_clk chan_clk}]
set_clock_uncertainty -hold  8   [get_clocks {core_clk chan_clk}]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file and RAM views are typical only, so they get twice
# the derate of the cells.
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# --------------------------------------------------------------------------
# Port drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# --------------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival core_clk]
set chan_edge [at_mean_arrival chan_clk]

# The enable reaches the registers and clock gates of both domains, and
# is timed against each.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_edge -max 2500 $scan_enable
set_input_delay {*}$core_edge -min 0    $scan_enable
set_input_delay {*}$chan_edge -max 2500 $scan_enable -add_delay
set_input_delay {*}$chan_edge -min 0    $scan_enable -add_delay

# --------------------------------------------------------------------------
# Command and completion ports, core_clk
# --------------------------------------------------------------------------

set host_inputs  [get_ports {cmd_valid cmd_data[*] cpl_ready}]
set host_outputs [get_ports {cmd_ready cpl_valid cpl_data[*]}]

set_input_delay  {*}$core_edge -max 560 $host_inputs
set_input_delay  {*}$core_edge -min 0   $host_inputs
set_output_delay {*}$core_edge -max 560 $host_outputs
set_output_delay {*}$core_edge -min 0   $host_outputs

# --------------------------------------------------------------------------
# Channel ports, chan_clk
# --------------------------------------------------------------------------

set channel_inputs  [get_ports {ch*_sub_ready ch*_done_valid ch*_done_data[*]}]
set channel_outputs [get_ports {ch*_sub_valid ch*_sub_data[*] ch*_done_ready}]

set_input_delay  {*}$chan_edge -max 1000 $channel_inputs
set_input_delay  {*}$chan_edge -min 0    $channel_inputs
set_output_delay {*}$chan_edge -max 1000 $channel_outputs
set_output_delay {*}$chan_edge -min 0    $channel_outputs

# --------------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------------

# The stitch shares the chains between the two domains by flop count, so
# each scan port is timed against both clocks.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

set_input_delay  {*}$core_edge -max 2500 $scan_inputs
set_input_delay  {*}$core_edge -min 0    $scan_inputs
set_input_delay  {*}$chan_edge -max 2500 $scan_inputs  -add_delay
set_input_delay  {*}$chan_edge -min 0    $scan_inputs  -add_delay
set_output_delay {*}$core_edge -max 2500 $scan_outputs
set_output_delay {*}$core_edge -min 0    $scan_outputs
set_output_delay {*}$chan_edge -max 2500 $scan_outputs -add_delay
set_output_delay {*}$chan_edge -min 0    $scan_outputs -add_delay

# --------------------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------------------

# The crossings keep their functional bounds. While shifting only the
# chains carry data, so no path across the domains is sampled through a
# synchronizer or a FIFO word, and a hold check there would only add
# buffers.
set queue_words [get_cells {*store[*].word*}]
set done_words  [get_cells {*store_entry[*].word*}]

# Synchronizer inputs by capturing clock
foreach clock {core_clk chan_clk} {
    set captured {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[string match *sync.stage1*/D [get_full_name $pin]]} {
            lappend captured $pin
        }
    }
    if {![llength $captured]} {
        error "no synchronizer is clocked by $clock"
    }
    set synchronizers($clock) $captured
}

# Pointers and flags into the channel side
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to $synchronizers(chan_clk)
# No hold check into a synchronizer
set_false_path -hold -from [get_clocks core_clk] -to $synchronizers(chan_clk)
# Pointers and flags into the core side
set_max_delay 1111 -ignore_clock_latency -from [get_clocks chan_clk] -to $synchronizers(core_clk)
# No hold check into a synchronizer
set_false_path -hold -from [get_clocks chan_clk] -to $synchronizers(core_clk)

# A chain may end on a FIFO word, so the word bounds name the reading
# registers: bounded by clock, they also took the scan output, whose
# 2.5 ns budget no 1.111 ns bound leaves room for.
set chan_registers [all_registers -clock chan_clk -data_pins]
set core_registers [all_registers -clock core_clk -data_pins]

# Queue words read by the channel side
set_max_delay 1111 -ignore_clock_latency -from $queue_words -to $chan_registers
# No hold check on queue words
set_false_path -hold -from $queue_words -to $chan_registers
# Completion words read by the core side
set_max_delay 1111 -ignore_clock_latency -from $done_words -to $core_registers
# No hold check on completion words
set_false_path -hold -from $done_words -to $core_registers

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# Both resets are asynchronous at the pin and reach only the reset
# synchronizers. Their release is bounded to one core period, and hold
# does not apply to a signal with no clock.
set reset_ports [get_ports {core_rst_n chan_rst_n}]

# Reset release within a core period
set_max_delay 1111 -ignore_clock_latency -from $reset_ports
# No hold check on an unclocked reset
set_false_path -hold -from $reset_ports
