# ==========================================================================
# layout_image.tcl : picture of a placed or routed layout
# ==========================================================================

# Run in the GUI build of OpenROAD with an offscreen display:
#   openroad -gui layout_image.tcl, with LAYOUT_DEF and LAYOUT_IMAGE set
# beside the technology LEF, the cell LEFs and ADDITIONAL_LEFS.
foreach name {TECH_LEF SC_LEF LAYOUT_DEF LAYOUT_IMAGE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "layout_image.tcl: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(LAYOUT_DEF)] {
    if {![file exists $path]} {
        puts stderr "layout_image.tcl: $path is missing"
        exit 1
    }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}
read_def $::env(LAYOUT_DEF)

set die        [[ord::get_db_block] getDieArea]
set area       [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
                     [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set resolution [expr {[lindex $area 2] / 600.0}]

# Cells and macros over the lower metals; the supply mesh would hide them.
gui::set_display_controls "Nets/Power"          visible false
gui::set_display_controls "Nets/Ground"         visible false
gui::set_display_controls "Layers/M6"           visible false
gui::set_display_controls "Layers/M7"           visible false
gui::set_display_controls "Layers/M8"           visible false
gui::set_display_controls "Layers/M9"           visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true

save_image -area $area -resolution $resolution $::env(LAYOUT_IMAGE)
if {![file exists $::env(LAYOUT_IMAGE)]} {
    puts stderr "layout_image.tcl: no image was written"
    exit 1
}
exit
