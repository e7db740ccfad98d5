Verification
~~~~~~~~~~~~

The top-level testbench, ``demod_tb``, checks ``demod`` at its ports against
the reference model. It was written from this specification and the interface
document, not from the RTL. Each run sets the block up through the register
port from one folder of test cases, sends that folder's samples on the west
port and compares every carrier on the east port with the model's, bit for
bit. The same bench runs on the RTL and on the netlists, and it never looks
inside ``dut``. The one exception is the register port crossing check, which
is bound into ``reg_port``, and it is built only into the project's own runs
(``make sim``). The sign-off bench, which design.json lists, leaves that file
out, because the sign-off's design check fails a bench that reaches inside
the design.

Bench structure
^^^^^^^^^^^^^^^

==================== ======================================================
module               job
==================== ======================================================
demod_tb             clocks, resets, case loading, set-up and the runs
tb_host_driver       host side of the four-phase handshake on reg_clk
tb_sample_driver     samples on the west port, info[6] core_clk cycles apart
                     or at random gaps
tb_carrier_checker   car_ready, carrier comparison, L_mode and port rules
tb_port_crossing     bound into ``reg_port``: when each of its flops changes
tb_pkg               error count and messages shared by the modules
==================== ======================================================

core_clk takes its period from ``+period_ns`` (8.695 ns unless given), split
on the 1 ps grid so that both halves are exact. reg_clk has a 20 ns period and
starts 3.217 ns after time zero, so its edges drift against core_clk's. The
bench drives every input 1 ns after a core_clk edge or 2 ns after a reg_clk
edge, inside the port budgets, and samples every output at the rising edge of
its clock. scan_mode, scan_en and scan_in are held at 0.

A run sets the block up as the interface document gives it (Mode change): the
register writes of setup.hex in order, the twiddle image and the tap image
through COEF_ADDR and COEF_DATA, IRQ_ENABLE, then ``CONTROL.enable``. The
samples are then sent exactly info[6] cycles apart, and events.hex is acted on
once the sample it names has been accepted. The format of every case file is
given in the test case document (Files).

Checks in every run
^^^^^^^^^^^^^^^^^^^

================== ==========================================================
item               check
================== ==========================================================
carriers           every transfer equals the next line of expected.hex in
                   all 67 bits (car_i, car_q, car_csi, car_index,
                   car_symbol_start, car_frame_start)
symbols            each symbol starts with car_symbol_start, has C carriers
                   and is one that the case expects
L_mode             from the edge that transfers the sample named in
                   release.hex to the edge that raises car_valid for the
                   symbol's first carrier, equal to info[5] on every symbol
                   (or the same on every symbol where info[5] is 0)
readout            in a symbol with car_ready high throughout, the last carrier
                   is presented 12 (C - 1) cycles after the first, as the
                   interface document gives it
east handshake     an offered carrier stays on the port unchanged until it is
                   taken, except at an overrun
west port          smp_ready is high at every sample sent while the block runs
release            no symbol is presented before its release sample has been
                   taken, so car_valid stays low until the fill allows it
core reset         smp_ready and car_valid are low at every edge while
                   core_rst_n is low
register port      host_ack rises only while host_req is high, falls only
                   after host_req has fallen, is low throughout a reg reset,
                   and comes within 200 reg_clk cycles of every request
crossing           every flop of the core_clk side of ``reg_port`` (both
                   stages of the synchronizers of the request and of the
                   released reg reset, access_request, core_busy and
                   acknowledge_flag) changes only in the time step of a
                   rising core_clk edge or while the core reset is asserted,
                   and every flop of its reg_clk side (both stages of the
                   synchronizers of the released core reset, the acknowledge
                   and the interrupt, the host_req register, the request
                   flag, host_ack, the holding registers, host_rdata and
                   host_irq) only at a rising reg_clk edge or while the reg
                   reset is asserted
counters           at the end of a case OUTPUT_COUNT and FRAME_COUNT match
                   expected.hex, OVERRUN_COUNT is 0, and after the flush
                   DISCARD_COUNT is SYMBOL_COUNT less OUTPUT_COUNT
status             at the end of a case STATUS shows running, acquired,
                   frame_locked, output and the case's mode,
                   FRAME_STATUS.locked is set and
                   FRONTEND_STATUS.spacing_error is clear
unit status        in the mode runs and the workload, FRONTEND_STATUS gives a
                   valid detection of the case's mode, whose correlation
                   coefficient is the largest, STAT_COUNT equals the symbols
                   sent, and the unlisted bits of the front-end and estimator
                   status registers read 0
model status       in the mode runs, core_reset and the workload, each
                   register of status.hex (FRONTEND_STATUS, the correlation
                   coefficients, FRAME_STATUS, FRAME_METRIC, FRAME_ENERGY,
                   NCO_FREQUENCY, FREQUENCY_ERROR, TIMING_STATUS,
                   DOPPLER_STAT, DELAY_STAT, POWER_STAT and STAT_COUNT)
                   reads exactly the model's value at the end of the case
