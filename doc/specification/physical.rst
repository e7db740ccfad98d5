Physical design
~~~~~~~~~~~~~~~

The block is hardened flat in IHP SG13G2. The eight memories lie in four
rows along the west-to-east flow, so that they line two lanes of standard
cells instead of crossing the data path, and a spine between the west and
east memories joins the lanes from the north edge to the south edge.

Floorplan
^^^^^^^^^

Each row holds a west memory and an east memory, each flush with its edge of
the core or pushed against the spine, and every memory is turned so that its
pins (all on one long edge) face a lane.

=== ============================ ============================ =========
row west slot                    east slot                    pins face
=== ============================ ============================ =========
R1  u_cs0, flush west, R0        u_cs1, flush east, R0        lane A
R2  u_twiddle, at the spine, MX  u_cs2, flush east, MX        lane A
R3  u_ring0, flush west, R0      u_pilot, flush east, R0      lane B
R4  u_ring1, flush west, MX      u_taps, at the spine, MX     lane B
=== ============================ ============================ =========

R1 lies on the north edge and R4 on the south edge. Lane A runs between R2
and R1 and carries the FFT, the bank select, the equalizer and the east port.
Lane B runs between R4 and R3 and carries the west port, NCO, correlator and
ring control in its west half and the estimator and tracking loops in its
east half. R2 and R3 stand back to back, one row pitch (3.78 um) apart. The
256-word u_pilot is 72.56 um shorter than its row and sits against R2, so the
space below it widens lane B. The narrow memories u_twiddle and u_taps leave
a pocket of 367.84 by 191.34 um beside them, which opens onto lane A and lane
B respectively.

Utilization is standard-cell area over the core less the memories and their
keep-outs. Every memory has a keep-out of 10 um on each side that faces the
core. The outline was solved for 54% at the floorplan, with every flop
already counted as a scan flop. The core height is the four row heights
(4 x 191.34 um), the back-to-back gap and the two lanes, and the width is 1.6
times the height, both snapped up to the row and site grid. The keep-outs
barely move with the outline, so a few rounds of that solve settle it. Lane
A takes 57.3% of the lane height, because it carries more logic.

On the netlist of the frozen RTL (run route-10, commit acbf745) this gives
the outline below, which has been a setting of the flow (core_width and
core_height) since the freeze. A later netlist keeps it, and the floorplan
check fails if a layout's die or core differs from the setting.

======================================= ==================
figure                                  route-10
======================================= ==================
die                                     2,180.64 x 1,368.36 um
core                                    2,172.96 x 1,360.80 um
memories                                1,003,132 um2
keep-outs (outside the memories)        83,042 um2
standard cells with scan flops          1,006,792 um2
free area                               1,870,790 um2
utilization at the floorplan            53.8%
lane A, lane B                          340.20 um, 251.46 um
======================================= ==================

The core sits 3.84 um (8 sites) inside the die in x and 3.78 um (one row) in
y, so that rails and memory straps end short of the die edge and only the
TopMetal1 straps become supply pins. The spine is wider than the 260 um of
the first estimate, because the memory slots keep their width while the core
grows with the cell area.

Size
^^^^

The requirements give the block as about 32,000 standard cells and eight
SRAM macros as placed, which is also the architecture's first estimate
(4,500 scan flops and 27,500 other cells). The layout of run route-25
places 64,065 standard cells and 1,984 spare cells (run signoff-23), twice
that figure, so the target is missed and stands in the pending list as
``placed_cells``. The estimate was low by about half. The complete top
synthesized to 65,652 cells at WORD_WIDTH 16, the smallest allowed width,
and the rework of run area-1 took that to 57,134 without changing any
result, phase or pipeline length. The causes found there were these:

* each 18 x 16 real product costs about 1,100 cells in this library, which
  has no full-adder cell, so the three complex multipliers came to about
  15,000 cells with four products each (three since area-1);
