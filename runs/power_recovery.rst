Release 1.2: power recovery
===========================

Release 1.2 lowers the block's power at the typical corner on the sustained
workload (``+test=workload +seed=1``, the sign-off power check over the whole
run) from release 1.1's 20.24 mW to the goal of 18.2 mW, with nothing
changed at the ports. This record gives the breakdown of the merged main
line before any change, the savings expected from it, and each change with
its measured saving.

Breakdown before the changes
----------------------------

The run ``merge12`` built the main line at commit 07e4b5d (the release 1.1
changes merged into ``rtl/``, ``model/`` and ``tb/``, flow unchanged) from
synthesis to GDS and ran the whole sign-off on it. Its power check gives
20.17 mW, 0.07 mW under release 1.1, since synthesis rebuilt the counters
that the ECO had patched. ``make power-breakdown`` on that run's power
table, activity and netlist gives the tables below (all in mW). Logic cells
are assigned to the unit whose registers or SRAMs they reach first, else to
the unit of their drivers. Register clock-pin power is taken from the cell
Liberty at a clock slew of 0.1 ns; the rest of a register's power is its
data.

By unit:

.. list-table::
   :header-rows: 1

   * - unit
     - mW
   * - lane 0
     - 0.201
   * - lane 1
     - 0.175
   * - lane 2
     - 0.173
   * - lane 3
     - 0.158
   * - cancel sum
     - 0.949
   * - capture buffer 0
     - 0.326
   * - capture buffer 1
     - 0.324
   * - capture shared
     - 0.437
   * - update engine
     - 1.885
   * - whitener
     - 3.795
   * - tracker
     - 0.674
   * - configuration copy
     - 0.043
   * - ring domain
     - 0.442
   * - sample input
     - 0.309
   * - port buffers
     - 0.143
   * - clock tree clk
     - 3.190
   * - clock tree ring_clk
     - 0.181
   * - SRAM lane 0
     - 0.166
   * - SRAM lane 1
     - 0.130
   * - SRAM lane 2
     - 0.123
   * - SRAM lane 3
     - 0.115
   * - SRAM capture a
     - 0.775
   * - SRAM capture b
     - 0.691
   * - SRAM whitener
     - 3.824
   * - hold buffers
     - 0.178
   * - repair buffers
     - 0.750
   * - scan enable buffers
     - 0.002
   * - other
     - 0.009
   * - total
     - 20.167

By kind:

.. list-table::
   :header-rows: 1

   * - kind
     - mW
   * - clock network
     - 3.393
   * - register clock pins
     - 5.307
   * - register data
     - 2.422
   * - combinational
     - 3.217
   * - SRAM access
     - 5.415
   * - SRAM idle edges
     - 0.406
   * - leakage
     - 0.007
   * - total
     - 20.167


The clock gates, their enable duty on the workload and the registers and
SRAMs behind each (the power behind a gate counts those registers and
SRAMs):

.. list-table::
   :header-rows: 1

   * - gate
     - enable duty
     - registers
     - SRAMs
     - behind mW
   * - lane_3.u_lane_3.u_clock_gate
     - 0.180
     - 121
     - 1
     - 0.235
   * - u_config_regs.u_clock_gate
     - 0.000
     - 262
     - 0
     - 0.012
   * - u_engine.u_clock_gate
     - 0.436
     - 675
     - 0
     - 1.456
   * - u_lane_0.u_clock_gate
     - 0.217
     - 121
     - 1
     - 0.317
   * - u_lane_1.u_clock_gate
     - 0.187
     - 121
     - 1
     - 0.263
   * - u_lane_2.u_clock_gate
     - 0.181
     - 121
     - 1
     - 0.254
   * - u_whitener.u_clock_gate
     - 0.861
     - 426
     - 0
     - 2.328
   * - u_whitener.u_read_gate
     - 0.215
     - 64
     - 0
     - 0.094
   * - u_whitener.u_zero_gate
     - 0.001
     - 64
     - 0
     - 0.044


