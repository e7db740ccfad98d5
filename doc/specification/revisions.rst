Revisions
~~~~~~~~~

Revision 2: frame-start interrupt
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Firmware aligns alternative-frequency switching to frame starts, and with
revision 1 it has to poll FRAME_COUNT to find them. Revision 2 (release 1.1)
adds ``frame_start``, bit 6 of IRQ_STATUS and IRQ_ENABLE, and reads 0x0002 as
the ID's revision. The register file sets the bit in the cycle in which
FRAME_COUNT counts up, that is on ``frame_sent`` when no restart clears the
counters in the same cycle. It is sticky, cleared by writing 1, cleared by a
core reset, and kept when an event and a clearing write meet, as every other
bit is. Ports, carriers, latencies, the other registers and the resets are
unchanged. The interface document gives the register fields.

In release 1.1 the change was made as an ECO on the routed database of
release 1.0, so that the layout, the timing and the views of 1.0 were kept
wherever the change did not reach. The RTL and testbench change was a patch
that make applied to a copy, which was synthesized with 1.0's script, and a
netlist patch copied the cones of the registers whose next state moved into
1.0's database. From release 2.0 the change is part of the RTL and the
testbench themselves, and the layout is built again from synthesis. The
netlist patch, legalisation and frozen-table scripts stay in ``eco/`` for the
next metal-only change, and the release notes say how 1.1 is rebuilt from
its own commit.

We estimated the change's size from the RTL before it was laid out:

================================= ======= ===========================================
logic                             cells   from
================================= ======= ===========================================
irq_status[6], irq_enable[6]      2       two scan flops, reset by the core reset
their next state                  8       the event, the write decodes being shared
interrupt_request                 2       one more term into its OR
read data bits 0, 1 and 6         42      the ID bits and the two new read terms,
                                          about 14 gates a bit where the read OR
                                          tree is rebuilt
repair on the new nets            6       buffers and hold cells
total                             60
================================= ======= ===========================================

The ECO's sign-off configuration holds the layout to twice this estimate, at
most 120 added cells, and to no cell of 1.0 moved. Cells that the change
leaves without loads are removed, and are listed with the two new registers
as the exceptions of its frozen check.

How the netlist patch works
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Synthesis restructures logic far from the change, so the new netlist cannot be
compared with the old one gate by gate: on this change about 6,500 register
inputs came out with another structure but the same function. The patch
therefore compares functions. It simulates both netlists on 16,384 random
patterns given by name to every port and register output, a quarter of them
with ones 12.5% likely and a quarter 87.5% likely so that wide address
decodes are hit, and takes as changed every register, memory or port input
whose values moved, and every new register. On this change those are the
two new registers, interrupt_request and read data bits 0, 1 and 6.

Each changed input gets its cone from the new netlist. The copy stops at any
net whose values equal those of a net of 1.0's netlist whose driver is still
in the layout, and connects to that driver's output pin, which carries the same
function behind any buffer that the flow added. A net that is constant under
the patterns is never matched this way. Random patterns can take two different
functions as one, so the patched layout is proved equal to the new netlist by
the sign-off's equivalence check. The gates that lose their last load are
swept, with the antenna diodes on their nets. A new register takes the clock,
reset and scan enable of the register with the next lower index of the same
name, enters its scan chain just ahead of it, and moves to another leaf of the
same clock branch when its leaf already drives eight sinks.

Only the new cells are placed, with every cell of 1.0 locked, and only the
nets whose pins changed are routed again. The repair that follows may change
only the patch's cells and nets: 1.0's own paths keep their cells, sizes and
wires.

Tests of revision 2
^^^^^^^^^^^^^^^^^^^

The testbench change of revision 2 was written from the interface
document. In the existing cases FRAME_COUNT counts up only in mode A, so in
the workload run every case after mode A goes on with zero samples until its
next frame start. The frame lock holds to the next restart, so the schedule
carries on without a signal, and those carriers are checked against the port
rules but not against the model. This adds about 2.0 million core_clk cycles
to the workload run, and the bench takes 29 s in the sign-off against the
40 s advised.

At each frame start, in modes A to E, the bench checks the following.

* Before it, with frame_start enabled alone, IRQ_STATUS holds only acquired
  and frame_locked, and host_irq is low.
* host_irq is high when car_frame_start is presented. It rose within five
  reg_clk cycles of the cycle in which FRAME_COUNT counted up, 38 core_clk
  edges before the first edge that sees car_valid, with one core_clk cycle
  allowed either side.
* FRAME_COUNT has counted one up and IRQ_STATUS reads exactly 0x4C.
* A write of 0 leaves bit 6 set. With every enable but bit 6 (and the two
  lock bits) host_irq stays low.
* After the next restart bit 6 is still set, and a write of 1 clears it.

