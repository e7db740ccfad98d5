Design review
=============

The plan was reviewed by reading only, against the specification, before any
design work. Each finding below was worked through as a concrete case. The
table gives the failing case, its severity, the fix that the plan now carries
(or the reason for none), and the test or run in this repository that covers
it. A run named ``mode_a`` or similar is a run of the top-level testbench
(``tb/demod_tb.sv``), and the results of those runs are given in the
verification section of the specification. A run named ``route-2`` or
similar is recorded in ``runs/``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A radix-2 pair on the one FFT multiplier needs nine stages from read to
       write (read 0, second product 5, add and subtract 6, scaling 7, write
       8), one over the butterfly limit of eight.
     - serious
     - Add, subtract, scaling, rounding and saturation share one stage. The
       limit counts periods from the read edge to the write edge. Measured
       from the first read of the pair, as DR-18 requires, the second word
       is written eight periods later, exactly at the limit.
     - Assertions in ``fft_control`` on every read-to-write distance and on
       the bank rule, active in ``make fft-test`` and in every top-level run
   * - DR-2
     - Radix 11 in place (mode C): an input word is needed by all eleven
       outputs, so it can't be overwritten until about 115 cycles after its
       read. Radix 7 and 3 fail alike, and the cycle table counted radix 3
       and radix 7 or 11 on different rules.
     - serious
     - Radix 3, 7 and 11 run as multiply-accumulate sweeps through a scratch
       region, each step inside the eight-period pipeline. Mode A works in
       segments for lack of room. The cycle table uses one rule.
     - The same assertions, ``make check-latency`` (table Measured latency)
       and the ``FIGURE symbol_cycles`` line of ``mode_a`` to ``mode_e``
   * - DR-3
     - Gain-reference values repeat per frame, not per pilot period, so modes
       B to E need 520 to 712 stored values beside the twiddles, more than the
       512 words of the twiddle memory.
     - serious
     - The reference phases are computed from the standard's formula and its
       Z, W and Q tables, and turned into I and Q by the shared CORDIC.
     - Bit-exact pilot estimates in ``mode_a`` to ``mode_e``
   * - DR-4
     - A reg reset in mid-handshake clears the request and the held address
       and data, and the core then writes 0 to address 0. A core reset after
       the core acknowledged lets a stale acknowledge reach host_ack. A short
       reg reset can hide the fall of host_req from the core.
     - serious
     - Each reset also clears the other side's handshake synchronizer. The
       held registers have no reset. A request starts only when the core is
       out of reset and its acknowledge is low. A cut-off access may or may
       not take effect, but never with another address or other data.
     - ``core_reset`` and ``reg_reset`` runs, each with an access in the first
       cycle after the reset ends, and the register port test of
       ``make control-test``
   * - DR-5
     - car_ready held low for a long time in mode A: the next symbol's FFT
       and extraction overwrite the slot of the symbol still being sent, and
       wrong values leave with no flag.
     - serious
     - The sequencer finds an unfinished readout when the next schedule must
       start, drops the rest of the symbol, sets a sticky overrun status and
       an interrupt, and keeps L_mode for later symbols. The stall limit is
       given per mode.
     - ``backpressure`` run, with random stalls and one stall past the limit
   * - DR-6
     - A mode written while a mode B symbol is in its FFT switches idle units
       at once, and the twiddle reload overlaps the FFT. A class written
       between the time and frequency filters mixes two tap sets in one
       symbol.
     - serious
     - A mode change is a flush and restart, taken by every unit in one
       cycle. Class registers are shadowed and committed at the start of a
       schedule.
     - ``workload`` run, with a flush between modes and a class change,
       bit-exact
   * - DR-7
     - At start-up the first time filter reads pilot-history words that were
       never written, and the SRAM model gives X on the east port.
     - serious
     - The pilot history is cleared at every start, and car_valid stays low
       until every grid carrier has four pilots. The model does the same.
     - ``mode_a`` to ``mode_e`` check the first symbol released, and
       ``make check-reset`` the outputs after reset
   * - DR-8
     - The timing loop moves the window by one sample: every carrier gains a
       phase ramp of 2 pi k/N, and for several symbols the time filter mixes
       pilots taken on two timings.
     - serious
     - Each carrier is rotated by W_N^(kD) at extraction, D being the window
       shift since restart, and the timing loop allows for D. Replaced by the
       fix of DR-16.
     - ``mode_c`` run, whose signal has a sample-clock offset that forces
       window steps, bit-exact
   * - DR-9
     - With SRAM clock pins balanced with the flops, the write-data flop at
       A_DIN has -0.74 ns of hold at the slow corner and -0.29 ns at the fast
       one, on about 1,000 input pins.
     - serious
     - The SRAM clock pins hang on an earlier branch of the tree, about
       0.8 ns ahead of their registers at the slow corner.
     - Hold at the slow and fast corners after the clock tree in runs
       ``route-2`` to ``route-5`` and in the sign-off run ``signoff-1``
   * - DR-10
     - Rows and lanes did not add up to the core height, keep-outs were
       missing, and lane A carried about 66% utilization against 50% in
       lane B.
     - minor
     - The outline is derived from rows, lanes and keep-outs, with unequal
       lanes. Tie and hold cells are counted in the cell budget.
     - ``make check-floorplan``, which also reports the utilization of
       each lane after placement
   * - DR-11
     - One Metal5 strap pitch can't cross the supply-pin band of every SRAM
       in all four rows at once.
     - minor
     - A Metal5 grid for each SRAM over its own supply-pin bands.
     - Sign-off grid and IR-drop checks, run ``signoff-1``
   * - DR-12
     - IR drops add across levels, so a block given the whole 3% could leave
       more at a cell once the SoC grid's drop is added.
     - minor
     - None. The block is one level and the 3% is its own budget, measured
       from its supply pins. The integration notes state the feed points
       assumed.
     - Sign-off IR-drop check, run ``signoff-1``
   * - DR-13
     - scan_out has no delay in functional mode, so the timer's setup check
       fails there, and a single-valued input delay sets -min equal to -max.
     - minor
     - Case analysis on scan_mode and scan_en in func, an output delay on
       scan_out in func, and explicit -min values on every port.
     - ``signoff run --early`` in CI (``make early``)
   * - DR-14
     - The scan flop's setup is 0.30 to 0.35 ns, not 0.2 ns, so the SRAM
       read-to-capture stage had 0.85 ns for wire and skew, not 1.0 ns.
     - minor
     - Budget corrected. The early SRAM clock restores the margin.
     - Slow-corner setup of the read and capture stage,
       ``make pipeline-slack`` (run ``area-1``), and the sign-off timing of
       run ``signoff-1``
   * - DR-15
     - No unit found the frame position, yet pilot positions, pilot phases
       and car_frame_start depend on it.
     - minor
     - frame_sync in the estimator finds it from the time-reference cells.
     - Every top-level run checks car_frame_start on every carrier against
       the model, and ``mode_a`` sends a frame start
   * - DR-16
     - The fix of DR-8 refers every stored carrier, pilot and grid estimate to
       the window of the restart, so each carrier carries an extra delay of D
       samples. After a long run with a sample-clock offset D passes the half
       width of the frequency filter's delay profile (mode A at 20 ppm:
       D = 288 after five minutes, against 12 to 256), and carriers between
       grid carriers are interpolated wrongly, some with inverted sign. Short
       test vectors with a few window steps pass.
     - serious
     - Carriers are stored unrotated. The pilot estimator turns each pilot by
       W_N^(kD) of its symbol into the common reference, the time filter
       turns each grid estimate back by conj(W_N^(kD)) of s before the grid
       write, and the frequency-reference loop skips a symbol after a window
       step. The frequency filter and the equalizer then see a delay near
       zero whatever D is. No phase length changes.
     - ``make estimator-drift``, which failed before the fix at -19.6 dB and
       passes after it at 16.6 dB, ``make estimator-test`` with a D per
       symbol, and the ``mode_c`` and ``workload_c`` runs, bit-exact
   * - DR-17
     - A register port reset cleared the core side of the handshake
       asynchronously while core_clk kept running, so a flop of the core
       (the write enable of a register, say) could see the change inside its
       setup window. A core reset did the same to the acknowledge
       synchronizer on the running reg_clk side.
     - serious
     - Each side is reset only by its own domain's reset. The released
       port reset crosses through a core_clk ``sync_2ff`` and clears the
       core handshake at an edge, and the released core reset holds back new
       requests on reg_clk. An acknowledge already crossing when the core is
       reset completes that access.
     - ``make control-test``, whose register port test checks in every cycle
       that the core side moves only at core_clk edges and was seen to fail
       on the old reset wiring (``make control-fault``)
   * - DR-18
     - Both written words of a radix-2 pair depend on both reads, so the
       second write comes eight periods after the first read, not seven.
       The plan's spare transport period does not exist, and adding that
       stage would break the limit and the bank rule, while an assertion
       that measures each word from its own read would still pass.
     - serious
     - Eight periods budgeted with none spare and no transport stage. The
       assertion in ``fft_control`` measures each write-back from the first
       read that it depends on.
     - ``make fft-test`` and every top-level run. A copy with the limit set
       to 7 passed the old assertion and stops at the new one.
   * - DR-19
     - Counting symbols only until every grid carrier has four pilots lets
       car_valid rise before the frame position is known. After a restart
       just past a frame start in mode E, the time-reference cells come 39
       symbols later, so H would be built from wrong cells and references,
       and cases that begin at a frame start hide it.
     - serious
     - The sequencer counts only symbols whose pilots were estimated while
       the frame was locked, restarts the count at any unlocked symbol, and
       keeps car_valid low until the count reaches 4P. The pilot sweep
       writes nothing before lock.
     - The ``mode_e`` run, which starts one symbol after a frame start and
       fails on a copy of the sequencer that counts before lock
   * - DR-20
     - The plan gives no point at which the NCO and window take a loop
       correction, so the sample where it acts could follow the pacing of
       the samples or car_ready, and a symbol cut short by an overrun would
       feed a partial phase slope to the loops.
     - minor
     - A loop update from the schedule of m acts from the first sample of
       m + 2 whatever the pacing. The loops read the time filter's sums in
       phase 3, before the readout, so back-pressure and an overrun don't
       reach them.
     - The ``pacing`` run, with random sample gaps and car_ready stalls,
       which fails on a copy that loads the NCO at the update itself

