# Release 1.1 on the routed database of 1.0: the netlist patch, placement of
# the new cells with every start cell locked, and incremental routing. The
# database is saved after each step.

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

# Netlist patch, then the gates that it leaves without loads
source eco/apply_patch.tcl
apply_patch $build/patch.tcl
foreach move [spread_clock_loads $cts_cluster] {
  puts "eco: clock of [lindex $move 0] moved from [lindex $move 1] to [lindex $move 2]"
}
set removed [sweep_dead]
global_connect
set new_cells {}
foreach inst $patch_created {
  lappend new_cells [$inst getName]
}
puts "eco: [llength $new_cells] cells added, [llength $removed] removed, [llength $patch_rewired] pins rewired"
foreach cell $removed {
  puts "eco: removed [join $cell { }]"
}
save_stage 1_patch

# Placement. Each new cell starts at the mean place of the cells that it
# connects to, a cell behind another new one once that has a place. Every
# start cell is locked, so that legalisation moves only the new ones.
remove_fillers
set unplaced $new_cells
for {set pass 0} {$pass < 10 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach name $unplaced {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        set box [$neighbour getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $xs]} {
      lappend waiting $name
      continue
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "eco: no place found for $unplaced"
}

source eco/legalize.tcl
legalize_only $new_cells
check_placement -verbose
foreach name $new_cells {
  set inst [$block findInst $name]
  puts "eco: placed $name [[$inst getMaster] getName] [$inst getLocation]"
}
save_stage 2_place

# Incremental route of every net whose pins changed
set touched {}
foreach rewired $patch_rewired {
  lappend touched [lindex $rewired 2]
}
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend touched [$net getName] }
  }
}
set touched [lsort -unique $touched]

# The patch's cells and nets, which alone the repair stage may change
set file [open $build/patch_cells.txt w]
puts $file [join $new_cells "\n"]
close $file
set file [open $build/patch_nets.txt w]
puts $file [join $touched "\n"]
close $file
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
save_stage 3_route

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
source flow/timing_summary.tcl
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
