Second full pass
================

The block was rebuilt from a clean synthesis to GDS after the first full
pass, with three changes to the flow and none to the RTL: each buffered scan
port keeps its own net, the fill uses filler cells alone (the kit's decap
cells had been in the platform's fill list), and the outline was re-derived
at RTL freeze. The testbench gained all nine of its runs in the design
description and three tests aimed at surviving mutants. The whole sign-off
run was made twice on the layout of commit d76c47a: once with the earlier
testbench (run ``full3``), and once with ``--record`` on the merged testbench
and own checks (run ``full4``), which wrote ``runs/signoff.csv``.

The block is flat, so there is one level, and flat timing across a
hierarchy does not apply. The figures of the recorded run are kept in
``runs/signoff.csv``, which the sign-off command wrote.

.. image:: ../doc/layout.png
   :alt: routed block on its L outline, with the seven SRAMs and the free notch

Result
------

Every check ran. The recorded run (``full4``) ended SIGNOFF OPEN: 29 checks
passed, and the mutant score over all modules is open under its row in
``signoff/pending``::

  PASS  structure    6 of 6 items passed
  PASS  slack        39 of 39 items passed
  PASS  coverage     3 of 3 items passed
  PASS  drc          3 of 3 items passed, 4839 s
  PASS  faults       7 of 7 items passed
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
  SIGNOFF OPEN noise_mitigation (not signed off): 29 passed; open: mutants;
        not applicable: frozen, rebuilt, levels, record

The DRC, with the kit's extra rules, takes most of the run: its latch-up
rules alone ran for over an hour on one core.

The run before the testbench merge (``full3``) gave SIGNOFF FAIL on record
alone, with coverage at 88% of lines and 22 of 30 mutants, both then open.

===============================  ============  ============
figure                           first pass    second pass
===============================  ============  ============
placed cells                     29,318        29,402
cell area (um2)                  433,005       432,589
setup slack, func, slow          +1.387 ns     +1.342 ns
hold slack, func, fast           +0.093 ns     +0.095 ns
setup slack, shift, slow         +3.764 ns     +3.805 ns
skew, clk, slow (own check)      0.405 ns      0.406 ns
clock slew (typical)             66 ps         68 ps
power (workload, typical)        21.6 mW       21.2 mW
IR drop VDD, VSS (feed points)   0.055, 0.028  0.024, 0.029 %
router violations, DRC markers   0, 0          0, 0
line, branch coverage            88%, 90.2%    99.4%, 98.3%
mutants, all and control         22/30, 16/20  25/30, 18/20
===============================  ============  ============

The first pass's IR figures came from a separate power run with the same
feed points. The power fell by 0.4 mW with the decap cells gone.

Worst paths
-----------

==================  =========  ===============================================
check               slack      path
==================  =========  ===============================================
setup, func, slow   +1.342 ns  ``u_capture.u_sram_a`` ``A_DOUT[6]`` to
                               ``u_capture.read_word[0][6]``
hold, func, fast    +0.095 ns  ``u_capture.write_data[15]`` to
                               ``u_capture.u_sram_a`` ``A_DIN[15]``
setup, shift, slow  +3.805 ns  ``ring_rst_n`` to ``u_config_ring.ring[118]``
recovery, slow      +5.171 ns  ``u_main_reset_sync.stage_2`` to
                               ``u_cancel_sum.diff_0[29]``
stall enable        +3.235 ns  ``u_sample_input.stall_en_lane[0]`` to
                               ``u_capture.state[1][0]``
broadcast           +6.757 ns  ``u_engine.bcast_tpl_write`` to ``A_WEN`` of
                               the lane 1 template SRAM
==================  =========  ===============================================

The read of the capture SRAM into its output register stays the longest
path, as at placement. The stall enable and broadcast figures come from the
own checks, which time the paths through those nets' own pins.

Mutant survivors
----------------

Three new tests each caught a survivor of the first pass: a status read-out
during a main reset that follows a copied transfer (the request
synchronizer's reset), a ring reset between the reload request and its copy
(the ring reset's block of the update), and the release order of missed
lanes after a main reset (the miss stamp of lane 0). Listing every run in
the design description caught the skipped-counter increment and the lane's
open flag. Five survivors remain in the set over all modules, and two in the
control set, which passes. None changes what the block does at its ports:

* ``template_lane.sv:98``, lane 0's read-pending flag stuck at 1, reloads the
  read register from the SRAM's held output, which equals the last word
  read and is used only after a fresh read.
* ``capture_buffer.sv:270``, the lane order ``older`` without a reset, is
  read only for two lanes that both wait, and both entries are written when
  the second of them starts waiting.
* ``clock_gate.sv:8``, the test enable of the whitener's read gate stuck at
  1, clocks the fetched word early. The SRAM output changes only at reads,
  and the word is used only after its read.
* ``config_regs.sv:68``, the fill start without a reset, can only load the
  zero word with zero during reset, and the fill after every reset loads it
  again before the ports open.
* ``whitener.sv:253``, bit 7 of the noise power address inverted, mirrors
  every read and write-back alike, over words that the fill sets equal.
* In the control set, ``capture_buffer.sv:211`` (early first-word writes,
  overwritten by the same window before any read) and
  ``update_engine.sv:176`` (one extra read of word 0 after the last
  transfer, never used).

These are left as the open item, since no test can tell them apart at the
ports and the design is not changed to remove a mutant.

Rebuild from a clean checkout
-----------------------------

``make signoff`` was run in a clean clone of commit c1b631f, with an empty
home folder. It built the block from synthesis to GDS, ran the whole
sign-off and then the own checks, in 80 minutes. Every recorded figure came
out the same (setup +1.342 ns, hold +0.0948 ns, 432,589 um2 of cells,
21.24 mW), and all six own checks passed. That run gave SIGNOFF FAIL on the
record check alone, because the commit came before ``runs/signoff.csv``; the
mutant score was open as here.

Not run or left open
--------------------

* Capture with ``scan_mode`` high and ``scan_en`` low is not a mode of the
  constraints, and the scan shift simulation shifts only.
* The hand-off SPEF is the flow's one extraction, used for both corners.
* The Metal5 straps of the grid cover the SRAMs only (specification, Power
  grid).
