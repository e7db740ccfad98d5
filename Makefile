# Harperbrook-DEMOD

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/demod.toml

.PHONY: all ci lock bench signoff clean

all: ci

include $(sort $(wildcard mk/*.mk))
-include tools/tools.mk

# Sign-off groups that need only the sources
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/bench

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*
