# Picture of the layout with the spare clusters marked

source flow/settings.tcl
foreach view $lefs { read_lef $view }
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cluster boxes from the cells' names
set boxes {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_} [$inst getName] - prefix]} continue
  set box [$inst getBBox]
  if {![dict exists $boxes $prefix]} {
    dict set boxes $prefix [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  lassign [dict get $boxes $prefix] x0 y0 x1 y1
  dict set boxes $prefix [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
if {[dict size $boxes] == 0} { error "picture: no spare clusters in $::env(FLOW_DEF)" }

# Cells are not drawn at this size, so each cluster is marked by a 30 um
# square on TopMetal2, which the block leaves empty. The squares exist in
# this session alone.
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set half [expr {15 * $dbu}]
dict for {prefix box} $boxes {
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  odb::dbObstruction_create $block $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}

save_image -width 560 \
  -display_option [list {Nets/Power} false] \
  -display_option [list {Nets/Ground} false] \
  -display_option [list {Nets/Signal} false] \
  -display_option [list {Nets/Clock} false] \
  $::env(SPARES_IMAGE)
