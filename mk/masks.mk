# Masks of a metal-only change: every layer of two GDS files compared, and a
# failure where a layer under Metal1 differs

MASK_OLD ?= build/flow/final.gds
MASK_NEW ?= build/eco2/final.gds
MASK_OUT ?= build/eco2/masks
MASK_RST ?= $(MASK_OUT)/masks.rst
MASK_THREADS ?= 4
# The Python of the kit's scripts, which has the klayout module
MASK_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: mask-compare eco2-masks check-mask-compare

mask-compare:
	@mkdir -p $(MASK_OUT)
	@$(MASK_PYTHON) scripts/mask_compare.py $(MASK_OLD) $(MASK_NEW) --top demod --threads $(MASK_THREADS) \
	  --csv $(MASK_OUT)/masks.csv --rst $(MASK_RST) --command "make $(or $(MASK_COMMAND),mask-compare)" \
	  > $(MASK_OUT)/masks.log 2>&1; status=$$?; cat $(MASK_OUT)/masks.log; exit $$status

# The table of the specification, from 2.0's and 2.0.1's GDS
eco2-masks:
	@$(MAKE) --no-print-directory mask-compare MASK_RST=doc/specification/eco2_masks.rst MASK_COMMAND=eco2-masks

# Small layouts drawn on the spot, so it needs no build output. To see it
# fail, copy scripts/mask_compare.py and integration_tables.py under build/,
# count Cont (6) as a metal layer in the copy and give the copy to
# tests/checks/mask_compare_test.py with --script.
check-mask-compare:
	$(MASK_PYTHON) tests/checks/mask_compare_test.py
