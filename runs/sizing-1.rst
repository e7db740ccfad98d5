sizing-1: first full synthesis and the word width
=================================================

The first synthesis of the complete top, at commit de8d633, where every unit
is wired. WORD_WIDTH is passed from ``demod`` to every datapath unit and to
the estimator's shared multiplier, so one parameter at the top sets it. We
synthesized the top at 16, 18 and 20 (``make synth-sweep``), once flat and
once with every module kept for the counts by unit, and placed each width
through the flow with the top's default changed in a scratch copy.

The design is about twice the planned size at every width. The specification
plans about 32,000 placed cells and locks a ceiling of 64,000, and even at
WORD_WIDTH 16 the placed count is 72,380.

Counts by unit
--------------

Standard cells from the run that keeps every module (its total is within 0.4%
of the flat run), against the architecture's estimate. Each multiplier is
counted in the unit that uses it, so the estimator includes its shared
multiplier and the FFT and equalizer their own.

====================== ======== ======== ======== ========
unit                   estimate W = 16   W = 18   W = 20
====================== ======== ======== ======== ========
front end              2,000    2,096    2,060    2,052
correlator             2,500    6,628    6,587    6,551
input ring             800      837      847      823
FFT                    7,500    12,088   12,100   12,226
carrier store          1,800    297      297      295
estimator              7,300    28,111   28,916   29,567
equalizer              4,500    5,048    5,110    5,191
tracking loops, CORDIC 2,500    6,341    6,370    6,322
register port, file    2,400    1,392    1,389    1,400
sequencer              700      342      344      346
east port              400      762      763      741
memory capture                  801      796      791
top and clock gates             1,064    966      1,016
====================== ======== ======== ======== ========

The estimator splits as follows.

===================== ======== ======== ========
module                W = 16   W = 18   W = 20
===================== ======== ======== ========
frame_sync            10,205   10,461   10,462
shared multiplier     4,910    5,380    6,028
pilot_estimator       3,972    4,047    4,060
freq_wiener           3,156    3,188    3,182
channel_stats         2,985    2,968    2,986
time_wiener           2,883    2,872    2,849
===================== ======== ======== ========

Totals
------

=============================== ========= ========= =========
figure                          W = 16    W = 18    W = 20
=============================== ========= ========= =========
synthesized standard cells      65,595    66,332    67,099
registers                       8,862     8,918     8,974
placed standard cells           72,380    73,251    74,507
cell area with scan flops (um2) 1,088,850 1,097,848 1,108,544
setup WNS after placement (ns)  +0.838    +0.956    +0.991
=============================== ========= ========= =========

The placed count adds 1,092 tie cells (every flop has a reset pin, and one
without a reset needs a tie), about 3,000 buffers from repair, three lockup
latches with their ties and a few hold buffers to the synthesized count.

The units that exceed their estimates are the estimator (about four times,
with frame_sync alone above the estimate for the whole estimator), the
correlator and the tracking loops with the CORDIC (each about 2.6 times) and
the FFT (1.6 times). They also hold twice the planned flops: 8,918 against
about 4,500, of which frame_sync has 1,300, the FFT 1,490 and the correlator
929. The carrier store, register port and sequencer came in under their
estimates. A step of WORD_WIDTH moves the total by about 750 cells (1.1%),
mostly in the multipliers, which is within synthesis's own spread between
seeds. No width in the allowed range brings the design near 32,000 or under
the ceiling.

Units alone
-----------

Before the top was complete, each unit was synthesized as its own top at
WORD_WIDTH 18 (``make synth-alone``), with every port given a tenth of the
period outside. The slack is synthesis's own, before any repair, with ideal
clocks and wires by fan-out. reg_port has two clocks and no port named clk,
so it was counted but not timed alone.

=============== ====== ===== ======== =============================================
unit            cells  flops slack    worst endpoint
=============== ====== ===== ======== =============================================
sample_frontend 1,933  210   -0.609   NCO phase accumulator
gi_correlator   6,559  929   -1.129   saturation flag after the mode divide
input_ring      1,160  137   +3.307   ring address
fft_control     11,652 1,490 -0.830   write word, from the multiplier sum
carrier_store   652    68    +4.028   memory address
pilot_estimator 4,041  700   -0.410   pilot read address, from the mode
frame_sync      10,348 1,300 -1.061   coherent sum, from the shared multiplier
time_wiener     2,835  700   -0.855   40-bit sum, from the shared multiplier
freq_wiener     3,225  662   -0.972   40-bit sum, from the shared multiplier
channel_stats   2,906  510   -0.846   delay-spread sum, from the shared multiplier
tracking_loops  3,544  494   -0.710   loop error, from the mode
cordic          2,440  298   -0.445   vectoring angle
equalizer       5,014  242   -0.768   partial product, from the bank select
carrier_out     613    148   +4.150   carrier index
reg_port        202    92             not timed alone
reg_file        1,148  206   +2.528   discard counter
sequencer       324    77    +2.202   release counter
=============== ====== ===== ======== =============================================

Most counts agree with the top's within 6%. The carrier store and the input
ring come out larger alone (652 against 297, 1,160 against 847), because
inputs that the top holds constant are free here. Every negative slack
here is gone after placement and repair of the whole design (run place-2),
where the same endpoints meet with +0.96 ns or more, so no unit needed a
pipeline change.

Choice
------

The specification sets WORD_WIDTH to the width whose placed count is nearest
32,000, which is 16. The gain over 18 is 871 placed cells.

Commit 9630288 set 16 in ``demod``, the specification's number formats and
the model, and generated the test cases again. Every unit test and all ten
testbench runs passed at 16, and ``model/quality.py`` gave the same MER at 16
and 18 on all ten test channels (28.8 dB flat and 16.0 dB CSI-weighted
fading in mode A, for example). Run records from area-1 on are at 16.

Scan check
----------

The placement at 20 failed the floorplan check::

  FAIL: chain 7 breaks after u_freq_wiener.channel_im\[4\]$_DFFE_PP_
  FAIL: 398 of 8974 scan flops are on no chain

The chain was whole. Repair had strung an inverter, three buffers, a second
inverter and one more buffer on that link, six cells, and the check followed
a link through at most five. The check now follows buffer trees to any depth
and visits each net once (commit e0b06ef). With that it passes at 16, 18 and
20, and it still fails a copy of the placed layout with one scan input cut::

  FAIL: chain 2 breaks after u_frame_sync.group_large\[0\]\[35\]$_DFFE_PP_
  FAIL: 31 of 8918 scan flops are on no chain

Not run: the clock tree, routing and anything after it, at every width.
