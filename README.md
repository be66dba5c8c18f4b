# noise_mitigation

The receive impulse-noise canceller and per-tone noise whitener of an
AV2-band powerline modem, hardened flat in IHP SG13G2 at 100 MHz: four
mains-synchronous template lanes with a shared decision-directed update
engine, ping-pong capture buffers, and a whitener that scales each FFT tone
by the inverse root of its averaged noise power. About 29,400 placed cells
and seven SRAMs inside an L-shaped outline of 2,076 x 1,383 um.

![layout](doc/layout.png)

## Targets and results

Figures from the full sign-off runs of `make signoff` at commits 2fd7f8f
and c16d826 (runs/main_reset_rerun.rst, runs/clock_phase.rst), which gave the
same figures, with the RTL frozen and a layout identical in
every figure to that of the second full pass (runs/second_pass.rst), and
from the project's own checks on the same layout (runs/own_checks.rst).

| target | limit | measured | status |
|---|---|---|---|
| main clock, slow corner, OCV | 10 ns | setup slack +1.342 ns | met |
| hold, every corner | >= 0 | +0.095 ns (fast) | met |
| shift mode at 25 MHz | 40 ns | setup +3.805 ns, hold +0.095 ns | met |
| main-domain skew | 0.6 ns | 0.406 ns slow, 0.170 ns fast (own check) | met |
| sample latency | <= 4 | 4 | met |
| tone latency | <= 6 | 6 | met |
| symbol of 4,096 tones | 4,096 cycles | 4,096 | met |
| static IR drop per rail, at the chip's feed points | 2% | VDD 0.024%, VSS 0.029% | met |
| utilization at placement | 52% of the L | 51.8% (own check) | met |
| DRC (with the kit's extra rules), LVS, antenna, routing | clean | clean | met |
| line and branch coverage | 90% | 99.4% lines, 98.3% branches | met |
| mutants caught (all modules) | 85% | 25 of 30 (83.3%) | open |
| mutants caught (control logic) | pass | 18 of 20 | met |

Power on the testbench's sustained workload is 21.2 mW at the typical
corner. The block has 29,402 placed cells (432,589 um2) and seven SRAMs on
a die of 2,076.00 x 1,383.48 um, L core area 2,238,708 um2. The sign-off
command's core area (2,813,130 um2 in runs/signoff.csv) and its
utilization are taken over the core's bounding rectangle, notch included;
the utilization of the L comes from the project's own check.

The block is **not signed off**. Every check of the sign-off run passes
except the mutant score over all modules, which stands open in
signoff/pending: the five survivors change nothing at the ports, the
sign-off command's proofs of them end at its time limit on this design,
and the reason for each is given there and in runs/main_reset_rerun.rst. The RTL is
frozen at the content of commit b92cefc and the outline is frozen
(doc/plan.rst, RTL freeze and Floorplan).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage, synthesis and placement with their checks, floorplan check, equivalence, early sign-off |
| `make place` / `make final` | flow through global placement / to GDS |
| `make signoff` | from a clean checkout to GDS, then the sign-off run and the project's own checks |
| `make handoff` | GDS, L-shaped LEF, Liberty at both corners, netlists with and without supplies, SPEF and SDC in build/handoff |
| `make skew`, `make equiv` | clock skew on the routed block, equivalence of the placed netlist |

The sign-off command `signoff` is a tool the project needs; only SIGNOFF
PASS is signed off. The synthesis, layout, simulation and equivalence tools
and their versions are listed in tools/README.rst. `build/` is best made a
link to a cache folder before the first run.

## Documents

doc/plan.rst (specification, floorplan, clocking), doc/interface.rst
(ports, registers, requests that meet), doc/integration.rst (hand-off
views, outline, power feed, clocks and port budgets for chip integration),
doc/design_review.rst, runs/.
