Power
~~~~~

.. include:: ../power_tables.rst
   :start-after: .. power-values-start
   :end-before: .. power-values-end

.. include:: ../power_tables_steady.rst
   :start-after: .. power-values-start
   :end-before: .. power-values-end

The sign-off gives the block's power at the typical corner on the routed
netlist and its extracted wires, with the activity of every pin taken from a
simulation of that netlist on the testbench's workload run. The run takes
|workload_ms| ms of core_clk at 115 MHz through the five modes, with the
register polls of the bench, so the figure is an average over acquisition,
reception, gaps and register traffic. Release 3.0 keeps the function of
2.0.1 and draws at least 20% less, both on that figure and on a stretch of
steady mode C reception.

This section measures the base of release 3.0 and chooses the changes. The
next section, Clock gating of release 3.0, gives what was built and its
results. The base's tables describe the base's netlist, and
``make power-tables`` reads only a netlist with the base's five gates and
its ``register_active`` net, so it is not run on 3.0.

Every figure of this section comes from ``doc/power_tables.rst`` and
``doc/power_tables_steady.rst``, which ``make power-tables`` writes from the
two sign-off runs of the base of release 3.0 (revision 4, layout route-18):
|run_name| over the whole workload, at |power_mw| mW, and
|steady_run_name| over the stretch of steady reception, at
|steady_power_mw| mW. The tables below are the whole workload's unless they
say otherwise.

Where the power goes
^^^^^^^^^^^^^^^^^^^^

The tables split every instance of the sign-off's ``power/instances.tsv``
into the specification's units, each a set of top-level instances:

============================== ===============================================
unit                           instances
============================== ===============================================
sample input, NCO and rotator  ``u_sample_frontend``
guard-interval correlator      ``u_gi_correlator``
input ring                     ``u_input_ring``, ``u_ring0``, ``u_ring1``
FFT                            ``u_fft_control``
carrier store                  ``u_carrier_store``, ``u_cs0`` to ``u_cs2``
estimator                      ``u_frame_sync``, ``u_pilot_estimator``,
                               ``u_time_wiener``, ``u_channel_stats``,
                               ``u_cordic``, ``u_estimator_multiplier``,
                               ``u_pilot``
twiddle and tap memories       ``u_twiddle``, ``u_taps``
tracking loops                 ``u_tracking_loops``
frequency filter and equalizer ``u_freq_wiener``, ``u_equalizer``
east port                      ``u_carrier_out``
register port and registers    ``u_reg_port``, ``u_reg_file``
sequencer                      ``u_sequencer``
resets and scan lockups        ``u_core_reset``, ``u_reg_reset``, the two
                               lockup latches
spare cells                    the 124 clusters
============================== ===============================================

Each instance also falls in one of seven classes:

============= ================================================================
class         instances
============= ================================================================
tree above    clock buffers from the clock pins to the unit gates, the
              ungated registers and the memories, reg_clk's tree included
tree below    clock buffers below the five unit gates
unit gates    the five ``sg13g2_slgcp_1`` cells
flop clock    the part of each flop's internal power that its clock pin draws
flop data     the rest of each flop (data pins, output switching, leakage)
combin.       every other standard cell
memories      the eight SRAM macros
============= ================================================================

.. include:: ../power_tables.rst
   :start-after: .. power-units-start
   :end-before: .. power-units-end

Clock pins are the largest single item, |flop_clock_mw| mW or
|flop_clock_share|, and with the two trees and the gates the clock takes
|clock_all_mw| mW, |clock_all_share| of the block. The memories draw |memories_mw| mW and the logic between registers only
|combinational_mw| mW. The correlator is the largest unit, because the front
end's gate is open whenever the block runs and every register in it is
clocked in every cycle, although a sample comes only once in 48 cycles.

A flop's clock pin power is taken from the typical Liberty's internal power
tables of its clock pin, each condition weighted by the share of time it
holds as the sign-off's timer weights it (the pins taken as independent),
times the clock pin's toggle rate. The tables depend a little on the clock
slew, which the sign-off does not report at the typical corner, so the
generator fits one slew to the |quiet_flops| flops whose clock runs and
whose data never moves. At |slew_ps| ps their reported internal power is
|quiet_median| times the estimate (median). The data part is what remains of
each flop's total.

