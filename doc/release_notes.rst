Harperbrook-DEMOD release notes
===============================

``demod``, the DRM OFDM demodulator block in IHP SG13G2, has been released
six times. Releases 1.0 and 1.0.1 share the routed layout of run route-12,
and 1.0.1 corrects only the views that the SoC takes. Release 1.1 adds the
frame-start interrupt of revision 2 as an ECO on that same layout. Release
2.0 builds 1.1's function again from synthesis, as the base layers of the
SoC's next tape-out, and release 2.0.1 adds revision 3 to 2.0 in metal
alone. Release 3.0 is revision 4 on new base layers, 2.0.1's function with
register clock gating. Each release is a commit, and each is signed off by
a release run that makes ``make release`` from a fresh clone of that
commit.

======= ======= =========== =================================================
release commit  release run verdict
======= ======= =========== =================================================
1.0     15b5496 signoff-6   SIGNOFF PASS demod, 31 passed
1.0.1   a8e1737 signoff-8   SIGNOFF PASS demod, 31 passed
1.1     c517bdb signoff-10  SIGNOFF PASS demod and demod_eco1, 31 passed each
2.0     1f5b4e6 signoff-14  SIGNOFF PASS demod, 31 passed
2.0.1   b9d30b3 signoff-16  SIGNOFF PASS demod and demod_eco2, 31 passed each
3.0     966696b signoff-20  SIGNOFF PASS demod and demod_steady, 31 passed each
======= ======= =========== =================================================

Release 1.0
-----------

Release 1.0 is commit 15b5496, which records the closing sign-off run
signoff-5 of route-12. It is the first release of the block, and contains
the reference model with its DRM test-signal generator, the RTL of every
unit at full size with WORD_WIDTH 16, unit tests of every unit against the
model, the self-checking top-level testbench with six runs, the
constraints of the functional and scan-shift modes, and the flow from
synthesis through scan, clock trees, routing and repair on the routed layout
to the GDS. ``make handoff`` writes the views for the SoC (GDS, LEF with
antenna figures, Liberty at both corners, netlists, SPEF and the port
constraints of both modes).

The release run signoff-6 made ``make release`` in a fresh clone of
15b5496 with an empty HOME. It built the layout from synthesis to GDS, whose
final DEF is byte for byte that of route-12 and signoff-5, wrote the views,
ran the whole sign-off with the release bars against the recorded figures,
and then ran the project's own checks. Verdict::

  SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, levels

The record check passed 16 of 16 items. Every figure of the report equals
signoff-5's apart from the bench's simulation time (25.9 s against 28.8 s),
so the figures of signoff-5 stand for the release. Every own check passed:
the reset check on the RTL and the placed netlist, the latency table, the
shift through the eight chains of the placed and routed layouts, the
floorplan check and the pipeline stage slacks.

======================= ===================================================
figure (run signoff-5)  value
======================= ===================================================
setup slack             +0.798 ns (func, slow corner)
hold slack              +0.101 ns in func and in shift (fast corner),
                        +0.399 ns at the slow corner
power                   26.1 mW on the workload
static IR drop          0.036%, from the feed points of the assumed SoC grid
synthesized cells       59,509 (56,924 without buffers and ties)
placed cells            70,493 (1,109,656 um2 of cells)
die area                2,983,901 um2 (goal at most 2,984,000 um2)
DRC, LVS, routing       no marker, LVS 12 of 12, no router violation
testbench               6 of 6 runs
coverage                99.66% of lines, 98.96% of branches
mutants                 28 of 30 over all modules, 17 of 20 in control logic
======================= ===================================================

Until the work on 1.0.1 began, the commits after 15b5496 changed documents
and run records, apart from 71856f3. That one moved the floorplan check onto
the shared chain walk and dropped two unused settings, and the layout
rebuilt after it is still route-12's byte for byte, with the same result of
the check.

Nothing stayed open under the sign-off, because the pending list was empty.
These weaknesses were known at release:

* Five mutants survive the sign-off's draw. Four change nothing at the
  ports in functional operation. The fifth holds all five clock gates open
  and is caught only by the register port unit test, which the sign-off's
  score does not count (the specification, Verification, Mutant survivors).
