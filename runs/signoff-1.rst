signoff-1: first whole sign-off
===============================

The first run of every sign-off check in both modes, on the first routed
layout (run route-2, flow at commit acc8c82, RTL of that time), with
``signoff run signoff/demod.toml -j 8`` and ``patience = 3``. It took 90
minutes, of which the DRC decks (front, back, wells and the six extra rule
sets) took about 66. The working tree was shared with other
work during the run, and the case generator rewrote ``tests/cases`` while the
coverage and mutant runs read it.

Verdict::

  SIGNOFF FAIL demod (not signed off): 24 passed; failed: coverage, mutants,
  crossings, slack, electrical, record; not applicable: frozen, rebuilt,
  levels, faults

Every layout check passed: placement, macros, grid, routing (no router
marker), antenna, DRC with the extra rules (no marker), LVS (12 of 12, the
memories as black boxes), power (24.6 mW in the workload) and IR drop
(0.025%, 0.3 mV, with the TopMetal1 straps as ideal supplies). Timing in func
passed at all three corners, with +0.797 ns of setup and +0.073 ns of hold at
worst, and the clock check passed.

Failing items
-------------

========================== ================================================ =====================
item                       figure and cause                                 after
========================== ================================================ =====================
crossings unlisted/func    86 crossings with no [[crossing]] entry          listed, passes
                           (resets, handshake flags, holding registers)
slack hold/shift/*         -0.870 ns at slow, 44 endpoints, reg_clk to       passes
                           core_clk (request flag to its synchronizer);
                           reg_clk's tree arrived 1.2 ns before core_clk's
slack removal/shift/*      -0.657 ns at slow, 11 endpoints, core_rst_n to    passes
                           the core_clk reset synchronizer, budgeted on
                           reg_clk; the same 1.2 ns
electrical capacitance/*   2 pins over 300 fF, worst 335 fF (rotator         14 pins over after
                           rounding flag at slow); no margin for routed      the first fix, see
                           loads                                             below
electrical port_buffers    98 ports meet logic with no buffer between        passes
coverage, mutants          could not run: case files missing while they     not yet rerun
                           were rewritten
record                     runs/signoff.csv has no row for demod             written by the
                                                                             next whole run
========================== ================================================ =====================

The shift misses came from the trees: in func the two clocks never meet
without a latency-free bound, so nothing balanced them, but in shift one
tester source drives both in phase. From the shift hold report::

  u_reg_port.request_flag$_DFFE_PP0P_/Q to u_reg_port.u_request_sync.meta$_DFF_PN0_/D
  hold/shift/slow_1p08V_125C: -0.86968 ns, 44 of 18631 endpoints miss, by 30.52 ns in all

Fixes
-----

* Every port gets a buffer after the chains are stitched (commit d0f6dd9).
* Delay cells at the reg_clk root bring its tree to core_clk's insertion
  delay. Shift hold then passed, and removal was left at -0.358 ns on three
  endpoints, where core_rst_n reached the core_clk synchronizer's clear pin
  straight from the pin. A delay cell behind each reset pin mended that and
  the last port without a buffer (commit 53c2b65).
* Repair keeps a capacitance margin. At 15% the next layout had 5 pins over,
  and after port buffering 14, worst 405 fF: sg13g2_buf_1 cells in the
  pocket beside u_twiddle drove nets that the router led round u_ring0,
  0.36 pF extracted against 0.05 pF estimated. sg13g2_buf_1 is now barred
  after placement and the margin is 30% (commit 53c2b65).
* The crossings are listed after the specification's register port section
  (commit d6049ec). ``--only crossings`` then passed, 6 of 6.

Partial runs on a layout built with the flow of commit 53c2b65 less its
fanout rule for the memory branch passed slack in both modes at
every corner (setup +0.645 ns, hold +0.037 ns) and failed only the fanout
of the tree net that six memory buffers had been hung on (13 loads against
8). The memory branch now skips full nets. The second whole run (signoff-2)
checks the result.

Not run here: the scan shift simulation and the four-state reset check,
which are the project's own scripts.
