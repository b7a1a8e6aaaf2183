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

The routed layout (runs r18 and r19): the ten sample SRAMs along the south edge in facing pairs, the four
lanes with their histogram SRAMs across the north band, the registers and extrapolator at the
east end.

## Targets and results

Figures are from the whole sign-off run r19 (`make signoff` on commit 3fe307f, record in
`runs/signoff_whole.rst`), whose layout is the one in the picture, unless another source is named.
The SRAMs have only a typical timing view, so every figure on a path through an SRAM, the power
and the drop are estimates.

| Target | Limit | Result | Source | Met |
|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV | 740.7 ps | setup slack +14.4 ps, hold +13.8 ps, both modes, every corner | sign-off slack | yes |
| fab_clk | 2.5 ns | met in the same check | sign-off slack | yes |
| scan shift | 10 ns | met in the shift mode | sign-off slack | yes |
| setup / hold uncertainty | 22 and 60 / 8 ps | in the SDC | sign-off sdc | yes |
| port budgets | 40%, 45%, 50% | in the SDC against the mean clock arrival | sign-off sdc | yes |
| core_clk insertion at SS | 380 ps | 316.8 ps (latest sink) | own clock report | yes |
| core_clk skew | 60 ps | 50.6 ps, and the sign-off clocks check passes | own clock report, sign-off clocks | yes |
| SLVT share | 28% of cells | 11.1% | own SLVT count | yes |
| outline | 2:1, 62% start | core 285.50 x 142.83 um, 62.0% at the floorplan, 65% routed | floorplan check | yes |
| pins | clock SW, samples W, results and AHB N | as planned | floorplan check | yes |
| routing layers | signals M1 to M7, power M8 and M9 | as planned | floorplan check, sign-off routing | yes |
| static IR drop | 3% per rail | 10.8% on VDD, 16.8% on VSS | sign-off ir | **no** |
| DRC | clean | 8 V1 corner spacing markers under the M9 straps | sign-off drc | **no** |
| LVS, routing | clean | clean | sign-off lvs, routing | yes |
| full scan | chains of at most 1,500 | 16 chains, the longest 831 flops, shift simulated through all | own scan shift | yes |
| clock gating | throughout | 1,771 clock gates, 14 of them for the SRAMs | final area report | yes |
| pass length | 41,032 cycles | 41,010 | bench workload | yes |
| replay turnaround | 72 cycles | 53 | bench workload | yes |
| backpressure | histograms equal the unstalled run | equal bit for bit, with the beat stream | bench backpressure runs | yes |
| stall and broadcast paths | reported apart | worst stall +91.2 ps, broadcast +431.0 ps | own path report | yes |
| size | about 80,000 placed cells | 72,357 cells with 4 lanes | sign-off placement | yes |
| power (workload, TT) | none | 88.0 mW | sign-off power | |
| gate simulation, equivalence | all runs, proof | 24 of 24 runs on both netlists, equivalence and RTL checks pass | sign-off gatesim, equiv, rtl | yes |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, 26 checks passed, ir and drc failed (both now in `signoff/pending`) | `make signoff` | **no** |

## Status

The block is **not signed off**. The RTL is frozen (`runs/rtl_freeze.rst`), and the full-size
design is placed, clocked, routed, put through an ECO round and written to GDS and the hand-off
views by `make`. The specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the
integration notes and the design review table (`doc/design_review.rst`) are written, and every
review finding has its test or run.

Closed:

- the bit-exact reference model with 53 unit tests, the extrapolator unit testbench (24 vectors),
  and the top-level testbench, whose 12 runs pass on the RTL in the sign-off command's bench check;
- coverage (98.4% of lines, 98.5% of branches) and mutants (26 of 30, and 18 of 20 in control);
- the func and shift constraints, which pass the early sign-off in both modes;
- 26 checks of the whole sign-off run r19, among them setup and hold in both modes at every
  corner, clocks, electrical, gate simulation, equivalence, crossings, routing, LVS and power;
- the project's own checks: scan shift through all 16 chains, the four-state reset check, the SLVT
  share, clock insertion and skew, and the stall and broadcast path report;
- equivalence of the routed netlist with the RTL, and the CI layout gate.

The block has one level, so flat timing across a hierarchy does not arise.

Open, each in `signoff/pending` with its figure:

- static IR drop, 10.8% on VDD and 16.8% on VSS against 3%. The rails are fed through thin M1
  rails with a via stack only every 10.8 um, and rail pieces beside the SRAMs are fed from one end;
- 8 DRC markers of the V1 corner-to-corner rule in the power grid's via stacks, a rule that the
  technology LEF used by the router and the grid generator does not carry;
- the trunk's double-width rule, which the router writes at minimum width;
- the lane input registers of the broadcast stand beside the broadcast root, so the path across
  the die runs from them into the lanes and is reported among the other paths (positive slack).

The project's own checks failed inside that run on limits that an edit of their make include had
dropped; rerun on the same layout with the limits restored, all five pass. The figures of the
whole run are in `runs/signoff_whole.rst` and `runs/signoff.csv`.

## Building

The flow runs from a clean checkout with the installed tools. `make ci` is the test command: it
runs the model's unit tests, the extrapolator unit testbench, the sign-off groups that need no
layout (lock, design, bench, coverage, mutants), the flow at full size through detailed routing,
the floorplan check, the early sign-off in both modes, the layout gate and the equivalence proof.
`.ci/run` installs what it needs and calls it.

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
