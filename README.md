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
abstract for the other. Release 1.3 lays the grade out again with spare cells, and then adds an
interrupt for refused settings on them as a change of the metal masks M1 to M5 alone. Release 1.4
lays the 1.1 block out again for power, in the same die and pins at 1.35 GHz, with 9.6% less power
on the workload.

![Routed layout](runs/vber_routed.png)

The routed layout of r20: the ten sample SRAMs along the south edge in facing pairs, the four
lanes with their histogram SRAMs across the north band, the registers and extrapolator at the
east end. The power grid on M8 and M9 is not drawn. The speed grade's layout is
`runs/g1500/g1500_routed.png`, and release 1.3 with its spare and taken cells
`runs/m1500/spares_taken.png`. The low-power layout of release 1.4 is `runs/lp/lp_routed.png`.

## Targets and results

Release 1.0 is the layout of the whole sign-off run r20 (clean checkout of commit 231fcbb, record
in `runs/signoff_final.rst`), the one in the picture. Release 1.1 adds the settings check as an
ECO on that database (`runs/eco1.rst`); its figures are from the whole run r21 (`make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit ed6a9b5), which rebuilt 1.0 first and gave
the r20 figures again exactly. The speed grade of release 1.2 is the layout g2 (`runs/g1500.rst`), whose
figures are from the whole run r22 (`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
commit 8a006db), which rebuilt 1.0 and 1.1 byte for byte with their figures and g2 byte for byte,
against the grade's limits: those of the block but a core period of 666.6 ps
and the SRAM power estimates scaled to it. Release 1.3 is the spare base b2 (`runs/s1500.rst`) and
the metal-only ECO e2 on it (`runs/m1500.rst`), both against the grade's limits, with figures from
the whole run r23 (`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit 027bfe5),
which rebuilt 1.0, 1.1 and the grade byte for byte with their figures. Release 1.4 is the
low-power layout p4 (`runs/lp.rst`), against the block's limits with a power goal of at most
84.8 mW; its figures are from the whole run r24 (`make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit 47dc90b), which rebuilt 1.0 to 1.3 with their figures unchanged. The SRAMs have only a typical timing view, so every
figure on a path through an SRAM, the power and the drop are estimates.

