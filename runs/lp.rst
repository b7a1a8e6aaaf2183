Release 1.4: the low-power layout
=================================

The low-power layout is the 1.1 function laid out again in the 1.1 die and pins at 1.35 GHz
(``lp/lp.mk``, ``build/lp``), judged by ``signoff/vber_lp.toml``. The measures and the budget are
in :doc:`../doc/plan` (Release 1.4: power recovery), the analysis of the 1.1 layout that they
answer is ``power_eco1.rst``, and the independent reading of the plan is in the design review
(Release 1.4 review). Every figure below rests on the SRAMs' typical-only views for its SRAM part
and is an estimate in that part. Power is the sign-off command's power check on the workload run
(``+test=workload``, seed 1, func mode, TT), with 34.0 mW of SRAM estimates fixed by the limits.

Trials
------

Each trial was built from the same synthesis (weight of power 0.2, measure L1) in a folder of its
own and judged by sign-off's power and slack checks on its routed, ECO-closed layout, since a
whole layout takes 6 to 10 minutes on this machine and the own estimate's workload simulation of
a netlist takes about 56 minutes (``power_eco1.rst``). The design review names p0, p1 and p2
after their gate limits: gnone, g64 and g9999.

=====  ==========================================  ========  ========  ======  =============  ========
Trial  Change                                      Power mW  Setup ps  Hold    Clock report   Gates
                                                                       ps      final (ps)
=====  ==========================================  ========  ========  ======  =============  ========
1.1    release 1.1 (r21)                           90.442    +17.6     +7.4    355.6 / 47.8   1,775
p0     synthesis weight alone, no merge            n/a       -399.8    n/a     n/a            1,783
                                                             (tree)
p1     gates of one enable merged, at most 64      81.21     +16.5     +3.8    335.5 / 49.7   370
       registers a gate, first gates kept
p2     one gate for each enable                    80.12     +14.1     +9.5    365.3 / 42.8   213
p3     each cluster keeps the gate nearest its     81.553    +14.4     +9.0    357.4 / 48.6   370
       centre, loadless enable buffers removed
p4     p3 and one more balancing pass of the tree  81.725    +16.9     +9.2    356.1 / 45.5   370
       after its repairs
=====  ==========================================  ========  ========  ======  =============  ========

The clock report column gives insertion and skew of core_clk by the project's own clock report on
the final database (insertion at most 380 ps, skew at most 60 ps): for 1.1 and p4 with the
sign-off extraction of their whole runs (r21, r24); for p1 to p3 with the extraction at hand in
each trial, which was not noted. With the router's extraction p4 gives 346.0 / 46.3 ps. The gate count holds the 14
SRAM gates and the fab_clk gates, which the merge leaves alone.

p0
  The power-weighted synthesis alone (1,783 gates). Its tree stage gave -399.8 ps of setup with
  3,719 clock buffers, against about 1,980 in the merged layouts, since every one of its gates is
  a tree leaf. Its routed layout and sign-off power were being built when the machine that ran it
  was stopped, and the run was not repeated, so the share of L1 alone is not measured. The
  synthesis estimate (the power report of synthesis on the workload activity, in its log) gave
  16.51 mW of cells' power without the weight and 14.04 mW at 0.2; 0.5 and above gave 13.4 to
  12.6 mW but left the three valid registers of each lane's noise source ungated (12 registers
  that 1.1 gates), so 0.2 was kept.
p1
  The first merge (``flow/gate_merge.tcl``): the 1,769 inferred gates of 199 enables went to 356,
  and 9,824 clock pins moved. The worst setup path (+16.5 ps into lane 3) was clocked by a gate of
  lane 0 that the legalizer held in lane 0's region, 61 to 191 um from its registers (design
  review L1). Sign-off power 81.21 mW, of which clock buffers 7.93, gates 1.34, flops 18.42 and
  combinational logic 17.34 mW. One DRC draw of its layout passed (``lp/p1_drc_d0.txt``). Its
  picture was overwritten by the next trial's and is not kept.
p2
  One gate for each enable (``LP_GATE_GROUP=9999``): 199 merged gates and the 14 SRAM gates. 80.12 mW, 1.1 mW less than
  p1 (clock buffers 7.27, gates 0.48), but the gates sit at the top of deep trees and insertion
  came to 365.3 ps, 15 ps under the target. Set aside (``lp/p2_routed.png``).
p3
  Each cluster keeps the free gate of its enable nearest its centre, and the enable buffers and
  inverters that only removed gates loaded are removed (3). The whole sign-off run of
  ``signoff/vber_lp.toml`` on it gave SIGNOFF PASS (30 checks, with a record row written by that
  run, which was not a clean build and was not kept). But the own clock report failed on the tree
  and routed databases: 372.9 ps with 69.6 ps of skew at the tree stage and 349.2 / 64.8 ps routed
  (final 357.4 / 48.6 ps). The tree builder balanced the leaves, and the repairs and legalizing
  after it moved the earliest leaves 29 ps earlier.
