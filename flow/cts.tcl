# Clock trees for core_clk and reg_clk, the early memory branch, and repair at both corners

set two_corners 1
set both_modes 1
source flow/setup.tcl
read_db $build/3_place.odb
read_timing
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Instance that drives a net, and the root buffer that insert_buffer named
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "[$net getName] has no driver"
}
proc root_buffer {port} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${port}_root* [$inst getName]]} { return $inst }
  }
  error "no root buffer on $port"
}

# Clock entry. Each clock pin drives one root buffer, placed and fixed
# beside it before the trees are built, so that the pin's own net is a few
# fF. Left to the tree builder, the root buffer sat at the tree's centre and
# the pin saw 72 fF of wire, which a timing model can only lump at the pin.
set root_buffers {}
foreach port {core_clk reg_clk} {
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set pin_centres $port [list $pin_x $pin_y]
  insert_buffer -buffer_cell $cts_root_buffer -net [get_nets $port] \
    -buffer_name ${port}_root -net_name ${port}_root
  set root [root_buffer $port]
  set width [[$root getMaster] getWidth]
  set row [lindex [$block getRows] 0]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + $site * round(($pin_x - $width / 2 - $origin) / double($site))}]
  $root setLocation $x [[$block getCoreArea] yMin]
  $root setPlacementStatus FIRM
  dict set root_buffers $port $root
}

# The root buffers hold their sites and the cells there move aside. Left to
# the legalizer, a root buffer was moved 11.3 um away from a cell on its
# site, past the 10 um that the entry allows.
detailed_placement
dict for {port root} $root_buffers {
  set centre [$root getBBox]
  lassign [dict get $pin_centres $port] pin_x pin_y
  set distance [expr {(abs([$centre xCenter] - $pin_x) + abs([$centre yCenter] - $pin_y)) / double($dbu)}]
  puts [format "clock entry: %s drives %s, %.1f um from the pin" $port [$root getName] $distance]
  if {$distance > $clock_entry_reach} { error "clock entry: $port's root buffer lies $distance um from its pin" }
}
estimate_parasitics -placement

# Memory clock pins leave the tree while it is built, so that the builder
# neither balances them with the registers nor counts them as its sinks
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  lappend memory_clock_pins $pin
  $pin disconnect
}

# Trees
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster -max_skew $cts_max_skew

# The builder also gives the pin's net a tree of its own, one buffer for the
# one sink. That buffer goes, so the pin drives the root buffer alone.
dict for {port root} $root_buffers {
  set pin_net [$block findNet $port]
  set input [$root findITerm A]
  set stray_net [$input getNet]
  if {$stray_net ne $pin_net} {
    set stray [driver_of $stray_net]
    $input disconnect
    foreach term [$stray getITerms] { $term disconnect }
    odb::dbInst_destroy $stray
    odb::dbNet_destroy $stray_net
    $input connect $pin_net
  }
  set loads [lmap iterm [$pin_net getITerms] {[$iterm getInst] getName}]
  if {$loads ne [list [$root getName]]} { error "clock entry: $port drives $loads" }
}
detailed_placement
propagate_clocks
estimate_parasitics -placement

# Mean late register clock arrival of a clock, the slow corner being the later
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] isBlock]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}

# Spread of the late register clock arrivals of a clock, for the skew by stage
proc register_skew {clock} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] isBlock]} continue
    lappend times [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

# Each reset pin reaches its synchronizers through a delay cell. In shift the
# pins carry a budget on both clocks, and the core_clk synchronizer, late in
# its tree, missed removal by 0.36 ns at slow with the pin wired straight to
# its clear input. In func these paths are bounded without clock latency.
foreach port {core_rst_n reg_rst_n} {
  insert_buffer -buffer_cell $reset_delay_cell -net [get_nets $port] \
    -buffer_name ${port}_delay -net_name ${port}_delayed
}
foreach inst [$block getInsts] {
  if {![string match *_rst_n_delay* [$inst getName]]} continue
  set_dont_touch [get_cells [$inst getName]]
}
detailed_placement
estimate_parasitics -placement

# Early memory branch. Each memory clock pin gets a buffer of its own on an
# ungated tree net whose arrival comes nearest the target, and each choice is
# timed again, because the wire to the memory is part of the delay.
set target [expr {[mean_register_arrival core_clk] - $memory_clock_lead}]
puts [format "memory clock: target arrival %.3f ns at the slow corner" $target]

# A net is ungated when no clock gate lies between it and the clock port
proc ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] getName] eq "sg13g2_slgcp_1"} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
}

set tree_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [concat $cts_buffers $cts_root_buffer]} continue
  set output [get_pins [$inst getName]/X]
  if {"core_clk" ni [lmap clock [get_property $output clocks] {get_name $clock}]} continue
  set net [[$inst findITerm X] getNet]
  if {![ungated $net]} continue
  lappend tree_nets $net [get_property $output arrival_max_rise] $inst
}
puts "memory clock: [expr {[llength $tree_nets] / 3}] ungated tree nets to choose from"

