# ==========================================================================
# eco_patch.tcl : functional ECO on the released database
# ==========================================================================

# Runs in the stock flow's environment (FLOW_VARIANT of the ECO) on a copy
# of the released final database, eco_start.odb with eco_start.sdc, and
# writes 5_route.odb and 5_route.sdc for the final stage.
#
# The edit list (scripts/eco_cones.py) names the new cells of the changed
# cones, their connections and sources, the endpoints that move to them,
# and the registers that the patch adds or drops. This script applies it:
#   1. new cells and registers are created, new registers clocked and
#      scanned as a released register of the same clock gate, stitched
#      into that register's chain just ahead of it;
#   2. endpoints move to the new cones, and the cells that then drive
#      nothing are removed, over as many rounds as it takes;
#   3. new cells are placed at the mean of what they connect and
#      legalized with every released cell locked;
#   4. the touched nets are routed again incrementally;
#   5. setup and hold are repaired at both corners with the released
#      cells held as they are, so that only new cells are sized and only
#      buffers are added;
#   6. fill goes back and the database is written.
# The report (ECO_REPORT) gives the cells added, removed, resized and
# moved, the nets routed again, the worst slacks before and after at
# each corner, and the router violations. Anything left unplaced or
# unrouted stops the script.

foreach name {ECO_EDITS ECO_REPORT ECO_PREFIX ECO_PORT_BUFFER RCX_RULES CORNERS RESULTS_DIR REPORTS_DIR FILL_CELLS
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_patch: $name is not set"
    }
}
foreach path [list $::env(ECO_EDITS) $::env(RESULTS_DIR)/eco_start.odb $::env(RCX_RULES)] {
    if {![file exists $path]} {
        error "eco_patch: $path does not exist"
    }
}
set eco_db    $::env(RESULTS_DIR)/5_route.odb
set route_drc $::env(REPORTS_DIR)/5_route_drc.rpt
file delete -force $eco_db $::env(ECO_REPORT)

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set report [open $::env(ECO_REPORT).part w]

proc note {text} {
    puts $::report $text
    puts "eco_patch: $text"
}

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

# A register of the synthesized netlist has an escaped name there, and
# the database keeps the brackets of such a name escaped.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "eco_patch: no instance $name in the database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_patch: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco_patch: net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

# Extraction at every corner; worst slacks in ps
proc timing_state {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    set state {}
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    foreach corner $::env(CORNERS) {
        dict set state setup_$corner [worst_slack -max -corner $corner]
        dict set state hold_$corner  [worst_slack -min -corner $corner]
    }
    return $state
}

proc report_state {when state} {
    foreach corner $::env(CORNERS) {
        note [format "%-7s %-5s worst setup slack %8.1f ps, worst hold slack %8.1f ps" $when $corner \
                  [dict get $state setup_$corner] [dict get $state hold_$corner]]
    }
}

