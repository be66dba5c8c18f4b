Template hold as a metal-only change
====================================

Release 1.4 gives a lane's template step code 7 the hold (doc/plan.rst and
doc/interface.rst of the patched copy, ``make eco-sources``). The RTL patch
(``eco/rtl.patch``) decides the hold in each lane from ``step_active`` and
gates the engine's terms of the macro enable and write and of the gain and
trained load ahead of the stall enable. The layout change is
``eco/template_hold.tcl`` on the routed release 1.3 database, rebuilt from
this commit's flow (``make final``): it reconnects spare gates of release
1.2 and routes only the nets that it touches (``make eco``). The bench side
is in runs/template_hold_bench.rst.

The figures below come from the ECO build of commit 5315abb, whose layout
the later commits leave as it is (the change script at 8fa8d73 routes the
same nets to the same wires), and from sign-off runs on it limited to
some checks (``signoff run signoff/noise_mitigation-eco.toml --only ...``,
output folders ``eco_frozen``, ``eco_timing`` and ``eco_pre``), from the
own checks on it, and from ``make eco-nets``. The recorded release run is
given under Release run.

The gates in the release netlist
--------------------------------

The script walks back from each macro's ``A_MEN``, ``A_WEN`` and ``A_REN``
through buffers and inverters to the first logic gate, and from each
lane's ``trained`` register to the gate of its load enable. It checks
that each gate has one input from the lane's ``engine_access`` (or
``gain_write``) register and one from its stall enable copy, and what the
gate's output reaches; a different netlist stops it with ``ECO FAIL``.

====  ==================================  =======================  =====================
lane  enable gate (engine input)          write gate (write input) load gate (gain_write)
====  ==================================  =======================  =====================
0     ``_21548_`` o21ai_1, A2, direct     ``_21545_`` nand2_1, B   ``_27550_`` nand2_1, A
1     ``_21523_`` a21oi_1, A1, inverted   ``_21519_`` nand2_1, B   ``_27422_`` nand2_1, A
2     ``_21494_`` a21oi_1, A1, inverted   ``_21487_`` nand2_1, B   ``_27303_`` nand2_1, A
3     ``_21575_`` a21oi_1, A1, inverted   ``_21571_`` nand2_1, B   ``_27669_`` nand2_1, A
====  ==================================  =======================  =====================

The stall enable enters each enable gate and each load gate at another
input, which the change leaves as it is, so no stall enable path gets a
gate more. The write gate drives both ``A_WEN`` and ``A_REN`` through its
buffer chain and nothing else. Lane 0's enable gate also feeds its
``read_pending`` register: that register's next value is
``read_request | (engine_access & ~write)``, and synthesis built it from the
gate's output and a second term, so narrowing the engine term to
``engine_access & ~(write & hold)`` leaves it as it is. The equivalence
check below proves it.

The edit for each lane, with eight of the nine gates of one group::

  n01   = nand2(step_active[0], step_active[1])
  a01   = inv(n01)
  nhold = nand2(a01, step_active[2])
  bwh   = and2(write, nhold)          to the write gate's write input
  gwh   = mux2(S nhold, A1 gain_write, A0 the group's tie low)
                                      to the load gate's gain_write input
  x     = xor2(write, bwh)            = write & hold
  term inverted:  enable = inv(nor2(term, x))   = term | x
  term direct:    enable = nor2(inv(term), x)   = term & ~x
                                      to the enable gate's engine input

The write gate then gives ``A_WEN = engine_access & write & ~hold`` and
``A_REN`` its complement, and the enable gate gives ``A_MEN =
(engine_access & ~(write & hold) | read_request) & stall``, as the patched
RTL does.

Spare cells chosen
------------------

Every group holds two nand2, one and2, two nor2, one xor2, two inv_2 and
one mux2, so one group serves one lane and keeps one nor2. The script
gives each lane the group whose cells lie nearest to the lane's three step
registers and its three gates (each gate counted twice, for the net in and
the net out), and takes the assignment of four groups with the least sum
over all 14 groups:

====  =====  =========================  ======================================
lane  group  group centre (um)          estimated wire (um, sum of x and y)
====  =====  =========================  ======================================
0     11     523, 1,125                 4,223
1     12     867, 1,125                 3,566
2     6      523, 690                   2,470
3     7      868, 692                   1,858
====  =====  =========================  ======================================

The lanes' logic lies in the middle of the west arm (step registers near
x 770 to 860 um, y 630 to 735 um; the gates near x 620 to 700 um, y 570
to 1,035 um), between groups 6, 7, 11 and 12, while the four template
macros stand at the top and bottom edges. The gates are the groups'
``_1`` cells and ``inv_2``. The long nets are driven by the step
registers, the engine's registers and the spare gates; the longest, the
step registers of lane 0 (740 to 748 um), load their flip-flops with
0.095 to 0.100 pF at the slow corner (slew 0.634 ns at most), and the
longest new net, lane 0's enable (455 um, driven by a nor2_1), has a slew
of 0.830 ns there, against limits of 0.3 pF (0.6 pF for ``inv_2``) and
2.507 ns.

