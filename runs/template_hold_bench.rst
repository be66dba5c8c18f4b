Template hold in the testbench and model
========================================

Release 1.4 gives a lane's template step code 7 the hold. The model, the
testbench and the specification take it as patches in ``eco/`` on the
release 1.3 sources (``eco/model.patch``, ``eco/tb.patch``,
``eco/doc.patch``), beside the RTL patch ``eco/rtl.patch``, and
``make eco-sources`` applies all four to the copy in ``build/eco/src``.

Model
-----

The shared step function is split in two. The template step takes codes 0
to 6 as k = 2 to 8 and code 7 as the hold. The noise power step keeps
``min(code + 2, 8)``, so its code 7 stays k = 8. The engine latches the hold
with the step at the claim. A held update takes its transfers, counts
framing errors and ``updates`` and releases the buffer, but writes no
template word, no gain and no trained flag.

Cases and runs
--------------

The bench keeps its twelve runs, and ``eco/design.json`` lists them as
before. No hold case is in the workload run, whose stimulus is unchanged.
Its log equals that of the release 1.3 testbench on the same RTL line for
line, apart from the simulator's time lines, and so do the logs of the
``directed``, ``restart``, both ``ring_reset`` and the ``wrap`` runs.

===============  ==============================================================
run              hold case
===============  ==============================================================
``gaps``         Lane 1 starts at step 7. Its first update is held and leaves
                 it untrained with gain 0. Set to step 2, its first written
                 update replaces the template. It is then held again, trained,
                 over two updates while the impulse is reversed: 0 of 1,024
                 template words change and the gain stays 511, while lane 0
                 learns the reversed impulse (994 words, gain 511 to -512).
                 Set back to step 2, it averages on from the held template.
                 The run has 25% gaps in bursts, so held write cycles meet
                 stalls.
``overlap``      Lane 3 joins the four adjacent windows at step 7, untrained.
                 Its updates count (0 to 1), it stays untrained with gain 0,
                 and the residual ratio over its window is exactly 1.0000 over
                 1,170 pairs, so it adds nothing. In release 1.3 this run set
                 lane 3 to code 7 as k = 8 and checked that it learnt.
``config``       The mid-window update sets lane 2 to step 7, as in release
                 1.3, where it meant k = 8, so lane 2 is held from its next
                 window. A ring update then sets lane 2 back to 2 in the middle
                 of one of its held updates (that update stays held, the next
                 is written), and another sets lane 3 from 4 to 7 in the
                 middle of one of its written updates (that update is written,
                 the next is held). The bench checks that the same request is
                 in flight before and after each ring update.
``overrun``      The review case of a buffer claimed after the step has
                 changed: lane 2 is held while its window captures a
                 reversed impulse, the engine is held a period behind on
                 lane 1, the host writes step 3, the next window opens at 3
                 and is not captured, and the engine then claims the held
                 window's buffer and writes it (879 words, gain 368 to
                 -381).
``main_reset``   Lane 0 is at step 7 from the start until the main reset
                 during a ring update. The first main reset meets its held
                 update in mid-transfer. This is the run with 10% gaps, and
                 the hold there covers untrained lanes only, since every main
                 reset untrains them.
===============  ==============================================================

The bench checks the model's template words and gain at each case, and the
block's outputs against the model in every cycle. Each check on the model
only proves that the case took place. The block's template is seen through
the products of its later windows, which read every word while the lane is
trained and its gain is not zero.

Figures of the ECO configuration
--------------------------------

Run one at a time, with ``SIGNOFF_JOBS=4``::

  make eco-sources
  make eco-bench SIGNOFF_JOBS=4
  make eco-mutants SIGNOFF_JOBS=4
  make eco-coverage SIGNOFF_JOBS=4
  signoff run signoff/noise_mitigation-eco.toml --only faults --out build/signoff/eco_faults -j 4

From the reports::

  PASS  bench        16 of 16 items passed, 445 s
  figures: bench_symbol_cycles=4096 bench_sample_latency=4 bench_tone_latency=6
  all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 2 set aside)
  control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
  lines: 99.398 % (at least 90), 825 of 830 covered
  branches: 97.421 % (at least 90), 340 of 349 covered
  PASS  faults       4 of 4 items passed, 955 s

Mutants, coverage and faults ran on the patches before a last edit, which
wrapped one condition of the testbench over two lines and reworded some
sentences of the specification. The bench was run again after it, with the
same result.

