# Scan flops: each flop becomes its scan twin with SCE on scan_en; SCD is
# wired when the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_en has no net" }

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_flops $name]} continue
  set twin [$db findMaster [dict get $scan_flops $name]]
  if {$twin eq "NULL"} { error "scan twin of $name not found" }

  # The twin takes the flop's name and nets
  set inst_name [$inst getName]
  set links {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend links [[$iterm getMTerm] getName] $net }
  }
  $inst rename "${inst_name}_unscanned"
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  odb::dbInst_destroy $inst
  foreach {pin net} $links {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"

# Register clock gates of synthesis come with the test enable tied off
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set test_enable [$inst findITerm SCE]
  if {[$test_enable getNet] eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}
puts "scan: $gates clock gates moved onto scan_en"