Used cells: ``spare_G_nand2_0``, ``spare_G_nand2_1``, ``spare_G_and2``,
``spare_G_nor2_0``, ``spare_G_xor2``, ``spare_G_inv_0``, ``spare_G_inv_1``
and ``spare_G_mux2`` of groups 6, 7, 11 and 12, 32 cells. The mux2's
``A0`` stays on its tie-low net and gives the constant 0. Left in those
groups: ``spare_G_nor2_1`` and the flip-flop; the other ten groups are
untouched (doc/integration.rst, Spare cells).

Routing
-------

The script removes the wires of the 68 nets whose pins it changes (32 new
nets, the 12 step register outputs, the four write, four ``gain_write``
and four enable-term nets it taps, and the 12 tie nets of the four
groups), runs the global router incrementally and the detailed router on
them with 8 threads, and checks antennas. The detailed router ended with
0 violations after two passes (2 violations after the first). The global
router's end of the incremental run found 4 antenna violations on the new
wires and mended them with jumpers, which are layer changes in metal;
``check_antennas`` then found 0 net and 0 pin violations, and the sign-off
check ``antenna`` passed. The router moved the wire of one other net,
``net7718`` (an input of ``_23535_``, an xor2 near group 11), which the
script finds by comparing every net's wiring before and after
(``eco_nets_moved.txt``). The whole stage takes about 5 seconds.

Each new net at both corners (``make eco-nets``, the flow's SPEF scaled
by 1.12 and 0.88 as for the hand-off views; slacks in ns of the worst path
through the net; names without the prefix ``eco_hold_``):