proc router_violations {drc_report} {
    if {![file exists $drc_report]} {
        error "eco_patch: no router report $drc_report"
    }
    set handle [open $drc_report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# Name, master and place of every cell but fill
proc cell_snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

# Nets of an instance, supplies aside
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# --------------------------------------------------------------------------
# Timing of the released database
# --------------------------------------------------------------------------

note "start: released final database, [$block getName], [llength [$block getInsts]] instances"
note "edits: [file tail $::env(ECO_EDITS)]"
report_state before [timing_state $::env(RESULTS_DIR)/eco_before.spef]
set start_cells [cell_snapshot]

remove_fillers
global_route -start_incremental

# --------------------------------------------------------------------------
# 1. New cells, registers and nets
# --------------------------------------------------------------------------

set edits {}
set handle [open $::env(ECO_EDITS)]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend edits $line
}
close $handle

set nets {}          ;# edit list net name -> database net
set touched {}       ;# database net name -> net whose pins changed
set new_cells {}
set flops {}

proc edit_net {name} {
    if {![dict exists $::nets $name]} {
        dict set ::nets $name [new_net $name]
    }
    return [dict get $::nets $name]
}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

# Registers that the patch drops
foreach line $edits {
    if {[lindex $line 0] ne "remove"} continue
    error "eco_patch: the edit list drops register [lindex $line 1]; this stage adds registers only"
}

# Registers that the patch adds: the scan twin of the synthesized flop,
# on the clock and scan enable nets of the sibling, and stitched into the
# sibling's chain ahead of it.
foreach line $edits {
    if {[lindex $line 0] ne "flop"} continue
    lassign $line - name master sibling_name
    if {![regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $master -> drive flavour]} {
        error "eco_patch: new register $name is a $master, which has no scan twin"
    }
    set scan_master [$db findMaster "SDFHx${drive}_$flavour"]
    if {$scan_master eq "NULL"} {
        error "eco_patch: no master SDFHx${drive}_$flavour"
    }
    set sibling [find_inst $sibling_name]
    set flop [odb::dbInst_create $block $scan_master [db_name $name]]
    foreach pin {CLK SE} {
        set net [[find_iterm $sibling $pin] getNet]
        if {$net eq "NULL"} {
            error "eco_patch: sibling $sibling_name has no net on $pin"
        }
        [find_iterm $flop $pin] connect $net
        touch $net
    }
    set scan_in [find_iterm $sibling SI]
    set chain_net [$scan_in getNet]
    if {$chain_net eq "NULL"} {
        error "eco_patch: sibling $sibling_name is on no scan chain"
    }
    $scan_in disconnect
    [find_iterm $flop SI] connect $chain_net
    set scan_out [new_net "$::env(ECO_PREFIX)[regsub -all {[^A-Za-z0-9]+} $name _]_qn"]
    [find_iterm $flop QN] connect $scan_out
    $scan_in connect $scan_out
    dict set nets "$name/QN" $scan_out
    touch $chain_net
    touch $scan_out
    dict set flops [db_name $name] $sibling_name
    lappend new_cells $flop
}

# Sources of the new cones: the database's own nets
foreach line $edits {
    if {[lindex $line 0] ne "source"} continue
    lassign $line - name kind instance pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $instance]
        if {$bterm eq "NULL"} {
            error "eco_patch: no port $instance"
        }
        set net [$bterm getNet]
        # Cones read an input port behind a buffer: the port's own input
        # buffer where that is its only load, or else a buffer of the ECO
        # beside the port's other loads.
        set loads [$net getITerms]
        set load_inst NULL
        if {[llength $loads] == 1} {
            set load_inst [[lindex $loads 0] getInst]
        }
        if {$load_inst ne "NULL" && [string match BUF* [[$load_inst getMaster] getName]]} {
            set net [[find_iterm $load_inst Y] getNet]
        } else {
            set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_PORT_BUFFER)] \
                            "$::env(ECO_PREFIX)input_[regsub -all {[^A-Za-z0-9]+} $instance _]"]
            [find_iterm $buffer A] connect $net
            touch $net
            set net [new_net "$::env(ECO_PREFIX)input_net_[regsub -all {[^A-Za-z0-9]+} $instance _]"]
            [find_iterm $buffer Y] connect $net
            lappend new_cells $buffer
        }
    } elseif {[dict exists $flops [db_name $instance]]} {
        set net [dict get $nets "$instance/$pin"]
    } else {
        set iterm [find_iterm [find_inst $instance] $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [new_net $name]
            $iterm connect $net
        }
    }
    dict set nets $name $net
    touch $net
}

# Combinational cells of the new cones
foreach line $edits {
    switch [lindex $line 0] {
        cell {
            lassign $line - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco_patch: no master $master_name"
            }
            lappend new_cells [odb::dbInst_create $block $master $name]
        }
        pin {
            lassign $line - name pin net_name
            set net [edit_net $net_name]
            [find_iterm [find_inst $name] $pin] connect $net
            touch $net
        }
    }
}

# --------------------------------------------------------------------------
# 2. Endpoints to the new cones, and the cells left driving nothing
# --------------------------------------------------------------------------

set rewired 0
foreach line $edits {
    switch [lindex $line 0] {
        rewire {
            lassign $line - instance pin net_name
            set iterm [find_iterm [find_inst $instance] $pin]
            touch [$iterm getNet]
            $iterm disconnect
            set net [edit_net $net_name]
            $iterm connect $net
            touch $net
            incr rewired
        }
        output {
            error "eco_patch: the edit list moves output port [lindex $line 1]; this stage moves register and macro pins only"
        }
    }
}

