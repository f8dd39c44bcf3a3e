# ==========================================================================
# check_placed.tcl : constraints, macros and supplies after placement
# ==========================================================================

foreach name {PLACED_ODB CHECK_LIBS CHECK_SDC VT_GROUPS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_placed: $name is not set"
    }
}

set faults 0
proc fault {message} {
    global faults
    puts "FAULT: $message"
    incr faults
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Each query in the constraints must find something: a name that matches
# nothing would leave its constraint out without an error.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::found_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::found_QUERY {*}$args]]
        if {![llength $found]} {
            fault "QUERY $args matches nothing"
        }
        return $found
    }]
}

source $::env(CHECK_SDC)
with_output_to_variable gaps {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $gaps] ne ""} {
    puts $gaps
    fault "$::env(CHECK_SDC) leaves gaps in the constraints"
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {![$macro isFixed]} {
        fault "macro $name is not fixed ([$macro getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fault "macro $name is off the manufacturing grid"
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies $net
    }
}
if {![llength $supplies]} {
    fault "the design has no supply net"
}

foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$term getNet] eq "NULL"} {
            fault "supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
        }
    }
}

# The cells are not on their rows yet, so the grid alone is checked here,
# and the cells' supply pins by their connections above.
foreach net $supplies {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
        fault "supply [$net getName]: $message"
    }
}

# --------------------------------------------------------------------------
# Threshold flavours
# --------------------------------------------------------------------------

set handle [open $::env(VT_GROUPS)]
set flavours {}
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*#} $line] || [llength $line] != 3} continue
    lappend flavours $line
}
close $handle

set counts [dict create]
set total  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr total
    foreach flavour $flavours {
        lassign $flavour name suffix
        if {[string match *$suffix [$master getName]]} {
            dict incr counts $name
        }
    }
}
foreach flavour $flavours {
    lassign $flavour name suffix limit
    set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    set share [expr {$total ? 100.0 * $count / $total : 0.0}]
    puts [format "threshold %-5s %7d cells  %5.1f%%  limit %d%%" $name $count $share $limit]
    if {$share > $limit} {
        fault "$name cells are [format %.1f $share]% of the instances, over $limit%"
    }
}

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

if {$faults} {
    error "check_placed: $faults faults"
}

if {[info exists ::env(PLACED_DEF)]} {
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_def $::env(PLACED_DEF)
    write_verilog -remove_cells $physical_only $::env(PLACED_NETLIST)
}
puts "check_placed: [file tail $::env(CHECK_SDC)], [llength $macros] macros and [llength $supplies] supplies clean"
