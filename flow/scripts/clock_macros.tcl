# ==========================================================================
# clock_macros.tcl : macro clock pins onto the register tree
# ==========================================================================

# The flow sources this file inside a procedure; the helpers below read
# these variables as globals.
global block

set block      [ord::get_db_block]
set pin_offset [ord::microns_to_dbu 3.5]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock port behind a net through buffers only, or nothing behind a gate
proc ungated_root {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        return ""
    }
    return [ungated_root [[$inst findITerm A] getNet]]
}

# Leaf buffers of the ungated trees: they drive registers alone
set leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers == 0} {
        continue
    }
    set root [ungated_root $net]
    if {$root ne ""} {
        lassign [[$driver getInst] getLocation] x y
        dict lappend leaves $root [list [$driver getInst] $x $y]
    }
}

# Held clock pins by macro
set held [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set property [odb::dbStringProperty_find $inst "clock_[[$iterm getMTerm] getName]"]
        if {$property ne "NULL"} {
            dict lappend held [$inst getName] [list $iterm [$property getValue]]
            odb::dbProperty_destroy $property
        }
    }
}

# One buffer for each macro, in front of its pins, fed by the input net
# of the nearest leaf buffer's driver. The macro then sits at the level
# of the leaf buffers and its pins load no register's leaf net. A macro
# pin weighs as much as fifty flops, and one level lower it was the
# latest clock pin of the block. Two macro clock
# pins weigh as much as a hundred flops and lie a few um apart, so the
# buffer is the strongest clock cell, to keep their slew near the
# registers'.
set added {}
dict for {name pins} $held {
    set macro [$block findInst $name]
    set port  [lindex [lindex $pins 0] 1]
    if {![dict exists $leaves $port]} {
        error "clock_macros.tcl: no leaf buffer of $port's tree near $name"
    }
    lassign [[lindex [lindex $pins 0] 0] getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set place_x [expr {[$box xMin] - $pin_offset}]
    } else {
        set place_x [expr {[$box xMax] + $pin_offset}]
    }

    set nearest ""
    set nearest_distance 0
    foreach leaf [dict get $leaves $port] {
        lassign $leaf buffer x y
        set distance [expr {abs($x - $place_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest          $buffer
            set nearest_distance $distance
        }
    }
    set feed   [[$nearest findITerm A] getNet]
    set parent [driver_of $feed]
    if {$parent ne "NULL" && [regexp {^BUF} [[[$parent getInst] getMaster] getName]]} {
        set feed [[[$parent getInst] findITerm A] getNet]
    }

    set master [[ord::get_db] findMaster $::env(CLOCK_MACRO_CELL)]
    if {$master eq "NULL"} {
        error "clock_macros.tcl: no master $::env(CLOCK_MACRO_CELL)"
    }
    set buffer [odb::dbInst_create $block $master "${name}_clock_buffer"]
    $buffer setLocation [expr {int($place_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [lindex $pin 0] connect $net
    }
    lappend added [$buffer getName]
}

detailed_placement
global_connect
puts "clock_macros: [llength $added] macros joined the register trees through buffers of their own"
