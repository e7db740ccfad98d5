signoff-13: make signoff of release 2.0 from a clean checkout
=============================================================

``make signoff`` in a fresh clone of commit 49e7025, with an empty HOME and
the locked reference files beside it. It built the layout from synthesis to
GDS, whose final DEF is route-17's byte for byte (md5 c3b23d30...), wrote the
views, ran the whole sign-off with ``--record``, the project's own checks and
the hand-off comparison. It took 65 minutes, beside a CI run for part of it.
Verdict::

  SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, record

The figures went into the clone's runs/signoff.csv, which commit 1f5b4e6
carries. The faults check caught all six planted faults, among them
``spare_cluster_removed``. Every own check passed: the reset check on the RTL
and the routed netlist, the latency of every mode on the RTL at 1.0's counts
and of mode C on the synthesized and routed netlists, the scan shift through
the eight chains of the placed and routed layouts (1,064 flops, 1,060 in
chain 7), the floorplan check on the floorplan, placed and routed layouts,
and every pipeline stage at +0.782 ns or more. ``make handoff-compare``
passed on the port files and failed on the models at three port checks, so
``make signoff`` exited 2::

  compare: port files at most 0.1 ps pessimistic, never easier than the block's own constraints
  compare: models at most 31.9 ps from the flat block, tolerance 15 ps
  compare: FAIL model slow ports: scan_in[4] setup differs by -15.4 ps
  compare: FAIL model slow ports: smp_valid hold differs by -31.8 ps
  compare: FAIL model slow stress: smp_valid hold differs by -31.9 ps

Release 1.1 failed the same comparison at 84 port checks (run eco-1). The
core_clk offset that caused most of them is gone with the root buffer at the
pin, and the two that are left have their causes in the integration notes
(Timing models). They stay under the pending row ``handoff:models``.

Lines of the sign-off's report (items of ``build/signoff/demod/report.json``
in the run's clone)::

  slack        42 of 42 items passed; setup_slack_ns=0.76018 hold_slack_ns=0.1264
  drc          ran 862 KLayout rules; drc_violations 0
  lvs          compared 150869 instances, 73798 nets and 205 ports; 0 opens, 0 shorts
  ir           drop/VDD 0.026583 % (at most 3), 0.319 mV at clkbuf_leaf_0_core_clk_root13556
  ir           drop/VSS 0.024333 % (at most 3), 0.292 mV at core_clk_root13564
  power        27.98 mW on the run test=workload, mode func, corner typ_1p20V_25C
  coverage     lines 99.66 %, branches 99.04 %
  mutants      all: 93.333 % (at least 85), 28 of 30 caught
  mutants      control: 85 % (at least 70), 17 of 20 caught
  faults       6 of 6 items passed

What moved against release 1.1
------------------------------

================================ ================= =================
figure                           1.1 (signoff-9)   2.0 (signoff-13)
================================ ================= =================
setup slack                      +0.796 ns         +0.760 ns
hold slack                       +0.101 ns         +0.126 ns
power on the workload (typ)      26.42 mW          27.98 mW
of which clock network           5.92 mW           6.88 mW
of which sequential cells        12.03 mW          12.67 mW
static IR drop                   0.036%            0.027%
synthesized cells                59,485            59,640
cell area, spares included       1,109,903 um2     1,153,583 um2
placed cells, spares left out    70,511            71,150
utilization placed, routed       56.5%, 59.3%      57.2%, 60.3%
timed endpoints                  41,386            50,147
wire length                      4.09 m            4.03 m
================================ ================= =================

* Setup is 36 ps lower. The layout is new from synthesis, and its worst path
  is the readout's first multiplier stage, from
  ``u_freq_wiener.channel_re[15]`` into
  ``u_equalizer.u_multiplier.product_k1[26]``, the path that route-13 lost
  0.43 ns on before repair aimed at 0.5 ns (run route-16).
* Hold is 25 ps higher. The worst hold path is now the reset release
  ``u_reg_reset.held`` into the lockup latch ``scan_lockup4`` on reg_clk at
  the fast corner.
* Power rose 1.57 mW, of which 0.95 mW is the clock network and 0.64 mW the
  sequential cells. The 124 spare flops are clock sinks (about 1.5% of the
  flops), the trees have 75 more buffers (1,565 against 1,490), the root and
  memory branch buffers are sg13g2_buf_16 (32 against 21 in the layout), and
  repair put 267 flops on sg13g2_sdfrbpq_2 against 162.
* Synthesized cells rose by 155: the 32 revision ties, of which 16 drive
  nothing, and a new synthesis of the whole RTL.
* Cell area rose 3.9%: the spare cells are 25,198 um2 of it, and the scan_en
  tree, the higher repair aim and the larger buffers the rest.
* The timed endpoints rose by 8,761, mostly because in shift scan_en now
  reaches the SCE pin of every scan flop and clock gate (8,513 pins) as a
  timed path. The spare flops' scan inputs are among the rest.

Not checked in this run: the typical corner's timing views, and a fix made
with the spare cells.
