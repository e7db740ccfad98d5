Front end
~~~~~~~~~

The front end takes the samples of the west port, rotates each one by the
NCO phase and writes it into the input ring. The guard-interval correlator
reads the ring to find the robustness mode and the symbol timing, and the ring
then marks the end of every symbol and serves the FFT window to
``fft_control``. Five modules make it up:

=================== =========================================================
module              job
=================== =========================================================
``sample_frontend`` west port registers, spacing check, holds ``nco`` and
                    ``rotator``
``nco``             32-bit phase accumulator
``rotator``         iterative CORDIC rotation by minus the NCO phase
``input_ring``      ring write, symbol timing, window reads, arbitration of
                    u_ring0 and u_ring1
``gi_correlator``   guard-interval correlation for all five modes, mode
                    detection, acquisition of the symbol timing
=================== =========================================================

Every sample takes the same path with the same timing, so the front end adds
a fixed number of cycles to the latency of the block.

West port
^^^^^^^^^

smp_ready is a register that follows ``run`` one cycle later and is cleared
at once by the core reset. smp_valid, smp_i and smp_q go straight into
registers at the pins. A transfer happens at a rising edge at which smp_valid
and smp_ready are both high, and only then are smp_i and smp_q loaded.

Samples must be at least 48 cycles apart. A sample transferred fewer than 48
cycles after the last sample that was taken is discarded: it is not rotated,
not written and not counted, and the sticky bit ``FRONTEND_STATUS.spacing_error``
is set. A sample transferred at the edge that ends the cycle after a
``restart`` pulse, or the first cycle after reset, is discarded without an
error, because the NCO loads its frequency word in that cycle.

NCO and rotator
^^^^^^^^^^^^^^^

The NCO holds a 32-bit phase, 2^32 per turn, and a 32-bit frequency word. Sample
n of a restart is rotated by minus phase(n), and the phase then advances by
the word that is active for that sample:

    phase(0) = 0, phase(n + 1) = phase(n) + f(n) mod 2^32.

The active word is loaded from ``nco_frequency`` in the cycle after each
``restart`` (and in the first cycle after reset), which is when
``tracking_loops`` has loaded ``nco_frequency_initial`` into it. It is loaded
again at every ``symbol_end`` that applies a loop update (see Loop updates),
so the new word is first used for the first sample of the next symbol.
``nco_frequency`` must therefore stay unchanged from its ``loop_update`` until
the next one.

The rotator takes the top 20 bits of the phase, theta (2^20 per turn), and
computes the sample times e^(-j 2 pi theta / 2^20) with a CORDIC of 18
iterations, one per cycle. Its registers x and y are 22 bits with 4 fraction
bits, z is 20 bits signed in units of 2^-20 turn. The steps are:

1. Quarter turns. With q = theta[19:18], (x, y) is (I, Q), (Q, -I), (-I, -Q) or
   (-Q, I) for q = 0, 1, 2, 3, each times 16. z = -theta[17:0].
2. For i = 0 to 17: if z >= 0, x, y, z become x - (y >> i), y + (x >> i),
   z - a(i), else x + (y >> i), y - (x >> i), z + a(i). The shifts are
   arithmetic (rounding towards minus infinity), and
   a(i) = round(2^20 atan(2^-i) / (2 pi)), so a(0) = 131072 and a(17) = 1.
3. The output is round_sat(x, 5, 16) and round_sat(y, 5, 16).

The CORDIC gain K = 1.64676 and the final shift by 5 (4 fraction bits and one
more) give the rotated sample a gain of K/2 = 0.8234. A full-scale input on
one axis (32767) comes out at 26,981, so only inputs beyond a radius of 39,794,
that is, near the corners of the input square, are saturated. The magnitude
stays below 2^17 in every iteration (76,312 at most), so the 22-bit registers
never wrap.

Input ring
^^^^^^^^^^

The ring holds the last 2,048 rotated samples. Sample n of a restart has ring
index w = n mod 2048 and is stored as:

========== ==================================================
item       value
========== ==================================================
memory     u_ring0 when w[0] is 0, u_ring1 when it is 1
word       w[10:2]
element    w[1] (0 in bits 31:0, 1 in bits 63:32)
format     I in bits 15:0, Q in bits 31:16 of the element
========== ==================================================

