# ==========================================================================
# table_sweep.mk : batch table clear sweep, sequential equivalence
# ==========================================================================

# Included by the Makefile, whose OWN_CHECK_DIR it takes.

TABLE_SWEEP_SRC       := tests/table_sweep
TABLE_SWEEP_DIR        = $(OWN_CHECK_DIR)/table_sweep
TABLE_SWEEP_LOG        = $(TABLE_SWEEP_DIR)/table_sweep.log
TABLE_SWEEP_PATCH     := $(TABLE_SWEEP_SRC)/mutant_26.patch
TABLE_SWEEP_UNITS     := cpl_unit.v parent_counter.v reset_sync.v clock_gate.v regfile_128x64.v sram_256x64.v

# The unit under proof comes from a folder with a copy of rtl/*.v. By
# default it is rtl/ with mutant 26 applied, which puts bit 4 of the
# sweep address at 0 in the clear match of the south unit's identifier
# 14. FRONT_END 0 lets a batch start during the sweep, which the block
# never does, and the proof must then find the mutant.
TABLE_SWEEP_RTL       ?= $(TABLE_SWEEP_DIR)/mutant_26
TABLE_SWEEP_FRONT_END ?= 1
TABLE_SWEEP_SECONDS   ?= 1800

# The south completion unit (HALF 1) and the parent counter's clear
# sweep, both from the block's reset synchronizers, once from rtl/ and
# once from the folder under proof, with the clock gates' latches kept
# and every macro cut at its pins. Both start from zeros, scan is held
# off, and every input of the unit but the batch start is free at every
# step. Signal correspondence merges the registers that agree, and
# property directed reachability then has to prove the miter's output
# 0 in every reachable state. A counterexample or a search that runs out
# of time fails the check.
TABLE_SWEEP_ENV = SWEEP_HARNESS=$(TABLE_SWEEP_SRC)/table_sweep_harness.v \
                  SWEEP_GATE_MODEL=scripts/idle_power_cells.v \
                  SWEEP_MACROS='$(sort $(wildcard rtl/macros/*.v))' \
                  SWEEP_UNITS='$(TABLE_SWEEP_UNITS)' \
                  SWEEP_FRONT_END=$(TABLE_SWEEP_FRONT_END) \
                  SWEEP_REFERENCE=rtl SWEEP_CANDIDATE=$(TABLE_SWEEP_RTL) \
                  SWEEP_WORK=$(TABLE_SWEEP_DIR)

# Where signal correspondence merges every register, the miter's output
# is a constant, which property directed reachability reports as
# undecided, so a combinational check of the output follows it.
TABLE_SWEEP_ABC = read_aiger miter.aig; print_stats; &get -n; &scorr -v; &put; print_stats; \
                  pdr -v -T $(TABLE_SWEEP_SECONDS); comb; sat

.PHONY: table-sweep
table-sweep:
	@rm -rf $(TABLE_SWEEP_DIR)
	@mkdir -p $(TABLE_SWEEP_DIR)
	@if [ "$(TABLE_SWEEP_RTL)" = "$(TABLE_SWEEP_DIR)/mutant_26" ]; then \
	     mkdir -p $(TABLE_SWEEP_RTL) && cp rtl/*.v $(TABLE_SWEEP_RTL)/ && \
	     patch -s -p2 -d $(TABLE_SWEEP_RTL) < $(TABLE_SWEEP_PATCH); \
	 fi
	@echo "south completion unit of $(TABLE_SWEEP_RTL) against rtl/ through the clear sweep, front end $(TABLE_SWEEP_FRONT_END): $(TABLE_SWEEP_LOG)"
	@status=0; \
	 $(TABLE_SWEEP_ENV) yosys -q -l $(TABLE_SWEEP_DIR)/miter.log -c $(TABLE_SWEEP_SRC)/table_sweep.tcl \
	     > /dev/null 2>&1 || status=$$?; \
	 if [ $$status -ne 0 ] || [ ! -s $(TABLE_SWEEP_DIR)/miter.aig ]; then \
	     echo "FAIL table_sweep.miter: the miter was not built (exit $$status), see $(TABLE_SWEEP_DIR)/miter.log"; \
	 else \
	     echo "PASS table_sweep.miter: $$(head -1 $(TABLE_SWEEP_DIR)/miter.aig | cut -d' ' -f4) registers over both sides"; \
	     status=0; \
	     ( cd $(TABLE_SWEEP_DIR) && time timeout $$(( $(TABLE_SWEEP_SECONDS) + 300 )) yosys-abc -c '$(TABLE_SWEEP_ABC)' ) \
	         > $(TABLE_SWEEP_DIR)/proof.log 2>&1 || status=$$?; \
	     seconds=$$(sed -nE 's/^real\t([0-9]+)m([0-9.]+)s$$/\1 \2/p' $(TABLE_SWEEP_DIR)/proof.log | awk '{ printf "%.0f", $$1 * 60 + $$2 }'); \
	     if grep -q '^Property proved' $(TABLE_SWEEP_DIR)/proof.log; then \
	         echo "PASS table_sweep.proof: equivalent, the miter's output is 0 in every reachable state ($$seconds s)"; \
	     elif grep -q '^UNSATISFIABLE' $(TABLE_SWEEP_DIR)/proof.log; then \
	         echo "PASS table_sweep.proof: equivalent, the miter's output is 0 in every state ($$seconds s)"; \
	     elif grep -qE 'was asserted in frame' $(TABLE_SWEEP_DIR)/proof.log; then \
	         echo "FAIL table_sweep.proof: not equivalent, $$(grep -hE 'was asserted in frame' $(TABLE_SWEEP_DIR)/proof.log | head -1)"; \
	     else \
	         echo "FAIL table_sweep.proof: undecided after $$seconds s (exit $$status), see $(TABLE_SWEEP_DIR)/proof.log"; \
	     fi; \
	 fi > $(TABLE_SWEEP_LOG)
	@passed=$$(grep -c '^PASS ' $(TABLE_SWEEP_LOG) || true); \
	 failed=$$(grep -c '^FAIL ' $(TABLE_SWEEP_LOG) || true); \
	 echo "$$passed passed, $$failed failed" >> $(TABLE_SWEEP_LOG)
	@$(call own_verdict,$(TABLE_SWEEP_LOG))
