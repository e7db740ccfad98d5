# Setup slack of each stage of the two fixed pipelines, on the placed or the
# routed layout

source flow/setup.tcl
read_db $build/$::env(FLOW_STAGE).odb
if {$::env(FLOW_STAGE) eq "3_place"} {
  read_timing
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_timing
  set_propagated_clock [all_clocks]
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -for_timing
}

# Clock gate nearest above a register, through the tree's buffers
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} { return $driver }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Worst setup slack over the data pins of registers and the enables of the
# gates that clock them, or over memory and port pins
proc register_pins {patterns} {
  set block [ord::get_db_block]
  set pins {}
  set gates {}
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} { error "stage pattern $pattern matches no register" }
    foreach cell $cells {
      lappend pins [get_pins "[get_full_name $cell]/D"]
      set gate [clock_gate_of [$block findInst [get_full_name $cell]]]
      if {$gate ne "" && [lsearch -exact $gates [$gate getName]] < 0} {
        lappend gates [$gate getName]
        lappend pins [get_pins "[$gate getName]/GATE"]
      }
    }
  }
  return $pins
}

proc memory_pins {memories} {
  set pins {}
  foreach memory $memories {
    foreach name {A_ADDR* A_DIN* A_BM* A_MEN A_WEN} {
      lappend pins {*}[get_pins $memory.u_macro/$name]
    }
  }
  return $pins
}

# Register bits that synthesis holds constant (the low product bits of a
# widened operand) have no path and are skipped, but a stage with none timed
# is an error
proc worst_slack {stage pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "no endpoint of stage $stage is timed" }
  return $worst
}

set stores {u_cs0 u_cs1 u_cs2}
set datapath u_fft_control.u_datapath
set capture [register_pins [lmap store $stores {string cat $store .read_data*}]]
set select [register_pins {u_carrier_store.cs_read_data*}]

# FFT butterfly
set butterfly [list \
  "read and capture" $capture \
  "select" $select \
  "partial products" [register_pins [list $datapath.u_multiplier.product_* $datapath.base_*]] \
  "multiplier sum" [register_pins [list $datapath.u_multiplier.p_*]] \
  "add, subtract, narrowing" [register_pins [list $datapath.result* $datapath.write_data*]] \
  "write" [memory_pins $stores]]

# Readout
set readout [list \
  "read and capture" $capture \
  "bank select" $select \
  "multiplier stage 1" [register_pins {u_equalizer.u_multiplier.product_*}] \
  "multiplier stage 2" [register_pins {u_equalizer.u_multiplier.p_*}] \
  "narrowing" [register_pins {u_carrier_out.skid_* u_carrier_out.car_i* u_carrier_out.car_q* u_carrier_out.car_csi* u_equalizer.equalized_csi*}] \
  "output register" [get_ports {car_i[*] car_q[*] car_csi[*] car_valid car_index[*] car_symbol_start car_frame_start}]]

set short 0
foreach {pipeline stages} [list butterfly $butterfly readout $readout] {
  foreach {stage pins} $stages {
    set slack [worst_slack $stage $pins]
    puts [format "stage: %-9s %-26s %4d endpoints %8.3f ns" $pipeline $stage [llength $pins] $slack]
    if {$slack < $pipeline_margin} { incr short }
  }
}
if {$short} {
  puts "pipeline slack: FAIL, $short stages keep less than $pipeline_margin ns"
  exit 1
}
puts "pipeline slack: every stage keeps $pipeline_margin ns"
