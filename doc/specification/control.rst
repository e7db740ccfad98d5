Control
~~~~~~~

The control units are the register port (``reg_port``), the registers
(``reg_file``) and the schedule (``sequencer``). They sit at the north end of
the spine. ``reg_port`` is the only logic on reg_clk besides the host_irq
register. Everything that firmware sees is given in the interface document.

Register port
^^^^^^^^^^^^^

The reg_clk side registers host_req at the pin. When host_req is high, the
request flag is low, the synchronized acknowledge is low and the core is out of
reset, it loads host_addr, host_write and host_wdata into holding registers and
raises the request flag. The core side sees the flag through a ``sync_2ff``,
makes the access and raises its acknowledge flag, which returns through another
``sync_2ff``. When the acknowledge arrives, host_ack rises with host_rdata
loaded from the core's read-data holding register, and the request flag falls
at once. host_ack falls once host_req is low and the synchronized acknowledge
has fallen, so a new request can never meet the acknowledge of the old one.

================== ========= ===============================================
register           clock     reset
================== ========= ===============================================
host_req register  reg_clk   reg reset
request flag       reg_clk   reg reset
host_ack           reg_clk   reg reset
request holding    reg_clk   none
host_rdata         reg_clk   none
request sync       core_clk  core reset
core handshake     core_clk  core reset, and the reg reset seen through a
                             core_clk ``sync_2ff`` as a synchronous clear
acknowledge sync   reg_clk   reg reset
interrupt sync     reg_clk   reg reset
host_irq           reg_clk   reg reset
================== ========= ===============================================

The core reset seen on reg_clk also tells the front end whether the core is
out of reset.

A reset of one side changes the other side's flops only at that side's own
clock edges. The port reset reaches the core side as the released state of
its ``reset_sync`` through a core_clk ``sync_2ff``, two or three core_clk
cycles later, and then clears the core handshake at an edge. That clear holds
until the port side is out of reset, which takes it at least two reg_clk
cycles, so an access that the reset cut off has ended before a new request can
reach the core. A core reset clears the core side at once, and an acknowledge
that was already crossing still completes the access at the port in the first
two reg_clk cycles of the reset. That access was made before the reset, which
then cleared its effect along with every other register. ``reg_port_tb``
checks in every cycle that the core side moves only at a core_clk edge or in
its own reset. Because the holding registers have no reset, an access cut off
by a reset of either side is made with its own address and data or not at
all. The held address, data and read data cross with a ``set_max_delay`` of
one core_clk period. They are stable for at least two cycles of the receiving
clock before the flag that qualifies them is seen, so the bound is enough.

Register bus
^^^^^^^^^^^^

``reg_file`` makes every access in a fixed five core_clk cycles and then
reports it done to ``reg_port``. Units that own registers are reached through
a register bus on core_clk:

========================== ===== ============ ============================================
signal                     width from         meaning
========================== ===== ============ ============================================
register_request           1     reg_file     pulse: an access in this cycle
register_write             1     reg_file     the access is a write, held
register_address           10    reg_file     word address, held
register_write_data        32    reg_file     write data, held
<unit>_register_read_data  32    unit         read data, or zeros
========================== ===== ============ ============================================

A unit writes its register at the end of the cycle in which register_request
and register_write are high and the address is its own. For a read, it drives
the value of the addressed register from the cycle after register_request
until the next register_request, and zeros when the address is not its own.
The value may come from a register loaded at register_request or straight from
register_address, which is held. ``reg_file`` samples the OR of every unit's
read data three cycles after register_request. A unit with several registers
decodes them itself, and an address in its range that holds no register reads
as 0.

The front end has no decoder of its own, so its registers (0x020 to 0x026)
are kept in ``reg_file``, which drives ``window_backoff`` and
``spacing_error_clear`` and reads the correlator's status straight from its
outputs. ``spacing_error_clear`` is a register, so a write of 1 clears
``spacing_error`` one cycle after other writes land, at the end of the cycle
after register_request. A spacing error in that cycle leaves the bit set.

Every unit clock gate is open while an access is in progress, so a unit's
registers can be written and read whatever the schedule does.

Interrupt timing
^^^^^^^^^^^^^^^^

``reg_file`` sets an IRQ_STATUS bit at the end of the core_clk cycle of its
event. The interrupt request, the OR of IRQ_STATUS AND IRQ_ENABLE, is a
register loaded at the next edge, and host_irq rises at the third reg_clk
edge after the edge that raised the request (the two flops of the interrupt
sync, then the host_irq register). For the statistics event, whose cycle
begins at core_clk edge D (Estimator and tracking loops, Statistics event),
the request rises at edge D + 2.

