# ==========================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==========================================================================

# Run with the flow's settings in the environment, on a loaded design or
# on the placed design in CHECK_LAYOUT (an .odb of the same tool, or a DEF
# with TECH_LEF, SC_LEF and ADDITIONAL_LEFS). The last line counts the
# checks that passed and failed; any failure or an error exits non-zero.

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

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc clock_root {net} {
    global clock_of_net
    set name [$net getName]
    if {[dict exists $clock_of_net $name]} {
        return [dict get $clock_of_net $name]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    set driver [driver_of $net]
    if {$root eq "" && $driver ne "NULL"} {
        set inst [$driver getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[llength [input_nets $inst]] == 1} {
            set root [clock_root [lindex [input_nets $inst] 0]]
        }
    }
    dict set clock_of_net $name $root
    return $root
}

proc crosses {flop domain} {
    set nets [list [[$flop findITerm D] getNet]]
    for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
        set next {}
        foreach net $nets {
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                if {[clock_root [[$inst findITerm CLK] getNet]] ne $domain} {
                    return 1
                }
            } else {
                lappend next {*}[input_nets $inst]
            }
        }
        set nets $next
    }
    return 0
}

# Next scan flop after a net, through buffers and inverters, or else the
# scan output port that it reaches
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]
                && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            set port [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set found [scan_successor [$output getNet]]
            if {[lindex $found 0] eq "flop"} {
                return $found
            }
            if {$found ne "" && $port eq ""} {
                set port $found
            }
        }
    }
    return $port
}

