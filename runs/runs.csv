run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
grid-1,909425f,pdn,,,,,,,,grid builder stopped (PDN-0179) with Metal5 straps between rails; fixed by laying them on rails
place-1,5598f09,place,1.343,0.000,-0.532,0.0987,not routed,10896,191080,partial top (units not yet wired); ideal clocks; placed utilization 23.0% fails the floorplan check
sizing-1-w16,de8d633,place,0.838,0.000,-0.696,0.1000,not routed,72380,1088850,complete top with WORD_WIDTH 16 in a scratch copy; floorplan check passes
sizing-1-w20,de8d633,place,0.991,0.000,-0.575,0.0996,not routed,74507,1108544,complete top with WORD_WIDTH 20 in a scratch copy; floorplan check failed on a good chain (link of six buffers); check fixed in e0b06ef
place-2,de8d633,place,0.956,0.000,-0.701,0.0988,not routed,73251,1097848,complete top at WORD_WIDTH 18; ideal clocks; floorplan check passes; flow-ci 3 min 9 s
route-1,89b5f03,global route,0.833,0.000,0.100,69560,not routed,,,clock trees and repair at both corners; global route stopped: Metal5 straps joined to rails along their length closed Metal2 to Metal4 across the core; straps removed in c2726c2
route-2,acc8c82,route,0.842,0.000,0.031,0,0,75999,1186257,first routed layout and GDS; memory clock leads 0.42 to 0.83 ns at slow; sign-off run signoff-1 on it
route-3,8372e65,route,0.543,0.000,0.038,0,0,76376,,memory clock buffers legalized before timing and chosen in two rounds; leads 0.78 to 1.07 ns after the tree; scratch folder
route-4,de48e15,route,0.531,0.000,0.054,0,0,68661,1084690,port buffers; 15% capacitance margin; reg_clk delayed to core_clk (flow at d0f6dd9); smaller RTL; leads 0.72 to 0.83 ns at slow
area-1-before,8372e65,place,0.833,0.000,-0.691,0.0987,not routed,72625,1137794,RTL before the area changes with WORD_WIDTH 16 in a scratch copy; ideal clocks; own flow folder
area-1,19bb538,place,0.779,0.000,-0.559,0.0991,not routed,63971,1019000,same function in fewer cells at WORD_WIDTH 16; ideal clocks; floorplan check passes; 639905f placed 63917 with WNS 1.032
signoff-1,acc8c82,sign-off,0.797,0.000,-0.870,0,0,75999,1186257,first whole sign-off on route-2: FAIL; 24 passed; failed crossings (unlisted); slack (shift hold and removal); electrical (2 pins over 300 fF; 98 ports unbuffered); coverage and mutants (case files rewritten during the run); record
route-5,53c2b65,route,0.746,0.000,0.095,0,0,66285,1051621,reset pin delay cells; sg13g2_buf_1 barred after placement; 30% capacitance margin; memory branch skips full nets; leads 0.96 to 1.36 ns at slow; smaller RTL
route-6,54749fe,route,0.776,0.000,0.080,0,0,66386,1053317,reg_clk balanced after repair to 0.1 ns; synchronizer first stages off the end of each clock's run; sign-off slack; crossings and electrical pass (setup +0.952 hold +0.082); leads 0.83 to 0.95 ns at slow; scratch folder
signoff-2,53c2b65,sign-off,1.011,0.000,-0.087,0,0,66285,1051621,second whole sign-off on route-5: FAIL; 26 passed incl. DRC and LVS; slack fails shift hold reg_clk to core_clk by 0.087 ns; crossings fails on a synchronizer stage before a lockup latch; mutants error from the RTL; both layout faults mended in 54749fe
route-7,7ede99f,route,0.498,0.000,0.080,0,0,66989,1058349,chains end on flops with a reset (scan fix not yet committed); synchronous register port clears; sign-off slack passes but electrical fails on a memory address slew (0.661 ns for 0.595) and two nets of 308 and 332 fF; scratch folder
route-8,fa57667,route,0.353,0.000,0.082,0,0,69107,1094374,unrotated carriers (window shift fix); 40% capacitance and 20% slew margins; sign-off setup +0.191 hold +0.041; one net at 301.6 fF fails electrical
route-9,174c804,route,0.110,0.000,0.082,0,0,70752,1113488,the settings of 174c804 without its repair stage: max wire length 600 um and a 0.2 ns setup margin in repair; sign-off setup +0.047 hold +0.018 with electrical met; worst paths are long nets between the lanes; scratch folder
route-10,174c804,route,0.725,0.000,0.121,0,0,70752,1113488,repair on the routed layout with extracted parasitics and the changed nets routed again; sign-off setup +0.781 hold +0.018 (shift) and +0.129 (func); electrical antenna placement crossings pass; scratch folder
route-11,0d9b639,route,0.407,0.000,0.102,0,0,71163,1113452,frozen outline; func and shift repaired at both corners in every repair stage; memory clock buffers at their taps (core_clk spread after the tree 0.164 ns); sign-off setup +0.443 hold +0.107 (func and shift fast); scratch folder
route-12,1604df8,route,0.661,0.000,0.085,0,0,70493,1109656,route-11 with repair aiming at the pipelines' 0.3 ns; sign-off setup +0.798 hold +0.101 (func and shift fast); port register skew 0.173 ns slow; scratch folder
signoff-3,a1885e9,sign-off,0.952,0.000,0.082,0,0,66386,1053317,whole sign-off of route-6 rebuilt by make signoff from a clean checkout: OPEN with 27 passed; mutants open under their pending row; own reset check on the placed netlist failed (scan_out unknown)
signoff-4,acbf745,sign-off,0.781,0.000,0.018,0,0,70752,1113488,whole sign-off of route-10 rebuilt by make signoff from a clean checkout (same DEF): SIGNOFF PASS with 28 passed; every own check passes; IR 0.040% from the assumed SoC feed points; power 25.5 mW
signoff-5,92e776c,sign-off,0.798,0.000,0.101,0,0,70493,1109656,closing run: make signoff of route-12 from a clean checkout (same DEF): SIGNOFF PASS with 30 passed and nothing pending; goals judge die_area_um2; five faults caught; every own check passes; IR 0.036%; power 26.1 mW
signoff-6,15b5496,sign-off,0.798,0.000,0.101,0,0,70493,1109656,release run of 1.0: make release of route-12 from a clean checkout (same DEF): SIGNOFF PASS with 31 passed under the release bars; record check equal to signoff-5; every own check passes
handoff-101,571a59c,hand-off,,,,,,70493,1109656,hand-off views of route-12 on the sign-off's parasitics and timer: port files exact within 0.1 ps at every port (1.0's up to 0.26 ns easier); models outside 15 ps at four pins bounded without clock latency and at west input hold; eased budget seen failing; experiments on the model's core_clk offset
signoff-7,1a1f003,sign-off,0.798,0.000,0.101,0,0,70493,1109656,release run of 1.0.1: make release of route-12 from a clean checkout (same DEF): SIGNOFF PASS with 31 passed under the release bars; own checks pass; hand-off SPEF equal to the sign-off's; handoff-compare fails on the models only (99 port checks beyond 15 ps)
signoff-8,a8e1737,sign-off,0.798,0.000,0.101,0,0,70493,1109656,release run of 1.0.1 after signoff-7: the four inputs bounded without clock latency take ideal-clock setup arcs in the models; SIGNOFF PASS with 31 passed under the release bars; own checks pass; port files exact; models at most 12.2 ps easier and beyond 15 ps only on the harder side (85 port checks)
eco-1,19d7295,eco,0.796,0.000,0.101,0,0,70511,1109900,release 1.1 on route-12: frame-start interrupt patched into 1.0's final database; 10 changed endpoints from a functional compare of the two synthesized netlists; 55 cells added, 37 removed, none moved or resized; repair held to the patch; own checks pass; port files exact; models miss 15 ps at 84 port checks (harder side)
signoff-9,19d7295,sign-off,0.796,0.000,0.101,0,0,70511,1109900,first whole sign-off of release 1.1 on eco-1 in the working folder: SIGNOFF PASS demod_eco1 with 30 passed; frozen passes with its exceptions; goals cells_added 55 (at most 120) and cells_moved 0; figures recorded
signoff-10,c517bdb,sign-off,0.796,0.000,0.101,0,0,70511,1109900,release run of 1.1: make release from a clean checkout rebuilt 1.0 (route-12's DEF) and the ECO (eco-1's DEF); SIGNOFF PASS demod and demod_eco1 with 31 passed each under the release bars; own checks of both pass; handoff-compare fails on the models only (85 and 84 port checks, harder side)
signoff-11,81c4c70,sign-off,0.796,0.000,0.101,0,0,70511,1109900,make signoff from a clean checkout: rebuilt 1.0 and the ECO of 1.1 with the same DEFs as route-12 and eco-1; SIGNOFF PASS demod and demod_eco1 with 30 passed each; recorded figures unchanged; own checks of both pass; handoff-compare fails on the models only
route-13,ebd139a,route,0.367,0.000,0.120,0,0,71122,1127305,first release 2.0 layout from synthesis: 124 spare clusters, root buffer at each clock pin, planned scan_en tree, memory branch on buf_16 (with buf_8 u_cs1 A_CLK slew 0.3824 ns over 0.38); sign-off slack and electrical pass
signoff-12,ebd139a,sign-off,0.367,0.000,0.120,0,,71122,1127305,whole sign-off of route-13 stopped in DRC: parasitics fail on 1465 scan_en tree nets named like their buffers; every other finished group passes
route-14,ebd139a,route,0.233,0.000,0.122,0,0,72791,1145547,scratch: sg13g2_buf_2 barred from repair; worst path moves to the statistics-to-estimator net; rejected
route-15,ebd139a,route,0.324,0.000,0.120,0,0,71963,1129943,scratch: maximum wire length 450 um; rejected
route-16,ebd139a,route,0.760,0.000,0.126,0,0,71150,1128384,scratch: repair aims at 0.5 ns of setup; kept
route-17,49689c0,route,0.760,0.000,0.126,0,0,71150,1128384,route-16 with the scan_en nets renamed; parasitics pass; final layout of release 2.0 (final DEF md5 c3b23d30)
signoff-13,49e7025,sign-off,0.760,0.000,0.126,0,0,71150,1128384,make signoff from a clean checkout rebuilt route-17 byte for byte; SIGNOFF PASS with 30 passed; figures recorded; own checks pass; port files exact; models beyond 15 ps at 3 port checks (smp_valid hold 31.9 ps, scan_in[4] setup 15.4 ps)
signoff-14,1f5b4e6,sign-off,0.760,0.000,0.126,0,0,71150,1128384,release run of 2.0: make release from a clean checkout rebuilt route-17 byte for byte; SIGNOFF PASS with 31 passed under the release bars; own checks pass; port files exact; models beyond 15 ps at the same 3 port checks
eco2-1,c8b5670,eco,0.760,0.000,0.126,0,0,71150,1128384,release 2.0.1 in metal alone on route-17: 46 pin moves on 15 spare cells and 4 existing gates, 40 nets rerouted under a Metal5 keep-out; masks Metal2 to Metal4 and Via1 to Via3; sign-off layout groups pass (eco2-dev2)
signoff-15,1ffa0fc,sign-off,0.760,0.000,0.126,0,0,71150,1128384,release 2.0.1: signoff run of demod_eco2 with --record on eco2-1 in the working checkout; SIGNOFF PASS with 30 passed; 40 nets rerouted; power 30.60 mW on the patched workload
signoff-16,b9d30b3,sign-off,0.760,0.000,0.126,0,0,71150,1128384,release run of 2.0.1: make release from a clean checkout rebuilt route-17 and eco2-1 byte for byte; SIGNOFF PASS for demod and demod_eco2 with 31 passed each under the release bars; own checks pass on both; hand-off compare PASS on both; mask compare Metal2 to Metal4 and Via1 to Via3
route-18,0148093,route,0.804,0.000,0.095,0,0,70760,1126826,base of release 3.0: revision 4 (2.0.1's function) laid out by 2.0's flow unchanged; no fix needed; final DEF md5 128440f4; sign-off slack from signoff-17
signoff-17,0148093,sign-off,0.804,0.000,0.095,0,0,70760,1126826,first whole sign-off of route-18 in a scratch checkout: every check passes but record (power 30.34 mW against 2.0's recorded 27.98 mW); hand-off compare PASS with models within 5.8 ps
bench-tb,abaa9f5,bench,,,,,,,,"the new statistics interrupt checks under the sign-off bench groups: 6 runs pass in 34.2 s; lines 99.66% and branches 99.04%; mutants 28 of 30 and 17 of 20, as 2.0.1"
signoff-18,4ee9cc4,sign-off,0.804,0.000,0.095,0,0,70760,1126826,make signoff from a clean checkout: route-18 rebuilt byte for byte; SIGNOFF PASS demod (28.74 mW on the workload) and demod_steady (33.76 mW over the steady mode C stretch) with 30 passed each; figures recorded; every own check passes; hand-off compare PASS
route-19,feac580,route,0.876,0.000,0.020,0,0,,,"change 1 alone: synthesis infers 602 register gates; pins from release 2.0.1's LEF after the base was found to have moved 202 of 205; power-19 22.55 mW whole and 27.45 mW steady; slack from a sign-off run of slack alone"
route-20,d1740ee,route,0.872,0.000,0.120,0,0,,,"changes 1 to 4 and the reg_clk ladder: 722 register gates; power-20 19.00 mW whole and 24.00 mW steady; reg_clk 0.028 ns early; coverage 99.66% and 99.07%; mutants 27 of 30 and 18 of 20"
route-21,3624d1c,route,,,,,,,,"changes 1 to 3 with the flow of b31c473, to measure change 4: power-21 19.44 mW whole and 24.64 mW steady; first try stopped at the clock entry (root buffer 11.3 um from its pin), mended in b31c473"
route-22,b31c473,route,0.687,0.000,0.126,0,0,64229,1115312,"release 3.0: changes 1 to 4; final DEF md5 85144bda; floorplan check band widened below for the gated netlist (4c76ead); sign-off slack from signoff-19"
signoff-19,4c76ead,sign-off,0.687,0.000,0.126,0,0,64229,1115312,"make signoff from a clean clone, the two configurations side by side: route-22 rebuilt byte for byte; SIGNOFF PASS demod (18.97 mW) and demod_steady (23.99 mW) with 29 passed each, lock not applicable outside the folder of the locked files; mutants 26 of 30 and 18 of 20; every own check passes; hand-off compare PASS with models within 8.6 ps"
signoff-20,966696b,sign-off,0.687,0.000,0.126,0,0,64229,1115312,"release run of 3.0: make release from a clean clone rebuilt route-22 byte for byte; SIGNOFF PASS demod and demod_steady with 31 passed each under the release bars, lock and record included; mutants 27 of 30 and 18 of 20; own checks pass; hand-off compare PASS with models within 8.6 ps"
route-23,5de2a24,route,0.629,0.000,0.111,0,0,64964,1122279,"mode C guard 256 and Ts 960, timing loop error within half a turn with the backoff kept; new run from synthesis; final DEF md5 af647dd5; sign-off slack from signoff-21"
signoff-21,c4c8c5d,sign-off,0.629,0.000,0.111,0,0,64964,1122279,"make signoff from a clean clone beside the locked files: route-23 rebuilt byte for byte; SIGNOFF PASS demod (19.01 mW) and demod_steady (23.17 mW) with 30 passed each; mutants 26 of 30 and 18 of 20; own checks, capture hold and its faulty copies pass; hand-off compare FAIL on reg_rst_n (model 81.2 ps easier at an internal endpoint)"
route-24,5cc51ad,route,0.939,0.000,0.121,0,0,64064,1106590,"D with the backoff, revision 5, reset bound to the clocked checks; new run from synthesis; final DEF md5 1044e2ca; sign-off slack from signoff-22; capture hold's scan_en rule missed (1.446 against 1.492 ns)"
signoff-22,2e4d354,sign-off,0.939,0.000,0.121,0,0,64064,1106590,"make signoff from a clean clone beside the locked files: route-24 rebuilt byte for byte; SIGNOFF PASS demod (18.85 mW) and demod_steady (22.94 mW) with 30 passed each; mutants 27 of 30 and 18 of 20; hand-off compare PASS within 5.9 ps; capture hold FAIL on the scan_en rule"
route-25,e288e40,route,0.939,0.000,0.121,0,0,64065,1106607,"route-24 with the ECO stage's scan_en root rule: one delay cell at the root; final DEF md5 2099231e; sign-off slack from signoff-23; capture hold's scan_en rule 1.687 against 1.485 ns"
signoff-23,d6a5cf9,sign-off,0.939,0.000,0.121,0,0,64065,1106607,"make signoff from a clean clone beside the locked files: route-25 rebuilt byte for byte; SIGNOFF PASS demod (18.85 mW) and demod_steady (22.94 mW) with 30 passed each; mutants 27 of 30 and 18 of 20; every own check, hand-off compare (within 5.9 ps), capture hold and its faulty copies pass"
