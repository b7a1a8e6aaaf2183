# Selenga-VBER

Selenga-VBER is the verified-BER sector error-margin estimator of the drive test SoC. It captures a
sector of equalized read-back samples into ten SRAMs and replays it through four detector lanes at
once. Each lane adds noise of its own step, detects the bits with an 8-state soft-output Viterbi
detector, and counts 10-bit symbol errors per codeword against the written PRBS-31 pattern into a
histogram of noise step by error count. A tail extrapolator in a log format with L-Mul products fits
log2 of the failure probability against the noise step. The block is a flat hard macro on ASAP7 with
a 1.35 GHz core clock, a 400 MHz AHB-Lite register port and 64-bit sample and tally streams. An
integrator can take one of two layouts, both built from the sources as they stand, with the ports
and crossings mended against resets: the block laid out for power in the footprint of release 1.1
(release 1.4), and that block in a die a tenth smaller (release 1.5). The 1.5 GHz speed grade with
an interrupt for refused settings (release 1.3) is laid out again from the same sources but is not
signed off, so it is not offered now. The history of the releases is in `doc/releases.rst`.

![Compact layout](runs/compact/compact_final.png)

The compact layout of release 1.5 has the ten sample SRAMs along the south edge in facing pairs with
5.56 um pin channels, the root band above them, lanes 0 and 1 in the band over the row, lanes 2 and 3
in the column east of the row, the histogram SRAMs at the band's west end and on the east edge, and
the registers and extrapolator at the top of the column under the AHB pins. The power grid on M8 and
M9 is not drawn. The 1.4 layout is pictured in `runs/lp/lp_routed.png` and the grade in
`runs/g1500/grade_routed.png`.

## Targets and results

