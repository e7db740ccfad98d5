Harperbrook-DEMOD interface
===========================

``demod`` takes complex baseband samples on its west edge and sends equalized
carriers with channel-state information on its east edge. Firmware sets it up
and watches it through a register port on the north edge. The south edge
carries the clocks, the resets and the scan pins. Every port is registered at
the block edge, and no output depends combinationally on an input.

The block is in one of three states. After reset it is idle: nothing is
processed and the coefficient memories may be loaded. Setting
``CONTROL.enable`` restarts it and it runs. Clearing ``CONTROL.enable`` flushes
it: the schedule in flight ends, then it is idle again.

Ports
-----

============================ ===== ===== ========= ==========================================
port                         width dir   clock     meaning
============================ ===== ===== ========= ==========================================
smp_valid                    1     in    core_clk  a sample is offered
smp_i, smp_q                 16    in    core_clk  sample, two's complement
smp_ready                    1     out   core_clk  samples are taken
car_valid                    1     out   core_clk  a carrier is offered
car_i, car_q                 20    out   core_clk  equalized value Y conj(H), two's complement
car_csi                      16    out   core_clk  channel-state information \|H\|^2, unsigned
car_index                    9     out   core_clk  carrier index c = k - kmin
car_symbol_start             1     out   core_clk  first carrier of a symbol
car_frame_start              1     out   core_clk  first carrier of a symbol with l = 0
car_ready                    1     in    core_clk  the carrier is taken
host_req                     1     in    reg_clk   access request
host_write                   1     in    reg_clk   1 for a write, 0 for a read
host_addr                    10    in    reg_clk   word address
host_wdata                   32    in    reg_clk   write data
host_ack                     1     out   reg_clk   access done
host_rdata                   32    out   reg_clk   read data, valid while host_ack is high
host_irq                     1     out   reg_clk   interrupt, active high
core_clk                     1     in              115 MHz processing clock
reg_clk                      1     in              50 MHz register port clock
core_rst_n                   1     in    async     core reset, active low
reg_rst_n                    1     in    async     register port reset, active low
scan_mode                    1     in              0 in functional operation
scan_en                      1     in              0 in functional operation
scan_in                      8     in              scan chain inputs
scan_out                     8     out             scan chain outputs
============================ ===== ===== ========= ==========================================

core_clk and reg_clk are asynchronous to each other. In functional operation
scan_mode and scan_en are held low and scan_in is ignored. The RTL ties
scan_out low. In the stitched layout each scan_out bit is the last flop of its
chain, and its value in functional operation is not specified.

West port
---------

A sample is transferred at a rising edge of core_clk at which smp_valid and
smp_ready are both high. smp_ready is high while the core is out of reset and
the block runs (``STATUS.running``), and it never falls for back-pressure,
because the radio front end cannot be held off. A sample offered while
smp_ready is low is dropped. smp_i and smp_q are sampled only with a transfer.

Samples must be at least 48 core_clk cycles apart, and the fixed latency
below holds while they are. A sample transferred fewer than 48 cycles after
the last sample taken is dropped and sets ``FRONTEND_STATUS.spacing_error``.
The count starts again at every restart, so the first sample after a restart
is taken without an error however soon it follows the last sample taken
before it.
Input that is faster on average is outside the specification: when a symbol
ends before the schedule of the previous one has reached its readout, that
symbol is not processed, ``IRQ_STATUS.rate_error`` is set and the output is
undefined until the next restart.

East port
---------

A carrier is transferred at a rising edge of core_clk at which car_valid and
car_ready are both high. Once car_valid is high, it and every other east output
stay unchanged until the transfer, with two exceptions: an overrun withdraws
the carrier on the port (see Overrun), and a core reset clears car_valid at
once. car_valid never depends on car_ready within a cycle, and car_ready may
change in any cycle.

The carriers of one symbol leave in increasing order of car_index, from 0 to
C - 1 (C is given per mode in the specification, Mode parameters).
car_symbol_start is high with car_index 0 of every symbol, and
car_frame_start is high with car_index 0 of every symbol whose index in the
frame, l, is 0. While car_ready is high, each carrier of a symbol is presented
exactly 12 cycles after the one before, and car_valid is low in between.

Latency
-------

