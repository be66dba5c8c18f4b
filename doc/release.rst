Noise mitigation block: releases
================================

Release 1.6
-----------

Release 1.6 of ``noise_mitigation`` changes one rule of the capture
buffers and is laid out again from its RTL on the release 1.5 floorplan,
power grid and clock structure. It is a drop-in for release 1.5 at the
chip: the same ports, pin positions and layers, pin order, outline, port
budgets and clock insertion delay.

**Difference from release 1.5.** A crossing now drops every lane that
cannot come due in the period that it starts: a lane whose enable, as
loaded at the crossing, is disabled, as before, or whose phase, as loaded
there, is not below the period measured at that crossing. A dropped lane
stops being missed, and a buffer reserved for it is passed on by the
release rule at the same edge. In release 1.5 a buffer reserved for a
lane that stayed enabled at a phase at or beyond the mains period stayed
reserved, and the lane stayed missed, for as long as the period stayed
that short; with two such lanes no window was captured and no lane was
updated until the period grew again or the host disabled them. The
releases differ only when a lane's phase is not below the measured period:
in release 1.6 such a lane is not missed and holds no buffer, and the
other lanes go on being captured and updated. Every other code, port,
format, latency, counter, reset and configuration behaviour is release
1.5's.

What changed in the design and the build:

* RTL: the tracker's ``lane_in_reach`` (enable and phase below the
  measured period, per lane, in crossing cycles) replaces the shadow
  enable in the capture buffers' drop (doc/plan.rst, Capture buffer).
* Model, testbench and specification: the same rule in the model; the
  ``overrun`` run ends with the case of lanes that leave the period while
  a buffer is reserved for one of them (doc/plan.rst, Verification;
  runs/release_1_6.rst). The fault ``reach_ignored_at_crossing`` puts
  release 1.5's rule back into a copy of the RTL and fails the bench.
* Layout: a full build from synthesis to GDS. The flow's choice of the
  spare flip-flops' clock feeds now aims later by the length of each
  spare's own clock wire, so that each spare lands within the functional
  registers' arrivals at both corners (runs/release_1_6.rst).
* Sign-off: the mutant draw over all modules is back at its bar, and the
  pending list and its ``tool:`` row are removed.

The release run ``signoff16`` is a ``make signoff`` from a clean clone of
commit 42d5c3c (the later commits add documents, the run's figures and
the release 1.4 ECO scripts outside the build) with an empty home folder
and ``--record -j 6``, 1 h 49 min. It ended **SIGNOFF PASS** with 31
checks passed, among them frozen (4 of 4, 0 changes), DRC (3 of 3),
LVS, bench, gate-level, equivalence, mutants (26 of 30 and 19 of 20),
goals (10 of 10), power (16.93 mW) and faults (27 of 27), and the own
checks passed 8 of 8. Release 1.6 is signed off.

================================  ===================  ==============  ==============
figure                            limit or goal        ``signoff15b``  ``signoff16``
================================  ===================  ==============  ==============
power, workload, typical          at most 18.2 mW      16.81 mW        16.93 mW
setup slack, func, slow           at least 0.5 ns      +1.324 ns       +1.169 ns
hold slack, every mode, fast      >= 0                 +0.077 ns       +0.057 ns
capture setup, slow, typical,     >= 0, 40 ns period   +8.761,         +8.764,
fast                                                   +9.264,         +9.267,
                                                       +9.534 ns       +9.538 ns
stall enable, broadcast setup     >= 0                 +3.204,         +2.759,
                                                       +6.505 ns       +6.382 ns
step tags, tag load enable,       >= 0                 +7.101,         +6.635,
capture and engine gate                                +7.235,         +6.815,
enables                                                +3.576 ns       +3.692 ns
mean ``clk`` arrival against      within 50 ps         -8, -27 ps      -2, -31 ps
release 1.1, slow and fast
(hand-off SPEF)
``clk`` skew, slow and fast       0.6 ns               0.275,          0.280,
                                                       0.110 ns        0.121 ns
spare flip-flops within the       every one            2.187-2.283,    2.217-2.304,
functional arrivals, slow and                          0.929-0.984 ns  0.935-0.979 ns
fast
setup, magic-derived rules, slow  at least -1.252 ns   -0.816 ns       -0.914 ns
frozen ports, pins, pin order,    no change            0 changes       0 changes
outline
line and branch coverage          90%                  99.4%, 95.8%    99.4%, 95.8%
mutants, all modules and control  85%, 70%             25 of 30        26 of 30,
                                                       (open),         19 of 20
                                                       19 of 20
