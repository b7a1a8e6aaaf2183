# Selenga-VBER

Selenga-VBER is the verified-BER sector error-margin estimator of the drive test SoC. It captures a
sector of equalized read-back samples into ten SRAMs and replays it through four detector lanes at
once. Each lane adds noise of its own step, detects the bits with an 8-state soft-output Viterbi
detector, and counts 10-bit symbol errors per codeword against the written PRBS-31 pattern into a
histogram of noise step by error count. A tail extrapolator in a log format with L-Mul products
fits log2 of the failure probability against the noise step. The block is a flat hard macro on
ASAP7 with a 1.35 GHz core clock, a 400 MHz AHB-Lite register port, a 64-bit sample stream in and
a 64-bit tally stream out. Release 1.1 adds a check of the sector and codeword settings, which
refuses a command whose settings the block does not support. Release 1.2 adds a 1.5 GHz speed
grade of the 1.1 block, laid out anew in the same die and pins, so that an integrator swaps one
abstract for the other.

![Routed layout](runs/vber_routed.png)

The routed layout of r20: the ten sample SRAMs along the south edge in facing pairs, the four
lanes with their histogram SRAMs across the north band, the registers and extrapolator at the
east end. The power grid on M8 and M9 is not drawn. The speed grade's layout is
`runs/g1500/g1500_routed.png`.

## Targets and results

Release 1.0 is the layout of the whole sign-off run r20 (clean checkout of commit 231fcbb, record
in `runs/signoff_final.rst`), the one in the picture. Release 1.1 adds the settings check as an
ECO on that database (`runs/eco1.rst`); its figures are from the whole run r21 (`make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit ed6a9b5), which rebuilt 1.0 first and gave
the r20 figures again exactly. The speed grade of release 1.2 is the layout g2 (`runs/g1500.rst`), whose
figures are from the whole run r22 (`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
commit 8a006db), which rebuilt 1.0 and 1.1 byte for byte with their figures and g2 byte for byte,
against the grade's limits: those of the block but a core period of 666.6 ps
and the SRAM power estimates scaled to it. The SRAMs have only a typical timing view, so every
figure on a path through an SRAM, the power and the drop are estimates.

