# ==========================================================================
# reset_hold.mk : dispatcher hold after a channel reset
# ==========================================================================

# Included by the Makefile, whose KIT_DIR and OWN_CHECK_DIR it takes.

RESET_HOLD_SRC   := tests/reset_hold
RESET_HOLD_DIR    = $(OWN_CHECK_DIR)/reset_hold
RESET_HOLD_LOG    = $(RESET_HOLD_DIR)/reset_hold.log
RESET_HOLD_RTL   ?= rtl
RESET_HOLD_FILES  = $(sort $(wildcard $(RESET_HOLD_RTL)/*.v)) $(sort $(wildcard $(RESET_HOLD_RTL)/macros/*.v)) \
                    scripts/idle_power_cells.v $(RESET_HOLD_SRC)/reset_hold_tb.sv
RESET_HOLD_CELLS := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The whole block at 1.111 and 2.222 ns. A single after a channel reset
# of the idle block, k core cycles after the release, and in the first
# cycle of cmd_ready at a power-on with core_rst_n released first, is
# timed from its cycle 0 to its channel port, and block counter 2 is
# read after it. Sub-ops held at the controllers at a channel reset of
# 20 or 10 ns are all aborted, and the next single must reach its port
# within the fill bound of the end of the dispatcher's hold.
.PHONY: reset-hold
reset-hold:
	@rm -rf $(RESET_HOLD_DIR)
	@mkdir -p $(RESET_HOLD_DIR)
	@echo "dispatcher hold after a channel reset, $(RESET_HOLD_RTL): $(RESET_HOLD_LOG)"
	@status=0; \
	 ( $(call simulate,reset_hold_tb,$(RESET_HOLD_FILES),$(RESET_HOLD_CELLS),$(RESET_HOLD_DIR)/run.log) ) > /dev/null 2>&1 || status=$$?; \
	 { echo "NOTE  simulator exit $$status"; \
	   grep -h '^FIGURE' $(RESET_HOLD_DIR)/run.log || true; \
	   if grep -qE '^[0-9]+ passed, [0-9]+ failed' $(RESET_HOLD_DIR)/run.log; then \
	       grep -hE '^(PASS|FAIL) reset_hold' $(RESET_HOLD_DIR)/run.log; \
	   else \
	       grep -hE '^(PASS|FAIL) reset_hold' $(RESET_HOLD_DIR)/run.log || true; \
	       echo "FAIL reset_hold: the bench ended before its verdict, see $(RESET_HOLD_DIR)/run.log"; \
	   fi; \
	   if [ $$status -ne 0 ]; then echo "FAIL reset_hold: simulator exit $$status"; fi; } > $(RESET_HOLD_LOG)
	@grep -h '^FIGURE' $(RESET_HOLD_LOG) || true
	@passed=$$(grep -c '^PASS ' $(RESET_HOLD_LOG) || true); \
	 failed=$$(grep -c '^FAIL ' $(RESET_HOLD_LOG) || true); \
	 echo "$$passed passed, $$failed failed" >> $(RESET_HOLD_LOG)
	@$(call own_verdict,$(RESET_HOLD_LOG))
