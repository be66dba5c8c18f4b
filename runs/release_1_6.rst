Release 1.6 runs
================

Release 1.6 changes one rule of the capture buffers: a crossing drops
every lane that cannot come due in the period that it starts, a lane whose
enable, as loaded there, is disabled or whose phase, as loaded there, is
not below the period measured at that crossing. A dropped lane stops being
missed, and a buffer reserved for it is passed on by the release rule at
the same edge (doc/plan.rst, Capture buffer). Release 1.5 dropped a lane
only on a disabled enable, so a buffer reserved for a lane that stayed
enabled beyond the period stayed reserved for as long as the period stayed
short, and with two such lanes no window was captured and no lane was
updated. The block is laid out again from the changed RTL on the same
floorplan, power grid and clock structure.

Bench
-----

The case is the last part of the ``overrun`` run (doc/plan.rst,
Verification), since the bench already has the twelve runs that the
sign-off command allows. From a main reset, lanes 0 to 3 at phases 100,
200, 1,000 and 1,100, tolerance 0, a period of 3,000 pairs with no gaps and
the re-modulator at 30%; after six periods lanes 2 and 3 move to phases
3,000 (the period itself) and 3,500, both enabled, in a period where a
release has reserved a buffer for one of them after both their windows.
Simulator runs of ``+test=overrun +seed=4``:

==================================================  =====================================================
RTL and model                                       result
==================================================  =====================================================
release 1.5 RTL, release 1.5 model (with the two    fail: lanes 2 and 3 still missed or reserved after the
observers the case reads)                           crossing; lanes 0 and 1 updated 0 and 1 times in the
                                                    15 periods after, missed 16 and 15, no request
release 1.5 RTL, release 1.6 model                  fail: output mismatch from the first request that
                                                    differs (``rmd_req`` expected 1, got 0)
release 1.6 RTL with ``<=`` for ``<`` in the reach  fail: output mismatch, so lane 2 at the period itself
comparison                                          holds the boundary
release 1.6 RTL and model                           pass: lanes 0 and 1 updated 10 and 9 times, 19
                                                    requests, lanes 2 and 3 no miss and no update
==================================================  =====================================================

The sign-off command's bench group passed 16 of 16 on the release 1.6 RTL
in 304 s (``make bench``). The new fault ``reach_ignored_at_crossing``
puts release 1.5's drop on the enable alone into a copy of the RTL and
must fail the bench.

Mutants
-------

