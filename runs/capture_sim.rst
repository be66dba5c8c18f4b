Scan capture simulation
=======================

The capture state of the scan logic (``scan_mode`` 1, ``scan_en`` 0, one
clock pulse between a load and an unload) is simulated on the final
netlist by ``scripts/capture_sim.py``, the own check ``capture``. Each
captured bit that leaves at ``scan_out`` is compared with what the netlist
before scan insertion gives from the same register values and the same
inputs after one clock. That reference has no scan multiplexers and no
spare flops, so the check sees the functional paths of the final netlist
(capture through each scan flop's ``D``, the clock gates' functional
enables and the reset bypass) against a netlist that the layout flow did
not touch.

Method
------

The script reads both netlists and the chain report of the stitch step.
It traces every chain from ``scan_out`` back to ``scan_in`` through
buffers and inverters and holds it to the report's length and end flops.
Registers are paired by instance name. A register of either netlist
without a partner fails the check, except a flop of the final netlist
whose data input is tied, which is a spare flop. The testbench holds both
netlists side by side and runs, for ``clk`` and then for ``ring_clk``, 64
patterns of these steps:

#. Random bits are shifted into every chain, both clocks at 40 ns with
   ``scan_en`` and ``scan_mode`` high, while the previous capture is
   unloaded. The functional inputs (every input but the clocks, resets and
   scan ports) are set at random and held. ``rst_n`` and ``ring_rst_n``
   stay high.
#. With the clocks low, ``scan_en`` falls and every chain register of the
   final netlist is read by hierarchical reference. One that does not hold
   the bit shifted into it fails the check as ``chain N could not be
   loaded``.
#. Each register of the reference is deposited with the loaded value of
   its partner, through the state reg of the flop model. The clocks are
   low, so the clock gates' latches follow their enables.
#. One pulse of the clock under test is given to both netlists. The
   other clock stays low.
#. The reference registers are read, and the next load's shift compares
   each unloaded bit with them.

A mismatch, an unknown at a compared bit (in either netlist), a chain that
could not be loaded and a simulator error fail the check. The summary line
is ``CAPTURE PASS:`` or ``CAPTURE FAIL:``, the latter with the first
mismatch (register, expected, seen, pattern). The seed is fixed
(``--seed``, default 1), so a run repeats.

Registers that are not compared with the reference
--------------------------------------------------

The SRAM read registers are masked. The macros' ``A_MEN`` has no
``scan_en`` term, so the macros read and write at every shift edge with
addresses and data that are still shifting, and at the capture edge a
read register takes the data of the last shift edge's access, which no
loaded state determines. They are found in the netlist as the registers
whose next-state cone (``D``, the clock pin through its gate, and the
reset) reaches a macro's ``A_DOUT``, in both netlists, which give the same
256 bits:

===================================  ====  ================================
register                             bits  macro
===================================  ====  ================================
``u_lane_0.tpl_read_data``           32    template SRAM of lane 0
``u_lane_1.tpl_read_data``           32    template SRAM of lane 1
``u_lane_2.tpl_read_data``           32    template SRAM of lane 2
``lane_3.u_lane_3.tpl_read_data``    32    template SRAM of lane 3
``u_capture.read_word``              64    capture buffer SRAMs A and B
``u_whitener.fetched_word``          64    noise power SRAM
===================================  ====  ================================

No other class is masked. The 14 spare flops are compared with their tied
data input (0 in every group) where their clock pulses. Ten of them hang
on leaves behind a unit's clock gate (the ``lane_3``, ``u_lane_1`` and
``u_lane_2`` gates, the ``u_whitener`` gate four times, its fill gate and
the ``u_config_regs`` gate twice), so when that gate is closed, or when
``ring_clk`` is pulsed, the spare flop keeps its loaded value and is
compared with that. The reference has no such flop, so each gate on a
spare flop's clock path is paired with the reference's gate that clocks
the same registers, and its enable is read from the reference before the
pulse.

Result
------

Source: the final netlist, the netlist before scan insertion and the chain
report of run ``signoff12b`` (release 1.2, commit b79e6ff), copied into
``build/flow`` at the flow's paths. ``scripts/own_checks.sh capture``
printed::

  PASS  capture        clk 64 patterns, 176512 bits compared, 16384 masked; ring_clk 64 patterns, 176512 bits compared, 16384 masked

.. list-table::
   :header-rows: 1

   * - pulsed clock
     - patterns
     - bits compared
     - in the pulsed clock's chains
     - changed by the capture
     - spare flop bits (clocked)
     - masked, SRAM read registers
     - mismatches
     - unknowns
   * - ``clk``
     - 64
     - 176,512
     - 150,400
     - 18,760
     - 896 (608)
     - 16,384
     - 0
     - 0
   * - ``ring_clk``
     - 64
     - 176,512
     - 26,112
     - 3,494
     - 896 (0)
     - 16,384
     - 0
     - 0

