# ==========================================================================
# scan_swap.tcl : swap flip-flops for scan flip-flops
# ==========================================================================

# Each DFFHQN becomes the SDFH of the same drive and threshold flavour,
# with SE on scan_en and SI left open for the stitch after placement.
# Flops with an asynchronous reset (the reset synchronizers) have no scan
# twin and stay as they are.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap.tcl: port scan_en drives no net"
}

set swapped 0
set kept    0
set targets {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} {
        lappend targets [list $inst "SDFHx${drive}_$flavour"]
    } elseif {[regexp {^DFFASRHQN} $master_name]} {
        incr kept
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
        error "scan_swap.tcl: [$inst getName] is a $master_name, which has no scan twin"
    }
}

foreach target $targets {
    lassign $target inst scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan_swap.tcl: no master $scan_name"
    }

    # Old connections
    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    # New flop under the same name
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan_swap: $swapped flops swapped for scan flops, $kept flops with asynchronous reset kept"
