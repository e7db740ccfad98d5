FFT and carrier store
~~~~~~~~~~~~~~~~~~~~~

Phase 1 turns the window of symbol m into its C used carriers in slot
slot_new of the carrier store. ``fft_control`` copies the window from the
input ring into the FFT workspace, runs the radix-2 passes and the odd-radix
sweeps there, and extracts the used carriers into the slot.
``fft_datapath`` holds the unit's multiplier (a ``cmul``) and does all the
arithmetic. ``carrier_store`` merges the requests of its six clients onto the
three banks and returns read data. The sequence is fixed for each mode, so
phase 1 takes the same number of cycles for every symbol whatever the data.

We split N = N1 N2 with N1 = 2^a and N2 = r^b:

==== ====== ==== ====== ========================= ===================== ======
mode N      a    r^b    radix-2 shifts            sweep shifts          scale
==== ====== ==== ====== ========================= ===================== ======
A    1152   7    3^2    1 0 1 0 1 0 1             1 1                   2^-6
B    1024   10   none   1 0 1 0 1 0 1 0 1 1       none                  2^-6
C    704    6    11     1 0 1 0 1 0               3                     2^-6
D    448    6    7      1 0 1 0 1 0               3                     2^-6
E    432    4    3^3    1 0 1 0                   1 1 1                 2^-5
==== ====== ==== ====== ========================= ===================== ======

A shift is the number of bits a pass drops, and the scale is the gain of the
whole transform against the plain DFT.

Transform
^^^^^^^^^

The window is held as an array of N1 rows by N2 columns. Sample n goes to
row q = bitrev(n div N2) (a bits) and column t = n mod N2. The radix-2 passes
are a decimation in time along the rows of each column: pass s combines rows
q and q + 2^s with the twiddle W_N^((q mod 2^s) N / 2^(s+1)), and afterwards
row k1 of column t holds bin k1 of that column's N1-point transform.

The odd factor is done by b sweeps. Write the column index as digits base r,
t = t0 + r t1 + r^2 t2. Sweep j (1 to b) sums over the digit in position
b - j and leaves an output digit there, so each output is

    y(q, t) = sum over e of x(q, t with digit b-j set to e) W_N^(e r^(b-j) (q + N1 D_j))

where D_j collects the output digits found so far, the digit in position
b - 1 as its lowest. The inter-factor twiddles are folded into these
exponents, so every multiply-accumulate takes exactly one twiddle. After the
last pass bin k sits in row k mod N1 and column digitrev(k div N1). For
example, in mode A bin k = 1038 (the lowest used carrier, -114) sits in row
14 and column 8.

A sweep is a multiply-accumulate: each step reads one input word and one
partial-sum word and writes the partial sum back through the same pipeline.
It cannot work in place, so it reads one region and writes the other. Mode A
has room for only a quarter of a second region, so its sweeps run in four
segments of 16 words per column, each segment through both sweeps (workspace
to scratch, then back to the workspace). The other modes sweep the whole
array and end in the scratch region when b is odd.

Each stored value is widened to W = WORD_WIDTH bits. Every product is
rounded to W + 1 bits, and each result is narrowed to 16 bits by round_sat
with a shift of W - 16 plus the pass shift:

* butterfly: round_sat(a + p, W - 16 + s) and round_sat(a - p, W - 16 + s),
  with a the widened top value and p the rounded product of the bottom value
  and the twiddle;
* sweep step: round_sat(y 2^s + p, W - 16 + s), with y the widened partial sum
  (0 on the first digit);
* extraction: round_sat(p, W - 16), with p the rounded product of the bin
  and W^0 (32767 + 0j). A carrier up to 16,384 in magnitude keeps its value,
  and a larger one can lose one LSB.

The model (``model/fft.py``, ``fft_passes`` and ``fft_symbol``) does exactly
this and is the reference for every figure here.

Memory map
^^^^^^^^^^

A carrier-store word holds two rows of one column. During radix-2 pass s a
word holds the pair of rows q and q + 2^s, and its word index is q with bit s
removed. Pass s reads the words w and w + 2^s (the last pass w and w + 1),
writes both top results into the first and both bottom results into the
second, and so leaves every word holding the pair of the next pass. After
the last pass the word {Q[a-2:1], Q[a-1]} holds rows Q and Q + 1.

