Runs
====

Every run below is the full design (NUM_LANES = 4). Up to r10 the runs end
at placement and are timed at SS in the func mode against ideal clocks.
From r11 on they are timed with the built tree at SS, FF and TT, by the
router's own extraction once routed; the sign-off figures are given where a
sign-off check ran. Setup is at SS and hold at FF. Overflow counts the
global-route edges over the capacity that the flow leaves to the router
(every one had free tracks). Cells exclude fillers, decaps and taps.
Figures that rest on the SRAMs' typical-only view are estimates.

===== ============================ =========== ========= ========== ====== ======== ===== ================= =========================
Run   Change                       Stage       WNS (ps)  TNS (ps)   Hold   Overflow DRC   Cells (placed)    Area (um2, cells/design)
===== ============================ =========== ========= ========== ====== ======== ===== ================= =========================
r01   first run of the full RTL    global pl.  failed    failed     n/a    n/a      n/a   n/a               9,782 at synthesis
r02   lane groups filled           detail pl.  failed    failed     n/a    n/a      n/a   n/a               12,505 before legalizing
r03   groups kept across the swap  placement   -40.4     -754.4     n/a    n/a      n/a   n/a               n/a
r04   LVT base, no FAx1            placement   -92.4     -838.5     n/a    n/a      n/a   n/a               n/a
r05   new detector RTL             placement   -12.9     -42.6      n/a    n/a      n/a   n/a               n/a
r06   SRAM pairs abut exactly      placement   -35.8     -182.9     n/a    n/a      n/a   n/a               n/a
r07   root band region             floorplan   failed    failed     n/a    n/a      n/a   n/a               n/a
r08   AHB pins over the east end   placement   -212.4    -4,160.7   n/a    n/a      n/a   n/a               n/a
r09   lane borders, U-shaped scan  placement   -301.1    -48,061.7  n/a    n/a      n/a   n/a               n/a
r10   regions clear of the edges   placement   +23.3     0.0        n/a    n/a      n/a   63,707            10,236 / 25,778 (63%)
r11   clock tree, three corners    clock tree  +4.4      0.0        +13.2  n/a      n/a   72,903            11,804 / 27,253 (67%)
r12   SRAM pins off the M4 tracks  global rt.  failed    failed     n/a    25       n/a   n/a               n/a
r13   SRAM origins on the tracks   routed      -0.3 (s)  n/a        -15.6  14       0     n/a               10,927 / 26,376 (65%)
r14   propagated clocks after CTS  routed      met (s)   0.0        met    26       0     n/a               n/a
r15   balanced tree, early SRAMs   routed      -5.3      -9.8       +11.5  26       0     n/a               n/a
r15e  ECO round on r15             ECO         met (s)   0.0        met    n/a      0     73,750            11,270 / 26,719 (66%)
r16   slew repair after hold       ECO         met (s)   0.0        met    n/a      0     73,737            n/a
r17   grid via pitch, ECO margin   ECO         -17.8     -17.8      +10.6  8        0     72,006            11,119 / 26,568 (65%)
r18   reset pair beside its pin    ECO         met (s)   0.0        met    6        0     72,357            11,174 / 26,623 (65%)
r19   whole sign-off, clean build  sign-off    +14.4 (s) 0.0        +13.8  6        0     72,357            11,081 / 26,530 (65%)
t2    grid from the current        ECO         -0.2      -0.2       -30.8  46       16    n/a               n/a
t3    V1 blockages, regions joined ECO         -5.3      -19.9      +13.4  20       0     n/a               n/a
t4    trunk rule of 160 nm         ECO         +8.2      0.0        +14.0  24       0     n/a               n/a
t5    leaves among their loads     ECO         +10.2     0.0        +10.0  20       0     n/a               n/a
t6    stacks at rail piece ends    ECO         +10.3     0.0        +9.9   26       210   n/a               n/a
t7    fill with the added stacks   ECO         +9.5      0.0        +9.9   28       0     n/a               n/a
r20   whole sign-off, clean build  sign-off    +17.8 (s) 0.0        +7.4   28       0     75,635            11,259 / 26,708 (66%)
r21   1.1 ECO, whole sign-off      sign-off    +17.6 (s) 0.0        +7.4   n/a      0     75,929            11,297 / 26,746 (66%)
g0    grade, 1.1 settings          placement   -23.8     -1,973.6   n/a    n/a      n/a   64,707            10,357 / 25,806 (63%)
g1    grade, synthesis for speed   sign-off    +18.0 (s) 0.0        +8.8   22       0     75,732            11,325 / 26,774 (66%)
g2    grade, tree balanced again   sign-off    +28.0 (s) 0.0        +9.9   23       0     75,774            11,326 / 26,775 (66%)
r22   three layouts, whole run     sign-off    +28.0 (s) 0.0        +9.9   23       0     75,774            11,326 / 26,775 (66%)
b0    spares, first placement      placement   +21.8     0.0        n/a    n/a      n/a   n/a               n/a
b1    spares after repair buffers  placement   +25.5     0.0        n/a    n/a      n/a   65,504            n/a
b2    spares, seeded cover         sign-off    +49.3 (s) 0.0        +9.8   42       0     79,391            11,749 / 27,291 (67%)
e1    1.3 ECO, mapped on patterns  sign-off    +49.5 (s) 0.0        +9.8   n/a      0     79,391            11,749 / 27,291 (67%)
e2    1.3 ECO, every point proved  sign-off    +49.5 (s) 0.0        +9.8   n/a      0     79,391            11,749 / 27,291 (67%)
r23   five layouts, whole run     sign-off    +49.5 (s) 0.0        +9.8   n/a      0     79,391            11,749 / 27,291 (67%)
p0    1.4, synthesis weight alone clock tree  -399.8    n/a        n/a    n/a      n/a   n/a               n/a
p1    1.4, gates merged, first    sign-off    +16.5 (s) 0.0        +3.8   n/a      0     n/a               n/a
p2    1.4, one gate an enable     sign-off    +14.1 (s) 0.0        +9.5   n/a      n/a   n/a               n/a
p3    1.4, nearest gate kept      sign-off    +14.4 (s) 0.0        +9.0   n/a      0     n/a               n/a
p4    1.4, tree balanced again    sign-off    +16.9 (s) 0.0        +9.2   26       0     76,967            10,893 / 26,342 (65%)
r24   six layouts, whole run      sign-off    +16.9 (s) 0.0        +9.2   26       0     76,967            10,893 / 26,342 (65%)
r26   1.4, mended sources, whole  sign-off    +15.5 (s) 0.0        +10.3  63       0     74,094            10,603 / 26,052 (64%)
r26   1.5, the same run           sign-off    +14.9 (s) 0.0        +9.7   15       0     74,610            10,617 / 26,066 (71%)
r26   1.3 grade, the same run     sign-off    +26.7 (s) 0.0        +8.9   109      0     78,694            11,656 / 27,105 (66%)
===== ============================ =========== ========= ========== ====== ======== ===== ================= =========================

