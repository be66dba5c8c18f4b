Release 1.5 layout trial
========================

Release 1.5 is laid out again from RTL on the frozen outline, with the
release 1.3 floorplan, power grid and clock structure. The trial built the
release 1.5 RTL (merged at 443303a) from synthesis to GDS with the flow of
a251007, ran the power check, the sign-off groups other than drc, lvs,
faults and record, and the project's own checks. Two changes to the flow
came first: the port buffers are kept in the L's rows, and no spare flop
may be the latest ``clk`` sink. A build of the release 1.3 RTL with the
same flow (7051dc8) is the reference for the power budget.

Every build ran ``make final`` with ``NUM_CORES=4``. The trial's sign-off
run was::

  signoff run signoff/noise_mitigation.toml --only lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals --out build/signoff/trial -j 6

Figures
-------

Setup is at the slow corner and hold at the fast, in ns. The insertion
delay shift is the mean arrival at the registers of ``clk`` against release
1.1 with the corners' capacitance (2.353 ns slow, 0.964 ns fast), as the
skew own check gives it. The spare arrivals are the earliest and latest
spare flop against the functional flip-flops' range, with the flow's
extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (signoff14)
     - release 1.3 RTL, this flow (7051dc8)
     - release 1.5 power trial
     - release 1.5 trial (a251007)
   * - power (mW)
     - 18.139
     - 17.939
     - 17.154
     - 17.181
   * - clock network power (mW)
     - not taken
     - 2.121
     - 2.284
     - 2.310
   * - sequential power (mW)
     - not taken
     - 6.664
     - 5.972
     - 5.975
   * - setup slack
     - +1.176
     - +1.184
     - not run
     - +0.931
   * - hold slack
     - +0.081
     - +0.070
     - not run
     - +0.089
   * - insertion delay shift, slow and fast
     - +0.005, +0.003
     - +0.007, -0.006
     - +0.016, +0.004
     - +0.013, +0.003
   * - clk skew, slow and fast
     - 0.263, 0.105
     - 0.233, 0.108
     - 0.279, 0.120
     - 0.244, 0.103
   * - spare arrivals, slow
     - 2.294 to 2.445 in 2.227 to 2.387
     - 2.202 to 2.369 in 2.194 to 2.380
     - 2.224 to 2.410 in 2.253 to 2.378
     - 2.258 to 2.340 in 2.244 to 2.366
   * - spare arrivals, fast
     - not taken
     - within 0.937 to 1.024
     - 4 outside 0.970 to 1.023
     - 0.971 to 1.004 in 0.965 to 1.018
   * - magic-rule setup (floor -1.252)
     - -0.925
     - not run
     - not run
     - -0.972
   * - port buffers outside the L at global placement
     - 48 of 226
     - 0 of 226
     - 0 of 226
     - 0 of 226

The release 1.4 column is the ECO layout of signoff14, whose tree and
spare flops are those of release 1.3: its slack is release 1.3's of
signoff13, and its clock, spare and buffer figures are read from the
release 1.3 layout of signoff14.

Power budget
------------

The plan's budget against release 1.4 is +0.02 mW for the tags, -0.01 mW
for the released spare gates back on their ties, about -1.5 mW for the
capture and engine gates and the tree within about 0.3 mW either way,
which comes to about 16.65 mW. The rebuilds split the change in two. The
release 1.3 RTL on this flow draws 0.200 mW less than release 1.4, which
holds the ties and the new tree and spare leaves. The release 1.5 RTL then
draws 0.758 mW less again:

===========================  ==========  ==========  ==========
power (mW)                   release     release     change
                             1.3 RTL     1.5 RTL
===========================  ==========  ==========  ==========
sequential                   6.664       5.975       -0.689
combinational                3.332       3.196       -0.137
SRAMs                        5.822       5.700       -0.122
clock network                2.121       2.310       +0.189
total                        17.939      17.181      -0.758
===========================  ==========  ==========  ==========

The clock gating report counts 2,305 of 2,613 ``clk`` registers behind a
gate, where release 1.3 had 2,116 of 2,606, and the clock gates draw
0.048 mW. The gates and tags thus save about 0.95 mW in the registers and
logic and cost 0.19 mW in the tree, not the 1.58 mW of the release 1.2
trial. The goal of 18.2 mW is met with 1.02 mW to spare, but the gate
figure of the budget is not reached, and the cause was not looked into.
The power trial on the layout before the last spare change gave 17.154 mW.

