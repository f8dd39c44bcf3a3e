# ==========================================================================
# macros.tcl : slot, map, counter and status macro placement
# ==========================================================================

# The flow sources this file inside a procedure; the helpers below read
# these variables as globals.
global block track_y m5_origin m5_pitch

set block [ord::get_db_block]
set core  [$block getCoreArea]

set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set middle  [expr {($core_y0 + $core_y1) / 2.0}]

# Placement grid
# Macro pins are M4 stubs 0.144 um apart; a y origin on the 0.048 um M4
# track pitch puts every pin on a track.
set track_y  0.048
set site_x   0.054
set channel  6.048

# Pin column grid
# A pin column under an M5 track draws the router's via straight onto
# the pins, and its M4 landing then meets the macro's supply stripes
# 0.024 um behind them. Each x origin below keeps the column well clear
# of the M5 tracks, so that every pin is reached along its own M4 track
# from outside the macro.
set m5_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_pitch

proc macros_of {master pattern count} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        error "macros.tcl: expected $count $master under $pattern, found [llength $found]: $found"
    }
    return [lsort $found]
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# Pin column centre from the west edge of a placed macro
proc pin_column {master orientation} {
    set low  [$master getWidth]
    set high 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set low  [expr {min($low, [$box xMin])}]
                set high [expr {max($high, [$box xMax])}]
            }
        }
    }
    set column [expr {($low + $high) / 2}]
    if {$orientation eq "MY"} {
        set column [expr {[$master getWidth] - $column}]
    }
    return $column
}

# Largest x origin at or west of x that puts the pin column the given
# distance past an M5 track, by default midway between two tracks
proc clear_of_tracks {x master orientation {target ""}} {
    if {$target eq ""} {
        set target [expr {$::m5_pitch / 2}]
    }
    set centre [expr {[ord::microns_to_dbu $x] + [pin_column $master $orientation]}]
    set phase  [expr {($centre - $::m5_origin) % $::m5_pitch}]
    set shift  [expr {($phase - $target + $::m5_pitch) % $::m5_pitch}]
    return [ord::dbu_to_microns [expr {[ord::microns_to_dbu $x] - $shift}]]
}

# Distance from the pin column to the nearest M5 track
proc track_clearance {x master orientation} {
    set centre [expr {[ord::microns_to_dbu $x] + [pin_column $master $orientation]}]
    set phase  [expr {($centre - $::m5_origin) % $::m5_pitch}]
    return [expr {min($phase, $::m5_pitch - $phase)}]
}

proc place {name x y orientation} {
    place_macro -macro_name $name -location [list $x [snap $y $::track_y]] -orientation $orientation
}

set slot_macros    [macros_of fakeregfile_128x64 *u_slot_store*     4]
set counter_macros [macros_of fakeregfile_128x64 *u_parent_counter* 2]
set north_map      [macros_of fakeregfile_128x64 *u_cpl_north*      1]
set south_map      [macros_of fakeregfile_128x64 *u_cpl_south*      1]
set north_status   [macros_of fakeram_256x64     *u_cpl_north*      1]
set south_status   [macros_of fakeram_256x64     *u_cpl_south*      1]

set regfile_master [[ord::get_db] findMaster fakeregfile_128x64]
set ram_master     [[ord::get_db] findMaster fakeram_256x64]
set regfile_width  [ord::dbu_to_microns [$regfile_master getWidth]]
set regfile_height [ord::dbu_to_microns [$regfile_master getHeight]]
set ram_width      [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height     [ord::dbu_to_microns [$ram_master getHeight]]

# East band
# Three columns meet at the middle line, north half above it. All pins
# face west, across a routing channel to the next column.
# The status RAMs stay flush with the east core edge. The outline's
# width step keeps that edge on the M5 pitch, which leaves their pin
# column a third of a pitch clear of the tracks.
set status_x [expr {$core_x1 - $ram_width}]
if {[track_clearance $status_x $ram_master R0] < $m5_pitch / 4} {
    error "macros.tcl: the status RAM pin column at x $status_x um lies on an M5 track"
}
set counter_x [clear_of_tracks [snap [expr {$status_x - $channel - $regfile_width}] $site_x] $regfile_master R0]
set map_x     [clear_of_tracks [snap [expr {$counter_x - $channel - $regfile_width}] $site_x] $regfile_master R0]

# The RAM's M4 obstruction covers its own pin column and counts as wide
# metal, which needs 0.072 um to the obstruction of the RAM above and to
# the wire on that RAM's lowest pin. Two M4 tracks between them give it.
set ram_gap [expr {2 * $track_y}]

place $north_status                 $status_x  $middle                                    R0
place $south_status                 $status_x  [expr {$middle - $ram_gap - $ram_height}]  R0
place [lindex $counter_macros 0]    $counter_x $middle                                    R0
place [lindex $counter_macros 1]    $counter_x [expr {$middle - $regfile_height}]         R0
place $north_map                    $map_x     $middle                                    R0
place $south_map                    $map_x     [expr {$middle - $regfile_height}]         R0

# Centre
# Two back-to-back pairs, one above the other at the middle of the
# core. The west macro of a pair keeps its pins west, its mirror twin
# turns them east. The twins abut, and their pin columns are not a whole
# number of M5 pitches apart, so the pair's origin splits the difference
# and leaves both columns equally clear of the nearest track.
set twin_offset [expr {[$regfile_master getWidth] + [pin_column $regfile_master MY] - [pin_column $regfile_master R0]}]
set twin_phase  [expr {($twin_offset + $m5_pitch / 2) % $m5_pitch - $m5_pitch / 2}]
set pair_target [expr {$m5_pitch / 2 - $twin_phase / 2}]

set slot_x [snap [expr {($core_x0 + $core_x1) / 2.0 - $regfile_width}] $site_x]
set slot_x [clear_of_tracks $slot_x $regfile_master R0 $pair_target]
set east_x [expr {$slot_x + $regfile_width}]

# Over the macros M6 is the only horizontal layer, and the traffic
# between the west and east halves overflowed it above a stack of two
# abutting pairs. A channel between the pairs at the middle line gives
# that traffic M2 to M6 through the stack. It is two keep-outs wide, so
# that it holds no row, and its blockage no tap cell.
set pair_gap   4.32
set north_slot [expr {$middle + $pair_gap / 2}]
set south_slot [expr {$middle - $pair_gap / 2 - $regfile_height}]

place [lindex $slot_macros 0]  $slot_x $north_slot  R0
place [lindex $slot_macros 1]  $east_x $north_slot  MY
place [lindex $slot_macros 2]  $slot_x $south_slot  R0
place [lindex $slot_macros 3]  $east_x $south_slot  MY

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Pin columns against the M5 tracks
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set x [ord::dbu_to_microns [[$inst getBBox] xMin]]
    puts [format "macros: %-48s x %8.3f um, pin column %.3f um clear of the M5 tracks" \
              [$inst getName] $x [ord::dbu_to_microns [track_clearance $x $master [$inst getOrient]]]]
}
