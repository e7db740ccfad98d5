signoff-8: release run of 1.0.1
===============================

``make release`` in a fresh clone of commit a8e1737, with an empty HOME and
the locked reference files beside it. Release 1.0.1 changes the hand-off
views of release 1.0 alone: the SPEF of each corner, the timing models and
the port constraint files. The run built the layout from synthesis to GDS,
whose final DEF is byte for byte route-12's (md5 a3b8f056...), wrote the
hand-off views (``make handoff``), ran the whole sign-off with the release
bars, the project's own checks, and ``make handoff-compare``. It took 48
minutes. It repeats the earlier release run signoff-7 of commit 1a1f003,
whose models were 0.61 to 1.50 ns easier than the block at the four inputs
that the block bounds without clock latency; a8e1737 gives those pins the
setup and recovery arcs of a model written with ideal clocks.

Verdict::

  SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, levels

The check lines of the report, with their times left out::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  placement    3 of 3 items passed
  PASS  structure    7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  antenna      1 of 1 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    6 of 6 items passed
  PASS  electrical   19 of 19 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  corners      12 of 12 items passed
  PASS  slack        42 of 42 items passed
  PASS  bench        10 of 10 items passed
  PASS  macros       15 of 15 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          23 of 23 items passed
  PASS  coverage     3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      12 of 12 items passed
  PASS  lvs          12 of 12 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed
  PASS  faults       5 of 5 items passed
  PASS  record       16 of 16 items passed

The record check compared the run's figures with runs/signoff.csv and passed
all 16: setup +0.798 ns, hold +0.101 ns, 26.1 mW, 0.036% IR drop and a die
of 2,983,901 um2, as in signoff-5 and signoff-6. The goals and the five
faults passed. Every own check passed: the reset check on the RTL and the
placed netlist, the latency table of every mode on the RTL and of mode C on
both netlists with the same counts, the shift through the eight chains of
the placed and routed layouts, the floorplan check and the pipeline stage
slacks.

Hand-off
--------

``make handoff`` passed: the extraction wrote the slow and fast SPEF, both
models found the same four inputs bounded without clock latency (core_rst_n,
reg_rst_n, scan_in[3], scan_in[2]) and took their setup and recovery arcs
from the ideal-clock models, the LEF reads back with antenna figures on all
203 signal pins, and the four port constraint files read on the netlist
with no unmatched object. The
hand-off SPEF of each corner equals the sign-off's parasitics of this run
(``build/signoff/demod/parasitics``) byte for byte apart from the date line,
and the reference registers named at the head of the port files are the
ones in the sign-off's effective constraints at each mode and corner.

``make handoff-compare`` ended with exit status 1, on the models alone::

  compare: port files at most 0.1 ps pessimistic, never easier than the block's own constraints
  compare: models at most 45.1 ps from the flat block, tolerance 15 ps

Its tables, written again in this run, equal the committed
doc/integration_timing_ports.rst, and doc/integration_timing_models.rst is
committed from it. The
port constraint files against the block's own constraints, least to most of
the block's own slack less the port file's, in ps; the 1.0 columns are
release 1.0's files timed in the same way on the same layout (run
handoff-101):

