Ring reset race in the testbench
================================

Cause
-----

In release 1.2 the abort of the ring shift task (a ring reset in mid-shift
after 100 bits, once in each ``ring_reset`` run) dropped ``ring_shift``,
asserted ``ring_rst_n`` and cleared the task's shifting flag at the falling
edge of ``ring_clk`` at which ``ring_out`` is checked. Whether the check at
that edge ran, and whether it saw the ring before or after the reset, was
decided by the simulator's event order. Both runs passed with the order
that Verilator gives. Every release of the ring reset also came exactly at
a falling edge, and the reset after the reload request in the
``ring_reset`` run was placed by a fixed delay from the main reset release,
without regard to the ``ring_clk`` edges.

Fix
---

Commit 85c10fc changes the testbench alone:

* The abort waits a quarter period (10 ns) past the falling edge, asserts
  the ring reset there and returns at the next falling edge, so the caller
  waits one falling edge less before the release.
* The release task waits a quarter period past the falling edge at which
  it is called.
* The reset after the reload request is asserted a quarter period after a
  falling edge of ``ring_clk``, 1 ns later where that point falls on a
  ``clk`` edge. The main reset release is chosen so that this point comes
  after the first stage of the reload request and the rising ``ring_clk``
  edge that follows it comes before the copy.

The reset points inside a transfer (0.7 to 210 ns after the update edge)
are left as they were, because they test the asynchronous assertion at
several phases of ``ring_clk``.

Runs
----

The sign-off runs used ``-j 3`` on the testbench of 85c10fc, except the
baseline, which is the same bench at its parent 02108f3 (the release 1.2
testbench and RTL). The phase sweep ran the sign-off command's bench
builds of both commits directly.

=========================  ==========================================  ==================================
run                        command                                     result
=========================  ==========================================  ==================================
bench                      ``--only lock,design,bench``                PASS, 16 of 16 items
baseline bench at 02108f3  ``--only lock,design,bench``                PASS, 16 of 16 items
mutants                    ``--only mutants``                          PASS, 2 of 2 items
coverage                   ``--only coverage``                         PASS, 3 of 3 items
gatesim                    ``--only gatesim``                          PASS, 24 of 24 items
phase sweep                12 runs at ``ring_offset`` 0 to 39.9 ns     3,216 of 3,216 runs pass
                           in 0.3 ns steps, both testbenches
=========================  ==========================================  ==================================

From the reports::

  PASS  bench        16 of 16 items passed, 150 s
  figures: bench_symbol_cycles=4096 bench_sample_latency=4 bench_tone_latency=6
  all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 2 set aside)
  control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
  lines: 99.398 % (at least 90), 825 of 830 covered
  branches: 97.421 % (at least 90), 340 of 349 covered
  final/test=ring_reset,seed=7 pass passes from seed1, seed2, seed3, ones
  final/test=ring_reset,seed=9,ring_offset=16.9 pass passes from seed1, seed2, seed3, ones

The gate-level runs used the synthesized netlist and final layout of a
trial build of the main line at cab073e, whose RTL equals that of 85c10fc.

Bit-exact comparison
--------------------

The logs of the twelve bench runs were compared line by line with those of
the baseline, leaving out Verilator's wall-time and CPU lines and the line
number of ``$finish``. They are equal, including every ``FIGURE`` line,
every status read-back, every transfer outcome with its time, the cycle
counts and the clock and reset lines that the sign-off command reads.

Both testbenches were also built with a probe bound into the block, which
is not part of the repository. It hashed every output port at every rising
``clk`` edge, ``ring_out`` at every rising ``ring_clk`` edge, and the
inputs at the same edges, and it logged every output change with its time.
In all twelve runs the four hashes are equal to the baseline's and no
output was unknown at a ``clk`` edge. The output change logs are equal in
time and value, except that ``ring_out`` falls at the reset after the
reload request 1.3 ns later in the ``ring_reset`` run at 7.3 ns and 0.9 ns
later at 16.9 ns. The ``ring_rst_n`` edges move by 10 ns (each release and
the abort), and by 1.3 and 0.9 ns at the reset after the reload request.

In the phase sweep the logs at the two testbenches are equal in 1,582 of
1,608 runs. The other 26 are the two ``ring_reset`` runs at offsets 4.2 to
4.8, 14.1 to 14.7, 24.0 to 24.9 and 34.2 to 34.8 ns, where the new
placement of the reset after the reload request takes an earlier main
reset release. The ports open 10 ns earlier and the run ends one
``ring_clk`` period earlier, with the same status read-back and no error.
Neither offset of the design's runs is among them.

Before and after
----------------

The release 1.2 figures come from run ``signoff12``, whose RTL and
testbench equal those of 02108f3.

==============================  ====================  ====================
figure                          release 1.2           85c10fc
==============================  ====================  ====================
bench runs passing              12 of 12              12 of 12
symbol cycles, latencies        4096, 4, 6            4096, 4, 6
mutants over all modules        26 of 30 (bar 26)     26 of 30
mutants in control logic        18 of 20 (bar 14)     18 of 20
line and branch coverage        99.4%, 97.4%          99.4%, 97.4%
gate-level runs                 24 of 24              24 of 24
ring reset at the abort         at the checked edge   10 ns after it
==============================  ====================  ====================

Surviving mutants
-----------------

The survivors are the four over all modules and the two in control logic
that "Mutant score and the proof time limit" describes, and none changes
an output in any cycle.

=====================================  ===============================================
survivor                               why no output changes
=====================================  ===============================================
2, lane 0 read flag stuck at 1         the read register reloads the SRAM's held
(``template_lane.sv:98``)              word, which is used only after a fresh read
4, capture order never reset           read only for two waiting lanes, and both
(``capture_buffer.sv:270``)            entries are written when the later one waits
8, whitener read gate test pin at 1    the fetched word is used only in the cycle
(``clock_gate.sv:8``)                  after its read
18, noise power address bit 7          every read and write-back is mirrored alike,
inverted (``whitener.sv:254``)         over words that the fill sets equal
90, early first-word writes            overwritten by the same window before any
(``capture_buffer.sv:211``)            read
110, last-transfer compare stuck at 1  one extra read of word 0 after the last
(``update_engine.sv:176``)             transfer, which is never used
=====================================  ===============================================

Not checked
-----------

Mutants, coverage and the gate-level runs were not repeated on the
baseline testbench, whose figures are release 1.2's. The phase sweep ran
on the RTL only. The layout used by the gate-level runs was not judged
here (timing, DRC and the rest), since the change touches only the
testbench.
