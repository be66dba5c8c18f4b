Release run
===========

Release 1.0 was built and judged from a clean checkout of commit 836aca2,
cloned into a folder of its own with an empty ``build/`` and an empty home
folder. Since the last recorded run (``signoff9``) the RTL gained the clock
gate of the configuration registers, the flow a second repair pass with
``scan_mode`` high and a skew bound of 0.25 ns for the tree builder, the
skew check its readings with the hand-off SPEF, and the hand-off its own
views and check (plan, RTL freeze and Clock tree; integration notes).

Two sign-off runs were made on the one database:

* ``signoff10``: ``make signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"``,
  which built the block from synthesis to GDS, wrote and checked the
  hand-off views, ran the whole sign-off with ``--record``, the own checks
  and the clock gating report. ``make power-corners`` and ``make
  rc-rules`` followed.
* ``release1``: ``signoff run signoff/noise_mitigation.toml --release``,
  started once the views were built.

Result
------

Both runs ended SIGNOFF PASS. The whole run ``signoff10`` gave::

  PASS  slack        39 of 39 items passed, 420 s
  PASS  mutants      2 of 2 items passed, 781 s
  PASS  drc          3 of 3 items passed, 4221 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       14 of 14 items passed, 30 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS noise_mitigation: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

and its own checks and hand-off check::

  PASS  scan_shift     8 chains of 370-408 flops, 508 shifts
  PASS  reset_x        6 control outputs known through reset and 6082 cycles after, ports open at 1032, rmd_req from 3673 to 4696, 5045 tones out, status locked 1 period 1000 updates 1
  PASS  utilization    51.8% over the L, target 52% within 3
  PASS  skew           clk 0.148 ns slow, 0.052 ns fast; 0.143 and 0.058 ns with the corners' capacitance
  PASS  bench_figures  symbol cycles 4096, sample latency 4, tone latency 6
  PASS  stall_bcast    stall_en 2.764 ns, bcast 6.450 ns, routed, slow corner
  checks: 6 passed, 0 failed
  hand-off check (layout, timing, constraints): pass, 0 failures

The release run ``release1`` gave::

  PASS  drc          3 of 3 items passed, 752 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
        note: density was not checked
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS noise_mitigation: 30 passed; not applicable: lock, frozen, rebuilt, levels

Its record check compared the figures with ``runs/signoff.csv`` as
committed, which an ``--only`` run with ``--record`` on the same layout
had written at commit 789a010, and every figure was within 2%.

.. image:: ../doc/layout.png
   :alt: routed block on its L outline, with the seven SRAMs and the free notch

Figures
-------

=================================  =============  ============================
figure                             ``signoff9``   ``signoff10``
=================================  =============  ============================
placed cells                       29,402         29,899
cell area (um2)                    432,589        439,555
setup slack, func, slow            +1.342 ns      +1.492 ns
hold slack, func, fast             +0.095 ns      +0.082 ns
setup slack, shift, slow           +3.805 ns      +3.127 ns (recovery of
                                                  ``rst_n``)
stall enable, broadcast setup      +3.235,        +2.764, +6.450 ns
                                   +6.757 ns
``clk`` skew, flow SPEF            0.406, 0.170   0.148, 0.052 ns
``clk`` skew, hand-off SPEF        not measured   0.143, 0.058 ns
IR drop, VDD and VSS               0.024, 0.029%  0.042, 0.031%
power, workload, typical           21.24 mW       20.24 mW
power, slow and fast corner        not measured   16.39, 25.32 mW
clock network power                3.41 mW        3.39 mW
``clk`` registers behind a gate    66.1%          76.2%
line, branch coverage              99.4, 98.3%    99.4, 97.7%
mutants, all and control           25/30, 18/20   26/30, 18/20
DRC with extra rules               0, 4,247 s     0, 4,221 s
=================================  =============  ============================

Worst slack of ``signoff10`` by mode and corner, in ns (the shift mode's
setup at every corner is a recovery check of ``rst_n``):

=====  ======================  ==============  ==============
mode   corner                  setup           hold
=====  ======================  ==============  ==============
func   slow, 1.08 V, 125 C     +1.492          +0.337
func   typical, 1.20 V, 25 C   +2.931          +0.182
func   fast, 1.32 V, -40 C     +3.535          +0.082
shift  slow, 1.08 V, 125 C     +3.127          +0.337
shift  typical, 1.20 V, 25 C   +5.785          +0.182
shift  fast, 1.32 V, -40 C     +7.328          +0.082
=====  ======================  ==============  ==============

