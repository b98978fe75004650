# Own checks of the final layout, and the bad inputs that each must fail on

BUILD ?= build/otc_chip
SIGNOFF_DIR ?= build/signoff/$(SIGNOFF_NAME)
PARASITICS ?= $(SIGNOFF_DIR)/parasitics
CHECKS_DIR ?= $(BUILD)/checks
FINAL_ODB := $(BUILD)/$(FINAL).odb
PLACED_ODB ?= $(BUILD)/3_3_place.odb
SYNTH_NETLIST ?= $(BUILD)/synth.v
FINAL_NETLIST ?= $(BUILD)/$(FINAL).v

CHECK_PYTHON := openroad -no_init -exit -python
CHECK_TCL := env NUM_CORES=4 BUILD_DIR=$(CHECKS_DIR) openroad -no_init -exit
CORNER_SPEFS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

.PHONY: mosi-report handoff-sdc-check handoff-sdc-check-test layer-check layer-check-test utilization-check utilization-check-test utilization-placed utilization-placed-test \
  test-enable-check test-enable-check-test clock-check clock-check-test afe-timing afe-timing-test functional-path functional-path-test \
  gds-compare gds-compare-test tm2-space-check tm2-space-check-test

# Sign-off's top_layer row counts the bond pads' own TopMetal2 as signal wiring, so this check
# stands in for it.
layer-check: $(FINAL_ODB)
	$(CHECK_PYTHON) flow/checks/layer_check.py $(FINAL_ODB)

layer-check-test: $(FINAL_ODB)
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_PYTHON) tests/cases/layer_bad.py $(FINAL_ODB) $(CHECKS_DIR)/layer_bad.odb > $(CHECKS_DIR)/layer_bad.log 2>&1
	! $(CHECK_PYTHON) flow/checks/layer_check.py $(CHECKS_DIR)/layer_bad.odb >> $(CHECKS_DIR)/layer_bad.log 2>&1
	grep -q "FAIL layer check: .* 1 nets with 1 shapes above Metal5" $(CHECKS_DIR)/layer_bad.log
	@echo "PASS the layer check fails on a TopMetal1 wire ($(CHECKS_DIR)/layer_bad.log)"

# TM2.bR as the kit's rule text gives it, on the final GDS: the sign-off command's DRC runs the kit's
# deck, which gave no marker for two wide TopMetal2 lines side by side, so this check stands in.
FINAL_GDS ?= $(BUILD)/$(FINAL).gds

tm2-space-check: $(FINAL_GDS)
	python3 flow/checks/tm2_space_check.py $(FINAL_GDS) otc_chip $(CHECKS_DIR)/tm2_space.lyrdb

# The check must fail on a 4 um line beside a 6 um one and on two 6 um lines, each 4 um apart over 60 um.
tm2-space-check-test:
	@mkdir -p $(CHECKS_DIR)
	klayout -zz -r tests/cases/tm2_space_bad.py -rd output=$(CHECKS_DIR)/tm2_space_bad.gds > $(CHECKS_DIR)/tm2_space_bad.log 2>&1
	! python3 flow/checks/tm2_space_check.py $(CHECKS_DIR)/tm2_space_bad.gds otc_chip $(CHECKS_DIR)/tm2_space_bad.lyrdb \
	  >> $(CHECKS_DIR)/tm2_space_bad.log 2>&1
	grep -q "^TM2.bR marker at 8,30 " $(CHECKS_DIR)/tm2_space_bad.log
	grep -q "^TM2.bR marker at 208,30 " $(CHECKS_DIR)/tm2_space_bad.log
	grep -q "^TM2 SPACE CHECK FAIL: TM2.bR 2 markers" $(CHECKS_DIR)/tm2_space_bad.log
	@echo "PASS the TM2.bR check fails on both pairs of tests/cases/tm2_space_bad.py ($(CHECKS_DIR)/tm2_space_bad.log)"

utilization-check: $(PLACED_ODB) $(FINAL_ODB)
	$(CHECK_PYTHON) flow/checks/utilization_check.py --placed $(PLACED_ODB) $(FINAL_ODB)

