# noise_mitigation

The receive impulse-noise canceller and per-tone noise whitener of an
AV2-band powerline modem, hardened flat in IHP SG13G2 at 100 MHz: four
mains-synchronous template lanes with a shared decision-directed update
engine, ping-pong capture buffers, and a whitener that scales each FFT tone
by the inverse root of its averaged noise power. About 30,200 placed cells
and seven SRAMs inside an L-shaped outline of 2,076 x 1,383 um.

![layout](doc/layout.png)

Release 1.5 layout at commit 49392c7 (`make layout-picture` on the build
of the release run `signoff15b`; the builds of `check15b` and `signoff15b`
give the same picture).

## Release 1.5 (SIGNOFF OPEN: mutant draw under a `tool:` row)

Release 1.5 is an all-layer revision that carries the template hold of
release 1.4 in `rtl/`, `model/`, `tb/` and the specification, and a drop-in
for release 1.4 at the chip: the same ports, pin positions and layers, pin
order, outline, port budgets and clock insertion delay. A lane whose step
code is 7 keeps cancelling with its template and gain, and the engine still
claims and takes its windows and counts them in `updates`, but writes no
template word, gain or trained flag. Each update now takes the hold and the
shift k from the step of its own window: every capture buffer records the
owning lane's `step_active` in a three-bit step tag in the first advancing
cycle of its capture, and the engine takes the step from the buffer that it
claims. The releases differ only when the engine claims a buffer after the
lane's next window has opened at another step, where release 1.4 followed
the lane's step at the claim. Nothing in the ring or status images tells
them apart, so firmware that may run on release 1.4 silicon keeps release
1.4's host rule ("Noise mitigation block: interface", Template hold).

The block is built again from synthesis to GDS on the release 1.3
floorplan, power grid and clock structure, with ten new clock gates in the
capture buffers and engine stages, the port buffers in the L's rows and
every spare flip-flop within the functional registers' clock arrivals
(doc/release.rst, runs/release_1_5.rst). The sign-off configuration's
frozen table holds the ports, pins, pin order and outline to the floorplan
DEF of release 1.3, which `make signoff` builds from its commit 2364976.

**Status.** The release run `signoff15b` is a `make signoff` from a clean
clone of commit 4b68e61 (layout and sources of 49392c7; the later commits
change documents only) with an empty home folder and `--record -j 6`,
3 h 21 min. It ended **SIGNOFF OPEN**: 30 checks passed, DRC (3 of 3,
10,661 s), frozen (4 of 4, 0 changes), faults (26 of 26) and goals (10 of
10) among them, and the one check that failed, the mutant draw over all
modules at 25 of 30 against the bar of 26, is open under the `tool:` row
of `tb/pending` (see Open items). The project's own checks passed 8 of 8
and the hand-off check passed on the run's views. SIGNOFF OPEN is not
signed off: release 1.5 carries that one open row, and release 1.4
(`signoff14`, SIGNOFF PASS) stays the last release signed off in full.
The first attempt, `signoff15` at 7ed058b, missed the project's
insertion delay check by +0.178 ns, and commit 49392c7 took one delay cell
out of the root chain (runs/release_1_5.rst).

## Targets and results

Figures of the release run `signoff15b` (commit 4b68e61, layout of
49392c7) and of the project's own checks on its build for release 1.5, and
of run `signoff14` for release 1.4. Run `check15b` on the same commit gave
every figure alike.

