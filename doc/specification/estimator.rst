Estimator and tracking loops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimator turns the reference cells of each symbol into channel
estimates, and the tracking loops turn those estimates into corrections for
the NCO and the FFT window. In phase 2 ``frame_sync`` finds or counts the
frame position and ``pilot_estimator`` divides each gain pilot of symbol m by
its known value and stores the result in the pilot history. In phase 3
``time_wiener`` filters the four stored pilots of every grid carrier into an
estimate for symbol s = m - P, ``channel_stats`` sums the statistics that
firmware uses to choose the tap classes, and ``tracking_loops`` updates the
loops. All of them share the estimator's multiplier (``cmul``, one complex
multiply per cycle) and one iterative CORDIC (``cordic``), which rotates for
the pilot reference values and vectors for the loops.

Every step runs on a fixed count of cycles for each mode, whatever the data or
the frame state, so the phases end on the same cycle for every symbol.

Pilot grid
^^^^^^^^^^

The estimator reads the gain pilots on the project's grid, k = k0 + x (l mod
P) + x P p, with x, P and k0 from the mode table. In modes A, B, D and E this
is the standard's pattern. In mode C it is half of it (the specification's
mode table and the reference model section explain why). A grid carrier g
(k = kmin + x g) gets one pilot in every P symbols, in the symbols with

    l mod P = (g + h) mod P,  h = ((kmin - k0) / x) mod P,

which gives h = 1, 2, 1, 0, 1 for modes A to E. In mode D the grid carrier
k = 0 (g = 44) is an unused carrier and carries no pilot, so its time filter
output is replaced by that of g = 43.

Within a symbol, p runs from 0 down to the lowest p that stays at or above
kmin, then from 1 up to the highest p at or below kmax. The phase of the
pilot is a quadratic in p,

    phase(p) = (a + b p + c p^2) mod 1024,

with a, b and c given for every l in the twiddle memory. Firmware derives them
from the standard's Z, W and Q tables (``model/estimator.py`` does it for
every mode, the mode C subset included), and the hardware walks the quadratic
by first and second differences, so no multiplier is needed. A pilot that
falls on a frequency or time reference takes that cell's phase, which the
override list gives.

Phase 2: frame and pilots
^^^^^^^^^^^^^^^^^^^^^^^^^

Phase 2 has three steps, each of a fixed length: the frame step, the pilot
sweep and the frequency-reference step.

Frame step
""""""""""

``frame_sync`` measures in every symbol how well the time-reference cells of
symbol m match the pattern of symbol 0. It uses pairs of time-reference cells
a fixed spacing apart (one or two carriers, chosen per mode). For each pair it
takes the product of the two cells, one conjugated, with the known phase
difference removed:

    D = round_sat((Y_b R) >> 15, W) conj(Y_a) >> (W - 16),  R = e^(-j (phase_b - phase_a))

With a correct frame position every D is |H|^2 turned by the phase slope
across one pair spacing, which is the same for every pair, so the D add up.
Over data cells they add with random phases. The metric compares the
magnitude of the sum with the sum of the magnitudes,

    S = sum D,  E = sum (max(|D_re|, |D_im|) + min(|D_re|, |D_im|) / 2),

and the test is passed when

    M 2^(shift + 7) >= frame_threshold E,

where M and shift are the magnitude and normalizing shift that the CORDIC
returns for S. M carries the CORDIC gain of 1.6468, so a threshold of T
accepts |S| / E above T / 210.8. Pairs in which both cells are reference
cells in some symbol other than 0 are left out of the list, because such a
pair would add up in that symbol too. The metric uses only the cells of the
list and runs over all 32 pair slots whether or not they are in use.

Before the frame is found, a passed test sets ``frame_locked`` and l = 0 for
symbol m. Once locked, l counts up by one for every symbol and wraps at the
frame length, and a failed test in a symbol with l = 0 adds one to the
saturating count FRAME_STATUS.misses. The lock is kept until the next restart,
so firmware decides from the miss count whether to restart.

Pilot sweep
"""""""""""

