# Physical flow through placement, and the checks that CI runs on it.
# A stage is redone when the content of what it reads changes: each has a
# key file, a hash of its inputs, that is rewritten only when the hash moves,
# and the stage depends on its key alone.

FLOW ?= build/flow
FLOW_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/sdc_guard.tcl constraints/func.sdc constraints/shift.sdc
FLOW_ENV = FLOW_BUILD=$(FLOW) FLOW_NETLIST=$(FLOW)/synth/demod.v
EARLY_OUT ?= build/signoff/early

.PHONY: synth floorplan pdn place cts global-route route eco gds clock-report flow-ci early check-floorplan check-floorplan-layout picture FORCE

define stage_key
	@mkdir -p $(@D)
	@sha256sum $(1) 2>&1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_logged
	@mkdir -p $(FLOW)/logs
	@echo "flow: $(2)"
	@$(1) > $(FLOW)/logs/$(2).log 2>&1 || (tail -40 $(FLOW)/logs/$(2).log; false)
endef

# Synthesis
synth: $(FLOW)/synth/demod.v
$(FLOW)/keys/synth: FORCE
	@test -n "$(FLOW_RTL)" || (echo "flow: no RTL list in design.json"; false)
	$(call stage_key,$(FLOW_RTL) $(SYNTH_SCRIPT) constraints/func.sdc)
$(FLOW)/synth/demod.v: $(FLOW)/keys/synth
	@mkdir -p $(FLOW)/synth
	$(call run_logged,$(SYNTHESIZE) $(FLOW)/synth $(FLOW_RTL),synth)

# Floorplan with scan flops, then the power grid
floorplan: $(FLOW)/1_floorplan.odb
$(FLOW)/keys/floorplan: $(FLOW)/synth/demod.v FORCE
	$(call stage_key,$(FLOW)/synth/demod.v $(FLOW_COMMON) flow/floorplan.tcl flow/pin_plan.tcl flow/scan_swap.tcl)
$(FLOW)/1_floorplan.odb: $(FLOW)/keys/floorplan
	$(call run_logged,$(FLOW_ENV) $(PLACE_ROUTE) flow/floorplan.tcl,floorplan)

pdn: $(FLOW)/2_pdn.odb
$(FLOW)/keys/pdn: $(FLOW)/1_floorplan.odb FORCE
	$(call stage_key,$(FLOW)/1_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl)
$(FLOW)/2_pdn.odb: $(FLOW)/keys/pdn
	$(call run_logged,$(FLOW_ENV) $(PLACE_ROUTE) flow/pdn.tcl,pdn)

# Placement with scan chains and repair; the gate in it stops the stage
place: $(FLOW)/3_place.def
$(FLOW)/keys/place: $(FLOW)/2_pdn.odb FORCE
	$(call stage_key,$(FLOW)/2_pdn.odb $(FLOW_COMMON) flow/place.tcl flow/clock_root.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_enable.tcl flow/checks.tcl)
$(FLOW)/3_place.def: $(FLOW)/keys/place
	$(call run_logged,$(FLOW_ENV) $(PLACE_ROUTE) flow/place.tcl,place)

# Clock trees, the early memory branch and repair at both corners
cts: $(FLOW)/4_cts.odb
$(FLOW)/keys/cts: $(FLOW)/3_place.def FORCE
	$(call stage_key,$(FLOW)/3_place.odb $(FLOW_COMMON) flow/cts.tcl flow/scan_enable.tcl flow/timing_summary.tcl)
$(FLOW)/4_cts.odb: $(FLOW)/keys/cts
	$(call run_logged,$(FLOW_ENV) $(PLACE_ROUTE) flow/cts.tcl,cts)

# Global route with repair on its wires and antenna repair
global-route: $(FLOW)/5_1_global_route.odb
$(FLOW)/keys/global_route: $(FLOW)/4_cts.odb FORCE
	$(call stage_key,$(FLOW)/4_cts.odb $(FLOW_COMMON) flow/global_route.tcl flow/timing_summary.tcl)
