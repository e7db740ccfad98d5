# Power tables of the two sign-off runs for the specification's section on power
#
#   make power-tables      build/signoff/demod (whole workload) into doc/power_tables.rst and
#                          build/signoff/steady (steady reception) into doc/power_tables_steady.rst
#
# POWER_NAME and POWER_STEADY_NAME name the runs that the folders hold.

POWER_RUN ?= build/signoff/demod
POWER_STEADY_RUN ?= build/signoff/steady
POWER_NAME ?= the sign-off in $(POWER_RUN)
POWER_STEADY_NAME ?= the sign-off in $(POWER_STEADY_RUN)

power_inputs = $(addprefix $(1)/,report.json power/instances.tsv power/clocks.log power/power.tcl \
	activity/activity.tcl layout/final.v)

.PHONY: power-tables
power-tables: doc/power_tables.rst doc/power_tables_steady.rst

doc/power_tables.rst: scripts/power_tables.py $(call power_inputs,$(POWER_RUN))
	$(PYTHON) scripts/power_tables.py $(POWER_RUN) $@ --name '$(POWER_NAME)'

# The steady stretch's substitutions start with steady_, so that the
# specification can hold both runs' figures
doc/power_tables_steady.rst: scripts/power_tables.py $(call power_inputs,$(POWER_STEADY_RUN))
	$(PYTHON) scripts/power_tables.py $(POWER_STEADY_RUN) $@ --name '$(POWER_STEADY_NAME)' --prefix steady_

# Release 3.0 against its base, for the specification and the README
#
#   make power-results RESULTS_BASE='W S' RESULTS_CHANGE1='W S' RESULTS_CHANGE3='W S' \
#     RESULTS_NAMES='BASE CHANGE1 CHANGE3 RELEASE'
#
# Each pair names the run folders of the whole workload and of steady
# reception: the base's, those of the layout with change 1 alone and with
# changes 1 to 3, and the release's, by default this build's sign-offs.
RESULTS_RELEASE ?= build/signoff/demod build/signoff/steady

.PHONY: power-results
power-results:
	@test -n "$(RESULTS_BASE)" -a -n "$(RESULTS_CHANGE1)" -a -n "$(RESULTS_CHANGE3)" -a -n "$(RESULTS_NAMES)" \
	  || { echo "power-results: give RESULTS_BASE, RESULTS_CHANGE1, RESULTS_CHANGE3 and RESULTS_NAMES"; false; }
	$(PYTHON) scripts/power_results.py doc/power_results.rst --base $(RESULTS_BASE) --change1 $(RESULTS_CHANGE1) \
	  --change3 $(RESULTS_CHANGE3) --release $(RESULTS_RELEASE) --names $(RESULTS_NAMES)
