# Slack of release 2.0.1's new paths at one corner, in OpenROAD on the
# hand-off's parasitics as the sign-off times the block: the statistics
# event, the next state of the two new registers, read data bit 7, the
# interrupt request, and recovery and removal of the two new registers

source flow/handoff_session.tcl
set scene $::env(FLOW_CORNER)
read_libraries $scene
read_block
set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_parasitics

proc path_slack {name delay checks args} {
  set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1]
  if {![llength $paths]} { error "new paths: no path for $name" }
  set path [lindex $paths 0]
  puts [format "new path: %-5s %-28s %-8s %+.3f ns, %s to %s" $::scene $name \
    [lindex $checks [expr {$delay eq "max" ? 0 : 1}]] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set status spare_9_2_flop0
set enable spare_7_3_flop0
set data {setup hold}
set reset {recovery removal}
foreach delay {max min} {
  path_slack "statistics event" $delay $data -through [get_nets statistics_event] -to [get_pins $status/D]
  path_slack "irq_status\[7\] next state" $delay $data -to [get_pins $status/D]
  path_slack "irq_enable\[7\] next state" $delay $data -to [get_pins $enable/D]
  path_slack "read data bit 7" $delay $data -through [get_nets read_data7_term]
  path_slack "interrupt request" $delay $data -through [get_nets irq_pending67_n]
  path_slack "new registers' reset" $delay $reset -to [get_pins [list $status/RESET_B $enable/RESET_B]]
}
