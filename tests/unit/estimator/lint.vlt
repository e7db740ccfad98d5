`verilator_config
// Mode constants of the shared package that these units leave unused
lint_off -rule UNUSEDPARAM -file "*/demod_pkg.sv"
