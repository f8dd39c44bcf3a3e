# ==========================================================================
# completion_issue.mk : completion unit issue rate and order
# ==========================================================================

# Included by the Makefile, whose KIT_DIR and OWN_CHECK_DIR it takes.

COMPLETION_ISSUE_SRC   := tests/completion_issue
COMPLETION_ISSUE_DIR    = $(OWN_CHECK_DIR)/completion_issue
COMPLETION_ISSUE_LOG    = $(COMPLETION_ISSUE_DIR)/completion_issue.log
COMPLETION_ISSUE_UNIT  ?= rtl/cpl_unit.v
COMPLETION_ISSUE_FILES  = $(COMPLETION_ISSUE_UNIT) rtl/clock_gate.v rtl/regfile_128x64.v rtl/sram_256x64.v \
                          $(sort $(wildcard rtl/macros/*.v)) scripts/idle_power_cells.v \
                          $(COMPLETION_ISSUE_SRC)/completion_issue_tb.sv
COMPLETION_ISSUE_CELLS := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# One completion unit fed by four done FIFOs: a stream on each FIFO
# alone, all four back to back, then gaps, counter queue back-pressure,
# lookups and late map writes. In every cycle in which an input buffer
# holds a word with room, the unit issues unless the scan, the sweep, a
# held lookup or a stage 1 stall has the slot, and a FIFO that offers a
# word leaves its buffer holding one in the next cycle. Each FIFO's
# completions issue in FIFO order, each exactly once. A copy of rtl/
# with mutant_96.patch (the allocation match of identifier 71 inverted)
# applied fails it.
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
