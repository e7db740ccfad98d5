grid-1: Metal5 straps and rail vias
===================================

The first power grid put horizontal Metal5 straps (2.2 um, 50.4 um pitch)
between two cell rows and joined the Metal1 rails straight to TopMetal1. It
ran on a development netlist with the block's real ports and eight memories
(not committed), at commit 909425f of the flow.

The grid builder stopped on unconnected rails::

  [WARNING PDN-0178] Remaining channel (0.0000, 215.2400) - (1788.9600, 230.8000) on Metal1 for nets: VDD
  [WARNING PDN-0178] Remaining channel (0.0000, 241.7000) - (1788.9600, 257.2600) on Metal1 for nets: VSS
  [ERROR PDN-0179] Unable to repair all channels.

Every channel was centred on a Metal5 strap and covered the rails of the
strap's own net on either side of it, across the whole die. The same run
without the Metal5 straps gave no channel, and halving the strap width moved
nothing, so the straps' presence, not their spacing, kept the via stacks
from those rails. Moving the straps to sit between rails (offset 12.13 um,
pitch 52.92 um) left the same channels.

The fix lays each Metal5 strap exactly over a rail of its own net and adds a
Metal1 to Metal5 connection, so those rails take vias along the strap. With a
pitch of 14 rows, straps of the two nets alternate every seven rows.

======================== ================== ==================
figure                   before             after
======================== ================== ==================
Metal5 strap position    between two rails  on a rail
channels left            59                 0
check_power_grid VDD     not reached        connected
check_power_grid VSS     not reached        connected
======================== ================== ==================

Static IR drop was not analysed.
