Noise mitigation block: integration
===================================

``noise_mitigation`` is the receive impulse-noise canceller and per-tone
noise whitener of the AV2-band powerline modem. It is delivered as a flat
hard block in IHP SG13G2 with seven SRAMs, a main clock ``clk`` of 100 MHz
and a configuration ring clock ``ring_clk`` of 25 MHz. Its outline is an L
whose northeast notch is left to the FFT block. The chip places it as a
block, feeds its supply straps from the chip's TopMetal2 grid and balances
its clocks against the logic around it. What the block does at its ports is
given in the specification ("Noise mitigation block") and in "Noise
mitigation block: interface".

The views that ``make handoff`` writes are those of release 1.6, which
changes one rule of the capture buffers (see Release 1.6) and is built
from synthesis to GDS on the release 1.3 floorplan. Release 1.6's figures
come from its release run ``signoff16`` (a whole ``make signoff`` at
commit 42d5c3c), which ended SIGNOFF PASS, and from the project's own
checks on the same build (release notes). Release 1.6 is a drop-in for
releases 1.4 and 1.5: the ports, pin positions and layers, pin order and
outline are those of release 1.3, which the sign-off command's frozen
check holds against the release 1.3 floorplan, and the port budgets and
the mean insertion delay at ``clk`` are kept. Release 1.5 carried the
template hold of release 1.4 into the RTL with a step tag in each capture
buffer (see Release 1.5). Release 1.4 was a metal-only change on the
release 1.3 layout, and release 1.3 has the ports, pins and outline of
releases 1.0 to 1.2, the wrapping status counters of release 1.1 and the
clock gates, power-built clock tree and spare cells of release 1.2 (see
Clocks, Power and Spare cells), and a timed scan capture mode (see Scan).
The figures below come from run ``signoff13`` of release 1.3 unless
another run is named; those that releases 1.5 and 1.6 change are given
under their names. Releases 1.3 to 1.5 are rebuilt from their own commits
(README).

Release 1.6
-----------

At the ports release 1.6 behaves as release 1.5, with one difference: a
crossing drops every lane that cannot come due in the period that it
starts, a lane whose enable, as loaded there, is disabled or whose phase,
as loaded there, is not below the period measured at that crossing. A
dropped lane stops being missed and a buffer reserved for it is passed on
("Noise mitigation block", Capture buffer). In release 1.5 a lane left
enabled at a phase at or beyond the mains period kept a reserved buffer
while the period stayed that short, and with two such lanes no window was
captured and no lane updated. Firmware needs no change; on release 1.5
silicon it keeps every enabled lane's phase below the mains period, or
disables a lane that it moves beyond it.

For the chip:

* Pins, layers, pin order and outline are unchanged, and so are the port
  budgets, the supplies and the feed points. The frozen check read 0
  changes in ports, pins, pin order and outline against the release 1.3
  floorplan DEF.
* The mean insertion delay at ``clk`` stays within 50 ps of release 1.1:
  -2 ps at the slow corner and -31 ps at the fast corner with the
  hand-off SPEF (mean arrival 2.351 and 0.933 ns against 2.353 and 0.964
  ns).
* The block was synthesized, placed and routed again, so every path, the
  clock tree and the scan chains are new (8 chains of 372 to 408
  flip-flops); the chip's scan patterns must be generated again.
* Every spare flip-flop arrives within the functional registers' arrivals
  at both corners (2.217 to 2.304 ns within 2.164 to 2.366 ns slow, 0.935
  to 0.979 ns within 0.916 to 1.005 ns fast, flow extraction).

=========================================  ==================  ==================
figure                                     release 1.5         release 1.6
=========================================  ==================  ==================
power, workload, typical corner            16.81 mW            16.93 mW
setup slack, func, slow                    +1.324 ns           +1.169 ns
hold slack, every mode, fast               +0.077 ns           +0.057 ns
capture setup, slow, typical, fast         +8.761, +9.264,     +8.764, +9.267,
                                           +9.534 ns           +9.538 ns
capture hold, slow, typical                +0.323, +0.181 ns   +0.268, +0.136 ns
``clk`` skew, slow and fast                0.275, 0.110 ns     0.280, 0.121 ns
mean ``clk`` arrival, slow and fast        2.345, 0.937 ns     2.351, 0.933 ns
(hand-off SPEF)
clock slew, typical                        101 ps              93 ps
broadcast setup, slow                      +6.505 ns           +6.382 ns
stall enable setup, slow                   +3.204 ns           +2.759 ns
setup, magic-derived rules, slow           -0.816 ns           -0.914 ns
static IR drop                             0.025%              0.028%
placed cells, cell area                    30,188, 437,593     30,336, 439,988
                                           um2                 um2
=========================================  ==================  ==================

The release 1.6 column is run ``signoff16`` and the own checks on its
build. The hand-off views of that build passed the hand-off check, and the
faults that damage them failed it as they should. DRC passed with the
kit's extra rules (3 of 3).

Release 1.5
-----------

At the ports release 1.5 behaves as release 1.4 (see Release 1.4), with
one difference: each template update takes the hold and the shift k from
the step of its own window, which each capture buffer records in the
first advancing cycle of its capture. A window captured at step 7 is never
written, and a window captured at another step is written with that
step's k even when the lane has since been set to 7. The releases differ
only when the engine claims a buffer after the lane's next window has
opened at another step, and nothing in the ring or status images tells
them apart. Firmware that may run on release 1.4 silicon must keep the
release 1.4 host rule, which costs nothing on release 1.5; only firmware
bound to release 1.5 may drop it ("Noise mitigation block: interface",
Template hold).

For the chip:

* Pins, layers, pin order and outline are unchanged, and so are the port
  budgets (see Port budgets), the supplies and the feed points. The
  sign-off command's frozen check read 0 changes in ports, pins, pin
  order and outline against the release 1.3 floorplan DEF.
* The mean insertion delay at ``clk`` stays within 50 ps of release 1.1,
  against which the chip balances its tree: -8 ps at the slow corner and
  -27 ps at the fast corner with the hand-off SPEF (mean arrival 2.345 and
  0.937 ns against 2.353 and 0.964 ns).
* The block was synthesized, placed and routed again, so every path, the
  clock tree and the scan chains are new. The chains keep their ports and
  clocks but not their lengths or order (see Scan), so the chip's scan
  patterns must be generated again.
* All 14 spare groups are full again, each with its 13 cells (see Spare
  cells), and no spare flip-flop is the latest ``clk`` sink: each arrives
  within the arrival spread of the functional registers at both corners
  (2.187 to 2.283 ns within 2.164 to 2.356 ns at the slow corner, 0.929
  to 0.984 ns within 0.917 to 1.000 ns at the fast corner, flow extraction).
