# ==========================================================================
# credit_limits.mk : credit limit of every channel at its ports
# ==========================================================================

# Included by the Makefile, whose KIT_DIR and OWN_CHECK_DIR it takes.

CREDIT_LIMITS_SRC   := tests/credit_limits
CREDIT_LIMITS_DIR    = $(OWN_CHECK_DIR)/credit_limits
CREDIT_LIMITS_LOG    = $(CREDIT_LIMITS_DIR)/credit_limits.log
CREDIT_LIMITS_RTL   ?= rtl
CREDIT_LIMITS_FILES  = $(sort $(wildcard $(CREDIT_LIMITS_RTL)/*.v)) $(sort $(wildcard $(CREDIT_LIMITS_RTL)/macros/*.v)) \
                       scripts/idle_power_cells.v $(CREDIT_LIMITS_SRC)/credit_limits_tb.sv
CREDIT_LIMITS_CELLS := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The whole block at 1.111 ns with queues six deep. Every channel is
# given its reset limit and then each legal limit, 4 to 16, with its
# completions held, so that exactly the limit is outstanding at its port;
# each completion let through must start one more batch. Illegal limits
# (3, 0 and 17) must change nothing.
.PHONY: credit-limits
credit-limits:
	@rm -rf $(CREDIT_LIMITS_DIR)
	@mkdir -p $(CREDIT_LIMITS_DIR)
	@echo "credit limit of every channel, $(CREDIT_LIMITS_RTL): $(CREDIT_LIMITS_LOG)"
	@status=0; \
	 ( $(call simulate,credit_limits_tb,$(CREDIT_LIMITS_FILES),$(CREDIT_LIMITS_CELLS),$(CREDIT_LIMITS_DIR)/run.log) ) > /dev/null 2>&1 || status=$$?; \
	 { echo "NOTE  simulator exit $$status"; \
	   if grep -qE '^[0-9]+ passed, [0-9]+ failed' $(CREDIT_LIMITS_DIR)/run.log; then \
	       grep -hE '^(PASS|FAIL) credit_limits' $(CREDIT_LIMITS_DIR)/run.log; \
	   else \
	       grep -hE '^(PASS|FAIL) credit_limits' $(CREDIT_LIMITS_DIR)/run.log || true; \
	       echo "FAIL credit_limits: the bench ended before its verdict, see $(CREDIT_LIMITS_DIR)/run.log"; \
	   fi; \
	   if [ $$status -ne 0 ]; then echo "FAIL credit_limits: simulator exit $$status"; fi; } > $(CREDIT_LIMITS_LOG)
	@grep -h '^MISMATCH' $(CREDIT_LIMITS_DIR)/run.log | head -5 || true
	@passed=$$(grep -c '^PASS ' $(CREDIT_LIMITS_LOG) || true); \
	 failed=$$(grep -c '^FAIL ' $(CREDIT_LIMITS_LOG) || true); \
	 echo "$$passed passed, $$failed failed" >> $(CREDIT_LIMITS_LOG)
	@$(call own_verdict,$(CREDIT_LIMITS_LOG))
