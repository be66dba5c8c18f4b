Runs
====

Every run that decided something is listed here, with a record of its own.
Slack is in ns at the slow corner (setup) and fast corner (hold), with 5%
OCV and the clock uncertainty of the specification. The stall enable and
broadcast columns give the worst setup slack of the paths through the
``stall_en*`` registers and through the ``bcast_*`` nets, measured in each
run (at placement by the placement report, after routing by the own check
``stall_bcast``). The runs ``signoff6`` and ``signoff9`` rebuilt the layout of
the second pass unchanged. Overflow is the global router's count of
overflowing tracks. Area is the placed standard-cell area
without fill. The commit is the one the run was made from.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - stall enable setup
     - broadcast setup
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - placement of the first full RTL
     - 1a904a4
     - global placement
     - 0.000 (worst +0.886)
     - 0.000
     - not timed
     - +0.886 (placement estimate)
     - +1.492 (placement estimate)
     - not routed
     - not routed
     - 417,838
     - placement.rst
   * - first full pass
     - 771dea5
     - GDS, full sign-off run
     - 0.000 (worst +1.387)
     - 0.000
     - +0.093
     - not measured
     - not measured
     - 1 track after repair
     - 0
     - 433,005
     - first_pass.rst
   * - second full pass
     - d76c47a (layout), 768a46a (testbench)
     - GDS, full sign-off run with record
     - 0.000 (worst +1.342)
     - 0.000
     - +0.095
     - +3.235
     - +6.757
     - 0
     - 0
     - 432,589
     - second_pass.rst
   * - sign-off with the extended main reset test (``signoff6``)
     - 2fd7f8f
     - GDS rebuilt by ``make signoff``, full sign-off run and own checks
     - 0.000 (worst +1.342)
     - 0.000
     - +0.095
     - +3.235
     - +6.757
     - 0
     - 0
     - 432,589
     - main_reset_rerun.rst
   * - sign-off with two runs at other clock phases (``signoff9``)
     - c16d826
     - GDS rebuilt by ``make signoff``, full sign-off run and own checks
     - 0.000 (worst +1.342)
     - 0.000
     - +0.095
     - +3.235
     - +6.757
     - 0
     - 0
     - 432,589
     - clock_phase.rst
   * - mutant check at patience 8 (``mut_p8``)
     - 676d218
     - mutants only
     - not timed
     - not timed
     - not timed
     - not measured
     - not measured
     - not routed
     - not run
     - not placed
     - mutant_patience.rst
   * - release run (``signoff10``, with ``release1`` under the release bars)
     - 836aca2
     - clean checkout to GDS and hand-off views by ``make signoff``, whole
       sign-off run with record, own checks
     - 0.000 (worst +1.492)
     - 0.000
     - +0.082
     - +2.764
     - +6.450
     - 0
     - 0
     - 439,555
     - release.rst
   * - release 1.1 ECO, checks in the project's tree (``eco_layout``,
       ``eco_function``, ``eco_drc``)
     - c4e87ac, e87501a
     - ECO on the routed release 1.0 database, every check of its
       configuration in three ``--only`` runs
     - 0.000 (worst +1.492)
     - 0.000
     - +0.082
     - +2.572
     - +6.450
     - incremental, no violation
     - 0
     - 439,685
     - eco_counters_wrap.rst
   * - release 1.1 (``signoff11``, with release 1.0 rebuilt and signed off
       again, and ``release2`` under the release bars)
     - 4fa6b6c
     - clean checkout to both GDS and both sets of views by ``make
       signoff``, both whole sign-off runs, the ECO's with record, own
       checks on the ECO database
     - 0.000 (worst +1.492)
     - 0.000
     - +0.082
     - +2.572
     - +6.450
     - incremental, no violation
     - 0
     - 439,685
     - release_1_1.rst
   * - ``merge12`` (release 1.1 merged into the main line, before the
       power changes)
     - 07e4b5d
     - GDS, whole sign-off run, own checks, power breakdown
     - 0.000 (worst +1.357)
     - 0.000
     - +0.038
     - +3.000
     - +6.547
     - routed, no violation
     - 0
     - 435,071
     - power_recovery.rst
   * - ``tree``, ``gates``, ``both``, ``capture``, ``spare`` (trial layouts of
       the power changes)
     - 7067f6b to 97afcdb
     - GDS, power check (``spare``: whole sign-off but DRC)
     - 
     - 
     - 
     - 
     - 
     - 
     - not run
     - 
     - power_recovery.rst
   * - ``signoff12`` (release 1.2)
     - 1532d8e
     - clean checkout to GDS and views by ``make signoff``, whole sign-off
       run with record, own checks
     - 0.000 (worst +1.315)
     - 0.000
     - +0.059
     - +2.338
     - +6.311
     - routed, no violation
     - 0
     - 438,497
     - release_1_2.rst
   * - ``signoff12b`` (release 1.2, SIGNOFF PASS)
     - b79e6ff
     - the same as ``signoff12`` with the fault command mended
     - 0.000 (worst +1.315)
     - 0.000
     - +0.059
     - +2.338
     - +6.311
     - routed, no violation
     - 0
     - 438,497
     - release_1_2.rst
   * - ring reset placed clear of the ``ring_clk`` edges (testbench only)
     - 85c10fc
     - bench, mutants and coverage on the RTL, gate-level runs on a trial
       layout of cab073e with the same RTL
     - not timed
     - not timed
     - not timed
     - not measured
     - not measured
     - not routed here
     - not run
     - not placed here
     - ring_reset_race.rst
   * - capture mode drafts (``--only timing,crossings``)
     - 1e423a9 and its drafts, on the release 1.2 layout rebuilt at 02108f3
     - sign-off timing and crossings in three modes
     - 0.000 (capture worst +8.912)
     - 0.000
     - -0.177 (capture, ``ring_clk`` copy of ``scan_en``), then +0.059
     - not measured
     - not measured
     - routed, no violation
     - not run
     - not read
     - capture_mode.rst
   * - release 1.3 trial before the routed repair, with wire limits of 300,
       250 and 200 um (magic-rule setup -1.464, -1.459, -1.391 ns)
     - cab073e
     - GDS, own checks, ``--only power,slack,clocks`` (300 um also
       ``timing,crossings``)
     - 0.000 (worst +1.176 at 300 um)
     - 0.000
     - +0.081
     - +2.188
     - +6.317
     - routed, no violation
     - not run
     - not read
     - magic_rules_repair.rst
   * - ``signoff13`` (release 1.3, SIGNOFF PASS)
     - 06333c1
     - clean checkout to GDS and views by ``make signoff``, whole sign-off
       run with record, own checks
     - 0.000 (worst +1.176)
     - 0.000
     - +0.081
     - +2.188
     - +6.317
     - routed, no violation
     - 0
     - 437,827
     - release_1_3.rst
   * - ECO build of the release 1.4 change, with sign-off checks limited by
       ``--only`` (``eco_frozen``, ``eco_timing``, ``eco_pre``)
     - 5315abb (layout), 8fa8d73 (bench)
     - change on the routed release 1.3 database, frozen, timing, power,
       equivalence, own checks
     - 0.000 (worst +1.176)
     - 0.000
     - +0.082
     - +2.174
     - +5.226
     - 68 nets routed again, no violation
     - 0
     - 437,827
     - template_hold_eco.rst
   * - ``signoff14`` (release 1.4, SIGNOFF PASS in both configurations)
     - 4d6edc6
     - clean checkout: release 1.3 to GDS, the change, both sets of views,
       whole sign-off runs of both configurations, ECO run with record, own
       checks on both layouts
     - 0.000 (worst +1.176)
     - 0.000
     - +0.082
     - +2.174
     - +5.226
     - routed, no violation
     - 0
     - 437,827
     - template_hold_eco.rst

   * - ``trial15``, power trial of the first release 1.5 RTL on the
       release 1.3 flow
     - ae8f90a
     - GDS; power, slack, clocks, then every check but bench, mutants,
       coverage, DRC, faults and record
     - 0.000 (worst +0.967)
     - 0.000
     - +0.071
     - not read
     - not read
     - routed, no violation
     - not run
     - 438,023
     - release_1_5.rst
   * - release 1.5 layout trial (``trial``, ``power``, ``base13``)
     - a251007 (7051dc8 for the release 1.3 RTL)
     - GDS; every check but DRC, faults and record; own checks
     - 0.000 (worst +0.931)
     - 0.000
     - +0.089
     - +2.818
     - +6.464
     - routed, no violation
     - not run
     - 438,818
     - release_1_5_layout.rst
   * - ``signoff15`` (release 1.5 attempt, SIGNOFF FAIL)
     - 7ed058b
     - clean checkout by ``make signoff``, whole run: 30 checks passed,
       faults 23 of 26; own skew check failed (insertion delay)
     - 0.000 (worst +1.328)
     - 0.000
     - +0.071
     - +3.235
     - +6.506
     - routed, no violation
     - 0
     - 437,770
     - release_1_5.rst
   * - ``check15b`` (release 1.5, SIGNOFF PARTIAL)
     - 49392c7
     - clean build to GDS, views, every check but DRC and record, own
       checks 8 of 8
     - 0.000 (worst +1.324)
     - 0.000
     - +0.077
     - +3.204
     - +6.505
     - routed, no violation
     - not run
     - 437,593
     - release_1_5.rst
   * - ``signoff15b`` (release 1.5, SIGNOFF OPEN)
     - 4b68e61 (layout of 49392c7)
     - clean checkout by ``make signoff``, whole run, recorded: 30 checks
       passed, mutants open under the ``tool:`` row, faults 26 of 26, own
       checks 8 of 8
     - 0.000 (worst +1.324)
     - 0.000
     - +0.077
     - +3.204
     - +6.505
     - routed, no violation
     - 0
     - 437,593
     - release_1_5.rst
   * - ``build31a`` (release 1.6 first build)
     - c18e728
     - flow to GDS, views, own checks: skew failed on four spare flops
     - not run
     - not run
     - not run
     - +2.928
     - +6.387
     - routed
     - not run
     - not recorded
     - release_1_6.rst
   * - ``build31c`` (release 1.6)
     - cb2eedf
     - flow to GDS, views, own checks 7 of 7 that need no sign-off
       report; slack, electrical, power and clocks passed (``quick31``)
     - 0.000 (worst +1.169)
     - 0.000
     - +0.057
     - +2.759
     - +6.382
     - routed, no violation
     - not run
     - 439,988
     - release_1_6.rst
   * - ``signoff16`` (release 1.6, SIGNOFF PASS)
     - 42d5c3c (layout of cb2eedf)
     - clean checkout by ``make signoff``, whole run, recorded: 31 checks
       passed, mutants 26 of 30 and 19 of 20, faults 27 of 27, own checks
       8 of 8
     - 0.000 (worst +1.169)
     - 0.000
     - +0.057
     - +2.759
     - +6.382
     - routed, no violation
     - 0
     - 439,988
     - release_1_6.rst

