bench-tb: the new statistics checks under the sign-off's bench groups
=====================================================================

``signoff run signoff/demod.toml --only lock,design,bench,mutants,coverage``
in the working folder, with the RTL of commit 0148093 and the testbench and
unit test that commit abaa9f5 then added. It decided that the new checks of
the statistics interrupt keep 2.0.1's bars before the testbench is frozen::

  PASS  bench        10 of 10 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed

========================== ============== ==============
figure                     2.0.1          bench-tb
========================== ============== ==============
lines                      99.66%         2,919 of 2,929 (99.66%)
branches                   99.04%         1,241 of 1,253 (99.04%)
mutants, all modules       28 of 30       28 of 30
mutants, control logic     17 of 20       17 of 20
========================== ============== ==============

The six runs took 34.2 s of simulation, against 41.5 s with the earlier
checks (run signoff-17). The five survivors are those of the specification (Verification, Mutant
survivors), and the draw held no mutant of the statistics event, so the
mutant score says nothing about the new checks. Each of them was instead
seen failing on its own faulty copy of the RTL (``make loops-fault``).
The gate-level runs and the power check were not part of this run; the
whole sign-off signoff-18 ran them on the same testbench.