| Target | Limit | 1.0 (r20, 231fcbb) | 1.1 (r21, ed6a9b5) | 1.2 grade (r22, 8a006db) | Source | Met |
|---|---|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV | 740.7 ps; 666.6 ps for the grade | setup +17.8 ps at SS, hold +7.4 ps at FF, both modes, every corner | setup +17.6 ps, hold +7.4 ps | setup +28.0 ps at 666.6 ps, hold +9.9 ps | sign-off slack | yes |
| fab_clk | 2.5 ns | met in the same check | met; the check's own paths keep at least +666 ps of setup and +11.7 ps of hold | met | sign-off slack, ECO path report | yes |
| scan shift | 10 ns | met in the shift mode | met | met | sign-off slack | yes |
| setup / hold uncertainty | 22 and 60 / 8 ps | in the SDC | the same SDC | the grade's SDC, which differs in the core period alone | sign-off sdc, CI | yes |
| port budgets | 40%, 45%, 50% | in the SDC against the mean clock arrival, port registers within 17 ps of it | the same | the same shares of 666.6 ps, port registers within 21.4 ps | sign-off sdc, clocks | yes |
| core_clk insertion at SS | 380 ps | 355.6 ps (latest sink) | 355.6 ps | 339.0 ps | own clock report | yes |
| core_clk skew | 60 ps | 47.8 ps, and the sign-off clocks check passes | 47.8 ps | 46.1 ps (51.6 ps after the tree, 42.4 ps routed) | own clock report, sign-off clocks | yes |
| SLVT share | 28% of cells | 12.05% | 12.00% | 10.58% | own SLVT count | yes |
| outline | 2:1, 62% start, die at most 41,710 um2 | die 287.66 x 144.99 um (41,708 um2, aspect 1.98), 62.0% at the floorplan, 65.7% routed | the same die, 65.8% | the same die from the 1.1 DEF, 65.9% | sign-off goals, floorplan check | yes |
| pins | clock SW, samples W, results and AHB N | as planned | unchanged (frozen ports, pins, pin order) | every pin from the 1.1 DEF; the LEF's pins equal 1.1's | floorplan check, own LEF check, sign-off frozen | yes |
| routing layers | signals M1 to M7, power M8 and M9 | as planned | as planned | as planned | floorplan check, sign-off routing | yes |
| static IR drop | 3% per rail | 2.15% on VDD, 2.06% on VSS (estimate) | 2.15% and 2.06% (estimate) | 2.32% and 2.52% (estimate) | sign-off ir | yes |
| DRC | no class beyond a stock block's | clean in the deck's sample, and no V1 spacing marker over the whole die | clean in nine draws of the deck, which judged 224 of the 435 windows | clean in ten draws of the deck, which judged 231 of the 435 windows (53%; 90% would take about 70 draws and was not tried, `runs/g1500.rst`) | sign-off drc, full-die V1 run on t7, seeds | yes |
| LVS, routing | clean | clean, router violations 0 | clean, router violations 0 | clean, router violations 0 | sign-off lvs, routing | yes |
| full scan | chains of at most 1,500 | 16 chains, the longest 831 flops, shift simulated through all | the same; fab_clk chain 15 holds 223 flops with the 24 new ones | 16 chains, the longest 831 flops | own scan shift | yes |
| clock gating | throughout | 1,771 clock gates, 14 of them for the SRAMs | 1,775, with the check's 4 | 1,775 | final area report, ECO netlist | yes |
| pass length | 41,032 cycles | 41,010 | 41,010 | 41,010 (27.3 us at 1.5 GHz) | bench workload | yes |
| replay turnaround | 72 cycles | 53 | 53 | 53 | bench workload | yes |
| backpressure | histograms equal the unstalled run | equal bit for bit, with the beat stream, on RTL and both netlists | the same | the same | bench and gate simulation, backpressure runs | yes |
| stall and broadcast paths | reported apart | worst stall +71.3 ps, root to lane +230.8 ps, farthest lane 101 um | unchanged cells | worst stall +79.6 ps, root to lane +273.1 ps, farthest lane 140 um | own path report | yes |
| size | about 80,000 placed cells and 14 SRAMs | 75,635 placed cells (59,706 synthesized) with 4 lanes and the 14 SRAMs; planned size corrected at freeze to about 72,000 for 4 lanes (`runs/rtl_freeze.rst`) | 75,929 placed cells | 75,774 placed cells (60,790 synthesized) | sign-off placement, size | yes, within 6% of the estimate |
| ECO (1.1) | no 1.0 cell moved; at most 450 added, 400 removed, 600 nets rerouted | | 0 moved, 0 resized, 301 added, 7 removed, 451 nets rerouted | | sign-off frozen, goals | yes |
| settings check (1.1) | refused commands, STATUS[4], wait bound | | every refused case of the interface, the wait states for k = 0 to 16, two odd codeword lengths compared with the model | the same RTL and bench | bench `registers`, `settings` | yes |
| power (workload, TT) | none | 90.4 mW (estimate) | 90.4 mW (estimate) | 98.7 mW (estimate) | sign-off power | |
| gate simulation, equivalence | all runs, proof | 24 of 24 runs on both netlists, equivalence and RTL checks pass | the same, on the patched RTL | 24 of 24 runs; the RTL check passes with 49 of 37,851 compare points on random cycles | sign-off gatesim, equiv, rtl | yes, see weaknesses |
| coverage, mutants | 90%, 85% and 70% | 98.4% lines, 98.5% branches, 27 of 30 mutants (26 of 30 at the release, which counts the main bench alone), 18 of 20 in control | 98.8% lines, 98.8% branches, 28 of 30 mutants with the extra benches and 27 of 30 (90.0%) by the main bench alone, which binds at a release, 18 of 20 in control | 98.8% lines, 98.8% branches, 28 of 30 and 27 of 30 by the main bench, 18 of 20 in control | sign-off coverage, mutants | yes |
| hand-off views | checked as an integrator would | LEF pins, supply pins and obstructions as planned; the Liberty in a test top within 21.4 ps (pessimistic) and 2.0 ps (optimistic) of the flat block's port slacks | the same LEF; 22.0 ps and 2.0 ps | the 1.1 outline, pins and pin shapes; port slacks and latencies agree with the flat block at every corner | own view checks, sign-off rebuilt | yes |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, with all 7 own checks passing in the same run | SIGNOFF PASS, 29 checks passed on each configuration, with all 7 own checks passing on each layout | SIGNOFF PASS, 30 checks passed, with all 7 own checks passing in the same run | `make signoff` | yes |

