# ==========================================================================
# tools.mk : commands of synthesis, layout, simulation and proof
# ==========================================================================

# The rest of the make flow names no tool: it calls the variables below.

GATESYN := gatesyn
LAYPNR  := $(shell command -v laypnr)
EQCHECK := eqcheck
POPPY   := poppy

# --------------------------------------------------------------------------
# Versions, part of every stage's inputs
# --------------------------------------------------------------------------

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version; $(POPPY) --version

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# $(call synthesize,OUT_DIR,PARAMETER=VALUE ..)
define synthesize
	@echo "synthesis: $(1)/synth.v $(2)"
	@SYNTH_LIBS='$(SLOW_SYNTH_LIBS)' \
	SYNTH_LEFS='$(SYNTH_LEFS)' \
	SYNTH_VERILOG='$(RTL_FILES)' \
	SYNTH_SDC='$(SDC_FUNC)' \
	SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
	DONT_USE_FILE='$(DONT_USE_FILE)' \
	SYNTH_THREADS='$(NUM_CORES)' \
	$(GATESYN) tools/synth.tcl $(1) $(2) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
endef

SYNTH_SCRIPTS = tools/synth.tcl

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

# The stock flow runs on the layout tool, which takes OpenROAD's command
# line and Tcl but writes databases that OpenROAD itself can't read.
# The tree builder's aim for the leaf slew is an option of its own, so the
# stock clock tree arguments are given whole.
LAYOUT_FLOW_SETTINGS = OPENROAD_EXE=$(LAYPNR) \
                       CTS_ARGS='-sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_slew $(CTS_LEAF_SLEW)'

# Seed of the placer's random choices, empty for the placer's default.
# A build with another seed is another build of the same netlist and
# flow, as the margin table's fit and the power spread need.
PLACEMENT_SEED ?=
LAYOUT_FLOW_SETTINGS += $(if $(PLACEMENT_SEED),GLOBAL_PLACEMENT_ARGS='-random_seed $(PLACEMENT_SEED)')

# $(call layout_script,SCRIPT,LOG)
layout_script = $(LAYPNR) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

# $(call prove_equivalence,NETLIST,STAGES_DIR,OUT_DIR)
prove_equivalence = RTL_FILES='$(RTL_FILES)' \
	EQUIV_LIBS='$(SLOW_SYNTH_LIBS)' EQUIV_THREADS='$(NUM_CORES)' \
	tools/equivalence.sh $(1) $(2) $(3)

# Proof of one unit's RTL against a reference unit, from the resets given
# $(call prove_unit,REFERENCE_TOP,UNIT_TOP,PARAMETER=VALUE,REFERENCE_FILES,UNIT_FILES,CLOCK,RESETS,THREADS,OUT_DIR)
prove_unit = PROOF_REFERENCE_FILES='$(4)' PROOF_UNIT_FILES='$(5)' PROOF_LIBS='$(SLOW_SYNTH_LIBS)' \
	PROOF_CLOCK='$(6)' PROOF_RESETS='$(7)' PROOF_THREADS='$(8)' \
	tools/unit_proof.sh $(1) $(2) $(3) $(9)

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

# Scan shift bench of a netlist, with {files} and {top} filled in by the
# script that writes it
SCAN_SIMULATOR = $(POPPY) sim -f {files} --top {top}

# Four-state run, with every register and memory word unknown at the start
# $(call simulate,TOP,FILES,CELL_LIBRARIES,LOG)
simulate = $(POPPY) sim $(addprefix -v ,$(3)) $(2) --top $(1) --seed 1 > $(4) 2>&1 || { tail -30 $(4); exit 1; }

# --------------------------------------------------------------------------
# Workload activity
# --------------------------------------------------------------------------

# Compiled two-state build of the testbench with the activity harness,
# which opens an activity file for each window given to the run. The
# simulator counts toggles from the opening of a file but its durations
# from time 0, which the harness takes back to the opening.
# $(call build_activity,OUT_DIR,FILES)
build_activity = $(POPPY) verilate --cc --exe --build --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
	--trace-saif --trace-underscore --top-module smolyan_mps_tb -Mdir $(1)/obj -o workload \
	$(2) scripts/idle_power_harness.cpp > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }

# $(call run_activity,OUT_DIR,PLUSARGS)
run_activity = $(1)/obj/workload +verilator+rand+reset+2 $(2) > $(1)/run.log 2>&1 || { tail -30 $(1)/run.log; exit 1; }

# Build of the testbench alone in Verilator, with the design's assertions
# on, as the sign-off command runs it. The bench draws random numbers in
# the arguments of one call, whose order the language leaves open, and
# Poppy's compiled build takes them in another order than Verilator,
# so it runs another stimulus and reads other figures (1000 at 1.05 and
# 1.2 ns on release 1.4's RTL, where Verilator reads 995 and 999).
# The C++ is compiled without optimization: an optimized build took 25
# minutes against about one, and a run then takes 4 s instead of 1.
# $(call build_bench,OUT_DIR,FILES): the program is OUT_DIR/obj/workload
build_bench = verilator --binary --timing --assert -j 4 -CFLAGS -O0 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--top-module smolyan_mps_tb --Mdir $(1)/obj -o workload $(2) > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
