# Chain walk on a stitched layout, shared by the scan checks and the
# integration tables. Needs settings.tcl and a loaded block.

set scan_masters [dict values $scan_flops]

# The next flop or latch on a chain, or the scan_out pin, searched through
# any buffers, inverters and delay cells that repair put on the link. Returns
# the stage and the number of inverters passed.
proc next_stage {net tail} {
  global scan_masters lockup_latch
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $tail} { lappend found [list pin $tail $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SCD" && $master in $scan_masters) || ($pin eq "D" && $master eq $lockup_latch)} {
        lappend found [list $inst $master $inversions]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master - kind] && $pin eq "A"} {
        set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inversions + ($kind eq "inv")}]]
        }
      }
    }
  }
  return $found
}

# Flops and lockup latches of one chain from scan_in to scan_out, in order,
# and the inverters passed on the way
proc walk_chain {block chain} {
  global lockup_latch
  set tail "scan_out\[$chain\]"
  set head [$block findBTerm "scan_in\[$chain\]"]
  if {$head eq "NULL" || [$head getNet] eq "NULL"} { error "chain $chain has no scan_in net" }
  set net [$head getNet]
  set stages {}
  set inversions 0
  while {1} {
    set found [next_stage $net $tail]
    if {[llength $found] != 1} { error "chain $chain: [llength $found] next stages after [llength $stages] stages" }
    lassign [lindex $found 0] stage master passed
    incr inversions $passed
    if {$stage eq "pin"} break
    lappend stages $stage
    if {[llength $stages] > 100000} { error "chain $chain does not end" }
    set net [[$stage findITerm Q] getNet]
    if {$net eq "NULL"} { error "chain $chain ends open at [$stage getName]" }
  }
  list $stages $inversions
}
