route-1: first global route, and the Metal5 straps
====================================================

The first pass past placement, at commit 89b5f03 with the power grid of
grid-1: clock trees, repair at both corners, then global routing with the
layer adjustments of the physical design section (0.65 on Metal2, 0.5 on
Metal3, 0.15 on Metal4 and Metal5). The trees and their repair went through
in under a minute and left +0.833 ns of setup slack at the slow corner and
+0.100 ns of hold at the fast one. Global routing then stopped::

  [INFO GRT-9038] Overflow of the first routes: 89449 tracks on 37443 gcell edges, 31400 edges short of tracks.
  [WARNING GRT-1285] 2012 nets must cross the edge of the area from (0.0, 468.0) to (2243.5, 842.4) um,
    but at these settings the router counts 31 tracks across it, so the route can't finish.
  [ERROR GRT-0116] Global routing finished with congestion.

Nearly all of the overflow was on the vertical layers (26,129 tracks on
Metal2 and 41,668 on Metal4, against 1,252 and 511 on Metal3 and Metal5), and
a map of the congestion report showed it over every lane and the spine, not
at a few hot spots. Lowering every adjustment to 0.05 moved it little.

The cause was the core grid. Each Metal5 strap lay exactly over a rail of its
own net and was joined to it along its whole length (grid-1), so the grid
builder put a via array on Metal2, Metal3 and Metal4 under every strap, from
one edge of the core to the other (``via1_2_2235840_220_1_5453`` and its
kin in the DEF). Every 52.92 um the two vertical routing layers were closed,
and the only ways across were the gaps beside the memories. The R2 and R3
rows, with the straps over them, left the 31 tracks that the router counted.

The fix leaves the Metal5 straps out of the standard-cell grid (commit
c2726c2). The rails still take via stacks to every TopMetal1 strap they
cross, 50.4 um apart, and the memory grids keep their own Metal5 straps. Both
supply nets pass the grid check, and the floorplan check still passes.

================================= ================== ==================
figure                            with Metal5 straps without
================================= ================== ==================
overflow after global route       69,560 tracks      none
gcell edges over the reduced      34,359             83
capacity
Metal2, Metal4 overflow           26,129, 41,668     0, 0
global route stage                27 s, stopped      26 s, with repair
================================= ================== ==================

With the grid mended, the same flow routed (run route-2, commit acc8c82).
The detailed router started at 3,219 violations and ended at none after ten
rounds and its antenna cure, in 23 s on six threads. Filling placed 90,194
cells. Timing on the extracted layout was +0.842 ns of setup at the slow
corner and +0.031 ns and +0.040 ns of hold at slow and fast, with one pin
over its capacitance limit (0.30 pF). The whole run from placement to GDS
took under three minutes.

The first whole sign-off (run signoff-1) ran on route-2. Its faults led to
route-4.

Not checked here: static IR drop, which needs the sign-off run. The grid no
longer matches the architecture's plan of Metal5 straps in the block grid.
