signoff-17: first whole sign-off of the base
============================================

``signoff run signoff/demod.toml`` on route-18, from a scratch checkout of
commit 0148093 (revision 4 folded into rtl/ and tb/, before the new tests
of the statistics interrupt), while the testbench work and a mutant run
shared the machine. It took 63 minutes. Every check passed but the
record, which still held release 2.0's figures::

  PASS  slack        42 of 42 items passed, 434 s
  PASS  power        4 of 4 items passed, 2545 s
  PASS  ir           2 of 2 items passed, 2713 s
  PASS  drc          3 of 3 items passed, 3435 s
  PASS  faults       6 of 6 items passed, 35 s
  FAIL  record       15 of 16 items passed, 0 s
          fail power_mw: 30.336, recorded as 27.985 (within 0.56)
  SIGNOFF FAIL demod (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The power is that of revision 4's workload, which polls the statistics
registers after frame lock as 2.0.1's does, so it lies near 2.0.1's 30.60
mW and not near 2.0's 27.98 mW (the design review, row 3.0-2). The record
is renewed by the next ``make signoff``, which runs with ``--record``.

============================ ============== ==============
figure                       2.0.1          base
============================ ============== ==============
setup, func slow             +0.760 ns      +0.804 ns
hold, func fast              +0.126 ns      +0.095 ns
power, workload              30.60 mW       30.34 mW
clock network                7.67 mW        7.45 mW
sequential                   14.48 mW       14.47 mW
IR drop, worst rail          0.027%         0.043%
DRC markers                  0              0
LVS                          12 of 12       12 of 12
============================ ============== ==============

The hand-off compare passed on this layout with the models within 5.8 ps
of the flat block, and the own checks on the layout (reset on the RTL and
the placed netlist, scan shift, floorplan, pipeline stages, capture hold)
passed. The latency check was left for the sign-off run, since the
testbench was being changed.
