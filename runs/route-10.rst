route-7 to route-10: thin margins after the RTL changes, and repair after routing
=================================================================================

Four layouts were built after the register port, the FFT assertion and the
window-shift reference changed the RTL, and after the scan chains were made
to end on flops with a reset. Each was judged with the sign-off groups slack,
electrical and, where noted, crossings, antenna, routing and placement.

========= ======== ============ ============ ========================================
run       commit   setup (ns)   hold (ns)    electrical
========= ======== ============ ============ ========================================
route-6   54749fe  +0.952       +0.082       pass
route-7   7ede99f  passes       passes       memory address slew 0.661 ns (limit
                                             0.595), nets of 332 and 308 fF (300)
route-8   fa57667  +0.191       +0.041       one net of 301.6 fF
route-9   174c804  +0.047       +0.018       pass
route-10  174c804  +0.781       +0.018       pass
========= ======== ============ ============ ========================================

route-7 was built from the RTL before the window-shift change, with the
chain fix of the scan stitcher in the working tree. Its reset check on the
placed netlist passed, the first time since the chains were stitched. The
electrical faults came from nets that detailed routing made longer than the
global routes had promised, so the repair margins were raised to 40% on
capacitance and 20% on slew (route-8).

route-8 carried the new RTL. Its worst setup path ran from the statistics
unit's operand register through the estimator multiplier's operand OR into
the partial products, and two thirds of its delay was wire::

  u_channel_stats.estimator_multiplier_stats_b_im[13]/Q  398 fF  slew 1.26  1.11 ns
  _054944_/X (sg13g2_or4_2)                               397 fF  slew 1.24  1.55 ns

route-9 added a wire-length limit of 600 um and a 0.2 ns setup margin to
repair (the settings of 174c804, without its repair stage). The long net above was buffered, but the next one, from the
frequency filter's output register to the equalizer's multiplier across the
memory rows, took its place behind an sg13g2_inv_2 that drove 425 fF, and
setup fell to +0.047 ns. The global routes again underestimated the routed
load.

route-10 adds a repair stage after detailed routing (flow/eco.tcl). It
extracts the routed parasitics, repairs loads, slews, setup and hold on
them, legalizes the new and resized cells, routes again every net whose pins
or cells changed (1,532 of them) and only then fills. Repair resized 17
drivers for load, inserted 3 buffers, found no setup path under the margin
and inserted 486 hold buffers for 20 endpoints that extraction had moved.
The detailed router ended with no violations and put jumpers on two nets
for antennas. The sign-off slack is now +0.781 ns for setup. The worst hold
is +0.018 ns in shift at the fast corner, on the path from scan_in[3] into
the first flop of its chain, which the flow does not repair because it times
func alone; func hold is +0.129 ns.

The cell count went from 66,989 (route-7) to 69,107 with the new RTL and to
70,752 with the wire-length buffers and the hold buffers of the repair.
Not judged on these runs: DRC, LVS, power and IR drop, which the whole
sign-off run covers.

Each stage of the two fixed pipelines on route-10, routed and extracted, at
the slow corner (``make pipeline-slack``):

========================================== ========== =============
stage                                      endpoints  worst slack
========================================== ========== =============
butterfly read and capture                 192        +1.747 ns
butterfly select                           64         +4.024 ns
butterfly partial products                 141        +0.857 ns
butterfly multiplier sum                   38         +1.257 ns
butterfly add, subtract, narrowing         192        +1.317 ns
butterfly write                            417        +3.243 ns
readout read and capture                   192        +1.747 ns
readout bank select                        64         +4.024 ns
readout multiplier stage 1                 99         +0.754 ns
readout multiplier stage 2                 46         +0.907 ns
readout narrowing                          138        +1.610 ns
readout output register                    68         +2.938 ns
========================================== ========== =============

The memory clock pins lead their capture registers by 0.727 to 0.836 ns at
the slow corner and 0.276 to 0.330 ns at the fast one (``make clock-report
CLOCK_STAGE=6_final``).
