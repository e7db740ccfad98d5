Project checks
~~~~~~~~~~~~~~

The sign-off command checks the testbench on the RTL and the netlists,
equivalence, timing and the layout. Three things it does not check are covered
by our own simulations: that no control output is unknown after reset, that
every symbol of every mode leaves at its fixed latency, and that a pattern
shifts through every scan chain of the layout. Two more scripts hold the
layout to targets that the command does not measure: the floorplan check
(Physical design, Checks) and the setup slack of every stage of the two fixed
pipelines (Physical design, Timing at placement). One more compares the
hand-off LEF with release 2.0.1's, so that the SoC can take a new layout's
LEF in place of the one it has. Each is a make target, and fails when its
tool cannot run, exits with an error or does not print its pass line. The
times were taken alone: the first six at commits d9c0448 and 58cb4de, the
floorplan check and the pipeline slacks at commit 15b5496 on the layout of
run route-12. The routed floorplan check was timed at commit
3cd82d2 on route-17, beside a sign-off run. The LEF compare was timed on
release 2.0.1's own LEF. ``checks`` has not been timed as a whole.

========================== ======================================== ========
target                     runs                                     time
========================== ======================================== ========
``check-reset``            the RTL in four states, from power-up    1 s
``check-reset-netlist``    the same on the placed scan netlist      6 s
``check-latency``          the five latency runs on the RTL and     1.6 min
                           mode C on the synthesized netlist and
                           the routed layout
``check-latency-rtl``      the five latency runs on the RTL alone   9 s
``check-scan``             shift through the eight chains of the    8 s
                           placed scan netlist
``check-scan-routed``      the same on the routed layout            15 s
``check-floorplan-layout`` the floorplan check on the floorplan     8 s
                           and the placed layout
``check-floorplan-routed`` the floorplan check on the routed        13 s
                           layout, with the spare clusters
``pipeline-slack``         the setup slack of each pipeline stage   4 s
                           on the routed layout
``check-lef``              the hand-off LEF against release         0.4 s
                           2.0.1's
``check-lef-fault``        the same on a copy with one pin moved    1 s
``checks``                 all but ``check-latency-rtl`` and
                           ``check-lef-fault``
========================== ======================================== ========

The simulations use the PDK's memory models with ``FUNCTIONAL`` defined. The
RTL runs take the clock gate model given under Simulation models, and the
netlist runs take the PDK's cell models with their specify blocks left out, so
every cell has zero delay.

Reset in four states
^^^^^^^^^^^^^^^^^^^^

The bench ``reset_x_tb`` starts with every register and memory unknown. Both
resets are asserted 1 ns after time zero, before the first clock edge, held
for 16 reg_clk cycles and released together. The block then stays idle for
200 core_clk cycles, reads ID and STATUS, writes and reads back IRQ_ENABLE,
is enabled for 200 cycles without samples (smp_ready must be high), reads
IRQ_STATUS and is flushed, after which STATUS must read idle again.

From the second edge of its clock after the reset is asserted, each output is
looked at on both edges of its clock:

=============================== ========= =================================
output                          clock     may be unknown
=============================== ========= =================================
smp_ready, car_valid,           core_clk  never
car_symbol_start,
car_frame_start, scan_out
host_ack, host_irq              reg_clk   never
car_i, car_q, car_csi,          core_clk  while car_valid is low
car_index
host_rdata                      reg_clk   while host_ack is low
=============================== ========= =================================

Each output that was unknown is reported once, with the number of edges and
the first time, for example::

    RESET FAIL host_ack unknown at 38 edges, first at 43.217 ns (x)

That line came from a scratch copy of rtl/ in which host_ack had been taken
out of the reset branch of ``reg_port``. This is how the check was seen to
fail. A copy is checked with ``make check-reset CHECK_RTL_DIR=DIR``.

The sign-off plants a fault of the same kind in a copy of the project
(``car_valid_reset``). The patch ``tests/faults/car_valid_reset.patch``
takes car_valid out of the reset branch of the output register in
``carrier_out``, and ``make check-reset`` must then print::

    RESET FAIL car_valid unknown at 752 edges, first at 17.392 ns (x)

