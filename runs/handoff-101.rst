handoff-101: hand-off views of release 1.0.1 on route-12
========================================================

``make handoff handoff-compare`` in the working folder, on the tree that
became commit 571a59c. The flow was rebuilt first from synthesis, since the
stage keys had changed with 71856f3, and its final DEF is route-12's byte for
byte (md5 a3b8f056...). This run developed the views that release 1.0.1
hands off; the release run signoff-7 made them again from a clean checkout.

Parasitics
----------

The hand-off extraction (OpenROAD, from the routed DEF, the kit's rules and
the technology LEF's cut resistances) was compared with the parasitics of a
partial sign-off run on the same DEF (``--only slack``, not recorded): the
slow and fast files are equal byte for byte apart from the date line.

The router's extraction, which release 1.0 handed off, was compared with the
same sign-off parasitics at nominal capacitance: the router's has 3.4% more
capacitance in total, and the sign-off's is 0.52 to 1.08 times the router's
on single nets. Scaled to the slow corner and timed under the block's own
constraints in the router's timer, the router's extraction moved smp_valid's
setup slack by 22 ps against the sign-off's parasitics, and the three other
ports sampled by up to 9 ps.

Port constraint files
---------------------

The reference registers that ``flow/port_sdc.tcl`` reads from the timer are
the ones in the sign-off's effective constraints of that partial run:
u_gi_correlator.imaginary_sum[0][5] and u_reg_port.access_write_data[27] at
the slow corner, u_sequencer.slot_out[0] and u_reg_port.host_rdata[11] at
the fast one, in both modes. The router's session picked
u_time_wiener.multiplier_pilot[29] and u_reg_port.access_write_data[25]
at the slow corner on the same parasitics.

Release 1.0's port files were made again on the same layout by ``make
handoff`` at commit c593435; their headers equal release 1.0's (core_clk
1.285 and 1.465 ns, reg_clk 1.395 and 1.577 ns at the slow corner). Both
sets were timed at every port by this run's ``make handoff-compare`` against
the block's own constraints on the sign-off's parasitics. The figures are
the block's own slack less the port file's, least to most over the pins of
the row, in ps; a negative figure is slack that the port file gives and the
block doesn't:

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

The south inputs' +7,212 and +8,239 ps in 1.0's func files are scan_in[2]
and scan_in[3], whose chains start on reg_clk flops: without the crossing's
bound, which 1.0 kept inside as a comment, they were timed as an ordinary
core_clk to reg_clk path. The func resets had no bound in 1.0's files and
were untimed under them, which the compare now fails.

The compare was seen to fail on a port file with one budget eased: with the
-max input delay of the west inputs in demod_func_slow.sdc lowered from
5.2233 to 5.2223 ns, it ended with 33 lines such as::

  compare: FAIL port file func slow: smp_i[0] setup slack 2.7782 ns, the block's own constraints give 2.7772 ns

and exit status 1. The judge's own cases (``make check-handoff-judge``) pass
11 of 11.

Timing models
-------------

Release 1.0's models, timed by this run's compare against the flat block on
the sign-off's parasitics, were up to 241 ps off. The 1.0.1 models are given
in the integration notes (Timing models), from signoff-7. Experiments on the
core_clk offset, each on the slow corner with the port constraints' driver
and loads unless named:

* The flat block with an ideal 0.157 ns ramp at the core_clk pin in place of
  the driver: the hold path to smp_ready arrives at 2.4406 ns, the model's
  clock-to-output arc to the digit, and smp_valid's setup slack is 2.0399 ns,
  the model's 2.1446 ns less the driver's delay into the model's lumped pin
  (0.1064 ns). With the driver, the flat block's clock reaches smp_ready's
  register 19.4 ps sooner after the pin than with the ramp, and the driver's
  delay into the pin's RC wire is 0.1146 ns, 8.2 ps more than into the
  lumped pin: the model is 11.2 ps late on that path. This traces the
  core_clk offset to the 72 fF of wire between the pin and the root buffer.
* A model written with a 0.157 ns slew set on the clock ports, the slew that
  the port constraints' driver gives core_clk, equals the one written
  without it at every port.
* The flat block with the core_clk port net given as a lumped capacitance of
  its total (71.9 fF of wire) in place of its RC network: the core_clk ports
  moved 11.1 to 12.3 ps the other way, so the model's differences there grew
  from -15.3..+11.7 ps to -27.6..+22.8 ps.
* The router's flat timing against the sign-off timer's, same parasitics,
  libraries and port files: within 2.2 ps in setup at every port at both
  corners. In hold the router gives less slack, up to 33.8 ps at smp_valid
  and up to 9.3 ps at the other ports at the slow corner, and 12.6 ps and
  2.5 ps at the fast one. On smp_valid's hold path one sg13g2_a22oi_1 stage
  takes 109 ps in the router's timer and 136 ps in the sign-off's.
* Against the router's own flat timing the model is within -14.5..+10.4 ps
  at the slow corner and -10.4..+8.5 ps at the fast one at every port but
  the four bounded without clock latency.
* OpenROAD's write_timing_model: 40 to 70 ps off at the core_clk ports even
  with the derates left out of the model and of the flat timing, so the
  models stay with the router.

The four inputs that the block bounds only by a set_max_delay without clock
latency (core_rst_n, reg_rst_n, scan_in[2], scan_in[3]) were 0.61 to 0.63 ns
easier in the models than in the flat block at the fast corner and 1.47 to
1.50 ns at the slow one. A model written with ideal clocks put them 2.3 to
16.5 ps on the harder side, over both corners and both cases; commit a8e1737
gives these pins that model's setup and recovery arcs.