watchdog           a run ends with BENCH FAIL once it passes the sample time
                   of its cases plus 200,000 core_clk cycles
================== ==========================================================

The first carrier mismatch is reported with the case, the output symbol, the
carrier, the line of expected.hex and each field that differs, expected and
seen, for example::

    BENCH FAIL mode_e: first mismatch in tests/cases/mode_e at symbol 0
    carrier 7 (line 8 of expected.hex): car_i expected 2007 seen 2008

A failed check ends the run at the next step, so that a broken design costs
little simulation time. The last line is BENCH PASS only when no check failed.

Note that L_mode ends at the edge that raises car_valid, which is one edge
before the first edge at which the bench sees car_valid high. This follows the
interface document (Latency). With car_ready high the first carrier is taken
at that next edge.

The crossing check is there because a reset of one domain that clears the
other side's handshake state between that side's clock edges can cut a write
that the other side is still carrying out. A reset must therefore reach the
other domain as a synchronous clear. Each reset is taken as ``reg_port``
receives it from the ``reset_sync`` of its own domain, which asserts with the
pin and releases at a clock edge. The check is bound into ``reg_port`` from
tb/tb_port_crossing.sv with implicit nets off, so a renamed flop stops the
build. At the end of a run the bench reports whether the check was bound, and
``make sim`` fails a run without it. The sign-off's runs, on the RTL and on
the netlists, and the gate-level runs of the latency check are built without
it and go on without it.

Runs
^^^^

Each run is chosen with ``+test=NAME`` and reads its cases from tests/cases,
or from the folder given by ``+cases=DIR``. design.json lists six runs:
core_reset, reg_reset, host_order, backpressure, pacing and workload. The
mode runs mode_a to mode_e can still be run alone (``make sim RUN=mode_b``),
and the latency check runs them, but in the list their cases run inside the
workload, so that each mode's acquisition and fill is simulated once.

============== ===============================================================
run            what it adds to the checks above
============== ===============================================================
mode_a to      acquisition, frame lock and the first symbols released in each
mode_e         mode. IRQ_STATUS and host_irq are checked after acquisition
               and frame lock, then the block is flushed. mode_b changes the
               tap class in mid-symbol. mode_c has a sample-clock offset, and
               ``TIMING_STATUS.window_shift`` must show that the window
               moved. mode_e starts just after a frame start, so car_valid
               must stay low through the 39 symbols before the frame lock and
               the 16 after it. At the end of mode_e two samples are sent 47
               cycles apart, and ``FRONTEND_STATUS.spacing_error`` must be set
               and then cleared by a write of 1, not of 0.
core_reset     a core reset after the sample that the case names, with a
               register write raised one reg_clk cycle before it. smp_ready
               and car_valid must fall at once, host_irq within four reg_clk
               cycles, and host_ack must stay low while the core is in reset.
               The held write must be made after the reset. A second, short
               core reset is followed by a write in the first reg_clk cycle
               after it ends. A third falls 0.5 ns before a reg_clk edge while
               the acknowledge of a write is in the reg_clk synchronizer, two
               edges before host_ack would be seen (timed by a write just
               before). If host_ack comes during the reset, the write was made
               before it and must not be made again, so IRQ_ENABLE reads 0.
               Otherwise it must be made after the reset. Then every register,
               the front-end and estimator registers included, must read its
               reset value, the coefficient memories must have kept their
               contents, and the block is set up again and must match the
               model from the restart on. At the end restart is written while
               the block runs, and the flush that follows must end in a
               restart with the counters cleared and DISCARD_COUNT loaded.
reg_reset      reg resets in mid-traffic, one while a write waits for
               host_ack, one after host_ack has risen and one 0.5 ns before a
               core_clk edge while the core makes a write, four reg_clk edges
               after host_req. host_ack and host_irq must fall at once, a
               request made during the reset must be ignored, a read in the
               first cycle after the reset must be served, and host_irq must
               return within five reg_clk cycles. The cut writes may take
               effect or not, the acknowledged one must, and CONTROL, MODE,
               CLASS and COEF_ADDR must keep their values. The carriers stay
               bit-exact throughout. At the end enable is cleared and set
               again during the flush, and the block must restart once the
               flush has ended.
host_order     while running: ones written to each of the 977 addresses that
               hold no register, which must read 0 and leave the writable
               registers unchanged, writes to read-only registers and
               unlisted bits, MODE written while running
               (stored, not used, 5 to 7 ignored), COEF_DATA refused with
               coef_error and host_irq, and IRQ_STATUS cleared by a 1 and
               kept by a 0. At the end restart is written during a flush and
               must have no further effect. Once idle, the refused write must
               have left the tap memory unchanged, and COEF_ADDR must count
               and wrap from 511 to 0.
