# ==========================================================================
# check_clock.tcl : skew and insertion delay of each clock domain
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

proc check_all {} {
    require_env {CHECK_LAYOUT CHECK_LIBS CHECK_SDC CHECK_RC}

    # Limits in ps
    set domains         {core_clk chan_clk}
    set skew_limit      80.0
    set insertion_limit 350.0

    # Design at the slow corner
    foreach path [concat $::env(CHECK_LIBS) $::env(CHECK_LAYOUT) $::env(CHECK_SDC) $::env(CHECK_RC)] {
        if {![file exists $path]} {
            error "$path does not exist"
        }
    }
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_db $::env(CHECK_LAYOUT)
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$::env(CHECK_LAYOUT) holds no design"
    }
    source $::env(CHECK_RC)

    # The constraints place the port budgets at the built tree's mean
    # arrival, which they compute only once this is set.
    set ::clock_tree_built 1
    source $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        if {![file exists $::env(CHECK_SPEF)]} {
            error "$::env(CHECK_SPEF) does not exist"
        }
        read_spef $::env(CHECK_SPEF)
        puts "parasitics: extracted, $::env(CHECK_SPEF)"
    } else {
        estimate_parasitics -placement
        puts "parasitics: placement estimate"
    }

    # Macro clock pins, which the register query may list only in part
    set macro_names [dict create]
    set macro_pins  {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set cell [get_cells [$inst getName]]
        if {[llength $cell] != 1} {
            error "macro [$inst getName] is not found by the timer"
        }
        dict set macro_names [get_full_name $cell] 1
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]]} {
                lappend macro_pins $pin
            }
        }
    }
    if {![dict size $macro_names]} {
        error "the design holds no macro"
    }

    set register_pins {}
    foreach pin [all_registers -clock_pins] {
        if {![dict exists $macro_names [get_full_name [get_cells -of_objects $pin]]]} {
            lappend register_pins $pin
        }
    }

    # Arrivals at register and macro clock pins
    # Late arrivals of the rising edge, with the constraints' derates, so
    # the figures hold the 5% late derate of the slow corner.
    set arrivals  [dict create]
    set unclocked {}
    set foreign   {}
    set spares    0
    foreach {kind pins} [list registers $register_pins macros $macro_pins] {
        foreach domain $domains {
            dict set arrivals "$kind $domain" {}
        }
        foreach pin $pins {
            set name    [get_full_name $pin]
            set clocks  [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
            set arrival [get_property $pin arrival_max_rise]
            if {![llength $clocks] || ![string is double -strict $arrival]} {
                # A spare flop waits with its clock pin tied low, so it has
                # no arrival until a change connects it to the tree.
                if {[string match spare_* $name]} {
                    incr spares
                } else {
                    lappend unclocked $name
                }
                continue
            }
            foreach clock $clocks {
                if {$clock ni $domains} {
                    lappend foreign "$name ($clock)"
                    continue
                }
                dict lappend arrivals "$kind $clock" [list $arrival $name]
            }
        }
    }
    verdict clock_pins_timed [expr {[llength $unclocked] == 0 && [llength $foreign] == 0}] \
        "[llength $unclocked] clock pins without an arrival, [llength $foreign] on other clocks [lrange [concat $unclocked $foreign] 0 3]"
    puts "spare flops: $spares clock pins held low, left out of the figures"

    # Figures by domain
    puts [format "%-9s %9s %7s %12s %12s %12s %10s" domain registers macros earliest_ps latest_reg_ps latest_all_ps skew_ps]
    foreach domain $domains {
        set domain_registers [lsort -real -index 0 [dict get $arrivals "registers $domain"]]
        set domain_macros    [lsort -real -index 0 [dict get $arrivals "macros $domain"]]
        if {![llength $domain_registers]} {
            error "no register is clocked by $domain"
        }
        set earliest   [lindex $domain_registers 0]
        set latest     [lindex $domain_registers end]
        set latest_any [lindex [lsort -real -index 0 [concat $domain_registers $domain_macros]] end]
        set skew       [expr {[lindex $latest 0] - [lindex $earliest 0]}]
        set insertion  [lindex $latest_any 0]
        puts [format "%-9s %9d %7d %12.1f %12.1f %12.1f %10.1f" $domain [llength $domain_registers] [llength $domain_macros] \
                  [lindex $earliest 0] [lindex $latest 0] $insertion $skew]
        verdict skew_$domain [expr {$skew <= $skew_limit}] \
            [format "%.1f ps, limit %.0f ps, from %s to %s" $skew $skew_limit [lindex $earliest 1] [lindex $latest 1]]
        verdict insertion_$domain [expr {$insertion <= $insertion_limit}] \
            [format "%.1f ps, limit %.0f ps, at %s" $insertion $insertion_limit [lindex $latest_any 1]]
    }
}

if {[catch {check_all} message]} {
    puts "ERROR check_clock: $message"
    puts "$passed passed, [expr {$failed + 1}] failed"
    exit 1
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