Two runs of the mutant check alone on the release 1.6 RTL and bench,
``mutants31`` and ``mutants31b`` (372 and 381 s), passed both draws::

  PASS  mutants      2 of 2 items passed, 381 s
        note: all: set aside by rule, without proof, and redrawn: 12, 28. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
        note: survivor 2 (all): rtl/template_lane.sv:98: u_lane_0.read_pending stuck at 1 in 'end else if (stall_en_lane) begin', in the logic of u_lane_0.read_pending
        note: survivor 4 (all): rtl/capture_buffer.sv:283: u_capture.older is never reset
        note: survivor 9 (all): rtl/clock_gate.sv:8: lane_3.u_lane_3.u_clock_gate.test_enable stuck at 1 at pin SCE of u_whitener.u_read_gate.u_cell
        note: survivor 17 (all): rtl/whitener.sv:254: u_whitener.sram_address[7] inverted (Yosys's $aldff, pin Q, bit 7 of 10)
        note: survivor 90 (control): rtl/capture_buffer.sv:224: 'count[b] >= FIRST_WORD_COUNT' stuck at 1, in the logic of u_capture.write_request_next
        note: nothing fails under the pending row noise_mitigation:mutants:all in signoff 1.6d: remove the row if its fault is mended

The mutant of release 1.5's survivor 12 is now set aside without the
analysis that stopped at the command's CPU limit, so the draw over all
modules reaches 26 of 30, the bar, and the ``tool:`` row of ``tb/pending``
was removed with the list. Survivors 2, 4 and 9 and control 90 are those of
release 1.5 (runs/release_1_5_bench.rst). Survivor 17 inverts one bit of
the noise power SRAM's address register outside the fill. By reasoning,
not by a test: the fill writes one value to every word, and the whitener
reads and writes back each tone's word through that same register, so the
inverted bit only swaps words inside the macro and no port changes in any
cycle; no test can tell it apart, and none was added.

Layout builds
-------------

Each is the flow to GDS, ``make handoff`` and ``scripts/own_checks.sh``
in the working folder (thread count 8), about 2.5 minutes to GDS.

``build31a`` (RTL of c18e728, release 1.5 flow)
  Synthesis 24,356 cells, 3,007 registers. The skew own check failed on
  the spare flops alone: ``spare_4_flop`` and ``spare_10_flop`` before the
  earliest functional flop at the slow corner (2.156 and 2.167 ns against
  2.172 ns), ``spare_2_flop`` and ``spare_4_flop`` at the fast corner (0.909
  and 0.918 ns against 0.919 ns). The mean ``clk`` arrival stood +1 and
  -30 ps from release 1.1. The estimated arrivals at the tree step ran from
  2.440 to 2.558 ns with their mean at 2.516 ns, so the aim (their middle)
  was 17 ps before the mean.

``build31b`` (aim at the estimated mean plus 20 ps)
  Slow corner met; ``spare_2_flop`` at 0.907 ns fast against 0.918 ns. Its
  estimate (-20 ps against the aim) was that of ``spare_11_flop``, which
  came out 49 ps later. Against the routed middle of the functional flops
  the spares came out earlier than their estimates by about 20 ps on their
  leaves and by 50 to 100 ps 220 to 280 um from their own buffers.

``build31c`` (cb2eedf: the middle plus 20 ps, 0.22 ps more per micron of the spare's own wire, within 25 ps)
  Own checks 7 of 7 that can run on a build without a sign-off report
  (``bench_figures`` reads the sign-off run's report)::

    PASS  scan_shift     8 chains of 372-408 flops, 508 shifts
    PASS  capture        clk 64 patterns, 176960 bits compared, 16384 masked; ring_clk 64 patterns, ...
    PASS  reset_x        6 control outputs known through reset and 6082 cycles after, ports open at 1032, ...
    PASS  utilization    51.9% over the L, target 52% within 3, 3_3_place_gp.odb
    PASS  skew           clk 0.280 ns slow, 0.121 ns fast; 0.279 and 0.122 ns with the corners' capacitance;
                         mean arrival against release 1.1 -0.002 ns slow, -0.031 ns fast;
                         spare flops within the functional arrivals at both corners
    PASS  stall_bcast    stall_en 2.759 ns, bcast 6.382 ns, ..., step tags 6.635 ns, their load enable 6.815 ns,
                         capture and engine gate enables 3.692 ns (9 gates), routed, slow corner
    PASS  rc_rules       setup -0.914 ns at the slow corner, floor -1.252 ns

  The spares stand 2.217 to 2.304 ns within 2.164 to 2.366 ns at the slow
  corner and 0.935 to 0.979 ns within 0.916 to 1.005 ns at the fast
  corner. A sign-off run of the groups slack, electrical, power and clocks
  on this build (``quick31``) passed them, with power 16.929 mW, setup
  +1.169 ns and hold +0.057 ns. The root delay chain was left as it is,
  since the mean ``clk`` arrival moved by 2 and 4 ps against release 1.5.

Release run
-----------

``signoff16``
  A clean clone of commit 42d5c3c, an empty home folder and an empty build
  folder (a link to a cache folder), and ``make signoff
  SIGNOFF_FLAGS="--record -j 6"``, 1 h 49 min (22:39 to 00:28). Its
  ``6_final.def`` and ``6_final.v`` equal those of ``build31c`` byte for
  byte (header lines aside), so the layout picture of the README is that
  layout. It ended SIGNOFF PASS; its 16 figures are in runs/signoff.csv.
  The later commits add documents, these figures and the release 1.4 ECO
  scripts under eco/, which no make file, CI step or sign-off run reads.

Excerpts of its log::

  PASS  frozen       4 of 4 items passed, 376 s
  PASS  equiv        6 of 6 items passed, 1111 s
  PASS  bench        16 of 16 items passed, 1116 s
  PASS  slack        60 of 60 items passed, 1189 s
  PASS  coverage     3 of 3 items passed, 1276 s
  PASS  power        4 of 4 items passed, 1298 s
  PASS  lvs          11 of 11 items passed, 1312 s
  PASS  gatesim      24 of 24 items passed, 1497 s
  PASS  rtl          7 of 7 items passed, 1641 s
  PASS  mutants      2 of 2 items passed, 2027 s
  PASS  drc          3 of 3 items passed, 5700 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       27 of 27 items passed, 617 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=16.929 period_ns=10 setup_slack_ns=1.169 hold_slack_ns=0.057265 ...
  SIGNOFF PASS noise_mitigation: 31 passed; not applicable: rebuilt, levels, record

From its report: mutants all modules 26 of 30 (2 set aside), control 19 of
20; coverage 99.408% of lines and 95.787% of branches; frozen ports, pins,
pin order and outline 0 changes each; the fault
``reach_ignored_at_crossing`` caught by ``test=overrun,seed=4`` ("output
mismatch ... rmd_req exp 1 got 0"). Own checks on its build, 8 of 8::

  PASS  skew           clk 0.280 ns slow, 0.121 ns fast; 0.279 and 0.122 ns with the corners' capacitance;
                       mean arrival against release 1.1 -0.002 ns slow, -0.031 ns fast;
                       spare flops within the functional arrivals at both corners
  PASS  bench_figures  symbol cycles 4096, sample latency 4, tone latency 6
  PASS  rc_rules       setup -0.914 ns at the slow corner, floor -1.252 ns

Clock gating report: 2,305 of 2,613 ``clk`` registers behind a clock gate
(88.2%); power 16.929 mW, clock network 2.106 mW.

CI
--

``.ci/run`` on a clean clone of 42d5c3c with an empty home folder passed
its five steps in about 8 minutes (mutants 26 of 30 and 19 of 20 there
too).
