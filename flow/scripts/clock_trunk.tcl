# ==========================================================================
# clock_trunk.tcl : buffered clock trunks from the west pins
# ==========================================================================

# The flow sources this file inside a procedure; the helpers below read
# these variables as globals.
global block keepouts

set block [ord::get_db_block]

# Trunk rules
# A buffer drives about 150 um of double-width M7 with a few ps of wire
# delay, so the buffers are spaced for slew, not for wire delay. Each
# buffer costs about 30 ps of insertion delay at the slow corner.
set clock_ports    {core_clk chan_clk}
set buffer_pitch   150.0
set keepout_margin 3.0
set trunk_rule     clock_trunk
set trunk_cell     $::env(CLOCK_TRUNK_CELL)

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers behind a clock gate, through the gates below it
proc registers_behind {inst} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        return 1
    }
    set count 0
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set sink [$iterm getInst]
        if {[regexp {^ICG} [[$sink getMaster] getName]]} {
            incr count [registers_behind $sink]
        } else {
            incr count
        }
    }
    return [expr {max(1, $count)}]
}

proc in_keepout {x y} {
    global keepouts
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Macros and hard blockages, grown so that a trunk buffer stays clear
set margin   [ord::microns_to_dbu $keepout_margin]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                               [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Gate latencies of the placement constraints give way to the tree's.
# Both pins of each gate carry one, and a latency left on a gate's output
# would hide the tree below it from every later stage.
set gate_cells [get_cells -hierarchical -filter "ref_name =~ ICG*"]
unset_clock_latency [get_pins -of_objects $gate_cells -filter "lib_pin_name == CLK"]
unset_clock_latency [get_pins -of_objects $gate_cells -filter "lib_pin_name == GCLK"]

# Gate cells
# A gate with other gates below it is on the path to every register of
# its branch, and the tree is balanced to the slowest branch, so such
# gates take the faster cell. Leaf gates keep theirs unless one is given.
proc drives_gate {inst} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        return 0
    }
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set gate_cells [dict create upper $::env(CLOCK_UPPER_GATE_CELL) leaf $::env(CLOCK_LEAF_GATE_CELL)]
set gate_count [dict create upper 0 leaf 0]
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
        continue
    }
    set level [expr {[drives_gate $inst] ? "upper" : "leaf"}]
    dict incr gate_count $level
    set cell [dict get $gate_cells $level]
    if {$cell eq ""} {
        continue
    }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "clock_trunk.tcl: no master $cell"
    }
    $inst swapMaster $master
}
puts [format "clock_trunk: %d upper gates as %s, %d leaf gates as %s" \
          [dict get $gate_count upper] [expr {[dict get $gate_cells upper] eq "" ? "built" : [dict get $gate_cells upper]}] \
          [dict get $gate_count leaf] [expr {[dict get $gate_cells leaf] eq "" ? "built" : [dict get $gate_cells leaf]}]]

# Trunk nets are not leaves, so the flow's clock layer range keeps them
# on the upper layers; this rule doubles their width and spacing.
create_ndr -name $trunk_rule -width {*2} -spacing {*2}

set core   [$block getCoreArea]
set report {}
foreach port $clock_ports {
    set root [[$block findBTerm $port] getNet]

    # Sinks
    # A clock gate counts once for each register behind it, so that the
    # trunk ends where the domain's registers are.
    set sinks      {}
    set macro_pins {}
    set weight     0
    set sum_x     0.0
    set sum_y     0.0
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend macro_pins $iterm
            continue
        }
        lappend sinks $iterm
        set count 1
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            set count [registers_behind $inst]
        }
        lassign [centre_of $inst] x y
        set sum_x  [expr {$sum_x + $count * $x}]
        set sum_y  [expr {$sum_y + $count * $y}]
        incr weight $count
    }
    if {$weight == 0} {
        error "clock_trunk.tcl: $port drives no registers"
    }
    set centre_x [expr {int($sum_x / $weight)}]
    set centre_y [expr {int($sum_y / $weight)}]

    # Macro clock pins wait off the tree until it is built, so that the
    # tree builder does not give the macros a branch of their own.
    foreach iterm $macro_pins {
        odb::dbStringProperty_create [$iterm getInst] "clock_[[$iterm getMTerm] getName]" $port
        $iterm disconnect
    }

    # Path
    # East from the pin along its row to the centre's column, then north
    # or south to the centre. A point on a macro or a blocked channel
    # steps back along the path until it is clear.
    set pin_y   [lindex [[$block findBTerm $port] getFirstPinLocation] 2]
    set start_x [expr {[$core xMin] + [ord::microns_to_dbu 1.0]}]
    set run_x   [expr {$centre_x - $start_x}]
    set run_y   [expr {$centre_y - $pin_y}]
    set length  [expr {abs($run_x) + abs($run_y)}]
    set pitch   [ord::microns_to_dbu $buffer_pitch]
    set count   [expr {max(1, int(ceil(double($length) / $pitch)))}]
    set points  {}
    for {set k 0} {$k <= $count} {incr k} {
        set along [expr {$length * $k / $count}]
        while {1} {
            if {$along <= abs($run_x)} {
                set x [expr {$start_x + ($run_x < 0 ? -1 : 1) * $along}]
                set y $pin_y
            } else {
                set x $centre_x
                set y [expr {$pin_y + ($run_y < 0 ? -1 : 1) * ($along - abs($run_x))}]
            }
            if {![in_keepout $x $y] || $along <= 0} {
                break
            }
            set along [expr {$along - [ord::microns_to_dbu 1.0]}]
        }
        # A point that stepped back onto the one before it takes its place
        set point [list [expr {int($x)}] [expr {int($y)}]]
        if {[llength $points] > 1} {
            lassign [lindex $points end] last_x last_y
            if {abs($x - $last_x) + abs($y - $last_y) < $pitch / 4} {
                set points [lrange $points 0 end-1]
            }
        }
        lappend points $point
    }

    # Buffers
    set buffer_master [[ord::get_db] findMaster $trunk_cell]
    if {$buffer_master eq "NULL"} {
        error "clock_trunk.tcl: no master $trunk_cell"
    }
    set input_net $root
    set index     0
    foreach point $points {
        set buffer [odb::dbInst_create $block $buffer_master "${port}_trunk_$index"]
        $buffer setLocation {*}$point
        $buffer setPlacementStatus PLACED
        # A net named like its driver breaks netlist readers that keep
        # cells and signals in one name space.
        set output_net [odb::dbNet_create $block "${port}_trunk_net_$index"]
        $output_net setSigType CLOCK
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $output_net
        if {$input_net ne $root} {
            assign_ndr -ndr $trunk_rule -net [$input_net getName]
        }
        set input_net $output_net
        incr index
    }

    # Sinks move from the pin to the trunk's last buffer
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $input_net
    }

    lappend report [format "%-8s %2d buffers, %6.1f um, ends at (%.1f, %.1f) um, %d registers, %d macro pins held" \
                        $port [llength $points] [ord::dbu_to_microns $length] \
                        [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y] $weight [llength $macro_pins]]
}

# Legal places for the new buffers, which then stay where they are.
# Nothing may resize or remove them, so the tree grows below each trunk.
detailed_placement
foreach port $clock_ports {
    foreach inst [$block getInsts] {
        if {[string match "${port}_trunk_*" [$inst getName]]} {
            $inst setPlacementStatus FIRM
            set_dont_touch [get_cells [$inst getName]]
        }
    }
}

global_connect

puts "clock_trunk: [join $report "\nclock_trunk: "]"
