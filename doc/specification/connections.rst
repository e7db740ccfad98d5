Unit connections
~~~~~~~~~~~~~~~~

The top level ``demod`` holds the eight memory wrappers, the clock gates and
the reset synchronizers, and wires the units together with these signals. A
pulse lasts one cycle. Unless a row says otherwise, a signal comes from a
register. Memory request buses follow the wrapper timing above and are named
``<memory>_<client>_*``.

Sample path
^^^^^^^^^^^

================== ===== ================ ===================== ==========================================
signal             width from             to                    meaning
================== ===== ================ ===================== ==========================================
run                1     sequencer        sample_frontend,      demodulator enabled and not flushing
                                          reg_file
restart            1     sequencer        every unit            pulse: clear all symbol state
mode               3     sequencer        every unit            mode 0 to 4, takes a new value only one
                                                                cycle before a restart pulse
symbol_end         1     input_ring       sequencer             pulse: last sample of a symbol is in the ring
timing_shift       12    input_ring       sequencer             D, window shift since restart, modulo N in
                                                                -N/2 to N/2 - 1, held from symbol_end to the
                                                                next symbol_end
acquired           1     gi_correlator    sequencer, reg_file   symbol timing found since restart
window_request     1     fft_control      input_ring            read two window samples, at most every
                                                                other cycle
window_pair        10    fft_control      input_ring            pair index p, samples 2p and 2p + 1 of the
                                                                window, which the ring offsets by its start
window_data        64    input_ring       fft_control           the pair, 3 cycles after the request, through
                                                                the ring's element select (not a register)
window_valid       1     input_ring       fft_control           window_data is valid
loop_update        1     tracking_loops   input_ring            pulse: new loop outputs
nco_frequency      32    tracking_loops   sample_frontend       frequency word, 2^32 per turn per sample,
                                                                loaded into the NCO at frequency_load
window_step        2     tracking_loops   input_ring            -1, 0 or +1 sample
================== ===== ================ ===================== ==========================================

Schedule
^^^^^^^^

Each phase is started by a pulse from the sequencer and ended by a pulse
from the unit named in the ``done`` row.

================== ===== ================ ===================== ==========================================
signal             width from             to                    meaning
================== ===== ================ ===================== ==========================================
fft_start          1     sequencer        fft_control           pulse: phase 1
fft_done           1     fft_control      sequencer             pulse: phase 1 over
pilot_start        1     sequencer        frame_sync            pulse: phase 2, starts the frame step
pilot_done         1     tracking_loops   sequencer             pulse: phase 2 over, after the
                                                                frequency-reference loop update
time_start         1     sequencer        time_wiener,          pulse: phase 3
                                          channel_stats
time_done          1     tracking_loops   sequencer             pulse: phase 3 over, after the pilot
                                                                frequency and timing loop updates
readout_start      1     sequencer        freq_wiener,          pulse: phase 4
                                          equalizer,
                                          carrier_out
readout_done       1     carrier_out      sequencer             pulse: the cycle after the last carrier
                                                                left the port
readout_abort      1     sequencer        freq_wiener,          pulse: drop the rest of the symbol
                                          equalizer,            (overrun)
                                          carrier_out
slot_new           3     sequencer        fft_control,          slot of symbol m
                                          frame_sync,
                                          pilot_estimator
slot_previous      3     sequencer        pilot_estimator       slot of symbol m - 1
slot_out           3     sequencer        equalizer             slot of symbol s = m - P
shift_new          12    sequencer        pilot_estimator       D of symbol m, held through phases 2 and 3
shift_out          12    sequencer        time_wiener           D of symbol s, held through phases 2 and 3
window_moved       1     sequencer        tracking_loops        D of m differs from D of m - 1, held
                                                                through phases 2 and 3
frame_locked       1     frame_sync       sequencer,            frame position known
                                          pilot_estimator,
                                          reg_file
symbol_in_frame    6     frame_sync       sequencer,            l of symbol m, valid from frame_done
                                          pilot_estimator
output_enable      1     sequencer        carrier_out,          symbols are sent, falls at a restart
                                          reg_file              and when the frame lock is lost
frame_first        1     sequencer        carrier_out           l of s is 0
doppler_class      2     sequencer        time_wiener,          shadow copy, committed at fft_start
                                          reg_file
delay_class        2     sequencer        freq_wiener,          shadow copy, committed at fft_start
                                          reg_file
================== ===== ================ ===================== ==========================================

Held values
^^^^^^^^^^^

Some units read another unit's output registers directly instead of keeping
a copy, so the unit that drives them must hold them for a stated time. The
estimator section gives the cycles in which each is read.

=================================== ================ ================ ==========================================
values                              from             read by          held
=================================== ================ ================ ==========================================
pilot_newest, pilot_older           time_wiener      channel_stats    from stats_pilots until the next
                                                                      carrier's stats_pilots, 8 cycles later
grid_estimate                       time_wiener      channel_stats    from stats_grid until the next
                                                                      carrier's stats_grid, 8 cycles later
frequency_sum_re, _im               pilot_estimator  tracking_loops   from frequency_ready until the next frame
                                                                      step clears it (frame_done)
doppler_sum_re, _im,                channel_stats    tracking_loops   from stats_ready until the next
delay_sum_re, _im                                                     time_start clears them
timing_shift                        input_ring       sequencer        from symbol_end to the next symbol_end
nco_frequency                       tracking_loops   sample_frontend  from loop_update to the next loop_update
=================================== ================ ================ ==========================================

Carrier-store clients
^^^^^^^^^^^^^^^^^^^^^

Each client of the carrier store drives ``cs_<client>_read_enable``,
``_bank`` and ``_address`` for a read, and ``cs_<client>_write_enable``,
``_write_bank``, ``_write_address``, ``_write_data`` and ``_write_mask`` for a
write, all zero while it has no request. The clients are ``fft``, ``pilot``,
``frame``, ``time``, ``freq`` and ``equalizer``. A client that only reads has
its write inputs tied to zero at the top level.

Register bus and phase contract
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The register file drives a core-side register bus (``register_request``,
``register_write``, ``register_address``, ``register_write_data``). A unit
that decodes its own registers returns ``<unit>_register_read_data``, held from
the cycle after the request and sampled three cycles after it, and zero for an
address that is not its own. The front end's fields are kept in the register
file and reach the front end as plain signals.

A unit raises its ``done`` only when nothing of its phase is in flight and
every bus it drives is back at zero, because the sequencer closes the unit's
clock gate right after. ``history_clearing`` from ``pilot_estimator`` keeps the
estimator's gate open while the pilot history is cleared after a restart.