# A cell is dead when none of its outputs reaches a pin or a port. Only
# combinational cells go: registers, clock gates, macros, and the cells
# of the clock tree, taps and ties stay.
proc dead_cell {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
        return 0
    }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|TIE)} $name]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach other [$net getITerms] {
            if {$other ne $iterm} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

set removed {}
set destroyed {}
set candidates {}
dict for {name net} $touched {
    foreach iterm [$net getITerms] {
        lappend candidates [$iterm getInst]
    }
}
while {[llength $candidates]} {
    set next {}
    foreach inst [lsort -unique $candidates] {
        if {[dict exists $destroyed $inst]} continue
        if {![dead_cell $inst]} continue
        foreach net [signal_nets $inst] {
            touch $net
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst} {
                    lappend next [$iterm getInst]
                }
            }
        }
        lappend removed [$inst getName]
        dict set destroyed $inst 1
        odb::dbInst_destroy $inst
    }
    set candidates $next
}

# Nets left with no pin at all go too
set dropped_nets 0
dict for {name net} $touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr dropped_nets
    }
}
note [format "netlist: %d cells and %d registers added, %d endpoints moved, %d cells removed, %d nets dropped" \
          [expr {[llength $new_cells] - [dict size $flops]}] [dict size $flops] $rewired [llength $removed] $dropped_nets]

# --------------------------------------------------------------------------
# 3. Placement of the new cells
# --------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells on its nets, those
# of high fanout and the clock and scan enable nets aside, so that it
# lands beside the logic that it connects; cells that see only new cells
# take their places from those, over a few rounds.
proc anchor {inst placed} {
    set x 0
    set y 0
    set count 0
    foreach net [signal_nets $inst] {
        if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 24} continue
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other eq $inst || ![dict exists $placed [$other getName]]} continue
            lassign [dict get $placed [$other getName]] ox oy
            set x [expr {$x + $ox}]
            set y [expr {$y + $oy}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {round($x / double($count))}] [expr {round($y / double($count))}]]
}

set placed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed [$inst getName] [$inst getLocation]
    }
}
set waiting $new_cells
for {set round 0} {$round < 8 && [llength $waiting]} {incr round} {
    set still {}
    foreach inst $waiting {
        set point [anchor $inst $placed]
        if {$point eq {}} {
            lappend still $inst
            continue
        }
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] $point
    }
    set waiting $still
}
if {[llength $waiting]} {
    error "eco_patch: [llength $waiting] new cells connect to nothing placed, such as [[lindex $waiting 0] getName]"
}

# Legalization moves the new cells only. A released cell that an earlier
# step shifted (repair makes room for a buffer beside it) goes back to
# its place first, and the new cells make way.
proc legalize_new {} {
    set held {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} continue
        lassign [dict get $::start_cells $name] master x y
        if {[$inst getPlacementStatus] eq "PLACED"} {
            if {[list {*}[$inst getLocation]] ne [list $x $y]} {
                note "restored: $name to its released place"
                $inst setLocation $x $y
            }
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
legalize_new

# --------------------------------------------------------------------------
# 4. Incremental routing
# --------------------------------------------------------------------------

# A round of routing takes the nets whose pins changed since the round
# began (touched by an edit, or on a cell that is new, resized or moved
# since the baseline), removes their wires and routes them again; the
# incremental global route gives guides to exactly those nets. Every net
# routed again in any round counts in the report.
set rerouted {}
proc route_touched {baseline drc_report} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isFiller]} continue
        if {[dict exists $baseline $name]} {
            set before [dict get $baseline $name]
            set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
            if {$before eq $now} continue
        }
        foreach net [signal_nets $inst] {
            touch $net
        }
    }
    dict for {name net} $::touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set ::rerouted $name 1
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
    set ::touched {}
}
global_connect
route_touched $start_cells $::env(REPORTS_DIR)/5_eco_patch_drc.rpt
set patched_state [timing_state $::env(RESULTS_DIR)/eco_patched.spef]
report_state patched $patched_state

# --------------------------------------------------------------------------
# 5. Timing repair of the changed paths
# --------------------------------------------------------------------------

# The released cells are held as they are: repair sizes new cells and
# adds buffers, and moves no released cell. Each kind of repair runs
# only where the patch left a negative slack, and hold repair works to
# a margin just under 0, so that it pads no endpoint that meets hold,
# as the released database does.
set repair_setup 0
set repair_hold 0
set repair_rules [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                        [sta::max_fanout_violation_count] > 0}]
note "patched slew, capacitance and fanout violations: [sta::max_slew_violation_count],\
      [sta::max_capacitance_violation_count], [sta::max_fanout_violation_count]"
