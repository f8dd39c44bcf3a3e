# ==========================================================================
# table_sweep.mk : batch table clear sweep, sequential equivalence
# ==========================================================================

# Included by the Makefile, whose OWN_CHECK_DIR it takes.

TABLE_SWEEP_SRC       := tests/table_sweep
TABLE_SWEEP_DIR        = $(OWN_CHECK_DIR)/table_sweep
TABLE_SWEEP_LOG        = $(TABLE_SWEEP_DIR)/table_sweep.log
TABLE_SWEEP_UNITS     := cpl_unit.v parent_counter.v reset_sync.v clock_gate.v regfile_128x64.v sram_256x64.v

# Each case is NAME:HALF:FOLDER, the folder holding a copy of rtl/*.v.
# By default there are two, rtl/ with tests/table_sweep/NAME.patch
# applied:
#   mutant_26  bit 4 of the sweep address at 0 in the sweep match of the
#              south unit's (HALF 1) identifier 14
#   mutant_2   bit 2 of the sweep address inverted in the sweep match of
#              the north unit's (HALF 0) identifier 58
# TABLE_SWEEP_RTL names one folder instead, proved for both halves.
# FRONT_END 0 lets a batch start during the sweep, which the block never
# does, and each proof must then find its mutant.
TABLE_SWEEP_RTL       ?=
TABLE_SWEEP_FRONT_END ?= 1
# Each proof is held to 780 s, so that the two cases side by side end
# within 15 minutes.
TABLE_SWEEP_SECONDS   ?= 780
TABLE_SWEEP_CASES     ?= $(if $(TABLE_SWEEP_RTL),south:1:$(TABLE_SWEEP_RTL) north:0:$(TABLE_SWEEP_RTL), \
                             mutant_26:1:$(TABLE_SWEEP_DIR)/copies/mutant_26 mutant_2:0:$(TABLE_SWEEP_DIR)/copies/mutant_2)

# One completion unit of the case's half and the parent counter's clear
# sweep, both from the block's reset synchronizers, once from rtl/ and
# once from the folder under proof, with the clock gates' latches kept
# and every macro cut at its pins. Both start from zeros, scan is held
# off, and every input of the unit but the batch start is free at every
# step. Signal correspondence merges the registers that agree, and
# property directed reachability then has to prove the miter's output
# 0 in every reachable state. A counterexample or a search that runs out
# of time fails the check. The cases run side by side, one processor
# each.
TABLE_SWEEP_ENV = SWEEP_HARNESS=$(TABLE_SWEEP_SRC)/table_sweep_harness.v \
                  SWEEP_GATE_MODEL=scripts/idle_power_cells.v \
                  SWEEP_MACROS='$(sort $(wildcard rtl/macros/*.v))' \
                  SWEEP_UNITS='$(TABLE_SWEEP_UNITS)' \
                  SWEEP_FRONT_END=$(TABLE_SWEEP_FRONT_END) \
                  SWEEP_REFERENCE=rtl

# Where signal correspondence merges every register, the miter's output
# is a constant, which property directed reachability reports as
# undecided, so a combinational check of the output follows it.
TABLE_SWEEP_ABC = read_aiger miter.aig; print_stats; &get -n; &scorr -v; &put; print_stats; \
                  pdr -v -T $(TABLE_SWEEP_SECONDS); comb; sat