L_mode is the number of core_clk cycles from the rising edge that transfers
the last sample of symbol s + P on the west port to the rising edge at which
the first carrier of s is first presented on the east port (car_valid high),
with car_ready high. P is the pilot period of the mode. L_mode is a constant of
each mode: it is the same for every symbol sent, whatever the data, the stalls
on earlier symbols or an overrun. A stall of car_ready delays the transfers of
that symbol only. With car_ready high, the last carrier of s is presented
L_mode + 12 (C - 1) cycles after the last sample of s + P, at most 16,536
cycles (mode A) against the specification's 20,000.

==== ======= ===== ========================= =========================
mode L_mode  C     stall limit at 48 cycles  stall limit at the real
                   a sample                  sample rate
==== ======= ===== ========================= =========================
A    13,800  229   44,800                    3,047,700
B    8,500   207   50,400                    3,053,200
C    12,600  139   31,700                    2,283,300
D    6,900   89    30,300                    1,906,300
E    6,800   213   13,600                    277,500
==== ======= ===== ========================= =========================

L_mode is a constant in the sequencer. It covers the 22 cycles from the
transfer to the internal end of the symbol, phases 1 to 3 of the schedule
with two cycles of hand-over before each, three cycles of release and the 37
cycles from the start of the readout to the first car_valid, and leaves a
margin so that a phase can grow a little without a change of L_mode. In mode
B, for example, the phases take 6,457, 819 and 890 cycles (the FFT and
estimator sections of the specification), so the first carrier could leave
22 + 2 + 6,457 + 2 + 819 + 2 + 890 + 3 + 37 = 8,234 cycles after the last
sample, and L_B = 8,500 leaves 266 cycles in hand. The margin is 246 to 328
cycles over the five modes. The latency check (``make check-latency``)
measures every symbol of a whole frame and one more in each mode on the RTL,
and in mode C on the synthesized and the routed netlist, against this table,
and writes the table Measured latency with the commit it ran on.

The last carrier of s must be transferred at most 21 cycles after the
transfer of the last sample of symbol s + P + 1. The stall limit is the number of
cycles for which car_ready may be low during one symbol's readout without an
overrun. It is Ts - 1 times the sample spacing, because a step of the timing
loop can make a symbol one sample shorter, less L_mode and less the readout
time with car_ready high, which is 12 (C - 1) + 1 cycles from the first
car_valid to the end of the symbol, rounded down to 100 cycles. The real
sample rate is 48 kS/s in modes A to D and 192 kS/s in mode E, about 2,396
and 599 core_clk cycles a sample.

Overrun
^^^^^^^

Edges are counted here from the edge that transfers the last sample of
symbol s + P + 1. If the last carrier of s has not been transferred by edge
21, the rest of s is dropped. Carriers are transferred as usual up to edge 24.
The carrier on the port at edge 24 is transferred there if car_ready is high,
and is withdrawn without a transfer if car_ready is low. car_valid is low
after edge 24, and no more carriers of s are sent. Note that a last carrier
transferred at edge 22, 23 or 24 still counts as an overrun. ``IRQ_STATUS.overrun`` is
set and ``OVERRUN_COUNT`` counts up. The next symbol is processed as usual and
leaves at its own L_mode.

The rule applies once symbol s + P + 1 is taken. A CONTROL write that clears
enable or writes restart stops the block from taking symbols if the core_clk
cycle in which it is carried out (register_request in the specification,
Control, Register bus) begins at edge 20 or earlier. Symbol s + P + 1 is then
not taken, and s is read out to its end with no overrun. From edge 21 on, the
schedule of s + P + 1 starts and the rule cuts s as above. The same edge
decides whether s + P + 1 counts in ``SYMBOL_COUNT``.

Start of output
^^^^^^^^^^^^^^^

After a restart the block numbers the symbols from 0 and sends nothing until
every pilot-grid carrier has four pilot estimates, that is, until four pilot
periods of symbols have been estimated after the frame position was found.
From then on every symbol s leaves L_mode after the last sample of s + P, for
as long as the frame lock is kept. The first symbol sent is the first one
whose time filter has four pilots for every grid carrier, and car_valid stays
low until then.