* the estimator came to 22,600 cells after area-1 against 7,300 estimated.
  Its frame detector alone takes 5,700 and its multiplier 4,800, and each of
  its filters and statistics keeps 40-bit accumulators;
* registers that are read in the cycle after they are loaded had load
  enables, which synthesis builds as a select in front of every flop;
* every flop has a reset pin here, so a flop without a reset gets a tie cell,
  and scan makes each flop a scan flop of 49 to 64 um2.

The project's own plan therefore counts on about 60,000 synthesized and
71,000 placed cells at WORD_WIDTH 16, against the requirements' 32,000. Placement, the trees and repair add 11,000 to 13,000 cells to
the synthesized count, mostly buffers, about 1,090 tie cells and the hold
cells. The sign-off size check holds synthesized cells to 1.5 times the
locked figure of 64,000.

Cells by unit, from the synthesis that keeps every module (``make
synth-units``), with each multiplier counted with the unit that uses it.
The estimate column is the architecture's, the area-1 column is at
WORD_WIDTH 18 after that rework (commit 19bb538), and the last column is the
RTL of this commit at WORD_WIDTH 16.

======================== ======== ======= ==========
unit                     estimate area-1  this RTL
======================== ======== ======= ==========
front end                2,000    2,053   2,090
correlator               2,500    6,338   6,342
input ring               800      840     830
FFT                      7,500    11,565  10,873
carrier store            1,800    296     294
estimator                7,300    22,599  23,955
equalizer                4,500    4,803   4,710
tracking loops, CORDIC   2,500    5,645   5,610
control, east port       3,500    2,500   3,011
memory capture                    801     809
top                               1,014   1,248
total                    32,400   58,466  59,772
======================== ======== ======= ==========

The estimator grew by about 1,400 cells after area-1, when the window-shift
fix (design review DR-16) added the turn of the pilots and grid estimates by
W^(kD). Control grew with the reset handshake of the register port (DR-17).
The flat synthesis of the flow comes out within a few hundred cells of the
total above.

Pins
^^^^

============================================= ====== =========================
pins                                          edge   span
============================================= ====== =========================
smp_valid, smp_i, smp_q, smp_ready            west   lane B
car_*                                         east   lane A
host_*                                        north  the spine
core_clk, reg_clk, resets, scan_mode, scan_en south  the spine
scan_in, scan_out                             south  the spine
============================================= ====== =========================

Each span keeps 20 um clear of the memory rows and of the spine's corners.
Signal pins are on Metal3 on the west and east edges and on Metal2 on the
north and south edges. Up to the base of release 3.0 the floorplan placed
the pins in their spans afresh for each netlist, and the base's LEF had 202
of its 205 pins elsewhere than release 2.0.1's, so the SoC could not have
taken it in 2.0.1's place. From release 3.0 the floorplan places every
signal pin exactly where release 2.0.1's LEF has it, from
``flow/pin_plan.tcl``, which ``make pin-plan`` writes from that LEF, and
``make check-lef`` compares the hand-off LEF with 2.0.1's pin by pin (the
specification, Checks).

Power grid
^^^^^^^^^^

The block grid is the Metal1 rails on the cell rows and vertical TopMetal1
straps of 4 um at a 50.4 um pitch, joined by via stacks wherever a strap
crosses a rail, so every rail is fed every 50.4 um. The TopMetal1 straps run
from the south edge of the die to the north edge and are the block's VDD and
VSS pins. Metal5 carries the grid of each memory. Nothing is drawn on
TopMetal2, which belongs to the SoC.

Metal5 straps over the cell rows are left out. Metal5 runs east to west, like
the rails, so a Metal5 strap over a rail joins it along its whole length, and
each such join is a via array on Metal2, Metal3 and Metal4 across the full
width of the core. Every 14 rows this closed both vertical routing layers,
and the global router found only 31 tracks for the 2,012 nets that cross rows
R2 and R3 (run route-1). Straps placed between the rails and joined only to
TopMetal1 stop the grid builder instead, because it then leaves out the via
stacks of the rails of the strap's own net beside each strap (PDN-0179, run
grid-1, and again with 1.6 um straps in the middle of a row at commit
b1d57bd). Without them the static drop is far inside its limit, as given
below.

