# ==========================================================================
# write_constraints.tcl : one mode's constraints as signed off
# ==========================================================================

foreach name {FINAL_ODB FINAL_SPEF VIEW_LIBS VIEW_SDC VIEW_MODE VIEW_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "write_constraints: $name is not set"
    }
}

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)

# --------------------------------------------------------------------------
# Recording
# --------------------------------------------------------------------------

# The source file is read in a namespace of its own, in which each object
# query and each constraint command is recorded before it runs. The file
# written repeats the constraints in their order, each with the query
# that named its objects and with the source's comments above it. A list
# that the source built in Tcl is written as bus patterns instead. Each
# query written is run again before its command, and must return exactly
# the objects that the command was given.
namespace eval ::handoff {
    variable source_file [file normalize $::env(VIEW_SDC)]
    variable source_lines [split [read [set file [open $source_file]]] \n]
    close $file
    variable queries {}
    variable written {}
    variable last_line 0
}
namespace eval ::handoff::sdc {}

proc ::handoff::is_objects {word} {
    if {![llength $word]} {
        return 0
    }
    foreach item $word {
        if {![sta::is_object $item]} {
            return 0
        }
    }
    return 1
}

proc ::handoff::remember {found query} {
    variable queries
    foreach word [lrange $query 1 end] {
        if {[is_objects $word]} {
            return
        }
    }
    if {[llength $found]} {
        dict set queries $found $query
    }
}

# Bus patterns of a list of names: each index in brackets becomes [*]
# where the pattern then takes in no other object of the design, and is
# otherwise fixed, first the index that leaves the fewest patterns too
# wide.
proc ::handoff::bus_patterns {query names} {
    set groups {}
    foreach name $names {
        if {[regexp {[][*?{}\\]} [regsub -all {\[[0-9]+\]} $name {}]]} {
            error "write_constraints: $name can't be written as a pattern"
        }
        dict lappend groups [regsub -all {\[[0-9]+\]} $name {[*]}] $name
    }
    set patterns {}
    dict for {pattern members} $groups {
        lappend patterns {*}[narrow $query $pattern $members]
    }
    return $patterns
}

proc ::handoff::narrow {query pattern members} {
    if {[llength [$query -quiet $pattern]] == [llength $members]} {
        return [list $pattern]
    }
    set best {}
    set index 0
    foreach place [regexp -all -indices -inline {\[(?:\*|[0-9]+)\]} $pattern] {
        if {[string range $pattern {*}$place] eq {[*]}} {
            set split {}
            foreach member $members {
                set value [lindex [regexp -all -inline {\[[0-9]+\]} $member] $index]
                dict lappend split [string replace $pattern {*}$place $value] $member
            }
            set wide 0
            dict for {fixed subset} $split {
                incr wide [expr {[llength [$query -quiet $fixed]] != [llength $subset]}]
            }
            if {$best eq "" || $wide < [lindex $best 0]
                || ($wide == [lindex $best 0] && [dict size $split] < [dict size [lindex $best 1]])} {
                set best [list $wide $split]
            }
        }
        incr index
    }
    set patterns {}
    dict for {fixed subset} [lindex $best 1] {
        lappend patterns {*}[narrow $query $fixed $subset]
    }
    return $patterns
}

# The query of a list of objects: the one that made it, or bus patterns
proc ::handoff::query_for {objects} {
    variable queries
    if {[dict exists $queries $objects]} {
        set text [dict get $queries $objects]
    } else {
        set kinds {}
        foreach object $objects {
            dict lappend kinds [sta::object_type $object] [get_full_name $object]
        }
        set parts {}
        dict for {kind names} $kinds {
            switch $kind {
                Clock    { set query get_clocks }
                Port     { set query get_ports }
                Pin      { set query get_pins }
                Instance { set query get_cells }
                default  { error "write_constraints: no query for objects of type $kind" }
            }
            set patterns [bus_patterns $query $names]
            if {[llength $patterns] == 1} {
                lappend parts [list $query [lindex $patterns 0]]
            } else {
                lappend parts "$query \{\n        [join $patterns "\n        "]\n    \}"
            }
        }
        set text [expr {[llength $parts] == 1 ? [lindex $parts 0] : "list \[[join $parts {] [}]\]"}]
    }
    if {[lsort -unique [namespace eval :: $text]] ne [lsort -unique $objects]} {
        error "write_constraints: \[$text\] does not name the objects of the source"
    }
    return "\[$text\]"
}

