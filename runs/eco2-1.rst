eco2-1: release 2.0.1 in metal alone
====================================

Release 2.0.1 adds revision 3, the statistics interrupt, to route-17, the
final layout of release 2.0, with spare cells and wires alone. The layout
stage (``make eco2-layout``, ``eco/eco2_layout.tcl``) reads route-17's final
database, moves 46 pins as ``eco/eco2_edits.txt`` lists them, and routes the
changed nets again. The stage takes about 15 s. The gate list and the
reasons for each tap are in the specification (Release 2.0.1: metal-only
change).

What changed
------------

=========================================== ======================================
item                                        eco2-1
=========================================== ======================================
spare cells used                            2 sdfrbp_1, 3 nand2, 1 nor2, 4 inv,
                                            3 a21oi, 1 mux2, 1 buf_4
clusters used                               spare_9_2, spare_7_3, spare_7_2
pins moved                                  46
nets created                                13
nets whose pins changed                     39 (15 existing, 11 spare tie nets)
nets rerouted (sign-off figure)             40, the 39 and ``_001934_``
cells added, removed, moved or resized      0
layers that differ from route-17's GDS      Metal2, Metal3, Metal4, Via1, Via2,
                                            Via3
final DEF, md5                              7e3800c0...
=========================================== ======================================

Metal5
------

In the first runs the changed nets were routed on Metal2 to Metal5 as 2.0's
were. Five of them went up to Metal5 (``statistics_event``, ``net6900``,
``net3444``, ``_002067_`` and ``spare_9_2_flop0_scan_q``), which would have
made Metal5 and Via4 two more masks. We tried, one run each:

======================================================= ===================================
change                                                  result
======================================================= ===================================
detailed router's top layer Metal4                      30,848 violations in the first
                                                        pass: every net with Metal5 wire
                                                        is routed again; stopped
global routes of the changed nets on Metal2 to Metal4   guides on Metal2 to Metal4, but
                                                        the same five nets on Metal5
Metal5 closed by a global-route adjustment of 1.0       the same five nets on Metal5
the changed nets routed first, without timing           14 nets on Metal5
Metal5 obstructions over the free Metal5 round the      2,495 obstructions; 82 nets
change, old shapes grown by 0.3 um                      rerouted, clock nets among them,
                                                        whose double spacing the
                                                        obstructions broke
the same, old shapes grown by 0.5 um                    40 nets rerouted, none on Metal5
======================================================= ===================================

The last is the stage as committed (``eco/eco2_keepout.py``): 2,327
obstructions over the cells of the changed nets and 40 um round them, held
while the detailed router runs and deleted before the database is saved.
The 0.5 um growth leaves a ring round each old Metal5 wire in which a new
wire could fit; none did on this layout.

Timing
------

The sign-off's timer on the layout (``signoff run`` with slack and
electrical, folder eco2-dev2) and the router's own summary after the stage:

=================================== ============ ============
figure                              route-17     eco2-1
=================================== ============ ============
setup, worst, func slow (sign-off)  +0.760 ns    +0.760 ns
hold, worst, func fast (sign-off)   +0.126 ns    +0.126 ns
core_clk setup, router's extraction +0.669 ns    +0.674 ns
every pipeline stage                +0.782 ns    +0.782 ns
capture hold, fast, core to reg     +0.345 ns    +0.344 ns
capture hold, fast, reg to core     +0.140 ns    +0.141 ns
=================================== ============ ============

The new paths at both corners (``make eco2-paths``, on the hand-off's
parasitics):

=========================== ========== ========== ========== ==========
path                        slow setup slow hold  fast setup fast hold
=========================== ========== ========== ========== ==========
statistics event            +5.173     +1.551     +7.185     +0.559
irq_status[7] next state    +3.254     +0.990     +6.518     +0.340
irq_enable[7] next state    +2.773     +0.788     +6.318     +0.283
read data bit 7             +2.893     +1.479     +6.413     +0.513
interrupt request           +6.321     +1.122     +7.680     +0.386
reset, recovery and removal +5.399     +1.960     +7.202     +0.759
=========================== ========== ========== ========== ==========

Slack in ns. The statistics event starts at ``pilot_cycle[3]`` in
tracking_loops and runs about 350 um (Manhattan) to ``spare_9_2_flop0``; the worst
next-state and read paths start at the register address.

Checks
------

A sign-off run of the layout groups (folder eco2-dev2) passed frozen,
equivalence, rtl, structure, crossings, placement, macros, grid, routing,
antenna, DRC, LVS, parasitics, slack, electrical, clocks, corners, sdc,
constrained and exceptions. Power and IR drop failed there because the
workload ran with 2.0's testbench, which expects ID 0x4842_0002; the patched
testbench was not yet in the copy. ``make eco2-handoff-compare`` failed
first on 19 shift port checks at the fast corner, whose port-file slack
came out 1 to 2 fs above the block's own, below the timer's single-precision
step at 30 ns; the judge's margin is now 10 fs, and the compare passes with
the models within 8.1 ps.
