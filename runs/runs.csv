run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
grid-1,909425f,pdn,,,,,,,,grid builder stopped (PDN-0179) with Metal5 straps between rails; fixed by laying them on rails
place-1,5598f09,place,1.343,0.000,-0.532,0.0987,not routed,10896,191080,partial top (units not yet wired); ideal clocks; placed utilization 23.0% fails the floorplan check
sizing-1-w16,de8d633,place,0.838,0.000,-0.696,0.1000,not routed,72380,1088850,complete top with WORD_WIDTH 16 in a scratch copy; floorplan check passes
sizing-1-w20,de8d633,place,0.991,0.000,-0.575,0.0996,not routed,74507,1108544,complete top with WORD_WIDTH 20 in a scratch copy; floorplan check failed on a good chain (link of six buffers); check fixed in e0b06ef
place-2,de8d633,place,0.956,0.000,-0.701,0.0988,not routed,73251,1097848,complete top at WORD_WIDTH 18; ideal clocks; floorplan check passes; flow-ci 3 min 9 s
area-1-before,8372e65,place,0.833,0.000,-0.691,0.0987,not routed,72625,1137794,RTL before the area changes with WORD_WIDTH 16 in a scratch copy; ideal clocks; own flow folder
area-1,19bb538,place,0.779,0.000,-0.559,0.0991,not routed,63971,1019000,same function in fewer cells at WORD_WIDTH 16; ideal clocks; floorplan check passes; 639905f placed 63917 with WNS 1.032