The word index w of a column is split into two halves by its parity. Half h
is bank h, and the word lies at address t 2^(a-2) + w div 2 in the workspace
or N/4 + t 2^(a-2) + w div 2 in the scratch (mode A:
288 + 8 t + (w mod 16) div 2). Every pair that a pass reads therefore has one
word in each bank.

Slots 0 and 1 lie above the FFT region of banks 0 and 1, the other slots and
the grid estimates in bank 2 (``carrier_map_pkg`` and
``model/carrier_map.py``). Carrier c of a slot is element c mod 2 of word
slot_base + c div 2, and grid estimate g is element g mod 2 of word
grid_base + g div 2.

==== ============ ============ ========== ====== ======================= ===========
mode workspace    scratch      FFT words  slot   slot bases              grid base
     per bank     per bank     per bank   words  (bank: word)            (bank 2)
==== ============ ============ ========== ====== ======================= ===========
A    0 to 287     288 to 359   360        115    0: 360, 1: 360,         460
                                                 2: 0, 115, 230, 345
B    0 to 255     none         256        104    0: 256, 1: 256,         208
                                                 2: 0, 104
C    0 to 175     176 to 351   352        70     0: 352, 1: 352, 2: 0    70
D    0 to 111     112 to 223   224        45     0: 224, 1: 224,         90
                                                 2: 0, 45
E    0 to 107     108 to 215   216        107    0: 216, 1: 216,         321
                                                 2: 0, 107, 214
==== ============ ============ ========== ====== ======================= ===========

Slot j of the table is slot j of the sequencer, in order. Phase 1 touches
only the FFT region and slot slot_new, so the other P slots and the grid
scratch are never written. The model's ``check_map`` checks that no region
overlaps another or leaves its bank.

Pipeline
^^^^^^^^

The generator issues one multiplier operation per cycle, two per word pair.
An operation spends seven cycles in the exponent stages, then its
carrier-store read and its twiddle read are presented in the same cycle, the
request cycle. Everything below counts from the request cycle of the first
operation of a butterfly pair:

===== ======================================================================
cycle work
===== ======================================================================
0     request: read of the first word (bank 0), twiddle of operation 0
1     read and capture: the macro reads the first word; request of the
      second word (bank 1) and twiddle of operation 1
2     bank select of the first word in ``carrier_store``; twiddle 0 turned
      to its quadrant
3     partial products of operation 0 (element 1 of the first word times its
      twiddle)
4     multiplier sum of operation 0; partial products of operation 1; top
      value of operation 0 widened, with the rounding half added
5     add and subtract of operation 0, with scaling, rounding and saturation
6     the same for operation 1; first write word assembled
7     write of the first word (bank 0)
8     write of the second word (bank 1)
===== ======================================================================

A word is read at the edge that ends its request cycle and written at the
edge that ends its write cycle. Each written word holds one result of each
butterfly, so both writes depend on both reads, and the distance counts from
the first read of the pair. The first word is written 7 periods after that
read and the second word 8, which is exactly the limit. No period is spare,
so a transport stage can't be added to this pipeline; the floorplan keeps the
carrier store and the datapath close enough for the stages as they are. A
sweep step reads its input word at 0 and its partial-sum word at 1,
multiplies elements 0 and 1 of the input word at 3 and 4, and writes the
partial sum at 7, a distance of 7 from the input read. The rounded product enters the add stage as its upper
bits with bit 14 as a carry in, and the rounding half of the narrowing is
added to the top value a cycle earlier, so the add stage holds one carry
chain.

Pairs follow each other every two cycles. In a radix-2 pass the first word
is always the one in bank 0. Its write at cycle 7 meets the read of the
second word of the pair three later, which is in bank 1, and the write of the
second word at 8 meets the first read of the pair four later, in bank 0. A
sweep reads its input at even cycles and its partial sums at odd ones, and
visits the words of a column in Gray order so that consecutive steps use
alternate banks. The write of step i then meets the partial-sum read of step
i + 3, which is in the other bank, and a partial sum is read again only a
whole column later. Extraction reads at even and writes at odd cycles, and the
copy only writes. Eight idle cycles separate the passes, so a pass never reads
a word that the previous one has still to write.

