Release 1.1 ECO (settings check)
================================

The settings check of release 1.1 was laid into the 1.0 final database of r20 by the ECO stages
of ``eco/eco.mk``, as the specification describes (Release 1.1). The figures below are those of
the ECO layout of the whole run r21 (commit ed6a9b5), the same DEF byte for byte as the trials
before it. The SRAMs' typical-only views make every SRAM path, the power and the drop
estimates.

Cone
----

Synthesis of the patched RTL gives 60,324 cells against 59,742 for 1.0. The router's netlist
change compared the two at every register, SRAM and output port::

  Of 55236 inputs of registers, blocks and output ports 60 get another signal. 220 gates of the
  new netlist come, 1 signals are mended by a few gates, 7 inputs of gates move. The solver proved
  4415 nets equal and gave up on 0.
  Registers, blocks and cells that pair by name: 28 come, 0 go, 0 change their kind, 0 their
  name, 0 hold the inverse.

The changed inputs are those of the command, busy, toggle and response registers of vber_regs,
the AHB slave's second ERROR cycle, and the outputs ahb_hreadyout, ahb_hresp and the read data.
Every other register, the core domain, the lanes, the broadcast, the buffer and the extrapolator
keep their cells. 301 cells come: 24 SDFHx1 flops of the check, 4 ICGx4 SLVT clock gates, 271
gates (50 INVx1, 43 AO32x1, 33 XOR2x2, 31 AND2x2, 23 MAJx2 and smaller counts) and one TIEHIx1.
Seven 1.0 gates that no load keeps are swept (_2519_, _2522_, _2524_, _2525_, _2589_, _2590_,
u_regs._0341_). The one mended signal ties input C1 of the 1.0 gate _2523_ high, so that its
input C2 ends no timed path. The sign-off constrained check passes, and the CI layout gate lists
that input as a note.

The first patch paired the clock gates by name, and synthesis of the patch numbers them anew, so
1.0 registers moved to other gates (design review E1). Gates are now paired by the registers they
clock, the patch stage fails if a 1.0 register or SRAM changes its clock net, and the netlist
change then had 60 changed inputs in place of 97.

Placement, scan and clock
-------------------------

Fill within 10 um and three rows of each new cell was lifted (1,910 cells), the new cells were
legalized with every 1.0 cell locked, and the fill that no new cell covers came back (1,562). 348
fill cells were taken out under the new cells, and 140 fill cells fill the gaps that they left.
34 new cells stand over 12 rows from where the netlist change put them, at most 24.3 um, since
the block's rows are full nearer.

The 24 flops join fab_clk chain 15 between u_regs.cfg[235] and u_regs.cfg[275], in order of
nearness, and take their scan enable. Chain 15 holds 223 flops (199 in 1.0), still inverting. The
four new gates hang on the tree nets of the nearest 1.0 gates of the block (clknet_leaf_12 and
clknet_leaf_10), and the four new flops that no gate clocks on those of the nearest such 1.0
flops. The fab_clk sinks arrive between 234.7 and 245.3 ps at SS with the router's extraction
(1.0: 233.5 to 237.4 ps). The latest are 1.0 configuration flops behind the two loaded leaves.

=============================  ================  ================
Register block area            Before (1.0)      After (1.1)
=============================  ================  ================
picture                        eco1_regs_before  eco1_regs_after
=============================  ================  ================

The pictures show the cells around the new ones, whose cells are highlighted in the second.

Routing and timing
------------------

The incremental route took the changed nets, and the detailed route ended with no violation after
its fourth pass. The timing round found no setup or hold miss on the router's extraction and
added or resized no cell.

=====================  ========  ========  ===================================================
Frozen figure          Target    r21       Note
=====================  ========  ========  ===================================================
cells_moved            0         0
cells_resized          none      0
cells_added            450       301       new gates, flops and clock gates; fill is not counted
cells_removed          400       7         the swept gates
nets_rerouted          600       451
=====================  ========  ========  ===================================================

The targets were set in the plan from the first patch (303 gates come, 7 swept, 404 nets) before
its first run.

