Phase between the two clocks
============================

Every testbench run used to start ``ring_clk`` 7.3 ns after ``clk``, so the
crossings of the configuration ring and the reset checks saw one phase
between the clocks. The first edge of ``ring_clk`` is now set by
``+ring_offset`` (default 7.3 ns), and the nine runs of commit 6e33ef3 were
repeated at offsets from 0 to 39.9 ns in steps of 0.3 ns, on the RTL
with the testbench built as the sign-off command builds it.

At 16.9 ns the ``overrun`` and ``ring_reset`` runs failed, and at 20.0 ns
the ``main_reset`` run. Each first error was::

  ERROR 219420.0 ns cycle 21942 ac 0: cln_valid high during main reset

The testbench asserts the main reset a fixed delay after a ``ring_clk``
edge, and at these offsets the delay ended exactly on a ``clk`` edge, where
the testbench samples the outputs. The reset and the sampling then raced
inside the testbench. The block was not at fault, because its outputs are
cleared asynchronously as soon as the reset arrives. A main reset that
would fall on a ``clk`` edge is now moved 1 ns later.

After that change, all nine runs passed at each of the 134 offsets. Two
runs were added to the design description to keep the two phases that had
failed: ``ring_reset`` at 16.9 ns, where a ring edge falls 1.9 ns after a
``clk`` edge, and ``main_reset`` at 20.0 ns, where the edges of the two
clocks coincide. With them, ``signoff run --only
lock,design,bench,coverage,mutants,gatesim`` (run ``bench8``) gave::

  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
  PASS  gatesim      22 of 22 items passed

The sweep was run only on the RTL. On the netlists, the gate-level runs
cover only the two added offsets.

``make signoff`` was then run again from commit c16d826 (run ``signoff9``). It
ended SIGNOFF OPEN with the same 30 checks passed and only the mutant
score open (25 of 30), with gate-level simulation at 22 of 22 items, DRC
clean in 4,247 s, every recorded figure unchanged, and all six own checks
passing. Its own check ``stall_bcast`` gave the worst setup slack of the
stall enable endpoints as +3.235 ns and of the broadcast endpoints as
+6.757 ns (routed, slow corner)::

  PASS  stall_bcast    stall_en 3.235 ns, bcast 6.757 ns, routed, slow corner
