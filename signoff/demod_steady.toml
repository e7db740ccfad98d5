# Steady mode C reception: the sign-off of signoff/demod.toml, with the power
# taken over the stretch of the workload run that the testbench bounds with
# these two FIGURE lines (workload_c's symbols, no register access)
include = ["signoff/demod_common.toml"]
name = "demod_steady"

[power]
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# Release 3.0 draws at least 20% less than its base in steady reception:
# 80% of the 33.7643 mW of run signoff-18 (commit 4ee9cc4)
[[goal]]
figure = "power_mw"
max = 27.01
