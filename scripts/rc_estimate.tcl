# ==========================================================================
# rc_estimate.tcl : global-route parasitics of one RC table
# ==========================================================================

foreach name {ESTIMATE_LAYOUT ESTIMATE_LIBS ESTIMATE_RC ESTIMATE_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR rc_estimate: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(ESTIMATE_LIBS) $::env(ESTIMATE_LAYOUT) $::env(ESTIMATE_RC)] {
    if {![file exists $path]} {
        puts "ERROR rc_estimate: $path does not exist"
        exit 1
    }
}

# Libraries first, so that the table is read in their units
foreach lib $::env(ESTIMATE_LIBS) {
    read_liberty $lib
}
read_db $::env(ESTIMATE_LAYOUT)
source $::env(ESTIMATE_RC)

estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_SPEF)
