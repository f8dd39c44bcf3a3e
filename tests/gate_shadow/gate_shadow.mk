# ==========================================================================
# gate_shadow.mk : reference units compared in the bench runs
# ==========================================================================

# Included by the Makefile, whose RTL_FILES, BENCH_FILES, MACRO_MODELS,
# KIT_DIR and OWN_CHECK_DIR it takes.

GATE_SHADOW_SRC     := tests/gate_shadow
GATE_SHADOW_DIR      = $(OWN_CHECK_DIR)/gate_shadow
GATE_SHADOW_LOG      = $(GATE_SHADOW_DIR)/gate_shadow.log

# --------------------------------------------------------------------------
# Reference units
# --------------------------------------------------------------------------

GATE_SHADOW_UNITS   := rtl/window_engine.v rtl/slot_store.v rtl/dispatcher.v rtl/parent_counter.v \
                       rtl/cpl_egress.v
GATE_SHADOW_RELEASE := 1.1
GATE_SHADOW_COMMIT  := 94bf265
# Release 1.1 was an ECO on release 1.0: at its commit rtl/ still holds
# 1.0, and the ECO's RTL patch (which changes cpl_egress) makes it 1.1.
GATE_SHADOW_PATCHES := eco/eco1/rtl.patch
GATE_SHADOW_MAKE_REFERENCE = python3 $(GATE_SHADOW_SRC)/make_reference.py --release $(GATE_SHADOW_RELEASE) \
                             --commit $(GATE_SHADOW_COMMIT) $(addprefix --patch ,$(GATE_SHADOW_PATCHES)) \
                             --suffix _r11 --out $(GATE_SHADOW_SRC)/reference $(GATE_SHADOW_UNITS)

# The completion unit's two-entry input buffers keep the pop request high
# while one word is held, where release 1.1's unit held it low, so its
# reference is the unit with the buffers: release 1.5 and the buffer
# change. The gates that release 1.2 added to it, the unit gate and the
# table entry gates, only save power, and their enables are tied to 1.
# The other gates stay, because their registers load on every edge that
# they pass.
GATE_SHADOW_OPEN_UNITS   := rtl/cpl_unit.v
GATE_SHADOW_OPEN_RELEASE := 1.5
GATE_SHADOW_OPEN_COMMIT  := 2b65d43
GATE_SHADOW_OPEN_BASE    := $(GATE_SHADOW_SRC)/cpl_buffer.patch
GATE_SHADOW_OPEN_GATES   := u_unit_gate u_entry_gate
GATE_SHADOW_MAKE_OPEN     = python3 $(GATE_SHADOW_SRC)/make_reference.py --release $(GATE_SHADOW_OPEN_RELEASE) \
                            --commit $(GATE_SHADOW_OPEN_COMMIT) --change $(GATE_SHADOW_OPEN_BASE) \
                            $(addprefix --open-gate ,$(GATE_SHADOW_OPEN_GATES)) \
                            --suffix _open --out $(GATE_SHADOW_SRC)/reference $(GATE_SHADOW_OPEN_UNITS)

.PHONY: gate-shadow-reference
gate-shadow-reference:
	$(GATE_SHADOW_MAKE_REFERENCE)
	$(GATE_SHADOW_MAKE_OPEN)

# A later release that changes a compared unit gives its RTL change
# here as a patch. Its sections of the compared units are applied to the
# release 1.1 copies, which are then made in the run's folder on each
# run, and the committed copies are still checked against their commit.
# The completion unit's copy takes the change after the buffer change.
# The monitor must then connect every port of the changed copies.
# Release 1.4 gave the window engine the chain enable term, now part of
# rtl/; chain_enable.patch is that term alone. From release 1.7 a core
# reset leaves the batch fields of every die open, since they load the
# write-back bus in the reset cycles (the specification's section on
# resets). reset_fields.patch has the copy load unknown values
# there, so that no output bit formed from a field that has not been
# written since the reset is compared. Release 1.8's abort scan visits
# only the identifiers with a pending slot; hold_scan.patch is that
# change of the completion unit alone. Release 1.8 also takes a status
# query in every cycle: lookup_entry.patch gives the completion unit its
# second lookup entry and the egress its eight-entry tracker, which
# matches answers by stream. error_first.patch gives the egress's port
# arbiter, which serves error words and answers ahead of parents.
# Release 1.9 gives status reads read queues of their own with the
# status banks' first turn, forwarding from the status queue, a read
# channel between the units, a status queue word of 41 bits and a
# tracker of twelve entries. status_read.patch holds the completion
# unit's and the egress's sections of that change as commit afab13c made
# it. Its hunks of the status queue entries fit release 1.7's entries,
# which leave out the half bit, so the completion unit's copy also takes
# half_bit.patch, which changes no output. Release 1.9 also replaces
# each completion unit's lookup register and second entry with a lookup
# queue of four entries, each with its own gate and no hold term, whose
# count gives lookup ready. lookup_queue.patch is that change as commit
# 472e8f7 made it, and its hunks fit the unit after status_read.patch.
# After release 1.9 stage 1 of the completion unit no longer stalls on a
# map write to its identifier, and stage 2 takes the written pair's lane
# from the registered write data. stage1_map.patch is that change as
# commit e803b88 made it, and its hunks fit the unit after
# lookup_queue.patch.
GATE_SHADOW_CHANGES        ?= $(GATE_SHADOW_SRC)/chain_enable.patch $(GATE_SHADOW_SRC)/reset_fields.patch \
                              tests/gate_enable/half_bit.patch $(GATE_SHADOW_SRC)/hold_scan.patch \
                              $(GATE_SHADOW_SRC)/lookup_entry.patch $(GATE_SHADOW_SRC)/error_first.patch \
                              $(GATE_SHADOW_SRC)/status_read.patch $(GATE_SHADOW_SRC)/lookup_queue.patch \
                              $(GATE_SHADOW_SRC)/stage1_map.patch
