# The project's own checks beside the sign-off command
#
#   make check-reset          no control output unknown after reset, on the RTL
#   make check-reset-netlist  the same on the netlist of the placed layout
#   make check-latency        L_mode of every mode on the RTL and of mode C on
#                             the synthesized and routed netlists, into
#                             doc/latency_table.rst
#   make check-latency-rtl    the RTL runs alone, judged without the table
#   make check-scan           shift through every chain of the placed layout
#   make check-scan-routed    the same on the routed layout
#   make check-lef            the hand-off LEF against release 2.0.1's
#   make check-lef-fault      the same on a copy with one pin moved
#   make checks               all of them, with the floorplan check, the
#                             pipeline stage slacks of the routed layout and
#                             the statistics interrupt's faults (loops-fault)

CHECKS := build/checks
CHECK_CPUS ?= 2,3
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAM_DIR := $(CHECK_KIT)/sg13g2_sram/verilog
CHECK_SRAM_MODELS := $(foreach model,core_behavioral_bm_bist 512x64_c2_bm_bist 256x64_c2_bm_bist 512x32_c2_bm_bist,$(CHECK_SRAM_DIR)/RM_IHPSG13_1P_$(model).v)
CHECK_CELL_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
# Our own models of the clock gate and tie cells, for the RTL runs
CHECK_RTL_MODELS := tb/models/sg13g2_slgcp_1.sv tb/models/sg13g2_tiehi.sv tb/models/sg13g2_tielo.sv
CHECK_BENCH := tb/tb_pkg.sv tb/tb_host_driver.sv tb/tb_sample_driver.sv tb/tb_carrier_checker.sv tb/demod_tb.sv

