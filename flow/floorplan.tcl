# Floorplan: outline from the memory rows, macros, pins and scan flops

source flow/setup.tcl
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_timing
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Scan flops go in before anything is sized, so the outline counts them
source flow/scan_swap.tcl

# Standard-cell area, every flop already a scan flop
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Memories by instance name
proc macro_of {name} {
  set inst [[ord::get_db_block] findInst $name.u_macro]
  if {$inst eq "NULL"} { error "memory $name.u_macro not found" }
  return $inst
}
proc size_um {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }

# A row is as tall as its tallest memory, a slot as wide as the widest
set row_heights {}
set slot_width 0.0
foreach {row west east} $memory_rows {
  set tallest 0.0
  foreach slot [list $west $east] {
    lassign [size_um [macro_of [lindex $slot 0]]] w h
    set tallest [expr {max($tallest, $h)}]
    set slot_width [expr {max($slot_width, $w)}]
  }
  lappend row_heights $tallest
}
lassign $row_heights r1 r2 r3 r4
set row_pitch 3.78

# Memory boxes {name x y w h orient} and lane spans for an outline. Pins
# face the lane, so R0 rows have their lane below and MX rows above. A
# short memory sits against the back of its row.
proc memory_boxes {width height} {
  global memory_rows row_heights slot_width lane_a_share back_to_back_gap row_pitch lanes_of
  lassign $row_heights r1 r2 r3 r4
  set lanes [expr {$height - $r1 - $r2 - $r3 - $r4 - $back_to_back_gap}]
  set lane_a [snap [expr {$lanes * $lane_a_share}] $row_pitch]
  set lane_b [expr {$lanes - $lane_a}]
  set bottom(R4) 0.0
  set bottom(R3) [expr {$r4 + $lane_b}]
  set bottom(R2) [expr {$bottom(R3) + $r3 + $back_to_back_gap}]
  set bottom(R1) [expr {$height - $r1}]
  set lanes_of [list A [list [expr {$bottom(R2) + $r2}] $bottom(R1)] B [list $r4 $bottom(R3)]]
  set boxes {}
  foreach {row west east} $memory_rows {
    set row_height [lindex $row_heights [expr {[string index $row 1] - 1}]]
    foreach slot [list $west $east] side {west east} {
      lassign $slot name anchor orient
      lassign [size_um [macro_of $name]] w h
      if {$side eq "west"} {
        set x [expr {$anchor eq "edge" ? 0.0 : $slot_width - $w}]
      } else {
        set x [expr {$anchor eq "edge" ? $width - $w : $width - $slot_width}]
      }
      set y $bottom($row)
      if {$orient eq "R0" && $h < $row_height} { set y [expr {$y + $row_height - $h}] }
      lappend boxes [list $name [snap $x 0.005] [snap $y 0.005] $w $h $orient]
    }
  }
  return $boxes
}

# Area of a union of boxes {x0 y0 x1 y1}, cut at every edge
proc union_area {rects} {
  set xs [lsort -real -unique [concat {*}[lmap r $rects {list [lindex $r 0] [lindex $r 2]}]]]
  set ys [lsort -real -unique [concat {*}[lmap r $rects {list [lindex $r 1] [lindex $r 3]}]]]
  set area 0.0
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      foreach r $rects {
        lassign $r x0 y0 x1 y1
        if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

proc keepout_rects {boxes width height} {
  global keepout
  lmap box $boxes {
    lassign $box name x y w h
    list [expr {max(0.0, $x - $keepout)}] [expr {max(0.0, $y - $keepout)}] \
      [expr {min($width, $x + $w + $keepout)}] [expr {min($height, $y + $h + $keepout)}]
  }
}

# Outline, fixed since the RTL freeze. The utilization that it gives this
# netlist is reported against the target.
set width $core_width
set height $core_height
set boxes [memory_boxes $width $height]
set blocked [union_area [keepout_rects $boxes $width $height]]
set free_area [expr {$width * $height - $blocked}]
puts [format "floorplan: core %.2f x %.2f um, lane A %.2f um, lane B %.2f um, cells %.0f um2, free %.0f um2, utilization %.1f%% against %.0f%%" \
  $width $height [tcl::mathop::- {*}[lreverse [dict get $lanes_of A]]] [tcl::mathop::- {*}[lreverse [dict get $lanes_of B]]] $cell_area $free_area [expr {100 * $cell_area / $free_area}] [expr {100 * $utilization}]]

# Memories sit flush with the core, a small margin inside the die
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]] -site CoreSite

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Memories
foreach box $boxes {
  lassign $box name x y w h orient
  set inst [macro_of $name]
  set location [list [expr {$x + $margin_x}] [expr {$y + $margin_y}]]
  place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Keep-outs, cut at the die
foreach rect [keepout_rects $boxes $width $height] {
  lassign $rect x0 y0 x1 y1
  lassign [list [expr {$x0 + $margin_x}] [expr {$y0 + $margin_y}] [expr {$x1 + $margin_x}] [expr {$y1 + $margin_y}]] x0 y0 x1 y1
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
cut_rows -halo_width_x $keepout -halo_width_y $keepout

# Pins where release 2.0.1 has them, so that its LEF and 3.0's are the same:
# samples west in lane B, carriers east in lane A, the register port north
# and clocks, resets and scan south, both at the spine
source flow/pin_plan.tcl

save_stage 1_floorplan
write_def $build/1_floorplan.def
