# ==========================================================================
# write_constraints.tcl : one mode's constraints as signed off
# ==========================================================================

foreach name {FINAL_ODB FINAL_SPEF VIEW_LIBS VIEW_SDC VIEW_MODE VIEW_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "write_constraints: $name is not set"
    }
}

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)

# The constraint files take the sign-off variant of a mode when the mode
# variable of the sign-off command is set; in functional mode that holds
# scan enable at 0. The port budgets are resolved against the arrivals
# of the routed tree at the slow corner.
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(VIEW_FILE)
puts "write_constraints: $::env(VIEW_MODE) constraints in $::env(VIEW_FILE)"
