Speed grade at 1.5 GHz (g0 to g2)
=================================

The speed grade is the 1.1 block laid out anew at a core period of 666.6 ps, in the die and pins of
the 1.1 final layout (``make g1500-final``, build folder ``build/g1500``). Each run below was judged
by its worst paths by class (``make g1500-classes``, ``scripts/class_paths.tcl``), which sorts the
worst path of every endpoint into the first class that it fits. The starting point was the 1.1
layout of r21 timed at the new period with r21's sign-off extraction
(``g1500/classes_r21_at_666.txt``): ten classes missed, the detector's by 52 to 59 ps, and 801
endpoints failed.

====  ================================  ===========  ==========  ==========  =========  ====  =======  ===============
Run   Change                            Stage        WNS (ps)    Hold (ps)   Overflow   DRC   Cells    Area (um2)
====  ================================  ===========  ==========  ==========  =========  ====  =======  ===============
g0    1.1 settings at 666.6 ps          placement    -23.8       n/a         n/a        n/a   64,707   10,357 (63.7%)
g1    synthesis and repair for speed    placement    +28.1       n/a         n/a        n/a   65,282   10,398 (63.8%)
g1                                      clock tree   -365.6      -7.1        n/a        n/a   n/a      n/a
g1                                      routed       +9.6        +9.1        22         0     n/a      n/a
g1                                      final        +18.0 (s)   +8.8 (s)    n/a        0     75,732   11,325 (65.9%)
g2    tree balanced after its repairs   final        +28.0 (s)   +9.9 (s)    23         0     75,774   11,326 (65.9%)
====  ================================  ===========  ==========  ==========  =========  ====  =======  ===============

(s) marks a sign-off figure: setup at SS and hold at FF, from a whole sign-off run of
``signoff/vber_1500.toml`` on that layout. The other slacks are the router's, at the slow corner for
setup and the fast one for hold. Cells are those of the placed design without taps and fill, the
sign-off count at the final stage. The overflow is the global route's edges over the capacity that
the flow gives the router, none of them short of tracks.

g0: the 1.1 settings
--------------------

Synthesis against the grade's constraints gave 60,772 cells and missed the clock by 4 ps on its
own estimate (28 ps at 740.7 ps for 1.1). With the flow's placement and repair as in 1.1, the placed
design missed by 23.8 ps, with 245 failing endpoints, all in the detector and noise classes
(``g1500/classes_t0_place.txt``)::

  acs_metric        -22.7    970     28  g_lane[0].u_lane.u_sova.path_metric[65]   path_metric[111]
  acs_decision      -23.8    448    141  g_lane[2].u_lane.u_sova.path_metric[96]   rho_q[20]
  detector          -23.5   2480     19  g_lane[3].u_lane.u_sova.product[0]        delta_plus3[12]
  lane              -14.4   2458      8  g_lane[1].u_lane.u_noise.amplitude_q[2]   noise_2[8]

The router's setup repair said why: it resized 24,989 cells, 14,852 of them to another threshold
voltage, kept the netlist's logic and pins (the 1.1 setting), and stopped at -32.6 ps on its own
estimate because the pace of its first steps put the target out of reach. Every failing path is
cell delay inside a lane, with no long wire, and the die was 63.7% full, so the cause is the logic,
not the floorplan.

g1: synthesis and repair for speed
----------------------------------

Attempt 1 kept the floorplan and changed only how the netlist is made and repaired. Synthesis runs
at high effort with speed as its goal. Setup repair may rebuild cones of logic and swap pins, sets
the price of 1% of the period at 10% of area (the core had 7,300 um2 free), closes the endpoints
within reach where the clock cannot be met, and runs at high effort. These settings are the grade's
alone (``tools/``), and the 1.0 and 1.1 layouts are rebuilt byte for byte. At placement every class
met, the worst at +28.1 ps (``g1500/classes_a1_place.txt``), with 11.4% of the cells in SLVT.

As in 1.0 (-213.7 ps), the tree stage ended far behind its own repair, at -365.6 ps: the hold
repair and the last legalization moved cells into their regions up to 160 um, and one rebuilt cone
from the configuration register cfg[225] to a lane's symbol counter was left with an INVx1 driving
30 fF. The routing stage's repair took that back (+9.6 ps after the detailed route), and the timing
round ended at +12.8 ps on the router's extraction. The whole sign-off run on g1 passed every check
but the record: +18.0 ps at SS, +8.8 ps of hold at FF, 98.3 mW. The project's clock report then
failed on the tree stage's database: 61.1 ps of skew against 60 (57.7 ps on the final layout, and
63 ps by the sign-off command's own measure).

g2: a balancing pass after the tree's repairs
---------------------------------------------

In g1 the tree stage balanced the sinks to 309.5 to 363.1 ps, and its setup and hold repair and the
last legalization then spread them to 304.1 to 366.2 ps, the earliest being the reliability rows of
lane 0 under seven-flop clock gates. The grade's tree stage now ends with one more balancing pass,
whose buffers are legalized alone (a setting of the grade, ``FLOW_CLOCK_FINISH``): the sinks end at
313.1 to 366.2 ps. The later stages' balancing then left 43.7 ps of spread, against 60.4 in g1.