# The new buffer goes beside the tap's driver, so that the tree net gains
# only its input and the long wire to the memory hangs on the branch alone.
# Placed at the memory, its wire slowed the shared tree nets, and with them
# the fft, front-end and carrier-store gates, by up to 0.24 ns (run route-10).
# It is legalized before it is timed.
proc hang_memory {pin net index} {
  global memory_clock_buffer
  set tap ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set tap [$iterm getInst] }
  }
  $pin connect $net
  set name [[$pin getInst] getName]
  insert_buffer -buffer_cell $memory_clock_buffer -load_pins [get_pins $name/A_CLK] \
    -buffer_name memory_clock_$index -net_name memory_clock_$index
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getInst] setLocation {*}[$tap getLocation] }
  }
  detailed_placement
  estimate_parasitics -placement
  get_property [get_pins $name/A_CLK] arrival_max_rise
}

proc unhang_memory {pin} {
  set net [$pin getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  $pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Candidates by predicted arrival: the driver's own, one buffer and the wire
proc candidates {pin} {
  global tree_nets target dbu cts_cluster
  lassign [$pin getAvgXY] found pin_x pin_y
  set ranked {}
  foreach {net arrival driver} $tree_nets {
    # A net that already drives eight pins has no room under the fanout limit
    if {[llength [$net getITerms]] > $cts_cluster} continue
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set predicted [expr {$arrival + 0.15 + 0.0004 * $distance}]
    lappend ranked [list [expr {abs($predicted - $target)}] $net]
  }
  lmap candidate [lrange [lsort -real -index 0 $ranked] 0 11] { lindex $candidate 1 }
}

# A second round chooses again with every other memory hung, because the
# branches they share slow down as each one is added
set index 0
foreach round {1 2} {
  foreach pin $memory_clock_pins {
    if {$round == 2} {
      set name [[$pin getInst] getName]
      estimate_parasitics -placement
      set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
      if {abs($arrival - $target) < 0.05} continue
      unhang_memory $pin
    }
    set best ""
    foreach net [candidates $pin] {
      set miss [expr {abs([hang_memory $pin $net $index] - $target)}]
      unhang_memory $pin
      if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net] }
      if {$miss < 0.03} break
    }
    set net [lindex $best 1]
    set arrival [hang_memory $pin $net $index]
    puts [format "memory clock: round %d, %s on %s, arrival %.3f ns" $round [[$pin getInst] getName] [$net getName] $arrival]
    incr index
  }
}

# Later repair leaves the branch as chosen
foreach pin $memory_clock_pins {
  set net [$pin getNet]
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set_dont_touch [get_cells [[$iterm getInst] getName]] }
  }
}

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_timing
propagate_clocks
estimate_parasitics -placement

# In shift both clocks come from one tester source in phase, so the reg_clk
# tree is brought up to core_clk's insertion delay with delay cells at its
# root. Left 1.2 ns early, it made the reg_clk to core_clk paths and the
# resets, which are budgeted on both clocks there, miss hold and removal.
# It is done before hold repair, so that shift hold is repaired on the
# balanced trees. Each step takes the largest cell of the ladder that does
# not pass the window: one delay cell alone is a step of about 0.5 ns, which
# left reg_clk 0.28 ns late in run route-18. The aim lies above zero because
# routing brings core_clk's larger tree later than reg_clk's.
proc undo_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
proc reg_clk_offset {} {
  expr {[mean_register_arrival reg_clk] - [mean_register_arrival core_clk]}
}
set balance_index 0
set balance_cells {}
while {[reg_clk_offset] < $clock_balance_aim - $clock_balance_tolerance / 2} {
  set placed ""
  foreach cell $clock_balance_ladder {
    set name reg_clk_delay_$balance_index
    insert_buffer -buffer_cell $cell -net [get_nets [[[[dict get $root_buffers reg_clk] findITerm X] getNet] getName]] \
      -buffer_name $name -net_name $name
    detailed_placement
    estimate_parasitics -placement
    if {[reg_clk_offset] <= $clock_balance_aim + $clock_balance_tolerance / 2} {
      set placed $cell
      break
    }
    set root_net [[[dict get $root_buffers reg_clk] findITerm X] getNet]
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} { undo_buffer [$iterm getInst] ; break }
    }
    detailed_placement
    estimate_parasitics -placement
  }
  if {$placed eq ""} break
  lappend balance_cells $placed
  incr balance_index
}
dict for {port root} $root_buffers {
  set_dont_touch [get_cells [$root getName]]
}
foreach inst [$block getInsts] {
  if {![string match reg_clk_delay_* [$inst getName]]} continue
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
}
puts [format "clock balance: %s on reg_clk, core_clk %.3f ns, reg_clk %.3f ns" \
  [expr {[llength $balance_cells] ? [join $balance_cells {, }] : "no cell"}] [mean_register_arrival core_clk] [mean_register_arrival reg_clk]]
puts [format "clock skew: tree, core_clk %.3f ns at the slow corner" [register_skew core_clk]]

# Delay at the scan_en root, measured at the fast corner
source flow/scan_enable.tcl
scan_enable_root_delay

# Timing on the finished trees, before repair
source flow/timing_summary.tcl

# Repair: slew and load on the new nets, then setup and hold in both modes
# at both corners
set_dont_use $dont_use
unset_dont_use $hold_cells
repair_design -cap_margin $cap_margin -slew_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "clock skew: repair, core_clk %.3f ns at the slow corner" [register_skew core_clk]]

save_stage 4_cts

estimate_parasitics -placement
source flow/timing_summary.tcl
report_checks -path_delay min -group_path_count 5 -format end
