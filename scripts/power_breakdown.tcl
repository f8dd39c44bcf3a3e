# ==========================================================================
# power_breakdown.tcl : per-instance power at full load and at idle
# ==========================================================================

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

# Clock network by class
# Every buffer and inverter reached from a clock port before a clock gate
# is above the gates, every one behind a gate is below them.
proc clock_network {block ports} {
    set classes [dict create]
    set queue   {}
    foreach port $ports {
        set term [$block findBTerm $port]
        if {$term eq "NULL"} {
            error "no clock port $port"
        }
        lappend queue [list [$term getNet] above]
    }
    set seen [dict create]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net class
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^ICG} $master]} {
                dict set classes [$inst getName] gate
                set output [[$inst findITerm GCLK] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output below]
                }
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                dict set classes [$inst getName] "buffer_$class"
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $class]
                    }
                }
            }
        }
    }
    return $classes
}

# Unit of an instance that the flow added without a hierarchical name:
# the unit of the first named cell up its first input
proc upstream_name {inst} {
    for {set step 0} {$step < 24} {incr step} {
        if {[string first . [$inst getName]] >= 0} {
            return [$inst getName]
        }
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                foreach driver [[$iterm getNet] getITerms] {
                    if {[$driver isOutputSignal]} {
                        set next [$driver getInst]
                        break
                    }
                }
                if {$next ne ""} {
                    break
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set inst $next
    }
    return ""
}

proc write_window {name saif scope path classes} {
    unset_power_activity -pins [get_pins */*] -input_ports [all_inputs -no_clocks]
    unset_power_activity -pins [all_outputs]
    read_saif -scope $scope $saif
    set corner [sta::cmd_corner]

    # Flop power with the clock alone, data pins held
    set full      [dict create]
    set flops     {}
    set data_pins {}
    foreach inst [get_cells *] {
        set db_name [[sta::sta_to_db_inst $inst] getName]
        dict set full $db_name [sta::instance_power $inst $corner]
        if {[regexp {^(SDFH|DFFASRHQN|DFFHQN)} [get_property $inst ref_name]]} {
            lappend flops $inst
            foreach pin [get_pins -of_objects $inst] {
                if {[get_property $pin lib_pin_name] ne "CLK"} {
                    lappend data_pins $pin
                }
            }
        }
    }
    set_power_activity -pins $data_pins -activity 0 -duty 0
    set clock_only [dict create]
    foreach inst $flops {
        dict set clock_only [[sta::sta_to_db_inst $inst] getName] [sta::instance_power $inst $corner]
    }

    set handle [open $path w]
    puts $handle "instance\tmaster\tclass\tupstream\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w"
    foreach inst [[ord::get_db_block] getInsts] {
        set db_name [$inst getName]
        if {![dict exists $full $db_name]} {
            continue
        }
        lassign [dict get $full $db_name] internal switching leakage total
        set class [expr {[dict exists $classes $db_name] ? [dict get $classes $db_name] : ""}]
        set clock_pin ""
        if {[dict exists $clock_only $db_name]} {
            lassign [dict get $clock_only $db_name] clock_internal clock_switching clock_leakage
            set clock_pin [expr {$clock_internal + $clock_switching}]
        }
        puts $handle [join [list $db_name [[$inst getMaster] getName] $class [upstream_name $inst] \
                                $internal $switching $leakage $total $clock_pin] \t]
    }
    close $handle
    puts "power_breakdown: $name window written to $path"
}

proc breakdown {} {
    require_env {POWER_LAYOUT POWER_SPEF POWER_SDC POWER_LIBS POWER_LOAD_SAIF POWER_IDLE_SAIF POWER_SCOPE POWER_DIR}
    require_files [concat $::env(POWER_LIBS) $::env(POWER_LAYOUT) $::env(POWER_SPEF) $::env(POWER_SDC) \
                       $::env(POWER_LOAD_SAIF) $::env(POWER_IDLE_SAIF)]

    # Design at the typical corner with extracted parasitics
    foreach lib $::env(POWER_LIBS) {
        read_liberty $lib
    }
    read_db $::env(POWER_LAYOUT)
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$::env(POWER_LAYOUT) holds no design"
    }
    set ::clock_tree_built 1
    read_sdc $::env(POWER_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(POWER_SPEF)

    set classes [clock_network $block {core_clk chan_clk}]
    puts "power_breakdown: [dict size $classes] clock network cells"

    file mkdir $::env(POWER_DIR)
    foreach {name saif} [list load $::env(POWER_LOAD_SAIF) idle $::env(POWER_IDLE_SAIF)] {
        write_window $name $saif $::env(POWER_SCOPE) [file join $::env(POWER_DIR) instances_$name.tsv] $classes
    }
}

if {[catch {breakdown} message]} {
    puts "ERROR power_breakdown: $message"
    exit 1
}
puts "power_breakdown: done"
exit 0