## Backpressure

The bench runs `backpressure` with seeds 1 and 2 drive res_ready high in a random share of cycles
that the seed draws between 25% and 74%, with stalls in the pass turnarounds too, and compare the
histograms, the beat stream and the status registers with an unstalled run of the same case, bit
for bit. They pass on the RTL in the sign-off bench check, and on the synthesized and the final
netlists in its gate simulation, each from four start states (r20).

## Status

Release 1.0 is **signed off**: r20 gave SIGNOFF PASS with every own check passing, and
`signoff run signoff/vber.toml --release` then passed on the same build at commit 8eec1bd.
Release 1.1 is **signed off** on the whole run r21: SIGNOFF PASS on `signoff/vber.toml` and on
`signoff/vber_eco1.toml`, with every own check passing on both layouts. Then
`signoff run signoff/vber_eco1.toml --release` passed on the build of r21 at commit 09a4bc6, with
31 checks, the lock and the record included.
The 1.5 GHz speed grade of release 1.2 is **signed off** on the whole run r22: its first attempt
closed every class (`runs/g1500.rst`), and r22 gave SIGNOFF PASS on `signoff/vber.toml`,
`signoff/vber_eco1.toml` and `signoff/vber_1500.toml`, with every own check passing on all three
layouts, in 72.8 minutes. Then `signoff run signoff/vber_1500.toml --release` passed on the build
of r22 at commit 48375cb, with 31 checks, the lock and the record included (`runs/g1500.rst`). The pending list
is `tb/pending`, which came with the locked testbench with the one row `*`; no check failed, so the
row was dropped and the list is empty.
The layout gate of CI judges the final databases of all three layouts. The path report's rest
group gave +15.6 ps where the sign-off slack gave +17.8 ps on the 1.0 extraction, because the
router's timer lets the inputs of a gate that share one net switch together by default; with them
taken one at a time, as the sign-off timer does, the report gives +17.8 ps (`tools/README.rst`).
The RTL of 1.0 is frozen (`runs/rtl_freeze.rst`), 1.1 changes it only by the patches in `eco/`,
and the grade uses the 1.1 sources unchanged. The specification (`doc/plan.rst`), the interface
(`doc/interface.rst`), the integration notes and the design review (`doc/design_review.rst`,
with the power grid review, the release 1.1 reading and the speed grade review) are written, and
every review finding has its test or run, or says why not.

Known weaknesses, each listed in its record:

- Five mutants of 1.0 change nothing that reaches a port and survive (`runs/bench_survivors.rst`).
  On 1.1 two of the drawn 30 survive, both in 1.0 logic.
- The deck judges 87 of the die's 435 windows in a run. On 1.1, nine draws judged 224 windows
  together, and no marker; about half of the die has not been judged by the deck on that layout.
  The V1 spacing rules were run over the whole 1.0 die once, outside the sign-off command.
- The SRAM power and timing views are estimates, so the drop, the power and SRAM path slacks are
  estimates.
- The clock trunk takes double spacing at the least width, not the double width first planned,
  which the M6 and M7 width table does not allow (`runs/grid_trials.rst`).
- In 1.1, 34 new cells stand up to 24.3 um from where the netlist change put them, because the
  register block's rows are full. Two 1.0 leaf nets of fab_clk carry the new clock gates, which
  makes 1.0 configuration flops behind them 8 ps later than before (fab_clk sinks 234.7 to
  245.3 ps at SS, against 233.5 to 237.4 ps). The 1.0 gate _2523_ keeps an input tied high by the
  netlist change, so that another of its inputs ends no path.