$(FLOW)/5_1_global_route.odb: $(FLOW)/keys/global_route
	$(call run_logged,$(FLOW_ENV) $(PLACE_ROUTE) flow/global_route.tcl,global_route)

# Detailed route
route: $(FLOW)/6_route.odb
$(FLOW)/keys/route: $(FLOW)/5_1_global_route.odb FORCE
	$(call stage_key,$(FLOW)/5_1_global_route.odb $(FLOW_COMMON) flow/route.tcl flow/timing_summary.tcl)
$(FLOW)/6_route.odb: $(FLOW)/keys/route
	$(call run_logged,$(FLOW_ENV) $(PLACE_ROUTE) flow/route.tcl,route)

# Repair on the routed layout, fill, and the final database and DEF
eco: $(FLOW)/final.def
$(FLOW)/keys/eco: $(FLOW)/6_route.odb FORCE
	$(call stage_key,$(FLOW)/6_route.odb $(FLOW_COMMON) flow/eco.tcl flow/scan_enable.tcl flow/timing_summary.tcl)
$(FLOW)/final.def: $(FLOW)/keys/eco
	$(call run_logged,$(FLOW_ENV) $(PLACE_ROUTE) flow/eco.tcl,eco)
$(FLOW)/6_final.odb: $(FLOW)/final.def ;

# GDS of the routed block, with the kit's cell and memory layouts
gds: $(FLOW)/final.gds
$(FLOW)/final.gds: $(FLOW)/final.def flow/stream_gds.py
	$(call run_logged,$(PYTHON) flow/stream_gds.py $(FLOW)/final.def $@,gds)
	@tail -1 $(FLOW)/logs/gds.log

# Views for the SoC: LEF, a Liberty model at each corner, netlists, SPEF
# and port constraints of each corner, and the GDS. The parasitics are
# extracted as the sign-off extracts them, and every timed view of a corner
# is made on that corner's. The LEF's antenna figures are checked against the
# routed layout, the pins that lack them are given them, and the LEF is read
# back. The port constraints of each mode and corner are written in OpenROAD,
# whose timer is the sign-off's, and read back on the netlist.
HANDOFF := $(FLOW)/handoff
HANDOFF_THREADS = $(or $(FLOW_THREADS),4)
HANDOFF_ENV = $(FLOW_ENV) FLOW_THREADS=$(HANDOFF_THREADS)
OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_SCRIPTS = flow/handoff.tcl flow/handoff_session.tcl flow/handoff_extract.tcl flow/port_sdc.tcl flow/model_merge.py \
  flow/handoff_check.tcl flow/lef_antenna.tcl flow/lef_check.py constraints/func.sdc constraints/shift.sdc
