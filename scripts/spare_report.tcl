# ==========================================================================
# spare_report.tcl : spare clusters, their state and their reach
# ==========================================================================

set passed 0
set failed 0
set lines  {}

proc say {text} {
    global lines
    puts $text
    lappend lines $text
}

proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        say "PASS $name: $detail"
    } else {
        incr failed
        say "FAIL $name: $detail"
    }
}

# A few names of a list, for a detail
proc examples {names} {
    if {![llength $names]} {
        return ""
    }
    return " ([join [lrange $names 0 3] {, }])"
}

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
}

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

# Clock port behind a clock pin, through the tree's buffers and gates
proc clock_root {net} {
    global clock_of_net
    set name [$net getName]
    if {[info exists clock_of_net($name)]} {
        return $clock_of_net($name)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    set driver [driver_of $net]
    if {$root eq "" && $driver ne "NULL"} {
        set inst   [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[llength $inputs] == 1} {
            set root [clock_root [lindex $inputs 0]]
        }
    }
    set clock_of_net($name) $root
    return $root
}

proc role_of {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $master -> level]} {
        return [expr {$level eq "HI" ? "tiehi" : "tielo"}]
    }
    if {[regexp {^(SDF|DFF)} $master]} {
        return flop
    }
    return gate
}

proc unit_of {name} {
    set parts [split [string map {\\ ""} $name] .]
    if {[string match g_* [lindex $parts 0]] && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

proc report {} {
    require_env {CHECK_LAYOUT CHECK_LIBS SPARE_DISTANCE}

    # Rules of the plan
    set distance_limit $::env(SPARE_DISTANCE)
    set tie_fanout     12
    set pattern        {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$}
    if {![string is double -strict $distance_limit]} {
        error "SPARE_DISTANCE is not a length in um: $distance_limit"
    }

    # Design at the typical corner
    foreach path [concat $::env(CHECK_LIBS) $::env(CHECK_LAYOUT)] {
        if {![file exists $path]} {
            error "$path does not exist"
        }
    }
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_db $::env(CHECK_LAYOUT)
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$::env(CHECK_LAYOUT) holds no design"
    }

    # Spare cells by cluster and kind
    set spares   [dict create]
    set clusters [dict create]
    set unparsed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        if {![regexp $pattern $name -> cluster kind index]} {
            lappend unparsed $name
            continue
        }
        dict set spares $name [list $inst $cluster $kind]
        dict lappend clusters $cluster $inst
    }
    if {[llength $unparsed]} {
        error "[llength $unparsed] spare names of no cluster, such as [lrange $unparsed 0 2]"
    }
    if {![dict size $spares]} {
        error "the layout holds no spare cell"
    }

    # Mix
    set mixes [dict create]
    set kinds {}
    dict for {name entry} $spares {
        lassign $entry inst cluster kind
        set count [expr {[dict exists $mixes $cluster $kind] ? [dict get $mixes $cluster $kind] : 0}]
        dict set mixes $cluster $kind [incr count]
        if {$kind ni $kinds} {
            lappend kinds $kind
        }
    }
    set first [lindex [lsort [dict keys $clusters]] 0]
    set reference [lsort -stride 2 [dict get $mixes $first]]
    set odd {}
    dict for {cluster mix} $mixes {
        if {[lsort -stride 2 $mix] ne $reference} {
            lappend odd $cluster
        }
    }
    set per_cluster [dict get $mixes $first]
    set flop_kinds {}
    set tie_kinds  {}
    dict for {name entry} $spares {
        lassign $entry inst cluster kind
        switch [role_of $inst] {
            flop          { if {$kind ni $flop_kinds} { lappend flop_kinds $kind } }
            tiehi - tielo { if {$kind ni $tie_kinds} { lappend tie_kinds $kind } }
        }
    }
    set cell_kinds {}
    foreach kind $kinds {
        if {$kind ni $tie_kinds} {
            lappend cell_kinds $kind
        }
    }

    say [format "spares: %d clusters of %d cells, %d cells in all" [dict size $clusters] \
             [llength [dict get $clusters $first]] [dict size $spares]]
    say [format "%-8s %-22s %8s %8s" kind master cluster total]
    foreach kind $kinds {
        set master ""
        dict for {name entry} $spares {
            if {[lindex $entry 2] eq $kind} {
                set master [[[lindex $entry 0] getMaster] getName]
                break
            }
        }
        say [format "%-8s %-22s %8d %8d" $kind $master [dict get $per_cluster $kind] \
                 [expr {[dict get $per_cluster $kind] * [dict size $clusters]}]]
    }
    verdict spare_mix [expr {[llength $odd] == 0 && [llength $flop_kinds] > 0}] \
        "[dict size $clusters] clusters, [llength $odd] with another mix than spare_$first[examples $odd], [llength $flop_kinds] flop kinds"

    # Placement status and repair protection
    set loose     {}
    set protected {}
    set unprotected {}
    dict for {name entry} $spares {
        set inst [lindex $entry 0]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend loose $name
        }
        set touch [$inst isDoNotTouch]
        if {[role_of $inst] eq "flop"} {
            if {$touch} {
                lappend protected $name
            }
        } elseif {!$touch} {
            lappend unprotected $name
        }
    }
    verdict spares_fixed [expr {[llength $loose] == 0}] \
        "[expr {[dict size $spares] - [llength $loose]}] of [dict size $spares] spare cells fixed[examples $loose]"
    verdict spares_dont_touch [expr {[llength $protected] == 0 && [llength $unprotected] == 0}] \
        "[llength $unprotected] gates or ties open to repair[examples $unprotected], [llength $protected] flops held from it[examples $protected]"

    # State of each spare
    # A free spare has every input on a tie net of its own cluster and its
    # output open, a free flop its clock held low. A used spare drives a
    # load and has no input left on a tie, a used flop its clock on a
    # clock net. Anything between is a change left half done.
    set free       [dict create]
    set used       [dict create]
    set broken     {}
    set tie_loads  [dict create]
    set tie_other  {}
    dict for {name entry} $spares {
        lassign $entry inst cluster kind
        set role [role_of $inst]
        if {$role in {tiehi tielo}} {
            set output [lindex [$inst getITerms] 0]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output $iterm
                }
            }
            set net [$output getNet]
            set loads 0
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {$iterm eq $output} {
                        continue
                    }
                    incr loads
                    set load [[$iterm getInst] getName]
                    if {![dict exists $spares $load] || [lindex [dict get $spares $load] 1] ne $cluster} {
                        lappend tie_other "$name>$load"
                    }
                }
            }
            dict set tie_loads $name $loads
            continue
        }
        set tied    1
        set untied  0
        set on_ties 0
        set loaded  0
        set clock   ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                    set loaded 1
                }
                continue
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
            set source [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
            set on_tie [expr {$source ne "" && [dict exists $spares $source] \
                                  && [role_of [$driver getInst]] in {tiehi tielo} \
                                  && [lindex [dict get $spares $source] 1] eq $cluster}]
            if {!$on_tie} {
                set tied 0
                incr untied
            } else {
                incr on_ties
            }
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                set clock [expr {$on_tie ? [role_of [$driver getInst]] : "net"}]
            }
        }
        if {$loaded && $on_ties == 0 && ($role ne "flop" || $clock eq "net")} {
            dict set used $name $kind
        } elseif {!$loaded && $tied && ($role ne "flop" || $clock eq "tielo")} {
            dict set free $name $kind
        } else {
            lappend broken $name
        }
    }
    set spare_cells [expr {[dict size $free] + [dict size $used] + [llength $broken]}]
    verdict spare_state [expr {[llength $broken] == 0}] \
        "$spare_cells spare gates and flops, [dict size $free] free, [dict size $used] used, [llength $broken] half connected[examples $broken]"

    # Spares used by changes, by cluster
    set used_by_cluster [dict create]
    dict for {name kind} $used {
        dict lappend used_by_cluster [lindex [dict get $spares $name] 1] $kind
    }
    say ""
    say [format "used spares: %d in %d clusters" [dict size $used] [dict size $used_by_cluster]]
    foreach cluster [lsort [dict keys $used_by_cluster]] {
        set counts [dict create]
        foreach kind [dict get $used_by_cluster $cluster] {
            dict incr counts $kind
        }
        set text {}
        foreach kind [lsort [dict keys $counts]] {
            lappend text "$kind [dict get $counts $kind]"
        }
        say [format "spare_%-3s %3d used: %s" $cluster [llength [dict get $used_by_cluster $cluster]] [join $text {, }]]
    }
    say [format "FIGURE spares_used %d" [dict size $used]]
    say ""
    set most [tcl::mathfunc::max 0 {*}[dict values $tie_loads]]
    set idle 0
    dict for {name count} $tie_loads {
        incr idle [expr {$count == 0}]
    }
    verdict tie_fanout [expr {$most <= $tie_fanout && [llength $tie_other] == 0}] \
        "[dict size $tie_loads] tie cells, at most $most pins each (limit $tie_fanout), $idle with no load, [llength $tie_other] pins outside their cluster[examples $tie_other]"

    # Cluster centres, over all their cells
    set centres [dict create]
    dict for {cluster insts} $clusters {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $insts {
            lassign [centre_of $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        dict set centres $cluster [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
    }

    # Free spares of each kind by cluster
    set stock [dict create]
    dict for {name kind} $free {
        set cluster [lindex [dict get $spares $name] 1]
        set count   [expr {[dict exists $stock $cluster $kind] ? [dict get $stock $cluster $kind] : 0}]
        dict set stock $cluster $kind [incr count]
    }

    # Registers by unit and clock domain, and their nearest cluster
    global clock_of_net
    array unset clock_of_net
    set rows       [dict create]
    set unclocked  {}
    set registers  0
    set served_all [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [dict exists $spares [$inst getName]]} {
            continue
        }
        set net    [[$inst findITerm CLK] getNet]
        set domain [expr {$net eq "NULL" ? "" : [clock_root $net]}]
        if {$domain eq ""} {
            lappend unclocked [$inst getName]
            continue
        }
        lassign [centre_of $inst] x y
        set best    1e9
        set nearest ""
        dict for {cluster centre} $centres {
            lassign $centre cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $best} {
                set best    $distance
                set nearest $cluster
            }
        }
        set key [list [unit_of [$inst getName]] $domain]
        if {![dict exists $rows $key]} {
            dict set rows $key [list 0 0.0 0.0 {}]
        }
        lassign [dict get $rows $key] count worst total served
        if {$nearest ni $served} {
            lappend served $nearest
        }
        dict set rows $key [list [incr count] [expr {max($worst, $best)}] [expr {$total + $best}] $served]
        dict incr served_all $nearest
        incr registers
    }
    if {[llength $unclocked]} {
        error "[llength $unclocked] registers with no clock port behind them, such as [lrange $unclocked 0 2]"
    }
    if {!$registers} {
        error "the layout holds no register"
    }

    # Table by unit and domain, with the free spares of the clusters
    # nearest to its registers
    set short_kinds [lmap kind $cell_kinds {string range $kind 0 4}]
    set heading [format "%-26s %-8s %9s %8s %8s %7s" unit domain registers clusters worst_um mean_um]
    foreach kind $short_kinds {
        append heading [format " %5s" $kind]
    }
    say ""
    say "free spares in the clusters nearest to the registers of each unit, distances Manhattan to the cluster centre"
    say $heading
    set misses {}
    foreach key [lsort -index 0 [lsort -index 1 [dict keys $rows]]] {
        lassign $key unit domain
        lassign [dict get $rows $key] count worst total served
        set line [format "%-26s %-8s %9d %8d %8.1f %7.1f" $unit $domain $count [llength $served] $worst [expr {$total / $count}]]
        foreach kind $cell_kinds {
            set sum 0
            foreach cluster $served {
                if {[dict exists $stock $cluster $kind]} {
                    incr sum [dict get $stock $cluster $kind]
                }
            }
            append line [format " %5d" $sum]
        }
        say $line
        if {$worst > $distance_limit} {
            lappend misses [format "%s %s %.1f um" $unit $domain $worst]
        }
    }

    # Distance by clock domain
    set domains [lsort -unique [lmap key [dict keys $rows] {lindex $key 1}]]
    foreach domain $domains {
        set count 0
        set worst 0.0
        set total 0.0
        set far   ""
        dict for {key figures} $rows {
            if {[lindex $key 1] ne $domain} {
                continue
            }
            lassign $figures rows_count rows_worst rows_total
            incr count $rows_count
            set total [expr {$total + $rows_total}]
            if {$rows_worst > $worst} {
                set worst $rows_worst
                set far   [lindex $key 0]
            }
        }
        verdict distance_$domain [expr {$worst <= $distance_limit}] \
            [format "%d registers, worst %.1f um (%s), mean %.1f um, limit %.1f um" $count $worst $far \
                 [expr {$total / $count}] $distance_limit]
    }
    verdict distance_units [expr {[llength $misses] == 0}] \
        "[dict size $rows] units and domains, [llength $misses] with a register beyond $distance_limit um[examples $misses]"

    # Clusters
    say ""
    say [format "%-9s %8s %8s %10s" cluster x_um y_um registers]
    foreach cluster [lsort [dict keys $centres]] {
        lassign [dict get $centres $cluster] x y
        set count [expr {[dict exists $served_all $cluster] ? [dict get $served_all $cluster] : 0}]
        say [format "spare_%-3s %8.1f %8.1f %10d" $cluster $x $y $count]
    }
    set empty 0
    foreach cluster [dict keys $centres] {
        incr empty [expr {![dict exists $served_all $cluster]}]
    }
    verdict clusters_serve [expr {$empty == 0}] "$empty of [dict size $centres] clusters nearest to no register"

    # Leakage at the typical corner
    # Tie nets hold the spares' inputs constant, so their leakage is that
    # of the held state.
    set corner      [sta::cmd_corner]
    set spare_power 0.0
    set cell_power  0.0
    set cell_count  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set cell [get_cells -quiet [$inst getName]]
        if {[llength $cell] != 1} {
            continue
        }
        set leakage [lindex [sta::instance_power $cell $corner] 2]
        set cell_power [expr {$cell_power + $leakage}]
        incr cell_count
        if {[dict exists $spares [$inst getName]]} {
            set spare_power [expr {$spare_power + $leakage}]
        }
    }
    if {$cell_power <= 0.0} {
        error "no standard cell leakage at [get_name $corner]"
    }
    say ""
    say [format "leakage: spares %.4f uW, all %d standard cells %.3f uW, %.2f%%, at the typical corner without activity" \
             [expr {$spare_power * 1e6}] $cell_count [expr {$cell_power * 1e6}] [expr {100.0 * $spare_power / $cell_power}]]
    say [format "FIGURE spare_leakage_uw %.4f" [expr {$spare_power * 1e6}]]
}

if {[catch {report} message]} {
    say "ERROR spare_report: $message"
    say "$passed passed, [expr {$failed + 1}] failed"
    set status 1
} else {
    say "$passed passed, $failed failed"
    set status [expr {$failed > 0}]
}
if {[info exists ::env(SPARE_REPORT)] && $::env(SPARE_REPORT) ne ""} {
    set handle [open $::env(SPARE_REPORT) w]
    puts $handle [join $lines \n]
    close $handle
}
exit $status
