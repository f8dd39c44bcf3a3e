# ==========================================================================
# unit_slack.tcl : setup slack by unit and path group
# ==========================================================================

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
}

# Unit of a pin or port: its first level of hierarchy, ports as "port"
proc unit_of {object} {
    set name [get_full_name $object]
    if {[string first / $name] < 0} {
        return port
    }
    set first [lindex [split $name .] 0]
    if {[string first / $first] >= 0} {
        return top
    }
    regsub {\[\d+\]$} $first {[*]} first
    return $first
}

proc measure {} {
    require_env {STAGE_LAYOUT STAGE_PARASITICS CHECK_LIBS CHECK_SDC CHECK_RC}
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
        extracted      { read_spef $::env(STAGE_SPEF) }
        default        { error "STAGE_PARASITICS $::env(STAGE_PARASITICS) not known" }
    }

    # Worst path to each endpoint within the window
    set window [expr {[info exists ::env(SLACK_WINDOW)] ? $::env(SLACK_WINDOW) : 100}]
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $window -sort_by_slack]
    if {![llength $paths]} {
        puts "no setup path within $window ps"
    }

    set worst [dict create]
    set count [dict create]
    set example [dict create]
    foreach path $paths {
        set slack [get_property $path slack]
        set from  [unit_of [get_property $path startpoint]]
        set to    [unit_of [get_property $path endpoint]]
        set group [get_name [get_property $path endpoint_clock]]
        set key   [list $group $from $to]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
            dict set example $key "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
        dict incr count $key
    }

    puts [format "%-9s %-24s %-24s %9s %9s  %s" group from to worst_ps endpoints "worst path"]
    foreach key [lsort -command {apply {{a b} {upvar worst worst; expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1}}}} [dict keys $worst]] {
        lassign $key group from to
        puts [format "%-9s %-24s %-24s %9.1f %9d  %s" $group $from $to [dict get $worst $key] [dict get $count $key] [dict get $example $key]]
    }
    puts [format "wns_ps %.1f tns_ps %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

if {[catch {measure} message]} {
    puts "ERROR unit_slack: $message"
    exit 1
}
exit 0
