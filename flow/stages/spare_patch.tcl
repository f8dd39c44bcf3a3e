# ==========================================================================
# spare_patch.tcl : metal-only change on the released database
# ==========================================================================

# Runs in the stock flow's environment (FLOW_VARIANT of the change) on a
# copy of the released final database, eco_start.odb with eco_start.sdc,
# and writes 5_route.odb and 5_route.sdc for the final stage. Fill stays
# in place, and no cell is added, removed, moved or resized: the change
# is made of spare cells, wires and vias alone.
#
# The change (SPARE_PATCH, eco/NAME/spares.txt) lists its taps, its gates
# and flops in groups, and the loads that move to its outputs; logic taps
# come resolved by scripts/spare_taps.py (SPARE_TAPS). Each group takes
# the cluster nearest its taps that still has free spares of every kind
# it needs. The table of spares used (SPARE_TABLE) and the report
# (ECO_REPORT) follow.

foreach name {SPARE_PATCH SPARE_TAPS SPARE_TABLE SPARE_NET_PREFIX ECO_REPORT RCX_RULES CORNERS RESULTS_DIR
              REPORTS_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spare_patch: $name is not set"
    }
}
foreach path [list $::env(SPARE_PATCH) $::env(SPARE_TAPS) $::env(RESULTS_DIR)/eco_start.odb $::env(RCX_RULES)] {
    if {![file exists $path]} {
        error "spare_patch: $path does not exist"
    }
}
set patch_db  $::env(RESULTS_DIR)/5_route.odb
set route_drc $::env(REPORTS_DIR)/5_spare_patch_drc.rpt
file delete -force $patch_db $::env(ECO_REPORT) $::env(SPARE_TABLE)

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set report [open $::env(ECO_REPORT).part w]

proc note {text} {
    puts $::report $text
    puts "spare_patch: $text"
}

proc microns {dbu} {
    return [expr {$dbu / double([$::block getDbUnitsPerMicron])}]
}

# --------------------------------------------------------------------------
# Database queries
# --------------------------------------------------------------------------

proc find_inst {name} {
    foreach candidate [list [string map {[ \\[ ] \\]} $name] $name] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "spare_patch: no instance $name"
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spare_patch: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [microns $x] [microns $y]]
}

# Pins of a net, as points in um
proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [pin_point $iterm]
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend points [list [microns $x] [microns $y]]
        }
    }
    return $points
}

proc distance {point points} {
    lassign $point x y
    set best 1e9
    foreach other $points {
        lassign $other ox oy
        set best [expr {min($best, abs($x - $ox) + abs($y - $oy))}]
    }
    return $best
}

proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_signal {iterm} {
    return [expr {[$iterm getSigType] ni {POWER GROUND}}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [is_signal $iterm]} {
            return $iterm
        }
    }
    error "spare_patch: [$inst getName] has no output"
}

# --------------------------------------------------------------------------
# The change
# --------------------------------------------------------------------------

set taps   [dict create]    ;# name -> {kind args}
set cells  {}               ;# {group name kind pins} in file order
set moves  {}
set groups {}
set handle [open $::env(SPARE_PATCH)]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch [lindex $line 0] {
        tap {
            dict set taps [lindex $line 1] [list [lindex $line 2] {*}[lrange $line 3 end]]
        }
        gate -
        flop {
            set group [lindex $line 1]
            set name  [lindex $line 2]
            if {[lindex $line 0] eq "gate"} {
                set kind [lindex $line 3]
                set pin_words [lrange $line 4 end]
            } else {
                set kind flop
                set pin_words [lrange $line 3 end]
            }
            set pins [dict create]
            foreach word $pin_words {
                if {![regexp {^([A-Z0-9]+)=(\S+)$} $word -> pin signal]} {
                    error "spare_patch: unread pin $word of $name"
                }
                dict set pins $pin $signal
            }
            lappend cells [list $group $name $kind $pins]
            if {$group ni $groups} {
                lappend groups $group
            }
        }
        move {
            if {[llength $line] == 3} {
                lappend moves [list {*}[lrange $line 1 2] {}]
            } elseif {[llength $line] == 5 && [lindex $line 3] eq "on"} {
                lappend moves [list {*}[lrange $line 1 2] [lindex $line 4]]
            } else {
                error "spare_patch: unread line $line"
            }
        }
        default {
            error "spare_patch: unread line $line"
        }
    }
}
close $handle
set produced [dict create]
foreach cell $cells {
    lassign $cell group name kind pins
    if {[dict exists $produced $name] || [dict exists $taps $name]} {
        error "spare_patch: signal $name is defined twice"
    }
    dict set produced $name $group
}