faults                            each fails           26 of 26        27 of 27
DRC                               clean                clean           clean
================================  ===================  ==============  ==============

Open rows of release 1.6, each in the README and the records: the gate
saving of release 1.5 below the plan's budget, and the open rows of
release 1.3 that still apply. Release 1.5 is rebuilt from commit 5c9fb73
(``git checkout 5c9fb73 && make signoff``).

Release 1.5
-----------

Release 1.5 of ``noise_mitigation`` is an all-layer revision that carries
the template hold of release 1.4 in its RTL, and a drop-in for release 1.4
at the chip: the same ports, pin positions and layers, pin order, outline,
port budgets and clock insertion delay. Each template update now uses the
step of its own window, for the hold (code 7) and for the shift k alike.
A capture buffer records the owning lane's ``step_active`` in a three-bit
step tag in the first advancing cycle of its capture, and the engine takes
the step from the buffer that it claims. A window captured at step 7 is
never written, however late it is claimed, and a window captured at
another step is written with that step's k even when the lane has since
been set to 7. A held update claims, requests, takes its 512 transfers,
counts framing and ``updates`` and releases the buffer as in release 1.4,
but the engine raises no template write, gain write or trained set and
makes no macro access in its write cycles. Every other code, port, format,
latency, counter, reset and configuration behaviour is release 1.4's.

**Difference from release 1.4.** The two releases differ only when the
engine claims a buffer after the lane's next window has opened at another
step. Nothing in the ring or status images tells the releases apart, so
firmware that may run on release 1.4 silicon keeps the release 1.4 host
rule ("Noise mitigation block: interface", Template hold), which costs
nothing on release 1.5.

What changed in the design and the build:

* RTL: the step tags, the hold decided in the engine from the claimed
  buffer's tag, and ten clock gates, five in the capture buffers (each
  buffer's window registers and tag, each buffer's read register, and the
  capture data register) and four for the engine's stages 1, 2, 3 and 4,
  and 5 (doc/plan.rst, changes 6 and 7). The lanes' macro enable and gain
  load keep their release 1.3 terms.
* Model, testbench and specification: release 1.4's, with the overrun and
  configuration runs changed for the tag; twelve runs, the workload
  stimulus unchanged (runs/release_1_5_bench.rst). Seven hold and tag
  faults stand in the sign-off configuration and fail the bench.
* Layout: a full build on the frozen outline with the release 1.3
  floorplan, power grid and clock structure. The port buffers now stand
  in the L's rows, and each spare flip-flop is hung on the clock tree
  within the functional registers' arrivals (runs/release_1_5_layout.rst).
* Repository: the ECO patches, change script and configuration of release
  1.4 leave the main line. ``make signoff`` builds release 1.5 and the
  release 1.3 floorplan from commit 2364976, whose DEF the frozen check
  holds the ports, pins, pin order and outline to.

The release run ``signoff15b`` is a ``make signoff`` from a clean clone of
commit 4b68e61 (layout and sources of 49392c7; the later commits change
documents only) with an empty home folder and ``--record -j 6``. It ended
SIGNOFF OPEN with 30 checks passed, among them frozen (4 of 4, 0
changes), DRC (3 of 3), LVS, bench, gate-level, equivalence, goals (10 of
10), power (16.81 mW) and faults (26 of 26), and the own checks passed 8
of 8. The mutant draw over all modules caught 25 of 30, one under the
bar, and stays open under the ``tool:`` row of ``tb/pending``: survivor
12 is of a kind that the command sets aside, but its analysis stops at the
command's CPU limit (runs/release_1_5.rst). SIGNOFF OPEN is not signed
off, so release 1.5 is released with that row open. The first attempt
(``signoff15``, 7ed058b) failed the project's insertion delay check
(+0.178 ns slow, +0.050 ns fast from release 1.1 with the hand-off SPEF),
and commit 49392c7 takes one delay cell out of the root chain.

================================  ===================  ==============  ==============
figure                            limit or goal        ``signoff14``   ``signoff15b``
================================  ===================  ==============  ==============
power, workload, typical          at most 18.2 mW      18.14 mW        16.81 mW
setup slack, func, slow           at least 0.5 ns      +1.176 ns       +1.324 ns
hold slack, every mode, fast      >= 0                 +0.082 ns       +0.077 ns
shift setup, slow                 >= 0, 40 ns period   +3.181 ns       +2.547 ns
capture setup, slow, typical,     >= 0, 40 ns period   +8.904,         +8.761,
fast                                                   +9.326,         +9.264,
                                                       +9.576 ns       +9.534 ns
