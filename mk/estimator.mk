# Estimator and tracking loops: phases 2 and 3
#
#   make estimator-lint    lint the six units
#   make estimator-test    unit test of every mode against the model, then the
#                          same test with one pilot-history bit flipped, which
#                          must fail
#   make estimator-drift   MER and window position of the model in a long
#                          mode E run whose window drifts past the wrap of the
#                          timing slope, with backoff 0 and 12
#   make estimator-backoff MER of every output symbol of the model around a
#                          backoff change in mode E, with the clock exact and
#                          with it slow under the timing loop

ESTIMATOR_BUILD := build/estimator
ESTIMATOR_TEST  := tests/unit/estimator
ESTIMATOR_UNITS := frame_sync pilot_estimator time_wiener channel_stats tracking_loops cordic
ESTIMATOR_RTL   := rtl/demod_pkg.sv rtl/carrier_map_pkg.sv rtl/cmul.sv rtl/round_sat.sv \
                   $(addprefix rtl/,$(addsuffix .sv,$(ESTIMATOR_UNITS)))
ESTIMATOR_BENCH := $(ESTIMATOR_BUILD)/obj/Vtb_estimator
ESTIMATOR_MODEL := model/common.py model/carrier_map.py model/drm_tables.py model/drm_signal.py \
                   model/fft.py model/estimator.py $(ESTIMATOR_TEST)/gen_vectors.py
ESTIMATOR_MODES := A B C D E

.PHONY: estimator-lint estimator-test estimator-drift estimator-backoff

estimator-lint:
	@for unit in $(ESTIMATOR_UNITS); do \
	  $(VERILATE) --lint-only -Wall $(ESTIMATOR_TEST)/lint.vlt $(ESTIMATOR_RTL) --top-module $$unit || exit 1; \
	  echo "$$unit: lint clean"; \
	done

$(ESTIMATOR_BENCH): $(ESTIMATOR_RTL) $(ESTIMATOR_TEST)/tb_estimator.sv mk/estimator.mk
	@mkdir -p $(ESTIMATOR_BUILD)
	$(VERILATE) --binary --timing --timescale 1ns/1ps --assert -j 1 --top-module tb_estimator \
	  -Mdir $(ESTIMATOR_BUILD)/obj -o Vtb_estimator $(ESTIMATOR_RTL) $(ESTIMATOR_TEST)/tb_estimator.sv \
	  > $(ESTIMATOR_BUILD)/build.log 2>&1 || { tail -40 $(ESTIMATOR_BUILD)/build.log; exit 1; }

$(ESTIMATOR_BUILD)/vectors/E/expected.txt: $(ESTIMATOR_MODEL)
	$(PYTHON) $(ESTIMATOR_TEST)/gen_vectors.py $(ESTIMATOR_BUILD)/vectors

# The clean run must pass. The faulty run flips bit 0 of every pilot-history
# read, and must fail the comparison with the model, so a bench that stops
# tracing fails too.
estimator-test: $(ESTIMATOR_BENCH) $(ESTIMATOR_BUILD)/vectors/E/expected.txt
	@for mode in $(ESTIMATOR_MODES); do \
	  $(ESTIMATOR_BENCH) +vectors=$(ESTIMATOR_BUILD)/vectors/$$mode > $(ESTIMATOR_BUILD)/$$mode.log 2>&1 \
	    || { tail -20 $(ESTIMATOR_BUILD)/$$mode.log; echo "estimator-test: FAIL, mode $$mode"; exit 1; }; \
	done
	@$(PYTHON) $(ESTIMATOR_TEST)/check_trace.py $(ESTIMATOR_BUILD)/vectors \
	  $(foreach mode,$(ESTIMATOR_MODES),$(ESTIMATOR_BUILD)/$(mode).log) || { echo "estimator-test: FAIL"; exit 1; }
	@rm -rf $(ESTIMATOR_BUILD)/fault && cp -r $(ESTIMATOR_BUILD)/vectors $(ESTIMATOR_BUILD)/fault
	@$(ESTIMATOR_BENCH) +vectors=$(ESTIMATOR_BUILD)/fault/A +fault > $(ESTIMATOR_BUILD)/fault.log 2>&1; \
	if $(PYTHON) $(ESTIMATOR_TEST)/check_trace.py $(ESTIMATOR_BUILD)/fault > $(ESTIMATOR_BUILD)/fault_check.log; then \
	  echo "estimator-test: FAIL, the flipped pilot-history bit was not caught"; exit 1; \
	fi; \
	grep -m 1 '^FAIL mode A' $(ESTIMATOR_BUILD)/fault_check.log | sed 's/^/flipped pilot-history bit caught: /' \
	  || { echo "estimator-test: FAIL, no mismatch reported for the flipped bit"; exit 1; }
	@echo "estimator-test: pass"

estimator-drift:
	$(PYTHON) $(ESTIMATOR_TEST)/window_drift.py

estimator-backoff:
	$(PYTHON) $(ESTIMATOR_TEST)/backoff_change.py
