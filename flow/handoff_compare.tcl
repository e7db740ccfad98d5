# Port timing of the block at one corner, in OpenROAD as the sign-off times
# it (flow/handoff_session.tcl): every port but the two clock ports, setup
# and hold, under one set of constraints. COMPARE_VIEW is
#   port   the flat block under the port file of COMPARE_MODE
#   own    the flat block under the block's own constraints of COMPARE_MODE
#   model  the corner's timing model in a wrapper, under the func port file
# With COMPARE_STRESS set, the port file's data inputs get a slower slew and
# its outputs a heavier load, both inside the model's tables, in place of the
# driver and loads of the port constraints.

source flow/handoff_session.tcl
set scene $::env(FLOW_CORNER)
set view $::env(COMPARE_VIEW)
set mode $::env(COMPARE_MODE)
set stress [expr {[info exists ::env(COMPARE_STRESS)] && $::env(COMPARE_STRESS) ne ""}]
set folder $build/compare
file mkdir $folder
# Slower input slew and heavier output load of the stress case, ns and pF
set stress_slew 0.5
set stress_load 0.1

read_libraries $scene
set ports {}
set netlist [open $handoff/demod.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} break
  if {[regexp {^\s*(input|output|inout)\s*(\[([0-9]+):([0-9]+)\])?\s*(\w+)\s*;} $line - direction range high low name]} {
    lappend declarations [list $direction $range $name]
    if {$range eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend ports "$name\[$bit\]" }
    }
  }
}
close $netlist
if {![llength $ports]} { error "no ports read from $handoff/demod.v" }

if {$view in {port own}} {
  read_block
} elseif {$view eq "model"} {
  read_lef $handoff/demod.lef
  read_liberty $handoff/demod_$scene.lib
  # One wrapper a session, since sessions run side by side
  set wrapper $folder/demod_wrapper_$scene[expr {$stress ? "_stress" : ""}].v
  set text [open $wrapper w]
  puts $text "module demod_wrapper ([join [lmap port $declarations { lindex $port 2 }] {, }]);"
  foreach port $declarations { puts $text "  [lindex $port 0] [lindex $port 1] [lindex $port 2];" }
  puts $text "  demod u_demod ([join [lmap port $declarations { format .%s(%s) [lindex $port 2] [lindex $port 2] }] {, }]);"
  puts $text "endmodule"
  close $text
  read_verilog $wrapper
  link_design demod_wrapper
} else {
  error "unknown view $view"
}

# Constraints
if {$view eq "own"} {
  set sdc constraints/$mode.sdc
  set ::clock_tree_built 1
} else {
  set sdc $handoff/demod_${mode}_$scene.sdc
}
if {$stress} {
  # The port file with the stress case's slew and load in place of its own
  set text [read [set channel [open $sdc]]]
  close $channel
  set changed {}
  set drivers 0
  set loads 0
  foreach line [split $text \n] {
    if {[regexp {^set_driving_cell (.*) \[all_inputs\]$} $line - options]} {
      lappend changed "set_driving_cell $options \[get_ports {core_clk reg_clk}\]"
      set data_inputs [lmap port $declarations {
        if {[lindex $port 0] ne "input" || [lindex $port 2] in {core_clk reg_clk}} continue
        expr {[lindex $port 1] eq "" ? [lindex $port 2] : "[lindex $port 2]\[*\]"}
      }]
      lappend changed "set_input_transition $stress_slew \[get_ports {$data_inputs}\]"
      incr drivers
    } elseif {[string match "set_load *" $line]} {
      if {!$loads} { lappend changed "set_load $stress_load \[all_outputs\]" }
      incr loads
    } else {
      lappend changed $line
    }
  }
  if {$drivers != 1 || !$loads} { error "$sdc: $drivers driver lines and $loads load lines, where the stress case needs one and some" }
  set sdc $folder/stress_${view}_${mode}_$scene.sdc
  set channel [open $sdc w]
  puts $channel [join $changed \n]
  close $channel
}
read_constraints $sdc
if {$view ne "model"} { read_parasitics }

# Worst slack of the paths through a port, in ns, or none
proc port_slack {port delay} {
  set paths [find_timing_paths -path_delay $delay -through [get_ports $port] -group_path_count 1]
  if {![llength $paths]} { return "" }
  set slack [[lindex $paths 0] slack]
  if {$slack > 1e29} { return "" }
  format %.6f [expr {$slack * 1e9}]
}

set name [join [list $view $mode $scene {*}[expr {$stress ? "stress" : ""}]] _]
set table [open $folder/$name.csv w]
puts $table "port,direction,setup_slack_ns,hold_slack_ns"
set timed 0
foreach port $ports {
  if {$port in {core_clk reg_clk}} continue
  set direction [get_property [get_ports $port] direction]
  puts $table "$port,$direction,[port_slack $port max],[port_slack $port min]"
  incr timed
}
close $table
puts "compare: $name, $timed ports"