Any two consecutive samples lie in different memories, so one cycle reads
both. A write uses the write mask to change one element only.

The memories are shared by three kinds of access, and one is granted in each
cycle in this order:

1. a window read for ``fft_control`` (both memories),
2. the write of a rotated sample (one memory),
3. a correlator read (one memory).

``fft_control`` requests at most every other cycle, so a sample write waits
at most one cycle and the correlator reads of one sample (15 of them) end
within 31 cycles of its write. An assertion checks that the work of one sample
is over when the next sample is written.

Window reads
""""""""""""

A ``window_request`` in cycle t with pair index p reads ring indexes
a = window_start + 2p and a + 1 (modulo 2048). The memories are accessed in
t + 1, and ``window_valid`` and ``window_data`` follow in t + 3, element 0
(bits 31:0) holding sample a and element 1 sample a + 1. Note that
``window_data`` is driven through a 4:1 select after the memories' capture
registers, not from a register of its own, because each element may come from
either memory and either half of its word.

Symbol timing
"""""""""""""

Symbol timing starts when the correlator reports acquisition (see
Acquisition). From then on the ring counts the samples of the current symbol.
Symbols are Ts = N + Tg samples long, and a window step makes one symbol
longer or shorter by one sample. When the last sample of a symbol has been
written, the ring pulses ``symbol_end`` and loads:

================= ===================================================================
output            value
================= ===================================================================
``window_start``  (w - N + 1 - window_backoff) mod 2048, for the last sample's index w
``timing_shift``  D, the sum of the window steps applied since the restart, modulo N
================= ===================================================================

The window is therefore the last N samples of the symbol, moved earlier by
``window_backoff`` samples into the guard. Both outputs are held until the
next ``symbol_end``. D is kept in -N/2 to N/2 - 1 and wraps within that
range, because every unit uses it only as the rotation W_N^(kD), which has
period N in D. A plain 12-bit sum would wrap at 2,048 steps, which a
20 ppm sample-clock offset reaches in about ten minutes of mode E, and then
the rotation would jump.

``symbol_end`` rises at the 22nd rising edge after the edge that transferred
the symbol's last sample on the west port, so F = 22 in the release count of
the sequencer. The sample was written in the cycle before.

============ ========================================================
edge         event
============ ========================================================
0            the last sample is transferred at the west port
1            the sample is taken and the NCO phase advances
2 to 19      rotator iterations
20           the rotated sample is registered
21           the ring write is presented to the memory
22           ``symbol_end``, ``window_start`` and ``timing_shift`` change
============ ========================================================

Loop updates
""""""""""""

