Grid trials t1 to t7
====================

The grid of r18 dropped 10.8% on VDD and 16.8% on VSS, and its stacks left 8 markers of V1.S.3 in
the deck's sample. The new grid is derived in the plan (Power grid): 2.0 um straps with 1.0 um
gaps on M9, the same straps on M8 beneath them, a stack from every rail to every strap of its net
(one every 6.0 um along each rail), fed only at the M9 strap ends on the north and south edges.
Each trial was built from the same synthesized netlist with ``make gds FLOW=build/tN`` and judged
with ``signoff run signoff/vber.toml -D flow=build/tN --only power,ir,drc,routing,slack,clocks,electrical
--out build/trial_N``. Setup is at SS and hold at FF by the router's extraction; insertion and
skew are the project's clock report (at most 380 and 60 ps). Drop figures rest on the SRAMs'
estimated 3 mW and 1 mW and are estimates.

t1: the derived grid
--------------------

The first build had M2 routing blockages that overlapped the grid's own M2 pads. The router left
281 violations: 220 Min Step on M8, where the grid generator's M8 fill pieces stuck 8 nm out of
the strap edge at the SRAM stripe stacks, 55 Minimum Cut on V7, where an SRAM stripe ended under
the edge of a 2.0 um strap and its stack held a single cut (the technology LEF asks two cuts for
metal over 1.805 um), and 6 on M2 where four pins could only be reached through a blockage. The
sign-off trial of t1 was cut off and gave no figures.

t2: fill and single-cut stacks removed, blockages apart from the pads
---------------------------------------------------------------------

The M8 fill pieces are removed, since the M8 strap now covers every stack's M8 pad, and the 55
single-cut stacks are taken out (each stripe keeps its other stacks). The M2 blockages stand one
M2 spacing away from each V1 array's pad. The router left 16 end-of-line violations between scan
enable buffer outputs and blockage ends, which 13 rounds could not mend.

The drop met the limit for the first time: 2.57% on VDD and 2.59% on VSS. Both worst points lay in
the top rows at the north edge, among clock buffers:

::

  drop/VDD  2.5699 % (at most 3), 18 mV at clkbuf_leaf_89_core_clk (169.236, 141.75)
  drop/VSS  2.5907 % (at most 3), 18.1 mV at clkbuf_4_2__f_core_clk (183.654, 141.48)

The clock tree was the cause. The legalizer keeps every cell of no group out of the lane regions,
so the tree builder's buffers for lane registers stood in the strip above the lanes and in the gap
at the SRAM row's east end, 331 of them with 142 driving loads over 30 um away. The latest sink
was clocked 80 ps after the earliest, the ECO's balancing added 1,665 buffers, and the final
layout missed hold by 51.6 ps at SS.

t3: V1 blockages, free cells join the regions
---------------------------------------------

The M2 blockages gave way to V1 blockages on the neighbouring tracks, and free cells that stand in
a region join it before each legalization. The router left no violation. The drop got worse
(3.83% on VDD, 4.56% on VSS) and the deck found 26 V1.S.3 markers in its sample:

::

  fail drop/VSS: 4.5624 % (at most 3), 31.9 mV at clkbuf_leaf_21_core_clk (238.896, 93.42)
  fail rule/V1.S.3: 26 of 'Min. corner-to-corner spacing between two V1 instances ...' at (79.20, 89.12)

The leaf buffers that the tree builder had put east of the SRAM row were legalized into the
nearest row of lane 3, one row of twelve leaf buffers at y = 93.4 um. The V1.S.3 markers were not
signal cuts: the layout at each of five markers shows a stack's outer cut corner to corner with a
V1 cut inside an SDFHx1, whose LEF holds V1 in its pins and obstructions. The router never sees
that pair, since both shapes are fixed before it runs. The own clock report read 383.3 ps of
insertion and 60.9 ps of skew, just over its limits.

t4: trunk rule of 160 nm
------------------------

M6 and M7 allow only the widths of their width table (32, 160, 288 nm and up), and the router
wrote the plan's 64 nm trunk as minimum-width taper (2,610 um of it in t3). With 160 nm and 72 nm
spacing only 15 um were taper, but the tree came out 53 ps later (insertion 436.0 ps, skew
71.0 ps), far over the budget, so the rule keeps the least width with double spacing.

t5: leaf buffers among their loads, stack cuts trimmed at the cells' cuts
-------------------------------------------------------------------------

