Release 1.1 ECO (settings check)
================================

The settings check of release 1.1 was laid into the 1.0 final database of r20 by the ECO stages
of ``eco/eco.mk``, as the specification describes (Release 1.1). The figures below are those of
the ECO layout that the whole run r21 rebuilt from a clean checkout, the same DEF byte for byte as
the trials before it. The SRAMs' typical-only views make every SRAM path, the power and the drop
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

Worst paths through the new logic, from ``make eco-paths`` on the sign-off extraction of r21::

  into the ECO's flops, setup at SS
      955.7  u_regs.check_count[1]$_SDFFE_PP0P_/QN        u_regs.campaign_supported$_SDFFE_PP1P_/D
  into the ECO's flops, hold at FF
       12.7  u_regs.campaign_supported$_SDFFE_PP1P_/QN    u_regs.check_count[2]$_SDFFE_PP0P_/SI
  from the ECO's flops, setup at SS
      792.2  u_regs.check_running$_SDFFE_PP0P_/QN         ahb_hreadyout
  through the ECO's gates, setup at SS
      660.0  u_ahb.bus_addr[3]$_DFFE_PP_/QN               ahb_hrdata[9]

DRC windows
-----------

The deck judges 87 of the die's 435 windows in a run, drawn by a seed. On the 1.1 layout,
``signoff run signoff/vber_eco1.toml --only drc --seed N --out build/drc_N`` ran for seeds 1 to 8,
besides the default draw of the layout checks. Every run passed, with no marker in a rule that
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
