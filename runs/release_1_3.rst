Release 1.3 run
===============

Release 1.3 was built and judged from a clean checkout of commit 06333c1,
cloned into a folder of its own beside the locked copy of the limits, with
an empty ``build/`` and an empty home folder. The run ``signoff13`` was::

  make signoff SIGNOFF_FLAGS="--record -j 7"

It built the main line from synthesis to GDS, wrote and checked the
hand-off views in the three modes, ran the whole sign-off, then the
project's own checks and the clock gating report.

Result
------

Every check passed::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 21 s
  PASS  crossings    10 of 10 items passed, 186 s
  PASS  bench        16 of 16 items passed, 508 s
  PASS  power        4 of 4 items passed, 610 s
  PASS  slack        60 of 60 items passed, 617 s
  PASS  lvs          11 of 11 items passed, 692 s
  PASS  constrained  26 of 26 items passed, 702 s
  PASS  clocks       24 of 24 items passed, 702 s
  PASS  exceptions   3 of 3 items passed, 702 s
  PASS  ir           2 of 2 items passed, 764 s
  PASS  gatesim      24 of 24 items passed, 770 s
  PASS  mutants      2 of 2 items passed, 1102 s
  PASS  drc          3 of 3 items passed, 4213 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       18 of 18 items passed, 203 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=18.127 period_ns=10 setup_slack_ns=1.1758 hold_slack_ns=0.081392 ...
  SIGNOFF PASS noise_mitigation: 30 passed; not applicable: frozen, rebuilt, levels, record

The lines of design, size, structure, placement, routing, coverage, grid,
antenna, parasitics, electrical, corners, macros, sdc and rtl, all PASS,
are left out above. The own checks, the hand-off check and the clock
gating report::

  hand-off check (layout, timing, constraints): pass, 0 failures
  PASS  scan_shift     8 chains of 372-408 flops, 508 shifts
  PASS  capture        clk 64 patterns, 176512 bits compared, 16384 masked;
                       ring_clk 64 patterns, 176512 bits compared, 16384 masked
  PASS  reset_x        6 control outputs known through reset and 6082 cycles after, ...
  PASS  utilization    51.8% over the L, target 52% within 3
  PASS  skew           clk 0.263 ns slow, 0.105 ns fast; 0.269 and 0.103 ns with the corners' capacitance;
                       mean arrival against release 1.1 +0.005 ns slow, +0.003 ns fast
  PASS  bench_figures  symbol cycles 4096, sample latency 4, tone latency 6
  PASS  stall_bcast    stall_en 2.188 ns, bcast 6.317 ns, clock gate enables from stall_en 7.076 ns (4 gates)
  PASS  rc_rules       setup -0.884 ns at the slow corner, floor -1.252 ns
  checks: 8 passed, 0 failed
  clk registers behind a clock gate: 2116 of 2606, 81.2%
  power 18.127 mW, clock network 2.286 mW, sequential 6.667 mW, clock gates 0.027 mW

The whole ``make signoff`` took 76 min 37 s. ``make layout-picture`` on
its build drew doc/layout.png. ``make power-corners`` on a second build of
the same flow, whose recorded figures equal ``signoff13``'s, gave
14.71 mW at the slow corner and 22.76 mW at the fast.

Capture mode
------------

The worst slack of the three modes in ``signoff13`` (ns; hold includes
removal):

=======  ==========  ==========  ==========  ==========  ==========  ==========
mode     setup slow  setup typ   setup fast  hold slow   hold typ    hold fast
=======  ==========  ==========  ==========  ==========  ==========  ==========
func     +1.176      +2.995      +3.670      +0.308      +0.165      +0.081
shift    +3.181      +5.880      +7.387      +0.308      +0.165      +0.081
capture  +8.904      +9.327      +9.576      +0.308      +0.165      +0.081
=======  ==========  ==========  ==========  ==========  ==========  ==========