The own clock report gives 343.5 ps of insertion and 51.6 ps of skew on the tree stage's database,
328.9 and 42.4 ps routed, and 328.9 and 40.7 ps on the final layout. The whole sign-off run on g2
passed every check but the record (which wants a row in ``runs/signoff.csv``), and every own check
passed on its layout. On its extraction every class meets (``g1500/classes_a1_final.txt``)::

  class          slack ps  paths failing  startpoint                                  endpoint
  stall              75.8   1678      0  u_result.stall_q                            g_lane[3].u_lane.u_hist.u_ram
  sample_in          66.1    246      0  smp_valid                                   u_buffer.ce_q[9]
  sram_write         79.0   1544      0  u_buffer.wdata_q[98]                        u_buffer.g_sram[9].u_sram.u_ram
  acs_metric         28.0    942      0  g_lane[1].u_lane.u_sova.path_metric[32]     path_metric[16]
  acs_decision       37.3    448      0  g_lane[1].u_lane.u_sova.path_metric[80]     rho_q[16]
  detector           38.5   2409      0  g_lane[0].u_lane.u_sova.product[0]          delta_plus3[12]
  lane               32.4   2340      0  g_lane[1].u_lane.u_noise.amplitude_q[2]     noise_2[5]
  extrapolator       50.7   1123      0  u_extrap.pc[4]                              u_extrap.value_num[12]

==========================  ==============  ==============  =================================
Figure                      1.1 (r21)       g2              Limit
==========================  ==============  ==============  =================================
core period                 740.7 ps        666.6 ps
setup at SS (sign-off)      +17.6 ps        +28.0 ps        0
hold at FF (sign-off)       +7.4 ps         +9.9 ps         0
drop VDD / VSS              2.15 / 2.06%    2.32 / 2.52%    3%
power at the workload       90.44 mW        98.75 mW
clock insertion / skew      355.6 / 47.8    339.0 / 46.1    380 / 60 ps (own clock report)
SLVT share                  12.0%           10.6%           28% (own count)
placed cells                75,929          75,774
mutants, main bench alone   27 of 30        27 of 30        85% (all), 70% (control)
==========================  ==============  ==============  =================================

The drop and the power rest on the SRAMs' power estimates (3.34 mW for each sample SRAM and
1.12 mW for each histogram SRAM at 1.5 GHz) and their typical-only views, so they are estimates.
The lane regions kept 422 to 441 um2 free after placement, 285 to 294 um2 after the tree, and 226 to
267 um2 in the final layout, under their 85% bound. The global route of g2 left 23 edges over the
capacity that the flow gives the router, all with free tracks, the tightest at (104.9, 85.5) um,
at the top of the SRAM row, at 100% of what the detailed route can fill (g1: 22 edges, at
(88.9, 96.9) um), and the detailed route ended with no violation.

The sign-off command's equivalence of the final netlist with the RTL passed, but 49 of its 37,851
compare points rest on 20,000 random cycles instead of a proof (the second stage of each lane's
noise injector, noise_2), after repair rebuilt 14,554 cones of logic over the placement, tree and
routing stages.

DRC draws
---------

The deck judges 87 of the die's 435 windows of 10 um in a run, and ``--seed`` draws others. On g2
the default draw of the whole run and seeds 1 to 9 (``signoff run signoff/vber_1500.toml --only drc
--seed N``) all passed, with no marker in any class that stock blocks do not break, and together
judged 231 windows, 53% of the die (``reports/drc_windows_g1500.txt``). The target of 90% (392
windows) was not reached. The union grew by 86, 51, 32, 11, 16, 8, 8, 9, 2 and 8 windows with each
draw, and two draws share 33 to 48 of their windows, 39 on average. The draws favour the windows
with standard cells: those of the lane band and the east end came up again and again, while the
windows over the sample SRAM row, about two fifths of the die, came up once or never. The 1.1
layout's nine draws had stopped at 224 windows in the same way. A window that one draw in thirty
picks needs about 70 draws to be judged with a chance of nine in ten. Six draws side by side took
18 minutes of the whole machine, so 90% would take about three and a half hours of it, more than
was left beside the release runs, and was not tried.

``g1500/g0_placed.png`` and ``g1500/g1_placed.png`` are the placements of g0 and g1, and
``g1500/g1500_routed.png`` is the routed layout of g2. The floorplan is that of 1.1: the lanes fill
their regions in the north band, the buffer read, broadcast root and campaign control the strip
above the SRAM row, and the registers and extrapolator the east end under the AHB pins. The two
placements look alike, since attempt 1 changed the netlist and its repair, not where the units
stand.

The grade's constraints are written from ``constraints/func.sdc``, and CI checks that the
committed copy is what ``make g1500-sdc`` writes (``make g1500-sdc-check``); the check failed as it
must on a copy with 20 ps of setup uncertainty in place of 22.

Whole run and release
---------------------

r22 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 8a006db, 72.8 minutes.
It rebuilt the 1.0 and 1.1 final DEFs byte for byte (those of r20 and r21) and the grade's as g2,
and gave SIGNOFF PASS on all three configurations: 29 checks on vber, 30 on vber_eco1 and 30 on
vber_1500, with every own check passing on each layout (``reports/signoff_r22_g1500.txt``). The
grade's figures are those of g2, and the own clock report on its sign-off extraction gives 339.0 ps
of insertion and 46.1 ps of skew. The path report (``reports/path_report_r22_g1500.txt``) gives
+79.6 ps for the worst stall path (into campaign control), +273.1 ps from the broadcast root to the
lane input registers, and 140 um from the root to the farthest lane's worst register. Then
``signoff run signoff/vber_1500.toml --release`` on the r22 build at commit 48375cb gave SIGNOFF
PASS with 31 checks, the lock and the record among them, in 14.4 minutes::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS vber_1500: 31 passed; not applicable: antenna, levels, faults

Not run: the second and third attempts of the plan (an RTL change, a changed floorplan), since the
first closed every class; a class report of the synthesized netlist before placement.
