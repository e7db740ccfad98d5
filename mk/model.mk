# Test cases written by the reference model

CASES_DIR := tests/cases
CASES_CHECK_DIR := build/model/cases

.PHONY: cases check-cases

cases:
	$(PYTHON) model/cases.py --out $(CASES_DIR)

# Rewrites every case into the build folder and fails on any difference,
# including a missing or extra file. The hand-off judge's table
# (handoff_compare) is written by hand and the summary of release 2.0.1's LEF
# (lef_reference) by make lef-reference, not by the model.
check-cases:
	rm -rf $(CASES_CHECK_DIR)
	$(PYTHON) model/cases.py --out $(CASES_CHECK_DIR)
	diff -r -x README.rst -x handoff_compare -x lef_reference $(CASES_DIR) $(CASES_CHECK_DIR)
