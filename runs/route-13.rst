route-13 to route-17: release 2.0 from synthesis
================================================

Release 2.0 builds 1.1's function again from synthesis in the frozen
outline, with spare clusters, the revision field on tie cells, a root buffer
at each clock pin and a planned scan_en tree that is timed in shift. These
runs took the flow from the first such layout to the one that the sign-off
runs rebuild. Each was built from the same synthesis (59,648 cells, 8,384
registers), route-13 in the working folder and the others in scratch
clones, and each was judged with ``signoff run --only slack,electrical``.

First pass
----------

The first layout with all four changes routed clean, and the sign-off failed
one pin on slew::

  fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_cs1.u_macro/A_CLK 0.3824 ns (at most 0.38)

The memory branch hangs each memory on an sg13g2_buf_8 of its own, placed
beside the tree net that it taps, so the whole wire to the memory hangs on
that buffer. u_cs1 lies farthest from its tap. The memory clock buffer is now
sg13g2_buf_16, and that layout is route-13, on which every pin meets its
slew limit.

Setup after routing
-------------------

route-13 passed slack and electrical, but setup fell from +0.796 ns in 1.1 to
+0.367 ns, on a readout multiplier path into
``u_equalizer.u_multiplier.product_k1[26]``. An sg13g2_buf_2 repeater that
repair put on the 600 um net out of ``u_freq_wiener.channel_re[15]`` drives
308 fF there, with 0.82 ns of delay and 0.98 ns of slew. The flow's own
extraction gave +0.347 ns on the same layout, so this was no gap between the
two extractions. Repair on the global routes had aimed at the pipelines'
0.3 ns, and routing took back part of it.

We tried three changes, each alone, on route-13's synthesis:

======== =============================================== ========= =========
run      change                                          setup     hold
======== =============================================== ========= =========
route-13 none (sg13g2_buf_16 on the memory branch)       +0.367    +0.120
route-14 sg13g2_buf_2 barred from repair                 +0.233    +0.122
route-15 maximum wire length 450 um, was 600             +0.324    +0.120
route-16 repair aims at 0.5 ns of setup, was 0.3         +0.760    +0.126
route-17 route-16 and the scan_en net names (below)      +0.760    +0.126
======== =============================================== ========= =========

Sign-off slack in ns, func at the slow corner for setup and the fast corner
for hold. Barring sg13g2_buf_2 moved the worst path to the 1 mm net between
the statistics unit and the estimator multiplier, where sg13g2_buf_4
repeaters now drove 464 fF, and shorter wires put more repeaters on it. A
higher aim for repair cost 28 cells (71,150 against 71,122) and made the
biggest difference, so the setting was kept and route-16 is the setting's
reference in ``flow/settings.tcl``. Pipeline margin and the sign-off's bar
are unchanged at 0.3 ns.

Parasitics of the scan_en tree
------------------------------

The whole development sign-off of route-13 (run signoff-12) failed its
parasitics check::

  fail slow_1p08V_125C: 1465 of 72256 loaded nets have no or partial parasitics (unrouted or open?): scan_enable_level1_0, ...

Every failing net was a net of the scan_en tree, routed and present in the
extracted SPEF. Each had been created with the name of the buffer that drives
it, and 1,477 nets of the layout shared a name with an instance, all of them
in that tree. The nets are now named ``<buffer>_net``. route-17 has no such
name and passes the parasitics check with the same slack as route-16.

The other figures of route-17
-----------------------------

======================================== ==================== ==================
figure                                   1.1 (eco-1)          2.0 (route-17)
======================================== ==================== ==================
placed cells, spares left out            70,511               71,150
cell area, spares left out               1,109,900 um2        1,128,384 um2
spare cells                              none                 1,984 (25,198 um2)
scan_en tree cells                       repair's, 22 levels  1,480, planned
chain lengths                            1,050 at most        1,064 (1,060)
clock pin load, core_clk (slow)          88.2 fF              17.6 fF
clock pin load, reg_clk (slow)           2.7 fF               17.5 fF
======================================== ==================== ==================

Most of the 639 added cells are the scan_en tree, which repair used to build
from fewer, larger steps, and the higher setup aim. The clock pin loads are
those of the sign-off's timing reports at the slow corner. In 2.0 each pin
drives only its sg13g2_buf_16 (about 16 fF of pin) through about 1.2 fF of
wire, where 1.1's core_clk pin saw 64 fF of wire to the root buffer (72 fF
at the slow corner's scale) and reg_clk's pin a delay cell.

On route-17 the memory clock pins lead their registers by 0.76 to 1.17 ns
at the slow corner (``make clock-report CLOCK_STAGE=6_final``), against 0.78
to 0.95 ns in 1.0. u_cs0 and u_cs1 hang on the root buffer's own net, the
earliest tap there is, since no tap came nearer the 0.8 ns aim. reg_clk's
mean arrival is 0.24 ns after core_clk's at the slow corner and 0.055 ns
after it at the fast corner: its one balancing delay cell was chosen on
placement parasitics, where reg_clk was 0.09 ns late, and routing added
the rest. Shift hold, which the balance serves, still passes at both
corners.

Not checked in these runs: the scratch runs route-14 to route-16 were judged
on slack and electrical only, and route-17 also on parasitics. The whole
sign-off of the final layout is run signoff-13.