A lock is confirmed by the frame test one frame after it was found, and a
confirmed lock is kept until the next restart. A lock whose confirmation fails
is dropped: ``STATUS.frame_locked`` and ``STATUS.output`` fall, and no
interrupt marks it. The symbol s of the schedule whose test dropped the lock
is not sent, nor is any later one until the output starts again, 4P symbols
after the next lock. In mode B, for example, a lock found at symbol 1 starts
the output at symbol 9, and a failed test at symbol 16 drops it. Where
4P symbols are shorter than a frame (modes B to E), the output can therefore
start and stop again before the lock is confirmed.

Register port
-------------

The register port is a four-phase handshake on reg_clk. Every input is sampled
at a rising edge of reg_clk.

1. The host sets host_addr, host_write and, for a write, host_wdata, and raises
   host_req. It must keep all of them stable while host_req is high.
2. host_ack rises when the access is done. For a read, host_rdata holds the
   value and stays valid while host_ack is high.
3. The host lowers host_req, not before it has seen host_ack high.
4. host_ack falls. The host may raise host_req for the next access only after
   it has seen host_ack low.

An access takes about ten reg_clk cycles from host_req to host_ack, with no
fixed figure, because it crosses into core_clk and back. Accesses are carried
out one at a time and in the order they are made. host_rdata is undefined
after a write and while host_ack is low.

host_addr is a word address, and every register is 32 bits wide. A read of an
address that holds no register returns 0, and a write to it has no effect.
Bits that a table does not list read as 0 and ignore writes.

Register map
------------

============= ================= ====== =============================================
address       name              access contents
============= ================= ====== =============================================
0x000         ID                RO     block identification
0x001         CONTROL           RW     enable and restart
0x002         MODE              RW     robustness mode for the next restart
0x003         STATUS            RO     state of the block
0x004         IRQ_STATUS        RW1C   sticky events
0x005         IRQ_ENABLE        RW     interrupt enables
0x006         CLASS             RW     Doppler and delay-spread classes
0x008         SYMBOL_COUNT      RO     symbols processed since the restart
0x009         OUTPUT_COUNT      RO     symbols sent since the restart
0x00A         FRAME_COUNT       RO     frame starts sent since the restart
0x00B         DISCARD_COUNT     RO     symbols not sent at the last flush
0x00C         OVERRUN_COUNT     RO     overruns since the restart
0x010         COEF_ADDR         RW     coefficient memory and word address
0x011         COEF_DATA         RW     coefficient word
0x020 - 0x02F                          front end (see Front-end registers)
0x030 - 0x03F                          estimator and tracking loops (see Estimator
                                       and loop registers)
0x040 - 0x04F                          equalizer, no registers (reads as 0)
============= ================= ====== =============================================

RO registers ignore writes. In an RW1C register a 1 written to a bit clears it
and a 0 leaves it. All reset values are those after a core reset, because
every register is kept in the core_clk domain. A reg reset changes no
register.

ID (0x000)
^^^^^^^^^^

====== ======== ======== ============================================
bits   field    reset    meaning
====== ======== ======== ============================================
31:16  block    0x4842   fixed
15:0   revision 0x0005   fixed
====== ======== ======== ============================================

A revision changes only what its row in this table names.

======== ============ =========================================================
revision releases     change
======== ============ =========================================================
0x0001   1.0, 1.0.1   first register map
0x0002   1.1, 2.0     frame_start interrupt, bit 6 of IRQ_STATUS and IRQ_ENABLE
0x0003   2.0.1        statistics interrupt, bit 7, made in metal on 2.0
0x0004   3.0          register map of revision 3 on new base layers
0x0005   none yet     mode C guard of 256 samples, timing loop error taken
                      within half a turn, backoff counted in D
======== ============ =========================================================

Revision 0x0004 looks the same as 0x0003 to firmware. It is a new revision
because 3.0 is new silicon. Firmware must be able to tell a 3.0 part from a
2.0.1 part in case a fault found only in 3.0 needs a workaround on those
parts alone, and a later metal-only fix on either base then steps from its
own revision.

Revision 0x0005 keeps the register map of 0x0004 and mends three faults of
function. A 0x0004 part does not demodulate a standard mode C signal, loses
the symbol once the drift since the restart passes N/(2x) samples, and
loses the estimates of about P + 4 symbols around a change of
FRONTEND_CONTROL.backoff.

