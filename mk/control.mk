# Control units and the top: lint, elaboration in synthesis and unit tests
#
#   make control-lint      the top in the simulator's lint, every warning on
#   make control-elab      the top read into synthesis
#   make control-test      the register port and sequencer tests

CONTROL_BUILD := build/control
CONTROL_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CONTROL_MODELS := tb/models/sg13g2_slgcp_1.sv tb/models/sg13g2_tiehi.sv tb/models/sg13g2_tielo.sv \
                  $(CONTROL_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(CONTROL_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                  $(CONTROL_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                  $(CONTROL_SRAM_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v
CONTROL_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CONTROL_LIBERTY := $(CONTROL_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach size,512x64 256x64 512x32,$(CONTROL_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

# Committed sources only, packages first, so that files still being written
# beside this checkout do not enter the build
CONTROL_SOURCES := $(shell git ls-files 'rtl/*.sv')
CONTROL_RTL := $(filter %_pkg.sv,$(CONTROL_SOURCES)) $(filter-out %_pkg.sv,$(CONTROL_SOURCES))

.PHONY: control-lint control-elab control-test

# The kit's memory models and the clock gate model are not ours to lint
$(CONTROL_BUILD)/models.vlt:
	@mkdir -p $(CONTROL_BUILD)
	printf '`verilator_config\nlint_off -file "%s/*"\nlint_off -file "*/tb/models/*"\n' $(CONTROL_SRAM_DIR) > $@

control-lint: $(CONTROL_BUILD)/models.vlt
	$(VERILATE) --lint-only -Wall -DFUNCTIONAL --top-module demod $< $(CONTROL_MODELS) $(CONTROL_RTL)

control-elab:
	@mkdir -p $(CONTROL_BUILD)
	TMPDIR=/tmp yosys -q -l $(CONTROL_BUILD)/elab.log -p "read_liberty -lib $(CONTROL_LIBERTY); read_slang $(CONTROL_RTL) --top demod; hierarchy -check -top demod; stat" > /dev/null
	@grep -q "=== demod ===" $(CONTROL_BUILD)/elab.log || { echo "control-elab: no statistics for demod"; exit 1; }

# Unit tests
CONTROL_TESTS := tests/unit/control
CONTROL_SIM = $(VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL -j 2
CONTROL_PORT_RTL := rtl/demod_pkg.sv rtl/reg_port.sv rtl/reg_file.sv rtl/revision_code.sv rtl/sequencer.sv rtl/sync_2ff.sv \
                    rtl/reset_sync.sv rtl/sram_512x32.sv rtl/clock_gate.sv
CONTROL_PORT_MODELS := tb/models/sg13g2_slgcp_1.sv tb/models/sg13g2_tiehi.sv tb/models/sg13g2_tielo.sv \
                       $(CONTROL_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                       $(CONTROL_SRAM_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v

.PHONY: control-test control-fault

# $(1) build folder, $(2) top, $(3) sources
define control_build
	@mkdir -p $(1)
	$(CONTROL_SIM) --top-module $(2) -Mdir $(1)/obj $(3) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

control-test: $(CONTROL_BUILD)/models.vlt
	$(call control_build,$(CONTROL_BUILD)/reg_port,reg_port_tb,$< $(CONTROL_PORT_MODELS) $(CONTROL_PORT_RTL) $(CONTROL_TESTS)/reg_port_tb.sv)
	$(CONTROL_BUILD)/reg_port/obj/Vreg_port_tb > $(CONTROL_BUILD)/reg_port/run.log 2>&1 || { tail -20 $(CONTROL_BUILD)/reg_port/run.log; exit 1; }
	grep -q "reg_port_tb PASSED" $(CONTROL_BUILD)/reg_port/run.log
	$(call control_build,$(CONTROL_BUILD)/sequencer,sequencer_tb,rtl/demod_pkg.sv rtl/sequencer.sv $(CONTROL_TESTS)/sequencer_tb.sv)
	$(CONTROL_BUILD)/sequencer/obj/Vsequencer_tb > $(CONTROL_BUILD)/sequencer/run.log 2>&1 || { tail -20 $(CONTROL_BUILD)/sequencer/run.log; exit 1; }
	grep -q "sequencer_tb PASSED" $(CONTROL_BUILD)/sequencer/run.log
	@grep -h "checks," $(CONTROL_BUILD)/reg_port/run.log $(CONTROL_BUILD)/sequencer/run.log

# Deliberate faults that the tests must catch. Each is made on a copy in the
# build folder, and a fault that no longer applies to the source is itself a
# failure.
CONTROL_FAULT := $(CONTROL_BUILD)/fault

control-fault: control-test
	@rm -rf $(CONTROL_FAULT)
	@mkdir -p $(CONTROL_FAULT)
	sed '/u_request_sync/,/);/s/\.rst_n (core_reset_n)/.rst_n (core_reset_n \& reg_reset_n)/' \
	  rtl/reg_port.sv > $(CONTROL_FAULT)/reg_port.sv
	! cmp -s rtl/reg_port.sv $(CONTROL_FAULT)/reg_port.sv
	$(call control_build,$(CONTROL_FAULT)/port,reg_port_tb,$(CONTROL_BUILD)/models.vlt $(CONTROL_PORT_MODELS) \
	  $(filter-out rtl/reg_port.sv,$(CONTROL_PORT_RTL)) $(CONTROL_FAULT)/reg_port.sv $(CONTROL_TESTS)/reg_port_tb.sv)
	! $(CONTROL_FAULT)/port/obj/Vreg_port_tb > $(CONTROL_FAULT)/port.log 2>&1
	grep -q "core side of the register port changed between core_clk edges" $(CONTROL_FAULT)/port.log
	sed "s/READOUT_DELAY + 3);/READOUT_DELAY + 2);/" rtl/sequencer.sv > $(CONTROL_FAULT)/sequencer.sv
	! cmp -s rtl/sequencer.sv $(CONTROL_FAULT)/sequencer.sv
	$(call control_build,$(CONTROL_FAULT)/release,sequencer_tb,rtl/demod_pkg.sv $(CONTROL_FAULT)/sequencer.sv $(CONTROL_TESTS)/sequencer_tb.sv)
	! $(CONTROL_FAULT)/release/obj/Vsequencer_tb > $(CONTROL_FAULT)/release.log 2>&1
	grep -q "FAIL at cycle .*: readout of symbol" $(CONTROL_FAULT)/release.log
	! $(CONTROL_BUILD)/sequencer/obj/Vsequencer_tb +stretch_fft=17 > $(CONTROL_FAULT)/stretch.log 2>&1
	grep -q "sequencer.sv:.*Assertion failed" $(CONTROL_FAULT)/stretch.log
	sed 's/^  assign estimator_register_active = .*;$$/  assign estimator_register_active = 1'"'"'b1;/' rtl/reg_file.sv > $(CONTROL_FAULT)/reg_file.sv
	! cmp -s rtl/reg_file.sv $(CONTROL_FAULT)/reg_file.sv
	$(call control_build,$(CONTROL_FAULT)/gates,reg_port_tb,$(CONTROL_BUILD)/models.vlt $(CONTROL_PORT_MODELS) \
	  $(filter-out rtl/reg_file.sv,$(CONTROL_PORT_RTL)) $(CONTROL_FAULT)/reg_file.sv $(CONTROL_TESTS)/reg_port_tb.sv)
	! $(CONTROL_FAULT)/gates/obj/Vreg_port_tb > $(CONTROL_FAULT)/gates.log 2>&1
	grep -q "FAIL at .*: every unit clock gate closed after the first accesses (00010)" $(CONTROL_FAULT)/gates.log
	@# the front end's access term inverted, a mutant that the top testbench misses
	@mkdir -p $(CONTROL_FAULT)/frontend
	sed 's/^  assign frontend_register_active = frontend_request | frontend_held;$$/  assign frontend_register_active = ~frontend_request | frontend_held;/' \
	  rtl/reg_file.sv > $(CONTROL_FAULT)/frontend/reg_file.sv
	! cmp -s rtl/reg_file.sv $(CONTROL_FAULT)/frontend/reg_file.sv
	$(call control_build,$(CONTROL_FAULT)/frontend,reg_port_tb,$(CONTROL_BUILD)/models.vlt $(CONTROL_PORT_MODELS) \
	  $(filter-out rtl/reg_file.sv,$(CONTROL_PORT_RTL)) $(CONTROL_FAULT)/frontend/reg_file.sv $(CONTROL_TESTS)/reg_port_tb.sv)
	! $(CONTROL_FAULT)/frontend/obj/Vreg_port_tb > $(CONTROL_FAULT)/frontend.log 2>&1
	grep -q "FAIL at .*: every unit clock gate closed after the first accesses (10000)" $(CONTROL_FAULT)/frontend.log
	@echo "control-fault: all five deliberate faults were caught"