* The port buffers stand in the L's rows next to their pins, none over the
  notch.
* Ten clock gates are added in the capture buffers and the update engine,
  and the registers behind a gate rise from 2,116 to 2,305 of 2,613 of the
  ``clk`` registers (``make gating-report``).

=========================================  ==================  ==================
figure                                     release 1.4         release 1.5
=========================================  ==================  ==================
power, workload, typical corner            18.14 mW            16.81 mW
setup slack, func, slow                    +1.176 ns           +1.324 ns
hold slack, every mode, fast               +0.082 ns           +0.077 ns
shift setup, slow                          +3.181 ns           +2.547 ns
capture setup, slow, typical, fast         +8.904, +9.326,     +8.761, +9.264,
                                           +9.576 ns           +9.534 ns
capture hold, slow, typical                +0.308, +0.166 ns   +0.323, +0.181 ns
``clk`` skew, slow and fast                0.264, 0.106 ns     0.275, 0.110 ns
mean ``clk`` arrival, slow and fast        2.361, 0.968 ns     2.345, 0.937 ns
(hand-off SPEF)
clock slew, typical                        94 ps               101 ps
broadcast setup, slow                      +5.226 ns           +6.505 ns
stall enable setup, slow                   +2.174 ns           +3.204 ns
setup, magic-derived rules, slow           -0.925 ns           -0.816 ns
static IR drop                             0.027%              0.025%
placed cells, cell area                    30,216, 437,827     30,188, 437,593
                                           um2                 um2
=========================================  ==================  ==================

The release 1.5 column is run ``signoff15b`` and the own checks on its
build. The hand-off views of that build passed the hand-off check, and
the faults that damage them failed it as they should. DRC passed with the
kit's extra rules (3 of 3).

Release 1.4
-----------

At the ports a lane whose template step is 7 is held: its windows open at
its phase and subtract its products from ``cln_*``, its full buffers raise
``rmd_req``, the engine takes the 512 transfers, and ``framing``,
``skipped``, ``missed`` and ``updates`` count as before, but its template,
gain and trained flag stay as they were, and an untrained held lane's
products stay zero. A step written to or from 7 acts at the lane's next
window opening. Release 1.3 gave code 7 the shift k = 8, as code 6 does, so
a host written for release 1.3 that used 7 for k = 8 must write 6; the
noise power step ``power_step`` keeps 7 as k = 8. The host keeps 7 until
``updates`` has counted the update of every window captured while the hold
was wanted ("Noise mitigation block: interface", Template hold). Nothing
else changes at the ports, in timing budgets, latencies or reset behaviour.

Inside, each lane decodes the hold from its ``step_active`` register with
spare gates and gates the engine's terms of its template macro's enable and
write and of its gain and trained load, ahead of the gates where the stall
enable joins them (see Spare cells). The held engine write cycle is no
access at the macro. The figures of release 1.4 that differ from release
1.3 (run ``signoff14``):

=========================================  ==================  ==================
figure                                     release 1.3         release 1.4
=========================================  ==================  ==================
power, workload, typical corner            18.13 mW            18.14 mW
hold slack, every mode, fast               +0.081 ns           +0.082 ns
capture setup, typical                     +9.327 ns           +9.326 ns
capture hold, typical                      +0.165 ns           +0.166 ns
``clk`` skew, slow and fast                0.263, 0.105 ns     0.264, 0.106 ns
mean ``clk`` arrival, slow and fast        2.306, 0.988 ns     2.308, 0.989 ns
(flow extraction)
the same, hand-off SPEF                    2.358, 0.967 ns     2.361, 0.968 ns
spare flip-flops against the mean, slow    -0.012 to +0.139    -0.008 to +0.139
                                           ns                  ns
broadcast setup, slow                      +6.317 ns           +5.226 ns
stall enable setup, slow                   +2.188 ns           +2.174 ns
setup, magic-derived rules, slow           -0.884 ns           -0.925 ns
=========================================  ==================  ==================

Setup slack (+1.176 ns), shift setup (+3.181 ns), capture setup at the
slow and fast corners, capture hold at the slow corner and the clock slew
(94 ps) are as in release 1.3 to the last digit given; the port timing of
the views was not compared with release 1.3's. The hand-off views of
release 1.4 passed the hand-off check in ``signoff14``.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final
layout, and ``make handoff-check`` holds them to the routed block:

* the GDS boundary and the abstract's OVERLAP layer give the L, the notch
  holds no shape in the GDS and no obstruction in the abstract, and the
  GDS is otherwise as the flow wrote it;
* every pin stands on its edge and layer as listed under Pins, in both the
  GDS and the abstract, and the abstract obstructs every layer of the
  block over the L inside the edge margin;
* each timing view gives the setup and hold of every budgeted input, the
  early and late clock-to-output of every budgeted output and the clock
  latency within 20 ps of a timing session of one corner on the routed
  block, with the SPEF of that corner and the functional constraints, the
  view's tables being read at the slews and loads of that session;
* each constraint file is read by a bare timing session with the kit's
  Liberty and the hand-off netlist alone, at both corners, without a
  warning and without an unconstrained port.

Each part was seen to fail on a damaged view, and the sign-off
configuration keeps those faults. The tolerance of 20 ps is kept above the
largest difference that table interpolation and the clock pin's driver
leave, 12 ps (see Timing views).

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - view
     - file
     - content and use
   * - layout
     - ``noise_mitigation.gds``
     - The block as built, with its cells, SRAMs and filler cells, and the
       L as its boundary (189/4). It is merged into the chip's GDS for DRC,
       LVS and tape-out.
   * - abstract
     - ``noise_mitigation.lef``
     - Size, signal pins with their antenna data, the ``VDD`` and ``VSS``
       straps as pins, obstructions over the L on every layer of the block and
       none in the notch, and the L itself on
       the OVERLAP layer, for the chip's placement and routing (see Outline
       and notch).
   * - timing, slow
     - ``noise_mitigation_slow.lib``
     - Timing view of the routed block at 1.08 V and 125 C in the
       functional mode, measured with the slow SPEF (see Timing views).
   * - timing, fast
     - ``noise_mitigation_fast.lib``
     - The same at 1.32 V, -40 C for the cells and -55 C for the SRAMs,
       measured with the fast SPEF.
   * - netlist
     - ``noise_mitigation.v``
     - Final gate-level netlist of 30,183 instances including the seven
       SRAMs, for gate-level simulation and flat timing. It has no supply
       ports, and it leaves out the filler and antenna diode cells.
   * - netlist with supplies
     - ``noise_mitigation_pg.v``
     - The same netlist with ``VDD`` and ``VSS`` ports and every physical
       cell (filler cells and antenna diodes included), for the chip's LVS.
   * - parasitics, slow
     - ``noise_mitigation_slow.spef``
     - Every net of the block, extracted with the kit's pattern rules, with
       its capacitance times 1.12.
   * - parasitics, fast
     - ``noise_mitigation_fast.spef``
     - The same with its capacitance times 0.88.
   * - constraints
     - ``noise_mitigation_func.sdc``, ``noise_mitigation_shift.sdc``,
       ``noise_mitigation_capture.sdc``
     - The constraints of each mode as the block was timed, with every
       sourced file, procedure and variable resolved. The port budgets are
       referred to the clock pin of the register nearest the mean clock
       arrival at both corners (see Port budgets).
   * - specification and model
     - ``doc/``, ``model/``
     - Copies of the project's documents and reference model.

