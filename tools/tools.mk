# Tool commands of the flow; tools/README.rst says which tool runs each step

SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE = gatesyn $(SYNTH_SCRIPT)
PLACE_ROUTE = laypnr -exit
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_LIBS := $(foreach m,512x64 256x64 512x32,$(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_$(m)_c2_bm_bist_slow_1p08V_125C.lib)
CELL_LIB := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
comma := ,
space := $(subst ,, )

# Lints, unit tests and the top-level testbench build, with Verilator's
# options
VERILATE = poppy verilate

# Equivalence of the placed netlist with the RTL. The checker refuses links
# and inputs in its working folder, so it runs in the real folder with its
# inputs one level below. Scan is held off and its outputs are left out.
# Synthesis keeps memories that nothing reads yet, so the reference keeps
# every box too. The RTL reads a few arrays past their end, which the
# reference writes as x, so an x there may take any value.
EQUIV := $(FLOW)/equiv
.PHONY: equiv
equiv: $(EQUIV)/pass
$(FLOW)/keys/equiv: $(FLOW)/3_place.def FORCE
	$(call stage_key,$(FLOW)/3_place.def $(FLOW_RTL) tools/equiv_netlist.tcl)
$(EQUIV)/pass: $(FLOW)/keys/equiv
	@rm -rf $(EQUIV) && mkdir -p $(EQUIV)/in
	$(call run_logged,gatesyn ref --top demod --lib $(CELL_LIB) $(foreach l,$(MACRO_LIBS),--lib $(l)) --all-boxes --remove-port scan_out --findings $(EQUIV)/in/findings.txt -o $(EQUIV)/in/ref.v $(FLOW_RTL),equiv_reference)
	$(call run_logged,FLOW_BUILD=$(FLOW) EQUIV_NETLIST=$(EQUIV)/in/net.v $(PLACE_ROUTE) tools/equiv_netlist.tcl,equiv_netlist)
	@cp -r $(FLOW)/synth/stages $(EQUIV)/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: demod" \
	  "verilog_design2_top: demod" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach l,$(CELL_LIB) $(MACRO_LIBS),'$(l)'))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [core_clk, reg_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: [in/stages]" \
	  "threads: 6" \
	  "budget_wall_s: 900" \
	  "report_json: report.json" > $(EQUIV)/job.yaml
	@cd $$(realpath $(EQUIV)) && eqcheck --config job.yaml > $(CURDIR)/$(FLOW)/logs/equiv.log 2>&1 \
	  || (tail -30 $(CURDIR)/$(FLOW)/logs/equiv.log; false)
	@tail -3 $(FLOW)/logs/equiv.log
	@touch $@

# Cells by unit, from a synthesis that keeps every module
.PHONY: synth-units
synth-units: $(FLOW)/synth/demod.v
	$(call run_logged,gatesyn tools/unit_counts.tcl $(FLOW)/synth $(FLOW_RTL),synth_units)
	@awk '/^=== /{unit=$$2} /[0-9] +[0-9.]+ cells$$/{printf "%-24s %8d cells %12.1f um2\n", unit, $$1, $$2}' $(FLOW)/synth/units.txt

# Trial synthesis at each allowed word width: the flat count, and cells by
# unit from a run that keeps every module
SWEEP := $(FLOW)/sweep
.PHONY: synth-sweep
synth-sweep:
	@for width in 16 18 20; do \
	  mkdir -p $(SWEEP)/w$$width; \
	  echo "flow: synthesis at WORD_WIDTH $$width"; \
	  gatesyn $(SYNTH_SCRIPT) $(SWEEP)/w$$width WORD_WIDTH=$$width $(FLOW_RTL) > $(SWEEP)/w$$width/synth.log 2>&1 || exit 1; \
	  gatesyn tools/unit_counts.tcl $(SWEEP)/w$$width WORD_WIDTH=$$width $(FLOW_RTL) > $(SWEEP)/w$$width/units.log 2>&1 || exit 1; \
	  grep -E '^(cells|registers|area) ' $(SWEEP)/w$$width/synth.log; \
	done

# Each unit synthesized alone, for its own size and worst paths
UNITS := sample_frontend gi_correlator input_ring fft_control carrier_store \
  pilot_estimator frame_sync time_wiener freq_wiener channel_stats tracking_loops \
  cordic equalizer carrier_out reg_port reg_file sequencer
WORD_WIDTH ?= 18
.PHONY: synth-alone
synth-alone:
	@mkdir -p $(FLOW)/alone
	@for unit in $(UNITS); do \
	  gatesyn tools/unit_synth.tcl $(FLOW)/alone $$unit $(WORD_WIDTH) $(FLOW_RTL) > $(FLOW)/alone/$$unit.log 2>&1 || exit 1; \
	  printf '%-18s %s %s\n' $$unit "$$(grep -m1 '^cells' $(FLOW)/alone/$$unit.log)" "$$(grep -m1 '^worst slack' $(FLOW)/alone/$$unit.log)"; \
	done

include tools/checks.mk
