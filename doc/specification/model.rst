Reference model and test signals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model in ``model/`` is written in Python with NumPy. Every unit
has its own model, bit-exact to its RTL and in integers wherever the RTL is,
and ``model/demod.py`` composes them into the whole block as the schedule
above describes. A test signal generator (``model/drm_signal.py``) makes DRM
signals with known cells, ``model/cases.py`` runs the model on them to write
the cases of the top-level testbench, and ``model/quality.py`` measures how
well the model recovers the cells that were sent.

Reference cells
^^^^^^^^^^^^^^^

``model/drm_tables.py`` holds the reference cells of the DRM system
specification (ETSI ES 201 980, V4.1.2, clause 8.4) for spectrum occupancy 3 in
modes A to D and for mode E. Both the estimator and the signal generator take
their pilots from it. A cell of symbol l (the index in the frame) and carrier k
is one of:

================= ======= ================================================
cell              power   where
================= ======= ================================================
frequency         2       three fixed carriers in every symbol of modes A
reference                 to D, none in mode E
time reference    2       a fixed set of carriers in symbol 0 of the frame
gain reference    2 or 4  k = k0 + x (l mod y) + x y p, power 4 on the four
                          boosted edge carriers of each mode
unused            0       k = -1, 0, 1 in mode A, k = 0 in modes B to D
data              1       every other cell
================= ======= ================================================

The first row that matches a cell decides its kind, as the standard gives
precedence to the phases of frequency and time references over the gain
formula. A gain reference that lands on a frequency or time reference keeps
its gain-reference power but takes the other cell's phase. The phase of a
gain reference comes from the standard's formula, with n = l mod y, m = l div
y and p = (k - k0 - n x) / (x y):

* modes A to D: (4 Z256[n, m] + p W1024[n, m] + p^2 (1 + l) Q1024) mod 1024,
* mode E: (p^2 R1024[n, m] + p Z1024[n, m] + Q1024[n, m]) mod 1024.

In mode D the frequency references at k = 7 and 21 add half a turn in every
symbol with odd l, because 7 (1 + Tg/Tu) and 21 (1 + Tg/Tu) are 12.5 and 37.5
turns. The unused carrier k = 0 of mode D lies on the gain pattern whenever l
mod 3 = 2 and stays empty, so grid carrier k = 0 never gets a pilot there. The
time filter must not take its zero as a channel estimate.

======= === === ==== ======================== ============================
mode    x   y   k0   boosted carriers         time references in symbol 0
======= === === ==== ======================== ============================
A       4   5   2    -114, -110, 110, 114     21, at k = 17 to 73
B       2   3   1    -103, -101, 101, 103     19, at k = 14 to 68
C       2   2   1    -69, -67, 67, 69         19, at k = 8 to 46
D       1   3   1    -44, -43, 43, 44         21, at k = 5 to 32
E       4   4   2    -106, -102, 102, 106     21, at k = -80 to 80
======= === === ==== ======================== ============================

The pilot period P of the mode table is the standard's y in every mode.

The FAC, SDC and the AFS references of mode E are not needed by the block, so
the tables leave them out and the generator sends data in their cells.

Test signals
^^^^^^^^^^^^

``drm_signal.generate`` builds a run of DRM symbols from a given frame index
l, with random 64-QAM data of unit mean power and every reference cell at its
power and phase. The transmitted signal is the sum of the carriers of each
symbol, guard first, and is evaluated directly at each receiver sample
instant. That makes fractional path delays exact, and a sample-clock offset
is an exact resampling. The received signal is

  r(t) = e^(j 2 pi f t) sum_i a_i(t) s(t - tau_i) + n(t),

where each path i has a delay tau_i, a mean power, and a complex gain a_i(t)
with Rayleigh fading made by 16 sinusoids at the path's Doppler frequency (a
fixed gain of random phase where the Doppler is 0). The path powers are
normalized to sum to 1. The signal-to-noise ratio is the mean data-cell power
over the noise power in one carrier, so it is the best MER that an ideal
receiver could reach. The result is scaled to 4,000 rms, rounded and clipped
to 16 bits, which leaves about 18 dB of headroom above the rms. The largest
sample of all the test cases is 13,525, so nothing is clipped there.

A positive sample-clock offset makes the receiver's clock fast: receiver
sample n is taken at transmitter time t0 + n / (1 + offset). Every run is
seeded and repeats exactly. The generator returns the transmitted cells, their
kinds and the receiver sample at which each symbol starts, for the quality
check.

The channels of the cases and of the quality runs are the project's own choice:

