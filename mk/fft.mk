# FFT and carrier store
#
#   make fft-lint     lint the units, the shared multiplier and narrowing
#   make fft-model    model against a floating-point DFT (and against the wrong
#                     sign, which must fail), and the memory map
#   make fft-test     unit test against the model in every mode, then the same
#                     test on a copy of the datapath with one rounding bit moved,
#                     which must fail
#   make fft-test-widths   the clean test again at word widths 16 and 20

FFT_BUILD := build/fft
FFT_TEST  := tests/unit/fft
FFT_RTL   := rtl/demod_pkg.sv rtl/carrier_map_pkg.sv rtl/cmul.sv rtl/fft_datapath.sv \
             rtl/fft_control.sv rtl/carrier_store.sv
FFT_SRAM  := rtl/sram_512x64.sv rtl/sram_512x32.sv rtl/clock_gate.sv tb/models/sg13g2_slgcp_1.sv \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
FFT_MODEL := model/common.py model/carrier_map.py model/fft.py model/drm_signal.py $(FFT_TEST)/vectors.py
FFT_PYTHON := OMP_NUM_THREADS=2 OPENBLAS_NUM_THREADS=2 $(PYTHON)
FFT_VERILATE = $(VERILATE) --binary --timing --timescale 1ns/1ps --assert -DFUNCTIONAL -Wno-fatal \
                -Wno-lint -Wno-style -j 2 --top-module tb_fft

.PHONY: fft-lint fft-model fft-test fft-test-widths

fft-lint:
	$(VERILATE) --lint-only -Wall $(FFT_TEST)/lint.vlt $(FFT_RTL) --top-module fft_control
	$(VERILATE) --lint-only -Wall $(FFT_TEST)/lint.vlt $(FFT_RTL) --top-module carrier_store
	$(VERILATE) --lint-only -Wall rtl/cmul.sv --top-module cmul
	$(VERILATE) --lint-only -Wall rtl/round_sat.sv --top-module round_sat -GSHIFT=-2 -GOUT_UNSIGNED=1
	$(VERILATE) --lint-only -Wall rtl/round_sat.sv --top-module round_sat -GIN_WIDTH=35 -GSHIFT=17
	$(VERILATE) --lint-only -Wall $(FFT_TEST)/lint.vlt $(FFT_RTL) --top-module fft_control -GWORD_WIDTH=16
	$(VERILATE) --lint-only -Wall $(FFT_TEST)/lint.vlt $(FFT_RTL) --top-module fft_control -GWORD_WIDTH=20
	@echo "fft-lint: clean"

# The second run compares with the transform of the wrong sign and must fail
fft-model:
	cd model && $(FFT_PYTHON) fft.py
	cd model && ! $(FFT_PYTHON) fft.py --fault > /dev/null
	cd model && $(PYTHON) carrier_map.py

$(FFT_BUILD)/obj/Vtb_fft: $(FFT_RTL) $(FFT_TEST)/tb_fft.sv mk/fft.mk
	@mkdir -p $(FFT_BUILD)
	$(FFT_VERILATE) -Mdir $(FFT_BUILD)/obj -o Vtb_fft $(FFT_SRAM) $(FFT_RTL) $(FFT_TEST)/tb_fft.sv \
	  > $(FFT_BUILD)/build.log 2>&1 || { tail -40 $(FFT_BUILD)/build.log; exit 1; }

# The faulty copy rounds the real part of every product on bit 13 instead of bit 14
$(FFT_BUILD)/fault/obj/Vtb_fft: $(FFT_RTL) $(FFT_TEST)/tb_fft.sv mk/fft.mk
	@mkdir -p $(FFT_BUILD)/fault
	sed 's/SUM_WIDTH.({1.b0, product_re\[14\]})/SUM_WIDTH'"'"'({1'"'"'b0, product_re[13]})/' \
	  rtl/fft_datapath.sv > $(FFT_BUILD)/fault/fft_datapath.sv
	! cmp -s rtl/fft_datapath.sv $(FFT_BUILD)/fault/fft_datapath.sv
	$(FFT_VERILATE) -Mdir $(FFT_BUILD)/fault/obj -o Vtb_fft $(FFT_SRAM) \
	  $(filter-out rtl/fft_datapath.sv,$(FFT_RTL)) $(FFT_BUILD)/fault/fft_datapath.sv $(FFT_TEST)/tb_fft.sv \
	  > $(FFT_BUILD)/fault/build.log 2>&1 || { tail -40 $(FFT_BUILD)/fault/build.log; exit 1; }