Release 2.0
-----------

The plan for release 2.0 (spare cells, a revision field on tie cells, a root
buffer at each clock pin and scan_en timed in shift) was reviewed in the same
way, by reading only, against the specification and the rest of the plan.
The plan carries the fixes below. The review could not show either way
whether hold holds on the capture cycle's paths between core_clk and reg_clk
at the fast corner, which rests on the two trees staying balanced there.
That figure is read with the sign-off's parasitics and timer by ``make
capture-hold``: on route-17 it is +0.345 ns from core_clk to reg_clk and
+0.140 ns from reg_clk to core_clk at the fast corner (integration notes,
Scan).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 2.0-1
     - A spare cluster has 27 inputs to tie. One tie-high and one tie-low
       cell would each drive at least 14 of them, against the Liberty fanout
       limit of 8, with about 140 fanout violations that repair cannot split
       because the clusters are dont_touch, and no load left to park an
       input that a change frees.
     - serious
     - A tie cell drives at most seven inputs, so every cluster has at
       least four tie cells and each has one load free.
     - The sign-off's fanout check on the 2.0 layout, and the floorplan
       check, which counts the loads on every spare tie (both passed in run
       signoff-13)
   * - 2.0-2
     - With scan_en free in shift and a minimum budget of 0, a five-level
       tree has 0.45 to 0.6 ns of insertion at the fast corner while the
       registers clock at 0.55 to 0.95 ns, so hold at the scan enable of most
       scan flops lies near -0.5 to 0 ns. Hold repair would then add delay
       cells at about a thousand leaf nets and undo the planned tree.
     - serious
     - The tree's shortest insertion at the fast corner exceeds the latest
       register clock arrival plus the scan-enable hold and 50 ps, with
       margin, by delay cells at its root.
     - The sign-off's hold in shift at the fast corner (passed in run
       signoff-13), and the tree's insertion against the register arrivals
       in the integration notes, section Scan (``make capture-hold`` on
       route-17: 1.214 ns against 0.910 ns)
   * - 2.0-3
     - The spare grid was sized for a spine of about 260 um. The frozen
       spine is about 580 um wide, so with one column down its middle a
       register at its edge lies about 366 um from a cluster, in the area of
       the register file and sequencer where fixes are likeliest.
     - serious
     - The grid is laid out from the frozen outline, with rows and columns
       at most 150 um apart and within 75 um of each edge of the lanes and
       the spine, and clusters in the pockets beside the narrow memories.
     - The floorplan check, which holds every standard-cell register
       within 150 um of a whole cluster and fails on a layout with one
       cluster removed (the sign-off's fault ``spare_cluster_removed``,
       caught in run signoff-13)
   * - 2.0-4
     - A spare flop that a change brings into use with only its clock and
       reset joined is not scanned, which breaks full scan, and a ninth sink
       on a full clock or scan_en leaf breaks the fanout limit and cannot be
       buffered in metal.
     - minor
     - Each spare flop is clocked by its region's tree and stitched into
       the nearest chain, with its data and reset tied. The sign-off's
       equivalence takes it so. The scan_en nets keep one load free.
     - The scan shift through every chain of the routed 2.0 layout, with
       the spare flops counted in the chain lengths (passed in run
       signoff-13), and the sign-off's equivalence check on that layout

