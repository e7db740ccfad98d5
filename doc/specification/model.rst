Reference model and test signals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model in ``model/`` is written in Python with NumPy. Every unit
has its own model, bit-exact to its RTL and in integers wherever the RTL is,
and ``model/demod.py`` composes them into the whole block as the schedule
above describes. A test signal generator (``model/drm_signal.py``) makes DRM
signals with known cells, and ``model/cases.py`` runs the model on them to
write the cases of the top-level testbench.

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

Note that the standard repeats the gain pattern of mode C every 2 symbols
(y = 2), while the mode table of this specification uses a pilot period of 4
for mode C. The cells on k = 1 + 2 (l mod 4) + 8p that the estimator reads
are a subset of the standard's gain references, so the design demodulates a
standard signal, but it uses half of the mode C pilots.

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
to 16 bits, which leaves about 18 dB of headroom above the rms (the largest
peak seen is about 12,400).

A positive sample-clock offset makes the receiver's clock fast: receiver
sample n is taken at transmitter time t0 + n / (1 + offset). Every run is
seeded and repeats exactly. The generator returns the transmitted cells, their
kinds and the receiver sample at which each symbol starts, for the quality
check.

The channels used by the cases are the project's own choice:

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
