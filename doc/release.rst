Noise mitigation block: release 1.0
===================================

Release 1.0 of ``noise_mitigation`` is the layout and the views built from
commit 836aca2, with the documents of the release commit, which changes
only documents after it. Every figure below comes from the whole sign-off
run ``signoff10``, which ``make signoff SIGNOFF_FLAGS=--record`` made from
a clean checkout of commit 836aca2 with an empty home folder, and from the
release run ``release1`` on the same database. Both ended SIGNOFF PASS, so
the block is signed off at that commit. The views were written again with
the release documents and are otherwise unchanged (runs/release.rst).

Views
-----

``make handoff`` writes the views into ``build/handoff`` and holds them to
the routed block with the hand-off check, which passed with no failure.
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

===================================  ===================  =================
figure                               limit                ``signoff10``
===================================  ===================  =================
setup slack, func, slow              >= 0, 10 ns period   +1.492 ns
hold slack, func, fast               >= 0                 +0.082 ns
setup slack, shift, slow             >= 0, 40 ns period   +3.127 ns
hold slack, shift, fast              >= 0                 +0.082 ns
``clk`` skew, slow and fast          0.6 ns               0.148, 0.052 ns
static IR drop, VDD and VSS          2%                   0.042%, 0.031%
die area                             2,872,100 to         2,872,104 um2
                                     2,872,105 um2
utilization over the L, placement    52% within 3         51.8%
DRC (kit's extra rules), LVS         clean                clean
power, workload, typical corner      none                 20.24 mW
line and branch coverage             90%                  99.4%, 97.7%
mutants, all modules and control     85%, 70%             26 of 30, 18 of 20
sample, tone latency, symbol         4, 6, 4,096 cycles   4, 6, 4,096
===================================  ===================  =================

Open rows
---------

No check of the sign-off command is open, and the project has no pending
list (``signoff/pending``).
The following stay open outside its checks and are listed in the
integration notes and the README:

* With the kit's magic-derived extraction rules, which give about 2.4
  times the capacitance of the pattern rules that the flow and the
  sign-off command use, the block misses setup at the slow corner by
  1.252 ns (``make rc-rules``). Which rules match the silicon was not
  established.
* The capture mode of scan is not timed, and the scan simulation shifts
  only.
* The mutant bar is met because the draw of the RTL with the
  configuration clock gate leaves out the one survivor that the earlier
  draw held. The sign-off command's proof limit does not follow
  ``patience`` (runs/mutant_patience.rst).
* The release run leaves out the kit's extra DRC rules and the density
  check, as its notes say. The recorded run ``signoff10`` ran the extra
  rules and passed.
* The lock check had nothing to compare in the clean checkout, which has
  no locked copy beside it. It passed in the project's own tree.