When the frame is locked, ``pilot_estimator`` visits every pilot position of
symbol l. For each one it rotates the amplitude word by -phase with the
CORDIC, which gives R' = e^(-j phase) / A (A is sqrt 2 for a normal pilot and
2 for a boosted one), multiplies the received cell by R' and narrows:

    H = round_sat(Y R' >> (15 + W - 16), 16)

H is written into the pilot history. A boosted pilot is one whose grid index
is one of the four in the boost word. Before lock the sweep runs in the same
cycles and writes nothing.

Pilot ring slots are counted from the restart. Symbol t (t = 0 for the first
pilot phase after a restart) writes its pilots into slot

    q(t) = floor(t / P) mod 4,

so that every grid carrier has one pilot in each slot, and the slot of its
newest pilot at symbol m is q(m) less one when that pilot came before the
start of the current group of P symbols.

Frequency-reference step
""""""""""""""""""""""""

For each frequency reference (none in mode E) ``pilot_estimator`` multiplies
the cell of symbol m by the conjugate of the same cell of symbol m - 1
(slot_previous) and adds the products, negated for the mode D carriers whose
phase turns by half a turn from symbol to symbol:

    F = sum (+/-) Y_m conj(Y_m-1) >> (W - 16)

``tracking_loops`` vectors F, which gives the phase advance per symbol, and
updates the NCO frequency. This loop runs in every symbol from the restart on,
locked or not, because frame detection needs the frequency error small.

Phase 3: time filter, statistics and loops
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``time_wiener`` visits the grid carriers in order, eight cycles each. For
grid carrier g it reads the two pilot-history words (four pilots) and the two
tap words for its position d, the number of symbols from its third-newest
pilot to s:

    d = (l - g - h) mod P,

with l the frame index of symbol m. The four pilots, oldest first, are
multiplied by the real taps w0 to w3 of Doppler class doppler_class and
position d, and the products are summed in 40 bits:

    H_s(g) = round_sat(sum w_i P_i >> (15 + W - 16), 16)

H_s(g) goes into element g mod 2 of grid word grid_base + g / 2 in bank
grid_bank (``carrier_map_pkg``).

``channel_stats`` uses the multiplier in the four free cycles of every
carrier slot. It sums, over the grid carriers,

* the power, sum |H_s(g)|^2,
* the Doppler correlation, sum P_0(g) conj(P_1(g)) over the newest two
  pilots, which are P symbols apart,
* the delay correlation, sum H_s(g) conj(H_s(g - 1)) for g >= 1.

Each product is taken >> (W - 16), which is exact, and summed in 40 bits.

``tracking_loops`` then vectors the Doppler and delay sums. Their magnitudes
are the statistics in DOPPLER_STAT and DELAY_STAT, and their angles drive
the loops:

* The pilot frequency loop takes the angle of the Doppler sum (the phase
  advance over P symbols) and adds it, shifted, to the NCO frequency.
* The timing loop takes the angle of the delay sum, the phase slope across
  one grid spacing. A delay of one sample turns it by -2^16 x / N. Because
  every carrier is rotated at extraction by the window shift D since the
  restart, the slope gives the timing drift since the restart, and the loop
  subtracts the shift it has already ordered.

Loop update
^^^^^^^^^^^

The NCO frequency is 32 bits, 2^32 per turn per sample. The rotator turns
each sample by minus the NCO phase, so a positive frequency word removes a
positive frequency offset. An angle is 2^16 per turn. Each loop adds its
angle times 2^16, shifted right by its own gain shift:

    nco_frequency += (angle 2^16) >> shift

A phase advance per symbol of angle corresponds to a frequency word of angle
2^16 / Ts, so a shift of log2(Ts) (about 10.3 for Ts = 1280) is a loop gain
of one. For the pilot frequency loop the angle spans P symbols, so its shift
for a gain of one is log2(P Ts).

The timing loop keeps the ordered shift in phase units with 8 fractional bits
(window_phase, one step per sample of 2^24 x / N) and a filtered error f:

    e = -angle 2^8 - window_phase
    f += (e - f) >> timing_filter_shift

When f reaches 3/4 of a step, window_step is +1 (the window starts one sample
later), window_phase and f move by one step; at -3/4 of a step it is -1.

``tracking_loops`` pulses loop_update with nco_frequency and window_step at
the end of phase 2 (frequency-reference loop, window_step 0) and again at the
end of phase 3 when it runs (pilot frequency and timing loops). The front end
takes the values of the last pulse before a symbol boundary, and they apply
from the first sample of symbol m + 2. A restart loads nco_frequency from
NCO_INITIAL and clears the timing state.

Registers
^^^^^^^^^

The registers sit on the register bus at word addresses 0x030 to 0x03F. Each
is decoded in the unit named in the table, which drives
``<unit>_register_read_data``. Addresses 0x03E and 0x03F read as 0. The
status registers are updated at the end of the step that computes them.

======= ============== ====== ===== ==================== ===== ==============================
address register       unit   bits  field                reset meaning
======= ============== ====== ===== ==================== ===== ==============================
0x030   FRAME_CONTROL  frame  9:0   threshold            128   frame test threshold T
                       sync
0x031   FRAME_STATUS   frame  0     locked               0     frame position known
                       sync   13:8  symbol               0     l of the last symbol
                              23:16 misses               0     failed tests at l = 0,
                                                               saturating
0x032   FRAME_METRIC   frame  16:0  magnitude            0     M of the last frame step
                       sync   28:24 shift                0     its normalizing shift
0x033   FRAME_ENERGY   frame  31:0  energy               0     round_sat(E >> 8, 32),
                       sync                                    unsigned
0x034   LOOP_CONTROL   track- 0     frc_enable           0     frequency-reference loop on
                       ing    1     frequency_enable     0     pilot frequency loop on
                       loops  2     timing_enable        0     timing loop on
0x035   LOOP_GAINS     track- 4:0   frc_shift            12    gain shift of the
                       ing                                     frequency-reference loop
                       loops  12:8  frequency_shift      16    gain shift of the pilot
                                                               frequency loop
                              19:16 timing_filter_shift  3     smoothing of the timing error
0x036   NCO_INITIAL    track- 31:0  frequency            0     nco_frequency after a restart
                       ing
                       loops
0x037   NCO_FREQUENCY  track- 31:0  frequency            0     present nco_frequency
                       ing
                       loops
0x038   FREQUENCY_     track- 15:0  frc_error            0     last frequency-reference angle
        ERROR          ing    31:16 pilot_error          0     last Doppler-sum angle
                       loops
0x039   TIMING_STATUS  track- 15:0  error                0     e of the last update, >> 8,
                       ing                                     saturated to 16 bits
                       loops  27:16 window_shift         0     sum of window steps since
                                                               the restart
0x03A   DOPPLER_STAT   track- 16:0  magnitude            0     magnitude of the Doppler sum
                       ing    28:24 shift                0     its normalizing shift
                       loops
0x03B   DELAY_STAT     track- 16:0  magnitude            0     magnitude of the delay sum
                       ing    28:24 shift                0     its normalizing shift
                       loops
0x03C   POWER_STAT     chan-  31:0  power                0     round_sat(power sum >> 8, 32),
                       nel                                     unsigned
                       stats
0x03D   STAT_COUNT     chan-  15:0  count                0     phase-3 runs since the
                       nel                                     restart, wrapping
                       stats
======= ============== ====== ===== ==================== ===== ==============================

A magnitude field is the CORDIC output for the sum shifted right by the
shift field, so the sum's magnitude is magnitude 2^shift / 1.6468. A restart
clears every status field and keeps the control fields.

Memory layouts
^^^^^^^^^^^^^^

Twiddle words 320 to 511 hold the pilot tables of the active mode
(``pilot_table_image`` in ``model/estimator.py``). Offsets are from word 320.

========== ======================= ==========================================
offset     bits                    contents
========== ======================= ==========================================
0 to 39    9:0, 19:10, 29:20       a, b and c of the phase quadratic for l
                                   equal to the offset
40         1:0                     number of frequency references (0 to 3)
           13:8                    number of time-reference pairs (0 to 32)
41         15:0, 31:16             CORDIC start value for a normal and a
                                   boosted pilot, round(2^15 / (A 1.6468))
42         7:0, 15:8, 23:16, 31:24 grid indices of the four boosted pilots
43 to 45   8:0                     carrier index c of a frequency reference
           9                       1 if its product is negated
48 to 79   5:0                     override: symbol l
           14:6                    carrier index c
           24:15                   phase, replacing the quadratic's
80 to 143  8:0, 24:16              pair i at offset 80 + 2i: carriers c_a and
                                   c_b
           15:0, 31:16             at offset 81 + 2i: R, I and Q in Q1.15
========== ======================= ==========================================

Overrides are listed in the order in which the sweep visits the pilots,
symbol by symbol from l = 0, and a sweep takes them in that order, so no
search is needed. Unused words are zero.

Tap words 0 to 63 hold the time filter (``time_tap_image``). Word
16 class + 2 d holds w0 (bits 15:0) and w1 (bits 31:16), and the next word
holds w2 and w3, for Doppler class ``class`` and position d below P. The taps
are Q1.15 and w0 weights the oldest pilot.

The pilot history holds, for grid carrier g, the pilots of slots 0 and 1 in
word 2 g (element 0 and 1) and those of slots 2 and 3 in word 2 g + 1. Mode B
uses words 0 to 207. ``pilot_estimator`` writes zeros to all 256 words in the
256 cycles after a restart.