* The IR drop is judged at the feed points of an assumed SoC TopMetal2 grid
  (the integration notes, Power). A coarser SoC grid needs the analysis
  again.
* The scan_en tree that repair builds has 22 levels, 1.2 to 7.5 ns of
  insertion and a worst slew of 1.42 ns at the slow corner. It meets every
  limit, but scan_en is held constant in both modes' constraints, so its
  changes are not timed (the integration notes, Scan).
* ``make handoff-compare`` timed only a few ports of each edge, and
  ``make release`` of this commit does not run it. On route-12 the models
  differed from the flat block by 6 to 12 ps on every core_clk port, in one
  direction, with the cause not traced. The port constraint files promised
  up to 0.17 ns more setup slack at some ports than the block's own
  constraints. Run handoff-101 later timed 1.0's files at every port and
  found them up to 0.26 ns easier, which release 1.0.1 corrects.
* Modes B and D no longer start from reset in any testbench run, since the
  mode runs moved into the workload to cut the bench time (the
  specification, Verification).

Release 1.0.1
-------------

Release 1.0.1 is commit a8e1737. It keeps the RTL, the constraints and the
layout of 1.0, and its final DEF is route-12's byte for byte. It corrects
the views that the SoC takes, so that none is easier than the block beyond
the models' tolerance (the integration notes, Views, Port budgets and Timing
models):

* The SPEF is handed off for each corner, extracted and scaled as the
  sign-off extracts and scales that corner. Both files equal the sign-off's
  parasitics byte for byte apart from the date line. Release 1.0 handed off
  one nominal SPEF from the router's extraction.
* The port constraint files are written with the sign-off's timer, its
  reference registers and arrivals, and the driver on the clock ports, and
  they carry the exceptions that name only ports and clocks. At every port
  but the clock ports, in both modes at both corners, their setup and hold
  slack equal the block's own within 0.1 ps and are never larger.
* The timing models are written on each corner's parasitics with the
  sign-off's libraries. The four inputs that the block bounds only by a
  set_max_delay without clock latency (core_rst_n, reg_rst_n, scan_in[2] and
  scan_in[3]) take their setup and recovery arcs from a second model
  written with ideal clocks.
* ``make handoff-compare`` times every port, the port files against the
  block's own constraints and the models against the flat block, also at a
  0.5 ns input slew and a 0.1 pF load. ``make signoff`` and ``make
  release`` now run it. It was seen failing on a port file with one budget
  eased by 1 ps (run handoff-101).

The release run signoff-8 made ``make release`` in a fresh clone of a8e1737
with an empty HOME, in 48 minutes. Verdict::

  SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, levels

The record check passed 16 of 16 items with the figures of signoff-5
(setup +0.798 ns, hold +0.101 ns, 26.1 mW, 0.036% IR drop, die 2,983,901
um2), and every own check passed. ``make handoff-compare`` passed on the port
files and failed on the models, so ``make release`` exited 1::

  compare: port files at most 0.1 ps pessimistic, never easier than the block's own constraints
  compare: models at most 45.1 ps from the flat block, tolerance 15 ps

An earlier release run, signoff-7 of commit 1a1f003, gave the same verdict,
but its models were 0.61 to 1.50 ns easier than the block at the four
inputs bounded without clock latency. Commit a8e1737 gave those pins the
ideal-clock arcs, and signoff-7 is superseded.

===================================== ============ ==============
hand-off compare                      signoff-7    signoff-8
                                      (1a1f003)    (a8e1737)
===================================== ============ ==============
port files easier than the block      never        never
models, most easier than the block    1,502.8 ps   12.2 ps
models, most harder than the block    45.1 ps      45.1 ps
models, port checks beyond 15 ps      99           85, all harder
===================================== ============ ==============

What stayed open in 1.0.1 is not a sign-off item. The first point stands in
the pending list as the project's own row ``handoff:models``, which the
sign-off command does not judge:

* The timing models miss the 15 ps tolerance at 85 port checks, always on
  the harder side (run signoff-8). The west inputs' hold is up to 45.1 ps
  harder at the slow corner, because the router's timer, which writes the
  models, times the smp_valid path differently from the sign-off's. East
  output setup is up to 15.4 ps harder at the slow corner, from the
  model's core_clk offset, and scan_in[2] setup up to 16.5 ps, from its
  ideal-clock arcs. The core_clk offset was traced to the 72 fF of wire
  between the core_clk pin and its root buffer, which a Liberty model can
  only see as a ramp into a lumped pin (run handoff-101). A root buffer at
  the pin needs a new layout.
