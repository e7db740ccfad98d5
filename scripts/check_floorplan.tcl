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
set spare_area 0.0
set spare_cells 0
set lane_area [dict create A 0.0 B 0.0 spine 0.0]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  # Fill of a routed layout carries only rails
  if {[$master getName] in $fill_cells} continue
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  foreach k $keepouts {
    lassign $k x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { incr intruders; break }
  }
  # Spares are counted apart, so that utilization compares with the
  # layouts that had none
  if {[regexp {^spare_\d+_\d+_} [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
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
  # The outline was sized for the netlist of release 2.0. Clock gating took
  # the hold multiplexers out of release 3.0's, so it may come out lower.
  if {$used > $utilization + 0.02 || $used < $utilization - 0.06} {
    fault [format "utilization at the floorplan is %.1f%%, outside 6 points below to 2 points above %.0f%%" [expr {100 * $used}] [expr {100 * $utilization}]]
  }
  verdict
}
puts [format "utilization: %.1f%% overall, lane A %.1f%%, lane B %.1f%%, spine and pockets %.1f%%" \
  [expr {100 * $used}] [expr {100 * [dict get $lane_area A] / $free_a}] [expr {100 * [dict get $lane_area B] / $free_b}] \
  [expr {100 * [dict get $lane_area spine] / ($free_total - $free_a - $free_b)}]]
if {$used < 0.50 || $used > 0.62} {
  fault [format "placed utilization %.1f%% is outside 50%% to 62%%" [expr {100 * $used}]]
}
puts [format "spares: %d cells, %.0f um2, %.2f%% of the core less memories and keep-outs" \
  $spare_cells $spare_area [expr {100 * $spare_area / $free_total}]]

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
  if {[string match "spare_*" $last]} { fault "chain $chain ends on the spare flop $last" }
}
set flops 0
foreach inst [$block getInsts] { if {[[$inst getMaster] getName] in $scan_masters} { incr flops } }
set stitched [llength [lsearch -all -inline -not -exact [lmap name [dict keys $on_chain] {expr {[[[$block findInst $name] getMaster] getName] in $scan_masters}}] 0]]
if {$stitched != $flops} { fault "[expr {$flops - $stitched}] of $flops scan flops are on no chain" }
if {[llength $lengths] == $scan_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 + $scan_chains} {
  fault "chains are unbalanced: $lengths"
}
puts "chains: $lengths"

# Spare clusters: contents, ties, open outputs and the flop, each by the
# names that the insertion gives (spare_ROW_COLUMN_KIND<n>)
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_([a-z]+)(\d+)$} [$inst getName] - prefix kind]} {
    dict lappend clusters $prefix $inst
  }
}
if {[dict size $clusters] == 0} { fault "no spare clusters" }

# Spare cells that a metal-only change has used, from its edit list
# (SPARES_USED): each must have left its ties, and its cluster is no longer
# whole, so it counts for no register's reach. Registers around a used
# cluster then reach the next whole one, about a grid step further, so such
# a layout is held to one and a half times the reach.
set used {}
set reach_limit $spare_reach
if {[info exists ::env(SPARES_USED)]} {
  set source [open $::env(SPARES_USED)]
  foreach line [split [read $source] \n] {
    set name [lindex [string trim $line] 0]
    if {[regexp {^spare_\d+_\d+_[a-z]+\d+$} $name]} { dict set used $name 1 }
  }
  close $source
  if {[dict size $used] == 0} { fault "no spare cell in $::env(SPARES_USED)" }
  set reach_limit [expr {1.5 * $spare_reach}]
}

# Inputs of each tie level in a cluster, and so the tie cells it needs
set tie_inputs {low 1 high 1}
foreach {kind master_name count level} $spare_gates {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { fault "spare master $master_name is not in the libraries"; continue }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { dict incr tie_inputs $level [expr {$count}] }
  }
}
set wanted [dict create $spare_flop 1]
foreach {kind master_name count level} $spare_gates { dict incr wanted $master_name $count }

# Port behind a pin's net, through buffers, inverters, delay cells and clock
# gates, or empty where a tie or nothing drives it
proc source_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
proc tie_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { return [$other getInst] }
  }
  return ""
}
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

