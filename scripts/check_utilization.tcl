# ==========================================================================
# check_utilization.tcl : cells, taps and macros over the core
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

proc load_layout {} {
    require_env CHECK_LAYOUT
    set layout $::env(CHECK_LAYOUT)
    if {![file exists $layout]} {
        error "$layout does not exist"
    }
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        require_env {TECH_LEF SC_LEF}
        read_lef $::env(TECH_LEF)
        foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
            read_lef $lef
        }
        read_def $layout
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$layout holds no design"
    }
    return $block
}

proc area_um2 {width height} {
    return [expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
}

proc check_all {} {
    set block [load_layout]

    # Window, when the layout is judged
    set judged 0
    if {[info exists ::env(UTIL_WINDOW)] && $::env(UTIL_WINDOW) ne ""} {
        lassign $::env(UTIL_WINDOW) window_low window_high
        if {![string is double -strict $window_low] || ![string is double -strict $window_high]} {
            error "UTIL_WINDOW is not 'low high' in percent: $::env(UTIL_WINDOW)"
        }
        set judged 1
    }

    # Areas by kind
    # Spare cells take core area like the function's cells, and are
    # counted apart from them.
    set area  [dict create cells 0.0 spares 0.0 taps 0.0 macros 0.0]
    set count [dict create cells 0 spares 0 taps 0 macros 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isFiller] || [regexp {^(FILLER|DECAP)} $name]} {
            continue
        }
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] eq "CORE_WELLTAP" || [regexp {^TAPCELL} $name]} {
            set kind taps
        } elseif {[string match spare_* [$inst getName]]} {
            set kind spares
        } else {
            set kind cells
        }
        dict set area  $kind [expr {[dict get $area $kind] + [area_um2 [$master getWidth] [$master getHeight]]}]
        dict incr count $kind
    }
    if {[dict get $count cells] == 0 || [dict get $count macros] == 0} {
        error "the layout holds [dict get $count cells] cells and [dict get $count macros] macros"
    }

    set core      [$block getCoreArea]
    set core_area [area_um2 [$core dx] [$core dy]]
    if {$core_area <= 0.0} {
        error "the core has no area"
    }
    set used [expr {[dict get $area cells] + [dict get $area spares] + [dict get $area taps] + [dict get $area macros]}]
    set utilization [expr {100.0 * $used / $core_area}]
    set function_utilization [expr {100.0 * ($used - [dict get $area spares]) / $core_area}]

    # Figures
    puts [format "%-8s %8s %10s" kind count area_um2]
    foreach kind {cells spares taps macros} {
        puts [format "%-8s %8d %10.1f" $kind [dict get $count $kind] [dict get $area $kind]]
    }
    puts [format "%-8s %8s %10.1f" core "" $core_area]
    puts [format "utilization %s: %.2f%%, %.2f%% without the spare cells" [file tail $::env(CHECK_LAYOUT)] \
              $utilization $function_utilization]

    if {$judged} {
        verdict utilization [expr {$utilization >= $window_low && $utilization <= $window_high}] \
            [format "%.2f%% of the core, window %.1f to %.1f%%" $utilization $window_low $window_high]
    }
}

if {[catch {check_all} message]} {
    puts "ERROR check_utilization: $message"
    puts "$passed passed, [expr {$failed + 1}] failed"
    exit 1
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