Release 2.0.1
-------------

The plan for release 2.0.1 (the statistics interrupt and revision 3 as a
metal-only change with the spare cells) was reviewed by reading only,
against the specification, 2.0's RTL and documents and the rest of the plan.
2.0's netlist and layout were not read in that review, so rows 2.0.1-1 and
2.0.1-2 rest on how synthesis maps load enables and how repair splits
fanout; the gate list in the specification was then made from 2.0's final
netlist. The plan carries the fixes below. The make targets that the rows
name (``make eco2-bench`` and the others) are those of commit b9d30b3, in
which release 2.0.1 is built.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 2.0.1-1
     - tracking_loops loads delay_status with 0 in the restart cycle, so the
       registers' select in the netlist is ``restart OR delay_result``.
       Taken as the event, it sets bit 7 at every enable from idle, CONTROL
       restart and mode change while every statistic reads 0, and host_irq
       rises if bit 7 is enabled. Equivalence also fails if RTL and netlist
       differ on the restart term.
     - serious
     - The event is ``delay_result AND NOT restart`` in the RTL patch, as
       bit 6's is ``frame_sent AND NOT restart``. The netlist taps
       delay_result itself (``net6900``, its inverse) and the register
       file's restart.
     - The top bench's restart checks with bit 7 enabled before
       CONTROL.enable and the register port unit test's load in the restart
       cycle (``make eco2-bench``, ``make eco2-control-test``); the
       sign-off's equivalence and rtl checks on the 2.0.1 layout (runs eco2-dev2
       and signoff-16)
   * - 2.0.1-2
     - The change adds loads to the reset, write data bit 7, the IRQ write
       and read decodes, the event and restart nets. Repair split such nets
       to the fanout limit of 8, so many leaves carry exactly eight, and a
       ninth load fails the fanout check with no repair stage to split it.
     - serious
     - The gate list gives each tapped net's loads in 2.0's final DEF. New
       loads go on leaves with room, and the full read decode of 0x005
       moves one load with the new one onto a spare buf_4. Recovery and
       removal of the two new reset pins are reported.
     - The layout stage, which stops on a net over eight loads; the
       specification's table of tapped nets; the sign-off's fanout, slew
       and capacitance checks and timing of the 2.0.1 layout (runs eco2-dev2
       and signoff-16); recovery +5.399 ns and removal +0.759 ns (``make
       eco2-paths``)
   * - 2.0.1-3
     - An OR of status 7 and enable 7 raises host_irq whenever enable 7 is
       set, and rewiring the spare flop's Q, which is also its scan output,
       breaks the chain after it.
     - minor
     - The AND of status 7 and enable 7 joins the interrupt request's next
       state, and the functional loads join the existing Q net.
     - The bench case with bit 7 set but not enabled and the unit test with
       bit 7 enabled but clear; the scan shift through the eight chains of
       the 2.0.1 layout (``make eco2-checks``, passed in run signoff-16)
   * - 2.0.1-4
     - A read term ORed at the holding register's D pin follows
       irq_status[7] while the address stays at 0x004, so the held read data
       can change while the acknowledge crosses to reg_clk.
     - minor
     - The term joins the data input of the load select on access_stage4.
     - The sign-off's crossing check on the 2.0.1 layout (runs eco2-dev2 and signoff-16);
       the unit test's reads with the event placed 0 to 7 cycles into the
       access
   * - 2.0.1-5
     - Release 1.1's ECO scripts sweep unloaded cells (the revision's bit 0
       tie-low after the change), remove and re-place fillers, legalize and
       repair, each a base-layer change, and the spare cells and nets are
       dont_touch, so connection edits are refused.
     - minor
     - 2.0.1 has its own layout script without sweep, fill, legalization or
       repair. It lifts dont_touch only on what it edits and sets it back,
       and tie nets that lose a load are routed again.
     - The sign-off's frozen check (base layers, no exceptions) and the
       goals of no cell added, removed, moved or resized (runs eco2-dev,
       eco2-dev2 and signoff-16); the mask compare, with every layer below Metal1 the same

