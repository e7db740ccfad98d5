# Constraints of one mode on the block's ports alone, for the SoC

# The mode's SDC is run in an interpreter of its own, whose commands write
# each constraint out again instead of applying it. Port budgets that count
# from a register's clock arrival become delays from the clock port, with
# that arrival at this corner added, since the SoC can't name the block's
# registers. insertion gives the early and late arrival of each clock. Exceptions stay inside the block and are listed as
# comments. A command that is not known here stops the hand-off.
proc write_port_sdc {source target insertion header} {
  set reader [interp create]
  set out [open $target w]
  puts $out "# $header"
  interp alias $reader emit {} puts $out
  interp alias $reader insertion {} dict get $insertion
  $reader eval {
    set kept_inside {}
    proc object {kind args} {
      if {$kind in {get_pins get_cells get_nets}} { return "\[INSIDE $kind $args\]" }
      return "\[$kind [join [lmap word $args { list $word }]]\]"
    }
    foreach kind {get_ports get_clocks get_pins get_cells get_nets} {
      interp alias {} $kind {} object $kind
    }
    foreach kind {all_inputs all_outputs all_clocks current_design} {
      proc $kind {} "return {\[$kind\]}"
    }
    rename source tcl_source
    proc source {file} {
      if {$file ne "/opt/signoff/sdc.tcl"} { error "port SDC: unexpected source $file" }
    }
    proc at_mean_arrival {clock} { list -clock $clock -mean_arrival $clock }

    proc verbatim {command args} {
      if {[string match {*INSIDE*} $args]} { error "port SDC: $command names an internal object: $args" }
      emit [join [list $command {*}$args]]
    }
    foreach command {create_clock set_clock_uncertainty set_case_analysis set_driving_cell
                     set_load set_max_fanout set_timing_derate set_propagated_clock} {
      interp alias {} $command {} verbatim $command
    }

    proc port_delay {command args} {
      set words {}
      set clock ""
      foreach word $args {
        if {[info exists pending]} {
          set clock $word
          unset pending
        } elseif {$word eq "-mean_arrival"} {
          set pending 1
        } else {
          lappend words $word
        }
      }
      set at [lsearch -regexp $words {^-?[0-9.]+$}]
      set value [lindex $words $at]
      if {$clock ne ""} {
        set late [expr {("-max" in $words) == ($command eq "set_input_delay")}]
        if {!("-max" in $words || "-min" in $words)} { error "port SDC: $command without -max or -min" }
        set offset [lindex [insertion $clock] $late]
        set value [expr {$command eq "set_input_delay" ? $value + $offset : $value - $offset}]
      }
      emit [join [list $command [format %.3f $value] {*}[lreplace $words $at $at]]]
    }
    interp alias {} set_input_delay {} port_delay set_input_delay
    interp alias {} set_output_delay {} port_delay set_output_delay

    proc exception {command args} {
      lappend ::kept_inside [join [list $command {*}$args]]
    }
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups} {
      interp alias {} $command {} exception $command
    }
  }
  $reader eval [list tcl_source $source]
  $reader eval { emit "set_propagated_clock \[all_clocks\]" }
  set inside [$reader eval { set kept_inside }]
  if {[llength $inside]} {
    puts $out "\n# Exceptions kept inside the block, stated for reference only:"
    foreach line $inside { puts $out "#   $line" }
  }
  close $out
  interp delete $reader
  return [llength $inside]
}
