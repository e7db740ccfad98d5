# Tracking loops: unit test of the statistics event and the timing loop, and
# the faults of the statistics interrupt that the tests must catch
#
#   make loops-test     delay_loaded against the pilot schedule and the CORDIC,
#                       and the timing loop past the wrap of its slope
#   make loops-fault    four faults of the statistics interrupt, each on a copy

LOOPS_BUILD := build/loops
LOOPS_TEST  := tests/unit/loops
LOOPS_RTL   := rtl/round_sat.sv rtl/cordic.sv rtl/tracking_loops.sv
LOOPS_SIM    = $(VERILATE) --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -j 2

.PHONY: loops-test loops-fault

# $(1) build folder, $(2) sources
define loops_build
	@mkdir -p $(1)
	$(LOOPS_SIM) --top-module loops_tb -Mdir $(1)/obj $(2) $(LOOPS_TEST)/loops_tb.sv > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

loops-test:
	$(call loops_build,$(LOOPS_BUILD),$(LOOPS_RTL))
	$(LOOPS_BUILD)/obj/Vloops_tb > $(LOOPS_BUILD)/run.log 2>&1 || { tail -20 $(LOOPS_BUILD)/run.log; exit 1; }
	grep -q "loops_tb PASSED" $(LOOPS_BUILD)/run.log
	@grep -h "checks," $(LOOPS_BUILD)/run.log

# Faults of the statistics interrupt, each made on a copy in the build folder.
# A fault that no longer applies to the source is itself a failure.
#
#   early    delay_loaded at the Doppler result, 17 cycles before DELAY_STAT
#   restart  the event not masked in the restart cycle
#   race     a clearing write that wins over an event in the same cycle
#   late     the event registered once more on its way to IRQ_STATUS
#
# The loops unit test must stop on early. The top-level testbench must stop
# on early and race in the pacing run and on late in the workload, whose
# first events of modes B, D and E fall where a reg_clk edge sees the cycle's
# delay. restart cannot show at the ports (the specification's Verification,
# Statistics interrupt), and the register port unit test stops on it, as it
# does on race and late.
LOOPS_FAULT := build/tb-variants
LOOPS_PORT_TEST = $(CONTROL_BUILD)/models.vlt $(CONTROL_PORT_MODELS) $(filter-out rtl/reg_file.sv,$(CONTROL_PORT_RTL)) \
                  $(1) $(CONTROL_TESTS)/reg_port_tb.sv

LOOPS_EARLY   := s/^  assign delay_loaded = delay_result;$$/  assign delay_loaded = doppler_result;/
LOOPS_RESTART := s/^  assign irq_event\[IRQ_STATISTICS\] = delay_loaded & ~restart;$$/  assign irq_event[IRQ_STATISTICS] = delay_loaded;/
LOOPS_RACE    := s/^      irq_status <= (irq_status & ~irq_clear) | irq_event;$$/      irq_status <= (irq_status | irq_event) \& ~irq_clear;/
LOOPS_LATE    := s/^  assign irq_event\[IRQ_STATISTICS\] = delay_loaded & ~restart;$$/  logic statistics_late;\n  always_ff @(posedge clk) statistics_late <= delay_loaded \& ~restart;\n  assign irq_event[IRQ_STATISTICS] = statistics_late;/

# $(1) fault, $(2) file under rtl/, $(3) sed expression
define loops_fault_copy
	@mkdir -p $(LOOPS_FAULT)/$(1)
	sed '$(3)' rtl/$(2) > $(LOOPS_FAULT)/$(1)/$(2)
	! cmp -s rtl/$(2) $(LOOPS_FAULT)/$(1)/$(2)
endef

# $(1) fault, $(2) file under rtl/, $(3) run; the top-level testbench on the copy
define loops_fault_bench
	$(SIM_COMPILE) -Mdir $(LOOPS_FAULT)/$(1)/bench -j 2 \
	  $(SIM_MODELS) $(filter-out rtl/$(2),$(SIM_RTL)) $(LOOPS_FAULT)/$(1)/$(2) $(SIM_BENCH) \
	  > $(LOOPS_FAULT)/$(1)/bench.log 2>&1 || { tail -20 $(LOOPS_FAULT)/$(1)/bench.log; exit 1; }
	$(LOOPS_FAULT)/$(1)/bench/Vdemod_tb +test=$(3) +period_ns=$(SIM_PERIOD) > $(LOOPS_FAULT)/$(1)/$(3).log 2>&1
	grep -q '^BENCH FAIL $(3): statistics of symbol' $(LOOPS_FAULT)/$(1)/$(3).log
	! grep -q '^BENCH PASS' $(LOOPS_FAULT)/$(1)/$(3).log
	@grep -m 1 '^BENCH FAIL' $(LOOPS_FAULT)/$(1)/$(3).log
endef

# $(1) fault, $(2) part of the first failure; the register port unit test on
# the reg_file copy
define loops_fault_port
	$(call control_build,$(LOOPS_FAULT)/$(1)/port,reg_port_tb,$(call LOOPS_PORT_TEST,$(LOOPS_FAULT)/$(1)/reg_file.sv))
	! $(LOOPS_FAULT)/$(1)/port/obj/Vreg_port_tb > $(LOOPS_FAULT)/$(1)/port.log 2>&1
	grep -m 1 '^FAIL' $(LOOPS_FAULT)/$(1)/port.log | grep -q '$(2)'
	@grep -m 1 '^FAIL' $(LOOPS_FAULT)/$(1)/port.log
endef

loops-fault: loops-test $(CONTROL_BUILD)/models.vlt
	$(call loops_fault_copy,early,tracking_loops.sv,$(LOOPS_EARLY))
	$(call loops_build,$(LOOPS_FAULT)/early/loops,rtl/round_sat.sv rtl/cordic.sv $(LOOPS_FAULT)/early/tracking_loops.sv)
	! $(LOOPS_FAULT)/early/loops/obj/Vloops_tb > $(LOOPS_FAULT)/early/loops.log 2>&1
	grep -q "delay_loaded 1, expected 0 (cycle 21 of the run" $(LOOPS_FAULT)/early/loops.log
	@grep -m 1 '^FAIL' $(LOOPS_FAULT)/early/loops.log
	$(call loops_fault_bench,early,tracking_loops.sv,pacing)
	$(call loops_fault_copy,restart,reg_file.sv,$(LOOPS_RESTART))
	$(call loops_fault_port,restart,host_irq low after a restart with statistics enabled)
	$(call loops_fault_copy,race,reg_file.sv,$(LOOPS_RACE))
	$(call loops_fault_port,race,after a load 1 cycles after access_request of a clearing write)
	$(call loops_fault_bench,race,reg_file.sv,pacing)
	$(call loops_fault_copy,late,reg_file.sv,$(LOOPS_LATE))
	$(call loops_fault_port,late,interrupt request one core_clk edge after the load)
	$(call loops_fault_bench,late,reg_file.sv,workload)
	@echo "loops-fault: all four faults of the statistics interrupt were caught"
