Release 1.5 bench, mutants, coverage and faults
===============================================

Release 1.5 takes the template hold into ``rtl/``, ``model/`` and ``tb/``.
The release 1.4 patches of the model, the testbench and the specification
were applied to the main line first, and then changed so that every update
takes the hold and k from the step tag of its claimed buffer. In the model
each buffer keeps the step copied at the opening that started its capture,
and the engine latches that step at the claim. The noise power step keeps
code 7 as k = 8.

Bench
-----

The bench keeps its twelve runs, and ``design.json`` lists them as before.
Two cases changed:

* ``overrun``: with the engine a period behind on lane 1, lane 2 captures a
  reversed impulse at step 7, the host writes 3, the next window opens at 3
  and is not captured, and the update of the held window is held. Lane 2
  then captures a reversed impulse at step 3, the host writes 7, and that
  update is written with k = 5. The model's step of each update is checked,
  and the block's template is seen through the lane's next window in both
  cases.
* ``config``: the update in flight during a step change keeps the step of
  its window, which the bench now checks against the model's update step.

The check that release 1.4's late claim writes the disturbed window is
gone. From the log of the ``overrun`` run::

  INFO lane 2 window captured at step 7, claimed at step 3: 0 template words written, gain 368 -> 368
  INFO lane 2 window captured at step 3, claimed at step 7: 844 template words written, gain 368 -> -382

On the release 1.4 RTL (its patch applied to a copy) the same bench passes
eleven runs and fails ``overrun`` in the first case, which is the
difference between the releases::

  ERROR 837350.0 ns cycle 83735 ac 57839: output mismatch (advancing)main: cln_sample_0 exp 3494 got 3482 cln_sample_1 exp 1739 got 1686

On the release 1.5 RTL, at merge f62ba02 (572 s), at merge 027def2 with
the packed capture buffer arrays (564 s), and at merge 4c43b2f with the
engine's assertion on the template write broadcast::

  PASS  bench        16 of 16 items passed, 599 s
  figures: bench_symbol_cycles=4096 bench_sample_latency=4 bench_tone_latency=6

The logs of the other eleven runs are equal line for line on both RTLs,
apart from the simulator's own lines. The ``workload`` stimulus is
unchanged, so its activity compares with release 1.4.

Mutants
-------

The first mutant run, on merge f62ba02, missed the bar over all modules by
two::

  FAIL  mutants      1 of 2 items passed, 548 s
        fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
        note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model
        note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2

The command's model of the design stopped at::

  Line 134555: Cannot find the model for subcircuit $mem_v2.

The proof netlist held two ``$mem_v2`` cells, the capture buffer's step
tags and read registers. Both were unpacked arrays (``step_tag [2]``,
``read_word [2]``) whose two entries are now written on different gated
clocks, so the RTL reader kept them as memories, and no survivor could be
proved equivalent or set aside. The RTL on the main line now declares both
as packed arrays. On the merged RTL (merge 027def2)::

  FAIL  mutants      1 of 2 items passed, 838 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
        note: all: set aside by rule, without proof, and redrawn: 27
  control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The draw in control logic meets its bar, and the draw over all modules
misses it by one. No mutant of the new clock gates survives. The gate
mutant drawn, ``pipe[4]`` stuck at 0 in the enable of engine stages 3 and
4, and the claim's latch of the hold are both caught by ``config``.

=====================================  ==============================================
survivor                               why no output changes
=====================================  ==============================================
2, lane 0 read flag stuck at 1         the read register reloads the SRAM's held
(``template_lane.sv:98``)              word, which is used only after a fresh read
4, capture order never reset           read only for two waiting lanes, and both
(``capture_buffer.sv:282``)            entries are written when the later one waits
9, whitener read gate test pin at 1    the fetched word is used only in the cycle
(``clock_gate.sv:8``)                  after its read
12, capture SRAM A read enable high    the macro passes the written word to its
in write cycles                        output, and the read register loads only
(``sram_512x32.sv:16``)                after a read, which the next read of the
                                       buffer replaces
16, noise power address bit 7          every read and write-back is mirrored alike,
inverted (``whitener.sv:254``)         over words that the fill sets equal
90, early first-word writes            overwritten by the same window before any
(``capture_buffer.sv:223``)            read
=====================================  ==============================================

Survivors 2, 4, 9 and 16 and control survivor 90 are those of release 1.4.
Survivor 12 changes only reads that no output uses, a kind that the command
sets aside, but its analysis (``prlimit --cpu=11 yosys-abc ... pdr``)
ended in the middle of the search at frame 121, which is how the CPU limit
ended such analyses in the run record "Mutant score and the proof time
limit". Mutant 27, one address bit of lane 2's macro inverted at every
access, was set aside and redrawn, and control mutant 109, the capture
order loaded in stalls, was proved equivalent and replaced.

