# Power tables of a sign-off run for the specification's section on power
#
#   make power-tables                         build/signoff/demod into doc/power_tables.rst
#   make power-tables POWER_RUN=FOLDER        another sign-off output, POWER_NAME naming its run

POWER_RUN ?= build/signoff/demod
POWER_NAME ?= the sign-off in $(POWER_RUN)
POWER_TABLES ?= doc/power_tables.rst

# Open share of each unit gate in steady mode C reception, from the phase
# lengths (the specification, Power). Leave it empty for a run whose power
# window is that stretch itself.
POWER_STEADY_OPEN ?= frontend=1,fft=0.2553,store=0.3294,estimator=0.0742,readout=0.0401

POWER_INPUTS = $(addprefix $(POWER_RUN)/,report.json power/instances.tsv power/clocks.log power/power.tcl \
	activity/activity.tcl layout/final.v)

.PHONY: power-tables
power-tables: $(POWER_TABLES)

$(POWER_TABLES): scripts/power_tables.py $(POWER_INPUTS)
	$(PYTHON) scripts/power_tables.py $(POWER_RUN) $@ --name '$(POWER_NAME)' \
		$(if $(POWER_STEADY_OPEN),--steady-open $(POWER_STEADY_OPEN))
