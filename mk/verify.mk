# Verification and sign-off targets

SIGNOFF_OUT := $(BUILD)/signoff
PYTEST ?= python3 -m pytest

.PHONY: lock-check bench-signoff early-signoff model-test signoff-full

# Compare the locked limits
lock-check:
	@echo "verify: locked limits"
	signoff lock

# Run the bench, design rules and mutants through the sign-off command
bench-signoff:
	@echo "verify: design, bench, coverage and mutants"
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Hold the placed design's constraints and taps to the limits
early-signoff: $(FLOW_DIR)/5_1_global.def
	@echo "verify: early sign-off on the placed design"
	signoff run $(CONFIG) --early $(FLOW_DIR)/5_1_global.def --out $(SIGNOFF_OUT)/early

# Test the reference model
model-test:
	@echo "verify: reference model"
	$(PYTEST) -q tests

# Run the testbench in Verilator
.PHONY: bench bench-sizes
bench:
	python3 scripts/run_bench.py

# Measure the sustained rates at both sizes
bench-sizes:
	bash scripts/bench_sizes.sh

# Run test=latency over seeds 1 to 16 at both sizes
.PHONY: bench-latency-seeds reissue-copies
bench-latency-seeds:
	python3 scripts/bench_variants.py --out $(BUILD)/latency_seeds seeds --test latency --count 16

# Check that the runs which judge reissues fail on altered copies of the stall monitor, at both sizes
REISSUE_COPIES := tests/cases/reissue_requeue_every_fourth_sweep.patch tests/cases/reissue_park_at_four.patch
reissue-copies:
	python3 scripts/bench_variants.py --out $(BUILD)/reissue_copies copies $(REISSUE_COPIES)

# The errors test at each clk period and size, with the exact step-age check's read length, tick, edge window and
# count of exact ages. 1.0 and 0.8 ns are no targets: they show that the check has room beyond C0's period, and 0.8 ns
# that it lengthens the tick when a read no longer fits 256 cycles.
.PHONY: bench-age-periods bench-age-copies
AGE_PERIODS := 1.2987,1.25,1.1111,1.0,0.8
bench-age-periods:
	python3 scripts/bench_variants.py --out $(BUILD)/age_periods periods --periods $(AGE_PERIODS)

# Check that the exact step-age check fails, at C0's period, on copies of rtl/ whose step age is one tick off
AGE_COPIES := tests/cases/age_one_tick_high.patch tests/cases/age_one_tick_low.patch
bench-age-copies:
	python3 scripts/bench_variants.py --out $(BUILD)/age_copies --sizes 512 --period 1.1111 copies --tests errors \
	  --expect 'OLDEST_AGE reads' $(AGE_COPIES)
