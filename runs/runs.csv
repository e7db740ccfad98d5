run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
grid-1,909425f,pdn,,,,,,,,grid builder stopped (PDN-0179) with Metal5 straps between rails; fixed by laying them on rails
place-1,5598f09,place,1.343,0.000,-0.532,0.0987,not routed,10896,191080,partial top (units not yet wired); ideal clocks; placed utilization 23.0% fails the floorplan check
