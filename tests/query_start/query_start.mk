# ==========================================================================
# query_start.mk : status queries across batch starts at the command port
# ==========================================================================

# Included by the Makefile, whose KIT_DIR and OWN_CHECK_DIR it takes.

QUERY_START_SRC    := tests/query_start
QUERY_START_DIR     = $(OWN_CHECK_DIR)/query_start
QUERY_START_LOG     = $(QUERY_START_DIR)/query_start.log
QUERY_START_RTL    ?= rtl
QUERY_START_TOPS   := query_start_tb query_start_depth_2_tb
QUERY_START_FILES   = $(sort $(wildcard $(QUERY_START_RTL)/*.v)) $(sort $(wildcard $(QUERY_START_RTL)/macros/*.v)) \
                      scripts/idle_power_cells.v $(QUERY_START_SRC)/query_start_tb.sv
QUERY_START_CELLS  := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The whole block at 1.111 ns, queues six deep (query_start_tb) and two
# deep (query_start_depth_2_tb). After power-on, 32 single reads of one
# half open batches on channels 0 to 3 or 4 to 7, one per core cycle,
# and close by their window of 40 cycles one per cycle, taking
# identifiers 0 to 31. In the next 80 cycles query j names identifier
# 2j - K (127 where that lies outside 0 to 31), so the queries meet the
# batch starts at a point set by K. Each run must take every descriptor
# in its cycle, answer each query in order with the map from before or
# after its batch's start and nothing else, and complete every parent
# once when the controllers return the completions afterwards.
.PHONY: query-start
query-start:
	@rm -rf $(QUERY_START_DIR)
	@mkdir -p $(QUERY_START_DIR)
	@echo "status queries across batch starts, $(QUERY_START_RTL): $(QUERY_START_LOG)"
	@for top in $(QUERY_START_TOPS); do \
	     status=0; \
	     ( $(call simulate,$$top,$(QUERY_START_FILES),$(QUERY_START_CELLS),$(QUERY_START_DIR)/$$top.log) ) > /dev/null 2>&1 || status=$$?; \
	     { echo "NOTE  $$top: simulator exit $$status"; \
	       grep -hE '^(RUN|FIGURE) ' $(QUERY_START_DIR)/$$top.log | sed "s/^/NOTE  $$top: /" || true; \
	       grep -hE '^(PASS|FAIL) query_start' $(QUERY_START_DIR)/$$top.log | sed "s/^\(PASS\|FAIL\) query_start /\1 query_start $$top /" || true; \
	       if ! grep -qE '^[0-9]+ passed, [0-9]+ failed' $(QUERY_START_DIR)/$$top.log; then \
	           echo "FAIL query_start $$top: the bench ended before its verdict, see $(QUERY_START_DIR)/$$top.log"; \
	       fi; \
	       if [ $$status -ne 0 ]; then echo "FAIL query_start $$top: simulator exit $$status"; fi; } >> $(QUERY_START_LOG); \
	     grep -h '^MISMATCH' $(QUERY_START_DIR)/$$top.log | head -5 || true; \
	 done
	@passed=$$(grep -c '^PASS ' $(QUERY_START_LOG) || true); \
	 failed=$$(grep -c '^FAIL ' $(QUERY_START_LOG) || true); \
	 echo "$$passed passed, $$failed failed" >> $(QUERY_START_LOG)
	@$(call own_verdict,$(QUERY_START_LOG))
