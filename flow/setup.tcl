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
# Stages after placement set two_corners before they source this file. Each
# corner's views are read once and every scene names its own. The repair
# stages also set both_modes, so that shift is timed and repaired beside func.
set timing_scenes {}
if {[info exists two_corners] && $two_corners} {
  set scene_libraries {}
  dict for {name views} $stage_corners {
    set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $views cells].lib]
    foreach master $macro_masters {
      lappend files $kit/sg13g2_sram/lib/${master}_[dict get $views memories].lib
    }
    foreach file $files {
      read_liberty $file
    }
    dict set scene_libraries $name $files
  }
  set timing_modes func
  if {[info exists both_modes] && $both_modes} { lappend timing_modes shift }
  foreach mode $timing_modes {
    set_mode $mode
    dict for {name files} $scene_libraries {
      set scene [expr {$mode eq "func" ? $name : "${mode}_$name"}]
      define_scene $scene -mode $mode -liberty $files
      lappend timing_scenes $scene
    }
  }
  set_mode func
} else {
  set timing_modes func
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
  foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$corner.lib
  }
}

# Timing set-up after the design is loaded, one constraint file a mode
proc read_timing {} {
  global platform timing_modes
  source flow/sdc_guard.tcl
  if {[llength $timing_modes] == 1} {
    read_sdc constraints/func.sdc
  } else {
    foreach mode $timing_modes {
      read_sdc -mode $mode constraints/$mode.sdc
    }
  }
  if {[llength $::unmatched_queries]} {
    error "constraints match nothing: [join $::unmatched_queries {; }]"
  }
  source $platform/setRC.tcl
}

# Clocks behind the tree, in every mode
proc propagate_clocks {} {
  global timing_modes
  foreach mode $timing_modes {
    if {[llength $timing_modes] > 1} { set_mode $mode }
    set_propagated_clock [all_clocks]
  }
  if {[llength $timing_modes] > 1} { set_mode func }
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}
