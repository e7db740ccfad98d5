`verilator_config
// The shared mode package declares constants that these units do not use
lint_off -rule UNUSEDPARAM -file "*/demod_pkg.sv"