From release 2.0 each revision bit is wired in metal to a tie-high or a
tie-low cell of its own, and both cells of every bit are in the layout. A
fix made later by a metal-only change moves the connections of the bits it
needs, so that firmware can tell the fixed silicon from the base layers by
this field. The block code in bits 31:16 cannot change.

CONTROL (0x001)
^^^^^^^^^^^^^^^

====== ======== ===== ====== ==================================================
bits   field    reset access meaning
====== ======== ===== ====== ==================================================
0      enable   0     RW     1 runs the block, 0 flushes it and leaves it idle
1      restart  0     W      writing 1 while enable is 1 flushes and restarts
====== ======== ===== ====== ==================================================

A write that raises enable while the block is idle restarts it at once. A
write that clears enable starts a flush. Writing restart as 1 with enable 1
while the block runs starts a flush that is followed by a restart, as if
enable had been cleared and set again. restart reads as 0.

A restart returns every unit to the state it has after a core reset, except
that the registers keep their values: the pilot history is cleared, the symbol
numbering and the counters SYMBOL_COUNT, OUTPUT_COUNT, FRAME_COUNT and
OVERRUN_COUNT start from 0, MODE is taken as the active mode and the correlator
searches for the symbol timing again.

MODE (0x002)
^^^^^^^^^^^^

====== ======== ===== ==================================================
bits   field    reset meaning
====== ======== ===== ==================================================
2:0    mode     0     0 to 4 for A to E, taken at the next restart
====== ======== ===== ==================================================

A write of 5, 6 or 7 is ignored and the field keeps its value. A write while
the block runs is stored and has no effect until the next restart. The active
mode is in ``STATUS.mode``.

STATUS (0x003)
^^^^^^^^^^^^^^

====== ============ ===== ========================================================
bits   field        reset meaning
====== ============ ===== ========================================================
0      running      0     samples are taken (smp_ready)
1      idle         1     no schedule in flight and not running, coefficients may
                          be accessed
2      acquired     0     the symbol timing has been found since the restart
3      frame_locked 0     the frame position is known
4      output       0     set by the first readout after a restart,
                          cleared by a restart or a lost frame lock
10:8   mode         0     active mode
13:12  doppler      0     Doppler class in use by the schedule in flight, or
                          after a restart that of the last schedule before it,
                          until the first FFT starts
15:14  delay        0     delay-spread class in use by the schedule in flight,
                          or after a restart as for doppler
====== ============ ===== ========================================================

running and idle are both 0 during a flush and for the two cycles of a
restart.

IRQ_STATUS (0x004) and IRQ_ENABLE (0x005)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both registers have the same fields. An event sets its IRQ_STATUS bit, which
stays set until firmware writes 1 to it. host_irq is high while any IRQ_STATUS
bit is set whose IRQ_ENABLE bit is set. Every field resets to 0.

====== ============ ==============================================================
bits   field        event
====== ============ ==============================================================
0      overrun      the rest of a symbol was dropped (see Overrun)
1      idle         a flush has ended and the block is idle
2      acquired     the correlator found the symbol timing
3      frame_locked the frame position was found
4      coef_error   COEF_DATA was accessed while the block was not idle
5      rate_error   a symbol ended before the previous schedule reached its readout
6      frame_start  FRAME_COUNT counted up (revision 0x0002 on; 0 in revision 0x0001)
7      statistics   DELAY_STAT took its result, so all three statistics of a run
                    are in place (revision 0x0003 on; 0 before)
====== ============ ==============================================================

frame_start is set in the core_clk cycle in which FRAME_COUNT counts up, which
is when the readout of a symbol with l = 0 starts, 37 cycles before
car_frame_start. Firmware can use it to align work to frame starts without
polling FRAME_COUNT.

statistics is set in the core_clk cycle in which DELAY_STAT is loaded with
the CORDIC's result for the delay sum. That is the last of the three
statistics of a phase-3 run: POWER_STAT and STAT_COUNT change when the run's
sums are complete, and DOPPLER_STAT and DELAY_STAT 22 and 39 core_clk cycles
later. The cycle of the DELAY_STAT load begins 372, 310, 358, 290 or 362
cycles (modes A to E) before the edge that raises car_valid for the first
carrier of the symbol. The restart also loads DELAY_STAT, with 0, and that
load does not set the bit.

An event and a write of 1 to the same bit that fall in the same core_clk cycle
leave the bit set. host_irq follows a change of IRQ_STATUS or IRQ_ENABLE
within five reg_clk cycles after the core_clk cycle of the change.

