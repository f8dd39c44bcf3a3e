# ==========================================================================
# endpoint_slack.tcl : setup slack of every register and gate enable
# ==========================================================================

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
}

proc measure {} {
    require_env {STAGE_LAYOUT STAGE_PARASITICS CHECK_LIBS CHECK_SDC CHECK_RC SLACK_FILE}
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_db $::env(STAGE_LAYOUT)
    source $::env(CHECK_RC)

    set tree_built [expr {[string is true -strict [lindex [array get ::env STAGE_TREE_BUILT] 1]]}]
    if {$tree_built} {
        set ::clock_tree_built 1
    }
    source $::env(CHECK_SDC)
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    switch $::env(STAGE_PARASITICS) {
        placement      { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
        default        { error "STAGE_PARASITICS $::env(STAGE_PARASITICS) not known" }
    }

    # Registers behind a clock gate, found through the tree's buffers
    set gated [dict create]
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    if {![llength $gates]} {
        error "no clock gate found"
    }
    set front {}
    foreach gate $gates {
        lappend front [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
    }
    set seen [dict create]
    while {[llength $front]} {
        set output [lindex $front end]
        set front  [lrange $front 0 end-1]
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set name [get_full_name $cell]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            if {[get_property [get_lib_cells -of_objects $cell] is_sequential] && ![string match ICG* [get_property $cell ref_name]]} {
                dict set gated $name 1
                continue
            }
            foreach next [get_pins -of_objects $cell -filter "direction == output"] {
                lappend front $next
            }
        }
    }

    # One line per endpoint: kind, gated, slack in ps
    set out [open $::env(SLACK_FILE) w]
    set count 0
    foreach pin [all_registers -data_pins] {
        set cell  [get_full_name [get_cells -of_objects $pin]]
        set kind  [expr {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] ? "enable" : "data"}]
        set slack [get_property $pin slack_max]
        if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
            continue
        }
        puts $out [format "%s %s %d %.2f" [get_full_name $pin] $kind [dict exists $gated $cell] $slack]
        incr count
    }
    foreach gate $gates {
        set pin   [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
        set slack [get_property $pin slack_max]
        if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
            continue
        }
        puts $out [format "%s enable 0 %.2f" [get_full_name $pin] $slack]
        incr count
    }
    close $out
    puts "endpoint_slack: $count endpoints, [dict size $gated] registers behind [llength $gates] gates"
}

if {[catch {measure} message]} {
    puts "ERROR endpoint_slack: $message"
    exit 1
}
exit 0