GATE_SHADOW_CHANGE_RELEASE ?= 1.4, 1.7, 1.8, 1.9 and later
GATE_SHADOW_REFERENCE       = $(if $(GATE_SHADOW_CHANGES),$(GATE_SHADOW_DIR)/reference,$(GATE_SHADOW_SRC)/reference)
GATE_SHADOW_MAKE_CHANGED    = python3 $(GATE_SHADOW_SRC)/make_reference.py --release $(GATE_SHADOW_RELEASE) \
                              --commit $(GATE_SHADOW_COMMIT) $(addprefix --patch ,$(GATE_SHADOW_PATCHES)) \
                              $(addprefix --change ,$(GATE_SHADOW_CHANGES)) --monitor $(GATE_SHADOW_MONITOR) \
                              --suffix _r11 --out $(GATE_SHADOW_DIR)/reference $(GATE_SHADOW_UNITS)
GATE_SHADOW_MAKE_OPEN_CHANGED = python3 $(GATE_SHADOW_SRC)/make_reference.py --release $(GATE_SHADOW_OPEN_RELEASE) \
                              --commit $(GATE_SHADOW_OPEN_COMMIT) --change $(GATE_SHADOW_OPEN_BASE) \
                              $(addprefix --change ,$(GATE_SHADOW_CHANGES)) --monitor $(GATE_SHADOW_MONITOR) \
                              $(addprefix --open-gate ,$(GATE_SHADOW_OPEN_GATES)) \
                              --suffix _open --out $(GATE_SHADOW_DIR)/reference $(GATE_SHADOW_OPEN_UNITS)

# Both reference checks, one line each, for this test and the gate
# enable test
define gate_shadow_check_references
	if $(GATE_SHADOW_MAKE_REFERENCE) --check > $(1)/reference.log 2>&1; then \
	     echo "PASS reference: the copies in $(GATE_SHADOW_SRC)/reference match release $(GATE_SHADOW_RELEASE) (commit $(GATE_SHADOW_COMMIT))"; \
	 else \
	     echo "FAIL reference: $$(grep -v ' matches ' $(1)/reference.log | head -1)"; \
	 fi > $(2); \
	 if $(GATE_SHADOW_MAKE_OPEN) --check > $(1)/reference_open.log 2>&1; then \
	     echo "PASS reference.open: the copies of $(GATE_SHADOW_OPEN_UNITS) in $(GATE_SHADOW_SRC)/reference match release $(GATE_SHADOW_OPEN_RELEASE) (commit $(GATE_SHADOW_OPEN_COMMIT)) with $(GATE_SHADOW_OPEN_BASE), enables of $(GATE_SHADOW_OPEN_GATES) tied to 1"; \
	 else \
	     echo "FAIL reference.open: $$(grep -v ' matches ' $(1)/reference_open.log | head -1)"; \
	 fi >> $(2)
endef

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# Every run of the bench in the design file, at two seeds, in the
# four-state simulator: a register that no reset reaches starts unknown
# in the reference and in the block alike, where two-state starts would
# differ at random. An ECO gives its patched design file and monitor.
GATE_SHADOW_DESIGN  ?= design.json
GATE_SHADOW_MONITOR ?= $(GATE_SHADOW_SRC)/gate_shadow.sv
GATE_SHADOW_TESTS   := $(shell python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("$(GATE_SHADOW_DESIGN)"))["bench"]["plusargs"] if arg.startswith("+test=")))' 2>/dev/null)
GATE_SHADOW_SEEDS   ?= 1 2
# expiry: the window engine's expiry entries and the dispatcher's queue
# write data are compared only where their valid is 1, every other
# output bit by bit; qualified: every payload bit whose valid is 0 in the
# reference is left out and counted apart; strict: every bit of every
# output. The expiry entries are gated by channel, so a channel's entries
# keep older values while their valid is 0, and the queue write data is
# held at 0 toward the channels that a lane is not for, so strict fails
# on both.
GATE_SHADOW_PAYLOAD ?= expiry
GATE_SHADOW_SECONDS ?= 300
GATE_SHADOW_THREADS ?= 4
GATE_SHADOW_CELLS   := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
GATE_SHADOW_FILES    = $(BENCH_FILES) $(RTL_FILES) $(MACRO_MODELS) \
                       $(sort $(patsubst rtl/%.v,$(GATE_SHADOW_REFERENCE)/%_r11.v,$(GATE_SHADOW_UNITS))) \
                       $(sort $(patsubst rtl/%.v,$(GATE_SHADOW_REFERENCE)/%_open.v,$(GATE_SHADOW_OPEN_UNITS))) \
                       $(GATE_SHADOW_MONITOR)