At the end of every case the other bits are cleared and IRQ_STATUS must read
0x40 or 0 exactly, as the bench expects. At the end of the workload run, with
bit 6 set and enabled, a core reset must drop host_irq within four reg_clk
cycles and clear IRQ_STATUS and IRQ_ENABLE. The ID must read 0x4842_0002, and
in host_order the unlisted bits of IRQ_ENABLE now read back with bit 6.

With the testbench change alone on release 1.0's RTL, four of the six runs
fail: on the ID (workload, core_reset, host_order), on IRQ_ENABLE bit 6
(host_order, reg_reset), and, with the ID check set back, on bit 6 at the
frame start (workload: ``IRQ_STATUS after the frame start: register 0x004 read
0x0000000c, expected 0x0000004c``). Three faults planted by hand in copies of
revision 2's RTL were caught: bit 6 set at every readout, bit 6 cleared by a
restart, and bit 6 always enabled into host_irq.

Not checked by the bench:

* An event and a write of 1 in the same core_clk cycle. The host cannot aim
  at a chosen core_clk cycle.
* Frame starts in the reg_reset, host_order, backpressure and pacing runs,
  which end before one. A core reset is checked to clear a set bit 6 only at
  the end of the workload run.
* The runs that are not in the bench (``+test=mode_a`` and the others) do not
  go on to a frame start, so only mode A checks one there.

Release 2.0: revision field on tie cells
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.0 keeps revision 2's function and changes only how the ID's
revision field is built. With the field a constant in the read mux,
synthesis folded its bits into the mux gates, so no metal-only change could
alter it. The register file now takes ID[15:0] from ``revision_code``, which
instantiates a tie-high and a tie-low cell for every bit and wires the bit to
the one its value needs. Synthesis keeps instantiated cells, the unused tie of
each bit included, and the flow places all 32 next to the read mux. A later
metal-only fix moves the wire of each bit it changes from one tie to the
other, which adds and moves no cell, and the ID then tells the fixed parts
from the base layers. The revision still reads 0x0002, and the testbench and
the sign-off's equivalence check show that the function is unchanged.

Revision 3: statistics interrupt
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Firmware chooses the time filter's tap sets from POWER_STAT, DOPPLER_STAT and
DELAY_STAT. STAT_COUNT counts up when POWER_STAT is loaded, but the CORDIC
loads DOPPLER_STAT and DELAY_STAT later in the same run (``doppler_result`` at
pilot_cycle 21, ``delay_result`` at pilot_cycle 38). Firmware that polls
STAT_COUNT can therefore read one run's POWER_STAT beside the previous run's
other two, and before revision 3 it had no point at which all three of one
run were known to be in place.

Revision 3 (release 2.0.1) adds ``statistics``, bit 7 of IRQ_STATUS and
IRQ_ENABLE, and reads 0x0003 as the ID's revision. The bit is set in the
core_clk cycle in which DELAY_STAT takes a CORDIC result, the last of the
three. The event is ``delay_result AND NOT restart``, as bit 6's is
``frame_sent AND NOT restart``: the delay_status registers are also loaded,
with 0, in the restart cycle, and that load must not set the bit. The bit
behaves as bits 0 to 6 do: it is cleared by writing 1, an event wins over a
clearing write in the same cycle, it resets to 0, and host_irq is high while
it is set and enabled. Nothing else changes. tracking_loops gives the event
to the register file as ``delay_loaded``.

Revision 3 was made as a metal-only change in release 2.0.1, with two spare
flops and 13 spare gates on 2.0's routed layout. Its gate list, rerouted
nets and changed layers are in the specification of commit b9d30b3, section
Release 2.0.1: metal-only change.

Revision 4: new base layers
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Revision 4 is the base of release 3.0, which is built from synthesis on new
base layers. It has exactly the register map of revision 3 and reads 0x0004
as the ID's revision, and nothing else changes that firmware can see. The
new revision lets firmware tell a 3.0 part from a 2.0.1 part, so that a
fault found only in 3.0 can get a workaround on 3.0 parts alone, and a later
metal-only fix on either base then steps from its own revision.

Revision 3's statistics interrupt is now part of rtl/ and tb/ themselves
(commit 0148093), and the ID's revision field is still built from tie cells
as in release 2.0, so a metal-only fix on 3.0 can move its bits. The top
testbench and the reset check read the ID as 0x4842_0004, and the register
port unit test expects the same.


Revision 5: mended mode C, timing loop and backoff
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Revision 5 keeps the register map of revision 4 and reads 0x0005 as the
ID's revision. It mends three faults of function that firmware could meet
on revision 4 parts. Mode C takes the standard's guard of 256 samples
(Ts = 960), the timing loop takes its error within half a turn of the slope
(Loop update), and D counts the backoff with the window steps, so the
estimates stay in one common reference through a backoff change (Common
reference). The block is built again from synthesis, and the ID's revision
field is still built from tie cells, with bit 0 now on its tie-high cell.
The top testbench, the reset check and the register port unit test read the
ID as 0x4842_0005.
