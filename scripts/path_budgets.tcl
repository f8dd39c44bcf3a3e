# ==========================================================================
# path_budgets.tcl : worst setup path of each budgeted path class
# ==========================================================================

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
}

# One line per class: slack, the path's data delay from its launch, and
# its ends
proc report_class {label paths} {
    if {![llength $paths]} {
        error "$label: no path"
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    puts [format "%-22s slack %7.1f ps  arrival %7.1f ps  %s -> %s" $label $slack \
              [get_property $path arrival] [get_full_name $start] [get_full_name $end]]
}

proc measure {} {
    require_env {STAGE_LAYOUT STAGE_SPEF CHECK_LIBS CHECK_SDC}
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_db $::env(STAGE_LAYOUT)
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    source $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(STAGE_SPEF)

    set die_state  [get_cells {u_window_engine.die[*].*}]
    set macros     [get_cells -hierarchical -filter "ref_name =~ fake*"]
    set macro_ins  [get_pins -of_objects $macros -filter "direction == input"]
    set macro_outs [get_pins -of_objects $macros -filter "direction == output"]
    set syncs      [get_cells -hierarchical {*sync.stage1*}]

    report_class "worst"              [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
    report_class "decision loop"      [find_timing_paths -path_delay max -from $die_state -to $die_state -group_path_count 1]
    report_class "expire to dispatch" [find_timing_paths -path_delay max -from [get_cells {u_window_engine.expire_*}] -to [get_cells {u_dispatcher.*}] -group_path_count 1]
    report_class "command port"       [find_timing_paths -path_delay max -from [get_ports {cmd_valid cmd_data[*]}] -group_path_count 1]
    report_class "completion port"    [find_timing_paths -path_delay max -to [get_ports {cpl_valid cpl_data[*] cmd_ready}] -group_path_count 1]
    report_class "into SRAM"          [find_timing_paths -path_delay max -to $macro_ins -group_path_count 1]
    report_class "out of SRAM"        [find_timing_paths -path_delay max -through $macro_outs -group_path_count 1]
    report_class "into synchronizer"  [find_timing_paths -path_delay max -to $syncs -group_path_count 1]
    report_class "read pointer use"   [find_timing_paths -path_delay max -from [get_cells {g_channel[*].u_chan_queue.u_read_sync.stage2*}] -group_path_count 1]
}

if {[catch {measure} message]} {
    puts "ERROR path_budgets: $message"
    exit 1
}
exit 0
