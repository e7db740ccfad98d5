# Placement: global placement, scan chains, repair and legalization

source flow/setup.tcl
read_db $build/2_pdn.odb
read_timing
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement with the clock ideal
global_placement -timing_driven -density $place_density

# Chains need the places, so they are stitched now
source flow/scan_stitch.tcl
global_connect

# A buffer on every port that switches, so that no port meets logic directly
buffer_ports

# Repair: slew, capacitance and fan-out (scan_en gets its tree here)
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end
check_setup -verbose -unconstrained_endpoints
source flow/checks.tcl
save_stage 3_place
write_def $build/3_place.def