set resolved [dict create]
set handle [open $::env(SPARE_TAPS)]
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "tap" && [lindex $line 2] eq "net"} {
        dict set resolved [lindex $line 1] [lrange $line 3 end]
    }
}
close $handle

# --------------------------------------------------------------------------
# Tap candidates: each tap is one or more nets, of which the nearest to
# its group's cluster is taken
# --------------------------------------------------------------------------

proc reset_nets {flop polarity} {
    # The synchronizer's QN is the reset inverted; buffers keep and
    # inverters flip the polarity down the tree.
    set start [[output_iterm $flop] getNet]
    set found {}
    set stack [list [list $start low]]
    set seen [dict create]
    while {[llength $stack]} {
        lassign [lindex $stack end] net level
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {$level eq $polarity} {
            lappend found $net
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            set next [[output_iterm [$iterm getInst]] getNet]
            if {$next eq "NULL"} continue
            if {[string match BUF* [$master getName]]} {
                lappend stack [list $next $level]
            } elseif {[string match INV* [$master getName]]} {
                lappend stack [list $next [expr {$level eq "low" ? "high" : "low"}]]
            }
        }
    }
    return $found
}

proc clock_leaves {gate} {
    set start [[find_iterm $gate GCLK] getNet]
    set leaves {}
    set stack [list $start]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set registers 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT"} continue
            if {[is_register $inst]} {
                incr registers
            } elseif {[regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]]} {
                lappend stack [[output_iterm $inst] getNet]
            }
        }
        if {$registers > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc tap_candidates {name} {
    if {![dict exists $::taps $name]} {
        error "spare_patch: no tap $name"
    }
    set args [lassign [dict get $::taps $name] kind]
    switch $kind {
        port {
            set bterm [$::block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} {
                error "spare_patch: no port [lindex $args 0]"
            }
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    set net [[output_iterm $buffer] getNet]
                }
            }
            return [list $net]
        }
        pin {
            set net [[find_iterm [find_inst [lindex $args 0]] [lindex $args 1]] getNet]
            if {$net eq "NULL"} {
                error "spare_patch: [lindex $args 0]/[lindex $args 1] has no net"
            }
            return [list $net]
        }
        logic {
            if {![dict exists $::resolved $name]} {
                error "spare_patch: logic tap $name was not resolved"
            }
            return [lmap net_name [dict get $::resolved $name] {
                set net [$::block findNet $net_name]
                if {$net eq "NULL"} {
                    error "spare_patch: no net $net_name for tap $name"
                }
                set net
            }]
        }
        reset {
            return [reset_nets [find_inst [lindex $args 0]] [lindex $args 1]]
        }
        clock {
            return [clock_leaves [find_inst [lindex $args 0]]]
        }
        scan_enable {
            # Taken from the chain neighbour of the group's flop
            return {}
        }
        default {
            error "spare_patch: tap $name of unknown kind $kind"
        }
    }
}

# --------------------------------------------------------------------------
# Clusters and free spares
# --------------------------------------------------------------------------

