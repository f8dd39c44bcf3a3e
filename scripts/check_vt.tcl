# ==========================================================================
# check_vt.tcl : threshold flavour shares of a placed design
# ==========================================================================

set passed 0
set failed 0

proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
}

proc load_layout {} {
    require_env CHECK_LAYOUT
    set layout $::env(CHECK_LAYOUT)
    if {![file exists $layout]} {
        error "$layout does not exist"
    }
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        require_env {TECH_LEF SC_LEF}
        read_lef $::env(TECH_LEF)
        foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
            read_lef $lef
        }
        read_def $layout
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$layout holds no design"
    }
    return $block
}

proc read_flavours {path} {
    set handle [open $path]
    set flavours {}
    set number 0
    foreach line [split [read $handle] \n] {
        incr number
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
            close $handle
            error "$path line $number is not 'flavour suffix share': $line"
        }
        lappend flavours $line
    }
    close $handle
    if {![llength $flavours]} {
        error "$path lists no flavour"
    }
    return $flavours
}

proc check_all {} {
    require_env VT_GROUPS
    set flavours [read_flavours $::env(VT_GROUPS)]
    set block    [load_layout]

    # Count logic instances by flavour
    # Taps, fill and decap carry no logic, so they are left out of the
    # count to keep them from thinning the share. Spare cells are counted
    # apart for the same reason, and the shares are judged without them.
    set counts   [dict create]
    set spares   [dict create]
    set total    0
    set spare_total 0
    set unknown  {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set spare [string match spare_* [$inst getName]]
        if {$spare} {
            incr spare_total
        } else {
            incr total
        }
        set matched ""
        foreach flavour $flavours {
            lassign $flavour name suffix
            if {[string match *$suffix [$master getName]]} {
                set matched $name
            }
        }
        if {$matched eq ""} {
            lappend unknown [$master getName]
        } elseif {$spare} {
            dict incr spares $matched
        } else {
            dict incr counts $matched
        }
    }
    if {$total == 0} {
        error "no logic instance in the design"
    }

    # Share of every flavour
    set shares {}
    puts [format "%-6s %8s %8s %8s %8s %12s" flavour cells share_pct spares limit_pct with_spares_pct]
    foreach flavour $flavours {
        lassign $flavour name suffix limit
        set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
        set spare [expr {[dict exists $spares $name] ? [dict get $spares $name] : 0}]
        set share [expr {100.0 * $count / $total}]
        set with  [expr {100.0 * ($count + $spare) / ($total + $spare_total)}]
        dict set shares $name [list $count $share $limit]
        puts [format "%-6s %8d %8.2f %8d %8.0f %12.2f" $name $count $share $spare $limit $with]
    }
    puts "logic instances: $total of the function, $spare_total spare cells"
    dict for {name figures} $shares {
        puts [format "FIGURE vt_share_pct_%s %.2f" $name [lindex $figures 1]]
    }

    # Shares against their limits
    dict for {name figures} $shares {
        lassign $figures count share limit
        if {$limit < 100} {
            verdict vt_share_$name [expr {$share <= $limit}] \
                [format "%d of %d logic instances, %.2f%%, limit %.0f%%" $count $total $share $limit]
        }
    }
    set unknown [lsort -unique $unknown]
    verdict vt_known [expr {[llength $unknown] == 0}] \
        "[llength $unknown] cell masters of no listed flavour [lrange $unknown 0 4]"
}

if {[catch {check_all} message]} {
    puts "ERROR check_vt: $message"
    puts "$passed passed, [expr {$failed + 1}] failed"
    exit 1
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
