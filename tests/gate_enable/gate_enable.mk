# ==========================================================================
# gate_enable.mk : release 1.2 gate enables and completion unit proof
# ==========================================================================

# Included by the Makefile after the shadow test, whose reference copies
# it takes with BENCH_FILES, MACRO_MODELS, KIT_DIR, PLATFORM_DIR and
# OWN_CHECK_DIR.

GATE_ENABLE_SRC     := tests/gate_enable
GATE_ENABLE_DIR      = $(OWN_CHECK_DIR)/gate_enable
GATE_ENABLE_LOG      = $(GATE_ENABLE_DIR)/gate_enable.log

# The RTL under test can be a folder with a changed copy of rtl/*.v, such
# as a mutant or an ECO's patched copy, which also gives its monitor. The
# macro models stay those of the checkout.
GATE_ENABLE_RTL     ?= rtl
GATE_ENABLE_MONITOR ?= $(GATE_ENABLE_SRC)/gate_enable.sv
GATE_ENABLE_FILES    = $(BENCH_FILES) $(sort $(wildcard $(GATE_ENABLE_RTL)/*.v)) $(MACRO_MODELS) \
                       $(GATE_ENABLE_MONITOR)
GATE_ENABLE_CELLS   := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
GATE_ENABLE_SEEDS   ?= 1 2
GATE_ENABLE_SECONDS ?= 300
GATE_ENABLE_THREADS ?= 4

# --------------------------------------------------------------------------
# Gates below the unit gates
# --------------------------------------------------------------------------

# Each entry names a unit and its file, then the instances and the
# register blocks on its unit clock that the test lists. A memory wrapper
# counts as one instance here, and the test takes its gates. The
# completion unit's 20 include release 1.9's read queue entry gate, one
# instance in the source for the twelve entries of the unit, and its
# lookup queue entry gate, one instance for the four entries, which
# replaces the lookup register's gate and the second entry's gate, and
# the gate of stage 2's map lane (stage1_map.patch).
GATE_ENABLE_UNITS   := cpl_unit:cpl_unit.v:20:1 parent_counter:parent_counter.v:8:1 cpl_egress:cpl_egress.v:8:0

# The bench allocates batch identifiers 0 to 51 in each half and no
# higher, so the table allocation gates are asked to be seen open only
# for those entries (KIND:FIRST_UNREACHED:PERIOD, one rule a kind). The
# sweep opens every table entry gate, so that kind needs no such rule.
# No bench run sends a status query to an odd identifier of the south
# half, so the south unit's read queue toward bank 1 (gates 18 to 23) is
# never written, and its gates are asked only to be seen closed.
GATE_ENABLE_REACHED := completion_table_allocation:52:128 read_queue_entry:18:24

# --------------------------------------------------------------------------
# Completion unit proof
# --------------------------------------------------------------------------

# Each half's completion unit against the shadow test's copy of the unit
# with the two-entry input buffers, with every clock gate of both held
# open, so that each register's next state is its data logic alone. The
# gates themselves are the simulation's part.
GATE_ENABLE_OPEN    := $(GATE_ENABLE_SRC)/clock_gate_open.v
GATE_ENABLE_WRAPPERS = regfile_128x64.v sram_256x64.v
GATE_ENABLE_PROOF_REFERENCE = $(GATE_ENABLE_DIR)/reference/cpl_unit_open.v $(GATE_ENABLE_OPEN) \
                              $(addprefix rtl/,$(GATE_ENABLE_WRAPPERS))

# Release 1.7 leaves the unit's half bit out of the status and update
# queue entries, release 1.8's abort scan visits only the identifiers
# with a pending slot (the shadow test's hold_scan.patch), and release
# 1.8's second lookup entry makes lookup_ready a register (the unit's part
# of lookup_entry.patch). Release 1.9's read queues, read channel and
# 41-bit status queue word are the unit's part of status_read.patch, and
# its lookup queue of four entries, which replaces the lookup register and
# second entry, is lookup_queue.patch. Stage 1 without the stall on a map
# write, with stage 2 taking the written pair's lane from the registered
# write data, is stage1_map.patch. None of them holds a load term of a
# table gate, and the proof's reference takes all six, so that the
# registers of both designs pair by name and agree in function.
GATE_ENABLE_CHANGES        ?= $(GATE_ENABLE_SRC)/half_bit.patch $(GATE_SHADOW_SRC)/hold_scan.patch \
                              $(GATE_SHADOW_SRC)/lookup_entry.patch $(GATE_SHADOW_SRC)/status_read.patch \
                              $(GATE_SHADOW_SRC)/lookup_queue.patch $(GATE_SHADOW_SRC)/stage1_map.patch
GATE_ENABLE_MAKE_REFERENCE  = python3 $(GATE_SHADOW_SRC)/make_reference.py --release $(GATE_SHADOW_OPEN_RELEASE) \
                              --commit $(GATE_SHADOW_OPEN_COMMIT) --change $(GATE_SHADOW_OPEN_BASE) \
                              $(addprefix --change ,$(GATE_ENABLE_CHANGES)) \
                              $(addprefix --load-gate ,$(GATE_ENABLE_REFERENCE_LOAD_GATES)) \
                              $(addprefix --open-gate ,$(GATE_SHADOW_OPEN_GATES)) \
                              --suffix _open --out $(GATE_ENABLE_DIR)/reference $(GATE_SHADOW_OPEN_UNITS)
GATE_ENABLE_PROOF_UNIT      = $(GATE_ENABLE_DIR)/unit/cpl_unit_loaded.v $(GATE_ENABLE_OPEN) \
                              $(addprefix $(GATE_ENABLE_RTL)/,$(GATE_ENABLE_WRAPPERS))

# Gates whose registers have no hold multiplexer (release 1.7), one line
# each as UNIT:LABEL.INSTANCE. With its gate held open such a register
# would load in every cycle, so the unit under proof is a copy in which
# each listed gate becomes a load enable on its registers, with the
# gate's own enable from the RTL under test: that enable is what the
# proof checks. The reference keeps release 1.6's hold multiplexers,
# whose load terms are fixed in its copy and never taken from the RTL
# under test, and every other gate of both stays held open. Release 1.9's
# read queue entries and lookup queue entries have no hold term in either
# design, so with their gates open both would load every lookup into
# every entry and the proof would not see their enables. Their gates
# become load enables in both: in the reference with the terms of
# status_read.patch and lookup_queue.patch, in the unit with the terms of
# the RTL under test.
GATE_ENABLE_LOAD_GATES := cpl_unit:table_entry.u_entry_gate \
                          cpl_unit:table_entry.u_alloc_gate \
                          cpl_unit:read_entry.u_gate \
                          cpl_unit:lookup_entry_slot.u_gate
GATE_ENABLE_REFERENCE_LOAD_GATES := read_entry.u_gate lookup_entry_slot.u_gate
GATE_ENABLE_MAKE_UNIT   = python3 $(GATE_SHADOW_SRC)/make_reference.py --release 'under test' --suffix _loaded \
                          $(addprefix --load-gate ,$(patsubst cpl_unit:%,%,$(filter cpl_unit:%,$(GATE_ENABLE_LOAD_GATES)))) \
                          --out $(GATE_ENABLE_DIR)/unit $(GATE_ENABLE_RTL)/cpl_unit.v
GATE_ENABLE_RESETS  := core_rst_sync_n: 0, fifo_rst_core_n: 0
GATE_ENABLE_HALVES  ?= 0 1

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# Every run of the bench in the design file, in the four-state simulator,
# which starts a thread for each processor that it may run on, so the
# runs and the proofs are held to GATE_ENABLE_THREADS processors.
.PHONY: gate-enable
gate-enable: | $(PLATFORM_DIR)/config.mk
	@rm -rf $(GATE_ENABLE_DIR)
	@mkdir -p $(GATE_ENABLE_DIR)
	@echo "release 1.2 gate enables and completion unit proof, RTL of $(GATE_ENABLE_RTL): $(GATE_ENABLE_LOG)"
	@$(call gate_shadow_check_references,$(GATE_ENABLE_DIR),$(GATE_ENABLE_LOG))
	@for unit in $(GATE_ENABLE_UNITS); do \
	     IFS=: read -r name file instances registers <<< "$$unit"; \
	     found=$$(grep -cE '\.clk +\(unit_clk\)' $(GATE_ENABLE_RTL)/$$file || true); \
	     clocked=$$(grep -cE 'posedge unit_clk' $(GATE_ENABLE_RTL)/$$file || true); \
	     if [ "$$found" = "$$instances" ] && [ "$$clocked" = "$$registers" ]; then \
	         echo "PASS structure.$$name: $$found instances and $$clocked register blocks on the unit clock, as the test lists"; \
	     else \
	         echo "FAIL structure.$$name: $$found instances and $$clocked register blocks on the unit clock, the test lists $$instances and $$registers"; \
	     fi; \
	 done >> $(GATE_ENABLE_LOG)
	@if [ -z "$(GATE_SHADOW_TESTS)" ]; then echo "FAIL runs: no bench run found in $(GATE_SHADOW_DESIGN)" >> $(GATE_ENABLE_LOG); fi
	@taskset -cp 0-$$(( $(GATE_ENABLE_THREADS) - 1 )) $$$$ > /dev/null; \
	 for seed in $(GATE_ENABLE_SEEDS); do \
	     for test in $(GATE_SHADOW_TESTS); do \
	         run=$$test-seed$$seed; \
	         log=$(GATE_ENABLE_DIR)/$$run.log; \
	         status=0; \
	         export test seed log; \
	         timeout $(GATE_ENABLE_SECONDS) bash -c '$(call simulate,smolyan_mps_tb,$(GATE_ENABLE_FILES) +test=$$test +seed=$$seed +period_ns=$(CORE_PERIOD_NS),$(GATE_ENABLE_CELLS),$$log)' \
	             > /dev/null 2>&1 || status=$$?; \
	         bench=$$(grep -hE '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
	         echo "NOTE  $$run: simulator exit $$status, $${bench:-no bench verdict}" >> $(GATE_ENABLE_LOG); \
	         if grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $$log; then \
	             grep -hE '^(PASS|FAIL) ' $$log >> $(GATE_ENABLE_LOG); \
	         else \
	             echo "FAIL $$run: no verdict from the checker, see $$log" >> $(GATE_ENABLE_LOG); \
	         fi; \
	     done; \
	 done
	@cat $(GATE_ENABLE_DIR)/*-seed*.log | awk -v reached='$(GATE_ENABLE_REACHED)' '$$1 == "COVER" { \
	     kinds[$$2] = 1; \
	     for (i = 1; i <= length($$3); i++) { if (substr($$3, i, 1) == "1") open[$$2, i] = 1; } \
	     for (i = 1; i <= length($$4); i++) { if (substr($$4, i, 1) == "1") closed[$$2, i] = 1; } \
	     size[$$2] = length($$3); } \
	     END { \
	     rules = split(reached, rule_list, " "); \
	     for (kind in kinds) { \
	         opened = 0; shut = 0; wanted = 0; \
	         rule[1] = ""; \
	         for (r = 1; r <= rules; r++) { split(rule_list[r], candidate, ":"); if (candidate[1] == kind) split(rule_list[r], rule, ":"); } \
	         for (i = 1; i <= size[kind]; i++) { \
	             index_of = size[kind] - i; \
	             asked = (kind != rule[1] || index_of % rule[3] < rule[2]); \
	             wanted += asked; opened += (asked && ((kind, i) in open)); shut += ((kind, i) in closed); \
	         } \
	         verdict = (opened == wanted && shut == size[kind]) ? "PASS" : "FAIL"; \
	         scope = (wanted == size[kind]) ? "" : sprintf(" (open asked of the %d that the bench reaches)", wanted); \
	         printf "%s coverage.%s: %d of %d gates seen open%s and %d seen closed over all runs\n", verdict, kind, opened, size[kind], scope, shut; \
	     } }' | sort -k2 >> $(GATE_ENABLE_LOG)
	@grep -qE '^(PASS|FAIL) coverage\.' $(GATE_ENABLE_LOG) || echo "FAIL coverage: no gate was sampled in any run" >> $(GATE_ENABLE_LOG)
	@if $(GATE_ENABLE_MAKE_REFERENCE) > $(GATE_ENABLE_DIR)/reference_change.log 2>&1; then \
	     echo "PASS reference.change: $(GATE_ENABLE_DIR)/reference/cpl_unit_open.v made with $(or $(GATE_ENABLE_CHANGES),no change)"; \
	 else \
	     echo "FAIL reference.change: $$(tail -1 $(GATE_ENABLE_DIR)/reference_change.log)"; \
	 fi >> $(GATE_ENABLE_LOG)
	@if $(GATE_ENABLE_MAKE_UNIT) > $(GATE_ENABLE_DIR)/unit.log 2>&1; then \
	     echo "PASS load.cpl_unit: $(GATE_ENABLE_RTL)/cpl_unit.v copied with $(or $(patsubst cpl_unit:%,%,$(filter cpl_unit:%,$(GATE_ENABLE_LOAD_GATES))),no gate) as load enables"; \
	 else \
	     echo "FAIL load.cpl_unit: $$(tail -1 $(GATE_ENABLE_DIR)/unit.log)"; \
	 fi >> $(GATE_ENABLE_LOG)
	@taskset -cp 0-$$(( $(GATE_ENABLE_THREADS) - 1 )) $$$$ > /dev/null; \
	 for half in $(GATE_ENABLE_HALVES); do \
	     out=$(GATE_ENABLE_DIR)/proof_half$$half; \
	     if $(call prove_unit,cpl_unit_open,cpl_unit_loaded,HALF=$$half,$(GATE_ENABLE_PROOF_REFERENCE),$(GATE_ENABLE_PROOF_UNIT),core_clk,$(GATE_ENABLE_RESETS),$(GATE_ENABLE_THREADS),$$out) \
	            > $$out.log 2>&1; then \
	         echo "PASS proof.cpl_unit_half$$half: $$(grep '^proof: ' $$out.log | tail -1)"; \
	     else \
	         echo "FAIL proof.cpl_unit_half$$half: $$(grep '^proof: ' $$out.log | tail -1 || tail -1 $$out.log)"; \
	     fi >> $(GATE_ENABLE_LOG); \
	 done
	@passed=$$(grep -c '^PASS ' $(GATE_ENABLE_LOG) || true); \
	 failed=$$(grep -c '^FAIL ' $(GATE_ENABLE_LOG) || true); \
	 echo "$$passed passed, $$failed failed" >> $(GATE_ENABLE_LOG)
	@grep -h '^MISMATCH ' $(GATE_ENABLE_DIR)/*-seed*.log | head -10 || true
	@$(call own_verdict,$(GATE_ENABLE_LOG))