``fft_control`` asserts in every cycle that each write-back comes at most 8
cycles after the first read it depends on (the read of operation 0 of its
pair or sweep step), that the unit never reads and writes one bank in the
same cycle, that window data comes 3 cycles after its request, that no two
writes fall due in one cycle and that nothing is in flight at ``fft_done``. A
copy with the limit set to 6 and a copy that always reads the lower word
first were each run once through the unit test, and the first two assertions
stopped them. An earlier form of the first assertion measured each word from
its own read only, so a copy with the limit set to 7 passed the unit test. With
the present form that copy stops at the first pass (bank 1, word 0), while the
limit of 8 passes every mode.

Twiddles and exponents
^^^^^^^^^^^^^^^^^^^^^^

Words 0 to N/4 of the twiddle memory hold W_N^n = cos(2 pi n/N) - j
sin(2 pi n/N), I in bits 15:0 and Q in bits 31:16, each rounded from 2^15
times its value and clamped to 32767. Words N/4 + 1 to 319 are 0, and words
320 to 511 belong to the estimator. ``twiddle_image`` in the model gives the
320 words. For any n, with n = k N/4 + u:

===== =========== ===========
k     I           Q
===== =========== ===========
0     I(u)        Q(u)
1     Q(u)        -I(u)
2     -I(u)       -Q(u)
3     -Q(u)       I(u)
===== =========== ===========

No component is ever -32768, so the negation cannot overflow and the rounded
product always fits in W + 1 bits.

An exponent is formed as f x m x c mod N: f = N2 and c = (w mod 2^s)
2^(a-1-s) for a butterfly, f = e, m = r^(b-j) and c = q + N1 D_j for a sweep
step, and f = 1 with c = 0 for extraction. The product
is below 10 N, and four stages subtract 8N, 4N, 2N and N where they fit.

Copy and extraction
^^^^^^^^^^^^^^^^^^^

The copy requests pair p (samples 2p and 2p + 1 of the window) in every
other cycle and writes each sample with its own write mask into its word of
the workspace.

Extraction reads the words of bins kmin mod N to kmax in order (lowest + 1
words, as bins 2i and 2i + 1 share a word) and multiplies both elements of
each word by W^0 in consecutive cycles. The carriers are stored as the window
gave them. The window shift D since the restart is not applied here, because
the estimator turns only the pilots into the common reference of the restart
and the grid estimates back out of it (Estimator, Pilot sweep and Phase 3).
When lowest is even, each pair of results fills a slot word. When it
is odd (modes B and C), a slot word takes element 1 of one bin word and
element 0 of the next, and is written two cycles later. The last slot word
is written with mask 01, so its element 1 is never touched.

Phase 1 count
^^^^^^^^^^^^^

From the cycle of ``fft_start`` to the cycle of ``fft_done``:

    cycles = N + 8 + a (N/2 + 8) + b r N + 8 b S + 2 (lowest + 1) + 17

with S = 4 segments in mode A and 1 otherwise. The terms are the copy, the
gap after it, the radix-2 passes with their gaps, the sweeps, their gaps, the
extraction and the pipeline drain.

==== ====== ======== ======== ========== ====== ========
mode copy   radix-2  sweeps   extraction other  total
==== ====== ======== ======== ========== ====== ========
A    1,152  4,088    6,976    230        25     12,471
B    1,024  5,200    0        208        25     6,457
C    704    2,160    7,752    140        25     10,781
D    448    1,392    3,144    90         25     5,099
E    432    896      3,912    214        25     5,479
==== ====== ======== ======== ========== ====== ========

The unit test (``make fft-test``, lines ``FIGURE fft_cycles``) measured the
same totals at commits 66a0ab5 and 5e225ce. Mode A has the longest phase 1, and the
latency check gives its whole symbol time against the 20,000-cycle limit
(Measured latency).

Scaling
^^^^^^^

The window arrives at about 4,000 rms, with peaks near 16,000. A radix-2
pass raises the rms of a noise-like signal by a factor of 1.4 and can double
a peak, so the passes drop one bit in turn, starting with the first, and the
values stay between about 2,700 and 4,000 rms. The sweeps then concentrate
the energy into the C used bins, and their shifts bring the carriers to a few
thousand rms. Over one frame of DRM symbols on the clean, fading and plus
channels, ``python3 model/fft.py --peaks`` at commit 12c9fe3 (W = 16) found
the largest value after any pass to be 23,812 (mode C, after the fourth
radix-2 pass) and the largest after the last pass 18,658 (mode B), so boosted
pilots keep headroom.

Accuracy
^^^^^^^^

