Compact layout of release 1.5
=============================

The compact layout lays the low-power netlist of release 1.4 out again in a die of 274.212 by
136.890 um (37,536.9 um2), a tenth under the 41,708 um2 of releases 1.1 to 1.4. The trials below
were built with ``make compact-final COMPACT=build/trial_NAME`` (the trials up to c6 in
``build/compact``) from the floorplan script of their time, at 5 to 8 router threads, and judged
at placement and global route by the router's own reports: overflow and tightest area of the global
route, worst setup slack at SS at placement and after global routing, and, once routed, setup at SS,
hold at FF and the core_clk arrivals of every sink with derate (``final_summary.rpt``). Four trials
took the sign-off subset ``signoff run signoff/vber_compact.toml -D flow=... --only
parasitics,slack,clocks,power,ir`` (c2 also frozen and electrical). The chosen floorplan is c12.
Its ECO round then moves two bank gates (below), and the sign-off placement check found lane 1's
SRAM interface region overlapping lane 2's; c15, with that region above lane 2's, is the layout of
release 1.5 (commit b22f34f), and its views are in ``views/1.5``. Trials c1 to c3 were routed before the plan's Release 1.5 section was written;
the section was written with c6, read with c7 (:doc:`../doc/design_review`, Release 1.5 review) and
settled after c12.

Trials
------

===== ================================================ ========= ================= ======= ====== ============= ===================== =====
Trial Change                                           GR ovfl   Tightest (um)     Placed  GR     Final SS/FF   core_clk final (ps)   DRC
===== ================================================ ========= ================= ======= ====== ============= ===================== =====
c1    6 um channels, 4 um strip, lanes at 63% before   112       (206.3, 99.2)     +33.0   +7.3   +11.3/+10.9   293.7-338.4, 44.7     0
      scan, two lanes in the band, two in the column   (M6 109)  114%
c2    band SRAMs at their lanes' west ends, to the     19        (206.3, 63.8)     +31.9   +9.3   +10.8/+10.6   319.6-363.2, 43.6     0
      core's north edge; lanes at 60%                            105%
c3    lanes at 58%, root band 9 um                     15        (114.0, 92.3)     +29.8   +15.9  +11.2/+10.0   321.2-365.8, 44.6     0
                                                                 104%
c4a   c3 with 7 um channels                            113       lane 1's SRAM     -       -      not routed    -                     -
c4b   c3 with lane 1's SRAM at the band's east end     218       (199.5, 133.4)    -       -      not routed    -                     -
c5    lane 0's SRAM at the band's west end, lane 1's   1         (206.3, 57.0)     +5.3    +9.7   +10.0/+9.9    345.7-395.1, 49.5     1
      in the die's north-east corner                             101%
c6    column lanes at 58%, band lanes share the band   4         (200.6, 104.9)    +15.3   +2.6   +10.4/+10.1   328.6-373.0, 44.3     1
                                                                 95%
c7    2 um between the stacked SRAMs                   8         (200.6, 104.9)    +25.8   -1.4   +10.2/+10.2   338.0-383.1, 45.1     0
c8a   result pins as far east as the AHB group allows  5         (57.0, 87.8) 98%  +28.6   -1.6   +10.2/+10.1   332.0-374.5, 42.5     0
c9    soft blockages over the channel mouths           5         (188.1, 103.7)    +35.3   -40.5  +10.4/+9.7    343.3-388.5, 45.3     0
                                                                 92%
c10   a pair every 39 um, pin edges between straps     1         (171.0, 99.2)     +19.8   +7.2   +11.4/+10.1   334.9-379.9, 45.0     0
                                                                 97%
c11   lanes sized after scan insertion, lane 1's SRAM  1         (206.3, 82.1)     +20.6   +9.6   stopped       -                     -
      interface beside its SRAM, 14 um of west rows              103%
c12   14.5 um of west rows                             20        (102.6, 131.1)    +53.6   +2.8   +9.2/+10.0    329.8-378.7, 48.9     0
                                                                 100%
c13   c12 with a region for the register block         10        (184.7, 134.5)    +20.1   -      +10.1/+10.1   365.4-410.3, 44.9     0
                                                                 104%
c14   c12 without the sizing and the SRAM region of    -         -                 -       -      stopped at    tree 382.7-430.7      -
      c11                                                                                          the tree
c15   c12 with lane 1's SRAM interface region above    15        (21.7, 134.5)     -       -      +9.3/+14.2    344.1-381.6, 37.5     0
      lane 2's, and bank gates moved in the ECO round            101%
===== ================================================ ========= ================= ======= ====== ============= ===================== =====

