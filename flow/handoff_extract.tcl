# Parasitics of the final layout for the hand-off, extracted as the sign-off
# extracts them, and written once for each corner
#
# The sign-off extracts the layout read from its DEF with the kit's
# extraction rules and the cut resistances of the technology LEF (Cont
# 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm), and times the
# slow corner with every capacitance 1.12 times the extracted one and the fast
# corner with 0.88 times it, resistance unchanged (the C_UNIT of its SPEF
# files; integration notes, Views). The placement and routing database has
# the platform's lower cut resistances from the router's estimates, so the
# layout is read again from the DEF here. Each corner's SPEF is the extracted
# one with that corner's capacitance unit, so that every view of a corner
# (SPEF, timing model, port constraints) is timed on the sign-off's
# parasitics of that corner.

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set out $build/handoff
file mkdir $out

foreach view $lefs {
  read_lef $view
}
read_def $build/final.def

# The cut resistances that the sign-off takes from the technology LEF. A
# database written by the flow would carry the router's, so check them.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set found [[[ord::get_db_tech] findLayer $layer] getResistance]
  if {abs($found - $ohms) > 1e-6} { error "$layer has a cut resistance of $found ohm, not $ohms" }
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set nominal $build/handoff_nominal.spef
write_spef $nominal

# One file for each corner: the capacitance unit scales every capacitance
set corner_scale {slow 1.12 fast 0.88}
dict for {corner scale} $corner_scale {
  set source [open $nominal]
  set target [open $out/demod_$corner.spef w]
  set replaced 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      puts $target "*C_UNIT $scale PF"
      set replaced 1
      break
    }
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} break
    puts $target $line
  }
  if {!$replaced} { error "$nominal has no capacitance unit of 1 PF in its header" }
  fcopy $source $target
  close $source
  close $target
  puts "extract: demod_$corner.spef written, capacitance unit $scale PF"
}