(s) marks a sign-off figure. The trials t2 to t7 are the grid's, built from the same netlist and
timed by the router's extraction (t1, whose sign-off trial was cut off, is described in
``grid_trials.rst``). r20 is the delivered layout, the same as t7 byte for byte, and the whole
sign-off run on it gave SIGNOFF PASS with every own check passing, and then the release run
(``signoff_final.rst``). Its hold figure is the sign-off command's at FF. The drop is 2.15% on VDD
and 2.06% on VSS, the deck's sample holds no marker, and the core_clk registers arrive at SS
within 47.8 ps of each other, the latest sink at 355.6 ps. Its global route left 28 edges over
the capacity that the flow gives the router, with none short of tracks, most of them at the
SRAM row's east end (234 to 240 um, 91 um).

r21 is the whole run of both releases from a clean checkout of commit ed6a9b5. It rebuilt r20
byte for byte in its DEF, with the same sign-off figures, and then the release 1.1 ECO on it
(``eco1.rst``): SIGNOFF PASS on both configurations, with every own check passing on both
layouts. The ECO routes incrementally, so no global route overflow figure applies.

g0 to g2 are the speed grade of release 1.2 at 666.6 ps, in the 1.1 footprint (``g1500.rst``): g0
placed with the 1.1 settings, g1 with synthesis and repair for speed, and g2 added a balancing pass
after the tree stage's repairs. Their WNS and hold figures are at the grade's period, and g1 and g2
had whole sign-off runs of ``signoff/vber_1500.toml``, which passed every check but the record.
r22 is the whole run of all three layouts from a clean checkout of commit 8a006db. It rebuilt r20,
r21 and g2 byte for byte in their DEFs, and gave SIGNOFF PASS on the three configurations with
every own check passing; its row gives the grade's figures.

