# ==========================================================================
# closed_window.mk : window engine proof with one die gate term held low
# ==========================================================================

# Included by the Makefile, whose OWN_CHECK_DIR it takes.

CLOSED_WINDOW_SRC    := tests/closed_window
CLOSED_WINDOW_DIR     = $(OWN_CHECK_DIR)/closed_window
CLOSED_WINDOW_LOG     = $(CLOSED_WINDOW_DIR)/closed_window.log

# The changed engine is made from the window engine of CLOSED_WINDOW_RTL,
# with one term of one die's flag gate enable held at 0. The default is
# mutant 94 of the sign-off command's draw; another term, such as open,
# gives an engine that differs and must fail.
CLOSED_WINDOW_RTL    ?= rtl
CLOSED_WINDOW_DIE    ?= 17
CLOSED_WINDOW_TERM   ?= close_all
CLOSED_WINDOW_CHANGED = $(CLOSED_WINDOW_DIR)/window_engine_changed.v
CLOSED_WINDOW_FILES   = rtl/die_decoder.v rtl/window_engine.v $(CLOSED_WINDOW_CHANGED) \
                        $(CLOSED_WINDOW_SRC)/clock_gate_enable.v $(CLOSED_WINDOW_SRC)/closed_window_proof.sv

# Sequential equivalence from reset by induction. The decoder is shared
# and its inputs, the reset after the first cycle, scan_en, chain_enable
# and fill_time are free in every cycle. Both engines power up in the
# same state. The proof runs two solver processes, one for the base case
# and one for the induction step.
.PHONY: closed-window
closed-window:
	@rm -rf $(CLOSED_WINDOW_DIR)
	@mkdir -p $(CLOSED_WINDOW_DIR)
	@echo "window engine against die $(CLOSED_WINDOW_DIE) with $(CLOSED_WINDOW_TERM) held low in its flag gate, $(CLOSED_WINDOW_RTL): $(CLOSED_WINDOW_LOG)"
	@sed -e 's/^module window_engine (/module window_engine_changed (/' \
	     -e '/u_die_flag_gate (/,/);/ s/\(\.enable .*[|(] *\)$(CLOSED_WINDOW_TERM)\b/\1(d == $(CLOSED_WINDOW_DIE) ? 1'"'"'b0 : $(CLOSED_WINDOW_TERM))/' \
	     $(CLOSED_WINDOW_RTL)/window_engine.v > $(CLOSED_WINDOW_CHANGED)
	@changed=$$(diff $(CLOSED_WINDOW_RTL)/window_engine.v $(CLOSED_WINDOW_CHANGED) | grep -c '^>' || true); \
	 if [ "$$changed" = 2 ]; then \
	     echo "PASS change: $$(grep -c 'd == $(CLOSED_WINDOW_DIE) ?' $(CLOSED_WINDOW_CHANGED)) enable term of u_die_flag_gate held at 0 for die $(CLOSED_WINDOW_DIE)"; \
	 else \
	     echo "FAIL change: $$changed lines changed in $(CLOSED_WINDOW_CHANGED), expected the module name and one enable"; \
	 fi > $(CLOSED_WINDOW_LOG)
	@status=0; \
	 PROOF_TOP=closed_window_proof PROOF_FILES='$(CLOSED_WINDOW_FILES)' PROOF_PARAMETERS='CHANGED_DIE=$(CLOSED_WINDOW_DIE)' \
	 PROOF_MODEL=$(CLOSED_WINDOW_DIR)/model.il PROOF_UNCHECKED='window_engine.v window_engine_changed.v' \
	 yosys -q -y $(CLOSED_WINDOW_SRC)/gates_to_enables.py > $(CLOSED_WINDOW_DIR)/model.log 2>&1 || status=$$?; \
	 if [ $$status -eq 0 ] && grep -q '^gates_to_enables: .* flip-flops' $(CLOSED_WINDOW_DIR)/model.log; then \
	     echo "PASS model: $$(grep -h '^gates_to_enables: ' $(CLOSED_WINDOW_DIR)/model.log | paste -sd ';')"; \
	 else \
	     echo "FAIL model: exit $$status, $$(tail -1 $(CLOSED_WINDOW_DIR)/model.log)"; \
	 fi >> $(CLOSED_WINDOW_LOG)
	@cp $(CLOSED_WINDOW_SRC)/closed_window.sby $(CLOSED_WINDOW_DIR)/
	@status=0; \
	 if [ -f $(CLOSED_WINDOW_DIR)/model.il ]; then \
	     ( cd $(CLOSED_WINDOW_DIR) && sby -f closed_window.sby > proof.log 2>&1 ) || status=$$?; \
	 else \
	     status=1; echo "no model" > $(CLOSED_WINDOW_DIR)/proof.log; \
	 fi; \
	 grep -hE 'Assert failed|summary: (engine|successful)|DONE' $(CLOSED_WINDOW_DIR)/proof.log | sed 's/^/NOTE  /' >> $(CLOSED_WINDOW_LOG) || true; \
	 if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(CLOSED_WINDOW_DIR)/proof.log; then \
	     echo "PASS proof: outputs equal in every cycle from reset, $$(sed -n 's/.*summary: Elapsed clock time .*\]: \([0-9:]*\) .*/\1/p' $(CLOSED_WINDOW_DIR)/proof.log | head -1) elapsed"; \
	 else \
	     echo "FAIL proof: sby exit $$status, $$(grep -ho 'DONE (.*)' $(CLOSED_WINDOW_DIR)/proof.log || tail -1 $(CLOSED_WINDOW_DIR)/proof.log)"; \
	 fi >> $(CLOSED_WINDOW_LOG)
	@passed=$$(grep -c '^PASS ' $(CLOSED_WINDOW_LOG) || true); \
	 failed=$$(grep -c '^FAIL ' $(CLOSED_WINDOW_LOG) || true); \
	 echo "$$passed passed, $$failed failed" >> $(CLOSED_WINDOW_LOG)
	@$(call own_verdict,$(CLOSED_WINDOW_LOG))
