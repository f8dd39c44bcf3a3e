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
set tap_distance   25.0

set block      [ord::get_db_block]
set db         [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set scan_flops 0

proc master_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Cells and macros
# Flops that the floorplan swaps for scan flops count at their scan
# twin's area, so the outline holds the scan netlist.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
        set scan_master [$db findMaster "SDFHx${drive}_$flavour"]
        if {$scan_master eq "NULL"} {
            error "outline.tcl: no scan twin of [$master getName]"
        }
        set master $scan_master
        incr scan_flops
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# Tap cells
set tap_master ""
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^TAPCELL_ASAP7_75t_R$} [$master getName]]} {
            set tap_master $master
        }
    }
}
if {$tap_master eq ""} {
    error "outline.tcl: no tap cell in the libraries"
}
set row_height [ord::dbu_to_microns [$tap_master getHeight]]

# The outline is sized twice: taps follow the rows and their length.
set tap_area 0.0
foreach pass {1 2} {
    set core_area  [expr {($cell_area + $tap_area + $macro_area) / $utilization}]
    set width      [expr {sqrt($core_area * $aspect)}]
    set pin_bound  0
    if {$width < $least_width} {
        set width     $least_width
        set pin_bound 1
    }
    set width  [expr {ceil($width / $width_step) * $width_step}]
    set height [expr {ceil($width / $aspect / $height_step) * $height_step}]

    set rows     [expr {int($height / $row_height)}]
    set taps     [expr {$rows * (2 + int(ceil($width / $tap_distance)))}]
    set tap_area [expr {$taps * [master_area $tap_master]}]
}

set core_x1 [expr {$margin + $width}]
set core_y1 [expr {$margin + $height}]
set die_x1  [expr {$core_x1 + $margin}]
set die_y1  [expr {$core_y1 + $margin}]

puts [format "outline: cells %.1f um2 (%d scan flops), taps %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%%s" \
          $cell_area $scan_flops $tap_area $macro_area $width $height \
          [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($width * $height)}] \
          [expr {$pin_bound ? ", width set by the channel pins" : ""}]]
puts [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_x1 $die_y1]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin $core_x1 $core_y1]