stall enable, broadcast setup     >= 0                 +2.174,         +3.204,
                                                       +5.226 ns       +6.505 ns
step tags, tag load enable,       >= 0                 none            +7.101,
capture and engine gate                                                +7.235,
enables                                                                +3.576 ns
mean ``clk`` arrival against      within 50 ps         +8, +4 ps       -8, -27 ps
release 1.1, slow and fast
(hand-off SPEF)
``clk`` skew, slow and fast       0.6 ns               0.264,          0.275,
                                                       0.106 ns        0.110 ns
setup, magic-derived rules, slow  at least -1.252 ns   -0.925 ns       -0.816 ns
frozen ports, pins, pin order,    no change            0 changes       0 changes
outline
line and branch coverage          90%                  99.4%, 97.4%    99.4%, 95.8%
mutants, all modules and control  85%, 70%             26 of 30,       25 of 30
                                                       18 of 20        (open),
                                                                       19 of 20
faults                            each fails           23 of 23        26 of 26
DRC                               clean                clean           clean
================================  ===================  ==============  ==============

The ``signoff14`` column is the release 1.4 configuration of that run; run
``check15b`` on the same commit as ``signoff15b`` gave the same figures.

Open rows of release 1.5, each in the README and the records: the
mutant draw over all modules at 25 of 30 in the release run and most
others, under a pending row of the sign-off command's proof limit;
the gate saving below the plan's budget; and the open rows of release 1.3
that still apply.

Release 1.4 is rebuilt from commit 4d6edc6 (``git checkout 4d6edc6 &&
make signoff``), with release 1.3 and the ECO in both configurations.

Release 1.4
-----------

Release 1.4 of ``noise_mitigation`` gives a lane's template step code 7 the
hold. A lane whose step, as copied at its latest window opening, is 7 keeps
opening its windows and cancelling with its template and gain; the engine
still claims its full buffers, takes the 512 transfers, counts framing
errors and ``updates`` and releases the buffer, but writes no template
word, no gain and no trained flag. An untrained lane at 7 stays untrained.
A step written to or from 7 acts at the lane's next window opening.

**Change of a documented setting.** Release 1.3 gave the template step's
code 7 the shift k = 8, as code 6 does. A host written for release 1.3 that
uses 7 for k = 8 must write 6. The noise power step ``power_step`` keeps 7
as k = 8. The hold follows the step at the engine's claim, so the host
keeps 7 until ``updates`` has counted the update of every window captured
while the hold was wanted ("Noise mitigation block: interface", Template
hold). Every other code, port, format, latency, counter and reset
behaviour is release 1.3's.

Release 1.4 is a metal-only change on the release 1.3 layout, so a chip
whose base layers come from release 1.3 can take it:

* The RTL, model, testbench and specification changes are patches in
  ``eco/`` on the release 1.3 sources, which stay in ``rtl/``, ``model/``,
  ``tb/`` and ``doc/`` (``make eco-sources``). The hold cases are folded
  into five of the twelve bench runs; the workload run is unchanged
  (runs/template_hold_bench.rst).
* ``eco/template_hold.tcl`` reconnects 32 spare gates of groups 6, 7, 11
  and 12 on the rebuilt release 1.3 routed database and routes only the
  68 nets it touches. No cell is added, removed, moved or resized; the
  router moved one further net (runs/template_hold_eco.rst).
* Its own sign-off configuration, ``signoff/noise_mitigation-eco.toml``,
  with the locked limits, a frozen table on the release 1.3 layout and
  goals of 0 cells added, removed, resized and moved, 69 nets rerouted,
  18.2 mW and +0.5 ns.

Release 1.4 is the layout and views built from commit 4d6edc6. Its
figures come from the whole sign-off run ``signoff14``, which ``make
signoff SIGNOFF_FLAGS="--record -j 6"`` made from a clean checkout of that
commit with an empty home folder; it ran both configurations. It ended SIGNOFF PASS for both: the release 1.3 configuration with 31 checks passed (faults 18 of 18, record 18 of 18), and the release 1.4 configuration with 31 checks passed (frozen 7 of 7, goals 15 of 15, faults 23 of 23; record not applicable, since it recorded). The own checks passed 8 of 8 on each layout, the hand-off check passed on both sets of views, and ``make eco-nets`` passed (runs/template_hold_eco.rst, Release run). Release 1.4 is signed off at 4d6edc6; later commits add documents, records, runs/signoff.csv and pictures only.