CLASS (0x006)
^^^^^^^^^^^^^

====== ======== ===== ============================================================
bits   field    reset meaning
====== ======== ===== ============================================================
1:0    doppler  0     Doppler class, selects the time filter's tap set
3:2    delay    0     delay-spread class, selects the frequency filter's tap set
====== ======== ===== ============================================================

The classes may be written at any time. The values are committed at the start
of each symbol's schedule (the start of its FFT) and used by that schedule's
time and frequency filters, so one symbol never mixes two tap sets. A write is
used from the first schedule that starts after the write has been
acknowledged. A read returns the written value, and ``STATUS.doppler`` and
``STATUS.delay`` give the committed ones.

Counters (0x008 to 0x00C)
^^^^^^^^^^^^^^^^^^^^^^^^^

Each counter is 16 bits wide in bits 15:0 and wraps from 0xFFFF to 0. All
reset to 0.

============== ===================================================================
counter        counts
============== ===================================================================
SYMBOL_COUNT   symbols whose schedule started since the restart
OUTPUT_COUNT   symbols whose readout started since the restart
FRAME_COUNT    symbols with l = 0 whose readout started since the restart
DISCARD_COUNT  at the end of the last flush, SYMBOL_COUNT less OUTPUT_COUNT
OVERRUN_COUNT  overruns since the restart
============== ===================================================================

SYMBOL_COUNT, OUTPUT_COUNT, FRAME_COUNT and OVERRUN_COUNT clear at every
restart. OUTPUT_COUNT and FRAME_COUNT count up 37 cycles before the first
carrier of the symbol is presented. DISCARD_COUNT is loaded when a flush ends and keeps its value over
the restart that follows, so firmware can read it at any time until the next
flush. It counts the symbols that were taken in but never sent, including those
used only to fill the pilot history.

Front-end registers
-------------------

========= ================= ===== ================ ====== ===== ================================================
address   register          bits  field            access reset meaning
========= ================= ===== ================ ====== ===== ================================================
0x020     FRONTEND_CONTROL  8:0   backoff          RW     0     samples by which the FFT window is moved into
                                                                the guard, read at every symbol end, at most Tg
0x021     FRONTEND_STATUS   0     spacing_error    RW1C   0     a sample came less than 48 cycles after the
                                                                last sample taken, and was dropped
                            1     detection_valid  RO     0     the fields below hold a complete status period
                            6:4   detected_mode    RO     0     mode with the largest correlation coefficient
0x022     CORRELATION_A     7:0   peak             RO     0     correlation coefficient of mode A
0x023     CORRELATION_B     7:0   peak             RO     0     correlation coefficient of mode B
0x024     CORRELATION_C     7:0   peak             RO     0     correlation coefficient of mode C
0x025     CORRELATION_D     7:0   peak             RO     0     correlation coefficient of mode D
0x026     CORRELATION_E     7:0   peak             RO     0     correlation coefficient of mode E
========= ================= ===== ================ ====== ===== ================================================

The correlator measures every mode over status periods of 1,280 samples from
the restart on. A perfect guard correlation gives a coefficient of about 128.
It reads lower where the metric peaks beside the symbol end, even for a clean
signal whose guard is an exact copy, and up to 143 through the magnitude
approximation. The detected mode is the one with the largest coefficient (the lowest mode
code on a tie). The status fields are those of the last complete period and
are cleared by a restart. spacing_error is cleared only by a core reset or by
writing 1. The rules are given in the front-end section of the
specification.

Estimator and loop registers
----------------------------

========= ================= ===== ==================== ====== ===== ==========================================
address   register          bits  field                access reset meaning
========= ================= ===== ==================== ====== ===== ==========================================
0x030     FRAME_CONTROL     9:0   threshold            RW     112   frame test threshold T
0x031     FRAME_STATUS      0     locked               RO     0     frame position known
                            13:8  symbol               RO     0     l of the last symbol
                            23:16 misses               RO     0     failed frame tests at l = 0 after
                                                                    confirmation, saturating
0x032     FRAME_METRIC      31:0  coherent             RO     0     round_sat(A(S_1) + A(S_2) + A(S_3), 8, 32),
                                                                    unsigned
