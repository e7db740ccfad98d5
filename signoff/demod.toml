# The whole workload run of the testbench
include = ["signoff/demod_common.toml"]
name = "demod"

# Release 3.0 draws at least 20% less than its base over the whole
# workload: 80% of the 28.7353 mW of run signoff-18 (commit 4ee9cc4)
[[goal]]
figure = "power_mw"
max = 22.98