| Target | Limit | 1.0 (r20, 231fcbb) | 1.1 (r21, ed6a9b5) | 1.2 grade (r22, 8a006db) | 1.3 base (b2, r23, 027bfe5) | 1.3 ECO (e2, r23, 027bfe5) | 1.4 low power (p4, r24, 47dc90b) | Source | Met |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| core_clk at SS, 0.63 V, 100 C, 5% OCV | 740.7 ps; 666.6 ps for the grade | setup +17.8 ps at SS, hold +7.4 ps at FF, both modes, every corner | setup +17.6 ps, hold +7.4 ps | setup +28.0 ps at 666.6 ps, hold +9.9 ps | setup +49.3 ps at 666.6 ps, hold +9.8 ps | setup +49.5 ps, hold +9.8 ps | setup +16.9 ps, hold +9.2 ps | sign-off slack | yes |
| fab_clk | 2.5 ns | met in the same check | met; the check's own paths keep at least +666 ps of setup and +11.7 ps of hold | met | met | met; the taken cells keep at least +403.7 ps of setup and +20.0 ps of hold | met | sign-off slack, ECO path report | yes |
| scan shift | 10 ns | met in the shift mode | met | met | met | met | met | sign-off slack | yes |
| setup / hold uncertainty | 22 and 60 / 8 ps | in the SDC | the same SDC | the grade's SDC, which differs in the core period alone | the grade's SDC | the grade's SDC | the 1.1 SDC | sign-off sdc, CI | yes |
| port budgets | 40%, 45%, 50% | in the SDC against the mean clock arrival, port registers within 17 ps of it | the same | the same shares of 666.6 ps, port registers within 21.4 ps | the shares of 666.6 ps, port registers within 15.1 ps | the same, within 15.1 ps | the 1.1 shares, port registers within 11.6 ps | sign-off sdc, clocks | yes |
| core_clk insertion at SS | 380 ps | 355.6 ps (latest sink) | 355.6 ps | 339.0 ps | 343.5 ps | 343.5 ps | 356.1 ps (372.9 ps at the tree stage, 345.8 ps routed) | own clock report | yes |
| core_clk skew | 60 ps | 47.8 ps, and the sign-off clocks check passes | 47.8 ps | 46.1 ps (51.6 ps after the tree, 42.4 ps routed) | 42.5 ps, with the 98 spare flops as sinks | 42.5 ps, tree unchanged (frozen) | 45.5 ps (47.5 ps at the tree stage, 47.3 ps routed), and the sign-off clocks check passes | own clock report, sign-off clocks | yes |
| SLVT share | 28% of cells | 12.05% | 12.00% | 10.58% | 11.41% | 11.41% | 7.86% | own SLVT count | yes |
| outline | 2:1, 62% start, die at most 41,710 um2 | die 287.66 x 144.99 um (41,708 um2, aspect 1.98), 62.0% at the floorplan, 65.7% routed | the same die, 65.8% | the same die from the 1.1 DEF, 65.9% | the 1.2 die, 66.9% | the same, cells unchanged (frozen) | the 1.1 die from its DEF (frozen), 65% | sign-off goals, floorplan check | yes |
| pins | clock SW, samples W, results and AHB N | as planned | unchanged (frozen ports, pins, pin order) | every pin from the 1.1 DEF; the LEF's pins equal 1.1's | every pin from the 1.2 DEF (frozen) | frozen; the LEF's outline, pins, shapes and obstructions equal 1.2's | every pin from the 1.1 DEF (frozen); the LEF equals 1.1's byte for byte | floorplan check, own LEF check, sign-off frozen | yes |
| routing layers | signals M1 to M7, power M8 and M9 | as planned | as planned | as planned | as planned | M1 to M5 and V1 to V4 changed, M6 to M9 and V5 to V8 as the base (frozen) | as planned | floorplan check, sign-off routing | yes |
| static IR drop | 3% per rail | 2.15% on VDD, 2.06% on VSS (estimate) | 2.15% and 2.06% (estimate) | 2.32% and 2.52% (estimate) | 2.44% on VDD, 2.25% on VSS (estimate) | 2.44% and 2.25% (estimate) | 1.75% on VDD, 1.63% on VSS (estimate) | sign-off ir | yes |
| DRC | no class beyond a stock block's | clean in the deck's sample, and no V1 spacing marker over the whole die | clean in nine draws of the deck, which judged 224 of the 435 windows | clean in ten draws of the deck, which judged 231 of the 435 windows (53%; 90% would take about 70 draws and was not tried, `runs/g1500.rst`) | clean in the deck's draw of 87 windows | clean in 61 draws of the deck, which judged 369 of the 435 windows (85%; 90% not reached, `runs/m1500.rst`) | clean in 61 draws of the deck (the default draw and 60 seeds), which judged 372 of the 435 windows (85.5%, `runs/lp.rst`) | sign-off drc, full-die V1 run on t7, seeds | yes |
| LVS, routing | clean | clean, router violations 0 | clean, router violations 0 | clean, router violations 0 | clean, router violations 0 | clean, router violations 0 | clean, router violations 0 | sign-off lvs, routing | yes |
| full scan | chains of at most 1,500 | 16 chains, the longest 831 flops, shift simulated through all | the same; fab_clk chain 15 holds 223 flops with the 24 new ones | 16 chains, the longest 831 flops | 16 chains, the longest 844 flops, with the spare flops | the same chains | 16 chains, the longest 831 flops, shift simulated through all | own scan shift | yes |
| clock gating | throughout | 1,771 clock gates, 14 of them for the SRAMs | 1,775, with the check's 4 | 1,775 | 1,775 | 1,775 | 370: 356 bank gates of the 199 enables and the 14 for the SRAMs; 11,702 of 12,058 flops (97.05%) behind a gate, against 11,686 (96.91%) in 1.1, and every flop that 1.1 gates among them | final area report, ECO netlist, own gated-flop check (1.4) | yes |
| pass length | 41,032 cycles | 41,010 | 41,010 | 41,010 (27.3 us at 1.5 GHz) | 41,010 | 41,010 | 41,010 | bench workload | yes |
| replay turnaround | 72 cycles | 53 | 53 | 53 | 53 | 53 | 53 | bench workload | yes |
| backpressure | histograms equal the unstalled run | equal bit for bit, with the beat stream, on RTL and both netlists | the same | the same | the same | the same | the same | bench and gate simulation, backpressure runs | yes |
| stall and broadcast paths | reported apart | worst stall +71.3 ps, root to lane +230.8 ps, farthest lane 101 um | unchanged cells | worst stall +79.6 ps, root to lane +273.1 ps, farthest lane 140 um | worst stall +130.1 ps, root to lane +326.6 ps, farthest lane 145 um on its worst path | unchanged cells | worst stall +110.6 ps, root to lane +449.0 ps (sign-off extraction) | own path report | yes |
| size | about 80,000 placed cells and 14 SRAMs | 75,635 placed cells (59,706 synthesized) with 4 lanes and the 14 SRAMs; planned size corrected at freeze to about 72,000 for 4 lanes (`runs/rtl_freeze.rst`) | 75,929 placed cells | 75,774 placed cells (60,790 synthesized) | 79,391 placed cells with 784 spares (60,790 synthesized) | 79,391 placed cells (60,886 synthesized) | 76,967 placed cells (64,712 synthesized) | sign-off placement, size | yes, within 6% of the estimate |
| ECO (1.1) | no 1.0 cell moved; at most 450 added, 400 removed, 600 nets rerouted |  | 0 moved, 0 resized, 301 added, 7 removed, 451 nets rerouted |  |  |  | | sign-off frozen, goals | yes |
| settings check (1.1) | refused commands, STATUS[4], wait bound |  | every refused case of the interface, the wait states for k = 0 to 16, two odd codeword lengths compared with the model | the same RTL and bench | the same RTL and bench | the same, with bit 2 of IRQ_STATUS | the 1.1 RTL and bench | bench `registers`, `settings` | yes |
| spare cells (1.3) | about 1%, every logic cell within 30 um, in every region | | | | 49 modules of 16 cells, 784 cells (0.99%) in the lanes, the root strip, the register block, the extrapolator and the east end; farthest logic cell 17.7 um | 21 gates and 2 flops taken, 749 cells left | | own spare measure, ECO map report | yes |
| ECO (1.3) | metal only: no cell added, removed, resized or moved, M6 and up unchanged, nets rerouted at most 80 | | | | | 0 added, 0 removed, 0 resized, 0 moved, 53 nets rerouted | | sign-off frozen, goals | yes |
| settings interrupt (1.3) | IRQ_STATUS[2], IRQ_ENABLE[2], irq, ID version 3 | | | | | set by settings refusals alone, cleared by one, masked, beside a completing command, reset values, ID; on the RTL and both netlists | | bench `irq_settings`, `registers`, gate simulation | yes |
| power (workload, TT) | none; at most 84.8 mW for 1.4 | 90.4 mW (estimate) | 90.4 mW (estimate) | 98.7 mW (estimate) | 105.0 mW (estimate) | 105.0 mW (estimate) | 81.7 mW (estimate) | sign-off power | 1.4: yes, 3.1 mW under the goal |
| gate simulation, equivalence | all runs, proof | 24 of 24 runs on both netlists, equivalence and RTL checks pass | the same, on the patched RTL | 24 of 24 runs; the RTL check passes with 49 of 37,851 compare points on random cycles | 24 of 24 runs; equivalence passes, the RTL check with 52 of 37,919 points on random cycles | 24 of 24 runs; equivalence with the resynthesized 1.3 RTL proved; the RTL check with 52 of 37,923 points on random cycles | 24 of 24 runs; equivalence and RTL checks pass, the RTL check with 51 of 37,851 points on random cycles; the own equivalence run gives no answer | sign-off gatesim, equiv, rtl | yes, see weaknesses |
| coverage, mutants | 90%, 85% and 70% | 98.4% lines, 98.5% branches, 27 of 30 mutants (26 of 30 at the release, which counts the main bench alone), 18 of 20 in control | 98.8% lines, 98.8% branches, 28 of 30 mutants with the extra benches and 27 of 30 (90.0%) by the main bench alone, which binds at a release, 18 of 20 in control | 98.8% lines, 98.8% branches, 28 of 30 and 27 of 30 by the main bench, 18 of 20 in control | 98.8% lines, 98.8% branches, 28 of 30 and 27 of 30 by the main bench | the same on the 1.3 RTL | 98.8% lines, 98.8% branches, 28 of 30 mutants and 27 of 30 by the main bench, 18 of 20 in control | sign-off coverage, mutants | yes |
| hand-off views | checked as an integrator would | LEF pins, supply pins and obstructions as planned; the Liberty in a test top within 21.4 ps (pessimistic) and 2.0 ps (optimistic) of the flat block's port slacks | the same LEF; 22.0 ps and 2.0 ps | the 1.1 outline, pins and pin shapes; port slacks and latencies agree with the flat block at every corner | built for the own view checks, which pass; not released | views/1.3: the LEF equals 1.2's in content; port slacks agree with the flat block | views/1.4: the LEF equals 1.1's byte for byte; port slacks and latencies agree with the flat block at every corner | own view checks, sign-off rebuilt | yes |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, with all 7 own checks passing in the same run | SIGNOFF PASS, 29 checks passed on each configuration, with all 7 own checks passing on each layout | SIGNOFF PASS, 30 checks passed, with all 7 own checks passing in the same run | SIGNOFF PASS, 29 checks passed, with all 7 own checks and the spare measure passing in the same run | SIGNOFF PASS, 30 checks passed, with all 7 own checks passing in the same run, and the release run passed | SIGNOFF PASS, 30 checks passed, with all own checks passing in the same run (r24) | `make signoff` | yes |

