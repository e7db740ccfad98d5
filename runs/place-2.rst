place-2: first placement of the complete top
============================================

The flow through placement on the complete top, at commit de8d633 with
WORD_WIDTH 18, run from a clean export of that commit with ``make flow-ci``.
It is the first run in which every unit is wired, so the outline comes from
the real netlist and no longer from the architecture's estimate.

The outline is solved from the netlist in the floorplan, so nothing in the
settings had to change for the full design: the flow sized the core for 54%,
and the floorplan check passes with placed utilization inside its window. The
lane split of 57.3% for lane A, set from the estimate, leaves both lanes
within 1.4 points of each other after placement, so it stays.

========================================= ==========================
figure                                    value
========================================= ==========================
synthesis                                 66,332 cells, 8,918 flops
placed standard cells                     73,251
standard-cell area with scan flops        1,097,848 um2
core                                      2,234.40 x 1,398.60 um
utilization at the floorplan              53.8%
placed utilization (overall, A, B, rest)  56.1%, 56.5%, 57.9%, 53.5%
setup WNS, TNS (slow, ideal clocks)       +0.956 ns, 0.000 ns
hold WNS (slow, ideal clocks)             -0.701 ns
global placement overflow                 0.0988
chains                                    seven of 1,115 flops, one of 1,113
========================================= ==========================

Against place-1, on the partial top:

====================== ============== ==============
figure                 place-1        place-2
====================== ============== ==============
placed cells           10,896         73,251
core                   1,788.96 x     2,234.40 x
                       1,118.88 um    1,398.60 um
placed utilization     23.0%          56.1%
floorplan check        fails          passes
setup WNS              +1.343 ns      +0.956 ns
====================== ============== ==============

The check's lines::

  utilization: 56.1% overall, lane A 56.5%, lane B 57.9%, spine and pockets 53.5%
  chains: 1115 1115 1115 1115 1115 1115 1115 1113
  check_floorplan: passed

Design repair inserted 975 buffers and 1,087 tie cells (for the reset pins
of flops without a reset), and timing repair removed 690 buffers, added 418
and resized 4,775 cells. The worst setup endpoints are the
FFT multiplier's sum register and the memory capture registers, each near
+1.0 ns::

  u_fft_control.u_datapath.u_multiplier.p_im[33]$_DFF_P_/D   8.07  7.11  0.96 (MET)
  u_cs2.read_data[59]$_DFF_P_/D                              8.11  7.10  1.01 (MET)
  u_tracking_loops.nco_frequency[31]$_DFFE_PP0P_/D           8.06  7.05  1.01 (MET)

Placed timing is well inside the target of about 5% of the period, so no RTL
path needed a change. Synthesis, before any repair and with wires by fan-out
alone, had read -1.29 ns on the rotator and the frame test's sums, and those
paths now meet with +1.13 ns or more. The hold figure is the memories' data
input hold (u_pilot A_DIN at -0.70 ns), which the early memory clock branch
is meant to absorb.

Stage slacks of the two fixed pipelines (ns), from ``make pipeline-slack``:

=================== ============================ ========
pipeline            stage                        slack
=================== ============================ ========
butterfly, readout  read and capture             +1.010
butterfly, readout  select (bank select)         +4.694
butterfly           partial products             +1.195
butterfly           multiplier sum               +0.956
butterfly           add, subtract and narrowing  +1.392
butterfly           write                        +4.521
readout             multiplier stage 1           +1.146
readout             multiplier stage 2           +1.084
readout             narrowing                    +2.175
readout             output register              +2.648
=================== ============================ ========

The placed netlist proved equivalent to the RTL, and the early sign-off run
on the placed DEF passed sdc, constrained and exceptions (SIGNOFF PARTIAL).
The whole of ``make flow-ci`` took 3 min 9 s on 6 threads (synthesis about
35 s, equivalence 30 s, early sign-off 1 min 40 s).

The placed count is 2.3 times the specification's 32,000 and above the
64,000 that the locked limits name as the ceiling. The sign-off size check
holds the synthesized count to 1.5 times that setting (96,000), so it does
not catch this. The run record sizing-1 gives the counts by unit.

Not run: clock tree, routing, hold repair with propagated clocks, IR drop.
The lock check had nothing to compare in the export, which stands outside
the project folder, and it passed when the same targets ran in the working
tree (2 min 54 s).
