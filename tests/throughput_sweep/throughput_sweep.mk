# ==========================================================================
# throughput_sweep.mk : workload throughput over core periods and seeds
# ==========================================================================

# Included by the Makefile, whose BENCH_FILES, RTL_FILES, MACRO_MODELS
# and OWN_CHECK_DIR it takes.

THROUGHPUT_SWEEP_SRC           := tests/throughput_sweep
THROUGHPUT_SWEEP_DIR            = $(OWN_CHECK_DIR)/throughput_sweep
THROUGHPUT_SWEEP_LOG            = $(THROUGHPUT_SWEEP_DIR)/throughput_sweep.log
THROUGHPUT_SWEEP_TABLE          = $(THROUGHPUT_SWEEP_DIR)/sweep.txt
THROUGHPUT_SWEEP_BENCH          = $(THROUGHPUT_SWEEP_DIR)/bench

# The bench sets the channel period to 2.008 core periods and rounds each
# half period to 1 ps, so every 1 ps step of the core period moves the
# edges of the two clocks against each other. Each range is
# FIRST:LAST:STEP in ns, 1 ps steps where no step is given: the wide sweep
# in 2 ps steps, and 1 ps around the 900 MHz and the 800 MHz grade.
THROUGHPUT_SWEEP_RANGES        ?= 0.900:1.300:0.002 1.100:1.122 1.240:1.260

# The period runs take the bench's own seed, as the sign-off's workload
# run does. The seed runs repeat the workload at each grade's period.
THROUGHPUT_SWEEP_SEEDS         ?= 1:40
THROUGHPUT_SWEEP_SEED_PERIODS  ?= 1.111 1.250

# Each run is one single-threaded process of about 12 MB and 5 s. Six
# threads take the 302 runs in about four minutes after a two-minute
# build, and leave room for an 8-core flow job beside them.
THROUGHPUT_SWEEP_THREADS       ?= 6
THROUGHPUT_SWEEP_SECONDS       ?= 60
THROUGHPUT_SWEEP_BUILD_SECONDS ?= 900
THROUGHPUT_SWEEP_MINIMUM       := 1000
THROUGHPUT_SWEEP_ARGS          := +test=workload

# Bench sources, with the behavioural clock gate cell of the activity runs
THROUGHPUT_SWEEP_CELLS         := scripts/idle_power_cells.v
THROUGHPUT_SWEEP_FILES          = $(BENCH_FILES) $(RTL_FILES) $(MACRO_MODELS) $(THROUGHPUT_SWEEP_CELLS)

# --------------------------------------------------------------------------
# Sweep
# --------------------------------------------------------------------------

# One build, then one workload run per period and seed. A build that
# fails or runs out of time leaves no program, and every run then fails.
.PHONY: throughput-sweep
throughput-sweep:
	@rm -rf $(THROUGHPUT_SWEEP_DIR)
	@mkdir -p $(THROUGHPUT_SWEEP_BENCH) $(THROUGHPUT_SWEEP_DIR)/runs
	@echo "workload throughput over $(THROUGHPUT_SWEEP_RANGES) ns and seeds $(THROUGHPUT_SWEEP_SEEDS)" \
	      "at $(THROUGHPUT_SWEEP_SEED_PERIODS) ns: $(THROUGHPUT_SWEEP_LOG)"
	@timeout $(THROUGHPUT_SWEEP_BUILD_SECONDS) bash -c '$(call build_bench,$(THROUGHPUT_SWEEP_BENCH),$(THROUGHPUT_SWEEP_FILES))' \
	     || { echo "bench build failed: $(THROUGHPUT_SWEEP_BENCH)/build.log"; rm -f $(THROUGHPUT_SWEEP_BENCH)/obj/workload; }

	@# Runs
	@python3 $(THROUGHPUT_SWEEP_SRC)/throughput_sweep.py --ranges '$(THROUGHPUT_SWEEP_RANGES)' \
	     --seeds '$(THROUGHPUT_SWEEP_SEEDS)' --seed-periods '$(THROUGHPUT_SWEEP_SEED_PERIODS)' \
	     --program $(THROUGHPUT_SWEEP_BENCH)/obj/workload --plusargs '$(THROUGHPUT_SWEEP_ARGS)' \
	     --build-log $(THROUGHPUT_SWEEP_BENCH)/build.log --work $(THROUGHPUT_SWEEP_DIR)/runs \
	     --threads $(THROUGHPUT_SWEEP_THREADS) --seconds $(THROUGHPUT_SWEEP_SECONDS) \
	     --minimum $(THROUGHPUT_SWEEP_MINIMUM) --table $(THROUGHPUT_SWEEP_TABLE) --log $(THROUGHPUT_SWEEP_LOG) \
	     || echo "FAIL sweep: the run script stopped" >> $(THROUGHPUT_SWEEP_LOG)

	@# Table and verdict
	@cat $(THROUGHPUT_SWEEP_TABLE) 2>/dev/null || true
	@$(call own_verdict,$(THROUGHPUT_SWEEP_LOG))