The block was extracted once, with the kit's pattern rules
(``IHP_rcx_patterns.rules``), which have a nominal corner only. The
sign-off run times the slow corner with that capacitance times 1.12 and
the fast corner with it times 0.88, and the two SPEF files carry exactly
that, so the views and the chip's flat timing see the RC corners at which
the block was signed off. The resistance is the same in both.

The kit also has magic-derived rules at minimum, nominal and maximum RC
(``libs.tech/librelane/openrcx``). They give about 2.4 times the
capacitance of the pattern rules, net for net (median over the nets of
over 10 fF, from 1.7 to 3.2 times between the 10th and 90th percentile),
even at their nominal corner, so they are not corners of the pattern
rules. With the maximum RC rules at the slow corner the block misses setup
by 0.884 ns (``make rc-rules``, run ``signoff13``), after the flow's own
setup repair with those rules down to -1.0 ns, against 1.025 ns in release
1.2 and 1.252 ns in release 1.1. On the
release 1.0 layout (run ``signoff10``) its ``clk`` skew read 0.467 ns with
those rules, and with the minimum RC rules at the fast corner hold was met
with +0.035 ns. A hand estimate
from the kit's typical layer stack (its ITF file: Metal2 to Metal5 0.49 um
thick, each in a 1.03 um oxide layer, so 0.54 um of oxide between one
metal and the next, as "SG13G2 Process Specification", section 2.16, also
gives; relative permittivity 4.1) gives a minimum-width wire about 0.17
fF/um to its two neighbours at minimum spacing, and about 0.3 fF/um when
it is also covered above and below. The routed wires of the block average
0.137 fF/um with the pattern rules (193 pF over 1,410 mm at the typical
corner, run ``signoff10``) and about 0.35 fF/um with the magic-derived
nominal rules, at a routing usage of 15%. That favours the pattern rules
but does not settle which set matches the silicon.

The kit's own reference flow configuration, the LibreLane configuration
``libs.tech/librelane/config.tcl``, extracts with the pattern rules by
default. It sets ``RCX_RULESETS`` to
``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules`` for its nominal
corner alone, which is byte for byte the platform's ``rcx_patterns.rules``
that the flow reads, and keeps the three magic-derived sets as lines
commented out, to be tried instead.

"SG13G2 Process Specification" (section 2.17, Parasitic Capacitances)
gives the area capacitance of Metal2 over Metal1 as 68 aF/um2, within 54
and 82, measured on a large plate. Neither rule set can be held to that
figure. Every table of the pattern and magic-derived rule files has the
layer's minimum width only (0.2 um for Metal2), and the extractor applies
that entry per unit length at any width. A trial extraction of a 150 um
Metal2 wire over a Metal1 plate, made outside the flow, read 0.118 fF/um
with the pattern rules and 0.188 fF/um with the magic-derived nominal
rules at every width from 0.2 to 16 um, where the plate alone of the 16 um
wire is 1.09 fF/um by the specification. The block's signal wires are
all of minimum width, and for them the specification's plate term is
0.014 fF/um (0.011 to 0.016), well under the total of either set. The two
sets differ mainly in the coupling to a neighbour at minimum spacing
(0.117 fF/um in the pattern rules, 0.460 fF/um in the magic-derived
nominal rules), for which the specification gives no figure.

This evidence does not settle the item, which stays open. The kit's
default is a choice of its flow and not a measurement, and the
specification bounds only the plate term, a small part of a
minimum-width wire in either set. The chip team must settle it with the
foundry's data before tape-out, and if the magic-derived rules hold, the
block must be closed again against them.

The constraint files name the port drivers by cell alone, so they read at
either corner. Each port budget uses ``-reference_pin`` on a register's
clock pin, so a timing session must read the block's netlist and propagate
its clocks to place the budgets.

Timing views
------------

The timing views are measured on the routed block, not extracted by the
place and route tool. That tool's model gave each output only the
capacitance of its port node, so its clock-to-output arcs were up to 249 ps
off the block's own timing and its latency up to 67 ps, and the open
timer's model had no early clock-to-output arc (see the table below).

For each corner, one timing session reads the final database, the SPEF
of that corner and the functional constraints resolved at that corner
alone, without the ports' driving cells and with the clock uncertainty
set to zero. The 5% OCV derates stay, so late figures carry the late
derate and early figures the early one. The session then measures, at
nine clock transitions from 0.01 to 0.7 ns at the clock pin:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - ports
     - arcs
     - table axes
   * - ``clk``, ``ring_clk``
     - ``min_clock_tree_path``, ``max_clock_tree_path`` (rising edge)
     - clock transition
   * - 108 data inputs
     - ``setup_rising``, ``hold_rising`` against ``clk`` or
       ``ring_clk``, rising and falling data apart
     - clock transition, and the transition that each of
       ``sg13g2_buf_16``, ``_8``, ``_4``, ``_2`` and ``_1`` gives at that
       pin
   * - 97 data outputs
     - ``rising_edge`` twice, late and early, with the output transition,
       rising and falling apart
     - clock transition, and loads of 0.001 to 0.3 pF

Each input's constraint is measured with a driving cell because a ramp of
the same transition gave ``ring_in``, whose net has a long wire, a
setup 27 ps over the block's own (hand-off build at commit 06c281d). Each
input pin's capacitance is that of its whole net, wire included (2.8 fF to
105 fF at the slow corner, 95 fF on ``ring_in``). The largest transition and load measured are given as
``max_transition`` and ``max_capacitance``. The early clock-to-output
arc is the timing group that has an ``sdf_cond``. Because neither arc has
a ``when``, a timer takes the late arc for setup and the early one for
hold.

The clock latency of a sink is the mean of its early and late clock
arrival, less the mean of the early and late arrival at the first load of
the clock pin, so the equal OCV derates cancel and the port's driver is
left out. ``min_clock_tree_path`` and ``max_clock_tree_path`` are the
smallest and largest such latency over every register and SRAM of the
clock. The clock-to-output, setup and hold figures are also counted from
the clock at that first load. With propagated clocks the open timer adds
the arcs as they stand. With ideal clocks it takes the maximum clock tree
path out of the late clock-to-output arcs and the minimum one out of the
early arcs, as it then takes the clock to reach the block's registers at
the pin's ideal time.