================================  ===================  ==============  ==============
figure                            limit or goal        ``signoff13``   ``signoff14``
================================  ===================  ==============  ==============
power, workload, typical          at most 18.2 mW      18.13 mW        18.14 mW
setup slack, func, slow           at least 0.5 ns      +1.176 ns       +1.176 ns
hold slack, every mode, fast      >= 0                 +0.081 ns       +0.082 ns
capture setup, slow, typical,     >= 0, 40 ns period   +8.904,         +8.904,
fast                                                   +9.327,         +9.326,
                                                       +9.576 ns       +9.576 ns
stall enable, broadcast setup     >= 0                 +2.188,         +2.174,
                                                       +6.317 ns       +5.226 ns
lane macro and gain load          >= 0                 +6.972 ns       +6.968 ns
enables from the stall enable
``clk`` skew, slow and fast       0.6 ns               0.263,          0.264,
                                                       0.105 ns        0.106 ns
setup, magic-derived rules, slow  at least -1.252 ns   -0.884 ns       -0.925 ns
cells added, removed, resized,    0                    (release)       0, 0, 0, 0
moved
nets rerouted                     69                   (release)       69
frozen ports, pins, outline,      no change            (release)       0 changes
clock tree, placement, base
layers
new nets, worst setup and hold    >= 0                 none            +4.951 (slow),
                                                                       +0.151 ns (fast)
capture simulation, each clock    no mismatch          pass            pass, patched
                                                                       reference
line and branch coverage          90%                  99.4%, 97.4%    99.4%, 97.4%
mutants, all modules and control  85%, 70%             26 of 30,       26 of 30,
                                                       18 of 20        18 of 20
================================  ===================  ==============  ==============

At 4d6edc6 ``make handoff`` writes the release 1.4 views into
``build/handoff`` from the ECO layout, with the patched plan, interface and
model, and ``make handoff-1.3`` the release 1.3 views into
``build/handoff-1.3``. The
hand-off check passed on both in ``signoff14``. The stall enable figure
of ``signoff13`` for the lane enables comes from the release 1.3 layout
in the same run, whose report names them from this release on.

Open rows of release 1.4, each in the README and the records: the host
rule, which the bench shows only in its failing direction; the two macro
hold faults that only the RTL assertion catches; the long nets to the
spare groups and the remaining spare inventory; and the open rows of
release 1.3.

Release 1.3 is rebuilt from commit 2364976 (``git checkout 2364976 &&
make signoff``), and by ``make final handoff-1.3`` at commit 4d6edc6.

Release 1.3
-----------

Release 1.3 of ``noise_mitigation`` adds a timed and simulated scan
capture mode, puts every spare flip-flop on a free-running branch of the
clock tree and fixes the testbench's ring reset race. Function, formats,
latencies, port budgets, pins and outline in the functional mode are
those of release 1.2. The changes:

* The capture mode (``constraints/capture.sdc``): ``scan_mode`` held at 1,
  both clocks at 40 ns, 16 ns port budgets, ``scan_en`` timed from its
  port to every scan multiplexer and clock gate test enable, the resets
  through the synchronizer bypass with recovery and removal, ``mains_zc``
  into its synchronizer with the tester's budget, and the crossings under
  their functional 10 ns bound. The asynchronous inputs' constraints moved
  to a file of their own, which the functional and shift modes read too
  (integration notes, Scan).
* The own check ``capture``, a scan capture simulation of the final
  netlist against the netlist before scan insertion, with the 256 SRAM
  read register bits masked (runs/capture_sim.rst).
* Spare flip-flops as ordinary sinks of ``clk`` on free-running leaves, 13
  of them behind a leaf buffer of their own beside them, and a third cell
  in the root delay chain (integration notes, Spare cells).
* A setup repair after detailed routing with the kit's magic-derived
  rules, aimed at -1.0 ns, which sized up seven cells
  (runs/magic_rules_repair.rst).
* The ring reset asserted and released a quarter ``ring_clk`` period from
  either edge in the testbench (runs/ring_reset_race.rst), and the
  ``scan_en`` tree buffers kept out of the notch (runs/release_1_3.rst).