* The views were not made at the typical corner, which the SoC is not
  given.
* The other weaknesses of 1.0 stand.

Release 1.1
-----------

Release 1.1 is commit c517bdb. It adds the frame_start interrupt of
revision 2, which lets firmware align alternative-frequency switching to
frame starts without polling FRAME_COUNT (the specification, Revisions, and
the interface document). Nothing else changes at the ports or in the
registers.

=========== ===== ==============================================================
register    bit   meaning in 1.1
=========== ===== ==============================================================
IRQ_STATUS  6     frame_start, set in the cycle in which FRAME_COUNT counts up,
                  sticky, cleared by writing 1 or by a core reset
IRQ_ENABLE  6     enables frame_start into host_irq
ID          15:0  revision 0x0002, so the ID reads 0x4842_0002
=========== ===== ==============================================================

The change is an ECO on the routed database of 1.0, so that the layout,
timing and views of 1.0 are kept wherever the change does not reach. The
commit keeps 1.0's RTL, testbench and flow as they were, and ``make gds``
still rebuilds 1.0. The RTL and testbench change is a pair of patches that
make applies to a copy. The copy is synthesized with 1.0's script, and a
netlist patch compares the new netlist with 1.0's by function, on 16,384
random patterns. It found the ten register inputs that the change reaches
and copied their cones, 51 gates and the two new scan flops, into 1.0's
database. The 37 gates that lost their last load were removed.

Only the new cells were placed, with every cell of 1.0 locked, and only the
nets whose pins changed were routed again. Repair was held to the patch's
cells and nets and added two fanout buffers. Both new flops entered scan
chain 2 just ahead of their siblings, so that chain now holds 1,050 flops.
Release 1.1 has its own sign-off configuration, ``demod_eco1``. It includes
the locked limits, freezes the ports, pins, pin order, outline, placement
and clock tree against 1.0's final layout with the removed gates and the new
registers as its exceptions, and adds goals of at most 120 added cells
(twice the specification's estimate of 60) and no cell of 1.0 moved.

================ ======= ==================
ECO figure       count   goal
================ ======= ==================
cells added      55      at most 120
cells removed    37
cells resized    0
cells moved      0       none
nets rerouted    243
================ ======= ==================

The counts are those of the frozen check in signoff-9 (run eco-1). The
first whole sign-off of 1.1, signoff-9, ran in the working folder on the
tree of commit 19d7295 and recorded the configuration's figures::

  SIGNOFF PASS demod_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

======================= ======================= =======================
figure                  1.0 (signoff-5)         1.1 (signoff-9)
======================= ======================= =======================
setup slack             +0.798 ns               +0.796 ns
hold slack              +0.101 ns               +0.101 ns
synthesized cells       59,509                  59,485
placed cells            70,493                  70,511 (run eco-1)
power                   26.1 mW                 26.4 mW
static IR drop          0.036%                  0.036%
mutants, all / control  28 of 30, 17 of 20      28 of 30, 17 of 20
======================= ======================= =======================

The power of 1.1 is taken on a workload run that now goes on with zero
samples to a frame start in every mode. The worst paths of 1.0 are
untouched, and setup moved by 2 ps in func (run eco-1).

The release run signoff-10 made ``make release`` in a fresh clone of
c517bdb with an empty HOME, in 90 minutes. It rebuilt 1.0 from synthesis to
GDS, with route-12's final DEF byte for byte (md5 a3b8f056...), then the
ECO on that database, with eco-1's final DEF byte for byte (md5
875b4b06...), and the views of both. It ran the whole sign-off of both
configurations with the release bars. Verdicts::

  SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS demod_eco1: 31 passed; not applicable: rebuilt, levels, faults

The record check passed 16 of 16 items for each configuration, and 1.0's
five faults were caught again. Every own check passed on both releases, with
the reset check reading revision 2's ID on 1.1, the latency of every mode
at 1.0's counts, the scan shift through every chain at its new length, and
every pipeline stage at 0.3 ns or more. ``make handoff-compare`` passed on
the port files of both releases and failed on their models at 85 and 84 port
checks, so ``make release`` exited 1 although both sign-offs passed.