The scan ports, ``mains_zc``, ``rst_n`` and ``ring_rst_n`` have no arcs
(see Port budgets and Scan). The input pins among them have their
capacitance.

``make handoff`` reads each view alone in the open timer and fails on any
warning. In the hand-off build at commit fd31d8c, whose SPEF came from
the kit's magic-derived rules, the slow view read into a top of the open
timer with propagated clocks gave ``cln_valid`` 5.392 ns late and
4.570 ns early, against 5.391 ns and 4.568 ns in the block's own session,
and ``afe_valid`` a setup of 0.225 ns and a hold of 2.172 ns, against
0.227 ns and 2.178 ns. That top was not built again for this release.

The hand-off check compares each view with the block's own session at
that session's transitions and loads. The largest differences of the
release 1.0 views (run ``signoff10``), against those of the place and route
tool's model in the hand-off build at commit 06c281d (with the SPEF of
the kit's magic-derived rules), were:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - slow, tool's model (ps)
     - slow, these views (ps)
     - fast, tool's model (ps)
     - fast, these views (ps)
   * - clock latency, min
     - 52.3
     - 1.9
     - 21.3
     - 1.2
   * - clock latency, max
     - 67.2
     - 1.9
     - 32.4
     - 1.1
   * - setup
     - 24.0
     - 2.7
     - 10.2
     - 1.4
   * - hold
     - 12.5
     - 12.8
     - 7.5
     - 5.9
   * - clock to output, late
     - 249.1
     - 1.1
     - 94.0
     - 0.9
   * - clock to output, early
     - 242.6
     - 2.7
     - 90.2
     - 1.4

The open timer's own model of the same block, written one corner a
session from the DEF, the LEFs and the corner's SPEF, had no early
clock-to-output arc at all, and its setup was up to 406 ps off at the slow
corner.

Outline and notch
-----------------

The outline was derived from 52% utilization of the L (specification,
Floorplan) and is frozen. Its vertices, counterclockwise from the origin,
are:

======  ==========  ==========
vertex  x (um)      y (um)
======  ==========  ==========
1       0.00        0.00
2       2,076.00    0.00
3       2,076.00    691.74
4       1,245.60    691.74
5       1,245.60    1,383.48
6       0.00        1,383.48
======  ==========  ==========

The bounding box is 2.872 mm2 and the L 2.298 mm2. The notch is 830.40 um
wide and 691.74 um high, 0.4 of the width by 0.5 of the height. The block's
cells and wires keep 10.08 um (x) and 7.56 um (y) away from the die edges
and the notch edges. Only the pins, their wires and parts of a few supply
straps lie in that margin.

The GDS contains no shape in the notch, and its boundary layer (189/4)
holds the L. The abstract has the rectangular
size of 2,076.00 by 1,383.48 um that an abstract cell must have, but its
obstructions are clipped to the L, so the notch is free on every layer for
the FFT block, its wiring and the chip's TopMetal2 straps, and the
``cln_*`` and ``tone_*`` pins, which face the notch, are reached from it.
The L itself is given as two OVERLAP rectangles, (0, 0) to (1,245.60,
1,383.48) and (1,245.60, 0) to (2,076.00, 691.74), for a placer that reads
that layer. Where the chip's placer does not, the FFT block is placed as a
fixed block and its overlap with this block's rectangle is waived.

Fill and density in the notch, and the boundary layer where the two blocks
overlap, are checked on the merged GDS only.

The requirements give Metal1 to TopMetal1 to the block and TopMetal2 to the
chip, and the block's extraction and timing assume no other wire over it.
The abstract therefore obstructs each of Metal1 to TopMetal1 over the whole
L inside the edge margin, and in the margin each of the block's own shapes
there (pin wires and strap ends), so the chip routes over the L on
TopMetal2 only and reaches the pins from outside the block (hand-off LEF,
checked by ``make handoff``).

Pins
----

Signal pins are 1.0 um deep and 0.2 um wide, on the routing track just
inside the outline, 0.42 um from the notch edges (hand-off LEF). Bus bits
are in ascending order from the lower coordinate. Positions are pin
centres, along the edge.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 64

   * - edge
     - layer
     - pins
     - ports and positions (um)
   * - west, x = 0 to 1.00
     - Metal3
     - 28
     - ``mains_zc`` y = 571.62, ``rst_n`` 579.60, ``afe_sample_0`` 587.58
       to 675.78, ``afe_valid`` 683.76, ``clk`` 691.74, ``afe_sample_1``
       699.72 to 787.92
   * - notch vertical, x = 1,244.18 to 1,245.18
     - Metal3
     - 33
     - ``cln_valid`` y = 711.90, ``cln_sample_0`` 721.98 to 874.86,
       ``cln_sample_1`` 884.94 to 1,037.82
   * - notch horizontal, y = 690.32 to 691.32
     - Metal2
     - 34
     - ``tone_valid`` x = 1,265.76, ``tone_first`` 1,289.76, ``tone_i``
       1,313.28 to 1,672.80, ``tone_q`` 1,696.80 to 2,055.84
   * - south, y = 0 to 1.00
     - Metal2
     - 133
     - ``eqe_i`` x = 883.68 to 909.12, ``eqe_q`` 912.00 to 937.92,
       ``rmd_valid`` 940.80, ``rmd_last`` 943.68, ``rmd_sample_0`` 946.56
       to 978.24, ``rmd_sample_1`` 980.64 to 1,012.32, ``rmd_ready``
       1,015.20, ``rmd_req`` 1,018.08, ``rmd_req_lane`` 1,020.96 to
       1,026.72, ``rmd_req_start`` 1,029.60 to 1,095.36, ``wht_valid``
       1,098.24, ``wht_first`` 1,101.12, ``wht_i`` 1,104.00 to 1,146.72,
       ``wht_q`` 1,149.60 to 1,192.80, ``ring_clk`` 1,195.68,
       ``ring_rst_n`` 1,198.56, ``ring_in`` 1,201.44, ``ring_shift``
       1,204.32, ``ring_update`` 1,207.20, ``ring_out`` 1,210.08,
       ``scan_en`` 1,212.96, ``scan_mode`` 1,215.84, ``scan_in`` 1,218.72
       to 1,238.40, ``scan_out`` 1,241.28 to 1,261.44

The north and east edges carry no pins. Each switching port has a buffer
just inside the edge. The abstract gives each pin's gate, diffusion and
partial metal areas for the top's antenna check.

Power grid
----------

The block's supply pins are its vertical TopMetal1 straps, 4.0 um wide, at
a pitch of 75.6 um for each net (hand-off LEF):