===== ====== ============= ================= ================ ============ ============
mode  corner pins          1.0 setup         1.0 hold         1.0.1 setup  1.0.1 hold
===== ====== ============= ================= ================ ============ ============
func  slow   west inputs   -258.3 .. -258.3  +274.2 .. +274.2 +0.0 .. +0.0 +0.1 .. +0.1
func  slow   west outputs  +438.3 .. +438.3  -94.2 .. -94.2   +0.1 .. +0.1 +0.0 .. +0.0
func  slow   east inputs   -258.3 .. -258.3  +274.2 .. +274.2 +0.0 .. +0.0 +0.1 .. +0.1
func  slow   east outputs  +438.3 .. +438.3  -94.2 .. -94.2   +0.1 .. +0.1 +0.0 .. +0.0
func  slow   north inputs  -55.3 .. -55.2    +81.8 .. +81.8   +0.0 .. +0.1 +0.1 .. +0.1
func  slow   north outputs +237.2 .. +237.3  +100.2 .. +100.2 +0.0 .. +0.1 +0.0 .. +0.0
func  slow   south inputs  -258.3 .. +7212.3 +274.2 .. +274.2 +0.0 .. +0.0 +0.1 .. +0.1
func  slow   south outputs +438.3 .. +438.3  -94.2 .. -94.2   +0.1 .. +0.1 +0.0 .. +0.0
func  slow   resets        unconstrained     untimed          +0.0 .. +0.0 untimed
func  fast   west inputs   -74.5 .. -74.5    +91.3 .. +91.3   +0.0 .. +0.0 +0.0 .. +0.0
func  fast   west outputs  +159.5 .. +159.5  -6.3 .. -6.3     +0.1 .. +0.1 +0.1 .. +0.1
func  fast   east inputs   -74.5 .. -74.5    +91.3 .. +91.3   +0.0 .. +0.0 +0.0 .. +0.0
func  fast   east outputs  +158.5 .. +158.5  -6.3 .. -6.3     +0.1 .. +0.1 +0.1 .. +0.1
func  fast   north inputs  -9.3 .. -9.3      +27.3 .. +27.3   +0.1 .. +0.1 +0.1 .. +0.1
func  fast   north outputs +93.3 .. +93.3    +56.7 .. +56.7   +0.0 .. +0.0 +0.0 .. +0.0
func  fast   south inputs  -74.5 .. +8238.8  +91.3 .. +91.3   +0.0 .. +0.0 +0.0 .. +0.0
func  fast   south outputs +159.5 .. +159.5  -6.3 .. -6.3     +0.1 .. +0.1 +0.1 .. +0.1
func  fast   resets        unconstrained     untimed          +0.0 .. +0.0 untimed
shift slow   west inputs   -258.3 .. -258.3  +274.2 .. +274.2 +0.0 .. +0.0 +0.1 .. +0.1
shift slow   west outputs  +438.3 .. +438.3  -94.2 .. -94.2   +0.1 .. +0.1 +0.0 .. +0.0
shift slow   east inputs   -258.3 .. -258.3  +274.2 .. +274.2 +0.0 .. +0.0 +0.1 .. +0.1
shift slow   east outputs  +438.3 .. +438.3  -94.2 .. -94.2   +0.1 .. +0.1 +0.0 .. +0.0
shift slow   north inputs  -55.3 .. -55.2    +81.8 .. +81.8   +0.0 .. +0.1 +0.1 .. +0.1
shift slow   north outputs +237.2 .. +237.2  +100.2 .. +100.2 +0.0 .. +0.0 +0.0 .. +0.0
shift slow   south inputs  -258.3 .. -258.3  +274.2 .. +274.2 +0.0 .. +0.0 +0.1 .. +0.1
shift slow   south outputs +438.3 .. +438.3  -94.2 .. -94.2   +0.1 .. +0.1 +0.0 .. +0.0
shift slow   resets        -146.3 .. -146.3  +191.8 .. +191.8 +0.0 .. +0.0 +0.1 .. +0.1
shift fast   west inputs   -74.5 .. -74.5    +91.3 .. +91.3   +0.0 .. +0.0 +0.0 .. +0.0
shift fast   west outputs  +159.5 .. +159.5  -6.3 .. -6.3     +0.1 .. +0.1 +0.1 .. +0.1
shift fast   east inputs   -74.5 .. -74.5    +91.3 .. +91.3   +0.0 .. +0.0 +0.0 .. +0.0
shift fast   east outputs  +159.5 .. +159.5  -6.3 .. -6.3     +0.1 .. +0.1 +0.1 .. +0.1
shift fast   north inputs  -9.3 .. -9.3      +27.3 .. +27.3   +0.1 .. +0.1 +0.1 .. +0.1
shift fast   north outputs +93.3 .. +93.3    +56.7 .. +56.7   +0.0 .. +0.0 +0.0 .. +0.0
shift fast   south inputs  -74.5 .. -74.5    +91.3 .. +91.3   +0.0 .. +0.0 +0.0 .. +0.0
shift fast   south outputs +159.5 .. +159.5  -6.3 .. -6.3     +0.1 .. +0.1 +0.1 .. +0.1
shift fast   resets        -31.5 .. -31.5    +71.3 .. +71.3   +0.0 .. +0.0 +0.1 .. +0.1
===== ====== ============= ================= ================ ============ ============

The models are outside the 15 ps tolerance at these pins (85 port checks in
all, over both cases and corners), every one with the model harder than the
block; no model is easier than the block by more than 12.2 ps at any port:

* West inputs, hold: -15.4 to -45.1 ps at the slow corner and -21.6 ps at
  smp_valid at the fast one, from the router's timer.
* East outputs at the slow corner, setup: down to -15.4 ps, from the
  core_clk offset.
* scan_in[2], setup at the slow corner: -15.3 ps, and -16.5 ps in the stress
  case, from its ideal-clock arcs. The other three bounded inputs are 2.3 to
  14.7 ps harder.

The integration notes (Timing models) give the table and the causes.

Not run in this run: the typical corner for the views, which the SoC isn't
given.