# A spare is free while its output drives no net.
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind number]} continue
    if {[string match tie* $kind]} continue
    set output [output_iterm $inst]
    set free [expr {[$output getNet] eq "NULL"}]
    dict lappend clusters $cluster [list $kind $inst $free]
}
if {![dict size $clusters]} {
    error "spare_patch: the database holds no spare cell"
}
proc cluster_center {cluster} {
    set x 0
    set y 0
    set count 0
    foreach entry [dict get $::clusters $cluster] {
        lassign [pin_point [output_iterm [lindex $entry 1]]] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Points that a group must reach: the pins of its taps' nets (a tap of
# several candidates counts with its nearest) and the loads that move to
# its outputs.
set move_loads [dict create]
# A move takes every load of its tap but scan inputs, or only the load
# on one cell: a named instance, or the driver of another tap's net.
proc move_cell {where} {
    if {[regexp {^driver:(\S+)$} $where -> tap]} {
        set nets [tap_candidates $tap]
        if {[llength $nets] != 1 || [[lindex $nets 0] getFirstOutput] eq "NULL"} {
            error "spare_patch: tap $tap names no one driver"
        }
        return [[[lindex $nets 0] getFirstOutput] getInst]
    }
    return [find_inst $where]
}

foreach move $moves {
    lassign $move tap signal where
    set candidates [tap_candidates $tap]
    if {[llength $candidates] != 1} {
        error "spare_patch: moved tap $tap has [llength $candidates] nets"
    }
    set only [expr {$where eq {} ? "NULL" : [move_cell $where]}]
    set loads {}
    foreach iterm [[lindex $candidates 0] getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getMTerm] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] eq "SI"} continue
        if {$only ne "NULL" && [$iterm getInst] ne $only} continue
        lappend loads $iterm
    }
    if {![llength $loads]} {
        error "spare_patch: tap $tap has no load to move"
    }
    dict set move_loads $tap [list $signal $loads]
}

proc group_cost {group center} {
    set cost 0.0
    foreach cell $::cells {
        lassign $cell cell_group name kind pins
        if {$cell_group ne $group} continue
        dict for {pin signal} $pins {
            if {[dict exists $::produced $signal]} continue
            set best 1e9
            foreach net [tap_candidates $signal] {
                set best [expr {min($best, [distance $center [net_points $net]])}]
            }
            if {$best < 1e9} {
                set cost [expr {$cost + $best}]
            }
        }
    }
    dict for {tap entry} $::move_loads {
        lassign $entry signal loads
        if {[dict get $::produced $signal] ne $group} continue
        foreach iterm $loads {
            set cost [expr {$cost + [distance $center [list [pin_point $iterm]]]}]
        }
    }
    return $cost
}

set taken    [dict create]    ;# spare instance name -> 1
set chosen   [dict create]    ;# group -> cluster
set assigned [dict create]    ;# signal -> spare instance
foreach group $groups {
    set needed [dict create]
    foreach cell $cells {
        if {[lindex $cell 0] eq $group} {
            dict incr needed [lindex $cell 2]
        }
    }
    set best {}
    set best_cost 1e12
    dict for {cluster entries} $clusters {
        set fits 1
        dict for {kind count} $needed {
            set free 0
            foreach entry $entries {
                lassign $entry entry_kind inst is_free
                if {$entry_kind eq $kind && $is_free && ![dict exists $::taken [$inst getName]]} {
                    incr free
                }
            }
            if {$free < $count} {
                set fits 0
            }
        }
        if {!$fits} continue
        set cost [group_cost $group [cluster_center $cluster]]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $cluster
        }
    }
    if {$best eq {}} {
        error "spare_patch: no cluster has free spares for group $group ([dict keys $needed])"
    }
    dict set chosen $group $best
    note [format "group %s: cluster spare_%s at (%.1f, %.1f), %.1f um to its taps and loads in all" \
              $group $best {*}[cluster_center $best] $best_cost]
    foreach cell $cells {
        lassign $cell cell_group name kind pins
        if {$cell_group ne $group} continue
        foreach entry [dict get $clusters $best] {
            lassign $entry entry_kind inst is_free
            if {$entry_kind eq $kind && $is_free && ![dict exists $::taken [$inst getName]]} {
                dict set ::taken [$inst getName] 1
                dict set assigned $name $inst
                break
            }
        }
    }
}

