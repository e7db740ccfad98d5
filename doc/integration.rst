Integration notes
=================

``demod`` is one flat hard block in IHP SG13G2 with eight single-port SRAM
macros and about 66,000 placed cells. It takes samples on its west edge,
sends carriers on its east edge, is set up through a register port on its
north edge, and has its clocks, resets and scan pins on the south edge. This
note gives what the SoC must provide around it and what the block's own
sign-off assumed. It describes release 3.0, which carries revision 4 of the
function (ID 0x4842_0004) and gates its clocks inside the block. Every
figure here comes from its routed layout, run route-22, or from that
layout's whole sign-off run signoff-19 where that is named. Where a table
compares, the layout of the base of release 3.0, run route-18, stands beside
it. The release notes keep the figures of releases 1.0 to 2.0.1. The
generated tables are written again from a new layout by the make target that
each names, and ``LAYOUT_RUN`` gives them the run's name.

Views
-----

``make handoff`` writes the views into ``build/flow/handoff`` from the final
layout. Every view of a corner is made on the parasitics and the libraries
with which the sign-off times that corner:

* The layout is extracted again from its DEF with the kit's extraction rules
  and the cut resistances of the technology LEF, as the sign-off extracts it.
  The sign-off times the slow corner with every capacitance 1.12 times the
  extracted one and the fast corner with 0.88 times it (the capacitance unit
  of its parasitics files), and the SPEF of each corner is the extracted one
  with that unit. Both files equal the sign-off's on the same
  layout byte for byte, apart from the date line (compared for release
  1.0.1, run signoff-8).
* The standard-cell Liberty files are the platform's, which the sign-off
  reads; they differ from the kit's copy in eleven cells by up to 15 ps.
* Each Liberty model is written in a session that loads its corner alone,
  because with both corners loaded the fast model took the slow
  clock-to-output.
* The port constraint files are written by OpenROAD, whose timer is the
  sign-off's (Port budgets).

==================== ==================== =============================================
file                 make target          contents
==================== ==================== =============================================
demod.gds            ``handoff``          the routed layout with the kit's cell and
                                          memory layouts, pins on datatype 16
demod.lef            ``handoff``          abstract with every used layer blocked over
                                          the die and antenna figures on every signal
                                          pin
demod_slow.lib       ``handoff``,         timing model at 1.08 V and 125 C
                     ``handoff-compare``
demod_fast.lib       ``handoff``,         timing model at 1.32 V and -40 C (memories
                     ``handoff-compare``  at -55 C)
demod.v              ``handoff``          netlist
demod_power.v        ``handoff``          netlist with supply connections
demod_slow.spef      ``handoff``          parasitics of the slow corner (capacitance
                                          1.12 times the extracted)
demod_fast.spef      ``handoff``          parasitics of the fast corner (0.88 times)
demod_func_slow.sdc  ``handoff``,         functional constraints on the ports, slow
                     ``handoff-compare``  corner
demod_func_fast.sdc  ``handoff``          the same at the fast corner
demod_shift_slow.sdc ``handoff``          scan shift constraints on the ports, slow
                                          corner
demod_shift_fast.sdc ``handoff``          the same at the fast corner
demod.sdc            ``handoff``          the block's own functional constraints as the
                                          timer holds them, with internal pins, for
                                          timing the block alone
antenna.csv          ``handoff``          gate and diffusion area of each signal pin
==================== ==================== =============================================

The views that main writes are those of release 3.0, run route-22 (final
DEF md5 85144bda...). The flow laid it out from a synthesis that infers
register clock gates, and run signoff-19 built it again byte for byte in a
clean clone of commit 4c76ead and signed it off. The views carry the same
files, made by the same commands and checks, as those of releases 2.0 and
2.0.1. The layout is new, but its outline, its pins and their order are
exactly those of 2.0.1, so the LEF of 3.0 can replace 2.0.1's in the SoC.
``make check-lef`` compares the two pin by pin, and on route-22 all 205
pins with their 461 shapes match (run signoff-19). The base, route-18, had
202 of its 205 pins elsewhere along their edges. The views of 2.0.1 are not
made by main. They are rebuilt from its commit b9d30b3, as the release
notes describe (Rebuilding a release).

