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
#
# Runs: 104 at depth 6 and 142 at depth 2, four checks each. K is every
# value from 22 to 49 in each half with slots j mod 4, and in the north
# half with slot 0; every third K with slot 0 in the south half and slot
# 1 in the north. At depth 2 the controllers also stall: ready at one
# channel edge in three from edge 30 (north, slot 0, every K) or in two
# from edge 40 (south, every third K), so batches start as queue room
# returns, up to core cycle 104 of the stream.
#
# Results, about 5 s of wall time:
#   rtl/ at e07e8a0            984 passed, 0 failed; no cycle lost, the
#                              query tracker at most 7 entries in every run
#   release 1.9 (2492866)      836 passed, 148 failed, every failure a rate
#                              check: all 104 runs at depth 6 lose 1 to 14
#                              cycles (80 queries in 81 to 94 cycles, 14 at
#                              K = 22, tracker 9), 44 of 142 at depth 2 lose
#                              1 or 2 (6 of the 38 stalled runs)
#   map_lane.patch on rtl/     840 passed, 144 failed, every failure an
#                              answers check: one answer with unknown bits
#                              in 76 of 104 runs at depth 6 (every slot 0
#                              and slot 1 run) and 68 of 142 at depth 2
#
#   mkdir -p build/rtl_1_9
#   git archive 2492866 rtl | tar -x -C build/rtl_1_9
#   make query-start QUERY_START_RTL=build/rtl_1_9/rtl RUN=query_start_1_9
#   mkdir -p build/query_start_copy_map_lane
#   cp -r rtl build/query_start_copy_map_lane/
#   patch -p1 -d build/query_start_copy_map_lane < tests/query_start/map_lane.patch
#   make query-start QUERY_START_RTL=build/query_start_copy_map_lane/rtl RUN=query_start_map_lane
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
