# Insertion delay and skew of each clock, and the lead of the memory clock pins, at both corners

set two_corners 1
source flow/setup.tcl
read_db $build/$::env(FLOW_STAGE).odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
if {$::env(FLOW_STAGE) eq "4_cts"} {
  estimate_parasitics -placement
} else {
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -for_timing
}

# Rising arrival at a pin, midway between early and late, as the port budgets count it
proc arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

foreach corner [dict keys $stage_corners] {
  foreach clock {core_clk reg_clk} {
    set times {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] isBlock]} continue
      set time [arrival $pin $corner $clock]
      if {$time ne ""} { lappend times $time }
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $corner $clock $mean
    puts [format "clock: %-4s %-8s %5d registers, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
      $corner $clock [llength $times] [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}]]
  }

  foreach pin [get_pins -hierarchical */A_CLK] {
    set time [arrival $pin $corner core_clk]
    set mean [dict get $means $corner core_clk]
    puts [format "memory: %-4s %-24s arrival %.3f ns, lead %.3f ns" $corner [get_full_name [$pin instance]] $time [expr {$mean - $time}]]
  }
}

# Late arrivals alone, as the clock tree stage counts its skew
set late {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] isBlock]} continue
  lappend late [get_property $pin arrival_max_rise]
}
puts [format "clock skew: %s, core_clk %.3f ns at the slow corner" $::env(FLOW_STAGE) \
  [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]

report_clock_skew -digits 3