A plain ``make signoff`` in a fresh clone of commit 81c4c70, run signoff-11,
rebuilt the same two layouts and gave SIGNOFF PASS for both configurations
with 30 passed each. The figures it recorded came out equal to the
committed ones.

Commit 17079b7 later tidied the ECO scripts, and the netlist patch and final
DEF they make are unchanged (md5 66743533... and 875b4b06...). After that
the change was folded into the RTL and testbench themselves, and the ECO's
rules, configuration and CI step left the main line. Release 1.1 can
therefore only be rebuilt from its own commit.

What stayed open in 1.1 is not a sign-off item:

* The timing models miss their 15 ps tolerance at 84 port checks, always on
  the harder side, up to 45.1 ps at west input hold (run eco-1). They are
  covered by the same pending row ``handoff:models`` as 1.0.1's.
* The testbench checks frame_start only in the workload run, where modes B
  to E go on with zero samples to a frame start. Those carriers are checked
  against the port rules but not against the model. The bench also cannot
  aim an event and a clearing write at the same core_clk cycle (the
  specification, Revisions, Tests of revision 2).
* The netlist patch finds the changed logic with random patterns, so the
  sign-off's equivalence check is the proof that it found all of it. The
  37 removed gates are held to the layout stage's log by name, but were not
  looked at one by one (run eco-1).
* The views were not made at the typical corner.

Release 2.0
-----------

Release 2.0 is commit 1f5b4e6. It keeps the function of 1.1 and its ports,
registers and latencies, and implements it again from synthesis in the same
outline, with the same memory rows, pins, grid, feed points and constraints
but scan_en's, so that a fix found after tape-out can be made in the metal
masks alone:

* The ECO patches of 1.1 are folded into the RTL and the testbench. The one
  RTL change is the revision field, ID[15:0], which now comes from a tie-high
  and a tie-low cell for every bit, so that a metal-only change can set any
  bit. The ID still reads 0x4842_0002 (the specification, Revisions).
* 124 clusters of spare cells, 1,984 cells in all, lie on a grid laid out
  from the frozen outline, with every standard-cell register within 150 um
  of a whole cluster. The spare flops are clocked and in the chains, with
  their data and reset tied (the specification, Physical design, Spare
  cells).
* core_clk and reg_clk each drive one root buffer beside the pin, so the
  pin's load is lumped and the timing models lost the core_clk offset of
  1.0 to 1.1.
* scan_en is no longer held by case analysis in shift. Its tree is planned
  by location before repair, with delay at its root for hold at the fast
  corner, and its transitions and the capture cycle are timed.
* The ECO rules of 1.1 left the main line. The netlist patch, legalisation
  and frozen-table scripts stay in ``eco/`` for the next metal-only change.

The RTL of 2.0 was frozen from commit 528614f, which adds the revision field
on tie cells to 1.1's function. After it an RTL change needed a reason from
a report, a review or a failing test, named in its commit, and was made as a
metal-only change with the spare cells wherever the layout was to be kept.
Revision 3 was made that way (commit 319072b, release 2.0.1).

The closing run signoff-13 made ``make signoff`` from a fresh clone of
commit 49e7025. Its final DEF is route-17's byte for byte (md5
c3b23d30...)::

  SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, record

======================= ======================= =======================
figure                  1.1 (signoff-9)         2.0 (signoff-13)
======================= ======================= =======================
setup slack             +0.796 ns               +0.760 ns
hold slack              +0.101 ns               +0.126 ns
synthesized cells       59,485                  59,640
placed cells            70,511                  71,150 and 1,984 spares
power                   26.4 mW                 28.0 mW
static IR drop          0.036%                  0.027%
mutants, all / control  28 of 30, 17 of 20      28 of 30, 17 of 20
======================= ======================= =======================

Run signoff-13 gives the causes of each move. Every own check passed, and
``make handoff-compare`` passed on the port files and failed on the models
at 3 port checks (84 in 1.1), so ``make signoff`` exited with an error.