Outline and pins
----------------

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
north and south edges. Inside the block signals use Metal2 to Metal5, and
nothing is drawn on TopMetal2, which is left to the SoC. The pins lie at
release 2.0.1's places (Views).

.. include:: integration_pins.rst

Power
-----

The block has one supply, VDD at 1.2 V nominal, and VSS, with no power
switch. Its pins are the vertical TopMetal1 straps, 4 um wide at a 50.4 um
pitch, which run to the die edge on the north and south sides. The SoC joins
them from a TopMetal2 grid with TopVia2 arrays where its straps cross them.

The static IR drop was judged at feed points, not over the whole of the
TopMetal1 straps. We assumed an SoC TopMetal2 grid of horizontal strap pairs,
one pair every 100.8 um, with VDD 25.2 um above the block's south edge and
VSS 50.4 um above each VDD strap. Each block strap is fed where an SoC strap
of the same net crosses it. ``make feed-points`` writes these points from
the routed layout into the sign-off configuration.

=============================== ==============================================
figure (run signoff-19)         value
=============================== ==============================================
power on the workload           18.97 mW
feed points                     602 VDD, 559 VSS
worst static drop, either rail  0.060% of the supply (0.72 mV, on VSS)
limit of the block alone        3% per rail, from the feed points
=============================== ==============================================

The drop is judged at the workload's average power. Over its stretch of
steady reception the block draws 23.99 mW (the specification, Clock gating
of release 3.0, Results), and the sign-off of that stretch gives a worst
drop of 0.061% (0.74 mV on VSS, at a core_clk tree buffer in the spine, run
signoff-19). The base drew 28.74 and 33.76 mW, with a worst drop of 0.043%
on both (run signoff-18).

The 3% belongs to the block alone (design review, DR-12), so the SoC grid
must keep its own drop to the feed points out of that budget. A coarser SoC
grid than the one assumed needs the block's analysis again with its real
crossings.

Clocks
------

core_clk (115 MHz, 8.695 ns) and reg_clk (50 MHz, 20 ns) are asynchronous to
each other and enter at the south end of the spine. Every crossing between
them ends on a two-flop synchronizer or on a register whose source is held
stable for the whole handshake, so the SoC needs no relation between the
two. In scan shift both run at 25 MHz from one source, in phase.

Each clock pin drives one sg13g2_buf_16, placed within 10 um of the pin, and
the whole tree hangs on that buffer. The SoC's driver therefore sees a small
lumped load at each pin, which the timing models describe exactly (Timing
models). The pin loads at the slow corner, on the sign-off's parasitics:

========= ================== ================== ============================
pin       release 3.0 (run   base of 3.0 (run   releases 1.0 to 1.1
          signoff-19)        route-18)
