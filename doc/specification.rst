Harperbrook-DEMOD specification
===============================

Harperbrook-DEMOD turns a stream of complex baseband samples into equalized
OFDM carriers with channel-state information, for the five DRM robustness
modes. It is one flat hardened block, ``demod``, in IHP SG13G2 with eight
single-port SRAM macros. It runs on core_clk at 115 MHz (8.695 ns), with a
register port on reg_clk at 50 MHz.

Samples enter on the west edge, are rotated by the NCO and written into the
input ring, which the guard-interval correlator watches. When the last sample
of a symbol is in the ring, the sequencer runs a fixed schedule: the FFT
window is copied into the carrier store and transformed, the used carriers are
extracted into a symbol slot, the gain pilots are estimated, and the symbol one
pilot period older is filtered in time and frequency, equalized and sent out of
the east edge. The tracking loops steer the NCO and the FFT window from the
estimates.

The ports and registers, as the SoC and firmware see them, are specified in
the interface document. The reference model in ``model/`` is bit-exact to the
RTL, and where this text and the model differ, the model is taken as right and
the text is corrected.

Mode parameters
---------------

The figures come from the DRM system specification (ETSI ES 201 980), robustness
modes A to E, with the 10 kHz spectrum occupancy for modes A to D and the
100 kHz channel of mode E. N is the useful part Tu in samples and Ts = Tu + Tg.
Gain pilots lie on carrier k = k0 + x (l mod y) + x y p for symbol l of the
frame, so every grid carrier gets a pilot once in P = y symbols.

==== ======= ===== ===== ====== ===== === === ==== ======== ========== =============
mode N       Tg    Ts    rate   frame P   x   k0   k range  carriers C grid carriers G
==== ======= ===== ===== ====== ===== === === ==== ======== ========== =============
A    1152    128   1280  48k    15    5   4   2    -114:114 229        58
B    1024    256   1280  48k    15    3   2   1    -103:103 207        104
C    704     256   960   48k    20    2   2   1    -69:69   139        70
D    448     352   800   48k    24    3   1   1    -44:44   89         89
E    432     48    480   192k   40    4   4   2    -106:106 213        54
==== ======= ===== ===== ====== ===== === === ==== ======== ========== =============

A frame of Ts times the frame length lasts 400 ms in modes A to D and 100 ms in
mode E, as the standard gives it, which is a quick check on the table.

The mode is coded 0 to 4 for A to E in every register and port. The carrier
index on the east port is c = k - kmin (0 to C - 1). The grid carriers are
k = kmin + x g for g = 0 to G - 1 (kmin is a grid carrier in every mode).

Number formats
--------------

Every value is two's complement unless marked unsigned. A complex value is
stored as 16-bit I and 16-bit Q, I in the low half (bits 15:0) and Q in the high
half (bits 31:16). A 64-bit SRAM word holds two complex values, element 0 in
bits 31:0 and element 1 in bits 63:32, and a 32-bit word holds one.

Inside a unit, a stored value is widened to WORD_WIDTH bits (W, a parameter
from 16 to 20) by a left shift of W - 16 bits. The block is built with W = 16.
Run sizing-1 (commit de8d633) placed 871 fewer cells at 16 than at 18, which
brings the block nearer the planned size, and at commit 9630288 the model's
MER was the same at 16 and 18 bits on all ten test channels. Products of a
W-bit value by a 16-bit twiddle or tap are exact, and sums of products are
kept in 40-bit accumulators. Every narrowing uses one rule, ``round_sat``:

* add 2^(S-1) to the value, where S is the number of bits dropped (nothing is
  added when S is 0), and shift right arithmetically by S, which rounds half
  up;
* clamp the result to the range of the output width, -2^(B-1) to 2^(B-1) - 1
  for B bits, or 0 to 2^B - 1 for an unsigned output.

A twiddle or tap is a 16-bit value in Q1.15 (32767 stands for 1 - 2^-15). A
phase is unsigned, 2^16 per turn, unless a section says otherwise.

Clocks, resets and test
-----------------------

========= =========================== ================================
clock     period                      serves
========= =========================== ================================
core_clk  8.695 ns in func, 40 ns     everything but the register
          in shift                    port's front end
reg_clk   20 ns in func, 40 ns in     ``reg_port`` front end and
          shift                       host_irq
========= =========================== ================================

core_clk and reg_clk are asynchronous. Every crossing is inside ``reg_port``
(the four-phase handshake, one ``sync_2ff`` for each flag, held address and
data) and the interrupt, which is synchronized into reg_clk before host_irq.

