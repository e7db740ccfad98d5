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
