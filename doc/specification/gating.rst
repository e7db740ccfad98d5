Clock gating of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: ../clock_gate_tables.rst
   :start-after: .. gates-values-start
   :end-before: .. gates-values-end

Release 3.0 makes changes 1 to 4 of the list above and keeps the function,
the pipelines and the outline of the base. Changes 5 and 6 were not made,
because the first four already leave far more than 2% of margin on both
power figures (Results below). Every flop takes core_clk or reg_clk
through at most two clock gates: its unit's gate and a register gate, or,
for a memory capture register, its wrapper's gate on the ungated clock.

Register gates
^^^^^^^^^^^^^^

The RTL writes a register that keeps its value as an enable
(``if (load) q <= d;``), and synthesis turns every enable that eight or more
flops share into an sg13g2_slgcp_1 in front of them, below the unit gate of
their group. On the synthesized netlist of the release there are
|gates_inferred| such gates for |gates_inferred_enables| enables, clocking
|gates_flops_gated| of the |gates_flops| flops (|gates_flops_gated_share|).
One enable is often split over several gates of eight to sixteen flops, so
that each gate drives a leaf of the tree and no more. A group of fewer than
eight flops keeps its hold multiplexer, because the gate and its leaf cost
about as much clock power as a few flops. Synthesis ties each gate's test
enable off, and the floorplan puts it on scan_en, so that the timed scan_en
tree reaches every gate as it reaches the SCE pins of the flops. In shift
every gate is then open, and in the capture cycle it follows its functional
enable. The gates are not scan flops and are in no chain.

Synthesis keeps the multiplexer of any enable that lies on a path with a
timing exception or that it sees as untimed. With the functional
constraints as they stand, the bound on the reset ports and the case
analysis of scan_mode made every register behind a reset synchronizer such
a case, and it inferred 16 gates for 128 flops. Synthesis therefore reads
the functional constraints with the reset ports and scan_mode timed as
plain inputs of their clocks. Layout and sign-off use the constraints
unchanged, and no timing exception was added or removed.

The two enabled groups of ``u_reg_port`` on reg_clk (``access_write_data``,
``access_address`` and ``access_write``, 43 flops, and ``host_rdata``, 32
flops) got no gate. Their enables come from the flag synchronizers, whose
paths carry the crossing bound, so they keep their multiplexers. They are
clocked only by reg_clk, at 50 MHz.

The gates by unit, the wrapper gates and every register gate with its
enable are given below. An enable that a register drives is named by that
register. An enable of logic is named by the registers within three levels
of logic before the gate.

.. include:: ../clock_gate_tables.rst
   :start-after: .. gates-units-start
   :end-before: .. gates-units-end

.. include:: ../clock_gate_tables.rst
   :start-after: .. gates-wrapper-start
   :end-before: .. gates-wrapper-end

Registers that no gate of their own clocks are listed with the reason:

.. include:: ../clock_gate_tables.rst
   :start-after: .. gates-reasons-start
   :end-before: .. gates-reasons-end

.. include:: ../clock_gate_tables.rst
   :start-after: .. gates-ungated-start
   :end-before: .. gates-ungated-end

``make gate-tables`` writes these tables from the synthesized netlist and
synthesis's register record. The list of register gates is long and is
kept in ``doc/clock_gate_tables.rst``, between the markers
``gates-inferred-start`` and ``gates-inferred-end``.

Register accesses
^^^^^^^^^^^^^^^^^

A register access opens only the gate of the unit that it reaches (change
2, the specification, Clock gates). Accesses to 0x030 to 0x03F open the
estimator's gate and a write of FRONTEND_STATUS the front end's. An access
elsewhere opens no unit gate, because the other registers are in
``reg_file`` on the ungated clock and the coefficient loader writes the
ungated twiddle and tap memories.

Memory capture registers
^^^^^^^^^^^^^^^^^^^^^^^^

Each memory wrapper registers ``read_due``, its enable and not write, on
the edge that takes the access, and clocks its capture register
``read_data`` through its own ``clock_gate`` with that flop as the enable
(change 3). So ``read_data`` takes the macro's output only on the edge after
a read, and holds the last word read until the next. A_REN stays tied high.
Before 3.0 the capture register also took the word that a write returns and
the unchanged output in idle cycles.

No reader uses ``read_data`` in a cycle with no read due. A read on the
macro pins in cycle t is in ``read_data`` from t + 2, and every reader takes
it in the cycle that its own read token, delayed, marks:

================ ====================== ========================================
memory           reader                 when it takes the read data
================ ====================== ========================================
u_ring0, u_ring1 ``fft_control``        window words with ``window_valid``, the
                                        window request delayed by three
u_ring0, u_ring1 ``gi_correlator``      with ``correlator_data_valid``, the
                                        grant delayed by three
u_cs0 to u_cs2   ``carrier_store``      ``cs_read_data`` from the bank that the
                                        read named two cycles before, then each
                                        client at t + 3 of its own read (FFT
                                        operands, ``frame_sync`` cells with
                                        ``line_valid``, ``pilot_estimator``
                                        cells and references, ``freq_wiener``
                                        with ``grid_pending[3]``, ``equalizer``
                                        with its stage selects)
u_pilot          ``time_wiener``        ``history_low`` and ``history_high``
                                        with ``line_valid[2]`` and ``[3]``
u_twiddle        FFT, ``frame_sync``,   each word two or three cycles after its
                 ``pilot_estimator``,   own request, with the request's delayed
                 ``time_wiener``,       valid bit, and the loader's read only
                 coefficient loader     with ``loader_read``
