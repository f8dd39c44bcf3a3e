# ==========================================================================
# config.mk : OpenROAD flow settings of smolyan_mps, by stage
# ==========================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
SCRIPTS     := $(FLOW_DIR)/scripts

export DESIGN_NAME = smolyan_mps
export PLATFORM    = asap7

# --------------------------------------------------------------------------
# Design and constraints
# --------------------------------------------------------------------------

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE      = $(FLOW_DIR)/constraints/func.sdc

# The stock flow drops SDC_FILE before the clock tree step, so the hook
# that reads the constraints again finds them under this name.
export CONSTRAINTS_SDC = $(SDC_FILE)

# --------------------------------------------------------------------------
# Libraries and corners
# --------------------------------------------------------------------------

export ASAP7_USE_VT := $(shell awk '!/^\#/ && NF { print $$1 }' $(FLOW_DIR)/cells/vt_groups.txt)

MACROS                 = fakeregfile_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The macros have no layout, and the GDS merge must let them stay empty.
export GDS_ALLOW_EMPTY = fake.*

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Outline, fixed at RTL freeze: the outline script's result on the
# synthesized netlist of run r7, at 52% starting utilization and 1.3:1
export DIE_AREA  = 0 0 220.752 171.180
export CORE_AREA = 2.160 2.160 218.592 169.020

export IO_CONSTRAINTS      = $(SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/macros.tcl
export TAPCELL_TCL         = $(SCRIPTS)/floorplan.tcl
export PDN_TCL             = $(SCRIPTS)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(SCRIPTS)/scan_swap.tcl

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The pins are placed with the floorplan, so the first placement without
# them is skipped, and the chains are stitched after the full one.
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/scan_stitch.tcl

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

CLOCK_CELLS = $(FLOW_DIR)/cells/clock_cells.txt

export CTS_BUF_LIST     := $(shell awk '$$1 == "buffer" { print $$2 }' $(CLOCK_CELLS))
export CLOCK_TRUNK_CELL := $(shell awk '$$1 == "trunk" { print $$2 }' $(CLOCK_CELLS))
export CLOCK_MACRO_CELL := $(shell awk '$$1 == "macro" { print $$2 }' $(CLOCK_CELLS))
export CLOCK_UPPER_GATE_CELL := $(shell awk '$$1 == "upper_gate" { print $$2 }' $(CLOCK_CELLS))
export CLOCK_LEAF_GATE_CELL  := $(shell awk '$$1 == "leaf_gate" { print $$2 }' $(CLOCK_CELLS))

# Slew that the tree's leaves aim at on register clock pins, in ps. The
# libraries' own aim is 37.5 ps; at 60 ps a leaf drives about 1.7 times
# the load, and a flop's clock pin power changes by under 1% between 40
# and 80 ps of slew.
export CTS_LEAF_SLEW = 60

# The trunk script holds the macro clock pins off the tree, and the hook
# after the tree hangs them on it, then reads the constraints again and
# repairs timing against the built tree. The hook before the tree builds
# the trunks and then places the spare cells.
export PRE_CTS_TCL            = $(FLOW_DIR)/stages/pre_cts.tcl
export CLOCK_TRUNK_TCL        = $(SCRIPTS)/clock_trunk.tcl
export CLOCK_MACROS_TCL       = $(SCRIPTS)/clock_macros.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/stages/post_cts.tcl

# Times in ps. The hold margin covers the difference between the flow's
# estimate and extracted parasitics at the fast corner.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# Spare cells for metal-only changes, in clusters clear of the trunks,
# macro halos and pin bands, fixed before the tree is built. Every
# register lies within SPARE_DISTANCE um, Manhattan, of a cluster.
export SPARES_TCL     = $(SCRIPTS)/spares.tcl
export SPARE_DISTANCE = 36

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