utilization-check-test: $(FINAL_ODB)
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_PYTHON) tests/cases/utilization_bad.py $(FINAL_ODB) $(CHECKS_DIR)/utilization_bad.odb > $(CHECKS_DIR)/utilization_bad.log 2>&1
	! $(CHECK_PYTHON) flow/checks/utilization_check.py $(CHECKS_DIR)/utilization_bad.odb >> $(CHECKS_DIR)/utilization_bad.log 2>&1
	grep -q "FAIL utilization check: [0-9.]*% against the ceiling of 62%" $(CHECKS_DIR)/utilization_bad.log
	@echo "PASS the utilization check fails on 8,000 extra buffers ($(CHECKS_DIR)/utilization_bad.log)"

# Placement must land within half a point of the 52% that sized the core.
utilization-placed: $(PLACED_ODB)
	$(CHECK_PYTHON) flow/checks/utilization_check.py --placed $(PLACED_ODB)

utilization-placed-test: $(PLACED_ODB)
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_PYTHON) tests/cases/utilization_placed_bad.py $(PLACED_ODB) $(CHECKS_DIR)/utilization_placed_bad.odb > $(CHECKS_DIR)/utilization_placed_bad.log 2>&1
	! $(CHECK_PYTHON) flow/checks/utilization_check.py --placed $(CHECKS_DIR)/utilization_placed_bad.odb >> $(CHECKS_DIR)/utilization_placed_bad.log 2>&1
	grep -q "^FAIL utilization check placed: [0-9.]*% against the band of 51.5% to 52.5%" $(CHECKS_DIR)/utilization_placed_bad.log
	! $(CHECK_PYTHON) flow/checks/utilization_check.py --placed $(CHECKS_DIR)/missing.odb > $(CHECKS_DIR)/utilization_placed_missing.log 2>&1
	grep -q "^FAIL utilization check: .*missing.odb missing" $(CHECKS_DIR)/utilization_placed_missing.log
	@echo "PASS the placed utilization check fails on release 1.2's core and on a missing database ($(CHECKS_DIR)/utilization_placed_bad.log)"

# Every clock gate's SCE, traced through the buffers, against its source in synthesis
test-enable-check: $(SYNTH_NETLIST) $(FINAL_NETLIST)
	python3 flow/checks/test_enable_check.py $(SYNTH_NETLIST) $(FINAL_NETLIST)

