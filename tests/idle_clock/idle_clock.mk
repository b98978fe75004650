# Gated clocks of the I/Q and path memories in idle and the clock muxes' test clocks in func, probed
# inside otc_chip on the RTL

IDLE_CLOCK_BUILD ?= build/tests/idle_clock
IDLE_CLOCK_CASES := tests/cases/idle_clock

.PHONY: idle-clock idle-clock-test

idle-clock:
	python3 tests/idle_clock/run_idle_clock.py --build $(IDLE_CLOCK_BUILD)/rtl

# The check must fail on each gate held open in idle, and on that group alone.
idle-clock-test:
	mkdir -p $(IDLE_CLOCK_BUILD)
	! python3 tests/idle_clock/run_idle_clock.py --patch $(IDLE_CLOCK_CASES)/iq_gate_stuck.patch \
	  --build $(IDLE_CLOCK_BUILD)/iq_gate_stuck > $(IDLE_CLOCK_BUILD)/iq_gate_stuck.log 2>&1
	grep -q "IDLE CLOCK FAIL: clk_iq rose" $(IDLE_CLOCK_BUILD)/iq_gate_stuck.log
	! grep -q "IDLE CLOCK FAIL: clk_path" $(IDLE_CLOCK_BUILD)/iq_gate_stuck.log
	! python3 tests/idle_clock/run_idle_clock.py --patch $(IDLE_CLOCK_CASES)/path_want_stuck.patch \
	  --build $(IDLE_CLOCK_BUILD)/path_want_stuck > $(IDLE_CLOCK_BUILD)/path_want_stuck.log 2>&1
	grep -q "IDLE CLOCK FAIL: clk_path rose" $(IDLE_CLOCK_BUILD)/path_want_stuck.log
	! grep -q "IDLE CLOCK FAIL: clk_iq" $(IDLE_CLOCK_BUILD)/path_want_stuck.log
	! python3 tests/idle_clock/run_idle_clock.py --patch $(IDLE_CLOCK_CASES)/test_gate_open.patch \
	  --build $(IDLE_CLOCK_BUILD)/test_gate_open > $(IDLE_CLOCK_BUILD)/test_gate_open.log 2>&1
	grep -q "IDLE CLOCK FAIL: the AFE clock mux's test clock rose" $(IDLE_CLOCK_BUILD)/test_gate_open.log
	grep -q "IDLE CLOCK FAIL: the SPI clock mux's test clock rose" $(IDLE_CLOCK_BUILD)/test_gate_open.log
	! grep -q "IDLE CLOCK FAIL: clk_" $(IDLE_CLOCK_BUILD)/test_gate_open.log
	! python3 tests/idle_clock/run_idle_clock.py --patch $(IDLE_CLOCK_CASES)/afe_test_enable_stuck.patch \
	  --build $(IDLE_CLOCK_BUILD)/afe_test_enable_stuck > $(IDLE_CLOCK_BUILD)/afe_test_enable_stuck.log 2>&1
	grep -q "IDLE CLOCK FAIL: the AFE clock mux's test clock rose" $(IDLE_CLOCK_BUILD)/afe_test_enable_stuck.log
	! grep -q "IDLE CLOCK FAIL: the SPI" $(IDLE_CLOCK_BUILD)/afe_test_enable_stuck.log
	! grep -q "IDLE CLOCK FAIL: clk_" $(IDLE_CLOCK_BUILD)/afe_test_enable_stuck.log
	@echo "PASS the idle clock check fails on $(IDLE_CLOCK_CASES)/iq_gate_stuck.patch, path_want_stuck.patch, test_gate_open.patch and afe_test_enable_stuck.patch ($(IDLE_CLOCK_BUILD))"