Each memory has a Metal5 grid of its own, over its supply pins, which run
upright on Metal4. VDD! reaches only 38.8 um in from the pin edge and
VDDARRAY! starts 45.5 um in, so every memory gets two 4 um VDD straps in the
pin band (8 um and 26 um in) and then VSS and VDD straps in turn every 20 um
over the array, starting 52 um in. VSS! runs the full height. VDD! and
VDDARRAY! both join VDD. The memory grids join TopMetal1 where its straps
cross them. The grid spans the memory's supply pins rather than its outline,
so the straps stop 4 um short of a memory that is flush with the core edge.

Static IR drop is judged at feed points where an assumed SoC TopMetal2 grid
crosses the TopMetal1 straps, as the integration notes give it, and not over
the whole of the straps. On run route-10, at the workload's 25.5 mW and with
602 VDD and 559 VSS feed points, the worst static drop was 0.040% of the
supply (0.49 mV), against the limit of 3%. The current is small for the
width of the TopMetal1 straps, so the drop hardly depends on where along a
strap the feed points lie.

Clocks and scan
^^^^^^^^^^^^^^^

Both clocks enter at the south end of the spine. From release 2.0 each pin
drives one sg13g2_buf_16, placed and fixed within 10 um of the pin before
the trees are built (5.5 um for each clock on run route-18, centre to
centre), and each tree grows from that buffer's output. The buffer takes
the site beside its pin and holds it while the legalizer moves the cells
there aside, since the legalizer otherwise moved one 11.3 um away on a trial
layout of release 3.0. The tree builder
also puts a buffer of its own on the pin's net, for its one sink, and the
flow takes it out again, so the pin drives the root buffer alone. In 1.0 the
builder placed its root buffer near the tree's centre and core_clk's pin
drove 64 fF of wire to it, which a timing model can show only as a lumped
pin; the pin's net is now about 0.9 fF of wire and the buffer's input (run
route-18). Each tree is sg13g2_buf_4 and sg13g2_buf_8 under that root, with
at most eight sinks on a net, because the Liberty fanout limit of 8 holds on
clock nets as well. The tree builder is held to 0.2 ns of skew. Every
clock gate, the five unit gates, the eight wrapper gates of release 3.0 and
its register gates, is a sink of the tree above it and the root of a
subtree of its own, and the builder balances the subtrees behind the gates
against the rest of the tree. Placement puts each register gate among its
flops, so the leaf below it is short.

The memory clock pins lead their capture registers. The memory input hold
times at the slow corner (1.05 ns on A_DIN and A_BM, 0.85 ns on A_ADDR) would
otherwise take about a thousand delay cells. The pins are disconnected while
the tree is built, and afterwards each memory gets an sg13g2_buf_8 of its
own on the ungated core_clk net whose timed arrival, wire included, comes
nearest 0.8 ns before the mean register arrival at the slow corner, among
the nets that still have room under the fanout limit. The buffer is placed
beside the driver of the net that it taps, so that the tree net gains only
the buffer's input and the long wire to the memory belongs to the memory's
own branch. With the buffer at the memory instead, those wires slowed the
shared tree nets above the fft, front-end and carrier-store gates by up to
0.24 ns and doubled the spread of the register arrivals (run route-11). The
choice is made twice, the second time with all eight memories hung, and
repair then leaves those buffers alone.

