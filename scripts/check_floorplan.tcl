# Floorplan and scan targets of a placed layout: utilization, keep-outs,
# pin sides, memory orientation, chains and routing layers

source flow/settings.tcl
foreach view $lefs { read_lef $view }
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}
proc fault {text} { lappend ::faults $text }
proc um {value} { expr {$value / $::dbu} }

# Targets that the settings must keep
if {$utilization != 0.54} { fault "starting utilization is set to $utilization, not 0.54" }
if {$aspect != 1.6} { fault "aspect is set to $aspect, not 1.6" }
if {abs(double([$core dx]) / [$core dy] - $aspect) > 0.01} { fault "core is [um [$core dx]] x [um [$core dy]] um, not $aspect:1" }

# The frozen outline: die and core exactly as the settings give them
set want_die [list 0 0 [expr {round(($core_width + 2 * $margin_x) * $dbu)}] [expr {round(($core_height + 2 * $margin_y) * $dbu)}]]
set want_core [list [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}] \
  [expr {round(($margin_x + $core_width) * $dbu)}] [expr {round(($margin_y + $core_height) * $dbu)}]]
set have_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set have_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
if {$have_die ne $want_die} {
  fault "die is [join [lmap v $have_die {um $v}] {, }] um, the setting gives [join [lmap v $want_die {um $v}] {, }] um"
}
if {$have_core ne $want_core} {
  fault "core is [join [lmap v $have_core {um $v}] {, }] um, the setting gives [join [lmap v $want_core {um $v}] {, }] um"
}
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# Memories: each in its row and slot, turned so its pins face a lane
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set memories [$inst getName] $inst }
}
set rows_south_to_north {}
set expected 0
foreach {row west east} $memory_rows {
  foreach slot [list $west $east] side {west east} {
    lassign $slot name anchor orient
    incr expected
    set key $name.u_macro
    if {![dict exists $memories $key]} { fault "memory $key is missing"; continue }
    set inst [dict get $memories $key]
    set box [$inst getBBox]
    set want [dict get {R0 R0 MX MX} $orient]
    if {[$inst getOrient] ne $want} { fault "$key is [$inst getOrient], planned $want" }
    if {$side eq "west" && [$box xMax] > [$die xCenter]} { fault "$key is not in the west slot" }
    if {$side eq "east" && [$box xMin] < [$die xCenter]} { fault "$key is not in the east slot" }
    if {$anchor eq "edge" && $side eq "west" && [$box xMin] != [$core xMin]} { fault "$key is not flush with the west edge" }
    if {$anchor eq "edge" && $side eq "east" && [$box xMax] != [$core xMax]} { fault "$key is not flush with the east edge" }
    dict set rows_south_to_north $row [list [$box yMin] [$box yMax]]
  }
}
if {[dict size $memories] != $expected} { fault "[dict size $memories] memories placed, $expected planned" }
if {[dict exists $rows_south_to_north R1] && [lindex [dict get $rows_south_to_north R1] 1] != [$core yMax]} { fault "row R1 is not on the north edge" }
if {[dict exists $rows_south_to_north R4] && [lindex [dict get $rows_south_to_north R4] 0] != [$core yMin]} { fault "row R4 is not on the south edge" }

# Lanes: A between R2 and R1, B between R4 and R3
set lane_a [list [lindex [dict get $rows_south_to_north R2] 1] [lindex [dict get $rows_south_to_north R1] 0]]
set lane_b [list [lindex [dict get $rows_south_to_north R4] 1] [lindex [dict get $rows_south_to_north R3] 0]]
set slot_width 0
dict for {name inst} $memories { set slot_width [expr {max($slot_width, [[$inst getMaster] getWidth])}] }
set spine [list [expr {[$core xMin] + $slot_width}] [expr {[$core xMax] - $slot_width}]]