SRAM access states (review row 15). The power check weights each ``when``
state of a macro's clock pin by the product of its pins' duties, as if they
were independent. The access-state estimate counts the states that occur at
each clock edge of the workload (``make sram-states``, a probe bound into
both SRAM wrappers of the RTL) and takes each at its Liberty energy. It is
an estimate: the RTL run is not cycle-identical to the check's gate-level
run (41,429 advancing cycles of 48,195 against 41,508).

.. list-table::
   :header-rows: 1

   * - SRAM
     - A_MEN duty
     - enabled edges
     - check pJ
     - states pJ
     - check mW
     - states mW
   * - capture a
     - 0.197
     - 0.195
     - 6.93
     - 7.91
     - 0.693
     - 0.791
   * - capture b
     - 0.170
     - 0.170
     - 6.09
     - 6.93
     - 0.609
     - 0.693
   * - lane 0
     - 0.181
     - 0.823
     - 6.55
     - 31.21
     - 0.142
     - 0.677
   * - lane 1
     - 0.154
     - 0.823
     - 5.68
     - 31.14
     - 0.106
     - 0.583
   * - lane 2
     - 0.149
     - 0.822
     - 5.49
     - 31.13
     - 0.099
     - 0.564
   * - lane 3
     - 0.138
     - 0.763
     - 5.13
     - 29.02
     - 0.092
     - 0.523
   * - whitener
     - 0.451
     - 0.451
     - 36.71
     - 46.12
     - 3.671
     - 4.612

On the noise power SRAM the check's weighting gives 36.7 pJ a cycle where
the states that occur give 46.1 pJ, because ``A_REN`` is the inverse of
``A_WEN`` and the independent weighting gives weight to states that never
occur. The lane SRAMs' clocks are gated, and the check weights them by the
time duty of ``A_MEN`` (about 0.15) while 76 to 82% of the edges that reach
them are enabled, so the states that occur give about five times the check's
figure. Over the seven macros the access-state estimate is 8.44 mW against
the check's 5.41 mW. The SRAM share of every power figure in this record,
as in releases 1.0 and 1.1, is the check's, and is an estimate.

Expected savings
----------------

Each expected saving below was set from the breakdown of ``merge12`` before
any RTL change. An idle flop whose clock runs costs about 4.1 uW at 100 MHz
in its clock pin, and its share of a leaf of the tree about 1 uW more; a
clock gate costs about 2 to 4 uW.

.. list-table::
   :header-rows: 1

   * - change
     - breakdown figure it rests on
     - expected saving (mW)
   * - gates for the ring and the image in ``ring_clk``
     - ring 0.284 and image 0.145 (Q toggles in 1.1% and 0% of cycles), tree of ``ring_clk`` 0.181
     - 0.50
   * - gate for the tracker's settings and period
     - ``phase_active`` 0.377, ``period`` 0.087, ``tolerance_active`` 0.052, ``enable_active`` 0.017, ``seen`` and ``locked`` 0.011, loaded once a mains period
     - 0.55
   * - gates for the capture buffers in their free state and in stall cycles
     - ``read_word`` 0.239, ``write_data`` 0.211, ``start`` 0.180, ``miss_count`` 0.129, ``count`` 0.082, ``write_address`` 0.065, ``older`` 0.051, state and order 0.09, all clocked in every cycle
     - 0.60
   * - gates for update engine stages that work in turn
     - ``remainder`` 0.093, ``update_count`` 0.056, ``cross_high`` 0.048, ``square_high`` 0.043, ``rmd_req_start`` 0.039, ``quotient`` and ``lane_gain`` 0.031, behind a gate open in 43.6% of cycles
     - 0.15
   * - gate for the whitener's fill address
     - ``fill_address``, ``fill_active`` and ``fill_done`` 0.052, clocked in every cycle
     - 0.05
   * - clock tree: repeaters up to 800 um apart and a relaxed slew aim, insertion delay restored at the root
     - clock network 3.393 (tree of ``clk`` 3.190); on ``merge12``'s placement the tree's cells fell from 3.69 to 2.46 mW with estimated wires
     - 1.00
   * - power recovery of cell sizes on the routed database
     - combinational 3.217; on ``merge12``'s routed database it downsized 434 cells for 0.03 mW with the flow's extraction
     - 0.03
   * - total
     -
     - 2.88

