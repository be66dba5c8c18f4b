# noise_mitigation

The receive impulse-noise canceller and per-tone noise whitener of an
AV2-band powerline modem, hardened flat in IHP SG13G2 at 100 MHz: four
mains-synchronous template lanes with a shared decision-directed update
engine, ping-pong capture buffers, and a whitener that scales each FFT tone
by the inverse root of its averaged noise power. About 30,200 placed cells
and seven SRAMs inside an L-shaped outline of 2,076 x 1,383 um.

![layout](doc/layout.png)

Release 1.4 layout (`make layout-picture` on the ECO database of commit 4d6edc6).

## Release 1.4

Release 1.4 gives a lane's template step code 7 the hold: a held lane
keeps cancelling with its template and gain, the engine still claims and
takes its windows and counts them in `updates`, but no template word, gain
or trained flag is written. Release 1.3 gave code 7 the shift k = 8, so a
host written for it that uses 7 for k = 8 must now write 6; the noise power
step keeps 7 as k = 8 ("Noise mitigation block: interface", Template hold).
Every other code, port, format, latency, counter and reset behaviour is
release 1.3's.

It is a metal-only change on the release 1.3 layout. `rtl/`, `model/`,
`tb/`, constraints and flow stay at release 1.3, so that `make final`
rebuilds its database; the RTL, model, testbench and specification changes
are patches in `eco/` of commit 4d6edc6, which its `make eco-sources`
applies to a copy in `build/eco/src`. `eco/template_hold.tcl` then takes
32 spare gates of groups 6, 7, 11 and 12, decodes the hold in each lane from `step_active`
and gates the engine's terms of the template macro's enable and write and
of the gain and trained load ahead of the stall enable, and routes only the
68 nets that it touches (runs/template_hold_eco.rst). No
cell is added, removed, moved or resized: the sign-off command's frozen
check reads 0 changes to ports, pins, pin order, outline, clock tree,
placement and base layers, and 69 nets rerouted (the 68 and one neighbour
that the router moved). The hold cases are folded into five of the twelve
bench runs (runs/template_hold_bench.rst).

Its figures come from the whole sign-off run `signoff14` of `make signoff`,
made from a clean checkout of commit 4d6edc6 with an empty home folder and
recorded with `--record` for the ECO configuration
(`signoff/noise_mitigation-eco.toml`). `make signoff` builds release 1.3,
then the change, writes both sets of views, runs both configurations side
by side and the project's own checks on both layouts. It ended **SIGNOFF PASS** for both: the release 1.3 configuration with 31 checks passed (faults 18 of 18, record 18 of 18), and the release 1.4 configuration with 31 checks passed (frozen 7 of 7, goals 15 of 15, faults 23 of 23; record not applicable, since it recorded). The own checks passed 8 of 8 on each layout, the hand-off check passed on both sets of views, and `make eco-nets` passed (runs/template_hold_eco.rst, Release run). Release 1.4 is signed off at 4d6edc6; later commits add documents, records, runs/signoff.csv and pictures only.

## Release 1.3

Release 1.3 times and simulates the scan capture state, puts every spare
flop on a free-running branch of the clock tree, and fixes the
testbench's ring reset race (doc/release.rst). It was signed off in run
`signoff13` at 06333c1 (runs/release_1_3.rst). The main line's `rtl/`,
`model/`, `tb/`, constraints and flow are still release 1.3's: `make final`
builds its layout, `make handoff` its views, and `make signoff` judges it
with `signoff/noise_mitigation.toml`.

Releases 1.0 to 1.4 are rebuilt from their own commits, where `make signoff`
builds and judges them as they were released:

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

## Targets and results

Figures of run `signoff14` and of the project's own checks in it for
release 1.4, and of run `signoff13` for release 1.3 (release 1.2's are in
doc/release.rst). Release 1.4's own targets follow the table.

