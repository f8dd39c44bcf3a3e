# ==========================================================================
# read_forward.mk : status read lanes taken from the status queues
# ==========================================================================

# Included by the Makefile, whose KIT_DIR and OWN_CHECK_DIR it takes.

READ_FORWARD_SRC   := tests/read_forward
READ_FORWARD_DIR    = $(OWN_CHECK_DIR)/read_forward
READ_FORWARD_LOG    = $(READ_FORWARD_DIR)/read_forward.log
READ_FORWARD_UNIT  ?= rtl/cpl_unit.v
READ_FORWARD_FILES  = $(READ_FORWARD_UNIT) rtl/clock_gate.v rtl/regfile_128x64.v rtl/sram_256x64.v \
                      $(sort $(wildcard rtl/macros/*.v)) scripts/idle_power_cells.v \
                      $(READ_FORWARD_SRC)/read_forward_tb.sv
READ_FORWARD_CELLS := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# A north and a south completion unit, each with its two status queues
# held in turn: the bank across by a low cross_ready, the local bank by
# reads of the other unit offered in every cycle. Each queue holds 1 to
# 6 words at every read pointer 0 to 5, and every lane of the words
# queued is read. A read toward the bank across must carry the lane of
# the youngest queued word that decides it, and an answer of the local
# bank must be the status that the bank holds once the queued words are
# written. Every combination of read pointer and position of the
# deciding word must be reached in both queues of both units. A copy of
# rtl/ with mutant_26.patch (entry 4 of the north queue toward bank 1
# seen past the queue at read pointer 5), merge_decides.patch or
# forward_unused.patch applied fails it.
.PHONY: read-forward
read-forward:
	@rm -rf $(READ_FORWARD_DIR)
	@mkdir -p $(READ_FORWARD_DIR)
	@echo "status reads forwarded from the status queues, $(READ_FORWARD_UNIT): $(READ_FORWARD_LOG)"
	@status=0; \
	 ( $(call simulate,read_forward_tb,$(READ_FORWARD_FILES),$(READ_FORWARD_CELLS),$(READ_FORWARD_DIR)/run.log) ) > /dev/null 2>&1 || status=$$?; \
	 { echo "NOTE  simulator exit $$status"; \
	   grep -h '^FIGURE' $(READ_FORWARD_DIR)/run.log || true; \
	   if grep -qE '^(PASS|FAIL) read_forward' $(READ_FORWARD_DIR)/run.log; then \
	       grep -hE '^(PASS|FAIL) read_forward' $(READ_FORWARD_DIR)/run.log; \
	   else echo "FAIL read_forward: no verdict from the bench, see $(READ_FORWARD_DIR)/run.log"; fi; \
	   if [ $$status -ne 0 ]; then echo "FAIL read_forward: simulator exit $$status"; fi; } > $(READ_FORWARD_LOG)
	@grep -h '^MISMATCH' $(READ_FORWARD_DIR)/run.log | head -8 || true
	@passed=$$(grep -c '^PASS ' $(READ_FORWARD_LOG) || true); \
	 failed=$$(grep -c '^FAIL ' $(READ_FORWARD_LOG) || true); \
	 echo "$$passed passed, $$failed failed" >> $(READ_FORWARD_LOG)
	@$(call own_verdict,$(READ_FORWARD_LOG))
