signoff-2: second whole sign-off
================================

The second whole run, ``signoff run signoff/demod.toml -j 10 --record``, on
run route-5 (flow at commit 53c2b65, with the fixes that followed
signoff-1). It started with an empty pending list.

It took 78 minutes, of which the DRC decks took about 60. Verdict::

  SIGNOFF FAIL demod (not signed off): 26 passed; failed: mutants, crossings,
  slack; not applicable: frozen, rebuilt, levels, faults, record

DRC passed with the extra rules and no marker, LVS 12 of 12, power 24.7 mW
in the workload and IR drop 0.041%. The run wrote its 14 main figures to
runs/signoff.csv, which the record check compares from now on.

=========== ============ ====================================================
check       result       figure
=========== ============ ====================================================
electrical  PASS 19/19   no pin over its capacitance or fanout limit, every
                         port buffered
slack       FAIL 39/42   hold in shift, reg_clk to core_clk: -0.054 ns at
                         slow, -0.068 ns typical, -0.087 ns fast (42
                         endpoints at fast, the worst from the request
                         flag into its synchronizer)
crossings   FAIL 4/5     reset/core_rst_n: the first stage of the core
                         reset synchronizer on reg_clk feeds scan_lockup3 as
                         well as its second stage
mutants     ERROR        the mode_b run fails with no mutant on the RTL as
                         the mutant flow reads it (mode 1 detected where mode
                         0 has the largest coefficient, 46 against 0); the
                         bench check passes the same run
coverage    PASS 3/3     the case files stayed put this time
other       PASS         lock, design, size, structure, equiv, placement,
                         grid, antenna, bench, parasitics, corners,
                         exceptions, clocks, constrained, sdc, macros,
                         routing (no marker), gatesim, power, LVS (12 of
                         12), IR drop, rtl, DRC (no marker)
=========== ============ ====================================================

From the shift hold report::

  hold/shift/fast_1p32V_m40C: -0.086533 ns (at least 0),
    u_reg_port.request_flag$_DFFE_PP0P_/Q to u_reg_port.u_request_sync.meta$_DFF_PN0_/D;
    42 of 17158 endpoints miss, by 1.511 ns in all

The trees had been balanced to 0.15 ns at the tree stage, but repair and the
memory branch then moved core_clk, and on the routed layout reg_clk was
0.38 ns early again. The balance now runs after repair, to 0.1 ns. The
crossing fault came from the scan chains, which kept a synchronizer's first
stage off the end of a chain but not off the end of the reg_clk run before
the lockup latch. Both were mended in commit 54749fe.

On a layout built from that commit (run route-6), ``--only
slack,crossings,electrical`` passed all three::

  PASS  crossings    5 of 5 items passed, 97 s
  PASS  electrical   19 of 19 items passed, 375 s
  PASS  slack        42 of 42 items passed, 377 s
  figures: period_ns=8.695 setup_slack_ns=0.95183 hold_slack_ns=0.082209

The mutant failure is in the RTL's reading, not in the layout, and stands as
a pending row for the RTL owners.

Not run on route-6: DRC, LVS, power and IR drop, which passed on route-2 and
route-5 (DRC on route-2 only) and take over an hour together.
