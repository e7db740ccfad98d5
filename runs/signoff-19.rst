signoff-19: release 3.0 signed off
==================================

``make signoff`` in a fresh clone of commit 4c76ead with an empty HOME. It
built route-22 from synthesis (final DEF md5 85144bda..., the working
folder's byte for byte), wrote the hand-off views, signed off
``signoff/demod.toml`` and ``signoff/demod_steady.toml`` side by side with
``--record``, and ran the own checks, the hand-off compare and the capture
hold. It took 58 minutes and exited without an error. Verdicts::

  SIGNOFF PASS demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
  SIGNOFF PASS demod_steady: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The clone lay outside the folder that holds the locked reference files, so
the lock check had nothing to compare. ``signoff lock`` in the working
folder, whose tb/ the clone holds unchanged, gave ``LOCK PASS`` with none
of the 10 locked files missing or changed. Lines of the two reports::

  demod         PASS  slack        42 of 42 items passed, 183 s
  demod         PASS  mutants      2 of 2 items passed, 1707 s
  demod         PASS  power        4 of 4 items passed, 2123 s
  demod         PASS  drc          3 of 3 items passed, 2817 s
  demod         PASS  goals        3 of 3 items passed, 0 s
  demod         PASS  faults       7 of 7 items passed, 15 s
  demod_steady  PASS  goals        3 of 3 items passed, 0 s
  demod_steady  PASS  drc          3 of 3 items passed, 2729 s

The figures, recorded in ``runs/signoff.csv``:

=================================== ============== ==============
figure                              demod          demod_steady
=================================== ============== ==============
power (goal)                        18.97 mW       23.99 mW
                                    (22.98)        (27.01)
clock, sequential, comb., memories  5.45, 5.26,    5.88, 6.79,
                                    1.67, 6.59     2.80, 8.50
setup, func slow                    +0.687 ns      +0.687 ns
hold, fast                          +0.126 ns      +0.126 ns
IR drop                             0.060%         0.061%
synthesized cells                   51,587         51,587
line and branch coverage            99.66%, 99.07% the same
mutants, all and control logic      26 of 30, 18   the same
                                    of 20
=================================== ============== ==============

The base drew 28.74 and 33.76 mW (run signoff-18), so 3.0 draws 34.0% and
29.0% less. The seventh fault, ``stats_operand_hold``, was caught by the mode
C run at its first carrier. The mutant score is one below route-20's run on
the same RTL: under the load of two sign-offs the proof did not settle
fft_datapath.sv:171, which is equivalent (the specification, Verification,
Mutant survivors), and 26 of 30 clears the 85% bar by one mutant. The
release run therefore runs the two configurations one after the other.

The own checks then passed: reset with ID 0x4842_0004 on the RTL and the
placed netlist, latency of every mode on the RTL and of mode C on both
netlists, eight chains of 1,065 flops placed and routed, the floorplan with
every register within 142.8 um of a whole spare cluster, every pipeline
stage at +0.744 ns or more, the four faults of the statistics interrupt, and
the LEF against release 2.0.1's, 205 pins with 461 shapes. ``make
handoff-compare`` passed with the models within 8.6 ps, and ``make
capture-hold`` gave at the fast corner +0.240 ns from core_clk to reg_clk,
+0.126 ns back, +0.135 and +0.159 ns within each clock and +1.256 ns on
scan_en. Views at the typical corner were not made.