Release 1.3 is the layout and views built from commit 06333c1. Its
figures come from the whole sign-off run ``signoff13``, which ``make
signoff SIGNOFF_FLAGS="--record -j 7"`` made from a clean checkout of that
commit with an empty home folder (runs/release_1_3.rst). It ended SIGNOFF
PASS with 30 checks passed, the eight own checks and the hand-off check
passing.

================================  ===================  ==============  ==============
figure                            limit or goal        ``signoff12``   ``signoff13``
================================  ===================  ==============  ==============
power, workload, typical          at most 18.2 mW      18.01 mW        18.13 mW
power, slow and fast corner       none                 14.61,          14.71,
                                                       22.62 mW        22.76 mW
setup slack, func, slow           at least 0.5 ns      +1.315 ns       +1.176 ns
hold slack, every mode, fast      >= 0                 +0.059 ns       +0.081 ns
setup slack, shift, slow          >= 0, 40 ns period   +3.178 ns       +3.181 ns
setup slack, capture, slow,       >= 0, 40 ns period   not timed       +8.904,
typical, fast                                                          +9.327,
                                                                       +9.576 ns
hold slack, capture, slow,        >= 0                 not timed       +0.308,
typical, fast                                                          +0.165,
                                                                       +0.081 ns
removal, capture, fast            >= 0                 not timed       +0.167 ns
capture simulation, each clock    no mismatch          not run         64 patterns,
                                                                       176,512 bits,
                                                                       16,384 masked
stall enable, broadcast setup     >= 0                 +2.338,         +2.188,
                                                       +6.311 ns       +6.317 ns
``clk`` skew, slow and fast       0.6 ns               0.238,          0.263,
                                                       0.098 ns        0.105 ns
mean insertion delay at ``clk``   within 50 ps of      2.289,          2.306,
(flow extraction), slow, fast     release 1.1          0.972 ns        0.988 ns
the same, hand-off SPEF           within 50 ps         2.359,          2.358,
                                                       0.944 ns        0.967 ns
