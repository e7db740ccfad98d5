# Detailed route

set two_corners 1
set both_modes 1
source flow/setup.tcl
read_db $build/5_1_global_route.odb
set ::clock_tree_built 1
read_timing
propagate_clocks
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/reports

# Guides from the same global route as the stage before
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/congestion_final.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# The database goes out before extraction, which drops the router's patches
save_stage 6_route

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
source flow/timing_summary.tcl
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
