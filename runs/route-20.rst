route-20: changes 1 to 4
========================

The second layout added the RTL of changes 2 to 4 (commit 688b81d) and the
reg_clk balance from a ladder of cells (commit d1740ee): a register access
opens only its own unit's gate, each memory wrapper gates its capture
register, and registers that seldom change got load enables. It was built
with ``make gds`` in the working folder and measured with the sign-off's
power check alone under both configurations (runs power-20), with the slack,
electrical and clocks groups, and with the sign-off's bench, coverage and
mutant groups on its RTL. It decided that the four changes meet both goals
with room, so changes 5 and 6 were not made.

Synthesis inferred 722 gates over 5,344 flops. The reg_clk ladder took two
sg13g2_dlygate4sd1_1 and one sg13g2_buf_4, 0.122 ns after core_clk at the
tree stage, and routing brought reg_clk to 0.028 ns before core_clk, where
whole delay cells had left route-18 0.28 ns late.

==================================== ================ ================
figure                               route-18 (base)  route-20
==================================== ================ ================
power, whole workload (mW)           28.74            19.00
power, steady reception (mW)         33.76            24.00
setup, hold (sign-off, slack only)   +0.804, +0.095   +0.872, +0.120
core_clk skew, slow (clock report)   0.367 ns         0.365 ns
reg_clk against core_clk, slow       0.28 ns late     0.028 ns early
line and branch coverage             99.66%, 99.04%   99.66%, 99.07%
mutants, all and control logic       28 of 30, 17     27 of 30, 18
                                     of 20            of 20
==================================== ================ ================

The mutant run proved two mutants equivalent and left one new survivor,
the inverted front-end access term, which only opens the front end's gate
too often (the specification, Verification, Mutant survivors). The core_clk
skew by stage was 0.204 ns at the tree stage and 0.387 ns routed, by the
late arrivals. Equivalence passed. The own checks did not run on this
layout.
