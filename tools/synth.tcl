# Synthesis of demod for the slow corner
# Words: output folder, optionally WORD_WIDTH=N to override the top's
# default, then the RTL files in order.

set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set parameters {}
if {[regexp {^WORD_WIDTH=\d+$} [lindex $sources 0]]} {
  set parameters [list -parameter [lindex $sources 0]]
  set sources [lrange $sources 1 end]
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 6

# Libraries: cells first, since the first file sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {512x64 256x64 512x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Cells left to later steps: scan flops come in at the floorplan and delay
# cells with hold repair. Clock gates are the scan-enabled kind only.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_dl*}

# Registers stay as the RTL names them, so that the netlist checks pair them.
# Memories stay even while nothing reads them, since the floorplan places
# all eight by name.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

read_rtl -top demod {*}$parameters {*}$sources
link_design demod
# Synthesis leaves the multiplexer of every enable that lies on a path with
# a timing exception, or behind a reset or test input that it sees as
# untimed. Every register behind the reset synchronizers is such a case, so
# synthesis reads the functional constraints with the two reset ports and
# scan_mode timed as plain inputs of their clocks, in place of the bound on
# the reset ports. Layout and sign-off keep constraints/func.sdc as it is.
set constraints [open constraints/func.sdc]
set text [read $constraints]
close $constraints
set bound {set_max_delay 8.695 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}] -to [all_clocks]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
}
set at [string first $bound $text]
if {$at < 0} {
  error "synthesis constraints: the bound on the reset ports is not in constraints/func.sdc as expected"
}
set text [string replace $text $at [expr {$at + [string length $bound] - 1}]]
append text "set_input_delay -clock core_clk 0.0 \[get_ports {core_rst_n scan_mode}\]\n"
append text "set_input_delay -clock reg_clk 0.0 \[get_ports reg_rst_n\]\n"
file mkdir $out
set constraints [open $out/func_synthesis.sdc w]
puts -nonewline $constraints $text
close $constraints
read_sdc -read_dir /opt/signoff $out/func_synthesis.sdc

# Register clock gates: every enable shared by eight or more flops, with
# the test enable tied off here and put on scan_en at the floorplan
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

synthesize -stages $out/stages
report_results
write_netlist $out/demod.v
write_register_record $out/registers.tsv
report_cell_usage -flat > $out/cells.txt
