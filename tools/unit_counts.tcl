# Cell counts by unit: the same synthesis with every module kept, for the count alone
# Words: output folder, optionally WORD_WIDTH=N, then the RTL files in order.

set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set parameters {}
if {[regexp {^WORD_WIDTH=\d+$} [lindex $sources 0]]} {
  set parameters [list -parameter [lindex $sources 0]]
  set sources [lrange $sources 1 end]
}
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
set_keep_hierarchy -all -across

read_rtl -top demod {*}$parameters {*}$sources
link_design demod
read_sdc -read_dir /opt/signoff constraints/func.sdc
synthesize
report_cell_usage > $out/units.txt