backpressure   random car_ready stalls of 1 to 32 cycles inside the first
               symbols, each started in 40% of the cycles in which car_ready
               would be high, then car_ready held low from the second
               carrier of the second-last symbol to edge 32 after the
               transfer of the last sample of s + P + 1, except at edge 7.
               The carrier taken there lets one more carrier start, and its
               carrier-store read falls in the cycle of the overrun, while the
               carrier behind the taken one waits on the port until the cut.
               That symbol may end early, once, but car_valid must be low from
               edge 25 on and no
               later carrier of it may be sent, as the interface document
               (Overrun) gives. IRQ_STATUS.overrun, OVERRUN_COUNT and
               host_irq must follow, a write of 1 must clear the interrupt
               within five reg_clk cycles, and the next symbol must keep
               L_mode.
pacing         the mode_c case, with each sample gap drawn from 48 to 160
               cycles by the bench's own seeded generator and with the
               car_ready stalls of backpressure. A loop update applies from
               the first sample of symbol m + 2 whatever the pacing, so the
               carriers, L_mode and status must match the case exactly.
               IRQ_STATUS and host_irq are checked as in a mode run.
workload       mode_a from reset, then mode_b, workload_c, mode_d and mode_e,
               each after a flush, a coefficient reload and a restart in its
               mode. The mode cases carry the checks of their mode runs.
               workload_c has a slow sample clock and the timing loop on, so
               the window steps back, and the carriers and TIMING_STATUS show
               whether each step was taken. It runs with only the error
               events enabled, and host_irq must stay low.
============== ===============================================================

car_ready is random only between the first and the last carrier of a symbol,
so every first carrier is presented with car_ready high, as L_mode requires.
The stall pattern comes from the simulator's fixed seed and repeats exactly.

The mode runs and the workload print ``FIGURE symbol_cycles N``, the largest
count of core_clk cycles from the transfer of the last sample of s + P to the
transfer of the last carrier of s. The specification's limit is 20,000. The
runs with deliberate stalls do not print it.

The workload also prints ``FIGURE steady_from_ns`` and ``FIGURE
steady_to_ns``, a stretch of steady reception in workload_c. It runs from
the first whole ns after the first carrier of the case's first symbol is
presented to the last whole ns before the last carrier of its last symbol
is taken. In between, samples of mode C arrive every 48 cycles, every
schedule is filled, and the five symbols leave back to back with car_ready
high while the timing loop steps the window back. The bench makes no
register access there and fails the run if host_req is high in the stretch.
At commit 12c9fe3 ``make sim RUN=workload`` printed 28,634,588 and
30,251,230 ns, that is 1.62 ms or about 186,000 core_clk cycles.

Running the bench
^^^^^^^^^^^^^^^^^