The release run signoff-14 made ``make release`` in a fresh clone of
1f5b4e6 with an empty HOME. It rebuilt route-17 byte for byte, wrote the
views and ran the whole sign-off with the release bars against the figures
that signoff-13 recorded::

  SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, levels

The record check passed 16 of 16 items, and the six planted faults were
caught. Every own check passed, and ``make handoff-compare`` failed on the
models at the same 3 port checks as in signoff-13, so ``make release``
exited with an error.

What stays open in 2.0 is not a sign-off item:

* The timing models are beyond their 15 ps tolerance at smp_valid's hold
  (31.9 ps) and scan_in[4]'s setup (15.4 ps), both harder than the block, at
  the slow corner (pending row ``handoff:models``).
* No fix has been made with the spare cells yet.
* The views were not made at the typical corner.
* 2.0's RTL is not yet in the locked reference files, which hold 1.1's
  testbench and no RTL.

Release 2.0.1
-------------

Release 2.0.1 is commit b9d30b3, and the files that this section names are
those of that commit. It adds revision 3, the statistics interrupt, to
release 2.0 with wires and vias alone, on 2.0's routed layout route-17:

* IRQ_STATUS and IRQ_ENABLE bit 7, ``statistics``, is set in the core_clk
  cycle in which DELAY_STAT takes its CORDIC result, the last of a run's
  three statistics, and not by its load with 0 at a restart. Firmware reads
  POWER_STAT, DOPPLER_STAT and DELAY_STAT of one run after it. The ID reads
  0x4842_0003 (the interface document, IRQ_STATUS and ID).
* The RTL and testbench change is a pair of patches on 2.0's rtl/ and tb/
  (``eco/eco2_rtl.patch`` and ``eco/eco2_tb.patch``), which make applies to
  a copy, as it did for 1.1.
* The layout is 2.0's final database with the 46 pin moves of
  ``eco/eco2_edits.txt``: two spare flops and 13 spare gates in clusters
  spare_9_2, spare_7_3 and spare_7_2, and the revision's bit 0 moved onto
  its tie-high. No cell was added, removed, moved or resized, 40 nets were
  routed again, and the masks that differ are Metal2, Metal3, Metal4, Via1,
  Via2 and Via3 (run eco2-1).
* Its sign-off configuration ``signoff/demod_eco2.toml`` has 2.0's limits,
  feed points, modes and crossings, a frozen table against 2.0's final DEF
  that keeps ports, pins, pin order, outline, base layers and clock trees,
  and goals of no cell added, removed, moved or resized and at most 80
  rerouted nets.
* Also in this release, for 2.0 as well: the timing models are written
  with each gate input timed alone and the ideal-clock model with the tree's
  sharpest edge, and are within 8.1 ps of the flat block at every port, so
  the pending row ``handoff:models`` is gone.

Run signoff-15 signed off 2.0.1's layout under its configuration and
recorded its figures::

  SIGNOFF PASS demod_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The release run signoff-16 made ``make release`` in a fresh clone of
b9d30b3 with an empty HOME. It rebuilt route-17 and eco2-1 byte for byte (final DEF
md5 c3b23d30... and 7e3800c0...), wrote both layouts' views and signed off
both configurations with the release bars against the recorded figures::

  SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS demod_eco2: 31 passed; not applicable: rebuilt, levels, faults

Both record checks passed 16 of 16 items. Every own check passed on both
layouts, the hand-off compare passed on both with the models within 8.1 ps,
and the mask compare found every layer below Metal1 the same, so ``make
release`` exited without an error, in 48 minutes.

================================ ================ ================
figure                           2.0 (signoff-13) 2.0.1 (signoff-15)
================================ ================ ================
setup slack                      +0.760 ns        +0.760 ns
hold slack                       +0.126 ns        +0.126 ns
hold in the capture cycle        +0.140 ns        +0.141 ns
(shift, fast corner)
new paths, worst slack           (none)           setup +2.773 ns,
                                                  hold +0.283 ns,
                                                  removal +0.759 ns
