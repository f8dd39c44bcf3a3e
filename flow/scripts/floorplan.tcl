# ==========================================================================
# floorplan.tcl : macro keep-outs, channel blockages and tap cells
# ==========================================================================

set block [ord::get_db_block]

# Keep-out rules
# Rows shorter than 14 um beside a macro get no tap, so such rows are
# removed and the gaps that would hold them are blocked.
set halo          2.16
set row_min_width 14.0
set tap_distance  25

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Channel blockages
# Two macros facing each other across less than a tappable row get a
# hard blockage over the gap, as wide as their common span plus halo.
set channels {}
foreach first $macros {
    lassign [box_of $first] ax0 ay0 ax1 ay1
    foreach second $macros {
        if {$first eq $second} {
            continue
        }
        lassign [box_of $second] bx0 by0 bx1 by1
        set gap_x [expr {$bx0 - $ax1}]
        set gap_y [expr {$by0 - $ay1}]
        set span_y0 [expr {max($ay0, $by0)}]
        set span_y1 [expr {min($ay1, $by1)}]
        set span_x0 [expr {max($ax0, $bx0)}]
        set span_x1 [expr {min($ax1, $bx1)}]
        if {$gap_x > 0 && $gap_x < $row_min_width + 2 * $halo && $span_y1 > $span_y0} {
            lappend channels [list $ax1 [expr {$span_y0 - $halo}] $bx0 [expr {$span_y1 + $halo}]]
        }
        if {$gap_y > 0 && $gap_y < $row_min_width + 2 * $halo && $span_x1 > $span_x0} {
            lappend channels [list [expr {$span_x0 - $halo}] $ay1 [expr {$span_x1 + $halo}] $by0]
        }
    }
}
foreach region $channels {
    create_blockage -region $region
}

# Rows and taps
tapcell -distance $tap_distance \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $halo \
    -halo_width_y   $halo \
    -row_min_width  $row_min_width
