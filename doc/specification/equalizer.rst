Readout: frequency filter, equalizer and east port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Phase 4 turns the stored carriers of symbol s into equalized values with
channel-state information on the east port. Three units take part.
``freq_wiener`` interpolates the grid estimates of s across every carrier
with a 12-tap real Wiener filter, on the estimator's multiplier.
``equalizer`` reads each carrier Y from the slot of s and forms Y conj(H) and
\|H\|^2 on a multiplier of its own. ``carrier_out`` holds the east port's
output register and a skid register behind it. The carriers leave in order,
one every 12 cycles while car_ready is high, because the filter needs 12
multiply-accumulates per carrier and the estimator's multiplier does one a
cycle.

Frequency filter
^^^^^^^^^^^^^^^^

Carrier c (c = k - kmin) lies between the grid carriers g = c div x and
g + 1, at offset d = c mod x. Its estimate uses the 12 grid estimates from
g - 5 to g + 6, with each index clamped to 0 to G - 1, so near the band edges
the outermost estimate is repeated:

    H(c) = round_sat(sum_j w_j Hgrid(clamp(g - 5 + j)) >> (15 + W - 16), 16)

The taps w_0 to w_11 are real Q1.15 values, chosen by the committed delay
class and by d. The products are exact and summed in 40 bits, as in the
estimator's other filters. For example, carrier c = 1 of mode A (x = 4) has
g = 0 and d = 1, and uses Hgrid(0) six times and Hgrid(1) to Hgrid(6) once.

The 12 estimates under the filter sit in a shift register. At readout_start
the unit reads the 12 estimates of carrier 0 (clamp(-5) to clamp(6)), one
carrier-store read a cycle. From then on, the register moves on by one grid
carrier before every carrier with d = 0, taking in Hgrid(clamp(g + 6)), which
costs one carrier-store read. A symbol therefore takes 12 + G - 1 grid reads
and C carrier reads. Each grid estimate is element g mod 2 of word
grid_base + g div 2 in bank grid_bank (``carrier_map_pkg``).

