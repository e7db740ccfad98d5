Integration notes
=================

``demod`` is one flat hard block in IHP SG13G2. This note gives what the SoC
has to provide around it and what the block's own sign-off assumed. Ports,
registers and reset behaviour are in the interface document, and the
floorplan, pins and grid in the specification (Physical design).

Outline and layers
------------------

The outline is a rectangle of 2,180.64 by 1,368.36 um (run route-10). Signal pins are on Metal3 on the
west and east edges and on Metal2 on the north and south edges, each group on
the span given in the specification (Physical design, Pins). Inside the block
signals use Metal2 to Metal5 and nothing is drawn on TopMetal2, which is left
to the SoC. The block's GDS has its pins on datatype 16, as the flow writes
them.

Power
-----

VDD and VSS are the block's vertical TopMetal1 straps, 4 um wide at a 50.4 um
pitch, which run to the die edge on the north and south sides. The SoC joins
them from a TopMetal2 grid with TopVia2 arrays where its straps cross them.
The block has a single supply and no power switch.

The block's static IR drop was judged at feed points, not over the whole of
its TopMetal1 straps. We assumed an SoC TopMetal2 grid of horizontal strap
pairs, one pair every 100.8 um, with VDD 25.2 um above the block's south edge
and VSS 50.4 um above each VDD strap. Each block strap of a net is fed where
a SoC strap of the same net crosses it. ``make feed-points`` writes these
points from the routed layout into ``signoff/feed_points.toml``, which the
sign-off configuration includes. The specification's limit of 3% per rail
belongs to the block alone, from those points (design review, DR-12), so the
SoC grid must keep its own drop to the feed points out of that budget. A
coarser SoC grid than the one assumed needs the block's analysis to be run
again with its real crossings.

On run route-10 the workload drew 25.5 mW, and the worst static drop from
those feed points was 0.040% of the supply (0.49 mV) on either rail.

Clocks
------

core_clk and reg_clk are asynchronous to each other and enter at the south
end of the spine.

========= ============= ============= ===========================================
clock     func          shift         insertion delay, slow corner (route-10)
========= ============= ============= ===========================================
core_clk  8.695 ns      40 ns         1.513 to 1.960 ns, mean 1.631 ns
reg_clk   20 ns         40 ns         1.621 to 1.643 ns, mean 1.630 ns
========= ============= ============= ===========================================

The port budgets in ``constraints/func.sdc`` count from the mean clock
arrival at the block's registers: an input must arrive, and an output is
taken, within the budget after that arrival. The SoC therefore balances the
flops on its side of each port to the block's insertion delay above, not to
the block's clock pin. Inputs are driven by an ``sg13g2_buf_4`` and outputs
see 10 fF (register port) or 25 fF (east port).

Resets and scan
---------------

core_rst_n and reg_rst_n are asserted asynchronously and released inside the
block through a synchronizer of their own clock, so the SoC may release them
at any time. Each may be asserted alone.

Scan has eight chains between scan_in[7:0] and scan_out[7:0], shifted at
25 MHz with scan_en high and scan_mode high. Each chain has about 1,020 flops
and at most one lockup latch, where it passes from reg_clk to core_clk. Every
chain ends on a flop with a reset, so scan_out is known once both resets have
been asserted. In func, scan_mode and scan_en must be held low.

Hand-off
--------

``make handoff`` writes the views for the SoC into build/flow/handoff from
the final layout:

================== ===========================================================
file               contents
================== ===========================================================
demod.gds          the routed layout with the kit's cell and memory layouts
demod.lef          abstract, with every used layer blocked over the die
demod_slow.lib,    timing models at the slow and fast corners, each written
demod_fast.lib     in a session of its own
demod.v,           netlist, without and with supply connections
demod_power.v
demod.spef         parasitics from the kit's nominal extraction rules
demod.sdc          the functional constraints as the timer holds them
================== ===========================================================

The timing models are written from the functional constraints without the
input driver, so the driver of the SoC is counted once, at the top. They
leave out the exceptions that name internal pins, so they may be tighter
than the block. The layout has not passed the whole sign-off (the README
says what is open), so these views are for trial integration.
