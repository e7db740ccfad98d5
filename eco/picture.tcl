# Picture of the ECO around the patch's cells, with those cells highlighted

source flow/settings.tcl
foreach view $lefs { read_lef $view }
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set cells [split [string trim [read [open $::env(ECO_CELLS)]]] "\n"]
set xs {}
set ys {}
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "picture: no cell $name" }
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}

select -type Inst -name eco1_* -highlight 0
select -type Inst -name u_reg_file.irq_*6* -highlight 0

# The patch's cells with 20 um round them
set dbu [$block getDefUnits]
set margin [expr {20 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
# Wires would hide the cells, so only cells are drawn
save_image -area $area -width 480 \
  -display_option [list {Nets/Power} false] \
  -display_option [list {Nets/Ground} false] \
  -display_option [list {Nets/Signal} false] \
  -display_option [list {Nets/Clock} false] \
  -display_option [list {Instances/Physical/Fill cell} false] \
  $::env(FLOW_IMAGE)
