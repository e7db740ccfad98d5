# Harperbrook-DEMOD

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/demod.toml

.PHONY: all ci lock bench signoff release feed-points clean

all: ci

include $(sort $(wildcard mk/*.mk))
-include tools/tools.mk

# Sign-off groups that need only the sources
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

ci:
	bash scripts/ci.sh

# Whole sign-off: the layout to GDS and its hand-off views, every check of
# the sign-off command with its figures recorded, under the main
# configuration and under the one whose power is taken over steady
# reception alone, then the project's own checks, the hand-off's port timing,
# and the capture-cycle hold with its two faulty copies. make release applies the release bars instead,
# which compare the figures with the record. The two sign-offs run one after
# the other. Side by side (run signoff-19) the load left one mutant's
# equivalence proof unsettled, which left the mutant score one above the bar.
SIGNOFF_FLAGS ?= --record
STEADY_CONFIG := signoff/demod_steady.toml
signoff: gds handoff
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/demod || status=1; \
	$(SIGNOFF) run $(STEADY_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/steady || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) handoff-compare || status=1; \
	$(MAKE) capture-hold || status=1; \
	$(MAKE) capture-hold-fault || status=1; \
	exit $$status

# Feed points of the IR-drop check where the assumed SoC TopMetal2 grid
# crosses the routed layout's TopMetal1 straps; the file is committed
feed-points: $(FLOW)/final.def
	$(PYTHON) scripts/feed_points.py $(FLOW)/final.def signoff/feed_points.toml

release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

clean:
	rm -rf build/*
