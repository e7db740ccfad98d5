signoff-16: release run of 2.0.1
================================

``make release`` in a fresh clone of commit b9d30b3 with an empty HOME,
alone on the machine but for document edits. It built route-17 from
synthesis (final DEF md5 c3b23d30..., byte for byte release 2.0's), applied
the edits of release 2.0.1 to it (final DEF md5 7e3800c0..., byte for byte
run eco2-1's), wrote both layouts' views, and signed off both
configurations with the release bars against the recorded figures. It took
48 minutes and exited without an error. Verdicts::

  SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS demod_eco2: 31 passed; not applicable: rebuilt, levels, faults

Lines of the two reports::

  demod       PASS  slack        42 of 42 items passed, 64 s
  demod       PASS  drc          3 of 3 items passed, 570 s
  demod       PASS  faults       6 of 6 items passed, 17 s
  demod       PASS  record       16 of 16 items passed, 0 s
  demod_eco2  PASS  frozen       6 of 6 items passed, 179 s
  demod_eco2  PASS  equiv        6 of 6 items passed, 256 s
  demod_eco2  PASS  drc          3 of 3 items passed, 712 s
  demod_eco2  PASS  goals        7 of 7 items passed, 0 s
  demod_eco2  PASS  record       16 of 16 items passed, 0 s
  masks: 6 layers differ: Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0,
         Metal3.drawing 30/0, Via3.drawing 49/0, Metal4.drawing 50/0

Each record check passed 16 of 16 items, and demod's six planted faults were
caught. The project's own checks then passed on both layouts:

========================== ============================== ==============================
check                      2.0 (route-17)                 2.0.1 (eco2-1)
========================== ============================== ==============================
reset, RTL and netlist     pass                           pass, ID 0x4842_0003
scan shift                 8 chains, 1,064 and 1,060      the same chains
latency                    every mode at L_mode           the same, patched bench
floorplan                  124 whole clusters, farthest   121 whole, farthest 198.4 um,
                           142.6 um                       rule for used spares
pipeline stages            at least +0.782 ns             at least +0.782 ns
capture hold, fast         not in ``make checks``         +0.344 and +0.141 ns
new paths                  (none)                         setup +2.773 ns, hold
                                                          +0.283 ns at worst
hand-off compare           PASS, models within 8.1 ps     PASS, models within 8.1 ps
mask compare               (none)                         Metal2 to Metal4 and Via1 to
                                                          Via3 differ; base layers same
========================== ============================== ==============================

``make checks`` of 2.0 does not run the capture hold; on route-17 it gave
+0.345 ns from core_clk to reg_clk and +0.140 ns back at the fast corner
(``make capture-hold``, release 2.0). On 2.0.1 both moved by 1 ps, where
the rerouted wires' coupling moved reg_clk's arrival by 0.1 ps. Nothing
that the release run is meant to run failed or was left out; views at the
typical corner are not part of it.
