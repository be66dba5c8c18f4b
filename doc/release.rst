Noise mitigation block: releases
================================

Release 1.1
-----------

Release 1.1 of ``noise_mitigation`` makes the status counters ``skipped``
and ``missed`` of each lane and ``framing`` wrap from 255 to 0, as
``updates`` already did, where release 1.0 held them at 255. The host
takes differences between read-outs, and a read-out changes nothing in the
block, so an update that is never shifted out or a ring reset during a
read-out loses no event. The plan gives, under Status counters, the
longest interval at which the host must read each counter. No port,
register, clock gate, clock net or other field changes.

The change is an ECO on the routed release 1.0 database. Each of the nine
counters has one input tied to remove its saturation term, one input of
its top-bit gate tied, and one new ``sg13g2_xor2_1`` in the place of four
fillers, because synthesis had merged the term into the top bit's logic,
so no counter is metal-only (runs/eco_counters_wrap.rst). No other cell
is added, removed, resized or moved, and the clock tree, scan chains,
pins and outline are those of release 1.0.

Release 1.1 is the layout and the views built from commit 4fa6b6c, with
the documents of the release commit, since the commits after 4fa6b6c
change documents and records only.
Every figure below comes from the whole sign-off run ``signoff11``, which
``make signoff SIGNOFF_FLAGS=--record`` made from a clean checkout of that
commit with an empty home folder (runs/release_1_1.rst). It rebuilt
release 1.0 and the ECO and ran both sign-off configurations side by
side: ``noise_mitigation-eco`` on the ECO database, and
``noise_mitigation`` on release 1.0. Both ended SIGNOFF PASS, with 31 checks passed each, so release 1.1 is
signed off at that commit and release 1.0 signs off again from the same
sources. The release run ``release2`` (``--release``) on the ECO database
then ended SIGNOFF PASS with 32 checks passed, its record check included.

What changed from release 1.0
-----------------------------

* ``skipped``, ``missed`` and ``framing`` wrap (interface, Status; plan,
  Status counters).
* The netlist, the GDS, the SPEF and the timing views are those of the ECO
  database. The pins and the outline are unchanged, the abstract's
  obstruction moved slightly where the new wires run, and the constraints
  are the same files.
* The testbench has the ``wrap`` run, which takes every counter through
  255 to 0 with read-outs before and after the wrap, after an update that
  was never shifted out and after ring resets during a read-out
  (design review, rows 14 to 17).
* Release 1.0 is still built by ``make final`` from the unchanged RTL and
  flow scripts, and ``make handoff-1.0`` writes its views into
  ``build/handoff-1.0``. ``make handoff`` now writes the release 1.1
  views.

Views
-----

``make handoff`` writes the views of release 1.1 into ``build/handoff``
from the ECO database and holds them to the routed block with the
hand-off check, which passed with no failure in ``signoff11``.
The views and how to read them are described in "Noise mitigation block:
integration".

================================  ==========================================
file                              content
================================  ==========================================
``noise_mitigation.gds``          layout, with the L as its boundary
``noise_mitigation.lef``          L-shaped abstract, Metal1 to TopMetal1
                                  obstructed inside the edge margin
``noise_mitigation_slow.lib``     timing view, 1.08 V, 125 C
``noise_mitigation_fast.lib``     timing view, 1.32 V, -40 C
``noise_mitigation.v``            netlist without supplies and physical cells
``noise_mitigation_pg.v``         netlist with supplies and every cell
``noise_mitigation_slow.spef``    parasitics, capacitance times 1.12
``noise_mitigation_fast.spef``    parasitics, capacitance times 0.88
``noise_mitigation_func.sdc``     functional constraints, read alone
``noise_mitigation_shift.sdc``    scan shift constraints, read alone
``doc/``, ``model/``              specification and reference model
================================  ==========================================

Figures
-------

Release 1.1 against release 1.0. The ECO rows come from the frozen check
and goals of ``noise_mitigation-eco``, and the stall enable, broadcast and
skew rows from the project's own checks on the ECO database in
``signoff11``. The power at the slow and fast corners comes from ``make
power-corners``, which ran on the same ECO database in the project's tree
(run ``eco_power``).