b0 to b2 are the spare base of release 1.3 (``s1500.rst``), the grade laid out again with spare
modules, and e1 and e2 the metal-only ECO on b2 (``m1500.rst``). e1 failed equivalence on
IRQ_ENABLE[2], whose mapping the patterns had passed; e2 is proved point by point and passed every
check of its whole trial sign-off but the record. The ECO adds no cell, so the cell figures are
the base's, and it routes only the touched nets, so no overflow figure applies.

r23 is the whole run of all five layouts from a clean checkout of commit 027bfe5, 101 minutes. It
rebuilt r20, r21, g2, b2 and e2 byte for byte in their DEFs, gave SIGNOFF PASS on the five
configurations with every own check passing on each layout, and its row gives the ECO's figures;
the base's are +49.3 ps of setup at SS and +9.8 ps of hold at FF. Its excerpts are in
``reports/signoff_r23_1500s.txt``, ``reports/signoff_r23_1500m.txt`` and the two
``reports/path_report_r23_*`` files.

p0 to p4 are the low-power layout of release 1.4 (``lp.rst``), the 1.1 sources laid out again in
the 1.1 footprint with the clock gates of one enable merged. p0 ended at the tree stage, and p1 to
p3 were judged by sign-off's power and slack checks (p3 by its whole sign-off). r24 is the whole
run of all six layouts from a clean checkout of commit 47dc90b, 189.5 minutes with CI runs beside
it. It rebuilt r20, r21, e2 and p4 byte for byte in their DEFs, and g2 and b2 with their record
figures unchanged and the grade's views check and the ECO's frozen check against b2 passing (the
sums are in ``lp.rst``), gave SIGNOFF PASS on the six configurations with every own check passing on each
layout, and its row gives p4's figures. Its excerpts for 1.4 are ``reports/signoff_r24_lp.txt``
and ``reports/own_checks_r24_lp.txt``.

r26 is the whole run of the three layouts built from the mended sources (``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit a5c9541, 117 minutes, ``reset_mend.rst``).
It gave SIGNOFF PASS on 1.4 (29 checks) and 1.5 (30 checks) and SIGNOFF FAIL on the grade (clock
slew at TT and the drop on VSS, now rows of ``tb/pending``). Its core_clk figure for the grade
is at 666.6 ps. The excerpts are ``reports/signoff_r26_lp.txt``, ``reports/signoff_r26_compact.txt``,
``reports/signoff_r26_1500.txt`` and ``reports/own_checks_r26.txt``.

The records are ``place_groups.rst`` (r01, r02), ``place_flavour.rst``
(r03 to r05), ``place_capture.rst`` (r04, r06, r07),
``place_lanes.rst`` (r08 to r10), ``cts_tree.rst`` (r11),
``route_first.rst`` (r12 to r14), ``clock_balance.rst`` (r15) and
``signoff_first.rst`` (r16 to r18), ``signoff_whole.rst`` (r19, the whole
sign-off run), ``grid_trials.rst`` (t1 to t7), ``signoff_final.rst`` (r20 and
release 1.0), ``eco1.rst`` (r21, the release 1.1 ECO and its release run) and ``g1500.rst``
(g0 to g2, the speed grade, with its class reports and layout picture in ``g1500/``), ``s1500.rst``
(b0 to b2, the spare base, with ``s1500/``) and ``m1500.rst`` (e1, e2, the metal-only ECO, with
``m1500/``) and ``lp.rst`` (p0 to p4, the low-power layout of release 1.4, with ``lp/``) and ``compact.rst``
(c1 to c15 and r25, the compact layout of release 1.5, with ``compact/``) and ``reset_mend.rst``
(t1 to t4 and r26, the layouts of the mended sources). ``area/lp_area.rst``
splits the 1.4 die by use, and ``power_seeds.rst`` gives the own power estimate at the workload and
at the backpressure test.
``pdn_ir.rst`` records the grid trial pdn_1, which was not adopted, and ``bench_survivors.rst``
the tests for the mutants that survived at freeze. ``vber_routed.png`` is the layout of r20, and
``eco1_regs_before.png`` and ``eco1_regs_after.png`` show the register block around the ECO's
cells.