cells added, removed, moved,     (none)           0, 0, 0, 0
resized
spare cells used                 (none)           15
whole spare clusters, farthest   124, 142.6 um    121, 198.4 um
register from one
nets rerouted                    (none)           40
every pipeline stage             +0.782 ns        +0.782 ns
power on the workload (typ)      27.98 mW         30.60 mW
static IR drop                   0.027%           0.027%
line and branch coverage         99.66%, 99.04%   99.66%, 99.04%
mutants, all / control           28 of 30, 17/20  28 of 30, 17/20
timing models, worst difference  31.9 ps          8.1 ps
from the flat block
================================ ================ ================

The rows of capture hold, new paths, spare clusters and pipeline stages come
from the project's own checks and ``make capture-hold``, on route-17 for 2.0
and on run eco2-1 for 2.0.1. The timing models of 2.0 are those of its
release run signoff-14, and those of 2.0.1 those of eco2-1, written the new
way, which also brings route-17's models within 8.1 ps (run model-study).
The latencies of every mode are 2.0's, with mode C measured on both of
2.0.1's netlists. Power is that of the patched testbench's workload, which polls the
statistics and the interrupt; run signoff-15 gives the cause.

What stays open in 2.0.1 is not a sign-off item:

* The views were not made at the typical corner.
* A statistics event given in the wrong core_clk cycle by tracking_loops
  passes both the top bench and the register port unit test, and the
  missing NOT restart, the clear race and a bit set one cycle late are
  caught by the unit test only.
* Three of the 124 spare clusters are no longer whole, and 76 registers
  now lie between 150 and 225 um from a whole one.
* The Metal5 keep-out of the route leaves a ring round each old Metal5 wire
  in which a new wire could fit. None did on this layout, as the mask
  compare shows.
* In both layouts reg_clk ends 0.24 ns after core_clk at the slow corner,
  where the plan balances them within 0.1 ns. Hold in shift passes at both
  corners (the specification, Physical design, Clocks and scan).
* Five mutants survive the sign-off's draw, as in 1.0, and none lies in
  2.0.1's logic.
* The revision 3 patch is not in the locked reference files, which hold
  2.0's RTL and testbench.

The commits after b9d30b3 changed documents and run records, with two
exceptions from the review of 2.0.1. Commit be0cc30 corrected the
description of the Metal5 keep-out script, and commit 01c5c4f gave 2.0.1's
scripts one DEF and edit-list reader and the hand-off sessions one guarded
constraint read. After both, eco2-1's keep-out, final DEF (md5
7e3800c0...), hand-off views, tables and path slacks came out the same. CI
on a fresh clone of be0cc30 passed all 20 steps in 11 minutes, 2.0.1's
lint, unit tests and bench among them.

Commit 0148093 then folded revision 3 into rtl/ and tb/ as revision 4 (Base
of release 3.0 below), and 2.0.1's patches, edit list, sign-off
configuration, make targets and CI steps left the main line. Releases 2.0
and 2.0.1 can therefore only be rebuilt from their own commits. 2.0.1's
layout scripts stay in ``eco/`` as the start of the next metal-only change,
as 1.1's did, and no make rule calls them. The mask compare
(``scripts/mask_compare.py``) stays as the check of any later metal-only
change, and CI runs its test.

Release 3.0
-----------

Release 3.0 is new silicon on new base layers: release 2.0.1's function as
revision 4, built again from synthesis in the same outline with register
clock gating, and a third less power than its base. It is commit
966696b, which records the sign-off run signoff-19 of layout route-22.

For the SoC:

* The ports, the pins and their order, the outline and the LEF are those of
  release 2.0.1. ``make check-lef`` compares the hand-off LEF with 2.0.1's
  pin by pin, and the SoC can take 3.0's views in place of 2.0.1's.
* ID reads 0x4842_0004, revision 4, with the register map of revision 3
  and nothing else that firmware can see, so firmware can tell a 3.0 part
  from a 2.0.1 part (the interface document, ID).
* The block draws 18.97 mW over the testbench's whole workload and 23.99
  mW in steady mode C reception, against the base's 28.74 and 33.76 mW
  (the specification, Clock gating of release 3.0, Results).
* Every port budget, latency and timing model holds as in 2.0.1. The
  hand-off views are the GDS, the LEF, Liberty at both corners, the scan
  netlist, the SPEF and the port constraints of both modes
  (``make handoff``), and ``make handoff-compare`` keeps the models within
  8.6 ps of the flat block.

