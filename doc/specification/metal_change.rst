Release 2.0.1: metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0.1 adds revision 3, the statistics interrupt (section Revisions),
to release 2.0 with wires and vias alone. It starts from 2.0's routed
database, which main rebuilds byte for byte, and keeps every cell, its place
and orientation, the fill, the clock trees, the scan chains, the pins and the
outline. The new logic is built from spare cells of three clusters next to
the register file, and only the nets whose pins change are routed again.

The RTL and testbench change is a patch in ``eco/`` that make applies to a
copy of 2.0's rtl/ and tb/, as release 1.1's was. The copy is synthesized with
2.0's script, and the sign-off's equivalence check proves the changed layout
equal to that netlist. The netlist patch of release 1.1 is not used here: it
copies the new netlist's cones, which would add cells. The gates were chosen
by hand from 2.0's final netlist instead, and the edit list
``eco/eco2_edits.txt`` gives every pin that moves.

Logic
^^^^^

The change is two flops and 13 gates. In 2.0's netlist the register file's
interrupt and read logic is a sum of products, so the new terms join it at
the inputs that carry bit 6's term or a part of read data bit 7's OR.

=================== =========== ===============================================================
cell                function    output and what it computes
=================== =========== ===============================================================
``spare_9_2_flop0`` sdfrbp_1    irq_status[7], D from ``irq_status7_next``
``spare_7_3_flop0`` sdfrbp_1    irq_enable[7], D from ``irq_enable7_next``
``spare_7_3_nor0``  nor2        ``statistics_event``: NOT (NOT delay_result OR restart)
``spare_9_2_nand0`` nand2       ``irq_status7_clear_n``: NOT (IRQ_STATUS write AND write data 7)
``spare_9_2_aoi0``  a21oi       ``irq_status7_next_n``: NOT ((clear_n AND status 7) OR event)
``spare_9_2_inv0``  inv         ``irq_status7_next``
``spare_7_3_mux0``  mux2        ``irq_enable7_next``: IRQ_ENABLE write ? write data 7 : enable 7
``spare_7_2_inv0``  inv         ``irq_pending6``: enable 6 AND status 6, from bit 6's NAND
``spare_7_2_aoi0``  a21oi       ``irq_pending67_n``: NOT ((enable 7 AND status 7) OR pending 6),
                                in place of bit 6's NAND at the interrupt request's NAND4
``spare_7_3_buf0``  buf_4       ``read_irq_enable_select``: the read decode of 0x005, repeated
``spare_7_3_nand0`` nand2       ``read_irq_enable7_n``: NOT (enable 7 AND decode 0x005)
``spare_7_3_inv0``  inv         ``read_irq_enable7``
``spare_7_3_aoi0``  a21oi       ``read_irq7_n``: NOT ((status 7 AND decode 0x004) OR read_irq_enable7)
``spare_7_3_nand1`` nand2       ``read_data7_term_n``: NOT (``_001924_`` AND read_irq7_n)
``spare_7_3_inv1``  inv         ``read_data7_term``, in place of ``_001924_`` at read data
                                bit 7's NAND4 ``_053152_``
=================== =========== ===============================================================

Event. In 2.0's netlist the delay_status registers take their data through
a mux whose select is ``restart OR delay_result``, as expected, but synthesis
kept delay_result on a net of its own: ``_010123_``, the AND4 ``_061334_`` of
pilot_running and pilot_cycle = 38, with five loads. Its inverter
``rebuffer6900`` drives ``net6900`` (NOT delay_result, two loads), which the
event's NOR takes with ``net8001``, a leaf of u_sequencer.restart's buffer
tree in the register file's area. The event is therefore
``delay_result AND NOT restart``, as the RTL has it.

Flops. Both spare flops are core_clk sinks of the register file's region
and stay in their chains: clock, scan input and scan enable are unchanged.
Their Q nets are the chain links to the next flop, and the new functional
loads join those nets. D and RESET_B leave their tie cells, and RESET_B goes
to two leaves of the core reset's buffer tree that already reset register
file flops (``net16993`` and ``net8561``).

Interrupt request. Its next state is a NAND4 of three a22oi terms (bits 0 to
5) and bit 6's NAND2 output ``_021661_``. The inverter and the a21oi give
NOT (bit 6 term OR bit 7 term), which takes the NAND2's place at the NAND4.

Read data. Bit 7 of the holding register is loaded through a mux whose data
input is the OR of two NAND4 outputs. NAND4 ``_053152_`` takes at input D the
AND2 output ``_001924_``, and the new term replaces it with ``_001924_`` AND
NOT (status 7 AND decode 0x004 OR enable 7 AND decode 0x005). The term
therefore joins the data input of the load select, not the D pin of the
holding register, and the held read data stays still while the acknowledge
crosses to reg_clk. The decode of 0x004 is taken at ``_000994_``, the root of
its one fanout buffer, which has one load. The decode of 0x005,
``_001011_``, already drives eight loads, so one of them (``_053135_/A1``)
moves with the new NAND2 input onto the spare buf_4.

