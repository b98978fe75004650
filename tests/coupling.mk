# Share of a touch on a strong path seen on a weaker path of its detector, on the reference model

.PHONY: coupling-unequal

coupling-unequal:
	python3 model/coupling_unequal.py
