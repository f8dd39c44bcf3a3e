# ==========================================================================
# core_reset_edge.mk : channel handshakes at a core reset
# ==========================================================================

# Included by the Makefile, whose KIT_DIR and OWN_CHECK_DIR it takes.

CORE_RESET_EDGE_SRC   := tests/core_reset_edge
CORE_RESET_EDGE_DIR    = $(OWN_CHECK_DIR)/core_reset_edge
CORE_RESET_EDGE_LOG    = $(CORE_RESET_EDGE_DIR)/core_reset_edge.log
CORE_RESET_EDGE_RTL   ?= rtl
CORE_RESET_EDGE_FILES  = $(sort $(wildcard $(CORE_RESET_EDGE_RTL)/*.v)) $(sort $(wildcard $(CORE_RESET_EDGE_RTL)/macros/*.v)) \
                         scripts/idle_power_cells.v $(CORE_RESET_EDGE_SRC)/core_reset_edge_bench.sv \
                         $(CORE_RESET_EDGE_SRC)/core_reset_edge_tb.sv
CORE_RESET_EDGE_CELLS := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Two whole blocks side by side, at 1.111 and 2.222 ns and at 1.25 and
# 2.5 ns. Controllers that see the block's outputs 1.0 ns before each
# chan_clk edge meet a core reset falling just after a sub-op or a
# completion is offered, at 300 ps and then over the whole channel
# period in 50 ps steps. The ports, the stale drain and the parents
# after the clear sweep are judged at the ports.
.PHONY: core-reset-edge
core-reset-edge:
	@rm -rf $(CORE_RESET_EDGE_DIR)
	@mkdir -p $(CORE_RESET_EDGE_DIR)
	@echo "channel handshakes at a core reset, $(CORE_RESET_EDGE_RTL): $(CORE_RESET_EDGE_LOG)"
	@status=0; \
	 ( $(call simulate,core_reset_edge_tb,$(CORE_RESET_EDGE_FILES),$(CORE_RESET_EDGE_CELLS),$(CORE_RESET_EDGE_DIR)/run.log) ) > /dev/null 2>&1 || status=$$?; \
	 { echo "NOTE  simulator exit $$status"; \
	   grep -h '^FIGURE' $(CORE_RESET_EDGE_DIR)/run.log || true; \
	   if grep -qE '^[0-9]+ passed, [0-9]+ failed' $(CORE_RESET_EDGE_DIR)/run.log; then \
	       grep -hE '^(PASS|FAIL) core_reset_edge' $(CORE_RESET_EDGE_DIR)/run.log; \
	   else \
	       grep -hE '^(PASS|FAIL) core_reset_edge' $(CORE_RESET_EDGE_DIR)/run.log || true; \
	       echo "FAIL core_reset_edge: the bench ended before its verdict, see $(CORE_RESET_EDGE_DIR)/run.log"; \
	   fi; \
	   if [ $$status -ne 0 ]; then echo "FAIL core_reset_edge: simulator exit $$status"; fi; } > $(CORE_RESET_EDGE_LOG)
	@grep -h '^FIGURE' $(CORE_RESET_EDGE_LOG) || true
	@passed=$$(grep -c '^PASS ' $(CORE_RESET_EDGE_LOG) || true); \
	 failed=$$(grep -c '^FAIL ' $(CORE_RESET_EDGE_LOG) || true); \
	 echo "$$passed passed, $$failed failed" >> $(CORE_RESET_EDGE_LOG)
	@$(call own_verdict,$(CORE_RESET_EDGE_LOG))
