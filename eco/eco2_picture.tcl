# Pictures of release 2.0.1's change: the whole block with its memories and
# the changed nets highlighted, and the area of the change with the used
# spare cells

source flow/settings.tcl
foreach view $lefs { read_lef $view }
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cells and nets of the edit list
source eco/edit_list.tcl
set cells {}
set nets {}
foreach edit [read_edit_list $::env(ECO_EDITS)] {
  lassign $edit cell pin net
  if {[$block findInst $cell] eq "NULL"} { error "picture: no cell $cell" }
  if {[$block findNet $net] eq "NULL"} { error "picture: no net $net" }
  lappend cells $cell
  lappend nets $net
}
set cells [lsort -unique $cells]
set nets [lsort -unique $nets]

foreach net $nets { select -type Net -name $net -highlight 0 }
foreach cell $cells { select -type Inst -name $cell -highlight 1 }

# Spare cells are too small for the whole block, so each used cluster is
# also marked by a 30 um square on TopMetal2, which the block leaves empty.
# The squares exist in this session alone.
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set half [expr {15 * $dbu}]
set xs {}
set ys {}
foreach cell $cells {
  set box [[$block findInst $cell] getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
  if {[regexp {^(spare_\d+_\d+)_} $cell - prefix] && ![info exists marked($prefix)]} {
    set marked($prefix) 1
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbObstruction_create $block $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
}

# Scale: a 500 um bar at the middle of the core's lower edge and a 50 um
# bar below the change, on TopMetal2 too
set die [$block getDieArea]
set core [$block getCoreArea]
set bar_x [expr {([$core xMin] + [$core xMax]) / 2 - 250 * $dbu}]
set bar_y [expr {[$core yMin] + 30 * $dbu}]
odb::dbObstruction_create $block $layer $bar_x [expr {$bar_y - 4 * $dbu}] [expr {$bar_x + 500 * $dbu}] [expr {$bar_y + 4 * $dbu}]
set bar_x [expr {[tcl::mathfunc::min {*}$xs] - 30 * $dbu}]
set bar_y [expr {[tcl::mathfunc::min {*}$ys] - 30 * $dbu}]
odb::dbObstruction_create $block $layer $bar_x [expr {$bar_y - 1 * $dbu}] [expr {$bar_x + 50 * $dbu}] [expr {$bar_y + 1 * $dbu}]

set hidden [list \
  -display_option [list {Nets/Power} false] \
  -display_option [list {Nets/Ground} false] \
  -display_option [list {Nets/Signal} false] \
  -display_option [list {Nets/Clock} false]]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 800 {*}$hidden $::env(FLOW_IMAGE)

# The area of the change, 40 um round its cells, with fill hidden
set margin [expr {40 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
save_image -area $area -width 640 {*}$hidden \
  -display_option [list {Instances/Physical/Fill cell} false] \
  [string map {.png _area.png} $::env(FLOW_IMAGE)]
