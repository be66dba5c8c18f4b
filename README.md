# noise_mitigation

The receive impulse-noise canceller and per-tone noise whitener of an
AV2-band powerline modem, hardened flat in IHP SG13G2 at 100 MHz: four
mains-synchronous template lanes with a shared decision-directed update
engine, ping-pong capture buffers, and a whitener that scales each FFT tone
by the inverse root of its averaged noise power. About 29,900 placed cells
and seven SRAMs inside an L-shaped outline of 2,076 x 1,383 um.

![layout](doc/layout.png)

## Release 1.1

Release 1.1 makes the status counters `skipped`, `missed` and `framing`
wrap from 255 to 0, as an ECO on the routed release 1.0 database: 18
tied inputs and nine new XOR cells in the place of fillers, with no other
cell added, moved or removed (doc/release.rst, runs/eco_counters_wrap.rst).
Its figures come from the whole sign-off run `signoff11` of
`make signoff`, made from a clean checkout of commit 4fa6b6c with an
empty home folder and recorded with `--record` (runs/release_1_1.rst).
Both sign-off configurations ended **SIGNOFF PASS** in it: `noise_mitigation-eco` on the ECO database and `noise_mitigation` on the rebuilt release 1.0 database, 31 checks passed each, and the release run `release2` (`--release`) on the ECO database ended SIGNOFF PASS with its record check. No item is pending (the project has no signoff/pending),
and every own check and the hand-off check passed.

Release 1.0 (tag `v1.0`) is still built from its unchanged RTL and
scripts: `make final` gives its database and `make handoff-1.0` its views,
and `signoff/noise_mitigation.toml` signs it off. The release 1.1 RTL,
model and testbench are the patches in `eco/`, which `make eco-sources`
applies to copies in `build/eco/src`.

## Targets and results

Figures of the ECO database in run `signoff11` and of the project's own
checks on it in that run.