========= ==================================== ========= ======= =========
channel   paths (delay ms, power dB, Doppler   offset    clock   SNR
          Hz)                                  Hz        ppm     dB
========= ==================================== ========= ======= =========
clean     (0, 0, 0)                            0         0       none
flat      (0, 0, 0)                            0         0       30
echo      (0, 0, 0), (0.5, -6, 0)              3         0       30
fading    (0, 0, 0.5), (0.7, -3, 1),           -5        0       25
          (1.5, -6, 0.5), (2.2, -12, 1)
drift     (0, 0, 0), (0.25, -6, 0.2)           2         200     30
plus      (0, 0, 5), (0.04, -3, 10),           -20       0       25
          (0.12, -9, 5)
========= ==================================== ========= ======= =========

Model of the block
^^^^^^^^^^^^^^^^^^

``demod.Demodulator`` takes what the RTL takes: register writes, the two
coefficient images, an enable and then one sample at a time. It keeps only
the registers that steer the datapath (MODE, CLASS, FRONTEND_CONTROL,
FRAME_CONTROL, LOOP_CONTROL, LOOP_GAINS and NCO_INITIAL) and applies them at
the points the interface document gives. Enable restarts the units in the
mode of the MODE register.

Each sample goes through the front-end model. When it reports the end of a
symbol after acquisition, the whole schedule of that symbol m runs before the
next sample is taken, which is what the RTL's timing guarantees at one sample
every 48 cycles or slower:

1. The classes are committed, the window is transformed and the carriers are
   kept as slot m mod (P + 1).
2. The estimator runs its frame step, pilot sweep and frequency-reference step
   with the carriers of slot m - 1 as the previous symbol. Its loop update is
   handed to the front end, which applies it from the first sample of m + 2.
3. The schedule counts the locked symbols from 0, back to 0 at any unlocked
   one. Once the count reaches 4P, the time filter runs for s = m - P, its loop
   update replaces the one of step 2, and the readout of s gives the east-port
   carriers.

Each output symbol carries s, the frame index l of s (kept per slot from its
pilot phase) and the release, the index of the sample that ended m = s + P.
The model has no back-pressure, so it never overruns. ``demod.run`` wraps the
block for a whole stream with the register writes and the timed events of a
test case.

Test cases
^^^^^^^^^^

``make cases`` writes the cases of the top-level testbench into
``tests/cases``, and the format of their files is given in the README there.
Every run starts half a symbol before the end of the first symbol sent, so the
boundary that the correlator's acquisition looks for lies in the middle of its
range. The third symbol sent is then symbol m = 0 of the schedule. In every
run but mode_e it is a frame start, so the frame locks at once and the first
output symbol is released about 4P + 1.5 symbols after the start. In mode_e
symbol m = 0 has l = 1, so the time reference cells come 39 symbols later. The
frame locks at m = 39, the fill count starts there, and the first output
symbol (s = 50) is released at the end of m = 54, about 4P + 40.5 symbols
after the start. The testbench thus sees car_valid held low through 39 symbols
whose pilots would fill the history if they were counted before the lock. Each
run stops at the release of the last output symbol it checks. The window is
moved an eighth of the guard into the guard, because the correlator tends to
place the symbol end late by part of the delay spread, and the second delay
class covers that shift and the echoes.

============= ==== ======== ========= ======= =========== ==========
case          mode channel  loops     outputs samples     cycles
============= ==== ======== ========= ======= =========== ==========
mode_a        A    echo     none      3       30,079      1,443,792
mode_b        B    echo     frc       3       19,852      952,896
mode_c        C    drift    all three 4       12,001      576,048
mode_d        D    echo     frc       3       12,395      594,960
mode_e        E    plus     none      3       28,080      1,347,840
core_reset    E    flat     none      1 + 2   17,436      836,928
reg_reset     E    flat     none      1       8,400       403,200
host_order    E    flat     none      2       8,880       426,240
backpressure  E    flat     none      3       9,360       449,280
workload_c    C    lag      timing    5       12,965      622,320
============= ==== ======== ========= ======= =========== ==========

In mode_c the sample clock runs 200 ppm fast and the Doppler class is 2. The
clock gains about 0.2 samples a symbol, and the timing loop steps the window
forward once between the third and the fourth output symbol, which the release
indexes show (961 samples apart instead of 960). workload_c runs the drift
channel with the sample clock 500 ppm slow (lag in the table) and the timing
loop alone, without backoff, so the window steps back. mode_b starts in delay
class 1 and changes to class 3 in the middle of the symbol after the first
release, so its later output symbols use the new tap set. The NCO starts at
the channel's frequency offset in every case, so cases without loops still
see a stable phase.

