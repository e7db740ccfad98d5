Scan enable
^^^^^^^^^^^

scan_en reaches the SCE pin of every scan flop and the test enable (SCE)
of every clock gate (sg13g2_slgcp_1). On run route-22 these are 9,255
sinks:

=============================================== =====
sink                                            count
=============================================== =====
scan flops of the netlist                       8,396
spare flops                                     124
unit clock gates                                5
capture gates of the memory wrappers            8
register clock gates inferred by synthesis      722
=============================================== =====

Synthesis ties off the SCE pin of every register gate that it infers, and
the floorplan moves those pins onto scan_en when it turns the flops into
scan flops.

In mode shift scan_en is no longer held by case analysis. The tester
changes it between capture pulses, with a budget of 10 ns on both clocks
counted from the mean clock arrival, so its edges into every sink are timed
for setup and hold at both corners, as are the capture cycle's functional
paths at 25 MHz.

The tree is planned by location after the chains are stitched and before
repair, and repair leaves it as built (its cells and nets are dont_touch).
Timing-driven placement leaves buffers and inverters of its own on scan_en,
and these are removed first.

Levels
""""""

The Liberty fanout limit is 8, and every net of the tree takes at most 7
loads, so that one load stays free for a spare cell. Sinks are grouped by
recursive bisection across the longer side of their bounding box into groups
of at most 7, and a buffer is placed at the centre of each group. The buffers
are grouped in the same way, level by level, until at most 7 remain, and these
hang on the port buffer at the scan_en pin.

On run route-22 the levels come out as follows:

===== ===================== ============
level nodes below           groups
===== ===================== ============
1     9,255 sinks           1,323
2     1,323 buffers         189
3     189 buffers           27
4     27 buffers            4
root  4 buffers             port buffer
===== ===================== ============

By fanout alone this is five levels, port buffer included. A net must not be
longer than the repair's maximum wire length (600 um), which repair reads as
the longest path between two pins of the net. A member more than 0.4 of that
(240 um) from its driver therefore gets a chain of repeaters, no link longer
than 0.8 of it (480 um). The upper levels span the die (2,180 by 1,368 um)
from a pin at the south end of the spine, so their members need such chains,
and the deepest path gains several levels.

Buffers are sized by the load that the pins (6 fF each) and a star of wires
to them (0.17 fF/um) would give: sg13g2_buf_2 up to 50 fF, sg13g2_buf_4 up to
120 fF and sg13g2_buf_8 above. sg13g2_buf_1 is not used.

Hold at the fast corner
"""""""""""""""""""""""

A scan_en edge must not reach a flop before the clock edge that it follows has
been captured there. We require, at the fast corner, that

   shortest insertion > latest register clock arrival + SCE hold + 0.05 ns + margin

where insertion is the delay from the scan_en pin to a sink and 0.05 ns is the
hold uncertainty. The rule counts the scan_en edge from the clock pin's time,
not from the mean arrival that the constraints use, so the tester may move the
edge by the mean clock latency without a hold miss.

The SCE hold time is taken from the fast Liberty for clock transitions up to
0.52 ns. The worst value is 24 ps for sg13g2_slgcp_1 and -15 ps for
sg13g2_sdfrbp and sg13g2_sdfrbpq, so 0.03 ns is used. The margin is 0.2 ns.

A five-level tree is faster than the clock tree at the fast corner, so the
rule is met with delay cells (sg13g2_dlygate4sd3_1) in series after the port
buffer, added one at a time and timed again after each, before hold repair
runs. Hold repair at some 1,300 leaf nets would do the same job with far
more cells. Setup is not at risk, since the budget leaves about 30 ns of
the 40 ns period for the tree.

Routing can move the latest register clock later and the tree earlier than
the placement parasitics showed, so the ECO stage times the rule again on
the routed layout with extracted parasitics. For a shortfall it adds as
many delay cells at the root as the measured delay of the existing ones
says are needed, routes them with the rest of its changes, and stops if the
extracted tree still misses the rule. On route-24, which was built before
this step, routing moved the latest register clock at the fast corner from
1.02 to 1.21 ns, and the sign-off's parasitics left the shortest insertion
at 1.446 ns against 1.492 ns. The step added one cell on route-25, which
gives 1.687 ns against 1.485 ns in ``make capture-hold`` (run signoff-23).

Figures
"""""""

The figures below are the flow's, on run route-22 after the clock trees and
the reg_clk balancing, with placement parasitics. The routed figures and the
sign-off's are in the integration notes, section Scan.

================================================ ====================
figure                                           value
================================================ ====================
sinks                                            9,255
cells (port buffer, tree, repeaters, delay)      1,590
repeaters for long wires                         42
levels, port to deepest sink                     14
latest register clock arrival, fast              1.02 ns
delay cells at the root                          4 (1.01 ns)
insertion, fast                                  1.53 to 3.03 ns
insertion, slow                                  3.59 to 6.26 ns
worst slew on the tree                           0.67 ns
================================================ ====================

On the routed layout of route-22, ``make capture-hold`` finds scan_en 1.450
to 3.031 ns after its port buffer at the 9,255 pins at the fast corner
(3.515 to 7.040 ns at the slow corner), with the latest register clock at
1.036 ns. The shortest insertion thus clears the SCE hold and the hold
uncertainty by 0.33 ns, above the 0.2 ns margin, and scan_en keeps +1.256
ns of hold slack.

Repair leaves the tree alone, since its cells and nets are dont_touch. In a
development run on the first 2.0 placement, with dont_touch lifted, repair
at its own margins (20% on slew, 40% on capacitance) still rebuffered 253 of
the 1,460 tree nets, which lie within the Liberty limits but not within
those margins. The sign-off's slew, capacitance and fanout checks pass on the
routed tree.

The capture cycle's functional paths between core_clk and reg_clk were
already timed in shift before 2.0, because the data checks do not depend on
SCE. Freeing scan_en brings in only its own paths into the SCE pins, and
every one of them can occur in test, so they carry no exception.
