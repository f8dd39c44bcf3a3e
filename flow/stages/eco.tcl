# ==========================================================================
# eco.tcl : last repairs on the routed database
# ==========================================================================

# Runs in the stock flow's environment, after routing and fill, and
# writes the database of the final stage with a short report.
foreach name {ECO_REPORT ECO_SETUP_MARGIN ECO_HOLD_MARGIN RCX_RULES CORNERS RESULTS_DIR REPORTS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco: $name is not set"
    }
}
set routed_db   $::env(RESULTS_DIR)/5_3_fillcell.odb
set eco_db      $::env(RESULTS_DIR)/5_route.odb
set route_drc   $::env(REPORTS_DIR)/5_route_drc.rpt
set eco_drc     $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set spef_before $::env(RESULTS_DIR)/5_4_eco_before.spef
set spef_after  $::env(RESULTS_DIR)/5_4_eco_after.spef
file delete -force $eco_db $::env(ECO_REPORT)
foreach path [list $routed_db $route_drc $::env(RCX_RULES)] {
    if {![file exists $path]} {
        error "eco: $path does not exist"
    }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set report [open $::env(ECO_REPORT).part w]

proc note {text} {
    puts $::report $text
    puts "eco: $text"
}

# Extraction, read for each corner
proc extract_corners {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Worst slacks in ps and limit violations
proc timing_state {} {
    set state {}
    foreach corner $::env(CORNERS) {
        dict set state setup_$corner [worst_slack -max -corner $corner]
        dict set state hold_$corner  [worst_slack -min -corner $corner]
    }
    dict set state slew   [sta::max_slew_violation_count]
    dict set state cap    [sta::max_capacitance_violation_count]
    dict set state fanout [sta::max_fanout_violation_count]
    return $state
}

proc report_state {when state} {
    foreach corner $::env(CORNERS) {
        note [format "%-6s %-5s worst setup slack %8.1f ps, worst hold slack %8.1f ps" $when $corner \
                  [dict get $state setup_$corner] [dict get $state hold_$corner]]
    }
    note [format "%-6s slew, capacitance and fanout violations: %d, %d, %d" $when \
              [dict get $state slew] [dict get $state cap] [dict get $state fanout]]
}

# Violations left by the router
proc router_violations {drc_report} {
    set handle [open $drc_report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# Placement of every instance, to tell what the repair changed
proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

# --------------------------------------------------------------------------
# Timing of the routed design
# --------------------------------------------------------------------------

note "database: [file tail $routed_db]"
note "parasitics: extracted with [file tail $::env(RCX_RULES)], read for corners $::env(CORNERS)"
note "margins: setup $::env(ECO_SETUP_MARGIN) ps, hold $::env(ECO_HOLD_MARGIN) ps"
extract_corners $spef_before
set before [timing_state]
report_state before $before

set misses {}
foreach corner $::env(CORNERS) {
    if {[dict get $before setup_$corner] < $::env(ECO_SETUP_MARGIN)} {
        lappend misses "setup at $corner"
    }
    if {[dict get $before hold_$corner] < $::env(ECO_HOLD_MARGIN)} {
        lappend misses "hold at $corner"
    }
}
foreach kind {slew cap fanout} {
    if {[dict get $before $kind] > 0} {
        lappend misses $kind
    }
}
set route_violations [router_violations $route_drc]
if {$route_violations > 0} {
    lappend misses "$route_violations router violations"
}

# --------------------------------------------------------------------------
# Clean layout
# --------------------------------------------------------------------------

# The routed database goes on byte for byte, so that the final stage
# and its hash are those of a flow without this stage.
if {![llength $misses]} {
    note "changes: none, nothing to repair"
    note "router violations: 0 (routing stage)"
    file copy -force $routed_db $eco_db
    note "result: [file tail $eco_db], a copy of the routed database"
    close $report
    file rename -force $::env(ECO_REPORT).part $::env(ECO_REPORT)
    exit 0
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

note "to repair: [join $misses {, }]"
set start_cells [cell_snapshot]

remove_fillers
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_placing_again
# Only the ends under the margin are repaired, so that the routed
# database changes as little as it can.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only

# Legalize the new and resized cells only
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    if {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changed cells and their nets
set added 0
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $now 0]} {
        incr resized
    } elseif {[dict get $start_cells $name] ne $now} {
        incr moved
    } else {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set removed 0
foreach name [dict keys $start_cells] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

# Incremental routing of the touched nets
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $eco_drc \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

note [format "changes: %d cells added, %d removed, %d resized, %d moved, %d nets routed again" \
          $added $removed $resized $moved [dict size $touched]]
set violations [router_violations $eco_drc]
note "router violations: $violations (after the repair)"

extract_corners $spef_after
report_state after [timing_state]

write_db $eco_db
note "result: [file tail $eco_db]"
close $report
file rename -force $::env(ECO_REPORT).part $::env(ECO_REPORT)
if {$violations > 0} {
    error "eco: $violations router violations left"
}