Each pattern compares 2,758 of the 3,014 chain registers and masks 256.
The bits of the chains on the other clock are compared too, and show that
the clock stayed low and that load and unload are intact. Seeds 2 and 3
and a run of 512 patterns for each clock (seed 4, 2,824,192 bits compared)
passed as well.

The whole check, with the parsing of both netlists and the simulator's
compilation, took 4.8 to 5.0 s (about 20 s of CPU time) in three runs on
4 simulator threads, so the default limit of 300 s is kept.

The first run
-------------

The first version of the script compared every spare flop with its tied
input after each pulse. It failed on the clean netlist with 7 mismatches in
the first 2 ``clk`` patterns and 16 in the first 2 ``ring_clk`` patterns,
all at spare flops that read 1 where 0 was expected. Each was a spare flop
whose clock did not pulse: one behind a closed gate, or any of them in a
``ring_clk`` pattern. The netlist was right and the reference was wrong,
and the reference now follows each spare flop's clock as described above.
No other bit of the clean netlist ever mismatched.

Faults
------

``register_input_cut`` (``tests/faults/tie_register_input.py``) ties the
data input of ``u_sample_input.stall_en_input`` low in a copy of the final
netlist. The chains are untouched, and the scan shift check still passes
on that copy. The fault was planted by hand in the way the sign-off
command plants it, in a copy of the project and its build. The capture
check passed on the clean copy and then failed with::

  FAIL  capture        clk 64 patterns, 176512 bits compared, 16384 masked, 13 mismatches, 0 unknowns; ring_clk 64 patterns, 176512 bits compared, 16384 masked, 0 mismatches, 0 unknowns; first mismatch u_sample_input.stall_en_input$_DFF_PP0_ expected 1, seen 0, clk pattern 3

Other damage was tried by hand and is not committed:

.. list-table::
   :header-rows: 1

   * - damage
     - result
   * - the reference deposited with the inverted value of
       ``u_config_ring.ring[5]``
     - ``FAIL``, 64 mismatches in ``clk`` patterns (the register holds)
       and 72 in ``ring_clk`` patterns (it or its ring neighbour), first
       ``u_config_ring.ring[5]`` expected 1, seen 0
   * - enable of the ``u_tracker`` clock gate tied high
     - ``FAIL``, 2,709 mismatches in ``clk`` patterns, first
       ``u_tracker.phase_active[72]`` expected 0, seen 1
   * - scan enable of ``u_engine.decision[5]`` tied low
     - ``CAPTURE FAIL: chain 3 could not be loaded``, the register holds x
       after the first load
   * - the fault ``scan_chain_cut`` (chain 3 cut halfway)
     - ``CAPTURE FAIL: chain 3 starts at 1'b0, not scan_in[3]``, before
       the simulation
   * - the final netlist given as the reference
     - ``CAPTURE FAIL``, the reference has 3,014 scan flops
   * - read registers not masked
     - 3,808 unknowns in the ``clk`` patterns, because the reference's
       SRAMs hold no data, and none in the ``ring_clk`` patterns

Release 1.3 netlist
-------------------

On the final netlist of the release run ``signoff13`` the check gave::

  PASS  capture        clk 64 patterns, 176512 bits compared, 16384 masked;
                       ring_clk 64 patterns, 176512 bits compared, 16384 masked

Every spare flop there hangs on a free-running leaf with no clock gate on
its path (``spare spare_0_flop D tied 0, clock clk`` in the check's log),
so in each ``clk`` pattern all 14 are compared with their tied input. The
fault ``register_input_cut`` failed it in the fault check of that run
(``faults`` 18 of 18).

Not checked
-----------

* There is no stuck-at coverage figure. No tool for test pattern
  generation or fault simulation is installed, and the 64 random patterns
  of each clock are not a pattern set for a tester.
* The SRAM boundary is not observed in capture. The read registers are
  masked, and the macros' inputs are seen by no register.
* Capture runs at the shift rate only, with zero delays and no timing
  checks in the simulator. An at-speed capture needs an on-chip clock
  controller, which the block does not have. The capture mode's timing is
  left to the timing checks.
* The resets are held inactive around every capture, so their paths
  through the synchronizer bypass are not captured with a pulse.
* About 12% of the compared bits of the pulsed clock change in a capture,
  because most registers load only under an enable or an open clock gate
  that random state opens in a part of the patterns.
* The reference is the synthesized netlist, so a fault common to it and
  the final netlist is not found here. Equivalence with the RTL is checked
  on the placed netlist.