# --------------------------------------------------------------------------
# Connections
# --------------------------------------------------------------------------

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                              [$inst getPlacementStatus]]
}
global_route -start_incremental

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

# Every tap is one net, the candidate nearest the cluster of its group
set tap_net [dict create]
proc signal_net {signal group} {
    if {[dict exists $::output_net $signal]} {
        return [dict get $::output_net $signal]
    }
    set key $signal/$group
    if {![dict exists $::tap_net $key]} {
        set center [cluster_center [dict get $::chosen $group]]
        set best NULL
        set best_distance 1e9
        foreach net [tap_candidates $signal] {
            set d [distance $center [net_points $net]]
            if {$d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
        if {$best eq "NULL"} {
            error "spare_patch: tap $signal has no net"
        }
        dict set ::tap_net $key $best
    }
    return [dict get $::tap_net $key]
}

# The spares are don't-touch against repair, which also bars edits of
# their pins: the mark is lifted for the edits and set again after them.
dict for {name inst} $assigned {
    $inst setDoNotTouch 0
}

# Outputs first, so that gates may read each other
set output_net [dict create]
foreach cell $cells {
    lassign $cell group name kind pins
    set inst [dict get $assigned $name]
    set net [odb::dbNet_create $block "$::env(SPARE_NET_PREFIX)${group}_$name"]
    [output_iterm $inst] connect $net
    dict set output_net $name $net
    touch $net
}

set flop_rows {}
foreach cell $cells {
    lassign $cell group name kind pins
    set inst [dict get $assigned $name]
    if {$kind eq "flop"} {
        # The flop goes into the chain of a register on its clock leaf,
        # just ahead of the nearest one whose scan input comes straight
        # from another register, and takes that register's scan enable.
        set clock [signal_net [dict get $pins CLK] $group]
        set here [pin_point [output_iterm $inst]]
        set next NULL
        set next_distance 1e9
        foreach iterm [$clock getITerms] {
            set other [$iterm getInst]
            if {$other eq $inst || ![is_register $other] || [string match spare_* [$other getName]]} continue
            set scan_net [[find_iterm $other SI] getNet]
            if {$scan_net eq "NULL"} continue
            set driver [$scan_net getFirstOutput]
            if {$driver eq "NULL" || ![is_register [$driver getInst]]} continue
            set d [distance $here [list [pin_point $iterm]]]
            if {$d < $next_distance} {
                set next $other
                set next_distance $d
            }
        }
        if {$next eq "NULL"} {
            error "spare_patch: no chained register on [$clock getName] for $name"
        }
        set next_in [find_iterm $next SI]
        set chain_net [$next_in getNet]
        set previous [[$chain_net getFirstOutput] getInst]
        set scan_enable [[find_iterm $next SE] getNet]
        foreach {pin net} [list CLK $clock D [signal_net [dict get $pins D] $group] SE $scan_enable SI $chain_net] {
            set iterm [find_iterm $inst $pin]
            touch [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            touch $net
        }
        $next_in disconnect
        $next_in connect [dict get $output_net $name]
        touch $chain_net
        lappend flop_rows [list $name [$inst getName] [$clock getName] [$scan_enable getName] \
                               [$previous getName] [$next getName]]
        continue
    }
    # A spare gate's inputs leave their tie cells
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![is_signal $iterm]} continue
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $pins $pin]} {
            error "spare_patch: $name ($kind) leaves input $pin tied"
        }
        touch [$iterm getNet]
        $iterm disconnect
        set net [signal_net [dict get $pins $pin] $group]
        $iterm connect $net
        touch $net
    }
}

# Loads that move to the change's outputs
dict for {tap entry} $move_loads {
    lassign $entry signal loads
    foreach iterm $loads {
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect [dict get $output_net $signal]
    }
    touch [dict get $output_net $signal]
}

dict for {name inst} $assigned {
    if {![is_register $inst]} {
        $inst setDoNotTouch 1
    }
}