Left out on purpose: ``cancel_sum`` (0.949 mW), whose registers carry the
sample pair in every advancing cycle (review row 14); the whitener's stage
registers (2.328 mW behind its stall-enable gate, open in 86.1% of
cycles); the SRAM control pins (review row 15); and the noise power SRAM's
clock, which the one-stage read needs ungated. The sample input's registers
(0.309 mW) load in every advancing cycle, and the configuration copy's seven
ungated flops (0.03 mW) include synchronizers and registers whose load
conditions together hold in every cycle.

Changes and measured savings
----------------------------

Each change was measured by the sign-off power check on a layout built to
GDS, and its share by ``make power-breakdown`` on that run. The runs
``tree``, ``gates``, ``both`` and ``capture`` were power checks alone
(``signoff run --only power``) on trial layouts; ``signoff12`` is the
recorded whole run of release 1.2.

.. list-table::
   :header-rows: 1

   * - change
     - expected (mW)
     - measured (mW)
     - how it was measured
   * - gates for the ring and the image in ``ring_clk``
     - 0.50
     - 0.56
     - run ``gates``: ring domain 0.442 to 0.033, tree of ``ring_clk``
       0.181 to 0.028
   * - gate for the tracker's settings and period
     - 0.55
     - 0.54, and most of 0.21 in the ``clk`` tree's leaves
     - run ``gates``: tracker 0.674 to 0.137; tree of ``clk`` 3.190 to
       2.982 with the fill gate
   * - gate for the whitener's fill address
     - 0.05
     - 0.05
     - run ``gates``: whitener 3.795 to 3.743
   * - the three RTL changes together
     - 1.10
     - 1.32
     - run ``gates``: 18.847 mW against 20.167
   * - clock tree for power, insertion delay restored at the root
     - 1.00
     - 1.29
     - run ``tree`` (merged RTL, six root delay cells): 18.877 mW; tree of
       ``clk`` 3.190 to 2.017, hold buffers 0.178 to 0.138
   * - RTL changes and tree together
     - 2.10
     - 2.63
     - run ``both``: 17.535 mW
   * - spare cells (cost)
     - -0.05
     - -0.38
     - the 182 spare cells draw 0.037 mW; the tree of ``clk`` that was
       built on the changed placement draws 0.31 mW more (2.148 against
       1.841, 41 more buffers), run ``spare`` 17.919 mW
   * - buffers on long wires, slew margin on data nets (cost)
     - not planned
     - -0.09
     - run ``signoff12`` 18.010 mW against run ``spare``; added for the
       slack with the magic-derived rules
   * - power recovery of cell sizes on the routed database
     - 0.03
     - not applied
     - the trial on ``merge12`` gave 0.03 mW for a reroute of 434 cells,
       too little to justify the extra routed stage
   * - gates for the capture buffers (six) and update engine stages (four)
     - 0.75
     - 1.58, not in release 1.2
     - run ``capture``: 15.959 mW against 17.535 mW. The locked testbench
       then caught 25 of the 30 drawn mutants, under the bar of 26, with
       two new survivors that no output shows (the lost reset of the
       capture ``start`` registers, written before every read, and an
       index bit of a part-select in the engine, which the simulator
       drops). The testbench is locked, so they could get no better
       test, and release 1.2 reaches its goal without these gates.

The result is 18.01 mW, 2.16 mW under ``merge12`` and 2.23 mW (11.0%)
under release 1.1. The spare cells cost more than expected because the
placement around them changed and the tree was built afresh on it, not
because of their own power.

