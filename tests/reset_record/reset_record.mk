# ==========================================================================
# reset_record.mk : half-accepted batch across each reset alone
# ==========================================================================

# Included by the Makefile, whose KIT_DIR and OWN_CHECK_DIR it takes.

RESET_RECORD_SRC   := tests/reset_record
RESET_RECORD_DIR    = $(OWN_CHECK_DIR)/reset_record
RESET_RECORD_LOG    = $(RESET_RECORD_DIR)/reset_record.log
RESET_RECORD_RTL   ?= rtl
RESET_RECORD_FILES  = $(sort $(wildcard $(RESET_RECORD_RTL)/*.v)) $(sort $(wildcard $(RESET_RECORD_RTL)/macros/*.v)) \
                      scripts/idle_power_cells.v $(RESET_RECORD_SRC)/reset_record_tb.sv
RESET_RECORD_CELLS := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The whole block at 1.111 ns with queues six deep. Channel 2 takes
# slots 0 and 1 of a four-slot batch; then a channel reset alone and a
# core reset alone, and then a core reset alone on the same case. The
# cancelled slots, the stale drain, the credits and the first command
# after each reset are judged at the ports.
.PHONY: reset-record
reset-record:
	@rm -rf $(RESET_RECORD_DIR)
	@mkdir -p $(RESET_RECORD_DIR)
	@echo "half-accepted batch across each reset alone, $(RESET_RECORD_RTL): $(RESET_RECORD_LOG)"
	@status=0; \
	 ( $(call simulate,reset_record_tb,$(RESET_RECORD_FILES),$(RESET_RECORD_CELLS),$(RESET_RECORD_DIR)/run.log) ) > /dev/null 2>&1 || status=$$?; \
	 { echo "NOTE  simulator exit $$status"; \
	   if grep -qE '^[0-9]+ passed, [0-9]+ failed' $(RESET_RECORD_DIR)/run.log; then \
	       grep -hE '^(PASS|FAIL) reset_record' $(RESET_RECORD_DIR)/run.log; \
	   else \
	       grep -hE '^(PASS|FAIL) reset_record' $(RESET_RECORD_DIR)/run.log || true; \
	       echo "FAIL reset_record: the bench ended before its verdict, see $(RESET_RECORD_DIR)/run.log"; \
	   fi; \
	   if [ $$status -ne 0 ]; then echo "FAIL reset_record: simulator exit $$status"; fi; } > $(RESET_RECORD_LOG)
	@grep -h '^MISMATCH' $(RESET_RECORD_DIR)/run.log | head -5 || true
	@passed=$$(grep -c '^PASS ' $(RESET_RECORD_LOG) || true); \
	 failed=$$(grep -c '^FAIL ' $(RESET_RECORD_LOG) || true); \
	 echo "$$passed passed, $$failed failed" >> $(RESET_RECORD_LOG)
	@$(call own_verdict,$(RESET_RECORD_LOG))
