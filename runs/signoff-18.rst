signoff-18: the base of release 3.0 signed off
===============================================

``make signoff`` in a fresh clone of commit 4ee9cc4 with an empty HOME. It
built route-18 from synthesis (final DEF md5 128440f4..., the working
folder's byte for byte), wrote the hand-off views, signed off
``signoff/demod.toml`` and then ``signoff/demod_steady.toml`` with
``--record``, and ran the own checks, the hand-off compare and the capture
hold. It took 112 minutes and exited without an error. Verdicts::

  SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS demod_steady: 30 passed; not applicable: frozen, rebuilt, levels, record

Lines of the two reports::

  demod         PASS  slack        42 of 42 items passed, 529 s
  demod         PASS  mutants      2 of 2 items passed, 1167 s
  demod         PASS  power        4 of 4 items passed, 1830 s
  demod         PASS  drc          3 of 3 items passed, 2967 s
  demod         PASS  faults       6 of 6 items passed, 24 s
  demod         N/A   record       16 figures were written to runs/signoff.csv, not compared
  demod_steady  PASS  slack        42 of 42 items passed, 106 s
  demod_steady  PASS  power        4 of 4 items passed, 2462 s
        note: activity is counted from 2.83191e+07 to 2.98013e+07 ns of the run's 6.18482e+07
  demod_steady  PASS  drc          3 of 3 items passed, 2690 s
  demod_steady  N/A   record       16 figures were written to runs/signoff.csv, not compared

The record of both configurations is in ``runs/signoff.csv``. The figures:

=================================== ============== ================
figure                              demod          demod_steady
=================================== ============== ================
setup, func slow                    +0.804 ns      +0.804 ns
hold, func fast                     +0.095 ns      +0.095 ns
power                               28.74 mW       33.76 mW
clock network                       6.98 mW        7.24 mW
sequential                          13.35 mW       15.04 mW
combinational                       1.82 mW        2.98 mW
memories                            6.59 mW        8.50 mW
IR drop, worst rail                 0.043%         0.043%
window of the power                 whole workload 28,319,063 to
                                    (61.85 ms)     29,801,316 ns
lines, branches                     99.66%, 99.04% the same
mutants, all and control            28/30, 17/20   the same
=================================== ============== ================

The whole-workload figure is 1.60 mW under signoff-17's 30.34 mW on the
same layout, and only the testbench changed between the two. The statistics
checks of commit abaa9f5 wait for the predicted cycle of the DELAY_STAT load
instead of polling DELAY_STAT and IRQ_STATUS back to back after frame lock,
and each access opens all five unit gates for about five cycles.
``register_active`` is high in 3.0% of the workload's cycles here, against
7.3% on 2.0.1's workload (``make power-tables`` on each run). The clock
network fell by 0.47 mW and the sequential cells by 1.12 mW.

Own checks after the sign-off::

  RESET PASS                                  (RTL, then the placed netlist)
  latency: pass, table written to doc/latency_table.rst
                                              (every mode at L_mode on the RTL, mode C
                                               on both netlists, at most 16,537 cycles)
  SCAN PASS                                   (placed and routed, chains of 1,064 and 1,062)
  check_floorplan: passed                     (floorplan, placed, routed; 124 whole
                                               clusters, farthest register 142.4 um)
  pipeline slack: every stage keeps 0.3 ns    (+0.905 ns at worst, butterfly write)
  loops-fault: all four faults of the statistics interrupt were caught
  compare: PASS                               (port files within 0.1 ps, models within 5.8 ps)
  capture hold, fast: core_clk to reg_clk +0.405 ns, reg_clk to core_clk +0.149 ns

Nothing that ``make signoff`` runs was left out. Views at the typical
corner are not part of it.