reg_clk is then delayed towards core_clk's insertion delay by cells after
its root buffer. Each step takes the largest of sg13g2_dlygate4sd3_1,
sg13g2_dlygate4sd1_1, sg13g2_buf_4 and sg13g2_buf_2 that keeps reg_clk's
mean late arrival within 0.05 ns of 0.15 ns after core_clk's on placement
parasitics. Up to the base of release 3.0 the flow used whole
sg13g2_dlygate4sd1_1 cells, a step of about 0.5 ns, and reg_clk ended 0.28
ns late on route-18. The aim lies above zero because routing brings
core_clk's larger tree 0.14 to 0.22 ns later than reg_clk's (runs route-20
and route-22). On route-22 the ladder took two sg13g2_dlygate4sd1_1 and one
sg13g2_buf_4 (reg_clk 0.138 ns after core_clk at the tree stage), and on the
routed layout reg_clk ends 0.017 ns before core_clk at the slow corner.
In shift both clocks come from
one tester source in phase. With a reg_clk tree 1.2 ns earlier than
core_clk's, the paths from reg_clk to core_clk missed hold there by up to
0.87 ns, and the resets, which carry an input delay on each clock in shift,
missed removal by 0.66 ns. In func the delay costs nothing,
because the crossings are bounded without clock latency and the port budgets
count from each clock's mean arrival. For the same reason each reset pin
drives its synchronizers through one sg13g2_dlygate4sd3_1, without which the
core_clk synchronizer, clocked late in its tree, missed removal in shift by
0.36 ns.

The constraints are then read again with the tree marked as built, so that
every port budget counts from the mean register arrival, and the design is
repaired for slew and load, then setup with 0.3 ns in hand, then hold with
0.1 ns in hand. Every repair stage (after the tree, on the global routes and
on the routed layout) times four scenes, func and shift each at the slow and
fast corner, and repairs them together with the same margins. The memories'
fast view is the kit's -55 C one, since it has none at -40 C.

On the routed layout of run route-22 (release 3.0),
``make clock-report CLOCK_STAGE=6_final`` gives these figures, with
core_clk's of route-18 (the base) and route-17 (release 2.0) for
comparison. Arrival is midway between the early and late time, and the lead
is the mean register arrival less the memory's own. The registers include
the 124 spare flops.

======== ======= ========= =================== ======= ======= ================
clock    corner  registers insertion (ns)      mean    skew    memory lead (ns)
======== ======= ========= =================== ======= ======= ================
core_clk slow    8,431     1.751 to 2.058      1.878   0.307   0.791 to 1.095
core_clk fast    8,431     0.735 to 0.917      0.809   0.182   0.329 to 0.440
reg_clk  slow    89        1.859 to 1.871      1.861   0.012
reg_clk  fast    89        0.771 to 0.782      0.780   0.011
route-18 slow    8,422     1.482 to 1.850      1.587   0.367   0.689 to 1.131
route-18 fast    8,422     0.626 to 0.888      0.720   0.262   0.248 to 0.510
route-17 slow    8,420     1.515 to 1.780      1.581   0.265   0.755 to 1.166
route-17 fast    8,420     0.658 to 0.834      0.703   0.176   0.332 to 0.506
======== ======= ========= =================== ======= ======= ================

The trees are about 0.3 ns deeper than the base's, because most registers
now sit behind a register gate as well as a unit gate. reg_clk ends 0.017
ns before core_clk at the slow corner and 0.029 ns before it at the fast
corner, within the 0.1 ns that the plan sets.

core_clk's skew is still above the tree builder's 0.2 ns. The clock tree
stage and the clock report measure it at each stage, as the spread of the
late register arrivals at the slow corner:

================================ ========= ================================
stage                            skew (ns) measured by
================================ ========= ================================
tree, by the builder's own count 0.156     the builder, without derates
tree, by the timer               0.226     the clock tree stage, placement
                                           parasitics, 5% late derate
after repair                     0.226     the clock tree stage
routed                           0.324     the clock report, extracted
================================ ========= ================================

The builder balances its tree on placement estimates and without the
timing derates. The 5% late derate on a tree of about 2 ns then spreads the
arrivals of its longest and shortest branches by another 0.07 ns, and the
routed clock wires, which stray from the estimate where the lanes are
crowded, add 0.10 ns more. Repair touches no clock net. The skew of the
base (0.367 ns) was not broken down in the same way. Skew between
registers costs no setup here (+0.687 ns at the slow corner on route-22)
and no hold, and the port budgets count from each clock's mean arrival.