# $(call table_sweep_case,NAME,HALF,FOLDER,WORK): the verdict lines of
# one case
define table_sweep_case
	mkdir -p $(4); \
	 if [ ! -d $(3) ]; then \
	     mkdir -p $(3) && cp rtl/*.v $(3)/ && \
	     patch -s -p2 -d $(3) < $(TABLE_SWEEP_SRC)/$(1).patch || echo "FAIL table_sweep.$(1).patch: $(1).patch does not apply to rtl/"; \
	 fi; \
	 status=0; \
	 $(TABLE_SWEEP_ENV) SWEEP_HALF=$(2) SWEEP_CANDIDATE=$(3) SWEEP_WORK=$(4) \
	     yosys -q -l $(4)/miter.log -c $(TABLE_SWEEP_SRC)/table_sweep.tcl > /dev/null 2>&1 || status=$$?; \
	 if [ $$status -ne 0 ] || [ ! -s $(4)/miter.aig ]; then \
	     echo "FAIL table_sweep.$(1).miter: the miter was not built (exit $$status), see $(4)/miter.log"; \
	 else \
	     echo "PASS table_sweep.$(1).miter: half $(2), $$(head -1 $(4)/miter.aig | cut -d' ' -f4) registers over both sides"; \
	     status=0; \
	     ( cd $(4) && time timeout $$(( $(TABLE_SWEEP_SECONDS) + 300 )) yosys-abc -c '$(TABLE_SWEEP_ABC)' ) \
	         > $(4)/proof.log 2>&1 || status=$$?; \
	     seconds=$$(sed -nE 's/^real\t([0-9]+)m([0-9.]+)s$$/\1 \2/p' $(4)/proof.log | awk '{ printf "%.0f", $$1 * 60 + $$2 }'); \
	     if grep -q '^Property proved' $(4)/proof.log; then \
	         echo "PASS table_sweep.$(1).proof: equivalent, the miter's output is 0 in every reachable state ($$seconds s)"; \
	     elif grep -q '^UNSATISFIABLE' $(4)/proof.log; then \
	         echo "PASS table_sweep.$(1).proof: equivalent, the miter's output is 0 in every state ($$seconds s)"; \
	     elif grep -qE 'was asserted in frame' $(4)/proof.log; then \
	         echo "FAIL table_sweep.$(1).proof: not equivalent, $$(grep -hE 'was asserted in frame' $(4)/proof.log | head -1) ($$seconds s)"; \
	     else \
	         echo "FAIL table_sweep.$(1).proof: undecided after $$seconds s (exit $$status), see $(4)/proof.log"; \
	     fi; \
	 fi
endef

.PHONY: table-sweep
table-sweep:
	@rm -rf $(TABLE_SWEEP_DIR)
	@mkdir -p $(TABLE_SWEEP_DIR)
	@echo "completion units against rtl/ through the clear sweep, front end $(TABLE_SWEEP_FRONT_END), cases $(TABLE_SWEEP_CASES): $(TABLE_SWEEP_LOG)"
	@$(foreach case,$(TABLE_SWEEP_CASES), \
	     ( $(call table_sweep_case,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))),$(word 3,$(subst :, ,$(case))),$(TABLE_SWEEP_DIR)/$(word 1,$(subst :, ,$(case)))) ) \
	         > $(TABLE_SWEEP_DIR)/$(word 1,$(subst :, ,$(case))).verdict 2>&1 & ) \
	 wait
	@for case in $(foreach case,$(TABLE_SWEEP_CASES),$(word 1,$(subst :, ,$(case)))); do \
	     if [ -s $(TABLE_SWEEP_DIR)/$$case.verdict ]; then \
	         cat $(TABLE_SWEEP_DIR)/$$case.verdict; \
	     else \
	         echo "FAIL table_sweep.$$case: no verdict"; \
	     fi; \
	 done > $(TABLE_SWEEP_LOG)
	@grep -hE '^(PASS|FAIL)' $(TABLE_SWEEP_LOG) | grep -q . || echo "FAIL table_sweep: no case ran" >> $(TABLE_SWEEP_LOG)
	@passed=$$(grep -c '^PASS ' $(TABLE_SWEEP_LOG) || true); \
	 failed=$$(grep -c '^FAIL ' $(TABLE_SWEEP_LOG) || true); \
	 echo "$$passed passed, $$failed failed" >> $(TABLE_SWEEP_LOG)
	@$(call own_verdict,$(TABLE_SWEEP_LOG))
