# The project's own checks beside the sign-off command
#
#   make check-reset          no control output unknown after reset, on the RTL
#   make checks               all of them

CHECKS := build/checks
CHECK_CPUS ?= 2,3
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAM_DIR := $(CHECK_KIT)/sg13g2_sram/verilog
CHECK_SRAM_MODELS := $(foreach model,core_behavioral_bm_bist 512x64_c2_bm_bist 256x64_c2_bm_bist 512x32_c2_bm_bist,$(CHECK_SRAM_DIR)/RM_IHPSG13_1P_$(model).v)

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

.PHONY: checks check-reset

checks: check-reset

# Reset from power-up in four states. To see it fail, copy rtl/ under build/,
# take host_ack out of the reset branch in reg_port.sv and give the copy as
# CHECK_RTL_DIR.
RESET_DIR := $(CHECKS)/reset
check-reset:
	$(call check_file_list,$(RESET_DIR)/files.f,tb/models/sg13g2_slgcp_1.sv $(CHECK_SRAM_MODELS) $(CHECK_RTL) tests/checks/reset_x_tb.sv)
	$(call check_run,$(RESET_DIR)/files.f,reset_x_tb,,$(RESET_DIR)/reset.log)
	@grep -E '^RESET' $(RESET_DIR)/reset.log || true
	@test "$$(cat $(RESET_DIR)/reset.status)" = 0 && grep -qx 'RESET PASS' $(RESET_DIR)/reset.log \
	  || { echo "check-reset: FAIL (exit $$(cat $(RESET_DIR)/reset.status), log in $(RESET_DIR)/reset.log)"; false; }
