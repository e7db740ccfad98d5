# Placed netlist for the equivalence check, without the scan outputs that the RTL ties low

source flow/settings.tcl
set_thread_count $threads
read_db $::env(FLOW_BUILD)/3_place.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match "scan_out*" [$bterm getName]]} continue
  $bterm disconnect
  odb::dbBTerm_destroy $bterm
}
write_verilog $::env(EQUIV_NETLIST)