spare flip-flops against the      free-running         10 of 14        -0.012 to
mean, slow                                             gated           +0.139 ns
setup, magic-derived rules, slow  at least -1.252 ns   -1.025 ns       -0.884 ns
clock slew at typical             150 ps               138 ps          94 ps
static IR drop, worst rail        2%                   0.030%          0.027%
utilization over the L            52% within 3         51.8%           51.8%
DRC (kit's extra rules), LVS      clean                clean           clean
line and branch coverage          90%                  99.4%, 97.4%    99.4%, 97.4%
mutants, all modules and control  85%, 70%             26 of 30,       26 of 30,
                                                       18 of 20        18 of 20
sample, tone latency, symbol      4, 6, 4,096 cycles   4, 6, 4,096     4, 6, 4,096
placed cells, cell area           none                 30,181,         30,216,
                                                       438,497 um2     437,827 um2
================================  ===================  ==============  ==============

The SRAM share of every power figure here is the power check's, and is an
estimate. ``make handoff`` writes the release 1.3 views into
``build/handoff``, with the SDC of the ``func``, ``shift`` and ``capture``
modes; the Liberty views stay functional. The hand-off check passed on
them in ``signoff13``.

Open rows of release 1.3, each in the README and the record:

* No stuck-at coverage figure, since no tool for test pattern generation
  or fault simulation is installed; the SRAM boundary is not observed in
  capture, and no at-speed capture is timed.
* The capture buffer and update engine gates stay out (1.58 mW on a trial
  layout, with two survivors under the release 1.2 testbench).
* The spare flip-flops' own buffers make them the latest ``clk`` sinks,
  up to +0.139 ns against the mean at the slow corner.
* The magic-derived extraction rules, whose slow-corner setup stays
  0.884 ns short, and the status counter read interval at 4 pairs stay
  open as in release 1.2.

Release 1.2 is rebuilt from commit b79e6ff (``git checkout b79e6ff &&
make signoff``); what follows describes releases 1.2 to 1.0 as released,
at their own commits.

Release 1.2
-----------

Release 1.2 of ``noise_mitigation`` lowers the power on the sustained
workload at the typical corner from 20.24 mW to 18.01 mW. Function,
formats, latencies, modes, port budgets, pins and outline are those of
release 1.1, whose wrapping status counters the RTL, model and testbench
of the main line now carry. The changes:

* Clock gates on the configuration ring (262 registers) and image (135)
  in ``ring_clk``, with enables made in ``ring_clk``; on the tracker's
  settings, period, ``seen`` and ``locked`` (129), enabled at a crossing;
  and on the whitener's fill address and flags (12). Each gate's test
  enable is ``scan_en`` (plan, RTL freeze).
* A clock tree built for power, its repeaters up to 800 um apart and its
  slew aim relaxed, with a root delay chain beside the root buffer that
  keeps the mean insertion delay at ``clk`` within 50 ps of release 1.1
  at the slow and the fast corner (plan, Clock tree).
* Fourteen groups of spare cells (182 cells) across both arms of the L,
  each with a scan flop on a nearby ``clk`` leaf in a chain (integration
  notes, Spare cells).
* Buffers on wires over 300 um and a slew margin on data nets before
  global routing, which keep the slow-corner slack with the kit's
  magic-derived rules at -1.025 ns, above release 1.1's -1.252 ns.

Each change's expected and measured saving is in runs/power_recovery.rst.

Release 1.2 is the layout and views built from commit 1532d8e. Its
figures come from the whole sign-off run ``signoff12``, which ``make
signoff SIGNOFF_FLAGS=--record`` made from a clean checkout of that commit
with an empty home folder (runs/release_1_2.rst). Every check passed in it
but ``faults``, where the project's own fault for the magic-rule check
could not run its clean pass. Commit b79e6ff mends only that fault's
command, and the fault check alone then passed 17 of 17 on the same
layout. The same ``make signoff`` from a clean checkout of b79e6ff with an
empty home folder (run ``signoff12b``) rebuilt the same layout, every
recorded figure equal, and ended SIGNOFF PASS with 30 checks passed, the
seven own checks and the hand-off check passing. Release 1.2 is signed
off at b79e6ff; the release commit adds documents and records only.

================================  ===================  ==============  ==============
figure                            limit or goal        release 1.1     ``signoff12``
================================  ===================  ==============  ==============
power, workload, typical          at most 18.2 mW      20.24 mW        18.01 mW
power, slow and fast corner       none                 16.39,          14.61,
                                                       25.32 mW        22.62 mW
setup slack, func, slow           at least 0.5 ns      +1.492 ns       +1.315 ns
hold slack, func, fast            >= 0                 +0.082 ns       +0.059 ns
setup, hold slack, shift          >= 0, 40 ns period   +3.129,         +3.178,
                                                       +0.082 ns       +0.059 ns
stall enable, broadcast setup     >= 0                 +2.572,         +2.338,
                                                       +6.450 ns       +6.311 ns
``clk`` skew, slow and fast       0.6 ns               0.146,          0.238,
                                                       0.051 ns        0.098 ns
mean insertion delay at ``clk``   within 50 ps of      2.293,          2.289,
(flow extraction), slow, fast     release 1.1          0.986 ns        0.972 ns
the same, hand-off SPEF           within 50 ps         2.353,          2.359,
                                                       0.964 ns        0.944 ns
setup, magic-derived rules, slow  at least -1.252 ns   -1.252 ns       -1.025 ns
clock slew at typical             150 ps               65 ps           138 ps
static IR drop, worst rail        2%                   0.042%          0.030%
utilization over the L            52% within 3         51.8%           51.8%
DRC (kit's extra rules), LVS      clean                clean           clean
line and branch coverage          90%                  99.4%, 97.7%    99.4%, 97.4%
mutants, all modules and control  85%, 70%             26 of 30,       26 of 30,
                                                       18 of 20        18 of 20
sample, tone latency, symbol      4, 6, 4,096 cycles   4, 6, 4,096     4, 6, 4,096
placed cells, cell area           none                 29,908,         30,181,
                                                       439,685 um2     438,497 um2
================================  ===================  ==============  ==============

The SRAM share of every power figure here is the power check's, which
weights each SRAM clock-pin state by independent pin duties, and is an
estimate. ``make handoff`` writes the release 1.2 views into
``build/handoff`` with the files listed under release 1.1, and the
hand-off check passed on them in ``signoff12``.

Open rows of release 1.2, each in the README and the record:

* ``signoff12`` ended SIGNOFF FAIL on the magic-rule fault's command
  alone; ``signoff12b`` at b79e6ff passed (see above).
* The capture buffer and update engine gates, 1.58 mW more, are left out
  because the locked testbench then caught 25 of 30 mutants, under the
  bar.
* Most spare flops hang on gated leaves, with stubs up to 335 um, and set
  the worst clock slew.
* The testbench's ring shift abort races ``ring_out``'s sample (plan,
  Verification).
* The magic-derived extraction rules, the status counter read interval at
  4 pairs, untimed capture mode and the shift-only scan simulation stay
  open as in release 1.1.

Releases 1.0 and 1.1 are rebuilt from their commits (2e063e4 and
44a2d35).

Release 1.1
-----------

Release 1.1 of ``noise_mitigation`` makes the status counters ``skipped``
and ``missed`` of each lane and ``framing`` wrap from 255 to 0, as
``updates`` already did, where release 1.0 held them at 255. The host
takes differences between read-outs, and a read-out changes nothing in the
block, so an update that is never shifted out or a ring reset during a
read-out loses no event. The plan gives, under Status counters, the
longest interval at which the host must read each counter. No port,
register, clock gate, clock net or other field changes.

The change is an ECO on the routed release 1.0 database. Each of the nine
counters has one input tied to remove its saturation term, one input of
its top-bit gate tied, and one new ``sg13g2_xor2_1`` in the place of four
fillers, because synthesis had merged the term into the top bit's logic,
so no counter is metal-only (runs/eco_counters_wrap.rst). No other cell
is added, removed, resized or moved, and the clock tree, scan chains,
pins and outline are those of release 1.0.

Release 1.1 is the layout and the views built from commit 4fa6b6c, with
the documents of the release commit, since the commits after 4fa6b6c
change documents and records only.
Every figure below comes from the whole sign-off run ``signoff11``, which
``make signoff SIGNOFF_FLAGS=--record`` made from a clean checkout of that
commit with an empty home folder (runs/release_1_1.rst). It rebuilt
release 1.0 and the ECO and ran both sign-off configurations side by
side: ``noise_mitigation-eco`` on the ECO database, and
``noise_mitigation`` on release 1.0. Both ended SIGNOFF PASS, with 31 checks passed each, so release 1.1 is
signed off at that commit and release 1.0 signs off again from the same
sources. The release run ``release2`` (``--release``) on the ECO database
then ended SIGNOFF PASS with 32 checks passed, its record check included.

What changed from release 1.0
-----------------------------

* ``skipped``, ``missed`` and ``framing`` wrap (interface, Status; plan,
  Status counters).
* The netlist, the GDS, the SPEF and the timing views are those of the ECO
  database. The pins and the outline are unchanged, the abstract's
  obstruction moved slightly where the new wires run, and the constraints
  are the same files.
* The testbench has the ``wrap`` run, which takes every counter through
  255 to 0 with read-outs before and after the wrap, after an update that
  was never shifted out and after ring resets during a read-out
  (design review, rows 14 to 17).
* Release 1.0 is still built by ``make final`` from the unchanged RTL and
  flow scripts, and ``make handoff-1.0`` writes its views into
  ``build/handoff-1.0``. ``make handoff`` now writes the release 1.1
  views.

Views
-----

``make handoff`` writes the views of release 1.1 into ``build/handoff``
from the ECO database and holds them to the routed block with the
hand-off check, which passed with no failure in ``signoff11``.
The views and how to read them are described in "Noise mitigation block:
integration".

================================  ==========================================
file                              content
================================  ==========================================
``noise_mitigation.gds``          layout, with the L as its boundary
``noise_mitigation.lef``          L-shaped abstract, Metal1 to TopMetal1
                                  obstructed inside the edge margin
``noise_mitigation_slow.lib``     timing view, 1.08 V, 125 C
``noise_mitigation_fast.lib``     timing view, 1.32 V, -40 C
``noise_mitigation.v``            netlist without supplies and physical cells
``noise_mitigation_pg.v``         netlist with supplies and every cell
``noise_mitigation_slow.spef``    parasitics, capacitance times 1.12
``noise_mitigation_fast.spef``    parasitics, capacitance times 0.88
``noise_mitigation_func.sdc``     functional constraints, read alone
``noise_mitigation_shift.sdc``    scan shift constraints, read alone
``doc/``, ``model/``              specification and reference model
================================  ==========================================

Figures
-------

Release 1.1 against release 1.0. The ECO rows come from the frozen check
and goals of ``noise_mitigation-eco``, and the stall enable, broadcast and
skew rows from the project's own checks on the ECO database in
``signoff11``. The power at the slow and fast corners comes from ``make
power-corners``, which ran on the same ECO database in the project's tree
(run ``eco_power``).

===================================  ===================  ==============  ==============
figure                               limit                ``signoff10``   ``signoff11``
===================================  ===================  ==============  ==============
setup slack, func, slow              >= 0, 10 ns period   +1.492 ns       +1.492 ns
hold slack, func, fast               >= 0                 +0.082 ns       +0.082 ns
setup slack, shift, slow             >= 0, 40 ns period   +3.127 ns       +3.129 ns
hold slack, shift, fast              >= 0                 +0.082 ns       +0.082 ns
stall enable, broadcast setup        >= 0                 +2.764,         +2.572,
                                                          +6.450 ns       +6.450 ns
``clk`` skew, slow and fast          0.6 ns               0.148,          0.146,
                                                          0.052 ns        0.051 ns
static IR drop, VDD and VSS          2%                   0.042%,         0.042%,
                                                          0.031%          0.031%
die area                             2,872,100 to         2,872,104 um2   2,872,104 um2
                                     2,872,105 um2
utilization over the L, placement    52% within 3         51.8%           51.8%
DRC (kit's extra rules), LVS         clean                clean           clean
power, workload, typical corner      none                 20.24 mW        20.24 mW
power, workload, slow and fast       none                 16.39,          16.39,
                                                          25.32 mW        25.32 mW
line and branch coverage             90%                  99.4%, 97.7%    99.4%, 97.7%
mutants, all modules and control     85%, 70%             26 of 30,       26 of 30,
                                                          18 of 20        18 of 20
sample, tone latency, symbol         4, 6, 4,096 cycles   4, 6, 4,096     4, 6, 4,096
cells added, removed, resized,       at most 9, 0, 0, 0   none            9, 0, 0, 0
moved by the ECO
nets rerouted by the ECO             at most 58           none            50
===================================  ===================  ==============  ==============

Open rows
---------

No check of the sign-off command is open in either configuration, and the
project has no pending list (``signoff/pending``). The following stay
open outside its checks and are listed in the integration notes and the
README:

* At the tracker's shortest mains period, 4 pairs, a lane that the engine
  holds can count 256 skips between two snapshots of the fastest
  read-out, so the host cannot read ``skipped`` often enough there. From
  5 pairs on every counter can be read in time (plan, Status counters).
* No counter was metal-only. Each has one new cell in place of four
  fillers, and the tie-low nets that the ECO joined are those of the
  SRAMs' unused pins, up to 456 um away (runs/eco_counters_wrap.rst).
* With the kit's magic-derived extraction rules, which give about 2.4
  times the capacitance of the pattern rules that the flow and the
  sign-off command use, release 1.0 misses setup at the slow corner by
  1.252 ns (``make rc-rules``). The kit's reference flow extracts with the
  pattern rules, and the process specification's plate capacitance cannot
  tell the two sets apart, so which rules match the silicon was not
  established.
* The capture mode of scan is not timed, and the scan simulation shifts
  only.
* The mutant bar is met because the draw leaves out a survivor that an
  earlier draw held, not because of a new test. The release 1.1 draw has
  the same survivors as release 1.0. The sign-off command's proof limit
  does not follow ``patience`` (runs/mutant_patience.rst).
* The ``wrap`` run is the one bench run that the sign-off command's limit
  of twelve leaves, so it covers every case of rows 14 to 17 of the
  design review. Most of its difference checks follow from its snapshot
  checks, and only ``framing`` is also checked against the testbench's
  own count of spoiled updates.
* The release run ``release2`` leaves out the kit's extra DRC rules, as
  its notes say. ``signoff11`` ran them and passed.
* The lock check passed in ``signoff11``, whose clean checkout had the
  locked copy beside it.

Release 1.0
-----------

Release 1.0 is commit 2e063e4 (tag ``v1.0``), with the layout and views of
commit 836aca2. Its figures come from the whole sign-off run
``signoff10``, made from a clean checkout of commit 836aca2, and the
release run ``release1`` on the same database, which both ended SIGNOFF
PASS (runs/release.rst). ``signoff11`` built it again from the same RTL
and scripts and ran its configuration on it: it ended SIGNOFF PASS with 31 checks passed, its record check found every figure within 2% of those recorded at the release, and its lock check passed.