Capture setup is set by a ``clk`` to ``ring_clk`` crossing under its 10 ns
bound (``u_config_regs.snapshot[115]`` to ``u_config_ring.ring[250]``), and
hold in every mode by the same two paths: at the slow corner
``u_whitener.active_word[31]`` into the noise power SRAM, at the fast the
``lane_3`` address path below. The capture mode's worst removal is
+0.167 ns at the fast corner (``rst_n`` to ``u_main_reset_sync.stage_2``).
Its paths by group, what failed first and the fix are in
runs/capture_mode.rst. The capture simulation's method and its fault are
in runs/capture_sim.rst; on the ``signoff13`` netlist it compared 176,512
bits for each clock over 64 patterns and masked 16,384 (256 SRAM read
register bits a pattern), with no mismatch and no unknown.

Spare flip-flops
----------------

Every spare flip-flop is a sink of ``clk`` on a free-running leaf, 13 of
them behind a leaf buffer of their own (doc/integration.rst, Spare cells).
The skew check of ``signoff13`` gives their arrivals against the mean
``clk`` arrival:

=============  ===========================  ===========================
corner         arrival against the mean     latest spare flip-flop
=============  ===========================  ===========================
slow           -0.012 to +0.139 ns          ``spare_5_flop``, 2.445 ns
fast           -0.006 to +0.051 ns          ``spare_5_flop``, 1.038 ns
=============  ===========================  ===========================

The mean ``clk`` arrival is 2.306 ns at the slow corner and 0.988 ns at
the fast (flow extraction). The own buffer adds a stage, so the spare
flip-flops arrive late rather than early, and ``spare_5_flop`` is the
latest ``clk`` sink of the block at both corners, within the skew of
0.263 and 0.105 ns. The worst clock-pin slew at the typical corner is
94 ps, at ``u_whitener.zero_word[5]/CLK``, a pin of the tree's own leaves
(138 ps at a spare flip-flop in release 1.2).

Findings of the release 1.2 review
----------------------------------

Spare flip-flops behind clock gates. In release 1.2 ten of the 14 spare
flip-flops hung on leaves behind a unit's clock gate, with clock wires up
to 335 um, and they set the worst clock-pin slew (138 of 150 ps). They now
stay on ``clk`` through the tree, and the skew report fails on a spare
flip-flop behind a clock gate. Run on the release 1.2 layout it fails
with ten such flip-flops, which is the case it was seen to fail on.

Testbench race. The ring shift task's abort asserted ``ring_rst_n`` at the
falling edge at which ``ring_out`` is sampled. The testbench now asserts
and releases the ring reset a quarter ``ring_clk`` period from either edge,
and every run's log equals the release 1.2 testbench's at the design's
clock phases (runs/ring_reset_race.rst).

Instance in the notch. The global placement of the trial ``merge12``
(07e4b5d) left ``scan_en_0_435_buffer`` (sg13g2_buf_2, dont_touch) at
(1247.571, 696.187) um, inside the notch keep-out. The scan stitch step
sets each ``scan_en`` tree buffer at the mean of its group's loads after
the placer, and group 435 straddled the inner corner of the L, with four
ring registers to the west at x of about 1,216 um and two whitener
registers to the south. Detailed placement later moved the buffer out to
(1218.72, 691.74) um, but the floorplan check of CI reads the placement
after global placement and failed on it, as it must. Release 1.2 passed
by chance: its nearest buffer (``scan_en_1_54_buffer``) stood 1.9 um from
the keep-out. The stitch step now steps such a buffer out of the keep-out
(16dee1d). Tried on 07e4b5d, the buffer moved to (1233.12, 696.19) um and
the check passed with timing unchanged. The port buffers are kept in the
core's rectangle, not in the L (flow/port_buffers.tcl), which has not put
a cell in the notch so far but could.