After the changes
-----------------

By unit (release 1.2 from run ``signoff12``):

.. list-table::
   :header-rows: 1

   * - unit
     - merge12 (mW)
     - signoff12 (mW)
   * - lane 0
     - 0.201
     - 0.195
   * - lane 1
     - 0.175
     - 0.178
   * - lane 2
     - 0.173
     - 0.162
   * - lane 3
     - 0.158
     - 0.155
   * - cancel sum
     - 0.949
     - 0.938
   * - capture buffer 0
     - 0.326
     - 0.317
   * - capture buffer 1
     - 0.324
     - 0.317
   * - capture shared
     - 0.437
     - 0.408
   * - update engine
     - 1.885
     - 1.861
   * - whitener
     - 3.795
     - 3.655
   * - tracker
     - 0.674
     - 0.140
   * - configuration copy
     - 0.043
     - 0.042
   * - ring domain
     - 0.442
     - 0.033
   * - sample input
     - 0.309
     - 0.304
   * - port buffers
     - 0.143
     - 0.099
   * - clock tree clk
     - 3.190
     - 2.145
   * - clock tree ring_clk
     - 0.181
     - 0.018
   * - SRAM lane 0
     - 0.166
     - 0.166
   * - SRAM lane 1
     - 0.130
     - 0.130
   * - SRAM lane 2
     - 0.123
     - 0.123
   * - SRAM lane 3
     - 0.115
     - 0.115
   * - SRAM capture a
     - 0.775
     - 0.775
   * - SRAM capture b
     - 0.691
     - 0.691
   * - SRAM whitener
     - 3.824
     - 3.824
   * - hold buffers
     - 0.178
     - 0.117
   * - repair buffers
     - 0.750
     - 0.729
   * - scan enable buffers
     - 0.002
     - 0.001
   * - other
     - 0.009
     - 0.374
   * - total
     - 20.167
     - 18.010

By kind:

.. list-table::
   :header-rows: 1

   * - kind
     - merge12 (mW)
     - signoff12 (mW)
   * - clock network
     - 3.393
     - 2.190
   * - register clock pins
     - 5.307
     - 4.363
   * - register data
     - 2.422
     - 2.274
   * - combinational
     - 3.217
     - 3.357
   * - SRAM access
     - 5.415
     - 5.414
   * - SRAM idle edges
     - 0.406
     - 0.406
   * - leakage
     - 0.007
     - 0.007
   * - total
     - 20.167
     - 18.010


The SRAM figures are the check's and unchanged, because no SRAM control
pin changed. The access-state estimate is also unchanged, 8.44 mW over the
seven macros against the check's 5.41 mW.

Figures before and after
------------------------

``merge12`` is the merged main line before the changes, ``signoff12`` release
1.2. The own checks ran on each; release 1.1 (run ``signoff11``) is given
where the goals refer to it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ``merge12``
     - ``signoff12``
   * - power, typical corner (mW)
     - 20.24
     - 20.17
     - 18.01
   * - power, slow and fast corner (mW)
     - 16.39, 25.32
     - 16.33, 25.23
     - 14.61, 22.62
   * - clock network (mW)
     - 3.39
     - 3.39
     - 2.19
   * - registers behind a gate, ``clk``
     - 76.2%
     - 76.2% (1,975 of 2,592)
     - 81.6% (2,126 of 2,606)
   * - registers behind a gate, ``ring_clk``
     - 0 of 408
     - 0 of 408
     - 397 of 408
   * - SRAMs, check and access-state estimate (mW)
     - 5.82 (check)
     - 5.41 and 8.44 (A_CLK states)
     - 5.41 and 8.44 (A_CLK states)
   * - setup slack, slow corner (ns)
     - +1.492
     - +1.357
     - +1.315
   * - hold slack, fast corner (ns)
     - +0.082
     - +0.038
     - +0.059
   * - stall enable, broadcast setup (ns)
     - +2.572, +6.450
     - +3.000, +6.547
     - +2.338, +6.311
   * - clock gate enables from the stall enable (ns)
     - not reported
     - none found
     - +7.175 (4 gates)
   * - skew of ``clk``, slow and fast (ns)
     - 0.146, 0.051
     - 0.193, 0.081
     - 0.238, 0.098
   * - mean arrival at ``clk``, slow and fast (ns; the later columns
       against release 1.1)
     - 2.293, 0.986
     - -0.244, -0.103
     - -0.004, -0.014
   * - the same with the hand-off SPEF (ns)
     - 2.353, 0.964
     - -0.243, -0.104
     - +0.006, -0.020
   * - setup slack with the magic-derived rules, slow (ns)
     - -1.252
     - -1.683
     - -1.025
   * - clock slew at typical (ps)
     - 65 (limit 150)
     - 61
     - 138
   * - IR drop, worst rail
     - 0.042%
     - 0.027%
     - 0.030%
   * - placed cells, cell area
     - 29,908, 439,685 um2
     - 29,423, 435,071 um2
     - 30,181, 438,497 um2

