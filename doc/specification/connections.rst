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
run                1     sequencer        front end, all units  demodulator enabled and not flushing
restart            1     sequencer        every unit            pulse: clear all symbol state
mode               3     sequencer        every unit            mode 0 to 4, stable while run is high
symbol_end         1     input_ring       sequencer             pulse: last sample of a symbol is in the ring
timing_shift       12    input_ring       fft_control           D, window shift since restart, modulo N in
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
loop_update        1     tracking_loops   nco, input_ring       pulse: new loop outputs
nco_frequency      32    tracking_loops   nco                   frequency word, 2^32 per turn per sample
window_step        2     tracking_loops   input_ring            -1, 0 or +1 sample
================== ===== ================ ===================== ==========================================

Schedule
^^^^^^^^

================== ===== ================ ===================== ==========================================
signal             width from             to                    meaning
================== ===== ================ ===================== ==========================================
fft_start, _done   1     sequencer, fft   fft_control           phase 1
pilot_start, _done 1     sequencer        pilot_estimator,      phase 2
                                          frame_sync
time_start, _done  1     sequencer        time_wiener,          phase 3
                                          channel_stats,
                                          tracking_loops
readout_start,     1     sequencer        freq_wiener,          phase 4
_done                                     equalizer,
                                          carrier_out
readout_abort      1     sequencer        freq_wiener,          pulse: drop the rest of the symbol
                                          equalizer,            (overrun)
                                          carrier_out
slot_new           3     sequencer        fft_control,          slot of symbol m
                                          pilot_estimator
slot_previous      3     sequencer        pilot_estimator       slot of symbol m - 1
slot_out           3     sequencer        equalizer             slot of symbol s = m - P
frame_locked       1     frame_sync       sequencer             frame position known
symbol_in_frame    6     frame_sync       sequencer,            l of symbol m, valid from pilot_done
                                          pilot_estimator
output_enable      1     sequencer        readout units         symbol s is sent
frame_first        1     sequencer        carrier_out           l of s is 0
doppler_class      2     sequencer        time_wiener           shadow copy, committed at fft_start
delay_class        2     sequencer        freq_wiener           shadow copy, committed at fft_start
================== ===== ================ ===================== ==========================================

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
