# Layer by layer compare of two GDS files for a metal-only change
# (scripts/mask_compare.py), which fails where a layer under Metal1 differs.
# A change gives it the GDS of its base layers and its own.

# The Python of the kit's scripts, which has the klayout module
MASK_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: check-mask-compare

# Small layouts drawn on the spot, so it needs no build output. To see it
# fail, copy scripts/mask_compare.py and integration_tables.py under build/,
# count Cont (6) as a metal layer in the copy and give the copy to
# tests/checks/mask_compare_test.py with --script.
check-mask-compare:
	$(MASK_PYTHON) tests/checks/mask_compare_test.py
