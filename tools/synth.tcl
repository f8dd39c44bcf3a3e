# ==========================================================================
# synth.tcl : gatesyn synthesis of smolyan_mps at the slow corner
# ==========================================================================

# Arguments after the output folder override parameters of the top, for
# trial builds only.
set out_dir    [lindex $argv 0]
set parameters {}
foreach override [lrange $argv 1 end] {
    lappend parameters -parameter $override
}
foreach name {SYNTH_LIBS SYNTH_LEFS SYNTH_VERILOG SYNTH_SDC SYNTH_SDC_DIR DONT_USE_FILE SYNTH_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
}
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The standard cells come first, since the first file sets the units.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

set handle [open $::env(DONT_USE_FILE)]
set dont_use {}
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend dont_use $line
    }
}
close $handle
set_dont_use $dont_use

# Registers
# Every register of the RTL keeps its cell and name, and stores its own
# value, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n chan_rst_n}

# Constants
# Layout gives every pin of a tie cell's net a tie cell of its own, so
# tied pins share one buffer in groups of 32.
set_tie_cells -group 32

# Design
read_rtl -top smolyan_mps {*}$parameters {*}$::env(SYNTH_VERILOG)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build
synthesize -effort high -stages $out_dir/stages

report_results               > $out_dir/synth_results.txt
report_cell_usage            > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
