# ==========================================================================
# run_on_db.tcl : one script on a saved layout database
# ==========================================================================

foreach name {STAGE_DB STAGE_SCRIPT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "run_on_db: $name is not set"
    }
}

if {[info exists ::env(STAGE_LIBS)]} {
    foreach lib $::env(STAGE_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(STAGE_DB)
source $::env(STAGE_SCRIPT)
