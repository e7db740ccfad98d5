# Control units and the top: lint, elaboration in synthesis and unit tests
#
#   make control-lint      the top in the simulator's lint, every warning on
#   make control-elab      the top read into synthesis
#   make control-test      the register port and sequencer tests

CONTROL_BUILD := build/control
CONTROL_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CONTROL_MODELS := tb/models/sg13g2_slgcp_1.sv \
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
	verilator --lint-only -Wall -DFUNCTIONAL --top-module demod $< $(CONTROL_MODELS) $(CONTROL_RTL)

control-elab:
	@mkdir -p $(CONTROL_BUILD)
	TMPDIR=/tmp yosys -q -l $(CONTROL_BUILD)/elab.log -p "read_liberty -lib $(CONTROL_LIBERTY); read_slang $(CONTROL_RTL) --top demod; hierarchy -check -top demod; stat" > /dev/null
	@grep -q "=== demod ===" $(CONTROL_BUILD)/elab.log || { echo "control-elab: no statistics for demod"; exit 1; }
