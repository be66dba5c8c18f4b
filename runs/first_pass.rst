First full pass
===============

The block was taken from a clean synthesis to GDS with the project's flow
(clock tree, global and detailed routing, fill) and the whole sign-off run
was made on it. This is the first run of every check on the full-size
block.

Result
------

26 checks passed. The verdict was SIGNOFF FAIL on four checks::

  FAIL  structure    4 of 6 items passed
        fail undriven: 10 undriven nets and pins not listed ...: port_buffer_scan_en.A, port_buffer_scan_in_0_.A ...
        fail drivers: 10 nets with drivers that can fight ...: scan_en, scan_in[0] ...
  FAIL  coverage     2 of 3 items passed
        fail lines: 88 % (at least 90), 726 of 825 covered
  FAIL  mutants      1 of 2 items passed
        fail all: 73.333 % (at least 85), 22 of 30 caught
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for noise_mitigation

Timing, electrical, clocks, crossings, equivalence, placement, routing,
antenna, grid, power, IR drop, DRC and LVS passed.

==========================  =================
figure                      value
==========================  =================
placed cells                29,318
setup slack, func, slow     +1.387 ns
hold slack, func, fast      +0.093 ns
setup slack, shift, slow    +3.764 ns
clock skew (sign-off)       0.146 ns
clock slew                  66 ps
power (workload)            21.6 mW
router violations           0
DRC markers                 0
symbol cycles               4,096
sample latency              4
tone latency                6
stall enable setup slack    not measured
broadcast setup slack       not measured
==========================  =================

The stall enable and broadcast slack was not measured on this layout. The
routed measurement (``make stall-bcast``) was written after this run, and
the layout of the second pass differs from this one.

The IR drop of this run (0.05%) was fed over the whole TopMetal1 straps.
The check now feeds at the crossings of the chip's TopMetal2 straps, as the
specification asks, and the next run gives that figure.

Causes and fixes
----------------

*Structure.* The hook that puts a buffer on each scan port after the chain
stitch moved the port onto a new net. A netlist writer names a port's net
after the port, so the old internal net took the port's name, the buffer
output drove the port, and the buffer input was left open. The hook now
keeps the port on its own net and moves the logic behind the buffer.

*Coverage and mutants.* The testbench reached 88% of the lines and caught
22 of 30 mutants over all modules (16 of 20 in control logic, which passes).
The survivors are reset values that no run observes (the capture miss
order, the request synchronizer, the fill start), a counter increment that
no run reads back, the lane's read-pending and open flags, and the engine's
last-transfer compare. These need better tests, not design changes.

*Record.* The figures are recorded with ``--record`` once the run passes.
