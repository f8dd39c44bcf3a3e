# ==========================================================================
# error_word_rate.mk : error words among two-plane pairs at the command port
# ==========================================================================

# Included by the Makefile, whose KIT_DIR and OWN_CHECK_DIR it takes.

ERROR_WORD_RATE_SRC   := tests/error_word_rate
ERROR_WORD_RATE_DIR    = $(OWN_CHECK_DIR)/error_word_rate
ERROR_WORD_RATE_LOG    = $(ERROR_WORD_RATE_DIR)/error_word_rate.log
ERROR_WORD_RATE_RTL   ?= rtl
ERROR_WORD_RATE_FILES  = $(sort $(wildcard $(ERROR_WORD_RATE_RTL)/*.v)) $(sort $(wildcard $(ERROR_WORD_RATE_RTL)/macros/*.v)) \
                         scripts/idle_power_cells.v $(ERROR_WORD_RATE_SRC)/error_word_rate_tb.sv
ERROR_WORD_RATE_CELLS := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The whole block at 1.111 ns with queues six deep and plane count 2 on
# every die. Groups of illegal packets (or reserved kinds) and two-plane
# pairs are offered back to back, with every sub-op completed 6 channel
# cycles after it is taken. The command port must take 1,000 descriptors
# in core cycles 201 to 1,200, and every parent completion and error word
# must leave.
.PHONY: error-word-rate
error-word-rate:
	@rm -rf $(ERROR_WORD_RATE_DIR)
	@mkdir -p $(ERROR_WORD_RATE_DIR)
	@echo "error words among two-plane pairs, $(ERROR_WORD_RATE_RTL): $(ERROR_WORD_RATE_LOG)"
	@status=0; \
	 ( $(call simulate,error_word_rate_tb,$(ERROR_WORD_RATE_FILES),$(ERROR_WORD_RATE_CELLS),$(ERROR_WORD_RATE_DIR)/run.log) ) > /dev/null 2>&1 || status=$$?; \
	 { echo "NOTE  simulator exit $$status"; \
	   if grep -qE '^[0-9]+ passed, [0-9]+ failed' $(ERROR_WORD_RATE_DIR)/run.log; then \
	       grep -hE '^(PASS|FAIL) error_word_rate' $(ERROR_WORD_RATE_DIR)/run.log; \
	   else \
	       grep -hE '^(PASS|FAIL) error_word_rate' $(ERROR_WORD_RATE_DIR)/run.log || true; \
	       echo "FAIL error_word_rate: the bench ended before its verdict, see $(ERROR_WORD_RATE_DIR)/run.log"; \
	   fi; \
	   if [ $$status -ne 0 ]; then echo "FAIL error_word_rate: simulator exit $$status"; fi; } > $(ERROR_WORD_RATE_LOG)
	@grep -h '^MISMATCH' $(ERROR_WORD_RATE_DIR)/run.log | head -5 || true
	@passed=$$(grep -c '^PASS ' $(ERROR_WORD_RATE_LOG) || true); \
	 failed=$$(grep -c '^FAIL ' $(ERROR_WORD_RATE_LOG) || true); \
	 echo "$$passed passed, $$failed failed" >> $(ERROR_WORD_RATE_LOG)
	@$(call own_verdict,$(ERROR_WORD_RATE_LOG))
