# ==========================================================================
# query_rate.mk : status queries back to back at the command port
# ==========================================================================

# Included by the Makefile, whose KIT_DIR and OWN_CHECK_DIR it takes.

QUERY_RATE_SRC   := tests/query_rate
QUERY_RATE_DIR    = $(OWN_CHECK_DIR)/query_rate
QUERY_RATE_LOG    = $(QUERY_RATE_DIR)/query_rate.log
QUERY_RATE_RTL   ?= rtl
QUERY_RATE_FILES  = $(sort $(wildcard $(QUERY_RATE_RTL)/*.v)) $(sort $(wildcard $(QUERY_RATE_RTL)/macros/*.v)) \
                    scripts/idle_power_cells.v $(QUERY_RATE_SRC)/query_rate_tb.sv
QUERY_RATE_CELLS := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The whole block at 1.111 ns with queues six deep. After power-on and
# completed four-plane batches that write known locators, runs of 100
# queries are offered back to back with nothing in flight. Each run must
# be taken in exactly 100 core cycles and answered in order, each answer
# as the locator's contents give it.
.PHONY: query-rate
query-rate:
	@rm -rf $(QUERY_RATE_DIR)
	@mkdir -p $(QUERY_RATE_DIR)
	@echo "status queries back to back, $(QUERY_RATE_RTL): $(QUERY_RATE_LOG)"
	@status=0; \
	 ( $(call simulate,query_rate_tb,$(QUERY_RATE_FILES),$(QUERY_RATE_CELLS),$(QUERY_RATE_DIR)/run.log) ) > /dev/null 2>&1 || status=$$?; \
	 { echo "NOTE  simulator exit $$status"; \
	   if grep -qE '^[0-9]+ passed, [0-9]+ failed' $(QUERY_RATE_DIR)/run.log; then \
	       grep -hE '^(PASS|FAIL) query_rate' $(QUERY_RATE_DIR)/run.log; \
	   else \
	       grep -hE '^(PASS|FAIL) query_rate' $(QUERY_RATE_DIR)/run.log || true; \
	       echo "FAIL query_rate: the bench ended before its verdict, see $(QUERY_RATE_DIR)/run.log"; \
	   fi; \
	   if [ $$status -ne 0 ]; then echo "FAIL query_rate: simulator exit $$status"; fi; } > $(QUERY_RATE_LOG)
	@grep -h '^MISMATCH' $(QUERY_RATE_DIR)/run.log | head -5 || true
	@passed=$$(grep -c '^PASS ' $(QUERY_RATE_LOG) || true); \
	 failed=$$(grep -c '^FAIL ' $(QUERY_RATE_LOG) || true); \
	 echo "$$passed passed, $$failed failed" >> $(QUERY_RATE_LOG)
	@$(call own_verdict,$(QUERY_RATE_LOG))