``make sim RUN=mode_c`` builds the bench with the simulator and runs one run,
with its log in build/tb/logs. ``make sim-all`` runs the six runs of
design.json in turn, fails when any run fails, and prints their total wall
time. The sign-off's bench check builds the bench with another simulator and
is the one that holds the runs to its advice of 40 s, so ``make sim-all``
no longer judges the time (it took 78 s at commit 68a13e8 under load, where
the sign-off's bench check takes 22 to 26 s). A run passes when the simulator exits normally, no line holds
BENCH FAIL, the crossing check reports itself bound and the last line of the
bench is BENCH PASS. The design files come from design.json, or from rtl/
while it does not exist, and the SRAM macros use the PDK's behavioural models.

Bring-up
^^^^^^^^

Before the RTL and the model's cases existed, the bench was brought up against
a behavioural model of the ports alone, with cases that matched it. Every run
passed there, and each of these faults, put into that model one at a time,
made the named run fail with the message shown:

===================================== ============ ==========================================
fault                                 run          first failure
===================================== ============ ==========================================
one car_i off by one                  mode_e       first mismatch at symbol 0 carrier 7,
                                                   car_i expected 2007 seen 2008
one symbol released a cycle late      mode_e       symbol 1 presented 340 cycles after
                                                   sample 3839, L_mode is 339
no overrun detection                  backpressure IRQ_STATUS.overrun read 0x0000000c
host_irq not cleared by a reg reset   reg_reset    host_irq did not fall at once
COEF_DATA taken while running         host_order   COEF_ADDR read 0x00010006 after a
                                                   refused write
MODE used at once while running       host_order   STATUS.mode read 0, expected 4
no acquisition or frame-lock events   mode_e       host_irq low after acquisition and
                                                   frame lock
===================================== ============ ==========================================

The checks added later were seen to fail on the RTL, each with a copy
of the bench or of the cases changed as the table gives:

===================================== ============ ==========================================
stimulus in the copy                  run          first failure
===================================== ============ ==========================================
the sample pair 60 cycles apart       mode_e       FRONTEND_STATUS.spacing_error read
                                                   0x00000042
CONTROL written without restart       core_reset   IRQ_STATUS.idle not set, then
                                                   SYMBOL_COUNT read 17 after the restart
CLASS (0x006) swept as an empty       host_order   address 0x006 holds no register but read
address                                            0x0000000f
carrier spacing taken as 11 cycles    mode_e       symbol 0: last carrier presented 2544
                                                   cycles after the first, not 2332
overrun window closed at edge 20      backpressure car_valid high at edge 21 after the last
                                                   sample of s + P + 1
bit 16 of FRAME_METRIC set in         mode_e       register 0x032 read 0x00020353, expected
status.hex                                         0x00030353
status.hex removed                    mode_c       status.hex is missing, short or names a
                                                   register out of range
===================================== ============ ==========================================

The backward window step was seen to matter the same way, on a copy of the
RTL with bit 0 of the window shift held at 1 after a step of -1. In the cases
of commit 12c9fe3, workload_c steps back only once, from D = 0 to -1, whose
bit 0 is 1 anyway, so the workload passes on that copy. The latency case of
mode C steps back eight times, and ``make check-latency-rtl
CHECK_RTL_DIR=DIR LATENCY_RUNS=mode_c`` on the copy stops with::

    BENCH FAIL mode_c: first mismatch in tests/cases/latency/mode_c at symbol 7
    carrier 0 (line 974 of expected.hex): car_i expected -585 seen -434

The late frame lock of mode_e, the pacing run and the register port check
were each seen to fail with the bench and cases of commit a4481d1, on a copy
of the RTL changed as the table gives or on the RTL of that commit as it
stood:

===================================== ============ ==========================================
RTL                                   run          first failure
===================================== ============ ==========================================
fill count kept counting while        mode_e       symbol 0 presented before its release
frame_locked was low                               sample 27119 was taken (last taken 23900)
NCO frequency loaded at the loop      pacing       first mismatch at symbol 0 carrier 0,
update, not at the next symbol end                 car_i expected 10791 seen 10776
as it stood, the reg reset clearing   reg_reset    register port core_clk flops went from 1a
the core side through a reset_sync                 to 00 between core_clk edges
as it stood, the core reset clearing  core_reset   register port reg_clk flops went from
the reg_clk synchronizers                          ...8027 to ...8021 between reg_clk edges
===================================== ============ ==========================================

With the fill fault, the mode_e case of commit a1885e9, which starts just
before a frame start, still passed, since there the frame locks at m = 0 and
the count is the same. With the NCO fault, mode_c failed too, but with car_i
seen 10773 where pacing saw 10776, so the fault's effect followed the pacing.
In reg_reset the core side (1a is both stages of the request synchronizer and
core_busy) was cleared 0.5 ns before a core_clk edge by the third reg reset,
and in core_reset the first core reset cleared the interrupt synchronizer
between reg_clk edges. The register port failures were the same, to the
picosecond, in Verilator through ``make sim`` and in the team's simulator
(tools/README.rst), where the two faults were run.

The register port was then cleared synchronously (commit 709dbaf on this
branch, 7688781 on main). The new reg_port no longer receives the reset pins,
so the check takes the resets that reg_port receives (commit 07fd8d2). Both
runs pass there, and the write cut by the third core reset is acknowledged
during the reset and not made again.

Results
^^^^^^^

Every run passes on the RTL with the model's cases. The table gives what
``make sim-all`` printed for the RTL and cases of commit 12ea3d2, on the
15-core machine while other jobs loaded it (load average 4 to 7).

============== ====== ============ ========== =============== ==============
run            result core_clk     wall time  L_mode measured symbol_cycles
                      cycles
============== ====== ============ ========== =============== ==============
mode_a         pass   1,493,987    8.2 s      13,800          16,537
mode_b         pass   997,435      5.3 s      8,500           10,973
mode_c         pass   575,725      3.3 s      12,600          14,257
mode_d         pass   636,008      3.6 s      6,900           7,957
mode_e         pass   492,416      2.8 s      6,800           9,345
core_reset     pass   912,616      5.2 s      6,800           \-
reg_reset      pass   445,405      2.1 s      6,800           \-
host_order     pass   468,945      2.6 s      6,800           \-
backpressure   pass   491,390      2.9 s      6,800           \-
workload       pass   3,760,577    19.4 s     all five        16,537
total                 10,274,504   60.4 s
============== ====== ============ ========== =============== ==============

The total is over the bench budget of 40 s. An earlier build of the RTL ran
mode_a in 5.4 to 6.8 s at a load average near 2, and in 8.0 s at this load,
so on a quiet machine the total would still be about 42 to 45 s. Moving the
bench's own per-cycle processes onto clock edges and events cut the
simulator's instruction count for mode_e by 6% (7.43 to 7.01 billion), and
what is left is mostly the simulation of the design. The cycle counts are
fixed by the cases, because every run must acquire, lock the frame and fill
four pilot periods before its first output, with samples no closer than 48
cycles.

With the checks added since, every run passes again in the simulator on the
RTL and cases of commit 0eb8ee6, 63.6 s in all at a load average of 15 to 20.
With the carriers stored unrotated (commit 5e225ce), only the mode_c and
workload_c cases changed, and every run passes again, 69.5 s in all, still
over the budget. They pass again at commit 7c7edb5, 65.2 s in all.

With mode_e started after a frame start, the pacing run, the register port
check and the register port cleared synchronously, ``make sim-all`` printed
the following at commit c79f66b, in Verilator at a load average of 6 to 13:

============== ====== ============ ========== =============== ==============
run            result core_clk     wall time  L_mode measured symbol_cycles
                      cycles
============== ====== ============ ========== =============== ==============
mode_a         pass   1,494,477    6.1 s      13,800          16,537
mode_b         pass   997,924      3.7 s      8,500           10,973
mode_c         pass   576,215      4.1 s      12,600          14,257
mode_d         pass   636,501      2.4 s      6,900           7,957
mode_e         pass   1,391,466    5.9 s      6,800           9,345
core_reset     pass   913,198      5.4 s      6,800           \-
reg_reset      pass   445,405      1.7 s      6,800           \-
host_order     pass   468,945      2.2 s      6,800           \-
backpressure   pass   491,390      1.9 s      6,800           \-
pacing         pass   1,193,849    4.5 s      12,600          \-
workload       pass   3,932,324    14.7 s     all five        16,537
total                 12,541,694   57.8 s
============== ====== ============ ========== =============== ==============

``make sim-all`` therefore fails on its time budget of 40 s, which the total
already passed before. mode_e now takes 0.9 million cycles more and pacing
adds 1.2 million. At commit 07fd8d2, with the machine more loaded (load
average 17), the same runs took 79.1 s. The sign-off's bench group passed its
15 items there as well, noting 57 s for the runs.

These runs repeated their start-ups. Every mode was acquired and filled
twice, once in its mode run and once in the workload, whose first segment
even started from reset like mode_a, and pacing sent the mode_c case a third
time. Each start costs the acquisition and the four-pilot fill of its mode,
0.4 to 1.3 million cycles, and the repeats made up 3.9 of the 12.5 million
cycles. Commit 24b722c runs the mode cases inside the workload with the checks
of their mode runs, moves the tap class change of workload_b into mode_b,
drops the flat workload_a, workload_b, workload_d and workload_e cases, and
gives pacing the interrupt checks of mode_c, whose case it sends. Every check
stays, and so do the resets, the frame start of mode_a, the window steps of
mode_c and workload_c and the overrun of backpressure. ``make sim-all``
printed the following before (commit 145f12c) and after (commit 24b722c),
each pinned to three cores of the 15-core machine with other jobs on the
rest (load average 4 to 7):

============== ============== =========== ============== ==========
run            cycles before  before      cycles after   after
============== ============== =========== ============== ==========
mode_a         1,494,477      6.2 s       in workload
mode_b         997,924        4.0 s       in workload
mode_c         576,215        2.3 s       in pacing
mode_d         636,501        2.5 s       in workload
mode_e         1,391,466      5.2 s       in workload
core_reset     913,556        4.0 s       913,556        3.1 s
reg_reset      445,405        2.0 s       445,405        1.8 s
host_order     468,945        2.3 s       468,945        1.9 s
backpressure   491,390        2.0 s       491,390        2.0 s
pacing         1,193,849      4.4 s       1,193,878      4.5 s
workload       3,932,324      16.6 s      5,138,861      20.2 s
total          12,542,052     54.5 s      8,652,035      35.1 s
============== ============== =========== ============== ==========

Every run passes after the change, and the workload prints symbol_cycles
16,537 as before. pacing takes 29 cycles more than before, because it reads
IRQ_STATUS once more. The sign-off's bench check builds the bench its own way
and adds up the wall time of each run (rtl_simulation_s). Run on the same
three cores with its coverage check beside it, it gave 34.3 s for the eleven
runs of commit 145f12c and 25.8 s for the six runs of commit 24b722c, and
22.0 s for the six alone. The runs that took 57 to 64 s in the sign-off before
were made on a machine more loaded than these. The sign-off's coverage check gives the same
figures before and after, 2,918 of 2,928 lines (99.7%) and 1,238 of 1,251
branches (99.0%), with the same list of what is not reached. The sign-off's
gate-level runs and its power check, which takes its activity from the
workload, have not been run on the new runs, and neither has the latency
check on the netlists.

One failure was open for a time. The sign-off's mutant check simulates the
RTL as Yosys reads it, and there mode_b failed the detection check of the unit
status, which came in after the first table above::

    BENCH FAIL mode_b: detected mode 1, but mode 0 has the largest
    coefficient (46, 0, 0, 0, 0)

The simulator reading the same RTL (commit 12ea3d2) gives 46 125 63 25 90 and
passes. CORRELATION_B to CORRELATION_E read 0 in the first reading only, so
the two tools didn't agree on how the correlator stores its peaks. In the
sign-off's mutant run of commit 24b722c every run passes with no mutant on,
and the mode_b case inside the workload reads 46 125 63 25 90 there too, so
the failure no longer shows. The netlists have not yet been run with this
check.

Mutant survivors
^^^^^^^^^^^^^^^^

An earlier mutant run of the sign-off left eight survivors. Three of them
change what the host sees, and commit ccfd56d added a check that fails on
each:

=================================== ================================== ===================================
mutant                              seen at the ports as               check
=================================== ================================== ===================================
reg_file.sv:184, coef_address       COEF_ADDR keeps its value over a   core_reset writes 0x100A5 to
not reset                           core reset                         COEF_ADDR before its short core
                                                                       reset, and the reset values that
                                                                       follow expect 0
sync_2ff.sv:11, the interrupt       with q held over a reg reset,      host_irq low for four reg_clk
synchronizer's q not reset          host_irq high for one cycle after  cycles after every reset_block,
                                    it, then low, then high (but see   and in reg_reset it must stay high
                                    below)                             once it is back
reg_port.sv:83, access_write        the held direction toggles on      core_reset holds four writes over
inverted                            every reg_clk edge, so a request   core resets of 6 to 9 reg_clk
                                    that the core takes after an even  cycles, and each must be made
                                    count of edges changes direction
=================================== ================================== ===================================

The access_write check needs the four lengths. Without a reset in the way, the core
takes the request exactly one reg_clk edge after request_flag rises, and the
single held write of the core_reset case happened to land on an odd count
too. Each extra reg_clk cycle of reset moves the core's sample by two or three
core_clk periods, so among four consecutive lengths at least one lands on an
even count.

The sign-off's mutant runs of commits cf77658 and 24ae82a caught the first
and the last of these, but still listed the interrupt synchronizer's mutant.
Two copies of the RTL were made under the build folder, each with the mutant
in u_interrupt_sync alone. With q held through the reg reset, as the table
reads it, reg_reset fails::

    BENCH FAIL reg_reset: host_irq back in reg_clk cycle 3 after the reg reset, low again in cycle 4

With q only losing its asynchronous clear, so that it still loads meta at
every reg_clk edge, reg_reset, core_reset and host_order pass. The sign-off's
runs had the check, so its mutant must be of the second kind, and that one
changes nothing a host keeping to the interface document can see. The reg
reset reaches the synchronizer through reset_sync, which holds reg_reset_n
low until the second reg_clk edge after the pin rises. q therefore loads the
cleared meta at least once before the release, whatever it started from, and
host_irq is held low by its own reset until then. A start from all ones makes
no difference, because reset_block holds the reset for eight reg_clk edges.
Only with scan_mode high, where the pin reaches the flops directly, can a reg
reset that falls between two reg_clk edges leave q set, and the interface
document holds scan_mode low in functional operation. The survivor is left
with the ones below.

Three more survivors change nothing that a host keeping to the interface
document can see, and they are left:

* sequencer.sv:180, readout_start not reset. Every flop that reads it runs on
  readout_clk, whose gate enable is reset and registered, so that clock gives
  no edge during a core reset or at the first core_clk edge after it. At that
  edge readout_start takes readout_pending, which is reset.
* fft_control.sv:247, word_index[8] stuck at 0. word_index counts the words
  of one sweep segment and is cleared at 2^segment_log - 1. segment_log is at
  most 5 in the modes that sweep (mode B has no sweep), so the bit is never 1.
* reg_port.sv:90, host_rdata loaded in every cycle except the one in which the
  acknowledge arrives. access_read_data only changes in the fourth stage of an
  access, at least two reg_clk edges before that access's acknowledge, and no
  access reaches that stage while host_ack is high. host_rdata therefore only
  differs while host_ack is low or after a write, where the interface document
  (Register port) leaves it undefined.

The draw moved once more with commit 2f1ab8c, which changed the text of
fft_datapath.sv. The sign-off's mutant run of commit 90f5af6 no longer drew
the interrupt synchronizer's mutant and drew this one in its place, also left:

* fft_datapath.sv:171, write_source[2] stuck at 1 in the compare with
  WRITE_WINDOW_FIRST. window_second then also loads in WRITE_FIRST cycles,
  but it is read only by the WRITE_WINDOW_SECOND write, which always follows
  its own WRITE_WINDOW_FIRST within the window copy, where no butterfly write
  comes between them.

The equalizer's read stop at an overrun (equalizer.sv:68, stop stuck at 0 in
the carrier store read enable) is caught by backpressure since commit
6eb6295. When readout_abort comes in the cycle in which the equalizer starts a
carrier, the mutant still issues the read, and its token reaches carrier_out
after the abort. The old overrun held car_ready low to the cut, so no carrier
started near the abort. car_ready is now high at edge 7 alone. The carrier
taken there frees one place in the port, the carrier launched into it starts
its read in the cycle of the abort, and the carrier behind the taken one waits
on the port until the cut. The edge was found with a copy of the bench that
printed readout_abort and equalize_start inside the equalizer. Of the edges
tried between 2 and 19, only edge 7 put the two in one cycle. On a copy of
the RTL with the mutant, the run fails with::

    BENCH FAIL backpressure: symbol 2 presented 6765 cycles after sample 9359, L_mode is 6800

