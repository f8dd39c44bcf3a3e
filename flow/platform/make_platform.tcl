#!/usr/bin/env tclsh
# ==========================================================================
# make_platform.tcl : project copy of the ASAP7 platform
# ==========================================================================

# The copy may only drop cells or tighten rules, so that the kit's decks
# still apply to whatever is built on it.

if {[llength $argv] != 2} {
    puts stderr "usage: make_platform.tcl KIT_DIR OUT_DIR"
    exit 2
}
lassign $argv kit_dir out_dir
set cells_dir [file normalize [file join [file dirname [info script]] .. cells]]

proc fail {message} {
    puts stderr "make_platform: $message"
    exit 1
}

proc read_lines {path} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    return $lines
}

proc append_text {path text} {
    set handle [open $path a]
    puts $handle $text
    close $handle
}

# Run-time copy of the kit
foreach needed {config.mk setRC.tcl rcx_patterns.rules lef lib gds} {
    if {![file exists [file join $kit_dir $needed]]} {
        fail "$kit_dir has no $needed"
    }
}
file delete -force $out_dir
file mkdir [file dirname $out_dir]
file copy $kit_dir $out_dir

# Don't-use list
set dont_use {}
foreach line [read_lines [file join $cells_dir dont_use.txt]] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend dont_use $line
}
if {![llength $dont_use]} {
    fail "dont_use.txt lists no cell"
}

# Layers and cells
append_text [file join $out_dir config.mk] [join [list \
    "" \
    "# Project set-up: cells from flow/cells/dont_use.txt, signals on M1 to M7" \
    "export DONT_USE_CELLS += $dont_use" \
    "export MAX_ROUTING_LAYER = M7"] \n]

# M8 and M9 resistance from the extraction rules. The kit gives these
# layers none, so a grid strapped on them would show no drop at all.
set rules [read_lines [file join $kit_dir rcx_patterns.rules]]
set added {}
foreach layer {8 9} {
    set start [lsearch -exact $rules "Metal $layer RESOVER 0"]
    if {$start < 0} {
        fail "no resistance table for M$layer in rcx_patterns.rules"
    }
    set header [lindex $rules $start+1]
    set row    [lindex $rules $start+2]
    if {![regexp {^DIST count [1-9]} $header] || [llength $row] != 4} {
        fail "resistance table of M$layer not understood: $header / $row"
    }
    set ohms [lindex $row 3]
    lappend added "set_layer_rc -layer M$layer -resistance $ohms"
}
set rc_file [file join $out_dir setRC.tcl]
foreach line [read_lines $rc_file] {
    if {[regexp {set_layer_rc\s+-layer\s+M[89]\s} $line]} {
        fail "the kit already sets M8 or M9 in setRC.tcl: review this script"
    }
}
append_text $rc_file [join [concat [list "" "# Power layers, from rcx_patterns.rules"] $added] \n]

# Wire RC fitted to this block's extraction
# Its lines come last, so they take the place of the kit's for every
# signal layer, via and wire class that they name.
set table_file [file normalize [file join [file dirname [info script]] rc_table.tcl]]
if {![file exists $table_file]} {
    fail "no RC table $table_file"
}
append_text $rc_file [join [concat [list "" "# Fitted per-layer table of the block"] [read_lines $table_file]] \n]

puts "make_platform: $out_dir from $kit_dir, [llength $dont_use] don't-use patterns"
