# noise_mitigation

The receive impulse-noise canceller and per-tone noise whitener of an
AV2-band powerline modem, hardened flat in IHP SG13G2 at 100 MHz: four
mains-synchronous template lanes with a shared decision-directed update
engine, ping-pong capture buffers, and a whitener that scales each FFT tone
by the inverse root of its averaged noise power. About 29,300 placed cells
and seven SRAMs inside an L-shaped outline of 2,076 x 1,383 um.

![layout](doc/layout.png)

## Targets and results

Figures from the full sign-off run on commit 771dea5 (runs/first_pass.rst),
except IR drop at the chip's feed points, from the power and IR run on the
same layout.

| target | limit | measured | status |
|---|---|---|---|
| main clock, slow corner, OCV | 10 ns | setup slack +1.387 ns | met |
| hold, every corner | >= 0 | +0.093 ns (fast) | met |
| shift mode at 25 MHz | 40 ns | setup +3.764 ns, hold +0.093 ns | met |
| main-domain skew | 0.6 ns | 0.405 ns slow, 0.165 ns fast (make skew) | met |
| sample latency | <= 4 | 4 | met |
| tone latency | <= 6 | 6 | met |
| symbol of 4,096 tones | 4,096 cycles | 4,096 | met |
| static IR drop per rail | 2% | VDD 0.055%, VSS 0.028% | met |
| utilization at placement | 52% of the L | 51.8% | met |
| DRC, LVS, antenna, routing | clean | clean | met |
| line coverage | 90% | 88% | open |
| mutants caught (all modules) | 26 of 30 | 22 of 30 | open |

The block is **not signed off**: the first full run gave SIGNOFF FAIL on
structure (scan port buffers, fixed since in flow/port_buffers.tcl and not
yet rerun), coverage, mutants and record. The open items stand in
signoff/pending. RTL freeze has not been declared.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants, synthesis and placement with their checks, floorplan check, equivalence, early sign-off |
| `make place` / `make final` | flow through global placement / to GDS |
| `make signoff` | from a clean checkout to GDS, then the sign-off run and the project's own checks |
| `make handoff` | GDS, LEF, Liberty at both corners, netlist, SPEF and SDC in build/handoff |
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
