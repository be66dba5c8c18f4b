Own checks
==========

``scripts/own_checks.sh`` holds the built block to the targets that the
sign-off command does not measure, or measures in another way. ``make
signoff`` runs it after the sign-off run, and runs it even when that run
fails. It prints one line a check, PASS or FAIL with the check's figure,
then ``checks: N passed, N failed``, and exits non-zero when any check
fails. A missing input, a crash, a result line that is not found and a
time-out (``CHECK_SECONDS``, 300 s) are failures. Checks can be named on
the command line to run some of them, and each input can be replaced
through the variable in the table. Logs are written to ``build/checks``
(``OWN_CHECKS_DIR``).

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - runs
     - reads (variable)
     - passes when
   * - ``scan_shift``
     - ``scripts/scan_shift_sim.py`` in the simulator
     - final netlist (``SCAN_NETLIST``), the stitch step's
       ``scan_chains.txt`` (``SCAN_CHAINS``)
     - every ``scan_out`` repeats its ``scan_in`` one chain length later,
       on all eight chains, for the longest chain plus 100 shifts
   * - ``capture``
     - ``scripts/capture_sim.py`` in the simulator
     - final netlist (``CAPTURE_NETLIST``), the netlist before scan
       insertion ``build/flow/synth/noise_mitigation.v``
       (``CAPTURE_REFERENCE``), ``scan_chains.txt`` (``SCAN_CHAINS``)
     - after 64 random loads and one capture pulse of ``clk``, and 64 of
       ``ring_clk``, every chain loaded and every unloaded bit equals the
       reference's after one clock from the same state, with no unknown;
       the SRAM read registers are masked and counted (Runs, Scan capture
       simulation)
   * - ``reset_x``
     - ``scripts/reset_x_check.py`` in the simulator, in four states
     - final netlist (``RESET_NETLIST``)
     - ``cln_valid``, ``rmd_ready``, ``rmd_req``, ``wht_valid``,
       ``wht_first`` and ``ring_out`` are known at every ``clk`` edge from
       the first in reset to the end, the ports open, ``rmd_req`` rises and
       falls, tones come out, and the status read back through the ring
       counts an update
   * - ``utilization``
     - ``make utilization``, which runs ``scripts/check_floorplan.tcl``
     - ``3_3_place_gp.odb`` or a DEF (``UTILIZATION_DESIGN``),
       ``flow/config.mk``
     - the utilization line of the floorplan check passes; other failing
       items of that check are noted on the line
   * - ``skew``
     - ``make skew`` (``scripts/report_skew.tcl``), slow and fast corner,
       each with the flow's SPEF and with the hand-off SPEF of that corner
     - ``6_final.odb`` or a DEF and ``6_final.spef`` (``SKEW_DESIGN``,
       ``SKEW_SPEF``), ``build/handoff/noise_mitigation_slow.spef`` and
       ``_fast.spef`` (``SKEW_RC_SPEF_slow``, ``SKEW_RC_SPEF_fast``)
     - the ``clk`` skew is at most ``SKEW_LIMIT_NS`` in all four readings,
       and every register and SRAM clock pin has an arrival of its clock
   * - ``bench_figures``
     - ``scripts/check_bench_figures.py``
     - ``build/signoff/noise_mitigation/report.json`` or a testbench log
       with ``FIGURE`` lines (``BENCH_FIGURES``)
     - the bench check of the report passed, and every value of the
       symbol cycles, sample latency and tone latency lies within its
       ``[[goal]]`` in the limits file
   * - ``stall_bcast``
     - ``make stall-bcast`` (``scripts/report_stall_bcast_routed.tcl``)
     - ``6_final.odb`` or a DEF and ``6_final.spef`` (``STALL_DESIGN``,
       ``STALL_SPEF``), ``constraints/func.sdc``
     - paths are found through both groups, and the worst setup slack of
       each is not negative at the slow corner

The stall and broadcast slack is that of the paths through the outputs
of the ``stall_en*`` registers and through the drivers of the ``bcast_*``
nets. The SPEF is read before the constraints with ``clock_tree_built``
set, so port budgets count from the tree's mean clock arrival as at
sign-off.

Result
------

The checks were last run by ``make signoff`` from a clean checkout of
commit 836aca2, on the final layout that the same target rebuilt (run
``signoff10``, Runs, Release run). The bench figures were read from that
run's report under ``build/signoff/noise_mitigation``, their default
input. The layout differs from that of the earlier runs by the
configuration clock gate, the second repair pass and the 0.25 ns skew
bound.

==============  ======  ===================================================
check           result  figure
==============  ======  ===================================================
scan_shift      PASS    8 chains of 370 to 408 flops, 508 shifts
reset_x         PASS    6 control outputs known through reset and 6,082
                        cycles after, ``rmd_req`` from cycle 3,673 to
                        4,696, 5,045 tones out
utilization     PASS    51.8% over the L, target 52% within 3
skew            PASS    ``clk`` 0.148 ns slow, 0.052 ns fast, and 0.143 ns
                        and 0.058 ns with the hand-off SPEF
bench_figures   PASS    symbol cycles 4,096, sample latency 4, tone
                        latency 6
