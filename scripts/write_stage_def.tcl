# ==========================================================================
# write_stage_def.tcl : DEF of a saved layout stage
# ==========================================================================

foreach name {STAGE_LAYOUT STAGE_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR write_stage_def: $name is not set"
        exit 1
    }
}
if {![file exists $::env(STAGE_LAYOUT)]} {
    puts "ERROR write_stage_def: $::env(STAGE_LAYOUT) does not exist"
    exit 1
}

read_db $::env(STAGE_LAYOUT)
write_def $::env(STAGE_DEF)
