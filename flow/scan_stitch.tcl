# Scan chains by location, after global placement. Each chain starts on its
# scan_in pin, takes the reg_clk flops of its strip first, passes a lockup
# latch and ends on a core_clk flop, so that it changes clock once.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict values $scan_flops]

source flow/clock_root.tcl

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Synchronizer first stages may sit inside a chain, never at its end
proc first_stage {inst} { string match "*.meta*" [$inst getName] }

# A flop whose reset pin is driven by a reset, not by a constant. Repair may
# have put buffers or inverters behind a tie cell, so those are followed.
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL"} { return 0 }
  set net [$pin getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match "*tie*" $master]} { return 0 }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} { return 1 }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Flops with their clock and place
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  lassign [$inst getLocation] x y
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  lappend flops [list $inst $clock $x $y]
}
set count [llength $flops]
if {$count < $scan_chains} { error "scan: only $count flops" }

set spine_centre [expr {[[$block getDieArea] xCenter]}]

# Strips of equal count from west to east, one chain each
set flops [lsort -integer -index 2 $flops]
set per_chain [expr {int(ceil($count / double($scan_chains)))}]
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster $lockup_latch]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # Up the half away from the spine and down the half nearer it, so the
  # chain ends close to the scan pins at the south end of the spine
  set middle [lindex [lindex [lsort -integer -index 2 $strip] [expr {[llength $strip] / 2}]] 2]
  set east_first [expr {$middle > $spine_centre}]
  set order {}
  foreach clock {reg_clk core_clk} {
    set up {}
    set down {}
    foreach flop $strip {
      if {[lindex $flop 1] ne $clock} continue
      if {([lindex $flop 2] < $middle) != $east_first} { lappend up $flop } else { lappend down $flop }
    }
    set run [concat [lsort -integer -index 3 $up] [lsort -integer -decreasing -index 3 $down]]

    # A clock's run ends at the lockup latch or at scan_out, and a first
    # stage there would feed a second load, so the last flop that is not a
    # first stage moves to the end. At scan_out it must also have a reset,
    # so that scan_out is known once the block is reset.
    set at_scan_out [expr {$clock eq "core_clk"}]
    for {set last [expr {[llength $run] - 1}]} {$last >= 0} {incr last -1} {
      set candidate [lindex $run $last 0]
      if {![first_stage $candidate] && (!$at_scan_out || [has_reset $candidate])} break
    }
    if {$at_scan_out && $last < 0 && [llength $run] > 0} { error "scan: chain $chain has no core_clk flop with a reset to end on" }
    if {$last >= 0} {
      set run [concat [lreplace $run $last $last] [list [lindex $run $last]]]
    }
    lappend order {*}$run
  }

  # Head on scan_in
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_chain$chain"]
    $scan_in connect $net
  }

  set previous_clock ""
  set previous_inst ""
  foreach flop $order {
    lassign $flop inst clock x y
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      # Lockup latch on the launching clock, open while it is low
      set latch [odb::dbInst_create $block $latch_master "scan_lockup$chain"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup${chain}_tie"]
      set tie_net [odb::dbNet_create $block "scan_lockup${chain}_reset_n"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup${chain}_q"]
      [$latch findITerm Q] connect $net
      lassign [$previous_inst getLocation] lx ly
      $latch setLocation $lx $ly
      $tie setLocation $lx $ly
      $latch setPlacementStatus PLACED
      $tie setPlacementStatus PLACED
    }
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
    set previous_clock $clock
    set previous_inst $inst
  }

  # Tail on scan_out; the constant it had loses its driver if nothing else reads it
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads [lsearch -all -inline -not [lmap iterm [$old_net getITerms] {$iterm isOutputSignal}] 1]
    if {[llength $loads] == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[llength [lsearch -all -inline -not [lmap i [$driver getITerms] {$i getNet}] NULL]] == 0} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $net
  puts "scan: chain $chain, [llength $order] flops, ends on [[lindex $order end 0] getName] (reset [has_reset [lindex $order end 0]])"
}
