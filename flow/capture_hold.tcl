# Hold in shift at one corner on the paths between core_clk and reg_clk, and
# on the scan_en paths, in OpenROAD as the sign-off times them
# (flow/handoff_session.tcl). Both clocks pulse in phase in test, so the
# capture cycle's crossings are timed paths there, and their hold rests on
# the two trees staying balanced.

source flow/handoff_session.tcl
set scene $::env(FLOW_CORNER)
read_libraries $scene
read_block
set ::clock_tree_built 1
read_constraints constraints/shift.sdc
read_parasitics

# Worst hold slack of one group of paths, and its path
set faults {}
proc worst_hold {name from to} {
  global faults
  set paths [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1]
  if {![llength $paths]} { error "capture hold: no path for $name" }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "capture hold: %-22s %+.3f ns, %s to %s" $name $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {![string is double -strict $slack]} {
    lappend faults "$name has no slack figure ($slack)"
  } elseif {$slack < 0.0} {
    lappend faults [format "%s misses hold by %.3f ns" $name [expr {-$slack}]]
  }
}

set core_registers [all_registers -clock core_clk]
set reg_registers [all_registers -clock reg_clk]
worst_hold "core_clk to reg_clk" $core_registers $reg_registers
worst_hold "reg_clk to core_clk" $reg_registers $core_registers
worst_hold "core_clk to core_clk" $core_registers $core_registers
worst_hold "reg_clk to reg_clk" $reg_registers $reg_registers
worst_hold "scan_en" [get_ports scan_en] [all_registers]

# scan_en insertion against the latest register clock, for the rule that
# its shortest insertion clears the latest register clock with the
# scan-enable hold and the hold uncertainty
set port [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
if {[llength $port] != 1} { error "capture hold: scan_en drives [llength $port] pins, not its port buffer alone" }
set port_early [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall])}]
set port_late [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
set enables [get_pins -hierarchical */SCE]
set shortest ""
set longest ""
foreach pin $enables {
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) - $port_early}]
  set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $port_late}]
  if {$shortest eq "" || $early < $shortest} { set shortest $early }
  if {$longest eq "" || $late > $longest} { set longest $late }
}
set latest 0.0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival > $latest} { set latest $arrival }
}
puts [format "capture hold: scan_en insertion from its port buffer %.3f to %.3f ns at %d pins, latest register clock %.3f ns" \
  $shortest $longest [llength $enables] $latest]

# The rule holds at the fast corner, where the tree is faster than the clock
# trees. 0.05 ns is the hold uncertainty of the shift constraints.
if {![llength $enables]} { lappend faults "no SCE pin found" }
if {$scene eq "fast" && [llength $enables]} {
  set needed [expr {$latest + $scan_enable_hold + 0.05 + $scan_enable_margin}]
  puts [format "capture hold: scan_en needs %.3f ns (latest clock + %.2f SCE hold + 0.05 + %.2f margin), shortest %.3f ns" \
    $needed $scan_enable_hold $scan_enable_margin $shortest]
  if {$shortest <= $needed} {
    lappend faults [format "scan_en's shortest insertion %.3f ns does not clear %.3f ns" $shortest $needed]
  }
}

if {[llength $faults]} {
  foreach fault $faults { puts "capture hold: FAIL $fault" }
  exit 1
}
puts "capture hold: passed at the $scene corner"
