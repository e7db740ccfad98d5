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
a fixed number of cycles to the latency of the block. The reference model is
``model/frontend.py``.

West port
^^^^^^^^^

smp_ready is a register that follows ``run`` one cycle later and is cleared
at once by the core reset. smp_valid goes straight into a register at the
pin, and smp_i and smp_q into registers that load only with a transfer. A
transfer happens at a rising edge at which smp_valid and smp_ready are both
high.

Samples must be at least 48 cycles apart. A sample transferred fewer than 48
cycles after the last sample that was taken is discarded: it is not rotated,
not written and not counted, and the sticky bit
``FRONTEND_STATUS.spacing_error`` is set at the end of the cycle that begins
at the edge that transfers the early sample. The sequencer keeps ``run`` low
around a ``restart``, so no sample comes then. Should one come anyway, a
sample transferred at the edge that starts or ends the cycle of the
``restart`` pulse is discarded without an error.

NCO and rotator
^^^^^^^^^^^^^^^

The NCO holds a 32-bit phase, 2^32 per turn, and a 32-bit frequency word.
Sample n after a restart is rotated by minus phase(n), and the phase then
advances by the word that is active for that sample::

    phase(0) = 0, phase(n + 1) = phase(n) + f(n) mod 2^32

The active word is loaded from ``nco_frequency`` in the cycle after each
``restart`` and in the first cycle after reset, when ``tracking_loops`` has
just loaded NCO_INITIAL into it. It is loaded again at every ``symbol_end``
that applies a loop update (see Loop updates), so the new word is first used
for the first sample of the next symbol. ``nco_frequency`` must therefore stay
unchanged from its ``loop_update`` until the next one.

The rotator takes the top 20 bits of the phase, theta (2^20 per turn), and
computes the sample times e^(-j 2 pi theta / 2^20) with a CORDIC of 18
iterations, one per cycle. Its registers x and y are 22 bits with 4 fraction
bits, and z is 20 bits signed in units of 2^-20 turn. The steps are:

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
near the corners of the input square, are saturated. The magnitude stays
below 2^17 in every iteration (76,312 at most), so the 22-bit registers never
wrap.

Input ring
^^^^^^^^^^

The ring holds the last 2,048 rotated samples. Sample n after a restart has
ring index w = n mod 2048 and is stored as:

========== ==================================================
item       value
========== ==================================================
memory     u_ring0 when w[0] is 0, u_ring1 when it is 1
word       w[10:2]
element    w[1] (0 in bits 31:0, 1 in bits 63:32)
format     I in bits 15:0, Q in bits 31:16 of the element
========== ==================================================

Any two consecutive samples lie in different memories, so one cycle reads
both. A write uses the write mask to change one element only. The memories
are not cleared by a restart or a reset.

The memories are shared by three kinds of access, and in each cycle one of
them is granted both memories, in this order:

1. a window read for ``fft_control``,
2. the write of a rotated sample,
3. a correlator read.

``fft_control`` requests at most every other cycle, so a sample write waits
at most one cycle, and the 15 correlator reads of a sample are granted within
31 cycles of its write. Assertions check that a window request never follows
another in the next cycle, and that the correlator's work on one sample is
over when the next sample is written.

Window reads
""""""""""""

A ``window_request`` in cycle t with pair index p reads ring indexes
a = window_start + 2p and a + 1 (modulo 2048). The memories are accessed in
t + 1, and ``window_valid`` and ``window_data`` follow in t + 3, element 0
(bits 31:0) holding sample a and element 1 sample a + 1. Note that
``window_data`` is driven through a 4:1 select behind the memories' capture
registers, not from a register of its own, because each element may come from
either memory and either half of its word. ``fft_control`` should register it
before any other logic.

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
``window_start``  (w - N + 1 - backoff) mod 2048, for the last sample's index w
``timing_shift``  D, the window steps applied since the restart less the backoff, modulo N
================= ===================================================================

The window is therefore the last N samples of the symbol, moved earlier by
``FRONTEND_CONTROL.backoff`` samples into the guard. Both outputs are held
until the next ``symbol_end``. The window stays in the ring for
2048 - N - backoff samples after ``symbol_end``, more than 380 samples in
mode A with the largest backoff, while ``fft_control`` copies it within a few of
them.