u_taps           ``time_wiener``,       ``taps_low`` and ``taps_high`` with
                 ``freq_wiener``,       ``line_valid[2]`` and ``[3]``,
                 coefficient loader     ``fetch_valid[1]``, ``loader_read``
================ ====================== ========================================

Several readers load a stage register from the read data in every cycle,
and in a cycle with no read due they take a stale word. In every case the
valid bit, select or write mask that would use that word is low. The
writers of the input ring and of the pilot history set no read token, so no
reader looks at the word after a write. We checked the list by simulation
as well: a copy of the wrappers whose ``read_data`` showed the inverted word
in every cycle but the one after a capture passed every run of the
testbench with the same logs, and the FFT, front-end and register port unit
tests.

Load enables
^^^^^^^^^^^^

Registers that had no load enable and change in under half of their clocked
cycles now load only when their value can change (change 4), so that
synthesis gates them. Each loads in the cycle before its only readers take
it, so every value that is read is the same as before:

================= ==================================== ===== ==============================
unit              registers                            flops enable
================= ==================================== ===== ==============================
u_gi_correlator   ``smaller_half``, ``larger``         39    ``sum_done``
u_cordic          ``input_x``, ``input_y``,            96    ``start``
                  ``input_angle``
u_cordic          ``normal_x``, ``normal_y``,          48    ``input_valid``
                  ``normal_angle``
u_cordic          ``x_out``, ``magnitude``             33    ``finishing``
u_fft_control     ``size``, ``quarter``, their         102   ``fft_start``, since the mode
                  multiples, ``extract_digits``,             and ``slot_new`` hold until
                  ``store_base``                             ``fft_done``
u_fft_control     ``window_pair``                      10    a copy operation that reads
u_sequencer       ``shift_new``                        12    ``pilot_pending``
u_sequencer       ``shift_out``                        12    ``time_pending``
u_tracking_loops  ``filtered_next``                    32    pilot cycle 40
u_pilot_estimator ``window_turn``                      16    not ``turn_ready``
u_frame_sync      ``line_valid``, ``line_spacing``,    55    ``running``
                  ``line_carrier``
u_time_wiener     ``line_valid``                       15    issuing, or a bit set
u_channel_stats   ``grid_line``, ``first_line``,       27    ``stats_grid`` or
                  ``done_line``                              ``sweep_done``, or a bit set
u_equalizer       ``u_multiplier.p_re``, ``p_im``      46    ``stage[2]`` or ``stage[3]``
================= ==================================== ===== ==============================

The operand and address registers of the OR buses keep loading zero while
their client is idle (the table of OR-bus registers above). Where such a
register got an enable (the pilot estimator's CORDIC, twiddle and pilot
history operands, the time and frequency filters' memory addresses and
``frame_sync``'s twiddle address), the enable covers every cycle in which
it loads a value or its zero, and outside it both the register and its next
value are zero, so it holds exactly the value that it held before. A trace
of the top-level testbench that hashed every OR bus, every memory port and
the block's ports in every cycle gave the same hashes on the base and on
3.0 in all six runs. The FFT's operands and the equalizer's channel
operands, which each feed one multiplier alone, were left as they were.

Enable timing
^^^^^^^^^^^^^

A gate's clock pin comes earlier than its flops' by the leaf below it, so
its enable has that much less time. Synthesis reported no late enable, and
the pipeline stage check counts the enable of every gate that clocks a
stage register as part of that stage. On the routed layout of the release
every stage keeps more than 0.3 ns with its gates' enables included
(the specification, Checks), so no enable was moved and no gate was left off
a stage.

Results
^^^^^^^

.. include:: ../power_results.rst
   :start-after: .. results-values-start
   :end-before: .. results-values-end

The release draws |release_mw| mW over the whole workload and
|release_steady_mw| mW in steady reception, against the base's |base_mw|
and |base_steady_mw| mW, which is |saving_pct| and |saving_steady_pct| less.
Both goals (22.98 and 27.01 mW) are met with room, so changes 5 and 6 were
not made. Every figure is the sign-off's, at the typical corner, on the
same locked testbench and so on the same stimulus and window:

.. include:: ../power_results.rst
   :start-after: .. results-figures-start
   :end-before: .. results-figures-end

The memories draw the same, as they should with A_REN still tied high, and
the logic between registers draws a little less. Nearly all of the saving
is in the flops, whose clock pins stop behind the new gates, and in the
clock tree, whose leaf buffers below a shut gate stop with them.

Each change was measured by laying the block out after it and taking both
power figures with the sign-off's power check alone: change 1 by itself
(layout route-19, runs power-19), then changes 2 and 3, which were made in
one commit (route-21, runs power-21), then change 4 (the release). The
estimates are those of the list of changes above:

.. include:: ../power_results.rst
   :start-after: .. results-changes-start
   :end-before: .. results-changes-end

Change 1 saved more than its estimate. Synthesis gates every enable that
eight or more flops share, whether or not the group holds in most cycles,
which is 4,472 flops against the 3,995 that the estimate took, and the
leaf buffers below each gate stop with it, which the estimate left out.
Changes 2 and 3 also saved more than estimated, for the same reason: the
448 capture flops had shared the leaf nets of the ungated tree, and their
gates now stop their own leaves. The capture flops, their gates and the
``read_due`` flops themselves draw |captures_mw| mW less over the whole
workload and |captures_steady_mw| mW less in steady reception, about what
change 3 was estimated to save. In steady reception no register access is
made, so change 2 does nothing there. Change 4 saved what it was estimated
to save on the whole workload and a little more in steady reception. Each step is a new layout from synthesis, so each figure also
carries the small differences of placement and tree between two layouts.