========  =======  ================================  ========================
net       straps   centres, x (um)                   extent, y (um)
========  =======  ================================  ========================
``VDD``   27       61.48 + 75.6 k, k = 0 to 26       7.34 to 1,376.14, and
                                                     7.34 to 690.10 under
                                                     the notch
``VSS``   28       23.68 + 75.6 k, k = 0 to 27       as ``VDD``
========  =======  ================================  ========================

Below them the grid has Metal1 rails, reached through a via stack, and
Metal5 straps over the SRAMs only (specification, Power grid). The block
has no TopVia2 and no TopMetal2.

The chip feeds the block from horizontal TopMetal2 straps with a period of
100 um, ``VDD`` centred at y = 25 + 100 n um and ``VSS`` at y = 75 + 100 n
um in the block's coordinates, so ``VSS`` lies half a period above
``VDD``. The top places a TopVia2 connection wherever a chip strap crosses a
block strap of the same net inside the L. That gives 301 ``VDD`` and 315
``VSS`` feed points, which are the sources of the block's IR-drop check
(the feed point list of the sign-off configuration, generated from the
final DEF by ``scripts/feed_points.py``). The period was chosen so that
chip straps up to 10 um wide leave four fifths of TopMetal2 to the chip's
signals. A chip grid at another period or offset, or the block in another
orientation, moves the feed points, and the block's IR drop must then be
computed again with the chip's grid. The generator takes the period as an
option, while the 25 um offset of ``VDD`` is fixed in it.

The worst static IR drop at these feed points was 0.030% (0.363 mV) at
the workload's power. The
requirements give the block 2% per rail. The chip's drop from its supply to
the feed points adds to the block's and is the top's to keep within the
chip's limit.

Clocks
------

Both clock trees are rooted at their pins and built inside the block
(specification, Clock tree). ``clk`` has 2,613 sinks (2,606 flip-flops,
the 14 spare ones included, and the seven SRAMs) and ``ring_clk`` 408. The
two clocks are asynchronous, and each crossing between them is
synchronized or qualified inside the block. In the shift mode both run at
40 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 16 16 16 18

   * - clock
     - pin
     - period
     - arrival, slow (ns)
     - arrival, fast (ns)
     - mean arrival, slow and fast (ns)
     - skew, slow and fast (ns)
   * - ``clk``
     - west
     - 10 ns
     - 2.18 to 2.45
     - 0.93 to 1.04
     - 2.38, 1.00
     - 0.269, 0.103
   * - ``ring_clk``
     - south
     - 40 ns
     - 0.80 to 0.84
     - 0.34 to 0.36
     - 0.87, 0.36
     - 0.039, 0.024

The arrival range is the earliest and latest clock arrival over every
register and SRAM clock pin, as ``make skew`` reads it with the flow's
extraction. The mean arrival is the sign-off command's figure, the mean
arrival at the registers from the clock pin with the pin's driver, to
which the port budgets are referred. The skew is the spread of the mean
early and late arrival over every register and SRAM clock pin, as ``make
skew`` measures it, with the corner's hand-off SPEF for ``clk`` (0.263 ns
and 0.105 ns with the flow's extraction) and with the flow's extraction for
``ring_clk``. The latest ``clk`` arrival is at the spare flip-flop of group
5, behind its own leaf buffer, and the earliest at the noise power SRAM
(see Spare cells).

The skew of ``clk`` is within the 0.6 ns target of the requirements at
both corners. The sign-off command reads a clock slew of 94 ps at the
typical corner, against its limit of 150 ps, at a leaf of the tree
(``u_whitener.zero_word[5]``), and a skew of 0.060 ns over the ``clk`` port
registers at the slow corner.

The tree of release 1.2 has half the depth of release 1.1's, and a delay
chain at its root holds its mean insertion delay at ``clk`` within 50 ps
of release 1.1's at both corners. ``make skew`` fails beyond that. The
mean arrival moved as follows (runs ``signoff12`` and ``signoff13``):

==================  ========  ========  ========  ========  ========  ========
extraction          1.1 slow  1.2 slow  1.3 slow  1.1 fast  1.2 fast  1.3 fast
==================  ========  ========  ========  ========  ========  ========
flow's extraction   2.293 ns  2.289 ns  2.306 ns  0.986 ns  0.972 ns  0.988 ns
hand-off SPEF       2.353 ns  2.359 ns  2.358 ns  0.964 ns  0.944 ns  0.967 ns
==================  ========  ========  ========  ========  ========  ========

The sign-off command's mean arrival at the ``clk`` port registers is
2.383 ns at the slow corner, against 2.378 ns in release 1.2 and 2.362 ns
in release 1.1. A chip clock balance set for release 1.1 can therefore be
kept for release 1.3, with at most 50 ps of difference at ``clk`` at
either corner, which the top's flat timing must confirm with the release
1.3 views. The spread of the arrivals grew, from 0.143 ns in release 1.1
to 0.269 ns at the slow corner with the hand-off SPEF, and that is inside
the block's own timing.

The port budgets count from the mean arrival, so the top must treat the
``clk`` pin as a clock sink with an insertion delay of 2.38 ns at the slow
corner and 1.00 ns at the fast corner. The registers of the AFE, FFT,
equalizer and re-modulator interfaces then see the clock at the same time
as the block's registers. In the same way the ``ring_clk`` pin is balanced
with 0.87 ns and 0.36 ns against the ring host's registers. The block's
latency shrinks to 0.42 of its slow value at the fast corner. Where the
top's tree scales differently, the difference comes out of the hold margin
of the ports, whose minimum budgets are zero, and it must be checked in the
top's flat timing. The block was timed with 0.3 ns of setup uncertainty and
0.05 ns of hold uncertainty, and the top's jitter and its residual skew to
the block must fit within them.

Resets
------

Each reset acts on its own domain alone. Both are asserted asynchronously
and released through a two-stage synchronizer in that domain, so the
release can come at any time, provided the clock of the domain runs.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - reset
     - domain
     - what the top must provide
   * - ``rst_n``
     - ``clk``
     - A glitch-free active-low level. After the release the main domain
       reloads the configuration from the ring and writes the initial
       power into all 1,024 words of the noise power SRAM. Until then
       ``cln_valid`` and ``rmd_ready`` stay low and no pair is accepted, so
       the top watches ``cln_valid`` rather than counting cycles. The
       reload needs ``ring_clk`` running and ``ring_rst_n`` released.
   * - ``ring_rst_n``
     - ``ring_clk``
     - A glitch-free active-low level, held with ``ring_clk`` running for
       at least two ``ring_clk`` edges, because the image is cleared at the
       second edge after assertion. ``ring_shift`` and ``ring_update`` are
       ignored during the reset and at the first two edges after its
       release.

