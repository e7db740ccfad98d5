area-1: the same function in fewer cells
========================================

Run sizing-1 left the complete top at about 73,000 placed cells, more than
twice the specification's plan of about 32,000 and above its ceiling of
64,000. This run reworks the units that were furthest over their estimates,
keeping every result bit-exact in the cycles in which it is read, every phase
and pipeline length, and every word width, carrier and tap count. At the
block's word width of 16 the placed count falls from 72,625 to 63,971, just
under the ceiling.

Causes
------

Most of the excess came from four habits of the RTL rather than from the
function itself.

* The complex multiplier formed four real products. Each 18 x 16 product
  costs about 1,100 cells in this library, which has no full-adder cell, so
  the three multipliers made up about 15,000 cells.
* ``frame_sync`` built the coherent part of its frame test in parallel: six
  40-bit negations, three compare-and-swap stages and a six-input 42-bit sum,
  all for one cycle per symbol. Each spacing sum had its own 40-bit adder, and
  the threshold product shifted energy left by a variable amount, a 50-bit
  shifter. ``channel_stats`` likewise had an adder for each of its five sums,
  although their products never arrive in the same cycle.
* Many pipeline and result registers had load enables although each value is
  read only in the cycle after it is made. Synthesis builds an enable as a
  select of two cells in front of the flop, so a 40-bit stage costs about 80
  cells more than it needs.
* A register that always holds zero, or holds a word twice, or holds a value
  that another unit's register holds at the same time, stays in the netlist,
  because synthesis keeps every register that the RTL names.

Changes
-------

Each unit was synthesized alone at WORD_WIDTH 18 with the unit constraints,
as in ``make synth-alone``. The slack is synthesis's own, with wires by
fan-out and before any repair. Synthesis spends spare time on area, so these
slacks move both ways and say little about the placed design, whose stage
slacks are given further down.

======= ================ ============================================ ============= =========== ==============
commit  unit             change                                       cells         flops       slack (ns)
======= ================ ============================================ ============= =========== ==============
c9a5361 cmul             three real products with pre-adders          4,863 4,337   207 176     -0.53 -0.72
97cf7af frame_sync       spacing sums through the pair magnitude      10,348 6,112  1,300 1,065 -1.06 -1.43
                         stages one a cycle, one shared sum adder,
                         threshold product shifted right
e858d90 channel_stats    one adder for the real and one for the       2,906 2,403   510 510     -0.85 -0.61
                         imaginary sums
2f94e87 time_wiener      grid index and newest slot held from issue,  2,835 2,744   700 584     -0.86 -0.93
                         write word registered once
5045511 pilot_estimator  history write word registered once           4,041 4,030   700 668     -0.41 -0.68
ced069b frame_sync       stage registers load in every cycle          6,112 5,654   1,065 1,065 -1.43 -0.92
a604ac4 cordic           input and normalized registers load in every 2,440 2,031   298 298     -0.45 -0.71
                         cycle
8ab8bf7 gi_correlator    stage registers from the narrowed sample to  6,559 6,193   929 929     -1.13 -0.83
                         the metric load in every cycle
1ecfddc tracking_loops   frequency term, slope and filtered error     3,562 3,371   496 496     -1.01 -0.59
                         load in every cycle, one gain shifter
91ff97f pilot_estimator  constant operand bits out of registers,      4,030 3,979   668 640     -0.68 -0.56
                         frequency cell loads in every cycle
6c308de time_wiener      zero tap, conjugate flag and upper tap       2,744 2,749   584 560     -0.93 -0.74
                         address bits driven as constants
0cc5f2a channel_stats    16-bit operand widened at the port           2,403 2,414   510 506     -0.61 -0.63
6f65b03 cordic           result registers load in every cycle         2,031 1,882   298 298     -0.71 -0.38
2f0f85e pilot_estimator  multiplier takes the cell from its flight    3,979 3,896   640 608     -0.56 -0.56
                         register
639905f tracking_loops   frequency term out of the reset              3,371 3,339   496 496     -0.59 -0.47
d018df6 channel_stats    pilots and grid estimate read from the time  2,414 2,132   506 410     -0.63 -0.68
d018df6 time_wiener      pilot outputs held until the next carrier    2,749 2,798   560 560     -0.74 -0.88
19bb538 tracking_loops   CORDIC request driven from the sums' own     3,339 3,294   496 419     -0.47 -0.68
                         registers
======= ================ ============================================ ============= =========== ==============

The multiplier now computes k1 = a_re (b_re + b_im), k2 = b_im (a_re + a_im)
and k3 = b_re (a_im - a_re), so that a b = (k1 - k2) + j (k1 + k3).
Conjugating b only turns the sign inside the pre-adder of k1 and the sign of
k2. Each product still fits the old sum width, so the sums are exact at every
width. Besides the unit tests, a throwaway testbench compared it with the old
multiplier on four million random operands at each of the widths 16, 18 and
20, with the extreme values forced in a third of the cases, and found no
difference.

The enables were taken off only where every reader uses the register in the
cycle after it is loaded: the next pipeline stage behind a valid flag, the
CORDIC's clients in the cycle that done marks, and the frequency loop's add
in the cycle after a result. Where a unit now reads another unit's register
instead of a copy, the source holds the value for at least two cycles past
the read. The time filter's pilots and grid estimate stay put for eight
cycles after their pulse, the frequency-reference sum from frequency_ready to
the next frame step, and the Doppler and delay sums from stats_ready to the
next time phase.