# Keep-outs: no cell inside a memory's margin
set margin [expr {round($keepout * $dbu)}]
set keepouts {}
dict for {name inst} $memories {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set cell_area 0.0
set lane_area [dict create A 0.0 B 0.0 spine 0.0]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  # Fill of a routed layout carries only rails
  if {[$master getName] in $fill_cells} continue
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  set cell_area [expr {$cell_area + $area}]
  foreach k $keepouts {
    lassign $k x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { incr intruders; break }
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= [lindex $lane_a 0] && $y < [lindex $lane_a 1]} {
    dict set lane_area A [expr {[dict get $lane_area A] + $area}]
  } elseif {$y >= [lindex $lane_b 0] && $y < [lindex $lane_b 1]} {
    dict set lane_area B [expr {[dict get $lane_area B] + $area}]
  } else {
    dict set lane_area spine [expr {[dict get $lane_area spine] + $area}]
  }
}
if {$intruders && $::env(FLOW_CHECK_STAGE) ne "floorplan"} { fault "$intruders cells lie inside memory keep-outs" }

# Utilization: cell area over the core less memories and keep-outs, with
# the free area split into lane A, lane B and the rest (spine and pockets)
proc free_area {x0 y0 x1 y1} {
  global keepouts
  set rects [list]
  foreach k $keepouts {
    lassign $k a b c d
    set a [expr {max($a, $x0)}]; set b [expr {max($b, $y0)}]; set c [expr {min($c, $x1)}]; set d [expr {min($d, $y1)}]
    if {$a < $c && $b < $d} { lappend rects [list $a $b $c $d] }
  }
  set xs [lsort -integer -unique [concat $x0 $x1 {*}[lmap r $rects {list [lindex $r 0] [lindex $r 2]}]]]
  set ys [lsort -integer -unique [concat $y0 $y1 {*}[lmap r $rects {list [lindex $r 1] [lindex $r 3]}]]]
  set blocked 0.0
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      foreach r $rects {
        lassign $r a b c d
        if {$xa >= $a && $xb <= $c && $ya >= $b && $yb <= $d} { set blocked [expr {$blocked + double($xb - $xa) * ($yb - $ya)}]; break }
      }
    }
  }
  expr {(double($x1 - $x0) * ($y1 - $y0) - $blocked) / ($::dbu * $::dbu)}
}
set free_total [free_area [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set free_a [free_area [$core xMin] [lindex $lane_a 0] [$core xMax] [lindex $lane_a 1]]
set free_b [free_area [$core xMin] [lindex $lane_b 0] [$core xMax] [lindex $lane_b 1]]
set used [expr {$cell_area / $free_total}]
# At the floorplan the cells are the scan netlist alone, and their share
# of the free area is what the outline was solved for. After placement the
# taps, tie cells, trees and repair buffers come on top.
# The floorplan has no grid, placement or chains yet, so its check ends here.
proc verdict {} {
  if {[llength $::faults]} {
    foreach text $::faults { puts "FAIL: $text" }
    puts "check_floorplan: [llength $::faults] faults"
    exit 1
  }
  puts "check_floorplan: passed"
  exit 0
}
if {$::env(FLOW_CHECK_STAGE) eq "floorplan"} {
  puts [format "utilization at the floorplan: %.1f%% against %.0f%%" [expr {100 * $used}] [expr {100 * $utilization}]]
  if {abs($used - $utilization) > 0.02} {
    fault [format "utilization at the floorplan is %.1f%%, more than 2 points from %.0f%%" [expr {100 * $used}] [expr {100 * $utilization}]]
  }
  verdict
}
puts [format "utilization: %.1f%% overall, lane A %.1f%%, lane B %.1f%%, spine and pockets %.1f%%" \
  [expr {100 * $used}] [expr {100 * [dict get $lane_area A] / $free_a}] [expr {100 * [dict get $lane_area B] / $free_b}] \
  [expr {100 * [dict get $lane_area spine] / ($free_total - $free_a - $free_b)}]]
if {$used < 0.50 || $used > 0.62} {
  fault [format "placed utilization %.1f%% is outside 50%% to 62%%" [expr {100 * $used}]]
}

# Pins by edge
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { return $box } }
  return ""
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $bterm]
  if {$box eq ""} { fault "pin $name is not placed"; continue }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch -glob -- $name {
    smp_*  { set ok [expr {[$box xMin] == [$die xMin] && $y > [lindex $lane_b 0] && $y < [lindex $lane_b 1]}]; set where "west in lane B" }
    car_*  { set ok [expr {[$box xMax] == [$die xMax] && $y > [lindex $lane_a 0] && $y < [lindex $lane_a 1]}]; set where "east in lane A" }
    host_* { set ok [expr {[$box yMax] == [$die yMax] && $x > [lindex $spine 0] && $x < [lindex $spine 1]}]; set where "north at the spine" }
    default { set ok [expr {[$box yMin] == [$die yMin] && $x > [lindex $spine 0] && $x < [lindex $spine 1]}]; set where "south at the spine" }
  }
  if {!$ok} { fault "pin $name is not $where" }
  set layer [[$box getTechLayer] getName]
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { fault "pin $name is on $layer" }
}