Against numpy's DFT times the scale, over four DRM windows and four noise
windows at 4,000 rms per mode. The table is the output of ``python3 fft.py``
in ``model/`` (the first step of ``make fft-model``) at commit 12c9fe3, at
the block's width of 16:

==== ============ ================= ================== =========
mode carrier rms  error rms (LSB)   error peak (LSB)   SNR (dB)
==== ============ ================= ================== =========
A    3,729        3.69              15.38              60.1
B    3,553        2.11              12.24              64.5
C    2,909        2.10              8.97               62.8
D    2,319        1.70              6.08               62.7
E    3,155        3.40              13.40              59.4
==== ============ ================= ================== =========

At word width 18 the error falls to 1.42 to 2.25 LSB rms and at 20 to 1.05
to 1.68 (``python3 fft.py --word-width 18`` and ``20``, same commit). The
check fails above 4 LSB rms or 16 LSB peak, so mode A at 16 bits is within
0.62 LSB of its peak limit. ``make fft-model`` also runs the transform of the
wrong sign, which must fail the check.

Ports
^^^^^

``fft_control`` contains ``fft_datapath``, so the top level instantiates it
alone. Every output comes from a register and every request bus is zero while
idle.

=============================================================== ========= ===== ==========================================
port                                                            width     dir   meaning
=============================================================== ========= ===== ==========================================
mode, slot_new                                                  3, 3      in    stable through phase 1
fft_start, fft_done                                             1, 1      in,   phase 1, pulses
                                                                          out
window_request, window_pair                                     1, 10     out   pair p, every other cycle at most
window_valid, window_data                                       1, 64     in    3 cycles after the request
cs_fft_read_enable, cs_fft_bank, cs_fft_address                 1, 2, 9   out   carrier-store read
cs_fft_write_enable, cs_fft_write_bank, cs_fft_write_address    1, 2, 9   out   carrier-store write
cs_fft_write_data, cs_fft_write_mask                            64, 2     out   with the write
cs_read_data                                                    64        in    3 cycles after the read
twiddle_fft_enable, twiddle_fft_address                         1, 9      out   twiddle read, words 0 to 319
twiddle_read_data                                               32        in    2 cycles after the read
=============================================================== ========= ===== ==========================================

``carrier_store`` has the same eight request ports for every client,
cs_<client>_read_enable, _bank, _address, _write_enable, _write_bank,
_write_address, _write_data and _write_mask, for the clients fft, pilot
(``pilot_estimator``), frame (``frame_sync``), time (``time_wiener``), freq
(``freq_wiener``) and equalizer. A client that only reads has its write ports
tied to 0 at the top level. The store ORs each field over the clients, turns
the bank into the enables of u_cs0 to u_cs2 (a write takes its bank's address),
and registers the selected bank's read data two cycles after the request, so a
client sees it on cs_read_data three cycles after its request. It asserts that
at most one client reads and one writes in a cycle, that a read and a write in
the same cycle go to different banks, that bank 3 is never addressed and that
an idle bus is zero.

Verification and status
^^^^^^^^^^^^^^^^^^^^^^^

``make fft-test`` runs the unit with the three banks and the twiddle memory
(the kit's behavioural models) and a model of the ring's window port, on 15
cases: in every mode a DRM symbol on the fading channel, a noise window at
4,000 rms and one at 16,000 rms that saturates inside the transform, each with
its own slot. It compares every word of the new slot with the model,
checks that all other words outside the FFT region are unchanged and that
phase 1 takes one count per mode. It then runs the same cases on a copy of the
datapath that rounds the real part of each product on bit 13, which must stop
with a carrier that differs from the model. The bench and the make target
build the unit at W = 18, the bench's own default, although the block is
built at 16. ``make fft-test-widths`` runs the clean cases again with the
model and the RTL at word widths 16 and 20. At commit 5e225ce ``make
fft-test`` passed all 15 cases and the faulty copy stopped at carrier 0 of
case 0, and ``make fft-test-widths`` passed all 15 cases at both widths. ``make fft-lint`` lints the units at word widths 16, 18 and 20.

Run area-1 (commit 19bb538, synthesis at W = 18 that keeps every module)
counts 11,565 cells in the FFT and 296 in ``carrier_store``, against the
architecture's estimates of 7,500 and 1,800. The deepest butterfly stage is
the multiplier's partial products behind its three-way operand select, and
the stage slacks after placement are given in that run's record. The unit
runs in every top-level testbench run.
