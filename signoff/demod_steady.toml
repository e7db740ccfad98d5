# Steady mode C reception: the sign-off of demod.toml, with the power taken
# over the stretch of the workload run that the testbench bounds with these
# two FIGURE lines (workload_c's symbols, no register access)
include = ["signoff/demod.toml"]

[power]
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
