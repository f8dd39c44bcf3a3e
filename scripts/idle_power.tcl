# ==========================================================================
# idle_power.tcl : standard-cell power at idle against full load
# ==========================================================================

set passed 0
set failed 0

proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
}

proc require_files {paths} {
    foreach path $paths {
        if {![file exists $path] || [file size $path] == 0} {
            error "$path does not exist or is empty"
        }
    }
}

proc read_report {path} {
    set handle [open $path]
    set text   [read $handle]
    close $handle
    return $text
}

# Activity of one window, its annotation and its power by cell group
proc window_power {name saif scope work_dir} {
    # A file read over another keeps the older activity on every pin that
    # it does not name, so each window starts from none.
    unset_power_activity -pins [get_pins */*] -input_ports [all_inputs -no_clocks]
    unset_power_activity -pins [all_outputs]
    read_saif -scope $scope $saif

    set annotation_report [file join $work_dir annotation_$name.txt]
    report_activity_annotation > $annotation_report
    set total       0
    set unannotated ""
    foreach line [split [read_report $annotation_report] \n] {
        if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
            incr total $count
            if {$source eq "unannotated"} {
                set unannotated $count
            }
        }
    }
    if {$unannotated eq "" || $total == 0} {
        error "the annotation report of the $name window could not be read ($annotation_report)"
    }
    set annotated [expr {$total - $unannotated}]

    set power_report [file join $work_dir power_$name.json]
    report_power -format json -digits 6 > $power_report
    return [list $total $annotated [read_report $power_report]]
}

# Total of one cell group, in watts, from the JSON power report
proc group_total {report group} {
    set number {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
    set pattern [format {"%s"\s*:\s*\{[^{}]*"total"\s*:\s*(%s)} $group $number]
    if {![regexp -nocase $pattern $report -> total]} {
        error "the power report has no total for the $group group"
    }
    return $total
}

# Window figures and verdict of one workload run
proc read_run {path} {
    set figures [dict create]
    set verdict ""
    foreach line [split [read_report $path] \n] {
        if {[regexp {^FIGURE ((load|idle)_(start|end)_ns) ([0-9.]+)$} $line -> name - - value]} {
            dict set figures $name $value
        }
        if {[regexp {^BENCH (PASS|FAIL)} $line -> word]} {
            append verdict $word
        }
    }
    return [list $figures $verdict]
}

proc check_all {} {
    require_env {POWER_LAYOUT POWER_SPEF POWER_SDC POWER_LIBS POWER_LOAD_SAIF POWER_IDLE_SAIF POWER_SCOPE POWER_DIR
                 POWER_WINDOW_LOG POWER_BENCH_LOG}

    # Workload run on the netlist, with the windows of the RTL run
    # The windows come from an RTL run made first, so the netlist run
    # must reach the same figures or its activity files cover other
    # cycles.
    require_files [list $::env(POWER_WINDOW_LOG) $::env(POWER_BENCH_LOG)]
    lassign [read_run $::env(POWER_WINDOW_LOG)] windows_rtl
    lassign [read_run $::env(POWER_BENCH_LOG)] windows_netlist bench_verdict
    verdict netlist_bench [expr {$bench_verdict eq "PASS"}] \
        "workload run on the netlist ends with BENCH [expr {$bench_verdict eq "" ? "nothing" : $bench_verdict}]"
    verdict windows [expr {[dict size $windows_rtl] == 4 && $windows_rtl eq $windows_netlist}] \
        "RTL run {$windows_rtl}, netlist run {$windows_netlist}"

    # Limits
    set idle_ratio_limit  0.15
    set annotation_floor  0.95
    set counted_groups    {sequential combinational clock}

    # Design at the typical corner with extracted parasitics
    require_files [concat $::env(POWER_LIBS) $::env(POWER_LAYOUT) $::env(POWER_SPEF) $::env(POWER_SDC) \
                       $::env(POWER_LOAD_SAIF) $::env(POWER_IDLE_SAIF)]
    file mkdir $::env(POWER_DIR)
    foreach lib $::env(POWER_LIBS) {
        read_liberty $lib
    }
    read_db $::env(POWER_LAYOUT)
    if {[ord::get_db_block] eq "NULL"} {
        error "$::env(POWER_LAYOUT) holds no design"
    }
    set ::clock_tree_built 1
    read_sdc $::env(POWER_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(POWER_SPEF)

    # Both windows
    set windows [list load $::env(POWER_LOAD_SAIF) idle $::env(POWER_IDLE_SAIF)]
    set results [dict create]
    foreach {name saif} $windows {
        dict set results $name [window_power $name $saif $::env(POWER_SCOPE) $::env(POWER_DIR)]
    }

    # Annotation of each window
    foreach {name saif} $windows {
        lassign [dict get $results $name] total annotated
        set share [expr {$total ? double($annotated) / $total : 0.0}]
        verdict annotated_$name [expr {$share >= $annotation_floor}] \
            [format "%d of %d pins have activity from %s, %.1f%%, floor %.0f%%" \
                 $annotated $total [file tail $saif] [expr {100.0 * $share}] [expr {100.0 * $annotation_floor}]]
    }
    set load_annotated [lindex [dict get $results load] 1]
    set idle_annotated [lindex [dict get $results idle] 1]
    verdict same_pins [expr {$load_annotated == $idle_annotated}] \
        "$load_annotated pins annotated at load, $idle_annotated at idle"

    # Standard-cell power by group, macros and pads left out
    puts [format "%-14s %12s %12s %9s" group load_mw idle_mw idle_pct]
    set cells [dict create load 0.0 idle 0.0]
    foreach group [concat $counted_groups macro pad] {
        set load_mw [expr {1000.0 * [group_total [lindex [dict get $results load] 2] $group]}]
        set idle_mw [expr {1000.0 * [group_total [lindex [dict get $results idle] 2] $group]}]
        set percent [expr {$load_mw > 0.0 ? 100.0 * $idle_mw / $load_mw : 0.0}]
        puts [format "%-14s %12.4f %12.4f %9.1f" $group $load_mw $idle_mw $percent]
        if {$group in $counted_groups} {
            dict set cells load [expr {[dict get $cells load] + $load_mw}]
            dict set cells idle [expr {[dict get $cells idle] + $idle_mw}]
        }
    }
    set load_mw [dict get $cells load]
    set idle_mw [dict get $cells idle]
    if {$load_mw <= 0.0} {
        error "the load window gives no standard-cell power"
    }
    set ratio [expr {$idle_mw / $load_mw}]
    puts [format "%-14s %12.4f %12.4f %9.1f" "standard cells" $load_mw $idle_mw [expr {100.0 * $ratio}]]
    puts [format "FIGURE idle_power_load_mw %.4f" $load_mw]
    puts [format "FIGURE idle_power_idle_mw %.4f" $idle_mw]
    puts [format "FIGURE idle_power_ratio_pct %.2f" [expr {100.0 * $ratio}]]
    verdict idle_ratio [expr {$ratio <= $idle_ratio_limit}] \
        [format "idle %.4f mW against load %.4f mW is %.2f%%, limit %.0f%%" \
             $idle_mw $load_mw [expr {100.0 * $ratio}] [expr {100.0 * $idle_ratio_limit}]]
}

if {[catch {check_all} message]} {
    puts "ERROR idle_power: $message"
    puts "$passed passed, [expr {$failed + 1}] failed"
    exit 1
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