0x033     FRAME_ENERGY      31:0  energy               RO     0     round_sat(sum A(D), 8, 32), unsigned
0x034     LOOP_CONTROL      0     frc_enable           RW     0     frequency-reference loop on
                            1     frequency_enable     RW     0     pilot frequency loop on
                            2     timing_enable        RW     0     timing loop on
0x035     LOOP_GAINS        4:0   frc_shift            RW     12    gain shift of the frequency-reference loop
                            12:8  frequency_shift      RW     16    gain shift of the pilot frequency loop
                            19:16 timing_filter_shift  RW     3     smoothing of the timing error
0x036     NCO_INITIAL       31:0  frequency            RW     0     NCO frequency word after a restart
0x037     NCO_FREQUENCY     31:0  frequency            RO     0     present NCO frequency word
0x038     FREQUENCY_ERROR   15:0  frc_error            RO     0     last frequency-reference angle
                            31:16 pilot_error          RO     0     last Doppler-sum angle
0x039     TIMING_STATUS     15:0  error                RO     0     round_sat(e, 8, 16) of the last update
                            27:16 window_shift         RO     0     sum of window steps since the restart
0x03A     DOPPLER_STAT      16:0  magnitude            RO     0     magnitude of the Doppler sum
                            28:24 shift                RO     0     its normalizing shift
0x03B     DELAY_STAT        16:0  magnitude            RO     0     magnitude of the delay sum
                            28:24 shift                RO     0     its normalizing shift
0x03C     POWER_STAT        31:0  power                RO     0     round_sat(power sum, 8, 32), unsigned
0x03D     STAT_COUNT        15:0  count                RO     0     phase-3 runs since the restart, wrapping
========= ================= ===== ==================== ====== ===== ==========================================

The status fields are updated at the end of the step that computes them, and
a restart clears them and keeps the control fields. A magnitude field is the
CORDIC output for its sum shifted right by the shift field, so the magnitude of
the sum is magnitude 2^shift / 1.6468. Angles are 2^16 per turn. A frame
lock is dropped when the frame test one frame after it fails (see Start of
output). Once confirmed, it is kept until the next restart, and firmware
decides from the miss count whether to restart. Firmware chooses the Doppler class from DOPPLER_STAT and
the delay class from DELAY_STAT against POWER_STAT. The meaning of each figure
is given in the estimator section of the specification.

The three statistics of one phase-3 run are not loaded together. STAT_COUNT
counts up when POWER_STAT is loaded, and DOPPLER_STAT and DELAY_STAT follow
22 and 39 core_clk cycles later from the CORDIC. Firmware that reads them as
soon as STAT_COUNT moves can therefore see the new POWER_STAT beside the
previous run's DOPPLER_STAT and DELAY_STAT. From revision 0x0003 the three
belong to one run once ``IRQ_STATUS.statistics`` is set. Firmware clears the
bit, waits for it (by host_irq with bit 7 enabled, or by polling), and then
reads the three registers and STAT_COUNT, well before the next run, which
starts at the earliest one symbol later.

Coefficient memories
--------------------

The twiddle memory and the tap memory are 512 words of 32 bits each. They are
written, and may be read back, through COEF_ADDR and COEF_DATA while the block
is idle (``STATUS.idle``).

COEF_ADDR (0x010)
^^^^^^^^^^^^^^^^^

====== ======== ===== ======================================================
bits   field    reset meaning
====== ======== ===== ======================================================
8:0    address  0     word address of the next COEF_DATA access
16     memory   0     0 for the twiddle memory, 1 for the tap memory
====== ======== ===== ======================================================

COEF_DATA (0x011)
^^^^^^^^^^^^^^^^^

A write of COEF_DATA writes the data to the selected memory at
``COEF_ADDR.address``. A read returns the word there. After either, the address
counts up by one, from 511 to 0, and ``COEF_ADDR.memory`` stays as it is. A
whole image is loaded with one write of COEF_ADDR followed by 512 writes of
COEF_DATA.

A COEF_DATA access while the block is not idle is refused: a write changes
nothing, a read returns 0, the address does not count up and
``IRQ_STATUS.coef_error`` is set. The access is acknowledged as usual. The
memories are not cleared by a reset of either kind.

