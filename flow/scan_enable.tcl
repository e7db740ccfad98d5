# scan_en tree by location, and the delay at its root

# Groups of at most fanout nodes by recursive bisection across the longer side
proc scan_enable_partition {nodes groups fanout} {
  if {$groups == 1} { return [list $nodes] }
  set xs [lmap node $nodes { lindex $node 0 }]
  set ys [lmap node $nodes { lindex $node 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set nodes [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $nodes]
  set count [llength $nodes]
  set left [expr {$groups / 2}]
  set right [expr {$groups - $left}]
  set split [expr {round($count * $left / double($groups))}]
  set split [expr {min($fanout * $left, max($count - $fanout * $right, $split))}]
  concat [scan_enable_partition [lrange $nodes 0 $split-1] $left $fanout] \
    [scan_enable_partition [lrange $nodes $split end] $right $fanout]
}

# A tree cell with its output net, centred on x y, sized for the load that
# its pins and a star of wires to them would give
proc scan_enable_buffer {name x y loads wire} {
  global scan_enable_buffers
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set load [expr {0.006 * $loads + 0.00017 * $wire / double($dbu)}]
  foreach {cell limit} $scan_enable_buffers {
    if {$load <= $limit} break
  }
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  return $inst
}

# Members of a net, each a list {x y input}. A member beyond reach of the
# driver gets a chain of repeaters, no link of it longer than step, so that
# no net of the tree gives repair a long wire to split.
proc scan_enable_hook {net x y members} {
  global scan_enable_reach scan_enable_step scan_enable_repeaters
  foreach member $members {
    lassign $member member_x member_y input
    set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
    if {$distance > $scan_enable_reach} {
      set links [expr {int(ceil(($distance - $scan_enable_reach) / double($scan_enable_step)))}]
      set next $input
      for {set link $links} {$link >= 1} {incr link -1} {
        set along [expr {($scan_enable_reach + ($link - 1) * ($distance - $scan_enable_reach) / double($links)) / $distance}]
        set name scan_enable_repeater_$scan_enable_repeaters
        incr scan_enable_repeaters
        set span [expr {($distance - $scan_enable_reach) / double($links)}]
        set repeater [scan_enable_buffer $name [expr {$x + $along * ($member_x - $x)}] \
          [expr {$y + $along * ($member_y - $y)}] 1 $span]
        $next connect [[$repeater findITerm X] getNet]
        set next [$repeater findITerm A]
      }
      set input $next
    }
    $input connect $net
  }
}

# Tree from the port buffer to every SCE pin, before repair
proc scan_enable_tree {} {
  global scan_enable_fanout scan_enable_reach scan_enable_step \
    scan_enable_repeaters max_wire_length
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set scan_enable_reach [expr {0.4 * $max_wire_length * $dbu}]
  set scan_enable_step [expr {0.8 * $max_wire_length * $dbu}]
  set scan_enable_repeaters 0

  # Sinks, behind whatever buffers timing-driven placement left on scan_en
  set port [$block findBTerm scan_en]
  set port_net [$port getNet]
  set sinks {}
  set buffers {}
  set pending [list $port_net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet] $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
      } elseif {$inverted} {
        error "scan enable: [$inst getName] takes scan_en inverted"
      } else {
        lappend sinks $iterm
      }
    }
  }
  set nodes {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    lappend nodes [list $x $y $iterm]
  }
  foreach inst $buffers {
    set output [$inst findITerm X]
    if {$output eq "NULL"} { set output [$inst findITerm Y] }
    set net [$output getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "scan enable: [llength $sinks] sinks, [llength $buffers] placement buffers and inverters removed"

  # Levels up from the sinks, each node a buffer at the centre of its group
  set level 0
  while {[llength $nodes] > $scan_enable_fanout} {
    incr level
    set groups [expr {int(ceil([llength $nodes] / double($scan_enable_fanout)))}]
    set next {}
    set index 0
    foreach group [scan_enable_partition $nodes $groups $scan_enable_fanout] {
      set xs [lmap node $group { lindex $node 0 }]
      set ys [lmap node $group { lindex $node 1 }]
      set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
      set wire 0
      foreach node $group {
        set wire [expr {$wire + min($scan_enable_reach, abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y))}]
      }
      set buffer [scan_enable_buffer scan_enable_level${level}_$index $x $y [llength $group] $wire]
      scan_enable_hook [[$buffer findITerm X] getNet] $x $y $group
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
    }
    puts "scan enable: level $level, $groups buffers"
    set nodes $next
  }
  # Port buffer
  # buffer_ports skips scan_en, which func holds by case analysis, so the
  # buffer is made here and kept at the pin.
  set pin_box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax])}]
  set wire 0
  foreach node $nodes {
    set wire [expr {$wire + min($scan_enable_reach, abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y))}]
  }
  set port_buffer [scan_enable_buffer scan_enable_port $x $y [llength $nodes] $wire]
  [$port_buffer findITerm A] connect $port_net
  scan_enable_hook [[$port_buffer findITerm X] getNet] $x $y $nodes
  puts "scan enable: $level levels of groups, $scan_enable_repeaters repeaters"

  # Repair leaves the tree as built
  set_dont_touch [get_nets scan_en]
  scan_enable_keep
  global_connect
}

# Every cell of the tree and its output net kept from repair
proc scan_enable_keep {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match scan_enable_* [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
  }
}