# The design files of design.json, read from CHECK_RTL_DIR, so that a scratch
# copy of rtl/ with a fault in it can be checked the same way
CHECK_RTL_DIR ?= rtl
CHECK_RTL = $(patsubst rtl/%,$(CHECK_RTL_DIR)/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# One file a line, with the memory models' functional view
define check_file_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' +define+FUNCTIONAL $(2) > $(1)
endef

# Runs a simulation into LOG and keeps its exit code beside it
define check_run
	@$(call check_sim,$(1),$(2),$(3)) > $(4) 2>&1; echo $$? > $(basename $(4)).status
endef

# Verilog netlist of a layout and the length of each chain, into FOLDER:
# $(call layout_netlist,DEF,FOLDER). The layout is read as it stands, so that
# no check starts the flow.
define layout_netlist
	@test -f $(1) || { echo "checks: FAIL, no layout $(1)"; false; }
	@mkdir -p $(2)
	@SCAN_DEF=$(1) SCAN_NETLIST=$(2)/demod.v SCAN_CHAINS=$(2)/chains.txt \
	  taskset -c $(CHECK_CPUS) openroad -no_init -no_splash -threads 2 -exit tests/checks/scan_netlist.tcl \
	  > $(2)/netlist.log 2>&1 || { tail -20 $(2)/netlist.log; echo "checks: FAIL, no netlist from $(1)"; false; }
endef

.PHONY: checks check-reset check-reset-netlist check-latency check-latency-rtl check-scan check-scan-routed scan-netlist
.PHONY: check-lef check-lef-fault lef-reference

checks: check-reset check-reset-netlist check-latency check-scan check-scan-routed check-floorplan-layout check-floorplan-routed pipeline-slack loops-fault check-lef

# Reset from power-up in four states. To see it fail, copy rtl/ under build/,
# take host_ack out of the reset branch in reg_port.sv and give the copy as
# CHECK_RTL_DIR.
RESET_DIR := $(CHECKS)/reset
RESET_OPTIONS ?=
check-reset:
	$(call check_file_list,$(RESET_DIR)/files.f,$(CHECK_RTL_MODELS) $(CHECK_SRAM_MODELS) $(CHECK_RTL) tests/checks/reset_x_tb.sv)
	$(call check_run,$(RESET_DIR)/files.f,reset_x_tb,$(RESET_OPTIONS),$(RESET_DIR)/reset.log)
	@grep -E '^RESET' $(RESET_DIR)/reset.log || true
	@test "$$(cat $(RESET_DIR)/reset.status)" = 0 && grep -qx 'RESET PASS' $(RESET_DIR)/reset.log \
	  || { echo "check-reset: FAIL (exit $$(cat $(RESET_DIR)/reset.status), log in $(RESET_DIR)/reset.log)"; false; }

# Latency of every symbol of the latency cases, on the RTL, the synthesized
# netlist and the routed layout. Each case holds a whole frame and one more
# symbol, with window steps. The probe wraps the top-level testbench, which
# reads them with +cases, so its own runs are unchanged.
# tests/checks/latency_table.py says how to see it fail.
LATENCY_DIR := $(CHECKS)/latency
LATENCY_CASES := tests/cases/latency
LATENCY_RUNS := mode_a mode_b mode_c mode_d mode_e
LATENCY_NETLIST ?= $(FLOW)/synth/demod.v
LATENCY_ROUTED_DEF ?= $(FLOW)/final.def
LATENCY_NETLIST_RUNS := mode_c
LATENCY_INTERFACE ?= doc/interface.rst
LATENCY_TABLE ?= doc/latency_table.rst
LATENCY_JUDGE = $(PYTHON) tests/checks/latency_table.py --interface $(LATENCY_INTERFACE) \
  --cases $(LATENCY_CASES) --command "make check-latency"

# Runs of one view into its folder, each with its wall time:
# $(call latency_runs,FOLDER,NAME,RUNS,OPTIONS)
define latency_runs
	@for run in $(3); do \
	  start=$$(date +%s); \
	  $(call check_sim,$(LATENCY_DIR)/$(1)/files.f,latency_probe_tb,$(4) +cases=$(LATENCY_CASES) +test=$$run +period_ns=8.695) \
	    > $(LATENCY_DIR)/$(1)/$$run.log 2>&1; echo $$? > $(LATENCY_DIR)/$(1)/$$run.status; \
	  echo "latency: $$run on the $(2), $$(($$(date +%s) - start)) s"; \
	done
endef

define latency_rtl
	$(call check_file_list,$(LATENCY_DIR)/rtl/files.f,$(CHECK_RTL_MODELS) $(CHECK_SRAM_MODELS) $(CHECK_RTL) $(CHECK_BENCH) tb/tb_port_crossing.sv tests/checks/latency_probe_tb.sv)
	$(call latency_runs,rtl,RTL,$(LATENCY_RUNS),$(CHECK_SIM_FROM_ZERO))
endef

check-latency:
	@test -f $(LATENCY_NETLIST) || { echo "check-latency: FAIL, no netlist $(LATENCY_NETLIST) (make synth)"; false; }
	$(call layout_netlist,$(LATENCY_ROUTED_DEF),$(LATENCY_DIR)/routed)
	$(call check_file_list,$(LATENCY_DIR)/synthesized/files.f,$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) $(LATENCY_NETLIST) $(CHECK_BENCH) tests/checks/latency_probe_tb.sv)
	$(call check_file_list,$(LATENCY_DIR)/routed/files.f,$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) $(LATENCY_DIR)/routed/demod.v $(CHECK_BENCH) tests/checks/latency_probe_tb.sv)
	$(latency_rtl)
	$(call latency_runs,synthesized,synthesized netlist,$(LATENCY_NETLIST_RUNS),$(CHECK_SIM_NETLIST))
	$(call latency_runs,routed,routed netlist,$(LATENCY_NETLIST_RUNS),$(CHECK_SIM_NETLIST))
	$(LATENCY_JUDGE) --out $(LATENCY_TABLE) \
	  --dated "synthesized netlist" $(LATENCY_NETLIST) --dated "routed layout" $(LATENCY_ROUTED_DEF) \
	  --view RTL $(LATENCY_DIR)/rtl $(LATENCY_RUNS) \
	  --view synthesized $(LATENCY_DIR)/synthesized $(LATENCY_NETLIST_RUNS) \
	  --view routed $(LATENCY_DIR)/routed $(LATENCY_NETLIST_RUNS)

# The RTL runs alone, for a quick look or a planted fault: make
# check-latency-rtl LATENCY_RUNS=mode_e
check-latency-rtl:
	$(latency_rtl)
	$(LATENCY_JUDGE) --view RTL $(LATENCY_DIR)/rtl $(LATENCY_RUNS)

# Netlist of the placed layout, whose chains are stitched
SCAN_DIR := $(CHECKS)/scan
SCAN_DEF ?= $(FLOW)/3_place.def
scan-netlist:
	$(call layout_netlist,$(SCAN_DEF),$(SCAN_DIR))
	@grep '^chain ' $(SCAN_DIR)/netlist.log

# Scan shift in every chain. To see it fail, copy demod.v under build/, empty
# one SCD connection in the copy and give it as SCAN_NETLIST.
SCAN_NETLIST ?= $(SCAN_DIR)/demod.v
check-scan: scan-netlist
	$(call check_file_list,$(SCAN_DIR)/files.f,$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) $(SCAN_NETLIST) tests/checks/scan_shift_tb.sv)
	$(call check_run,$(SCAN_DIR)/files.f,scan_shift_tb,$(CHECK_SIM_NETLIST) +chains=$(SCAN_DIR)/chains.txt,$(SCAN_DIR)/scan.log)
	@grep -E '^SCAN' $(SCAN_DIR)/scan.log || true
	@test "$$(cat $(SCAN_DIR)/scan.status)" = 0 && grep -qx 'SCAN PASS' $(SCAN_DIR)/scan.log \
	  || { echo "check-scan: FAIL (exit $$(cat $(SCAN_DIR)/scan.status), log in $(SCAN_DIR)/scan.log)"; false; }

