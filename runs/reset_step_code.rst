Whitener reset step code in the main_reset run
==============================================

Before this change no run of the testbench sent a tone after a main reset
without ``tone_first`` first: after every main reset the tone source began
a new symbol with ``tone_first`` high, so the whitener's step code reset
(0, k = 2, specification, Whitener) and its tone index reset were never
used. The ``main_reset`` run now ends with a main reset after which the
first symbol of 300 tones starts without ``tone_first`` (specification,
Verification). Only the testbench and the specification changed; the RTL,
the flow and the layout are those of release 1.6.

RTL runs
--------

``+test=main_reset`` at seed 8, and at seed 10 with ``+ring_offset=20.0``,
on the RTL simulator, each about 2 s:

==========================================  =============  ==============
RTL                                         testbench      result
==========================================  =============  ==============
as committed                                before          pass, pass
as committed                                after           pass, pass
``whitener`` step code reset to 7           before          pass (seed 8)
``whitener`` step code reset to 7           after           fail, 442 and
                                                            445 errors
``whitener`` tone index reset to 4,095      before          pass (seed 8)
``whitener`` tone index reset to 4,095      after           fail, 237
                                                            errors (seed 8)
==========================================  =============  ==============

The two faulty copies each change one line of the reset branch of the
tone index and step register. The first errors::

  step code, seed 8:  ERROR 992270.0 ns cycle 99227 ac 6: output mismatch (advancing)main: wht_q exp -20753 got -18381
  step code, seed 10: ERROR 992040.0 ns cycle 99204 ac 6: output mismatch (advancing)main: wht_i exp -19081 got -21305
  tone index, seed 8: ERROR 992270.0 ns cycle 99227 ac 6: output mismatch (advancing)main: wht_first exp 1 got 0

The run now takes 101,087 ``clk`` cycles at seed 8 (limit 120,000). The
new stimulus check was seen to fail once, on a copy of the testbench that
marks the 300-tone symbol's first tone::

  ERROR 998950.0 ns cycle 99894 ac 601: stimulus: 300 tones were meant to come before the first tone_first after the main reset, 0 came

The tone index fault was run at seed 8 only.

CI and gate level
-----------------

``.ci/run`` on a clean clone of commit 4618795 with an empty home folder
passed its five steps in 8 min 38 s. Its sign-off excerpt::

  PASS  bench        16 of 16 items passed, 348 s
  PASS  coverage     3 of 3 items passed, 361 s
  PASS  mutants      2 of 2 items passed, 449 s

Mutants: 26 of 30 over all modules and 19 of 20 over the control logic, as
in release 1.6, since neither draw holds the two faults above. Coverage:
99.408% of lines and 95.787% of branches, as in release 1.6.

``make final`` in that clone, then ``signoff run --only gatesim`` with its
own output folder::

  PASS  gatesim      24 of 24 items passed, 315 s

No whole sign-off run was made for this change; release 1.6 (run
``signoff16``) stands for the hardware.
