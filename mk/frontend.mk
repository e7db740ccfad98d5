# Front end: west port, NCO, rotator, input ring and guard-interval correlator
#
#   make frontend-lint    lint the five units
#   make frontend-test    unit test against the model, then the same run with a
#                         model one NCO angle step off, which must fail, and the
#                         directed test of D's wrap, with and without a fault

FRONTEND_BUILD := build/frontend
FRONTEND_TEST  := tests/unit/frontend
FRONTEND_UNITS := nco rotator sample_frontend input_ring gi_correlator
FRONTEND_RTL   := rtl/demod_pkg.sv rtl/round_sat.sv $(addprefix rtl/,$(addsuffix .sv,$(FRONTEND_UNITS)))
FRONTEND_BENCH := $(FRONTEND_BUILD)/obj/Vtb_frontend
FRONTEND_SHIFT := $(FRONTEND_BUILD)/shift/Vtb_ring_shift
FRONTEND_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FRONTEND_MODELS := $(FRONTEND_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(FRONTEND_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v rtl/sram_512x64.sv \
                   rtl/clock_gate.sv tb/models/sg13g2_slgcp_1.sv

.PHONY: frontend-lint frontend-test

frontend-lint:
	@for unit in $(FRONTEND_UNITS); do \
	  $(VERILATE) --lint-only -Wall $(FRONTEND_TEST)/lint.vlt $(FRONTEND_RTL) --top-module $$unit || exit 1; \
	  echo "$$unit: lint clean"; \
	done

$(FRONTEND_BENCH): $(FRONTEND_RTL) $(FRONTEND_TEST)/tb_frontend.sv mk/frontend.mk
	@mkdir -p $(FRONTEND_BUILD)
	$(VERILATE) --binary --timing --timescale 1ns/1ps --assert -j 1 -DFUNCTIONAL -Wno-fatal \
	  --top-module tb_frontend -Mdir $(FRONTEND_BUILD)/obj -o Vtb_frontend \
	  $(FRONTEND_MODELS) $(FRONTEND_RTL) $(FRONTEND_TEST)/tb_frontend.sv \
	  > $(FRONTEND_BUILD)/build.log 2>&1 || { tail -40 $(FRONTEND_BUILD)/build.log; exit 1; }

$(FRONTEND_SHIFT): rtl/demod_pkg.sv rtl/input_ring.sv $(FRONTEND_TEST)/tb_ring_shift.sv mk/frontend.mk
	@mkdir -p $(FRONTEND_BUILD)/shift
	$(VERILATE) --binary --timing --timescale 1ns/1ps --assert -j 1 --top-module tb_ring_shift \
	  -Mdir $(FRONTEND_BUILD)/shift -o Vtb_ring_shift rtl/demod_pkg.sv rtl/input_ring.sv \
	  $(FRONTEND_TEST)/tb_ring_shift.sv > $(FRONTEND_BUILD)/shift/build.log 2>&1 \
	  || { tail -40 $(FRONTEND_BUILD)/shift/build.log; exit 1; }

# The clean run must print PASS and exit 0. The faulty run must exit non-zero
# after reporting a written sample that differs from the model. The directed
# test of D must pass, and fail when it expects the wrap one step late.
frontend-test: $(FRONTEND_BENCH) $(FRONTEND_SHIFT)
	$(PYTHON) $(FRONTEND_TEST)/run_test.py --bench $(FRONTEND_BENCH) --out $(FRONTEND_BUILD)/run
	@if $(PYTHON) $(FRONTEND_TEST)/run_test.py --bench $(FRONTEND_BENCH) --out $(FRONTEND_BUILD)/fault --fault \
	    > $(FRONTEND_BUILD)/fault.log 2>&1; then \
	  echo "frontend-test: FAIL, the faulty model was not caught"; exit 1; \
	fi; \
	if ! grep -q '^FAIL segment 0 (mode E): sample [0-9]* written as' $(FRONTEND_BUILD)/fault.log; then \
	  echo "frontend-test: FAIL, the faulty run failed for another reason"; cat $(FRONTEND_BUILD)/fault.log; exit 1; \
	fi; \
	grep -m 1 '^FAIL segment 0' $(FRONTEND_BUILD)/fault.log | sed 's/^/faulty model caught: /'
	@$(FRONTEND_SHIFT) > $(FRONTEND_BUILD)/shift.log 2>&1 && grep -q '^PASS' $(FRONTEND_BUILD)/shift.log \
	  || { cat $(FRONTEND_BUILD)/shift.log; echo "frontend-test: FAIL, D wrap"; exit 1; }
	@grep '^PASS' $(FRONTEND_BUILD)/shift.log | sed 's/^/D wrap: /'
	@if $(FRONTEND_SHIFT) +fault > $(FRONTEND_BUILD)/shift_fault.log 2>&1 \
	    || ! grep -q '^FAIL symbol [0-9]* has D' $(FRONTEND_BUILD)/shift_fault.log; then \
	  echo "frontend-test: FAIL, a late wrap was not caught"; exit 1; \
	fi; \
	grep -m 1 '^FAIL symbol' $(FRONTEND_BUILD)/shift_fault.log | sed 's/^/late wrap caught: /'
	@echo "frontend-test: pass"