Every flop becomes a scan flop (sg13g2_sdfrbpq or sg13g2_sdfrbp) before the
outline is sized, with SCE on scan_en. After global placement the flops are
cut into eight strips of equal count from west to east, one chain each. A
chain starts at its scan_in pin, takes the reg_clk flops of its strip first,
passes an sg13g2_dllrq_1 lockup latch on reg_clk (its reset tied high) and
then takes the core_clk flops. It runs north through the half of the strip
away from the spine and back south through the half nearer it, so it ends
near the scan pins. A chain never ends on the first stage of a synchronizer.
Repair may put buffers or inverter pairs on a link, and the floorplan check
follows them. The spare flops join the chains like any other flop, so on
run route-22 all eight chains hold 1,065 flops (seven of 1,064 and one of
1,062 on route-18). scan_en gets a planned tree of its own before repair
(section Scan enable).

Spare cells
^^^^^^^^^^^

From release 2.0 the layout carries spare cells, so that a fault found after
tape-out can be mended by a change of the metal and via masks alone. They
are inserted as clusters after global placement, at the points of a fixed
grid, and legalized with the rest of the design. Each cluster holds:

=============== ===== ==================================================
cell            count inputs tied
=============== ===== ==================================================
sg13g2_nand2_1  2     low
sg13g2_nor2_1   2     high
sg13g2_inv_1    2     low
sg13g2_mux2_1   1     low
sg13g2_xor2_1   1     low
sg13g2_a21oi_1  1     high
sg13g2_o21ai_1  1     high
sg13g2_buf_4    1     low
sg13g2_sdfrbp_1 1     data low, reset high, scan input and enable in a chain
sg13g2_tielo    2     drives at most seven of the inputs above
sg13g2_tiehi    2     drives at most seven of the inputs above
=============== ===== ==================================================

A cluster has 24 inputs to tie (the flop takes its clock, scan input and
enable from the tree and the chain), and the Liberty fanout limit is 8. Each tie
cell drives at most seven of them, so that one load stays free for parking
an input that a change frees, which gives four tie cells a cluster. The gate
outputs are left open. Gates, ties and tie nets are dont_touch, so repair
leaves them alone.

The spare flop is clocked by the tree of its region: the clock of most of
its eight nearest registers, which is reg_clk in the register port's area
and core_clk elsewhere (122 flops on core_clk and two on reg_clk on run
route-22). It is
connected before the chains are stitched, so it joins the nearest chain like
any other flop and the tree builder takes it as a sink. A change that uses it
rewires only its data, output and reset, and neither a clock tree nor a
chain changes. The chain stitcher never ends a chain on a spare flop, because
a flop with a tied reset could leave scan_out unknown after reset. The
sign-off's equivalence check takes the spare flops as they are: with scan_en
at 0 nothing reads them, and every register of the RTL is still matched.

The grid is laid out from the frozen outline. The lanes run across the whole
core (lane A 340.20 um and lane B 251.46 um tall), the spine between them is
about 580 um wide, and the narrow and short memories leave three pockets
beside them (west of u_twiddle, above lane B at u_pilot and east of
u_taps). Each region gets as few rows and columns as keep every point of it
within reach of a cluster. Rows and columns are at most 150 um apart, and
half the row pitch plus half the column pitch, plus the spread of a
cluster's cells about its point (about 12 um) and two rows for legalization,
must stay within 150 um, so that every standard-cell register lies within
150 um (Manhattan) of every cell of a whole cluster. With one row allowed
for legalization, one register of the routed layout lay 150.1 um from its
nearest cluster. The pockets hold 763 flops, and need clusters of their own.

========================================== ==========================
figure (route-22)                          value
========================================== ==========================
clusters                                   124
cells                                      1,984 (16 a cluster)
area                                       25,198 um2
share of the core less memories, keep-outs 1.35%
farthest register from a whole cluster     142.3 um placed, 142.8 um
                                           routed
