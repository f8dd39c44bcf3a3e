#!/usr/bin/env tclsh
# ==========================================================================
# stage_variables.tcl : flow stages that read each setting
# ==========================================================================

# Prints STAGE:NAME for each stage of the stock flow that reads the
# setting NAME, and all:NAME for a setting that the flow does not tie to
# a stage. The make flow hashes each stage's settings from this list.

package require yaml

set variables_file [lindex $argv 0]
set names          [lrange $argv 1 end]

set handle [open $variables_file]
set known [::yaml::yaml2dict [read $handle]]
close $handle
if {![dict exists $known DESIGN_NAME]} {
    puts stderr "stage_variables: $variables_file lists no flow settings"
    exit 1
}

set words {}
foreach name $names {
    set stages {}
    if {[dict exists $known $name stages]} {
        set stages [dict get $known $name stages]
    }
    if {![llength $stages] || "All stages" in $stages} {
        lappend words all:$name
        continue
    }
    foreach stage $stages {
        lappend words $stage:$name
    }
}
puts [join $words]
