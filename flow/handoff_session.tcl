# The routed block as the sign-off times it, for the hand-off's timing
# sessions in OpenROAD: the corner's Liberty views that the sign-off reads
# (the platform's standard cells, the memories' own), the layout read from
# its DEF, and the corner's parasitics from flow/handoff_extract.tcl. The
# caller sets scene (slow or fast) and reads the constraints; read_parasitics
# reads the parasitics again once the constraints have set port loads.

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set handoff $build/handoff
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }

proc read_libraries {scene} {
  global platform kit stage_corners macro_masters
  set views [dict get $stage_corners $scene]
  read_liberty $platform/lib/sg13g2_stdcell_[dict get $views cells].lib
  foreach master $macro_masters {
    set view $platform/lib/${master}_[dict get $views memories].lib
    if {![file exists $view]} { set view $kit/sg13g2_sram/lib/${master}_[dict get $views memories].lib }
    read_liberty $view
  }
}

proc read_parasitics {} {
  global handoff scene
  read_spef $handoff/demod_$scene.spef
}

proc read_block {} {
  global lefs build
  foreach view $lefs { read_lef $view }
  read_def $build/final.def
  read_parasitics
}

# A mode's constraints on the block, with the clocks behind the tree. A query
# in them that matches nothing stops the session. The caller sets
# ::clock_tree_built and reads the parasitics after, once the constraints
# have set the port loads.
proc read_constraints {sdc} {
  source flow/sdc_guard.tcl
  read_sdc $sdc
  if {[llength $::unmatched_queries]} {
    error "constraints match nothing: [join $::unmatched_queries {; }]"
  }
  set_propagated_clock [all_clocks]
}