No test is written for the six survivors, because none changes an output
in any cycle, and the bench's twelve runs can only see the ports. The
draw was not changed.

Coverage
--------

::

  lines: 99.406 % (at least 90), 837 of 842 covered
  branches: 95.787 % (at least 90), 341 of 356 covered

The figures are the same at both merges. Release 1.4 gave 97.4% of
branches. The six new uncovered branches are
the ``else`` of the load conditions of the newly gated registers
(``capture_buffer.sv`` lines 342, 376 and 394, ``update_engine.sv`` lines
338, 349 and 398). Each gate's enable equals its registers' load condition,
so the clock never reaches those registers with the condition low.

Faults
------

The hold and step tag faults stand at the end of the sign-off
configuration, each a ``sed`` on the RTL of the copy that the command makes.
Each ``sed`` was applied to a copy of ``rtl/`` first and compared with
``diff``, which showed exactly the intended lines changed. They were run
with a copy of the configuration that holds these faults alone, first at
merge f62ba02 with the broadcast fault added::

  FAIL  faults       6 of 7 items passed, 1723 s
        fail hold_ignored_at_template_write_broadcast: no item of bench went from pass to fail

and again at merge 027def2, with the same failing lines::

  PASS  faults       6 of 6 items passed, 1936 s

The broadcast fault went into the configuration once the engine's
assertion also covered the broadcast, and was run alone at merge 4c43b2f::

  PASS  faults       1 of 1 items passed, 1168 s

========================================  ================================  ============================================
fault                                     change                            first failing run and line
========================================  ================================  ============================================
step_tag_from_lane_at_claim               ``full_step`` from the owner's    ``overrun``: output mismatch at cycle 83735,
                                          active step at the claim          lane 2's window after the held claim
step_from_written_step_at_claim           the same, from the owner's        ``gaps`` (also ``config``, ``overrun``):
                                          shadow step                       output mismatch at cycle 21147
step_tag_load_stuck_off                   the tag never loads               ``directed`` and ten more runs: output
                                                                            mismatch at cycle 24794
step_tag_load_stuck_on                    the tag loads in every advancing  ``overrun``: output mismatch at cycle 83735
                                          cycle, on the free clock
hold_ignored_at_engine_access             held write cycles access the      ``gaps`` and five more: assertion
                                          lane's macro                      ``held_write_no_access``
hold_ignored_at_gain_write                a held update writes the gain     ``gaps`` and five more: assertion
                                          and trained flag                  ``held_no_gain_write``
hold_ignored_at_template_write_broadcast  held write cycles raise the       ``gaps`` and five more: assertion
                                          template write broadcast          ``held_write_no_access``
========================================  ================================  ============================================

The tag's load enable stuck at 1 behind its own gate changes almost
nothing. The gate opens at the opening, where the next cycle overwrites the
tag, and during the capture, where the lane's active step changes only if
its next window opens at another step in the capture's last two cycles,
which no run does. The fault therefore moves the tag onto the free-running
clock as well, so that it follows the lane's step in every advancing cycle.

The hold ignored at the template write broadcast (``bcast_tpl_write``
without the hold) changes no port. In a held write cycle the engine raises
no access, and a lane writes only when the access and the broadcast write
are both high. At merge f62ba02 the engine's assertion covered the access
alone, and the fault went through the bench. The assertion now also holds
the broadcast low in a held update's write cycles, as the specification
states, and fails the bench in six runs.

Figures
-------

The release 1.4 column is that of its bench record, on the patched copy.

=========================  ===========  ===========
figure                     release 1.4  release 1.5
=========================  ===========  ===========
bench runs passing         12 of 12     12 of 12
mutants, all               26 of 30     25 of 30
mutants, control           18 of 20     19 of 20
line coverage              99.4%        99.4%
branch coverage            97.4%        95.8%
=========================  ===========  ===========

What failed or was not run
--------------------------

* The mutant check misses the bar over all modules, 25 of 30. The five
  survivors there change no output, and the set-aside analysis of one of
  them (12) was stopped by the prover's CPU limit.
* The fault of the hold at the template write broadcast went through the
  bench until the engine's assertion covered the broadcast.
* The faults check of the whole configuration was not run here. Its other
  faults need the layout, which this worktree does not build. Mutants and
  coverage were not repeated at merge 4c43b2f, whose RTL change is in an
  assertion, which the mutant check leaves out.
* Gate-level runs, the capture simulation and equivalence were not run.