p4
  p3 with the tree stage's finishing balance pass (``FLOW_CLOCK_FINISH=1``, a setting that the
  1.5 GHz grade already used): 107 buffers took the earliest leaves from 323.8 to 346.7 ps. The
  own clock report gives 372.9 / 47.5 ps at the tree stage, 345.8 / 47.3 ps routed and
  346.0 / 46.3 ps final with the router's extraction, 356.1 / 45.5 ps final with the sign-off
  extraction (r24), every stage within the targets. This is the layout of release 1.4.

The final DEF of p4 has MD5 ``c621ce15480ca8a508b29de228e71621``.

p4 in detail
------------

The sign-off run ``signoff run signoff/vber_lp.toml -j 8`` on the p4 build (commit 47dc90b) passed
30 checks. The record check failed only because ``runs/signoff.csv`` had no row for vber_lp yet;
the row comes from the whole run from a clean checkout. Figures: power 81.725 mW, setup
+16.9 ps at SS, hold +9.2 ps at FF, both modes at every corner, cell area 10,800 um2,
64,712 synthesized cells, wire 614,230 um. The rtl check passed with 51 of 37,851 compare points
on 20,000 random cycles (the noise sources' noise_2), as in 1.1. The project's own checks on the
same build (``make lp-checks lp-gated lp-lef-same``) all passed: scan shift through the 16 chains
(12,054 flops), the four-state reset check, SLVT 7.86% (6,046 of 76,953 logic cells), the clock
report on the three databases above (the final one with the router's extraction, since the
checks ran beside the sign-off run), the path report, both view checks, every 1.1-gated flop
gated (11,702 of 12,058 flops, 97.05%, against 11,686, 96.91%, in 1.1) and the LEF equal to 1.1's.

``make lp-equiv`` (the project's own equivalence run on the final netlist) did not pass: the
checker gave no answer (exit 2) after 1,024 s, with the 356 merged gates paired with nothing in
the RTL's reference (``build/equiv/lp_final/report.json``). Two more runs of the same job were
tried by hand: without the synthesis hints (no answer after about 1,000 s) and with both resets
named and held for four cycles (no answer after 1,463 s, the search's share used up), and with
registers that no reset sets chosen after the reset as well (no answer after 1,417 s). The
checker's messages are in ``tools/README.rst``. The sign-off command's equivalence, RTL and
gate-simulation checks passed on the same netlist. This is a listed miss, and ``lp-equiv`` is not
in CI.

``make lp-gate-distance`` (``scripts/gate_distance.py``), written after the review, traces each
bank gate's registers in the final netlist and measures, in the final DEF, the Manhattan distance
from the gate to their centre; the SRAMs' own gates are left out. On p4 the 356 gates stand at a
median of 0.5 um and at most 28.3 um (g_lane[1].u_lane.u_symcount.clockgate$_13, 4 registers),
within the check's 40 um. On the 1.1 layout, whose gates synthesis and placement put, the same
script gives a median of 2.8 um and at most 61.0 um. ``make lp-gate-distance-bad`` moves one
detector gate of lane 0 by 100 um and the check fails on it (101.7 um).

Whole run r24
-------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 47dc90b took 189.5 minutes,
with two CI runs and DRC draws beside it on the same machine, and gave SIGNOFF PASS on all six
configurations: vber 29 checks, vber_eco1 30, vber_1500 30, vber_1500s 29, vber_1500m 30 and
vber_lp 30 (the lock check among them in each; the record check is not applicable in a run that
writes the record). Every own check passed on each of the six layouts
(``reports/own_checks_r24_lp.txt`` for 1.4, ``reports/signoff_r24_lp.txt`` for its sign-off run).
The final DEFs have these MD5 sums, those of 1.0 and 1.1 as in the earlier builds, and the 1.3
ECO's as recorded for r23, and p4's as in the trial build above:

===========  ==================================
Layout       final DEF MD5
===========  ==================================
1.0          f6edd9bf23a3dfc00994816e32ac6b5e
1.1          a661e196d26673bf756c99864c894e72
1.2 grade    119e201021560ea155932d8a33cab0e6
1.3 base     55bec1311040cef7ae220af7e9235fb8
1.3 ECO      bcdb78d8c37c77df832e5ad407c34f9e
1.4          c621ce15480ca8a508b29de228e71621
===========  ==================================

The record (``signoff.csv``) gained the vber_lp rows and kept every other row unchanged, so the
figures of 1.0 to 1.3 came out as before. The grade's and the base's DEF sums were not recorded
before; the views check ([[rebuilt]]) of the grade and the frozen check of the 1.3 ECO against the
base passed on them. The vber_lp figures equal those of the p4 build above; the own clock report
on the final database gave 356.1 ps and 45.5 ps with the sign-off extraction.

Release run
-----------

``signoff run signoff/vber_lp.toml --release`` on the build of r24 (commit 47dc90b with the r24
record rows, committed in 3ed0bcd) gave SIGNOFF PASS with 31 checks, the lock and the record
included; at the release bars the mutants check counts the main bench alone, which caught 27 of 30
(``reports/release_r24_lp.txt``). Its DRC draw judged the same 87 windows as the default draw of
the sign-off runs, so it is not counted as a draw of its own.

Power by class
--------------

``scripts/power_classes.py --instances build/signoff/vber_lp/power/instances.tsv --netlist
build/lp/flow/final.v`` on p4, beside the same script on the 1.1 sign-off instances
(``power_eco1.rst``). Both add the 34.0 mW of SRAM estimates to reach the sign-off figure.

=================  ========  ========  ========
Class (mW)         1.1       1.4 (p4)  Change
=================  ========  ========  ========
clock buffers      11.108    8.511     -2.597
clock gates        6.446     1.200     -5.246
flops              19.506    18.362    -1.144
combinational      17.206    17.477    +0.271
SRAMs (Liberty)    2.175     2.175     0
cells in all       56.442    47.725    -8.717
sign-off power     90.442    81.725    -8.717
=================  ========  ========  ========

The clock nets' switching, driven by the clock buffers and gates, fell from 7.943 to 4.811 mW.
The flops of 1.4 are not split into clock pin and data, since that split needs the estimate's
held-pin pass (56 minutes), which was not run on p4. Leakage is 1.968 mW (LVT 0.081, SLVT 0.082,
SRAMs 1.805), against 2.035 mW in 1.1. The limit asks at most 84.8 mW; p4 is 3.1 mW under it, and
the cells and SRAM Liberty lost 15.4% of their 56.442 mW.

================  ======  ======
Unit (mW)         1.1     1.4
================  ======  ======
g_lane[0]         11.570  9.589
g_lane[1]         11.648  9.667
g_lane[2]         10.868  9.800
g_lane[3]         11.564  9.555
u_buffer          2.615   2.175
u_extrap          0.837   0.694
u_control         0.427   0.556
u_broadcast       0.456   0.272
rest              5.692   4.876
other units       0.766   0.540
================  ======  ======

The saving is where the analysis put the cause: the 1,771 gates, each clocked in every cycle
whether open or not, became 356 bank gates, and the 1,413 leaf nets that their outputs drove
became 356 small trees that switch only while their gate is open. The rest of 1.4's
combinational logic is rebuffers (3.02 mW) and hold buffers (1.53 mW), against 3.56 and 1.65 mW
in 1.1.

Worst paths by class
--------------------

``make lp-classes`` on the p4 final database with the sign-off extraction
(``lp/classes_p4_final.txt``). No class fails. Worst setup at SS: the reliability register
+16.3 ps, the path metric +16.9 ps, the detector +17.6 ps, core_other +22.2 ps, the
extrapolator +27.6 ps, the noise source +28.7 ps; stall +110.6 ps, broadcast +449.0 ps. Worst hold
at FF: the detector +9.2 ps, the reliability register +9.6 ps, the noise source +9.9 ps, the
path metric and core_other +10.3 ps, the histogram SRAM writes +10.5 ps. The stall path now ends
at a bank gate's enable (g_lane[2].u_lane.u_sova.clockgate$_295), 110.6 ps inside the period.

Picture
-------

``lp/lp_routed.png`` is the routed p4 layout (``make lp-image``): the floorplan and regions of
1.1, with the sample SRAM row along the south edge and the lanes across the north band.

DRC draws
---------

Each draw is ``signoff run signoff/vber_lp.toml --only drc --seed N -j 3 --out
build/lp_drc/lp_drc_N`` on the p4 layout, two to five at a time, recorded by
``scripts/drc_windows.py --record runs/lp/drc --layout build/lp/flow/final.def`` with the
judged windows, the verdict and the MD5 of the final DEF. ``python3 scripts/drc_windows.py
--records runs/lp/drc`` counts them together.

A draw's windows depend on its seed as well as on the layout: the first two seeds picked 45 and 42
of their 87 windows as the same seeds had on the 1.3 ECO layout, and about 18 as other seeds had.
After seeds 1 and 2, the seeds were therefore taken in the order in which they added most windows
to the 1.3 ECO's count (181, 182, 77, 61, 126, 72, 14, 15, 5, 184, 65, 127, 73, 188, 242, 74,
124, 128, 7, 19, ...). ``vber_lp.txt`` is the draw without a seed of the sign-off runs, whose
windows the release run's draw repeated. Every draw was clean (0 markers).

``python3 scripts/drc_windows.py --records runs/lp/drc`` counts 61 clean draws of the p4 layout
(the default draw and seeds 1 to 9, 11 to 19, 21 to 26, 30, 31, 61 to 65, 67, 68, 71 to 74, 76 to
80, 121, 123 to 128, 181 to 188, 241, 242 and 244), which judged 372 of the die's 435 windows
together (85.5%), against 369 (85%) in the 61 draws of the 1.3 ECO layout. The first 23 draws judged
317 windows (73%); draws 24 to 61 ran five at a time with nothing else on the machine, about 11
minutes each. The last 38 draws added 55 windows, the last 18 of them only 13: the draws pick
windows with standard cells far more often than the rest. The 63 windows that no draw judged are
unchecked; the layout's DRC rests on the judged 85.5% and the router's clean final report.