That line came from a scratch copy of commit 9a31315 with the patch applied.

``check-reset-netlist`` runs the same bench on the netlist of the placed
layout, where scan_out is driven by the last flop of each chain.

Latency of every symbol
^^^^^^^^^^^^^^^^^^^^^^^

``check-latency`` runs the testbench once in each mode with a probe beside it
(``latency_probe_tb``). The probe watches the ports, counts the samples
transferred, and times every symbol from the transfer of the sample that the
case's release.hex names to the edge that raises car_valid for the symbol's
first carrier, as the interface document defines L_mode (Latency). It also
times the transfer of the last carrier.

The runs read the latency cases (Test cases), which hold a whole frame and
one more output symbol of each mode with the sample clock 500 ppm slow. The
testbench takes them with ``+cases=tests/cases/latency``, so its own runs and
their cases are not changed. Every symbol of the case is timed, so each run
crosses a frame start and several window steps. The probe finds both as it
goes:

* A frame start is a first carrier sent with car_frame_start high.
* A window step is a symbol whose release sample lies one sample more or less
  than a whole symbol after the one before (959 samples instead of 960 in
  mode C, for example), because the timing loop moved the FFT window between
  the two.

The window steps are read from the case, that is from the model. Because each
count starts at the model's release sample, a design whose window did not
step with the model's would show a count 48 cycles off, one sample spacing,
besides the carrier mismatches that the testbench reports.

A script then reads the logs. A run fails when the simulation exits with an
error, the bench does not end with BENCH PASS, a symbol is not timed, the
probe and the bench disagree, any symbol's latency differs from the interface
document's L_mode or from another symbol's, or a symbol's last carrier leaves
more than 20,000 cycles after its sample. It also fails when fewer than a
frame and one more symbols were timed, or when no frame start or no window
step falls between two timed symbols. The script writes the measured table
(Measured latency) under doc/, with the commit, the netlist's date, and for
each run the symbols timed, the frame start and the window steps forward and
back.

Mode C also runs on two netlists, from unknown values, with the same case: the
synthesized netlist and a netlist written from the routed layout (with clock
trees, hold buffers and scan chains, scan_mode and scan_en held low). The RTL
runs start from zero, because the testbench asserts its resets at time zero
without an edge, and the RTL's assertions then see the first clock edge with
unknown state. The netlists have no assertions and their flops take the reset
at that edge.

``check-latency-rtl`` makes the RTL runs alone and judges them without
writing the table. ``LATENCY_RUNS`` picks some of them, for example
``make check-latency-rtl LATENCY_RUNS=mode_e``, and each run prints its wall
time.

The check was seen to fail on these bad inputs. A copy of the interface
document with L_C set to 12,601 gave::

    latency: mode_c: symbol 0 left 12600 cycles after its sample, L_C is 12601

and a copied mode_d log with one symbol edited to 6,901 gave::

    latency: mode_d: L_mode ranges from 6900 to 6901

The short cases of the testbench's own mode runs, given with
``LATENCY_CASES=tests/cases``, fail the new rules. mode_a crosses a frame
start at its second symbol but no window step, and mode_c has one window
step but no frame start::

    latency: mode_c: 4 symbols timed, not a whole frame of 20 and one more
    latency: mode_c: no frame start between two timed symbols
    latency: mode_a: 3 symbols timed, not a whole frame of 15 and one more
    latency: mode_a: no window step between two timed symbols

The sign-off's fault ``readout_stage`` (tests/faults/readout_stage.patch)
registers the narrowed Y conj(H) once more in the equalizer and leaves the
sequencer's readout delay at 37 cycles, so every symbol leaves one cycle late.
In a patched copy, ``make check-latency-rtl LATENCY_RUNS=mode_e`` failed in
2 s with::

    latency: mode_e: symbol 0 left 6801 cycles after its sample, L_E is 6800
    latency: mode_e: 40 of 40 timed symbols are off L_E

and the same command passed on the clean tree.

Scan shift
^^^^^^^^^^

