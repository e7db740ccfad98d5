# Object queries that match nothing are collected while the constraints are
# read, since they would otherwise pass as warnings. Each pattern of a query
# is tried on its own, so one dead name in a list is caught too.

set ::unmatched_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  if {[info commands ::unguarded_$command] ne ""} continue
  rename ::$command ::unguarded_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::unguarded_COMMAND {*}$args]
    if {"-quiet" in $args || "-of_objects" in $args} { return $found }
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word eq "-filter"} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string index $word 0] eq "-"} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {[llength [::unguarded_COMMAND -quiet {*}$options $pattern]] == 0} {
        lappend ::unmatched_queries "COMMAND $pattern"
      }
    }
    return $found
  }]
}
