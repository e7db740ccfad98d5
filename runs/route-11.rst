route-11 and route-12: one clock spread, hold in both modes
===========================================================

The flow repaired hold in func alone, so shift hold at the fast corner was
whatever the layout happened to give (+0.018 ns on signoff-4, from scan_in[3]
into the head of its chain). core_clk's register arrivals also spread far
wider than the tree builder's 0.2 ns aim, and the repair on the routed layout
put in hundreds of hold cells. These two runs take the flow from that state
to one that times and repairs both modes at both corners in every repair
stage, on a tree whose spread comes from routing alone.

"Before" below is the route-10 flow rebuilt on commit cd95df5, whose RTL
differs from route-10's only by the shared twiddle functions. route-11 is
commit 0d9b639 and route-12 adds the setup margin of commit 1604df8. Both
were built from the same synthesis in scratch folders, and route-12 is the
layout that the closing sign-off run rebuilds.

Where the spread came from
--------------------------

Arrivals were read per register at the slow corner (late, derated), grouped
by the clock gate above each register:

================== ======== ============ ============ ============
group              flops    right after  end of the   routed
                            the builder  tree stage   (before)
================== ======== ============ ============ ============
estimator gate     3,717    1.81         1.82         1.78
readout gate       1,011    1.81         1.81         1.81
front-end gate     1,273    1.81         1.95         1.93
fft gate           1,389    1.81         2.03         1.99
carrier-store gate 68       1.82         2.10         2.09
ungated            837      1.83         1.91         1.90
all                8,295    1.77 to 1.87 1.77 to 2.11 1.71 to 2.17
================== ======== ============ ============ ============

Mean arrivals in ns. The tree builder's own result was within 0.1 ns. The
spread appeared later in the same stage, when the memory clock branch was
hung: each memory's sg13g2_buf_8 was legalized next to the memory's clock
pin, so the tree net that it tapped carried the whole wire to the memory.
Those nets (clknet_leaf_1, clknet_leaf_2 and clknet_1_*_0, up to four
memories each) sit above the fft, front-end and carrier-store gates, whose
clock inputs came 0.14, 0.09 and 0.24 ns later than the builder had left
them. The estimator and readout gates hang elsewhere and did not move.

The memory buffer now goes next to the tap's driver, so the tree net gains
only the buffer's input and the long wire hangs on the memory's own branch.
With only that moved, the same steps leave the gated groups within 0.03 ns of
each other at the end of the tree stage (the carrier-store gate's 68 flops
0.1 ns later), and the whole spread is 1.663 to 1.827 ns (0.164, was 0.341).

Routing widens it again to 0.27 ns. One distribution net,
clkbuf_3_3_0_core_clk, was estimated at 0.210 pF and routed at 0.327 pF,
which makes the next buffer 0.13 ns slower and puts the 64 capture registers
of u_cs2 0.13 ns later than the tree stage had them. A late capture clock
on these registers only adds to the read-to-capture setup, and their data
come from the memory 6.8 ns after its clock, so it costs no hold.

Hold in both modes
------------------

Every repair stage (after the tree, at global route and on the routed
layout) now loads func and shift, each at the slow and fast corner, as four
scenes, and repair_timing works on all of them with the one hold margin of
0.1 ns. The reg_clk balance moved ahead of hold repair, so that shift, where
both clocks come from one source, is repaired on the balanced trees.

The repair on the routed layout put in 705 hold cells on route-12. Of the
pins that they drive, 582 are scan inputs (SCD) of the next flop on a
chain, 46 are data inputs and 7 are u_pilot's write data and mask pins. These
are short scan links that the extracted wires and the post-route clock made
faster than the global route had them, padded up to the margin. The 78
endpoints that were below zero are a small part of them. Hold cells by stage:

============================ ======== ======== ========
stage                        before   route-11 route-12
============================ ======== ======== ========
placement (ideal clocks)     17       24       24
after the tree               390      228      233
global route                 169      371      193
routed layout                741      678      705
============================ ======== ======== ========

The total falls only from 1,317 to 1,155. The hold cells are mostly the
scan links' own margin, which the spread did not cause.

Setup margin
------------

route-11 kept +0.41 ns on the readout multiplier's first stage and +0.44 ns
at the sign-off, against the 0.3 ns that every stage of the two fixed
pipelines must keep. Repair now aims at that 0.3 ns (route-12), which
brought the stage to +0.95 ns.

Results
-------

Sign-off groups slack, electrical and clocks, each run on its layout. Slack
in ns, worst over all paths.

=================== ======== ======== ========
figure              before   route-11 route-12
=================== ======== ======== ========
func setup, slow    +0.725   +0.443   +0.798
func hold, slow     +0.369   +0.384   +0.399
func hold, typical  +0.168   +0.221   +0.210
func hold, fast     +0.059   +0.107   +0.101
shift setup, slow   +17.995  +17.959  +18.014
shift hold, slow    +0.180   +0.383   +0.399
shift hold, typical +0.121   +0.221   +0.210
shift hold, fast    +0.044   +0.107   +0.101
port register skew, 0.299    0.176    0.173
core_clk, slow
port register skew, 0.206    0.115    0.121
core_clk, fast
=================== ======== ======== ========

``make clock-report CLOCK_STAGE=6_final`` (arrival midway between early and
late):

======== ======= =================== =================== ================
clock    corner  before (ns)         route-12 (ns)       memory lead
                                                         route-12 (ns)
======== ======= =================== =================== ================
core_clk slow    1.604 to 2.056      1.483 to 1.748      0.780 to 0.953
core_clk fast    0.679 to 0.920      0.633 to 0.783      0.328 to 0.412
reg_clk  slow                        1.496 to 1.513
======== ======= =================== =================== ================

The worst pipeline stage on route-12 is the butterfly's partial products at
+0.963 ns (``make pipeline-slack``), and the floorplan check passes with
53.8% at the floorplan and 56.5% placed. Electrical passes with no
violation. Not judged on these runs: DRC, LVS, power, IR drop and the
function groups, which the closing sign-off run covers.