| target | limit | release 1.4 | release 1.5 | status |
|---|---|---|---|---|
| power, workload, typical corner | 18.2 mW (goal) | 18.14 mW | 16.81 mW | met |
| main clock, slow corner, OCV | 10 ns; setup slack >= 0.5 ns (goal) | +1.176 ns | +1.324 ns | met |
| hold, every corner and mode | >= 0 | +0.082 ns (fast) | +0.077 ns (fast) | met |
| shift mode at 25 MHz | 40 ns | +3.181 ns, hold +0.082 ns | +2.547 ns, hold +0.077 ns | met |
| capture mode at 25 MHz, setup slow / typical / fast | 40 ns, >= 0 | +8.904, +9.326, +9.576 ns | +8.761, +9.264, +9.534 ns | met |
| capture mode, hold slow / typical / fast | >= 0 | +0.308, +0.166, +0.082 ns | +0.323, +0.181, +0.077 ns | met |
| capture simulation (own check), each clock | 64 patterns, no mismatch | 64 patterns, 176,512 bits compared | 64 patterns, 176,960 bits compared, 16,384 masked | met |
| stall enable and broadcast setup, slow (own check) | >= 0 | +2.174, +5.226 ns | +3.204, +6.505 ns | met |
| step tags, their load enable, new gate enables (own check) | >= 0 | none | +7.101, +7.235, +3.576 ns | met |
| main-domain skew (own check) | 0.6 ns | 0.264 ns slow, 0.106 ns fast | 0.275 ns slow, 0.110 ns fast | met |
| mean insertion delay at `clk` against release 1.1 (own check) | within 50 ps, slow and fast | +8, +4 ps (hand-off SPEF) | -8, -27 ps (hand-off SPEF); -22, -19 ps (flow) | met |
| spare flip-flops within the functional flops' `clk` arrivals (own check) | every one, neither the latest | spare_5_flop the latest | 2.187 to 2.283 in 2.164 to 2.356 ns slow, 0.929 to 0.984 in 0.917 to 1.000 ns fast | met |
| slow-corner setup with the kit's magic-derived RC rules (own check) | >= -1.252 ns | -0.925 ns | -0.816 ns | met |
| clock slew at typical | 150 ps | 94 ps | 101 ps | met |
| sample latency, tone latency, symbol | 4, 6, 4,096 cycles | 4, 6, 4,096 | 4, 6, 4,096 | met |
| static IR drop per rail, at the chip's feed points | 2% | 0.027% | 0.025% | met |
| die area (frozen outline) | 2,872,100 to 2,872,105 um2 | 2,872,104 um2 | 2,872,104 um2 | met |
| ports, pins, pin order, outline against release 1.3 (frozen check) | no change | 0 changes (ECO) | 0 changes each | met |
| port buffers in the L's rows (floorplan check) | all | in the core's rectangle | 226 of 226 | met |
| utilization at placement (own check) | 52% of the L | 51.8% | 51.9% | met |
| DRC (with the kit's extra rules) | clean | clean | clean (3 of 3, 10,661 s) | met |
| LVS, antenna, routing | clean | clean | clean | met |
| line and branch coverage | 90% | 99.4%, 97.4% | 99.4%, 95.8% | met |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 26, 18 | 25 (26 in `signoff15`), 19; all modules open under a `tool:` row | open |
| hold and tag faults (bench) | each fails the bench | 5 of 5 (ECO configuration) | 7 of 7, in faults 26 of 26 | met |
| scan shift through every chain (own check) | every bit | 8 chains of 372 to 408 flops | 8 chains of 373 to 408 flops | met |
| hand-off views against the routed block | 20 ps | pass | pass (and the faults on `build/handoff` fail it) | met |

The power figure falls by 1.33 mW from release 1.4. Against the plan's
budget (tags +0.02 mW, the released spare gates on their ties -0.01 mW,
the gates -1.5 mW, the tree within 0.3 mW): the release 1.3 RTL on the
release 1.5 flow draws 0.20 mW less than release 1.4 (17.94 mW), the gates
and tags save about 0.95 mW in registers and logic in the layout trial
(runs/release_1_5_layout.rst), and the tree of the merged main line's
build draws 0.34 mW less than that trial's (1.97 against 2.31 mW, with
three root cells and with two alike). The SRAM share of every power figure is the power check's
estimate (runs/power_recovery.rst). The block has 30,188 placed cells
(437,593 um2) and seven SRAMs; the sign-off command's core area and
utilization are taken over the core's bounding rectangle, notch included,
and the utilization of the L comes from the project's own check.

## Earlier releases

Release 1.4 made the template hold as a metal-only change on the release
1.3 layout and was signed off in run `signoff14` at 4d6edc6
(runs/template_hold_eco.rst). Release 1.3 times and simulates the scan
capture state and was signed off in run `signoff13` at 06333c1
(runs/release_1_3.rst). Releases 1.0 to 1.4 are rebuilt from their own
commits, where `make signoff` builds and judges them as they were released:

| release | commit | rebuild |
|---|---|---|
| 1.0 | 2e063e4 | `git checkout 2e063e4 && make signoff` |
| 1.1 | 44a2d35 (layout of 4fa6b6c) | `git checkout 44a2d35 && make signoff` (release 1.0 and the ECO, both configurations) |
| 1.2 | b79e6ff (layout of 1532d8e, run `signoff12b`) | `git checkout b79e6ff && make signoff` |
| 1.3 | 2364976 (layout of 06333c1, run `signoff13`) | `git checkout 2364976 && make signoff` |
| 1.4 | 4d6edc6 (run `signoff14`) | `git checkout 4d6edc6 && make signoff` (release 1.3 and the ECO, both configurations) |

