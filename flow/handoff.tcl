# Views for the SoC from the final layout, one corner a session: with two
# corners loaded, the fast timing model took the slow clock-to-output and
# would hide hold misses at the top. Each corner's model is timed with the
# sign-off's libraries and that corner's parasitics (flow/handoff_session.tcl).
# The port constraints are written by flow/port_sdc.tcl, in sessions of their
# own.

source flow/handoff_session.tcl
set scene $::env(FLOW_CORNER)
set out $handoff
read_libraries $scene
foreach view $lefs { read_lef $view }
read_db $build/6_final.odb

# The router's timer takes the inputs of a gate that carry one signal as
# switching together, and the sign-off's timer takes each alone. On
# smp_valid's hold path that made one a22oi arc 29 ps faster in the model, so
# the model is timed with the tool's setting that turns it off.
source tools/model_timing.tcl
read_parasitics
set ::clock_tree_built 1

# The model's constraints leave out the input driver, which would be counted
# into every arc of the model
set model_sdc $out/func_model.sdc
set source [open constraints/func.sdc]
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" $line]} { puts $target $line }
}
close $source
close $target
source flow/sdc_guard.tcl
read_sdc $model_sdc
if {[llength $::unmatched_queries]} {
  error "constraints match nothing: [join $::unmatched_queries {; }]"
}
set_propagated_clock [all_clocks]
read_parasitics

write_timing_model -library_name demod_$scene -cell_name demod $out/demod_$scene.lib

# Inputs that the block bounds only by a set_max_delay, which ignores clock
# latency in the func constraints: every path from them that the timer
# reports ends under that bound. flow/model_merge.py takes their setup and
# recovery arcs from a model written with ideal clocks, which adds no clock
# latency either; make runs it on the two files written here.
set bounded {}
set edge_slews {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] ne "input" || [get_full_name $port] in $clock_ports} continue
  with_output_to_variable text {
    report_checks -path_delay max -through $port -group_path_count 10000 -endpoint_path_count 1 -format full
  }
  set paths [regexp -all {Startpoint:} $text]
  set bound [regexp -all -line {^\s+\S+\s+\S+\s+max_delay\s*$} $text]
  if {$paths == 0 || $bound != $paths} continue
  lappend bounded [get_full_name $port]

  # Sharpest clock edge at the registers these inputs reach
  foreach path [find_timing_paths -path_delay max -through $port -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint_clock_pin]
    if {$pin eq ""} continue
    set clock [get_name [get_property $path endpoint_clock]]
    foreach slew [list [get_property $pin slew_min_rise] [get_property $pin slew_min_fall]] {
      if {![dict exists $edge_slews $clock] || $slew < [dict get $edge_slews $clock]} { dict set edge_slews $clock $slew }
    }
  }
}
set channel [open $build/handoff_bounded_$scene.txt w]
puts $channel [join $bounded \n]
close $channel
puts "model: [llength $bounded] inputs bounded without clock latency: [join $bounded {, }]"
unset_propagated_clock [all_clocks]

# An ideal clock edge has no slew, and on it the registers' setup and
# recovery times come out 8 to 10 ps longer at the slow corner than on the
# tree's edge, which the flat block keeps under a bound without clock latency.
# Each ideal clock takes the sharpest edge that the tree gives those
# registers, so the arcs stay on the harder side.
dict for {clock slew} $edge_slews {
  set_clock_transition $slew [get_clocks $clock]
  puts "model: ideal $clock with a slew of [format %.4f $slew] ns"
}
write_timing_model -library_name demod_$scene -cell_name demod $build/handoff_ideal_$scene.lib
dict for {clock slew} $edge_slews { unset_clock_transition [get_clocks $clock] }

# Views that don't depend on the corner, written once
if {$scene eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/demod.lef
  set lef $out/demod.lef
  set table $out/antenna.csv
  source flow/lef_antenna.tcl
  write_verilog $out/demod.v
  write_verilog -include_pwr_gnd $out/demod_power.v
  write_sdc $out/demod.sdc
}