set whole {}
set spare_faults [llength $faults]
dict for {prefix insts} $clusters {
  set have {}
  set ties {sg13g2_tiehi 0 sg13g2_tielo 0}
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[dict exists $ties $master]} { dict incr ties $master; continue }
    dict incr have $master
  }
  set complete 1
  dict for {master count} $wanted {
    set found [expr {[dict exists $have $master] ? [dict get $have $master] : 0}]
    if {$found != $count} { fault "$prefix has $found $master, planned $count"; set complete 0 }
  }
  foreach master [dict keys $have] {
    if {![dict exists $wanted $master]} { fault "$prefix holds a $master, which is not a spare kind"; set complete 0 }
  }
  foreach {master level} {sg13g2_tielo low sg13g2_tiehi high} {
    set need [expr {int(ceil([dict get $tie_inputs $level] / double($spare_tie_loads)))}]
    if {[dict get $ties $master] < $need} { fault "$prefix has [dict get $ties $master] $master, needs $need"; set complete 0 }
  }

  set cluster_used {}
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[dict exists $used [$inst getName]]} {
      lappend cluster_used [$inst getName]
      set complete 0
      set tied 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCD SCE} && [tie_of $iterm] eq ""} { set tied 0 }
      }
      if {$tied} { fault "[$inst getName] is listed as used but all its inputs are still tied" }
      continue
    }
    # Ties: loads within the limit, and each one in the cluster
    if {[string match sg13g2_tie* $master]} {
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set net [$output getNet]
      set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {$loads > $spare_tie_loads} { fault "[$inst getName] drives $loads loads, more than $spare_tie_loads" }
      continue
    }
    if {$master eq $spare_flop} {
      set clock [source_port [[$inst findITerm CLK] getNet]]
      if {$clock ni {core_clk reg_clk}} { fault "[$inst getName]/CLK is not on a clock net" }
      if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} { fault "[$inst getName]/SCE does not reach scan_en" }
      if {![dict exists $on_chain [$inst getName]]} { fault "[$inst getName] is on no chain" }
      foreach pin {D RESET_B} level {sg13g2_tielo sg13g2_tiehi} {
        set tie [tie_of [$inst findITerm $pin]]
        if {$tie eq "" || [[$tie getMaster] getName] ne $level || ![string match ${prefix}_* [$tie getName]]} {
          fault "[$inst getName]/$pin is not tied by a $level of its cluster"
          set complete 0
        }
      }
      continue
    }
    # Gates: inputs on the cluster's ties, outputs open
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set tie [tie_of $iterm]
        if {$tie eq "" || ![string match ${prefix}_* [$tie getName]]} {
          fault "[pin_name $iterm] is not tied by its own cluster"
          set complete 0
        }
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { fault "[pin_name $iterm] is not open" }
      }
    }
  }
  if {$complete} { dict set whole $prefix $insts }
  if {[llength $cluster_used]} { puts "spares: $prefix used: [join [lsort $cluster_used] {, }]" }
}
foreach name [dict keys $used] {
  if {[$block findInst $name] eq "NULL"} { fault "used spare $name is not in the layout" }
}

# Reach: every register but the spares within spare_reach of every cell of
# some whole cluster. The farthest cell of a cluster is found from the
# largest of x + y, x - y, -x + y and -x - y over its cell centres.
proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set reaches {}
set buckets {}
dict for {prefix insts} $whole {
  set extremes {-1e9 -1e9 -1e9 -1e9}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set index 0
    foreach sx {1 1 -1 -1} sy {1 -1 1 -1} {
      lset extremes $index [expr {max([lindex $extremes $index], -$sx * $x - $sy * $y)}]
      incr index
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set reaches $prefix $extremes
  set key "[expr {int($sum_x / [llength $insts] / $spare_reach)}],[expr {int($sum_y / [llength $insts] / $spare_reach)}]"
  dict lappend buckets $key $prefix
}
proc cluster_distance {extremes x y} {
  lassign $extremes a b c d
  expr {max($x + $y + $a, $x - $y + $b, -$x + $y + $c, -$x - $y + $d)}
}
set registers 0
set farthest 0.0
set far {}
set beyond_reach 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $scan_masters && $master ne $lockup_latch} continue
  if {[string match spare_* [$inst getName]]} continue
  incr registers
  lassign [centre $inst] x y
  set bx [expr {int($x / $spare_reach)}]
  set by [expr {int($y / $spare_reach)}]
  set best ""
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {![dict exists $buckets [expr {$bx + $dx}],[expr {$by + $dy}]]} continue
      foreach prefix [dict get $buckets [expr {$bx + $dx}],[expr {$by + $dy}]] {
        set distance [cluster_distance [dict get $reaches $prefix] $x $y]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $prefix] }
      }
    }
  }
  if {$best ne "" && [lindex $best 0] <= $spare_reach} {
    set farthest [expr {max($farthest, [lindex $best 0])}]
    continue
  }
  # Beyond the neighbouring buckets every whole cluster is measured
  dict for {prefix extremes} $reaches {
    set distance [cluster_distance $extremes $x $y]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $prefix] }
  }
  if {$best eq ""} { set best {Inf {}} }
  if {[lindex $best 0] <= $reach_limit} {
    set farthest [expr {max($farthest, [lindex $best 0])}]
    incr beyond_reach
    continue
  }
  lappend far [list [$inst getName] {*}$best]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $far] 0 9] {
  lassign $entry name distance prefix
  if {$prefix eq ""} {
    fault "register $name has no whole spare cluster"
  } else {
    fault [format "register %s lies %.1f um from the nearest whole spare cluster %s, more than %.0f um" $name $distance $prefix $reach_limit]
  }
}
if {[llength $far] > 10} { fault "[llength $far] registers in all lie more than $reach_limit um from a whole spare cluster" }
if {[dict size $used]} {
  puts [format "spares: %d cells used, %d registers beyond %.0f um and within %.0f um of a whole cluster" \
    [dict size $used] $beyond_reach $spare_reach $reach_limit]
}
puts [format "spares: %d clusters, %d whole, %d registers, farthest within reach %.1f um, %d beyond %.0f um, %d faults" \
  [dict size $clusters] [dict size $whole] $registers $farthest [llength $far] $reach_limit [expr {[llength $faults] - $spare_faults}]]

verdict
