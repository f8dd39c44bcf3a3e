# ==========================================================================
# func.sdc : functional mode constraints
# ==========================================================================

# Times in ps, loads in fF.

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name chan_clk -period 2222 [get_ports chan_clk]

set_clock_uncertainty -setup 33.3 [get_clocks core_clk]
set_clock_uncertainty -setup 66.7 [get_clocks chan_clk]
set_clock_uncertainty -hold  8    [get_clocks {core_clk chan_clk}]

# --------------------------------------------------------------------------
# Clock gates before the tree
# --------------------------------------------------------------------------

# With ideal clocks a gate's enable is timed as if the gate were clocked
# with its registers, but the tree reaches a gate earlier by the levels
# below it. Until the tree is built each gate's clock pin gets the lead
# that the tree of run m21b gave its level (ps, core_clk levels 1 to 3,
# chan_clk level 1), so that placement repairs enables as the tree will
# time them. The clock tree stage drops these latencies.
#
# The lead is the gate's alone. The tree balances the registers behind a
# gate with every other register, so each gate's output is set back to
# no latency. Carried on to those registers, as in release 1.3, the lead
# predicted post-CTS slack 48.8 ps off on the endpoints under 100 ps,
# against 13.5 ps without it (run g1). make gate-lead-check sets
# gate_lead_to_registers to time release 1.3's way beside this one.
if {![info exists ::gate_lead_to_registers]} {
    set ::gate_lead_to_registers 0
}
set gate_leads [dict create core_clk {90 65 40} chan_clk {65}]

proc gate_level {clock_pin} {
    set level 1
    while {1} {
        set driver {}
        foreach pin [get_pins -of_objects [get_nets -of_objects $clock_pin]] {
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
            }
        }
        if {![llength $driver] || ![string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return $level
        }
        set clock_pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "lib_pin_name == CLK"]
        incr level
    }
}

if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
        set clock     [get_name [lindex [get_property $clock_pin clocks] 0]]
        set leads     [dict get $gate_leads $clock]
        set lead      [lindex $leads [expr {min([gate_level $clock_pin], [llength $leads]) - 1}]]
        set_clock_latency -[expr {$lead}] $clock_pin
        if {!$::gate_lead_to_registers} {
            set_clock_latency 0 [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
        }
    }
}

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

# Scan is off in functional mode at sign-off. The layout flow leaves the
# enable free and times it against both clocks instead, so that its
# repairs also close hold on the shift paths.
set scan_enable     [get_ports scan_en]
set signoff_session [info exists ::env(SIGNOFF_MODE)]
if {$signoff_session} {
    # Scan held off in functional mode
    set_case_analysis 0 $scan_enable
}

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival core_clk]
set chan_edge [at_mean_arrival chan_clk]

if {!$signoff_session} {
    set_input_delay {*}$core_edge -max 250 $scan_enable
    set_input_delay {*}$core_edge -min 0   $scan_enable
    set_input_delay {*}$chan_edge -max 250 $scan_enable -add_delay
    set_input_delay {*}$chan_edge -min 0   $scan_enable -add_delay
}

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

set_input_delay  {*}$core_edge -max 250  $scan_inputs
set_input_delay  {*}$core_edge -min 0    $scan_inputs
set_input_delay  {*}$chan_edge -max 250  $scan_inputs  -add_delay
set_input_delay  {*}$chan_edge -min 0    $scan_inputs  -add_delay
set_output_delay {*}$core_edge -max 250  $scan_outputs
set_output_delay {*}$core_edge -min 0    $scan_outputs
set_output_delay {*}$chan_edge -max 250  $scan_outputs -add_delay
set_output_delay {*}$chan_edge -min 0    $scan_outputs -add_delay

# --------------------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------------------

# Every crossing is a Gray pointer or a flag into the first stage of a
# two-flop synchronizer, or a FIFO word that the other side reads only
# once the pointer behind it has crossed. Each is bounded to one core
# period without clock latency, so that no Gray bit lags another by a
# source cycle, and has no hold check, since the clocks keep no phase.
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

# Queue words read by the channel side
set_max_delay 1111 -ignore_clock_latency -from $queue_words -to [get_clocks chan_clk]
# No hold check on queue words
set_false_path -hold -from $queue_words -to [get_clocks chan_clk]
# Completion words read by the core side
set_max_delay 1111 -ignore_clock_latency -from $done_words -to [get_clocks core_clk]
# No hold check on completion words
set_false_path -hold -from $done_words -to [get_clocks core_clk]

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