- A fabric reset in each cycle of a COMMAND wait is not run in the bench (design review E8).
- In the grade, setup repair rebuilt 14,554 cones of logic. The sign-off command's RTL check
  passes on its final netlist, but 49 of its 37,851 compare points (the noise injectors' noise_2)
  rest on 20,000 random cycles, not on a proof. The project's own equivalence run on that netlist
  (`make g1500-equiv`) ended without an answer after 990 s (exit 2): the checker paired no clock
  gate of the rebuilt netlist with the RTL's, and left 1,761 registers without a partner.
- On the grade, ten draws of the deck judged 231 of the 435 windows (53%), not the 90% aimed at:
  the draws favour windows with standard cells and pick those over the SRAM row rarely, so 90%
  would take about 70 draws (`runs/g1500.rst`).
- Every release keeps the 16 buffers that synthesis gives the scan outputs, which drive no net once
  the chains are stitched to the ports.

## Release 1.0

Release 1.0 is commit 8eec1bd (layout of commit 231fcbb, unchanged since). Its figures are from
the whole run r20 and the release run (`runs/signoff_final.rst`), and r21 rebuilt the same layout.
Signed off: every check of the sign-off command, in both modes at every corner, and the project's
own checks. Not signed off: anything that rests on the SRAMs' real views, which the kit does not
have. `make views` rebuilds its views under `build/views/` (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC), and the sign-off compares the LEF and Liberty in `views/` with them.

## Release 1.1

Release 1.1 adds the settings check (`doc/interface.rst`, Settings check): a COMMAND write with
capture or campaign gets ERROR and has no effect unless SECTOR_WORDS, and for a campaign
CW_SYMBOLS, are supported; STATUS[4] tells such a refusal from the others; the ID version is 2;
a COMMAND write waits with up to 15 wait states for the check after a write to SECTOR_WORDS or
CODEWORD. Everything else is unchanged. It was made as an ECO on the released 1.0 database: the
RTL, model and bench patches in `eco/` are applied to a copy of the sources, the patched RTL is
synthesized, and the router changes the 1.0 final database to the new netlist, keeping every cell
that still serves. 301 cells came, 7 went, no 1.0 cell moved or changed its size, and 451 nets
were routed again (`runs/eco1.rst`).

Signed off on r21, with `signoff/vber_eco1.toml` (the same limits file), which starts its frozen
check from the 1.0 final database and keeps ports, pins, pin order, outline, placement and the
clock tree, with only the swept gates and the new flops and clock gates excepted. The release
run is recorded in `runs/eco1.rst`. `make eco-views` rebuilds its views under `build/eco/views/`;
the LEF and Liberty are committed in `views/1.1/`.

To rebuild 1.0, run `make views`; to rebuild 1.1 on top of it, `make eco-views`; and the grade,
`make g1500-views` after those. `make signoff` does all three from a clean build folder.

## Release 1.2

Release 1.2 is the 1.5 GHz speed grade of the 1.1 block: the same function, registers, die, pins
and layers, with core_clk at 666.6 ps, so that a pass over a sector takes 27.3 us in place of
30.4 us. It is a new layout of the 1.1 sources, not an ECO, built in `build/g1500` with the
grade's constraints (`constraints/func_1500.sdc`, written from `constraints/func.sdc` by
`make g1500-sdc`, which changes the core period alone). Its floorplan takes the die and every pin
from the 1.1 final DEF; placement and the clock tree are its own. Synthesis runs for speed, setup
repair may rebuild logic, and the tree stage ends with one more balancing pass; these are settings
of the grade, and 1.0 and 1.1 are rebuilt byte for byte. The closure plan is in `doc/plan.rst`
(Release 1.2), its review in `doc/design_review.rst`, the runs in `runs/g1500.rst`, and the
integration notes in `doc/integration.rst`.

Signed off on r22 and the release run: every check of the sign-off command on
`signoff/vber_1500.toml`, in both modes at every corner, and the project's own checks on the
grade's layout. Not signed off: anything that rests on the SRAMs' real views. Open: the deck's
draws judged 53% of the die's windows, not the 90% aimed at; the project's own equivalence run on
the grade's final netlist gave no answer, and 49 compare points of the sign-off RTL check rest on
random cycles (see the weaknesses above).