stall_bcast     PASS    ``stall_en`` +2.764 ns, ``bcast`` +6.450 ns
==============  ======  ===================================================

The check prints the two slacks only. On the layout of commit d76c47a the
worst stall enable path ran from ``u_sample_input.stall_en_lane[0]`` to
``u_capture.state[1][0]``, and the worst broadcast path from
``u_engine.bcast_tpl_write`` to ``A_WEN`` of the lane 1 template SRAM.

Stall enable and broadcast slack
--------------------------------

The report took the worst slack at every endpoint that a group reaches.
The stall enable reaches almost every register, so that figure was the
design's worst slack, set by unrelated paths into the same registers. The
report now takes the slack of the paths that pass through the group's own
pins. A net named ``bcast_*`` that reaches a port is left out, because the
netlist writer gave the ``scan_out[1]`` net the name of the broadcast
register behind it.

.. list-table::
   :header-rows: 1

   * - layout and method
     - ``stall_en`` (ns)
     - ``bcast`` (ns)
     - design WNS (ns)
   * - placed, endpoints reached
     - +0.886
     - +1.492
     - +0.886
   * - placed, paths through the group
     - +3.287
     - +6.354
     - +0.886
   * - routed, endpoints reached
     - +1.322
     - +1.375
     - +1.322
   * - routed, paths through the group
     - +3.235
     - +6.757
     - +1.322

Placed figures are from ``flow/report_place.tcl`` with estimated
parasitics. Routed figures use the flow's SPEF at the slow corner.

Reset X check with traffic
--------------------------

The reset X check used to watch a block that was never configured, with
zero data, so no lane window opened and ``rmd_req`` never left zero. It
now shifts a configuration into the ring and applies it with
``ring_update`` while the main domain is still in reset, so that the
reload after the main release copies it and the fill writes its initial
power. After the release it holds ``afe_valid`` high with random samples.
From the opening of the ports it sends a tone in every cycle, with
``tone_first`` every 4,096 tones and random decision errors, and mains
crossing pulses three cycles high every 1,000 pairs. Every request is
answered with ``rmd_valid`` and random decisions, with ``rmd_last`` on
the 512th transfer. When ``rmd_req`` has fallen and tones have come out,
or 12,000 cycles after the release, it waits 200 cycles and reads the
status back with two updates and a full shift of the ring.

==========================  ==============================================
field                       value
==========================  ==============================================
lane 0                      enabled, step code 0 (2^-2), phase 100
lane 1                      enabled, step code 1 (2^-3), phase 300
lanes 2 and 3               disabled
tolerance                   4 pairs
power step, initial power   code 2, 1,000
==========================  ==============================================

Besides an unknown control output, the check fails when the ports never
open, ``rmd_req`` never rises or never falls, no tone comes out, the
configuration read back differs from the one shifted in, or the status
counts no completed update. The number of lanes is taken from the
netlist's 512x32 SRAMs less the two capture buffers. On the final netlist
``scripts/own_checks.sh reset_x`` printed, in 1.6 s::

  PASS  reset_x        6 control outputs known through reset and 6082 cycles after, ports open at 1032, rmd_req from 3673 to 4696, 5045 tones out, status locked 1 period 1000 updates 1

Cycles are counted from the main release. The ports opened after the
1,024-word fill, the tracker locked at the
third crossing, and lane 0's window opened at phase 100, so its buffer
was full and claimed at cycle 3,673. The 512 transfers took 1,023 cycles,
since ``rmd_ready`` is high at most every other cycle. Icarus Verilog ran
the same bench on the same netlist and cell models in 32 s, with the list
of reported names kept as a count because it has no string-keyed arrays,
and printed the same PASS line, so the result does not rest on one
simulator's handling of X. With the data outputs added through ``--outputs``, ``cln_sample_*``,
``wht_i``, ``wht_q``, ``rmd_req_lane`` and ``rmd_req_start`` were known
throughout as well, and only ``scan_out`` was unknown, which is read in
shift mode alone.

Other fixes
-----------

* The gate-level simulation resolves its work folder, since the simulator
  runs inside it and could not find its file list when ``--work`` was
  relative.
* The reset X check watched an idle block with every input at 0. It now
  raises ``afe_valid``, ``tone_valid`` and ``rmd_valid`` after the release
  and fails if ``cln_valid`` never rises, so the outputs are watched while
  the pipelines carry their unknown start values.
* A failing sign-off run stopped ``make signoff`` before the own checks.
  The target now runs both and fails if either fails.

Faults
------

Each check was seen to fail on a damaged copy of its input. The faults
are listed in ``signoff/noise_mitigation.toml`` and planted by
``signoff run signoff/noise_mitigation.toml --only faults``, which runs
the check on a copy of the project and its build, clean and then damaged.
The damaging scripts are in ``tests/faults/``.

