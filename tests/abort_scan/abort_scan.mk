# ==========================================================================
# abort_scan.mk : completion unit abort scan at chosen identifiers
# ==========================================================================

# Included by the Makefile, whose KIT_DIR and OWN_CHECK_DIR it takes.

ABORT_SCAN_SRC   := tests/abort_scan
ABORT_SCAN_DIR    = $(OWN_CHECK_DIR)/abort_scan
ABORT_SCAN_LOG    = $(ABORT_SCAN_DIR)/abort_scan.log
ABORT_SCAN_UNIT  ?= rtl/cpl_unit.v
ABORT_SCAN_FILES  = $(ABORT_SCAN_UNIT) rtl/clock_gate.v rtl/regfile_128x64.v rtl/sram_256x64.v \
                    $(sort $(wildcard rtl/macros/*.v)) scripts/idle_power_cells.v \
                    $(ABORT_SCAN_SRC)/abort_scan_tb.sv
ABORT_SCAN_CELLS := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# One north completion unit with batches at chosen identifiers and no
# completions, then a channel reset: identifiers 42, 43, 46 and 47 with
# nothing at 32 to 41, identifier 107 alone and among others, then every
# identifier, every even and every odd one. Each pending sub-op must be
# aborted exactly once in the scan's rising order with status FFFFh, each
# identifier freed once, no abort dropped as not outstanding, and the
# hold must end after the reset. The block hands out identifiers in
# order, so the locked bench rarely leaves such gaps at a channel reset.
# Copies of rtl/ with mutant_19.patch (bit 1 of the tree node over
# identifiers 32 to 47 at 0) or mutant_25.patch (identifier 107 kept as
# a candidate) applied fail it, and so does the change of mutant_25.patch
# made at any one identifier of 0 to 127.
.PHONY: abort-scan
abort-scan:
	@rm -rf $(ABORT_SCAN_DIR)
	@mkdir -p $(ABORT_SCAN_DIR)
	@echo "abort scan at chosen identifiers, $(ABORT_SCAN_UNIT): $(ABORT_SCAN_LOG)"
	@status=0; \
	 ( $(call simulate,abort_scan_tb,$(ABORT_SCAN_FILES),$(ABORT_SCAN_CELLS),$(ABORT_SCAN_DIR)/run.log) ) > /dev/null 2>&1 || status=$$?; \
	 { echo "NOTE  simulator exit $$status"; \
	   grep -h '^FIGURE' $(ABORT_SCAN_DIR)/run.log || true; \
	   if grep -qE '^(PASS|FAIL) abort_scan' $(ABORT_SCAN_DIR)/run.log; then \
	       grep -hE '^(PASS|FAIL) abort_scan' $(ABORT_SCAN_DIR)/run.log; \
	   else echo "FAIL abort_scan: no verdict from the bench, see $(ABORT_SCAN_DIR)/run.log"; fi; \
	   if [ $$status -ne 0 ]; then echo "FAIL abort_scan: simulator exit $$status"; fi; } > $(ABORT_SCAN_LOG)
	@grep -h '^MISMATCH' $(ABORT_SCAN_DIR)/run.log | head -8 || true
	@passed=$$(grep -c '^PASS ' $(ABORT_SCAN_LOG) || true); \
	 failed=$$(grep -c '^FAIL ' $(ABORT_SCAN_LOG) || true); \
	 echo "$$passed passed, $$failed failed" >> $(ABORT_SCAN_LOG)
	@$(call own_verdict,$(ABORT_SCAN_LOG))