The frame start flag is set in an output symbol of mode_a only. The first
output symbol has l = 3P - 1, and reaching l = 0 in the other modes takes 8 to
30 output symbols, which the time budget of the testbench does not allow.

The samples column is word 0 of each case's info.hex, and the cycles column is
that count times the sample spacing of 48 cycles. The fill rule alone needs
about 4P + 1.5 symbols before the first output of every case, so every case
costs at least that start. The cases add up to 7.7 million cycles, of which
the late frame lock of mode_e takes 0.9 million. Each mode has one case of
its own and mode C a second for the slow clock. The mode E cases that carry
resets, register traffic or stalls keep one to three output symbols. The
results of the testbench on these cases, with the run times, are given in the
verification section (Results).

The latency check (Project checks) reads five more cases, under
``tests/cases/latency``, which the testbench's own runs never load. Each holds
a whole frame and one more output symbol, so that a frame start falls between
two of them wherever the first output lies in the frame. The sample clock runs
500 ppm slow with the timing loop on, so that the window steps between output
symbols too. echo_lag and plus_lag are the echo and plus channels with that
clock, as lag is the drift channel with it. Modes B to D start without the
window backoff, as workload_c does. The timing loop takes the backoff of
modes A and E as ordered, so in every mode most of the steps go back. The
generator stops if a case has no frame start or no window step after its first
output. latency/mode_e also writes FRONTEND_CONTROL with a backoff of 30 in
the middle of the symbol after the release of its output 20, so that the
window, D and the estimates follow a backoff change while the timing loop
runs.

============== ==== ======== =========== ======= =========== ==========
run            mode channel  loops       outputs samples     cycles
============== ==== ======== =========== ======= =========== ==========
latency/mode_a A    echo_lag frc, timing 16      46,712      2,242,176
latency/mode_b B    echo_lag frc, timing 16      36,475      1,750,800
latency/mode_c C    lag      all three   21      28,312      1,358,976
latency/mode_d D    echo_lag frc, timing 25      29,995      1,439,760
latency/mode_e E    plus_lag timing      41      27,594      1,324,512
============== ==== ======== =========== ======= =========== ==========

Signal quality
^^^^^^^^^^^^^^

``python3 model/quality.py`` (seed 1) runs the model on eight output symbols of
each mode and channel, with the settings of the cases, and compares Y conj(H)
/ \|H\|^2, taken from car_i, car_q and car_csi, with the data cells that were
sent. The plain MER weighs every cell alike. The weighted MER scales each
cell's error by car_csi, as a demapper does, so the few cells in deep fades
count less. A cell with car_csi = 0 counts as a zero output. The table is
the output of that command at commit 12c9fe3, with the model at the block's
width of 16.

======= ======== ============= ============ ========= ==========
mode    channel  MER (dB)      weighted     cells     car_csi 0
                               MER (dB)
======= ======== ============= ============ ========= ==========
A       flat     28.8          28.8         1,677     0
A       fading   8.5           16.0         1,677     1
B       flat     28.9          28.9         1,331     0
B       echo     27.2          29.3         1,331     0
C       flat     29.0          29.0         808       0
C       drift    25.5          26.7         808       0
D       flat     27.4          27.5         455       0
D       echo     26.1          28.0         455       0
E       flat     28.6          28.6         1,596     0
E       plus     8.6           17.1         1,596     10
======= ======== ============= ============ ========= ==========

With 30 dB of SNR per carrier the flat runs reach 27 to 29 dB, which puts the
estimation and rounding loss near 1 to 2 dB. The static echo costs little. The
window steps of the drift run cost nothing, because the time filter works on
pilots turned by W_N^(kD) into the common reference of the restart. The
sample-clock offset itself does cost about 3.5 dB:
between window steps, carrier k drifts in phase like a frequency offset of k
times 200 ppm of the carrier spacing (0.9 Hz at the band edge of mode C), which
the time filter follows from Doppler class 1 up. The table's 25.5 dB is with
class 2. The same run gives 24.7 dB with class 1 and 19.9 dB with class 0
(``quality_run`` with the class changed, at commit 12c9fe3). The fading
channel of mode A (four paths up to 2.2 ms with up to 1 Hz Doppler) and the
mode E channel (5 to 10 Hz Doppler) bring deep, moving fades. There the plain
MER is set by the cells in the fades, and the weighted MER of 16 to 17 dB is
the figure that matters for decoding.
Each frame index was recovered correctly in every run. Fading with more Doppler
or a delay spread near the guard, other seeds and SNR sweeps were not run.