.PHONY: handoff
handoff: $(HANDOFF)/demod.gds
$(HANDOFF)/demod.gds: $(FLOW)/final.gds $(FLOW)/final.def $(HANDOFF_SCRIPTS)
	@rm -rf $(HANDOFF)
	$(call run_logged,$(HANDOFF_ENV) $(OPENROAD) flow/handoff_extract.tcl,handoff_extract)
	@grep '^extract:' $(FLOW)/logs/handoff_extract.log
	$(call run_logged,$(HANDOFF_ENV) FLOW_CORNER=slow $(PLACE_ROUTE) flow/handoff.tcl,handoff_slow)
	$(call run_logged,$(HANDOFF_ENV) FLOW_CORNER=fast $(PLACE_ROUTE) flow/handoff.tcl,handoff_fast)
	@grep '^antenna:' $(FLOW)/logs/handoff_slow.log
	@grep -h '^model:' $(FLOW)/logs/handoff_slow.log $(FLOW)/logs/handoff_fast.log
	@for corner in slow fast; do \
	  $(PYTHON) flow/model_merge.py $(HANDOFF)/demod_$$corner.lib $(FLOW)/handoff_ideal_$$corner.lib \
	    $$(cat $(FLOW)/handoff_bounded_$$corner.txt) || exit 1; \
	done
	@for mode in func shift; do for corner in slow fast; do \
	  echo "flow: port constraints $$mode $$corner"; \
	  $(HANDOFF_ENV) FLOW_CORNER=$$corner PORT_MODE=$$mode $(OPENROAD) flow/port_sdc.tcl \
	    > $(FLOW)/logs/port_sdc_$${mode}_$$corner.log 2>&1 || { tail -20 $(FLOW)/logs/port_sdc_$${mode}_$$corner.log; exit 1; }; \
	  grep '^port sdc:' $(FLOW)/logs/port_sdc_$${mode}_$$corner.log; \
	done; done
	$(call run_logged,ANTENNA_LEF=$(HANDOFF)/demod.lef ANTENNA_TABLE=$(HANDOFF)/antenna.csv \
	  openroad -python -no_init -no_splash -exit flow/lef_check.py,handoff_lef)
	@grep '^lef:' $(FLOW)/logs/handoff_lef.log
	$(call run_logged,$(HANDOFF_ENV) FLOW_CORNER=slow $(PLACE_ROUTE) flow/handoff_check.tcl,handoff_check)
	@grep '^sdc:' $(FLOW)/logs/handoff_check.log
	cp $(FLOW)/final.gds $@
	@ls $(HANDOFF)

# Port timing of the hand-off, every port but the clock ports, at each
# corner, in OpenROAD as the sign-off times it: the flat block under the port
# files and under its own constraints in both modes, and the timing models
# against the flat block under the func port files, with the port
# constraints' driver and loads and with a slower slew and heavier load.
# Fails where a port file is easier than the block's own constraints, or a
# model differs from the flat block by more than the tolerance. Four sessions
# run side by side.
LAYOUT_RUN ?= route-25
COMPARE_RST ?= doc/integration_timing
COMPARE := $(FLOW)/compare
COMPARE_JOBS := $(foreach corner,slow fast,\
  $(foreach mode,func shift,$(foreach view,port own,$(view)-$(mode)-$(corner)-)) \
  model-func-$(corner)- port-func-$(corner)-stress model-func-$(corner)-stress)
.PHONY: handoff-compare
handoff-compare: $(HANDOFF)/demod.gds
	@rm -rf $(COMPARE) && mkdir -p $(COMPARE)
	@echo $(COMPARE_JOBS) | tr ' ' '\n' | xargs -P 4 -I JOB sh -c '\
	  set -- $$(echo JOB | tr - " "); \
	  $(FLOW_ENV) FLOW_THREADS=2 COMPARE_VIEW=$$1 COMPARE_MODE=$$2 FLOW_CORNER=$$3 COMPARE_STRESS=$$4 \
	    openroad -no_init -no_splash -threads 2 -exit flow/handoff_compare.tcl > $(FLOW)/logs/compare_JOB.log 2>&1 \
	    && grep "^compare:" $(FLOW)/logs/compare_JOB.log || { echo "compare JOB failed"; tail -5 $(FLOW)/logs/compare_JOB.log; exit 255; }'
	$(PYTHON) scripts/handoff_compare.py --folder $(COMPARE) --run $(LAYOUT_RUN) --rst $(COMPARE_RST)

# Hold in shift between core_clk and reg_clk and on scan_en, at both corners,
# on the hand-off's parasitics
.PHONY: capture-hold
capture-hold: $(HANDOFF)/demod.gds
	@for corner in slow fast; do \
	  $(FLOW_ENV) FLOW_THREADS=4 FLOW_CORNER=$$corner $(OPENROAD) flow/capture_hold.tcl > $(FLOW)/logs/capture_hold_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW)/logs/capture_hold_$$corner.log; exit 1; }; \
	  echo "corner $$corner"; grep '^capture hold:' $(FLOW)/logs/capture_hold_$$corner.log; \
	done