Port buffers
------------

``flow/port_buffers.tcl`` clamped each new buffer into the core's
rectangle, and the buffers that the flow inserts at the ports before global
placement were left where the placer put them. At release 1.3's global
placement 48 buffers overlapped the notch keep-out, all of them on the
tone and ``cln`` ports along the notch (``input2668 at 1553.10 683.19``).
Each buffer now goes to the row spot nearest its pin, in the rows that are
cut at the notch and around the SRAMs, and 16 placer buffers are moved
there. The floorplan check fails on a port buffer outside the core or over
the notch keep-out, and on the release 1.3 placement it gave::

  FAIL: port buffers in the L's rows (4320 placed, 48 outside: input2668 at 1553.10 683.19, ...)

The count then took the supply nets too, which the check now leaves out.
The fault ``port_buffer_in_notch`` moves ``port_buffer_scan_en`` into the
notch; the utilization own check then fails with::

  FAIL: port buffers in the L's rows (226 placed, 1 outside: port_buffer_scan_en at 1600.00 1000.00)

Spare flops
-----------

The skew check now fails when a spare flop arrives outside the range of
the functional flip-flops at either corner (SRAM clock pins aside) or is
the latest sink. On the release 1.3 layout of signoff14 it failed::

  clk spare spare_5_flop slow outside the functional flops, 2.445 ns not within 2.227 to 2.387 ns
  clk latest sink slow is a spare flop

Release 1.3 gave a far spare a buffer below its leaf, one stage after every
register. The flow was changed four times before it held:

#. The spare's buffer, beside the spare, fed from the net above the
   nearest free-running leaf. Four spares took one such net
   (``clknet_5_27__f_clk``) with wires of 200 to 400 um, whose subtree then
   arrived 0.45 ns late: skew 0.712 ns.
#. The buffer beside the feed's nearest pin, driving the long wire itself,
   on the best of the eight nearest nets by the placement estimate, aimed
   at the functional mean: ``spare_8_flop`` at the functional minimum.
   The estimate puts far spares about 40 ps later against the flops than
   the routed block does.
#. The aim moved to the middle of the estimated range: all 14 within
   both ranges on the release 1.3 RTL (7051dc8).
#. On the release 1.5 RTL the range was narrower (53 ps at the fast
   corner), four spares fell outside and ``spare_0_flop`` was the latest,
   because the eight nearest nets were all leaves or all trunks. A leaf
   left without loads was removed while the loop still held it, which
   stopped the tree step. The buffer is now tried on the eight nearest
   nets, the nets a level above and below them, and five buffer and delay
   cells within the flops' clock slew; the spares with the fewest nets
   within 35 ps of the aim pick first.

The margins of the trial are small: the earliest spare is 6 ps after the
earliest functional flop at the fast corner.

Stall and broadcast endpoints
-----------------------------

