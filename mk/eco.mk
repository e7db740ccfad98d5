# Release 1.1, a functional ECO on the routed database of 1.0.
# The frozen RTL and testbench are copied under build/ and patched there, the
# copy is synthesized, and its changed logic is patched into 1.0's final
# database, which is then placed, routed and filled again step by step.

FLOW ?= build/flow
ECO_NAME := eco1
ECO := build/$(ECO_NAME)
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch
ECO_CONFIG := signoff/demod_eco1.toml
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(FLOW_RTL))
ECO_ENV = FLOW_BUILD=$(ECO) FLOW_START=$(FLOW) FLOW_NETLIST=$(ECO)/synth/demod.v

define eco_logged
	@mkdir -p $(ECO)/logs
	@echo "eco: $(2)"
	@$(1) > $(ECO)/logs/$(2).log 2>&1 || (tail -40 $(ECO)/logs/$(2).log; false)
endef

.PHONY: eco1-source eco1-synth eco1-bench

# The stages below are not defined in a make that the hand-off targets call
# with FLOW set to the ECO's folder, where the flow's own rules serve
ifneq ($(FLOW),$(ECO))

# Patched copy of rtl/ and tb/, and a design description that names it
eco1-source: $(ECO_DESIGN)
$(ECO)/keys/source: FORCE
	$(call stage_key,$(wildcard rtl/*.sv tb/*.sv tb/models/*) design.json eco/design_copy.py $(ECO_PATCHES))
$(ECO_DESIGN): $(ECO)/keys/source
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) eco/design_copy.py design.json $(ECO_SRC) > $@.new && mv $@.new $@
	@echo "eco: patched copy in $(ECO_SRC)"

# Sign-off groups of the ECO that need only the patched copy
eco1-bench: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1-bench

# Synthesis of the patched copy, with the frozen design's script
eco1-synth: $(ECO)/synth/demod.v
$(ECO)/keys/synth: $(ECO_DESIGN) FORCE
	$(call stage_key,$(ECO_RTL) $(SYNTH_SCRIPT) constraints/func.sdc)
$(ECO)/synth/demod.v: $(ECO)/keys/synth
	@mkdir -p $(ECO)/synth
	$(call eco_logged,$(SYNTHESIZE) $(ECO)/synth $(ECO_RTL),synth)

# Netlist patch: the changed endpoints and their cones, against the netlist
# and final layout of 1.0
ECO_LIBS = $(CELL_LIB) $(MACRO_LIBS)
.PHONY: eco1-patch eco1-layout
eco1-patch: $(ECO)/patch.tcl
$(ECO)/keys/patch: $(ECO)/synth/demod.v $(FLOW)/final.def FORCE
	$(call stage_key,$(ECO)/synth/demod.v $(FLOW)/synth/demod.v $(FLOW)/final.def eco/netlist_patch.py)
$(ECO)/patch.tcl: $(ECO)/keys/patch
	$(call eco_logged,$(PYTHON) eco/netlist_patch.py --old $(FLOW)/synth/demod.v --new $(ECO)/synth/demod.v \
	  --start $(FLOW)/final.def $(foreach lib,$(ECO_LIBS),--lib $(lib)) --out $@,patch)
	@grep '^netlist patch:' $(ECO)/logs/patch.log

# The patch on 1.0's final database, placement of the new cells and
# incremental routing
eco1-layout: $(ECO)/3_route.odb
$(ECO)/keys/layout: $(ECO)/patch.tcl $(FLOW)/6_final.odb FORCE
	$(call stage_key,$(ECO)/patch.tcl $(FLOW)/6_final.odb $(FLOW_COMMON) eco/layout.tcl eco/apply_patch.tcl eco/legalize.tcl flow/timing_summary.tcl)
$(ECO)/3_route.odb: $(ECO)/keys/layout
	$(call eco_logged,$(ECO_ENV) $(PLACE_ROUTE) eco/layout.tcl,layout)
	@grep '^eco:' $(ECO)/logs/layout.log | grep -v 'removed \|placed '

# Repair, antennas and fill on the routed ECO, then its GDS
.PHONY: eco1-final eco1-gds
eco1-final: $(ECO)/final.def
$(ECO)/keys/final: $(ECO)/3_route.odb FORCE
	$(call stage_key,$(ECO)/3_route.odb $(FLOW_COMMON) eco/final.tcl eco/legalize.tcl flow/timing_summary.tcl)
$(ECO)/final.def: $(ECO)/keys/final
	$(call eco_logged,$(ECO_ENV) $(PLACE_ROUTE) eco/final.tcl,final)
	@grep '^eco:' $(ECO)/logs/final.log | grep -v 'repair added \|repair resized ' || true
$(ECO)/6_final.odb: $(ECO)/final.def ;

eco1-gds: $(ECO)/final.gds
$(ECO)/final.gds: $(ECO)/final.def flow/stream_gds.py
	$(call eco_logged,$(PYTHON) flow/stream_gds.py $(ECO)/final.def $@,gds)
	@tail -1 $(ECO)/logs/gds.log

endif

# The [frozen] table of the ECO's configuration, written from the layout
# stage, and a check that the committed one is current
.PHONY: eco1-frozen eco1-frozen-check
ECO_FROZEN := signoff/demod_eco1_frozen.toml
eco1-frozen: $(ECO)/3_route.odb
	$(PYTHON) eco/frozen_table.py $(ECO)/logs/layout.log $(ECO)/patch.tcl $(ECO_FROZEN)

eco1-frozen-check: $(ECO)/3_route.odb
	@$(PYTHON) eco/frozen_table.py $(ECO)/logs/layout.log $(ECO)/patch.tcl $(ECO)/frozen.toml
	@cmp -s $(ECO)/frozen.toml $(ECO_FROZEN) \
	  || { diff $(ECO_FROZEN) $(ECO)/frozen.toml | head; echo "eco: $(ECO_FROZEN) is not current (make eco1-frozen)"; false; }
	@echo "eco: $(ECO_FROZEN) is current"

# The project's own checks on the ECO: reset in four states on the patched
# RTL and the routed netlist, scan shift through every chain of the routed
# layout, latency of every mode on the patched RTL and of mode C on both
# netlists, the floorplan targets and the pipeline stage slacks
ECO_CHECKS := build/checks/$(ECO_NAME)
ECO_BENCH = $(patsubst tb/%,$(ECO_SRC)/tb/%,$(CHECK_BENCH))
ECO_CHECK_VARS = CHECKS=$(ECO_CHECKS) CHECK_RTL_DIR=$(ECO_SRC)/rtl CHECK_BENCH="$(ECO_BENCH)" \
  SCAN_DEF=$(ECO)/final.def LATENCY_NETLIST=$(ECO)/synth/demod.v LATENCY_ROUTED_DEF=$(ECO)/final.def \
  LATENCY_TABLE=doc/latency_table_eco1.rst RESET_OPTIONS=+id=48420002
.PHONY: eco1-checks eco1-floorplan eco1-pipeline-slack
eco1-checks: $(ECO)/final.def $(ECO_DESIGN)
	status=0; \
	$(MAKE) --no-print-directory -k $(ECO_CHECK_VARS) check-reset check-reset-netlist check-scan check-latency || status=1; \
	$(MAKE) --no-print-directory eco1-floorplan || status=1; \
	$(MAKE) --no-print-directory eco1-pipeline-slack || status=1; \
	$(MAKE) --no-print-directory eco1-frozen-check || status=1; \
	exit $$status

eco1-floorplan: $(ECO)/final.def
	FLOW_DEF=$(ECO)/final.def FLOW_CHECK_STAGE=place openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

eco1-pipeline-slack: $(ECO)/6_final.odb
	$(call eco_logged,FLOW_BUILD=$(ECO) FLOW_STAGE=6_final $(PLACE_ROUTE) flow/pipeline_slack.tcl,pipeline_slack)
	@grep '^stage:\|^pipeline slack:' $(ECO)/logs/pipeline_slack.log

# Hand-off views of the ECO and their port timing, made as for 1.0 on the
# ECO's build folder. The flow's stages of that folder are not remade.
ECO_OLD := -o $(ECO)/final.gds -o $(ECO)/final.def -o $(ECO)/6_final.odb
.PHONY: eco1-handoff eco1-handoff-compare
eco1-handoff: $(ECO)/final.gds $(ECO)/6_final.odb
	@$(MAKE) --no-print-directory FLOW=$(ECO) $(ECO_OLD) handoff

eco1-handoff-compare: eco1-handoff
	@$(MAKE) --no-print-directory FLOW=$(ECO) $(ECO_OLD) handoff-compare LAYOUT_RUN=eco-1 COMPARE_RST=$(ECO)/integration_timing

# Picture of the patch's cells in the routed ECO
.PHONY: eco1-picture
eco1-picture: $(ECO)/final.def
	FLOW_DEF=$(ECO)/final.def ECO_CELLS=$(ECO)/patch_cells.txt FLOW_IMAGE=doc/eco1_cells.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit eco/picture.tcl