Right after the tree is built, each clock buffer whose loads lie mostly in one region moves to
their centre and joins that region. Before the detailed route, every stack cut that stands within
31 nm of a cell's own V1 cut corner to corner, or 18 nm side by side, is dropped from its array
(571 cuts of 555 arrays; the other cuts of each array stay). The tree's balancing needed 530
buffers instead of 2,480, and the clock report passed (347.3 ps, 51.9 ps). The deck's sample
found no V1.S.3 marker, and a full-die run of the deck's four V1 spacing rules on the final GDS
found none either, where the same run on t3 found 51; it found two V1.S.4 pairs inside the kit's
DFFASRHQNx1, a class that stock blocks have. VDD met the limit and VSS did not:

::

  drop/VDD  2.8621 % (at most 3), 20 mV at g_lane[1].u_lane.u_sova.clockgate$_114 (77.355, 139.59)
  fail drop/VSS: 4.0321 % (at most 3), 28.2 mV at clkbuf_leaf_162_core_clk (218.538, 112.86)

Both worst points are rail piece ends beside a histogram SRAM's halo, with a leaf buffer or clock
gate at the end. The rail piece at y = 112.86 um starts at x = 217.94 um, and the VSS strap at
217.33 um covers its first 0.39 um. The grid generator put no stack into that partial overlap, so
the end hung 5.3 um beyond the first stack.

t6: stacks at the rail piece ends
---------------------------------

Where a rail piece's end lies more than 3 um from its first stack and a strap of its net covers
enough of the rail near the end, a stack from M1 to M8 is added inside both the rail and the M8
strap (105 such stacks). 793 ends have no such strap and keep a hang of 3 to 5.9 um. The drop fell
to 1.99% on VDD and 2.23% on VSS, with both worst points among leaf buffers inside the lanes:

::

  drop/VDD  1.985 % (at most 3), 13.9 mV at clkbuf_4_0__f_core_clk (182.25, 116.91)
  drop/VSS  2.2264 % (at most 3), 15.6 mV at clkbuf_leaf_12_core_clk (147.906, 108.54)

The router left 210 Rect Only violations on M5 and M6, two at each added stack. The grid generator
adds a fill piece on M5 and M6 at every stack, so that the union of the pads of two vias on one
layer is a rectangle, and the added stacks had copied the vias alone.

t7: the fill pieces with the added stacks
-----------------------------------------

The added stacks take the fill pieces of the stack that they copy. The router left no violation,
and every layout check of the sign-off command passed: slack, clocks, electrical, routing, grid,
LVS, power, drc with no V1.S.3 marker in its sample, and the drop.

::

  drop/VDD  2.146 % (at most 3), 15 mV at clkbuf_leaf_1_core_clk (109.89, 107.73)
  drop/VSS  2.0577 % (at most 3), 14.4 mV at clkbuf_leaf_115_core_clk (147.744, 113.4)
  setup/func/SS  0.017753 ns (at least 0)
  hold/func/FF   0.007388 ns (at least 0)

The deck's V1 spacing rules over the whole die of t7 found no V1.S.3 marker. A second build of
t7 from its power grid onward gave the same DEF and netlist byte for byte.

Results
-------

====== ============ ============ ========== ========== ============ ============ ==========
Trial  Router       Setup/hold   Insertion  Skew       VDD drop     VSS drop     V1.S.3
====== ============ ============ ========== ========== ============ ============ ==========
r18    0            +9.6/+14.8   316.8      50.6       10.8%        16.8%        8
t1     281          +10.1/+13.8  n/a        n/a        n/a          n/a          n/a
t2     16           -0.2/-30.8   n/a        148.4 (f)  2.57%        2.59%        n/a
t3     0            -5.3/+13.4   383.3      60.9       3.83%        4.56%        26
t4     0            +8.2/+14.0   436.0      71.0       n/a          n/a          n/a
t5     0            +10.2/+10.0  347.3      51.9       2.86%        4.03%        0
t6     210          +10.3/+9.9   n/a        n/a        1.99%        2.23%        n/a
t7     0            +9.5/+9.9    345.3      44.3       2.15%        2.06%        0
====== ============ ============ ========== ========== ============ ============ ==========

(f) is the flow's own spread of late arrivals. n/a marks a figure that the trial's run did not
make.

Not tried: straps on M8 across the rows (the 1 um rule leaves the other net's rails beneath them
without stacks), a second net's stacks in the partly covered rail ends where no strap of its own
net reaches, and M3 stitches between the rail ends of neighbouring rows.
