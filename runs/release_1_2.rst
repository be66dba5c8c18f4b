Release 1.2 run
===============

Release 1.2 was built and judged from a clean checkout of commit 1532d8e,
cloned into a folder of its own beside the locked copy of the limits, with
an empty ``build/`` and an empty home folder. The run ``signoff12`` was::

  make signoff SIGNOFF_FLAGS="--record -j 7"

It built the main line from synthesis to GDS, wrote and checked the
hand-off views, ran the whole sign-off, then the project's own checks and
the clock gating report.

Result
------

Every check but one passed::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        16 of 16 items passed, 352 s
  PASS  slack        39 of 39 items passed, 370 s
  PASS  coverage     3 of 3 items passed, 398 s
  PASS  clocks       16 of 16 items passed, 543 s
  PASS  power        4 of 4 items passed, 622 s
  PASS  lvs          11 of 11 items passed, 626 s
  PASS  gatesim      24 of 24 items passed, 697 s
  PASS  ir           2 of 2 items passed, 728 s
  PASS  rtl          7 of 7 items passed, 847 s
  PASS  mutants      2 of 2 items passed, 980 s
  PASS  drc          3 of 3 items passed, 4078 s
  PASS  goals        10 of 10 items passed, 0 s
  ERROR faults       16 of 17 items passed, 174 s
          error magic_rules_resistance_high: the command fails without the fault
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=18.01 period_ns=10 setup_slack_ns=1.3147 hold_slack_ns=0.059107 ...
  SIGNOFF FAIL noise_mitigation (not signed off): 29 passed; failed: faults

The failing item was the project's own fault for the magic-rule check,
not the layout. The sign-off command runs each fault's command first
without the fault, and that command named the damaged copy of the rules
that only the fault's build step writes, so the clean run could not
extract. Commit b79e6ff makes the command read the kit's rules when the
damaged copy is absent. The fault check alone (``signoff run ... --only
faults``) on the same layout with the mended configuration then gave::

  PASS  faults       17 of 17 items passed, 322 s

The own checks and the gating report of ``signoff12``::

  PASS  scan_shift     8 chains of 372-408 flops, 508 shifts
  PASS  reset_x        6 control outputs known through reset and 6082 cycles after, ...
  PASS  utilization    51.8% over the L, target 52% within 3
  PASS  skew           clk 0.238 ns slow, 0.098 ns fast; 0.252 and 0.095 ns with the corners' capacitance;
                       mean arrival against release 1.1 +0.006 ns slow, -0.020 ns fast
  PASS  bench_figures  symbol cycles 4096, sample latency 4, tone latency 6
  PASS  stall_bcast    stall_en 2.338 ns, bcast 6.311 ns, clock gate enables from stall_en 7.175 ns (4 gates)
  PASS  rc_rules       setup -1.025 ns at the slow corner, floor -1.252 ns
  checks: 7 passed, 0 failed
  clk registers behind a clock gate: 2126 of 2606, 81.6%
  power 18.010 mW, clock network 2.190 mW, sequential 6.639 mW, clock gates 0.027 mW

``make power-corners`` on a second build of the same flow and RTL, whose
power, slack, cell and wire figures equal those of ``signoff12``, gave
14.61 mW at the slow corner and 22.62 mW at the fast. ``make layout-picture`` on it drew
doc/layout.png.

Rerun at b79e6ff
----------------

The run ``signoff12b`` repeated ``make signoff SIGNOFF_FLAGS="--record -j 8"``
from a clean checkout of commit b79e6ff, whose only change to the flow's
inputs is the fault command above, with an empty home folder. It rebuilt
the same layout: every figure it recorded in runs/signoff.csv equals
``signoff12``'s, and so do its own checks. It gave::

  PASS  drc          3 of 3 items passed, 3886 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       17 of 17 items passed, 205 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS noise_mitigation: 30 passed; not applicable: frozen, rebuilt, levels, record
  checks: 7 passed, 0 failed
  hand-off check (layout, timing, constraints): pass, 0 failures