The worst paths below are the items of the slack check in the report of
``signoff10`` (``report.json``), and each is the path of least slack in
the ``setup.rpt`` or ``hold.rpt`` of its mode and corner under
``build/signoff/noise_mitigation/timing``. Both reports were there for
every mode and corner. The slack check of the release run ``release1``
gave the same paths and slacks.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 35 35

   * - mode
     - corner
     - check
     - start point
     - end point
   * - func
     - slow
     - setup
     - ``u_whitener.u_sram.u_macro/A_DOUT[63]``
     - ``u_whitener.fetched_word[63]$_DFF_P_/D``
   * - func
     - slow
     - hold
     - ``u_whitener.zero_word[31]$_DFF_P_/Q``
     - ``u_whitener.u_sram.u_macro/A_DIN[31]``
   * - func
     - typical
     - setup
     - ``afe_valid``
     - ``u_sample_input.sample_1[8]$_DFFE_PP0P_/D``
   * - func
     - typical
     - hold
     - ``u_lane_0.position[6]$_DFFE_PP0P_/Q``
     - ``u_lane_0.u_sram.u_macro/A_ADDR[6]``
   * - func
     - fast
     - setup
     - ``afe_valid``
     - ``u_sample_input.sample_1[8]$_DFFE_PP0P_/D``
   * - func
     - fast
     - hold
     - ``u_lane_0.position[6]$_DFFE_PP0P_/Q``
     - ``u_lane_0.u_sram.u_macro/A_ADDR[6]``
   * - shift
     - slow
     - recovery
     - ``rst_n``
     - ``u_lane_2.tpl_read_data[10]$_DFFE_PP0P_/RESET_B``
   * - shift
     - slow
     - hold
     - ``u_whitener.zero_word[31]$_DFF_P_/Q``
     - ``u_whitener.u_sram.u_macro/A_DIN[31]``
   * - shift
     - typical
     - recovery
     - ``rst_n``
     - ``u_lane_2.tpl_read_data[10]$_DFFE_PP0P_/RESET_B``
   * - shift
     - typical
     - hold
     - ``u_lane_0.position[6]$_DFFE_PP0P_/Q``
     - ``u_lane_0.u_sram.u_macro/A_ADDR[6]``
   * - shift
     - fast
     - recovery
     - ``rst_n``
     - ``u_lane_2.tpl_read_data[10]$_DFFE_PP0P_/RESET_B``
   * - shift
     - fast
     - hold
     - ``u_lane_0.position[6]$_DFFE_PP0P_/Q``
     - ``u_lane_0.u_sram.u_macro/A_ADDR[6]``

Branch coverage fell because the load enables behind the new clock gate
keep their ``if (copy)``, whose other arm is reached only in scan, when the
gate is held open. The IR drop rose at a lower power, with the worst
VDD point at (572.2, 880.3) um in the west arm. The cause was not looked
into, and the drop stays far under the 2% limit.

With the kit's magic-derived extraction rules (``make rc-rules``, same
layout) the block read::

  worst setup slow -1.252 ns
  worst hold slow 0.062 ns
  clk skew slow 0.467 ns
  worst setup fast 3.305 ns
  worst hold fast 0.035 ns
  clk skew fast 0.137 ns

Rebuild
-------

``signoff10`` is itself the rebuild from a clean checkout with an empty
home folder. Its figures were compared with the runs in the project's
tree on the layout of commit 789a010, which had the same flow and RTL:

* ``runs/signoff.csv`` as written by ``signoff10`` equals the committed
  file, figure for figure.
* The final netlist, DEF and SPEF are identical byte for byte. The GDS
  differs in 1,656 bytes of its header dates only, and KLayout's layout
  comparison finds the two equal.
* The hand-off LEF, both Liberty views, both SPEF files, the func SDC and
  the netlist with supplies are identical byte for byte.

No figure differed.

The documents with the release figures came after the run (commits
54dc4e0 to 702f0f0, documents only). ``make handoff`` in the same
checkout at 54dc4e0, 7ba6623 and 702f0f0 wrote the views again with those
documents in ``doc/`` and passed its check each time. No file under
``doc/`` changed after commit 702f0f0 until the integration notes gained
the evidence on the extraction rules, so the views of release 1.0 carry
the notes of 702f0f0. Every view but the GDS is byte for byte the one of
``signoff10``, and the GDS, written again with a new date, equals the
hand-off GDS of the same layout in KLayout's layout comparison.

Not run and not checked
-----------------------

* The lock check had no locked copy beside the clean checkout and was not
  applicable in either run. ``signoff run --only lock`` in the project's
  own tree passed at the same commit.
* The release run left out the kit's extra DRC rules and the density
  check, as its notes say. ``signoff10`` ran the extra rules.
* Capture mode is not timed, and the scan simulation shifts only.
* With the kit's magic-derived extraction rules the block misses setup at
  the slow corner (see Figures). Which rule set matches the silicon was not
  established.