========= ================== ================== ============================
core_clk  17.5 fF: 1.1 fF of 17.3 fF: 0.9 fF of 88.2 fF: 64 fF of wire (72 fF
          wire and the root  wire and the root  at the corner's scale) to the
          buffer's input     buffer's input     root buffer near the tree's
                                                centre, and its input
reg_clk   17.4 fF: 1.1 fF of 17.3 fF: 0.9 fF of 2.7 fF: a delay cell's input
          wire and the root  wire and the root  and 1.2 fF of wire
          buffer's input     buffer's input
========= ================== ================== ============================

From release 3.0 the clocks are gated inside the block. Below the five unit
gates that the block already had, synthesis puts a register clock gate
(sg13g2_slgcp_1) in front of each group of eight or more flops that share a
load enable, 722 of them on route-22, and each of the eight memory wrappers
clocks its capture register through a gate of its own (the specification,
Clock gating of release 3.0). Nothing of this reaches the ports. Each clock
pin still drives its one root buffer, the gates are sinks of the tree that
hangs on it, and the pin loads above and the port budgets already count
them. The scan_en tree reaches the test enable of every gate as well as the
SCE pin of every flop, so every gate is open in shift, and in the capture
cycle each follows its functional enable. The SoC needs no gating signal of
its own. With the gates the block draws 34.0% less than the base on the
workload and 29.0% less in steady reception (Power).

The clock report of the routed layout (``make clock-report
CLOCK_STAGE=6_final``, run route-22) gives:

.. include:: integration_clocks.rst

Arrival is midway between the early and the late time, with 5% derates. The
memory clock pins hang on an earlier branch of core_clk so that they lead
their registers, and the lead is the mean register arrival less the
memory's own.

Port budgets
------------

The block's constraints give each port a budget outside the block, which
counts from the mean clock arrival at the block's registers. An input must
arrive within the budget after that arrival, and an output is taken within
the budget after it. The SoC therefore balances the flops on its side of
each port to the block's insertion delay, not to the block's clock pin.

================ ========= ============== ============== ======
ports            clock     func budget    shift budget   load
                           (max, min)     (max, min)
================ ========= ============== ============== ======
west (smp_*)     core_clk  3.5 ns, 0      10 ns, 0       10 fF
east (car_*)     core_clk  3.9 ns, 0      10 ns, 0       25 fF
north (host_*)   reg_clk   10 ns, 0       10 ns, 0       10 fF
south (scan_*)   core_clk  2.0 ns, 0      10 ns, 0       10 fF
resets           async     none           10 ns, 0 on
                                          each clock
================ ========= ============== ============== ======

The east outputs see 25 fF in func and 10 fF in shift. Inputs are driven by
an ``sg13g2_buf_4``, and the clock uncertainty is 0.26 ns for setup and
0.05 ns for hold. The min budget of 0 means that an
input must not change before the block's mean clock arrival.

The SoC reads the port constraints in ``demod_func_<corner>.sdc`` and
``demod_shift_<corner>.sdc``. They name ports and clocks only, and were read
on ``demod.v`` with no unmatched object. The block's own constraints count
each budget from the clock pin of one register, the reference register that
lies nearest the mean arrival when they are read. Because the SoC can't name
that register, the port files count from the clock port and add the
reference register's arrival at the corner as a fixed delay. Each corner
therefore has its own file, and the head of each names the reference
registers and the arrivals it used.

The files are written in OpenROAD, which times the block as the sign-off
does: the corner's parasitics and libraries, the mode's constraints as
committed, the driver of the port constraints on the clock ports too, and
clocks propagated. Its reference registers are the sign-off's, and the head
of each file names them with their arrivals (run route-22:
u_freq_wiener.spacing_mask[1] and, on reg_clk, the spare flop
spare_13_8_flop0 at the slow corner in func). The sign-off's timer takes the
late arrival at the reference register for every -max delay and the early
one for every -min delay, inputs and outputs alike, and credits no clock
path that the reference register shares with the register at the port.
The files do the same, so they are exact: ``make handoff-compare`` times
every port but the two clock ports in both modes at both corners, under the
port files and under the block's own constraints, and fails where a port
file gives more slack or leaves a timed port unconstrained. Every port
agrees within 0.1 ps, the files' resolution, and each value is rounded
towards the pessimistic side:

.. include:: integration_timing_ports.rst

The exceptions of each mode name ports and clocks only, and are written into
the files as they are.

Timed in the same way, release 1.0's files were up to 0.26 ns easier than
the block's own constraints in the setup of core_clk inputs, 0.09 ns in the
hold of core_clk outputs and 0.06 ns in the setup of reg_clk inputs, all at
the slow corner, and left the resets unconstrained in func; they were also
up to 0.44 ns harder elsewhere (run handoff-101, which gives every edge,
mode and corner). The causes, each removed in 1.0.1:

* The arrivals were taken in the session that wrote the timing models, whose
  constraints leave out the input driver. Without the driver on core_clk
  the reference register's late arrival was 1.465 ns at the slow corner,
  against 1.639 ns in the block's own constraints on the same parasitics.
* That session was the router's, whose timer picks another reference
  register than the sign-off's, and times an output delay with the early
  arrival at the reference register and the credit of a shared clock path
  (0.04 ns on core_clk and 0.15 ns on reg_clk at the slow corner), where the
  sign-off's takes the late arrival and no credit.
* The files took the early arrival for the setup of outputs and the late one
  for their hold, the reverse of the sign-off's timer.
* Every view came from the router's extraction at nominal capacitance. The
  sign-off times the slow corner with 12% more and the fast one with 12%
  less, on an extraction that differs from the router's by 3% in total and
  by up to half of a net's capacitance. At smp_valid this alone took 0.17 ns
  of setup slack at the slow corner.
* The exceptions were kept inside the block as comments, so the resets had
  no bound in the func files.

The six exceptions of func are in the func files as in the block's own
constraints:

* core_rst_n and reg_rst_n reach only the clear pins of the reset
  synchronizers. The path from them to the clocked checks is bounded to one
  core_clk period without clock latency, and their hold is not checked. The
  bound names the clocks as its end, so the synchronizers' scan-mode
  multiplexer inputs, which scan_mode = 0 leaves unselected, are not
  endpoints of it.
* Paths between core_clk and reg_clk are bounded to one core_clk period
  without clock latency in either direction, and their hold is not checked.
  scan_in[3] and scan_in[4] are among them in func: their chains start on
  reg_clk flops, and their budget counts from core_clk.

Timing models
-------------

The models hold the port checks and clock-to-output arcs of func (scan_mode
and scan_en low) and no internal paths. They are written by the router's
timer from the corner's parasitics and the sign-off's libraries, without the
input driver, which the model would otherwise count into every arc. Their
setup and hold checks carry the block's 5% derates already, and the
clock-to-output arcs are nominal. The SoC should therefore give the demod
instance a cell delay derate of 0.95 early and 1.05 late, as the block has,
and no check derate.

core_rst_n, reg_rst_n, scan_in[3] and scan_in[4] are bounded in the block
only by a set_max_delay without clock latency (Port budgets). A model
written with propagated clocks gives such a pin setup or recovery arcs from
which the internal clock latency is taken off, and was 0.61 to 0.63 ns
easier than the block at the fast corner and 1.47 to 1.50 ns at the slow
one (run handoff-101). The hand-off therefore finds these pins from the
timer's paths (every path from them ends under such a bound), writes a
second model with ideal clocks, and gives these four pins that model's setup
and recovery arcs; their hold and removal arcs stay the propagated model's.
Under the port files' bounds they are then 0.2 to 8.6 ps harder than the
block. Timed against the clock instead, without the bound, they are harder
by the insertion delay.

``make handoff-compare`` reads each model into a wrapper and times every
port but the clock ports in OpenROAD under the func port file of its
corner, against the flat block with the corner's SPEF under the same file:
once with the port constraints' driver and loads, and once with a 0.5 ns
slew on every data input and a 0.1 pF load on every output, both inside the
models' tables (slews to 2.5 ns, loads to 0.6 pF). It fails where the two
differ by more than 15 ps. On run route-22 the models met that at every
port and both corners, within 8.6 ps, and on run route-25 within 5.9 ps.
The reset bound ends at the clocked checks (Port budgets), because without
that the flat block also ended it at the unselected scan-mode inputs of the
reset synchronizers' multiplexers, which a Liberty model cannot carry. On
run route-23 that left reg_rst_n 81.2 ps easier in the slow model than in
the block. The table is route-25's:

.. include:: integration_timing_models.rst

Two settings of the model sessions bring them there (``flow/handoff.tcl``):

* Each input of a gate is timed alone. The router's timer, which writes the
  models, took a gate's inputs that carry one signal as switching together
  and lowered the early delay. On route-17 the shortest path from
  smp_valid, into ``u_sample_frontend.port_q[11]``, passed one
  sg13g2_a22oi_1 whose inputs A1 and B2 both carry smp_valid, and that took
  30.6 ps off the arc (0.113 ns against the sign-off timer's 0.142 ns), so
  smp_valid's hold was 31.9 ps harder in the slow model than in the block.
  The setting moves hold arcs only, each toward the block, and smp_valid's
  hold is now at most 1.1 ps harder (3.1 ps on route-18).
* The ideal-clock model, from which the four bounded pins take their setup
  and recovery arcs, has clocks with the sharpest slew that the tree gives
  the registers that those pins reach (core_clk 0.0534 ns and reg_clk
  0.0264 ns at the slow corner on route-22). On route-17, with a clock edge
  of no slew, their setup came out 8 to 10 ps longer, and scan_in[4], one of
  the four then as now, was 15.4 ps harder than the block, against 8.1 ps
  with the setting. The worst of the four is now scan_in[4] again, 8.6 ps
  harder (scan_in[3], 5.1 ps, on route-18).

The core_clk offset of releases 1.0 to 1.1, where every core_clk port saw
the model's clock 7 to 15 ps later than the flat block's, is gone too. It came
from the 64 fF of resistive wire between the core_clk pin and its root
buffer, which a Liberty model can only show as a lumped pin (run
handoff-101), and the root buffer now sits at the pin. The views of release
2.0.1 met the same tolerance, within 8.1 ps (run eco2-1).

Resets
------

core_rst_n resets the core_clk domain, which holds every register, and
reg_rst_n resets the register port on reg_clk. Each is asserted
asynchronously and released inside the block after two edges of its own
clock, so the SoC may release it at any time. The two may be asserted in any
order and for any time.

================ ============================================================
reset alone      effect
================ ============================================================
core_rst_n       smp_ready and car_valid fall at once and stay low until the
                 block is enabled again. Every register returns to its reset
                 value, so the block is idle, and the coefficient memories
                 keep their contents. host_irq falls within four reg_clk
                 cycles. An access that the core had not finished is held and
                 made after the reset, and one it had finished is
                 acknowledged as usual.
reg_rst_n        host_ack and host_irq fall at once and host_req is ignored.
                 Processing goes on and no register changes. An access cut
                 off by the reset may or may not take effect, but never with
                 another address or other data.
================ ============================================================

An access in the first reg_clk cycle after either reset ends is served
normally. The host should hold host_req low when reg_rst_n is released,
because a request that is high in the first cycle is taken as a new one.
The interface document gives the details (Resets).

Interrupts
----------

host_irq is a level output on reg_clk, active high, and is reset by
reg_rst_n. It is high while any ``IRQ_STATUS`` bit is set whose
``IRQ_ENABLE`` bit is set, and follows a change of either register within
five reg_clk cycles. The bits are sticky and are cleared by writing 1.

============ ====================================================
bit          event
============ ====================================================
overrun      the rest of a symbol was dropped at the east port
idle         a flush has ended and the block is idle
acquired     the correlator found the symbol timing
frame_locked the frame position was found
coef_error   COEF_DATA was accessed while the block was not idle
rate_error   samples came faster than the schedule can follow
frame_start  FRAME_COUNT counted up (release 1.1 on)
statistics   DELAY_STAT took its result (release 2.0.1 on)
============ ====================================================

frame_start is bit 6 and comes with release 1.1 (ID revision 0x0002, which
release 2.0 keeps). It is
set when the readout of a symbol with l = 0 starts, 37 core_clk cycles before
car_frame_start, so firmware that aligns alternative-frequency switching to
frame starts can wait for it instead of polling FRAME_COUNT.

statistics is bit 7 and comes with release 2.0.1 (ID revision 0x0003), and
release 3.0 (revision 0x0004) keeps it. It is set when the last of a run's
three statistics is in place, so firmware reads POWER_STAT, DOPPLER_STAT and
DELAY_STAT of one run after it.

Coefficient load
----------------

The twiddle memory and the tap memory, 512 words of 32 bits each, are not
cleared by either reset and power up unknown, so firmware loads both before
the block is first enabled. Each is loaded with one write of ``COEF_ADDR``
(bit 16 selects the memory) followed by 512 writes of ``COEF_DATA``. An
access takes about ten reg_clk cycles, so the two images take about 10,000
reg_clk cycles, or 0.2 ms at 50 MHz. COEF_DATA is refused unless the block
is idle (``STATUS.idle``).

At boot, after both resets:

1. Load the twiddle and tap memories for the mode.
2. Write ``MODE``, ``CLASS`` and the unit registers as needed.
3. Set ``CONTROL.enable``.

A mode change is a flush and a restart:

1. Clear ``CONTROL.enable`` and wait for ``IRQ_STATUS.idle`` (or
   ``STATUS.idle``). The symbol in flight is first read out, which waits for
   car_ready as usual.
2. Write ``MODE``, load both memories for the new mode, and write ``CLASS``
   and the unit registers as needed.
3. Set ``CONTROL.enable``.

No carrier of one mode is sent after the first carrier of the next, and
``DISCARD_COUNT`` gives the symbols that the flush dropped.

Scan
----

The block has eight chains from scan_in[7:0] to scan_out[7:0]. Every flop
is a mux-scan flop with SCE on scan_en, the 124 spare flops included, and
each chain ends on a flop with a reset, so scan_out is known once both
resets have been asserted. scan_en also drives the test enable of all 735
clock gates, which are in no chain. The chains and the scan_en tree of run
route-22 (``make integration-tables``) are:

.. include:: integration_scan.rst

The shift procedure is:

1. Hold scan_mode high for the whole test. The resets then come straight
   from their pins, so core_rst_n and reg_rst_n are held high while
   shifting.
2. Set scan_en high, which also opens every clock gate, and clock core_clk
   and reg_clk together from one source, in phase, at 25 MHz. A load takes
   as many cycles as the longest chain (1,065).
3. Set scan_en low for the capture cycles, then high again to unload.

In func, scan_mode and scan_en must be held low. In shift, scan_en is timed
like the resets: it carries a budget of 10 ns on both clocks, counted from
the mean clock arrival, so the tester may change it up to 10 ns after a
shift or capture edge at the block's registers and not before that edge.
Its tree is planned by location, and delay cells at its root make its
shortest insertion at the fast corner clear the latest register clock
arrival, the scan-enable hold (30 ps) and the 50 ps hold uncertainty with
margin (the specification, Scan enable):

========================================== =============== =============== =============
scan_en tree                               release 3.0     base of 3.0     release 1.0
                                           (route-22)      (route-18)
========================================== =============== =============== =============
built by                                   the flow, by    the flow, by    placement
                                           location,       location,       repair
                                           before repair   before repair
sinks                                      9,255           8,515
levels, port to sink                       14              13              22
insertion, slow corner                     3.52 to 7.04 ns 2.98 to 5.00 ns 1.2 to 7.5 ns
insertion, fast corner                     1.45 to 3.03 ns 1.23 to 2.32 ns
worst slew at a sink, slow corner          0.73 ns         0.53 ns         1.42 ns
latest register clock arrival, fast corner 1.04 ns         0.98 ns
shortest insertion less that arrival, fast 0.41 ns         0.25 ns
worst scan_en hold slack, shift, fast      +1.256 ns       +1.094 ns       not timed
========================================== =============== =============== =============

The sinks, insertion and slack figures are from ``make capture-hold``, with
the sign-off's parasitics, and the levels and slew from the table above. Of
the 740 sinks that route-22 adds, 730 are the new clock gates and ten are
flops. On route-22 the routed tree's 0.41 ns clears the scan-enable hold and
the hold uncertainty by 0.33 ns, more than the 0.2 ns margin that the flow
plans with on placement parasitics, where the tree had 0.51 ns (the
specification, Scan enable). On route-18 it cleared them by only 0.17 ns.
The 14 levels are four levels of groups of at most seven, the port buffer,
four delay cells and repeaters on the long upper branches, which keep every
net under the 600 um wire limit.

In the capture cycle both clocks pulse together, so the paths between them
are timed in shift. ``make capture-hold`` on route-22 (run signoff-19) gives
their hold at the fast corner: +0.240 ns from core_clk to reg_clk and +0.126
ns from reg_clk to core_clk (+0.508 and +0.536 ns at the slow corner),
against +0.135 ns within core_clk and +0.159 ns within reg_clk. On route-18
the figures were +0.405 and +0.149 ns across the clocks at the fast corner.
reg_clk now ends close to core_clk. By the clock report its mean arrival is
0.017 ns before core_clk's at the slow corner and 0.029 ns before it at the
fast one, where route-18 had it 0.28 ns and 0.057 ns after. The sign-off's
own arrivals, taken at the reference registers of Port budgets, put reg_clk
at 1.990 ns and core_clk at 1.981 ns at the slow corner in func (run
signoff-19).

The Liberty models are written in func and hold no shift paths. The SoC
times scan shift flat, with ``demod.v`` and ``demod_<corner>.spef`` under
``demod_shift_<corner>.sdc`` merged into its own test constraints. Hold is
repaired to 0.1 ns at the ports (the sign-off finds +0.147 ns at worst on
route-22, at host_wdata[19] at the fast corner, run signoff-19), so the SoC
must not bring any input earlier than its budget allows.

Spare cells
-----------

The layout carries 124 clusters of spare cells for fixes in the metal and
via masks alone. Each holds 2 nand2, 2 nor2, 2 inv, mux2, xor2, a21oi,
o21ai, buf_4 and an sg13g2_sdfrbp_1, with two tie-high and two tie-low cells
of its own that drive at most seven inputs each. Every standard-cell
register lies within 150 um (Manhattan) of every cell of a whole cluster.
Gate outputs are open. The spare flop is clocked by its region's tree, sits
in the nearest chain, and has its data tied low and its reset tied high, so
a fix that uses it rewires only its data, output and reset. The picture
marks each cluster on the routed layout of run route-22:

.. image:: spares.png
   :width: 560
   :alt: routed layout with each spare cluster marked by a square

.. include:: integration_spares.rst

The ID register's revision field (bits 15:0) is wired to one of two tie
cells for each bit, both in the layout beside the register file's read mux,
so that a metal-only fix can also move the revision, which firmware reads
to tell the fixed parts (the interface document, ID).

Release 2.0.1 made revision 3 in this way, with two flops and 13 gates of
clusters spare_9_2, spare_7_3 and spare_7_2, and its masks differ from
2.0's in Metal2 to Metal4 and Via1 to Via3 alone. Its integration notes,
with its views and the clusters it used, are in commit b9d30b3.

Antennas
--------

Every signal pin of the abstract carries the antenna figures of its net
inside the block: ``ANTENNAGATEAREA`` on inputs and ``ANTENNADIFFAREA`` on
outputs, beside the partial metal areas that the layout tool writes. We gave
figures rather than a diode on each input, because they leave the routed
layout as it was signed off, while 92 new diodes would have needed the
layout repaired, routed and signed off again.

The layout tool's abstract already had both figures on every pin. ``make
handoff`` sums each pin's figures again in the layout session, from the
kit's LEF antenna data of every cell and memory pin that the pin's net
reaches, with any ``sg13g2_antennanp`` diode on it. It fails where a figure
disagrees with the abstract's by more than 0.5% or where an input reaches no
gate, and writes any figure that the abstract lacks. OpenROAD then reads the
LEF back, and every signal pin must carry its figure.

Two port nets of run route-22 have a diode, car_ready and scan_in[4], whose
inputs then carry 2.02 um2 of diffusion area beside their gate area. The
other inputs carry no diffusion area. The SoC must keep the wire that it
joins to an input within the antenna ratio of the gate area given, or
protect that wire itself.

.. include:: integration_antenna.rst

Not checked
-----------

* Antennas at the SoC. The block's figures were checked against its own
  layout, not in an SoC antenna run. The partial metal areas and maximum
  ratios that the layout tool writes were not checked on their own.
* IR drop at the SoC. The drop was judged from assumed feed points, with no
  SoC grid, no drop of that grid to the feed points and no dynamic drop.
* Timing at the SoC. The models and port files were compared with the flat
  block at every port, at the slow and fast corners, not at the typical
  one, and the models at one slower slew and one heavier load besides the
  port constraints' own. The crossings and resets are timed inside the
  block only.
* Scan at the SoC. Shift and the capture cycle were timed in the block's
  sign-off, not with the SoC's scan routing or the tester's timing.
* A metal-only fix on route-22. The reach of its clusters was measured,
  but no fix has been made on this layout. Release 2.0.1's fix used three
  clusters of route-17.
* LVS and DRC of the SoC with the block's GDS, and crosstalk on the SoC
  wires that pass over the block, which has TopMetal2 free.