``check-scan`` reads the placed layout of the flow (the DEF written after
placement, with the chains stitched) into OpenROAD, writes it as a Verilog
netlist and follows each chain from scan_in to scan_out through any buffers,
inverters and delay cells, for its length in flops and the parity of its
inverters. ``check-scan-routed`` does the same on the routed layout.

The bench ``scan_shift_tb`` holds scan_mode and scan_en high and both resets
high, and drives core_clk and reg_clk from one 40 ns clock, in phase, as the
tester does. Every flop starts unknown. Each chain gets its own 31-bit LFSR
sequence, one bit before every rising edge, for the longest chain plus 256
edges. A chain passes when its scan_out first becomes known after exactly as
many edges as it has flops, and every later bit is the bit shifted in that many
edges earlier. A lockup latch adds no edge, because it is open while reg_clk is
low and passes the bit in the same cycle.

To see it fail, a copy of the netlist is given as ``SCAN_NETLIST``. With the
SCD pin of ``u_carrier_out.car_csi[10]`` left open::

    SCAN FAIL chain 7: 1115 flops, never known, 257 of 257 bits wrong (first after edge 1115)

and with that pin joined to the input of the flop before it, so that one flop
is skipped, chain 7 was first known after edge 1,114.

The sign-off's fault ``cut_scan_enable`` breaks the routed layout instead.
``tests/faults/cut_scan_enable.py`` takes the SCE pin of ``u_sequencer.run``
off its net in the copy's ``final.def``, which leaves the scan multiplexer of
that flop without its select. ``make check-scan-routed`` must then report a
failing chain. On the layout routed at 08:52 UTC on 2026-12-20, with the check
of commit 9a31315, it gave::

    SCAN FAIL chain 2: 1048 flops, never known, 257 of 257 bits wrong (first after edge 1048)

The chain tracing does not look at SCE, so only the shift simulation finds
this fault. The clean layout passed with eight chains of 1,046 to 1,048 flops.

LEF against release 2.0.1
^^^^^^^^^^^^^^^^^^^^^^^^^

Release 3.0 is laid out again from synthesis in 2.0.1's outline, and the SoC
must be able to drop its LEF in where 2.0.1's stands. ``check-lef`` reads the
hand-off's ``demod.lef`` as it stands, without starting the flow, and
compares these fields of macro ``demod`` with 2.0.1's:

* CLASS, FOREIGN, ORIGIN and SIZE
* the list of pins, with each pin's DIRECTION and USE
* every shape of every pin, its layer and rectangle, in the LEF's order
  (the VDD and VSS straps included)
* the layers of the obstructions

The antenna figures are left out, because they follow the routing and the
hand-off already checks them against the routed layout. Any other statement
in a macro, pin or port (a SHAPE or a VIA, for example) fails the check as
unread, and so does a LEF that ends early or lacks the macro. Coordinates are
compared as decimal numbers, so 2180.640 and 2180.64 are the same.

2.0.1's LEF may not be committed, so the check reads a summary of it,
``tests/cases/lef_reference/demod_2.0.1.txt``, which holds only the compared
fields, one a line. It is written by ``make lef-reference
LEF_REFERENCE=LEF``, and its first two lines name that command and the
LEF's SHA-256. The LEF was the one that release 2.0.1's commit b9d30b3 builds
with ``make eco2-handoff``, the flow's hand-off run on the layout of run
eco2-1. It is byte for byte the LEF that the release run signoff-16 wrote
for 2.0.1, and also its LEF of 2.0 (route-17), since a metal-only change
leaves the pins alone. The summary holds 205 pins with 461 shapes, the
outline of 2180.64 by 1368.36 um and obstructions on Metal1 to Metal5 and
TopMetal1.

Each difference is printed on a line of its own, by pin and field, and the
last line gives the count::

    lef compare: FAIL pin smp_valid shape 1: port 1 Metal3 0 408.06 0.72 408.26, reference port 1 Metal3 0 398.06 0.72 398.26
    lef compare: FAIL, build/checks/lef/moved_pin.lef against tests/cases/lef_reference/demod_2.0.1.txt: 1 difference

