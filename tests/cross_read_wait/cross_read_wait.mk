# ==========================================================================
# cross_read_wait.mk : status reads that wait at a status bank
# ==========================================================================

# Included by the Makefile, whose KIT_DIR and OWN_CHECK_DIR it takes.

CROSS_READ_WAIT_SRC    := tests/cross_read_wait
CROSS_READ_WAIT_DIR     = $(OWN_CHECK_DIR)/cross_read_wait
CROSS_READ_WAIT_LOG     = $(CROSS_READ_WAIT_DIR)/cross_read_wait.log
CROSS_READ_WAIT_RTL    ?= rtl
CROSS_READ_WAIT_BENCH  ?= $(CROSS_READ_WAIT_SRC)/cross_read_wait_tb.sv
CROSS_READ_WAIT_FILES   = $(sort $(wildcard $(CROSS_READ_WAIT_RTL)/*.v)) \
                          $(sort $(wildcard $(CROSS_READ_WAIT_RTL)/macros/*.v)) \
                          scripts/idle_power_cells.v $(CROSS_READ_WAIT_BENCH)
CROSS_READ_WAIT_CELLS  := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The whole block of the default build at 1.111 ns, plane count 2 on
# every die, one descriptor offered in every core cycle. Two-plane pairs
# keep merges queued at both status banks while the controllers return
# their completions in bursts, and status queries come in bursts of four
# at one bank with the two halves in turn, so that a read toward the
# bank across meets the second cycle of a merge and then the other
# unit's read with the turn. Answers must leave once each, in query
# order, with a status and map that the locator held between the query
# and the answer, every parent must complete once, and the command port
# must take every descriptor while credits and identifiers last. The
# internal wait counts are figures, but each must reach 20 in each unit.
# A copy of rtl/ with cross_read_pop.patch, whose read queue toward the
# bank across pops without its grant, fails the answer and port checks.
.PHONY: cross-read-wait
cross-read-wait:
	@rm -rf $(CROSS_READ_WAIT_DIR)
	@mkdir -p $(CROSS_READ_WAIT_DIR)
	@echo "status reads that wait at a status bank, $(CROSS_READ_WAIT_RTL): $(CROSS_READ_WAIT_LOG)"
	@status=0; \
	 ( $(call simulate,cross_read_wait_tb,$(CROSS_READ_WAIT_FILES),$(CROSS_READ_WAIT_CELLS),$(CROSS_READ_WAIT_DIR)/run.log) ) > /dev/null 2>&1 || status=$$?; \
	 { echo "NOTE  simulator exit $$status"; \
	   grep -hE '^(RUN|FIGURE|LOST) ' $(CROSS_READ_WAIT_DIR)/run.log | sed 's/^/NOTE  /' || true; \
	   if grep -qE '^[0-9]+ passed, [0-9]+ failed' $(CROSS_READ_WAIT_DIR)/run.log; then \
	       grep -hE '^(PASS|FAIL) cross_read_wait' $(CROSS_READ_WAIT_DIR)/run.log; \
	   else \
	       grep -hE '^(PASS|FAIL) cross_read_wait' $(CROSS_READ_WAIT_DIR)/run.log || true; \
	       echo "FAIL cross_read_wait: the bench ended before its verdict, see $(CROSS_READ_WAIT_DIR)/run.log"; \
	   fi; \
	   if [ $$status -ne 0 ]; then echo "FAIL cross_read_wait: simulator exit $$status"; fi; } > $(CROSS_READ_WAIT_LOG)
	@grep -h '^MISMATCH' $(CROSS_READ_WAIT_DIR)/run.log | head -5 || true
	@passed=$$(grep -c '^PASS ' $(CROSS_READ_WAIT_LOG) || true); \
	 failed=$$(grep -c '^FAIL ' $(CROSS_READ_WAIT_LOG) || true); \
	 echo "$$passed passed, $$failed failed" >> $(CROSS_READ_WAIT_LOG)
	@$(call own_verdict,$(CROSS_READ_WAIT_LOG))
