# Share of a touch on one path seen on another path of its detector, on the reference model

COUPLING_BUILD ?= build/tests/coupling_unequal

.PHONY: coupling-unequal coupling-unequal-test

coupling-unequal:
	python3 model/coupling_unequal.py

# The test must fail with the square-wave drive of release 1.0 sampled one cycle late, with the
# held drive but no pause (the design review, case U1) and with weights that leave Q unmixed.
coupling-unequal-test:
	mkdir -p $(COUPLING_BUILD)
	! python3 model/coupling_unequal.py --drive 1.0 --lag 1 > $(COUPLING_BUILD)/drive_1p0.log 2>&1
	grep -q "^COUPLING UNEQUAL FAIL: worst share .* lag 1, .*share outside" $(COUPLING_BUILD)/drive_1p0.log
	! python3 model/coupling_unequal.py --drive unpaused --lag 1 > $(COUPLING_BUILD)/unpaused.log 2>&1
	grep -q "^COUPLING UNEQUAL FAIL: worst share .* detector 63, .*share outside" $(COUPLING_BUILD)/unpaused.log
	! python3 model/coupling_unequal.py --weights identity > $(COUPLING_BUILD)/identity.log 2>&1
	grep -q "^COUPLING UNEQUAL FAIL: worst share .*share outside" $(COUPLING_BUILD)/identity.log
	@echo "PASS the unequal-strength test fails with the release 1.0 drive, without the pause and with identity weights ($(COUPLING_BUILD))"
