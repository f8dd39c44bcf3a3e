# ==========================================================================
# Makefile : synthesis, layout, sign-off and hand-off of smolyan_mps
# ==========================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec
.SUFFIXES:
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

DESIGN      := smolyan_mps
RUN         ?= $(DESIGN)
NUM_CORES   ?= 8
FLOW_HOME   ?= /opt/orfs/flow
SIGNOFF     ?= signoff

BUILD_DIR     := build
RUN_DIR       := $(BUILD_DIR)/$(RUN)
STAMP_DIR     := $(RUN_DIR)/stamps
PLATFORM_HOME := $(BUILD_DIR)/platform
PLATFORM_DIR  := $(PLATFORM_HOME)/asap7
KIT_DIR       := $(FLOW_HOME)/platforms/asap7
ORFS_HOME     := $(RUN_DIR)/orfs
RESULTS       := $(ORFS_HOME)/results/asap7/$(DESIGN)/base
HANDOFF_DIR   := $(RUN_DIR)/handoff

RTL_FILES       := $(sort $(wildcard rtl/*.v))
SDC_FUNC        := flow/constraints/func.sdc
SDC_SHIFT       := flow/constraints/shift.sdc
SDC_FILES       := $(SDC_FUNC) $(SDC_SHIFT)
SIGNOFF_SDC_DIR := /opt/signoff
DONT_USE_FILE   := flow/cells/dont_use.txt
VT_GROUPS_FILE  := flow/cells/vt_groups.txt
# The 900 MHz grade; the 800 MHz grade (signoff/smolyan_mps.limits.toml)
# is built from the commits of releases 1.0 to 1.4.
GRADE           := 900
SIGNOFF_CONFIG  := signoff/$(DESIGN)-$(GRADE).toml
# With a job for every core the sign-off run outgrew 48 GB of memory
# and was stopped by the system; eight jobs stayed within it.
SIGNOFF_JOBS    ?= 8
SIGNOFF_FLAGS   ?=
SIGNOFF_RUN     := $(SIGNOFF) run $(SIGNOFF_CONFIG) -D run=$(RUN) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
CI_CHECKS       := lock,design,bench,coverage,mutants

# Own checks of faults that pass the locked testbench, short enough for CI
CI_OWN_CHECKS   := cross-read-wait

# --------------------------------------------------------------------------
# Flow settings
# --------------------------------------------------------------------------

# The names that config.mk defines are the settings whose values each
# stage hashes, together with the files that those values name.
VARIABLES_BEFORE_CONFIG := $(.VARIABLES)
include flow/config.mk
CONFIG_VARIABLES := $(filter-out $(VARIABLES_BEFORE_CONFIG) VARIABLES_BEFORE_CONFIG FLOW_DIR PROJECT_DIR SCRIPTS,$(.VARIABLES))

include tools/tools.mk

VT_TAGS     = $(patsubst %VT,%,$(ASAP7_USE_VT))
LIB_NAMES   = AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz
MACRO_LIBS  = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
corner_libs = $(foreach vt,$(ASAP7_USE_VT),$(foreach name,$(LIB_NAMES), \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(name)))) $(MACRO_LIBS)

SLOW_SYNTH_LIBS = $(call corner_libs,SS)
FAST_SYNTH_LIBS = $(call corner_libs,FF)
SYNTH_LEFS      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) \
       WORK_HOME=$(abspath $(ORFS_HOME)) \
       PLATFORM_HOME=$(abspath $(PLATFORM_HOME)) \
       SYNTH_NETLIST_FILES=$(abspath $(RUN_DIR)/synth.v) \
       NUM_CORES=$(NUM_CORES) \
       $(LAYOUT_FLOW_SETTINGS)

# --------------------------------------------------------------------------
# Hash stamps
# --------------------------------------------------------------------------

# A stamp holds the settings of its stage and the hashes of its inputs,
# and is rewritten only when these change. Each stage's result depends on
# its stamp, so a stage is redone when the content of an input changes,
# whatever the dates of the files.
STAGE_MAP := $(shell tclsh flow/stages/stage_variables.tcl $(FLOW_HOME)/scripts/variables.yaml $(CONFIG_VARIABLES))
ifneq ($(.SHELLSTATUS),0)
$(error the stages of the flow settings could not be read)
endif

flow_stages_synth     := synth
flow_stages_floorplan := synth floorplan
flow_stages_place     := place
flow_stages_cts       := place cts
flow_stages_route     := grt route
flow_stages_eco       := grt route
flow_stages_final     := final
flow_stages_handoff   := final generate_abstract

stage_variables = $(sort $(patsubst all:%,%,$(filter all:%,$(STAGE_MAP))) \
                  $(foreach stage,$(flow_stages_$(1)),$(patsubst $(stage):%,%,$(filter $(stage):%,$(STAGE_MAP)))))

HOOK_SCRIPTS   = $(foreach variable,$(CONFIG_VARIABLES),$(filter $(FLOW_DIR)/scripts/%,$($(variable))))
SHARED_SCRIPTS = $(filter-out $(HOOK_SCRIPTS),$(wildcard $(FLOW_DIR)/scripts/*.tcl))

PLATFORM_INPUTS  = flow/platform/make_platform.tcl flow/platform/rc_table.tcl $(DONT_USE_FILE) \
                   $(KIT_DIR)/config.mk $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules
INPUTS_synth     = $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPTS) $(VT_GROUPS_FILE) tools/tools.mk $(PLATFORM_HOME)/platform.sum
INPUTS_floorplan = $(RUN_DIR)/synth.v $(SDC_FILES) flow/scripts/outline.tcl flow/stages/run_on_db.tcl \
                   tools/tools.mk $(PLATFORM_HOME)/platform.sum $(SHARED_SCRIPTS)
INPUTS_place     = $(RESULTS)/2_floorplan.odb flow/stages/check_placed.tcl $(SDC_FILES) $(VT_GROUPS_FILE) $(SHARED_SCRIPTS)
INPUTS_cts       = $(RESULTS)/3_3_place_gp.odb tools/tools.mk $(SHARED_SCRIPTS)
INPUTS_route     = $(RESULTS)/4_cts.odb $(SHARED_SCRIPTS)
INPUTS_eco       = $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.sdc flow/stages/eco.tcl $(SLOW_SYNTH_LIBS) \
                   $(FAST_SYNTH_LIBS) $(PLATFORM_HOME)/platform.sum tools/tools.mk $(SHARED_SCRIPTS)
INPUTS_final     = $(RESULTS)/5_route.odb $(SHARED_SCRIPTS)
INPUTS_handoff   = $(RUN_DIR)/final.def $(RUN_DIR)/final.gds $(RUN_DIR)/final.v $(RESULTS)/6_final.odb \
                   $(RESULTS)/6_final.spef flow/stages/write_views.tcl flow/stages/write_constraints.tcl $(SDC_FILES)

.PHONY: FORCE
FORCE:

$(PLATFORM_HOME)/platform.sum: FORCE
	@mkdir -p $(@D)
	@{ echo 'KIT_DIR=$(KIT_DIR)'; sha256sum $(PLATFORM_INPUTS); } > $@.$$$$; \
	 if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi

$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ $(foreach variable,$(call stage_variables,$*),echo '$(variable)=$($(variable))';) \
	   echo '$(STAGE_SETTINGS_$*)'; \
	   $(TOOL_VERSIONS); \
	   for file in $(sort $(foreach variable,$(call stage_variables,$*),$($(variable)))); do \
	       if [ -f "$$file" ]; then sha256sum "$$file"; fi; \
	   done; \
	   sha256sum $(INPUTS_$*); } > $@.$$$$ 2>&1; \
	 if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; echo "$*: inputs changed"; fi

$(STAMP_DIR)/synth.sum:     | $(PLATFORM_DIR)/config.mk
$(STAMP_DIR)/floorplan.sum: | $(RUN_DIR)/synth.v
$(STAMP_DIR)/place.sum:     | $(RESULTS)/2_floorplan.odb
$(STAMP_DIR)/cts.sum:       | $(RUN_DIR)/place.def
$(STAMP_DIR)/route.sum:     | $(RESULTS)/4_cts.odb
$(STAMP_DIR)/eco.sum:       | $(RESULTS)/5_3_fillcell.odb
$(STAMP_DIR)/final.sum:     | $(RESULTS)/5_route.odb
$(STAMP_DIR)/handoff.sum:   | $(RUN_DIR)/final.def

# --------------------------------------------------------------------------
# Technology set-up
# --------------------------------------------------------------------------

.PHONY: platform
platform: $(PLATFORM_DIR)/config.mk

$(PLATFORM_DIR)/config.mk: $(PLATFORM_HOME)/platform.sum
	tclsh flow/platform/make_platform.tcl $(KIT_DIR) $(PLATFORM_DIR)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

.PHONY: synth
synth: $(RUN_DIR)/synth.v

$(RUN_DIR)/synth.v: $(STAMP_DIR)/synth.sum
	@mkdir -p $(@D)
	$(call synthesize,$(RUN_DIR))
	@grep -h "FLOW-040" $(RUN_DIR)/synth.log

# Cell counts over the range of QUEUE_DEPTH that the plan allows
QUEUE_DEPTHS := 2 3 4 5 6

.PHONY: queue-depths
queue-depths: $(foreach depth,$(QUEUE_DEPTHS),$(BUILD_DIR)/queue_depth_$(depth)/synth.v)
	@printf '%-12s %-8s %-10s %-10s\n' QUEUE_DEPTH cells registers 'area_um2'
	@for depth in $(QUEUE_DEPTHS); do \
	    sed -nE "s/.*FLOW-040\] ([0-9]+) cells, ([0-9]+) of them registers, area ([0-9.]+).*/$$depth \1 \2 \3/p" \
	        $(BUILD_DIR)/queue_depth_$$depth/synth.log | awk '{ printf "%-12s %-8s %-10s %-10s\n", $$1, $$2, $$3, $$4 }'; \
	done

$(BUILD_DIR)/queue_depth_%/synth.v: FORCE | $(PLATFORM_DIR)/config.mk
	@mkdir -p $(@D)
	$(call synthesize,$(@D),QUEUE_DEPTH=$*)

# Cells and registers per unit, and the registers of the fill latency
# counter with the cells that serve only them
FILL_STAMP_BITS := entry\[\d+\]\.word\[(9|1[0-8])\]
FILL_AGE_REGS   := \.(fill_time|older_once|older_twice|issue_latency|lane_latency|issue_by_count|lane_by_count|fill_latency_worst|close_new_stamp|close_new_by_count)\b

.PHONY: unit-cells
unit-cells: $(RUN_DIR)/synth.v
	python3 scripts/unit_cells.py $(RUN_DIR)/synth.v --group 'stamps=$(FILL_STAMP_BITS)' --group 'age=$(FILL_AGE_REGS)'

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

.PHONY: floorplan place cts route eco final
floorplan: $(RESULTS)/2_floorplan.odb
place:     $(RUN_DIR)/place.def
cts:       $(RESULTS)/4_cts.odb
route:     $(RESULTS)/5_3_fillcell.odb
eco:       $(RESULTS)/5_route.odb
final:     $(RUN_DIR)/final.def

$(RESULTS)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sum
	@mkdir -p $(RESULTS)
	cp $(RUN_DIR)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	@# The outline script reports what the outline rule gives for this
	@# netlist; the outline itself is fixed in the flow settings.
	@STAGE_DB=$(RESULTS)/1_synth.odb STAGE_SCRIPT=flow/scripts/outline.tcl \
	$(call layout_script,flow/stages/run_on_db.tcl,$(RUN_DIR)/outline.log)
	@grep '^outline:' $(RUN_DIR)/outline.log
	$(ORFS) do-floorplan

# A placement seed other than the default makes another build
STAGE_SETTINGS_place = PLACEMENT_SEED=$(PLACEMENT_SEED)

# Through global placement, then the constraints of each mode, the
# macros, supplies and threshold flavours are checked, and the placed
# design is written for the early sign-off.
CHECK_PLACED = PLACED_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_LIBS='$(SLOW_SYNTH_LIBS)' \
               VT_GROUPS=$(VT_GROUPS_FILE)

$(RUN_DIR)/place.def $(RUN_DIR)/place.v &: $(STAMP_DIR)/place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@echo "placement checks: $(RUN_DIR)/check_placed_shift.log, $(RUN_DIR)/check_placed_func.log"
	@$(CHECK_PLACED) CHECK_SDC=$(SDC_SHIFT) \
	$(call layout_script,flow/stages/check_placed.tcl,$(RUN_DIR)/check_placed_shift.log)
	@$(CHECK_PLACED) CHECK_SDC=$(SDC_FUNC) PLACED_DEF=$(RUN_DIR)/place.def PLACED_NETLIST=$(RUN_DIR)/place.v \
	$(call layout_script,flow/stages/check_placed.tcl,$(RUN_DIR)/check_placed_func.log)
	@grep -h "^threshold\|^check_placed" $(RUN_DIR)/check_placed_func.log $(RUN_DIR)/check_placed_shift.log

$(RESULTS)/4_cts.odb: $(STAMP_DIR)/cts.sum
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

$(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.sdc &: $(STAMP_DIR)/route.sum
	$(ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route.sdc

# The ECO stage repairs what routing left, on extracted parasitics at
# both corners, and writes the database of the final stage. Its setup
# margin is zero, since the flow's own margins act before routing. Its
# hold margin of 5 ps covers the difference between the flow's
# extraction and the sign-off command's at the fast corner, where run
# m19 read +1.4 ps and the sign-off -0.5 ps on one endpoint.
ECO_REPORT   := $(RUN_DIR)/eco.rpt
ECO_MARGINS  := ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=5
STAGE_SETTINGS_eco = $(ECO_MARGINS)

$(RESULTS)/5_route.odb: $(STAMP_DIR)/eco.sum
	@echo "ECO stage: $(RUN_DIR)/eco.log"
	@ECO_REPORT=$(abspath $(ECO_REPORT)) $(ECO_MARGINS) \
	$(ORFS) run RUN_SCRIPT=$(abspath flow/stages/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco > $(RUN_DIR)/eco.log 2>&1 \
	    || { tail -30 $(RUN_DIR)/eco.log; exit 1; }
	@test -s $(ECO_REPORT) || { tail -30 $(RUN_DIR)/eco.log; echo "no ECO report"; exit 1; }
	@cat $(ECO_REPORT)

$(RUN_DIR)/final.def $(RUN_DIR)/final.gds $(RUN_DIR)/final.v &: $(STAMP_DIR)/final.sum
	$(ORFS) do-finish do-gds
	cp $(RESULTS)/6_final.def $(RUN_DIR)/final.def
	cp $(RESULTS)/6_final.gds $(RUN_DIR)/final.gds
	cp $(RESULTS)/6_final.v   $(RUN_DIR)/final.v

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# The default goal: the hand-off views
.PHONY: all
all: handoff

MODES         = func shift
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef _slow.lib _fast.lib .v .spef) \
                $(foreach mode,$(MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

$(HANDOFF_VIEWS) &: $(STAMP_DIR)/handoff.sum
	$(call write_handoff,$(RESULTS),$(RUN_DIR),$(HANDOFF_DIR))

# $(call write_handoff,RESULTS,FINAL_DIR,HANDOFF_DIR): the views of the
# final database in RESULTS and of the final files in FINAL_DIR
define write_handoff
	rm -rf $(3)
	mkdir -p $(3)
	@FINAL_ODB=$(1)/6_final.odb FINAL_SPEF=$(1)/6_final.spef VIEW_SDC=$(SDC_FUNC) \
	VIEW_DIR=$(3) VIEW_CORNER=slow VIEW_LIBS='$(SLOW_SYNTH_LIBS)' \
	$(call layout_script,flow/stages/write_views.tcl,$(3)/views_slow.log)
	@FINAL_ODB=$(1)/6_final.odb FINAL_SPEF=$(1)/6_final.spef VIEW_SDC=$(SDC_FUNC) \
	VIEW_DIR=$(3) VIEW_CORNER=fast VIEW_LIBS='$(FAST_SYNTH_LIBS)' \
	$(call layout_script,flow/stages/write_views.tcl,$(3)/views_fast.log)
	cp $(2)/final.gds       $(3)/$(DESIGN).gds
	cp $(2)/final.v         $(3)/$(DESIGN).v
	cp $(1)/6_final.spef    $(3)/$(DESIGN).spef
	@# Each mode's constraints as the sign-off command reads them, with
	@# scan enable held at 0 in functional mode; the layout flow reads
	@# the functional file with scan enable free.
	@for mode in $(MODES); do \
	     FINAL_ODB=$(1)/6_final.odb FINAL_SPEF=$(1)/6_final.spef VIEW_LIBS='$(SLOW_SYNTH_LIBS)' \
	     VIEW_SDC=flow/constraints/$$mode.sdc VIEW_MODE=$$mode VIEW_FILE=$(3)/$(DESIGN)_$$mode.sdc \
	     $(call layout_script,flow/stages/write_constraints.tcl,$(3)/constraints_$$mode.log); \
	 done
endef

# Floorplan picture of the routed layout, for the README. With
# LAYOUT_SPARES=1 the spare clusters are marked and numbered.
LAYOUT_IMAGE  ?= $(RUN_DIR)/floorplan.png
LAYOUT_SPARES ?=

.PHONY: layout-image
LAYOUT_DEF         ?= $(RUN_DIR)/final.def
LAYOUT_USED_SPARES ?=

layout-image: $(LAYOUT_DEF)
	@rm -f $(LAYOUT_IMAGE)
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SC_LEF='$(wordlist 2,$(words $(SYNTH_LEFS)),$(filter-out $(ADDITIONAL_LEFS),$(SYNTH_LEFS)))' \
	ADDITIONAL_LEFS='$(ADDITIONAL_LEFS)' LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_IMAGE=$(abspath $(LAYOUT_IMAGE)) \
	LAYOUT_SPARES='$(LAYOUT_SPARES)' LAYOUT_USED_SPARES='$(LAYOUT_USED_SPARES)' \
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/layout_image.py > $(RUN_DIR)/layout_image.log 2>&1 \
	    || { tail -20 $(RUN_DIR)/layout_image.log; exit 1; }
	@# The written image decides, whatever the exit status.
	@test -s $(LAYOUT_IMAGE) || { tail -20 $(RUN_DIR)/layout_image.log; echo "no image $(LAYOUT_IMAGE)"; exit 1; }

# --------------------------------------------------------------------------
# Checks of the placed design
# --------------------------------------------------------------------------

.PHONY: equivalence check-floorplan
equivalence: $(RUN_DIR)/place.v
	@echo "equivalence: $(RUN_DIR)/place.v against the RTL, in $(RUN_DIR)/equivalence"
	@$(call prove_equivalence,$(RUN_DIR)/place.v,$(RUN_DIR)/stages,$(RUN_DIR)/equivalence)

# Floorplan and scan targets, held by the floorplan check script
check-floorplan: $(RUN_DIR)/place.def
	@echo "floorplan check: $(RUN_DIR)/check_floorplan.log"
	@CHECK_LAYOUT=$(RESULTS)/3_3_place_gp.odb \
	$(call layout_script,scripts/check_floorplan.tcl,$(RUN_DIR)/check_floorplan.log)
	@grep -h "^FAIL\|passed" $(RUN_DIR)/check_floorplan.log

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

.PHONY: early signoff
early: $(RUN_DIR)/place.def
	$(SIGNOFF_RUN) --early $(RUN_DIR)/place.def

# --------------------------------------------------------------------------
# Changes on the released database
# --------------------------------------------------------------------------

# A change after a release stands in eco/$(ECO) as patches of the RTL,
# the model, the testbench, the design file and the own tests. The
# patches are applied to a copy under the run's folder; rtl/ and tb/ stay
# those of the release, and so does every stage above. The change starts
# from the released final database and writes its own final database,
# views and sign-off run.
#
# A change with eco/$(ECO)/spares.txt is a metal-only change that the
# layout stage maps onto the spare cells and connects by wires alone, as
# release 1.4 was (eco/eco2 at commit 512c766). A change without it is a
# functional ECO with new cells, as release 1.1 was (eco/eco1 at commit
# 94bf265). Both have since been folded into rtl/ and tb/, so no change is
# open and every target below needs ECO=NAME.
ECO          ?=
ECO_DIR      := $(RUN_DIR)/$(ECO)
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_SPARES   := $(wildcard eco/$(ECO)/spares.txt)
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH     = $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_TESTS    := $(sort $(shell find tests/gate_shadow tests/gate_enable -type f))
ECO_RESULTS  := $(ORFS_HOME)/results/asap7/$(DESIGN)/$(ECO)
ECO_PATCH_REPORT := $(ECO_DIR)/eco.rpt
# Buffer between an input port and the new cones where the port has none
ECO_PORT_BUFFER  := BUFx2_ASAP7_75t_R
ECO_HANDOFF  := $(ECO_DIR)/handoff
ECO_CONFIG   := signoff/$(DESIGN)-$(ECO).toml
ECO_SIGNOFF  := $(SIGNOFF) run $(ECO_CONFIG) -D run=$(RUN) $(SIGNOFF_FLAGS)
ECO_VIEWS     = $(addprefix $(ECO_HANDOFF)/$(DESIGN),.gds .lef _slow.lib _fast.lib .v .spef) \
                $(foreach mode,$(MODES),$(ECO_HANDOFF)/$(DESIGN)_$(mode).sdc)
ECO_LEFS      = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
ECO_LIBS      = $(foreach vt,$(ASAP7_USE_VT),$(foreach name,AO INVBUF OA SIMPLE, \
                    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(name)_$(vt)_SS_nldm_2*.lib.gz)))
ECO_TAPS     := $(ECO_DIR)/taps.txt
ECO_SPARE_TABLE := $(ECO_DIR)/spares_used.txt

INPUTS_eco_src    = $(RTL_FILES) $(BENCH_FILES) $(ECO_TESTS) design.json $(ECO_PATCHES)
INPUTS_eco_synth  = $(ECO_RTL) $(SDC_FUNC) $(SYNTH_SCRIPTS) $(VT_GROUPS_FILE) tools/tools.mk \
                    $(PLATFORM_HOME)/platform.sum
INPUTS_eco_edits  = $(RUN_DIR)/synth.v $(ECO_DIR)/synth.v scripts/eco_cones.py $(PLATFORM_HOME)/platform.sum
INPUTS_eco_taps   = $(RUN_DIR)/final.v $(ECO_SPARES) scripts/spare_taps.py scripts/eco_cones.py \
                    $(PLATFORM_HOME)/platform.sum
ifneq ($(ECO_SPARES),)
INPUTS_eco_layout = $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(ECO_SPARES) $(ECO_TAPS) \
                    flow/stages/spare_patch.tcl tools/tools.mk $(PLATFORM_HOME)/platform.sum $(SHARED_SCRIPTS)
else
INPUTS_eco_layout = $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(ECO_DIR)/edits.txt flow/stages/eco_patch.tcl \
                    tools/tools.mk $(PLATFORM_HOME)/platform.sum $(SHARED_SCRIPTS)
endif
INPUTS_eco_final  = $(ECO_RESULTS)/5_route.odb $(SHARED_SCRIPTS)
INPUTS_eco_views  = $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/final.v $(ECO_RESULTS)/6_final.odb \
                    $(ECO_RESULTS)/6_final.spef flow/stages/write_views.tcl flow/stages/write_constraints.tcl $(SDC_FILES)
flow_stages_eco_layout := grt route
flow_stages_eco_final  := final
flow_stages_eco_views  := final generate_abstract

$(STAMP_DIR)/eco_synth.sum:  | $(ECO_DIR)/src.done $(PLATFORM_DIR)/config.mk
$(STAMP_DIR)/eco_edits.sum:  | $(RUN_DIR)/synth.v $(ECO_DIR)/synth.v
$(STAMP_DIR)/eco_taps.sum:   | $(RUN_DIR)/final.def
$(STAMP_DIR)/eco_layout.sum: | $(RUN_DIR)/final.def $(if $(ECO_SPARES),$(ECO_TAPS),$(ECO_DIR)/edits.txt)
$(STAMP_DIR)/eco_final.sum:  | $(ECO_RESULTS)/5_route.odb
$(STAMP_DIR)/eco_views.sum:  | $(ECO_DIR)/final.def

.PHONY: eco-src eco-synth eco-edits eco-taps eco-layout eco-final eco-handoff eco-signoff eco-own-checks
eco-src:     $(ECO_DIR)/src.done
eco-synth:   $(ECO_DIR)/synth.v
eco-edits:   $(ECO_DIR)/edits.txt
eco-taps:    $(ECO_TAPS)
eco-layout:  $(ECO_RESULTS)/5_route.odb
eco-final:   $(ECO_DIR)/final.def
eco-handoff: $(ECO_VIEWS)

# Patched copy of the RTL, model, testbench, design file and own tests;
# the design file's paths are moved to the copy.
$(ECO_DIR)/src.done: $(STAMP_DIR)/eco_src.sum
	@test -n "$(ECO)" || { echo "no change is open: give ECO=NAME of a folder in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(RTL_FILES) $(BENCH_FILES) $(ECO_TESTS) design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	     echo "patch: $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	 done
	sed -i -E 's#"(rtl|tb)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json
	touch $@

# Synthesis of the patched copy, in a make call of its own that reads
# the copy as its RTL. Its netlist is the reference of the equivalence
# proof; a metal-only change takes no cell from it, so only the sign-off
# targets need it.
$(ECO_DIR)/synth.v: $(STAMP_DIR)/eco_synth.sum
	$(MAKE) --no-print-directory eco-synthesize RTL_FILES='$(ECO_RTL)'

.PHONY: eco-synthesize
eco-synthesize:
	$(call synthesize,$(ECO_DIR))
	@grep -h "FLOW-040" $(ECO_DIR)/synth.log

# What a functional patch changes, as an edit list of the released layout
$(ECO_DIR)/edits.txt: $(STAMP_DIR)/eco_edits.sum
	python3 scripts/eco_cones.py --base $(RUN_DIR)/synth.v --patched $(ECO_DIR)/synth.v \
	    --lef $(ECO_LEFS) --lib $(ECO_LIBS) --prefix $(ECO)_ --edits $@.tmp > $(ECO_DIR)/cones.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/cones.log; exit 1; }
	mv $@.tmp $@
	@grep -v '^changed:' $(ECO_DIR)/cones.log

# Logic taps of a metal-only change, found by function in the released
# final netlist
$(ECO_TAPS): $(STAMP_DIR)/eco_taps.sum
	@mkdir -p $(@D)
	python3 scripts/spare_taps.py --netlist $(RUN_DIR)/final.v --patch $(ECO_SPARES) \
	    --lef $(ECO_LEFS) --lib $(ECO_LIBS) --out $@.tmp > $(ECO_DIR)/taps.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/taps.log; exit 1; }
	mv $@.tmp $@
	@cat $(ECO_DIR)/taps.log

# The change on a copy of the released final database, as the routed
# database of the change's own flow variant
$(ECO_RESULTS)/5_route.odb: $(STAMP_DIR)/eco_layout.sum
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	@echo "change: $(ECO_DIR)/eco.log"
ifneq ($(ECO_SPARES),)
	@SPARE_PATCH=$(abspath $(ECO_SPARES)) SPARE_TAPS=$(abspath $(ECO_TAPS)) SPARE_TABLE=$(abspath $(ECO_SPARE_TABLE)) \
	SPARE_NET_PREFIX=$(ECO)_ ECO_REPORT=$(abspath $(ECO_PATCH_REPORT)) \
	$(ORFS) FLOW_VARIANT=$(ECO) run RUN_SCRIPT=$(abspath flow/stages/spare_patch.tcl) RUN_LOG_NAME_STEM=5_4_spare_patch \
	    > $(ECO_DIR)/eco.log 2>&1 || { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	@test -s $(ECO_SPARE_TABLE) || { echo "no table of spares used"; exit 1; }
	@cat $(ECO_SPARE_TABLE)
else
	@ECO_EDITS=$(abspath $(ECO_DIR)/edits.txt) ECO_REPORT=$(abspath $(ECO_PATCH_REPORT)) ECO_PREFIX=$(ECO)_ \
	ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) \
	$(ORFS) FLOW_VARIANT=$(ECO) run RUN_SCRIPT=$(abspath flow/stages/eco_patch.tcl) RUN_LOG_NAME_STEM=5_4_eco_patch \
	    > $(ECO_DIR)/eco.log 2>&1 || { tail -30 $(ECO_DIR)/eco.log; exit 1; }
endif
	@test -s $(ECO_PATCH_REPORT) || { tail -30 $(ECO_DIR)/eco.log; echo "no ECO report"; exit 1; }
	@cat $(ECO_PATCH_REPORT)

$(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/final.v &: $(STAMP_DIR)/eco_final.sum
	$(ORFS) FLOW_VARIANT=$(ECO) do-finish do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds
	cp $(ECO_RESULTS)/6_final.v   $(ECO_DIR)/final.v

$(ECO_VIEWS) &: $(STAMP_DIR)/eco_views.sum
	$(call write_handoff,$(ECO_RESULTS),$(ECO_DIR),$(ECO_HANDOFF))

eco-signoff: $(ECO_DIR)/src.done $(ECO_DIR)/synth.v $(ECO_DIR)/final.def $(ECO_VIEWS)
	$(ECO_SIGNOFF)

# The own checks that judge a layout, on the change's database. The
# stage databases up to global routing are the release's, which the
# change leaves as they are; the routed layout, its extraction and the
# netlist are the change's. The shadow and gate enable tests run from
# the patched copy of tests/.
ECO_OWN_CHECKS := check-scan check-vt check-util check-clock check-reset-x check-idle-power check-rc check-margins \
                  gate-shadow gate-enable spare-report
ECO_OWN_SETTINGS = OWN_CHECK_DIR=$(ECO_DIR)/own_checks RTL_FILES='$(ECO_RTL)' BENCH_FILES='$(ECO_BENCH)' \
                   FINAL_NETLIST=$(ECO_DIR)/final.v \
                   VT_LAYOUT=$(ECO_RESULTS)/6_final.odb FINAL_LAYOUT=$(ECO_RESULTS)/6_final.odb \
                   FINAL_DEF=$(ECO_RESULTS)/6_final.def FINAL_SPEF=$(ECO_RESULTS)/6_final.spef \
                   $(ECO_GATE_SETTINGS)

# The shadow and gate enable tests take the patched design file and
# monitors. Where a change alters a unit that the shadow test compares,
# its RTL patch is given as ECO_SHADOW_CHANGES_NAME with its release as
# ECO_RELEASE_NAME, and the release 1.1 copies of those units take it
# after the changes already in rtl/.
ECO_GATE_SETTINGS  = GATE_SHADOW_DESIGN=$(ECO_SRC)/design.json \
                     GATE_SHADOW_MONITOR=$(ECO_SRC)/$(GATE_SHADOW_SRC)/gate_shadow.sv \
                     GATE_SHADOW_CHANGES='$(GATE_SHADOW_CHANGES) $(ECO_SHADOW_CHANGES_$(ECO))' \
                     GATE_SHADOW_CHANGE_RELEASE=$(or $(ECO_RELEASE_$(ECO)),$(GATE_SHADOW_CHANGE_RELEASE)) \
                     GATE_ENABLE_RTL=$(ECO_SRC)/rtl \
                     GATE_ENABLE_MONITOR=$(ECO_SRC)/$(GATE_ENABLE_SRC)/gate_enable.sv

# Utilization is read on the change's layout; the margin check keeps the
# release's placed database as its placement stage.
ECO_OWN_SETTINGS_check-util = PLACED_LAYOUT=$(ECO_RESULTS)/6_final.odb

eco-own-checks: $(ECO_DIR)/src.done
	@status=0; \
	 $(foreach check,$(ECO_OWN_CHECKS),$(MAKE) --no-print-directory $(check) $(ECO_OWN_SETTINGS) $(ECO_OWN_SETTINGS_$(check)) || status=1;) \
	 exit $$status

# A change's own sign-off run and own checks on its layout
.PHONY: eco-signoff-all
eco-signoff-all: $(ECO_DIR)/src.done $(ECO_DIR)/synth.v $(ECO_DIR)/final.def $(ECO_VIEWS)
	@rm -f $(ECO_DIR)/signoff_misses
	$(ECO_SIGNOFF) || echo "sign-off run" >> $(ECO_DIR)/signoff_misses
	$(MAKE) --no-print-directory eco-own-checks || echo "own checks" >> $(ECO_DIR)/signoff_misses
	@if [ -s $(ECO_DIR)/signoff_misses ]; then echo "missed: $$(paste -sd, $(ECO_DIR)/signoff_misses)"; exit 1; fi

# --------------------------------------------------------------------------
# Sign-off of the grade
# --------------------------------------------------------------------------

# make signoff builds the layout from the RTL, writes the hand-off views,
# and runs the sign-off command and the own checks. The own checks run
# even when the sign-off run fails, and either miss fails the target. The
# sign-off command stays on a line without a recursive make, which make
# -n would otherwise run.
signoff: $(RUN_DIR)/final.def $(HANDOFF_VIEWS)
	@rm -f $(RUN_DIR)/signoff_misses
	$(SIGNOFF_RUN) || echo "sign-off run" >> $(RUN_DIR)/signoff_misses
	$(MAKE) --no-print-directory own-checks || echo "own checks" >> $(RUN_DIR)/signoff_misses
	@if [ -s $(RUN_DIR)/signoff_misses ]; then echo "missed: $$(paste -sd, $(RUN_DIR)/signoff_misses)"; exit 1; fi

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

.PHONY: ci
ci:
	$(SIGNOFF_RUN) --only $(CI_CHECKS)
	$(MAKE) --no-print-directory $(CI_OWN_CHECKS)
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan

.PHONY: clean
clean:
	rm -rf $(RUN_DIR)

# --------------------------------------------------------------------------
# Own checks of targets that the sign-off command does not measure
# --------------------------------------------------------------------------

# Release 1.1's re-gated units beside the block's, in every bench run
include tests/gate_shadow/gate_shadow.mk

# Release 1.2's new gate enables against their write terms, and the
# completion units against the release 1.6 unit with the gates held open
include tests/gate_enable/gate_enable.mk
include tests/throughput_sweep/throughput_sweep.mk

# A channel queue's cancel load against a gap inside a batch
include tests/cancel_gap/cancel_gap.mk

# The completion unit's issue rate and order against its input buffers
include tests/completion_issue/completion_issue.mk

# A second pair that waits at a channel reset
include tests/second_discard/second_discard.mk

# A batch half accepted at a channel across each reset alone
include tests/reset_record/reset_record.mk

# The batch table's clear match against the clear sweep, by proof
include tests/table_sweep/table_sweep.mk

# The window engine without the close-all term of one die's flag gate
include tests/closed_window/closed_window.mk

# Every legal credit limit on every channel, counted at the ports
include tests/credit_limits/credit_limits.mk

# Status queries back to back, counted at the command port
include tests/query_rate/query_rate.mk

# Status queries among page operations, counted at the command port
include tests/query_mixed/query_mixed.mk

# Status queries across batch starts, counted at the command port
include tests/query_start/query_start.mk

# Error words among two-plane pairs, counted at the command port
include tests/error_word_rate/error_word_rate.mk

# Channel handshakes against a core reset between chan_clk edges
include tests/core_reset_edge/core_reset_edge.mk

# The first batch after a channel reset with nothing to abort
include tests/reset_hold/reset_hold.mk

# Error words held back while the error buffer fills
include tests/error_backlog/error_backlog.mk

# The abort scan of a channel reset at chosen identifiers
include tests/abort_scan/abort_scan.mk

# Status read lanes forwarded from every status queue state
include tests/read_forward/read_forward.mk

# The query tracker's depth against every wait of a query, by proof
include tests/query_waits/query_waits.mk

# Status reads toward the bank across that wait there
include tests/cross_read_wait/cross_read_wait.mk

OWN_CHECK_DIR    := $(RUN_DIR)/own_checks
OWN_CHECKS       := check-scan check-vt check-util check-clock check-reset-x check-idle-power check-rc check-margins gate-shadow \
                    gate-enable spare-report throughput-sweep cancel-gap completion-issue second-discard reset-record \
                    table-sweep closed-window credit-limits query-rate query-mixed query-start error-word-rate \
                    core-reset-edge reset-hold error-backlog abort-scan read-forward query-waits \
                    cross-read-wait

VT_LAYOUT        ?= $(RESULTS)/6_final.odb
FLOORPLAN_LAYOUT ?= $(RESULTS)/2_floorplan.odb
PLACED_LAYOUT    ?= $(RESULTS)/3_5_place_dp.odb
CLOCK_LAYOUT     ?= $(RESULTS)/4_cts.odb
PLACED_GP_LAYOUT ?= $(RESULTS)/3_3_place_gp.odb
ROUTE_LAYOUT     ?= $(RESULTS)/5_1_grt.odb
FINAL_LAYOUT     ?= $(RESULTS)/6_final.odb
FINAL_DEF        ?= $(RESULTS)/6_final.def
FINAL_SPEF       ?= $(RESULTS)/6_final.spef
START_WINDOW     := 50 54

RESET_X_TOP      := reset_x_tb
RESET_X_FILES    := $(RTL_FILES) $(sort $(wildcard rtl/macros/*.v)) tests/cases/reset_x_tb.sv
RESET_X_CELLS    := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The last line of every log counts the checks; anything else is a miss.
own_verdict = grep -hE '^(PASS|FAIL|ERROR|utilization|[0-9]+ (passed|control))' $(1) || true; \
              tail -1 $(1) | grep -qE '^[0-9]+ passed, 0 failed$$' || { echo "$(1): no clean verdict"; exit 1; }

.PHONY: own-checks $(OWN_CHECKS)
own-checks:
	@status=0; \
	 for check in $(OWN_CHECKS); do \
	     $(MAKE) --no-print-directory $$check || status=1; \
	 done; \
	 exit $$status

check-vt:
	@mkdir -p $(OWN_CHECK_DIR)
	@echo "threshold flavours of $(VT_LAYOUT): $(OWN_CHECK_DIR)/check_vt.log"
	@CHECK_LAYOUT=$(VT_LAYOUT) VT_GROUPS=$(VT_GROUPS_FILE) \
	$(call layout_script,scripts/check_vt.tcl,$(OWN_CHECK_DIR)/check_vt.log)
	@$(call own_verdict,$(OWN_CHECK_DIR)/check_vt.log)

check-util:
	@mkdir -p $(OWN_CHECK_DIR)
	@echo "utilization of $(PLACED_LAYOUT): $(OWN_CHECK_DIR)/check_util_placed.log"
	@CHECK_LAYOUT=$(PLACED_LAYOUT) \
	$(call layout_script,scripts/check_utilization.tcl,$(OWN_CHECK_DIR)/check_util_placed.log)
	@$(call own_verdict,$(OWN_CHECK_DIR)/check_util_placed.log)
	@echo "starting utilization of $(FLOORPLAN_LAYOUT): $(OWN_CHECK_DIR)/check_util_floorplan.log"
	@CHECK_LAYOUT=$(FLOORPLAN_LAYOUT) UTIL_WINDOW='$(START_WINDOW)' \
	$(call layout_script,scripts/check_utilization.tcl,$(OWN_CHECK_DIR)/check_util_floorplan.log)
	@$(call own_verdict,$(OWN_CHECK_DIR)/check_util_floorplan.log)

# Skew and insertion delay are measured on the routed tree with its
# extracted parasitics.
check-clock:
	@mkdir -p $(OWN_CHECK_DIR)
	@echo "clock skew and insertion delay of $(FINAL_LAYOUT): $(OWN_CHECK_DIR)/check_clock.log"
	@CHECK_LAYOUT=$(FINAL_LAYOUT) CHECK_SPEF=$(FINAL_SPEF) CHECK_LIBS='$(SLOW_SYNTH_LIBS)' CHECK_SDC=$(SDC_FUNC) \
	CHECK_RC=$(PLATFORM_DIR)/setRC.tcl \
	$(call layout_script,scripts/check_clock.tcl,$(OWN_CHECK_DIR)/check_clock.log)
	@$(call own_verdict,$(OWN_CHECK_DIR)/check_clock.log)

check-scan:
	@mkdir -p $(OWN_CHECK_DIR)
	@echo "scan shift through every chain of $(FINAL_NETLIST): $(OWN_CHECK_DIR)/check_scan.log"
	@python3 scripts/scan_shift.py --netlist $(FINAL_NETLIST) --kit-models $(KIT_DIR)/verilog/stdcell \
	    --macro-models $(sort $(wildcard rtl/macros/*.v)) --work $(OWN_CHECK_DIR)/scan_shift \
	    --simulator '$(SCAN_SIMULATOR)' > $(OWN_CHECK_DIR)/check_scan.log 2>&1 || true
	@$(call own_verdict,$(OWN_CHECK_DIR)/check_scan.log)

check-reset-x:
	@mkdir -p $(OWN_CHECK_DIR)
	@echo "four-state reset simulation: $(OWN_CHECK_DIR)/check_reset_x.log"
	@$(call simulate,$(RESET_X_TOP),$(RESET_X_FILES),$(RESET_X_CELLS),$(OWN_CHECK_DIR)/check_reset_x.log)
	@$(call own_verdict,$(OWN_CHECK_DIR)/check_reset_x.log)

# Spare cells of the final layout: mix, ties and state, and the distance
# from each unit's registers to the nearest cluster, at most the flow's
# SPARE_DISTANCE unless another is given
SPARE_REPORT_DISTANCE ?= $(SPARE_DISTANCE)

.PHONY: spare-report
spare-report:
	@mkdir -p $(OWN_CHECK_DIR)
	@echo "spare cells of $(FINAL_LAYOUT): $(OWN_CHECK_DIR)/spare_report.log"
	@rm -f $(OWN_CHECK_DIR)/spare_report.txt
	@# The table is printed whatever the verdict, which the log's last
	@# line then gives.
	@(CHECK_LAYOUT=$(FINAL_LAYOUT) CHECK_LIBS='$(call corner_libs,TT)' SPARE_DISTANCE=$(SPARE_REPORT_DISTANCE) \
	  SPARE_REPORT=$(OWN_CHECK_DIR)/spare_report.txt \
	  $(call layout_script,scripts/spare_report.tcl,$(OWN_CHECK_DIR)/spare_report.log)) > /dev/null || true
	@grep -v '^PASS\|^FAIL\|^ERROR\|^[0-9]* passed' $(OWN_CHECK_DIR)/spare_report.txt 2>/dev/null || true
	@$(call own_verdict,$(OWN_CHECK_DIR)/spare_report.log)

# RC table for pre-route estimates, fitted to the final extraction
RC_TABLE       ?= flow/platform/rc_table.tcl
RC_TECH_LEF    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
RC_INPUTS       = --def $(FINAL_DEF) --spef $(FINAL_SPEF) --lef $(RC_TECH_LEF) --kit $(KIT_DIR)/setRC.tcl

.PHONY: rc-table margin-table
rc-table: | $(PLATFORM_DIR)/config.mk
	python3 scripts/rc_table.py fit $(RC_INPUTS) --run $(RUN) --out $(RC_TABLE)

# Judged twice: the global-route estimate and the table on routed lengths
check-rc: | $(PLATFORM_DIR)/config.mk
	@mkdir -p $(OWN_CHECK_DIR)
	@rm -f $(OWN_CHECK_DIR)/rc_estimate.spef
	@echo "wire capacitance of $(RC_TABLE) at global route and on routed lengths against $(FINAL_SPEF): $(OWN_CHECK_DIR)/check_rc.log"
	@ESTIMATE_LAYOUT=$(ROUTE_LAYOUT) ESTIMATE_LIBS='$(SLOW_SYNTH_LIBS)' ESTIMATE_RC=$(RC_TABLE) \
	ESTIMATE_SPEF=$(OWN_CHECK_DIR)/rc_estimate.spef \
	$(call layout_script,scripts/rc_estimate.tcl,$(OWN_CHECK_DIR)/rc_estimate.log)
	@python3 scripts/rc_table.py check $(RC_INPUTS) --table $(RC_TABLE) \
	    --estimate $(OWN_CHECK_DIR)/rc_estimate.spef > $(OWN_CHECK_DIR)/check_rc.log 2>&1 || true
	@grep -hE '^(fitted|kit|global-route|limit)' $(OWN_CHECK_DIR)/check_rc.log || true
	@$(call own_verdict,$(OWN_CHECK_DIR)/check_rc.log)

# Setup slack at each stage against the routed design, one layout
# session per stage: name, database, parasitics, clock tree built, repair.
# Detailed placement is timed after the setup repair of the step after the
# tree, done in its session alone, because the flow repairs no setup on
# the placed design and its unrepaired worst path changes with the seed.
MARGIN_TABLE       ?= flow/margins.txt
MARGIN_TABLE_EXTRA ?=
MARGIN_DIR         := $(OWN_CHECK_DIR)/margins
MARGIN_STAGES       = global_placement:$(PLACED_GP_LAYOUT):placement:0:none \
                      detailed_placement:$(PLACED_LAYOUT):placement:0:setup \
                      clock_tree:$(CLOCK_LAYOUT):placement:1:none \
                      global_route:$(ROUTE_LAYOUT):global_routing:1:none \
                      routed:$(FINAL_LAYOUT):extracted:1:none
MARGIN_STAGE_NAMES  = $(foreach entry,$(MARGIN_STAGES),$(firstword $(subst :, ,$(entry))))

# The check records beside the stage logs the hashes of the final DEF,
# the extraction, the stage databases and the RC and constraint files,
# taken before the stage sessions and compared after them, so that a
# table fitted on these logs names its layouts and not only its runs.
# A table that shares one of those layouts with the judged run, or was
# measured with other RC or constraint files, is refused.
MARGIN_FILES = --logs $(MARGIN_DIR) --final-def $(FINAL_DEF) --spef $(FINAL_SPEF) \
               --rc $(PLATFORM_DIR)/setRC.tcl --constraints $(SDC_FUNC) --dont-use $(DONT_USE_FILE) \
               --stage-entries $(MARGIN_STAGES)

check-margins:
	@rm -rf $(MARGIN_DIR)
	@mkdir -p $(MARGIN_DIR)
	@echo "setup slack by stage of $(RESULTS): $(OWN_CHECK_DIR)/check_margins.log"
	@python3 scripts/margin_table.py hash $(MARGIN_FILES)
	@for entry in $(MARGIN_STAGES); do \
	     IFS=: read -r stage layout parasitics tree repair <<< "$$entry"; \
	     STAGE_NAME=$$stage STAGE_LAYOUT=$$layout STAGE_PARASITICS=$$parasitics STAGE_TREE_BUILT=$$tree \
	     STAGE_REPAIR=$$repair REPAIR_DONT_USE=$(DONT_USE_FILE) REPAIR_SETUP_MARGIN=$(SETUP_SLACK_MARGIN) \
	     REPAIR_THREADS=$(NUM_CORES) \
	     STAGE_SPEF=$(FINAL_SPEF) CHECK_LIBS='$(SLOW_SYNTH_LIBS)' CHECK_SDC=$(SDC_FUNC) \
	     CHECK_RC=$(PLATFORM_DIR)/setRC.tcl \
	     $(call layout_script,scripts/stage_slack.tcl,$(MARGIN_DIR)/$$stage.log); \
	 done
	@python3 scripts/margin_table.py check --run $(RUN) --table $(MARGIN_TABLE) \
	    $(if $(MARGIN_TABLE_EXTRA),--extra-table $(MARGIN_TABLE_EXTRA)) $(MARGIN_FILES) \
	    > $(OWN_CHECK_DIR)/check_margins.log 2>&1 || true
	@grep -hE '^(judged|table|routed WNS|stage |[a-z_]+ +(placement|global_routing|extracted) +(none|setup) |INFO extra )' \
	    $(OWN_CHECK_DIR)/check_margins.log || true
	@$(call own_verdict,$(OWN_CHECK_DIR)/check_margins.log)

# The table is fitted on the stage logs that check-margins left in each
# fit run, the margin of a stage being the mean over the runs. The fit
# runs are builds other than the one the table will be judged on.
MARGIN_FIT_RUNS ?=
MARGIN_FIT_LOGS ?= $(BUILD_DIR)/%/own_checks/margins

margin-table:
	@test -n "$(MARGIN_FIT_RUNS)" || { echo "margin-table: MARGIN_FIT_RUNS names no run"; exit 1; }
	python3 scripts/margin_table.py fit --out $(MARGIN_TABLE) --stages $(MARGIN_STAGE_NAMES) \
	    $(foreach run,$(MARGIN_FIT_RUNS),--fit-run $(run) $(patsubst %,$(MARGIN_FIT_LOGS),$(run)))

# Worst setup path of each budgeted class (decision loop, port paths,
# SRAM access, crossings) on the final layout at the slow corner, with
# the final extraction or the SPEF that PATH_SPEF names
PATH_SPEF ?= $(FINAL_SPEF)

.PHONY: path-budgets
path-budgets:
	@mkdir -p $(OWN_CHECK_DIR)
	@STAGE_LAYOUT=$(FINAL_LAYOUT) STAGE_SPEF=$(PATH_SPEF) CHECK_LIBS='$(SLOW_SYNTH_LIBS)' CHECK_SDC=$(SDC_FUNC) \
	$(call layout_script,scripts/path_budgets.tcl,$(OWN_CHECK_DIR)/path_budgets.log)
	@grep -E '^[a-zA-Z ]+ +slack' $(OWN_CHECK_DIR)/path_budgets.log

# Setup slack of the clock tree database timed three ways: ideal clocks
# with the gates' lead carried to their registers (release 1.3), with the
# lead at the gates alone (the constraints' way), and the tree itself.
# It measures and does not judge: the table goes into the run record.
GATE_LEAD_DIR := $(OWN_CHECK_DIR)/gate_lead

.PHONY: gate-lead-check
gate-lead-check:
	@rm -rf $(GATE_LEAD_DIR)
	@mkdir -p $(GATE_LEAD_DIR)
	@echo "gate lead methods on $(CLOCK_LAYOUT): $(GATE_LEAD_DIR)"
	@printf 'set ::gate_lead_to_registers 1\nsource %s\n' $(abspath $(SDC_FUNC)) > $(GATE_LEAD_DIR)/registers.sdc
	@for method in registers:$(GATE_LEAD_DIR)/registers.sdc:0 gates:$(SDC_FUNC):0 tree:$(SDC_FUNC):1; do \
	     IFS=: read -r name sdc tree <<< "$$method"; \
	     STAGE_LAYOUT=$(CLOCK_LAYOUT) STAGE_PARASITICS=placement STAGE_TREE_BUILT=$$tree CHECK_LIBS='$(SLOW_SYNTH_LIBS)' \
	     CHECK_SDC=$$sdc CHECK_RC=$(PLATFORM_DIR)/setRC.tcl SLACK_FILE=$(GATE_LEAD_DIR)/$$name.txt \
	     $(call layout_script,scripts/endpoint_slack.tcl,$(GATE_LEAD_DIR)/$$name.log); \
	 done
	python3 scripts/gate_lead_compare.py --registers $(GATE_LEAD_DIR)/registers.txt --gates $(GATE_LEAD_DIR)/gates.txt \
	    --tree $(GATE_LEAD_DIR)/tree.txt | tee $(GATE_LEAD_DIR)/compare.txt

# Workload activity of the final netlist over the full-load and idle
# windows that an RTL run of the same workload prints
IDLE_POWER_DIR    = $(OWN_CHECK_DIR)/idle_power
FINAL_NETLIST    ?= $(RUN_DIR)/final.v
POWER_SCOPE      := TOP/smolyan_mps_tb/dut
BENCH_FILES      := tb/mps_model.sv tb/mps_bench_pkg.sv tb/smolyan_mps_tb.sv
MACRO_MODELS     := $(sort $(wildcard rtl/macros/*.v))
CORE_PERIOD_NS   := 1.111
WORKLOAD_ARGS    := +test=workload +period_ns=$(CORE_PERIOD_NS)
GATE_MODELS      := $(addprefix $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v OA_RVT_TT_201020.v \
                        SIMPLE_RVT_TT_201020.v INVBUF_RVT_TT_201020.v) scripts/idle_power_cells.v
CELL_FLAVOURS    := R L SL

window_figures = sed -nE 's/^FIGURE $(1)_(start|end)_ns ([0-9.]+)$$/\2/p' $(2) | paste -sd:

check-idle-power:
	@rm -rf $(IDLE_POWER_DIR)
	@mkdir -p $(IDLE_POWER_DIR)/rtl $(IDLE_POWER_DIR)/netlist $(IDLE_POWER_DIR)/cells
	@echo "idle power of $(FINAL_NETLIST): $(OWN_CHECK_DIR)/check_idle_power.log"
	@$(call build_activity,$(IDLE_POWER_DIR)/rtl,$(BENCH_FILES) $(RTL_FILES) $(MACRO_MODELS) scripts/idle_power_cells.v)
	@$(call run_activity,$(IDLE_POWER_DIR)/rtl,$(WORKLOAD_ARGS))
	@for flavour in $(CELL_FLAVOURS); do \
	     for model in $(GATE_MODELS); do \
	         sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(IDLE_POWER_DIR)/cells/$${flavour}_$$(basename $$model); \
	     done; \
	 done
	@$(call build_activity,$(IDLE_POWER_DIR)/netlist,$(BENCH_FILES) $(FINAL_NETLIST) $(MACRO_MODELS) $(IDLE_POWER_DIR)/cells/*.v)
	@load=$$($(call window_figures,load,$(IDLE_POWER_DIR)/rtl/run.log)); \
	 idle=$$($(call window_figures,idle,$(IDLE_POWER_DIR)/rtl/run.log)); \
	 $(call run_activity,$(IDLE_POWER_DIR)/netlist,$(WORKLOAD_ARGS) \
	     +load_window=$$load:$(IDLE_POWER_DIR)/load.saif +idle_window=$$idle:$(IDLE_POWER_DIR)/idle.saif)
	@python3 scripts/flop_inventory.py --scope $(POWER_SCOPE) $(FINAL_NETLIST) $(IDLE_POWER_DIR)/idle.saif \
	     > $(OWN_CHECK_DIR)/flop_inventory.txt
	@echo "flop inventory: $(OWN_CHECK_DIR)/flop_inventory.txt"; tail -1 $(OWN_CHECK_DIR)/flop_inventory.txt
	@POWER_LAYOUT=$(FINAL_LAYOUT) POWER_SPEF=$(FINAL_SPEF) POWER_SDC=$(SDC_FUNC) POWER_LIBS='$(call corner_libs,TT)' \
	POWER_LOAD_SAIF=$(IDLE_POWER_DIR)/load.saif POWER_IDLE_SAIF=$(IDLE_POWER_DIR)/idle.saif POWER_SCOPE=$(POWER_SCOPE) \
	POWER_DIR=$(IDLE_POWER_DIR) POWER_WINDOW_LOG=$(IDLE_POWER_DIR)/rtl/run.log POWER_BENCH_LOG=$(IDLE_POWER_DIR)/netlist/run.log \
	$(call layout_script,scripts/idle_power.tcl,$(OWN_CHECK_DIR)/check_idle_power.log)
	@$(call own_verdict,$(OWN_CHECK_DIR)/check_idle_power.log)

# Power of every instance at full load and at idle, on the activity of
# the idle power check, by group and by unit
POWER_BREAKDOWN_DIR = $(OWN_CHECK_DIR)/power_breakdown
# instances.tsv of a sign-off run's power check on the same layout
SIGNOFF_POWER      ?=

.PHONY: power-breakdown
power-breakdown:
	@test -s $(IDLE_POWER_DIR)/load.saif || { echo "run make check-idle-power first"; exit 1; }
	@mkdir -p $(POWER_BREAKDOWN_DIR)
	@echo "power by instance of $(FINAL_LAYOUT): $(POWER_BREAKDOWN_DIR)/power_breakdown.log"
	@POWER_LAYOUT=$(FINAL_LAYOUT) POWER_SPEF=$(FINAL_SPEF) POWER_SDC=$(SDC_FUNC) POWER_LIBS='$(call corner_libs,TT)' \
	POWER_LOAD_SAIF=$(IDLE_POWER_DIR)/load.saif POWER_IDLE_SAIF=$(IDLE_POWER_DIR)/idle.saif POWER_SCOPE=$(POWER_SCOPE) \
	POWER_DIR=$(POWER_BREAKDOWN_DIR) \
	$(call layout_script,scripts/power_breakdown.tcl,$(POWER_BREAKDOWN_DIR)/power_breakdown.log)
	python3 scripts/power_breakdown.py --load $(POWER_BREAKDOWN_DIR)/instances_load.tsv \
	    --idle $(POWER_BREAKDOWN_DIR)/instances_idle.tsv $(if $(SIGNOFF_POWER),--signoff $(SIGNOFF_POWER)) \
	    | tee $(POWER_BREAKDOWN_DIR)/breakdown.txt

# Cell area of the synthesized netlist by unit, register bank and class,
# beside the floorplan and the placed layout where they exist.
# AREA_SUMMARY=1 prints the summary table of the netlist alone.
AREA_BREAKDOWN_DIR = $(RUN_DIR)/area_breakdown
AREA_SUMMARY      ?=
AREA_STAGES        = $(if $(AREA_SUMMARY),,$(if $(wildcard $(FLOORPLAN_LAYOUT)),floorplan) $(if $(wildcard $(PLACED_LAYOUT)),placed))

.PHONY: area-breakdown
area-breakdown:
	@test -s $(RUN_DIR)/synth.v || { echo "no netlist $(RUN_DIR)/synth.v"; exit 1; }
	@mkdir -p $(AREA_BREAKDOWN_DIR)
	$(if $(filter floorplan,$(AREA_STAGES)),STAGE_LAYOUT=$(FLOORPLAN_LAYOUT) STAGE_DEF=$(AREA_BREAKDOWN_DIR)/floorplan.def \
	$(call layout_script,scripts/write_stage_def.tcl,$(AREA_BREAKDOWN_DIR)/floorplan.log))
	$(if $(filter placed,$(AREA_STAGES)),STAGE_LAYOUT=$(PLACED_LAYOUT) STAGE_DEF=$(AREA_BREAKDOWN_DIR)/placed.def \
	$(call layout_script,scripts/write_stage_def.tcl,$(AREA_BREAKDOWN_DIR)/placed.log))
	python3 scripts/area_breakdown.py $(RUN_DIR)/synth.v --lef-dir $(PLATFORM_DIR)/lef --lib-dir $(PLATFORM_DIR)/lib/NLDM \
	    $(if $(AREA_SUMMARY),--summary) $(foreach stage,$(AREA_STAGES),--stage $(stage)=$(AREA_BREAKDOWN_DIR)/$(stage).def) \
	    | tee $(AREA_BREAKDOWN_DIR)/$(if $(AREA_SUMMARY),summary,breakdown).txt; test $${PIPESTATUS[0]} -eq 0