Release 3.0
-----------

The plan for release 3.0 (revision 4 on new base layers, and less power in
reception) was reviewed in the same way, by reading only and in one round,
against the requirements and 2.0.1's RTL, documents and run records. No 3.0
netlist or activity existed yet, so the power figures below are those of
run signoff-15, and rows marked (3.0) are covered by work that 3.0 will
carry. The plan carries the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 3.0-1
     - The estimator multiplier takes its operands from a plain OR of the
       registers of five clients (frame_sync, pilot_estimator, time_wiener,
       channel_stats and freq_wiener). The OR is right only because an idle
       client loads zero. If those registers were loaded only with valid
       data they would keep their last value, and the bus would mix them:
       DOPPLER_STAT would come out wrong in channel_stats' pilots_line[1]
       cycle, and H, car_i, car_q and car_csi wrong in every mode.
     - serious
     - Operand registers that drive an OR bus, those of the estimator
       multiplier's clients and of the carrier store's clients, go on
       loading zero while idle. Only a register that feeds one multiplier
       alone holds its value between valid loads.
     - Every mode run of the frozen testbench on the RTL and on the mode C
       netlist; the specification's list of the operand registers that hold
       and those that load zero; the sign-off's fault ``stats_operand_hold``,
       channel_stats' operands held while idle, which the mode C run
       catches at its first carrier (release 3.0, run signoff-19)
   * - 3.0-2
     - 2.0 and 2.0.1 have the same cells and places, yet power rose from
       27.98 to 30.60 mW, 0.79 mW of it in the clock network and 1.81 mW
       in the flops (run signoff-15). The 2.0.1 testbench polls STAT_COUNT,
       DELAY_STAT and IRQ_STATUS back to back after frame lock, and every
       register access opens all five unit clock gates
       (``register_active``). One power figure over the whole run cannot
       tell less polling power from less reception power.
     - serious
     - Power is judged twice with the sign-off's own figure, over the whole
       workload and over a stated stretch of steady reception with no
       register access, which is the sign-off's power window in a second
       configuration. Each is compared with the same figure of the base.
     - The sign-off power of the base and of 3.0 under both
       configurations, in one table (the specification, Clock gating of
       release 3.0, Results; runs signoff-18 and signoff-19)
   * - 3.0-3
     - With the ID left at 0x4842_0003 on new base layers, firmware could
       not tell a 3.0 part from a 2.0.1 part, and metal-only fixes on the
       two bases would both step to revision 4.
     - minor
     - 3.0 is revision 4 (0x4842_0004) with the register map unchanged,
       folded into rtl/ and tb/ before the testbench is frozen.
     - The ID read of the testbench's ``core_reset`` run, and the reset
       check (``make check-reset``)
   * - 3.0-4
     - An idle power figure measured by a script of the project on a short
       simulation would be a second power check beside the sign-off's, on
       a stimulus that the frozen testbench does not hold.
     - minor
     - No such script. The figure of steady reception comes from the
       sign-off's own power window.
     - The sign-off power under the window configuration (3.0)
