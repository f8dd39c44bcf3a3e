# ==========================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ==========================================================================

# The flow sources this file inside a procedure; the helpers below read
# these variables as globals.
global block clock_of_net follower seconds buffer_cell

set block        [ord::get_db_block]
set chain_count  16
set cone_depth   4
set clock_of_net [dict create]

proc is_flop {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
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
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Clock port behind a clock pin, through buffers, inverters and gates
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

proc domain_of {flop} {
    return [clock_root [[$flop findITerm CLK] getNet]]
}

# Flops in the fan-in of a D pin, through a few levels of logic
proc fanin_flops {flop depth} {
    set found {}
    set nets  [list [[$flop findITerm D] getNet]]
    for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
        set next {}
        foreach net $nets {
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            if {[is_flop $inst]} {
                lappend found $inst
            } else {
                lappend next {*}[input_nets $inst]
            }
        }
        set nets $next
    }
    return [lsort -unique $found]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by domain
set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
set domains [dict create]
foreach flop $scan_flops {
    set domain [domain_of $flop]
    if {$domain eq ""} {
        error "scan_stitch.tcl: no clock port found behind [$flop getName]"
    }
    dict lappend domains $domain $flop
}
set buffer_cell [regsub {^SDFHx[0-9]+} [[[lindex $scan_flops 0] getMaster] getName] BUFx2]
if {[dict size $domains] > 2} {
    error "scan_stitch.tcl: scan flops on more than two clocks: [dict keys $domains]"
}

# Crossings
# A flop whose D cone holds a flop of the other clock ends a crossing.
# When one flop alone loads it, as in a synchronizer, the two stay
# together in the chain, first stage ahead, so that the first stage
# drives nothing but its own second stage.
set crossing_end [dict create]
set follower     [dict create]
set loads_of     [dict create]
foreach flop $scan_flops {
    set domain [domain_of $flop]
    foreach source [fanin_flops $flop $cone_depth] {
        dict lappend loads_of [$source getName] $flop
        if {[domain_of $source] ne $domain} {
            dict set crossing_end [$flop getName] 1
        }
    }
}
set seconds [dict create]
dict for {name value} $crossing_end {
    if {[dict exists $loads_of $name] && [llength [dict get $loads_of $name]] == 1} {
        set first  [$block findInst $name]
        set second [lindex [dict get $loads_of $name] 0]
        if {[domain_of $second] eq [domain_of $first] && ![dict exists $seconds $name] \
                && ![dict exists $seconds [$second getName]] && ![dict exists $follower [$second getName]]} {
            dict set follower $name $second
            dict set seconds [$second getName] 1
        }
    }
}

# Chains per domain
# The 16 chains are shared between the domains so that the longest chain
# is as short as it can be.
lassign [dict keys $domains] first_domain second_domain
set first_count  [llength [dict get $domains $first_domain]]
set second_count [expr {$second_domain eq "" ? 0 : [llength [dict get $domains $second_domain]]}]
set best_longest 0
if {$second_count == 0} {
    set share [dict create $first_domain $chain_count]
} else {
    for {set first_chains 1} {$first_chains < $chain_count} {incr first_chains} {
        set longest [expr {max(ceil(double($first_count) / $first_chains), \
                               ceil(double($second_count) / ($chain_count - $first_chains)))}]
        if {$best_longest == 0 || $longest < $best_longest} {
            set best_longest $longest
            set share [dict create $first_domain $first_chains \
                           $second_domain [expr {$chain_count - $first_chains}]]
        }
    }
}

# Units of one flop, or a synchronizer's two, placed at the first flop
proc units_of {flops} {
    global follower seconds
    set units {}
    foreach flop $flops {
        if {[dict exists $seconds [$flop getName]]} {
            continue
        }
        set unit [list $flop]
        if {[dict exists $follower [$flop getName]]} {
            lappend unit [dict get $follower [$flop getName]]
        }
        lassign [centre_of $flop] x y
        lappend units [list $x $y $unit]
    }
    return $units
}

# Bands by location
# Each domain is cut into horizontal bands of equal flop count. A chain
# runs east along the upper half of its band and back west along the
# lower half, so both its ends lie at the west edge with the scan pins.
set chains {}
dict for {domain flops} $domains {
    set units     [lsort -real -index 1 [units_of $flops]]
    set bands     [dict get $share $domain]
    set per_band  [expr {double([llength $flops]) / $bands}]
    set band      {}
    set filled    0
    set band_list {}
    foreach unit $units {
        lappend band $unit
        incr filled [llength [lindex $unit 2]]
        if {$filled >= round($per_band * ([llength $band_list] + 1)) && [llength $band_list] < $bands - 1} {
            lappend band_list $band
            set band {}
        }
    }
    lappend band_list $band

    foreach band $band_list {
        set half  [expr {[llength $band] / 2}]
        set lower [lsort -real -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
        set upper [lsort -real -index 0 [lrange $band $half end]]
        set order {}
        foreach unit [concat $upper $lower] {
            lappend order {*}[lindex $unit 2]
        }

        # A crossing never ends a chain: such a flop moves to the start
        for {set turn 0} {$turn < [llength $order]} {incr turn} {
            if {![dict exists $crossing_end [[lindex $order end] getName]]} {
                break
            }
            set order [concat [lrange $order end end] [lrange $order 0 end-1]]
        }

        set y_sum 0
        foreach unit $band {
            set y_sum [expr {$y_sum + [lindex $unit 1]}]
        }
        lappend chains [list [expr {$y_sum / max(1, [llength $band])}] $domain $order]
    }
}

set stitched 0
foreach chain $chains {
    incr stitched [llength [lindex $chain 2]]
    if {[llength [lindex $chain 2]] == 0} {
        error "scan_stitch.tcl: a chain of [lindex $chain 1] has no flops"
    }
}
if {$stitched != [llength $scan_flops]} {
    error "scan_stitch.tcl: chains hold $stitched of [llength $scan_flops] scan flops"
}

# Scan ports from north to south, chains likewise
set scan_ports {}
for {set i 0} {$i < $chain_count} {incr i} {
    set bterm [$block findBTerm "scan_in\[$i\]"]
    set pin_y [lindex [$bterm getFirstPinLocation] 2]
    lappend scan_ports [list $i $pin_y]
}
set scan_ports [lsort -integer -decreasing -index 1 $scan_ports]
set chains     [lsort -real -decreasing -index 0 $chains]

proc port_buffer {name location} {
    global block buffer_cell
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc tie_off_unused {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
    }
    set inst [$driver getInst]
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Stitch
set core   [$block getCoreArea]
set report {}
foreach chain $chains port $scan_ports {
    lassign $chain band_y domain order
    lassign $port index pin_y
    set in_term  [$block findBTerm "scan_in\[$index\]"]
    set out_term [$block findBTerm "scan_out\[$index\]"]
    set edge_x   [$core xMin]

    # Input port through its own buffer to the first SI
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$index"]
        $in_term connect $in_net
    }
    set in_buffer [port_buffer "scan_in_buffer_$index" [list $edge_x [lindex [$in_term getFirstPinLocation] 2]]]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$in_buffer findITerm Y] connect $previous

    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
            [$flop findITerm QN] connect $previous
        }
    }

    # Last QN through a port buffer to the output
    set out_net [$out_term getNet]
    set driver  [driver_of $out_net]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set out_buffer [$driver getInst]
        set tie_net    [[$out_buffer findITerm A] getNet]
        [$out_buffer findITerm A] disconnect
        [$out_buffer findITerm A] connect $previous
    } else {
        set tie_net $out_net
        $out_term disconnect
        set out_net [odb::dbNet_create $block "scan_out_buffered_$index"]
        $out_term connect $out_net
        set out_buffer [port_buffer "scan_out_buffer_$index" [list $edge_x [lindex [$out_term getFirstPinLocation] 2]]]
        [$out_buffer findITerm A] connect $previous
        [$out_buffer findITerm Y] connect $out_net
    }
    if {$tie_net ne "NULL"} {
        tie_off_unused $tie_net
    }

    lappend report [format "%-3d %-9s %6d  %s .. %s" $index $domain [llength $order] \
                        [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# New buffers on the supply nets
global_connect

# Report
set lengths {}
foreach chain $chains {
    lappend lengths [llength [lindex $chain 2]]
}
set summary [format "scan_stitch: %d chains, %d flops, %d to %d flops a chain, %d synchronizer pairs kept together" \
                 [llength $chains] [llength $scan_flops] [tcl::mathfunc::min {*}$lengths] \
                 [tcl::mathfunc::max {*}$lengths] [dict size $follower]]
puts $summary
if {[info exists ::env(REPORTS_DIR)]} {
    set handle [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
    puts $handle $summary
    puts $handle [join $report \n]
    close $handle
}
