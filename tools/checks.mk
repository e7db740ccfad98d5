# Simulator commands of the project's own checks (mk/checks.mk)

# $(call check_sim,FILE_LIST,TOP,OPTIONS) compiles and runs one simulation in
# four states. It exits 1 on $error or a failed assertion.
check_sim = taskset -c $(CHECK_CPUS) poppy sim --threads 2 --build-threads 2 -f $(1) --top $(2) $(3)

# The top-level testbench gives its resets no edge at time zero, so the
# assertions of the RTL see its first clock edge with unknown state. Its RTL
# runs therefore start from zero, as in its own simulator. The reset check and
# the netlist runs start from unknown values.
CHECK_SIM_FROM_ZERO := --x-initial 0 -initreg 0

# The kit's cell models with their specify blocks left out
CHECK_SIM_NETLIST := -nospecify
