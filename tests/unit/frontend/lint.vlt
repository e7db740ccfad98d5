`verilator_config
// The shared mode package declares constants that the front end does not use
lint_off -rule UNUSEDPARAM -file "*/demod_pkg.sv"