============  =========  ===========  ==========  ==========  =========  =========  ============  ===========
net           length um  layers       setup slow  setup fast  hold slow  hold fast  slew slow ns  cap slow pF
============  =========  ===========  ==========  ==========  =========  =========  ============  ===========
0_n01         11.1       M2 M3        5.146       8.071       1.678      0.537      0.188         0.0084
0_a01         6.6        M2 M3        5.146       8.071       1.678      0.537      0.055         0.0043
0_nhold       18.8       M2 M3        5.146       8.071       1.594      0.504      0.199         0.0119
0_write       206.7      M2 M3 M4 M5  4.951       8.001       1.594      0.504      0.226         0.0337
0_gain_write  435.2      M2 M3 M4     6.522       8.514       1.757      0.595      0.393         0.0606
0_write_hold  9.0        M2 M3        4.951       8.001       2.120      0.725      0.150         0.0051
0_enable_mid  2.6        M3           5.402       8.161       2.128      0.728      0.097         0.0041
0_enable      454.8      M2 M3 M4     4.951       8.001       2.120      0.725      0.830         0.0643
1_n01         20.8       M2 M3        6.307       8.440       1.330      0.420      0.172         0.0092
1_a01         18.4       M3           6.307       8.440       1.330      0.420      0.059         0.0069
1_nhold       14.7       M2 M3        6.307       8.440       1.273      0.400      0.191         0.0118
1_write       303.9      M2 M3 M4 M5  5.132       8.000       1.273      0.400      0.266         0.0402
1_gain_write  461.7      M2 M3 M4 M5  6.571       8.540       1.676      0.582      0.311         0.0473
1_write_hold  4.6        M2 M3        5.132       8.000       1.669      0.546      0.147         0.0045
1_enable_mid  7.9        M2 M3        5.132       8.000       1.669      0.546      0.159         0.0079
1_enable      331.6      M2 M3 M4 M5  5.132       8.000       1.669      0.546      0.155         0.0415
2_n01         24.7       M3           5.729       8.211       1.816      0.584      0.200         0.0123
2_a01         21.9       M2 M3 M4     5.729       8.211       1.816      0.584      0.067         0.0085
2_nhold       35.4       M2 M3        5.729       8.211       1.632      0.515      0.216         0.0166
2_write       236.4      M2 M3 M4 M5  5.729       8.211       1.368      0.422      0.291         0.0443
2_gain_write  179.1      M2 M3 M4 M5  6.641       8.526       1.444      0.510      0.210         0.0309
2_write_hold  8.4        M2 M3        5.729       8.211       1.380      0.483      0.163         0.0058
2_enable_mid  5.0        M3           5.729       8.211       1.380      0.483      0.156         0.0073
2_enable      205.9      M3 M4 M5     5.729       8.211       1.380      0.483      0.139         0.0361
3_n01         21.9       M2 M3        6.279       8.421       1.392      0.445      0.131         0.0103
3_a01         24.1       M2 M3        6.279       8.421       1.392      0.445      0.053         0.0075
3_nhold       21.3       M2 M3        6.279       8.421       1.262      0.401      0.140         0.0122
3_write       321.0      M2 M3 M4 M5  5.428       8.123       1.262      0.401      0.309         0.0474
3_gain_write  268.3      M4 M5        6.919       8.617       1.338      0.472      0.244         0.0366
3_write_hold  3.8        M2 M3        5.428       8.123       1.675      0.552      0.129         0.0041
3_enable_mid  7.9        M3           5.428       8.123       1.431      0.457      0.162         0.0080
3_enable      278.1      M3 M4 M5     5.428       8.123       1.431      0.457      0.166         0.0441
============  =========  ===========  ==========  ==========  =========  =========  ============  ===========

Over all 68 nets: worst setup +4.951 ns at the slow corner and +8.000 ns
at the fast, worst hold +0.444 ns and +0.151 ns (the fast one on
``lane_3.u_lane_3.step_active[0]``, at a scan input ``SCD`` of another
register, a path that release 1.3 already had), slew up to 33% and 11% of
the limit and capacitance up to 40% and 33%. No net fails.

Frozen check and equivalence
----------------------------

``signoff run signoff/noise_mitigation-eco.toml --only frozen,size`` on the
ECO layout against the rebuilt release 1.3 ``6_final.def``::

  PASS  frozen       7 of 7 items passed, 128 s