The contents of both memories are given in the specification, for each unit
that uses them. Twiddle words 0 to 319 belong to the FFT and words 320 to 511
to the estimator. Tap words 0 to 63 belong to the time filter and words 64 to
511 to the frequency filter.

Mode change
-----------

A mode change is a flush and a restart:

1. Clear ``CONTROL.enable``. smp_ready falls before the write is
   acknowledged, and samples offered from then on are dropped.
2. Wait for ``IRQ_STATUS.idle`` (or ``STATUS.idle``). The schedule in flight
   first ends, with the readout of its symbol, which waits for car_ready as
   usual.
3. Write MODE, load the coefficient memories for the new mode and write
   CLASS and the unit registers as needed.
4. Set ``CONTROL.enable``. The block restarts in the new mode.

The symbols still in the pipeline when the flush ends are never sent, and
DISCARD_COUNT gives their number. No carrier of one mode is sent after the
first carrier of the next.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
after two edges of its own clock. The two may be asserted in any order and for
any time.

Core reset alone (core_rst_n low)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* smp_ready and car_valid fall at once and stay low until the block is enabled
  again. No sample is taken and no carrier is sent.
* Every register returns to its reset value, so the block is idle with
  enable at 0. The coefficient memories keep their contents.
* The interrupt state is cleared, and host_irq falls within four reg_clk
  cycles.
* A register access that the core had not finished before the reset is held
  until the core is out of reset and is then carried out against the reset
  values. It may also have taken effect before the reset, on state that the
  reset then cleared. An access that the core had finished is acknowledged
  normally, at the latest in the third reg_clk cycle of the reset, and is not
  made again.
* host_ack and host_rdata are not reset, and a request is not lost.

Register port reset alone (reg_rst_n low)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* host_ack and host_irq fall at once, and host_req is ignored while the reset
  is held.
* Processing goes on undisturbed on both data ports, and no register changes
  value because of the reset.
* An access cut off by the reset may or may not take effect, but it never
  writes another address or other data.
* The host should hold host_req low when the reset ends. A request that is
  high in the first reg_clk cycle after the reset is taken as a new request
  and served normally. host_irq returns within five reg_clk cycles if an
  enabled interrupt is pending.

An access in the first cycle after either reset ends is served normally.

Order of events
---------------

Where two requests can meet on one register or resource, the outcome is as
follows.

* Register accesses never overlap, because the port carries one at a time.
* An IRQ_STATUS event and a clearing write in the same cycle leave the bit
  set.
* A spacing error is set at the end of the core_clk cycle that begins at the
  edge that transfers the early sample. A write of 1 to
  FRONTEND_STATUS.spacing_error clears it one core_clk cycle after other
  writes land, at the end of the cycle after register_request. An error in
  the register_request cycle is therefore cleared, and an error in the cycle
  after it leaves the bit set.
* A CLASS write that lands near the start of a schedule is committed at that
  schedule or the next. The host cannot tell which, and the order is free. One
  schedule never mixes two classes.
* MODE written while the block runs has no effect until the next restart.
  A restart takes MODE and NCO_INITIAL as they are when it begins. A write of
  either that meets a restart may be used by it or kept for the next one, and
  the order is free, so firmware writes both before the write that starts the
  restart.
* A write of LOOP_CONTROL or LOOP_GAINS is taken by the next loop update. One
  that lands during an update may be taken by it in part, and the order is
  free.
* A write of FRAME_CONTROL.threshold during a frame step can give that step's
  test a mix of the old and the new bits, so it is written while the block is
  idle.
* A write of FRONTEND_CONTROL.backoff is taken at the next symbol end, or at
  the one after if the two meet in one cycle. The order is free. The symbols
  cut before and after the change are estimated together, and the timing
  loop does not see the change, so firmware can write the backoff while the
  block receives, with the timing loop on or off.
* Clearing enable during a restart, or setting it during a flush, is taken in
  order: the restart is followed by a flush, and the flush runs to its end and
  is followed by a restart.
* A restart bit written as 1 during a flush has no further effect. The enable
  bit of the same write is taken as usual, so a write of enable 1 and restart
  1 during a flush ends in exactly one restart, after the flush.
* COEF_DATA and the datapath never meet, because COEF_DATA is refused unless
  the block is idle, and the block stays idle until enable is written.
* A read of a counter or a status field returns its value in one core_clk
  cycle, before or after an update in the same cycle.