# Comment lines of the source between the last command written and this
# one. A label of one line names the code below it, so it is kept only
# where a command written follows it.
proc ::handoff::comments_before {line} {
    variable source_lines
    variable last_line
    set text {}
    set block {}
    for {set number [expr {$last_line + 1}]} {$number <= $line} {incr number} {
        set content [string trim [lindex $source_lines $number-1]]
        if {[string index $content 0] eq "#"} {
            if {![regexp {^# =+$|^# \S+ : } $content]} {
                lappend block $content
            }
            continue
        }
        if {[llength $block] > 1 || [string match *. [lindex $block 0]] || $number == $line} {
            lappend text {*}$block
        }
        set block {}
        if {$content eq "" && $number < $line} {
            lappend text ""
        }
    }
    set last_line [expr {max($last_line, $line)}]
    return $text
}

# A command on lines of up to 100 characters, each option with its value
# and a positional object list with the option before it
proc ::handoff::command_text {words} {
    set units {}
    for {set at 0} {$at < [llength $words]} {incr at} {
        set unit [lindex $words $at]
        set next [lindex $words $at+1]
        if {[string match -* $unit] && $next ne "" && ![string match -* $next]} {
            append unit " $next"
            incr at
            set next [lindex $words $at+1]
            if {![string match {*\[*} $unit] && [string match {\[*} $next]} {
                append unit " $next"
                incr at
            }
        }
        lappend units $unit
    }
    set lines {}
    set line [lindex $units 0]
    foreach unit [lrange $units 1 end] {
        set width [string length [lindex [split $unit \n] 0]]
        if {[string length [lindex [split $line \n] end]] + $width + 3 > 100} {
            lappend lines "$line \\"
            set line "    $unit"
        } else {
            append line " $unit"
        }
    }
    lappend lines $line
    return [join $lines \n]
}

proc ::handoff::record {frame command arguments} {
    variable source_file
    variable written
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $source_file} {
        foreach text [comments_before [dict get $frame line]] {
            if {$text ne "" || ([llength $written] && [lindex $written end] ne "")} {
                lappend written $text
            }
        }
    }
    set words [list $command]
    foreach word $arguments {
        if {[catch {concat {*}$word} items]} {
            set items {}
        }
        if {[is_objects $word]} {
            lappend words [query_for $word]
        } elseif {[is_objects $items]} {
            lappend words [query_for $items]
        } else {
            foreach item $items {
                if {[sta::is_object $item]} {
                    error "write_constraints: $command has objects among other words in {$word}"
                }
            }
            lappend words [list $word]
        }
    }
    lappend written [command_text $words]
}

# --------------------------------------------------------------------------
# Queries and constraint commands of the source
# --------------------------------------------------------------------------

foreach query {get_clocks get_ports get_pins get_cells get_nets get_lib_cells
               all_clocks all_inputs all_outputs all_registers} {
    proc ::handoff::sdc::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::QUERY {*}$args]]
        ::handoff::remember $found [list QUERY {*}$args]
        return $found
    }]
}

foreach command [concat [info commands ::create_*] [info commands ::set_*] \
                        [info commands ::unset_*] [info commands ::group_path]] {
    set command [namespace tail $command]
    proc ::handoff::sdc::$command {args} [string map [list COMMAND $command] {
        ::handoff::record [info frame -1] COMMAND $args
        uplevel 1 [list ::COMMAND {*}$args]
    }]
}

# --------------------------------------------------------------------------
# Sign-off variant
# --------------------------------------------------------------------------

# The constraint files take the sign-off variant of a mode when the mode
# variable of the sign-off command is set; in functional mode that holds
# scan enable at 0. The port budgets are resolved against the arrivals
# of the routed tree at the slow corner.
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
set ::clock_tree_built 1
namespace eval ::handoff::sdc {
    source $::env(VIEW_SDC)
}

set ::handoff::last_line [llength $::handoff::source_lines]
lappend ::handoff::written "" "# Routed clock trees"
namespace eval ::handoff::sdc {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Written file
# --------------------------------------------------------------------------

set title [lsearch -inline -regexp $::handoff::source_lines {^# \S+ : }]
set rule "# [string repeat = 74]"
set file [open $::env(VIEW_FILE) w]
puts $file $rule
puts $file "# [file tail $::env(VIEW_FILE)] : [regsub {^# \S+ : } $title {}] as signed off"
puts $file $rule
puts $file ""
puts $file "# Written from $::env(VIEW_SDC) on the routed database. Each port"
puts $file "# budget stands at the clock pin of the register nearest the mean"
puts $file "# clock arrival of this layout at SS, so the file fits this netlist"
puts $file "# and layout only."
puts $file ""
puts $file [join $::handoff::written \n]
close $file

puts "write_constraints: $::env(VIEW_MODE) constraints in $::env(VIEW_FILE),\
      [file size $::env(VIEW_FILE)] bytes"
