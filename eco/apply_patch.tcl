# Commands of the netlist patch (eco/netlist_patch.py) on the loaded database.
# Every reference to the start layout is looked up before anything changes,
# and the patch then runs in the order of the file.

set patch_block [ord::get_db_block]
set patch_steps {}
set patch_created {}
set patch_rewired {}
set patch_registers {}

proc eco_net {name} {
  lappend ::patch_steps [list net $name]
}
proc eco_instance {name master connections} {
  lappend ::patch_steps [list instance $name $master $connections]
}
proc eco_register {name master sibling outputs} {
  lappend ::patch_steps [list register $name $master $sibling $outputs]
}
proc eco_connect {inst pin reference} {
  lappend ::patch_steps [list connect $inst $pin $reference]
}

# Names as the database keeps them, with the brackets of bus bits escaped
proc patch_name {name} {
  regsub -all {(?:\\)?([][])} $name {\\\1}
}

proc patch_inst {name} {
  set inst [$::patch_block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name in the start layout" }
  return $inst
}

proc patch_iterm {name pin} {
  set iterm [[patch_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $pin on $name" }
  return $iterm
}

# A reference of the start layout: the net on a pin, or on a port behind its
# input buffer
proc patch_lookup {reference} {
  lassign $reference kind name pin
  switch $kind {
    at {
      set net [[patch_iterm $name $pin] getNet]
      if {$net eq "NULL"} { error "eco: $name/$pin has no net" }
      return $net
    }
    port {
      set net [[$::patch_block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] ne "NULL"
          && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        return [[$buffer findITerm X] getNet]
      }
      return $net
    }
  }
  error "eco: reference $reference not understood"
}

proc patch_net {reference resolved} {
  lassign $reference kind name
  if {$kind eq "new"} {
    set net [$::patch_block findNet [patch_name $name]]
    if {$net eq "NULL"} { error "eco: net $name used before it is made" }
    return $net
  }
  return [dict get $resolved $reference]
}

proc patch_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "eco: no cell $name" }
  return $master
}

proc apply_patch {file} {
  set block $::patch_block
  source $file

  # References first, while the start layout is unchanged
  set resolved {}
  foreach step $::patch_steps {
    set references {}
    switch [lindex $step 0] {
      instance { dict for {pin reference} [lindex $step 3] { lappend references $reference } }
      connect { lappend references [lindex $step 3] }
    }
    foreach reference $references {
      if {[lindex $reference 0] ne "new" && ![dict exists $resolved $reference]} {
        dict set resolved $reference [patch_lookup $reference]
      }
    }
  }

  foreach step $::patch_steps {
    switch [lindex $step 0] {
      net {
        odb::dbNet_create $block [patch_name [lindex $step 1]]
      }
      instance {
        lassign $step kind name master connections
        set inst [odb::dbInst_create $block [patch_master $master] [patch_name $name]]
        lappend ::patch_created $inst
        dict for {pin reference} $connections {
          [$inst findITerm $pin] connect [patch_net $reference $resolved]
        }
      }
      register {
        lassign $step kind name master sibling outputs
        set inst [odb::dbInst_create $block [patch_master $master] [patch_name $name]]
        lappend ::patch_registers $inst
        lappend ::patch_created $inst
        dict for {pin reference} $outputs {
          [$inst findITerm $pin] connect [patch_net $reference $resolved]
        }
        # The scan enable of the sibling, and a place in its chain just
        # ahead of it, so that the link runs on the sibling's own clock
        set other [patch_inst $sibling]
        [$inst findITerm SCE] connect [[$other findITerm SCE] getNet]
        set chain_in [[$other findITerm SCD] getNet]
        [$other findITerm SCD] disconnect
        [$inst findITerm SCD] connect $chain_in
        [$other findITerm SCD] connect [[$inst findITerm Q] getNet]
        lappend ::patch_rewired [list $sibling SCD [$chain_in getName]]
      }
      connect {
        lassign $step kind name pin reference
        set inst [$block findInst $name]
        set iterm [$inst findITerm $pin]
        set before [$iterm getNet]
        if {$before ne "NULL"} {
          $iterm disconnect
          lappend ::patch_rewired [list $name $pin [$before getName]]
        }
        $iterm connect [patch_net $reference $resolved]
      }
    }
  }
}

# Gates that drive nothing once the patch has rewired their loads, back
# through their inputs. Antenna diodes on a dead net go with it.
proc sweep_dead {} {
  set block $::patch_block
  set removed {}
  set names {}
  foreach rewired $::patch_rewired {
    lappend names [lindex $rewired 2]
  }
  while {[llength $names]} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} { continue }
    set driver ""
    set diodes {}
    set live 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {$master eq $::antenna_cell} {
        lappend diodes $inst
      } else {
        set live 1
      }
    }
    if {$live} { continue }
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {[regexp {^sg13g2_(s?df|dl|s?lgcp)|^RM_} $master]} { continue }
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
          lappend names [$input getName]
        }
      }
      lappend removed [list [$driver getName] $master]
      odb::dbInst_destroy $driver
    }
    foreach diode $diodes {
      lappend removed [list [$diode getName] $::antenna_cell]
      odb::dbInst_destroy $diode
    }
    odb::dbNet_destroy $net
  }
  return $removed
}

# A new register on a leaf of the clock tree that is full moves to the
# nearest leaf of the same branch that has room, because Liberty's fanout
# limit of 8 binds clock nets too. With no such leaf the stage stops.
proc clock_sinks {net} {
  llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return ""
}

proc spread_clock_loads {limit} {
  set moved {}
  foreach inst $::patch_registers {
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {[clock_sinks $net] <= $limit} continue
    set leaf [clock_driver $net]
    set parent [[$leaf findITerm A] getNet]
    set candidates {}
    foreach iterm [$parent getITerms] {
      set other [$iterm getInst]
      if {[$iterm isInputSignal] && $other ne $leaf && [string match clkbuf_leaf_* [$other getName]]} {
        lappend candidates $other
      }
    }
    set best ""
    set best_distance 0
    lassign [$leaf getLocation] x y
    foreach other $candidates {
      set output [driven_net $other]
      if {[clock_sinks $output] >= $limit} continue
      lassign [$other getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $output
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "eco: no leaf of the clock tree has room for [$inst getName]" }
    $clock disconnect
    $clock connect $best
    lappend ::patch_rewired [list [$inst getName] CLK [$net getName]]
    lappend moved [list [$inst getName] [$net getName] [$best getName]]
  }
  return $moved
}
