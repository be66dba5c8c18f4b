Scan capture mode
=================

Release 1.3 times the capture state of the scan logic as a third mode,
``capture`` (constraints/capture.sdc): ``scan_mode`` held at 1 by case
analysis, both clocks at 40 ns, every port 16 ns in and out against the
mean arrival of its clock, and ``scan_en`` a live input with the tester's
budget against ``clk``. The resets come from the ports through the
synchronizer bypass and are timed as recovery and removal, ``mains_zc`` is
timed into its synchronizer with the tester's budget, and the paths between
``clk`` and ``ring_clk`` registers keep their 10 ns functional bound with
hold false, because the tester pulses one clock per capture. No clock group
is declared.

First draft
-----------

The first draft gave ``scan_en`` an input delay on both clocks and cut the
paths between them with ``set_false_path -from clk -through scan_en -to
ring_clk`` and its reverse. Sign-off (``--only timing,crossings`` on the
layout of the release 1.2 flow) failed two checks:

::

   constrained  FAIL  capture: no bound on the paths to ... SCE (408 + 2,601 endpoints)
   exceptions   FAIL  2 of 15 exceptions match no path

The ``-through scan_en`` exceptions named a port that is already a start
point, so they matched nothing, and the scan multiplexer inputs behind the
``ring_clk`` copy had no bound at all.

Second draft
------------

The crossing bounds were scoped to registers (``-from [all_registers
-clock clk] -to [get_clocks ring_clk]`` and the reverse), which leave the
ports out. ``scan_en`` kept input delays on both clocks. On the release
1.2 layout rebuilt at 02108f3, hold failed on the ``ring_clk`` copy of
``scan_en`` into ``clk`` registers:

=========  ==============  =========  ======================================
corner     hold (ns)       endpoints  worst path
=========  ==============  =========  ======================================
slow       -0.177          152        ``scan_en`` to ``u_engine.square_high[1]/SCE``
typical    -0.157          235        same
fast       -0.149          488        same
=========  ==============  =========  ======================================

The ``ring_clk`` tree arrives at 0.343 ns at the fast corner and the
``clk`` flip-flops at about 1.03 ns, so a ``scan_en`` edge counted from the
``ring_clk`` mean arrival reaches a ``clk`` flip-flop before its own clock.
The tester drives ``scan_en`` against ``clk``, so the ``ring_clk`` copy
describes no real event.

Fix
---

``scan_en`` takes its input delay against ``clk`` only. Its paths into the
ring registers are then a crossing from the port and are timed against
``ring_clk`` as capture clock, with setup and hold, because ``ring_clk``'s
tree is the shorter and a ``scan_en`` edge made against ``clk`` reaches
them after their own edge. No exception names ``scan_en``.

On the same release 1.2 layout with the final constraints every check of
``--only timing,crossings`` passed. The capture mode's worst setup was
+8.912 ns at the slow corner, its worst hold +0.059 ns and its worst
removal +0.174 ns at the fast corner; the other corners' figures were not
kept.

The hold figure is the path that sets hold in every mode
(``lane_3.u_lane_3.position[6]`` to the ``lane_3`` SRAM's ``A_ADDR[6]``),
not a capture path.

Release 1.3
-----------

In the release run ``signoff13`` the capture mode passed setup, hold,
recovery, removal and gating at every corner:

============  ===========  ===========  ===========
corner        setup (ns)   hold (ns)    removal (ns)
============  ===========  ===========  ===========
slow          +8.904       +0.308       not the worst
typical       +9.327       +0.165       not the worst
fast          +9.576       +0.081       +0.167
============  ===========  ===========  ===========

Setup is set by a crossing path under its 10 ns bound
(``u_config_regs.snapshot[115]`` to ``u_config_ring.ring[250]``), and hold
at the fast corner by the ``lane_3`` address path, which sets it in every
mode. The removal figure is ``rst_n`` to ``u_main_reset_sync.stage_2``.
The worst hold of each corner is that of its whole report, removal
included.

``make capture-paths`` on a second build of the same flow (its slack in
``func`` equal to ``signoff13``'s) gives the capture paths by group, with
the flow's extraction:

=======================================  ==========  ==========  ==========  ==========
group                                    setup slow  setup fast  hold slow   hold fast
=======================================  ==========  ==========  ==========  ==========
``scan_en`` to scan multiplexers (SCE)   +18.382     +21.544     +1.127      +0.412
``scan_en`` to gate test enables         +18.382     +21.544     +2.227      +0.855
clock gate functional enables            +18.382     +21.544     +1.144      +0.428
``mains_zc`` to its synchronizer         +21.778     +22.917     +0.998      +0.352
resets from the ports                    +18.749     +21.634     +0.455      +0.144
``clk`` to ``ring_clk`` registers        +8.897      +9.561      +2.750      +1.102
``ring_clk`` to ``clk`` registers        +8.930      +9.567      none        none
=======================================  ==========  ==========  ==========  ==========

The setup figure of the gate enables group is a ``scan_en`` path, which
also reaches the gates. The hold figure of the ``clk`` to ``ring_clk``
group is ``scan_en`` into the ring registers' scan inputs, the only path
there with hold timed, and the reverse group has no hold check.

Not checked
-----------

The capture timing is stuck-at only, at 25 MHz. No at-speed (transition)
capture is timed, because the block has no on-chip clock controller. The
SRAMs are sources of unknowns in capture and their paths are timed but not
simulated (runs/capture_sim.rst).
