Release 1.5 runs
================

Release 1.5 takes the template hold of release 1.4 into the RTL, with a
three-bit step tag in each capture buffer and the hold decided in the
engine, adds ten clock gates in the capture buffers and engine stages, and
lays the block out again on the release 1.3 floorplan (doc/plan.rst,
changes 6 and 7; runs/release_1_5_bench.rst; runs/release_1_5_layout.rst).
Three runs of the whole sign-off configuration were made on the merged
main line; ``signoff15b`` is the release run.

Runs
----

``signoff15``
  A clean clone of commit 7ed058b, an empty home folder and an empty build
  folder, and ``make signoff SIGNOFF_FLAGS="--record -j 6"``, which took
  3 h 7 min. It ended SIGNOFF FAIL with 30 checks passed, DRC among them
  (3 of 3 in 9,746 s, most of it the kit's latch-up deck), and the faults
  check at 23 of 26: the three skew faults stopped because the skew own
  check already failed without them, on the insertion delay (below). The
  own checks passed 7 of 8. Its figures went to the clone's
  runs/signoff.csv and were not committed, since the run failed.

``check15b``
  A clean clone of commit 49392c7 (the root delay chain of two cells), the
  flow to GDS, ``make handoff`` and ``make frozen-start``, then::

    signoff run signoff/noise_mitigation.toml --only <every check but drc and record> -j 6

  and ``scripts/own_checks.sh`` on the same build. The sign-off run took
  50 minutes.

``signoff15b``
  The release run: a clean clone of commit 4b68e61 (layout and sources of
  49392c7; the later commits change documents only), an empty home folder
  and an empty build folder, and ``make signoff SIGNOFF_FLAGS="--record
  -j 6"``, which took 3 h 21 min (10:46 to 14:08). It ended SIGNOFF OPEN
  with 30 checks passed and the mutant check open under the ``tool:`` row
  of ``tb/pending``; DRC passed 3 of 3 in 10,661 s, the faults 26 of 26
  and the own checks 8 of 8. Its build gave the same figures as
  ``check15b`` to the last digit, and its 16 figures are in
  runs/signoff.csv.

Verdicts
--------

From ``signoff15b``, the release run::

  PASS  frozen       4 of 4 items passed, 1001 s
  PASS  bench        16 of 16 items passed, 1489 s
  PASS  lvs          11 of 11 items passed, 1759 s
  PASS  power        4 of 4 items passed, 2027 s
  PASS  gatesim      24 of 24 items passed, 2302 s
  PASS  rtl          7 of 7 items passed, 2605 s
  OPEN  mutants      1 of 2 items passed, 3172 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside); ... [open: tool: survivor 12 ...]
        note: all: set aside by rule, without proof, and redrawn: 27. ...
  PASS  drc          3 of 3 items passed, 10661 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       26 of 26 items passed, 997 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=16.813 period_ns=10 setup_slack_ns=1.3242 hold_slack_ns=0.077098 timed_endpoints=28027 ...
  SIGNOFF OPEN noise_mitigation (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

and its own checks::

  PASS  scan_shift     8 chains of 373-408 flops, 508 shifts
  PASS  capture        clk 64 patterns, 176960 bits compared, 16384 masked; ring_clk 64 patterns, 176960 bits compared, 16384 masked
  PASS  utilization    51.9% over the L, target 52% within 3, 3_3_place_gp.odb
  PASS  skew           clk 0.275 ns slow, 0.110 ns fast; 0.283 and 0.109 ns with the corners' capacitance; mean arrival against release 1.1 -0.008 ns slow, -0.027 ns fast; spare flops within the functional arrivals at both corners
  PASS  stall_bcast    stall_en 3.204 ns, bcast 6.505 ns, ..., step tags 7.101 ns, their load enable 7.235 ns, capture and engine gate enables 3.576 ns (9 gates), routed, slow corner
  PASS  rc_rules       setup -0.816 ns at the slow corner, floor -1.252 ns
  checks: 8 passed, 0 failed

The record check had no earlier release 1.5 figures to compare with (the
file held release 1.3's), so it wrote them and judged nothing (N/A).
The clock gating report of the same build: ``clk`` registers behind a
clock gate 2,305 of 2,613 (88.2%), power 16.813 mW, clock network
1.966 mW, clock gates 0.049 mW.

From ``check15b``::

  PASS  frozen       4 of 4 items passed, 531 s
  PASS  bench        16 of 16 items passed, 975 s
  PASS  lvs          11 of 11 items passed, 1522 s
  PASS  power        4 of 4 items passed, 1616 s
  PASS  gatesim      24 of 24 items passed, 1716 s
  PASS  rtl          7 of 7 items passed, 1932 s
  OPEN  mutants      1 of 2 items passed, 2033 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       26 of 26 items passed, 970 s
  figures: ... power_mw=16.813 period_ns=10 setup_slack_ns=1.3242 hold_slack_ns=0.077098 ...
  SIGNOFF PARTIAL noise_mitigation (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels; not run: drc, record

and its own checks::

  PASS  skew           clk 0.275 ns slow, 0.110 ns fast; 0.283 and 0.109 ns with the corners' capacitance; mean arrival against release 1.1 -0.008 ns slow, -0.027 ns fast; spare flops within the functional arrivals at both corners
  PASS  stall_bcast    stall_en 3.204 ns, bcast 6.505 ns, ..., step tags 7.101 ns, their load enable 7.235 ns, capture and engine gate enables 3.576 ns (9 gates), routed, slow corner
  PASS  rc_rules       setup -0.816 ns at the slow corner, floor -1.252 ns
  checks: 8 passed, 0 failed

From ``signoff15``::

  PASS  drc          3 of 3 items passed, 9746 s
  PASS  goals        10 of 10 items passed, 0 s
  ERROR faults       23 of 26 items passed, 1101 s
        error clock_root_slow: the command fails without the fault: make[1]: *** [scripts/checks.mk:32: skew] Error 1
  SIGNOFF FAIL noise_mitigation (not signed off): 30 passed; failed: faults; not applicable: rebuilt, levels, record

In ``signoff15`` the mutant check passed, 26 of 30, where survivor 12 was
set aside (``set aside by rule, without proof, and redrawn: 12, 27``); in
``signoff15b``, ``check15b``, in CI at 7ed058b and in ``mut_p4`` the same
mutant's analysis stopped at the command's CPU limit and the check scored
25 of 30. In ``signoff15b`` that analysis (``prlimit --cpu=11 yosys-abc
... pdr``) again ended at frame 121 after 7.43 s of its own search time.
The draw and its other survivors were the same in all five.

Frozen check
------------

``make frozen-start`` builds release 1.3 from commit 2364976 through its
floorplan stage and writes its floorplan DEF, in which the scan tie cell
and its net share the name ``scan_tie_low``. The command reads the start
as a netlist and stops on that name, so the recipe renames the net in its
copy and fails if the rename did not happen. Against that DEF all three
runs read::

  ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes

Insertion delay
---------------

The own skew check of ``signoff15`` failed::

  FAIL  skew           clk 0.286 ns slow, 0.115 ns fast; ...; mean arrival against release 1.1 +0.178 ns slow, +0.050 ns fast, moved by more than the tolerance

The tree step's own report shows the cause: its clock latency was 1,541
to 1,782 ps against 1,476 to 1,672 ps in the layout trial at a251007,
whose insertion delay had stood at +13 and +3 ps. The netlist of the
merged main line placed differently, and the same three root delay cells
then took the mean arrival 0.17 ns later. Builds with one cell fewer
showed the size of each step:

=======================================  ==============  ==============
root delay cells                         slow, hand-off  fast, hand-off
                                         SPEF            SPEF
=======================================  ==============  ==============
4sd3, 4sd1, buf_2 (7ed058b)              +0.178 ns       +0.050 ns
4sd3, buf_2 (49392c7)                    -0.008 ns       -0.027 ns
4sd1, buf_2                              -0.394 ns       -0.198 ns
=======================================  ==============  ==============

The flow's extraction gives -0.022 and -0.019 ns for 49392c7, and the
release run ``signoff15b`` read -0.008 and -0.027 ns again with the
hand-off SPEF. The chain is set by hand, so a change that moves the tree
must be measured again.

Power against the budget
------------------------

The plan's budget against release 1.4 (18.139 mW) is tags +0.02 mW, the
released spare gates on their ties -0.01 mW, the capture and engine gates
about -1.5 mW and the tree within about 0.3 mW, about 16.65 mW in all.

================================  ==========  ======================================
run                               power (mW)  what it measures
================================  ==========  ======================================
``signoff14``, release 1.4        18.139      the budget's base
release 1.3 RTL, release 1.5      17.939      ties, new tree and spare leaves:
flow (7051dc8)                                -0.200
layout trial (a251007)            17.181      gates and tags: about -0.95 in
                                              registers and logic, +0.19 in the tree
``signoff15`` (7ed058b)           16.820      the merged main line, three root cells
``check15b`` (49392c7)            16.813      two root cells; clock network 1.966,
                                              as in ``signoff15``
``signoff15b`` (release run)      16.813      the same build as ``check15b``
================================  ==========  ======================================

The gates fall short of the budget's 1.5 mW. In the trial's power report
the largest registers still on the free or engine clock are the capture
buffer's miss counters (0.128 mW), the engine's divider remainder
(0.091 mW), its sums (0.19 mW in four registers) and its decision and
update counters (0.11 mW); the release 1.2 trial's RTL was not kept, so
which of them it gated is not known. The clock network of the merged main
line's build came out 0.34 mW below the layout trial's with three root
cells and with two alike, so the difference lies in the tree built on the
new placement, not in the root chain; the total meets the goal with
1.39 mW to spare.

What failed first
-----------------

* On the first release 1.5 RTL the rtl check stopped on ``$mem_v2``: the
  capture buffer's read registers, now on two gated clocks, were read as a
  memory with two write clocks. Both they and the step tags are packed
  arrays since 62a4ea1.
* The first mutant run scored 24 of 30, since the same memories kept the
  command from proving or setting aside any survivor.
* The release 1.3 bench failed ``overlap`` and ``config`` on the release
  1.5 RTL, where they set step 7 (run ``trial15``, power 16.817 mW on the
  release 1.3 flow, setup +0.967 ns); the release 1.4 bench changes
  replaced them.
* The first start of ``signoff15`` stopped before any check with
  ``SIGNOFF ERROR: there are two lists of open items, tb/pending and
  signoff/pending; keep one``. The mutant row had been written into a new
  ``signoff/pending`` beside ``tb/pending``; it moved into ``tb/pending``
  (7ed058b), and CI, which had failed its first step on the same line,
  passed at that commit in 682 s.
* ``signoff15``'s build missed the insertion delay, as above.

Mutant limit at patience 4
--------------------------

The mutant check was run alone on the merged RTL and bench with
``patience = 4`` in a copy of the configuration (run ``mut_p4``)::

  FAIL  mutants      1 of 2 items passed, 1004 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

Its proofs ran under ``prlimit --cpu=20`` (46) and its set-aside analyses
under ``prlimit --cpu=11`` (8), as without the setting, so the limit still
does not follow ``patience``. The row ``noise_mitigation:mutants:all`` in
``tb/pending`` keeps the miss open with a reason that starts with
``tool:``.

Not run
-------

The record check judged nothing in ``signoff15b``, since runs/signoff.csv
held no release 1.5 figures before it; a later run is held to them.
``make handoff`` ran in ``signoff15b`` and its check passed; the faults
that damage the views ran in the faults check (26 of 26).