# The capture hold on two faulty copies of its script at the fast corner,
# side by side: 1 ns more hold uncertainty, which every group must miss, and
# both clocks 0.5 ns later at their source, which scan_en's shortest
# insertion no longer clears. Each copy must stop with its own failure.
CAPTURE_FAULT := $(FLOW)/capture_fault
CAPTURE_FAULT_uncertainty := set_clock_uncertainty -hold 1.05 [all_clocks]
CAPTURE_FAULT_latency := set_clock_latency -source 0.5 [all_clocks]
.PHONY: capture-hold-fault
capture-hold-fault: $(HANDOFF)/demod.gds
	@mkdir -p $(CAPTURE_FAULT)
	@for fault in uncertainty latency; do \
	  if [ $$fault = uncertainty ]; then line='$(CAPTURE_FAULT_uncertainty)'; else line='$(CAPTURE_FAULT_latency)'; fi; \
	  awk -v line="$$line" '{ print } /^read_constraints constraints\/shift.sdc$$/ { print line; added++ } END { exit added != 1 }' \
	    flow/capture_hold.tcl > $(CAPTURE_FAULT)/$$fault.tcl || { echo "capture-hold-fault: FAIL, no read_constraints line"; exit 1; }; \
	done
	@for fault in uncertainty latency; do \
	  ( $(FLOW_ENV) FLOW_THREADS=4 FLOW_CORNER=fast $(OPENROAD) $(CAPTURE_FAULT)/$$fault.tcl > $(CAPTURE_FAULT)/$$fault.log 2>&1; \
	    echo $$? > $(CAPTURE_FAULT)/$$fault.status ) & \
	done; wait
	@for fault in uncertainty latency; do \
	  if [ "$$(cat $(CAPTURE_FAULT)/$$fault.status)" = 0 ]; then echo "capture-hold-fault: FAIL, the $$fault copy passed"; exit 1; fi; \
	  grep '^capture hold: FAIL' $(CAPTURE_FAULT)/$$fault.log || { tail -5 $(CAPTURE_FAULT)/$$fault.log; exit 1; }; \
	done
	@grep -q '^capture hold: FAIL core_clk to reg_clk misses hold' $(CAPTURE_FAULT)/uncertainty.log
	@grep -q "^capture hold: FAIL scan_en's shortest insertion" $(CAPTURE_FAULT)/latency.log
	@echo "capture-hold-fault: both faulty copies stopped"

# Cases for the judge of handoff-compare: eased port files, models off by
# more than the tolerance, and tables that are missing, empty or unparsed
.PHONY: check-handoff-judge
check-handoff-judge:
	$(PYTHON) tests/checks/handoff_compare_test.py

# Tables of the integration notes from the final layout and its views:
# outline and pins, scan chains and the scan_en tree, antenna figures, and
# the clocks of the routed layout at both corners
.PHONY: integration-tables
integration-tables: $(HANDOFF)/demod.gds
	$(call run_logged,$(HANDOFF_ENV) FLOW_CORNER=slow LAYOUT_RUN=$(LAYOUT_RUN) TABLES_DIR=doc $(PLACE_ROUTE) flow/integration_tables.tcl,integration_tables)
	@grep '^scan:' $(FLOW)/logs/integration_tables.log
	$(PYTHON) scripts/integration_tables.py antenna $(HANDOFF)/antenna.csv doc/integration_antenna.rst --run $(LAYOUT_RUN)
	@$(MAKE) --no-print-directory clock-report CLOCK_STAGE=6_final
	$(PYTHON) scripts/integration_tables.py clocks $(FLOW)/logs/clock_report_6_final.log doc/integration_clocks.rst --run $(LAYOUT_RUN)
	@$(MAKE) --no-print-directory integration-spares

# Spare clusters of the routed layout: their table and a picture with each
# cluster marked
.PHONY: integration-spares
integration-spares: $(FLOW)/final.def
	$(PYTHON) scripts/spare_table.py $(FLOW)/final.def doc/integration_spares.rst --run $(LAYOUT_RUN)
	FLOW_DEF=$(FLOW)/final.def SPARES_IMAGE=doc/spares.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/spares_picture.tcl

