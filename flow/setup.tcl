# Libraries, design and timing set-up shared by every stage

source flow/settings.tcl
set build $::env(FLOW_BUILD)

# A stage may ask for one corner alone
if {[info exists ::env(FLOW_CORNER)]} {
  set stage_corners [dict filter $stage_corners key $::env(FLOW_CORNER)]
}
set_thread_count $threads

# Views
foreach view $lefs {
  read_lef $view
}
# Stages after placement set two_corners before they source this file
if {[info exists two_corners] && $two_corners} {
  define_corners {*}[dict keys $stage_corners]
  dict for {name views} $stage_corners {
    read_liberty -corner $name $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $views cells].lib
    foreach master $macro_masters {
      read_liberty -corner $name $kit/sg13g2_sram/lib/${master}_[dict get $views memories].lib
    }
  }
} else {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
  foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$corner.lib
  }
}

# Timing set-up after the design is loaded
proc read_timing {} {
  global platform
  source flow/sdc_guard.tcl
  read_sdc constraints/func.sdc
  if {[llength $::unmatched_queries]} {
    error "constraints match nothing: [join $::unmatched_queries {; }]"
  }
  source $platform/setRC.tcl
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}