Clock buffers and gates are split between units by the clock pin
capacitance of the registers and memories below them. Combinational cells
carry no unit in their names, so each of the |connectivity_cells| cells
without a unit prefix (|connectivity_mw| mW) goes to the unit of the
registers, memories or output ports that its fan-out reaches first, in
levels of logic, and by majority where several are reached at the same level.
A cell that reaches none goes by its fan-in from registers and input ports.
The generator stops on a cell that reaches neither.

The classes add up to the sign-off's own groups, which gives a check of the
tables on every run:

.. include:: ../power_tables.rst
   :start-after: .. power-report-start
   :end-before: .. power-report-end

The differences are rounding, because the classes split exactly the
instances that the sign-off puts in its clock, sequential, combinational and
macro groups.

Register groups
^^^^^^^^^^^^^^^

Inside an open unit every flop is clocked in every cycle, and a register that
holds its value does so through a multiplexer in front of its D pin. The
generator finds that multiplexer from the netlist: in the few levels of logic
before D, seen through buffers and inverters, it looks for the flop's own Q
and for the net whose value makes D equal to Q. Flops with the same select
net (and polarity) form a group, named after their RTL registers. Where no
single net covers every holding case, the group takes the net that covers
most of them (|partial_groups| groups), or a pair of nets, so its load share
is counted high and its holding power low.

The load share is the duty of the select net in the polarity that loads. A
group's flops draw clock power only in the cycles in which their unit gate
is open (the clocked share), so the holding power is the clock pin power
times the share of clocked cycles in which the group does not load. A
select that is high while the unit's clock is stopped adds those cycles to
the load share, so there too the holding power is counted low.

.. include:: ../power_tables.rst
   :start-after: .. power-groups-start
   :end-before: .. power-groups-end

The five largest groups are |group1_name| (|group1_flops| flops, loading in
|group1_load| of cycles, |group1_holding_mw| mW while holding),
|group2_name| (|group2_flops|, |group2_load|, |group2_holding_mw| mW),
|group3_name| (|group3_flops|, |group3_load|, |group3_holding_mw| mW),
|group4_name| (|group4_flops|, |group4_load|, |group4_holding_mw| mW) and
|group5_name| (|group5_flops|, |group5_load|, |group5_holding_mw| mW). The
correlator's sums and peaks move once for each mode of each new sample, five
cycles in 48, and the register port's holding registers only in a register
access.

Registers without a hold multiplexer load in every clocked cycle. For those
of at least eight flops the next table gives the share of cycles in which
they change at most: the sum over their bits of each bit's changes, but no
more than the clocked share. Their idle clock power is counted from that
bound, so it is a lower bound.

.. include:: ../power_tables.rst
   :start-after: .. power-plain-start
   :end-before: .. power-plain-end

Memory capture registers
^^^^^^^^^^^^^^^^^^^^^^^^

Every memory wrapper captures the macro's output in every cycle, 64 or 32
flops on the ungated clock, but read data is due only in the cycle after the
macro takes a read. A_REN is tied high, so a read is an enabled cycle that
does not write, and its share is the duty of A_MEN less that of A_WEN (every
client raises write only with enable). The idle clock power is the capture
register's clock power in the other cycles.

.. include:: ../power_tables.rst
   :start-after: .. power-captures-start
   :end-before: .. power-captures-end

Unit clock gates
^^^^^^^^^^^^^^^^

A gate is open when its enable, a register of the sequencer, is high, so its
open share is the duty of the gate's GATE pin. Each enable is the OR of
``register_active`` and the unit's busy terms (the specification, Clock
gates). The generator finds ``register_active`` in the netlist as the net
|register_net|, the NOR of the five access flops, high in all but
|register_active| of the cycles. The busy term has no net of its own. In
every enable it is spread over a main net and a few small terms for the
start of a schedule and for a restart, and the table names the main net with
the count of the others.

We therefore take the register accesses as independent of the schedule,
as the workload's polls nearly are, and use

    P(busy) = (P(open) - P(register_active)) / (1 - P(register_active))

and the share of open cycles due to register accesses alone as
(P(open) - P(busy)) / P(open). The range beside it is what the busy nets'
own duties allow without that assumption, the product terms bounded by
their nets. The gated clock power is the gate, the tree below it and the
clock pins of its flops.

.. include:: ../power_tables.rst
   :start-after: .. power-gates-start
   :end-before: .. power-gates-end

