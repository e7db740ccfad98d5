signoff-5: closing sign-off of route-12 from a clean checkout
=============================================================

``make signoff`` in a fresh clone of commit 92e776c, with an empty HOME and
the locked reference files beside it. It built the layout from synthesis to
GDS, and its final DEF is byte for byte that of run route-12. Then came the
hand-off views, the whole sign-off with --record, and the project's own
checks. The decks took 42 minutes of the run.

A first attempt in the same clone asked for --release and --record together,
which the sign-off refuses (it compares a release with the record). The
layout and views of that attempt were kept, and ``make signoff`` was run
again on them. The release bars are now ``make release``, used for the
release run signoff-6.

Verdict::

  SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, record

``signoff/pending`` was empty. The goals check judged both goals,
bench_max_symbol_cycles (16,537, at most 20,000) and die_area_um2 (2,983,901,
at most 2,984,000). The faults check planted its five faults and each made
its own check fail. The run wrote its 14 main figures to runs/signoff.csv.

=================== ================================================
figure              value
=================== ================================================
setup slack         +0.798 ns (func, slow corner)
hold slack          +0.101 ns in func and in shift (fast corner),
                    +0.399 ns at the slow corner
port register skew  0.18 ns at most (limit 0.5 ns in func)
power               26.1 mW on the workload
IR drop             0.036% (0.44 mV) on VSS and 0.027% on VDD, from 602
                    VDD and 559 VSS feed points of the assumed SoC grid
synthesized cells   59,509 (56,924 without buffers and ties)
placed cells        70,493, 1,109,656 um2
wire length         4.09 m, 525,757 vias
DRC, LVS, routing   no marker, 12 of 12, no router violation
bench               6 of 6 runs, 28.8 s of simulation
coverage            99.66% of lines, 98.96% of branches
mutants             28 of 30 over all modules, 17 of 20 in control logic
=================== ================================================

Every own check passed (``make checks``): the four-state reset check on the
RTL and on the placed netlist, the latency table of every mode over a whole
frame with window steps on the RTL and of mode C on the synthesized and
routed netlists, the shift through all eight chains on the placed and routed
layouts, the floorplan check (53.8% at the floorplan, 56.5% placed, chains of
1,046 to 1,048 flops) and the pipeline stage slacks (+0.946 ns at worst, on
the readout's first multiplier stage).

Worst paths
-----------

The five worst setup paths, func at the slow corner:

======== ============================================ ============================================
slack    from                                         to
======== ============================================ ============================================
+0.798   frequency filter, channel_im[15]             equalizer multiplier, product_k2[31]
+0.842   frequency filter, channel_im[15]             equalizer multiplier, product_k2[27]
+0.908   frequency filter, channel_im[15]             equalizer multiplier, product_k2[30]
+0.929   channel statistics, multiplier operand b_im  estimator multiplier, product_k1[31]
+0.936   frequency filter, channel_im[15]             equalizer multiplier, product_k2[29]
======== ============================================ ============================================

The worst one is the readout's first multiplier stage. The channel estimate
leaves the frequency filter in the east half of lane B and reaches the
equalizer's multiplier in lane A across rows R2 and R3. Its register drives
an sg13g2_inv_4 into 488 fF, and with the buffer that repair put on that net
the crossing takes 1.48 ns of the 8.69 ns. The operand's fan-out, the
pre-adder and the partial products then take 5.17 ns. What limits it is
that wire between the lanes.

The five worst hold paths are the same in func and in shift at the fast
corner:

======== ============================================ ============================================
slack    from                                         to
======== ============================================ ============================================
+0.101   port smp_i[3]                                west port register port_i[3]
+0.104   port smp_q[11]                               west port register port_q[11]
+0.114   port smp_q[9]                                west port register port_q[9]
+0.133   port host_addr[3]                            register port access_address[3]
+0.142   FFT control, queue[7][10]                    FFT control, queue[6][8]
======== ============================================ ============================================

The west inputs have a minimum input delay of 0 from the mean register
arrival, and repair pads them up to its 0.1 ns hold margin, which is what
sets the worst one. In shift the same ports carry the same minimum budget,
so the two modes share their worst paths. The worst shift path of signoff-4,
scan_in[3] into the head of its chain at +0.018 ns, now has more than 0.14 ns.

Not run here
------------

The release bars, which signoff-6 applies to the commit that records this
run. CI at commit 92e776c passed all 15 steps in 12 minutes, with mutants at
28 of 30 and 17 of 20.