foreach corner $::env(CORNERS) {
    if {[dict get $patched_state setup_$corner] < 0} {
        set repair_setup 1
    }
    if {[dict get $patched_state hold_$corner] < 0} {
        set repair_hold 1
    }
}
# Slew, capacitance and fanout repair on the ECO's own nets. The repair
# reads the estimate of the incremental global route, and with no margin
# one pin came out 0.02 ps over its slew limit in the routed extraction:
# a margin of 10% covers that difference. The released nets are held, so
# that the margin adds no buffer to a net that the released database
# already met its limits on.
set rule_margin 10
proc repair_eco_rules {} {
    set eco_nets {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isFiller] || [dict exists $::start_cells [$inst getName]]} continue
        foreach net [signal_nets $inst] {
            dict set eco_nets [$net getName] 1
        }
    }
    set held {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [dict exists $eco_nets [$net getName]] || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    repair_design -slew_margin $::rule_margin -cap_margin $::rule_margin
    foreach net $held {
        $net setDoNotTouch 0
    }
}

if {$repair_rules || $repair_setup || $repair_hold} {
    set round_cells [cell_snapshot]
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    global_route -start_incremental
    repair_eco_rules
    if {$repair_setup} {
        repair_timing -setup -setup_margin 0 -skip_placing_again
    }
    if {$repair_hold} {
        repair_timing -hold -hold_margin -0.1
    }
    # Again on the nets of the timing repair's buffers
    if {$repair_setup || $repair_hold} {
        repair_eco_rules
    }
    legalize_new
    route_touched $round_cells $route_drc
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            $inst setDoNotTouch 0
        } elseif {![[$inst getMaster] isFiller] && ![string match "$::env(ECO_PREFIX)*" $name]
                  && ![dict exists $flops $name]} {
            # Repair cells take the ECO's prefix, so that the frozen check
            # can tell them from the released cells
            $inst rename "$::env(ECO_PREFIX)$name"
        }
    }
} else {
    file copy -force $::env(REPORTS_DIR)/5_eco_patch_drc.rpt $route_drc
    note "repair: none, no negative slack and no limit violation after the patch"
}

# The new registers keep the names of the patched netlist
dict for {name sibling} $flops {
    if {[$block findInst $name] eq "NULL"} {
        error "eco_patch: new register $name has lost its name"
    }
}

# --------------------------------------------------------------------------
# 6. Fill and result
# --------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set added 0
set resized 0
set moved 0
set moved_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
        error "eco_patch: $name is not placed"
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $now 0]} {
        incr resized
    } elseif {[dict get $start_cells $name] ne $now} {
        incr moved
        lappend moved_names $name
    }
}
# Cell lists for the frozen check's exceptions
set gone 0
set lists [open $::env(ECO_REPORT).cells w]
foreach name [lsort [dict keys $start_cells]] {
    if {[$block findInst $name] eq "NULL"} {
        incr gone
        puts $lists "removed $name"
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller] && ![dict exists $start_cells [$inst getName]]} {
        puts $lists "added [$inst getName]"
    }
}
foreach name $moved_names {
    puts $lists "moved $name [dict get $start_cells $name] -> [[$block findInst $name] getLocation]"
}
close $lists
note [format "changes: %d cells added, %d removed, %d resized, %d moved, %d nets routed again" \
          $added $gone $resized $moved [dict size $rerouted]]
set violations [router_violations $route_drc]
note "router violations: $violations"
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
note "unrouted nets: $unrouted"
report_state after [timing_state $::env(RESULTS_DIR)/eco_after.spef]
note "after   slew, capacitance and fanout violations: [sta::max_slew_violation_count],\
      [sta::max_capacitance_violation_count], [sta::max_fanout_violation_count]"

write_db $eco_db
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/5_route.sdc
note "result: [file tail $eco_db]"
close $report
file rename -force $::env(ECO_REPORT).part $::env(ECO_REPORT)
if {$violations > 0 || $unrouted > 0} {
    error "eco_patch: $violations router violations and $unrouted unrouted nets left"
}
