Mutant score and the proof time limit
=====================================

At the frozen RTL the benches caught 25 of the 30 mutants drawn over all
modules, one short of the bar of 26. The five survivors change no output
in any cycle by the reasoning in main_reset_rerun.rst, and the sign-off
command is meant to replace such a mutant once a proof shows it, or set it
aside where it changes only a RAM's idle pins, unused reads or one address
bit at every access. Its help gives ``patience = N`` as the setting that
multiplies every tool's time-out on a large design.

Run at a raised patience
------------------------

The mutant check was run alone at commit 676d218 (the RTL of the earlier
runs) with ``patience = 8`` in a copy of the configuration and an output
folder of its own (run ``mut_p8``)::

  signoff run <copy with patience = 8> --only mutants --out build/signoff/mut_p8 -j 8
  FAIL  mutants      1 of 2 items passed, 221 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)

The survivors were the same five: lane 0's read flag stuck at 1, the
capture buffer's lane order never reset, the whitener read gate's test pin
stuck at 1, the fill request never reset, and bit 7 of the noise power
address inverted.

The command lines that the run left beside its proofs were read. Every
equivalence proof ran as ``prlimit --cpu=20 yosys-abc ...`` (53 of them)
and every set-aside analysis as ``prlimit --cpu=12 yosys-abc ... pdr`` (13),
exactly as in the run without the setting (``mut6``) and the run at
``patience = 4`` (``mut_p4``). The proof logs of survivors 2, 4, 7 and 18 are
empty, and their set-aside logs end in the middle of the search at 8.3 to
11.4 s, so each was stopped by the CPU limit. The proof of survivor 11
(the fill request) ended ``Networks are not equivalent`` at frame 4 and its
set-aside analysis at frame 6. In the RTL that register's lost reset
matters only between the reset's assertion and the next ``clk`` edge, while
the whitener is itself held in reset, so the proof's model differs there
from the simulation.

==========================  ============  ===========  =============
run                         patience      proof limit  set-aside limit
==========================  ============  ===========  =============
``mut6``                    not set       20 s CPU     12 s CPU
``mut_p4``                  4             20 s CPU     12 s CPU
``mut_p8``                  8             20 s CPU     12 s CPU
==========================  ============  ===========  =============

The proof limit does not follow ``patience`` as the command's help says it
should. This is a fault of the sign-off command, and the setting was not
kept, because it changed nothing.

After the clock gate change
---------------------------

The clock gate on the configuration registers (plan, RTL freeze, change 1)
added a mutant to the draw over all modules, bit 32 of the shadow inverted,
which the ``gaps`` run catches. It takes number 6, the later numbers move up
by one, and the fill request's lost reset (number 11 before) falls out of
the thirty. With that RTL the check gave (run ``mut_cg``)::

  fail pending/all: nothing fails under the pending row noise_mitigation:mutants:all: remove the row
  all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 2 set aside)
  control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The bar is therefore met by the draw of the new RTL, not by a new test, and
the pending row was removed because the command fails a row under which
nothing fails. The four remaining survivors (lane 0's read flag, the
capture order, the read gate's test pin and the noise power address bit)
and the two survivors in control logic are as before. No test can catch
them at the ports. Tests aimed at them before this run were the main reset
sweep over the reload copy (main_reset_rerun.rst) and the clock phase sweep
(clock_phase.rst).

What was not done
-----------------

The survivors were not proved equivalent by any other tool, since the
project does not audit the sign-off command's checks. The finding on the
time limit stands for any later RTL whose draw holds a survivor that needs
a longer proof.