check-scan-routed:
	@$(MAKE) --no-print-directory check-scan SCAN_DEF=$(FLOW)/final.def SCAN_DIR=$(CHECKS)/scan_routed

# Reset in four states on the placed netlist, where scan_out comes from the
# last flop of each chain
RESET_NETLIST_DIR := $(CHECKS)/reset_netlist
check-reset-netlist: scan-netlist
	$(call check_file_list,$(RESET_NETLIST_DIR)/files.f,$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) $(SCAN_NETLIST) tests/checks/reset_x_tb.sv)
	$(call check_run,$(RESET_NETLIST_DIR)/files.f,reset_x_tb,$(CHECK_SIM_NETLIST) $(RESET_OPTIONS),$(RESET_NETLIST_DIR)/reset.log)
	@grep -E '^RESET' $(RESET_NETLIST_DIR)/reset.log || true
	@test "$$(cat $(RESET_NETLIST_DIR)/reset.status)" = 0 && grep -qx 'RESET PASS' $(RESET_NETLIST_DIR)/reset.log \
	  || { echo "check-reset-netlist: FAIL (exit $$(cat $(RESET_NETLIST_DIR)/reset.status), log in $(RESET_NETLIST_DIR)/reset.log)"; false; }

# The hand-off LEF against release 2.0.1's, so that the SoC can take one for
# the other. 2.0.1's LEF may not be committed, so the compare reads a summary
# of it, which make lef-reference LEF_REFERENCE=LEF writes from a LEF built
# at commit b9d30b3. The LEF is read as it stands, so that no check starts
# the flow.
LEF_DIR := $(CHECKS)/lef
LEF_CHECKED ?= $(FLOW)/handoff/demod.lef
LEF_SUMMARY := tests/cases/lef_reference/demod_2.0.1.txt
LEF_COMPARE = $(PYTHON) scripts/lef_summary.py

check-lef:
	@test -f $(LEF_CHECKED) || { echo "check-lef: FAIL, no LEF $(LEF_CHECKED) (make handoff)"; false; }
	@$(LEF_COMPARE) $(LEF_CHECKED) --reference $(LEF_SUMMARY) \
	  || { echo "check-lef: FAIL, $(LEF_CHECKED) can't stand in for release 2.0.1's LEF"; false; }

lef-reference:
	@test -f "$(LEF_REFERENCE)" || { echo "lef-reference: FAIL, give the LEF of b9d30b3 as LEF_REFERENCE"; false; }
	@mkdir -p $(dir $(LEF_SUMMARY))
	$(LEF_COMPARE) $(LEF_REFERENCE) --out $(LEF_SUMMARY) --command "make lef-reference LEF_REFERENCE=$(LEF_REFERENCE)"

# smp_valid moved 10 um north along the west edge in a copy of a LEF that
# passes, which must then fail on that pin's shape alone
LEF_FAULT_PIN := smp_valid
check-lef-fault:
	@test -f $(LEF_CHECKED) || { echo "check-lef-fault: FAIL, no LEF $(LEF_CHECKED)"; false; }
	@mkdir -p $(LEF_DIR)
	@$(LEF_COMPARE) $(LEF_CHECKED) --reference $(LEF_SUMMARY) > $(LEF_DIR)/clean.log \
	  || { tail -3 $(LEF_DIR)/clean.log; echo "check-lef-fault: FAIL, $(LEF_CHECKED) fails without the fault"; false; }
	@awk -v pin=$(LEF_FAULT_PIN) '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	  inside && $$1 == "RECT" { $$3 += 10; $$5 += 10; moved++ } \
	  $$1 == "END" && $$2 == pin { inside = 0 } { print } END { exit moved != 1 }' \
	  $(LEF_CHECKED) > $(LEF_DIR)/moved_pin.lef \
	  || { echo "check-lef-fault: FAIL, $(LEF_FAULT_PIN) has not exactly one RECT"; false; }
	@if $(LEF_COMPARE) $(LEF_DIR)/moved_pin.lef --reference $(LEF_SUMMARY) > $(LEF_DIR)/fault.log; then \
	  echo "check-lef-fault: FAIL, the LEF with $(LEF_FAULT_PIN) moved passed"; false; fi
	@grep '^lef compare: FAIL' $(LEF_DIR)/fault.log
	@grep -q '^lef compare: FAIL pin $(LEF_FAULT_PIN) shape 1: ' $(LEF_DIR)/fault.log && grep -q ': 1 difference$$' $(LEF_DIR)/fault.log \
	  || { echo "check-lef-fault: FAIL, the moved pin was not the one difference found"; false; }
	@echo "check-lef-fault: the moved pin $(LEF_FAULT_PIN) was caught"
