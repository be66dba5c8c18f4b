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

The project's own checks on the layout of the last run, and the faults
that each was seen to fail on, are recorded in own_checks.rst. The figures
of the last recorded sign-off run are in signoff.csv, which the sign-off
command writes with ``--record``; the record check holds later runs to them.

The testbench's runs at other phases between ``clk`` and ``ring_clk``, and
the two runs that this added, are recorded in clock_phase.rst.