$(FFT_BUILD)/vectors/cases.txt: $(FFT_MODEL)
	$(FFT_PYTHON) $(FFT_TEST)/vectors.py $(FFT_BUILD)/vectors

# The clean run must end with PASS. The faulty run must stop with a carrier
# that differs from the model, so a bench that stops comparing fails here too.
fft-test: $(FFT_BUILD)/obj/Vtb_fft $(FFT_BUILD)/fault/obj/Vtb_fft $(FFT_BUILD)/vectors/cases.txt
	@$(FFT_BUILD)/obj/Vtb_fft +vectors=$(FFT_BUILD)/vectors > $(FFT_BUILD)/test.log 2>&1; \
	status=$$?; \
	grep -v '^- ' $(FFT_BUILD)/test.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(FFT_BUILD)/test.log || grep -q 'FAIL\|Assertion failed' $(FFT_BUILD)/test.log; then \
	  echo "fft-test: FAIL"; exit 1; \
	fi
	@$(FFT_BUILD)/fault/obj/Vtb_fft +vectors=$(FFT_BUILD)/vectors > $(FFT_BUILD)/fault.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL case 0: carrier .* the model gives' $(FFT_BUILD)/fault.log; then \
	  echo "fft-test: FAIL, the faulty datapath was not caught"; exit 1; \
	fi; \
	grep -m 1 '^FAIL case 0' $(FFT_BUILD)/fault.log | sed 's/^/faulty datapath caught: /'
	@echo "fft-test: pass"

# The same cases at the ends of the word-width range, model and RTL alike
FFT_WIDTHS := 16 20

$(FFT_BUILD)/w%/obj/Vtb_fft: $(FFT_RTL) $(FFT_TEST)/tb_fft.sv mk/fft.mk
	@mkdir -p $(FFT_BUILD)/w$*
	$(FFT_VERILATE) -GWORD_WIDTH=$* -Mdir $(FFT_BUILD)/w$*/obj -o Vtb_fft $(FFT_SRAM) $(FFT_RTL) $(FFT_TEST)/tb_fft.sv \
	  > $(FFT_BUILD)/w$*/build.log 2>&1 || { tail -40 $(FFT_BUILD)/w$*/build.log; exit 1; }

$(FFT_BUILD)/w%/vectors/cases.txt: $(FFT_MODEL)
	$(FFT_PYTHON) $(FFT_TEST)/vectors.py $(FFT_BUILD)/w$*/vectors --word-width $*

fft-test-widths: $(foreach w,$(FFT_WIDTHS),$(FFT_BUILD)/w$(w)/obj/Vtb_fft $(FFT_BUILD)/w$(w)/vectors/cases.txt)
	@for width in $(FFT_WIDTHS); do \
	  $(FFT_BUILD)/w$$width/obj/Vtb_fft +vectors=$(FFT_BUILD)/w$$width/vectors > $(FFT_BUILD)/w$$width/test.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS' $(FFT_BUILD)/w$$width/test.log || grep -q 'FAIL\|Assertion failed' $(FFT_BUILD)/w$$width/test.log; then \
	    grep -m 5 'FAIL\|Assertion' $(FFT_BUILD)/w$$width/test.log; echo "fft-test-widths: FAIL at word width $$width"; exit 1; \
	  fi; \
	  echo "word width $$width: $$(grep '^PASS' $(FFT_BUILD)/w$$width/test.log)"; \
	done
	@echo "fft-test-widths: pass"