# The port buffer, which scan_en drives alone
proc scan_enable_port_buffer {} {
  foreach iterm [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getInst] }
  }
  error "scan enable: no port buffer on scan_en"
}

# Per-scene arrivals of pins, parsed from the timer's own report, as
# {pin {clock {early late}}} with the earlier and later of the two edges
proc scan_enable_arrivals {scene pins} {
  set found {}
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    foreach line [split $text \n] {
      if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} continue
      set early [lsearch -all -inline -not [list $rise_early $fall_early] ---]
      set late [lsearch -all -inline -not [list $rise_late $fall_late] ---]
      if {![llength $early]} continue
      dict set found $pin $clock [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
  }
  return $found
}

# Register clock pins of both clocks, memories left out
proc scan_enable_register_clocks {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] isBlock]} continue
    lappend pins $pin
  }
  return $pins
}

# Insertion from the port to the sinks in a scene, min and max over every
# sink and both clocks, and the worst slew at a tree pin in any scene
proc scan_enable_insertion {scene} {
  set block [ord::get_db_block]
  set sinks {}
  set tree_pins {}
  foreach net [$block getNets] {
    if {![string match scan_enable_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend tree_pins $name
      if {![string match scan_enable_* [[$iterm getInst] getName]]} { lappend sinks [get_pins $name] }
    }
  }
  set port [dict get [scan_enable_arrivals $scene [get_ports scan_en]] [get_ports scan_en]]
  set shortest ""
  set longest ""
  dict for {pin clocks} [scan_enable_arrivals $scene $sinks] {
    dict for {clock times} $clocks {
      lassign [dict get $port $clock] port_early port_late
      set early [expr {[lindex $times 0] - $port_early}]
      set late [expr {[lindex $times 1] - $port_late}]
      if {$shortest eq "" || $early < $shortest} { set shortest $early }
      if {$longest eq "" || $late > $longest} { set longest $late }
    }
  }
  set slew 0.0
  foreach name $tree_pins {
    set slew [expr {max($slew, [get_property [get_pins $name] slew_max])}]
  }
  list $shortest $longest $slew [llength $sinks]
}

# The rule in a scene, as {shortest insertion, insertion needed, latest
# register clock}
proc scan_enable_rule {scene} {
  global scan_enable_hold scan_enable_margin
  set latest 0.0
  dict for {pin clocks} [scan_enable_arrivals $scene [scan_enable_register_clocks]] {
    dict for {clock times} $clocks { set latest [expr {max($latest, [lindex $times 1])}] }
  }
  # 0.05 ns is the hold uncertainty of both modes' constraints
  set needed [expr {$latest + $scan_enable_hold + 0.05 + $scan_enable_margin}]
  lassign [scan_enable_insertion $scene] shortest
  list $shortest $needed $latest
}

# Delay at the root, after the clock trees are balanced and before hold repair.
# At the fast corner the earliest scan_en edge at a sink must come after the
# latest register clock edge by the SCE hold time, the hold uncertainty and a
# margin, even with the edge leaving the tester at the clock port's time.
proc scan_enable_root_delay {} {
  global scan_enable_delay_cell scan_enable_delay_limit
  set block [ord::get_db_block]
  lassign [scan_enable_rule shift_fast] shortest needed latest

  # Delay cells go in series between the port buffer and the tree
  set port_buffer [scan_enable_port_buffer]
  set root [[$port_buffer findITerm X] getNet]
  unset_dont_touch [get_nets [$root getName]]
  unset_dont_touch [get_cells [$port_buffer getName]]
  set added 0
  set root_delay $shortest
  while {$shortest <= $needed} {
    if {$added >= $scan_enable_delay_limit} {
      error [format "scan enable: %d delay cells at the root leave %.3f ns at fast, %.3f ns needed" $added $shortest $needed]
    }
    insert_buffer -buffer_cell $scan_enable_delay_cell -net [get_nets [$root getName]] \
      -buffer_name scan_enable_delay_$added -net_name scan_enable_delay_$added
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} { [$iterm getInst] setLocation {*}[$port_buffer getLocation] }
    }
    detailed_placement
    estimate_parasitics -placement
    incr added
    lassign [scan_enable_insertion shift_fast] shortest
  }
  set root_delay [expr {$shortest - $root_delay}]
  scan_enable_keep

  # Levels and buffers, port buffer and delay cells included
  set levels 0
  set buffers 0
  set pending [list [list [$block findNet scan_en] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    set levels [expr {max($levels, $depth)}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![string match scan_enable_* [[$iterm getInst] getName]]} continue
      incr buffers
      lappend pending [list [[[$iterm getInst] findITerm X] getNet] [expr {$depth + 1}]]
    }
  }

  lassign [scan_enable_insertion shift_fast] fast_shortest fast_longest slew
  lassign [scan_enable_insertion shift_slow] slow_shortest slow_longest
  puts [format "scan enable: %d levels, %d buffers, insertion fast %.2f-%.2f ns, slow %.2f-%.2f ns, worst slew %.2f ns, latest register clock at fast %.2f ns, root delay %.2f ns in %d cells" \
    $levels $buffers $fast_shortest $fast_longest $slow_shortest $slow_longest \
    $slew $latest $root_delay $added]
  if {$fast_shortest <= $needed} {
    error [format "scan enable: shortest insertion %.3f ns at fast, %.3f ns needed" $fast_shortest $needed]
  }
}
