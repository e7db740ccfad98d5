route-25: the scan_en root rule on the routed layout
====================================================

route-25 is route-24 with one change of the flow: the ECO stage
(``flow/eco.tcl``) times the scan_en root rule again on the routed,
extracted layout at the fast corner, adds delay cells at the root of the
scan_en tree for any shortfall, and stops if the rerouted tree still misses
the rule (commit e288e40). The RTL, constraints and every earlier stage are
route-24's, so ``make gds`` ran the ECO stage alone on route-24's
``6_route.odb``. The run was built in the working folder and again, byte
for byte (final DEF md5 2099231e...), by the sign-off run signoff-23 in a
clean clone of commit d6a5cf9. After commit c3927cc, which moved the rule,
the port buffer and the keep from repair into procs that the clock tree
and ECO stages share, ``make gds`` rebuilt route-25 byte for byte from the
clock tree stage on, with the same stage logs.

The stage's own timing, on the router's extraction::

  eco: scan_en shortest insertion at fast 1.450 ns, 1.455 ns needed (latest register clock 1.175 ns), 1 delay cells of 0.241 ns added at the root
  eco: routed scan_en shortest insertion at fast 1.692 ns, 1.461 ns needed (latest register clock 1.181 ns)

One sg13g2_dlygate4sd3_1 went in after the port buffer, and the repair's
3,200 touched nets were routed again with no violation left.

==================================== =============== ===============
figure                               route-24        route-25
==================================== =============== ===============
placed cells, spares included        66,048          66,049
cell area, spares included, um2      1,131,788       1,131,805
setup, sign-off, func slow           +0.939 ns       +0.939 ns
hold, sign-off, fast                 +0.121 ns       +0.121 ns
latest register clock, fast          1.212 ns        1.205 ns
shortest scan_en insertion, fast     1.446 ns        1.687 ns
scan_en rule (capture hold)          1.492 ns, FAIL  1.485 ns, pass
detailed route violations            0               0
==================================== =============== ===============

A copy of the ECO stage that adds no cell, run on route-24's
``6_route.odb`` in a scratch folder, stopped as it must::

  eco: routed scan_en shortest insertion at fast 1.450 ns, 1.466 ns needed (latest register clock 1.185 ns)
  Error: eco_fault.tcl, 129 eco: scan_en's shortest insertion 1.450 ns at fast does not clear 1.466 ns

The router's extraction puts the latest fast register clock 20 to 40 ps
earlier than the sign-off's, so the stage's margin is smaller than the one
``make capture-hold`` sees. One delay cell clears both by about 0.2 ns.
The scan_en rows are from ``make capture-hold`` with the sign-off's
parasitics, in runs signoff-22 and signoff-23, and the rest from the
sign-off. Typical-corner views were not made.
