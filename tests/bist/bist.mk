# Memory BIST with one stuck SRAM cell a run, on the RTL and on a netlist

BIST_BUILD ?= build/tests/bist
BIST_NETLIST ?= build/otc_chip/$(FINAL).v

.PHONY: bist-fault bist-fault-netlist bist-fault-test

bist-fault:
	python3 tests/bist/run_bist_fault.py --build $(BIST_BUILD)

bist-fault-netlist: $(BIST_NETLIST)
	python3 tests/bist/run_bist_fault.py --netlist $(BIST_NETLIST) --build $(BIST_BUILD)

# The check must fail on a wrong macro, on no failure and on a stuck cell that lands nowhere.
bist-fault-test:
	mkdir -p $(BIST_BUILD)
	! python3 tests/bist/run_bist_fault.py --cases tests/cases/bist/faults_bad.txt --build $(BIST_BUILD)/bad \
	  > $(BIST_BUILD)/bad.log 2>&1
	grep -q "BIST reported u_path1" $(BIST_BUILD)/bad.log
	grep -q "BIST reported no failing macro" $(BIST_BUILD)/bad.log
	grep -q "the stuck cell was placed in 0 instances" $(BIST_BUILD)/bad.log
	grep -q "BIST FAULT FAIL: 3 of 3 runs" $(BIST_BUILD)/bad.log
	@echo "PASS the BIST fault check fails on tests/cases/bist/faults_bad.txt ($(BIST_BUILD)/bad.log)"
