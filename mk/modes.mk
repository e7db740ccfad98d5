# Mode figures of the RTL package and the model against the standard
#
#   make mode-test    N, guard, symbol and frame lengths of every mode
#
# MODES_PACKAGE and MODES_MODEL point the test at copies, for example
# make mode-test MODES_PACKAGE=build/x/demod_pkg.sv MODES_MODEL=build/x/model MODES_BUILD=build/x/modes

MODES_BUILD ?= build/modes
MODES_TEST := tests/unit/modes
MODES_PACKAGE ?= rtl/demod_pkg.sv
MODES_MODEL ?= model

.PHONY: mode-test

mode-test:
	@mkdir -p $(MODES_BUILD)
	$(VERILATE) --binary -Wno-fatal --top-module mode_figures -Mdir $(MODES_BUILD)/obj $(MODES_PACKAGE) \
	  $(MODES_TEST)/mode_figures.sv > $(MODES_BUILD)/build.log 2>&1 || { tail -20 $(MODES_BUILD)/build.log; exit 1; }
	$(MODES_BUILD)/obj/Vmode_figures > $(MODES_BUILD)/package.log 2>&1 || { tail -20 $(MODES_BUILD)/package.log; exit 1; }
	$(PYTHON) $(MODES_TEST)/check_modes.py $(MODES_BUILD)/package.log --model $(MODES_MODEL)