A ``loop_update`` pulse marks a new ``nco_frequency`` and ``window_step``
(2'b01 for +1, 2'b11 for -1, 2'b00 for none). The ring keeps the step and a
pending flag, and at the next ``symbol_end`` it applies them: the following
symbol is Ts + step samples long, D changes by the step, and the NCO loads the
new frequency word. Because ``loop_update`` of the schedule of symbol m comes
after the ``symbol_end`` of m and before the end of m + 1, the update takes
effect from the first sample of m + 2. A ``loop_update`` counts for the next
``symbol_end`` if it comes at least two cycles before it, and a second
``loop_update`` before that replaces the first. A step of +1 moves the window
one sample later, and D increases.

Guard-interval correlator
^^^^^^^^^^^^^^^^^^^^^^^^^

The correlator works on 8-bit samples, r(k) = round_sat(I, 8, 8) + j
round_sat(Q, 8, 8) of the rotated sample k, with r(k) = 0 for k < 0 (before the
first sample after a restart). For each mode M with useful part Tu and guard
Tg, after sample n::

    P_M(n) = sum over k = n - Tg + 1 to n of r(k) conj(r(k - Tu))

    E_M(n) = sum over the same k of |r(k)|^2 + |r(k - Tu)|^2

Both are kept as running sums, updated for each sample with the terms of k = n
and k = n - Tg, from zero at the restart. That needs r(n - Tu), r(n - Tg) and
r(n - Tg - Tu) for each mode, 15 ring reads a sample. The sums are exact:
P_M has 25-bit real and imaginary parts and E_M is 25 bits unsigned, enough
for Tg = 352. From them::

    A_M(n) = max(|Re P|, |Im P|) + floor(min(|Re P|, |Im P|) / 2)

    metric_M(n) = A_M(n) - floor(E_M(n) / 4)

A_M is the usual max-plus-half-min magnitude, at most 11.8% above \|P\|. The
metric is the maximum-likelihood timing metric with a correlation weight of
one half. It is 26 bits signed.

Mode detection
""""""""""""""

The correlator watches the metric of every mode in status periods of 1,280
samples, which hold at least one symbol of every mode. The first period is
samples 1,279 to 2,558 after the restart, the first in which every mode's sums
are complete, and the periods follow without a gap. In each period and mode
it keeps the peak: the metric and E_M of the first sample at which the metric
is larger than at every earlier sample of the period. At the end of the period
it computes for each mode the correlation coefficient::

    coefficient_M = floor(256 A / E), or 0 when E = 0

for the peak (A = metric + floor(E / 4)). Since A <= 1.118 \|P\| and
\|P\| <= E/2 (Cauchy-Schwarz),
the coefficient lies in 0 to 143, and a perfect guard correlation gives 128 to
143. The detected mode is the mode with the largest coefficient, the lowest
mode code on a tie. The coefficients, the detected mode and
``detection_valid`` are loaded into the status registers together, at most 50
cycles after the last sample of the period has been written, and are cleared
by a restart.

Acquisition
"""""""""""

For the mode in ``mode``, the correlator observes one symbol period once a
complete symbol is in, that is, samples Ts - 1 to 2 Ts - 2 after the restart.
The sample with the largest metric there, the first one on a tie, is taken
as the last sample of a symbol. The first ``symbol_end`` then comes after
sample n* + Ts, the correlator raises ``acquired``, and the ring runs the
symbol timing from there. ``acquired`` stays high until the next restart.

Restart and reset
^^^^^^^^^^^^^^^^^

A ``restart`` pulse, like the core reset, discards every sample in flight,
sets the NCO phase to zero, the ring index, the symbol timing, D and the
pending loop update to zero, and clears the correlator's sums, peaks, status
and ``acquired``. The ring memories are not cleared, which is why samples
before the restart are read as zero. ``spacing_error`` is cleared only by the
core reset or by firmware. ``mode`` must be stable while ``run`` is high.

Registers
^^^^^^^^^

The front end's registers lie at word addresses 0x020 to 0x02F. Addresses in
that range that the table does not list read as 0.

======= ================= ===== ================= ====== ===== ==========================================
address register          bits  field             access reset port
======= ================= ===== ================= ====== ===== ==========================================
0x020   FRONTEND_CONTROL  8:0   backoff           RW     0     ``input_ring.window_backoff`` (in)
0x021   FRONTEND_STATUS   0     spacing_error     RW1C   0     ``sample_frontend.spacing_error`` (out),
                                                               cleared by
                                                               ``sample_frontend.spacing_error_clear``
                                                               (in)
0x021   FRONTEND_STATUS   1     detection_valid   RO     0     ``gi_correlator.detection_valid`` (out)
0x021   FRONTEND_STATUS   6:4   detected_mode     RO     0     ``gi_correlator.detected_mode`` (out)
0x022   CORRELATION_A     7:0   peak              RO     0     ``gi_correlator.correlation_peak[7:0]``
0x023   CORRELATION_B     7:0   peak              RO     0     ``gi_correlator.correlation_peak[15:8]``
0x024   CORRELATION_C     7:0   peak              RO     0     ``gi_correlator.correlation_peak[23:16]``
0x025   CORRELATION_D     7:0   peak              RO     0     ``gi_correlator.correlation_peak[31:24]``
0x026   CORRELATION_E     7:0   peak              RO     0     ``gi_correlator.correlation_peak[39:32]``
======= ================= ===== ================= ====== ===== ==========================================

backoff is the number of samples by which the FFT window is moved into the
guard. It is read at every ``symbol_end`` and should not exceed Tg of the
mode. spacing_error is set by a sample that came too early (see West port),
and a spacing_error_clear pulse and a new error in the same cycle leave it
set. The correlation peaks, detected_mode and detection_valid are those of
the last complete status period. ``acquired`` is not repeated here, because
``STATUS.acquired`` carries it. The NCO's start frequency
(``nco_frequency_initial``) belongs to the tracking loops.