The ring host must follow the rules of the specification and the
interface. The wait of 16 ``ring_clk`` cycles after ``ring_update`` and
the point at which the shadow configuration changes are in the
specification's section Configuration ring, and the first shift at the
third ``ring_clk`` edge after a ring reset in its section Resets. The order
of the bits and the fields of the configuration and status are in the
interface's section Configuration and status, and the outcome of an update
or a reset during a transfer in its section Requests that meet.

``mains_zc`` is asynchronous as well. It enters a two-stage synchronizer
and must stay high and low for at least two ``clk`` cycles each
(specification, Mains-phase tracker).

Scan
----

Scan replaces all flip-flops of the block, and the flow stitches them into
eight chains after global placement. The lengths are from the flow's scan
chain report on the hand-off layout.

=======  ============  ==============  ===============  ============
chain    clock         input           output           flip-flops
=======  ============  ==============  ===============  ============
0 to 6   ``clk``       ``scan_in[k]``  ``scan_out[k]``  373 or 374
7        ``ring_clk``  ``scan_in[7]``  ``scan_out[7]``  408
=======  ============  ==============  ===============  ============

In release 1.5 chains 1 and 5 hold 374 flip-flops and the other ``clk``
chains 373, 2,613 in ``clk`` with the 14 spare flip-flops (see Spare
cells) and 3,021 in all. The six step tag registers and the engine's hold
register are the seven added. The flow stitches the chains by placement,
so their order differs from release 1.3's, whose ``clk`` chains held 372
or 373 flip-flops (2,606 in ``clk``, 3,014 in all), and the chip's
patterns must be generated again. ``scan_en`` selects the scan input
of each flip-flop and opens the test enable of each clock gate.
``scan_mode`` bypasses the reset synchronizers, so that ``rst_n`` and
``ring_rst_n`` reach the registers directly.

============  =================  =======================================
mode          ``scan_en``,       timing
              ``scan_mode``
============  =================  =======================================
functional    0, 0               as in Port budgets. ``scan_in`` has no
                                 function and is held to a 10 ns path
                                 bound with hold checked, and
                                 ``scan_out`` follows the chain ends.
shift         1, 1               both clocks at 40 ns, all ports 16 ns
                                 in and out against the mean arrival of
                                 its clock, ``clk`` for chains 0 to 6
                                 and ``ring_clk`` for chain 7 and the
                                 ring ports
capture       0, 1               as shift, with ``scan_en``, ``mains_zc``
                                 and ``rst_n`` 16 ns in against ``clk``,
                                 ``ring_rst_n`` against ``ring_clk``
============  =================  =======================================

``scan_mode`` is static in every mode and ``scan_en`` in the functional
mode, where both must be held low. The capture mode is a stuck-at capture
at the tester's 25 MHz: after a load, ``scan_en`` falls, the tester pulses
exactly one of the two clocks once, ``scan_en`` rises and the chains are
unloaded. Paths between ``clk`` and ``ring_clk`` registers then never
launch and capture on one pulse, and they keep the 10 ns bound that their
crossings have in the functional mode. ``scan_en`` is timed from the port
to every scan multiplexer and every clock gate's test enable against
``clk``; its paths into the ring registers are timed against
``ring_clk``, whose tree is the shorter. The resets reach the registers
through the synchronizer bypass and are timed from the ports as recovery
and removal, and ``mains_zc`` is timed into its synchronizer with the
tester's budget. The clock gates follow their functional enables, which
come from the loaded state. An at-speed (transition) capture would need an
on-chip clock controller, which the block does not have.

The SRAM enables have no ``scan_en`` term, so the macros read and write at
every shift edge with addresses and data that are still shifting. A read
register therefore captures the data of the last shift edge's access, not
that of the loaded state, and the macros must be treated as sources of
unknowns by the chip's pattern generation. The read registers are the 256
bits of ``tpl_read_data`` in the four lanes (32 each), ``u_capture.read_word``
(64) and ``u_whitener.fetched_word`` (64). The SRAM boundary is not
observed in capture. The 14 spare flip-flops load their tied ``D``, 0.

In release 1.3 the shift mode meets setup with +3.181 ns at the slow
corner and hold with +0.081 ns at the fast corner, and the capture mode
meets setup with +8.904 ns and hold with +0.081 ns (run
``signoff13``). A capture simulation on the final netlist (own check
``capture``) loads random states, pulses each clock once and compares every
unloaded bit with the netlist before scan insertion; no tool for test
pattern generation or fault simulation is installed, so there is no
stuck-at coverage figure. The chip's test clocking and the order of the
chains at the top are left to the top.

Port budgets
------------

The budgets come from the block's functional constraints. An input budget
is the part of the cycle that the top may use before the pin, counted from
the block's mean clock arrival. An output budget is the part that the top
needs after the pin, its capturing register's setup included. A minimum of
0 ns means that the block closed hold on the assumption that an input
changes no earlier than the mean clock arrival, and that it only ensures an
output changes no earlier than that. What is left inside the block is the
period less the budget and the 0.3 ns setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 8 10 10 12

   * - ports
     - edge
     - clock
     - dir
     - max (ns)
     - min (ns)
     - left inside (ns)
   * - ``afe_valid``, ``afe_sample_0``, ``afe_sample_1``
     - west
     - ``clk``
     - in
     - 5.0
     - 0.0
     - 4.7
   * - ``cln_valid``, ``cln_sample_0``, ``cln_sample_1``
     - notch
     - ``clk``
     - out
     - 3.5
     - 0.0
     - 6.2
   * - ``tone_valid``, ``tone_first``, ``tone_i``, ``tone_q``
     - notch
     - ``clk``
     - in
     - 3.5
     - 0.0
     - 6.2
   * - ``eqe_i``, ``eqe_q``, ``rmd_valid``, ``rmd_last``,
       ``rmd_sample_0``, ``rmd_sample_1``
     - south
     - ``clk``
     - in
     - 4.5
     - 0.0
     - 5.2
   * - ``rmd_ready``, ``rmd_req``, ``rmd_req_lane``, ``rmd_req_start``,
       ``wht_valid``, ``wht_first``, ``wht_i``, ``wht_q``
     - south
     - ``clk``
     - out
     - 4.5
     - 0.0
     - 5.2
   * - ``ring_in``, ``ring_shift``, ``ring_update``
     - south
     - ``ring_clk``
     - in
     - 16.0
     - 0.0
     - 23.7
   * - ``ring_out``
     - south
     - ``ring_clk``
     - out
     - 16.0
     - 0.0
     - 23.7
   * - ``mains_zc``, ``rst_n``, ``ring_rst_n``
     - west, south
     - none
     - in
     - 10.0 to the first register
     - no hold
     -