Fast-corner hold. It fell from release 1.1's +0.082 ns to +0.059 ns in
release 1.2, and is +0.081 ns in release 1.3. The worst hold path is the
same in releases 1.2 and 1.3, in every mode: ``lane_3.u_lane_3.position[6]``
to ``A_ADDR[6]`` of the ``lane_3`` template SRAM. Both ends lie in the
subtree of ``lane_3.u_lane_3.u_clock_gate``. The SRAM's ``A_CLK`` is driven
by ``clkbuf_leaf_17__00263_`` and the register by ``clkbuf_leaf_6__00263_``,
whose branches part at ``clkbuf_0__00263_``, and with the SRAM's hold time
of 0.332 ns the path has little room. ``make hold-probe`` times that path
as built, with the spare flip-flops taken off the clock, and with the
root delay chain bypassed (the flow's extraction, the changed nets not
extracted again):

==========================  =================  =================
case                        release 1.2        release 1.3
                            (b79e6ff rebuild)  (f5fe50f rebuild)
==========================  =================  =================
as built                    +0.0543 ns         +0.0757 ns
spare flip-flops off clock  +0.0543 ns         +0.0757 ns
root delay chain bypassed   +0.0543 ns         +0.0757 ns
==========================  =================  =================

The f5fe50f rebuild has the layout of ``signoff13``: its slack, power and
skew figures equal that run's. Neither change moved the path. The root chain is common to launch and capture, and no
spare flip-flop hangs on either branch. The fall came from the power-built
tree of release 1.2, which clocks the SRAM 87 ps after the register at the
fast corner with the late and early derates (1.002 against 0.915 ns).

Setup with the magic-derived rules
----------------------------------

The spare flip-flops' leaves moved the placement, and the magic-rule
check fell to -1.464 ns on the first trial. A setup repair after detailed
routing with those rules brought it to -0.884 ns
(runs/magic_rules_repair.rst).

Figures against release 1.2
---------------------------

====================================  ==============  ==============  ==============
figure                                limit or goal   ``signoff12``   ``signoff13``
====================================  ==============  ==============  ==============
power, workload, typical              18.2 mW         18.01 mW        18.13 mW
power, slow and fast corner           none            14.61, 22.62    14.71, 22.76
setup slack, func, slow               0.5 ns          +1.315 ns       +1.176 ns
hold slack, fast, every mode          0               +0.059 ns       +0.081 ns
setup slack, shift, slow              0               +3.178 ns       +3.181 ns
setup slack, capture, slow            0               not timed       +8.904 ns
stall enable, broadcast setup         0               +2.338, +6.311  +2.188, +6.317
``clk`` skew, slow and fast           0.6 ns          0.238, 0.098    0.263, 0.105
mean insertion delay against 1.1,     50 ps           +6, -20 ps      +5, +3 ps
hand-off SPEF, slow and fast
setup, magic-derived rules, slow      -1.252 ns       -1.025 ns       -0.884 ns
clock slew at typical                 150 ps          138 ps          94 ps
static IR drop, worst rail            2%              0.030%          0.027%
utilization over the L                52% within 3    51.8%           51.8%
line and branch coverage              90%             99.4, 97.4%     99.4, 97.4%
mutants, all and control              26/30, 14/20    26, 18          26, 18
placed cells, cell area               none            30,181,         30,216,
                                                      438,497 um2     437,827 um2
timed endpoints, exceptions           none            16,609, 12      27,939, 17
====================================  ==============  ==============  ==============

The timed endpoints and exceptions grow with the capture mode and the
asynchronous inputs' constraints of their own. The 35 more placed cells
are the 13 spare leaf buffers, the third root delay cell and the
repairs that followed the new placement.

Not checked
-----------

* No stuck-at coverage figure: no tool for test pattern generation or
  fault simulation is installed. The capture simulation is at the shift
  rate, with the resets held and the SRAM read registers masked, so the
  SRAM boundary is not observed in capture.
* No at-speed capture is timed or simulated.
* The hold probe's figures use the flow's extraction, not the sign-off
  corners' scaled capacitance, and do not extract the nets that it
  changes.
* The magic-derived rules are met only to the project's own floor;
  setup with them stays 0.884 ns short at the slow corner.
