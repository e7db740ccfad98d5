# Placement gate: unconstrained endpoints, illegal macros and supplies left open.
# Constraints that match nothing are caught when the constraints are read.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}

# Every endpoint constrained. The timer words a count of one and of several
# differently, and any other report is taken as a fault.
with_output_to_variable report {check_setup -unconstrained_endpoints}
set report [string trim $report]
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?\.} $report -> count]} {
  if {$count > 0} { lappend faults "unconstrained endpoints: $count" }
} elseif {$report ne ""} {
  lappend faults "endpoint report not understood: $report"
}

# Macros: placed and fixed, inside the die, on the grid, in the planned orientation, apart
set die [$block getDieArea]
set grid [expr {round(0.005 * $dbu)}]
set planned {}
foreach {row west east} $memory_rows {
  foreach slot [list $west $east] { dict set planned "[lindex $slot 0].u_macro" [lindex $slot 2] }
}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
  if {![$die contains [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} { lappend faults "$name lies outside the die" }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
  if {![dict exists $planned $name]} {
    lappend faults "$name has no place in the memory rows"
  } elseif {[$inst getOrient] ne [dict get $planned $name]} {
    lappend faults "$name is [$inst getOrient], planned [dict get $planned $name]"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps $other"
    }
  }
  lappend boxes $name $box
}
if {[dict size $planned] != [llength $boxes] / 2} { lappend faults "[llength $boxes] macros placed, [dict size $planned] planned" }

# Supplies: every supply pin on its net, and both nets joined up
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend faults "$net grid: $message" }
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] { puts "check: $fault" }
  error "placement gate: [llength $faults] faults"
}
puts "check: placement gate passed"
