# Constraints of one mode at one corner on the block's ports alone, for the SoC
#
# The block's own constraints count each port budget from the clock arrival
# at one register, the reference register that at_mean_arrival picks when
# the constraints are read. The SoC can't name that register, so a port file
# counts from the clock port and adds that register's arrival as a fixed
# delay. This session, in OpenROAD, times the block as the sign-off does
# (flow/handoff_session.tcl), with the mode's constraints as committed and
# clocks propagated. The reference register and its arrivals are therefore
# the ones that the block's own constraints use at this corner, with the
# input driver on the clock port.
#
# The sign-off's timer takes the late arrival at the reference register for
# every -max delay and the early one for every -min delay, inputs and outputs
# alike, and credits no clock path that the reference register shares with
# a launching or capturing register. The port file therefore adds the late
# arrival to -max input delays, the early one to -min input delays, and takes
# them off the output delays in the same way, which makes it exact; values
# are rounded to 0.1 ps towards the pessimistic side.
#
# The mode's constraint file is run in an interpreter of its own, whose
# commands write each constraint out again instead of applying it.
# Exceptions that name ports and clocks only are written as they are. A
# command that is not known here, or an object inside the block, stops the
# hand-off.

source flow/handoff_session.tcl
set scene $::env(FLOW_CORNER)
set mode $::env(PORT_MODE)
read_libraries $scene
read_block
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
read_parasitics

# What a report prints, as a string
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  if {$failed} { return -options $options $result }
  return $text
}

# Early and late arrival of the rising clock at a pin, in ns
proc arrival {clock pin} {
  set text [captured {report_arrival -digits 6 $pin}]
  if {![regexp "\\($clock \\^\\) r (\[0-9.eE+-\]+):(\[0-9.eE+-\]+)" $text - early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

# The reference register of a clock: the clock pin from which the block's
# own constraints launch an input of that clock, read from the timer's path
proc reference {clock ports} {
  foreach port $ports {
    set text [captured {report_checks -path_delay max -through $port -format full_clock_expanded -digits 6}]
    if {![string match "*(input port clocked by $clock)*" $text]} continue
    set previous ""
    foreach line [split $text \n] {
      if {[string match "*input external delay*" $line]} {
        if {![regexp {([0-9.eE+-]+)\s+[\^v]\s+(\S+)\s+\(\S+\)\s*$} $previous - time name]} {
          error "[get_full_name $port]: no register before its input delay in: $previous"
        }
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1 || [get_full_name $pin] ne $name} { error "$name: no such pin" }
        lassign [arrival $clock $pin] early late
        if {abs($time - $late) > 1e-5} { error "$clock: $name arrives at $late in report_arrival and at $time in the path" }
        return $pin
      }
      set previous $line
    }
  }
  error "$clock: no input path with a reference register through [llength $ports] ports"
}

set references {}
set notes {}
# Offset that a budget of this clock gets, in ns
proc offset {command clock side ports_text} {
  global references notes
  set ports [uplevel #0 [list subst $ports_text]]
  if {![dict exists $references $clock]} {
    if {$command ne "set_input_delay"} { error "$clock: an output budget before any input budget" }
    set pin [reference $clock $ports]
    dict set references $clock [list $pin {*}[arrival $clock $pin]]
    lappend notes [format "%s: reference register %s, arrival %.4f ns early and %.4f ns late" \
      $clock [get_full_name $pin] {*}[lrange [dict get $references $clock] 1 2]]
  }
  lassign [dict get $references $clock] pin early late
  set arrival [expr {$side eq "max" ? $late : $early}]
  expr {$command eq "set_input_delay" ? $arrival : -$arrival}
}

# Run the mode's constraints in the reader, collecting the lines it writes
set lines {}
proc emit {line} { lappend ::lines $line }
proc write_port_sdc {source} {
  set reader [interp create]
  interp alias $reader emit {} emit
  interp alias $reader offset {} offset
  $reader eval {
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
                     set_load set_max_fanout set_timing_derate set_propagated_clock
                     set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups} {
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
      if {!("-max" in $words || "-min" in $words)} { error "port SDC: $command without -max or -min" }
      set at [lsearch -regexp $words {^-?[0-9.]+$}]
      set value [lindex $words $at]
      set side [expr {"-max" in $words ? "max" : "min"}]
      if {$clock ne ""} {
        set value [expr {$value + [offset $command $clock $side [lindex $words end]]}]
      }
      # 0.1 ps, up for a -max delay and down for a -min one
      set scaled [expr {$value * 1e4}]
      set scaled [expr {$side eq "max" ? ceil($scaled - 1e-6) : floor($scaled + 1e-6)}]
      emit [join [list $command [format %.4f [expr {$scaled / 1e4}]] {*}[lreplace $words $at $at]]]
    }
    interp alias {} set_input_delay {} port_delay set_input_delay
    interp alias {} set_output_delay {} port_delay set_output_delay
  }
  $reader eval [list tcl_source $source]
  $reader eval { emit "set_propagated_clock \[all_clocks\]" }
  interp delete $reader
}

write_port_sdc constraints/$mode.sdc
set target $handoff/demod_${mode}_$scene.sdc
set channel [open $target w]
puts $channel "# Generated by flow/port_sdc.tcl from constraints/$mode.sdc at the $scene corner,"
puts $channel "# timed on demod_$scene.spef. Budgets count from the clock ports, with the arrival"
puts $channel "# at the reference register of the block's own constraints added:"
foreach note $notes { puts $channel "#   $note" }
foreach line $lines { puts $channel $line }
close $channel
foreach note $notes { puts "port sdc: $mode $scene $note" }
puts "port sdc: demod_${mode}_$scene.sdc written, [llength $lines] lines"