and the first carrier of that symbol is wrong. Note that edge 7 follows the
readout pipeline's own timing, so a change of that pipeline needs the search
again.

reg_file.sv:124, register_active stuck at 1, opens all five clock gates in
every cycle. No run shows a difference at the ports, since all eleven runs
passed on it in the sign-off's mutant run of commit 90f5af6. The gate enables
stay registered and reset, so no unit gets an edge during a core reset or at
the first edge after it, but we have not shown that no unit depends on its
clock being stopped. The register port unit test now checks that
register_active and every gate enable are low while the block is idle between
accesses, and it stops on the mutant (Control, Verification and status). That
test is not a bench of design.json, so the sign-off's own mutant score does
not count it.

The sign-off's mutant check was run on commit 145f12c, before these
changes, and on commit 24b722c. The RTL is the same in both, and its text
sets the draw:

=============== ============= ============= ========================================
commit          all modules   control logic survivors
=============== ============= ============= ========================================
145f12c         27 of 30      17 of 20      sequencer.sv:180, fft_datapath.sv:171,
                                            equalizer.sv:68, reg_file.sv:124,
                                            fft_control.sv:247, reg_port.sv:90
24b722c         28 of 30      17 of 20      sequencer.sv:180, sync_2ff.sv:11,
                                            reg_file.sv:124, fft_control.sv:247,
                                            reg_port.sv:90