Worst paths through the new logic, from ``make eco-paths`` on the sign-off extraction of r21
(slack in ps)::

  into the ECO's flops, setup at SS
      988.2  u_regs.check_count[1]$_SDFFE_PP0P_/QN        u_regs.campaign_supported$_SDFFE_PP1P_/D
  into the ECO's flops, hold at FF
       11.7  u_regs.campaign_supported$_SDFFE_PP1P_/QN    u_regs.check_count[2]$_SDFFE_PP0P_/SI
  from the ECO's flops, setup at SS
      800.0  u_regs.capture_supported$_SDFFE_PP1P_/QN     ahb_hreadyout
  through the ECO's gates, setup at SS
      666.2  u_ahb.bus_addr[2]$_DFFE_PP_/QN               ahb_hrdata[4]
      761.3  u_regs.command_data[0]$_DFFE_PP_/QN          ahb_hreadyout

The worst hold path of the ECO is a scan hop between two of its flops. The block's worst setup
and hold slacks (+17.6 ps at SS, +7.4 ps at FF) lie on paths of the 1.0 logic.

Whole run r21
-------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit ed6a9b5 with an empty
build folder, in 45.3 minutes. It rebuilt 1.0, whose final DEF equals that of r20, signed it off,
ran the own checks, then built the ECO and its views, signed them off with
``signoff/vber_eco1.toml`` and ran the own checks on the 1.1 layout::

  SIGNOFF PASS vber: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  own-checks: 7 passed, 0 failed
  SIGNOFF PASS vber_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
  own-checks: 7 passed, 0 failed

The lock check had nothing to compare in the clean checkout's folder, and record wrote the
figures of both configurations to ``signoff.csv``. Lines of the 1.1 report::

  PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 7 changes
        note: clock_tree: frozen.except allows 28 changes
  PASS  goals        9 of 9 items passed
  PASS  mutants      2 of 2 items passed
        note: all: 90.0% by the design's own bench alone, which is what binds at a release
  PASS  coverage     3 of 3 items passed
  figures: synth_cells=60258 cell_area_um2=11297 power_mw=90.442 setup_slack_ns=0.017551
           hold_slack_ns=0.007388

The own checks of the 1.1 layout::

  PASS scan_shift: 16 chains, 12054 flops, each pattern arrived with the traced length and polarity
  PASS slvt_share: 9115 of 75929 logic cells are SLVT, 12.00% against at most 28%
  PASS clock_report: final.odb: insertion 355.6 ps (at most 380), skew 47.8 ps (at most 60)
  PASS views_timing: ss: 508 port slacks and both clocks' latency agree with the flat block

``make eco-checks-bad`` on the same layout, at commit 4c48201, saw each of the 26 bad cases of
the own checks fail as it must (``own-checks-bad: 7 passed, 0 failed``).

Mutants on the patched RTL: 28 of 30 caught, one more proved equivalent, 18 of 20 in control. The
two survivors of all and the two of control are in 1.0 logic (vber_lf16_scale, vber_hist_access,
vber_symcount, vber_buffer) and are those of ``bench_survivors.rst``.

Release run
-----------

``signoff run signoff/vber_eco1.toml --release`` ran at commit 09a4bc6, which holds the record of
r21, on the build of r21 in a checkout beside the locked files, so that the lock check compared
them. It took 14.2 minutes::

  PASS  lock         1 of 1 items passed
  PASS  rebuilt      4 of 4 items passed
  PASS  frozen       7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        9 of 9 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS vber_eco1: 31 passed; not applicable: antenna, levels, faults

DRC windows
-----------

The deck judges 87 of the die's 435 windows in a run, drawn by a seed. On the 1.1 layout,
``signoff run signoff/vber_eco1.toml --only drc --seed N --out build/drc_N`` ran for seeds 1 to 8,
besides the default draw of the release run. Every run passed, with no marker in a rule that
the deck judges (85,000 to 92,000 markers lie in the 14 to 16 rules that stock blocks break too,
which it does not judge). ``scripts/drc_windows.py`` tells the windows apart by the straps and
rails in their clips (``reports/drc_windows_eco1.txt``):

=====================  ======================================
Runs                   Windows judged
=====================  ======================================
one run                87 (20% of the die)
nine runs together     224 different windows (51% of the die)
in all nine runs       1
=====================  ======================================

The draws overlap more than independent draws of 87 would (about 377 expected), so about half
of the die has still not been judged by the deck on this layout. The V1 spacing run over the
whole die was made on the 1.0 layout only.