Revision. The ID's bit 0 moves from its tie-low (net ``_001454_``) to its
tie-high (net ``_009115_``), which lie 9 um apart. The tie-low keeps no load
and stays in the layout.

The existing nets that the change taps, with their loads in both layouts
(make eco2-tables), all within the Liberty fanout limit of 8:

.. include:: eco2_nets.rst

Spare tie nets are left out of this table. Each used gate's inputs leave
their ties, and the freed tie loads are dropped. Eleven tie nets of the three
clusters lose loads and are routed again, so that no old stub stays on a pin
that now has another net.

Estimate of the rerouted nets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The nets whose pins change are 39: the 13 new nets, 15 existing nets (the
13 in the table and the two flops' Q nets) and 11 tie nets. Routing them
again may move a neighbour or two, so we estimate 40 rerouted nets, and the
sign-off configuration of 2.0.1 holds the layout to twice that, 80. The
layout of run eco2-1 rerouted 40: the 39 and one neighbour (``_001934_``).

Layout
^^^^^^

``eco/eco2_layout.tcl`` reads 2.0's final database and makes the edits of
the edit list as pin moves. The spare cells, their ties and tie nets are
dont_touch, so dont_touch is lifted on each cell and net only while its pin
moves, and set back after. Nothing is added, removed, moved or resized, and
the script stops if a cell's master, place or orientation changed, if a
changed net has more than eight loads or not one driver. There is no sweep of
unloaded cells, no fill change, no legalization and no repair: the revision's
tie-low of bit 0 has no load after the change and must stay. The database is
saved after the edits, after the global route and at the end.

The wires of the 39 changed nets are removed and those nets alone are routed
again. Their global routes are held to Metal2 to Metal4. The read decode of
0x005 and the write data leaf that the change taps already run on Metal4 in
2.0, so Metal4 and Via3 change in any case, but Metal5 need not. The detailed
router, however, takes a net onto Metal5 where it finds room whatever layers
the global route gives, and five of the nets went there in a first run. A
lower top layer for the router makes it route every net that has Metal5
wire again. So ``eco/eco2_keepout.py`` covers the free Metal5 round the
change with obstructions for the length of the route: the area of every cell
on a changed net, 40 um wider on each side, less every Metal5 shape of 2.0
grown by 0.5 um. The growth is more than the clock nets' double spacing, so
no old wire breaks a rule against an obstruction. The obstructions are
deleted before the database is saved, and no changed net has Metal5.

The pictures show the change on run eco2-1's layout (make eco2-picture):
the whole block with its memories, where the changed nets are highlighted
and each used cluster is marked by a 30 um square, and the area of the
change, where the used spare cells are highlighted among the other cells.
A bar of 500 um at the core's lower edge in the first and of 50 um below
the change in the second gives the scale.

.. image:: ../eco2_change.png
   :width: 800
   :alt: the block with its memories and the changed nets of release 2.0.1

.. image:: ../eco2_change_area.png
   :width: 640
   :alt: the area of the change with the used spare cells and the new routes

Timing of the new paths
^^^^^^^^^^^^^^^^^^^^^^^

``make eco2-paths`` times the new paths at both corners in OpenROAD on the
hand-off's parasitics, as the sign-off times the block (run eco2-1, slack in
ns). The sign-off's own worst figures did not move: setup +0.760 ns and hold
+0.126 ns, as in 2.0.

=========================== ========== ========== ========== ==========
path                        slow setup slow hold  fast setup fast hold
=========================== ========== ========== ========== ==========
statistics event            +5.173     +1.551     +7.185     +0.559
irq_status[7] next state    +3.254     +0.990     +6.518     +0.340
irq_enable[7] next state    +2.773     +0.788     +6.318     +0.283
read data bit 7             +2.893     +1.479     +6.413     +0.513
interrupt request           +6.321     +1.122     +7.680     +0.386
reset, recovery and removal +5.399     +1.960     +7.202     +0.759
=========================== ========== ========== ========== ==========

No timing fix was needed, so no spare buffer or inverter pair went into a
path, and no antenna fix was needed either.

Layers that change
^^^^^^^^^^^^^^^^^^

The masks of the change come from a layer-by-layer comparison of 2.0's and
2.0.1's GDS (make mask-compare), which fails if any layer below Metal1, the
contacts included, differs.

.. include:: eco2_masks.rst

Spare cells after the change
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A cluster of which a cell is used is no longer whole. The floorplan check
takes the used cells from the edit list (SPARES_USED), and checks that each
has left its ties, reports the clusters that are no longer whole, and checks
the rest as before. Registers round a used cluster then reach the next whole
one, about one grid step further, so a layout with used spares is held to one
and a half times the reach, 225 um, and the check reports how many registers
lie beyond 150 um. On run eco2-1, 121 of the 124 clusters are whole, 76
registers lie between 150 and 225 um of a whole cluster, and the farthest
lies 198.4 um from one. Without the edit list the check fails on the used
cells and on those 76 registers, and with an unused spare added to the list
it fails on that cell::

  FAIL: spare_5_3_nand0 is listed as used but all its inputs are still tied

.. include:: ../eco2_clusters.rst
