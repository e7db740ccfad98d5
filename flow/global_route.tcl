# Global route, timing repair on its wires, and antenna repair

set two_corners 1
set both_modes 1
source flow/setup.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_timing
propagate_clocks
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/reports

# Metal2 is kept light because detailed routing slows most where it crowds
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
source flow/timing_summary.tcl

# Repair on the global routes, at both corners
global_route -start_incremental
repair_design -cap_margin $cap_margin -slew_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# Antennas, with a margin below the rule's ratio
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
check_antennas
save_stage 5_1_global_route

estimate_parasitics -global_routing
source flow/timing_summary.tcl
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
