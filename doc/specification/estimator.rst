Estimator and tracking loops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimator turns the reference cells of each symbol into channel
estimates, and the tracking loops turn those estimates into corrections for
the NCO and the FFT window. In phase 2 ``frame_sync`` finds or counts the
frame position and ``pilot_estimator`` divides each gain pilot of symbol m by
its known value, turns it into the common reference of the restart and stores
the result in the pilot history. In phase 3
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

Gain pilots lie on k = k0 + x (l mod P) + x P p, with x, P and k0 from the
mode table. A grid carrier g (k = kmin + x g) gets one pilot in every P
symbols, in the symbols with

    l mod P = (g + h) mod P,  h = ((kmin - k0) / x) mod P,

which gives h = 1, 2, 1, 0, 1 for modes A to E. In mode D the grid carrier
k = 0 (g = 44) is an unused carrier and never carries a pilot, so its time
filter output is replaced by that of g = 43.

Within a symbol, p runs from 0 down to the lowest p at or above kmin, then
from 1 up to the highest p at or below kmax. The phase of the pilot is a
quadratic in p,

    phase(p) = (a + b p + c p^2) mod 1024,

with a, b and c given for every l in the twiddle memory. Firmware derives them
from the standard's Z, W and Q tables (mode E: R, Z and Q), as
``phase_quadratic`` in ``model/estimator.py`` does, and the hardware walks the
quadratic by first and second differences, so it needs no multiplier. A pilot
that falls on a frequency or time reference takes that cell's phase, which the
override list gives. A pilot on one of the four boosted carriers has power 4
instead of 2.

Common reference
^^^^^^^^^^^^^^^^

The FFT stores every carrier as its window gave it. Each step of the timing
loop moves the window by one sample, which turns carrier k by W_N^k, and a
change of the backoff by b moves it by b samples, so pilots of symbols cut at
different places can't be filtered in time together. D (``timing_shift``)
is the sum of the window steps since the restart less the backoff, kept in
-N/2 to N/2 - 1 (Front end, Symbol timing), and the sequencer keeps the D of
each slot.
We turn each pilot of symbol m by W_N^(k D_m) into the common reference of the
restart, where its phase changes only with the channel and the drift of the
sample clock. The time filter works in that reference, and its estimate for s
is turned back by conj(W_N^(k D_s)) before it is written to the grid.

The frequency filter and the equalizer therefore see the carriers and the
grid estimates of s in the window of s, with a delay near zero however large
D has grown. This matters because the frequency filter's taps assume a delay
profile of half width 12 to 256 samples around the window origin. In the
common reference every carrier carries an extra delay of D samples, and a
long run with a sample-clock offset takes D far past that (mode A at 20 ppm
reaches D = 288 after five minutes).

Phase 2: frame and pilots
^^^^^^^^^^^^^^^^^^^^^^^^^

Phase 2 has three steps of fixed length: the frame step in ``frame_sync``, the
pilot sweep and the frequency-reference step in ``pilot_estimator``, and the
frequency-reference loop update in ``tracking_loops``, which raises
``pilot_done``.