===================================  ===================  ==============  ==============
figure                               limit                ``signoff10``   ``signoff11``
===================================  ===================  ==============  ==============
setup slack, func, slow              >= 0, 10 ns period   +1.492 ns       +1.492 ns
hold slack, func, fast               >= 0                 +0.082 ns       +0.082 ns
setup slack, shift, slow             >= 0, 40 ns period   +3.127 ns       +3.129 ns
hold slack, shift, fast              >= 0                 +0.082 ns       +0.082 ns
stall enable, broadcast setup        >= 0                 +2.764,         +2.572,
                                                          +6.450 ns       +6.450 ns
``clk`` skew, slow and fast          0.6 ns               0.148,          0.146,
                                                          0.052 ns        0.051 ns
static IR drop, VDD and VSS          2%                   0.042%,         0.042%,
                                                          0.031%          0.031%
die area                             2,872,100 to         2,872,104 um2   2,872,104 um2
                                     2,872,105 um2
utilization over the L, placement    52% within 3         51.8%           51.8%
DRC (kit's extra rules), LVS         clean                clean           clean
power, workload, typical corner      none                 20.24 mW        20.24 mW
power, workload, slow and fast       none                 16.39,          16.39,
                                                          25.32 mW        25.32 mW
line and branch coverage             90%                  99.4%, 97.7%    99.4%, 97.7%
mutants, all modules and control     85%, 70%             26 of 30,       26 of 30,
                                                          18 of 20        18 of 20
sample, tone latency, symbol         4, 6, 4,096 cycles   4, 6, 4,096     4, 6, 4,096
cells added, removed, resized,       at most 9, 0, 0, 0   none            9, 0, 0, 0
moved by the ECO
nets rerouted by the ECO             at most 58           none            50
===================================  ===================  ==============  ==============

Open rows
---------

No check of the sign-off command is open in either configuration, and the
project has no pending list (``signoff/pending``). The following stay
open outside its checks and are listed in the integration notes and the
README:

* At the tracker's shortest mains period, 4 pairs, a lane that the engine
  holds can count 256 skips between two snapshots of the fastest
  read-out, so the host cannot read ``skipped`` often enough there. From
  5 pairs on every counter can be read in time (plan, Status counters).
* No counter was metal-only. Each has one new cell in place of four
  fillers, and the tie-low nets that the ECO joined are those of the
  SRAMs' unused pins, up to 456 um away (runs/eco_counters_wrap.rst).
* With the kit's magic-derived extraction rules, which give about 2.4
  times the capacitance of the pattern rules that the flow and the
  sign-off command use, release 1.0 misses setup at the slow corner by
  1.252 ns (``make rc-rules``). The kit's reference flow extracts with the
  pattern rules, and the process specification's plate capacitance cannot
  tell the two sets apart, so which rules match the silicon was not
  established.
* The capture mode of scan is not timed, and the scan simulation shifts
  only.
* The mutant bar is met because the draw leaves out a survivor that an
  earlier draw held, not because of a new test. The release 1.1 draw has
  the same survivors as release 1.0. The sign-off command's proof limit
  does not follow ``patience`` (runs/mutant_patience.rst).
* The ``wrap`` run is the one bench run that the sign-off command's limit
  of twelve leaves, so it covers every case of rows 14 to 17 of the
  design review. Most of its difference checks follow from its snapshot
  checks, and only ``framing`` is also checked against the testbench's
  own count of spoiled updates.
* The release run ``release2`` leaves out the kit's extra DRC rules, as
  its notes say. ``signoff11`` ran them and passed.
* The lock check passed in ``signoff11``, whose clean checkout had the
  locked copy beside it.

Release 1.0
-----------

Release 1.0 is commit 2e063e4 (tag ``v1.0``), with the layout and views of
commit 836aca2. Its figures come from the whole sign-off run
``signoff10``, made from a clean checkout of commit 836aca2, and the
release run ``release1`` on the same database, which both ended SIGNOFF
PASS (runs/release.rst). ``signoff11`` built it again from the same RTL
and scripts and ran its configuration on it: it ended SIGNOFF PASS with 31 checks passed, its record check found every figure within 2% of those recorded at the release, and its lock check passed.
