route-23: mode C's guard and the timing loop's range
====================================================

route-23 is the layout of release 3.0's RTL with two faults of its function
mended: mode C's guard of 256 samples (Ts = 960) in the mode package, and
the timing loop's error taken within half a turn with the backoff kept
(commits 523fc78 to 5de2a24). The flow, its settings and the constraints are
3.0's. The layout was built with ``make gds`` from synthesis, as a new run
rather than an ECO, because the mode package's constants reach the symbol
counters, the correlator's lags and the sequencer, and the loop's backoff
product is new logic. It was built in the working folder and again, byte for
byte (final DEF md5 af647dd5...), by the sign-off run signoff-21 in a clean
clone of commit c4c8c5d.

Synthesis gave 52,235 cells and 8,412 registers, with 721 register gates
over 5,336 flops. The sign-off counts 52,227 cells, and 66,948 placed with
the 1,984 spare cells, so 64,964 without them.

==================================== =============== ==============
figure                               route-22 (3.0)  route-23
==================================== =============== ==============
synthesized cells, registers         51,595, 8,396   52,235, 8,412
placed cells, spares included        66,213          66,948
cell area, spares included, um2      1,140,510       1,147,477
setup, sign-off, func slow           +0.687 ns       +0.629 ns
hold, sign-off, fast                 +0.126 ns       +0.111 ns
global route, edges over capacity    69 (79)         78 (94)
detailed route violations            0               0
core_clk skew at the registers, slow 0.307 ns        0.353 ns
reg_clk against core_clk, slow       0.017 ns early  0.070 ns late
==================================== =============== ==============

Sign-off figures are from run signoff-21, the others from the flow's logs
and ``make clock-report`` (``CLOCK_STAGE=6_final`` for the routed clocks).
The tree builder reported 0.190 ns of core_clk skew at the slow corner, and
the clock report gives 0.386 ns on the routed layout with the derates. The
routed skew and reg_clk's lag cost no slack: the capture hold between the
clocks is the figure that depends on them, and ``make capture-hold`` gives
it in run signoff-21.

The cells added are the loop's backoff product (9 by 18 bits, registered)
and its 24-bit error, and the symbol counters' new constants. Typical-corner
views were not made.