Those lines came from ``make check-lef-fault``, which moves smp_valid 10 um
north along the west edge in a copy of a LEF that passes and must then find
that one difference alone. It was run on 2.0.1's LEF with
``LEF_CHECKED=LEF``, which also gives ``check-lef`` another LEF. A missing
pin is reported as ``pin scan_en: missing``, and a changed field as, for
example, ``pin smp_valid direction: OUTPUT, reference INPUT``.

The LEF of route-18, the base of release 3.0, fails the check with 202
differences. Its size, outline, pin list, directions, uses, layers, supply
straps and obstructions are 2.0.1's, but every signal pin except smp_q[15]
lies elsewhere along its own edge, because the floorplan places the pins
within their spans anew from each synthesized netlist. The pins keep their
widths:

===== ====== ======================== ======================== ============
edge  pins   2.0.1, centres (um)      route-18, centres (um)   largest move
===== ====== ======================== ======================== ============
west  34     y 398.16 to 425.88       y 338.52 to 415.80       78.12 um
north 78     x 1077.12 to 1186.56     x 809.28 to 884.16       342.72 um
east  69     y 864.36 to 1119.72      y 853.44 to 1105.44      206.64 um
south 22     x 808.32 to 1368.00      x 808.32 to 1370.88      555.84 um
===== ====== ======================== ======================== ============

Release 3.0 therefore needs its pins placed where 2.0.1 has them, not by the
floorplan's own pin placement. With the pin plan (Physical design, Pins)
the LEF of route-22 passes::

    lef compare: build/flow/handoff/demod.lef matches tests/cases/lef_reference/demod_2.0.1.txt: size 2180.64 1368.36, 205 pins with 461 shapes, obstructions on 6 layers

Placement gate and capture hold
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The placement stage's gate stops on any unconstrained endpoint. The timer
reports one endpoint and several in different words, so the gate reads both,
and takes any other report as a fault. ``make placement-gate-fault``, part
of CI's flow, runs the gate on the placed layout with smp_ready's two output
delays taken out of a copy of func.sdc, which leaves exactly one
unconstrained endpoint, and requires it to stop.

``make capture-hold`` fails on a negative hold slack in any of its groups,
and at the fast corner when scan_en's shortest insertion does not clear the
latest register clock by the SCE hold, the hold uncertainty and the margin
(Scan enable, Hold at the fast corner). ``make capture-hold-fault`` runs two
faulty copies of its script side by side at the fast corner, one with 1.05
ns of hold uncertainty and one with both clocks 0.5 ns later at their
source, and requires each to stop on its own failure. ``make signoff`` runs
it after the capture hold.

Results
^^^^^^^

The sign-off run signoff-23 ran ``make -k checks``, the hand-off compare,
the capture hold and its faulty copies after the sign-off, on route-25,
which it had just built from a clean clone of commit d6a5cf9. Every target
passed:

========================== ====== ==============================================
target                     result figures
========================== ====== ==============================================
check-reset                pass   no control output unknown, ID 0x4842_0005,
                                  1,996 core_clk and 866 reg_clk edges checked
check-reset-netlist        pass   the same on the placed netlist, scan_out
                                  included
check-latency              pass   every symbol at L_mode in all five modes on
                                  the RTL, mode E through a backoff change, and
                                  mode C on the synthesized and routed
                                  netlists, at most 16,537 cycles a symbol
check-scan                 pass   eight chains of 1,064 flops, the 124 spare
                                  flops among them, chains 3 and 4 with a
                                  lockup latch
check-scan-routed          pass   the same chains, through the hold cells of
                                  the routed layout
check-floorplan-layout     pass   50.9% at the floorplan, all 124 spare
                                  clusters whole, every register within
                                  144.2 um of one
check-floorplan-routed     pass   the same on the routed layout, every
                                  register within 144.2 um of a whole cluster
pipeline-slack             pass   +0.924 ns at worst, on the readout's first
                                  multiplier stage
loops-fault                pass   the four faults of the statistics interrupt
                                  caught (Verification, Statistics interrupt)
check-lef                  pass   the hand-off LEF matches 2.0.1's summary, 205
                                  pins with 461 shapes
handoff-compare            pass   port files at most 0.1 ps pessimistic, models
                                  within 5.9 ps of the flat block at every port
