# noise_mitigation

The receive impulse-noise canceller and per-tone noise whitener of an
AV2-band powerline modem, hardened flat in IHP SG13G2 at 100 MHz: four
mains-synchronous template lanes with a shared decision-directed update
engine, ping-pong capture buffers, and a whitener that scales each FFT tone
by the inverse root of its averaged noise power. About 30,200 placed cells
and seven SRAMs inside an L-shaped outline of 2,076 x 1,383 um.

![layout](doc/layout.png)

## Release 1.2

Release 1.2 lowers the power on the sustained workload from release
1.1's 20.24 mW to 18.01 mW at the typical corner, with nothing changed at
the ports: clock gates on the configuration ring and image in `ring_clk`,
on the tracker's settings and period and on the whitener's fill registers,
a clock tree built for power whose mean insertion delay at `clk` is held
within 50 ps of release 1.1, 14 groups of spare cells for metal-only
changes, and buffers on long wires before global routing
(doc/release.rst, runs/power_recovery.rst). The main line now carries the
release 1.1 change (wrapping status counters) in `rtl/`, `model/` and
`tb/`, and `tb/noise_mitigation_tb.sv` is the release 1.1 testbench,
to which the main line adds only the placement of the ring reset clear of
the `ring_clk` edges.

Its figures come from the whole sign-off run `signoff12` of `make
signoff`, made from a clean checkout of commit 1532d8e with an empty home
folder and recorded with `--record` (runs/release_1_2.rst). Every check
passed in it but `faults`, where the project's own fault for the
magic-rule check failed its clean run because its command named a file
that only the fault writes. Commit b79e6ff mends that command. The same
`make signoff` from a clean checkout of b79e6ff with an empty home folder
(run `signoff12b`) rebuilt the same layout, with every recorded figure
equal, and ended **SIGNOFF PASS**, 30 checks passed (faults 17 of 17), with
7 of 7 own checks and the hand-off check passing. Release 1.2 is signed
off at b79e6ff.

Earlier releases are rebuilt from their own commits, where `make signoff`
builds and judges them as they were released:

| release | commit | rebuild |
|---|---|---|
| 1.0 | 2e063e4 | `git checkout 2e063e4 && make signoff` |
| 1.1 | 44a2d35 (layout of 4fa6b6c) | `git checkout 44a2d35 && make signoff` (release 1.0 and the ECO, both configurations) |

The lock check (`signoff lock`, also the first check of every run) holds
the current release to the locked limits and testbench; an older commit
carries the locked files of its own time.

## Targets and results

Figures of run `signoff12` and of the project's own checks in it.

