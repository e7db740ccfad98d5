route-24: D with the backoff, revision 5 and the reset bound
============================================================

route-24 is route-23's RTL with three changes, built again from synthesis
with ``make gds``. D now counts the backoff with the window steps, so the
timing loop lost its backoff product (commit 06c694b). The ID's revision is
0x0005, with bit 0 moved to its tie-high cell (7de0853). The func
constraints bound the reset ports to the clocked checks (8766c7a), and the
synthesis script matches that line (5cc51ad). An ECO on route-23 was not
used, because the backoff product leaves the loop and the reduction of D is
new logic in the ring, and the constraints of every stage changed. The flow
and its settings are route-23's. The run was built in the working folder
and again, byte for byte (final DEF md5 1044e2ca...), by the sign-off run
signoff-22 in a clean clone of commit 2e4d354.

Synthesis gave 51,597 cells and 8,388 registers, with 721 register gates
over 5,336 flops. The sign-off counts 51,589 cells, and 66,048 placed with
the spare cells, so 64,064 without the 1,984 spares.

==================================== =============== ===============
figure                               route-23        route-24
==================================== =============== ===============
synthesized cells, registers         52,235, 8,412   51,597, 8,388
placed cells, spares included        66,948          66,048
cell area, spares included, um2      1,147,477       1,131,788
setup, sign-off, func slow           +0.629 ns       +0.939 ns
hold, sign-off, fast                 +0.111 ns       +0.121 ns
detailed route violations            0               0
==================================== =============== ===============

Sign-off figures are from runs signoff-21 and signoff-22, the others from
the flow's logs. Global routing ended with 315 edges over capacity in its
final report, spread thin (the tightest tile at 101% of what detailed
routing can fill), and detailed routing and its repair ended with no
violations.

``make clock-report`` gives a core_clk skew of 0.228 ns at the slow corner
after the tree and 0.561 ns on the routed layout (``CLOCK_STAGE=6_final``),
where route-23's report gave 0.386 ns. The latest registers sit at 2.331 ns
of insertion against a mean of 1.886 ns. reg_clk ends 0.039 ns before
core_clk on average at the slow corner. The skew costs no setup slack, which
rose by 0.31 ns, and the capture hold between the clocks kept +0.139 ns at
worst.

The late registers broke the capture hold's scan_en rule, though. The root
delay of the scan_en tree is set at the clock tree stage, on estimated wires,
where the latest register clock at the fast corner was 1.02 ns and the
shortest scan_en insertion 1.53 ns. On the routed layout the sign-off's
extraction gives 1.212 ns and 1.446 ns, short of the 1.492 ns that the rule
asks (latest clock + 0.03 ns SCE hold + 0.05 ns uncertainty + 0.2 ns)::

  capture hold: scan_en needs 1.492 ns (latest clock + 0.03 SCE hold + 0.05 + 0.20 margin), shortest 1.446 ns
  capture hold: FAIL scan_en's shortest insertion 1.446 ns does not clear 1.492 ns

route-23 had cleared it by 45 ps. The ECO stage now times the rule again on
the routed, extracted layout and adds delay cells at the root for a
shortfall, which gave route-25.

The reset bound changes no cell, because synthesis reads the reset ports as
timed inputs in place of the bound. In the routed layout the timer now ends
the bound only at the synchronizers' clear pins. On route-23 it also ended
it at ``_056226_/A1``, the unselected scan-mode input of u_reg_reset's
multiplexer, after a 0.63 ns delay cell of shift's hold repair. With the
new line on route-23's layout, reg_rst_n's worst setup in the flat block
moved from 7.5708 ns at that pin to 7.6521 ns at the clear pin of
``u_reg_reset.held``, where the slow model gave 7.6519 ns.

Typical-corner views were not made.