========================================== ==========================

Spares are not counted in the size figures. They are not in the synthesized
netlist, whose size the sign-off holds to the locked cell count, and they do
no work until a change uses them, so counting them would make the design
look larger than its logic. Utilization leaves them out as it leaves out the
fill. On route-22 it is 54.6% placed and 59.6% routed without them (57.2%
and 60.2% on route-18), and the spares add 1.35 points.

The revision field's 32 tie cells (section Revisions) are placed where
placement put the one tie of each bit that drives the read mux, with the
other tie of that bit moved next to it, so that a metal-only change of a
bit is a short wire. They are dont_touch too.

Routing
^^^^^^^

Signals are routed on Metal2 to Metal5, and clocks on Metal3 to Metal5. Metal1
carries the rails and the cells' own pins, and nothing is drawn above Metal5
but the TopMetal1 straps. Tracks lie on the cells' grid, 0.48 um apart in x
and 0.42 um in y on Metal1 to Metal5.

The global router keeps 65% of Metal2 back, 50% of Metal3 and 15% of Metal4
and Metal5, because a crowded Metal2 slows detailed routing most. After
repair on the global routes, antenna diodes (sg13g2_antennanp) go in wherever
a net comes within 30% of the antenna ratio, and the detailed router cures
what is left with bridges and further diodes. The rows are then filled with
sg13g2_fill cells only, since the decap cells break Metal1 spacing (M1.b).
The database and DEF are written before extraction, which drops the router's
patches, and the GDS is streamed from that DEF with the kit's cell and memory
layouts.

After placement sg13g2_buf_1 is barred, and repair keeps 40% of every
capacitance limit and 20% of every slew limit in hand, and buffers wires
longer than 600 um. The global routes, from which repair estimates loads,
can be far shorter than the wires that the detailed router draws round a
memory. On one layout a net from the west pins to the pocket beside
u_twiddle was estimated at 0.05 pF and routed round u_ring0 at 0.41 pF, over
the 0.3 pF that sg13g2_buf_1 may drive, and routed loads came out up to 45%
above the estimate (run route-7). A last repair therefore runs on the routed
layout with extracted parasitics, and the nets that it changes are routed
again before the fill (run route-10).

On run route-22 the global route ends with no gcell edge short of tracks
(69 edges exceed the adjusted capacity by 79 tracks, every one with free
tracks left, against 312 edges and 390 tracks on route-18), and the
detailed route with no violation. The flow's timing on the extracted
layout, in ns, with route-18's (the base) and route-17's (release 2.0)
beside it:

===================== ======== ======== ======== ======== ======== ========
scene                 setup,   setup,   setup,   hold,    hold,    hold,
                      route-22 route-18 route-17 route-22 route-18 route-17
===================== ======== ======== ======== ======== ======== ========
func, slow            +0.724   +0.906   +0.669   +0.362   +0.302   +0.376
func, fast            +3.294   +3.153   +3.236   +0.129   +0.080   +0.125
shift, slow           +17.853  +17.551  +17.946  +0.362   +0.302   +0.375
shift, fast           +18.983  +18.889  +19.067  +0.129   +0.080   +0.125
===================== ======== ======== ======== ======== ======== ========

TNS is 0 in every scene. On route-22 the last repair put in 1,281 hold
buffers and left +0.129 ns, and routing the 3,096 nets that it changed gave
none of that back. On route-18 hold ended below the 0.1 ns that repair
keeps in hand, because routing the 1,772 nets of its last repair took back
part of the +0.121 ns that the repair had left. The sign-off's own timing
on route-22 (run signoff-19), with its extraction and 5% derates, passes in
func and shift at the slow, typical and fast corners, with +0.687 ns of
setup and +0.126 ns of hold at worst (+0.804 ns and +0.095 ns on route-18,
run signoff-17).
Repair aims at 0.5 ns of setup, above the pipelines' 0.3 ns, because routing
takes back part of what repair wins on the global routes: aiming at 0.3 ns,
run route-13 ended at +0.37 ns at the sign-off.

