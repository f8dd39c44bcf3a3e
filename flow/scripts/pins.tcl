# ==========================================================================
# pins.tcl : block pins on the west, north and south edges
# ==========================================================================

# The flow sources this file inside a procedure; the helpers below read
# these variables as globals.
global block tech die_x0 die_y0 die_x1 die_y1

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]

set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# Edge rules
set west_layer     M4
set long_layer     M5
set corner_keepout 3.0
set clock_gap      1.0
set long_pitch     0.24
set west_pin_size  {0.240 0.024}
set long_pin_size  {0.024 0.240}

proc track_list {layer_name axis low high} {
    set layer [$::tech findLayer $layer_name]
    set grid  [$::block findTrackGrid $layer]
    if {$axis eq "x"} {
        set coordinates [$grid getGridX]
    } else {
        set coordinates [$grid getGridY]
    }
    set tracks {}
    foreach coordinate $coordinates {
        set micron [ord::dbu_to_microns $coordinate]
        if {$micron >= $low && $micron <= $high} {
            lappend tracks $micron
        }
    }
    return $tracks
}

# Spread a list of pins evenly over the tracks, first pin on the first track
proc spread_pins {names tracks layer edge size} {
    set count [llength $names]
    set slots [llength $tracks]
    if {$count > $slots} {
        error "pins.tcl: $count pins on $edge need more than $slots tracks of $layer"
    }
    for {set i 0} {$i < $count} {incr i} {
        set slot [expr {$count == 1 ? 0 : int(round($i * ($slots - 1.0) / ($count - 1)))}]
        set coordinate [lindex $tracks $slot]
        switch $edge {
            west  { set location [list $::die_x0 $coordinate] }
            north { set location [list $coordinate $::die_y1] }
            south { set location [list $coordinate $::die_y0] }
        }
        place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
    }
}

proc bus_bits {name width {descending 0}} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        set index [expr {$descending ? $width - 1 - $i : $i}]
        lappend bits "$name\[$index\]"
    }
    return $bits
}

# Put one scan pair after every stride entries of a pin list
proc interleave_scan {names indexes} {
    set stride [expr {[llength $names] / [llength $indexes]}]
    set result {}
    set next   0
    foreach index $indexes {
        lappend result {*}[lrange $names $next [expr {$next + $stride - 1}]]
        lappend result "scan_in\[$index\]" "scan_out\[$index\]"
        incr next $stride
    }
    lappend result {*}[lrange $names $next end]
    return $result
}

# West edge
# The clocks take the two tracks closest to the middle, with the resets
# beside them. Commands fill the upper half and completions the lower.
set middle    [expr {($die_y0 + $die_y1) / 2.0}]
set mid_track [track_list $west_layer y [expr {$middle - 0.5}] [expr {$middle + 0.5}]]
set mid_index [expr {[llength $mid_track] / 2}]
set clock_y   [lindex $mid_track $mid_index]
set pitch_y   [expr {[lindex $mid_track 1] - [lindex $mid_track 0]}]

place_pin -pin_name core_clk   -layer $west_layer -pin_size $west_pin_size -force_to_die_boundary \
    -location [list $die_x0 [expr {$clock_y + $pitch_y}]]
place_pin -pin_name chan_clk   -layer $west_layer -pin_size $west_pin_size -force_to_die_boundary \
    -location [list $die_x0 [expr {$clock_y - $pitch_y}]]
place_pin -pin_name core_rst_n -layer $west_layer -pin_size $west_pin_size -force_to_die_boundary \
    -location [list $die_x0 [expr {$clock_y + 4 * $pitch_y}]]
place_pin -pin_name chan_rst_n -layer $west_layer -pin_size $west_pin_size -force_to_die_boundary \
    -location [list $die_x0 [expr {$clock_y - 4 * $pitch_y}]]

set command_pins    [concat cmd_valid cmd_ready [bus_bits cmd_data 128]]
set completion_pins [concat cpl_valid cpl_ready [bus_bits cpl_data 64] scan_en]
set upper_pins      [interleave_scan $command_pins {8 9 10 11 12 13 14 15}]
set lower_pins      [interleave_scan $completion_pins {7 6 5 4 3 2 1 0}]

set upper_tracks [track_list $west_layer y [expr {$clock_y + $clock_gap + 4 * $pitch_y}] \
                      [expr {$die_y1 - $corner_keepout}]]
set lower_tracks [track_list $west_layer y [expr {$die_y0 + $corner_keepout}] \
                      [expr {$clock_y - $clock_gap - 4 * $pitch_y}]]
spread_pins [lreverse $upper_pins] $upper_tracks $west_layer west $west_pin_size
spread_pins [lreverse $lower_pins] $lower_tracks $west_layer west $west_pin_size

# North and south edges
# Each channel takes a contiguous segment, channel 0 and 4 at the west
# end. Pins sit five M5 tracks apart or wider, centred on the edge.
proc channel_pins {channel} {
    set prefix "ch$channel"
    return [concat ${prefix}_sub_valid ${prefix}_sub_ready [bus_bits ${prefix}_sub_data 128] \
                ${prefix}_done_valid ${prefix}_done_ready [bus_bits ${prefix}_done_data 40]]
}

set north_pins [concat [channel_pins 0] [channel_pins 1] [channel_pins 2] [channel_pins 3]]
set south_pins [concat [channel_pins 4] [channel_pins 5] [channel_pins 6] [channel_pins 7]]

set edge_tracks  [track_list $long_layer x [expr {$die_x0 + $corner_keepout}] \
                      [expr {$die_x1 - $corner_keepout}]]
set track_pitch  [expr {[lindex $edge_tracks 1] - [lindex $edge_tracks 0]}]
set pin_count    [llength $north_pins]
set step         [expr {int(([llength $edge_tracks] - 1) / ($pin_count - 1))}]
set least_step   [expr {int(round($long_pitch / $track_pitch))}]
if {$step < $least_step} {
    error "pins.tcl: $pin_count channel pins need [expr {$pin_count * $long_pitch}] um, the edge has [expr {[llength $edge_tracks] * $track_pitch}] um"
}
set first_track  [expr {([llength $edge_tracks] - 1 - $step * ($pin_count - 1)) / 2}]
set long_tracks  {}
for {set i 0} {$i < $pin_count} {incr i} {
    lappend long_tracks [lindex $edge_tracks [expr {$first_track + $i * $step}]]
}

spread_pins $north_pins $long_tracks $long_layer north $long_pin_size
spread_pins $south_pins $long_tracks $long_layer south $long_pin_size

# Every port has a place
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins.tcl: port [$bterm getName] has no place on any edge"
    }
}
