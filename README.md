# noise_mitigation

The receive impulse-noise canceller and per-tone noise whitener of an
AV2-band powerline modem, hardened flat in IHP SG13G2 at 100 MHz: four
mains-synchronous template lanes with a shared decision-directed update
engine, ping-pong capture buffers, and a whitener that scales each FFT tone
by the inverse root of its averaged noise power. About 30,200 placed cells
and seven SRAMs inside an L-shaped outline of 2,076 x 1,383 um.

![layout](doc/layout.png)

## Release 1.3

Release 1.3 times and simulates the scan capture state, puts every spare
flop on a free-running branch of the clock tree, and fixes the
testbench's ring reset race, with nothing changed at the ports in the
functional mode. The capture mode (`constraints/capture.sdc`) holds
`scan_mode` high, runs both clocks at 40 ns with 16 ns port budgets, and
times `scan_en` from its port to every scan multiplexer and clock gate
test enable, the resets through the synchronizer bypass, `mains_zc` into
its synchronizer and the crossings under their functional bound
(runs/capture_mode.rst). The own check `capture` loads random states,
pulses one clock and compares every unloaded bit with the netlist before
scan insertion (runs/capture_sim.rst). After detailed routing the flow
now repairs setup with the kit's magic-derived rules, which the new
placement had taken to -1.464 ns (runs/magic_rules_repair.rst). The
hand-off SDC covers `func`, `shift` and `capture`.

Its figures come from the whole sign-off run `signoff13` of `make
signoff`, made from a clean checkout of commit 06333c1 with an empty home
folder and recorded with `--record` (runs/release_1_3.rst). It ended
**SIGNOFF PASS**, 30 checks passed (faults 18 of 18), with 8 of 8 own
checks and the hand-off check passing. Release 1.3 is signed off at
06333c1; later commits add documents and records only.

Earlier releases are rebuilt from their own commits, where `make signoff`
builds and judges them as they were released:

| release | commit | rebuild |
|---|---|---|
| 1.0 | 2e063e4 | `git checkout 2e063e4 && make signoff` |
| 1.1 | 44a2d35 (layout of 4fa6b6c) | `git checkout 44a2d35 && make signoff` (release 1.0 and the ECO, both configurations) |
| 1.2 | b79e6ff (layout of 1532d8e, run `signoff12b`) | `git checkout b79e6ff && make signoff` |

The lock check (`signoff lock`, also the first check of every run) holds
the current release to the locked limits and testbench; an older commit
carries the locked files of its own time.

## Targets and results

Figures of run `signoff13` and of the project's own checks in it, with
release 1.2's from `signoff12`.