A write reaches IRQ_STATUS through the register port. With the port idle,
the host_req register takes a new request at the first reg_clk edge after
host_req rises and the request flag rises at the second. The request sync
adds two core_clk edges, and access_request and register_request one each,
so register_request is high in the cycle that begins at the fourth core_clk
edge after the reg_clk edge that raised the request flag. The write takes
effect at the end of that cycle. The testbench uses this to place a clearing
write in the cycle of an event.

Coefficient loader
^^^^^^^^^^^^^^^^^^

``reg_file`` is one more client of the twiddle and tap OR buses
(``twiddle_loader_*``, ``taps_loader_*``). It drives zeros except in the one
cycle of a COEF_DATA access while the sequencer reports idle. A read returns
the word two cycles later, in time for the access to complete in its five
cycles. No other client of the two memories makes a request while the
sequencer is idle, so the loader needs no arbitration.

Sequencer
^^^^^^^^^

The sequencer is idle after reset. When enable is set it pulses ``restart`` for
one cycle with the new ``mode`` already in place, and raises ``run`` in the
next cycle. While running it takes each ``symbol_end`` that arrives once
``acquired`` is high and starts that symbol's schedule (symbol m, in slot m mod
(P + 1)).

Each schedule runs the phases of the specification (Schedule) in order, each
started by a ``<phase>_start`` pulse and ended by the unit's ``<phase>_done``
pulse. The Doppler and delay classes are committed in the cycle of
``fft_start``. Phases 3 and 4 run only when the schedule is filled: the
sequencer counts the symbols whose ``pilot_done`` came while ``frame_locked``
was high, from 0 after each restart and again from 0 whenever ``frame_locked``
is low at a ``pilot_done``. The schedule of m is filled when that count has
reached 4P with m.

``readout_start`` is not issued at ``time_done`` but at a fixed count after
``symbol_end``, so the release does not depend on when the earlier phases
end:

    release = L_mode - F - R

where F is the number of cycles from the edge that transfers a symbol's last
sample on the west port to the edge that raises ``symbol_end``, and R is the
number from the edge that raises ``readout_start`` to the edge that raises
car_valid for the first carrier. F and R are fixed by the front end and the
readout units, and the sequencer checks with an assertion that ``time_done``
came before the release. A second assertion checks that every phase takes,
from start to done, the same number of cycles as it took the first time after
the restart, since every phase must be data-independent.

``output_enable`` rises with the first ``readout_start`` after a restart. It
falls at the next restart, and at a ``pilot_done`` that finds
``frame_locked`` low, since no readout follows until the pilot history is
filled again. ``frame_first`` is high during the readout of s when
``symbol_in_frame`` was 0 at the ``pilot_done`` of s. The sequencer keeps that
bit for each slot.

Beside it, the sequencer keeps the window shift D of each slot, taken from
``timing_shift`` in the cycle of ``fft_start``, since the carriers are stored
unrotated and the estimator needs the D of the symbol that each slot holds.
From registers, it gives ``shift_new`` (D of m) to ``pilot_estimator``,
``shift_out`` (D of s) to ``time_wiener`` and ``window_moved`` (D of m
differs from D of m - 1) to ``tracking_loops``. All three are cleared at a
restart, so the first symbol after a restart never shows a move.

Overrun
"""""""

If ``readout_done`` of s has not come when the next ``symbol_end`` is taken,
the sequencer pulses ``readout_abort`` in the cycle before ``fft_start`` of the
new symbol, because that symbol's extraction overwrites the slot of s. The
readout units then drop what they hold within two cycles and give no
``readout_done`` for s. A ``symbol_end`` that comes while phases 1 to 3 of the
previous schedule are still running breaks the input rate rule: it is not
taken, and the sequencer reports a rate error.

