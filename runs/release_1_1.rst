Release 1.1 run
===============

Release 1.1 was built and judged from a clean checkout of commit 4fa6b6c,
cloned into a folder of its own beside the locked copy of the limits, with
an empty ``build/`` and an empty home folder. The run ``signoff11`` was::

  make signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 7"

It built release 1.0 from synthesis to GDS, the patched RTL's synthesis
and the ECO on the release 1.0 database, wrote and checked both sets of
hand-off views, ran the two whole sign-off runs side by side
(``noise_mitigation`` without ``--record``, ``noise_mitigation-eco`` with
it), then the project's own checks on the ECO database and its clock
gating report. It took 6,195 s and exited 0.

Result
------

Both configurations ended SIGNOFF PASS. The ECO's configuration gave::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 208 s
  PASS  frozen       8 of 8 items passed, 493 s
        note: base_layers: frozen.except allows 45 changes
  PASS  bench        16 of 16 items passed, 529 s
  PASS  slack        39 of 39 items passed, 564 s
  PASS  lvs          11 of 11 items passed, 802 s
  PASS  rtl          7 of 7 items passed, 992 s
  PASS  mutants      2 of 2 items passed, 1171 s
  PASS  drc          3 of 3 items passed, 5716 s
  PASS  goals        13 of 13 items passed, 0 s
  PASS  faults       1 of 1 items passed, 230 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS noise_mitigation-eco: 31 passed; not applicable: rebuilt, levels, record

with the frozen items and the goals on the ECO's size::

  frozen ports, pins, pin_order, outline, clock_tree, placement: 0 changes
  frozen base_layers: 0 changes (45 allowed by frozen.except)
  frozen listed: 0 frozen.except names that match no change
  goals cells_added 9 (at most 9), cells_removed 0 (at most 0),
        cells_resized 0 (at most 0), cells_moved 0 (at most 0),
        nets_rerouted 50 (at most 58)

Release 1.0's configuration, on the database rebuilt from the unchanged
sources, gave::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 125 s
  PASS  drc          3 of 3 items passed, 5643 s
  PASS  faults       14 of 14 items passed, 85 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS noise_mitigation: 31 passed; not applicable: frozen, rebuilt, levels

Its record check held it to the figures recorded at release 1.0, and its
six hand-off faults ran on the release 1.0 views in ``build/handoff-1.0``.
The own checks on the ECO database, both hand-off checks and the gating
report gave::

  PASS  scan_shift     8 chains of 370-408 flops, 508 shifts
  PASS  reset_x        6 control outputs known through reset and 6082 cycles after, ports open at 1032, rmd_req from 3673 to 4696, 5045 tones out, status locked 1 period 1000 updates 1
  PASS  utilization    51.8% over the L, target 52% within 3
  PASS  skew           clk 0.146 ns slow, 0.051 ns fast; 0.141 and 0.057 ns with the corners' capacitance
  PASS  bench_figures  symbol cycles 4096, sample latency 4, tone latency 6 (build/signoff/noise_mitigation-eco/report.json)
  PASS  stall_bcast    stall_en 2.572 ns, bcast 6.450 ns, routed, slow corner
  checks: 6 passed, 0 failed
  hand-off check (layout, timing, constraints): pass, 0 failures
  clk registers behind a clock gate: 1975 of 2592, 76.2%
  power 20.242 mW, clock network 3.394 mW, sequential 7.717 mW, clock gates 0.023 mW

The utilization check reads the release 1.0 placement, which the ECO keeps.

.. image:: ../doc/layout.png
   :alt: routed block of release 1.1 on its L outline, with the seven SRAMs and the free notch

Figures
-------

==================================  ==================  ==================
figure                              ``signoff10``       ``signoff11``
                                    (release 1.0)       (release 1.1)
==================================  ==================  ==================
placed cells                        29,899              29,908
cell area (um2)                     439,555             439,685
wire length (um)                    1,409,797           1,411,755
setup slack, func, slow             +1.492 ns           +1.492 ns
hold slack, func, fast              +0.082 ns           +0.082 ns
setup slack, shift, slow            +3.127 ns           +3.129 ns
hold slack, shift, fast             +0.082 ns           +0.082 ns
stall enable, broadcast setup       +2.764, +6.450 ns   +2.572, +6.450 ns
``clk`` skew, flow SPEF             0.148, 0.052 ns     0.146, 0.051 ns
``clk`` skew, hand-off SPEF         0.143, 0.058 ns     0.141, 0.057 ns
IR drop, VDD and VSS                0.042, 0.031%       0.042, 0.031%
power, workload, typical            20.24 mW            20.24 mW
DRC with the extra rules            4,221 s, clean      5,716 s, clean
==================================  ==================  ==================

The DRC took longer because the two runs' decks ran side by side. The
placed cells rose by the nine new cells, and the wire length by the ties
to distant tie-low nets.

Views at the release commit
---------------------------

The commits after 4fa6b6c change documents and records only. ``make
handoff`` at commit fdcccef, in the project's tree, wrote the release 1.1
views again and its check passed. Every view is byte for byte the one of
``signoff11`` but the GDS, whose header holds the date and which KLayout's
layout comparison finds equal, and the copies of ``doc/``, which carry the
release documents. The ECO database of the project's tree, on which the
runs ``eco_layout``, ``eco_function`` and ``eco_drc`` were made, has the
netlist, SPEF and DEF of ``signoff11``'s.

Release run
-----------

The release run ``release2`` (``signoff run signoff/noise_mitigation-eco.toml
--release -j 8``) followed in the same checkout, on the same database and
with the ``runs/signoff.csv`` that ``signoff11`` had written::

  PASS  drc          3 of 3 items passed, 960 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS noise_mitigation-eco: 32 passed; not applicable: rebuilt, levels

Not run
-------

The release bars were not run again on release 1.0, whose release run is
``release1``. The configurations list no ``[[rebuilt]]`` view, so the
rebuilt check had nothing to judge, and the flat block has no level below
it.
