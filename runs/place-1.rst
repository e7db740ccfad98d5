place-1: first placement of the top
===================================

The first full pass through placement on the real RTL, at commit 5598f09
with the working tree's RTL of that moment (gi_correlator.sv carried an edit
that was not yet committed). The top then wired the register port, the
register file, the sequencer, the front end, the input ring and the
correlator, but not yet the FFT, the carrier store readout or the
estimator, so synthesis kept only the logic that reaches a port.

========================================= ==========================
figure                                    value
========================================= ==========================
synthesis                                 10,896 cells, 1,684 flops
standard-cell area with scan flops        191,080 um2
core                                      1,788.96 x 1,118.88 um
utilization at the floorplan              20.9%
placed utilization (overall, A, B, rest)  23.0%, 11.0%, 36.3%, 22.2%
setup WNS, TNS (slow, ideal clocks)       +1.343 ns, 0.000 ns
hold WNS (slow, ideal clocks)             -0.532 ns
global placement overflow                 0.0987
chains                                    seven of 211 flops, one of 207
========================================= ==========================

The outline came out at the least spine width (220 um), not at 54%, because
the netlist holds about a third of the planned cells, so the floorplan check
fails on utilization, as it should::

  utilization: 23.0% overall, lane A 11.0%, lane B 36.3%, spine and pockets 22.2%
  chains: 211 211 211 211 211 211 211 207
  FAIL: placed utilization 23.0% is outside 50% to 62%

Lane A is nearly empty since the FFT and equalizer are not yet wired. The
hold figure is from ideal clocks and is mostly the memories' input hold
times, which the early memory clock branch is meant to absorb.

The placed netlist proved equivalent to the RTL (21 s, memories at their
pins, scan_en held at 0). The early sign-off run on the placed DEF, with a
design file written for the run, passed lock, sdc, constrained and
exceptions (SIGNOFF PARTIAL).

A copy of the placed DEF with u_pilot turned to MX was given to the floorplan
check, which failed it with ``u_pilot.u_macro is MX, planned R0``.

Not run: clock tree, routing, hold repair with propagated clocks, IR drop.