GR ovfl is the router's count of tracks over the derated capacity after its repair passes;
Tightest gives the fullest area and how much of what detailed routing can fill it holds. The
core_clk column gives the earliest and latest arrival and their spread. DRC is the router's count
after the ECO round (c5 and c6: one M4 spacing marker between two abutting histogram SRAMs). c11's
ECO round stopped in the V1 trim of the grid (an odb call with a wrong argument), which was not
pursued; c14 was stopped after its tree, 50 ps later than c12's.

Causes and fixes
----------------

c1 overflowed by 112 tracks on M6 beside lane 1's histogram SRAM. A histogram SRAM (42 um) is
higher than the band over the sample row (38.7 to 39.7 um), so an SRAM in the band walls it off,
and the configuration fan-out from the register block in the column's top and each band lane's
tallies to the result port cross it on M6 alone. Between the band lanes (c2, c3, c4a) or at the
band's east end (c4b) the wall overflowed by 15 to 218 tracks. From c5 on, lane 0's SRAM stands at
the band's west end, where nothing crosses, and lane 1's in the die's north-east corner above the
column lanes' SRAMs; the overflow fell to 1 to 8 tracks. c5 and c6 left one M4 spacing marker where
two stacked SRAMs abut, which the 2 um gap of c7 removed.

The remaining single tracks moved between trials: the corner of lane 1 and the column where the
result port stood (c7), the root band at the channel mouths (c2, c3, c8a), and the pin edge of the
fourth channel's west SRAM (c3, c9). The soft blockages of c9 cleared the mouths; a first form with
a maximum density stopped the tree stage (DPL-0033, tap cells under a partial blockage). At the
fourth channel a supply strap crossed the pin edge, and the SRAM's supply stacks under it stood on
the edge; with a pair every 39 um (c10) every pin edge lies in a gap between straps.

The reading of the plan found the port buffers of the west pins and the clock roots in the
north-west corner in c7 and c10, up to 127 um from their pins, because lane 0's SRAM and its halo
left no rows at the west edge (design review C1). c11 kept 14 um for them, which the tap stage
dropped as 259 sites; c12 keeps 14.5 um, and its port buffers stand at x 1.2 to 8 um beside their
pins, its placement slack rose to +53.6 ps and its tree's arrivals came 20 to 25 ps earlier. Its
global route overflowed by 20 single tracks along the north edge room over the band lanes, where
the placer spread the register block (u_regs from x 99.5 um). A region for the register block in
the column's top (c13) moved the overflow to the result port's corner and made the tree 30 ps
later, and c14, c12 without the sizing and the SRAM interface region of c11, made it 50 ps later.
c12 was therefore routed with its 20 single-track overflows, against the rule of routing only a
floorplan with none; detailed routing and the ECO round closed it with no violation. The overflow
stays a listed weakness.

Bank gates near their registers
-------------------------------

On c12 the own gate distance check failed: ``u_buffer.clockgate$_1`` stood 47.1 um from the centre
of its four registers (``u_buffer.sample_q[0..3]`` at x 71.5 um, the gate at x 118.1 um), and
``u_regs.clockgate$_34`` 40.1 um from the centre of its twelve (``u_regs.cfg[280..291]``, spread
from x 8 to 170 um along the north edge). A merged cluster keeps the gate nearest its centre, but
an enable with a single gate keeps that gate where placement left it. Three forms of the fix were
tried on c12's databases:

- moved to their registers' centre in the tree stage, before the tree is built: one gate moved,
  and the tree came out 28 ps later (406.3 ps at the final stage by the router's timing);
- moved in the ECO round after its repairs: both moved, but hold at FF fell to -0.1 ps;
- moved in the ECO round ahead of its balancing pass and repairs (``FLOW_GATE_REACH=30``, the
  layout of release 1.5): both moved, setup +9.6 ps at SS and hold +10.0 ps at FF by the router's
  timing, core_clk arrivals 327.2 to 378.5 ps, no router violation, and the worst gate 19.3 um from
  its registers' centre. The twelve u_regs registers' fab_clk arrival rose by about 55 ps, so
  fab_clk's spread is 61.6 ps, which no limit bounds.

These were tried on c12's routed database, which the ECO round alone changed. The sign-off subset
on that layout (commit 7ff218f) then failed the placement check: 322 of lane 2's cells stood in
lane 1's SRAM interface region, whose box overlapped lane 2's from y = 93.8 to 100.9 um. c15
starts that box above lane 2's region. The change moved the tree again: its arrivals at the tree
stage came 30 ps later than c12's (360.0 to 409.3 ps), and the ECO round's balancing brought them
to 344.1 to 381.6 ps with a spread of 37.5 ps, the narrowest of the trials.

Sign-off of the release layout
------------------------------

r25 is the whole sign-off run ``signoff run signoff/vber_compact.toml --record`` on c15, as
``make compact-views`` built it from commit b22f34f (41 minutes, beside other work). It gave
SIGNOFF PASS, 30 checks, the lock included::

  figures: setup_slack_ns=0.016618 hold_slack_ns=0.013869 power_mw=82.413 ir_drop_pct=1.967
  drop/VDD 1.9671 % (at most 3), 13.8 mV at clkbuf_3_0__f_core_clk (235.332, 40.77)
  drop/VSS 1.9616 % (at most 3), 13.7 mV at clkbuf_leaf_2_core_clk (214.272, 101.52)
  clock_latency_ns=0.3495 clock_skew_ns=0.0424 port_skew_ns=0.0198 placed_cells=77831
  mutants 28 of 30, control 18 of 20; lines 98.761 %; drc_violations=0

The release run ``signoff run signoff/vber_compact.toml --release`` on the same layout (commit
a2377a9, 36 minutes) gave SIGNOFF PASS with 31 checks, its record check within 2% of r25's figures.
Its DRC draw and two seeded draws (163 of the 392 windows, the compact die being 28 by 14 windows)
were recorded in ``compact/drc`` at commit cee8242; the records there now are those of the layout
built from the mended sources (``reset_mend.rst``).

The own checks (``make compact-checks compact-gated compact-gate-distance compact-lef-pins
compact-check-floorplan``, with the router's extraction) all passed but the clock report on the
tree-stage database, which gave 380.6 ps of insertion against 380 (0.6 ps over), with 44.3 ps of
skew; the routed and final databases give 357.4 and 354.9 ps with 46.8 and 33.5 ps, and after the
release run, with the sign-off extraction on the final database, 368.1 ps and 33.0 ps. The latest
sinks at the tree stage are lane 1's ``out_*`` registers behind ``clockgate$_28``, fed by a
BUFx4f leaf in the north edge room 25 um above the gate; the tree's upper buffers stand in the
edge room and the root band, since the band lanes' regions take the rest of the band. Not tried:
letting the tree's buffers join the band lanes' regions, or a stronger leaf there.

Sign-off subsets
----------------

==========  ===========  ==========  =========  ==============  ==============
Trial       Setup SS ps  Hold FF ps  Power mW   Drop VDD / VSS  Clocks
==========  ===========  ==========  =========  ==============  ==============
c2          +17.3        +11.4       80.896     4.15% (fail)    pass
c3          +18.8        +9.8        79.760     2.11%           pass
c6          +18.7        +9.8        79.930     1.92% / 1.81%   pass
==========  ===========  ==========  =========  ==============  ==============

c2's drop failed at a rail end beside lane 1's histogram SRAM in the band, 4.5 um from its last
VDD stack, where two BUFx16f tree buffers stood (29.1 mV at (110.9, 133.1) um). No later floorplan
has an SRAM in the band's interior. The figures of c12 are those of the whole run (README).

Die by use
----------

``make area-use`` on the final DEFs of 1.4 (``runs/area/lp_area.rst``) and of c12:

==============================  ================  ================
Part                            1.4 (um2, % die)  1.5 (um2, % die)
==============================  ================  ================
Die                             41,707.5          37,536.9
SRAMs                           15,449 (37.0)     15,449 (41.2)
Pin channels                    5,040 (12.1)      2,335 (6.2)
West strip                      839 (2.0)         340 (0.9)
Soft blockages, channel mouths  none              191 (0.5)
Rows in guide regions           12,793 (30.7)     14,392 (38.3)
Rows outside regions            5,128 (12.3)      2,990 (8.0)
Core without rows               1,529 (3.7)       1,027 (2.7)
Cells (density of all rows)     10,800 (60.3%)    10,609 (61.0%)
Lanes, cells over rows          75.0 to 81.0%     64.9 to 71.6%
Root band                       55.2%             58.0%
East end or column top          24.3%             42.3%
Edge room                       15.9%             45.3%
==============================  ================  ================

The pictures of the trials' final layouts are ``trials/NAME_final.png`` (c1, c2, c3, c6, c7, c8a,
c10, c12, c13) and their routing congestion ``trials/NAME_congestion.png`` (c7, c8a, c10, c12,
c13). The congestion pictures come from OpenROAD's own global route of the tree-stage DEF
(``make congestion-image``), which reports no overflow where the router counts a few tracks, and
shows the SRAMs as full, since it counts their obstructions as use; the router's figures in the
table above are the ones judged. The trials up to c6 kept no tree-stage DEF, so they have no
congestion picture.
