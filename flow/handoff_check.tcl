# Port constraints of each mode and corner read on the hand-off netlist

set two_corners 1
source flow/setup.tcl
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }
set handoff $build/handoff
read_verilog $handoff/demod.v
link_design demod

set failures {}
foreach corner {slow fast} {
  foreach mode {func shift} {
    set file $handoff/demod_${mode}_$corner.sdc
    if {![file exists $file]} {
      lappend failures "$file is missing"
      continue
    }
    set text [read [set channel [open $file]]]
    close $channel
    foreach line [split $text \n] {
      if {[regexp {^\s*#} $line]} continue
      if {[regexp {get_pins|get_cells|get_nets|-reference_pin} $line]} {
        lappend failures "$file names an internal object: $line"
      }
    }
    source flow/sdc_guard.tcl
    read_sdc $file
    if {[llength $::unmatched_queries]} {
      lappend failures "$file matches nothing for [join $::unmatched_queries {; }]"
    }
    puts "sdc: $file read, [llength [all_clocks]] clocks, [llength $::unmatched_queries] unmatched"
  }
}

foreach failure $failures { puts "sdc: FAIL $failure" }
if {[llength $failures]} { exit 1 }
