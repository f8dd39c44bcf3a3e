# ==========================================================================
# query_mixed.mk : status queries among page operations at the command port
# ==========================================================================

# Included by the Makefile, whose KIT_DIR and OWN_CHECK_DIR it takes.

QUERY_MIXED_SRC    := tests/query_mixed
QUERY_MIXED_DIR     = $(OWN_CHECK_DIR)/query_mixed
QUERY_MIXED_LOG     = $(QUERY_MIXED_DIR)/query_mixed.log
QUERY_MIXED_RTL    ?= rtl
QUERY_MIXED_BENCH  ?= $(QUERY_MIXED_SRC)/query_mixed_tb.sv
QUERY_MIXED_FILES   = $(sort $(wildcard $(QUERY_MIXED_RTL)/*.v)) $(sort $(wildcard $(QUERY_MIXED_RTL)/macros/*.v)) \
                      scripts/idle_power_cells.v $(QUERY_MIXED_BENCH)
QUERY_MIXED_CELLS  := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The whole block of the default build at 1.111 ns, plane count 2 on
# every die. One descriptor is offered in every core cycle: two-plane
# pairs, single operations and status queries in a repeating pattern,
# while the channel controllers hold their completions for part of every
# period and return them in bursts. Each run must take 1,000 descriptors
# in core cycles 1,000 to 1,999, answer every query in order with what
# the controllers returned, and complete every parent once.
.PHONY: query-mixed
query-mixed:
	@rm -rf $(QUERY_MIXED_DIR)
	@mkdir -p $(QUERY_MIXED_DIR)
	@echo "status queries among page operations, $(QUERY_MIXED_RTL): $(QUERY_MIXED_LOG)"
	@status=0; \
	 ( $(call simulate,query_mixed_tb,$(QUERY_MIXED_FILES),$(QUERY_MIXED_CELLS),$(QUERY_MIXED_DIR)/run.log) ) > /dev/null 2>&1 || status=$$?; \
	 { echo "NOTE  simulator exit $$status"; \
	   grep -hE '^(RUN|FIGURE|LOST) ' $(QUERY_MIXED_DIR)/run.log | sed 's/^/NOTE  /' || true; \
	   if grep -qE '^[0-9]+ passed, [0-9]+ failed' $(QUERY_MIXED_DIR)/run.log; then \
	       grep -hE '^(PASS|FAIL) query_mixed' $(QUERY_MIXED_DIR)/run.log; \
	   else \
	       grep -hE '^(PASS|FAIL) query_mixed' $(QUERY_MIXED_DIR)/run.log || true; \
	       echo "FAIL query_mixed: the bench ended before its verdict, see $(QUERY_MIXED_DIR)/run.log"; \
	   fi; \
	   if [ $$status -ne 0 ]; then echo "FAIL query_mixed: simulator exit $$status"; fi; } > $(QUERY_MIXED_LOG)
	@grep -h '^MISMATCH' $(QUERY_MIXED_DIR)/run.log | head -5 || true
	@passed=$$(grep -c '^PASS ' $(QUERY_MIXED_LOG) || true); \
	 failed=$$(grep -c '^FAIL ' $(QUERY_MIXED_LOG) || true); \
	 echo "$$passed passed, $$failed failed" >> $(QUERY_MIXED_LOG)
	@$(call own_verdict,$(QUERY_MIXED_LOG))