| target | limit | release 1.3 | release 1.4 | status |
|---|---|---|---|---|
| power, workload, typical corner | 18.2 mW (goal) | 18.13 mW | 18.14 mW | met |
| main clock, slow corner, OCV | 10 ns; setup slack >= 0.5 ns (goal) | +1.176 ns | +1.176 ns | met |
| hold, every corner and mode | >= 0 | +0.081 ns (fast) | +0.082 ns (fast) | met |
| shift mode at 25 MHz | 40 ns | +3.181 ns, hold +0.081 ns | +3.181 ns, hold +0.082 ns | met |
| capture mode at 25 MHz, setup slow / typical / fast | 40 ns, >= 0 | +8.904, +9.327, +9.576 ns | +8.904, +9.326, +9.576 ns | met |
| capture mode, hold slow / typical / fast | >= 0 | +0.308, +0.165, +0.081 ns | +0.308, +0.166, +0.082 ns | met |
| capture mode, removal, fast | >= 0 | +0.167 ns | +0.166 ns | met |
| capture simulation (own check), each clock | 64 patterns, no mismatch | 64 patterns, 176,512 bits compared, 16,384 masked | 64 patterns, 176,512 bits compared, 16,384 masked, against the patched netlist | met |
| stall enable and broadcast setup, slow (own check) | >= 0 | +2.188, +6.317 ns; gate enables +7.076 ns | +2.174, +5.226 ns; gate enables +7.074 ns; lane macro and gain load enables +6.968 ns | met |
| main-domain skew (own check) | 0.6 ns | 0.263 ns slow, 0.105 ns fast | 0.264 ns slow, 0.106 ns fast | met |
| mean insertion delay at `clk` against release 1.1 (own check) | within 50 ps, slow and fast | +13, +2 ps (+5, +3 ps hand-off SPEF) | +15, +3 ps (+8, +4 ps hand-off SPEF) | met |
| spare flops' arrival against the mean `clk` arrival (own check) | free-running | all free-running; -0.012 to +0.139 ns slow, -0.006 to +0.051 ns fast | all free-running; -0.008 to +0.139 ns slow, -0.005 to +0.051 ns fast | met |
| slow-corner setup with the kit's magic-derived RC rules (own check) | >= -1.252 ns | -0.884 ns | -0.925 ns | met |
| clock slew at typical | 150 ps | 94 ps | 94 ps | met |
| sample latency, tone latency, symbol | 4, 6, 4,096 cycles | 4, 6, 4,096 | 4, 6, 4,096 | met |
| static IR drop per rail, at the chip's feed points | 2% | 0.027% | 0.027% | met |
| die area (frozen outline) | 2,872,100 to 2,872,105 um2 | 2,872,104 um2 | 2,872,104 um2 | met |
| utilization at placement (own check) | 52% of the L | 51.8% | 51.8% (cells as release 1.3); 52.7% of the final database | met |
| DRC (with the kit's extra rules), LVS, antenna, routing | clean | clean | clean | met |
| line and branch coverage | 90% | 99.4%, 97.4% | 99.4%, 97.4% | met |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 26, 18 | 26, 18; hold faults 5 of 5 | met |
| scan shift through every chain (own check) | every bit | pass, 8 chains of 372 to 408 flops | pass, 8 chains of 372 to 408 flops | met |
| hand-off views against the routed block | 20 ps | pass (hand-off check, three SDC modes) | pass (hand-off check, three SDC modes) | met |

Release 1.4's goals, from the ECO configuration's frozen check against the
rebuilt release 1.3 layout in `signoff14`:

| goal | limit | release 1.4 | status |
|---|---|---|---|
| cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 | met |
| nets rerouted | 69, the change script's 68 and the one neighbour it lists | 69 | met |
| ports, pins, pin order, outline, clock tree, placement, base layers | no change | 0 changes each | met |
| power, workload, typical corner | 18.2 mW | 18.14 mW | met |
| setup slack, func, slow | >= 0.5 ns | +1.176 ns | met |
| new nets, worst setup slow / fast (`make eco-nets` at 4d6edc6) | >= 0 | +4.951, +8.000 ns | met |
| new nets, worst hold slow / fast | >= 0 | +0.444, +0.151 ns | met |
| new nets, slew and capacitance, slow | kit limits | up to 33% and 40% of the limit | met |

Release 1.3's power is 14.71 mW at the slow corner and 22.76 mW at the
fast corner (`make power-corners`, on a build with `signoff13`'s figures);
the corners were not measured again for release 1.4, whose typical figure
is 0.01 mW above release 1.3's. The SRAM share of every power figure, in every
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

- **Release 1.4 host rule.** The hold follows the step at the engine's
  claim, so a window captured while held and claimed after the step
  changed is written; the host keeps 7 until `updates` has counted every
  such window. No register could tag a buffer with its step in a
  metal-only change. The bench shows the written case (`overrun`), not a
  host that keeps the rule (runs/template_hold_bench.rst).
- **Release 1.4 hold faults at the macro.** Taking the hold out of the
  macro write alone or the enable alone changes no port; the RTL
  assertion `held_write_no_access` catches both on the RTL, while the
  netlists carry no assertion and rely on the equivalence check. The
  trained-flag fault is caught by one run only.
- **Release 1.4 wires.** The spare groups stand 200 to 750 um from the
  lanes' logic, so the change adds up to 748 um to lane 0's step
  registers and 455 um nets driven by `_1` gates (slew up to 0.83 ns, a
  third of the limit); the broadcast slack fell from +6.317 to +5.226 ns
  and the magic-derived slack from -0.884 to -0.925 ns, from new wires
  beside the clock root and one data net (runs/template_hold_eco.rst).
  Ten spare groups stay full, and a nor2 and the flip-flop in each of the
  four used ones; the nearest full group to the lanes is about 460 um away.
- **Release 1.4 utilization figure.** The ECO has no placed database, so
  the own check reads its final database (52.7%, tree and repair buffers
  included), where the floorplan check's scan item finds 5 of 8 chains
  starting at `scan_in`, since port buffers stand before three of them; the
  same holds on release 1.3's final database. The cells are release 1.3's,
  51.8% at placement.
- **Sign-off time.** The kit's latch-up rules took about 3 hours of the
  DRC check on this machine, against 70 minutes for the whole check in
  `signoff13`; `make signoff` takes 3 h 24 min (`signoff14`).
- **Capture buffer and engine gates.** They saved a further 1.58 mW on a
  trial layout but took the mutant count to 25 of 30 (bar 26) with two
  survivors that no output shows while the testbench was locked, so they
  are in neither release 1.2 nor 1.3 (runs/power_recovery.rst).
- **SRAM power.** The power check's SRAM figure is an estimate of its own
  kind; the states that occur give about 3 mW more over the seven macros
  (runs/power_recovery.rst).
- **Power margin.** Release 1.4 draws 18.14 mW against the 18.2 mW goal.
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
cells and port budgets for chip integration), doc/release.rst (releases
1.4, 1.3, 1.2, 1.1 and 1.0), doc/design_review.rst, runs/ (every run that
decided something, with its record).
