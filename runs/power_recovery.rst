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