ports, pins, pin order, outline, clock tree, placement and base layers:
0 changes each. ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` are 0, and ``nets_rerouted`` is 69 (the 68 touched nets
and ``net7718``), the goal's figure.

``make eco-equiv`` proves the ECO netlist equal to the patched RTL
(EQUIVALENT, exit 0, ``scan_en`` held at 0, the seven SRAMs compared at
their pins). The same job with the release 1.3 RTL ends NOT-EQUIVALENT
(exit 1). The sign-off check ``equiv`` of the ECO configuration passed
6 of 6 (run ``eco_pre``).

What failed first
-----------------

- The first structure search found no input from ``engine_access``: the
  database keeps the netlist's escapes in instance names
  (``u_engine.engine_access\[0\]...``). The script compares names with the
  escapes taken out.
- Lane 0's enable gate also reaches ``read_pending``, which the first
  check refused. The reasoning above, and the equivalence check, allow it;
  the check now accepts exactly that register beside ``A_MEN``.
- The spare cells and their tie nets are dont_touch, and the database
  refused the first reconnection. The script lifts dont_touch on the cell
  and nets of each edit and sets it again after.
- ``make eco-equiv`` passed its patched source list to a make that
  rewrote the release 1.3 flow's settings stamp, and the next ``make eco``
  rebuilt release 1.3 from synthesis. Every stage's database came out with
  the same hash as before, so the rebuild repeats exactly; the target now
  keeps its stamp in the ECO's folder.
- Two of the first hold mutants, the hold taken out of the macro write
  alone and out of the macro enable alone, changed no port: with the
  enable low the write pin is ignored, and a read at the write address is
  never loaded into the read register. The lane now asserts that a held
  engine write cycle is no access (``held_write_no_access`` in the RTL
  patch), and both faults fail the ECO bench on it (runs/template_hold_bench.rst).

Checks on the ECO layout
------------------------

Before the release run, on the same layout (own checks with
``OWN_RESULTS`` on the ECO results, the capture reference from the
patched synthesis):

===================================  ==================================  ======================================
check                                release 1.3 (``signoff13``)         release 1.4 layout, before the release run
===================================  ==================================  ======================================
setup, func, slow                    +1.176 ns                           +1.176 ns (``eco_timing``)
hold, fast, every mode               +0.081 ns                           +0.082 ns (``eco_timing``)
capture setup, slow / typ / fast     +8.904, +9.327, +9.576 ns           +8.904, +9.326, +9.576 ns
power, workload, typical             18.127 mW                           18.139 mW (``eco_pre``)
stall enable, broadcast, slow        +2.188, +6.317 ns                   +2.174, +5.226 ns
clock gate enables from stall_en     +7.076 ns                           +7.074 ns
magic-derived rules, slow            -0.884 ns                           -0.925 ns (floor -1.252 ns)
scan shift                           8 chains, 372 to 408 flops          8 chains, 372 to 408 flops, 508 shifts
capture simulation, each clock       176,512 compared, 16,384 masked     176,512 compared, 16,384 masked
reset check                          pass                                pass
===================================  ==================================  ======================================

The broadcast slack fell by 1.091 ns, since the template write now also
runs to the spare and2 and xor2 of each group and back; the stall enable
slack by 14 ps, from the added capacitance of new wires beside its nets,
with no gate added on its paths. Under the magic-derived rules the worst
path is now ``u_tracker.phase[5]`` to ``u_capture.start[0][21]``, 70 ps
later than in release 1.3: new wires lie beside the clock root net
(``clkbuf_0_clk``, 0.115 to 0.127 pF) and beside ``max_length8963``
(0.068 to 0.076 pF) on that path. The capture simulation of the ECO netlist
against the release 1.3 netlist fails, as it should, at the first clk
pattern that loads a held lane's gain (``u_lane_1.gain[0]``, pattern 2).

Release run
-----------

``signoff14``: a clean clone of commit 4d6edc6 beside the lock, with an
empty home folder and an empty ``build/``, ran ``make signoff
SIGNOFF_FLAGS="--record -j 6"`` in 3 h 24 min. It rebuilt release 1.3
(its 6_final DEF byte for byte the same as the earlier build at 5315abb), made
the change (the same ECO DEF, byte for byte, as the build of 5315abb),
wrote both sets of views, and ran both configurations side by side. The
kit's latch-up deck took most of the DRC check's 10,903 s and 10,636 s.
An earlier start at the same commit stopped: the hand-off check compared
the release 1.4 views' plan, interface and model with the release 1.3
files and failed (``doc/plan.rst missing or not as in the project``), and
4d6edc6 gives it the patched copy; a second start found files of the
stopped run's sign-off processes in its output folder, and was begun again
from an empty clone.

Release 1.4 configuration (recorded)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 9 s
  PASS  structure    6 of 6 items passed, 31 s
  PASS  equiv        6 of 6 items passed, 355 s
  PASS  placement    3 of 3 items passed, 398 s
  PASS  grid         7 of 7 items passed, 435 s
  PASS  antenna      1 of 1 items passed, 484 s
  PASS  crossings    10 of 10 items passed, 495 s
  PASS  frozen       7 of 7 items passed, 838 s
  PASS  coverage     3 of 3 items passed, 890 s
  PASS  routing      6 of 6 items passed, 1193 s
  PASS  parasitics   3 of 3 items passed, 1258 s
  PASS  electrical   28 of 28 items passed, 1258 s
  PASS  slack        60 of 60 items passed, 1261 s
  PASS  corners      15 of 15 items passed, 1264 s
  PASS  bench        16 of 16 items passed, 1269 s
  PASS  lvs          11 of 11 items passed, 1563 s
  PASS  macros       11 of 11 items passed, 1732 s
  PASS  power        4 of 4 items passed, 1788 s
  PASS  clocks       24 of 24 items passed, 1883 s
  PASS  constrained  26 of 26 items passed, 1884 s
  PASS  exceptions   3 of 3 items passed, 1884 s
  PASS  sdc          30 of 30 items passed, 1885 s
  PASS  gatesim      24 of 24 items passed, 2263 s
  PASS  ir           2 of 2 items passed, 2349 s
  PASS  rtl          7 of 7 items passed, 2655 s
  PASS  mutants      2 of 2 items passed, 2900 s
  PASS  drc          3 of 3 items passed, 10903 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        15 of 15 items passed, 0 s
  PASS  faults       23 of 23 items passed, 819 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS noise_mitigation-eco: 31 passed; not applicable: rebuilt, levels, record

Release 1.3 configuration, last lines::

  PASS  drc          3 of 3 items passed, 10636 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       18 of 18 items passed, 640 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS noise_mitigation: 31 passed; not applicable: frozen, rebuilt, levels

Own checks, release 1.4 layout::

  PASS  scan_shift     8 chains of 372-408 flops, 508 shifts
  PASS  capture        clk 64 patterns, 176512 bits compared, 16384 masked; ring_clk 64 patterns, 176512 bits compared, 16384 masked
  PASS  reset_x        6 control outputs known through reset and 6082 cycles after, ...
  PASS  utilization    52.7% over the L, target 52% within 3, 6_final.odb; note: 1 other floorplan items failed, ...
  PASS  skew           clk 0.264 ns slow, 0.106 ns fast; 0.270 and 0.104 ns with the corners' capacitance; mean arrival against release 1.1 +0.008 ns slow, +0.004 ns fast
  PASS  bench_figures  symbol cycles 4096, sample latency 4, tone latency 6 (build/signoff/noise_mitigation-eco/report.json)
  PASS  stall_bcast    stall_en 2.174 ns, bcast 5.226 ns, clock gate enables from stall_en 7.074 ns (4 gates), lane macro enables and gain loads 6.968 ns (4 macro enables, 44 load registers), routed, slow corner
  PASS  rc_rules       setup -0.925 ns at the slow corner, floor -1.252 ns
  checks: 8 passed, 0 failed

The release 1.3 layout passed its eight own checks with the figures of
``signoff13`` (lane macro and gain load enables +6.972 ns, newly
reported). The utilization note is the floorplan check's scan item on a
final database: three chains start behind a port buffer, as on release
1.3's final database. ``make eco-nets`` in the same run::

  eco nets slow: 68 listed, worst setup 4.951 ns, worst hold 0.444 ns, slew up to 33% and capacitance up to 40% of their limits, 0 failed
  eco nets fast: 68 listed, worst setup 8.000 ns, worst hold 0.151 ns, slew up to 11% and capacitance up to 33% of their limits, 0 failed

Release 1.4 against release 1.3 in this run: power 18.139 against
18.127 mW, setup +1.176 ns in both, hold +0.082 against +0.081 ns, IR
drop 0.027% in both, removal in capture +0.166 against +0.167 ns, clock
slew 94 ps in both, 30,216 placed cells in both, DRC and router
violations 0. The capture simulation of the ECO netlist used the patched
synthesis as its reference. The ECO run's figures are in runs/signoff.csv
under ``noise_mitigation-eco``, where they replace release 1.1's.
