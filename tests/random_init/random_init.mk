# Every run of the top-level bench on the RTL from random initial values (seeds 1 to 20 and all ones),
# and the reset edge check around the bench from the same starts

RANDOM_INIT_BUILD ?= build/tests/random_init
RANDOM_INIT_SEEDS ?= 20
RANDOM_INIT_JOBS ?= 8

.PHONY: random-init random-init-test reset-trace

random-init:
	python3 tests/random_init/run_random_init.py --seeds $(RANDOM_INIT_SEEDS) --jobs $(RANDOM_INIT_JOBS) \
	  --build $(RANDOM_INIT_BUILD)/rtl

# The check must fail on release 2.0's bench, which leaves the SPI frame reset without a falling edge
# after time 0: seed 7 fails every run at 1,511.3 ns, and the reset edge check fails on the frame reset.
random-init-test:
	mkdir -p $(RANDOM_INIT_BUILD)
	! python3 tests/random_init/run_random_init.py --patch tests/cases/random_init/bench_2_0.patch \
	  --seeds $(RANDOM_INIT_SEEDS) --jobs $(RANDOM_INIT_JOBS) --build $(RANDOM_INIT_BUILD)/bench_2_0 \
	  > $(RANDOM_INIT_BUILD)/bench_2_0.log 2>&1
	grep -q "^FAIL +test=workload from seed 7: BENCH FAIL spi_miso high before edge 2, outside read data at 1511.3 ns" \
	  $(RANDOM_INIT_BUILD)/bench_2_0.log
	grep -q "^FAIL reset edges from seed 7: no falling edge after time 0 on u_spi.frame_rst_n" $(RANDOM_INIT_BUILD)/bench_2_0.log
	grep -q "^RANDOM INIT FAIL" $(RANDOM_INIT_BUILD)/bench_2_0.log
	@echo "PASS the random-value runs fail on tests/cases/random_init/bench_2_0.patch, release 2.0's bench ($(RANDOM_INIT_BUILD)/bench_2_0.log)"

# The reset trace of one run, for a run record: make reset-trace RESET_TRACE_SEED=7 [RESET_TRACE_PATCH=...]
RESET_TRACE_SEED ?= 7
RESET_TRACE_PATCH ?=

reset-trace:
	python3 tests/random_init/run_random_init.py --trace $(RESET_TRACE_SEED) --jobs $(RANDOM_INIT_JOBS) \
	  $(if $(RESET_TRACE_PATCH),--patch $(RESET_TRACE_PATCH)) --build $(RANDOM_INIT_BUILD)/trace