Each column is the layout of the whole sign-off run r26 (`make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of a5c9541, 117 minutes, `runs/reset_mend.rst`), which built and judged these two and
the grade. 1.4 and 1.5 have a power goal of at most 84.8 mW. The SRAMs have only a typical
timing view, so every figure on a path through an SRAM, the power and the drop are estimates.

| Target | Limit | 1.4 (`vber_lp`) | 1.5 (`vber_compact`) | Source |
| --- | --- | --- | --- | --- |
| core_clk at SS, 0.63 V, 100 C, 5% OCV | 740.7 ps | setup +15.5 ps, hold +10.3 ps | setup +14.9 ps, hold +9.7 ps | sign-off slack |
| fab_clk, scan shift | 2.5 ns, 10 ns | met | met | sign-off slack |
| setup / hold uncertainty | 22 and 60 / 8 ps | the block's SDC | the block's SDC | sign-off sdc |
| port budgets | 40%, 45%, 50% | in the SDC against the mean clock arrival, port registers within 15.7 ps of it | the same, within 42.0 ps | sign-off sdc, clocks |
| core_clk insertion at SS | 380 ps | 298.3 ps final (311.4 ps at the tree stage, 293.2 ps routed) | 319.6 ps final (346.0 ps at the tree stage, 313.8 ps routed) | own clock report |
| core_clk skew | 60 ps | 40.5 ps | 37.5 ps | own clock report, sign-off clocks |
| SLVT share | 28% of cells | 8.98% | 7.36% | own SLVT count |
| outline | 2:1, 62% start, die at most 41,710 um2 (1.5: 37,537 um2) | the 1.1 abstract, 287.66 x 144.99 um (41,708 um2, aspect 1.98) | 274.212 x 136.890 um (37,536.9 um2, aspect 2.003) | sign-off goals, floorplan check |
| pins | clock SW, samples W, results and AHB N | 1.1's abstract byte for byte (own LEF check) | every 1.4 pin on its edge and in its order, layers and shapes as 1.4's | own LEF checks, floorplan check, sign-off frozen |
| routing layers | signals M1 to M7, power M8 and M9 | as planned | as planned | floorplan check, sign-off routing |
| static IR drop | 3% per rail | 2.03% on VDD, 1.52% on VSS (estimate) | 2.16% on VDD, 1.84% on VSS (estimate) | sign-off ir |
| DRC | no class beyond a stock block's | clean in the run's draw | clean in the run's draw and five seeded draws, which judged 207 of the 392 windows (53%, `runs/compact/drc`) | sign-off drc, seeds |
| LVS, routing | clean | clean, router violations 0 | clean, router violations 0 | sign-off lvs, routing |
| full scan | chains of at most 1,500 | 16 chains, the longest 831 flops, shift simulated through all | 16 chains, the longest 831 flops, shift simulated through all | own scan shift |
| clock gating | throughout | 11,458 of 12,061 flops behind a gate (95.00%); 52 of u_buffer.low_q that the plain synthesis gates are not (listed miss) | the same | own gated-flop check |
| reset at the ports | ports low while the logic behind them is in reset | smp_ready and res_valid fall 322 and 456 ps after core_rst_n, irq 333 ps after fab_rst_n | 333, 458 and 867 ps | own reset-drop check (at most 500 and 1,250 ps), reset cases |
| pass length, turnaround | 41,032 cycles, 72 cycles | 41,010, 53 | 41,010, 53 | bench workload |
| backpressure | histograms equal the unstalled run | equal bit for bit, with the beat stream | the same | bench and gate simulation |
| size | about 80,000 placed cells and 14 SRAMs | 74,094 placed cells (64,852 synthesized) | 74,610 placed cells (64,852 synthesized) | sign-off placement, size |
| power (workload, TT) | none; at most 84.8 mW for 1.4 and 1.5 | 79.6 mW (estimate) | 80.1 mW (estimate) | sign-off power |
| gate simulation, equivalence | all runs, proof | 24 of 24 runs; equivalence and RTL checks pass, the RTL check with 52 of 37,860 points on random cycles | 24 of 24 runs; equivalence and RTL checks pass | sign-off gatesim, equiv, rtl |
| coverage, mutants | 90%, 85% and 70% | 98.8% lines, 98.7% branches, 28 of 30 mutants, 18 of 20 in control | the same sources and bench | sign-off coverage, mutants |
| hand-off views | checked as an integrator would | views/1.4 | views/1.5 | own view checks, resolved SDC check, sign-off rebuilt |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 30 checks passed | `make signoff` |

## Signed off and open

The machine's `signoff` command is the project's sign-off and a tool that the project needs, beside
the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their
versions, and OpenROAD, Verilator, KLayout, z3 and Python 3 with NumPy. Only `SIGNOFF PASS` from
`make signoff` signs a layout off. Signed off on r26 are releases 1.4 and 1.5 as laid out from the
mended sources, each with SIGNOFF PASS and every own check passing but the gated-flop check (below),
and their release runs (`--release`) on the same layouts passed with 30 and 31 checks. The earlier
layouts (1.0 to 1.3 with their ECOs, and 1.4 and 1.5 before the mends) were signed off on r20 to r25
and are no longer offered, since their sources lack the mends; they build from the tree of commit
cee8242, with the scripts and patches of `eco/`, `s1500/` and `m1500/` and their configurations in
`signoff/`, which are outside the build and CI now.

The pending list `tb/pending` holds the rows of the open items below that a check fails on. Open:

- The speed grade (1.3) laid out from the mended sources gave SIGNOFF FAIL in r26 on two checks,
  now rows of `tb/pending`: a clock slew of 62.4 ps at TT on one of 12,063 clock pins (60 ps
  allowed), and a drop of 3.18% on VSS at the end of a row piece beside lane 1's histogram SRAM,
  under a clock leaf buffer (3% allowed). Its own clock report gives 389.9 ps of insertion at the
  tree stage (377.1 ps final). It meets setup by +26.7 ps at 666.6 ps and hold by +8.9 ps, and
  draws 106.9 mW (estimate). It is not offered, and the earlier 1.3 layout lacks the mends.
- Nothing that rests on the SRAMs' real views is signed off. Their power and timing views are
  estimates, and so are the drop, the power and the SRAM path slacks.
- The own gated-flop check fails on 1.4 and 1.5: the 52 flops of u_buffer.low_q, which the plain
  synthesis of the same sources gates, stand ungated after the low-power synthesis (listed miss;
  CI runs the check's bad case alone). The earlier reference, the 1.1 netlist, is gone with its
  layout.
- eqcheck gives no answer on the mended sources' synthesis and final netlists (`tools/README.rst`);
  CI runs the sign-off command's equivalence and RTL checks on the 1.4 final netlist instead, and
  the RTL check rests 52 of 37,860 points on random cycles.
- The ports fall within 0.5 ns of core_rst_n, not at once: a beat transfers on a core_clk edge that
  comes sooner, which the logic behind the port still takes. At power-up the integration notes'
  reset order must be kept (design review R4), since the fabric side's power-up state can start a
  capture in a core that is out of reset.
- With core_clk stopped in a core reset, busy stays set until the clock runs again. A campaign
  running when core_clk stops is not tested.
- The ID register does not tell the mended layouts from the earlier ones.
- Global routing left single-track overflows that detailed routing closed with no violation:
  63 tracks on 1.4, 15 on 1.5 and 109 on the grade. The rule asks for none before detailed routing.
- Two mutants of the drawn 30 survive, both in 1.0 logic (`runs/bench_survivors.rst`).
- The clock trunk takes double spacing at the least width, not the double width first planned.
- The deck judges a sample of the windows in a run: r26's draw judged 87 of the 435 windows of 1.4
  and 79 of the 392 of 1.5, and five more draws of 1.5 brought it to 207 (53%), not yet the 85%
  that 1.4 had reached on its earlier layout. The grade had its run's draw alone.
- The own power estimate at a second stimulus, the backpressure run with its own case data and a
  refusing receiver, gives 61.6 mW on 1.4 and 61.9 mW on 1.5, against 80.3 mW on 1.4's workload
  (`runs/power_seeds.rst`); the own workload estimates of 1.5 and the grade were not run, and the
  sign-off power check judges the workload only.

## Building

The flow runs from a clean checkout with the installed tools. `make ci` is the test command, and
`.ci/run` installs what it needs and calls it. Its four lanes run the model and unit tests with the
reset and crossing cases and the sign-off groups that need no layout; the 1.4 layout at full size
through its timing round, with its floorplan check, early sign-off, layout gate, equivalence and own
checks; the 1.5 layout with the same; and the grade with the same and its bench. CI passed on a
clean clone of 0758107 in 37.6 minutes, with a release run on the machine beside it.

Each release is rebuilt from a clean build folder by its views target, which builds what it needs
first: `make lp-views` (1.4), `make compact-views` (1.5) or `make g1500-views` (1.3). The views
(GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and resolved SDC of both modes at each corner)
go to the layout's folder (`build/lp/views/`). `make signoff` rebuilds the three layouts and runs
the sign-off command and the own checks of each.

| Release | Layout stages | Checks and reports |
|---|---|---|
| all | `make sources` (the bench's copy of the sources with the locked bench patch), `make synth` (the plain synthesis that the gated-flop checks compare with) | `make fab-reset-wait reset-cases` (reset and crossing cases, `reset-cases-bad` puts each fault back), `make power-estimate` (own power estimate of a DEF), `make area-use`, `make congestion-image` |
| 1.4 | `make lp-synth` (workload activity and power-weighted synthesis), `make lp-place` to `make lp-final` (the layout stages in the 1.1 footprint, written from `views/1.1/vber.lef`, with the gate merge), `make lp-gds` | `make lp-checks` (scan shift, four-state reset, SLVT share, clock report, path report, reset drop, view checks), `make lp-gated lp-lef-same lp-gate-distance lp-views-sdc lp-check-floorplan`, `make lp-classes`, `make lp-image`, `make lp-equiv lp-synth-equiv` (no answer) |
| 1.5 | `make compact-views` (the 1.4 netlist in the compact floorplan, `flow/floorplan_compact.tcl`) | `make compact-checks compact-gated compact-gate-distance compact-lef-pins compact-check-floorplan compact-views-sdc`, `make compact-classes`, `make compact-image` |
| 1.3 | `make g1500-src` (the sources with the settings interrupt of `g1500/`), `make g1500-synth`, `make g1500-place` to `make g1500-final`, `make g1500-gds` | `make g1500-checks g1500-lef-same g1500-views-sdc g1500-check-floorplan`, `make g1500-classes`, `make g1500-image` |

## Layout of the repository

- `rtl/`: the SystemVerilog RTL, one module per file, top `vber`
- `tb/`: the self-checking top-level testbench, its memory models and the pending list
- `model/`: the bit-exact reference model, its unit tests and the case generators
- `tests/`: test cases written by the project (`tests/cases/`) and the unit testbenches
- `constraints/`: the SDC of the func and shift modes, and the grade's func SDC
- `flow/`: floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts
- `scripts/`: the project's own checks, the bench's sources and the CI gates
- `lp/`, `compact/`, `g1500/`: the make includes of the 1.4, 1.5 and 1.3 layouts, with the grade's
  patches of the RTL, model and testbench
- `eco/`: the locked testbench patch, and the 1.1 ECO's patches and make include (commit cee8242)
- `s1500/`, `m1500/`: the 1.3 spare base and metal-only ECO (commit cee8242)
- `signoff/`: the sign-off configurations and the specification's limits
- `views/`: the released LEF and Liberty of 1.0, and of 1.1 to 1.5 in `views/1.1/` to `views/1.5/`
- `tools/`: everything that names the synthesis, layout, simulation and equivalence tools
- `doc/`: the specification (`plan.rst`), interface, integration notes, design review and releases
- `runs/`: the table of runs, the run records and the layout pictures
