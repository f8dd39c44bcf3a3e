# ==========================================================================
# table_sweep.tcl : sequential miter of two completion units
# ==========================================================================

yosys -import

set harness     $::env(SWEEP_HARNESS)
set gate_model  $::env(SWEEP_GATE_MODEL)
set macros      $::env(SWEEP_MACROS)
set units       $::env(SWEEP_UNITS)
set front_end   $::env(SWEEP_FRONT_END)
set half        $::env(SWEEP_HALF)
set work        $::env(SWEEP_WORK)

# One side of the miter from an RTL folder
# Every macro is cut at its pins: its inputs become outputs that the
# miter compares, and its outputs inputs that both sides share. Clock
# gates keep their latch, so the registers behind a closed gate hold.
proc unit_side {rtl_dir name} {
    global harness gate_model macros units front_end half work
    design -reset
    set files [list $harness $gate_model]
    foreach unit $units {
        lappend files $rtl_dir/$unit
    }
    read_verilog -sv {*}$files
    read_verilog -sv -lib {*}$macros
    hierarchy -check -top table_sweep_harness -chparam HALF $half -chparam FRONT_END_OK $front_end
    yosys proc
    flatten

    # Scan held off
    connect -set scan_en 1'b0
    delete -port table_sweep_harness/scan_en

    # Only the macro instances are selected, so that no internal wire
    # becomes an output and the miter compares the unit's ports and the
    # macro pins alone.
    set macro_cells {}
    foreach macro $macros {
        lappend macro_cells t:[file rootname [file tail $macro]]
    }
    opt_clean
    expose -evert {*}$macro_cells
    clk2fflogic
    opt -fast
    setundef -zero
    yosys rename table_sweep_harness $name
    write_rtlil $work/$name.il
}

unit_side $::env(SWEEP_REFERENCE) reference
unit_side $::env(SWEEP_CANDIDATE) candidate

# Miter from a start of zeros
design -reset
read_rtlil $work/reference.il
read_rtlil $work/candidate.il
miter -equiv -flatten reference candidate miter
hierarchy -top miter
flatten
techmap
opt -fast
setundef -zero
setundef -init -zero
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit -map $work/miter.map $work/miter.aig