=============== ============= ============= ========================================

Every mutant caught on 145f12c is caught on 24b722c, and the equalizer's
mutant is now caught by backpressure with the line above. In the second run
the proof settled fft_datapath.sv:171 as equivalent, and its place in the draw
went to the interrupt synchronizer's mutant, which survives all six runs from
the all-ones start of the mutant runs, as the reasoning above expects. Both
runs drew the register_active mutant as access_request stuck at 1 in the OR
that forms register_active, which holds it at 1 like the fault of the unit
test. Of the five survivors, four change nothing that a host can see in
functional operation, and the fifth is caught only by the unit test.

The RTL of release 3.0 moves the draw again. Its mutant run on the RTL of
commit 688b81d (run route-20) caught 27 of 30 with 2 more proved
equivalent, one fewer than the base, and 18 of 20 in the control logic, one
more. The whole sign-off of the release, run signoff-19, ran its two
configurations side by side, and under that load the proof did not settle
fft_datapath.sv:171 (above, equivalent since 24b722c), so both reports give
26 of 30 and 18 of 20. The bar is 85%, and 26 of 30 clears it by one
mutant, so the release run signed off one configuration after the other,
and there the proof settled it again: 27 of 30 and 18 of 20 in both
configurations (run signoff-20).
The survivors are the base's readout_start, interrupt synchronizer,
word_index and host_rdata mutants (sequencer.sv:181, sync_2ff.sv:11,
fft_control.sv:250 and reg_port.sv:90 in the new text), fft_datapath.sv:171
in signoff-19, and one new one:

* reg_file.sv:152, frontend_request inverted in the term that opens the
  front end's gate for a write of FRONTEND_STATUS. The front end's gate then
  stays open outside register accesses, which costs power and changes
  nothing at the ports, so all six runs pass. The register port unit test
  checks which gates each access opens and stops on it with the gates seen
  as ``(10000)``, and ``make control-fault`` plants it as its fifth fault.
  The sign-off's mutant score does not count that test, so the miss stands
  in the score.

The base's register_active mutant is gone with the signal. Each access term
of release 3.0 opens one gate, and the unit test checks both.

Statistics interrupt
^^^^^^^^^^^^^^^^^^^^

IRQ_STATUS.statistics is checked to the reg_clk edge. The bench takes the
cycle in which DELAY_STAT is loaded from the table of the Statistics event
(Estimator and tracking loops), counted from the edge that transferred the
release sample of s, and host_irq must then rise at the third reg_clk edge
after core_clk edge D + 2 (Control, Interrupt timing), with statistics
enabled alone and clear before the event. In the pacing run every symbol's
event is timed so, and the bit is cleared after each. In the workload the
first event after the restart of modes A, B, D and E is timed the same way,
after polls that find no statistic loaded and neither the bit nor host_irq
set ahead of it. Pacing puts the four events of mode C at other phases of
the two clocks through its random gaps.

