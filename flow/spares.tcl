# Spare cell clusters for metal-only fixes, placed after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
proc spare_um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }

# Memories and their keep-outs, in um
set memory_boxes {}
set keepout_boxes {}
set slot_width 0.0
foreach {row west east} $memory_rows {
  foreach slot [list $west $east] {
    set inst [$block findInst [lindex $slot 0].u_macro]
    if {$inst eq "NULL"} { error "spares: memory [lindex $slot 0].u_macro not found" }
    set box [$inst getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {spare_um $value}]
    dict lappend memory_boxes $row $corners
    lassign $corners x0 y0 x1 y1
    lappend keepout_boxes [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]
    set slot_width [expr {max($slot_width, $x1 - $x0)}]
  }
}
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {spare_um $value}] core_x0 core_y0 core_x1 core_y1

# Memory rows as their keep-outs span them, south to north
set row_spans {}
dict for {row boxes} $memory_boxes {
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  lappend row_spans [list $row [expr {max($core_y0, $bottom - $keepout)}] [expr {min($core_y1, $top + $keepout)}]]
}
set row_spans [lsort -real -index 1 $row_spans]

# Lanes are the gaps between rows, the spine the gap between the slots
set lanes {}
set below $core_y0
foreach span $row_spans {
  lassign $span row bottom top
  if {$bottom > $below} { lappend lanes [list $below $bottom] }
  set below [expr {max($below, $top)}]
}
if {$below < $core_y1} { lappend lanes [list $below $core_y1] }
set spine_x0 [expr {$core_x0 + $slot_width + $keepout}]
set spine_x1 [expr {$core_x1 - $slot_width - $keepout}]

# Rectangle less a hole, as up to four rectangles
proc spare_subtract {rect hole} {
  lassign $rect x0 y0 x1 y1
  lassign $hole a0 b0 a1 b1
  if {$a0 >= $x1 || $a1 <= $x0 || $b0 >= $y1 || $b1 <= $y0} { return [list $rect] }
  set pieces {}
  if {$a0 > $x0} { lappend pieces [list $x0 $y0 $a0 $y1] }
  if {$a1 < $x1} { lappend pieces [list $a1 $y0 $x1 $y1] }
  set left [expr {max($x0, $a0)}]
  set right [expr {min($x1, $a1)}]
  if {$b0 > $y0} { lappend pieces [list $left $y0 $right $b0] }
  if {$b1 < $y1} { lappend pieces [list $left $b1 $right $y1] }
  return $pieces
}

# Regions: each lane across the core, the spine between the lanes, and the
# pockets that a narrow or short memory leaves in its slot
set regions {}
foreach lane $lanes {
  lassign $lane bottom top
  lappend regions [list $core_x0 $bottom $core_x1 $top]
}
set bottoms [concat $core_y0 [lmap lane $lanes {lindex $lane 1}]]
set tops [concat [lmap lane $lanes {lindex $lane 0}] $core_y1]
foreach bottom $bottoms top $tops {
  if {$top - $bottom > $keepout} { lappend regions [list $spine_x0 $bottom $spine_x1 $top] }
}
foreach span $row_spans {
  lassign $span row bottom top
  foreach slot [list [list $core_x0 $bottom $spine_x0 $top] [list $spine_x1 $bottom $core_x1 $top]] {
    set pieces [list $slot]
    foreach hole $keepout_boxes {
      set pieces [concat {*}[lmap piece $pieces {spare_subtract $piece $hole}]]
    }
    # Slivers along a keep-out hold no cluster
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$x1 - $x0 >= 2 * $keepout && $y1 - $y0 >= 2 * $keepout} { lappend regions $piece }
    }
  }
}

# Cells of a cluster, and tie cells enough for the inputs of each level
set site_width 0.48
set row_height 3.78
set cells [list [list flop0 $spare_flop]]
set inputs {low 0 high 0}
foreach {kind master_name count level} $spare_gates {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spares: master $master_name not found" }
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list $kind$index $master_name]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { dict incr inputs $level }
    }
  }
}
dict incr inputs low
dict incr inputs high
foreach level {low high} kind {tielo tiehi} {
  set ties [expr {int(ceil([dict get $inputs $level] / double($spare_tie_loads)))}]
  for {set index 0} {$index < $ties} {incr index} { lappend cells [list $kind$index sg13g2_$kind] }
}

# Three rows about the grid point: the flop above, and the gates and ties
# shared out by width over the two rows below
proc spare_width {master_name} {
  expr {[[[ord::get_db] findMaster $master_name] getWidth] / double([[ord::get_db_block] getDefUnits])}
}
set lines [list [list [lindex $cells 0]] {} {}]
set line_widths [list [spare_width $spare_flop] 0.0 0.0]
set by_width [lmap cell [lrange $cells 1 end] {list [spare_width [lindex $cell 1]] $cell}]
foreach entry [lsort -real -decreasing -index 0 $by_width] {
  set cell [lindex $entry 1]
  set line [expr {[lindex $line_widths 1] <= [lindex $line_widths 2] ? 1 : 2}]
  lset lines $line [concat [lindex $lines $line] [list $cell]]
  lset line_widths $line [expr {[lindex $line_widths $line] + [spare_width [lindex $cell 1]]}]
}
set offsets {}
set spread 0.0
foreach line $lines width $line_widths dy [list $row_height 0.0 [expr {-$row_height}]] {
  set x [expr {round(-$width / 2 / $site_width) * $site_width}]
  foreach cell $line {
    set cell_width [spare_width [lindex $cell 1]]
    lappend offsets {*}$cell $x $dy
    set spread [expr {max($spread, abs($x + $cell_width / 2) + abs($dy + $row_height / 2))}]
    set x [expr {$x + $cell_width}]
  }
}

