# Selenga-VBER

Selenga-VBER is the verified-BER sector error-margin estimator of the drive test SoC. It captures a
sector of equalized read-back samples into ten SRAMs and replays it through four detector lanes at
once. Each lane adds noise of its own step, detects the bits with an 8-state soft-output Viterbi
detector, and counts 10-bit symbol errors per codeword against the written PRBS-31 pattern into a
histogram of noise step by error count. A tail extrapolator in a log format with L-Mul products
fits log2 of the failure probability against the noise step. The block is a flat hard macro on
ASAP7 with a 1.35 GHz core clock, a 400 MHz AHB-Lite register port, a 64-bit sample stream in and
a 64-bit tally stream out.

![Routed layout](runs/vber_routed.png)

The routed layout of r20: the ten sample SRAMs along the south edge in facing pairs, the four
lanes with their histogram SRAMs across the north band, the registers and extrapolator at the
east end. The power grid on M8 and M9 is not drawn.

## Targets and results

Figures are from the whole sign-off run r20 (`make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit 231fcbb, record in `runs/signoff_final.rst`), whose layout is the one in the
picture, unless another source is named. The SRAMs have only a typical timing view, so every
figure on a path through an SRAM, the power and the drop are estimates.

| Target | Limit | Result | Source | Met |
|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV | 740.7 ps | setup slack +17.8 ps at SS, hold +7.4 ps at FF, both modes, every corner | sign-off slack | yes |
| fab_clk | 2.5 ns | met in the same check | sign-off slack | yes |
| scan shift | 10 ns | met in the shift mode | sign-off slack | yes |
| setup / hold uncertainty | 22 and 60 / 8 ps | in the SDC | sign-off sdc | yes |
| port budgets | 40%, 45%, 50% | in the SDC against the mean clock arrival, port registers within 17 ps of it | sign-off sdc, clocks | yes |
| core_clk insertion at SS | 380 ps | 355.6 ps (latest sink) | own clock report | yes |
| core_clk skew | 60 ps | 47.8 ps, and the sign-off clocks check passes | own clock report, sign-off clocks | yes |
| SLVT share | 28% of cells | 12.05% | own SLVT count | yes |
| outline | 2:1, 62% start, die at most 41,710 um2 | die 287.66 x 144.99 um (41,708 um2, aspect 1.98), 62.0% at the floorplan, 65.7% routed | sign-off goals, floorplan check | yes |
| pins | clock SW, samples W, results and AHB N | as planned | floorplan check, own LEF check | yes |
| routing layers | signals M1 to M7, power M8 and M9 | as planned | floorplan check, sign-off routing | yes |
| static IR drop | 3% per rail | 2.15% on VDD, 2.06% on VSS (estimate) | sign-off ir | yes |
| DRC | no class beyond a stock block's | clean in the deck's sample, and no V1 spacing marker over the whole die | sign-off drc, full-die V1 run on t7 | yes |
| LVS, routing | clean | clean, router violations 0 | sign-off lvs, routing | yes |
| full scan | chains of at most 1,500 | 16 chains, the longest 831 flops, shift simulated through all | own scan shift | yes |
| clock gating | throughout | 1,771 clock gates, 14 of them for the SRAMs | final area report | yes |
| pass length | 41,032 cycles | 41,010 | bench workload | yes |
| replay turnaround | 72 cycles | 53 | bench workload | yes |
| backpressure | histograms equal the unstalled run | equal bit for bit, with the beat stream, on RTL and both netlists | bench and gate simulation, backpressure runs | yes |
| stall and broadcast paths | reported apart | worst stall +71.3 ps, root to lane +230.8 ps, farthest lane 101 um | own path report (`runs/reports/path_report_r20.txt`) | yes |
| size | about 80,000 placed cells and 14 SRAMs | 75,635 placed cells (59,706 synthesized) with 4 lanes and the 14 SRAMs; planned size corrected at freeze to about 72,000 for 4 lanes (`runs/rtl_freeze.rst`) | sign-off placement, size | yes, within 6% of the estimate |
| power (workload, TT) | none | 90.4 mW (estimate) | sign-off power | |
| gate simulation, equivalence | all runs, proof | 24 of 24 runs on both netlists, equivalence and RTL checks pass | sign-off gatesim, equiv, rtl | yes |
| coverage, mutants | 90%, 85% and 70% | 98.4% lines, 98.5% branches, 27 of 30 mutants (26 of 30 at the release, which counts the main bench alone), 18 of 20 in control | sign-off coverage, mutants | yes |
| hand-off views | checked as an integrator would | LEF pins, supply pins and obstructions as planned; the Liberty in a test top within 21.4 ps (pessimistic) and 2.0 ps (optimistic) of the flat block's port slacks | own view checks, sign-off rebuilt | yes |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, with all 7 own checks passing in the same run | `make signoff` | yes |

## Backpressure

The bench runs `backpressure` with seeds 1 and 2 drive res_ready high in a random share of cycles
that the seed draws between 25% and 74%, with stalls in the pass turnarounds too, and compare the
histograms, the beat stream and the status registers with an unstalled run of the same case, bit
for bit. They pass on the RTL in the sign-off bench check, and on the synthesized and the final
netlists in its gate simulation, each from four start states (r20).

## Status

Release 1.0 is **signed off**: r20 gave SIGNOFF PASS with every own check passing, and
`signoff run signoff/vber.toml --release` then passed on the same build at commit 8eec1bd. No
check of the sign-off command is open. `signoff/pending` holds only two rows of the CI layout
gate, which judges the routed database before the ECO round: it misses setup at SS by 41.1 ps
and hold at FF by 2.8 ps there, and the ECO round mends both (final layout +17.8 and +7.4 ps). The RTL is frozen (`runs/rtl_freeze.rst`). The specification
(`doc/plan.rst`), the interface (`doc/interface.rst`), the integration notes and the design
review table (`doc/design_review.rst`, with the power grid review) are written, and every review
finding has its test or run.

Known weaknesses, each listed in its record:

- Five mutants change nothing that reaches a port and survive (`runs/bench_survivors.rst`).
- The deck judges 87 of the die's 435 windows. The V1 spacing rules were run over the whole die
  of the same layout once, outside the sign-off command.
- The SRAM power and timing views are estimates, so the drop, the power and SRAM path slacks are
  estimates.
- The clock trunk takes double spacing at the least width, not the double width first planned,
  which the M6 and M7 width table does not allow (`runs/grid_trials.rst`).

## Release 1.0

Release 1.0 is commit 8eec1bd (layout of commit 231fcbb, unchanged since). Every figure above is
from its whole run r20 and the release run (`runs/signoff_final.rst`). Signed off: every check of
the sign-off command, in both modes at every corner, and the project's own checks. Not signed
off: anything that rests on the SRAMs' real views, which the kit does not have. To rebuild every
view from a clean checkout, run `make views` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
and SDC under `build/views/`) or `make signoff`, which also proves the LEF and Liberty in `views/`
equal to the fresh build.

## Building

The flow runs from a clean checkout with the installed tools. `make ci` is the test command: it
runs the model's unit tests, the extrapolator unit testbench, the sign-off groups that need no
layout (lock, design, bench, coverage, mutants), the flow at full size through detailed routing,
the floorplan check, the early sign-off in both modes, the layout gate and the equivalence proof.
`.ci/run` installs what it needs and calls it. On a clean clone of the release commit CI took
9.9 minutes: model tests 5 s, extrapolator testbench and its bad case under 1 s, sign-off groups
without layout 200 s, flow through detailed routing 157 s, floorplan check and early sign-off
123 s, layout gate 94 s, equivalence 13 s.

| Target | Result |
|---|---|
| `make` | synthesis, floorplan, power grid, scan insertion and placement, then the floorplan check |
| `make route`, `make eco`, `make gds`, `make views` | clock tree, routing, the ECO round, GDS, and the hand-off views under `build/views/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make signoff` | every stage rebuilt from a clean start, the sign-off command, then the project's own checks |
| `make own-checks` | scan shift through every chain, the four-state reset check, SLVT share, clock insertion and skew, stall and broadcast path report |
| `make equiv` | equivalence of the last netlist with the RTL |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis,
layout, simulation and equivalence tools listed with their versions in `tools/README.rst`, plus
OpenROAD, Verilator, KLayout and Python 3 with NumPy. Only `SIGNOFF PASS` from `make signoff`
signs the block off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, top `vber` |
| `tb/` | the self-checking top-level testbench and its memory models |
| `model/` | the bit-exact reference model, its unit tests and the case generators |
| `tests/` | test cases written by the project (`tests/cases/`) and the extrapolator unit testbench |
| `constraints/` | the SDC of the func and shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts |
| `scripts/` | the project's own checks and the CI gates |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | the specification (`plan.rst`), the interface, integration notes and the design review |
| `runs/` | the table of runs, the run records and the layout pictures |
