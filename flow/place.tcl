# Placement: global placement, scan chains, repair and legalization

source flow/setup.tcl
read_db $build/2_pdn.odb
read_timing
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement with the clock ideal
global_placement -timing_driven -density $place_density

# Revision ties. Each bit's unused tie goes beside the one that drives the
# read mux, so that a metal-only change of the bit is a short wire, and
# repair leaves all of them as they are.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match u_reg_file.u_revision.* [$inst getName]]} continue
  set_dont_touch [get_cells [$inst getName]]
  set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
  regsub {u_(high|low)$} [$inst getName] {} bit
  foreach partner {u_high u_low} {
    set other [$block findInst $bit$partner]
    if {$other ne $inst} { $other setLocation {*}[$inst getLocation] }
  }
}

# Spare clusters go in before the chains, so that their flops are stitched
source flow/spares.tcl

# Chains need the places, so they are stitched now
source flow/scan_stitch.tcl
global_connect

# A buffer on every port that switches, so that no port meets logic directly
buffer_ports

# scan_en tree, planned by location before repair
source flow/scan_enable.tcl
scan_enable_tree

# Repair: slew, capacitance and fan-out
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
