# Power grid: Metal1 rails, TopMetal1 straps, and a Metal5 grid on each memory

source flow/setup.tcl
read_db $build/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Block grid. The TopMetal1 straps run to the die edge and are the block's
# supply pins; TopMetal2 is left to the SoC. The rails take via stacks where
# the straps cross them. Metal5 straps over the rails are left out: joined to
# a rail along its length, each one was a row of via arrays that closed
# Metal2 to Metal4 across the die, so no vertical wire could pass.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset [expr {$tm1_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grids. VDD! reaches only 38.8 um in from the pin edge and
# VDDARRAY! starts 45.5 um in, so the straps follow those bands: two VDD
# straps in the first, then VSS and VDD in turn over the array. VSS! runs
# the full height and meets every VSS strap. The grid spans the supply pins,
# not the outline, so straps stop short of the die edge and make no pins.
proc memory_straps {height orient} {
  global sram_strap_width
  set straps {{VDD 8.0} {VDD 26.0}}
  set net VSS
  for {set y 52.0} {$y + $sram_strap_width < $height - 4.0} {set y [expr {$y + 20.0}]} {
    lappend straps [list $net $y]
    set net [expr {$net eq "VSS" ? "VDD" : "VSS"}]
  }
  if {$orient eq "MX"} {
    set straps [lmap strap $straps {
      lassign $strap net y
      list $net [expr {$height - $y - $sram_strap_width}]
    }]
  }
  return $straps
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set height [expr {[$master getHeight] / double($dbu)}]
  set grid "memory_[string map {. _} $name]"
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $name -grid_over_pg_pins
  foreach strap [memory_straps $height [$inst getOrient]] {
    lassign $strap net y
    add_pdn_stripe -grid $grid -layer Metal5 -width $sram_strap_width -pitch $height -offset $y -nets $net -number_of_straps 1
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_pdn
