# ==========================================================================
# completion_issue.mk : completion unit issue rate and order
# ==========================================================================

# Included by the Makefile, whose KIT_DIR and OWN_CHECK_DIR it takes.

COMPLETION_ISSUE_SRC   := tests/completion_issue
COMPLETION_ISSUE_DIR    = $(OWN_CHECK_DIR)/completion_issue
COMPLETION_ISSUE_LOG    = $(COMPLETION_ISSUE_DIR)/completion_issue.log
COMPLETION_ISSUE_RTL   ?= rtl
COMPLETION_ISSUE_UNIT  ?= $(COMPLETION_ISSUE_RTL)/cpl_unit.v
COMPLETION_ISSUE_FILES  = $(COMPLETION_ISSUE_UNIT) $(addprefix $(COMPLETION_ISSUE_RTL)/,clock_gate.v regfile_128x64.v sram_256x64.v) \
                          $(sort $(wildcard $(COMPLETION_ISSUE_RTL)/macros/*.v)) scripts/idle_power_cells.v \
                          $(COMPLETION_ISSUE_SRC)/completion_issue_tb.sv
COMPLETION_ISSUE_CELLS := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# One completion unit fed by four done FIFOs: a stream on each FIFO
# alone, all four back to back, then gaps, counter queue back-pressure,
# lookups and late map writes, then pair 1 map writes timed to meet
# their own completions, lookups of their pair and pair 0 completions in
# stage 1. In every cycle in which an input buffer holds a word with
# room, the unit issues unless the scan, the sweep or a held lookup has
# the slot, stage 1 never holds a word for a second cycle, and a FIFO
# that offers a word leaves its buffer holding one in the next cycle.
# Each FIFO's completions issue in FIFO order, each exactly once, and
# every counter update and map answer carries the map as written up to
# its stage 1 cycle. COMPLETION_ISSUE_RTL names another RTL folder.
# On commit e07e8a0 it passes 11 of 11, with 310 cycles in which a map
# write meets stage 1 on its identifier (205 with a completion of the
# other pair, 41 with a completion of the written pair, 64 with a
# lookup of it). Release 1.9's RTL (commit 2492866), whose stage 1
# stalls on those writes, fails 2 of 11: stage 1 held in 305 cycles and
# 234 issue misses. Copies of rtl/ with map_lane_unused.patch (no stage
# 2 lane from the write data) fail the map answers (64) and the updates
# (41), with map_lane_gate.patch (that lane loaded for lookups alone) the
# updates (41), and with mutant_96.patch (the allocation match of
# identifier 71 inverted) exactly_once and credits.
.PHONY: completion-issue
completion-issue:
	@rm -rf $(COMPLETION_ISSUE_DIR)
	@mkdir -p $(COMPLETION_ISSUE_DIR)
	@echo "completion unit issue and order, $(COMPLETION_ISSUE_UNIT): $(COMPLETION_ISSUE_LOG)"
	@status=0; \
	 ( $(call simulate,completion_issue_tb,$(COMPLETION_ISSUE_FILES),$(COMPLETION_ISSUE_CELLS),$(COMPLETION_ISSUE_DIR)/run.log) ) > /dev/null 2>&1 || status=$$?; \
	 { echo "NOTE  simulator exit $$status"; \
	   grep -h '^FIGURE' $(COMPLETION_ISSUE_DIR)/run.log; \
	   if grep -qE '^(PASS|FAIL) completion_issue' $(COMPLETION_ISSUE_DIR)/run.log; then \
	       grep -hE '^(PASS|FAIL) completion_issue' $(COMPLETION_ISSUE_DIR)/run.log; \
	   else echo "FAIL completion_issue: no verdict from the bench, see $(COMPLETION_ISSUE_DIR)/run.log"; fi; \
	   if [ $$status -ne 0 ]; then echo "FAIL completion_issue: simulator exit $$status"; fi; } > $(COMPLETION_ISSUE_LOG)
	@grep -h '^MISMATCH' $(COMPLETION_ISSUE_DIR)/run.log | head -8 || true
	@passed=$$(grep -c '^PASS ' $(COMPLETION_ISSUE_LOG) || true); \
	 failed=$$(grep -c '^FAIL ' $(COMPLETION_ISSUE_LOG) || true); \
	 echo "$$passed passed, $$failed failed" >> $(COMPLETION_ISSUE_LOG)
	@$(call own_verdict,$(COMPLETION_ISSUE_LOG))