Tap memory
""""""""""

The frequency filter owns tap words 64 to 511. Two taps share a word, the
even tap in bits 15:0 and the odd tap in bits 31:16:

    word(class, d, j) = 64 + 8 (4 class + d) + j div 2

The highest word read is 189 in modes A and E, 173 in modes B and C and 165
in mode D. Words of offsets d of x or more are not read, nor words above
those.
``freq_tap_image(mode)`` in ``model/equalizer.py`` gives the words that
firmware loads. It designs each set for a flat delay profile of half width t
around the window origin, so the correlation between carriers is a sinc and
the taps are real, with a noise floor 20 dB under the channel. Each set is
scaled to a sum of 1, so a flat channel passes unchanged. The half width of
class q is (q + 1) / 4 of the smaller of the guard Tg and N / (2 x), the
widest spread that the grid spacing can carry:

==== ========================== ===========================
mode half width of class 3 (t)  classes 0 to 2
==== ========================== ===========================
A    128 samples (Tg)           32, 64, 96
B    256 (Tg)                   64, 128, 192
C    176 (N / 2x, below Tg)     44, 88, 132
D    224 (N / 2x, below Tg)     56, 112, 168
E    48 (Tg)                    12, 24, 36
==== ========================== ===========================

Because the pass band is symmetric, an echo anywhere from -t to +t of the
window origin is followed, so a causal profile of echoes up to t after the
first path needs the class whose t covers the last echo. In modes C and D,
where N / (2x) is below Tg, echoes later than 176 and 224 samples fall outside
every class.

Equalizer
^^^^^^^^^

For each carrier the equalizer reads Y, element c mod 2 of word
slot_base + c div 2 in bank slot_bank for slot_out, and uses H(c) from
``freq_wiener``. Both products are exact on the equalizer's multiplier,
which widens only its first operand (Y, or H for \|H\|^2) to W bits and
takes the second, H, at 16 bits, so both widths give the same carriers:

    car_i + j car_q = round_sat(Y conj(H) >> (11 + W - 16), 20)
    car_csi = round_sat(\|H\|^2 >> (15 + W - 16), 16), unsigned

Taking H as a Q1.15 gain, car_csi is \|H\|^2 in unsigned Q1.15 (32,768 for
\|H\| = 1, saturating just below 2), and car_i and car_q are Y conj(H) in the
units of Y with 4 fraction bits. The demapper's symbol estimate is therefore
(car_i + j car_q) / (16 car_csi). For example, Y = 4000 and H = 4000 (both
real) give car_i = round(16e6 / 2^11) = 7813, car_q = 0 and car_csi =
round(16e6 / 2^15) = 488, and 7813 / (16 x 488) = 1.0006. car_i and car_q
saturate only when Y and H are both near full scale, and car_csi only when
\|H\|^2 reaches 2^31.

Carrier schedule
^^^^^^^^^^^^^^^^

Every carrier follows the same schedule from its launch. Cycle M is the
first cycle in which its first tap read is presented to the tap memory:

============ ==================================================================
cycle        step
============ ==================================================================
M to M+11    tap reads, tap j in M+j, so each word is read once for each
             of its two taps
M+3 to M+14  operands on the estimator's multiplier, tap j in M+3+j
M+5 to M+16  products added to the 40-bit sums
M+10         grid read for the next carrier, if that carrier has d = 0
M+13         the window moves on at the end of the cycle, with the last
             window read of this carrier
M+16         Y read presented to the carrier store
M+17         H(c) narrowed into ``channel_re`` and ``channel_im``
M+18         \|H\|^2 operands on the equalizer's multiplier
M+19         Y conj(H) operands, Y straight from ``cs_read_data``
M+20         \|H\|^2 narrowed into ``equalized_csi``
M+21         Y conj(H) narrowed into the output register, or into the skid
             register when the port still holds a carrier
M+22         car_valid high
============ ==================================================================

The next carrier may be launched from M+12 on, so the estimator's multiplier,
the tap memory and the equalizer's multiplier are each used by one carrier at
a time, whatever the spacing. The two units share the carrier-store read
port at fixed offsets (M+10 and M+16), which never meet for launches 12 or
more cycles apart, and the window fill at the start ends before the first
carrier's grid read.

The read to the east port takes six cycles, one under the limit of seven: the
request in 0, the macro read and capture in 1, the bank select in 2, the two
multiplier stages in 3 and 4, and narrowing into the output register in 5.
The narrowing of Y conj(H) shares its stage with the output register, and
the operand select in front of the equalizer's multiplier is a one-hot
AND-OR from registers, so that the read data meets the least logic before
the multiplier's first register.

Readout timing
""""""""""""""

If readout_start is high in cycle T, the 12 window reads are presented in
T + 2 to T + 13, carrier 0 is launched in T + 15 and car_valid first rises in
T + 37. With car_ready high every carrier is presented 12 cycles after the
one before, and readout_done is high in the cycle after the transfer of the
last carrier:

=========================================== ===================
figure                                      cycles
=========================================== ===================
readout_start to the first car_valid (R)    37
one carrier                                 12
readout_start to readout_done               37 + 12 (C - 1) + 1
=========================================== ===================

This gives 2,774, 2,510, 1,694, 1,094 and 2,582 cycles from readout_start to
readout_done for modes A to E, which are also the counts that the unit test
measured at commit 66a0ab5. The sequencer's release point uses R = 37.

East port
^^^^^^^^^

``carrier_out`` presents a carrier from its output register and keeps it
there, unchanged, until a rising edge with car_ready high. A carrier that
arrives while the port is busy waits in the skid register and moves to the
output register at the edge that takes the one ahead of it. car_index is c,
car_symbol_start is high with c = 0, and car_frame_start with c = 0 when
frame_first is high.

The launch credit keeps the two places from overflowing. ``carrier_out``
counts the carriers launched and not yet taken, and a carrier is launched
only while that count is below 2. With car_ready high the count is 1 at every
launch decision, because carrier c - 1 is taken in M + 10, the cycle before
the decision that launches c + 1 in M + 12, so the schedule never waits. When
car_ready stays low the readout stops with one carrier on the port and one in
the skid register. The credit is decoded from the count register, and
car_ready reaches only the registers of ``carrier_out``.

Abort, restart and output_enable
""""""""""""""""""""""""""""""""

readout_abort drops every carrier of the symbol, the one on the port
included. At the end of the abort cycle every request and every stage is
cleared, so the memory and multiplier buses are zero and car_valid is low
from the next cycle, and no readout_done follows. A carrier on the port that
car_ready takes in the abort cycle is transferred as usual. A restart does
the same and also clears the count, and a core reset clears car_valid at
once.

A carrier that reaches the port while output_enable is low is dropped
instead of presented, and readout_done still follows the last carrier, so a
readout with output_enable low keeps the same schedule and presents nothing.
If output_enable falls while a carrier waits, car_valid falls in the next
cycle.

Nothing is left in the three units after readout_done or an abort, so they
can share the readout clock gate, which the sequencer closes after either.

Readout signals
^^^^^^^^^^^^^^^

Between the units:

=================== ===== ============= ============= ======================================
signal              width from          to            meaning
=================== ===== ============= ============= ======================================
carrier_launch      1     freq_wiener   carrier_out   pulse in cycle M
east_credit         1     carrier_out   freq_wiener   fewer than 2 carriers launched and
                                                      not yet taken
equalize_start      1     freq_wiener   equalizer     pulse in M+15
channel_re, _im     16    freq_wiener   equalizer     H(c), from M+18 to the next
                                                      carrier's M+17
equalized_valid     1     equalizer     carrier_out   in M+21
equalized_re, _im   20    equalizer     carrier_out   Y conj(H) narrowed in M+21, not
                                                      registered after the multiplier
equalized_csi       16    equalizer     carrier_out   \|H\|^2 narrowed, from M+21
=================== ===== ============= ============= ======================================

To the rest of the block, besides the schedule signals of the unit
connections:

============================================ ======== ============= ======================================
signal                                       width    dir           meaning
============================================ ======== ============= ======================================
cs_freq_read_enable, _bank, _address         1, 2, 9  freq_wiener   grid reads on the carrier-store bus
cs_equalizer_read_enable, _bank, _address    1, 2, 9  equalizer     carrier reads on the carrier-store bus
cs_read_data                                 64       in            read data, 3 cycles after the request
taps_freq_enable, _address                   1, 9     freq_wiener   reads on the tap-memory bus
taps_read_data                               32       in            read data, 2 cycles after the request
estimator_multiplier_freq_a_re, _a_im        W        freq_wiener   operand a, a widened grid estimate
estimator_multiplier_freq_b_re, _b_im        16       freq_wiener   operand b, the tap, b_im always 0
estimator_multiplier_freq_conjugate_b        1        freq_wiener   always 0
estimator_multiplier_p_re, _p_im             W + 17   in            the product, 2 cycles after the
                                                                    operands
============================================ ======== ============= ======================================

Every output to a shared bus comes from a register and is zero whenever it
makes no request. The readout units have no registers, and addresses 0x040
to 0x04F read as 0.

Unit test
^^^^^^^^^

``make equalizer-test`` builds a testbench of the three units with a carrier
store, a tap memory and the estimator's multiplier (``cmul``) around them and
runs 18 readouts written by ``tests/unit/equalizer/gen_vectors.py`` from the
model. Every carrier on the east port must equal the model's. The readouts
cover all five modes and four classes, smooth channels and full-scale values
that drive every narrowing into saturation, and:

* car_ready always high, where the first carrier, the 12-cycle spacing and
  readout_done must come on the cycles above;
* random and bursty car_ready, which must fill the skid register and hold
  launches, while no carrier changes or falls before it is taken;
* an abort in two modes, a restart and a core reset in mid-readout, each
  with a carrier waiting, after which car_valid must be low within two cycles
  and no readout_done may follow, and the next readout must keep its timing;
* a readout with output_enable low, which must present nothing.

The bench also counts the grid and carrier reads and checks that the two
units never read the carrier store in the same cycle and drive zeros on
every bus while idle. The RTL asserts that a window shift meets only the last
window read of a carrier and that no carrier reaches a full skid register. The
same target then runs the bench on a tap image with one bit flipped, which it
must reject, and ``make equalizer-lint`` lints each unit.

The make target builds the bench at W = 18, its own default, while the model
that writes the vectors runs at the block's width of 16. The readout's
results do not depend on W, because every value is widened by a left shift,
every product is exact and each narrowing shifts the widening back out, so
the two widths give the same carriers. At commit 66a0ab5 it passed all 18 readouts, with the
skid register full in 4,660 cycles and launches held by the east port in
32,797, and it rejected the flipped tap image. Runs at W = 16 and W = 20 and
in the four-state simulator, and the two RTL assertions seen to fire on
copies with the launch credit forced high and with the grid read moved two
cycles early, were made by hand on an earlier commit and are not recorded.

Run area-1 (commit 19bb538, synthesis at W = 18 that keeps every module)
counts 3,183 cells in ``freq_wiener`` and 4,803 in the equalizer with its
multiplier. The readout pipeline's stage slacks after placement are given in
that run's record.