Frame step
""""""""""

``frame_sync`` tests in every symbol whether symbol m is the first of a frame.
It uses every pair of time-reference cells one, two or three carriers apart
(12 to 43 pairs, depending on the mode). For each pair it multiplies the
second cell by R = e^(-j (phase_b - phase_a)) and by the conjugate of the
first cell, with Y_b widened to W bits and R a Q1.9 value shifted into Q1.15:

    Z = round_sat(Y_b R, 15, W),  D = round_sat(Z conj(Y_a), W - 16, 40)

In the first symbol of a frame every D is \|H\|^2 turned by the phase slope
of the channel and the timing across the pair's spacing. The turn is the same
for every pair of one spacing, so the sum of each spacing adds up coherently,
while over data cells the D add with random phases. With
A(z) = max(\|Re z\|, \|Im z\|) + min(\|Re z\|, \|Im z\|) / 2, which is never
below \|z\|, the test is

    128 (A(S_1) + A(S_2) + A(S_3)) >= T sum A(D),

where S_n is the sum of D over the pairs n carriers apart and T is
FRAME_CONTROL.threshold. The ratio of the two sides is 1 for a perfect frame
start, so T = 128 rho asks for a ratio of rho. The step runs over 64 pair
slots whether or not they are in use.

Before lock, a passed test sets ``frame_locked`` and l = 0 for symbol m. Once
locked, l counts up by one for every symbol and wraps at the frame length.
The test at the next l = 0 confirms the lock, and a failed test there drops
it, so that a false start found in a data symbol costs one frame. After
confirmation a failed test at l = 0 only adds one to FRAME_STATUS.misses. The
lock is kept until the next restart, so firmware decides from the miss count
whether to restart.

``tests/unit/estimator/frame_margins.py`` runs the test on the model over
three signals of each channel below, each a frame and two symbols long and
starting at a different l. The table gives the smallest ratio in a frame start
and the largest in any other symbol, and the threshold that the unit test
uses. The ratios are those of its run at commit 12c9fe3, with the model at
W = 16.

==== ====================== ============= ============= =========
mode channel                frame start   other symbols threshold
                            (lowest)      (highest)     T
==== ====================== ============= ============= =========
A    flat, echo, fading,    0.98          0.71          109
     drift
B    flat, echo, fading,    0.97          0.79          113
     drift
C    flat, echo, fading,    0.87          0.79          109
     drift
D    flat, echo, fading,    0.81          0.59          90
     drift
E    flat, plus             1.00          0.84          118
==== ====================== ============= ============= =========

The margins are small in fading channels, which is why a lock must be
confirmed.

Pilot sweep
"""""""""""