Inputs are timed as driven by an ``sg13g2_buf_4`` and outputs as loaded
with 10 fF, with 5% OCV on cells and nets. A weaker driver or a heavier
load is timed at the top through the Liberty views, which also give each
pin's capacitance and limits. In the functional mode the block met setup
with +1.315 ns at the slow corner and hold with +0.059 ns at the fast
corner.

Power
-----

The block drew 18.13 mW in the functional mode on the testbench's
sustained workload at the 10 ns period, at the typical corner that the
sign-off command takes by default, and 2.29 mW of it in the clock network.
The same power check at the other corners (``make power-corners`` on a
build with the same figures) gave:

=======================  ===========  ===========  ===========
corner                   release 1.1  release 1.2  release 1.3
=======================  ===========  ===========  ===========
slow, 1.08 V, 125 C      16.39 mW     14.61 mW     14.71 mW
typical, 1.20 V, 25 C    20.24 mW     18.01 mW     18.13 mW
fast, 1.32 V, -40 C      25.32 mW     22.62 mW     22.76 mW
=======================  ===========  ===========  ===========

The SRAM share of every figure in the table is an estimate. The power
check weights each state of an SRAM clock pin by the product of the duties
of its pins, as if they were independent. Counting instead the states that
occur at each clock edge of the workload (``make sram-states``, ``make
power-breakdown``, on the release 1.2 layout) gives 8.44 mW over the seven macros against the check's
5.41 mW. On the noise power SRAM the states that occur take 46.1 pJ a
cycle against the check's 36.7 pJ, because ``A_REN`` is the inverse of
``A_WEN``, and on the lane SRAMs, whose clocks are gated, the check
weights by the time duty of ``A_MEN`` while most edges that reach them are
enabled. The block may therefore draw about 3 mW more in its SRAMs than
the table gives.

2,116 of the 2,606 registers of ``clk`` (81.2%, the 14 spare flip-flops
now free-running) and 397 of the 408 of
``ring_clk`` (97.3%) sit behind a clock gate (``make gating-report``).
The workload drops ``afe_valid`` on a random 10% of cycles and shortens
the mains period, so windows and updates come more often than at the real
mains period.

Spare cells
-----------

From release 1.2 the block contains 14 groups of spare cells for
metal-only changes, 182 cells with 2,388 um2 of cell area, or 0.6% of the
placed cells. Every group holds the same 13 cells:

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - cell
     - count
     - connections
   * - ``sg13g2_nand2_1``
     - 2
     - inputs on the tie-high net, output open
   * - ``sg13g2_and2_1``
     - 1
     - inputs on the tie-high net, output open
   * - ``sg13g2_nor2_1``
     - 2
     - inputs on the first tie-low net, output open
   * - ``sg13g2_xor2_1``
     - 1
     - inputs on the first tie-low net, output open
   * - ``sg13g2_inv_2``
     - 2
     - input on the first tie-low net, output open
   * - ``sg13g2_mux2_1``
     - 1
     - inputs and select on the second tie-low net, output open
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - ``D`` on the second tie-low net, ``RESET_B`` on the tie-high net,
       ``CLK`` on a leaf of the ``clk`` tree, ``SCE`` on ``scan_en``,
       ``SCD`` and ``Q`` in a ``clk`` scan chain
   * - ``sg13g2_tiehi``
     - 1
     - drives the tie-high net, 7 loads
   * - ``sg13g2_tielo``
     - 2
     - drive the first tie-low net (8 loads) and the second (4 loads)

The kit limits every net to a fanout of 8, so a group needs three tie
cells. The cells of group ``G`` are named ``spare_G_nand2_0`` to
``spare_G_mux2``, ``spare_G_flop``, ``spare_G_tiehi``,
``spare_G_tielo_0`` and ``spare_G_tielo_1``, and its nets
``spare_G_high``, ``spare_G_low_0``, ``spare_G_low_1`` and ``spare_G_q``
(flow/spare_cells.tcl). The gates, the tie cells and the tie nets are
dont_touch, so timing repair neither removes nor resizes them, and the
filler cells are placed around them. The flip-flop is not dont_touch.

The groups are placed after the first global placement, before the scan
chains are stitched. The core is divided into a grid of 6 columns by 3
rows, and each grid cell takes one group at the free spot nearest its
centre, searched in 10 um steps. A spot is free where a group of 24 by
7.56 um with 10 um around it stands on rows and misses the SRAMs, their
40 um placement halos, the two pin channel blockages and the notch
keep-out. Four grid cells have no such spot, the two over the west column
of SRAMs and the two in the notch. Detailed placement then legalizes the
cells around their spot, so each group spreads over at most 37.0 by
15.1 um. The centres of the groups' extent in the release 1.3 layout are:

=====  ========  ========  =====
group  x (um)    y (um)    arm
=====  ========  ========  =====
0      525       259       west
1      864       261       west
2      1,208     236       west
3      1,555     404       south
4      1,893     404       south
5      182       694       west
6      523       690       west
7      868       692       west
8      1,208     690       west
9      1,556     662       south
10     1,893     663       south
11     523       1,125     west
12     867       1,125     west
13     1,210     1,147     west
=====  ========  ========  =====

The west arm is the part of the L west of the notch (x below 1,245.60 um)
and the south arm the part under it. Half of the row area lies within
183 um of a group centre and nine tenths within 301 um, counted as the
sum of the x and y distances, against tie wires of up to 456 um in the
release 1.1 change. The farthest points, at the west end of the pin
channel under T0, lie about 570 um from a group.

Each spare flip-flop is stitched into the ``clk`` chain of its stripe
like any other register. With ``scan_en`` low it loads its tied ``D``,
and its ``Q`` reaches only the scan input of the next flip-flop, so it
cannot be observed in the functional mode and the equivalence checks need
no setting for it. In the shift mode it is one more bit of its chain.

The spare flip-flops are ordinary sinks of ``clk`` when the tree is
built, so each one hangs on a free-running leaf. Their groups stand apart
from the logic, and the tree builder puts a spare flip-flop on a leaf
that may lie a few hundred microns away. After the tree, each one whose
leaf buffer is more than 50 um away gets a leaf buffer of its own
(sg13g2_buf_2) beside it, driven from that leaf (flow/spare_flops_leaf.tcl),
so that its clock pin sees a short wire and it arrives with the leaves
around it. The flow's clock tree log lists each one. In release 1.3 (run
``signoff13``, arrivals from ``make skew`` with the flow's extraction):

=====  ======================  ==============  ===========  ===========  ===========
group  leaf driven from        wire to the     wire to the  arrival      arrival
                               own buffer      flip-flop    against the  against the
                               (um)            (um)         mean, slow   mean, fast
