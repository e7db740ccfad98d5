# Flow settings by stage

# Setup
set threads 6
set top demod
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner slow_1p08V_125C
set macro_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}

# Layout views as sign-off reads them: the platform's technology and cell
# LEF, and its memory LEF where it has one
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach master $macro_masters {
  set view $platform/lef/$master.lef
  if {![file exists $view]} { set view $kit/sg13g2_sram/lef/$master.lef }
  lappend lefs $view
}

# Floorplan
# The outline was solved from the frozen netlist (run route-10): cells at 54%
# of the core less the memories and their keep-outs, 1.6:1, on the row and
# site grid. It is a setting from then on, so that later netlists keep it.
set aspect 1.6
set utilization 0.54
set core_width 2172.96
set core_height 1360.80
set lane_a_share 0.573
set keepout 10.0
set back_to_back_gap 3.78
# Core inset from the die, on the site and row grid, so rails and straps
# end short of the edge
set margin_x 3.84
set margin_y 3.78

# Rows of memories, north to south: west instance, east instance, and
# where each sits in its slot (edge: flush with the die, spine: against it)
set memory_rows {
  R1 {u_cs0 edge R0}      {u_cs1 edge R0}
  R2 {u_twiddle spine MX} {u_cs2 edge MX}
  R3 {u_ring0 edge R0}    {u_pilot edge R0}
  R4 {u_ring1 edge MX}    {u_taps spine MX}
}

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5

# Power grid
set rail_width 0.44
set tm1_width 4.0
set tm1_pitch 50.4
set sram_strap_width 4.0

# Scan
set scan_chains 8
set scan_flops {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set lockup_latch sg13g2_dllrq_1

# Placement
set place_density 0.62

# Spare clusters for metal-only changes: kind, master, count and the level
# that ties their inputs. A tie cell takes at most spare_tie_loads inputs,
# one under the fanout limit, so that an input freed by a change can be
# parked on it. Clusters are at most spare_pitch apart in rows and columns,
# and every register lies within spare_reach of a whole cluster.
set spare_gates {
  nand sg13g2_nand2_1 2 low
  nor  sg13g2_nor2_1  2 high
  inv  sg13g2_inv_1   2 low
  mux  sg13g2_mux2_1  1 low
  xor  sg13g2_xor2_1  1 low
  aoi  sg13g2_a21oi_1 1 high
  oai  sg13g2_o21ai_1 1 high
  buf  sg13g2_buf_4   1 low
}
set spare_flop sg13g2_sdfrbp_1
set spare_tie_loads 7
set spare_pitch 150.0
set spare_reach 150.0
# scan_en tree: loads a net, one under the fanout limit so that a spare
# flop can join, and each buffer size with the largest load it drives (pF)
set scan_enable_fanout 7
set scan_enable_buffers {sg13g2_buf_2 0.05 sg13g2_buf_4 0.12 sg13g2_buf_8 10}
# sg13g2_buf_1 is barred from repair and port buffers: its 0.3 pF limit broke
# on nets that the router led round a memory, up to 0.41 pF against an
# estimate of 0.05 pF for the straight line
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_dl* sg13g2_buf_1}

# Clock tree and its repair, timed at both corners
set stage_corners {
  slow {cells slow_1p08V_125C memories slow_1p08V_125C}
  fast {cells fast_1p32V_m40C memories fast_1p32V_m55C}
}
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
# Each clock pin's root buffer lies within this of the pin (um, centres)
set clock_entry_reach 10.0
# Liberty's fanout limit of 8 binds clock nets too
set cts_cluster 8
set cts_max_skew 0.2
# Memory clock pins hang on an earlier branch, so that they lead their
# registers at the slow corner and the memories' input hold is met
set memory_clock_lead 0.8
set memory_clock_buffer sg13g2_buf_16
set hold_margin 0.1
# Routed loads at the slow corner's maximum RC came out up to 45% above
# what repair had aimed at on the global routes, and one memory address pin
# 11% over its slew limit with no slew margin (run route-7)
set cap_margin 40
set slew_margin 20
# A net of about 1 mm between the statistics unit and the estimator's
# multiplier took 2.7 ns of wire delay, and one just over 300 fF was never
# buffered, on run route-8
set max_wire_length 600
# Repair aims at the 0.3 ns that every stage of the two fixed pipelines must
# keep. With 0.2 the routed layout kept +0.41 ns on the readout multiplier's
# first stage, and the sign-off +0.44 ns (run route-11).
set pipeline_margin 0.3
# Repair itself aims higher, because routing takes back part of what it
# wins on the global routes. Aiming at the pipeline margin, run route-13
# ended at +0.35 ns by the flow's extraction and +0.37 ns at the sign-off;
# aiming at 0.5 ns, run route-16 ended at +0.67 and +0.76 ns for 28 more
# cells.
set setup_margin 0.5
# Cells that delay reg_clk, largest first, and the window around the aim
# for its mean insertion delay above core_clk's at the tree stage
set clock_balance_ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_2}
set clock_balance_aim 0.15
set clock_balance_tolerance 0.1
set reset_delay_cell sg13g2_dlygate4sd3_1
# Delay at the scan_en root, so that its shortest insertion at the fast
# corner clears the latest register clock, the worst scan-enable hold of the
# fast Liberty (slgcp_1 24 ps) and the 50 ps uncertainty by this margin
set scan_enable_delay_cell sg13g2_dlygate4sd3_1
set scan_enable_hold 0.03
set scan_enable_margin 0.2
# More delay cells than this at the root means the tree is wrong, not short
set scan_enable_delay_limit 8
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
# Plain fill only: the decap cells break Metal1 spacing (M1.b)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