D is where the window lies against the symbol end found at acquisition, in
samples, later positive. It counts the backoff as a move of the window back
in the same way as it counts the steps, so the pilots of symbols cut with
different backoffs can still be filtered together (Estimator, Common
reference). D is kept in -N/2 to N/2 - 1 and wraps within that range, because
the estimator uses it only in the turns W_N^(kD) of the pilots and grid
estimates, which have period N in D. A plain 12-bit sum would wrap at 2,048
steps, which a 20 ppm sample-clock offset reaches in about ten minutes of
mode E, and the turns would then jump. The ring keeps the steps in that
range and takes the backoff off at each ``symbol_end``. A 9-bit backoff is
below 2N in every mode, so one subtraction of N reduces it below N, and one
addition of N brings the difference back into the range.

``symbol_end`` rises at the 22nd rising edge after the edge that transfers
the symbol's last sample on the west port, so F = 22 in the release count of
the sequencer:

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

The sample is written at edge 22, in the cycle before ``symbol_end``. A window
read in that cycle would delay the write by one cycle, but the schedule ends
every window copy long before the next symbol's last sample. Even then, the
first window read after ``symbol_end`` reaches the memories no earlier than
edge 24, after the write.

Loop updates
""""""""""""

A ``loop_update`` pulse marks a new ``nco_frequency`` and ``window_step``
(2'b01 for +1, 2'b11 for -1, 2'b00 for none). The ring keeps the step and a
pending flag, and at the next ``symbol_end`` it applies them: the following
symbol is Ts + step samples long, D changes by the step, and the NCO loads
the new frequency word. Because ``loop_update`` of the schedule of symbol m
comes after the ``symbol_end`` of m and before the end of m + 1, the update
takes effect from the first sample of m + 2. A ``loop_update`` counts for a
``symbol_end`` if it comes at least two cycles before it, and a second
``loop_update`` before that replaces the first. A step of +1 moves the window
one sample later, and D increases.

Guard-interval correlator
^^^^^^^^^^^^^^^^^^^^^^^^^

The correlator works on 8-bit samples, r(k) = round_sat(I, 8, 8) + j
round_sat(Q, 8, 8) of the rotated sample k, with r(k) = 0 for k < 0 (before
the first sample after a restart). For each mode M, with useful part Tu and
guard Tg, it keeps two running sums over the window k = n - Tg + 1 to n after
sample n::

    P_M(n) = sum of c(k),  c(k) = round_sat(r(k) conj(r(k - Tu)), 4, 13)

    E_M(n) = sum of e(k) + e(k - Tu),  e(k) = round_sat(|r(k)|^2, 4, 12, unsigned)

The rounding is taken separately for the real and imaginary part of each
product. It drops 4 bits that the metric does not need and keeps the sums to
21 bits, enough for Tg = 352. For each sample the sums take the terms of
k = n and drop those of k = n - Tg, so each mode needs r(n - Tg),
r(n - Tg - Tu) and r(n - Tu) from the ring, 15 reads a sample, made in that
order for the modes A to E. The sums are exact and start from zero at the
first sample after a restart. From them::

    A_M(n) = max(|Re P|', |Im P|') + floor(min(|Re P|', |Im P|') / 2)

    metric_M(n) = A_M(n) - floor(E_M(n) / 4)

where \|x\|' is the one's complement magnitude, x for x >= 0 and -x - 1 for
x < 0. A_M is the usual max-plus-half-min magnitude, at most 11.8% above
\|P\|, and the metric is the maximum-likelihood timing metric with a
correlation weight of one half. The metric is 22 bits signed.

The terms come from one complex multiplier and one squarer, which also takes
\|r(n)\|^2 in the cycle after the sample arrives. The five modes' sums rotate
through a ring of registers: the head takes the terms of the mode in work, and
after its last term the sums move to the tail, where the metric is formed in
the next two cycles, and the next mode's sums come to the head. The peaks rotate
the same way. Since every sample works the modes in the same order, neither
ring needs an index.

Mode detection
""""""""""""""

The correlator watches the metric of every mode in status periods of 1,280
samples, which hold at least one symbol of every mode. The first period is
samples 1,279 to 2,558 after the restart, the first in which every mode's sums
are complete, and the periods follow without a gap. In each period and mode it
keeps the peak: the metric and E_M of the first sample at which the metric is
larger than at every earlier sample of the period. After the period it
computes for each mode the correlation coefficient::

    coefficient_M = 0                      if E = 0
                    255                    if A >= E
                    floor(256 A / E)       otherwise

for the peak, with A = metric + floor(E / 4). A perfect guard correlation
gives about 128 (1.0), less where the metric peaks beside the symbol end
and up to 143 through the magnitude approximation, and noise gives a few
tens. The detected mode is the mode with the largest
coefficient, the lowest mode code on a tie. A serial divider works out the
coefficients one mode at a time, ten cycles each. Each coefficient is loaded
into its status field as it is found, and the detected mode and
``detection_valid`` after the last, all within 100 cycles of the transfer of
the period's last sample. A restart clears them.

Acquisition
"""""""""""

For the mode in ``mode``, the correlator observes one symbol period once a
complete symbol is in, that is, samples Ts - 1 to 2 Ts - 2 after the restart.
The sample n* with the largest metric there, the first one on a tie, is taken
as the last sample of a symbol. The correlator raises ``acquired`` before the
next sample arrives, and the ring runs the symbol timing from there, so the
first ``symbol_end`` comes after sample n* + Ts. ``acquired`` stays high until
the next restart.

As an example, in mode E (Ts = 480) the metric is observed over samples 479
to 958. If it peaks at sample 700, the first symbol ends with sample 1,180
and, with a backoff of 8, its window starts at ring index 1,180 - 432 + 1 - 8
= 741.

Restart and reset
^^^^^^^^^^^^^^^^^

A ``restart`` pulse, like the core reset, discards every sample in flight,
sets the NCO phase to zero, the ring index, the symbol timing, D and the
pending loop update to zero, and clears the correlator's status and
``acquired``. Its sums and peaks start again from the first sample after the
restart. The ring memories keep their contents, which is why samples from
before the restart are read as zero. ``spacing_error`` is cleared only by the
core reset or by firmware. ``mode`` must be stable while ``run`` is high.

Signals
^^^^^^^

Besides the signals of the unit connections, the front-end units are wired
to each other and to the register file as below. All come from registers but
``correlator_grant``, which ``input_ring`` decodes from its inputs in the same
cycle, and ``window_data`` and ``correlator_data``, which pass the element
select.

====================== ===== ================= ================= ============================================
signal                 width from              to                meaning
====================== ===== ================= ================= ============================================
rotated_valid          1     sample_frontend   input_ring        pulse: a rotated sample
rotated_sample         32    sample_frontend   input_ring        the sample, Q in 31:16, I in 15:0, held
frequency_load         1     input_ring        sample_frontend   pulse with symbol_end: load nco_frequency
ring_sample_valid      1     input_ring        gi_correlator     pulse: a sample is being written
ring_sample            32    input_ring        gi_correlator     the sample being written
correlator_request     1     gi_correlator     input_ring        a read is wanted, held until granted
correlator_index       11    gi_correlator     input_ring        its ring index
correlator_grant       1     input_ring        gi_correlator     the read is taken in this cycle
correlator_data_valid  1     input_ring        gi_correlator     read data, 3 cycles after the grant
correlator_data        32    input_ring        gi_correlator     the sample read
timing_start           1     gi_correlator     input_ring        pulse: start the symbol timing
timing_offset          11    gi_correlator     input_ring        n* - (Ts - 1), with timing_start
window_backoff         9     reg_file          input_ring        FRONTEND_CONTROL.backoff
spacing_error          1     sample_frontend   reg_file          FRONTEND_STATUS.spacing_error
spacing_error_clear    1     reg_file          sample_frontend   pulse: a 1 written to spacing_error
detection_valid        1     gi_correlator     reg_file          FRONTEND_STATUS.detection_valid
detected_mode          3     gi_correlator     reg_file          FRONTEND_STATUS.detected_mode
correlation_peak       40    gi_correlator     reg_file          CORRELATION_A to _E, mode M in 8M+7:8M
====================== ===== ================= ================= ============================================

The ring memories are driven on ``ring0_*`` and ``ring1_*`` (enable, write,
address, write_data, write_mask, read_data), with the wrapper timing.

Registers
^^^^^^^^^

The front end's registers lie at word addresses 0x020 to 0x02F, and their
bits, access and reset values are given in the interface document (Front-end
registers). They are kept in ``reg_file``, which connects them to the units
as follows. Addresses in the range that hold no register read as 0.

======================== ==================================================
field                    port
======================== ==================================================
backoff                  ``input_ring.window_backoff`` (in)
spacing_error            ``sample_frontend.spacing_error`` (out), cleared by
                         ``sample_frontend.spacing_error_clear`` (in)
detection_valid          ``gi_correlator.detection_valid`` (out)
detected_mode            ``gi_correlator.detected_mode`` (out)
CORRELATION_A to _E      ``gi_correlator.correlation_peak``, mode M in bits
                         8M + 7 to 8M
======================== ==================================================

backoff is the number of samples by which the FFT window is moved into the
guard. It is read at every ``symbol_end`` and should not exceed Tg of the
mode. spacing_error is set by a sample that came too early (see West port),
and a clearing write and a new error in the same cycle leave it set. The
correlation peaks, detected_mode and detection_valid are those of the last
complete status period. ``acquired`` is not repeated here, because
``STATUS.acquired`` carries it. The NCO's start frequency is NCO_INITIAL,
which belongs to the tracking loops.

Verification
^^^^^^^^^^^^

``make frontend-test`` builds the five units with two ``sram_512x64``
wrappers on the kit's memory models into a simulator testbench
(``tests/unit/frontend``). A script writes the testbench's commands from the
model, runs it and compares its log with the model. The run has three
segments, each started by a restart: an OFDM-like signal in mode E (random
QPSK carriers with guard, noise and a carrier offset), random full-scale
samples in mode C with one sample sent 20 cycles early, and an OFDM-like
signal in mode A with a backoff of 40. Samples come 48 to 87 cycles apart,
loop updates with random frequency words and steps follow each symbol end,
and a stand-in for ``fft_control`` reads every window with one request every
two or three cycles, so that its reads delay sample writes and correlator
reads. The script checks every written sample, every ``symbol_end`` (its
cycle, 22 edges after the transfer, its window start and D), every window
pair, the acquisition, every status period and the spacing error. In the OFDM
segments it also checks that the model finds the right mode and a symbol
boundary that keeps the window inside the symbol, from Tg - backoff samples
early to backoff samples late. The metric is flat near its peak, so the
boundary found can be a few samples off the true one (5 samples early in the
mode A segment). At commit 12c9fe3 it passed on 17,350 samples, 14 symbol
ends and 5,008 window pairs, with 91 sample writes and 2,687 correlator read
cycles held by window reads. The same run with the model's start frequency
one angle step off fails at sample 3, as ``make frontend-test`` requires, and
copies of the script that place the true boundary of the mode A segment 64
samples earlier or 100 samples later fail on the boundary.

The wrap of D needs more than N/2 window steps in one direction, so a
directed testbench (``tb_ring_shift``) drives ``input_ring`` alone with a
sample every other cycle and a step after every symbol end: 230 steps of +1,
then 230 of -1. It makes four such runs, in mode E with backoffs 0 and then
0, and 8 and then 511, and in mode D with 511 and then 40, and 0 and then 300,
the backoff changing halfway. It checks D and the length of each symbol, sees
both wraps in every run, and fails unless each mode has symbol ends that need
neither correction of the backoff's reduction, only the first, only the
second and both. It fails at symbol 217 when told to expect the wrap one step
late, and on copies of ``input_ring`` without the first correction, without
the second or without the backoff in D (all seen at commit cf340ca). Not
covered: mode B, and a window read in the cycle of a symbol's last write,
which the schedule excludes.

Run area-1 (commit 19bb538, synthesis at W = 18 that keeps every module)
counts 2,053 cells in ``sample_frontend`` with ``nco`` and ``rotator``, 840 in
``input_ring`` and 6,338 in ``gi_correlator``. The correlator is about 3,800
cells above the architecture's estimate, mostly in its 929 registers, which
hold the five modes' sums and peaks and the metric pipeline.
