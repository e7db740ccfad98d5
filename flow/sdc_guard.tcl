# Object queries that match nothing are collected while the constraints are
# read, since they would otherwise pass as warnings.

set ::unmatched_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  if {[info commands ::unguarded_$command] ne ""} continue
  rename ::$command ::unguarded_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::unguarded_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} { lappend ::unmatched_queries "COMMAND $args" }
    return $found
  }]
}
