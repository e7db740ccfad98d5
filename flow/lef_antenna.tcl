# Antenna figures of the abstract's signal pins, from the routed layout.
# Sourced by handoff.tcl with the final layout loaded; needs lef and table.

proc area_sum {pairs} {
  tcl::mathop::+ 0.0 {*}[lmap pair $pairs { lindex $pair 0 }]
}

# Gate and diffusion area that each port net reaches inside the block, from
# the kit's antenna data of its cell and memory pins
set block [ord::get_db_block]
set figures {}
set failures {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    lappend failures "$name has no net"
    continue
  }
  set gate 0.0
  set diff 0.0
  set diodes 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set master [[$iterm getInst] getMaster]
    set pin_gate 0.0
    if {[$mterm hasDefaultAntennaModel]} {
      set pin_gate [area_sum [[$mterm getDefaultAntennaModel] getGateArea]]
    }
    set pin_diff [area_sum [$mterm getDiffArea]]
    if {$pin_gate == 0 && $pin_diff == 0} {
      lappend failures "$name: [$master getName]/[$mterm getName] has no antenna data"
    }
    set gate [expr {$gate + $pin_gate}]
    set diff [expr {$diff + $pin_diff}]
    if {[$master getName] eq $antenna_cell} { incr diodes }
  }
  set direction [string tolower [$bterm getIoType]]
  if {$direction eq "input" && $gate <= 0} { lappend failures "$name: input reaches no gate" }
  if {$direction eq "output" && $diff <= 0} { lappend failures "$name: output has no driver diffusion" }
  dict set figures $name [list $direction $gate $diff $diodes]
}

set channel [open $table w]
puts $channel "pin,direction,gate_um2,diff_um2,diodes"
foreach name [lsort [dict keys $figures]] {
  lassign [dict get $figures $name] direction gate diff diodes
  puts $channel [format "%s,%s,%.4f,%.4f,%d" $name $direction $gate $diff $diodes]
}
close $channel

# Pins of the abstract. A figure it has must agree with the layout's within
# half a percent; one it lacks goes in before the pin's first port.
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set result {}
set pin ""
set added 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[string match "  PIN *" $line]} {
    set pin [lindex $words 1]
    set written {}
  } elseif {[string match "  END *" $line]} {
    set pin ""
  } elseif {$pin ne "" && [dict exists $figures $pin]} {
    lassign [dict get $figures $pin] direction gate diff
    switch -- [lindex $words 0] {
      ANTENNAGATEAREA - ANTENNADIFFAREA {
        set key [lindex $words 0]
        set found [expr {$key eq "ANTENNAGATEAREA" ? $gate : $diff}]
        dict set written $key 1
        if {abs([lindex $words 1] - $found) > 0.005 * max($found, 1e-3)} {
          lappend failures "$pin: abstract has $key [lindex $words 1], layout [format %.4f $found]"
        }
      }
      PORT {
        if {$gate > 0 && ![dict exists $written ANTENNAGATEAREA]} {
          lappend result "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.6f ;" $gate]
          incr added
        }
        if {$diff > 0 && ![dict exists $written ANTENNADIFFAREA]} {
          lappend result [format "    ANTENNADIFFAREA %.6f ;" $diff]
          incr added
        }
        dict set written ANTENNAGATEAREA 1
        dict set written ANTENNADIFFAREA 1
      }
    }
  }
  lappend result $line
}
if {$added} {
  set channel [open $lef w]
  puts -nonewline $channel [join $result \n]
  close $channel
}

foreach direction {input output} {
  set chosen [lmap {name figure} $figures { if {[lindex $figure 0] ne $direction} continue; set figure }]
  puts [format "antenna: %-6s %3d pins, gate %.4f to %.4f um2, diffusion %.4f to %.4f um2, %d diodes" \
    $direction [llength $chosen] \
    [tcl::mathfunc::min {*}[lmap figure $chosen { lindex $figure 1 }]] [tcl::mathfunc::max {*}[lmap figure $chosen { lindex $figure 1 }]] \
    [tcl::mathfunc::min {*}[lmap figure $chosen { lindex $figure 2 }]] [tcl::mathfunc::max {*}[lmap figure $chosen { lindex $figure 2 }]] \
    [tcl::mathop::+ {*}[lmap figure $chosen { lindex $figure 3 }]]]
}
puts "antenna: $added figures written into $lef"
foreach failure $failures { puts "antenna: FAIL $failure" }
if {[llength $failures] || [dict size $figures] == 0} { error "antenna figures failed" }