Each domain has its own reset, core_rst_n and reg_rst_n. Each is asserted
asynchronously and released through a ``reset_sync`` of its own clock. In
shift mode ``reset_sync`` passes the port straight through, so the tester
controls the resets. A reset never acts asynchronously on the other domain.
The released reset of each domain crosses to the other clock through a
``sync_2ff``. On the core side it clears the handshake state at a core_clk
edge, and on the port side it holds back new requests while the core is in
reset. The behaviour at the ports is given in the interface document.

Every clock gate is a ``clock_gate`` wrapper around ``sg13g2_slgcp_1`` with its
test enable on scan_en. The sequencer opens the gate of a unit one cycle before
the unit is started and closes it once the unit is done, so a unit never sees
a clock edge while it is idle and nothing is in flight. scan_mode selects the
reset bypass, and scan_en opens every gate. The RTL declares scan_in[7:0] and
scan_out[7:0] and ties scan_out low. The chains are stitched after placement,
and scan_out then comes from the last flop of each chain.

Memories and access rules
-------------------------

========== ========================== ========= ==================================
instance   wrapper                    clients   contents
========== ========================== ========= ==================================
u_ring0,1  ``sram_512x64``            ring      2,048 rotated samples
u_cs0,1,2  ``sram_512x64``            carrier   FFT workspace and scratch, P + 1
                                      store     symbol slots, grid estimates
u_pilot    ``sram_256x64``            estimator last four pilots of each grid carrier
u_twiddle  ``sram_512x32``            FFT,      twiddles and pilot phase tables
                                      estimator
u_taps     ``sram_512x32``            Wiener    time and frequency taps
                                      filters
========== ========================== ========= ==================================

Every wrapper has the same timing. A request is presented in cycle t (enable,
write, address, write data and mask, all from registers). The macro samples it
at the end of t. Read data is captured in a register at the macro's pins at
the end of t + 1, with no logic ahead of it, and is seen on the wrapper's
``read_data`` in cycle t + 2 only. A write mask bit of 1 writes that half of a
64-bit word (bit 0 for element 0). The BIST pins are tied inactive and A_DLY is
tied high.

The carrier store has a bank select stage after the capture, so data read in
cycle t is seen in cycle t + 3 on ``cs_read_data``. Its clients drive an OR bus:
each client drives zeros while it has no request, and at most one client reads
and one client writes in a cycle. A read and a write in the same cycle must go
to different banks, and an assertion in ``carrier_store`` checks it.

The pilot history, twiddle and tap memories use the same OR bus scheme, with
read data seen in cycle t + 2. The register file loads the twiddle and tap
memories through the same bus while the datapath is idle.

Schedule
--------

The input ring pulses ``symbol_end`` in the cycle after the last sample of a
symbol is written. The sequencer numbers the symbols it processes m = 0, 1, 2
and so on from each restart. Symbol m is written to slot m mod (P + 1) of the
carrier store. When symbol m ends, the sequencer runs these phases in order,
each started by a one-cycle ``start`` and ended by a one-cycle ``done``:

1. FFT: window copy, FFT passes and carrier extraction of m into its slot.
2. Pilot: frame search or frame count, gain-pilot estimates of m into the pilot
   history, frequency-reference error.
3. Time: time Wiener filter for symbol s = m - P at every grid carrier, channel
   statistics and loop updates.
4. Readout: frequency Wiener filter and equalizer for s, out of the east port.

Every phase takes a fixed number of cycles for each mode, whatever the data.
The first carrier of s is presented exactly L_mode cycles after the west-port
transfer of the last sample of m, with car_ready high (the interface document,
Latency). ``symbol_end`` of m comes 22 cycles after that transfer. Phases 3 and 4 run only once every grid carrier has four
pilots, that is, from the 4P-th symbol whose pilots were estimated after frame
lock. Until then car_valid stays low.

A loop update that the schedule of m produces (NCO frequency, window step) is
applied from the first sample of symbol m + 2. The fixed latency holds while
samples arrive no faster than one every 48 cycles, so every schedule is done
before the next symbol ends.

The symbol index in the frame, l, is 0 for the symbol that carries the time
reference cells. car_symbol_start marks the first carrier of every symbol and
car_frame_start the first carrier of a symbol with l = 0.

Register map
------------

The register map is given in full in the interface document. Each register
lives in the unit that uses it. The two settings that many units read are
copied by the sequencer: the active mode, which changes only at a restart,
and the Doppler and delay classes, which are committed at ``fft_start`` of
every schedule.

Units
-----

.. include:: specification/connections.rst
.. include:: specification/frontend.rst
.. include:: specification/fft.rst
.. include:: specification/estimator.rst
.. include:: specification/equalizer.rst
.. include:: specification/control.rst
.. include:: specification/physical.rst
.. include:: specification/power.rst
.. include:: specification/gating.rst
.. include:: specification/scan_enable.rst
.. include:: specification/model.rst
.. include:: specification/revisions.rst
.. include:: specification/verification.rst
.. include:: specification/checks.rst
