signoff-23: route-25, the closing sign-off of revision 5
========================================================

``make signoff`` in a fresh clone of commit d6a5cf9 with an empty HOME, in
the folder beside the locked reference files. It built route-25 from
synthesis (final DEF md5 2099231e..., the working folder's byte for byte),
wrote the hand-off views, signed off ``signoff/demod.toml`` and
``signoff/demod_steady.toml`` one after the other with ``--record``, and ran
the own checks, the hand-off compare, the capture hold and its faulty
copies. It took 93 minutes, while CI ran beside it for the first 11,
and make exited with 0. The first lines of its log come from a run of the
same clone that was stopped during synthesis to rename the layout run, and
whose folder was removed before this one started. Verdicts::

  SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS demod_steady: 30 passed; not applicable: frozen, rebuilt, levels, record

=================================== ============== ============== ============== ==============
figure                              demod,         demod,         steady,        steady,
                                    route-23       route-25       route-23       route-25
=================================== ============== ============== ============== ==============
power (goal 22.98 and 27.01 mW)     19.01 mW       18.85 mW       23.17 mW       22.94 mW
clock, sequential, comb., memories  5.58, 5.25,    5.54, 5.23,    5.91, 6.57,    5.86, 6.54,
                                    1.63, 6.55     1.55, 6.54     2.64, 8.04     2.50, 8.04
setup, func slow                    +0.629 ns      +0.939 ns      the same       the same
hold, fast                          +0.111 ns      +0.121 ns      the same       the same
IR drop                             0.029%         0.024%         0.029%         0.024%
synthesized cells                   52,227         51,589         the same       the same
placed cells, spares left out       64,964         64,065         the same       the same
line and branch coverage            99.66%, 99.07% 99.66%, 98.92% the same       the same
mutants, all and control logic      26 of 30, 18   27 of 30, 18   the same       the same
                                    of 20          of 20
=================================== ============== ============== ============== ==============

The figures are route-24's (run signoff-22) within 0.01 mW, since route-25
adds one delay cell at the scan_en root. The branches that the testbench
does not reach are the two corrections of the backoff's reduction in
``input_ring``, which the D-wrap unit test drives. The mutants that survived
are reg_file.sv:152, sequencer.sv:181 and sync_2ff.sv:11 of the whole draw
and fft_control.sv:250 and reg_port.sv:90 of the control draw, the listed
survivors (the specification, Verification, Mutant survivors), and
fft_datapath.sv:171 was proved equivalent.

The own checks passed: reset with ID 0x4842_0005 on the RTL and the placed
netlist (1,996 core_clk and 866 reg_clk edges), latency of every mode on
the RTL, latency/mode_e with its backoff change included, and of mode C on
both netlists with L_mode unchanged and at most 16,537 cycles a symbol,
eight chains of 1,064 flops placed and routed, the floorplan at 50.9% with
every register within 144.2 um of a whole spare cluster, every pipeline
stage at +0.924 ns or more, the four faults of the statistics interrupt, and
the LEF against release 2.0.1's, 205 pins with 461 shapes. ``make
handoff-compare`` passed, with reg_rst_n among the ports::

  compare: port files at most 0.1 ps pessimistic, never easier than the block's own constraints
  compare: models at most 5.9 ps from the flat block, tolerance 15 ps
  compare: PASS

``make capture-hold`` passed at both corners. At the fast corner it gave
+0.135 ns within core_clk, +0.150 ns within reg_clk, +0.277 ns from core_clk
to reg_clk, +0.139 ns back and +1.315 ns on scan_en::

  capture hold: scan_en needs 1.485 ns (latest clock + 0.03 SCE hold + 0.05 + 0.20 margin), shortest 1.687 ns
  capture hold: passed at the fast corner

``make capture-hold-fault`` saw both faulty copies stop, the one with 1 ns
more hold uncertainty on every group and the one with both clocks 0.5 ns
later on scan_en's insertion (1.687 ns against 1.985 ns). Views at the
typical corner were not made.
