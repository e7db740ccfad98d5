# Verilog netlist of the placed, stitched layout, and the length of each chain

source flow/settings.tcl
foreach view $lefs { read_lef $view }
read_def $::env(SCAN_DEF)
write_verilog $::env(SCAN_NETLIST)

set block [ord::get_db_block]
source tests/checks/scan_chains.tcl

set report [open $::env(SCAN_CHAINS) w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [walk_chain $block $chain] stages inversions
  set latches [llength [lsearch -all [lmap stage $stages { [$stage getMaster] getName }] $lockup_latch]]
  set flops [expr {[llength $stages] - $latches}]
  puts $report "$chain $flops $latches [expr {$inversions % 2}]"
  puts "chain $chain: $flops flops, $latches lockup latches, $inversions inverters"
}
close $report