| target | limit | release 1.1 | release 1.2 | status |
|---|---|---|---|---|
| power, workload, typical corner | 18.2 mW (release 1.2 goal) | 20.24 mW | 18.01 mW | met |
| main clock, slow corner, OCV | 10 ns; setup slack >= 0.5 ns (goal) | +1.492 ns | +1.315 ns | met |
| hold, every corner | >= 0 | +0.082 ns (fast) | +0.059 ns (fast) | met |
| shift mode at 25 MHz | 40 ns | +3.129 ns, hold +0.082 ns | +3.179 ns, hold +0.059 ns | met |
| stall enable and broadcast setup, slow (own check) | >= 0 | +2.572, +6.450 ns | +2.338, +6.311 ns; gate enables +7.175 ns | met |
| main-domain skew (own check) | 0.6 ns | 0.146 ns slow, 0.051 ns fast | 0.238 ns slow, 0.098 ns fast | met |
| mean insertion delay at `clk` against release 1.1 (own check) | within 50 ps, slow and fast | 2.293, 0.986 ns | -4 ps, -14 ps (+6, -20 ps with the hand-off SPEF) | met |
| slow-corner setup with the kit's magic-derived RC rules (own check) | >= -1.252 ns | -1.252 ns | -1.025 ns | met |
| clock slew at typical | 150 ps | 65 ps | 138 ps | met |
| sample latency, tone latency, symbol | 4, 6, 4,096 cycles | 4, 6, 4,096 | 4, 6, 4,096 | met |
| static IR drop per rail, at the chip's feed points | 2% | 0.042% | 0.030% | met |
| die area (frozen outline) | 2,872,100 to 2,872,105 um2 | 2,872,104 um2 | 2,872,104 um2 | met |
| utilization at placement (own check) | 52% of the L | 51.8% | 51.8% | met |
| DRC (with the kit's extra rules), LVS, antenna, routing | clean | clean | clean | met |
| line and branch coverage | 90% | 99.4%, 97.7% | 99.4%, 97.4% | met |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 26, 18 | 26, 18 | met |
| hand-off views against the routed block | 20 ps | pass | pass (hand-off check) | met |

Power is 14.61 mW at the slow corner and 22.62 mW at the fast corner
(`make power-corners`). The SRAM share of every power figure, in every
release, is the power check's, which weights each SRAM clock-pin state by
independent pin duties, and is an estimate: from the states that occur on
the workload the seven macros draw about 8.44 mW where the check gives
5.41 mW (runs/power_recovery.rst). The block has 30,181 placed cells
(438,497 um2), 182 of them spare cells, and seven SRAMs on a die of
2,076.00 x 1,383.48 um, L core area 2,238,708 um2. The sign-off command's
core area and utilization are taken over the core's bounding rectangle,
notch included; the utilization of the L comes from the project's own
check.

## Open items and known weaknesses

None of these is a check of the sign-off command, and each is described
where its figure is given.

- **Recorded runs.** `signoff12` (1532d8e) ended SIGNOFF FAIL on the
  project's own magic-rule fault, whose command could not run without the
  fault; `signoff12b` at b79e6ff, with that command mended, ended SIGNOFF
  PASS on the same layout (runs/release_1_2.rst).
- **Capture buffer and engine gates.** They saved a further 1.58 mW on a
  trial layout but took the mutant count to 25 of 30 (bar 26) with two
  survivors that no output shows, and the testbench is locked, so they are
  not in release 1.2 (runs/power_recovery.rst).
- **SRAM power.** The power check's SRAM figure is an estimate of its own
  kind; the states that occur give about 3 mW more over the seven macros
  (runs/power_recovery.rst).
- **Spare flops.** Few free-running `clk` leaves have room under the
  fanout limit of 8, so most spare flops hang on gated leaves, with stubs
  up to 335 um, and they set the worst clock slew, 138 ps of 150
  (doc/integration.rst, Spare cells).
- **Testbench race.** In release 1.2 the ring shift task's abort asserts
  `ring_rst_n` at the falling edge at which `ring_out` is sampled, so the
  simulator's event order decides that sample in both `ring_reset` runs.
  The main line asserts and releases the ring reset a quarter period after
  a falling edge, and every run's output and figures are unchanged
  (doc/plan.rst, Verification, and runs/ring_reset_race.rst).
- **Status counter read interval.** At the tracker's shortest mains
  period, 4 pairs, a lane that the engine holds can count 256 skips
  between two snapshots of the fastest read-out. From 5 pairs on every
  counter can be read in time (doc/plan.rst, Status counters).
- **Extraction rules.** The kit's magic-derived RC rules give about 2.4
  times the capacitance of the pattern rules that the flow and the sign-off
  command use; with them the block misses setup at the slow corner by
  1.025 ns (`make rc-rules`, own check `rc_rules`). The kit's reference
  flow configuration extracts with the pattern rules, and "SG13G2 Process
  Specification" (section 2.17, Parasitic Capacitances) cannot tell the
  sets apart. Which rules match the silicon must be settled with the
  foundry's data (doc/integration.rst, Hand-off views).
- **Mutants.** Four survivors change no output; the sign-off command's
  proof limit does not follow `patience` (runs/mutant_patience.rst).
- **Scan.** Capture mode is not timed. The own check `capture`
  simulates capture at the shift rate against the netlist before scan
  insertion, 64 patterns for each clock, with the 256 SRAM read register
  bits masked; on the release 1.2 netlist it passes with no mismatch
  (runs/capture_sim.rst). There is no stuck-at coverage figure, since no
  tool for test pattern generation or fault simulation is installed.
- **Skew figure.** It is the spread of the mean early and late arrival
  over every register and SRAM clock pin, not the skew of each path.
- **Hand-off.** One extraction, scaled for the corners, serves both SPEF
  files. The timing views model the functional mode only.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, bench, mutants and coverage, synthesis and placement with their checks, floorplan check, equivalence, early sign-off |
| `make place` / `make final` | flow through global placement / to GDS |
| `make signoff` | from a clean checkout to GDS, the hand-off views, the whole sign-off run, the project's own checks and the clock gating report (`SIGNOFF_FLAGS=--record` records its figures) |
| `make handoff` | GDS with the L boundary, L-shaped LEF, Liberty and SPEF at both corners, netlists with and without supplies, SDC of both modes, documents and model in build/handoff, then the hand-off check |
| `make skew`, `make equiv`, `make rc-rules` | clock skew and mean insertion delay on the routed block, equivalence of the placed netlist, slack and skew with the kit's magic-derived extraction rules |
| `make power-breakdown`, `make sram-states` | the sign-off run's power by unit, kind, clock gate, register and SRAM state; the SRAM control states counted on the workload |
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
1.2, 1.1 and 1.0),
doc/design_review.rst, runs/ (every run that decided something, with its
record).