Flush
"""""

When enable falls, or restart is written, ``run`` falls in the next cycle and
the sequencer takes no more symbols. The schedule in flight runs to its end,
including a readout that car_ready stalls, and then the sequencer goes idle and
reports the flush done. If enable is high at that point, it restarts.

Clock gates
^^^^^^^^^^^

There is one ``clock_gate`` for each unit group. The sequencer raises a gate's
enable one cycle before it starts the group and lowers it in the cycle after
the group's done, so the unit sees the edge that clears its done pulse. A unit
must therefore raise done only when nothing of its work is in flight and its
memory requests are zero, and keep them zero while its gate is closed. Every
gate is also open around a restart, and while the block runs for the groups
that take samples.

A register access opens only the gate of the unit that it reaches, for the
five cycles of the access. Accesses to 0x030 to 0x03F open the estimator's
gate, because ``frame_sync``, ``channel_stats`` and ``tracking_loops`` keep
their registers on that clock, and a write of FRONTEND_STATUS opens the front
end's, whose clear pulse the front end must see. No other gated unit holds a
register, and the coefficient loader writes the ungated memories. In the
cycle of ``access_request`` the register address is still only in the port's
holding register, so that cycle decodes ``access_address``, which is stable
through the handshake. The estimator's read registers still hold the word of
an earlier read while its gate is shut, so ``reg_file`` takes the register
bus's read data only for the estimator's block.

=========== ======================================== =======================================
group       units                                    open
=========== ======================================== =======================================
frontend    sample_frontend, nco, rotator,           while running and in the cycle after,
            gi_correlator, input_ring                in phase 1 and around a restart
fft         fft_control, fft_datapath                phase 1
store       carrier_store                            phases 1 to 4
estimator   pilot_estimator, frame_sync,             phases 2 to 4
            time_wiener, channel_stats,
            tracking_loops, cordic,
            u_estimator_multiplier
readout     freq_wiener, equalizer, carrier_out      phase 4
=========== ======================================== =======================================

The front-end group keeps its clock for the cycle after ``run`` falls, so that
smp_ready, a register that follows ``run``, falls with it. The estimator group
stays open through phase 4 because the frequency filter
shares the estimator's multiplier. It is also open while ``pilot_estimator``
reports ``history_clearing``, the 256 cycles after every reset and restart in
which it clears the pilot history.

Verification and status
^^^^^^^^^^^^^^^^^^^^^^^

``make control-test`` runs two unit tests in the simulator. The register port
test drives both clocks at an odd ratio and checks the handshake rules at
every reg_clk edge, the registers, the coefficient memories (the kit's
behavioural models) and the interrupt. It then cuts a write with a reg reset
at 64 points across the handshake, and a coefficient write with a core reset
at 64 points, each followed by an access in the first cycle after the reset.
A write cut by a reg reset must leave the old or the new value and touch no
other register, and an access that was not acknowledged before a core reset
must be made exactly once after it. Twice while the block is idle, once
before it is first enabled and once after a flush, it checks that
every unit clock gate is closed eight core_clk cycles after the last access.
It also checks which gates each kind of access opens, with a read register on
the gated estimator clock at 0x03D. At commit 66a0ab5 the run met both
outcomes of each (55 of 64 writes cut by a reg reset taken, 38 of 64 accesses
acknowledged before a core reset) and passed its 1,535 checks, and the
sequencer test passed its 841,485. At commit 5e225ce the two passed 1,535 and
841,600 checks, and with the register access gates of release 3.0 at commit
688b81d they passed 1,805 and 841,602.

The sequencer test gives the phases a scripted timing in modes B and D and
checks the release count of every readout, the fill, the slots, frame_first,
the window shift of each slot (``shift_new`` and ``window_moved`` at every
``pilot_start``, ``shift_out`` at every ``time_start``, with a shift that
steps at every other symbol end), the class commit, an overrun, a rate error, a flush in mid-readout, a restart
in a new mode, a restart request and the clock gate enables. The sequencer's
own assertions are active in it.

``make control-fault`` shows that the tests catch four deliberate faults,
each made on a copy in the build folder. Three were caught at commit 18d79d9:
a core reset that no longer clears the acknowledge synchronizer, a release one
cycle early, and one FFT that takes one cycle more, which the phase-count
assertion stops. The fourth holds the estimator's access term at 1, so that
its gate stays open, and the register port test stops on it with the gates
seen as ``(00010)`` instead of all closed. Two other faults
are not seen by the register port test, because the design guards against
them twice: a reg reset that no longer clears the core side, and a request
started while the acknowledge is still high. Each is harmless while the other
guard is in place.

``make control-lint`` lints the top with every warning on, and
``make control-elab`` reads it into synthesis.

Run area-1 (commit 19bb538, synthesis at W = 18 that keeps every module)
counts 2,500 cells for the control units and the east port together, against
the architecture's estimate of 3,500.
