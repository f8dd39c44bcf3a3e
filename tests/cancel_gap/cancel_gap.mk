# ==========================================================================
# cancel_gap.mk : channel queue cancel load with a gap in a batch
# ==========================================================================

# Included by the Makefile, whose KIT_DIR and OWN_CHECK_DIR it takes.

CANCEL_GAP_SRC   := tests/cancel_gap
CANCEL_GAP_DIR    = $(OWN_CHECK_DIR)/cancel_gap
CANCEL_GAP_LOG    = $(CANCEL_GAP_DIR)/cancel_gap.log
CANCEL_GAP_QUEUE ?= rtl/chan_queue.v
CANCEL_GAP_FILES  = $(CANCEL_GAP_QUEUE) rtl/clock_gate.v rtl/sync_2ff.v scripts/idle_power_cells.v \
                    $(CANCEL_GAP_SRC)/cancel_gap_tb.sv
CANCEL_GAP_CELLS := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# One channel queue of each channel number 0 to 7, six deep, whose
# controller takes slots 0 and 1 of a four-slot batch before slots 2 and
# 3 are written. Each queue is judged alone and gives one verdict. The queue's cancel
# load belongs to the stale drain after a core reset alone, so every
# descriptor must leave as written. The locked bench reaches no such gap
# with queues six deep, so mutant 112 survives it.
.PHONY: cancel-gap
cancel-gap:
	@rm -rf $(CANCEL_GAP_DIR)
	@mkdir -p $(CANCEL_GAP_DIR)
	@echo "cancel load with a gap inside a batch, $(CANCEL_GAP_QUEUE): $(CANCEL_GAP_LOG)"
	@status=0; \
	 ( $(call simulate,cancel_gap_tb,$(CANCEL_GAP_FILES),$(CANCEL_GAP_CELLS),$(CANCEL_GAP_DIR)/run.log) ) > /dev/null 2>&1 || status=$$?; \
	 { echo "NOTE  simulator exit $$status"; \
	   grep -hE '^(PASS|FAIL) cancel_gap' $(CANCEL_GAP_DIR)/run.log || true; \
	   verdicts=$$(grep -cE '^(PASS|FAIL) cancel_gap channel' $(CANCEL_GAP_DIR)/run.log || true); \
	   if [ "$$verdicts" -ne 8 ]; then echo "FAIL cancel_gap: $$verdicts of 8 queue verdicts, see $(CANCEL_GAP_DIR)/run.log"; fi; \
	   if [ $$status -ne 0 ]; then echo "FAIL cancel_gap: simulator exit $$status"; fi; } > $(CANCEL_GAP_LOG)
	@grep -h '^MISMATCH' $(CANCEL_GAP_DIR)/run.log | head -5 || true
	@passed=$$(grep -c '^PASS ' $(CANCEL_GAP_LOG) || true); \
	 failed=$$(grep -c '^FAIL ' $(CANCEL_GAP_LOG) || true); \
	 echo "$$passed passed, $$failed failed" >> $(CANCEL_GAP_LOG)
	@$(call own_verdict,$(CANCEL_GAP_LOG))