| target | limit | measured | status |
|---|---|---|---|
| main clock, slow corner, OCV | 10 ns | setup slack +1.492 ns | met |
| hold, every corner | >= 0 | +0.082 ns (fast) | met |
| shift mode at 25 MHz | 40 ns | setup +3.129 ns, hold +0.082 ns | met |
| stall enable and broadcast setup, slow | >= 0 | +2.572 ns, +6.450 ns (own check) | met |
| main-domain skew | 0.6 ns | 0.146 ns slow, 0.051 ns fast; 0.141, 0.057 ns with the hand-off SPEF (own check) | met |
| sample latency | <= 4 | 4 | met |
| tone latency | <= 6 | 6 | met |
| symbol of 4,096 tones | 4,096 cycles | 4,096 | met |
| static IR drop per rail, at the chip's feed points | 2% | VDD 0.042%, VSS 0.031% | met |
| die area (frozen outline) | 2,872,100 to 2,872,105 um2 | 2,872,104 um2 | met |
| utilization at placement | 52% of the L | 51.8% (own check) | met |
| DRC (with the kit's extra rules), LVS, antenna, routing | clean | clean | met |
| line and branch coverage | 90% | 99.4% lines, 97.7% branches | met |
| mutants caught (all modules) | 85% | 26 of 30 (86.7%) | met |
| mutants caught (control logic) | 70% | 18 of 20 (90%) | met |
| hand-off views against the routed block | 20 ps | within 12.8 ps (hand-off check) | met |
| ECO: layout frozen against release 1.0 | ports, pins, pin order, outline, clock tree, placement, base layers | no change but the 9 new cells and 36 removed fillers listed | met |
| ECO: cells added, removed, resized, moved | at most 9, 0, 0, 0 | 9, 0, 0, 0 | met |
| ECO: nets rerouted | at most 58 | 50 | met |

Power on the testbench's sustained workload is 20.24 mW at the
typical corner, 16.39 mW at the slow corner and 25.32 mW at
the fast corner (`make power-corners` on the ECO database). The block has
29,908 placed cells (439,685 um2) and seven SRAMs on a die of 2,076.00 x 1,383.48 um, L core
area 2,238,708 um2. The sign-off command's core area and utilization are
taken over the core's bounding rectangle, notch included; the utilization
of the L comes from the project's own check.

## Open items and known weaknesses

None of these is a check of the sign-off command, and each is described
where its figure is given.

- **Status counter read interval.** At the tracker's shortest mains
  period, 4 pairs, a lane that the engine holds can count 256 skips
  between two snapshots of the fastest read-out, so the host cannot read
  `skipped` often enough there. From 5 pairs on every counter can be read
  in time (doc/plan.rst, Status counters).
- **ECO.** No counter was metal-only, since synthesis had used the
  unreachable 255 + 1 to simplify each top bit. Each counter has one new
  cell in place of four fillers, and the tie-low nets that it joined are
  those of the SRAMs' unused pins, up to 456 um away
  (runs/eco_counters_wrap.rst). The `wrap` run is the one bench run that
  the sign-off command's limit of twelve leaves, and covers every case of
  the release 1.1 review.

- **Extraction rules.** The kit's magic-derived RC rules give about 2.4
  times the capacitance of the pattern rules that the flow and the sign-off
  command use. With them the block misses setup at the slow corner by
  1.252 ns (`make rc-rules`). The hand-off SPEF carries the sign-off
  corners. The kit's own reference flow configuration extracts with the
  pattern rules by default (`RCX_RULESETS` names
  `openrcx/IHP_rcx_patterns.rules`, the file the flow uses). The area
  capacitance of Metal2 over Metal1 in "SG13G2 Process Specification"
  (section 2.17, Parasitic Capacitances), 68 aF/um2 within 54 and 82,
  cannot tell the sets apart, because neither has a wide-width entry and
  they differ mainly in sidewall coupling, which the specification does
  not give. The item stays open, and which rules match the silicon must be
  settled with the foundry's data (doc/integration.rst, Hand-off views).
- **Mutants.** The bar is met because the draw of the RTL with the
  configuration clock gate leaves out the survivor that the earlier draw
  held, not because of a new test. Four survivors change no output. The
  sign-off command's proof limit does not follow `patience`
  (runs/mutant_patience.rst).
- **Scan.** Capture mode is not timed, and the scan simulation shifts
  only.
- **Release run.** Under the release bars the sign-off command leaves out
  the kit's extra DRC rules and density. The recorded runs ran the extra
  rules. The lock check passed in `signoff11`, whose clean checkout had the
  locked copy beside it, and is not applicable in a checkout without one.
- **Skew figure.** It is the spread of the mean early and late arrival
  over every register and SRAM clock pin, not the skew of each path.
- **Hand-off.** One extraction, scaled for the corners, serves both SPEF
  files. The timing views model the functional mode only.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage of both releases, synthesis and placement with their checks, floorplan check, equivalence, early sign-off |
| `make place` / `make final` | release 1.0 flow through global placement / to GDS |
| `make eco` | release 1.1: the release 1.0 database, the patched RTL's synthesis, and the ECO with its final report and GDS |
| `make eco-sources`, `make eco-bench` | the patched RTL, model and testbench in `build/eco/src`, and their bench |
| `make signoff` | both releases from a clean checkout to GDS, both sets of hand-off views, both sign-off runs, the project's own checks on the ECO database and its clock gating report (`SIGNOFF_FLAGS=--record` records the ECO run's figures) |
| `make handoff` / `make handoff-1.0` | GDS with the L boundary, L-shaped LEF, Liberty and SPEF at both corners, netlists with and without supplies, SDC of both modes, documents and model of release 1.1 in build/handoff / of release 1.0 in build/handoff-1.0, then the hand-off check |
| `make eco-equiv`, `make eco-slack` | equivalence of the ECO netlist with the patched RTL; the counters' slack before and after the ECO |
| `make skew`, `make equiv` | clock skew on the routed block, equivalence of the placed netlist |
| `make gating-report`, `make power-corners`, `make rc-rules` | registers behind clock gates by unit, workload power at the slow and fast corners, slack and skew with the kit's magic-derived extraction rules |

The sign-off command `signoff` is a tool the project needs; only SIGNOFF
PASS is signed off. The synthesis, layout, simulation and equivalence tools
and their versions are listed in tools/README.rst. `build/` is best made a
link to a cache folder before the first run.

## Documents

doc/plan.rst (specification, floorplan, clocking, RTL freeze),
doc/interface.rst (ports, registers, requests that meet),
doc/integration.rst (hand-off views, outline, power feed, clocks and port
budgets for chip integration), doc/release.rst (releases 1.1 and 1.0),
doc/design_review.rst, runs/ (every run that decided something, with its
record).
