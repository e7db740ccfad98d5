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

# Whole sign-off: the layout of release 1.0 to GDS and its hand-off views,
# then the ECO of release 1.1 on that layout and its views, every check of the
# sign-off command on both with their figures recorded, and the project's
# own checks and the hand-off's port timing of both. make release applies the
# release bars instead, which compare the figures with the record.
SIGNOFF_FLAGS ?= --record
signoff: gds handoff eco1-gds eco1-handoff
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/demod || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) handoff-compare || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/demod_eco1 || status=1; \
	$(MAKE) -k eco1-checks || status=1; \
	$(MAKE) eco1-handoff-compare || status=1; \
	exit $$status

# Feed points of the IR-drop check where the assumed SoC TopMetal2 grid
# crosses the routed layout's TopMetal1 straps; the file is committed
feed-points: $(FLOW)/final.def
	$(PYTHON) scripts/feed_points.py $(FLOW)/final.def signoff/feed_points.toml

release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

clean:
	rm -rf build/*
