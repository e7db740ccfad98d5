# Repair on the routed layout with extracted parasitics, then fill, and the
# final database and DEF. The global routes underestimate the long nets that
# cross the memory rows between the lanes, so drivers sized on them can come
# out slow or overloaded once routed.

set two_corners 1
set both_modes 1
source flow/setup.tcl
read_db $build/6_route.odb
set ::clock_tree_built 1
read_timing
propagate_clocks
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
source flow/timing_summary.tcl

# Each signal net's pins and the place of their cells, to find what the
# repair changed
set block [ord::get_db_block]
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}

global_route -start_incremental
set_dont_use $dont_use
unset_dont_use $hold_cells
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# scan_en against the routed clocks
# The root delay was set at the clock tree stage on estimated wires. Routing
# can move the latest register clock later and the scan_en tree earlier, so
# the rule is timed again here on the extracted layout, and delay cells are
# added at the root for any shortfall.
source flow/scan_enable.tcl
lassign [scan_enable_rule shift_fast] shortest needed latest
set delay_cells [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match scan_enable_delay_* [$inst getName]]} continue
  $inst getName
}]]
set first [get_pins [lindex $delay_cells 0]/A]
set last [get_pins [lindex $delay_cells end]/X]
set chain [scan_enable_arrivals shift_fast [list $first $last]]
set chain_in [lindex [dict values [dict get $chain $first]] 0 0]
set chain_out [lindex [dict values [dict get $chain $last]] 0 0]
set cell_delay [expr {($chain_out - $chain_in) / [llength $delay_cells]}]
set added 0
if {$shortest <= $needed} {
  set added [expr {int(ceil(($needed - $shortest) / $cell_delay + 1e-6))}]
  set port_buffer [scan_enable_port_buffer]
  set root [[$port_buffer findITerm X] getNet]
  unset_dont_touch [get_nets [$root getName]]
  unset_dont_touch [get_cells [$port_buffer getName]]
  for {set index 0} {$index < $added} {incr index} {
    set name scan_enable_delay_[expr {[llength $delay_cells] + $index}]
    insert_buffer -buffer_cell $scan_enable_delay_cell -net [get_nets [$root getName]] \
      -buffer_name $name -net_name $name
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match scan_enable_delay_* $name] && $name ni $delay_cells} {
      $inst setLocation {*}[$port_buffer getLocation]
    }
  }
  scan_enable_keep
}
puts [format "eco: scan_en shortest insertion at fast %.3f ns, %.3f ns needed (latest register clock %.3f ns), %d delay cells of %.3f ns added at the root" \
  $shortest $needed $latest $added $cell_delay]
detailed_placement

# Rip up the wires of every net whose pins or cells changed
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/eco_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Fill after routing; the fill cells carry only rails
filler_placement $fill_cells
global_connect
check_placement -verbose

# Database and DEF go out before extraction, which drops the router's patches
save_stage 6_final
write_def $build/final.def

extract_parasitics -for_timing
source flow/timing_summary.tcl
lassign [scan_enable_rule shift_fast] shortest needed latest
puts [format "eco: routed scan_en shortest insertion at fast %.3f ns, %.3f ns needed (latest register clock %.3f ns)" \
  $shortest $needed $latest]
if {$shortest <= $needed} {
  error [format "eco: scan_en's shortest insertion %.3f ns at fast does not clear %.3f ns" $shortest $needed]
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