# The simulator starts a thread for each processor that it may run on, so
# the runs are held to GATE_SHADOW_THREADS processors.
.PHONY: gate-shadow
gate-shadow:
	@rm -rf $(GATE_SHADOW_DIR)
	@mkdir -p $(GATE_SHADOW_DIR)
	@echo "release 1.1 units and the completion units with gates open$(if $(GATE_SHADOW_CHANGES), with the release $(GATE_SHADOW_CHANGE_RELEASE) change of $(GATE_SHADOW_CHANGES)) beside the block: $(GATE_SHADOW_LOG)"
	@$(call gate_shadow_check_references,$(GATE_SHADOW_DIR),$(GATE_SHADOW_LOG))
	@if [ -n "$(GATE_SHADOW_CHANGES)" ]; then \
	     if $(GATE_SHADOW_MAKE_CHANGED) > $(GATE_SHADOW_DIR)/reference_change.log 2>&1 && \
	        $(GATE_SHADOW_MAKE_OPEN_CHANGED) >> $(GATE_SHADOW_DIR)/reference_change.log 2>&1; then \
	         units=$$(sed -n '\#, changed by $(GATE_SHADOW_OPEN_BASE)$$#d; s#^make_reference: .* from rtl/\(.*\)\.v, changed by .*#\1#p' \
	                      $(GATE_SHADOW_DIR)/reference_change.log | paste -sd ' '); \
	         if [ -z "$$units" ]; then \
	             echo "FAIL reference.change: $(GATE_SHADOW_CHANGES) changes none of the compared units"; \
	         elif [ -z "$(GATE_SHADOW_CHANGE_RELEASE)" ]; then \
	             echo "FAIL reference.change: GATE_SHADOW_CHANGE_RELEASE names no release for $(GATE_SHADOW_CHANGES)"; \
	         else \
	             echo "PASS reference.change: reference copies made in $(GATE_SHADOW_REFERENCE), with $$units changed by $(GATE_SHADOW_CHANGES) for release $(GATE_SHADOW_CHANGE_RELEASE)"; \
	         fi; \
	     else \
	         echo "FAIL reference.change: $$(tail -1 $(GATE_SHADOW_DIR)/reference_change.log)"; \
	     fi >> $(GATE_SHADOW_LOG); \
	 fi
	@if [ -z "$(GATE_SHADOW_TESTS)" ]; then echo "FAIL runs: no bench run found in $(GATE_SHADOW_DESIGN)" >> $(GATE_SHADOW_LOG); fi
	@taskset -cp 0-$$(( $(GATE_SHADOW_THREADS) - 1 )) $$$$ > /dev/null; \
	 for seed in $(GATE_SHADOW_SEEDS); do \
	     for test in $(GATE_SHADOW_TESTS); do \
	         run=$$test-seed$$seed; \
	         log=$(GATE_SHADOW_DIR)/$$run.log; \
	         status=0; \
	         export test seed log; \
	         timeout $(GATE_SHADOW_SECONDS) bash -c '$(call simulate,smolyan_mps_tb,$(GATE_SHADOW_FILES) +test=$$test +seed=$$seed +period_ns=$(CORE_PERIOD_NS) +shadow_payload=$(GATE_SHADOW_PAYLOAD),$(GATE_SHADOW_CELLS),$$log)' \
	             > /dev/null 2>&1 || status=$$?; \
	         bench=$$(grep -hE '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
	         echo "NOTE  $$run: simulator exit $$status, $${bench:-no bench verdict}" >> $(GATE_SHADOW_LOG); \
	         if grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $$log; then \
	             grep -hE '^(PASS|FAIL) ' $$log >> $(GATE_SHADOW_LOG); \
	         else \
	             echo "FAIL $$run: no verdict from the checker, see $$log" >> $(GATE_SHADOW_LOG); \
	         fi; \
	     done; \
	 done
	@passed=$$(grep -c '^PASS ' $(GATE_SHADOW_LOG) || true); \
	 failed=$$(grep -c '^FAIL ' $(GATE_SHADOW_LOG) || true); \
	 echo "$$passed passed, $$failed failed" >> $(GATE_SHADOW_LOG)
	@grep -h '^MISMATCH ' $(GATE_SHADOW_DIR)/*.log | head -10 || true
	@$(call own_verdict,$(GATE_SHADOW_LOG))
