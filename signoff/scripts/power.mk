# Electromigration on the segment currents of sign-off's IR run, at 1.25 times the backprojection power
EM_ODB ?= $(BUILD)/$(FINAL).odb
EM_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)
EM_REPORTS ?= $(REPORTS)
EM_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
EM_CHECK = openroad -no_init -exit -python signoff/scripts/em_check.py --odb $(EM_ODB) \
  --signoff-report $(EM_SIGNOFF)/report.json --lef $(EM_LEF)

.PHONY: em-check em-check-test

em-check:
	$(EM_CHECK) --ir $(EM_SIGNOFF)/ir --report $(EM_REPORTS)/em.txt

# The check must fail with every limit cut to a tenth, and on tests/cases/em_bad: rows on an unknown
# layer, off the rail's metal, at no via and unreadable for VDD, and none for VSS.
em-check-test:
	mkdir -p $(EM_REPORTS)
	! $(EM_CHECK) --ir $(EM_SIGNOFF)/ir --limit-scale 0.1 --report $(EM_REPORTS)/em_tenth.txt > $(EM_REPORTS)/em_tenth.log 2>&1
	grep -q "^EM FAIL: V[DS][DS]: wire on Metal1 (grid) at .*% of its limit" $(EM_REPORTS)/em_tenth.log
	! $(EM_CHECK) --ir tests/cases/em_bad --report $(EM_REPORTS)/em_bad.txt > $(EM_REPORTS)/em_bad.log 2>&1
	grep -q "row on Metal9, which the database does not know" $(EM_REPORTS)/em_bad.log
	grep -q "Metal5 segment .* has no metal of the rail under it" $(EM_REPORTS)/em_bad.log
	grep -q "Metal1 to Metal2 at .* has no via of the rail" $(EM_REPORTS)/em_bad.log
	grep -q "line 6 cannot be read" $(EM_REPORTS)/em_bad.log
	grep -q "VSS.current.csv holds no rows" $(EM_REPORTS)/em_bad.log
	@echo "PASS the EM check fails with its limits at a tenth and on tests/cases/em_bad ($(EM_REPORTS)/em_tenth.log, em_bad.log)"
