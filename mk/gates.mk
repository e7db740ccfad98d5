# Clock gate tables of the synthesized netlist for the specification
#
#   make gate-tables      $(FLOW)/synth into doc/clock_gate_tables.rst
#
# The netlist is read as it stands, so that the tables never start synthesis.

GATE_NETLIST = $(FLOW)/synth/demod.v
GATE_RECORD = $(FLOW)/synth/registers.tsv

.PHONY: gate-tables
gate-tables:
	@test -f $(GATE_NETLIST) -a -f $(GATE_RECORD) \
	  || { echo "gate-tables: FAIL, no $(GATE_NETLIST) or $(GATE_RECORD) (make synth)"; false; }
	$(PYTHON) scripts/clock_gate_tables.py $(GATE_NETLIST) $(GATE_RECORD) doc/clock_gate_tables.rst --flow $(FLOW)