The lock check (`signoff lock`, also the first check of every run) holds
the current release to the locked limits and testbench; an older commit
carries the locked files of its own time.

## Open items and known weaknesses

Each is described where its figure is given.

- **Mutant draw over all modules (pending row).** 25 of 30 are caught in
  the release run `signoff15b`, in `check15b`, in CI and in `mut_p4`, one under the bar of 26, and 26 of 30
  in `signoff15`; the draw in control logic passes with 19 of 20. The
  survivors change no output in any cycle. Survivor 12 (the capture SRAM
  A's read enable held high in write cycles) is of a kind the sign-off
  command sets aside, and its analysis sits at the command's 11 s CPU
  limit, which `patience` does not raise: it ended in time in `signoff15`
  and not in the others. The check therefore stays open under the row
  `noise_mitigation:mutants:all` in `tb/pending`, whose reason starts with
  `tool:`. The RTL assertion `no_write_while_processing`
  stands in for it, since it keeps every write apart from the reads whose
  words a read register loads. The mutated netlist is flattened and
  carries no assertion, so no testbench or RTL assertion can reach a
  survivor that changes no port (runs/release_1_5_bench.rst).
- **Gate saving under the budget.** The capture-buffer and engine-stage
  gates saved about 0.95 mW in registers and logic for 0.19 mW more clock
  tree, against the 1.5 mW of the plan's budget and the 1.58 mW of the
  release 1.2 trial, whose RTL was not kept. The cause was not looked into;
  the goal is met with 1.39 mW to spare in `signoff15b` (runs/release_1_5_layout.rst).
- **Branch coverage.** 95.8% against 97.4% in release 1.4: the `else`
  arms of the six newly gated register groups cannot be reached, since
  each gate's enable equals its registers' load condition.
- **Faults that need a second change.** A tag load enable stuck at 1
  behind the tag's own gate changes nothing, since the gate opens only in
  the capture, where the lane's step is constant; the fault therefore also
  moves the tag onto the free clock. The template write broadcast without
  the hold changes no port, and only the engine assertion
  `held_write_no_access` catches it; netlists carry no assertion and rely
  on the equivalence check.
- **Host rule on mixed silicon.** Firmware that may run on release 1.4
  keeps release 1.4's rule; this is a documented rule with no test.
- **Spare flip-flop margin.** Each spare flip-flop arrives within the
  functional flops' arrivals, the earliest 12 ps after the earliest
  functional flop at the fast corner and 23 ps at the slow corner
  (`signoff15b`); the flow chooses their leaves by the placement's estimate.
- **Insertion delay margin.** The mean `clk` arrival stands -27 ps from
  release 1.1 at the fast corner with the hand-off SPEF, 23 ps inside the
  50 ps; the first release build stood outside it (+0.178 ns slow), and the
  root delay chain is set by hand for each tree (runs/release_1_5.rst).
- **Frozen start.** Release 1.3's floorplan names its scan tie cell and
  the cell's net alike (`scan_tie_low`), and the sign-off command, which
  reads the start as a netlist, stops on it. `make frozen-start` renames
  that net in its copy of the DEF and fails if the rename did not happen;
  none of the four kept items reads it.
- **Floorplan check on a final database.** The scan item finds only four
  or five of the eight chains from `scan_in` on a final database, where
  port buffers stand before some chains; it passes on the placed design
  that CI gives it.
- **Sign-off time.** The kit's latch-up rules take most of the DRC check;
  the check took 2 h 58 min and `make signoff` 3 h 21 min in `signoff15b`.
- **SRAM power.** The power check's SRAM figure is an estimate of its own
  kind; the states that occur give about 3 mW more over the seven macros
  (runs/power_recovery.rst).
- **Testbench race.** Release 1.2's testbench asserted `ring_rst_n` in the
  ring shift task's abort at the falling edge at which `ring_out` is
  sampled. From release 1.3 it asserts and releases it a quarter
  `ring_clk` period from either edge; at 26 of 1,608 other phases of
  `ring_clk` a `ring_reset` run ends one period earlier with the same
  result (runs/ring_reset_race.rst).
- **Status counter read interval.** At the tracker's shortest mains
  period, 4 pairs, a lane that the engine holds can count 256 skips
  between two snapshots of the fastest read-out. From 5 pairs on every
  counter can be read in time (doc/plan.rst, Status counters).
- **Extraction rules.** The kit's magic-derived RC rules give about 2.4
  times the capacitance of the pattern rules that the flow and the
  sign-off command use, and the block misses setup with them at the slow
  corner by 0.816 ns (`make rc-rules`, own check `rc_rules`, floor
  -1.252 ns). The kit's reference flow configuration extracts with the
  pattern rules, and "SG13G2 Process Specification" (section 2.17,
  Parasitic Capacitances) cannot tell the sets apart. Which rules match
  the silicon must be settled with the foundry's data (doc/integration.rst,
  Hand-off views).
