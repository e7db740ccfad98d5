# Lint and control unit tests of release 2.0.1, built from its patched copy

ECO2_CONTROL := $(ECO2)/control

# The copy's file for each rtl/ or tb/ path; the kit's models stay where they are
eco2_copy = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(patsubst tb/%,$(ECO2_SRC)/tb/%,$(1)))

.PHONY: eco2-lint eco2-control-test

ifneq ($(FLOW),$(ECO2))

eco2-lint: $(ECO2_DESIGN) $(CONTROL_BUILD)/models.vlt
	$(VERILATE) --lint-only -Wall -DFUNCTIONAL --top-module demod $(CONTROL_BUILD)/models.vlt \
	  $(call eco2_copy,$(CONTROL_MODELS)) $(ECO2_RTL)

eco2-control-test: $(ECO2_DESIGN) $(CONTROL_BUILD)/models.vlt
	$(call control_build,$(ECO2_CONTROL)/reg_port,reg_port_tb,$(CONTROL_BUILD)/models.vlt \
	  $(call eco2_copy,$(CONTROL_PORT_MODELS) $(CONTROL_PORT_RTL)) $(ECO2_SRC)/$(CONTROL_TESTS)/reg_port_tb.sv)
	$(ECO2_CONTROL)/reg_port/obj/Vreg_port_tb > $(ECO2_CONTROL)/reg_port/run.log 2>&1 \
	  || { tail -20 $(ECO2_CONTROL)/reg_port/run.log; exit 1; }
	grep -q "reg_port_tb PASSED" $(ECO2_CONTROL)/reg_port/run.log
	$(call control_build,$(ECO2_CONTROL)/sequencer,sequencer_tb,$(call eco2_copy,rtl/demod_pkg.sv rtl/sequencer.sv) \
	  $(ECO2_SRC)/$(CONTROL_TESTS)/sequencer_tb.sv)
	$(ECO2_CONTROL)/sequencer/obj/Vsequencer_tb > $(ECO2_CONTROL)/sequencer/run.log 2>&1 \
	  || { tail -20 $(ECO2_CONTROL)/sequencer/run.log; exit 1; }
	grep -q "sequencer_tb PASSED" $(ECO2_CONTROL)/sequencer/run.log
	@grep -h "checks," $(ECO2_CONTROL)/reg_port/run.log $(ECO2_CONTROL)/sequencer/run.log

endif
