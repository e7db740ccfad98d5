eco-1: the frame-start interrupt as an ECO on route-12
=====================================================

The first layout of release 1.1, made in the working folder on the tree that
became commit 19d7295, from 1.0's final database of route-12 (final DEF md5
a3b8f056...). ``make eco1-gds`` ran the stages of ``mk/eco.mk`` one after the
other, each saving its database: synthesis of the patched copy (13 s), the
netlist patch (10 s), the patch on the database with placement and
incremental routing (11 s), and repair, fill and the final DEF (26 s). The
whole ECO sign-off that followed is signoff-9.

Netlist patch
-------------

The patched copy synthesized to 59,493 cells, 16 fewer than 1.0's 59,509,
although only the register file changed. Synthesis had restructured logic all
over the block: compared by structure, 6,572 register, memory and port inputs
differed from 1.0's netlist. Compared by function on 16,384 random patterns,
ten inputs differed, and they are the ones the RTL change reaches::

  netlist patch: 10 changed endpoints, 2 new registers, 51 gates copied
  netlist patch: changed u_reg_file.access_read_data[0]$_DFFE_PP_ D
  netlist patch: changed u_reg_file.access_read_data[1]$_DFFE_PP_ D
  netlist patch: changed u_reg_file.access_read_data[6]$_DFFE_PP_ D
  netlist patch: changed u_reg_file.irq_enable[6]$_DFFE_PP0P_ CLK, D, RESET_B
  netlist patch: changed u_reg_file.irq_status[6]$_DFF_PP0_ CLK, D, RESET_B
  netlist patch: changed u_reg_file.interrupt_request$_DFF_PP0_ D

The cones of those inputs took 51 gates from the new netlist. Everything
below them that 1.0's layout already had was reached at the old drivers. Once
the four changed registers took their new cones, 37 gates of 1.0 had no load
left and were removed: 15 a22oi, 4 nand3, 4 nand4 and 14 others.

Layout
------

Every cell of 1.0 was locked while the new ones were legalized. Each new
gate starts at the mean place of the pins that it connects to, so the gates
of the read multiplexer settle between the register file and the registers
that they read, over 440 by 700 um (``doc/eco1_cells.png``, made by ``make
eco1-picture``, with the patch's 53 cells outlined and the wires hidden). The only cell
that landed far from the mean place of its pins was ``irq_enable[6]``, 46.1 um
away, because no site was free nearer in the register file's rows. Both new
flops entered scan chain 2 just ahead of their siblings, so that chain now
holds 1,050 flops.

The first sign-off of this layout (partial, not recorded) failed two checks:

* parasitics: 12 nets had none, every one of them on a pin of the two new
  flops. The flops had been created with their names as synthesis writes
  them, and the sign-off read the unescaped brackets of ``irq_enable[6]``
  in the DEF as a bus bit, so their pins matched no net. The patch now
  escapes the brackets of new names as the database does for 1.0's.
* electrical: ``clkbuf_leaf_37_core_clk`` drove 9 sinks against Liberty's
  fanout limit of 8, because ``irq_status[6]`` had joined its sibling's
  leaf. A new register now moves to the nearest leaf of the same branch with
  room when its sibling's leaf is full; ``irq_status[6]`` went to
  ``clknet_leaf_38_core_clk``.

The first repair stage ran as 1.0's does and changed far more than the patch:
63 hold buffers and 36 resized cells, all for two endpoints of 1.0
(``u_sample_frontend.port_i[3]`` and ``port_q[11]``) that meet hold by
0.085 ns in the router's timer, under its 0.1 ns margin, and by +0.101 ns in
the sign-off. The repair now holds every cell and net that the patch did
not make or rewire, and it added two fanout buffers on nets that had gained
loads from the new gates. The two endpoints keep 1.0's figures, and the
router warns that it could not repair them (RSZ-0064).

Result
------

Figures of the frozen check against 1.0's final DEF, from signoff-9:

=============== =====
figure          count
=============== =====
cells added     55
cells removed   37
cells resized   0
cells moved     0
nets rerouted   243
=============== =====

The frozen check passed on ports, pins, pin order and outline with no
change, and on placement and the clock tree with only the 37 removed gates
and the 2 new registers, which its exceptions list. 55 added cells against
the specification's estimate of 60 meet the goal of at most 120.

Setup and hold, worst over every path, in the sign-off (1.0 from a partial
run ``--only slack,electrical`` on route-12, 1.1 from signoff-9):

===== ====== ============== ============== ============= =============
mode  corner setup 1.0 (ns)  setup 1.1 (ns)  hold 1.0 (ns) hold 1.1 (ns)
===== ====== ============== ============== ============= =============
func  slow   +0.798         +0.796         +0.399        +0.399
func  typ    +2.573         +2.572         +0.210        +0.210
func  fast   +3.289         +3.289         +0.101        +0.101
shift slow   +18.014        +17.981        +0.399        +0.399
shift typ    +18.703        +18.684        +0.210        +0.210
shift fast   +19.076        +19.065        +0.101        +0.101
===== ====== ============== ============== ============= =============

Setup moved by 2 ps in func and by up to 33 ps in shift, where 18 ns are to
spare, and hold not at all: the worst paths of 1.0 are untouched, and the
new logic sits in the register file, far from them.

Every stage of the two fixed pipelines keeps its 1.0 slack (+0.946 ns at
worst, ``make eco1-pipeline-slack``), and the latency table of every mode on
the patched RTL and of mode C on both netlists has 1.0's counts
(``doc/latency_table_eco1.rst``). The scan shift passed through all eight
chains of the routed layout at their new lengths, and the reset check passed
on the patched RTL and the routed netlist with the ID of revision 2.

Hand-off
--------

``make eco1-handoff eco1-handoff-compare`` made and compared the views of
1.1 as for 1.0.1. The port files agree with the block's own constraints
within 0.1 ps at every port and are never easier. The models miss the 15 ps
tolerance at 84 port checks, all on the harder side, as 1.0.1's did at 85:
west input hold up to 45.1 ps, east output setup up to 15.3 ps and 16.5 ps
under the heavier load, at the slow corner, and smp_valid hold 21.8 ps at the
fast one. That stays a listed miss under the pending row ``handoff:models``.

Checks seen failing
-------------------

* ``make eco1-frozen-check`` on a copy of the frozen table with one removed
  gate left out: ``eco: signoff/demod_eco1_frozen.toml is not current (make
  eco1-frozen)``, exit 1.
* The reset check on the patched RTL with revision 1's ID expected (before
  the ECO's checks passed ``+id=48420002``): ``RESET FAIL ID read 48420002,
  expected 48420001``, on the RTL and on the routed netlist.
* The testbench patch on 1.0's RTL (the specification, Revisions).

Not checked
-----------

* The functional match of the patch rests on random patterns, and the
  sign-off's equivalence check is what proves it. A change that the patterns
  miss would be left out of the patch and fail that check.
* The 37 removed gates are listed by name in the configuration's frozen
  exceptions, which ``make eco1-frozen-check`` holds to the layout stage's
  log. They were not looked at one by one.