# The bad netlist has the AFE clock mux's test gate on the scan enable pad, a gate that synthesis tied
# low left on a tie cell and another gate removed. A line that cannot be read and a missing netlist
# must fail too.
test-enable-check-test: $(SYNTH_NETLIST) $(FINAL_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	python3 tests/cases/test_enable_bad.py $(FINAL_NETLIST) $(CHECKS_DIR)/test_enable_bad.v $(CHECKS_DIR)/test_enable_unread.v \
	  > $(CHECKS_DIR)/test_enable_bad.log 2>&1
	! python3 flow/checks/test_enable_check.py $(SYNTH_NETLIST) $(CHECKS_DIR)/test_enable_bad.v >> $(CHECKS_DIR)/test_enable_bad.log 2>&1
	grep -q "^FAIL u_afe_clk_mux.u_test_gate: SCE traces .* to u_pad_scan_en/p2c, not to its synthesis source u_pad_test_mode/p2c" \
	  $(CHECKS_DIR)/test_enable_bad.log
	tied=$$(sed -n 's/^tied \([^ ]*\)\/SCE .*/\1/p' $(CHECKS_DIR)/test_enable_bad.log); \
	removed=$$(sed -n 's/^removed \([^ ]*\)$$/\1/p' $(CHECKS_DIR)/test_enable_bad.log); \
	test -n "$$tied" && grep -q "^FAIL $$tied: .*(sg13g2_tielo), but synthesis tied it low, so it belongs on u_pad_scan_en/p2c" $(CHECKS_DIR)/test_enable_bad.log && \
	test -n "$$removed" && grep -qF "FAIL $$removed: missing from the final netlist" $(CHECKS_DIR)/test_enable_bad.log
	grep -q "^TEST ENABLE FAIL: 3 of [0-9]* clock gates" $(CHECKS_DIR)/test_enable_bad.log
	! python3 flow/checks/test_enable_check.py $(SYNTH_NETLIST) $(CHECKS_DIR)/test_enable_unread.v > $(CHECKS_DIR)/test_enable_unread.log 2>&1
	grep -q "^TEST ENABLE FAIL: .* line [0-9]*: cannot read" $(CHECKS_DIR)/test_enable_unread.log
	! python3 flow/checks/test_enable_check.py $(SYNTH_NETLIST) $(CHECKS_DIR)/missing.v > $(CHECKS_DIR)/test_enable_missing.log 2>&1
	grep -q "^TEST ENABLE FAIL: .*missing.v missing$$" $(CHECKS_DIR)/test_enable_missing.log
	@echo "PASS the test enable check fails on a moved, a tied and a removed clock gate, an unread line and a missing netlist ($(CHECKS_DIR)/test_enable_bad.log)"

# One corner a session, each with sign-off's extraction of that corner
clock-check: $(FINAL_ODB)
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for pair in $(CORNER_SPEFS); do \
	  corner=$${pair%%:*}; \
	  CHECK_ODB=$(FINAL_ODB) CHECK_CORNER=$$corner CHECK_SPEF=$(PARASITICS)/$${pair#*:}.spef \
	    $(CHECK_TCL) flow/checks/clock_check.tcl > $(CHECKS_DIR)/clock_check.$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  tail -n 1 $(CHECKS_DIR)/clock_check.$$corner.log; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL clock check at$$failed"; exit 1; fi; \
	echo "PASS clock check at slow, typ and fast"

# A delay cell at the root of the afe_clk tree puts its latest sink over the bound.
$(CHECKS_DIR)/timing_bad.odb: $(FINAL_ODB) tests/cases/timing_bad.py
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_PYTHON) tests/cases/timing_bad.py $(FINAL_ODB) $@ > $(CHECKS_DIR)/timing_bad.log 2>&1

clock-check-test: $(CHECKS_DIR)/timing_bad.odb
	! CHECK_ODB=$(CHECKS_DIR)/timing_bad.odb CHECK_CORNER=slow CHECK_SPEF=$(PARASITICS)/slow_1p08V_125C.spef \
	  $(CHECK_TCL) flow/checks/clock_check.tcl > $(CHECKS_DIR)/clock_bad.log 2>&1
	grep -q "FAIL clock check slow, afe_clk over bound" $(CHECKS_DIR)/clock_bad.log
	@echo "PASS the clock check fails on a delay cell in the afe_clk tree ($(CHECKS_DIR)/clock_bad.log)"

# Output time at the slow corner and input hold at the fast one
afe-timing: $(FINAL_ODB)
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  corner=$${pair%%:*}; \
	  CHECK_ODB=$(FINAL_ODB) CHECK_CORNER=$$corner CHECK_SPEF=$(PARASITICS)/$${pair#*:}.spef \
	    $(CHECK_TCL) flow/checks/afe_timing.tcl > $(CHECKS_DIR)/afe_timing.$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  tail -n 1 $(CHECKS_DIR)/afe_timing.$$corner.log; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL AFE timing at$$failed"; exit 1; fi; \
	echo "PASS AFE timing at slow and fast"

# No cheap layout breaks the input hold, which has almost 3 ns to spare at the fast corner, so
# that half of the test asks for 3 ns of margin instead.
afe-timing-test: $(CHECKS_DIR)/timing_bad.odb
	! CHECK_ODB=$(CHECKS_DIR)/timing_bad.odb CHECK_CORNER=slow CHECK_SPEF=$(PARASITICS)/slow_1p08V_125C.spef \
	  $(CHECK_TCL) flow/checks/afe_timing.tcl > $(CHECKS_DIR)/afe_bad.log 2>&1
	! AFE_HOLD_MARGIN=3.0 CHECK_ODB=$(FINAL_ODB) CHECK_CORNER=fast CHECK_SPEF=$(PARASITICS)/fast_1p32V_m40C.spef \
	  $(CHECK_TCL) flow/checks/afe_timing.tcl >> $(CHECKS_DIR)/afe_bad.log 2>&1
	grep -q "FAIL AFE timing slow: output time 1[2-9]" $(CHECKS_DIR)/afe_bad.log
	grep -q "FAIL AFE timing fast: .* (margin 3)" $(CHECKS_DIR)/afe_bad.log
	@echo "PASS the AFE timing check fails on a 4 mA pad and on 3 ns of hold margin ($(CHECKS_DIR)/afe_bad.log)"

# The worst func path at the slow corner beside the worst one that scan neither starts nor ends.
# A database without the sign-off extraction must fail it.
functional-path: $(FINAL_ODB)
	@mkdir -p $(CHECKS_DIR)
	CHECK_ODB=$(FINAL_ODB) CHECK_CORNER=slow CHECK_SPEF=$(PARASITICS)/slow_1p08V_125C.spef \
	  $(CHECK_TCL) flow/checks/functional_path.tcl > $(CHECKS_DIR)/functional_path.log 2>&1 || \
	  { tail -n 1 $(CHECKS_DIR)/functional_path.log; exit 1; }
	@grep "^worst" $(CHECKS_DIR)/functional_path.log

functional-path-test: $(FINAL_ODB)
	@mkdir -p $(CHECKS_DIR)
	! CHECK_ODB=$(FINAL_ODB) CHECK_CORNER=slow CHECK_SPEF=$(CHECKS_DIR)/missing.spef \
	  $(CHECK_TCL) flow/checks/functional_path.tcl > $(CHECKS_DIR)/functional_path_bad.log 2>&1
	grep -q "FAIL functional path slow: .*missing.spef missing" $(CHECKS_DIR)/functional_path_bad.log
	@echo "PASS the functional path report fails without its extraction ($(CHECKS_DIR)/functional_path_bad.log)"

# A layout's GDS against another stream of the same layout (GDS_REF, e.g. an earlier release's GDS kept
# outside the repository): same structures and elements, dates and element order aside.
GDS_REF ?=

gds-compare: $(BUILD)/$(FINAL).gds
	test -n "$(GDS_REF)" || { echo "GDS COMPARE FAIL: set GDS_REF to the stream to compare with"; exit 1; }
	python3 flow/checks/gds_compare.py $(GDS_REF) $(BUILD)/$(FINAL).gds

# The comparison must fail on the same layout's stream before the fill (other elements in the top cell).
gds-compare-test: $(BUILD)/$(FINAL).gds
	! python3 flow/checks/gds_compare.py $(BUILD)/$(FINAL).gds $(BUILD)/$(FINAL).sealed.gds > $(BUILD)/gds_compare_bad.log 2>&1
	grep -q "GDS COMPARE FAIL" $(BUILD)/gds_compare_bad.log
	@echo "PASS the GDS comparison fails on the stream before the fill ($(BUILD)/gds_compare_bad.log)"

# The hand-off SDC of each mode in a fresh timer on the hand-off netlist and slow parasitics: every
# clock must be propagated without the flow's own settings.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SDC_CHECK := env CHECK_HANDOFF=$(HANDOFF_DIR) sta -no_init -exit flow/checks/handoff_sdc_check.tcl

handoff-sdc-check: $(HANDOFF_DIR)/otc_chip.lef
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for mode in func shift; do \
	  CHECK_SDC=$(HANDOFF_DIR)/otc_chip.$$mode.sdc $(HANDOFF_SDC_CHECK) > $(CHECKS_DIR)/handoff_sdc.$$mode.log 2>&1 || failed="$$failed $$mode"; \
	  tail -n 1 $(CHECKS_DIR)/handoff_sdc.$$mode.log; \
	done; \
	test -z "$$failed"

# The check must fail on the flow's own SDC, which leaves the clocks ideal outside the flow.
handoff-sdc-check-test: $(HANDOFF_DIR)/otc_chip.lef
	@mkdir -p $(CHECKS_DIR)
	! CHECK_SDC=flow/constraints/func.sdc $(HANDOFF_SDC_CHECK) > $(CHECKS_DIR)/handoff_sdc_bad.log 2>&1
	grep -q "FAIL hand-off SDC check func.sdc: ideal clocks clk afe_clk spi_sck" $(CHECKS_DIR)/handoff_sdc_bad.log
	@echo "PASS the hand-off SDC check fails on the flow's own SDC ($(CHECKS_DIR)/handoff_sdc_bad.log)"

# The MOSI setup path at the slow corner, for the run record
mosi-report: $(FINAL_ODB)
	@mkdir -p $(CHECKS_DIR)
	CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(PARASITICS)/slow_1p08V_125C.spef $(CHECK_TCL) flow/checks/mosi_report.tcl > $(CHECKS_DIR)/mosi_report.log 2>&1
	tail -n 1 $(CHECKS_DIR)/mosi_report.log
