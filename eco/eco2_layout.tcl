# Release 2.0.1 on the final database of release 2.0: connection edits on
# spare cells and existing gates, then the changed nets alone are routed
# again. No cell is added, removed, moved or resized, and fill stays, so
# there is no sweep, legalization or repair here. The database is saved
# after each step.

set two_corners 1
set both_modes 1
source flow/setup.tcl
set start $::env(FLOW_START)
read_db $start/6_final.odb
set ::clock_tree_built 1
read_timing
propagate_clocks
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/reports
set block [ord::get_db_block]

# The global router follows every edit from here on
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Connection edits. dont_touch is lifted on each cell and net only while its
# pin is moved, and set back after.
source eco/edit_list.tcl
set edits [read_edit_list $::env(ECO_EDITS)]

set touched {}
set created {}
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach edit $edits {
  lassign $edit inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: no cell $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "eco: no pin $inst_name/$pin_name" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend created $net_name
  }
  set old [$iterm getNet]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set held_nets {}
  foreach changed [list $old $net] {
    if {$changed ne "NULL" && [$changed isDoNotTouch]} {
      $changed setDoNotTouch 0
      lappend held_nets $changed
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend touched [$old getName]
  }
  $iterm connect $net
  lappend touched $net_name
  foreach changed $held_nets { $changed setDoNotTouch 1 }
  $inst setDoNotTouch $held_inst
  puts "eco: $inst_name/$pin_name [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
}
set touched [lsort -unique $touched]
puts "eco: [llength $edits] pins moved, [llength $created] nets created, [llength $touched] nets changed"

# Each changed net's loads against Liberty's fanout limit, since no repair
# follows
set max_fanout 8
foreach name $touched {
  set net [$block findNet $name]
  set loads 0
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  puts "eco: net $name drivers $drivers loads $loads"
  if {$loads > $max_fanout} { error "eco: $name has $loads loads, the limit is $max_fanout" }
  if {$drivers != 1} { error "eco: $name has $drivers drivers" }
}

# Every cell where it was, with the same master
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} { error "eco: cell $name was added" }
  if {[dict get $masters_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "eco: cell $name changed"
  }
}
if {[dict size $masters_before] != [llength [$block getInsts]]} { error "eco: cells were removed" }
save_stage 1_edit
set file [open $build/changed_nets.txt w]
puts $file [join $touched "\n"]
close $file

# Routing of the changed nets alone, tie nets that lost a load included, so
# that no old stub stays on a pin that is now used
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $touched] nets to route"

# The changed nets keep to Metal2 to Metal4: the read decode that the change
# taps already runs on Metal4, and Metal5 stays as it is. A lower top layer
# for the detailed router would make every other net's Metal5 wire a
# violation, and it leaves the layers of the global routes where it finds
# room, so the free Metal5 round the change is obstructed while it routes
# (eco/eco2_keepout.py).
set_routing_layers -signal Metal2-Metal4 -clock $clock_layers
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
set_routing_layers -signal $signal_layers -clock $clock_layers
save_stage 2_global_route

source $build/keepout.tcl
puts "eco: [llength $eco2_keepouts] Metal5 obstructions while routing"
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
foreach obstruction $eco2_keepouts { odb::dbObstruction_destroy $obstruction }
check_antennas -report_file $build/reports/antenna.rpt
save_stage 6_final
write_def $build/final.def

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
source flow/timing_summary.tcl
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