When the frame is locked, ``pilot_estimator`` visits every pilot position of
symbol l, one every 17 cycles (the CORDIC's rate). It rotates the amplitude
word by -(phase + theta) with the CORDIC, which gives
R' = e^(-j phase) W_N^(k D) / A (A is sqrt 2 for a normal pilot and 2 for a
boosted one), multiplies the received cell by R' and narrows:

    H = round_sat(Y R', 15 + W - 16, 16)

H is written into the pilot history. Before lock the sweep runs in the same
cycles and writes nothing. The phase is in units of 2^-10 turn and enters the
angle as phase 2^6. The window's turn theta is

    theta = round(2^16 ((k D) mod N) / N) mod 2^16,

rounded half up, with k = kmin + c the pilot's carrier and D that of symbol m
(``window_phase`` in ``model/estimator.py``). No divider is needed per pilot.
During the frame step a 16-step restoring division gives
(q, r) = divmod((D mod N) 2^16, N). For each pilot, a Horner run over the 11
bits of k mod N, most significant first, keeps a quotient Q and a remainder R
below N:

    Q = 2 Q + b q,  R = 2 R + b r,  then R - N or R - 2N with Q + 1 or Q + 2

and theta is Q, plus 1 when 2 R >= N. A run starts in the cycle after the
slot's position is set and ends 11 cycles later, inside the 17-cycle slot.
The first position of a symbol, k = k0 + x (l mod P), is below 64, so its run
takes 6 steps, from cycle 3 to the first slot at cycle 11.

Pilot history slots are counted from the restart. Symbol t (t = 0 for the
first pilot phase after a restart) writes its pilots into slot

    q(t) = floor(t / P) mod 4,

so every grid carrier has one pilot in each slot, and at symbol m = Q P + R the
newest pilot of a carrier with position d (below) is in slot Q mod 4 if d <= R
and in slot (Q - 1) mod 4 otherwise.

Frequency-reference step
""""""""""""""""""""""""

For each frequency reference (none in mode E) ``pilot_estimator`` multiplies
the cell of symbol m by the conjugate of the same cell of symbol m - 1
(slot_previous) and sums the products, negated for the mode D carriers whose
phase turns by half a turn from one symbol to the next:

    F = sum (+/-) Y_m conj(Y_m-1)

``tracking_loops`` vectors F, which gives the phase advance per symbol, and
updates the NCO frequency. F is complete at ``frequency_ready``, and
``pilot_estimator`` holds it in its sum registers until the frame step of the
next symbol clears them at ``frame_done``. ``tracking_loops`` keeps no copy:
it drives the CORDIC input straight from those registers in the cycle after
``frequency_ready``. This loop runs in every symbol from the restart on,
locked or not, because the frame test needs a small frequency error.

The first symbol after a restart has no previous symbol in the carrier store
(slot_previous still equals slot_new), so ``tracking_loops`` vectors zero in
place of F and leaves the NCO frequency as it is. Without this, mode D would
read the sum over its negated carriers, which is then -\|Y\|^2, as half a turn.

The carriers are stored unrotated, so when the window moved between m - 1 and
m, F carries the step's turn 2 pi k / N on each reference carrier besides the
frequency error. ``tracking_loops`` treats that symbol the same way, vectoring
zero and leaving the NCO frequency, when the sequencer's ``window_moved``
(D of m differs from D of m - 1) is high. The loop therefore skips one symbol
for each window step.

Phase 3: time filter, statistics and loops
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``time_wiener`` visits the grid carriers in order, eight cycles each. For grid
carrier g it reads the two pilot-history words (four pilots) and the two tap
words for its position

    d = (l - g - h) mod P,

the number of symbols from its second-newest pilot (P_1) to s, where l is the frame
index of symbol m. The four pilots P_3 (oldest) to P_0 (newest) are
multiplied by the real taps w0 to w3 of the committed Doppler class and
position d, and the products are summed in 40 bits:

    H_s(g) = round_sat(w0 P_3 + w1 P_2 + w2 P_1 + w3 P_0, 15 + W - 16, 16)

H_s(g) is in the common reference, and ``channel_stats`` takes it as it is.
Before the grid write it is turned back into the window of s with D_s, the D
of s (``shift_out`` from the sequencer), and k_g = kmin + x g:

    G_s(g) = round_sat(H_s(g) conj(W_N^(k_g D_s)), 15 + W - 16, 16)

G_s(g) goes into element g mod 2 of grid word grid_base + g / 2 in bank
grid_bank (``carrier_map_pkg``).

The exponent (k_g D_s) mod N starts at (kmin D_s) mod N and steps by
(x D_s) mod N from carrier to carrier. ``time_wiener`` forms both in the ten
cycles from ``time_start``, from the products lowest (D_s mod N) and
x (D_s mod N) and seven conditional subtractions of N 2^6 down to N, while
the first carrier's pilots are read. The first twiddle request follows at
once, so the set-up has no spare cycle. It reads the twiddle from the quarter wave
in words 0 to N/4 of the twiddle memory (``twiddle_time_*``) and unfolds it by
quadrant as ``fft_datapath`` does (FFT, Twiddles and exponents). Counted from
the first cycle of a carrier's slot, in which its pilot reads are formed, the
twiddle is requested at cycle 10, H_s(g) and the unfolded twiddle enter the multiplier at
cycle 13 with ``conjugate_b`` set, and the write of G_s(g) follows at cycle 16,
three cycles after ``stats_grid``. The last write comes long before the loop
update ends the phase, so the phase length is unchanged.

``channel_stats`` uses the multiplier in three of the four cycles of each
carrier slot that the time filter leaves free, and the turn of the estimate
takes the fourth. It sums, over the grid carriers,

* the power, sum \|H_s(g)\|^2,
* the Doppler correlation, sum P_0(g) conj(P_1(g)) over the newest two pilots,
  which are P symbols apart,
* the delay correlation, sum H_s(g) conj(H_s(g - 1)) for g >= 1.

Each product is taken >> (W - 16), which is exact, and summed in 40 bits.

``channel_stats`` reads its operands from the time filter's output registers
and keeps only the estimate of the carrier before, for the delay product.
``time_wiener`` loads the two newest pilots of a carrier with its
``stats_pilots`` pulse and its estimate H_s(g) with its ``stats_grid`` pulse,
and holds each until the pulse of the next carrier, 8 cycles later. The
Doppler product goes onto the multiplier 3 cycles after ``stats_pilots``, and
the power and delay products 6 and 7 cycles after ``stats_grid``. The sums are
complete at ``stats_ready`` and stay in the registers of ``channel_stats``
until the next ``time_start`` clears them. ``tracking_loops`` drives the
CORDIC from them in the cycle after ``stats_ready`` (Doppler sum) and 18
cycles after it (delay sum).

``tracking_loops`` then vectors the Doppler and delay sums. Their magnitudes
are DOPPLER_STAT and DELAY_STAT, and their angles drive the pilot frequency
loop (the phase advance over P symbols) and the timing loop (the phase slope
across one grid spacing, which a delay of one sample turns by -2^16 x / N).
The estimates that ``channel_stats`` takes are in the common reference of the
restart, where neither the window steps nor the backoff show, so the slope
gives the delay against the symbol end found at acquisition: the
acquisition's timing error and the drift since the restart. The loop takes
off the shift it has already ordered and steers what is left to zero. It
therefore removes the acquisition's error and follows the drift, while the
backoff keeps the window where firmware put it.

Loop update
^^^^^^^^^^^

The NCO frequency is 32 bits, 2^32 per turn per sample, and an angle is 2^16
per turn. Each frequency loop adds its angle times 2^16, shifted right by its
own gain shift:

    nco_frequency += (angle 2^16) >> shift

A phase advance per symbol of one angle unit is a frequency word of 2^16 / Ts,
so a shift of log2(Ts) (10.3 for Ts = 1280) is a loop gain of one. For the
pilot frequency loop the angle spans P symbols, and the shift for a gain of
one is log2(P Ts). That loop corrects at every symbol from pilots P symbols
apart, and a correction applies two symbols later, so a gain near one
over-corrects. A shift of ceil(log2(P Ts)) + 3 or more keeps it stable (13 +
3 = 16 in mode A and 14 to 15 in the others, so the reset value 16 serves
every mode), while ceil(log2(P Ts)) + 1 can leave it far from the offset. The
sign assumes that the rotator turns each sample by
minus the NCO phase, so that a positive word removes a positive offset.

The timing loop keeps the ordered shift in phase units with 8 fractional bits
(window_phase, step = 2^24 x / N per sample, rounded) and a filtered error f.
The slope gives a delay only modulo N/x samples, so the error is the delay
left after the ordered shift, wrapped into half a turn either way:

    e = wrap24(-angle 2^8 - window_phase)
    f = f + ((e - f) >> timing_filter_shift)

wrap24 keeps the low 24 bits as a signed value. While the loop follows, the
delay left is a few samples, far inside the N/(2x) at which it would wrap (54
samples in mode E and 144 to 256 in modes A to D), however far D has gone.
A backoff change does not reach the error, so firmware can change the
backoff while the timing loop runs.

When f reaches 3/4 of a step, window_step is +1 (the window starts one sample
later) and f and window_phase move by one step. At -3/4 of a step it is -1.
All of these are 32-bit values that wrap.

``tracking_loops`` pulses loop_update with nco_frequency and window_step at the
end of phase 2 (frequency-reference loop, window_step 0) and again at the end
of phase 3 when it runs (pilot frequency and timing loops). The front end
takes the values of the last pulse before a symbol boundary, and they apply
from the first sample of symbol m + 2. A restart loads nco_frequency from
NCO_INITIAL and clears the timing state.

``make loops-test`` runs the timing loop through the register port on delay
sums whose slope gives a delay that runs past N/(2x), rising and falling in
mode E and in mode D. The testbench predicts
window_step and TIMING_STATUS of every update from the formulas above, and a
step against the drift fails the test.

Phase lengths
^^^^^^^^^^^^^

Each phase ends a fixed number of cycles after its start pulse, from the slot
counts of the pilot sweep (N, the largest count of pilot positions in a
symbol of the mode) and the grid carrier count G:

    phase 2 = 156 (frame step) + 28 + 17 N (pilot sweep and frequency
    references) + 23 (loop update)

    phase 3 = 16 + 8 G (time filter and statistics) + 42 (loop update)

==== ==== ===== ============ ============
mode N    G     phase 2      phase 3
==== ==== ===== ============ ============
A    12   58    411          522
B    36   104   819          890
C    36   70    819          618
D    30   89    717          770
E    14   54    445          490
==== ==== ===== ============ ============

The counts are those that the unit test (``make estimator-test``) printed
at commits 66a0ab5 and 5e225ce, and the test also checks that every symbol of a run takes
the same count.

Statistics event
^^^^^^^^^^^^^^^^

DELAY_STAT is the last of the three statistics to be loaded. The delay
request starts 18 cycles after ``stats_ready`` and the CORDIC answers 20
cycles later, so DELAY_STAT takes its result at the end of cycle
stats_ready + 38, four cycles before ``time_done``. ``tracking_loops`` marks
that cycle with ``delay_loaded``, from which the register file sets
IRQ_STATUS.statistics. delay_loaded follows the delay result alone. A restart
in the same cycle loads DELAY_STAT with 0 and leaves delay_loaded high, so
the register file takes delay_loaded AND NOT restart as the event. In the
block the two never meet, because the sequencer restarts only after the
schedule has ended.

Since every phase has a fixed length, the cycle is also fixed at the ports.
Counted from the edge that transfers the last sample of symbol m on the west
port, it begins at edge

    24 + phase 1 + phase 2 + phase 3

that is 22 cycles to ``symbol_end``, two cycles before each phase, and the
end of phase 3 less four. The edge that raises car_valid for the first
carrier of s = m - P follows L_mode less that count later.

==== ======== ======== ======== =========== ==================
mode phase 1  phase 2  phase 3  event cycle L_mode less event
==== ======== ======== ======== =========== ==================
A    12,471   411      522      13,428      372
B    6,457    819      890      8,190       310
C    10,781   819      618      12,242      358
D    5,099    717      770      6,610       290
E    5,479    445      490      6,438       362
==== ======== ======== ======== =========== ==================

``make loops-test`` checks the cycle against ``stats_ready`` and the CORDIC,
and the top-level testbench checks the whole count in every mode through
host_irq (Verification, Statistics interrupt).

Registers
^^^^^^^^^

The estimator's registers lie at word addresses 0x030 to 0x03F, and their
fields, reset values and access are given in the interface document
(Estimator and loop registers). Each unit decodes its own addresses on the
register bus and drives ``<unit>_register_read_data`` from the cycle after the
request:

============= ================== =========================================
addresses     unit               registers
============= ================== =========================================
0x030 - 0x033 ``frame_sync``     FRAME_CONTROL, FRAME_STATUS, FRAME_METRIC,
                                 FRAME_ENERGY
0x034 - 0x03B ``tracking_loops`` LOOP_CONTROL to DELAY_STAT
0x03C - 0x03D ``channel_stats``  POWER_STAT, STAT_COUNT
============= ================== =========================================

Addresses 0x03E and 0x03F read as 0. The status fields are loaded at the end
of the step that computes them: FRAME_STATUS, FRAME_METRIC and FRAME_ENERGY at
``frame_done``, POWER_STAT and STAT_COUNT at ``stats_ready``, and the fields of
``tracking_loops`` when their CORDIC result arrives. The sum behind a
magnitude field is magnitude 2^shift / 1.6468, 1.6468 being the CORDIC gain.

The frame test multiplies the energy sum by FRAME_CONTROL.threshold one bit a
cycle. A write of the threshold during a frame step can therefore give that
step's test a threshold made of bits of the old and the new value, so
firmware writes it while the block is idle.

CORDIC
^^^^^^

``cordic`` does one micro-rotation per cycle, sixteen in all, on 21-bit
values with three fractional bits and a 20-bit angle. A request started in
cycle t has its result in cycle t + 20, when ``done`` is high, and a new one
may start every 17 cycles. The result registers load only in the cycle
before ``done`` and hold until the next result. A client takes the result in
the ``done`` cycle, and both clients do.

* Vectoring shifts the 40-bit input right by the least amount (0 to 24) that
  brings both parts into 16 bits, turns it by half a turn if x < 0, and
  drives y to 0. It returns the magnitude round_sat(x, 3, 17) (unsigned, with
  the gain), the angle rounded to 16 bits, and the shift.
* Rotation turns the 16-bit input by the 16-bit angle, after a half turn when
  the angle lies between a quarter and three quarters of a turn, and returns
  round_sat(x, 3, 16) and round_sat(y, 3, 16).

Memory layouts
^^^^^^^^^^^^^^

Twiddle words 320 to 511 hold the pilot tables of the active mode
(``pilot_table_image`` in ``model/estimator.py``). Offsets are from word 320.
``time_wiener`` also reads the FFT's quarter wave in words 0 to N/4.

========== ======================= ==========================================
offset     bits                    contents
========== ======================= ==========================================
0 to 39    9:0, 19:10, 29:20       a, b and c of the phase quadratic of the
                                   symbol l equal to the offset
40         1:0                     number of frequency references (0 to 3)
           14:8                    number of time-reference pairs (0 to 64)
41         15:0, 31:16             CORDIC start value for a normal and a
                                   boosted pilot, round(2^15 / (A 1.6468)),
                                   14070 and 9949
42         7:0, 15:8, 23:16, 31:24 grid indices of the four boosted carriers
43 to 45   8:0                     carrier index c of a frequency reference
           9                       1 if its product is negated
48 to 79   5:0                     override entry: symbol l
           14:6                    carrier index c
           24:15                   phase that replaces the quadratic's
           25                      1 for an entry in use
80 to 143  8:0                     time-reference pair: carrier index of the
                                   first cell
           10:9                    spacing to the second cell, 1 to 3
           20:11, 30:21            R, I and Q in Q1.9
========== ======================= ==========================================

Override entries are listed symbol by symbol from l = 0, in the order in
which the sweep visits the pilots. The sweep keeps its place in the list from
one symbol to the next and starts again at l = 0, so it never searches. The
modes need 6, 1, 20, 22 and 0 entries. Unused words are zero.

Tap words 0 to 63 hold the time filter (``time_tap_image``). Word
16 class + 2 d holds w0 (bits 15:0) and w1 (bits 31:16), and the next word
holds w2 and w3, for Doppler class ``class`` and position d below P. The taps
are Q1.15 and w0 weights the oldest pilot. The model designs them for a flat
Doppler spectrum of 0.005, 0.015, 0.035 and 0.07 cycles per symbol (classes 0
to 3) at 20 dB, scaled to a sum of one.

The pilot history holds, for grid carrier g, the pilots of slots 0 and 1 in
word 2 g (element 0 and 1) and those of slots 2 and 3 in word 2 g + 1. Mode B
uses words 0 to 207. ``pilot_estimator`` writes zeros to all 256 words in the
256 cycles after a reset or restart, while ``history_clearing`` is high.

Connections
^^^^^^^^^^^

The units reach the shared resources through OR buses at the top level, each
client driving zeros while idle: ``cs_frame_*`` and ``cs_pilot_*`` (reads),
``cs_time_write_*``, ``twiddle_frame_*``, ``twiddle_pilot_*``,
``twiddle_time_*``, ``taps_time_*``, ``pilot_pilot_*`` (writes) and ``pilot_time_*`` (reads) on
u_pilot, ``estimator_multiplier_<client>_*`` for the clients frame, pilot,
time and stats, and ``cordic_pilot_*`` and ``cordic_loops_*`` on the CORDIC
(start, vectoring, x, y, angle). The units never overlap on a bus, and the
unit test checks it in every cycle. The signals between the units are these.

================== ===== ================ ================== ===================================
signal             width from             to                 meaning
================== ===== ================ ================== ===================================
frame_done         1     frame_sync       pilot_estimator    pulse: frame step done, l valid
symbol_row         3     frame_sync       pilot_estimator,   l mod P
                                          time_wiener
history_window,    2, 3  pilot_estimator  time_wiener        Q mod 4 and R of m = Q P + R
history_phase
history_clearing   1     pilot_estimator  sequencer          pilot history being cleared
frequency_ready    1     pilot_estimator  tracking_loops     pulse: F is complete
frequency_sum_*    40    pilot_estimator  tracking_loops     F, held until the next frame_done
stats_pilots,      1, 32 time_wiener      channel_stats      pulse and the newest two pilots,
pilot_newest,                                                held until the next pulse
pilot_older
stats_grid,        1, 1, time_wiener      channel_stats      pulse, g = 0, and H_s(g), held
grid_first,        32                                        until the next pulse
grid_estimate
sweep_done         1     time_wiener      channel_stats      pulse: last grid carrier written
stats_ready        1     channel_stats    tracking_loops     pulse: the sums are complete
doppler_sum_*,     40    channel_stats    tracking_loops     Doppler and delay sums, held until
delay_sum_*                                                  the next time_start
================== ===== ================ ================== ===================================

``pilot_done`` and ``time_done`` come from ``tracking_loops``. The clear after a
restart takes 256 cycles, and the estimator's clock gate must stay open while
``history_clearing`` is high, or the clear stops with the clock and runs into
the first pilot phase, which an assertion in ``pilot_estimator`` reports.

Unit test
^^^^^^^^^

``make estimator-test`` runs the six units with the multiplier, behavioural
memories with the wrappers' timing and a stand-in for the sequencer, in the
simulator, for every mode. ``tests/unit/estimator/gen_vectors.py`` makes a DRM
signal through a channel with multipath, frequency offset and, in modes A and
C, a 200 ppm clock offset, transforms it with the FFT model, and runs the
estimator model on the carriers. Each symbol is given its own D, which
changes every other symbol in steps of 97 and sweeps the whole range, so the
pilot and grid turns and the skipped frequency-reference updates are all
exercised. The stream starts three symbols before a frame start and runs
until five symbols have been filtered. The testbench
traces every pilot-history write, grid write, loop update, frame state and,
at the end, every register, and ``check_trace.py`` compares the trace with
the model's line by line. The test then flips bit 0 of every pilot-history
read in mode A and must report a difference. At commit 5e225ce every mode
matched the model and the flipped bit was reported in mode A. The bench also
asserts that at most one of the three estimator clients reads the twiddle
memory in a cycle and that an idle ``twiddle_time_*`` bus is zero.

The two timing assumptions of the window turn are checked by assertions:
``pilot_estimator`` reports a turn that is not ready at its slot, and
``time_wiener`` a first twiddle request before its set-up is over. Each was
seen to stop the unit test once, on a copy in the build folder whose first
Horner run took 8 steps and on a copy whose set-up took two cycles more.

Window drift test
^^^^^^^^^^^^^^^^^

``make estimator-drift`` (``tests/unit/estimator/window_drift.py``) runs the
whole model for 320 output symbols of mode E on the flat channel with the
sample clock 500 ppm slow and the timing loop on, once with backoff 0 and once
with backoff 12. The window steps back about once in four symbols, so the
sum of the steps passes -54, where the slope across the grid wraps, about 230
symbols after the restart and ends near -78. Doppler class 3 is used because the drift since the
restart turns the edge pilots by about 0.06 cycles per symbol.

For every output symbol the test takes the end of its window against the end
of the symbol sent. The timing loop is of first order, so it lags the drift by
about 3.5 samples, and a window end up to 6 samples late is accepted. A run
fails when the MER of the equalized data cells over the last 40 symbols is
below 12 dB, when a frame index is wrong, or when a window end is more than 6
samples late or earlier than the guard. The backoff run fails unless its
window ends 12 samples earlier than the other's, within 2 samples, over the
first and over the last 40 symbols. ``--model`` runs the test on a copy of the
model in another folder. The two runs take about 60 s side by side.

Runs window-drift-1 and window-drift-2 were of the earlier test, 160 symbols
with backoff 0:

============== ======= ================================ ========= ========
run            commit  model                            first 40  last 40
============== ======= ================================ ========= ========
window-drift-1 e2d9e4c carriers rotated at extraction   16.6 dB   -19.6 dB
window-drift-2 c72a81c carriers unrotated, pilots and   17.0 dB   16.6 dB
                       grid estimates turned
============== ======= ================================ ========= ========

Runs window-drift-3 and window-drift-4 are of the test as it stands, on the
model before (7714be0) and after (8f77b80) the timing error was wrapped and
the backoff taken off it, and window-drift-5 on the model whose D counts the
backoff (commit cf340ca). The window end is the mean over the last 40
symbols, in samples after the end of the symbol sent.

============== ======= ======= ========= ========= ==========
run            commit  backoff first 40  last 40   window end
============== ======= ======= ========= ========= ==========
window-drift-3 7714be0 0       17.0 dB   -9.6 dB   +104.9
window-drift-3 7714be0 12      20.0 dB   -17.6 dB  +47.6
window-drift-4 8f77b80 0       17.0 dB   16.9 dB   +3.5
window-drift-4 8f77b80 12      22.2 dB   21.7 dB   -8.5
window-drift-5 cf340ca 0       17.0 dB   16.9 dB   +3.5
window-drift-5 cf340ca 12      22.2 dB   21.7 dB   -8.5
============== ======= ======= ========= ========= ==========

In run window-drift-3 the loop turned round once D reached the wrap (the
window end passed 6 samples late at output 216 with backoff 0) and took back
most of the backoff before that (2.8 samples kept over the first 40 symbols).
Runs window-drift-4 and window-drift-5 passed.

Backoff change test
^^^^^^^^^^^^^^^^^^^

``make estimator-backoff`` (``tests/unit/estimator/backoff_change.py``) runs
the whole model for 60 output symbols of mode E on the flat channel, with
Doppler class 3, delay class 3 and backoff 6. Half a symbol after the release
of output 30 it writes a backoff of 30, which the front end takes at the next
symbol end. One run has the sample clock exact and the loops off, the other
the clock 500 ppm slow with the timing loop on through the change. A run
fails when D does not move back by the 24 samples of the change, when a
frame index is wrong, or when the MER of any output from 31 on is more than
3 dB below the lower of the mean over outputs 21 to 30 and the mean over the
last 10. The two runs take about 5 s side by side.

============== ======= ============ ========= ========= ==============
run            commit  clock        before    last 10   lowest after
============== ======= ============ ========= ========= ==============
backoff-1      4c29d8c exact        27.4 dB   25.4 dB   -5.5 dB (35)
backoff-1      4c29d8c 500 ppm slow 21.3 dB   20.9 dB   -6.7 dB (35)
backoff-2      cf340ca exact        27.4 dB   25.4 dB   24.8 dB (54)
backoff-2      cf340ca 500 ppm slow 21.3 dB   21.1 dB   20.2 dB (40)
============== ======= ============ ========= ========= ==============

Run backoff-1 is the test on the model before D counted the backoff, which
fails: D stays where it was, and the symbols whose time filter takes pilots
from both sides of the change come back at 14.7, 4.6, -4.7, -5.5, -3.5 and
10.1 dB (exact clock). Run backoff-2 passes. The later backoff lies deeper
in the guard, so the MER after the change is about 2 dB lower in the run
with the exact clock. The latency case of mode E (Model, Test cases) runs
the RTL through the same kind of change.

Not covered by the test: a restart or reset in the middle of a phase, the
history clear seen through the real clock gate, a lost lock after
confirmation, and the loops closed through the front end (the test runs them
open, on a fixed signal).