=====  ======================  ==============  ===========  ===========  ===========
0      ``clkbuf_leaf_78_clk``           241.4          3.8  +0.080 ns    +0.033 ns
1      ``clkbuf_leaf_78_clk``           162.2          8.0  +0.080 ns    +0.033 ns
2      ``clkbuf_leaf_63_clk``           167.2          5.7  +0.043 ns    +0.016 ns
3      ``clkbuf_leaf_65_clk``           320.2          2.4  +0.035 ns    +0.014 ns
4      ``clkbuf_leaf_65_clk``           193.0          7.6  +0.033 ns    +0.012 ns
5      ``clkbuf_leaf_17_clk``           117.1          4.7  +0.139 ns    +0.051 ns
6      ``clkbuf_leaf_25_clk``            57.8          3.8  +0.121 ns    +0.044 ns
7      ``clkbuf_leaf_48_clk``       no own buffer     29.3  -0.012 ns    -0.006 ns
8      ``clkbuf_leaf_59_clk``           123.1          7.6  +0.108 ns    +0.042 ns
9      ``clkbuf_leaf_61_clk``           338.5          4.3  +0.071 ns    +0.029 ns
10     ``clkbuf_leaf_65_clk``           272.3          4.3  +0.033 ns    +0.013 ns
11     ``clkbuf_leaf_41_clk``           251.1          3.8  +0.114 ns    +0.044 ns
12     ``clkbuf_leaf_51_clk``           134.3          3.8  +0.115 ns    +0.042 ns
13     ``clkbuf_leaf_54_clk``           400.0          4.3  +0.078 ns    +0.028 ns
=====  ======================  ==============  ===========  ===========  ===========

Every leaf in the table is free-running, so each spare flip-flop is
clocked in every cycle. The mean ``clk`` arrival is 2.306 ns at the slow
corner and 0.988 ns at the fast. The own buffer adds one stage, and the
flip-flop of group 5 has the latest ``clk`` arrival of the block at both
corners, 2.445 and 1.038 ns, inside the skew given under Clocks. A spare
flip-flop used inside a unit that a clock gate or a stall holds must get
a hold multiplexer from its group (its ``Q`` fed back through the mux2
under that unit's enable), since its own clock keeps running while the
unit's registers stand.

A metal-only change takes its cells from the group nearest the logic that
it changes. A gate is used by moving the inputs that it needs from the
tie net to the nets of the change and taking its output from the open
pin. An input that stays on its tie net keeps its value, so a nand2 with
one input left high is an inverter. A new register uses the group's
flip-flop: its ``D`` is moved from the tie net to the new logic, and its
``Q`` also drives the loads of the change, while ``CLK``, ``SCE``,
``SCD`` and the scan connection of ``Q`` stay as they are, so the clock
tree and the chains do not change. ``RESET_B`` stays high unless the new
register must be reset, in which case it moves to the synchronized reset
of the main domain. A constant is taken from one of the group's tie nets
within the fanout limit. Note that the database refuses to disconnect a
pin from a dont_touch net, so the change must first clear dont_touch on
the nets and cells that it edits.

Release 1.4 used 32 spare gates, eight in each of groups 6, 7, 11 and 12
(the change script of commit 4d6edc6, runs/template_hold_eco.rst). Release
1.5 is built again from its RTL, so all 14 groups are full again, and the
table below holds for release 1.4 parts only:

=====  ====  ===============================================  ==========================
group  lane  cells used                                       left in the group
=====  ====  ===============================================  ==========================
6      2     nand2_0, nand2_1, and2, nor2_0, xor2, inv_0,     nor2_1, flip-flop
             inv_1, mux2
7      3     as group 6                                       nor2_1, flip-flop
11     0     as group 6                                       nor2_1, flip-flop
12     1     as group 6                                       nor2_1, flip-flop
=====  ====  ===============================================  ==========================

The mux2's ``A0`` stays on its tie-low net, which gives the constant 0.
Groups 0 to 5, 8, 9, 10 and 13 are as release 1.2 placed them, with all
nine gates and the flip-flop free. All 14 spare flip-flops stay unused, so
no hold multiplexer was needed. The used gates stay dont_touch, and so do
the tie nets, which now carry fewer loads. Left for later changes: 10 full
groups (90 gates, 10 flip-flops), and a nor2 and a flip-flop in each of
the four used groups. Around the lanes' logic (about x 760, y 700 um) the
nearest full groups are 8 (about 460 um, as the sum of the x and y
distances), 1 (540 um), 5 (580 um), 0 (680 um) and 13 (900 um).

The final layout has 30,216 placed cells and 437,827 um2 of cell area,
51.8% of the L (own check ``utilization``), of which the spare cells take
182 cells and 2,388 um2 and the spare flip-flops' leaf buffers 13 cells.

Left to the top
---------------

The following was not checked at the block level:

* Antennas on the top's wires that meet the block's pins across the edge of
  the abstract. The block's check saw only the block's wires, and the
  abstract carries the pin data for the top's check.
* Flat timing across the hierarchy, with the top's clock tree, its real
  drivers and loads, and minimum RC at the fast corner. No crosstalk
  analysis was made at the block level.
* Timing of the shift and capture modes through the Liberty views, which
  model the functional mode only. At the top both test modes are timed on
  the netlist and the SPEF with ``noise_mitigation_shift.sdc`` and
  ``noise_mitigation_capture.sdc``.
* The ports without arcs in the timing views (the scan ports, ``mains_zc``,
  ``rst_n`` and ``ring_rst_n``), whose path bounds hold only in the
  block's constraints, the falling edge of either clock, for which the
  views give no latency, and the minimum period and pulse width of the
  clocks, which the views leave out.
* The top's drivers into the block's inputs. A view gives each input its
  whole net as one capacitance, so the top's driver sees none of the
  resistance of the block's wire, and each input's arcs were measured with
  the five buffers named under Timing views as its driver. How the top's
  own drivers combine with that load was not measured, and the top's flat
  timing must confirm the inputs with long nets, such as ``ring_in``
  (95 fF at the slow corner).
* DRC and LVS of the merged chip. The block's own DRC and LVS are clean
  (run ``signoff13``), but the spacing to the FFT block and to
  the top's wires at the block's edges and in the notch is seen only on the
  merged GDS. The top's LVS compares against the netlist with supplies,
  which holds every physical cell of the block.
* IR drop of the chip's grid up to the feed points, and current density in
  the block's straps and in the feed vias, which the block's check does not
  judge.
* Power on any workload other than the testbench's.
* RC corners beyond the sign-off run's. Both SPEF files come from one
  extraction with the pattern rules, with the capacitance scaled and the
  resistance kept, so a resistance corner is not represented. The kit's
  magic-derived rules give far more capacitance and a setup miss (see
  Hand-off views), and which rules hold must be settled by the chip team.
