signoff-12: first whole sign-off of release 2.0, on route-13
============================================================

The whole sign-off of ``signoff/demod.toml`` on route-13, the first 2.0
layout with the memory branch on sg13g2_buf_16, in the working folder at
commit ebd139a, without ``--record``. It was stopped after 41 minutes, in the
DRC deck's extra rules, once it had shown the fault below. The groups it had
finished:

======================= =========================================
group                   result
======================= =========================================
lock, design, size      pass
placement, grid         pass
antenna, routing, lvs   pass
parasitics              FAIL, 1,465 of 72,256 loaded nets
electrical, corners     pass
slack                   pass (setup +0.367 ns, hold +0.120 ns)
bench, coverage         pass
exceptions, constrained pass
clocks, sdc, macros     pass
mutants                 pass
======================= =========================================

The parasitics check named only nets of the new scan_en tree::

  fail slow_1p08V_125C: 1465 of 72256 loaded nets have no or partial parasitics (unrouted or open?): scan_enable_level1_0, scan_enable_level1_1, scan_enable_level1_10, scan_enable_level1_100, scan_enable_level1_1000 and 1460 more

Those nets were routed, and each had a D_NET in the sign-off's SPEF. The tree
script had named every net after the buffer that drives it, so 1,477 nets of
the layout shared a name with an instance, all in that tree and none
elsewhere. Named ``<buffer>_net`` (commit 49689c0), the nets of route-17 pass
the check (the development run of route-17 with ``--only
slack,electrical,parasitics``, and signoff-13). The slack that this run
measured does not count those nets' wires; on route-17 with them counted, the
scan_en paths keep more than 1.1 ns of hold at the fast corner.

Not run, since the run was stopped: drc, equiv, crossings, structure, rtl,
gatesim, power, ir, goals and faults. Also, the flow rebuilt
``build/flow`` (route-17's settings) while this run was in its DRC stage, so
any check that read the folder after that point is not a check of route-13.
signoff-13 ran every group on route-17.