A register access opens all five gates for five cycles, and the workload's
polls keep ``register_active`` high in |register_active| of all cycles. So
|gate_fft_register| of the FFT gate's open cycles and |gate_readout_register|
of the readout gate's are register accesses alone.

Changes for release 3.0
^^^^^^^^^^^^^^^^^^^^^^^

The changes are listed in the order of the power that they waste on the
workload. Each saving is counted with the changes above it already made, and
a new clock gate is charged |gate_uw| uW, the largest unit gate's power,
times the share of cycles in which its clock runs. Only groups of at least
eight flops that hold in at least half of their clocked cycles are taken.
The same rules, applied to the steady stretch's own tables, give the
savings in steady reception, in the second table. Both are estimates of
what the changes will save, made from the base's power and activity, until
3.0 is signed off under the same two configurations.

.. include:: ../power_tables.rst
   :start-after: .. power-changes-start
   :end-before: .. power-changes-end

.. include:: ../power_tables_steady.rst
   :start-after: .. power-changes-start
   :end-before: .. power-changes-end

1. Each register group of at least eight flops that holds for most cycles
   gets a clock gate of its own, enabled by its select (|change_groups_count|
   groups, |change_groups_flops| flops). This saves |change_groups_mw| mW
   (|change_groups_pct|) on the workload and |steady_change_groups_mw| mW
   (|steady_change_groups_pct|) in steady reception. Most of it is in the
   front end. The leaf buffers below each new gate stop as well, which is
   not counted. Synthesis can insert these gates from the enables that it
   already finds, or the RTL can instantiate ``clock_gate``.
2. A register access opens only the gate of the unit that it addresses:
   the estimator's for its own addresses (0x030 to 0x03F), and the front
   end's for a write of FRONTEND_STATUS, whose clear pulse the front end must
   see. No other gated unit has registers, and the coefficient loader writes
   the ungated memories. This saves |change_register_active_mw| mW
   (|change_register_active_pct|) from the FFT, store, readout and front-end
   gates. The estimator's own share
   would bring it to |change_register_active_high_mw| mW
   (|change_register_active_high_pct|), but the workload's polls read
   STAT_COUNT and DELAY_STAT, which lie in that range, so we count none of
   it. Steady reception makes no register access and gains nothing.
3. Each memory wrapper's capture register is clocked only in the cycle after
   a read, by a gate enabled from a register of A_MEN and not A_WEN. This
   saves |change_captures_mw| mW (|change_captures_pct|) and
   |steady_change_captures_mw| mW (|steady_change_captures_pct|).
4. Registers without a load enable that change in under half of their
   clocked cycles get one and a gate (|change_plain_count| registers,
   |change_plain_flops| flops, the OR-bus registers below left out). The
   largest are the correlator's ``smaller_half`` and ``larger``, the
   sequencer's ``shift_new`` and ``shift_out`` and the CORDIC's inputs. This
   saves |change_plain_mw| mW (|change_plain_pct|) and
   |steady_change_plain_mw| mW (|steady_change_plain_pct|). The FFT's twiddle
   and data operands and the equalizer's channel operands could also load
   only with valid data, because each feeds one multiplier alone, but their
   bits change in more cycles together than the FFT gate is open, so the
   tables cannot bound what they would save and we count nothing for them.
5. The |change_spares_count| spare flops take their clock from the tree of
   their region and draw |change_spares_mw| mW (|change_spares_pct|) at their
   clock pins, on both figures. A clock gate in front of them, its enable on
   a tie cell, would stop that, and a metal change that uses a spare flop
   would then also retie that enable. The share of the leaf buffers that the
   spares load is not counted.
6. Each memory's A_REN follows enable and not write instead of being tied
   high. A write then costs the Liberty's write energy alone, and an idle
   cycle nothing, which saves |change_read_enable_mw| mW
   (|change_read_enable_pct|) and |steady_change_read_enable_mw| mW
   (|steady_change_read_enable_pct|). Each access is counted in its own state
   here. The sign-off's model takes the three pins as independent and would
   show a far larger drop, which is not a saving. No client may then use the
   word that a write returns.

