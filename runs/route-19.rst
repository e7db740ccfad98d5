route-19: register clock gates alone
====================================

The first layout of release 3.0 took change 1 alone: synthesis infers a
clock gate for every enable that eight or more flops share, with the RTL of
the base. It was built with ``make gds`` in the working folder at commit
feac580 and measured with the sign-off's power check alone under both
configurations (runs power-19). It decided that change 1 by itself nearly
meets both goals.

Synthesis first gave only 16 gates over 128 flops ("386 with a late or
untimed enable"). Trials with the constraints cut down showed the cause:
synthesis leaves a multiplexer on any enable behind the bounded reset ports
or the untimed scan_mode, and every register behind a reset synchronizer is
one. With those three inputs timed in synthesis's own copy of the
constraints it inferred 602 gates over 4,472 flops, and the cells fell from
59,580 to 51,279.

The first clock tree stage then stopped at the clock entry: core_clk's root
buffer lay 12.3 um from its pin, past the 10 um allowed. The pins had moved
with the new netlist and core_clk and reg_clk sat 5.8 um apart. That showed
that the floorplan places pins afresh for every netlist, and that the base's
LEF already had 202 of 205 pins away from release 2.0.1's. The pins were
then placed from 2.0.1's LEF (``flow/pin_plan.tcl``), and the layout was
built again, this time to GDS.

=================================== ================ ================
figure                              route-18 (base)  route-19
=================================== ================ ================
synthesized cells, registers        59,580, 8,386    51,279, 8,386
power, whole workload (mW)          28.74            22.55
clock, sequential, comb., memories  6.98, 13.35,     6.51, 7.71,
                                    1.82, 6.59       1.75, 6.59
power, steady reception (mW)        33.76            27.45
clock, sequential, comb., memories  7.24, 15.04,     6.76, 9.18,
                                    2.98, 8.50       3.01, 8.50
setup, hold (sign-off, slack only)  +0.804, +0.095   +0.876, +0.020
core_clk skew, slow (clock report)  0.367 ns         0.381 ns
reg_clk against core_clk, slow      0.28 ns late     0.061 ns early
=================================== ================ ================

That is 21.5% below the base on the whole workload and 18.7% in steady
reception. Equivalence of the placed netlist passed with the hints of
synthesis. Hold at the fast corner fell to +0.020 ns, on the west port
registers, and reg_clk's two whole delay cells left it 0.061 ns early here
only by chance. Neither the own checks nor the rest of the sign-off ran on
this layout.