# Insertion delay, skew and memory clock lead of a stage (default the tree)
CLOCK_STAGE ?= 4_cts
clock-report: $(FLOW)/$(CLOCK_STAGE).odb
	$(call run_logged,$(FLOW_ENV) FLOW_STAGE=$(CLOCK_STAGE) $(PLACE_ROUTE) flow/clock_report.tcl,clock_report_$(CLOCK_STAGE))
	@grep -E '^(clock|memory|clock skew):' $(FLOW)/logs/clock_report_$(CLOCK_STAGE).log

# Constraints and taps of the placed layout, by the sign-off command
early: $(FLOW)/3_place.def
	$(SIGNOFF) run $(CONFIG) --early $(FLOW)/3_place.def --out $(EARLY_OUT)

# The project's floorplan and scan targets
check-floorplan: $(FLOW)/3_place.def
	@$(MAKE) --no-print-directory check-floorplan-layout

# The same on the layouts as they stand, without remaking them
check-floorplan-layout:
	FLOW_DEF=$(FLOW)/1_floorplan.def FLOW_CHECK_STAGE=floorplan openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	FLOW_DEF=$(FLOW)/3_place.def FLOW_CHECK_STAGE=place openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The same on the routed layout, where spare reach and chains are final
.PHONY: check-floorplan-routed
check-floorplan-routed: $(FLOW)/final.def
	FLOW_DEF=$(FLOW)/final.def FLOW_CHECK_STAGE=place openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Small picture of the routed layout
picture: $(FLOW)/final.def
	FLOW_DEF=$(FLOW)/final.def FLOW_IMAGE=doc/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl

# The placement gate on the placed layout, with smp_ready's output delays
# taken out of a copy of func.sdc, which leaves exactly one unconstrained
# endpoint. The gate must stop on it.
GATE_FAULT := $(FLOW)/gate_fault
.PHONY: placement-gate-fault
placement-gate-fault: $(FLOW)/3_place.def
	@mkdir -p $(GATE_FAULT)
	sed '/\[get_ports smp_ready\]$$/d' constraints/func.sdc > $(GATE_FAULT)/one_endpoint.sdc
	test $$(diff constraints/func.sdc $(GATE_FAULT)/one_endpoint.sdc | grep -c '^<') -eq 2
	! $(FLOW_ENV) GATE_SDC=$(GATE_FAULT)/one_endpoint.sdc $(PLACE_ROUTE) tests/checks/placement_gate.tcl > $(GATE_FAULT)/gate.log 2>&1
	grep -q '^check: unconstrained endpoints: 1$$' $(GATE_FAULT)/gate.log
	@echo "placement-gate-fault: the gate stopped on one unconstrained endpoint"

# CI's flow part
flow-ci: place check-floorplan equiv early placement-gate-fault

# Setup slack of each stage of the butterfly and readout pipelines
.PHONY: pipeline-slack
PIPELINE_STAGE ?= 6_final
pipeline-slack: $(FLOW)/$(PIPELINE_STAGE).odb
	$(call run_logged,$(FLOW_ENV) FLOW_STAGE=$(PIPELINE_STAGE) $(PLACE_ROUTE) flow/pipeline_slack.tcl,pipeline_slack_$(PIPELINE_STAGE))
	@grep '^stage:\|^pipeline slack:' $(FLOW)/logs/pipeline_slack_$(PIPELINE_STAGE).log

# Pin plan from the LEF of release 2.0.1, which release 3.0 keeps: build 2.0.1
# from its commit (the release notes give the command) and pass its LEF
PIN_PLAN_LEF ?=
.PHONY: pin-plan
pin-plan:
	@test -n "$(PIN_PLAN_LEF)" || { echo "pin-plan: give PIN_PLAN_LEF=path of release 2.0.1's hand-off LEF"; false; }
	$(PYTHON) scripts/pin_plan.py $(PIN_PLAN_LEF) flow/pin_plan.tcl --source "release 2.0.1's hand-off LEF (commit b9d30b3)"