| target | limit | release 1.2 | release 1.3 | status |
|---|---|---|---|---|
| power, workload, typical corner | 18.2 mW (goal) | 18.01 mW | 18.13 mW | met |
| main clock, slow corner, OCV | 10 ns; setup slack >= 0.5 ns (goal) | +1.315 ns | +1.176 ns | met |
| hold, every corner and mode | >= 0 | +0.059 ns (fast) | +0.081 ns (fast) | met |
| shift mode at 25 MHz | 40 ns | +3.178 ns, hold +0.059 ns | +3.181 ns, hold +0.081 ns | met |
| capture mode at 25 MHz, setup slow / typical / fast | 40 ns, >= 0 | not timed | +8.904, +9.327, +9.576 ns | met |
| capture mode, hold slow / typical / fast | >= 0 | not timed | +0.308, +0.165, +0.081 ns | met |
| capture mode, removal, fast | >= 0 | not timed | +0.167 ns | met |
| capture simulation (own check), each clock | 64 patterns, no mismatch | not run | 64 patterns, 176,512 bits compared, 16,384 masked | met |
| stall enable and broadcast setup, slow (own check) | >= 0 | +2.338, +6.311 ns; gate enables +7.175 ns | +2.188, +6.317 ns; gate enables +7.076 ns | met |
| main-domain skew (own check) | 0.6 ns | 0.238 ns slow, 0.098 ns fast | 0.263 ns slow, 0.105 ns fast | met |
| mean insertion delay at `clk` against release 1.1 (own check) | within 50 ps, slow and fast | -4, -14 ps (+6, -20 ps hand-off SPEF) | +13, +2 ps (+5, +3 ps hand-off SPEF) | met |
| spare flops' arrival against the mean `clk` arrival (own check) | free-running | 10 of 14 behind a clock gate | all free-running; -0.012 to +0.139 ns slow, -0.006 to +0.051 ns fast | met |
| slow-corner setup with the kit's magic-derived RC rules (own check) | >= -1.252 ns | -1.025 ns | -0.884 ns | met |
| clock slew at typical | 150 ps | 138 ps | 94 ps | met |
| sample latency, tone latency, symbol | 4, 6, 4,096 cycles | 4, 6, 4,096 | 4, 6, 4,096 | met |
| static IR drop per rail, at the chip's feed points | 2% | 0.030% | 0.027% | met |
| die area (frozen outline) | 2,872,100 to 2,872,105 um2 | 2,872,104 um2 | 2,872,104 um2 | met |
| utilization at placement (own check) | 52% of the L | 51.8% | 51.8% | met |
| DRC (with the kit's extra rules), LVS, antenna, routing | clean | clean | clean | met |
| line and branch coverage | 90% | 99.4%, 97.4% | 99.4%, 97.4% | met |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 26, 18 | 26, 18 | met |
| scan shift through every chain (own check) | every bit | pass | pass, 8 chains of 372 to 408 flops | met |
| hand-off views against the routed block | 20 ps | pass | pass (hand-off check, three SDC modes) | met |

Power is 14.71 mW at the slow corner and 22.76 mW at the fast corner
(`make power-corners`, on a build with `signoff13`'s figures). The SRAM share of every power figure, in every
release, is the power check's, which weights each SRAM clock-pin state by
independent pin duties, and is an estimate: from the states that occur on
the workload the seven macros draw about 8.44 mW where the check gives
5.41 mW (runs/power_recovery.rst). The block has 30,216 placed cells
(437,827 um2), 195 of them spare cells and the spare flops' leaf buffers, and seven SRAMs on a die of
2,076.00 x 1,383.48 um, L core area 2,238,708 um2. The sign-off command's
core area and utilization are taken over the core's bounding rectangle,
notch included; the utilization of the L comes from the project's own
check.

## Open items and known weaknesses

None of these is a check of the sign-off command, and each is described
where its figure is given.

- **Capture buffer and engine gates.** They saved a further 1.58 mW on a
  trial layout but took the mutant count to 25 of 30 (bar 26) with two
  survivors that no output shows while the testbench was locked, so they
  are in neither release 1.2 nor 1.3 (runs/power_recovery.rst).
- **SRAM power.** The power check's SRAM figure is an estimate of its own
  kind; the states that occur give about 3 mW more over the seven macros
  (runs/power_recovery.rst).
- **Spare flops.** Each spare flop is a sink of a free-running `clk`
  leaf, 13 of them behind a leaf buffer of their own, which adds a stage:
  they arrive up to 0.139 ns after the mean at the slow corner, and the
  flop of group 5 is the latest `clk` sink of the block, inside the skew
  limit. A use inside a gated or stalled unit needs a hold multiplexer
  from its group (doc/integration.rst, Spare cells).
- **Testbench race.** Release 1.2's testbench asserted `ring_rst_n` in the
  ring shift task's abort at the falling edge at which `ring_out` is
  sampled. Release 1.3's asserts and releases it a quarter `ring_clk`
  period from either edge, and every run's log equals the release 1.2
  testbench's at the design's clock phases; at 26 of 1,608 other phases of
  `ring_clk` a `ring_reset` run ends one period earlier with the same
  result (runs/ring_reset_race.rst).
- **Status counter read interval.** At the tracker's shortest mains
  period, 4 pairs, a lane that the engine holds can count 256 skips
  between two snapshots of the fastest read-out. From 5 pairs on every
  counter can be read in time (doc/plan.rst, Status counters).
- **Extraction rules.** The kit's magic-derived RC rules give about 2.4
  times the capacitance of the pattern rules that the flow and
  the sign-off command use. The flow repairs setup with them after
  detailed routing down to -1.0 ns, and the block misses setup with them
  at the slow corner by 0.884 ns (`make rc-rules`, own check `rc_rules`,
  runs/magic_rules_repair.rst). The kit's reference flow configuration
  extracts with the pattern rules, and "SG13G2 Process Specification"
  (section 2.17, Parasitic Capacitances) cannot tell the sets apart. Which
  rules match the silicon must be settled with the foundry's data
  (doc/integration.rst, Hand-off views).
- **Mutants.** Four survivors change no output; the sign-off command's
  proof limit does not follow `patience` (runs/mutant_patience.rst).
- **Scan.** The capture mode is timed as a stuck-at capture at 25 MHz;
  no at-speed capture is timed, since the block has no on-chip clock
  controller. The own check `capture` simulates capture against the
  netlist before scan insertion, 64 patterns for each clock at the shift
  rate with the resets held, and masks the 256 SRAM read register bits,
  so the SRAM boundary is not observed in capture (runs/capture_sim.rst).
  There is no stuck-at coverage figure, since no tool for test pattern
  generation or fault simulation is installed.
- **Skew figure.** It is the spread of the mean early and late arrival
  over every register and SRAM clock pin, not the skew of each path.
- **Hand-off.** One extraction, scaled for the corners, serves both SPEF
  files. The timing views model the functional mode only; the SDC covers
  `func`, `shift` and `capture`.
- **Placement keep-out.** The port buffers are kept inside the core's
  rectangle, not the L (flow/port_buffers.tcl); none has stood in the
  notch so far, and the floorplan check in CI fails on one that does.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, bench, mutants and coverage, synthesis and placement with their checks, floorplan check, equivalence, early sign-off |
| `make place` / `make final` | flow through global placement / to GDS |
| `make signoff` | from a clean checkout to GDS, the hand-off views, the whole sign-off run, the project's own checks and the clock gating report (`SIGNOFF_FLAGS=--record` records its figures) |
| `make handoff` | GDS with the L boundary, L-shaped LEF, Liberty and SPEF at both corners, netlists with and without supplies, SDC of the three modes, documents and model in build/handoff, then the hand-off check |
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
cells and port budgets for chip integration), doc/release.rst (releases
1.3, 1.2, 1.1 and 1.0),
doc/design_review.rst, runs/ (every run that decided something, with its
record).