=========================  ===========  ===========
figure                     release 1.3  release 1.4
=========================  ===========  ===========
bench runs passing         12 of 12     12 of 12
mutants, all               26 of 30     26 of 30
mutants, control           18 of 20     18 of 20
line coverage              99.4%        99.4%
branch coverage            97.4%        97.4%
=========================  ===========  ===========

The release 1.3 column is that of its release run. The draw of 30 and 20
mutants holds none in the hold logic, which is why the faults check carries
the hold mutants. The four survivors of the draw over all modules lie
outside the patches, and all four are listed in the run record "Mutant
score and the proof time limit": lane 0's read flag stuck at 1, the capture
buffer's order never reset, the whitener read gate's test pin stuck at 1,
and bit 7 of the noise power address inverted. The two control survivors
are the capture write request's word count stuck at 1 and the engine's
last-transfer term stuck at 1.

All twelve runs also pass in the simulator of the team's flow (see
tools/), on the same patched copy. Its random sequence differs from that of
the sign-off command's simulator, so its cycle counts differ a little, and
every hold case took place there too.

Hold mutants
------------

Each hold mutant is a ``sed`` on ``build/eco/src/rtl/template_lane.sv``,
listed at the end of ``signoff/noise_mitigation-eco.toml``. They were first
built and run on their own before the faults check:

============================  ============================================  ========================
mutant                        change                                        failing runs
============================  ============================================  ========================
hold ignored at the macro     ``engine_write`` and ``engine_enable``        gaps, config, overrun
                              without the hold
hold ignored at the gain      gain loads on every ``gain_write``, the       gaps, config, overrun
                              trained flag keeps the hold
hold ignored at the trained   trained flag loads on every ``gain_write``,   gaps
flag                          the gain keeps the hold
hold from the written step    ``hold`` taken from ``step_shadow``           gaps, config
============================  ============================================  ========================

The trained flag is seen only after the hold ends. A held untrained lane
whose flag is set wrongly keeps a gain of 0, so its products stay zero, and
its later held updates write nothing. Its first written update then
averages from a template that was never written, where the model replaces
it. The ``gaps`` run is the one that sets an untrained held lane back.

Survivors and the assertion
---------------------------

Two mutants of the first RTL patch survived all twelve runs, and no test
at the ports can catch them:

=====================================  =========================================
mutant                                 reason
=====================================  =========================================
hold ignored at the macro write alone  ``engine_enable`` is still low in a held
(``engine_write`` without ``~hold``)   write cycle, so ``A_MEN`` is low and
                                       ``A_WEN`` is not looked at
hold ignored at the macro enable       ``A_WEN`` is low, so the held write cycle
alone (``engine_enable`` =             becomes a read at the write address. Its
``engine_access``)                     data stays at the macro output, since the
                                       read register loads only after a read
                                       cycle, and the next engine or window read
                                       replaces it
=====================================  =========================================

Either gate alone keeps the template, so each is redundant at the ports
while the other is there; the enable gate saves the access energy, and the
specification asks for no access. The first faults check therefore had a
single macro fault that took the hold out of both (failing runs gaps,
config, overrun, as in the table above).

The RTL patch now asserts in each lane that a held engine write cycle is no
access (``held_write_no_access``: with ``engine_access``, the template
write and the hold, neither the macro enable nor its write is high). The
faults check carries the two single faults in place of the double one, and
each fails the bench in the ``gaps`` run on that assertion
(``signoff run signoff/noise_mitigation-eco.toml --only faults --out
build/signoff/eco_faults -j 4`` at 8fa8d73)::

  PASS  faults       5 of 5 items passed, 1504 s
  hold_ignored_at_macro_enable: Assertion failed in noise_mitigation_tb.dut.u_lane_1.held_write_no_access
  hold_ignored_at_macro_write: Assertion failed in noise_mitigation_tb.dut.u_lane_1.held_write_no_access

The assertion is in the RTL, so it catches these faults on the RTL only;
the netlists carry no assertion, and the equivalence check of the ECO
netlist against the patched RTL (runs/template_hold_eco.rst) covers the
macro pins there. The bench passed 16 of 16 with the assertion (``make
eco-bench SIGNOFF_JOBS=4`` at 8fa8d73, 369 s).

Weaknesses and what was not run
-------------------------------

* The trained flag fault is caught by one run only.
* The run with 10% gaps (``main_reset``) holds only untrained lanes. The
  trained hold under gaps is in the ``gaps`` run, at 25%.
* The host rule is stated in the specification and shown in its failing
  direction (the written update of the ``overrun`` case). No run checks
  that a host following the rule keeps a disturbed window out.
* The gate-level runs of the ECO netlist are in the release run
  (runs/template_hold_eco.rst, Release run).
