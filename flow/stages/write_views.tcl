# ==========================================================================
# write_views.tcl : timing and abstract views of the routed block
# ==========================================================================

# One corner in each session: with several corners loaded, the fast view
# takes the slow clock-to-output and hides hold at the next level up.
foreach name {FINAL_ODB FINAL_SPEF VIEW_CORNER VIEW_LIBS VIEW_SDC VIEW_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "write_views: $name is not set"
    }
}
set corner $::env(VIEW_CORNER)

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)

# Constraints without port drivers
# A driving cell on the clock port would count into every arc of the
# model, and the parent has drivers of its own.
set handle [open $::env(VIEW_SDC)]
set constraints [read $handle]
close $handle
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set ::clock_tree_built 1
eval $constraints
set_propagated_clock [all_clocks]

# Views
write_timing_model $::env(VIEW_DIR)/smolyan_mps_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/smolyan_mps.lef
}
puts "write_views: $corner views in $::env(VIEW_DIR)"
