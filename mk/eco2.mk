# Release 2.0.1, a metal-only change on the routed database of release 2.0:
# the statistics interrupt (IRQ bit 7) and revision 3. The RTL and testbench
# of 2.0 are copied under build/eco2 and patched there; the copy is
# synthesized for the sign-off's equivalence, and the change is made in
# 2.0's final database with the spare cells alone (eco/eco2_layout.tcl).

FLOW ?= build/flow
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := eco/eco2_rtl.patch $(wildcard eco/eco2_tb.patch)
ECO2_CONFIG := signoff/demod_eco2.toml
ECO2_DESIGN := $(ECO2_SRC)/design.json
ECO2_RTL = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(FLOW_RTL))

define eco2_logged
	@mkdir -p $(ECO2)/logs
	@echo "eco2: $(2)"
	@$(1) > $(ECO2)/logs/$(2).log 2>&1 || (tail -40 $(ECO2)/logs/$(2).log; false)
endef

.PHONY: eco2-source eco2-synth eco2-bench

# The stages below are not defined in a make that the hand-off targets call
# with FLOW set to the ECO's folder, where the flow's own rules serve
ifneq ($(FLOW),$(ECO2))

# Patched copy of rtl/, tb/ and the control unit tests, and a design
# description that names it
eco2-source: $(ECO2_DESIGN)
$(ECO2)/keys/source: FORCE
	$(call stage_key,$(wildcard rtl/*.sv tb/*.sv tb/models/* tests/unit/control/*) design.json eco/design_copy.py $(ECO2_PATCHES))
$(ECO2_DESIGN): $(ECO2)/keys/source
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/tests/unit
	@cp -r rtl tb $(ECO2_SRC)/
	@cp -r tests/unit/control $(ECO2_SRC)/tests/unit/
	@for patch in $(ECO2_PATCHES); do \
	  patch -s -p1 -d $(ECO2_SRC) < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) eco/design_copy.py design.json $(ECO2_SRC) > $@.new && mv $@.new $@
	@echo "eco2: patched copy in $(ECO2_SRC)"

# Sign-off groups of the change that need only the patched copy
eco2-bench: $(ECO2_DESIGN)
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/eco2-bench

# The patched bench alone, for CI
.PHONY: eco2-bench-case
eco2-bench-case: $(ECO2_DESIGN)
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff/eco2-bench-case

# Synthesis of the patched copy, with 2.0's script: the reference of the
# sign-off's equivalence and of the netlist latency check
eco2-synth: $(ECO2)/synth/demod.v
$(ECO2)/keys/synth: $(ECO2_DESIGN) FORCE
	$(call stage_key,$(ECO2_RTL) $(SYNTH_SCRIPT) constraints/func.sdc)
$(ECO2)/synth/demod.v: $(ECO2)/keys/synth
	@mkdir -p $(ECO2)/synth
	$(call eco2_logged,$(SYNTHESIZE) $(ECO2)/synth $(ECO2_RTL),synth)

endif

# Connection edits on 2.0's final database and routing of the changed nets
ECO2_ENV = FLOW_BUILD=$(ECO2) FLOW_START=$(FLOW) ECO_EDITS=eco/eco2_edits.txt
.PHONY: eco2-layout eco2-gds
ifneq ($(FLOW),$(ECO2))
eco2-layout: $(ECO2)/final.def
ECO2_LEFS = $(shell echo 'source flow/settings.tcl; puts $$lefs' | FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) tclsh)
$(ECO2)/keys/layout: $(FLOW)/6_final.odb FORCE
	$(call stage_key,$(FLOW)/6_final.odb $(FLOW)/final.def eco/eco2_edits.txt eco/eco2_layout.tcl eco/edit_list.tcl eco/eco2_keepout.py eco/def_reader.py $(FLOW_COMMON) flow/timing_summary.tcl)
$(ECO2)/final.def: $(ECO2)/keys/layout
	@mkdir -p $(ECO2)/logs
	$(PYTHON) eco/eco2_keepout.py --def $(FLOW)/final.def $(foreach lef,$(ECO2_LEFS),--lef $(lef)) \
	  --edits eco/eco2_edits.txt --out $(ECO2)/keepout.tcl
	$(call eco2_logged,$(ECO2_ENV) $(PLACE_ROUTE) eco/eco2_layout.tcl,layout)
	@grep '^eco: [0-9]' $(ECO2)/logs/layout.log
$(ECO2)/6_final.odb: $(ECO2)/final.def ;

eco2-gds: $(ECO2)/final.gds
$(ECO2)/final.gds: $(ECO2)/final.def flow/stream_gds.py
	$(call eco2_logged,$(PYTHON) flow/stream_gds.py $(ECO2)/final.def $@,gds)
	@tail -1 $(ECO2)/logs/gds.log
endif

# Tables of the change for the specification and the integration notes:
# the nets that it taps with their loads in both layouts, the spare clusters
# that it uses, and the list of rerouted nets
ECO2_RUN ?= eco2-1
.PHONY: eco2-tables
eco2-tables: $(ECO2)/final.def
	$(PYTHON) eco/eco2_tables.py --edits eco/eco2_edits.txt --start $(FLOW)/final.def --final $(ECO2)/final.def \
	  --nets doc/specification/eco2_nets.rst --clusters doc/eco2_clusters.rst --rerouted $(ECO2)/rerouted.txt --run $(ECO2_RUN)

# The project's own checks on 2.0.1: reset in four states on the patched
# RTL and the routed netlist, scan shift through every chain of the routed
# layout, latency of every mode on the patched RTL and of mode C on both
# netlists with the patched bench, the floorplan check with the used spares,
# the pipeline stage slacks, capture-cycle hold and the new paths' slack
ECO2_CHECKS := build/checks/eco2
ECO2_BENCH = $(patsubst tb/%,$(ECO2_SRC)/tb/%,$(CHECK_BENCH))
ECO2_CHECK_VARS = CHECKS=$(ECO2_CHECKS) CHECK_RTL_DIR=$(ECO2_SRC)/rtl CHECK_BENCH="$(ECO2_BENCH)" \
  CHECK_RTL_MODELS="$(patsubst tb/%,$(ECO2_SRC)/tb/%,$(CHECK_RTL_MODELS))" \
  SCAN_DEF=$(ECO2)/final.def LATENCY_NETLIST=$(ECO2)/synth/demod.v LATENCY_ROUTED_DEF=$(ECO2)/final.def \
  LATENCY_TABLE=doc/latency_table_eco2.rst RESET_OPTIONS=+id=48420003
.PHONY: eco2-checks eco2-floorplan eco2-pipeline-slack eco2-capture-hold
eco2-checks: $(ECO2)/final.def $(ECO2)/synth/demod.v $(ECO2_DESIGN)
	status=0; \
	$(MAKE) --no-print-directory -k $(ECO2_CHECK_VARS) check-reset check-reset-netlist check-scan check-latency || status=1; \
	$(MAKE) --no-print-directory eco2-floorplan || status=1; \
	$(MAKE) --no-print-directory eco2-pipeline-slack || status=1; \
	$(MAKE) --no-print-directory eco2-capture-hold || status=1; \
	$(MAKE) --no-print-directory eco2-paths || status=1; \
	exit $$status

eco2-floorplan: $(ECO2)/final.def
	FLOW_DEF=$(ECO2)/final.def FLOW_CHECK_STAGE=place SPARES_USED=eco/eco2_edits.txt \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

eco2-pipeline-slack: $(ECO2)/6_final.odb
	$(call eco2_logged,FLOW_BUILD=$(ECO2) FLOW_STAGE=6_final $(PLACE_ROUTE) flow/pipeline_slack.tcl,pipeline_slack)
	@grep '^stage:\|^pipeline slack:' $(ECO2)/logs/pipeline_slack.log

# Hand-off views of 2.0.1 and their port timing, made as for 2.0 on the
# change's build folder. The flow's stages of that folder are not remade.
ECO2_OLD := -o $(ECO2)/final.gds -o $(ECO2)/final.def -o $(ECO2)/6_final.odb
.PHONY: eco2-handoff eco2-handoff-compare
eco2-handoff: $(ECO2)/final.gds $(ECO2)/6_final.odb
	@$(MAKE) --no-print-directory FLOW=$(ECO2) $(ECO2_OLD) handoff

eco2-handoff-compare: eco2-handoff
	@$(MAKE) --no-print-directory FLOW=$(ECO2) $(ECO2_OLD) handoff-compare LAYOUT_RUN=$(ECO2_RUN) COMPARE_RST=$(ECO2)/integration_timing

eco2-capture-hold: eco2-handoff
	@$(MAKE) --no-print-directory FLOW=$(ECO2) $(ECO2_OLD) capture-hold

# Picture of the change over the layout: memories, the used spare cells and
# the changed nets
.PHONY: eco2-picture
eco2-picture: $(ECO2)/final.def
	FLOW_DEF=$(ECO2)/final.def ECO_EDITS=eco/eco2_edits.txt FLOW_IMAGE=doc/eco2_change.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit eco/eco2_picture.tcl

# Slack of the new paths at both corners, on the hand-off's parasitics
.PHONY: eco2-paths
eco2-paths: eco2-handoff
	@for corner in slow fast; do \
	  FLOW_BUILD=$(ECO2) FLOW_THREADS=4 FLOW_CORNER=$$corner $(OPENROAD) eco/eco2_paths.tcl > $(ECO2)/logs/paths_$$corner.log 2>&1 \
	    || { tail -20 $(ECO2)/logs/paths_$$corner.log; exit 1; }; \
	  grep '^new path:' $(ECO2)/logs/paths_$$corner.log; \
	done
