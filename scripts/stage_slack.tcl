# ==========================================================================
# stage_slack.tcl : setup slack of one flow stage, slow corner
# ==========================================================================

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
}

proc measure {} {
    require_env {STAGE_NAME STAGE_LAYOUT STAGE_PARASITICS STAGE_REPAIR CHECK_LIBS CHECK_SDC CHECK_RC}
    set parasitics $::env(STAGE_PARASITICS)
    if {$parasitics ni {placement global_routing extracted}} {
        error "STAGE_PARASITICS is $parasitics, not placement, global_routing or extracted"
    }
    set repair $::env(STAGE_REPAIR)
    if {$repair ni {none setup}} {
        error "STAGE_REPAIR is $repair, not none or setup"
    }
    if {$repair eq "setup" && $parasitics ne "placement"} {
        error "setup repair is done on placement parasitics only, and the stage has $parasitics"
    }
    set inputs [concat $::env(CHECK_LIBS) $::env(STAGE_LAYOUT) $::env(CHECK_SDC) $::env(CHECK_RC)]
    if {$parasitics eq "extracted"} {
        require_env STAGE_SPEF
        lappend inputs $::env(STAGE_SPEF)
    }
    if {$repair eq "setup"} {
        require_env {REPAIR_DONT_USE REPAIR_SETUP_MARGIN REPAIR_THREADS}
        lappend inputs $::env(REPAIR_DONT_USE)
    }
    foreach path $inputs {
        if {![file exists $path]} {
            error "$path does not exist"
        }
    }

    # Design at the slow corner
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_db $::env(STAGE_LAYOUT)
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$::env(STAGE_LAYOUT) holds no design"
    }
    source $::env(CHECK_RC)

    # Clocks stay ideal until the tree is built. With the tree the
    # constraints place the port budgets at its mean arrival.
    set tree_built [expr {[string is true -strict [lindex [array get ::env STAGE_TREE_BUILT] 1]]}]
    if {$tree_built} {
        set ::clock_tree_built 1
    }
    source $::env(CHECK_SDC)
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }

    # Parasitics of the stage
    switch $parasitics {
        placement      { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
        extracted      { read_spef $::env(STAGE_SPEF) }
    }

    # Setup repair, in this session only
    # A placed database has had no setup repair, so its worst path is the
    # deep path that the seed's placement stretched most, which the repair
    # after the tree then fixes. The stage is timed after that repair.
    if {$repair eq "setup"} {
        set dont_use {}
        set file [open $::env(REPAIR_DONT_USE)]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^\s*([^#\s]\S*)} $line -> pattern]} {
                lappend dont_use $pattern
            }
        }
        close $file
        if {![llength $dont_use]} {
            error "$::env(REPAIR_DONT_USE) names no cell"
        }
        set_thread_count $::env(REPAIR_THREADS)
        set_dont_use $dont_use
        repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100
        estimate_parasitics -placement
    }

    # Worst setup path
    set worst [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
        error "no constrained setup path"
    }
    set worst_slack [sta::worst_slack -max]
    set total       [sta::total_negative_slack -max]
    set endpoint    [get_full_name [get_property [lindex $worst 0] endpoint]]
    if {![string is double -strict $worst_slack] || ![string is double -strict $total]} {
        error "slack not read: '$worst_slack' '$total'"
    }
    puts [format "stage %s parasitics %s repair %s wns_ps %.1f tns_ps %.1f endpoint %s" \
              $::env(STAGE_NAME) $parasitics $repair $worst_slack $total $endpoint]
}

if {[catch {measure} message]} {
    puts "ERROR stage_slack: $message"
    exit 1
}
exit 0
