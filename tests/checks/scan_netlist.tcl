# Verilog netlist of the placed, stitched layout, and the length of each chain

source flow/settings.tcl
foreach view $lefs { read_lef $view }
read_def $::env(SCAN_DEF)
write_verilog $::env(SCAN_NETLIST)

set block [ord::get_db_block]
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

set report [open $::env(SCAN_CHAINS) w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set tail "scan_out\[$chain\]"
  set head [$block findBTerm "scan_in\[$chain\]"]
  if {$head eq "NULL" || [$head getNet] eq "NULL"} { error "chain $chain has no scan_in net" }
  set net [$head getNet]
  set flops 0
  set latches 0
  set inversions 0
  while {1} {
    set found [next_stage $net $tail]
    if {[llength $found] != 1} { error "chain $chain: [llength $found] next stages after $flops flops" }
    lassign [lindex $found 0] stage master passed
    incr inversions $passed
    if {$stage eq "pin"} break
    if {$master eq $lockup_latch} { incr latches } else { incr flops }
    if {$flops + $latches > 100000} { error "chain $chain does not end" }
    set net [[$stage findITerm Q] getNet]
    if {$net eq "NULL"} { error "chain $chain ends open at [$stage getName]" }
  }
  puts $report "$chain $flops $latches [expr {$inversions % 2}]"
  puts "chain $chain: $flops flops, $latches lockup latches, $inversions inverters"
}
close $report