Timing at placement
^^^^^^^^^^^^^^^^^^^

Placement is timed at the slow corner (1.08 V, 125 C) with every flop a scan
flop, the five clock gates of the RTL, 5% early and late derates on cells and
nets, 0.26 ns of setup uncertainty, parasitics estimated from the placement
and ideal clocks. On the full design (run place-2, commit de8d633) setup is
met with +0.956 ns and no negative slack anywhere. Hold reads -0.701 ns, on
the data inputs of the memories, which the early memory clock branch is there
to cover once the tree is built.

The specification keeps 0.3 ns of setup slack on every stage of the butterfly
and readout pipelines. ``make pipeline-slack`` reports the worst slack into
each stage's registers, or into the memory pins for the write and the port
pins for the output register:

=================== ============================ ========= ========
pipeline            stage                        endpoints slack
=================== ============================ ========= ========
butterfly, readout  read and capture             192       +1.010
butterfly, readout  select (bank select)         64        +4.694
butterfly           partial products             182       +1.195
butterfly           multiplier sum               42        +0.956
butterfly           add, subtract and narrowing  192       +1.392
butterfly           write                        417       +4.521
readout             multiplier stage 1           136       +1.146
readout             multiplier stage 2           46        +1.084
readout             narrowing                    138       +2.175
readout             output register              68        +2.648
=================== ============================ ========= ========

Slacks are in ns. The two pipelines share the capture registers and the bank
select. Once the memory clocks lead their registers, the capture stage gains
that lead and the write and address paths into the memories lose it. On the
routed layout of run route-22, with propagated clocks and extracted
parasitics, ``make pipeline-slack`` gives the slacks below, with route-18's
for the base, route-17's for release 2.0 and route-12's for release 1.0.
Since release 3.0 a stage's endpoints include the enable of every clock
gate that clocks its registers, and the counts are route-22's.

=================== ============================ ========= ======== ======== ======== ========
pipeline            stage                        endpoints route-22 route-18 route-17 route-12
=================== ============================ ========= ======== ======== ======== ========
butterfly, readout  read and capture             195       +1.666   +1.875   +1.771   +1.808
butterfly, readout  select (bank select)         65        +4.346   +4.221   +4.568   +4.633
butterfly           partial products             142       +0.897   +1.013   +1.056   +0.963
butterfly           multiplier sum               39        +1.375   +1.154   +1.384   +1.309
butterfly           add, subtract and narrowing  209       +1.276   +1.323   +1.299   +1.369
butterfly           write                        417       +2.017   +0.905   +1.547   +4.262
readout             multiplier stage 1           100       +0.744   +1.002   +0.782   +0.946
readout             multiplier stage 2           52        +0.970   +1.088   +1.002   +1.086
readout             narrowing                    157       +1.643   +1.793   +1.985   +1.797
readout             output register              68        +3.095   +2.952   +3.078   +2.977
=================== ============================ ========= ======== ======== ======== ========

On route-22 the readout's first multiplier stage keeps the least of any
stage, +0.744 ns, as it did on route-17 (+0.782 ns). The sign-off's worst
setup path of route-22 (+0.687 ns, run signoff-19) ends in that stage, from
u_freq_wiener.channel_im[12] into u_equalizer.u_multiplier.product_k2[31].
On route-18 the write stage kept the least, +0.905 ns, and the sign-off's
worst setup path (+0.804 ns, run signoff-17) went from
u_fft_control.cs_fft_write_bank[0] into u_cs0's A_MEN, where the memory
clock led its registers by 1.13 ns. On route-17 the write stage's worst
path went into u_cs0's A_ADDR[6] through three hold delay cells (2.35 ns in
all) and met a lead of 1.17 ns. The report fails when a stage keeps less
than 0.3 ns, and it is one of the own checks of ``make checks``. With a
repair aim of 0.2 ns the readout's first multiplier stage kept only +0.41
ns (run route-11).

