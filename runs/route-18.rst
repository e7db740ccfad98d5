route-18: the base of release 3.0 from synthesis
=================================================

Release 3.0 is measured against a base: release 2.0.1's function as revision
4, laid out by 2.0's flow as it stands. route-18 is that layout, built by
``make gds`` at commit 0148093 in the working folder and again, byte for
byte (final DEF md5 128440f4...), by the sign-off run signoff-18 in a clean
checkout. No setting, script or constraint of the flow changed from release
2.0, and no fix was needed to close.

Synthesis gave 59,580 cells with 8,386 registers as the sign-off counts
them, against 59,640 and 8,384 for 2.0. The two new registers are
irq_status[7] and irq_enable[7]. The flow took 2 minutes 36 seconds from
synthesis to GDS with its six threads.

==================================== ============== ==============
figure                               route-17 (2.0) route-18 (base)
==================================== ============== ==============
synthesized cells, registers         59,640, 8,384  59,580, 8,386
placed cells, spares left out        71,150         70,760
cell area, spares left out, um2      1,128,384      1,126,826
setup, sign-off, func slow           +0.760 ns      +0.804 ns
hold, sign-off, func fast            +0.126 ns      +0.095 ns
detailed route violations            0              0
every pipeline stage                 +0.782 ns      +0.905 ns
core_clk skew at the registers, slow 0.265 ns       0.367 ns
reg_clk after core_clk, slow         0.24 ns        0.28 ns
==================================== ============== ==============

Sign-off figures are from run signoff-17 on this layout, the others from
the flow's logs and ``make integration-tables``. The layout has 390 fewer
cells than route-17. Repair used 505 fewer sg13g2_buf_2 and 216 fewer
sg13g2_a21oi_1, and hold repair 343 more delay cells (sg13g2_dlygate4sd2_1
and sd3_1 up, sd1_1 down). The worst setup path now runs from
``u_fft_control.cs_fft_write_bank[0]`` to ``u_cs0``'s A_MEN, and the worst
hold is at ``u_sample_frontend.port_i[11]``, the west port register, at the
fast corner.

Global routing ended with 390 tracks over the adjusted capacity on 312 gcell
edges, every one with free tracks left, as in route-17, and the detailed
router left no violation. reg_clk's tree still ends later than core_clk's at
the slow corner, now by 0.28 ns against the plan's 0.1 ns, which stays
open for release 3.0; shift hold passes at both corners, and the capture
cycle keeps +0.405 ns from core_clk to reg_clk and +0.149 ns back at the
fast corner (``make capture-hold``).
