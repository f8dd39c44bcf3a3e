# ==========================================================================
# outline.tcl : core and die outline from the synthesized area
# ==========================================================================

# Outline rules
# The long die edges must also hold 688 channel pins, five M5 tracks
# apart and 3 um clear of the corners, which sets a least core width.
set utilization    0.52
set aspect         1.3
set margin         2.16
set width_step     0.432
set height_step    0.54
set least_width    [expr {688 * 0.24 + 2 * 3.0 - 2 * $margin}]

set block      [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_area  [expr {($cell_area + $macro_area) / $utilization}]
set width      [expr {sqrt($core_area * $aspect)}]
set pin_bound  0
if {$width < $least_width} {
    set width     $least_width
    set pin_bound 1
}
set width  [expr {ceil($width / $width_step) * $width_step}]
set height [expr {ceil($width / $aspect / $height_step) * $height_step}]

set core_x1 [expr {$margin + $width}]
set core_y1 [expr {$margin + $height}]
set die_x1  [expr {$core_x1 + $margin}]
set die_y1  [expr {$core_y1 + $margin}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%%s" \
          $cell_area $macro_area $width $height \
          [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] \
          [expr {$pin_bound ? ", width set by the channel pins" : ""}]]
puts [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_x1 $die_y1]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin $core_x1 $core_y1]