.. list-table::
   :header-rows: 1

   * - fault
     - damage
     - failing line
   * - ``scan_chain_cut``
     - scan data of the flop halfway along chain 3 tied low
     - ``FAIL scan_shift 68 wrong bits, first at chain 3, shift 370``
   * - ``request_reset_dropped``
     - reset of ``u_engine.rmd_req`` tied inactive
     - ``FAIL reset_x 4835 unknown samples in 7282 cycles; unknown:
       rmd_req``
   * - ``inverters_upsized``
     - every ``sg13g2_inv_1`` of the placed DEF made ``sg13g2_inv_16``
     - ``FAIL utilization 57.0% over the L, target 52% within 3``
   * - ``clock_leaf_late``
     - wire resistance of one clock leaf net times 10,000 in the SPEF
     - ``FAIL skew clk 1.508 ns slow, 1.249 ns fast, over the limit of 0.600 ns``
   * - ``clock_pin_detached``
     - the clock pin of one snapshot register of ``config_regs`` taken off
       its leaf net in the final DEF (``tests/faults/detach_clock_pin.py``)
     - ``FAIL skew clk 0.366 ns slow, 0.144 ns fast, 1 clock pins with no
       clock arrival``
   * - ``stall_wires_slow``
     - wire resistance of the ``stall_en*`` nets times 10,000 in the SPEF
     - ``FAIL stall_bcast stall_en -194.439 ns, bcast 6.757 ns``
   * - ``broadcast_renamed``
     - ``bcast_`` renamed in the final DEF
     - ``FAIL stall_bcast stall_en 3.235 ns, bcast none``
   * - ``tone_latency_wrong``
     - tone latency 7 in ``tests/cases/bench_figures.log``
     - ``FAIL bench_figures tone_latency 7``
   * - ``register_input_cut``
     - data input of ``u_sample_input.stall_en_input`` tied low in the
       final netlist (``tests/faults/tie_register_input.py``)
     - ``FAIL capture ... 13 mismatches ...; first mismatch
       u_sample_input.stall_en_input$_DFF_PP0_ expected 1, seen 0, clk
       pattern 3`` (release 1.2 netlist of run ``signoff12b``)

The run of commit 4286ec8 in ``build/signoff/checks_faults`` gave::

  PASS  faults       7 of 7 items passed, 11 s

The whole sign-off run ``signoff6`` repeated them with the extended reset
X check, and its faults check passed 7 of 7 items again. The line of
``clock_pin_detached`` is from the layout before the 0.25 ns skew bound,
by hand. The hand-off check has six faults of its own (see Hand-off
check), and the whole run ``signoff10`` passed all fourteen::

  PASS  faults       14 of 14 items passed, 31 s

The request fault was planted again for the extended reset X check, by
its build command on a copy of the final netlist and
``RESET_NETLIST=<copy> scripts/own_checks.sh reset_x``, which gave the
line in the table. The register stays unknown until the first claim sets
it, so the first rise of ``rmd_req`` that the check sees is that of
lane 1, and the run lasts until that update has ended.

The layout's database can only be changed by the layout tool, so the
layout faults damage the SPEF or a DEF in place of the database, and the
utilization and missing-group faults give the checks the DEF through
their variables. On the clean DEFs these checks give the same figures as
on the databases.

Hand-off check
--------------

``make handoff`` ends with ``scripts/check_handoff.py``, which holds the
views to the routed block (see "Noise mitigation block: integration",
Hand-off views). Each part was seen to fail on a damaged view, and the
faults stand in the sign-off configuration:

.. list-table::
   :header-rows: 1

   * - fault
     - damage
     - failing line contains
   * - ``handoff_boundary_rectangle``
     - the flow's GDS, with the rectangle as its boundary, in place of the
       hand-off GDS
     - ``not the L``
   * - ``handoff_shape_in_notch``
     - a Metal1 shape drawn in the notch of the GDS
     - ``GDS shape on 10/0 in the notch``
   * - ``handoff_pin_layer``
     - pin ``clk`` moved to Metal4 in the LEF
     - ``pin clk on Metal4, planned Metal3``
   * - ``handoff_constraints_helper``
     - a call of the sign-off command's SDC procedure ``at_mean_arrival``
       put into the func SDC
     - ``read_sdc says``
   * - ``handoff_port_unconstrained``
     - the input delay of ``afe_valid`` removed from the shift SDC
     - ``unconstrained port afe_valid``
   * - ``handoff_liberty_arc``
     - 0.1 ns added to the late ``cln_valid`` table of the slow view
     - ``clock to output max, worst cln_valid``

Not run and not checked
-----------------------

* The scan shift check shifts only. The capture check simulates capture
  at the shift rate with zero delays and masks the 256 bits of the SRAM
  read registers. It gives no stuck-at coverage, since no tool for test
  pattern generation or fault simulation is installed. The timing of both
  modes is left to the sign-off run.
* The reset X check runs one configuration, with ``afe_valid`` held high
  after the release, and resets each domain once at power-up. Gaps in the
  sample valid, a reset of one domain in mid-traffic and junk on the
  inputs while the ports are closed are left to the RTL testbench.
* The skew is the spread of the mean early and late arrival over every
  register and SRAM clock pin of ``clk``, not the skew between the two
  ends of each path.
* The stall and broadcast slack is measured in the functional mode at the
  slow corner only.
* The utilization bar of the floorplan check is 52% within 3 points, so
  49% to 55% passes.
