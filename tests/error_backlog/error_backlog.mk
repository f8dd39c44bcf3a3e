# ==========================================================================
# error_backlog.mk : error words held back at the completion port
# ==========================================================================

# Included by the Makefile, whose KIT_DIR and OWN_CHECK_DIR it takes.

ERROR_BACKLOG_SRC   := tests/error_backlog
ERROR_BACKLOG_DIR    = $(OWN_CHECK_DIR)/error_backlog
ERROR_BACKLOG_LOG    = $(ERROR_BACKLOG_DIR)/error_backlog.log
ERROR_BACKLOG_RTL   ?= rtl
ERROR_BACKLOG_FILES  = $(sort $(wildcard $(ERROR_BACKLOG_RTL)/*.v)) $(sort $(wildcard $(ERROR_BACKLOG_RTL)/macros/*.v)) \
                         scripts/idle_power_cells.v $(ERROR_BACKLOG_SRC)/error_backlog_tb.sv
ERROR_BACKLOG_CELLS := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The whole block at 1.111 ns with queues six deep. With cpl_ready low,
# bursts of 3 to 12 illegal packets (or reserved kinds) are offered back
# to back until the command port stalls, then cpl_ready rises. A burst of
# more than five must stall the port after it takes 3 to 5 (the error
# buffer's three entries, the egress skid buffer and the port's output
# register), the port must take the rest once the words leave, and every
# error word must leave exactly once and as sent.
.PHONY: error-backlog
error-backlog:
	@rm -rf $(ERROR_BACKLOG_DIR)
	@mkdir -p $(ERROR_BACKLOG_DIR)
	@echo "error words held back, $(ERROR_BACKLOG_RTL): $(ERROR_BACKLOG_LOG)"
	@status=0; \
	 ( $(call simulate,error_backlog_tb,$(ERROR_BACKLOG_FILES),$(ERROR_BACKLOG_CELLS),$(ERROR_BACKLOG_DIR)/run.log) ) > /dev/null 2>&1 || status=$$?; \
	 { echo "NOTE  simulator exit $$status"; \
	   grep -h "^FIGURE" $(ERROR_BACKLOG_DIR)/run.log || true; \
	   if grep -qE '^[0-9]+ passed, [0-9]+ failed' $(ERROR_BACKLOG_DIR)/run.log; then \
	       grep -hE '^(PASS|FAIL) error_backlog' $(ERROR_BACKLOG_DIR)/run.log; \
	   else \
	       grep -hE '^(PASS|FAIL) error_backlog' $(ERROR_BACKLOG_DIR)/run.log || true; \
	       echo "FAIL error_backlog: the bench ended before its verdict, see $(ERROR_BACKLOG_DIR)/run.log"; \
	   fi; \
	   if [ $$status -ne 0 ]; then echo "FAIL error_backlog: simulator exit $$status"; fi; } > $(ERROR_BACKLOG_LOG)
	@grep -h '^MISMATCH' $(ERROR_BACKLOG_DIR)/run.log | head -5 || true
	@passed=$$(grep -c '^PASS ' $(ERROR_BACKLOG_LOG) || true); \
	 failed=$$(grep -c '^FAIL ' $(ERROR_BACKLOG_LOG) || true); \
	 echo "$$passed passed, $$failed failed" >> $(ERROR_BACKLOG_LOG)
	@$(call own_verdict,$(ERROR_BACKLOG_LOG))
