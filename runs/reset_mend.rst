Layouts of the port reset and crossing mends
============================================

The mends of the ports and crossings against resets (``doc/plan.rst``, Resets and Crossings) change
the RTL of every layout, so releases 1.3, 1.4 and 1.5 were laid out again from the sources as they
stand: the low-power layout in the 1.1 footprint, the compact layout, and the speed grade with the
settings interrupt, as a new layout in the 1.1 footprint instead of the metal-only ECO on the spare
base. The trials below were built in clones of the tree with their own build folders
(``make lp-views compact-views g1500-views``, 8 router threads each) and judged by the router's own
reports, the own reset-drop check and, where noted, a whole sign-off run of one configuration.

Trials
------

===== ============================================ ================================ ====================================
Trial Change                                       Result                           Cause and fix
===== ============================================ ================================ ====================================
t1    first mends of the ports and handshake       1.4: SIGNOFF FAIL, crossings     chain 0 ended on the first stage of
                                                   (1 of 7) and clocks (TT slew     the core's fabric-reset synchronizer,
                                                   65.8 ps at 9 of 12,061 clock     which the mended flag reaches
                                                   pins, a lane 1 leaf with 18      through an inverter: the scan
                                                   broadcast flops)                 stitching now looks through
                                                                                    inverters and buffers
t2    t1 with the scan fix                         1.4: SIGNOFF PASS, 30 checks;    none needed; the TT slew did not
                                                   smp_ready, res_valid and irq     come back. The ports' fall is
                                                   fall 650, 707 and 337 ps after   nearly a core period: layout bounds
                                                   their reset (1.5: 331, 741,      on the reset's way to the port
                                                   1,057 ps)                        flops (``flow/port_reset.tcl``)
t3    layout bounds on the reset's way             1.4: 419, 429, 343 ps; 1.5: 330, adopted
                                                   451, 1,100 ps
t4    the review's mends (abort with a waiting     1.4: 329, 467, 332 ps; 1.5: 341, the crossing entry named the core
      command, core reset flag set at once,        457, 904 ps; 1.3: 324, 451,      reset flag by its old register
      12-cycle window)                             385 ps. 1.4 SIGNOFF FAIL,        name; the configurations name its
                                                   crossings: the flag's new cell   cell, u_core_regs.u_reset_flag
                                                   was no listed crossing
===== ============================================ ================================ ====================================

The speed grade's first placement with the wider search for synchronizer first stages never ended:
the stitching swapped the last two flops of a chain while both were first stages, for ever. The
last flop of a chain that is none now goes to the end, which gives the old order wherever a single
first stage stood last, so the other layouts did not change.

The layout bounds are a flow setting, not a sign-off constraint: the input's wire to the
synchronizer within 100 ps and the output stage's wires to the two core port flops within 200 ps,
on top of the constraints' bounds of one period. The flow's own summaries count them in their worst
setup slack (on t4's grade the input bound is missed by 8.3 ps, which the drop check covers), while
the sign-off timing does not see them. The own check ``reset-drop`` times each reset input to its
ports through the asynchronous arcs at SS and holds the core ports to 500 ps and irq to 1,250 ps.

Whole run r26
-------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit a5c9541 took 117 minutes and
rebuilt t4's 1.4 and 1.5 layouts byte for byte (final DEF MD5 657278f6... and f7d33ae8...). Its
verdicts and main figures (``reports/signoff_r26_*.txt``, ``reports/own_checks_r26.txt``):

=============================== ================= ====================== ========================
Figure                          1.4 (``vber_lp``) 1.5 (``vber_compact``) 1.3 (``vber_1500``)
=============================== ================= ====================== ========================
verdict                         SIGNOFF PASS, 29  SIGNOFF PASS, 30       SIGNOFF FAIL: clocks, ir
setup at SS / hold at FF        +15.5 / +10.3 ps  +14.9 / +9.7 ps        +26.7 / +8.9 ps
power (workload, TT, estimate)  79.6 mW           80.1 mW                106.9 mW
drop VDD / VSS (estimate)       2.03% / 1.52%     2.16% / 1.84%          2.26% / 3.18%
insertion tree stage / final    311.4 / 298.3 ps  346.0 / 319.6 ps       389.9 / 377.1 ps
skew final (own report)         40.5 ps           37.5 ps                52.0 ps
ports' fall smp_ready/res_valid 322 / 456 ps      333 / 458 ps           318 / 453 ps
irq's fall                      333 ps            867 ps                 377 ps
global route overflow           63 tracks         15 tracks              109 tracks
placed cells                    74,094            74,610                 78,694
=============================== ================= ====================== ========================

The release runs (``signoff run ... --release``) on the same build gave SIGNOFF PASS with 30 checks
on 1.4 and 31 on 1.5 (``reports/release_r26_lp.txt``, ``reports/release_r26_compact.txt``).

Every own check of 1.4 and 1.5 passed but the gated-flop check, whose failure stopped the rest of
that make line in this run: the abstract, gate-distance, resolved-SDC and floorplan checks of both
layouts were run after it on the same build folder and passed. The gated-flop check finds the 52
flops of u_buffer.low_q gated by the plain synthesis and not by the low-power synthesis (11,458 of
12,061 flops behind a gate against 11,510); the earlier reference, the 1.1 netlist, is gone. The
reset cases and the fabric reset test passed.

The grade failed the sign-off clocks check on one clock pin at TT (62.4 ps of slew at
u_broadcast.lane_ref[1], 60 ps allowed) and the drop on VSS (3.18% at the west end of a row piece
beside lane 1's histogram SRAM, under the clock leaf buffer clkbuf_leaf_12_core_clk), and its own
clock report on the tree-stage database (389.9 ps of insertion, 380 allowed). No fix was tried in
this run; the three stand in ``tb/pending`` and the grade is not offered.

DRC draws of 1.5
----------------

The run's draw of the compact layout judged 79 of its 392 windows. Five seeded draws on the same
layout (``signoff run signoff/vber_compact.toml --only drc --seed N``, seeds 1, 2, 3, 4 and 6, in a
clone whose build equals r26's, final DEF MD5 f7d33ae8...) were clean as well, and together the six
judged 207 windows (53%), recorded one file a draw in ``compact/drc`` (``scripts/drc_windows.py
--records runs/compact/drc --total 392``). Further draws were stopped to leave the machine to the
release runs, so 85% is not reached.