# Routing layers: signals at most on Metal5, supplies on TopMetal1, nothing on TopMetal2
lassign [split $signal_layers -] low high
foreach layer [list $low $high {*}[split $clock_layers -]] {
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} { fault "routing layer $layer is outside Metal1 to Metal5" }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} { fault "[$net getName] has a wire on TopMetal2"; break }
    }
  }
}
# Block grid: Metal1 rails and TopMetal1 straps, each strap a pin from the
# south edge to the north edge, and a Metal5 grid over every memory
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} { fault "no $supply pin"; continue }
  set pin_straps 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} { fault "$supply has a pin on [[$box getTechLayer] getName]"; break }
      if {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} { incr pin_straps }
    }
  }
  set straps 0
  set memory_straps {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] eq "NULL"} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "TopMetal1" && [$wire getDY] > [$wire getDX]} { incr straps }
      if {$layer ne "Metal5"} continue
      dict for {name inst} $memories {
        set box [$inst getBBox]
        if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
          dict incr memory_straps $name
        }
      }
    }
  }
  if {$straps == 0} { fault "$supply has no TopMetal1 straps" }
  if {$pin_straps != $straps} { fault "$supply has $straps TopMetal1 straps but $pin_straps pins from edge to edge" }
  dict for {name inst} $memories {
    if {![dict exists $memory_straps $name]} { fault "$name has no $supply strap on Metal5" }
  }
  puts "grid: $supply has $straps TopMetal1 straps, each a pin from edge to edge, and Metal5 straps over [dict size $memory_straps] memories"
}

# Chains: from each scan_in through scan inputs to its scan_out, followed
# through the buffers, inverters and delay cells that repair put on a link
source tests/checks/scan_chains.tcl
set on_chain {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {[catch {walk_chain $block $chain} walked]} {
    fault $walked
    continue
  }
  set flops {}
  foreach stage [lindex $walked 0] {
    if {[dict exists $on_chain [$stage getName]]} { fault "chain $chain meets [$stage getName] a second time" }
    dict set on_chain [$stage getName] $chain
    if {[[$stage getMaster] getName] ne $lockup_latch} { lappend flops $stage }
  }
  lappend lengths [llength $flops]
  set last [[lindex $flops end] getName]
  if {[string match "*.meta*" $last]} { fault "chain $chain ends on the synchronizer stage $last" }
}
set flops 0
foreach inst [$block getInsts] { if {[[$inst getMaster] getName] in $scan_masters} { incr flops } }
set stitched [llength [lsearch -all -inline -not -exact [lmap name [dict keys $on_chain] {expr {[[[$block findInst $name] getMaster] getName] in $scan_masters}}] 0]]
if {$stitched != $flops} { fault "[expr {$flops - $stitched}] of $flops scan flops are on no chain" }
if {[llength $lengths] == $scan_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 + $scan_chains} {
  fault "chains are unbalanced: $lengths"
}
puts "chains: $lengths"

verdict
