# One unit synthesized alone at the slow corner, for its cells and worst paths
# Words: output folder, unit module, WORD_WIDTH, then the RTL files in order.

lassign $argv out unit word_width
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 6

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {512x64 256x64 512x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_dl*}
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Only units that take the word width get it
set parameters {}
set text ""
foreach source $sources {
  set handle [open $source]
  append text [read $handle]
  close $handle
}
if {[regexp "module $unit\\M(\\s*import\[^;\]*;)*\\s*#\\(\\s*parameter int WORD_WIDTH\\M" $text]} {
  set parameters [list -parameter WORD_WIDTH=$word_width]
}
read_rtl -top $unit {*}$parameters {*}$sources
link_design $unit
read_sdc constraints/unit.sdc

synthesize
report_results
report_checks -group_path_count 20 -format end
report_checks -path_count 3
