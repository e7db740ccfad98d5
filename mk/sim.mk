# Top-level testbench: build with the simulator, run one run or all of them
#
#   make sim RUN=mode_c        one run, log in build/tb/logs/
#   make sim-all               every run, and their total wall time

SIM_BUILD    := build/tb
SIM_JOBS     := 3
SIM_PERIOD   ?= 8.695
RUN          ?= mode_a
SIM_PLUSARGS ?=

# Design files come from design.json once it exists, else from rtl/ with packages first.
SIM_DESIGN_JSON := $(wildcard design.json)
ifneq ($(SIM_DESIGN_JSON),)
SIM_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
SIM_RTL := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
endif

SIM_BENCH := tb/tb_pkg.sv tb/tb_host_driver.sv tb/tb_sample_driver.sv tb/tb_carrier_checker.sv \
             tb/tb_port_crossing.sv tb/demod_tb.sv

# The kit's behavioural SRAM models, read in place
SIM_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS   := $(wildcard tb/models/*.sv tb/models/*.v) \
                $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                $(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# Runs as the bench entry of design.json lists them
SIM_RUNS := core_reset reg_reset host_order backpressure pacing workload
ifneq ($(SIM_DESIGN_JSON),)
SIM_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("design.json"))["bench"]["plusargs"]))')
endif

SIM_BINARY := $(SIM_BUILD)/obj/Vdemod_tb

.PHONY: sim sim-all sim-build

sim-build: $(SIM_BINARY)

# The bench build, also used on faulty copies of the RTL
SIM_COMPILE = $(VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module demod_tb

$(SIM_BINARY): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) mk/sim.mk
	@mkdir -p $(SIM_BUILD)
	$(SIM_COMPILE) -Mdir $(SIM_BUILD)/obj -j $(SIM_JOBS) \
	  $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_BUILD)/build.log 2>&1 \
	  || { tail -40 $(SIM_BUILD)/build.log; exit 1; }
	@touch $@

# A run passes when the bench exits cleanly, prints no BENCH FAIL, reports the register
# port crossing check bound, and its last line (after the simulator's own "- " trailer)
# is BENCH PASS.
sim: $(SIM_BINARY)
	@mkdir -p $(SIM_BUILD)/logs
	@start=$$(date +%s.%N); \
	$(SIM_BINARY) +test=$(RUN) $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/logs/$(RUN).log 2>&1; \
	status=$$?; \
	end=$$(date +%s.%N); \
	last=$$(grep -v '^- ' $(SIM_BUILD)/logs/$(RUN).log | tail -1); \
	seconds=$$(awk "BEGIN { print $$end - $$start }"); \
	bound=$$(grep -c 'register port crossing check bound to' $(SIM_BUILD)/logs/$(RUN).log); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ $$bound -gt 0 ] \
	   && ! grep -q 'BENCH FAIL' $(SIM_BUILD)/logs/$(RUN).log; then \
	  printf '%-14s pass %6.1f s\n' $(RUN) $$seconds; \
	else \
	  printf '%-14s FAIL %6.1f s (exit %s)\n' $(RUN) $$seconds $$status; \
	  grep -m 5 'BENCH FAIL\|crossing check not bound' $(SIM_BUILD)/logs/$(RUN).log; \
	  exit 1; \
	fi

# The total is printed, not judged. The 40 s that the sign-off advises for
# the runs is measured by its own bench check, with another simulator.
sim-all: $(SIM_BINARY)
	@failed=0; \
	start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
	  $(MAKE) --no-print-directory -o $(SIM_BINARY) sim RUN=$$run || failed=$$((failed + 1)); \
	done; \
	end=$$(date +%s.%N); \
	total=$$(awk "BEGIN { print $$end - $$start }"); \
	printf 'total %.1f s, %s run(s) failed\n' $$total $$failed; \
	[ $$failed -eq 0 ]