capture-hold               pass   at the fast corner +0.135 ns within core_clk,
                                  +0.150 ns within reg_clk, +0.277 ns from
                                  core_clk to reg_clk, +0.139 ns from reg_clk
                                  to core_clk and +1.315 ns on scan_en, whose
                                  shortest insertion (1.687 ns) clears the
                                  1.485 ns that the rule asks
capture-hold-fault         pass   both faulty copies stopped, on every group's
                                  hold and on scan_en's insertion
========================== ====== ==============================================

The run before it, signoff-22 on route-24, passed the same targets but the
capture hold, whose scan_en rule failed at the fast corner (1.446 ns against
1.492 ns). The ECO stage now times that rule on the routed layout and adds
delay at the root of the scan_en tree (Physical design and run route-25).
signoff-21 on route-23 passed every target but the hand-off compare, whose
reg_rst_n was 81.2 ps easier in the slow model before the reset bound ended
at the clocked checks.

Release 3.0's run signoff-19 passed every target on route-22, with the
models within 8.6 ps.

The sign-off run of the base, signoff-18, ran ``make -k checks`` after the
sign-off on route-18, which it had just built from a clean checkout of
commit 4ee9cc4, before check-lef existed. Every target passed, with chains
of 1,064 and 1,062 flops, 53.8% at the floorplan, 57.2% placed and 60.2%
routed, every register within 142.4 um of a whole spare cluster and a
worst stage slack of +0.905 ns, on the butterfly's write. Its LEF fails
check-lef, as given above.

Release 2.0's closing run signoff-13 passed the same targets but
loops-fault on route-17, with chains of 1,064 and 1,060 flops and +0.782 ns
at the worst stage, on the readout's first multiplier stage.

After a metal-only change the floorplan check takes the used spare cells
from the change's edit list (SPARES_USED). Each must have left its ties, its
cluster no longer counts as whole, and every register is held to one and a
half times the reach, 225 um, because registers round a used cluster reach
the next whole one about a grid step further. Release 2.0.1 ran these
targets on its patched copy and its layout, with this rule, and on run
eco2-1 at commit 8153fd7 every one passed (121 whole clusters, the farthest
register 198.4 um from one). Its make targets are in commit b9d30b3. On
that layout the check failed without the edit list, on the used cells and
on 76 registers, and with an unused spare added to the list it failed on
that cell::

  FAIL: spare_5_3_nand0 is listed as used but all its inputs are still tied

Release 1.0's closing run signoff-5 passed the same targets on route-12,
with chains of 1,046 to 1,048 flops and +0.946 ns at the worst stage.

The sign-off's faults check planted the six faults of this section and of
Physical design, Checks, in copies of the project, and each made its own
check fail (runs signoff-13 and signoff-18). A seventh, ``stats_operand_hold``
(tests/faults/stats_operand_hold.patch), came after those runs. It makes
channel_stats' estimator_multiplier_stats_b_re and _b_im keep their value
while the unit is idle, against the rule of Power, Operand registers on OR
buses, and ``make sim RUN=mode_c`` then fails at the first carrier. The
faults check, run alone, caught it and passed the clean copy. In a patched
copy of commit 12c9fe3 the run stopped after 8.7 s with::

    BENCH FAIL mode_c: first mismatch in tests/cases/mode_c at symbol 0 carrier 0 (line 1 of expected.hex): car_i expected 10504 seen 10469 car_q expected 896 seen -567 car_csi expected 0x0142 seen 0x013e (at 4192542058)

What is not checked
^^^^^^^^^^^^^^^^^^^

* Delays. Every simulation has zero-delay cells, so the gated clocks and the
  lockup latches are right only in the order of events.
* The scan capture cycle. Only shift is simulated.
* Modes other than C on the netlists, and the other runs of the testbench.
* Latency under car_ready stalls or with samples more than 48 cycles apart.
  The latency runs keep car_ready high and the sample spacing at 48 cycles.
* The reset check on the routed layout. It reads the placed layout only.
* The pipeline slacks at the fast corner, where setup has 3 ns to spare.
* A reset of one domain alone, which the testbench's reset runs cover.
* The LEF's antenna figures and any view of the hand-off but the LEF against
  release 2.0.1's.
