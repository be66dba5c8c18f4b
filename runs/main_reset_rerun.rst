Sign-off run with the extended main reset test
==============================================

The testbench's ``main_reset`` run gained a sweep of a second main reset
over every cycle from a first release to past the reload's copy, each
followed by the opening of the ports and 40 advancing cycles of checked
tones. The sweep was written for the mutant that leaves the power fill
request without a reset (``config_regs``, survivor 11 of the second full
pass). A copy of the RTL in which that register keeps its value through
reset failed the new run with 26 errors, the first being::

  ERROR 881680.0 ns cycle 88168 ac 7: output mismatch (advancing)main: wht_i exp -1544 got -15181

because the early fill writes the cleared configuration's initial power.
The frozen RTL passes it. Only the testbench changed, and the RTL, the
flow and the layout are those of the second full pass.

``make signoff`` was then run from commit 2fd7f8f (run ``signoff6``, in
``build/signoff/noise_mitigation``). It rebuilt the block from synthesis to
GDS, ran the whole sign-off and then the own checks with the scripts of
commit df4f6a0.

Result
------

The run ended SIGNOFF OPEN. Thirty checks passed, the record check among
them, since every main figure equals that of ``runs/signoff.csv``. The
mutant score over all modules stays open::

  PASS  gatesim      18 of 18 items passed
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
  PASS  drc          3 of 3 items passed, 4332 s
  PASS  faults       7 of 7 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF OPEN noise_mitigation (not signed off): 30 passed; open: mutants;
        not applicable: frozen, rebuilt, levels

Setup slack was +1.342 ns (functional mode, slow corner), hold slack
+0.095 ns (fast corner), power 21.24 mW, and 432,589 um2 of cells, as in
the second full pass. All six own checks passed (runs/own_checks.rst). The
own check ``stall_bcast`` of this run measured the worst setup slack of the
stall enable endpoints at +3.235 ns and of the broadcast endpoints at
+6.757 ns (routed, slow corner)::

  PASS  stall_bcast    stall_en 3.235 ns, bcast 6.757 ns, routed, slow corner

Surviving mutants
-----------------

The sign-off command models a lost reset as a register that keeps loading
its input during reset. The fill request's input is zero while the main
domain is in reset, so that register is cleared at the first clock edge
of every reset, and the release of the reset always comes at least two
edges later through its synchronizer. The mutant that the sweep catches
(a register that holds through reset) is therefore a different fault, and
the command's survivor 11 stays alive. The same five mutants survive as in
the second full pass, and each leaves every output unchanged in every
cycle:

=====================================  =====================================
survivor                               why no output changes
=====================================  =====================================
lane 0 read flag stuck at 1            the read register reloads the
                                       SRAM's held word, and the lane's
                                       clock is stopped while the engine
                                       writes its template
capture buffer order never reset       an entry is read only for two
                                       waiting lanes and is written when
                                       the later one starts to wait
whitener read gate test pin at 1       the fetched word is used only in
                                       the cycle after its read
fill request never reset               cleared by the first edge in reset,
                                       as above
noise power address bit 7 inverted     every read and write-back is
                                       mirrored, and the fill writes every
                                       word alike
=====================================  =====================================

The command tried a proof for each survivor, and each proof was ended by
the command's 20 s processor limit with an empty log, on this design of
about 30,000 cells. No test can catch a mutant that changes no output,
so the score over all modules stays at 25 of 30 with 26 needed.
