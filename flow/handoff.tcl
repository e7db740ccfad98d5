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