The stall-enable report lists the six step tags, their load enable (the
input that each buffer's three tag gates share) and the nine new gates'
enables on their own. It failed on the release 1.3 layout, where none of
them exists, and on the trial (slow corner, routed)::

  stall_en tag register worst setup slack 5.838 ns at u_capture.step_tag[1][1]$_DFFE_PP_/D (6 registers)
  stall_en tag load enable worst setup slack 6.009 ns at u_capture.step_tag[1][2]$_DFFE_PP_/D (6 enable pins)
  stall_en gate u_capture.g_window[1].u_window_gate.u_cell enable setup slack 3.355 ns
  stall_en capture and engine gate enable worst setup slack 3.355 ns (9 gates)

=====================================  ==========
endpoints from ``stall_en``            setup (ns)
=====================================  ==========
stall enable copies                    +2.818
broadcast nets                         +6.464
lane macro enables and gain loads      +6.337
step tags                              +5.838
step tag load enable                   +6.009
capture and engine gate enables        +3.355
all gate enables                       +3.355
=====================================  ==========

Own checks of the trial
-----------------------

::

  PASS  scan_shift     8 chains of 373-408 flops, 508 shifts
  PASS  capture        clk 64 patterns, 176960 bits compared, 16384 masked; ring_clk 64 patterns, ...
  PASS  reset_x        6 control outputs known through reset and 6082 cycles after, ...
  PASS  utilization    51.9% over the L, target 52% within 3, 3_3_place_gp.odb
  PASS  skew           clk 0.244 ns slow, 0.103 ns fast; 0.242 and 0.106 ns with the corners' capacitance;
                       mean arrival against release 1.1 +0.013 ns slow, +0.003 ns fast;
                       spare flops within the functional arrivals at both corners
  PASS  stall_bcast    stall_en 2.818 ns, bcast 6.464 ns, ..., step tags 5.838 ns, their load enable 6.009 ns,
                       capture and engine gate enables 3.355 ns (9 gates), routed, slow corner
  PASS  rc_rules       setup -0.972 ns at the slow corner, floor -1.252 ns

The root delay chain was left as it is, since the insertion delay moved by
13 ps at most.

Sign-off groups of the trial
----------------------------

The groups of the trial run::

  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  placement    3 of 3 items passed
  PASS  crossings    10 of 10 items passed
  PASS  grid         7 of 7 items passed
  PASS  antenna      1 of 1 items passed
  ERROR rtl          0 of 1 items passed
          error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
  PASS  routing      6 of 6 items passed
  FAIL  bench        14 of 16 items passed
          fail run/test=overlap,seed=3: BENCH FAIL (4120 errors) ...
          fail run/test=config,seed=6: BENCH FAIL (1117 errors) ...
  ERROR coverage     1 of 2 items passed
  PASS  macros       11 of 11 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   28 of 28 items passed
  PASS  slack        60 of 60 items passed
  PASS  corners      15 of 15 items passed
  ERROR mutants      0 of 1 items passed
  PASS  constrained  26 of 26 items passed
  PASS  clocks       24 of 24 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          30 of 30 items passed
  FAIL  gatesim      20 of 24 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        10 of 10 items passed
  figures: ... power_mw=17.181 period_ns=10 setup_slack_ns=0.9312 hold_slack_ns=0.08888 ...
  SIGNOFF FAIL noise_mitigation (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, rtl

Bench, coverage, mutants and gate-level simulation fail on the two runs of
the release 1.3 bench that set step 7 (overlap and config), which the
release 1.5 RTL holds as it should; the bench for release 1.5 is not in
this branch. The rtl check stops before it compares anything: its reading
of the RTL leaves memory cells (``$mem_v2``) unmapped, and its second
reader stops on ``rtl/sample_input.sv`` line 73. Yosys with the same
reader and ``memory_collect`` makes memories of two capture buffer arrays,
``u_capture.step_tag`` and ``u_capture.read_word``, each element of which
is now written on its own gated clock (``window_clk[b]``, ``read_clk[b]``)
and read by a variable index; packed arrays or separate registers would
keep them registers.

Slack by mode, in ns (hold includes removal):

=======  ==========  ==========  ==========  ==========  ==========  ==========
mode     setup slow  setup typ   setup fast  hold slow   hold typ    hold fast
=======  ==========  ==========  ==========  ==========  ==========  ==========
func     +0.931      +2.809      +3.547      +0.303      +0.164      +0.089
shift    +2.183      +5.271      +6.963      +0.303      +0.164      +0.089
capture  +8.894      +9.324      +9.572      +0.303      +0.164      +0.089
=======  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path runs from the read port of ``u_capture.u_sram_a`` to
``u_capture.read_word[0][9]``, which is now behind its read gate. Its
slack is 0.25 ns below the +1.184 ns of the release 1.3 RTL on the same
flow, and 0.43 ns above the goal of +0.5 ns. Clock slew is 94 ps, the sign-off skew 0.118 ns,
the port skew 0.060 ns and the static drop 0.026%.

Not run or not checked
----------------------

DRC, LVS, the faults and the record were left out of the trial. The
hand-off views were not written: the skew check read the flow's SPEF
scaled by 1.12 and 0.88 with ``scripts/scale_spef.py``, as the views'
SPEF is. The own check ``bench_figures`` fails, because the bench check of
the trial fails. The floorplan check on a final
database still finds four or five of the eight scan chains from
``scan_in``, on release 1.3's final database as well, since it follows
buffers only; it is meant for the placed design, where it passes.

A faults run on the trial layout (``--only faults``) passed 10 of 19. The
fault ``port_buffer_in_notch`` passed: the utilization check passed on the
clean copy and failed on the moved buffer. The nine errors are faults of the
skew and hand-off checks whose clean run read ``build/handoff-1.3``, which
held no views of this layout (its SPEF was of an earlier build), so the
clean run failed first; they need the hand-off views written from the
trial's layout.
