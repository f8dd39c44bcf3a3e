# ==========================================================================
# query_waits.mk : query tracker depth against every wait, by proof
# ==========================================================================

# Included by the Makefile, whose OWN_CHECK_DIR it takes.

QUERY_WAITS_SRC     := tests/query_waits
QUERY_WAITS_DIR      = $(OWN_CHECK_DIR)/query_waits
QUERY_WAITS_LOG      = $(QUERY_WAITS_DIR)/query_waits.log
QUERY_WAITS_RTL     ?= rtl
QUERY_WAITS_BOUND   ?= 9
QUERY_WAITS_SECONDS ?= 3600
QUERY_WAITS_TASKS   ?= bmc cover

# QUERY_WAITS_PATCH names a patch of this folder, applied to a copy of
# QUERY_WAITS_RTL before the proof. track_depth_9.patch leaves the
# tracker one entry short of the bound and must fail; track_depth_10.patch
# gives the least depth that covers it and must pass.
QUERY_WAITS_PATCH   ?=
QUERY_WAITS_COPY     = $(QUERY_WAITS_DIR)/copy
QUERY_WAITS_UNDER    = $(if $(QUERY_WAITS_PATCH),$(QUERY_WAITS_COPY),$(QUERY_WAITS_RTL))
QUERY_WAITS_FILES    = $(addprefix $(QUERY_WAITS_UNDER)/,cmd_ingress.v cpl_unit.v cpl_egress.v regfile_128x64.v sram_256x64.v) \
                       $(QUERY_WAITS_SRC)/macro_boxes.v tests/closed_window/clock_gate_enable.v \
                       $(QUERY_WAITS_SRC)/query_waits_proof.sv

# The ingress, both completion units and the egress, wired as in the
# block, with every clock gate taken as the enable of its registers. The
# memory macros' read data and the batch table entry that stage 1 reads
# are free in every cycle, so any completion can merge, and so is every
# input but these: a core reset in the first cycle only, no clear sweep,
# channel reset or scan, cpl_ready high, slot write queue room for every
# page operation, and no legal window or plane count packet, which holds
# the port by design. The bmc task proves for the first 16 cycles after
# the reset, which hold the worst case, that the port is ready in every
# cycle, that the egress takes every query and error word in its cycle
# of arrival, that every tracker entry has its map part by its fourth
# cycle and its status part by its eighth, that the invariants of the
# harness hold, and that the tracker never holds more than
# QUERY_WAITS_BOUND entries. The cover task must reach the bound. The
# induct task (QUERY_WAITS_TASKS=induct) tries the same properties for
# every cycle by induction of up to 12 cycles, and has not closed.
.PHONY: query-waits
query-waits:
	@rm -rf $(QUERY_WAITS_DIR)
	@mkdir -p $(QUERY_WAITS_DIR)
	@echo "query tracker against every wait, $(QUERY_WAITS_UNDER): $(QUERY_WAITS_LOG)"
	@: > $(QUERY_WAITS_LOG)
	@if [ -n "$(QUERY_WAITS_PATCH)" ]; then \
	     mkdir -p $(QUERY_WAITS_COPY) && cp $(QUERY_WAITS_RTL)/*.v $(QUERY_WAITS_COPY)/ && \
	     if patch -s -p2 -d $(QUERY_WAITS_COPY) < "$(QUERY_WAITS_PATCH)"; then \
	         echo "NOTE  $(QUERY_WAITS_PATCH) applied to a copy of $(QUERY_WAITS_RTL)"; \
	     else \
	         echo "FAIL patch: $(QUERY_WAITS_PATCH) does not apply to $(QUERY_WAITS_RTL)"; \
	     fi >> $(QUERY_WAITS_LOG); \
	 fi
	@status=0; \
	 entries=$$(sed -n 's/^ *localparam TRACK_DEPTH *= *\([0-9]*\);.*/\1/p' $(QUERY_WAITS_UNDER)/cpl_egress.v); \
	 PROOF_TOP=query_waits_proof PROOF_FILES='$(QUERY_WAITS_FILES)' PROOF_PARAMETERS="BOUND=$(QUERY_WAITS_BOUND) ENTRIES=$$entries" \
	 PROOF_MODEL=$(QUERY_WAITS_DIR)/model.il PROOF_UNCHECKED='cmd_ingress.v cpl_unit.v cpl_egress.v' \
	 yosys -q -y tests/closed_window/gates_to_enables.py > $(QUERY_WAITS_DIR)/model.log 2>&1 || status=$$?; \
	 if [ $$status -eq 0 ] && grep -q '^gates_to_enables: .* flip-flops' $(QUERY_WAITS_DIR)/model.log; then \
	     echo "PASS model: $$(grep -h '^gates_to_enables: ' $(QUERY_WAITS_DIR)/model.log | paste -sd ';')"; \
	 else \
	     echo "FAIL model: exit $$status, $$(tail -1 $(QUERY_WAITS_DIR)/model.log)"; \
	 fi >> $(QUERY_WAITS_LOG)
	@cp $(QUERY_WAITS_SRC)/query_waits.sby $(QUERY_WAITS_DIR)/
	@sed -i 's/^timeout .*/timeout $(QUERY_WAITS_SECONDS)/' $(QUERY_WAITS_DIR)/query_waits.sby
	@for task in $(QUERY_WAITS_TASKS); do \
	     status=0; \
	     if [ -f $(QUERY_WAITS_DIR)/model.il ]; then \
	         ( cd $(QUERY_WAITS_DIR) && sby -f query_waits.sby $$task > $$task.log 2>&1 ) || status=$$?; \
	     else \
	         status=1; echo "no model" > $(QUERY_WAITS_DIR)/$$task.log; \
	     fi; \
	     grep -hE 'Assert failed|failed assertion|reached cover|summary: (engine|successful)|DONE' $(QUERY_WAITS_DIR)/$$task.log | \
	         sed 's/^/NOTE  /' >> $(QUERY_WAITS_LOG) || true; \
	     elapsed=$$(sed -n 's/.*summary: Elapsed clock time .*\]: \([0-9:]*\) .*/\1/p' $(QUERY_WAITS_DIR)/$$task.log | head -1); \
	     if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(QUERY_WAITS_DIR)/$$task.log; then \
	         if [ $$task = bmc ]; then \
	             echo "PASS bmc: port ready, every query taken on arrival and at most $(QUERY_WAITS_BOUND) tracker entries in the first 16 cycles, $$elapsed elapsed"; \
	         elif [ $$task = induct ]; then \
	             echo "PASS induct: port ready, every query taken on arrival and at most $(QUERY_WAITS_BOUND) tracker entries in every cycle, $$elapsed elapsed"; \
	         else \
	             echo "PASS cover: $(QUERY_WAITS_BOUND) tracker entries reached, $$elapsed elapsed"; \
	             echo "FIGURE query_tracker_peak $(QUERY_WAITS_BOUND)"; \
	         fi; \
	     else \
	         echo "FAIL $$task: sby exit $$status, $$(grep -ho 'DONE (.*)' $(QUERY_WAITS_DIR)/$$task.log || tail -1 $(QUERY_WAITS_DIR)/$$task.log)"; \
	     fi >> $(QUERY_WAITS_LOG); \
	 done
	@passed=$$(grep -c '^PASS ' $(QUERY_WAITS_LOG) || true); \
	 failed=$$(grep -c '^FAIL ' $(QUERY_WAITS_LOG) || true); \
	 echo "$$passed passed, $$failed failed" >> $(QUERY_WAITS_LOG)
	@$(call own_verdict,$(QUERY_WAITS_LOG))