# No spare may stay half connected: every used gate's inputs and output
# carry a signal net, and no tie output is left with a load of the change.
foreach cell $cells {
    set inst [dict get $assigned [lindex $cell 1]]
    foreach iterm [$inst getITerms] {
        if {![is_signal $iterm]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "spare_patch: [$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            error "spare_patch: [$inst getName]/[[$iterm getMTerm] getName] is still tied"
        }
    }
}

# --------------------------------------------------------------------------
# Incremental routing of the touched nets
# --------------------------------------------------------------------------

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $route_drc \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

set added 0
set removed 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master x y status
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    } elseif {[list {*}[$inst getLocation] [$inst getPlacementStatus]] ne [list $x $y $status]} {
        incr moved
    }
}
dict for {name entry} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
note [format "changes: %d cells added, %d removed, %d resized, %d moved, %d nets connected again" \
          $added $removed $resized $moved [dict size $touched]]

set handle [open $route_drc r]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
note "router violations: $violations"
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
note "unrouted nets: $unrouted"
set antenna [check_antennas]
note "antenna violations: $antenna"

# Table of the spares used
proc wire_um {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [microns [$wire getLength]]
}
set table [open $::env(SPARE_TABLE) w]
puts $table [format "%-8s %-16s %-10s %-22s %-6s %-34s %s" group signal cluster spare kind "inputs (pin=net)" "output net, wire um"]
foreach cell $cells {
    lassign $cell group name kind pins
    set inst [dict get $assigned $name]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![is_signal $iterm]} continue
        set net [$iterm getNet]
        lappend inputs [format "%s=%s (%.1f)" [[$iterm getMTerm] getName] [$net getName] [wire_um $net]]
    }
    set out [dict get $output_net $name]
    puts $table [format "%-8s %-16s %-10s %-22s %-6s %-34s %s (%.1f)" $group $name spare_[dict get $chosen $group] \
                     [$inst getName] $kind [join $inputs {, }] [$out getName] [wire_um $out]]
}
foreach row $flop_rows {
    lassign $row name inst clock scan_enable previous next
    puts $table "flop $inst ($name): clock $clock, scan enable $scan_enable, chain $previous -> $inst -> $next"
}
dict for {tap entry} $move_loads {
    lassign $entry signal loads
    foreach iterm $loads {
        puts $table "moved: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from tap $tap to $signal"
    }
}
close $table

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/spare_patch.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/spare_patch.spef
}
foreach corner $::env(CORNERS) {
    note [format "after   %-5s worst setup slack %8.1f ps, worst hold slack %8.1f ps" $corner \
              [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Worst path through each spare used, at each corner
foreach corner $::env(CORNERS) {
    foreach cell $cells {
        lassign $cell group name kind pins
        set inst [dict get $assigned $name]
        set pin [[output_iterm $inst] getMTerm]
        set sta_pin [get_pins "[$inst getName]/[$pin getName]"]
        foreach delay {max min} {
            set paths [find_timing_paths -through $sta_pin -path_delay $delay -corner $corner]
            if {![llength $paths]} {
                note [format "path    %-5s %-3s through %s (%s): no timed path" $corner $delay [$inst getName] $name]
                continue
            }
            set path [lindex $paths 0]
            note [format "path    %-5s %-3s through %-22s %-16s slack %8.1f ps, to %s" $corner $delay \
                      [$inst getName] $name [get_property $path slack] \
                      [get_full_name [get_property $path endpoint]]]
        }
    }
}

write_db $patch_db
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/5_route.sdc
note "result: [file tail $patch_db]"
close $report
file rename -force $::env(ECO_REPORT).part $::env(ECO_REPORT)
if {$added || $removed || $resized || $moved} {
    error "spare_patch: the change touched the base layers"
}
if {$violations > 0 || $unrouted > 0 || $antenna > 0} {
    error "spare_patch: $violations router violations, $unrouted unrouted nets and $antenna antenna violations left"
}
