# Port timing of the block at one corner, either flat (netlist and SPEF) or
# from the Liberty model in a wrapper, both under the port constraints, or
# flat under the block's own constraints to see what the port files give up

set two_corners 1
source flow/setup.tcl
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }
set scene $::env(FLOW_CORNER)
set view $::env(COMPARE_VIEW)
set handoff $build/handoff

# Design
if {$view in {flat own}} {
  read_verilog $handoff/demod.v
  link_design demod
  read_spef $handoff/demod.spef
} else {
  read_lef $handoff/demod.lef
  read_liberty -corner $scene $handoff/demod_$scene.lib
  set netlist [open $handoff/demod.v]
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output|inout)\s*(\[[0-9]+:[0-9]+\])?\s*(\w+)\s*;} $line - direction range name]} {
      lappend declarations [list $direction $range $name]
    }
  }
  close $netlist
  if {[llength $declarations] == 0} { error "no ports read from $handoff/demod.v" }
  set wrapper $build/compare/demod_wrapper.v
  file mkdir [file dirname $wrapper]
  set text [open $wrapper w]
  puts $text "module demod_wrapper ([join [lmap port $declarations { lindex $port 2 }] {, }]);"
  foreach port $declarations { puts $text "  [lindex $port 0] [lindex $port 1] [lindex $port 2];" }
  puts $text "  demod u_demod ([join [lmap port $declarations { format .%s(%s) [lindex $port 2] [lindex $port 2] }] {, }]);"
  puts $text "endmodule"
  close $text
  read_verilog $wrapper
  link_design demod_wrapper
}

source flow/sdc_guard.tcl
if {$view eq "own"} {
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $handoff/demod_func_$scene.sdc
}
if {[llength $::unmatched_queries]} {
  error "constraints match nothing: [join $::unmatched_queries {; }]"
}

# Worst slack from an input or into an output, and the output's arrival
proc port_timing {port delay} {
  set paths [find_timing_paths -path_delay $delay -through [get_ports $port] -group_path_count 1]
  if {[llength $paths] == 0} { error "no $delay path through $port" }
  set path [lindex $paths 0]
  list [$path slack] [$path arrival]
}

set ports {
  smp_valid smp_i[0] smp_i[15] smp_q[7] smp_ready
  car_ready car_valid car_i[0] car_q[19] car_csi[15] car_index[8] car_frame_start
  host_req host_write host_addr[0] host_wdata[31] host_ack host_rdata[0] host_rdata[31] host_irq
  scan_in[0] scan_in[7] scan_out[0] scan_out[7]
}
set table [open $build/compare/${view}_$scene.csv w]
puts $table "port,direction,setup_slack_ns,hold_slack_ns,late_arrival_ns,early_arrival_ns"
foreach port $ports {
  lassign [port_timing $port max] setup late
  lassign [port_timing $port min] hold early
  set direction [get_property [get_ports $port] direction]
  puts $table [format "%s,%s,%.4f,%.4f,%.4f,%.4f" $port $direction \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] [sta::time_sta_ui $late] [sta::time_sta_ui $early]]
}
close $table
puts "compare: $view $scene, [llength $ports] ports"
