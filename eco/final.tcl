# Repair of the routed ECO with extracted parasitics, antennas, fill, and the
# final database and DEF. Repair may add and resize cells; only those move
# when they are legalised, with every other cell locked.

set two_corners 1
set both_modes 1
source flow/setup.tcl
read_db $build/3_route.odb
set ::clock_tree_built 1
read_timing
propagate_clocks
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
source flow/timing_summary.tcl
set block [ord::get_db_block]

# Each net's pins and the place and size of their cells, to find what the
# repair changed
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_signature $net]
}
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair acts on the patch alone: every other cell and net is held, so that
# the start layout keeps its cells, sizes and wires. Without this the repair
# took two endpoints of 1.0 that meet hold by 0.085 ns in this timer from
# under its 0.1 ns margin, with 63 buffers and 36 resized cells.
set patch_cells [lsort [split [string trim [read [open $build/patch_cells.txt]]] "\n"]]
set patch_nets [split [string trim [read [open $build/patch_nets.txt]]] "\n"]
set held_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact -sorted $patch_cells [$inst getName]] < 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[lsearch -exact -sorted $patch_nets [$net getName]] < 0 && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

global_route -start_incremental
set_dont_use $dont_use
unset_dont_use $hold_cells
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Legalise the new and resized cells alone
set added 0
set resized 0
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
    lappend movable $name
    puts "eco: repair added $name [[$inst getMaster] getName]"
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
    lappend movable $name
    puts "eco: repair resized $name [dict get $masters_before $name] to [[$inst getMaster] getName]"
  }
}
source eco/legalize.tcl
legalize_only $movable
puts "eco: repair added $added cells and resized $resized"

# Rip up the wires of every net whose pins or cells changed
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/final_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# The router cures antennas as it goes; any left stop the stage
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  error "eco: $antenna_nets nets break the antenna rule"
}

# Fill after routing; the fill cells carry only rails
filler_placement $fill_cells
global_connect
check_placement -verbose

# Database and DEF go out before extraction, which drops the router's patches
save_stage 6_final
write_def $build/final.def

extract_parasitics -for_timing
source flow/timing_summary.tcl
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