Operand registers on OR buses
"""""""""""""""""""""""""""""

A register that drives an OR bus must keep loading zero while its client is
idle, because the bus is right only while every other client drives zero.
Change 4 must not make these load only with valid data. Gating them with
their present hold select (change 1) keeps their function. They are:

======================== =====================================================
unit                     registers
======================== =====================================================
``frame_sync``           ``estimator_multiplier_frame_a_re``, ``_a_im``,
                         ``_b_re``, ``_b_im``, ``_conjugate_b``;
                         ``cs_frame_read_enable``, ``_bank``, ``_address``
``pilot_estimator``      ``multiplier_cell`` (operand a),
                         ``estimator_multiplier_pilot_b_re``, ``_b_im``,
                         ``_conjugate_b``; ``cs_pilot_read_enable``,
                         ``_bank``, ``_address``
``time_wiener``          ``multiplier_pilot`` (operand a),
                         ``estimator_multiplier_time_b_re``, ``_b_im``,
                         ``_conjugate_b``; ``cs_time_write_enable``,
                         ``_write_bank``, ``_write_address``,
                         ``_write_mask`` and ``write_value`` (the write data)
``channel_stats``        ``multiplier_value`` (operand a),
                         ``estimator_multiplier_stats_b_re``, ``_b_im``,
                         ``_conjugate_b``
``freq_wiener``          ``estimator_multiplier_freq_a_re``, ``_a_im``,
                         ``_b_re``; ``cs_freq_read_enable``, ``_bank``,
                         ``_address``
``fft_control``          ``cs_fft_read_enable``, ``_bank``, ``_address``,
                         ``_write_enable``, ``_write_bank``,
                         ``_write_address``, ``_write_mask`` and
                         ``u_datapath.write_data`` (the write data)
``equalizer``            ``cs_equalizer_read_enable``, ``_bank``,
                         ``_address``
======================== =====================================================

The pilot history, twiddle, tap and CORDIC buses and the register read data
follow the same rule. The table of registers without a hold multiplexer marks
the registers of the first two buses.

Steady reception
^^^^^^^^^^^^^^^^

The second figure is taken over a stretch of the same workload run in which
the block only receives. It is the workload_c case from the first carrier of
its first output symbol to the last carrier of its fifth, which the bench
bounds with its ``steady_from_ns`` and ``steady_to_ns`` figures (the
specification, Verification). In the base's runs these were 28,319,063 to
29,801,316 ns, |steady_workload_ms| ms or about 170,000 core_clk cycles. It
is mode C with a sample every 48 cycles, frame lock reached and the timing
loop stepping the window back.
Every symbol in it runs the same fixed schedule, the five symbols leave back
to back with car_ready high, and no register access is made, which the
bench checks. So every cycle of the stretch belongs to the schedule of one
symbol or the next, and none to acquisition, a gap, a mode change or a poll.

``signoff/demod_steady.toml`` is the sign-off of ``signoff/demod.toml`` with
the sign-off's power window set to those two figures. Its total and its parts
on the base are:

.. include:: ../power_tables_steady.rst
   :start-after: .. power-report-start
   :end-before: .. power-report-end

The stretch draws |steady_power_mw| mW, more than the whole workload's
|power_mw| mW, because mode C keeps the FFT, the carrier store and the
memories busier than the workload's mix of acquisition, gaps and polls
does. The unit gates are open for these shares of it, none of them for a
register access:

.. include:: ../power_tables_steady.rst
   :start-after: .. power-gates-start
   :end-before: .. power-gates-end

The stretch's own tables by unit, register group and capture register are
in ``doc/power_tables_steady.rst``. The largest group is again
|steady_group1_name| (|steady_group1_flops| flops, loading in
|steady_group1_load| of cycles, |steady_group1_holding_mw| mW while
holding), and the capture registers draw |steady_captures_mw| mW of clock
power, |steady_captures_idle_mw| mW of it in cycles with no read due.

The 20% target
^^^^^^^^^^^^^^

All six changes together save an estimated |changes_mw| mW (|changes_pct|)
on the whole workload and |steady_changes_mw| mW (|steady_changes_pct|) in
steady reception. Changes 1, 3 and 4, which are RTL and synthesis changes
inside the units, save |core_mw| mW (|core_pct|) and |steady_core_mw| mW
(|steady_core_pct|). So 20% on both figures is reachable from the list, and
changes 5 and 6 are the margin. The largest cut that the tables support is
the whole list. Steady reception is the harder of the two, because change 2
gives nothing there. Change 1 carries most of both, so its gates must be
made for nearly every group that the tables find, the correlator's above
all. These savings are estimates from the base's power and activity: a new
gate's own tree and the leaf buffers that stop below it are not counted,
and the figures that count are those of 3.0's own sign-off under both
configurations.