Because the bench drives both clocks, it can also place a write in a chosen
core_clk cycle. Around each timed event it writes 1 to the bit, in the
event's own cycle where a reg_clk edge lies clear of the core_clk edges for
it, and the event must win: host_irq rises as predicted and the bit reads
set. Where only the cycle after can be reached, and the bit need not stay
set for later checks, the write goes there and must clear the bit. host_irq
then shows the one-cycle request only if a reg_clk edge falls in it, and the
bench expects exactly that. Which cycle can be reached follows from the
phase of the clocks at each event, so the mix is a property of the runs.
With the present cases, all four events of pacing and the first of mode A
take the write in the event's cycle. None takes it in the cycle after, and
the first events of modes B, D and E take none.

``make loops-fault`` makes four faults on copies in the build folder and
runs the tests that must stop on each:

* early, delay_loaded taken from the Doppler result, 17 cycles before
  DELAY_STAT is loaded;
* restart, the event without AND NOT restart;
* race, a clearing write that wins over an event in the same cycle;
* late, the event registered once more on its way to IRQ_STATUS.

The first failures were these:

======== =========== ===================================================
fault    stopped by  first failure
======== =========== ===================================================
early    loops test  cycle 63: delay_loaded 1, expected 0 (cycle 21 of
                     the run from stats_ready)
early    pacing      statistics of symbol 0 with a clearing write in the
                     event's cycle: host_irq rose at 7921633.217 ns,
                     expected at 7921793.217 ns
restart  reg_port    host_irq low after a restart with statistics enabled
         test
race     reg_port    IRQ_STATUS 0x00000000 after a load 1 cycles after
         test        access_request of a clearing write (bit clear before)
race     pacing      statistics of symbol 0 with a clearing write in the
                     event's cycle: host_irq still low at 7921793.217 ns,
                     where it must rise
late     reg_port    interrupt request one core_clk edge after the load
         test
late     workload    statistics of symbol 0: host_irq still low at
                     20560573.217 ns, where it must rise (mode B)
======== =========== ===================================================

A late event moves host_irq by one reg_clk edge only where a reg_clk edge
falls between the edge that raises the request and the next core_clk edge.
That holds for the first
events of modes B, D and E in the workload and for none of the four events
of pacing. A clearing write in the cycle after the event would stop the fault
at any phase, since the late event then meets the write and wins.

The restart fault cannot show at the ports. delay_loaded is high in a
restart cycle only if the restart meets cycle 38 of a delay run, and the
sequencer restarts the block only from idle, once the schedule in flight has
ended with its phase 3. No input brings the two together, and the six runs
pass on the faulty copy. The loops test shows that delay_loaded does rise in
such a cycle when the unit is driven alone, which is why the register file
keeps the mask, and the register port test, which raises delay_loaded in a
restart cycle itself, stops on the fault. That test is not a bench of
design.json, so the sign-off's mutant score does not count it.

The sign-off's bench, coverage and mutant checks were run on these checks
and the RTL of commit 0148093 (run bench-tb). Every run passed, in 34.2 s of
simulation. Coverage was 2,919 of 2,929 lines (99.66%) and 1,241 of 1,253
branches (99.04%), and 28 of 30 mutants over all modules and 17 of 20 in
control logic were caught. The survivors are those of the table above,
sequencer.sv:180, sync_2ff.sv:11, reg_file.sv:128 (the register_active
mutant, which revision 4 moved down from line 124), fft_control.sv:247 and
reg_port.sv:90. The draw held no mutant of the statistics event. ``make
sim-all`` took 157.5 s at a load average of 17, against 165.2 s for the
bench of commit 0148093 run just after it. The gate-level runs, the power
check and the latency check on the netlists were not run on these checks.
The bench was run on the latency cases of the RTL in every mode, through
``+cases=tests/cases/latency``, and passed. The whole sign-off run
signoff-18, at commit 4ee9cc4, then gave the same coverage, mutant scores and
survivors, with its gate-level runs and power check on the same bench.

What is not checked
^^^^^^^^^^^^^^^^^^^

* An IRQ_STATUS event and a clearing write in the same core_clk cycle for
  bits 0 to 6. The bench places such a write only around the statistics
  event, whose cycle the specification fixes.
* A CLASS write near a schedule start, whose order is free. The workload
  checks a class change far from any schedule start.
* Clearing enable during the one cycle of a restart.
* That a counter read returns the value of one cycle.
* That car_valid never depends on car_ready within a cycle, because the
  simulation has no delays.
* A stream faster than one sample every 48 cycles and
  ``IRQ_STATUS.rate_error``, whose output the interface document leaves
  undefined. Only one pair of samples closer than 48 cycles is sent.
* The stall limits of the interface document as figures. Only one stall well
  past the limit is made.
* The front-end and estimator status registers in the middle of a case, and
  in reg_reset, host_order and backpressure. They are compared with the model
  only at the end of the cases named above.
* The coefficient memories beyond the few words read back.
* The register port crossing check on the netlists.
* Scan mode and scan shift, which have their own script.
