# ==========================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ==========================================================================

# The flow sources this file inside a procedure; the helpers below read
# these variables as globals.
global block keepouts row_spans row_origin row_pitch core_box footprint clock_of_net

set block [ord::get_db_block]
if {![info exists ::env(SPARE_DISTANCE)] || ![string is double -strict $::env(SPARE_DISTANCE)]} {
    error "spares.tcl: SPARE_DISTANCE is not set to a length in um"
}

# Cluster rules, lengths in um
# Every register must lie within SPARE_DISTANCE, Manhattan, of a cluster
# centre. Sites are planned 2 um closer, because legalization moves the
# cells of a cluster by a few sites.
set spare_distance [expr {double($::env(SPARE_DISTANCE))}]
set plan_distance  [expr {$spare_distance - 2.0}]
set tile_pitch     33.0
set tile_registers 40
set unit_registers 100
set macro_halo     2.16
set pin_band       5.0
set trunk_margin   3.0
set footprint      {8.0 4.0}
set cluster_rows   4
set tie_fanout     12
set prefix         spare

# Cluster content
# Each input is held at the level that gives its cell the least leakage
# in the kit's typical Liberty. The flops are held low, clock included.
#   kind   master               count  input level
set mix {
    inv    INVx1_ASAP7_75t_R    2      1
    buf    BUFx2_ASAP7_75t_R    1      0
    nand2  NAND2x1_ASAP7_75t_R  2      0
    nor2   NOR2x1_ASAP7_75t_R   1      1
    and2   AND2x2_ASAP7_75t_R   1      0
    or2    OR2x2_ASAP7_75t_R    1      1
    nand3  NAND3x1_ASAP7_75t_R  1      0
    nor3   NOR3x1_ASAP7_75t_R   1      1
    and3   AND3x1_ASAP7_75t_R   1      0
    or3    OR3x1_ASAP7_75t_R    1      1
    aoi21  AOI21x1_ASAP7_75t_R  1      1
    oai21  OAI21x1_ASAP7_75t_R  1      0
    aoi22  AOI22x1_ASAP7_75t_R  1      1
    ao22   AO22x1_ASAP7_75t_R   1      1
    xor2   XOR2x1_ASAP7_75t_R   1      1
    xnor2  XNOR2x1_ASAP7_75t_R  2      1
    flop   SDFHx1_ASAP7_75t_R   2      0
}
set tie_masters [dict create 0 {tielo TIELOx1_ASAP7_75t_R L} 1 {tiehi TIEHIx1_ASAP7_75t_R H}]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Clock port behind a clock pin, through the trunk, buffers and gates
proc clock_root {net} {
    global clock_of_net
    set name [$net getName]
    if {[dict exists $clock_of_net $name]} {
        return [dict get $clock_of_net $name]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    set driver [driver_of $net]
    if {$root eq "" && $driver ne "NULL"} {
        set inst [$driver getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[llength [input_nets $inst]] == 1} {
            set root [clock_root [lindex [input_nets $inst] 0]]
        }
    }
    dict set clock_of_net $name $root
    return $root
}

# Unit of a register: its top instance, and the unit below a generate scope
proc unit_of {name} {
    set parts [split $name .]
    if {[string match g_* [lindex $parts 0]] && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

proc manhattan {x0 y0 x1 y1} {
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# --------------------------------------------------------------------------
# Registers by unit and clock domain
# --------------------------------------------------------------------------

set clock_of_net [dict create]
set registers    {}
set groups       [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match ${prefix}_* [$inst getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set domain    [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
    if {$domain eq ""} {
        error "spares.tcl: no clock port found behind [$inst getName]"
    }
    lassign [centre_of $inst] x y
    set group "[unit_of [$inst getName]] $domain"
    lappend registers [list $x $y $group]
    if {![dict exists $groups $group]} {
        dict set groups $group [list 0 0.0 0.0 $x $y $x $y]
    }
    lassign [dict get $groups $group] count sum_x sum_y x0 y0 x1 y1
    dict set groups $group [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}] \
                                [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
if {![llength $registers]} {
    error "spares.tcl: the design holds no register"
}

# --------------------------------------------------------------------------
# Rows and keep-outs
# --------------------------------------------------------------------------

set core     [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set die      [$block getDieArea]
lassign $core_box core_x0 core_y0 core_x1 core_y1

set row_spans  [dict create]
set row_origin ""
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [microns [$box xMin]] [microns [$box xMax]] [$row getOrient]]
    if {$row_origin eq "" || [$box yMin] < $row_origin} {
        set row_origin [$box yMin]
        set row_pitch  [$box dy]
    }
}
if {$row_origin eq ""} {
    error "spares.tcl: the design has no rows"
}

# Macros with their halo, and hard blockages
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
                               [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}

# Pin-access bands, from the die edge to pin_band inside the core,
# along the span of each edge's pins
set edge_spans [dict create]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
        continue
    }
    set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                                south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set along [microns [expr {$edge in {west east} ? $y : $x}]]
    if {![dict exists $edge_spans $edge]} {
        dict set edge_spans $edge [list $along $along]
    }
    lassign [dict get $edge_spans $edge] low high
    dict set edge_spans $edge [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
}
dict for {edge span} $edge_spans {
    lassign $span low high
    set low  [expr {$low - $pin_band}]
    set high [expr {$high + $pin_band}]
    switch $edge {
        west  { lappend keepouts [list [microns [$die xMin]] $low [expr {$core_x0 + $pin_band}] $high] }
        east  { lappend keepouts [list [expr {$core_x1 - $pin_band}] $low [microns [$die xMax]] $high] }
        south { lappend keepouts [list $low [microns [$die yMin]] $high [expr {$core_y0 + $pin_band}]] }
        north { lappend keepouts [list $low [expr {$core_y1 - $pin_band}] $high [microns [$die yMax]]] }
    }
}

# Clock trunks
# The trunk runs from its pin through its buffers, east along a row and
# then north or south to each next buffer, as the trunk script lays it.
set trunk_report {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
        continue
    }
    set port   [$bterm getName]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set points [list [list [microns $pin_x] [microns $pin_y]]]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp "^${port}_trunk_\[0-9\]+\$" [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        lappend points [centre_of $next]
        set net [[$next findITerm Y] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    if {[llength $points] < 2} {
        continue
    }
    for {set k 1} {$k < [llength $points]} {incr k} {
        lassign [lindex $points [expr {$k - 1}]] ax ay
        lassign [lindex $points $k] bx by
        lappend keepouts [list [expr {min($ax, $bx) - $trunk_margin}] [expr {$ay - $trunk_margin}] \
                               [expr {max($ax, $bx) + $trunk_margin}] [expr {$ay + $trunk_margin}]]
        lappend keepouts [list [expr {$bx - $trunk_margin}] [expr {min($ay, $by) - $trunk_margin}] \
                               [expr {$bx + $trunk_margin}] [expr {max($ay, $by) + $trunk_margin}]]
    }
    lappend trunk_report "$port [expr {[llength $points] - 1}] buffers"
}
if {![llength $trunk_report]} {
    error "spares.tcl: no clock trunk found; the trunk script runs first"
}

# --------------------------------------------------------------------------
# Sites
# --------------------------------------------------------------------------

# A row's spans at a height in um, empty where there is no row
proc spans_at {y} {
    global row_spans row_origin row_pitch
    set dbu [ord::microns_to_dbu $y]
    set key [expr {$row_origin + (($dbu - $row_origin) / $row_pitch) * $row_pitch}]
    if {$dbu < $row_origin || ![dict exists $row_spans $key]} {
        return {}
    }
    return [dict get $row_spans $key]
}

proc on_rows {x0 x1 y} {
    foreach span [spans_at $y] {
        lassign $span low high
        if {$low <= $x0 && $high >= $x1} {
            return 1
        }
    }
    return 0
}

# A cluster's footprint at a site lies on rows, in the core and off every keep-out
proc clear {x y} {
    global keepouts core_box footprint
    lassign $footprint width height
    set x0 [expr {$x - $width / 2}]
    set x1 [expr {$x + $width / 2}]
    set y0 [expr {$y - $height / 2}]
    set y1 [expr {$y + $height / 2}]
    lassign $core_box core_x0 core_y0 core_x1 core_y1
    if {$x0 < $core_x0 || $x1 > $core_x1 || $y0 < $core_y0 || $y1 > $core_y1} {
        return 0
    }
    foreach box $keepouts {
        lassign $box kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
            return 0
        }
    }
    foreach level [list $y0 $y [expr {$y1 - 0.01}]] {
        if {![on_rows $x0 $x1 $level]} {
            return 0
        }
    }
    return 1
}

# The clear point nearest to a wanted one, on rings of 0.5 um steps
proc nearest_clear {x y} {
    set step 0.5
    for {set ring 0} {$ring <= 200} {incr ring} {
        for {set dx [expr {-$ring}]} {$dx <= $ring} {incr dx} {
            set rest [expr {$ring - abs($dx)}]
            foreach dy [lsort -unique [list $rest [expr {-$rest}]]] {
                set px [expr {$x + $dx * $step}]
                set py [expr {$y + $dy * $step}]
                if {[clear $px $py]} {
                    return [list $px $py]
                }
            }
        }
    }
    error "spares.tcl: no clear site within 100 um of ($x, $y)"
}

# Nearest and second nearest site of every register
proc nearest_sites {registers sites} {
    set result {}
    foreach register $registers {
        lassign $register x y
        set best    1e9
        set second  1e9
        set index   -1
        set k       0
        foreach site $sites {
            lassign $site sx sy
            set distance [expr {abs($x - $sx) + abs($y - $sy)}]
            if {$distance < $best} {
                set second $best
                set best   $distance
                set index  $k
            } elseif {$distance < $second} {
                set second $distance
            }
            incr k
        }
        lappend result [list $best $second $index]
    }
    return $result
}

proc inside {box point} {
    lassign $box x0 y0 x1 y1
    lassign $point x y
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Register boxes of the groups that must hold a cluster of their own
set unit_boxes [dict create]
dict for {group figures} $groups {
    lassign $figures count sum_x sum_y x0 y0 x1 y1
    if {$count >= $unit_registers} {
        dict set unit_boxes $group [list $x0 $y0 $x1 $y1]
    }
}

# Tiles
# A tile that holds enough registers gets a cluster at their centre.
set columns   [expr {max(1, round(($core_x1 - $core_x0) / $tile_pitch))}]
set tile_rows [expr {max(1, round(($core_y1 - $core_y0) / $tile_pitch))}]
set tile_x    [expr {($core_x1 - $core_x0) / $columns}]
set tile_y    [expr {($core_y1 - $core_y0) / $tile_rows}]
set tiles     [dict create]
foreach register $registers {
    lassign $register x y
    set column [expr {min($columns - 1, int(($x - $core_x0) / $tile_x))}]
    set row    [expr {min($tile_rows - 1, int(($y - $core_y0) / $tile_y))}]
    dict lappend tiles [format "%03d %03d" $row $column] $register
}
set sites   {}
set origins {}
foreach key [lsort [dict keys $tiles]] {
    set members [dict get $tiles $key]
    if {[llength $members] < $tile_registers} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach register $members {
        set sum_x [expr {$sum_x + [lindex $register 0]}]
        set sum_y [expr {$sum_y + [lindex $register 1]}]
    }
    lappend sites [nearest_clear [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    lappend origins "tile $key"
}
set tile_sites [llength $sites]

# Units
# A unit and clock domain with many registers and no cluster inside
# their box gets one at their centre, such as a done FIFO's channel
# side along its edge.
foreach group [lsort [dict keys $unit_boxes]] {
    set box [dict get $unit_boxes $group]
    set held 0
    foreach site $sites {
        if {[inside $box $site]} {
            set held 1
            break
        }
    }
    if {!$held} {
        lassign [dict get $groups $group] count sum_x sum_y
        lappend sites [nearest_clear [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        lappend origins "unit [string map {\\ {}} $group]"
    }
}
set unit_sites [expr {[llength $sites] - $tile_sites}]

# Cover
# The farthest register beyond the planned distance gets a cluster at
# the centre of the uncovered registers around it, until none is left.
while {1} {
    set nearest [nearest_sites $registers $sites]
    set worst   -1
    set index   0
    set farthest 0
    foreach entry $nearest {
        if {[lindex $entry 0] > $worst} {
            set worst    [lindex $entry 0]
            set farthest $index
        }
        incr index
    }
    if {$worst <= $plan_distance} {
        break
    }
    lassign [lindex $registers $farthest] fx fy
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach register $registers entry $nearest {
        lassign $register x y
        if {[lindex $entry 0] > $plan_distance && [manhattan $x $y $fx $fy] <= $plan_distance / 2} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    lappend sites [nearest_clear [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lappend origins "cover"
}
set cover_sites [expr {[llength $sites] - $tile_sites - $unit_sites}]

# Prune
# The cluster that serves the fewest registers goes whenever the others
# still cover every register and every unit box, until none can go.
set pruned 0
while {[llength $sites] > 1} {
    set nearest [nearest_sites $registers $sites]
    set served  [lrepeat [llength $sites] 0]
    set loss    [lrepeat [llength $sites] 0.0]
    foreach entry $nearest {
        lassign $entry best second index
        lset served $index [expr {[lindex $served $index] + 1}]
        lset loss $index [expr {max([lindex $loss $index], $second)}]
    }
    set order {}
    for {set k 0} {$k < [llength $sites]} {incr k} {
        lappend order [list [lindex $served $k] $k]
    }
    set removed -1
    foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
        set k [lindex $candidate 1]
        if {[lindex $loss $k] > $plan_distance} {
            continue
        }
        set others [lreplace $sites $k $k]
        set held 1
        dict for {group box} $unit_boxes {
            set found 0
            foreach site $others {
                if {[inside $box $site]} {
                    set found 1
                    break
                }
            }
            if {!$found && [inside $box [lindex $sites $k]]} {
                set held 0
                break
            }
        }
        if {$held} {
            set removed $k
            break
        }
    }
    if {$removed < 0} {
        break
    }
    set sites   [lreplace $sites $removed $removed]
    set origins [lreplace $origins $removed $removed]
    incr pruned
}

# Clusters numbered from the north-west, by rows of tiles
set ordered {}
foreach site $sites origin $origins {
    lassign $site x y
    lappend ordered [list [expr {int(($core_y1 - $y) / $tile_y)}] $x $y $origin]
}
set sites   {}
set origins {}
foreach entry [lsort -integer -index 0 [lsort -real -index 1 $ordered]] {
    lappend sites [lrange $entry 1 2]
    lappend origins [lindex $entry 3]
}

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares.tcl: no master $name"
    }
    return $master
}

proc input_terms {master} {
    set terms {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend terms [$mterm getName]
        }
    }
    return $terms
}

# Pins a cluster holds at each level, and the tie cells they need
set level_pins [dict create 0 0 1 0]
foreach {kind name count level} $mix {
    dict incr level_pins $level [expr {$count * [llength [input_terms [master_of $name]]]}]
}
set tie_counts [dict create]
dict for {level pins} $level_pins {
    dict set tie_counts $level [expr {($pins + $tie_fanout - 1) / $tie_fanout}]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_insts {}
set cluster_of  [dict create]
set number      0
foreach site $sites {
    lassign $site site_x site_y
    set cluster [format "%s_%02d" $prefix $number]

    # Cells of the cluster, ties last
    set cells {}
    foreach {kind name count level} $mix {
        for {set k 0} {$k < $count} {incr k} {
            lappend cells [list ${cluster}_${kind}_$k $name $level]
        }
    }
    dict for {level count} $tie_counts {
        lassign [dict get $tie_masters $level] kind name
        for {set k 0} {$k < $count} {incr k} {
            lappend cells [list ${cluster}_${kind}_$k $name tie]
        }
    }

    # Rows about the site, west to east, for the legalizer to spread
    set width 0
    foreach cell $cells {
        incr width [[master_of [lindex $cell 1]] getWidth]
    }
    set row_width [expr {$width / $cluster_rows}]
    set start_x   [expr {[ord::microns_to_dbu $site_x] - $row_width / 2}]
    set start_x   [expr {$start_x - $start_x % $site_width}]
    set first_row [expr {([ord::microns_to_dbu $site_y] - $row_origin) / $row_pitch - $cluster_rows / 2}]
    set row       0
    set x         $start_x
    set created   {}
    foreach cell $cells {
        lassign $cell name master_name level
        set master [master_of $master_name]
        if {$x - $start_x + [$master getWidth] > $row_width + $site_width && $row < $cluster_rows - 1} {
            incr row
            set x $start_x
        }
        set y     [expr {$row_origin + ($first_row + $row) * $row_pitch}]
        set orient R0
        foreach span [spans_at [microns $y]] {
            set orient [lindex $span 2]
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend created [list $inst $level]
        lappend spare_insts $inst
        dict set cluster_of $name $number
        incr x [$master getWidth]
    }

    # Ties
    # Input pins go to the cluster's tie cells of their level in order,
    # tie_fanout pins to each cell.
    set loads [dict create 0 {} 1 {}]
    set ties  [dict create 0 {} 1 {}]
    foreach entry $created {
        lassign $entry inst level
        if {$level eq "tie"} {
            set tie_level [expr {[string match *TIEHI* [[$inst getMaster] getName]] ? 1 : 0}]
            dict lappend ties $tie_level $inst
            continue
        }
        foreach term [input_terms [$inst getMaster]] {
            dict lappend loads $level [$inst findITerm $term]
        }
    }
    dict for {level iterms} $loads {
        set index 0
        foreach tie [dict get $ties $level] {
            set output [lindex [dict get $tie_masters $level] 2]
            set net    [odb::dbNet_create $block "[$tie getName]_net"]
            [$tie findITerm $output] connect $net
            foreach iterm [lrange $iterms $index [expr {$index + $tie_fanout - 1}]] {
                $iterm connect $net
            }
            incr index $tie_fanout
        }
        if {$index < [llength $iterms]} {
            error "spares.tcl: $cluster has [llength $iterms] pins at level $level for [llength [dict get $ties $level]] tie cells"
        }
    }
    incr number
}

global_connect

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------

# Every other placed cell is locked, so that only the spares move into
# free sites and the placement of the function stays as it was.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $cluster_of [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Spares stay where they are. The gates and ties keep their cells and
# pins through every repair, the flops only their place, since a flop
# that nothing may touch stops the tree builder.
set flops 0
foreach inst $spare_insts {
    $inst setPlacementStatus FIRM
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        incr flops
    } else {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# --------------------------------------------------------------------------
# Distances after legalization
# --------------------------------------------------------------------------

set centres [lrepeat [llength $sites] {0.0 0.0 0}]
foreach inst $spare_insts {
    set k [dict get $cluster_of [$inst getName]]
    lassign [lindex $centres $k] sum_x sum_y count
    lassign [centre_of $inst] x y
    lset centres $k [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
}
set placed {}
foreach centre $centres {
    lassign $centre sum_x sum_y count
    lappend placed [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set worst 0.0
set total 0.0
foreach entry [nearest_sites $registers $placed] {
    set worst [expr {max($worst, [lindex $entry 0])}]
    set total [expr {$total + [lindex $entry 0]}]
}
set mean [expr {$total / [llength $registers]}]

set summary [format "spares: %d clusters (%d by tile, %d by unit, %d to cover, %d pruned), %d cells, %d of them flops, %d ties a cluster" \
                 [llength $sites] $tile_sites $unit_sites $cover_sites $pruned [llength $spare_insts] $flops \
                 [expr {[dict get $tie_counts 0] + [dict get $tie_counts 1]}]]
set distance [format "spares: %d registers within %.1f um of a cluster, mean %.1f um, limit %.1f um" \
                  [llength $registers] $worst $mean $spare_distance]
puts $summary
puts $distance
if {[info exists ::env(REPORTS_DIR)]} {
    set handle [open [file join $::env(REPORTS_DIR) spares.txt] w]
    puts $handle $summary
    puts $handle $distance
    puts $handle "spares: keep-outs of [join $trunk_report {, }]"
    set number 0
    foreach site $sites centre $placed origin $origins {
        puts $handle [format "%s_%02d planned (%.1f, %.1f) um, placed (%.1f, %.1f) um, by %s" \
                          $prefix $number {*}$site {*}$centre $origin]
        incr number
    }
    close $handle
}
if {$worst > $spare_distance} {
    error "spares.tcl: a register lies $worst um from the nearest cluster, over $spare_distance um"
}
