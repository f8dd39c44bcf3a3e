# ==========================================================================
# second_discard.mk : unsent pair dropped at a channel reset
# ==========================================================================

# Included by the Makefile, whose RTL_FILES and OWN_CHECK_DIR it takes.

SECOND_DISCARD_SRC        := tests/second_discard
SECOND_DISCARD_DIR         = $(OWN_CHECK_DIR)/second_discard
SECOND_DISCARD_LOG         = $(SECOND_DISCARD_DIR)/second_discard.log
SECOND_DISCARD_DISPATCHER ?= rtl/dispatcher.v
SECOND_DISCARD_FILES       = $(filter-out rtl/dispatcher.v,$(RTL_FILES)) $(SECOND_DISCARD_DISPATCHER) \
                             $(sort $(wildcard rtl/macros/*.v)) scripts/idle_power_cells.v \
                             $(SECOND_DISCARD_SRC)/second_discard_tb.sv
SECOND_DISCARD_CELLS      := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The whole block at 1.111 ns with queues six deep. Channel 0 takes
# nothing, so its queue fills and the second pair of a four-slot batch
# waits for room; a channel reset then comes. That pair must be dropped
# and aborted with the rest, never sent once the reset is over. The
# locked bench reaches no waiting pair at a reset at 1.111 ns with
# queues six deep, so mutant 21 survives it there.
.PHONY: second-discard
second-discard:
	@rm -rf $(SECOND_DISCARD_DIR)
	@mkdir -p $(SECOND_DISCARD_DIR)
	@echo "unsent pair at a channel reset, $(SECOND_DISCARD_DISPATCHER): $(SECOND_DISCARD_LOG)"
	@status=0; \
	 ( $(call simulate,second_discard_tb,$(SECOND_DISCARD_FILES),$(SECOND_DISCARD_CELLS),$(SECOND_DISCARD_DIR)/run.log) ) > /dev/null 2>&1 || status=$$?; \
	 { echo "NOTE  simulator exit $$status"; \
	   if grep -qE '^(PASS|FAIL) second_discard' $(SECOND_DISCARD_DIR)/run.log; then \
	       grep -hE '^(PASS|FAIL) second_discard' $(SECOND_DISCARD_DIR)/run.log; \
	   else echo "FAIL second_discard: no verdict from the bench, see $(SECOND_DISCARD_DIR)/run.log"; fi; \
	   if [ $$status -ne 0 ]; then echo "FAIL second_discard: simulator exit $$status"; fi; } > $(SECOND_DISCARD_LOG)
	@grep -h '^MISMATCH' $(SECOND_DISCARD_DIR)/run.log | head -5 || true
	@passed=$$(grep -c '^PASS ' $(SECOND_DISCARD_LOG) || true); \
	 failed=$$(grep -c '^FAIL ' $(SECOND_DISCARD_LOG) || true); \
	 echo "$$passed passed, $$failed failed" >> $(SECOND_DISCARD_LOG)
	@$(call own_verdict,$(SECOND_DISCARD_LOG))