The merged main line alone already failed two own checks that release 1.1
passed: its tree, built afresh, arrived 0.243 ns earlier at the slow
corner, and its slack with the magic-derived rules was -1.683 ns. Release
1.2 mends both. Its clock slew at typical is 138 ps against the limit of
150 ps, because the spare flops' stubs on their leaves are the longest
clock wires. Hold at the fast corner is lower than in release 1.1 but
positive at every corner.

What failed on the way
----------------------

- The tree's first root delay chain stood at the clock pin, so its last
  cell drove the long wire to the root buffer. The insertion delay then
  moved by up to 0.1 ns between runs with one more or one fewer cell. Set
  beside the root buffer the chain adds its cells' delays, and a rebuild
  repeats the figure exactly.
- With the spare flops on ``clk`` before the tree, the tree builder gave
  each a branch of its own and balanced the tree to them (arrivals 2.44 to
  2.59 ns against 1.93 to 2.13 ns at the slow corner). They are now joined
  to leaves after the tree. Few free-running leaves have room under the
  fanout of 8, so most spare flops sit behind a gate, with stubs up to
  335 um.
- A setup margin of 2 ns for every repair of the flow lifted the magic-rule
  slack to -0.831 ns, but moved the tree and cost 0.42 mW; the same margin
  for the repair after global routing alone left it at -1.587 ns. A slew
  margin of 70% for the whole flow reached -1.248 ns and moved the tree.
  Buffering long wires before global routing, with the same slew margin on
  data nets only, reached -1.025 ns and leaves the tree alone.
- A cluster diameter of 100 um saved about 0.2 mW of tree at the tree
  stage but took the magic-rule slack to -1.59 ns and worse, and was
  dropped.
- The capture buffer and update engine gates fell under the mutant bar
  (see above) and are not in release 1.2.
- In ``signoff12`` the magic-rule fault's clean run failed (see
  runs/release_1_2.rst); the fault check alone passed after the fix.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit and change
     - what ran
     - power (mW)
   * - ``merge12``
     - 07e4b5d, the merged main line
     - whole sign-off
     - 20.167
   * - ``tree``
     - 7067f6b with the release 1.2 tree and six root delay cells
     - power check
     - 18.877
   * - ``gates``
     - 9ca4ad9, the ring, tracker and fill gates
     - power check
     - 18.847
   * - ``both``
     - ce2a75c, gates and tree
     - power check
     - 17.535
   * - ``capture``
     - ce2a75c with the capture buffer and engine gates, not on the main
       line
     - power check
     - 15.959
   * - ``spare``
     - 97afcdb, gates, tree and spare cells
     - whole sign-off but DRC, faults and record
     - 17.919
   * - ``signoff12``
     - 1532d8e, release 1.2
     - whole sign-off, recorded
     - 18.010