- **Scan.** The capture mode is timed as a stuck-at capture at 25 MHz;
  no at-speed capture is timed, since the block has no on-chip clock
  controller. The own check `capture` simulates capture against the
  netlist before scan insertion, 64 patterns for each clock at the shift
  rate with the resets held, and masks the 256 SRAM read register bits,
  so the SRAM boundary is not observed in capture (runs/capture_sim.rst).
  There is no stuck-at coverage figure, since no tool for test pattern
  generation or fault simulation is installed. The chains are new in
  release 1.5, so the chip's patterns must be generated again.
- **Skew figure.** It is the spread of the mean early and late arrival
  over every register and SRAM clock pin, not the skew of each path.
- **Hand-off.** One extraction, scaled for the corners, serves both SPEF
  files. The timing views model the functional mode only; the SDC covers
  `func`, `shift` and `capture`.

Release 1.4's listed weaknesses that release 1.5 removes: the host rule at
the claim (the step tag), the long wires and `_1` drivers of the ECO (no
ECO), the port buffers bound to the core's rectangle (now in the L's rows,
and the floorplan check fails on one outside the L), `spare_5_flop` as the
latest `clk` sink (every spare flop now within the functional arrivals,
and the skew check fails otherwise), and `make handoff-1.3` (releases 1.3
and 1.4 are rebuilt from their commits). The broadcast slack is measured
again: +6.505 ns in `signoff15b`, against +5.226 ns in release 1.4.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, bench, mutants and coverage, synthesis and placement with their checks, floorplan check, equivalence, early sign-off |
| `make place` / `make final` | flow through global placement / to GDS |
| `make signoff` | from a clean checkout: the block to GDS, its hand-off views, the release 1.3 floorplan, the sign-off run with its frozen check against that floorplan, the project's own checks and the clock gating report (`SIGNOFF_FLAGS=--record` records the run's figures) |
| `make handoff` | views of the routed block: GDS with the L boundary, L-shaped LEF, Liberty and SPEF at both corners, netlists with and without supplies, SDC of the three modes, documents and model in build/handoff, then the hand-off check |
| `make frozen-start` | release 1.3 from its commit 2364976 through its floorplan stage in build/release-1.3, and its floorplan DEF, which the frozen check holds the ports, pins, pin order and outline to |
| `make skew`, `make equiv`, `make rc-rules` | clock skew and mean insertion delay on the routed block, equivalence of the placed netlist, slack and skew with the kit's magic-derived extraction rules |
| `make power-breakdown`, `make sram-states` | the sign-off run's power by unit, kind, clock gate, register and SRAM state; the SRAM control states counted on the workload |
| `make capture-paths`, `make hold-probe` | the capture mode's paths by group at both corners; the worst fast hold path as built, without the spare flops and without the root delay chain |
| `make gating-report`, `make power-corners`, `make layout-picture` | registers behind clock gates by unit, workload power at the slow and fast corners, doc/layout.png |

The sign-off command `signoff` is a tool the project needs; only SIGNOFF
PASS is signed off. The synthesis, layout, simulation and equivalence tools
and their versions are listed in tools/README.rst. `build/` is best made a
link to a cache folder before the first run.

## Documents

doc/plan.rst (specification, floorplan, clocking, RTL freeze),
doc/interface.rst (ports, registers, requests that meet),
doc/integration.rst (hand-off views, outline, power feed, clocks, spare
cells and port budgets for chip integration), doc/release.rst (releases 1.5,
1.4, 1.3, 1.2, 1.1 and 1.0), doc/design_review.rst, runs/ (every run that
decided something, with its record).