Simulation models
^^^^^^^^^^^^^^^^^

The memory wrappers instantiate the kit's SRAM models, which the simulator
runs as they are with ``FUNCTIONAL`` defined. The kit's model of
sg13g2_slgcp_1 drives its latch through specify-block delayed nets and a UDP,
which the simulator leaves undriven, so simulations of the RTL take
``tb/models/sg13g2_slgcp_1.sv`` in its place: a latch that is open while the
clock is low, ANDed with the clock. The revision field's tie cells get the
one-line models ``tb/models/sg13g2_tiehi.sv`` and ``sg13g2_tielo.sv`` in the
same way. These files must be on the file list of every RTL simulation and
must never reach synthesis.

Checks
^^^^^^

The placement stage stops on an unconstrained endpoint, a constraint that
matches nothing, a memory that is not fixed, not on the manufacturing grid,
not in its planned orientation or overlapping another, and a supply pin that
is not on VDD or VSS. ``scripts/check_floorplan.tcl`` then reads the placed
layout and holds it to these targets:

* the starting utilization setting is 54% and the core is 1.6:1;
* the die and core are exactly the frozen outline of the settings;
* utilization at the floorplan lies between 6 points below and 2 points
  above 54%, and placed utilization, which repair raises, between 50% and
  62%. The outline was sized for release 2.0's netlist, and release 3.0's
  clock gates took out the hold multiplexers, which brought the figure to
  51.0% (run route-22);
* no cell lies inside a memory keep-out;
* every memory is in its row and slot, flush where planned and in its
  orientation, with R1 on the north edge and R4 on the south edge;
* every pin is on its edge and span and on Metal2 to Metal5;
* routing layers stay within Metal1 to Metal5, supply pins are on TopMetal1
  and nothing is drawn on TopMetal2;
* every TopMetal1 strap of VDD and VSS is a pin from the south edge to the
  north edge, and every memory has VDD and VSS straps on Metal5;
* eight chains run from scan_in to scan_out through every scan flop, their
  lengths differ by no more than the lockup latches, and none ends on a
  synchronizer's first stage. A link is followed through any buffers,
  inverters and delay cells that repair put on it, however many, with the
  same chain walk as the scan checks.

* every standard-cell register lies within 150 um (Manhattan) of every
  cell of at least one whole spare cluster; every cluster holds its twelve
  gates and flop and at least one tie-high and one tie-low cell; every spare
  tie drives at most seven inputs of its own cluster; every spare gate input
  is tied and every spare gate output is open; every spare flop has its
  clock on a tree, its data and reset tied and its scan input and enable in
  a chain, and no chain ends on one.

The check reads the floorplan's DEF for the outline and the utilization at
the floorplan, and the placed DEF for all of the list. ``make checks`` runs
it on the routed DEF as well. Utilization leaves the spares and the fill out,
and the spares' count, area and share are printed apart. It prints the
outline, utilization overall and per lane, the straps and the chain lengths.

It was seen to fail on a moved outline. The layout that the flow built for
commit cd95df5 before the outline was fixed, which solved its outline from
its own netlist, is 0.48 um narrower, and the check gives::

  FAIL: die is 0.0, 0.0, 2180.16, 1368.36 um, the setting gives 0.0, 0.0, 2180.64, 1368.36 um
  FAIL: core is 3.84, 3.78, 2176.32, 1364.58 um, the setting gives 3.84, 3.78, 2176.8, 1364.58 um

The sign-off's faults check plants a moved outline setting, a memory
turned away from its lane (u_cs0 flipped to MX) and a placed layout with the
spare cluster spare_5_3 removed in a copy, and expects this check to fail on
each. Without spare_5_3 seven registers of the pocket above lane B beside
u_pilot lie 151 to 168 um from a whole cluster, for example::

  FAIL: register u_pilot_estimator.history_value\[29\]$_DFF_PP0_ lies 167.8 um from the nearest whole spare cluster spare_5_4, more than 150 um
