signoff-21: mode C's guard and the timing loop's range
======================================================

``make signoff`` in a fresh clone of commit c4c8c5d with an empty HOME, in
the folder beside the locked reference files. It built route-23 from
synthesis (final DEF md5 af647dd5..., the working folder's byte for byte),
wrote the hand-off views, signed off ``signoff/demod.toml`` and
``signoff/demod_steady.toml`` one after the other with ``--record``, and ran
the own checks, the hand-off compare, the capture hold and its faulty
copies. It took 167 minutes, while CI ran beside it for the first 17, and
make exited with an error, from the hand-off compare alone. Verdicts::

  SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS demod_steady: 30 passed; not applicable: frozen, rebuilt, levels, record

The figures, recorded in ``runs/signoff.csv``, against release 3.0's run
signoff-19:

=================================== ============== ============== ============== ==============
figure                              demod, 3.0     demod, route-23 steady, 3.0    steady, route-23
=================================== ============== ============== ============== ==============
power (goal 22.98 and 27.01 mW)     18.97 mW       19.01 mW       23.99 mW       23.17 mW
clock, sequential, comb., memories  5.45, 5.26,    5.58, 5.25,    5.88, 6.79,    5.91, 6.57,
                                    1.67, 6.59     1.63, 6.55     2.80, 8.50     2.64, 8.04
setup, func slow                    +0.687 ns      +0.629 ns      the same       the same
hold, fast                          +0.126 ns      +0.111 ns      the same       the same
IR drop                             0.060%         0.029%         0.061%         0.029%
synthesized cells                   51,587         52,227         the same       the same
line and branch coverage            99.66%, 99.07% 99.66%, 99.07% the same       the same
mutants, all and control logic      26 of 30, 18   26 of 30, 18   the same       the same
                                    of 20          of 20
=================================== ============== ============== ============== ==============

The steady stretch is workload_c's five output symbols in mode C, which the
longer mode C symbol moves to 28,634,588 to 30,251,230 ns, so the steady
figures are of a different stretch than 3.0's. The mutants that survived
are reg_file.sv:152 (frontend_request inverted), sequencer.sv:181,
fft_datapath.sv:171 and sync_2ff.sv:11 of the whole draw, and
fft_control.sv:250 and reg_port.sv:90 of the control draw, the listed
survivors of 3.0 (the specification, Verification, Mutant survivors).
fft_datapath.sv:171, which is equivalent, was left unsettled while CI ran
its own mutant runs beside the sign-off, as in signoff-19.

The own checks passed: reset with ID 0x4842_0004 on the RTL and the placed
netlist (1,996 core_clk and 866 reg_clk edges), latency of every mode on
the RTL and of mode C on both netlists with L_mode unchanged and at most
16,537 cycles a symbol, eight chains of 1,067 flops placed and routed, the
floorplan at 51.3% with every register within 141.4 um of a whole spare
cluster, every pipeline stage at +0.680 ns or more, the four faults of the
statistics interrupt, and the LEF against release 2.0.1's, 205 pins with
461 shapes. ``make capture-hold`` gave at the fast corner +0.240 ns from
core_clk to reg_clk, +0.176 ns back, +0.135 and +0.150 ns within each
clock and +1.253 ns on scan_en, whose shortest insertion of 1.469 ns clears
the 1.424 ns that the rule asks. ``make capture-hold-fault`` saw both
faulty copies stop.

``make handoff-compare`` failed. The port files are at most 0.1 ps
pessimistic, and every model port is within 8.6 ps of the flat block but
reg_rst_n, whose setup is 81.2 ps easier in the slow model (30.2 ps fast,
117.0 ps with the stress slew)::

  compare: FAIL model slow ports: reg_rst_n setup differs by +81.2 ps

The flat block's worst reg_rst_n path under the reset bound now ends at
``_056226_/A1``, the input of a reset synchronizer's scan-mode multiplexer
that scan_mode = 0 leaves unselected, and it passes a 0.63 ns delay cell that
hold repair put on the port for shift. The timer takes that pin as an
internal endpoint of the set_max_delay, which a Liberty model cannot carry.
To the clear pins of u_reg_reset, the checks that exist in func, the flat
block gives 7.652 ns of slack and the model 7.652 ns, within 0.2 ps. The
miss stands in the pending list as ``handoff_models``. Bounding the reset
ports to the synchronizers' clear pins changes the layout's constraints and
was not made in this run. Views at the typical corner were not made.