proc check_all {} {
    global clock_of_net
    set clock_of_net [dict create]

    # Targets
    set aspect_target      1.3
    set aspect_tolerance   0.02
    set utilization_low    46.0
    set utilization_high   68.0
    set halo               2.16
    set clock_window       2.0
    set long_pitch         0.24
    set chain_count        16
    set chain_spread       2
    set west_layer         M4
    set long_layer         M5
    set signal_layer_low   M2
    set signal_layer_high  M7
    set supply_pin_layer   M9

    # Layout, unless the caller has loaded one
    if {[catch {ord::get_db_block} loaded] || $loaded eq "NULL"} {
        if {![info exists ::env(CHECK_LAYOUT)] || ![file exists $::env(CHECK_LAYOUT)]} {
            error "no design is loaded and CHECK_LAYOUT names no file"
        }
        if {[file extension $::env(CHECK_LAYOUT)] eq ".odb"} {
            read_db $::env(CHECK_LAYOUT)
        } else {
            read_lef $::env(TECH_LEF)
            read_lef $::env(SC_LEF)
            foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}] {
                read_lef $lef
            }
            read_def $::env(CHECK_LAYOUT)
        }
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "no design to check"
    }
    lassign [box_um [$block getDieArea]]  die_x0 die_y0 die_x1 die_y1
    lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    set core_width  [expr {$core_x1 - $core_x0}]
    set core_height [expr {$core_y1 - $core_y0}]
    set middle      [expr {($core_y0 + $core_y1) / 2.0}]

    # ======================================================================
    # Outline and utilization
    # ======================================================================
    set aspect [expr {$core_width / $core_height}]
    verdict outline_aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
        [format "core %.3f x %.3f um, %.3f:1, long side east-west" $core_width $core_height $aspect]

    set used 0.0
    set macros {}
    set cells  {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            lappend macros $inst
            set used [expr {$used + $area}]
        } elseif {![$master isFiller]} {
            lappend cells $inst
            set used [expr {$used + $area}]
        }
    }
    set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
    verdict utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
        [format "%.1f%% of the core, window %.0f to %.0f%%" $utilization $utilization_low $utilization_high]

    # ======================================================================
    # Macros
    # ======================================================================
    set groups {
        slot    fakeregfile_128x64 *u_slot_store*      4
        counter fakeregfile_128x64 *u_parent_counter*  2
        map     fakeregfile_128x64 *u_cpl_*            2
        status  fakeram_256x64     *u_cpl_*            2
    }
    set found [dict create]
    foreach {role master pattern count} $groups {
        set members {}
        foreach inst $macros {
            if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
                lappend members $inst
            }
        }
        dict set found $role $members
        verdict macro_count_$role [expr {[llength $members] == $count}] \
            "[llength $members] of $count $master under $pattern"
    }
    verdict macro_count_all [expr {[llength $macros] == 10}] "[llength $macros] macros in the design"

    set fixed 1
    foreach inst $macros {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
            set fixed 0
        }
    }
    verdict macro_fixed $fixed "every macro placed and fixed"

    # East band: pins west, status flush east, three columns in order
    set east_ok 1
    set detail  {}
    foreach role {status counter map} {
        foreach inst [dict get $found $role] {
            if {[$inst getOrient] ni {R0 MX}} {
                set east_ok 0
                lappend detail "[$inst getName] is [$inst getOrient]"
            }
        }
    }
    verdict macro_orientation_east $east_ok [expr {$east_ok ? "status, counter and map pins face west" : [join $detail ", "]}]

    set flush 1
    foreach inst [dict get $found status] {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {abs($x1 - $core_x1) > 0.001} {
            set flush 0
        }
    }
    verdict status_flush_east $flush "status banks end on the east core edge"

    proc column_x {insts} {
        set xs {}
        foreach inst $insts {
            lappend xs [um [[$inst getBBox] xMin]]
        }
        return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
    lassign [column_x [dict get $found status]]  status_min  status_max
    lassign [column_x [dict get $found counter]] counter_min counter_max
    lassign [column_x [dict get $found map]]     map_min     map_max
    lassign [column_x [dict get $found slot]]    slot_min    slot_max
    verdict macro_columns [expr {$status_min > $counter_max && $counter_min > $map_max && $map_min > $slot_max}] \
        [format "slots at %.1f, maps at %.1f, counters at %.1f, status at %.1f um" $slot_min $map_min $counter_min $status_min]

    set halves 1
    foreach role {status map} {
        foreach inst [dict get $found $role] {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            if {[string match *u_cpl_north* [$inst getName]] && $y0 < $middle - 0.05} {
                set halves 0
            }
            if {[string match *u_cpl_south* [$inst getName]] && $y1 > $middle + 0.05} {
                set halves 0
            }
        }
    }
    verdict macro_halves $halves "north half's map and status above the middle line, south's below"

    # Centre: back-to-back pairs, pins on the outer sides
    set pairs_ok 1
    set slots    [dict get $found slot]
    foreach inst $slots {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set twin ""
        foreach other $slots {
            lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
            if {$other ne $inst && abs($oy0 - $y0) < 0.001 && (abs($ox0 - $x1) < 0.001 || abs($ox1 - $x0) < 0.001)} {
                set twin $other
            }
        }
        if {$twin eq ""} {
            set pairs_ok 0
            continue
        }
        set west [expr {[um [[$twin getBBox] xMin]] > $x0}]
        if {($west && [$inst getOrient] ni {R0 MX}) || (!$west && [$inst getOrient] ni {MY R180})} {
            set pairs_ok 0
        }
    }
    verdict macro_orientation_slots $pairs_ok "slot macros in abutting pairs, pins on the outer sides"

    # ======================================================================
    # Keep-outs
    # ======================================================================
    set keepouts {}
    foreach inst $macros {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        lappend keepouts [list [expr {$x0 - $halo + 0.01}] [expr {$y0 - $halo + 0.01}] \
                               [expr {$x1 + $halo - 0.01}] [expr {$y1 + $halo - 0.01}]]
    }
    set hard_blockages 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend keepouts [box_um [$blockage getBBox]]
            incr hard_blockages
        }
    }
    # No row may reach into a keep-out
    set row_ys     [dict create]
    set cut_rows   {}
    foreach row [$block getRows] {
        set box [box_um [$row getBBox]]
        dict set row_ys [lindex $box 1] 1
        foreach keepout $keepouts {
            if {[overlaps $box $keepout]} {
                lappend cut_rows [$row getName]
                break
            }
        }
    }
    verdict keepout_rows [expr {[llength $cut_rows] == 0}] \
        "[llength $cut_rows] rows inside macro halos of $halo um or $hard_blockages channel blockages [lrange $cut_rows 0 4]"

    # Cells are judged once they stand on rows; global placement alone
    # lets cells overlap macros until legalization moves them.
    set off_row 0
    foreach inst $cells {
        if {![dict exists $row_ys [um [[$inst getBBox] yMin]]]} {
            incr off_row
        }
    }
    if {$off_row > 0} {
        puts "NOTE keepout_cells: $off_row cells stand off the rows before legalization and are not judged"
    } else {
        set intruders {}
        foreach inst $cells {
            set box [box_um [$inst getBBox]]
            foreach keepout $keepouts {
                if {[overlaps $box $keepout]} {
                    lappend intruders [$inst getName]
                    break
                }
            }
        }
        verdict keepout_cells [expr {[llength $intruders] == 0}] \
            "[llength $intruders] cells inside macro halos or channel blockages [lrange $intruders 0 4]"
    }

    set channel_blocked 1
    foreach inst [concat [dict get $found counter] [dict get $found map]] {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set covered 0
        foreach blockage [$block getBlockages] {
            lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
            if {abs($bx0 - $x1) < 0.001 && $by0 <= $y0 && $by1 >= $y1} {
                set covered 1
            }
        }
        if {!$covered} {
            set channel_blocked 0
        }
    }
    verdict channel_blockages $channel_blocked "each channel east of a map or counter column is blocked"

    # ======================================================================
    # Pins
    # ======================================================================
    set wrong_side {}
    set wrong_layer {}
    set east_pins 0
    set north_x [dict create]
    set south_x [dict create]
    set long_positions {}
    set clock_y [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {[llength $pins] == 0} {
            lappend wrong_side "$name unplaced"
            continue
        }
        set box   [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        lassign [box_um $box] x0 y0 x1 y1
        if {abs($x0 - $die_x0) < 0.001} {
            set side west
        } elseif {abs($x1 - $die_x1) < 0.001} {
            set side east
            incr east_pins
        } elseif {abs($y1 - $die_y1) < 0.001} {
            set side north
        } elseif {abs($y0 - $die_y0) < 0.001} {
            set side south
        } else {
            set side inside
        }
        if {[regexp {^ch([0-7])_} $name -> channel]} {
            set expected [expr {$channel < 4 ? "north" : "south"}]
            set expected_layer $long_layer
            set centre [expr {($x0 + $x1) / 2.0}]
            if {$side eq "north"} {
                dict lappend north_x $channel $centre
            } elseif {$side eq "south"} {
                dict lappend south_x $channel $centre
            }
            lappend long_positions [list $side $centre]
        } else {
            set expected west
            set expected_layer $west_layer
        }
        if {$side ne $expected} {
            lappend wrong_side "$name on $side"
        }
        if {$layer ne $expected_layer} {
            lappend wrong_layer "$name on $layer"
        }
        if {$name in {core_clk chan_clk}} {
            dict set clock_y $name [expr {($y0 + $y1) / 2.0}]
        }
    }
    verdict pin_sides [expr {[llength $wrong_side] == 0}] \
        "[llength $wrong_side] ports off their edge [lrange $wrong_side 0 4]"
    verdict pin_layers [expr {[llength $wrong_layer] == 0}] \
        "[llength $wrong_layer] ports off $west_layer (west) or $long_layer (north, south) [lrange $wrong_layer 0 4]"
    verdict pin_east_edge [expr {$east_pins == 0}] "$east_pins signal pins on the east edge"

    set segments_ok 1
    foreach {edge positions first} [list north $north_x 0 south $south_x 4] {
        for {set channel $first} {$channel < $first + 3} {incr channel} {
            set next [expr {$channel + 1}]
            if {![dict exists $positions $channel] || ![dict exists $positions $next] ||
                [tcl::mathfunc::max {*}[dict get $positions $channel]] >= [tcl::mathfunc::min {*}[dict get $positions $next]]} {
                set segments_ok 0
            }
        }
    }
    verdict pin_segments $segments_ok "channels 0 to 3 north and 4 to 7 south, one segment each, west to east"

    set closest 1e9
    foreach edge {north south} {
        set xs {}
        foreach position $long_positions {
            if {[lindex $position 0] eq $edge} {
                lappend xs [lindex $position 1]
            }
        }
        set xs [lsort -real $xs]
        for {set i 1} {$i < [llength $xs]} {incr i} {
            set closest [expr {min($closest, [lindex $xs $i] - [lindex $xs [expr {$i - 1}]])}]
        }
    }
    verdict pin_pitch [expr {$closest >= $long_pitch - 0.001}] [format "closest channel pins %.3f um apart" $closest]

    set die_middle [expr {($die_y0 + $die_y1) / 2.0}]
    set clocks_ok [expr {[dict size $clock_y] == 2}]
    dict for {name y} $clock_y {
        if {abs($y - $die_middle) > $clock_window} {
            set clocks_ok 0
        }
    }
    verdict clock_pins $clocks_ok "core_clk and chan_clk within $clock_window um of the middle of the west edge: $clock_y"

    # ======================================================================
    # Scan chains
    # ======================================================================
    set scan_flops [dict create]
    set plain      {}
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[regexp {^SDFH} $master]} {
            dict set scan_flops [$inst getName] 0
        } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master] && ![regexp {^DFFASR} $master]} {
            lappend plain [$inst getName]
        }
    }
    verdict scan_swap [expr {[llength $plain] == 0 && [dict size $scan_flops] > 0}] \
        "[dict size $scan_flops] scan flops, [llength $plain] plain flops without asynchronous reset [lrange $plain 0 4]"

    set chain_ok 1
    set lengths  [dict create]
    set problems {}
    for {set i 0} {$i < $chain_count} {incr i} {
        set in_term [$block findBTerm "scan_in\[$i\]"]
        if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
            lappend problems "scan_in\[$i\] missing"
            continue
        }
        set step    [scan_successor [$in_term getNet]]
        set count   0
        set domain  ""
        set last    ""
        while {[lindex $step 0] eq "flop"} {
            set flop [lindex $step 1]
            set name [$flop getName]
            if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
                lappend problems "chain $i meets $name twice or off the scan flops"
                set step ""
                break
            }
            dict set scan_flops $name 1
            set flop_domain [clock_root [[$flop findITerm CLK] getNet]]
            if {$domain eq ""} {
                set domain $flop_domain
            } elseif {$domain ne $flop_domain} {
                lappend problems "chain $i mixes $domain and $flop_domain at $name"
            }
            set last $flop
            incr count
            set step [scan_successor [[$flop findITerm QN] getNet]]
        }
        if {[lindex $step 0] ne "port" || [[lindex $step 1] getName] ne "scan_out\[$i\]"} {
            lappend problems "chain $i does not reach scan_out\[$i\]"
            continue
        }
        if {$last ne "" && [crosses $last $domain]} {
            lappend problems "chain $i ends on [$last getName], the end of a clock crossing"
        }
        dict lappend lengths $domain $count
    }
    set unchained 0
    dict for {name seen} $scan_flops {
        if {!$seen} {
            incr unchained
        }
    }
    verdict scan_chains [expr {[llength $problems] == 0 && $unchained == 0}] \
        "[llength $problems] chain faults, $unchained scan flops in no chain [lrange $problems 0 3]"

    set domains_ok [expr {[dict size $lengths] == 2}]
    set summary {}
    dict for {domain counts} $lengths {
        set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
        if {$spread > $chain_spread} {
            set domains_ok 0
        }
        lappend summary "$domain [llength $counts] chains of [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts]"
    }
    verdict scan_balance $domains_ok "[join $summary {, }], spread at most $chain_spread within a clock"

    # ======================================================================
    # Routing layers
    # ======================================================================
    foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
        if {![info exists ::env($name)]} {
            error "the flow setting $name is not in the environment"
        }
    }
    verdict routing_layer_range \
        [expr {$::env(MIN_ROUTING_LAYER) eq $signal_layer_low && $::env(MAX_ROUTING_LAYER) eq $signal_layer_high}] \
        "flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

    set tech       [[ord::get_db] getTech]
    set low_level  [[$tech findLayer $signal_layer_low] getRoutingLevel]
    set high_level [[$tech findLayer $signal_layer_high] getRoutingLevel]
    verdict routing_layers_stored \
        [expr {[$block getMinRoutingLayer] == $low_level && [$block getMaxRoutingLayer] == $high_level}] \
        "design routes signals on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"

    set supply_ok 1
    set supply_detail {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set supply_ok 0
            lappend supply_detail "$name missing"
            continue
        }
        set layers {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        set layers [lsort -unique $layers]
        if {$layers ne [list $supply_pin_layer]} {
            set supply_ok 0
        }
        lappend supply_detail "$name pins on [expr {$layers eq {} ? {nothing} : $layers}]"
    }
    verdict supply_pins $supply_ok [join $supply_detail ", "]
}

if {[catch {check_all} message]} {
    puts "ERROR check_floorplan: $message"
    puts "$passed passed, [expr {$failed + 1}] failed"
    exit 1
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
