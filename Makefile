# otc_chip: synthesis to GDS, hand-off views and sign-off runs

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build/otc_chip
STAMPS := $(BUILD)/stamps
REPORTS := $(BUILD)/reports
SCRIPTS := flow/scripts
CONSTRAINTS := flow/constraints/func.sdc flow/constraints/shift.sdc
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD := openroad -no_init -exit

# The layout under judgement and its sign-off configuration
FINAL := 6_final
SIGNOFF_NAME := otc_chip
SIGNOFF_DIR := build/signoff/$(SIGNOFF_NAME)
export BUILD_DIR := $(BUILD)
export TMPDIR := /tmp

# The bench passes, so coverage and the mutants run in CI too.
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: floorplan-region-test extra-drc all synth floorplan place reports congestion-map ci ci-flow early floorplan-check floorplan-check-test power-sources cts route finish gds handoff stage-reports signoff own-checks xcheck scan-check lanes model-check power-check ir-check eco clean

all: reports

# A stage reruns when the content of its inputs changes: each stamp holds their sha256 sums and
# is rewritten only when they differ.
define stamp
	@mkdir -p $(STAMPS) $(REPORTS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# synthesis
$(STAMPS)/synth: design.json $(RTL) $(SCRIPTS)/synth.tcl $(SCRIPTS)/kit.tcl $(SCRIPTS)/abc_delay.script FORCE
	$(stamp)

$(BUILD)/synth.v: $(STAMPS)/synth
	yosys -c $(SCRIPTS)/synth.tcl > $(BUILD)/synth.log 2>&1

synth: $(BUILD)/synth.v

# floorplan: die, pads, macros, scan flops, power grid
OPENROAD_SCRIPTS := $(SCRIPTS)/load.tcl $(SCRIPTS)/kit.tcl
LATE_SCRIPTS := $(OPENROAD_SCRIPTS) $(SCRIPTS)/corners.tcl

$(STAMPS)/2_1_floorplan: $(BUILD)/synth.v $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/plan.tcl $(OPENROAD_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan
	$(OPENROAD) $(SCRIPTS)/floorplan.tcl > $(BUILD)/2_1_floorplan.log 2>&1

$(STAMPS)/2_2_macros: $(BUILD)/2_1_floorplan.odb $(SCRIPTS)/macros.tcl $(SCRIPTS)/plan.tcl $(OPENROAD_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/2_2_macros.odb: $(STAMPS)/2_2_macros
	$(OPENROAD) $(SCRIPTS)/macros.tcl > $(BUILD)/2_2_macros.log 2>&1

$(STAMPS)/2_3_scan: $(BUILD)/2_2_macros.odb $(SCRIPTS)/scan.tcl $(OPENROAD_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/2_3_scan.odb: $(STAMPS)/2_3_scan
	SCAN_STEP=replace $(OPENROAD) $(SCRIPTS)/scan.tcl > $(BUILD)/2_3_scan.log 2>&1

$(STAMPS)/2_4_pdn: $(BUILD)/2_3_scan.odb $(SCRIPTS)/pdn.tcl $(OPENROAD_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/2_4_pdn.odb: $(STAMPS)/2_4_pdn
	$(OPENROAD) $(SCRIPTS)/pdn.tcl > $(BUILD)/2_4_pdn.log 2>&1

floorplan: $(BUILD)/2_4_pdn.odb

# The drop analysis's feed points follow the pads, so they are written from the grid stage.
power-sources: $(BUILD)/2_4_pdn.odb
	python3 $(SCRIPTS)/power_sources.py $(REPORTS)/supply_pads.txt signoff/otc_chip.power.toml

# placement: global placement, scan stitching, repair and legalization
$(STAMPS)/3_1_gplace: $(BUILD)/2_4_pdn.odb $(SCRIPTS)/place.tcl $(CONSTRAINTS) $(OPENROAD_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/3_1_gplace.odb: $(STAMPS)/3_1_gplace
	PLACE_STEP=global $(OPENROAD) $(SCRIPTS)/place.tcl > $(BUILD)/3_1_gplace.log 2>&1

$(STAMPS)/3_2_stitch: $(BUILD)/3_1_gplace.odb $(SCRIPTS)/scan.tcl $(CONSTRAINTS) $(OPENROAD_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/3_2_stitch.odb: $(STAMPS)/3_2_stitch
	SCAN_STEP=stitch $(OPENROAD) $(SCRIPTS)/scan.tcl > $(BUILD)/3_2_stitch.log 2>&1

$(STAMPS)/3_3_place: $(BUILD)/3_2_stitch.odb $(SCRIPTS)/place.tcl $(CONSTRAINTS) $(OPENROAD_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/3_3_place.odb: $(STAMPS)/3_3_place
	PLACE_STEP=detail $(OPENROAD) $(SCRIPTS)/place.tcl > $(BUILD)/3_3_place.log 2>&1

place: $(BUILD)/3_3_place.odb

# reports of the placed design: timing in each mode, the design's own figures, a picture
PLACED_REPORTS := $(REPORTS)/3_3_place.func.txt $(REPORTS)/3_3_place.shift.txt $(REPORTS)/3_3_place.design.txt

$(STAMPS)/reports: $(BUILD)/3_3_place.odb $(SCRIPTS)/report.tcl $(SCRIPTS)/picture.py $(CONSTRAINTS) $(LATE_SCRIPTS) FORCE
	$(stamp)

$(REPORTS)/3_3_place.%.txt: $(STAMPS)/reports
	REPORT_STAGE=3_3_place REPORT_MODE=$* $(OPENROAD) $(SCRIPTS)/report.tcl > $(BUILD)/report_$*.log 2>&1

$(BUILD)/3_3_place.png: $(REPORTS)/3_3_place.design.txt
	klayout -zz -r $(SCRIPTS)/picture.py -rd shapes=$(BUILD)/3_3_place.picture.txt -rd picture=$@ > $(BUILD)/picture.log 2>&1

reports: $(PLACED_REPORTS) $(BUILD)/3_3_place.png

# clock trees, root gates and repair at both corners
$(STAMPS)/4_1_cts: $(BUILD)/3_3_place.odb $(SCRIPTS)/cts.tcl $(CONSTRAINTS) $(LATE_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/4_1_cts.odb: $(STAMPS)/4_1_cts
	CTS_STEP=tree $(OPENROAD) $(SCRIPTS)/cts.tcl > $(BUILD)/4_1_cts.log 2>&1

$(STAMPS)/4_2_shift: $(BUILD)/4_1_cts.odb $(SCRIPTS)/cts.tcl $(CONSTRAINTS) $(LATE_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/4_2_shift.odb: $(STAMPS)/4_2_shift
	CTS_STEP=shift $(OPENROAD) $(SCRIPTS)/cts.tcl > $(BUILD)/4_2_shift.log 2>&1

cts: $(BUILD)/4_2_shift.odb

# routing: global routing with repair, antennas and fill, then detailed routing
$(STAMPS)/5_1_grt: $(BUILD)/4_2_shift.odb $(SCRIPTS)/route.tcl $(CONSTRAINTS) $(LATE_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/5_1_grt.odb: $(STAMPS)/5_1_grt
	ROUTE_STEP=global $(OPENROAD) $(SCRIPTS)/route.tcl > $(BUILD)/5_1_grt.log 2>&1

$(STAMPS)/5_2_route: $(BUILD)/5_1_grt.odb $(SCRIPTS)/route.tcl $(LATE_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/5_2_route.odb: $(STAMPS)/5_2_route
	ROUTE_STEP=detail $(OPENROAD) $(SCRIPTS)/route.tcl > $(BUILD)/5_2_route.log 2>&1

route: $(BUILD)/5_2_route.odb

# final database, netlist and DEF, after the ECO rounds
$(STAMPS)/6_final: $(BUILD)/6_3_eco.odb $(SCRIPTS)/finish.tcl $(CONSTRAINTS) $(LATE_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/6_final.odb: $(STAMPS)/6_final
	$(OPENROAD) $(SCRIPTS)/finish.tcl > $(BUILD)/6_final.log 2>&1

$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb

# GDS: the DEF streamed with the kit's layouts, then the seal ring and fill in the top cell
# The kit's filler script takes over half an hour for Activ and GatPoly on this die, so those two come
# from our own fill outside the cells, and the kit's script fills the metals.
KIT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := $(shell python3 -c 'import json; print(" ".join(sorted(set(json.load(open("design.json"))["macros"]))))')
STREAM_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef \
  $(PLATFORM)/lef/bondpad_70x70.lef \
  $(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM)/lef/$(macro).lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)))
STREAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
  $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_TECH) klayout -n sg13g2 -zz

# $(1) is the layout's name: its DEF in, its GDS out, with the intermediate files named after it.
define stream_gds
	klayout -zz -r $(SCRIPTS)/stream.py -rd tech=$(PLATFORM)/sg13g2.lyt -rd map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(STREAM_LEFS)" -rd def_file=$(BUILD)/$(1).def -rd gds_files="$(STREAM_GDS)" \
	  -rd top=otc_chip -rd output=$(BUILD)/$(1).merged.gds > $(BUILD)/$(1).gds.log 2>&1
	units=$$(awk '/^UNITS DISTANCE MICRONS/ {print $$4}' $(BUILD)/$(1).def); \
	size=$$(awk '/^DIEAREA/ {printf "%.3f", ($$7 - $$3) / '$$units'}' $(BUILD)/$(1).def); \
	$(KIT_KLAYOUT) -r $(KIT_TECH)/tech/scripts/sealring.py -rd width=$$size -rd height=$$size \
	  -rd input=$(BUILD)/$(1).merged.gds -rd output=$(BUILD)/$(1).sealed.gds >> $(BUILD)/$(1).gds.log 2>&1
	$(KIT_KLAYOUT) -r $(KIT_TECH)/tech/scripts/filler.py -rd no_activ -rd output_file=$(BUILD)/$(1).metal_fill.gds \
	  $(BUILD)/$(1).sealed.gds >> $(BUILD)/$(1).gds.log 2>&1
	klayout -zz -r $(SCRIPTS)/fill.py -rd input=$(BUILD)/$(1).metal_fill.gds -rd output=$(BUILD)/$(1).gds >> $(BUILD)/$(1).gds.log 2>&1
endef

$(STAMPS)/6_gds: $(BUILD)/6_final.def $(SCRIPTS)/stream.py $(SCRIPTS)/fill.py FORCE
	$(stamp)

$(BUILD)/6_final.gds: $(STAMPS)/6_gds
	$(call stream_gds,6_final)

finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# reports of the tree and the final layout: each mode at each corner, design figures, a picture
STAGE_REPORTS := $(foreach stage,4_2_shift 6_final,$(foreach mode,func shift,$(foreach corner,slow fast,$(REPORTS)/$(stage).$(mode).$(corner).txt))) \
  $(REPORTS)/4_2_shift.design.txt $(REPORTS)/6_final.design.txt

$(REPORTS)/4_1_cts.%.txt: $(BUILD)/4_1_cts.odb $(SCRIPTS)/report.tcl $(LATE_SCRIPTS)
	mode=$(word 1,$(subst ., ,$*)); corner=$(word 2,$(subst ., ,$*)); \
	env REPORT_STAGE=4_1_cts REPORT_MODE=$$mode $${corner:+REPORT_CORNER=$$corner} $(OPENROAD) $(SCRIPTS)/report.tcl > $(BUILD)/report_4_1_cts.$*.log 2>&1

$(REPORTS)/4_2_shift.%.txt: $(BUILD)/4_2_shift.odb $(SCRIPTS)/report.tcl $(LATE_SCRIPTS)
	mode=$(word 1,$(subst ., ,$*)); corner=$(word 2,$(subst ., ,$*)); \
	env REPORT_STAGE=4_2_shift REPORT_MODE=$$mode $${corner:+REPORT_CORNER=$$corner} $(OPENROAD) $(SCRIPTS)/report.tcl > $(BUILD)/report_4_2_shift.$*.log 2>&1

$(REPORTS)/6_final.%.txt: $(BUILD)/6_final.odb $(SCRIPTS)/report.tcl $(LATE_SCRIPTS)
	mode=$(word 1,$(subst ., ,$*)); corner=$(word 2,$(subst ., ,$*)); \
	env REPORT_STAGE=6_final REPORT_MODE=$$mode $${corner:+REPORT_CORNER=$$corner} $(OPENROAD) $(SCRIPTS)/report.tcl > $(BUILD)/report_6_final.$*.log 2>&1

$(BUILD)/6_final.png: $(REPORTS)/6_final.design.txt
	klayout -zz -r $(SCRIPTS)/picture.py -rd shapes=$(BUILD)/6_final.picture.txt -rd picture=$@ > $(BUILD)/6_final.picture.log 2>&1

stage-reports: $(STAGE_REPORTS) $(BUILD)/6_final.png

# hand-off views of the final layout: GDS, abstract, timing models and parasitics a corner each,
# netlist, constraints by mode
HANDOFF := $(BUILD)/handoff
export HANDOFF_STAGE := $(FINAL)

$(STAMPS)/handoff: $(BUILD)/$(FINAL).odb $(SCRIPTS)/handoff.tcl $(CONSTRAINTS) $(LATE_SCRIPTS) FORCE
	$(stamp)

$(HANDOFF)/otc_chip.lef: $(STAMPS)/handoff $(BUILD)/$(FINAL).gds
	mkdir -p $(HANDOFF)
	cp $(BUILD)/$(FINAL).gds $(HANDOFF)/otc_chip.gds
	HANDOFF_STEP=views $(OPENROAD) $(SCRIPTS)/handoff.tcl > $(BUILD)/handoff.log 2>&1
	for corner in slow typ fast; do \
	  HANDOFF_STEP=timing HANDOFF_CORNER=$$corner $(OPENROAD) $(SCRIPTS)/handoff.tcl > $(BUILD)/handoff_$$corner.log 2>&1; \
	done

handoff: $(HANDOFF)/otc_chip.lef

# ECO on the routed database: repair on extracted parasitics and an incremental route, a round per
# mode for slew and setup, then one for hold in both modes at every corner
$(STAMPS)/6_1_eco: $(BUILD)/5_2_route.odb $(SCRIPTS)/eco.tcl $(CONSTRAINTS) $(LATE_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/6_1_eco.odb: $(STAMPS)/6_1_eco
	ECO_STEP=func ECO_EXTRACT=1 $(OPENROAD) $(SCRIPTS)/eco.tcl > $(BUILD)/6_1_extract.log 2>&1
	ECO_STEP=func $(OPENROAD) $(SCRIPTS)/eco.tcl > $(BUILD)/6_1_eco.log 2>&1

$(STAMPS)/6_2_eco: $(BUILD)/6_1_eco.odb $(SCRIPTS)/eco.tcl $(CONSTRAINTS) $(LATE_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/6_2_eco.odb: $(STAMPS)/6_2_eco
	ECO_STEP=shift ECO_EXTRACT=1 $(OPENROAD) $(SCRIPTS)/eco.tcl > $(BUILD)/6_2_extract.log 2>&1
	ECO_STEP=shift $(OPENROAD) $(SCRIPTS)/eco.tcl > $(BUILD)/6_2_eco.log 2>&1

$(STAMPS)/6_3_eco: $(BUILD)/6_2_eco.odb $(SCRIPTS)/eco.tcl $(CONSTRAINTS) $(LATE_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/6_3_eco.odb: $(STAMPS)/6_3_eco
	ECO_STEP=hold ECO_EXTRACT=1 $(OPENROAD) $(SCRIPTS)/eco.tcl > $(BUILD)/6_3_extract.log 2>&1
	ECO_STEP=hold $(OPENROAD) $(SCRIPTS)/eco.tcl > $(BUILD)/6_3_eco.log 2>&1
	ECO_STEP=hold ECO_ROUTE=1 $(OPENROAD) $(SCRIPTS)/eco.tcl >> $(BUILD)/6_3_eco.log 2>&1
	ECO_STEP=hold ECO_EXTRACT=1 ECO_STAGE=6_3_eco $(OPENROAD) $(SCRIPTS)/eco.tcl >> $(BUILD)/6_3_extract.log 2>&1
	ECO_STEP=hold ECO_CHECK=1 $(OPENROAD) $(SCRIPTS)/eco.tcl >> $(BUILD)/6_3_eco.log 2>&1

eco: $(BUILD)/6_3_eco.odb

# sign-off: the whole flow from a clean build, the sign-off run and the project's own checks
# Each own check of the layout runs with the test that shows it failing on a bad input.
OWN_CHECKS ?= xcheck scan-check lanes model-check power-check ir-check em-check em-check-test \
  layer-check layer-check-test utilization-check utilization-check-test clock-check clock-check-test \
  afe-timing afe-timing-test functional-path functional-path-test bist-fault-netlist bist-fault-test \
  idle-clock idle-clock-test coupling-unequal coupling-unequal-test utilization-placed utilization-placed-test \
  test-enable-check test-enable-check-test random-init random-init-test handoff-sdc-check handoff-sdc-check-test mosi-report \
  tm2-space-check tm2-space-check-test

include flow/checks/checks.mk signoff/scripts/power.mk tests/bist/bist.mk tests/coupling.mk tests/idle_clock/idle_clock.mk \
  tests/spi_readahead/spi_readahead.mk tests/random_init/random_init.mk

xcheck: $(BUILD)/$(FINAL).v
	tests/run_xcheck.sh $(BUILD)/$(FINAL).v

scan-check: $(BUILD)/$(FINAL).odb
	python3 tests/scan/run_scan.py $(BUILD)/$(FINAL).odb

lanes:
	tests/run_lanes.sh

model-check:
	python3 model/otc_model.py --check tests/cases

# Power by phase, idle and partial load, then the drop maps, on sign-off's typical extraction
POWER := build/power/final
TYPICAL_SPEF := $(SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef

# The reports name the run: a run record's name where given, else the commit.
RUN_NAME ?= make signoff at commit $(shell git rev-parse --short HEAD 2>/dev/null)

power-check: $(BUILD)/$(FINAL).odb
	python3 signoff/scripts/power_activity.py --odb $(BUILD)/$(FINAL).odb --out $(POWER)/activity
	RUN_NAME="$(RUN_NAME)" python3 signoff/scripts/power_phases.py --odb $(BUILD)/$(FINAL).odb --activity $(POWER)/activity \
	  --spef $(TYPICAL_SPEF) --out $(POWER)/phases --reports $(REPORTS)

ir-check: $(BUILD)/$(FINAL).odb
	python3 signoff/scripts/ir_rails.py --odb $(BUILD)/$(FINAL).odb --activity $(POWER)/activity \
	  --spef $(TYPICAL_SPEF) --power-report $(REPORTS)/power_phases.json \
	  --signoff-report $(SIGNOFF_DIR)/report.json --out $(POWER)/ir --reports $(REPORTS)

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

signoff:
	rm -rf $(BUILD)
	mkdir -p build/signoff
	$(MAKE) gds handoff stage-reports
	@failed=""; \
	signoff run signoff/$(SIGNOFF_NAME).toml --record --out $(SIGNOFF_DIR) -j 8 2>&1 | tee $(SIGNOFF_DIR).log || failed="$$failed sign-off"; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "SIGNOFF FAIL:$$failed"; exit 1; fi; \
	echo "sign-off run and own checks done; the verdict is the last line of $(SIGNOFF_DIR).log"

# The kit's extra DRC rules on the final layout, on their own (hours, mostly one thread): start it
# alone at the start of a session. Its verdict is the last line of build/signoff_extra_drc.log.
extra-drc: $(BUILD)/$(FINAL).gds
	mkdir -p build
	signoff run signoff/otc_chip_extra_drc.toml --only drc --out build/signoff_extra_drc -j 4 2>&1 | tee build/signoff_extra_drc.log

# Global-route usage map of a placed stage, for run records
CONGESTION_STAGE ?= 3_3_place

congestion-map: $(BUILD)/$(CONGESTION_STAGE).odb
	CONGESTION_ODB=$< $(OPENROAD) $(SCRIPTS)/congestion.tcl > $(BUILD)/$(CONGESTION_STAGE).congestion.log 2>&1
	python3 $(SCRIPTS)/congestion_map.py $(BUILD)/$(CONGESTION_STAGE).congestion.txt $(BUILD)/$(CONGESTION_STAGE).congestion.png

# CI
ci-flow: $(PLACED_REPORTS)
	python3 flow/checks/flow_reports.py $(PLACED_REPORTS)
	python3 $(SCRIPTS)/power_sources.py $(REPORTS)/supply_pads.txt signoff/otc_chip.power.toml --check

early: $(BUILD)/3_3_place.odb
	signoff run signoff/otc_chip.toml --early $(BUILD)/3_3_place.odb --out build/signoff_early -j 8

floorplan-check: $(BUILD)/3_3_place.odb
	openroad -no_init -exit -python flow/checks/floorplan_check.py $(BUILD)/2_1_floorplan.odb $(BUILD)/3_3_place.odb

# The check must fail on a placed database with a macro turned R90 and two pads swapped.
floorplan-check-test: $(BUILD)/3_3_place.odb
	openroad -no_init -exit -python tests/cases/floorplan_bad.py $(BUILD)/3_3_place.odb $(BUILD)/floorplan_bad.odb > $(BUILD)/floorplan_bad.log 2>&1
	! openroad -no_init -exit -python flow/checks/floorplan_check.py $(BUILD)/2_1_floorplan.odb $(BUILD)/floorplan_bad.odb >> $(BUILD)/floorplan_bad.log 2>&1
	grep -q "FAIL macro u_sino0 is R90, not R0 or MX" $(BUILD)/floorplan_bad.log
	grep -q "FAIL east edge holds" $(BUILD)/floorplan_bad.log
	@echo "PASS the floorplan check fails on the bad database ($(BUILD)/floorplan_bad.log)"

# The check must fail on a placed database with one sink of the ungated clock root moved out of its region.
floorplan-region-test: $(BUILD)/3_3_place.odb
	openroad -no_init -exit -python tests/cases/region_bad.py $(BUILD)/3_3_place.odb $(BUILD)/region_bad.odb > $(BUILD)/region_bad.log 2>&1
	! openroad -no_init -exit -python flow/checks/floorplan_check.py $(BUILD)/2_1_floorplan.odb $(BUILD)/region_bad.odb >> $(BUILD)/region_bad.log 2>&1
	grep -q "FAIL ungated sinks: 1 of [0-9]* outside region ungated_east" $(BUILD)/region_bad.log
	sink=$$(sed -n 's/^moved \([^ ]*\) from .*/\1/p' $(BUILD)/region_bad.log); \
	test -n "$$sink" && grep -qF "outside: $$sink " $(BUILD)/region_bad.log
	@echo "PASS the floorplan check fails on an ungated sink outside its region ($(BUILD)/region_bad.log)"

# Every part runs, and the target fails if any part failed.
ci:
	@failed=""; \
	signoff run signoff/otc_chip.toml --only $(CI_CHECKS) -j 8 --out build/signoff_ci || failed="$$failed sign-off"; \
	$(MAKE) ci-flow || failed="$$failed ci-flow"; \
	$(MAKE) early || failed="$$failed early"; \
	$(MAKE) floorplan-check || failed="$$failed floorplan-check"; \
	$(MAKE) floorplan-check-test || failed="$$failed floorplan-check-test"; \
	$(MAKE) floorplan-region-test || failed="$$failed floorplan-region-test"; \
	$(MAKE) utilization-placed || failed="$$failed utilization-placed"; \
	$(MAKE) utilization-placed-test || failed="$$failed utilization-placed-test"; \
	$(MAKE) bist-fault || failed="$$failed bist-fault"; \
	$(MAKE) bist-fault-test || failed="$$failed bist-fault-test"; \
	$(MAKE) coupling-unequal || failed="$$failed coupling-unequal"; \
	$(MAKE) coupling-unequal-test || failed="$$failed coupling-unequal-test"; \
	$(MAKE) idle-clock || failed="$$failed idle-clock"; \
	$(MAKE) idle-clock-test || failed="$$failed idle-clock-test"; \
	$(MAKE) spi-readahead || failed="$$failed spi-readahead"; \
	$(MAKE) spi-readahead-test || failed="$$failed spi-readahead-test"; \
	$(MAKE) random-init || failed="$$failed random-init"; \
	$(MAKE) random-init-test || failed="$$failed random-init-test"; \
	if [ -n "$$failed" ]; then echo "CI FAIL:$$failed"; exit 1; fi; \
	echo "CI PASS"

clean:
	rm -rf $(BUILD) build/signoff_early build/signoff_ci $(SIGNOFF_DIR)