`signoff/vber_1500.toml` includes the grade's limits file and keeps ports, pins, pin order and
outline of the 1.1 final layout in its frozen check. `make g1500-views` rebuilds the grade's views
under `build/g1500/views/`; the LEF and Liberty are committed in `views/1.2/`. `make signoff`
rebuilds 1.0, 1.1 and the grade from a clean build folder, runs the three sign-off configurations
and the own checks on the three layouts.

## Building

The flow runs from a clean checkout with the installed tools. `make ci` is the test command: it
runs the model's unit tests of both releases, the extrapolator unit testbench, the check that the
grade's constraints are written from the block's, the sign-off groups that need no layout (lock,
design, bench, coverage, mutants) for the three configurations, the flow at full size through the
ECO round and the 1.1 ECO, the grade's flow through its timing round, the floorplan check, the
early sign-off in both modes, the layout gate on the three final databases and the equivalence
proof. `.ci/run` installs what it needs and calls it. On a clean clone of commit ababcf9, with an
empty HOME, CI took 22.1 minutes: model tests 13 s, extrapolator testbench and its bad case and
the constraints check under 2 s, sign-off groups without layout 166 s for 1.0, 193 s for 1.1 and
188 s for the grade, flow through the ECO round and the 1.1 ECO 166 s, the grade's flow 171 s,
floorplan check and early sign-off 114 s, layout gates 98 s, 104 s and 97 s, equivalence 14 s.

| Target | Result |
|---|---|
| `make` | synthesis, floorplan, power grid, scan insertion and placement, then the floorplan check |
| `make route`, `make eco`, `make gds`, `make views` | clock tree, routing, the ECO round, GDS, and the hand-off views under `build/views/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make eco-src`, `make eco-synth` | the patched copy of the sources under `build/eco/src/` and its synthesis |
| `make eco-patch`, `make eco-final`, `make eco-gds`, `make eco-views` | the release 1.1 ECO on the 1.0 final database: the patch laid in and routed, the timing round and fill, GDS, and its views under `build/eco/views/` |
| `make g1500-src`, `make g1500-synth`, `make g1500-place` to `make g1500-final`, `make g1500-gds`, `make g1500-views` | the speed grade: its copy of the 1.1 sources, synthesis, the layout stages in the 1.1 footprint, GDS and its views under `build/g1500/views/` |
| `make g1500-classes`, `make g1500-checks`, `make g1500-image`, `make g1500-equiv` | the grade's worst paths by class, its own checks, its layout picture and its equivalence run |
| `make signoff` | every stage of all three layouts rebuilt from a clean start, the sign-off command on the three configurations, the project's own checks on the three layouts, and the ECO's path report |
| `make own-checks`, `make eco-checks` | scan shift through every chain, the four-state reset check, SLVT share, clock insertion and skew, stall and broadcast path report, and the view checks, on 1.0 or on 1.1 |
| `make eco-paths`, `make eco-images` | the worst paths through the ECO's cells, and pictures of the register block before and after it |
| `make equiv` | equivalence of the last netlist with the RTL |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis,
layout, simulation and equivalence tools listed with their versions in `tools/README.rst`, plus
OpenROAD, Verilator, KLayout and Python 3 with NumPy. Only `SIGNOFF PASS` from `make signoff`
signs the block off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, top `vber` |
| `tb/` | the self-checking top-level testbench, its memory models and the pending list |
| `model/` | the bit-exact reference model, its unit tests and the case generators |
| `tests/` | test cases written by the project (`tests/cases/`) and the extrapolator unit testbench |
| `constraints/` | the SDC of the func and shift modes, and the grade's func SDC |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts |
| `scripts/` | the project's own checks and the CI gates |
| `eco/` | the release 1.1 patches of the RTL, model and testbench, and the ECO's make include |
| `g1500/` | the speed grade's make include and design description |
| `signoff/` | the sign-off configurations of the three layouts and the specification's limits |
| `views/` | the released LEF and Liberty of 1.0, of 1.1 in `views/1.1/` and of the grade in `views/1.2/` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | the specification (`plan.rst`), the interface, integration notes and the design review |
| `runs/` | the table of runs, the run records and the layout pictures |