# Rows and columns of each region as few as the pitch and the reach allow.
# A cluster's cells lie within the spread of its point, and legalization
# moves them and the registers by up to two rows, so both come off the
# reach. With one row allowed, a register of the routed layout lay 150.1 um
# from its nearest cluster.
set budget [expr {2 * ($spare_reach - $spread - 2 * $row_height)}]
set points {}
foreach region $regions {
  lassign $region x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best ""
  for {set rows [expr {int(ceil($height / $spare_pitch))}]} {$rows <= 20} {incr rows} {
    for {set columns [expr {int(ceil($width / $spare_pitch))}]} {$columns <= 40} {incr columns} {
      if {$width / $columns + $height / $rows > $budget} continue
      if {$best eq "" || $rows * $columns < [lindex $best 0]} { set best [list [expr {$rows * $columns}] $rows $columns] }
      break
    }
  }
  if {$best eq ""} { error "spares: no grid fits region $region" }
  lassign $best - rows columns
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * $width / $columns}]
      set y [expr {$y0 + ($row + 0.5) * $height / $rows}]
      # Snapped to a site and to the bottom of the middle row
      set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
      set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
      lappend points [list $x $y]
    }
  }
}

# Grid rows south to north, columns west to east within a row
set grid {}
set row_index 0
foreach y [lsort -real -unique [lmap point $points {lindex $point 1}]] {
  incr row_index
  set column_index 0
  foreach point [lsort -real -index 0 [lsearch -all -inline -index 1 -real $points $y]] {
    incr column_index
    lappend grid [list spare_${row_index}_$column_index {*}$point]
  }
}

source flow/clock_root.tcl

# Registers with their clock port, from the scan flops placed so far
set scan_masters [dict values $scan_flops]
set registers {}
set ports_of_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  # A clock pin that no clock port drives, or one behind a cell that the
  # walk does not know, gives the flop no region
  if {![dict exists $ports_of_nets $net]} {
    if {[catch {clock_root $net} port]} { set port "" }
    dict set ports_of_nets $net $port
  }
  set port [dict get $ports_of_nets $net]
  if {$port eq ""} continue
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend registers [list [spare_um $x] [spare_um $y] $port $enable]
}
if {[llength $registers] == 0} { error "spares: no clocked scan flops to take a clock from" }

# Clusters
set clock_count {}
set cell_count 0
set cell_area 0.0
foreach point $grid {
  lassign $point prefix px py

  # Cells about the point
  set placed {}
  foreach {name master_name dx dy} $offsets {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    $inst setLocation [expr {round(($px + $dx) * $dbu)}] [expr {round(($py + $dy) * $dbu)}]
    $inst setPlacementStatus PLACED
    dict set placed $name $inst
    incr cell_count
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }

  # Ties: inputs spread evenly over the cluster's own tie cells of each level
  set pins {low {} high {}}
  foreach {kind master_name count level} $spare_gates {
    for {set index 0} {$index < $count} {incr index} {
      foreach iterm [[dict get $placed $kind$index] getITerms] {
        if {[$iterm isInputSignal]} { dict lappend pins $level $iterm }
      }
    }
  }
  set flop [dict get $placed flop0]
  dict lappend pins low [$flop findITerm D]
  dict lappend pins high [$flop findITerm RESET_B]
  foreach level {low high} kind {tielo tiehi} output {L_LO L_HI} {
    set ties [lsort [dict keys [dict filter $placed key $kind*]]]
    set level_pins [dict get $pins $level]
    if {[llength $level_pins] > $spare_tie_loads * [llength $ties]} {
      error "spares: $prefix has [llength $level_pins] $level inputs for [llength $ties] $kind cells"
    }
    set nets {}
    foreach tie $ties {
      set net [odb::dbNet_create $block ${prefix}_${tie}_net]
      [[dict get $placed $tie] findITerm $output] connect $net
      lappend nets $net
    }
    set index 0
    foreach iterm $level_pins {
      $iterm connect [lindex $nets [expr {$index % [llength $nets]}]]
      incr index
    }
    foreach net $nets { $net setDoNotTouch 1 }
  }

  # The flop takes the clock port of most of its eight nearest registers,
  # and the scan_en net of the nearest, which the scan_en tree gathers again
  # later with every other enable pin. The flop is not dont_touch, because
  # the clock tree builder passes over dont_touch sinks.
  set nearest [lrange [lsort -real -index 0 [lmap register $registers {
    list [expr {abs([lindex $register 0] - $px) + abs([lindex $register 1] - $py)}] {*}[lrange $register 2 3]
  }]] 0 7]
  set votes {}
  foreach entry $nearest { dict incr votes [lindex $entry 1] }
  set port [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
  [$flop findITerm CLK] connect [[$block findBTerm $port] getNet]
  [$flop findITerm SCE] connect [lindex $nearest 0 2]
  dict incr clock_count $port

  dict for {name inst} $placed {
    if {$inst ne $flop} { $inst setDoNotTouch 1 }
  }
}

puts [format "spares: %d clusters, %d cells, %.0f um2, flops on %s" [llength $grid] $cell_count $cell_area \
  [join [lmap {port count} $clock_count {format "%s %d" $port $count}] ", "]]
