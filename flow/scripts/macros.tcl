# ==========================================================================
# macros.tcl : slot, map, counter and status macro placement
# ==========================================================================

# The flow sources this file inside a procedure; the helpers below read
# these variables as globals.
global block track_y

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
set status_x  [expr {$core_x1 - $ram_width}]
set counter_x [snap [expr {$status_x - $channel - $regfile_width}] $site_x]
set map_x     [snap [expr {$counter_x - $channel - $regfile_width}] $site_x]

place $north_status                 $status_x  $middle                             R0
place $south_status                 $status_x  [expr {$middle - $ram_height}]      R0
place [lindex $counter_macros 0]    $counter_x $middle                             R0
place [lindex $counter_macros 1]    $counter_x [expr {$middle - $regfile_height}]  R0
place $north_map                    $map_x     $middle                             R0
place $south_map                    $map_x     [expr {$middle - $regfile_height}]  R0

# Centre
# Two back-to-back pairs, stacked at the middle of the core. The west
# macro of a pair keeps its pins west, its mirror twin turns them east.
set slot_x [snap [expr {($core_x0 + $core_x1) / 2.0 - $regfile_width}] $site_x]
set east_x [expr {$slot_x + $regfile_width}]

place [lindex $slot_macros 0]  $slot_x $middle                             R0
place [lindex $slot_macros 1]  $east_x $middle                             MY
place [lindex $slot_macros 2]  $slot_x [expr {$middle - $regfile_height}]  R0
place [lindex $slot_macros 3]  $east_x [expr {$middle - $regfile_height}]  MY

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