Between those two, shorter runs decided three changes, and their figures
are given where the change is described. ``signoff run --only`` on the
first layout with the configuration clock gate (commit 1541c4a) failed
setup in the shift mode by 0.34 ns, which led to the second repair pass
(plan, Clock tree). Extractions with the kit's magic-derived rules read
``clk`` skew at 0.635 ns on the layout of commit 8be0cd7, which led to the
0.25 ns skew bound, and setup at -1.252 ns on the layout of commit 06c281d,
which led to the hand-off SPEF with the sign-off corners (integration
notes, Hand-off views). A whole sign-off run in the project's tree at
commit b5012aa with the pending row removed, on the layout of commit
8be0cd7, passed DRC with the kit's extra rules in 3,764 s and failed
only its record and the two skew faults, whose hand-off SPEF that tree did
not have.

The project's own checks on the layout of the last release 1.0 run, and
the faults that each was seen to fail on, are recorded in own_checks.rst.
The scan capture simulation on the release 1.2 netlist of ``signoff12b``
is recorded in capture_sim.rst, and its result on the ``signoff13``
netlist in release_1_3.rst.
The figures of the last recorded sign-off run of each configuration are in
signoff.csv, which the sign-off command writes with ``--record``: those of
``noise_mitigation`` from ``signoff13`` (release 1.3) and those of
``noise_mitigation-eco`` from ``signoff14`` (release 1.4, which replaced
release 1.1's of ``signoff11``). The ``noise_mitigation`` figures are
release 1.5's from ``signoff15b`` since then, and the record check holds
later runs to them; the ``noise_mitigation-eco`` rows stay as release
1.4's record, and no configuration on the main line reads them. The mutant check alone
at ``patience = 4`` (``mut_p4``) is in release_1_5.rst.

The testbench's runs at other phases between ``clk`` and ``ring_clk``, and
the two runs that this added, are recorded in clock_phase.rst.
The ``main_reset`` run's closing case for the whitener's reset step code,
with the faulty RTL copies it fails on, CI and the gate-level runs, is
recorded in reset_step_code.rst.