## Power by class: 1.1 and 1.4

Both columns are the sign-off command's power check on the workload run (`+test=workload`, seed 1,
func mode, TT), split by `scripts/power_classes.py` from the check's instance table and the
layout's netlist: 1.1 on its rebuilt layout (`runs/power_eco1.rst`), 1.4 on p4 (`runs/lp.rst`).
Each adds the limits' 34.0 mW of SRAM estimates to reach the sign-off figure, so both totals are
estimates.

| Class (mW) | 1.1 | 1.4 | Change |
| --- | --- | --- | --- |
| clock buffers | 11.108 | 8.511 | -2.597 |
| clock gates | 6.446 | 1.200 | -5.246 |
| flops | 19.506 | 18.362 | -1.144 |
| combinational logic | 17.206 | 17.477 | +0.271 |
| SRAMs (Liberty) | 2.175 | 2.175 | 0 |
| cells and SRAM Liberty | 56.442 | 47.725 | -8.717 (-15.4%) |
| leakage, in the above | 2.035 | 1.968 | -0.067 |
| sign-off power_mw | 90.442 | 81.725 | -8.717 (-9.6%) |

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
of r22 at commit 48375cb, with 31 checks, the lock and the record included (`runs/g1500.rst`). Release 1.3 is **signed off** on the whole run r23 (`make signoff SIGNOFF_FLAGS=--record` on
a clean checkout of commit 027bfe5, 101 minutes): SIGNOFF PASS on all five configurations, the
spare base `signoff/vber_1500s.toml` (29 checks) and the metal-only ECO `signoff/vber_1500m.toml`
(30 checks) among them, with every own check passing on each of the five layouts and the spare
measure passing on the base; r23 rebuilt 1.0, 1.1 and the grade byte for byte with their figures.
Then `signoff run signoff/vber_1500m.toml --release` passed on the build of r23 at commit 778b98f,
with 31 checks, the lock and the record included (`runs/reports/release_r23_1500m.txt`). Release
1.4 is **signed off** on the whole run r24 (`make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit 47dc90b, 189.5 minutes with CI runs beside it): SIGNOFF PASS on all six
configurations, the low-power `signoff/vber_lp.toml` (30 checks) among them, with every own check
passing on each of the six layouts; r24 rebuilt 1.0 to 1.3 with their figures unchanged, and the
1.0, 1.1 and 1.3 ECO final DEFs byte for byte (`runs/lp.rst`).
Then `signoff run signoff/vber_lp.toml --release` passed on the build of r24 at commit 47dc90b, with the r24 record rows, with 31 checks, the lock and the record included, and 27 of 30 mutants caught by the main bench (`runs/reports/release_r24_lp.txt`). The pending list
is `tb/pending`, which came with the locked testbench with the one row `*`; no check failed, so the
row was dropped and the list is empty.
The layout gate of CI judges the final databases of all six layouts. The path report's rest
group gave +15.6 ps where the sign-off slack gave +17.8 ps on the 1.0 extraction, because the
router's timer lets the inputs of a gate that share one net switch together by default; with them
taken one at a time, as the sign-off timer does, the report gives +17.8 ps (`tools/README.rst`).
The RTL of 1.0 is frozen (`runs/rtl_freeze.rst`), 1.1 changes it only by the patches in `eco/`,
and the grade uses the 1.1 sources unchanged. The specification (`doc/plan.rst`), the interface
(`doc/interface.rst`), the integration notes and the design review (`doc/design_review.rst`,
with the power grid review, the release 1.1 reading, the speed grade review and the release 1.4
review) are written, and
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
- On the 1.3 ECO layout the deck's draws judged 369 of the 435 windows (85%) in 61 clean draws, again short of 90%
  (`runs/m1500.rst`); the base was judged by its own run's draw alone (87 windows).
- Releases 1.0 to 1.2 keep the 16 buffers that synthesis gives the scan outputs, which drive no net
  once the chains are stitched to the ports. The base of release 1.3 removes them when it stitches
  its chains.
- The 1.3 mapping accepts a changed point only when z3 proves it. Its first mapping, checked on
  patterns alone, had a wrong hold term for IRQ_ENABLE[2] that sign-off's equivalence and gate
  simulation caught (`runs/m1500.rst`, e1); the flow's own proof now stands before sign-off.
- In 1.3 the old ahb_hrdata[2] and [8] nets keep their M6 and M7 wiring as stubs that lead to no
  pin, since those layers are held, and two parts of the fabric reset net meet in a loop. The
  inverter `_2488_` still drives one of the stubs and nothing else; CI's layout gate names it in a
  note (`runs/m1500.rst`).
- The base's scan chains differ from those of 1.2, so the SoC's 1.2 scan patterns don't carry over
  to it (`doc/integration.rst`, Release 1.3).
- On the 1.4 layout the deck's draws judged 372 of the 435 windows (85.5%) in 61 clean draws; the
  other 63 windows were judged by no draw, so a marker there would not have been seen (`runs/lp.rst`).
- In 1.4 the project's own equivalence run on the final netlist (`make lp-equiv`) gives no answer
  (exit 2 after 1,024 s): the checker pairs none of the 356 bank gates with the RTL's enables, with
  or without the synthesis hints, and with the resets named. It is a listed miss and not in CI; the sign-off command's
  equivalence, RTL and gate-simulation checks pass on that netlist, and 51 of the RTL check's
  37,851 compare points rest on random cycles, as in 1.1 (`runs/lp.rst`).
- The share of power-weighted synthesis alone (trial p0) is not measured: its run stopped at the
  tree stage. The weight was chosen on the workload at seed 1, the same run that sign-off's power
  check judges, so the saving is shown on the stimulus that tuned it (design review L7).
- The project's own power estimate needs a 56-minute simulation of the netlist, so the trials were
  judged by sign-off's power check on routed layouts (6 to 10 minutes a layout) instead of the
  estimate at placement or after the tree. The estimate was set beside sign-off once, on 1.1
  (+0.76% with the typical SPEF, `runs/power_eco1.rst`), and not run on a 1.4 layout, so the
  flops of 1.4 are not split into clock pin and data.
- The gated-flop check shows that a gate stands above each 1.1-gated flop, not that it is a gate
  of the same enable (design review L3); the sign-off equivalence and gate simulation cover the
  function. `make lp-gate-distance` (every bank gate within 40 um of its registers' centre, p4's
  worst 28.3 um) came after the whole run r24 and runs in CI, not in `make signoff`.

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

## Release 1.3

Release 1.3 prepares the grade for changes after its masks are made. Its base
(`signoff/vber_1500s.toml`) is the grade laid out again from its floorplan with 49 spare modules,
each of two inverters, NAND2, NOR2, AND2, OR2, XOR2, XNOR2, AO22, AO21, OA21, a buffer, two scan
flops and its own ties (784 cells, 0.99% of the placed cells). A stage of the placement script
places them by a cover of the placed logic, after the port and repair buffers, so that every logic
cell lies within 17.7 um of one, and every region gets its share: the four lanes, the buffer read
and broadcast strip with campaign control, the register block (with flops on fab_clk), the
extrapolator and the east end. The spare flops are sinks of the clock tree and members of the scan
chains. The base keeps the 1.2 die, pins and pin order and meets every target of the grade.

On that base, the first change is made in metal alone (`signoff/vber_1500m.toml`): IRQ_STATUS[2]
is set by each COMMAND write that the settings check refuses and cleared by writing 1 to it,
IRQ_ENABLE[2] is its enable, irq covers the three bits, and the ID version reads 3
(`doc/interface.rst`, Release 1.3). The RTL, model and bench change by patches in `m1500/` on the
1.1 sources. `scripts/eco_map.py` compares the resynthesized 1.3 netlist with the base's, maps the
changed cones onto free spares, and accepts the result only when z3 proves every changed point; the
change took 21 gates and two flops. `flow/metal_eco.tcl` routes the 53 touched nets on M1 to M5
while every other net's wiring is held, and keeps the touched nets' own wiring on M6 and up. The
frozen check against the base's final DEF passes with the base layers, the clock tree and M6 to M9
and V5 to V8 unchanged, so only the M1 to M5 and V1 to V4 masks change. The plan is in
`doc/plan.rst` (Release 1.3), its review in `doc/design_review.rst`, the runs in `runs/s1500.rst`
and `runs/m1500.rst`, and the integration notes, with the spares left for the next change, in
`doc/integration.rst`.

Signed off on r23 and the release run: every check of the sign-off command on
`signoff/vber_1500s.toml` (the base) and `signoff/vber_1500m.toml` (the ECO), in both modes at
every corner, with the frozen check of the ECO against the base, and the project's own checks on
both layouts. Masks: the ECO changes M1 to M5 and V1 to V4 against the base; the base itself is a
new layout, so a chip that takes 1.3 takes its base layers and every mask of the base. Not signed
off: anything that rests on the SRAMs' real views. Open: the deck's draws on the ECO layout judged
369 of the 435 windows (85%) in 61 clean draws, not the 90% aimed at (`runs/m1500.rst`).

To rebuild each release from a clean build folder: 1.0 with `make views`, 1.1 with
`make eco-views` after it, the grade with `make g1500-views`, the 1.3 base with `make s1500-views`
and the 1.3 ECO with `make m1500-views`; each make target builds what it needs before it.

`make s1500-final` builds the base from the grade's grid, `make m1500-final` the ECO on it, and
`make m1500-views` its views under `build/m1500/views/`; the LEF and Liberty are committed in
`views/1.3/`. `make signoff` rebuilds these layouts, and that of 1.4, from a clean build folder.

## Release 1.4

Release 1.4 is the 1.1 block laid out again for power: the 1.1 sources unchanged, the 1.1 die,
pins, pin order and pin shapes (the sign-off frozen check keeps them from the 1.1 final DEF), core_clk
at 1.35 GHz and every 1.1 target, built in `build/lp` by `lp/lp.mk` and judged by
`signoff/vber_lp.toml`. The analysis of the 1.1 layout (`runs/power_eco1.rst`) found that the
1,771 clock gates, one for every seven flops and each clocked in every cycle, with the tree above
them, drew 17.6 mW. Two measures answer it (`doc/plan.rst`, Release 1.4): synthesis weighs power
on the workload's port activity (weight 0.2, which keeps every gate of 1.1), and at the start of
the tree stage `flow/gate_merge.tcl` merges the gates of one enable into one bank gate for each
cluster of at most 64 registers, the gate nearest the cluster's centre, so that 1,769 gates
became 356 and the 1,413 leaf nets of the removed gates became small trees that switch only while
their gate is open. The tree stage ends with one more balancing pass. The clock gates lost
5.25 mW and the clock buffers 2.60 mW: 81.725 mW in all, against 90.442 mW and the goal of
84.8 mW. No register that 1.1 gates is ungated, which `make lp-gated` checks. The plan's review
is in `doc/design_review.rst` (Release 1.4 review), the trials p0 to p4 in `runs/lp.rst`, and what
changes for the SoC (power, drop, the models' clock trees and minimum periods, the fab_clk chain
lengths) in `doc/integration.rst`, Release 1.4. The LEF in `views/1.4` is 1.1's byte for byte.

Signed off on r24: every check of the sign-off command on `signoff/vber_lp.toml`, in both modes
at every corner, with the frozen check of ports, pins, pin order and outline against the 1.1 final
DEF, and the project's own checks on the layout (scan shift through the 16 chains, the four-state
reset check, SLVT 7.86%, the clock report on the tree, routed and final databases, the path
report, the view checks, every 1.1-gated flop gated, the LEF equal to 1.1's). Then `signoff run signoff/vber_lp.toml --release` passed on the build of r24 at commit 47dc90b, with the r24 record rows, with 31 checks, the lock and the record included, and 27 of 30 mutants caught by the main bench (`runs/reports/release_r24_lp.txt`). Not signed
off: anything that rests on the SRAMs' real views. The deck's draws on the 1.4 layout
judged 372 of the 435 windows (85.5%) in 61 clean draws, the default draw and 60 seeds (`runs/lp/drc`). Open: the project's own equivalence run on the final netlist gives no answer (the sign-off
command's equivalence passes); the share of the power-weighted synthesis alone is not measured.

`make lp-views` rebuilds the low-power layout and its views under `build/lp/views/` (after the
1.1 layout that gives its footprint); the LEF and Liberty are committed in `views/1.4/`.
`make lp-checks`, `make lp-gated` and `make lp-lef-same` run its own checks, `make lp-classes` its
worst paths by class, and `make lp-image` its picture. To rebuild each release from a clean build
folder: 1.0 with `make views`, 1.1 with `make eco-views`, the grade with `make g1500-views`, the
1.3 base with `make s1500-views`, the 1.3 ECO with `make m1500-views` and 1.4 with
`make lp-views`; `make signoff` rebuilds all six layouts and signs each off.

## Building

The flow runs from a clean checkout with the installed tools. `make ci` is the test command: it
runs the model's unit tests of both releases, the extrapolator unit testbench, the check that the
grade's constraints are written from the block's, the sign-off groups that need no layout (lock,
design, bench, coverage, mutants) for 1.0, 1.1, the grade and the 1.3 ECO, the flow at full size
through the ECO round and the 1.1 ECO, the grade's flow through its timing round, the 1.3 base's
flow through its timing round, the 1.3 ECO (mapping, metal-only route, timing) with the mapper's
own comparison and its bad case, the floorplan check, the early sign-off in both modes, the layout
gate on the six final databases with the bad case of the ECO's gate, the spare measure with its
bad case, the equivalence proof, and the 1.4 low-power flow through its timing round with the layout
gate of its final database and its gated-flop, LEF and gate distance checks with their bad cases, in three lanes
side by side. `.ci/run` installs what it needs and calls it. On a clean clone of commit 77d701e,
with an empty HOME and two DRC draws ending beside it, CI passed in 22.9 minutes; its low-power
steps took 188 s (flow), 107 s (layout gate), 46 s (gated-flop, LEF and gate distance checks with
their bad cases) and 21 s (sign-off lock and design groups). Beside the whole run r24 it passed in
39.1 minutes on commit aa3236d and in 43.4 minutes on adccce9, before the gate distance check.
On a clean clone of commit 8177cb1, with an empty HOME and nothing else running, CI passed in 29.1
minutes of wall time, from the creation of its log to its last line. Later commits change documents only. The earlier timing below is of commit
d5b4eaf. On a clean clone of commit d5b4eaf, with an empty HOME, CI took 21.2 minutes: the
1.0 flow and 1.1 ECO 175 s first; then lane 1, model tests 18 s, extrapolator testbench, its bad
case and the constraints check under 2 s, sign-off groups without layout 190 s, 210 s, 206 s and
217 s; lane 2, floorplan check and early sign-off 135 s, layout gates of 1.0 and 1.1 102 s and
114 s, equivalence 14 s; lane 3, the grade's flow 238 s, the base's flow 256 s, the 1.3 ECO 181 s,
the mapper's comparison 43 s, layout gates of the grade, the base and the ECO 98 s, 90 s and 93 s,
the ECO gate's bad case 90 s, the spare measure 6 s.

| Target | Result |
|---|---|
| `make` | synthesis, floorplan, power grid, scan insertion and placement, then the floorplan check |
| `make route`, `make eco`, `make gds`, `make views` | clock tree, routing, the ECO round, GDS, and the hand-off views under `build/views/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make eco-src`, `make eco-synth` | the patched copy of the sources under `build/eco/src/` and its synthesis |
| `make eco-patch`, `make eco-final`, `make eco-gds`, `make eco-views` | the release 1.1 ECO on the 1.0 final database: the patch laid in and routed, the timing round and fill, GDS, and its views under `build/eco/views/` |
| `make g1500-src`, `make g1500-synth`, `make g1500-place` to `make g1500-final`, `make g1500-gds`, `make g1500-views` | the speed grade: its copy of the 1.1 sources, synthesis, the layout stages in the 1.1 footprint, GDS and its views under `build/g1500/views/` |
| `make g1500-classes`, `make g1500-checks`, `make g1500-image`, `make g1500-equiv` | the grade's worst paths by class, its own checks, its layout picture and its equivalence run |
| `make signoff` | every stage of all six layouts rebuilt from a clean start, the sign-off command on the six configurations, the project's own checks on each layout, the spare measure, the paths of both ECOs, and the gated-flop and LEF checks of 1.4 |
| `make own-checks`, `make eco-checks` | scan shift through every chain, the four-state reset check, SLVT share, clock insertion and skew, stall and broadcast path report, and the view checks, on 1.0 or on 1.1 |
| `make eco-paths`, `make eco-images` | the worst paths through the ECO's cells, and pictures of the register block before and after it |
| `make equiv` | equivalence of the last netlist with the RTL |
| `make s1500-place` to `make s1500-final`, `make s1500-spares`, `make s1500-checks`, `make s1500-image` | the spare base: its layout stages from the grade's grid, the spare measure, its own checks and its picture |
| `make m1500-src`, `make m1500-synth`, `make m1500-bench`, `make m1500-eco-map` | the 1.3 sources, their synthesis, the 1.3 bench, and the mapping of the change onto the base's spares |
| `make m1500-final`, `make m1500-gds`, `make m1500-views`, `make m1500-checks`, `make m1500-paths`, `make m1500-image` | the metal-only ECO routed on the base, GDS, views, own checks, the paths of the taken cells and the pictures |
| `make lp-synth`, `make lp-place` to `make lp-final`, `make lp-gds`, `make lp-views` | release 1.4: the workload activity and power-weighted synthesis, the layout stages in the 1.1 footprint with the gate merge, GDS and its views under `build/lp/views/` |
| `make lp-checks`, `make lp-gated`, `make lp-lef-same`, `make lp-classes`, `make lp-image`, `make lp-equiv` | its own checks, the gated-flop check against 1.1, the LEF against 1.1's, the worst paths by class, the picture, and its equivalence run (which gives no answer) |
| `make power-estimate` | the project's own power estimate of a DEF on the workload run (`scripts/power.mk`) |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis,
layout, simulation and equivalence tools listed with their versions in `tools/README.rst`, plus
OpenROAD, Verilator, KLayout, z3 and Python 3 with NumPy. Only `SIGNOFF PASS` from `make signoff`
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
| `lp/` | the low-power layout's make include and the workload activity wrapper of its synthesis |
| `s1500/` | the spare base's make include |
| `m1500/` | the release 1.3 patches of the RTL, model and testbench, the mapping and the ECO's make includes |
| `signoff/` | the sign-off configurations of the six layouts and the specification's limits |
| `views/` | the released LEF and Liberty of 1.0, of 1.1 in `views/1.1/`, of the grade in `views/1.2/`, of release 1.3 in `views/1.3/` and of release 1.4 in `views/1.4/` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | the specification (`plan.rst`), the interface, integration notes and the design review |
| `runs/` | the table of runs, the run records and the layout pictures |