Inside the block, synthesis infers a clock gate for every enable of eight
or more flops (722 gates over 5,344 flops), a register access opens only
the gate of the unit that it reaches, each memory wrapper clocks its
capture register only after a read, and registers that seldom change got
load enables. The clock tree takes the gates as sub-roots, and reg_clk now
ends within 0.02 ns of core_clk at the slow corner. The base's own layout
had moved 202 of its 205 pins from 2.0.1's places, which 3.0 puts back.

Run signoff-19, ``make signoff`` in a clean clone of commit 4c76ead with an
empty HOME, rebuilt route-22 byte for byte (final DEF md5 85144bda...) and
gave::

  SIGNOFF PASS demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
  SIGNOFF PASS demod_steady: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The lock check had nothing to compare in a clone outside the folder of the
locked files, and ``signoff lock`` in the working folder passed. Its figures are recorded in ``runs/signoff.csv``, and every own check
passed (runs/signoff-19.rst).

The release run signoff-20 made ``make release`` in a fresh clone of
966696b with an empty HOME, beside the locked reference files. It rebuilt
route-22 byte for byte, signed off both configurations one after the other
with the release bars against signoff-19's record, and ran the own checks,
the hand-off compare and the capture hold, in 72 minutes without an error::

  SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS demod_steady: 31 passed; not applicable: frozen, rebuilt, levels

The lock and record checks passed, so signoff-19's figures stand for the
release (runs/signoff-20.rst).

Rebuilding a release
--------------------

A release is rebuilt from its own commit, as its release run was, in a fresh
clone with an empty HOME. Release 2.0, for example, is rebuilt with::

  git checkout 1f5b4e6 && make release

release 2.0.1 with::

  git checkout b9d30b3 && make release

and release 3.0 with::

  git checkout 966696b && make release

For 1.0 and 1.0.1 this builds route-12 from synthesis to GDS, and for 2.0
route-17, writes the views, runs the whole sign-off with the release bars
against the figures recorded in that commit, and runs the project's own
checks. For 1.1 it first rebuilds 1.0's layout and views in the same way,
then applies its ECO to that database and signs off both configurations.
2.0.1 builds route-17 and its views as 2.0 does, makes its connection edits
on that database, and signs off both configurations, with the own checks
and the hand-off compare of each and the mask compare of the two. The rebuilds of 1.1 and 2.0.1 need the ``patch``
program, which makes the patched copy. A rebuild matches its release when
the final DEF is byte for byte the release run's and the verdicts are the
same.

======= ======= ========================== ====================================
release commit  final DEF (md5)            verdict of the release run
======= ======= ========================== ====================================
1.0     15b5496 a3b8f056... (route-12)     demod, 31 passed
1.0.1   a8e1737 a3b8f056... (route-12)     demod, 31 passed
1.1     c517bdb a3b8f056... (route-12) and demod and demod_eco1, 31 passed each
                875b4b06... (eco-1)
2.0     1f5b4e6 c3b23d30... (route-17)     demod, 31 passed
2.0.1   b9d30b3 c3b23d30... (route-17) and demod and demod_eco2, 31 passed each
                7e3800c0... (eco2-1)
3.0     966696b 85144bda... (route-22)     demod and demod_steady, 31 passed
                                           each
======= ======= ========================== ====================================

Note that ``make release`` of 1.0.1, 1.1 and 2.0 exits with an error even
when every sign-off passes, because ``make handoff-compare`` fails on the
models as it did in signoff-8, signoff-10 and signoff-14. The release of
1.0 does not run the compare, and those of 2.0.1 and 3.0 exit without an
error.

The sign-off's lock check needs an equal copy in the checkout of every locked
reference file, so each rebuild must be run beside the locked reference
files of its own time. The commits of 1.0, 1.0.1 and 1.1 carry revision 1's
testbench (1.1 patches a copy), with which signoff-6, signoff-8 and
signoff-10 passed the lock check. Release 2.0 was signed off (signoff-14)
with locked files that held 1.1's testbench and no RTL, and release 2.0.1
(signoff-16) with locked files that held 2.0's RTL and testbench, and
release 3.0 (signoff-20) with locked files that held the testbench of its
base. Main's rtl/ and tb/ hold revision 4, which only release 3.0 carries.