Cells by unit
-------------

From the synthesis that keeps every module, at WORD_WIDTH 18, before the
first change (8372e65) and after the last (19bb538). Each multiplier is
counted with the unit that uses it. A single module's figure can move by a
few hundred cells when another module changes, so the per-change figures
above are the better guide for one unit.

======================== ======== ======= =======
unit                     estimate before  after
======================== ======== ======= =======
front end                2,000    2,071   2,053
correlator               2,500    6,611   6,338
input ring               800      844     840
FFT                      7,500    12,197  11,565
carrier store            1,800    296     296
estimator                7,300    28,969  22,599
equalizer                4,500    5,063   4,803
tracking loops, CORDIC   2,500    6,338   5,645
control, east port       3,500    2,498   2,500
memory capture                    820     801
top                               1,018   1,014
total                             66,737  58,466
======================== ======== ======= =======

The estimator splits as follows.

===================== ======= =======
module                before  after
===================== ======= =======
frame_sync            10,470  5,695
shared multiplier     5,404   4,814
pilot_estimator       4,032   3,831
freq_wiener           3,197   3,183
channel_stats         2,977   2,234
time_wiener           2,889   2,842
===================== ======= =======

Totals
------

Both columns are at WORD_WIDTH 16, the block's width since 9630288. The
before column is 8372e65 with that default changed in a scratch copy, run
through the same flow (``make place``) from a folder of its own.

=============================== =========== ===========
figure                          before      after
=============================== =========== ===========
commit                          8372e65     19bb538
synthesized standard cells      65,652      57,134
registers                       8,864       8,144
placed standard cells           72,625      63,971
cell area with scan flops (um2) 1,137,794   1,019,000
setup WNS after placement (ns)  +0.833      +0.779
hold WNS, ideal clocks (ns)     -0.691      -0.559
global placement overflow       0.0987      0.0991
=============================== =========== ===========

The floorplan check on the new placement::

  utilization: 56.5% overall, lane A 57.0%, lane B 57.2%, spine and pockets 54.9%
  chains: 1018 1018 1018 1018 1018 1018 1018 1018
  check_floorplan: passed

Stage slacks of the two fixed pipelines (ns), from ``make pipeline-slack``:

=========== ============================ ======== ========
pipeline    stage                        before   after
=========== ============================ ======== ========
both        read and capture             +0.871   +0.857
both        select (bank select)         +3.385   +4.446
butterfly   partial products             +0.855   +0.779
butterfly   multiplier sum               +0.962   +1.369
butterfly   add, subtract and narrowing  +0.867   +1.361
butterfly   write                        +3.085   +3.583
readout     multiplier stage 1           +1.081   +0.784
readout     multiplier stage 2           +0.864   +0.954
readout     narrowing                    +1.524   +1.633
readout     output register              +3.270   +2.942
=========== ============================ ======== ========

The pre-adders lengthen the multiplier's first stage, which is now the
design's worst setup endpoint in both pipelines, still 0.48 ns above the
0.3 ns that every stage must keep.

Placement adds 6,100 to 6,900 cells to the synthesized count, mostly
buffers and inverters from timing-driven global placement and about 1,090
tie cells, and the amount moves between netlists that differ little. Two
runs along the way show the spread: 639905f synthesized to 57,771 and placed
at 63,917 (WNS +1.032 ns), while 19bb538, 637 cells smaller in synthesis,
placed at 63,971. The margin under the ceiling is therefore within that
spread.

Tests
-----

After each change the unit's own test (``make fft-test``,
``equalizer-test`` and ``estimator-test`` for the multiplier,
``estimator-test`` for the estimator units and loops, ``frontend-test`` for
the correlator), ``make control-elab`` and the top-level runs mode_a and
mode_e passed. The estimator test ran at WORD_WIDTH 18 until the block moved
to 16, and from then on at 16 in the tree and at 18 from a scratch copy of
the model and bench. A copy of ``frame_sync`` that skips the third spacing
sum fails the estimator test in every mode, so the test sees the coherent
part. At the last commit all ten top-level runs (``make sim-all``) pass. They
took 60 s together against the bench's budget of 40 s, on a machine shared
with other jobs. The placed netlist of 19bb538 proved equivalent to the RTL
(``make equiv``).

Not kept, not run
-----------------

* Three products instead of four in the correlator's 8-bit multiplier gave
  6,355 cells alone against 6,193, because synthesis built the shared
  product into both sums. It was dropped.
* Sharing the two gain shifters of ``tracking_loops`` on its own changed
  nothing, since synthesis already shared them. It went in with 1ecfddc.
* The constant-bit changes (91ff97f in part, 6c308de, 0cc5f2a) remove 24 to
  28 flops but move the units alone by no more than synthesis's own spread.
* ``make frontend-lint`` fails before and after these changes on the
  assertion blocks of ``gi_correlator`` and ``rotator`` (a reset used both as
  asynchronous reset and as a condition).
* Not run: the clock tree, routing and everything after it, the gate-level
  runs and sign-off.
