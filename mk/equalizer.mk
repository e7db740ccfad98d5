# Readout phase: frequency filter, equalizer and east port
#
#   make equalizer-lint    lint the three units
#   make equalizer-test    unit test against the model, then the same test on a
#                          faulty tap image, which must fail

EQUALIZER_BUILD := build/equalizer
EQUALIZER_TEST  := tests/unit/equalizer
EQUALIZER_UNITS := freq_wiener equalizer carrier_out
EQUALIZER_RTL   := rtl/demod_pkg.sv rtl/carrier_map_pkg.sv rtl/cmul.sv rtl/round_sat.sv \
                   $(addprefix rtl/,$(addsuffix .sv,$(EQUALIZER_UNITS)))
EQUALIZER_BENCH := $(EQUALIZER_BUILD)/obj/Vtb_readout
EQUALIZER_MODEL := model/common.py model/carrier_map.py model/equalizer.py $(EQUALIZER_TEST)/gen_vectors.py

.PHONY: equalizer-lint equalizer-test

equalizer-lint:
	@for unit in $(EQUALIZER_UNITS); do \
	  $(VERILATE) --lint-only -Wall $(EQUALIZER_TEST)/lint.vlt $(EQUALIZER_RTL) --top-module $$unit || exit 1; \
	  echo "$$unit: lint clean"; \
	done

$(EQUALIZER_BENCH): $(EQUALIZER_RTL) $(EQUALIZER_TEST)/tb_readout.sv mk/equalizer.mk
	@mkdir -p $(EQUALIZER_BUILD)
	$(VERILATE) --binary --timing --timescale 1ns/1ps --assert -j 1 --top-module tb_readout \
	  -Mdir $(EQUALIZER_BUILD)/obj -o Vtb_readout $(EQUALIZER_RTL) $(EQUALIZER_TEST)/tb_readout.sv \
	  > $(EQUALIZER_BUILD)/build.log 2>&1 || { tail -40 $(EQUALIZER_BUILD)/build.log; exit 1; }

$(EQUALIZER_BUILD)/vectors/info.hex: $(EQUALIZER_MODEL)
	$(PYTHON) $(EQUALIZER_TEST)/gen_vectors.py $(EQUALIZER_BUILD)/vectors

$(EQUALIZER_BUILD)/fault/info.hex: $(EQUALIZER_MODEL)
	$(PYTHON) $(EQUALIZER_TEST)/gen_vectors.py $(EQUALIZER_BUILD)/fault --fault

# The clean run must end with PASS and exit 0. The faulty run must exit
# non-zero after reporting a carrier that differs from the model, so a bench
# that stops comparing fails here too.
equalizer-test: $(EQUALIZER_BENCH) $(EQUALIZER_BUILD)/vectors/info.hex $(EQUALIZER_BUILD)/fault/info.hex
	@$(EQUALIZER_BENCH) +vectors=$(EQUALIZER_BUILD)/vectors > $(EQUALIZER_BUILD)/test.log 2>&1; \
	status=$$?; \
	grep -v '^- ' $(EQUALIZER_BUILD)/test.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(EQUALIZER_BUILD)/test.log; then \
	  echo "equalizer-test: FAIL"; exit 1; \
	fi
	@$(EQUALIZER_BENCH) +vectors=$(EQUALIZER_BUILD)/fault > $(EQUALIZER_BUILD)/fault.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL case 0: carrier .* the model gives' $(EQUALIZER_BUILD)/fault.log; then \
	  echo "equalizer-test: FAIL, the faulty tap image was not caught"; exit 1; \
	fi; \
	grep -m 1 '^FAIL case 0' $(EQUALIZER_BUILD)/fault.log | sed 's/^/faulty tap image caught: /'
	@echo "equalizer-test: pass"
