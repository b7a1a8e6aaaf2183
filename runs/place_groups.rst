Lane regions that held no cells (r01, r02)
===========================================

The first placements of the full RTL stopped before timing. In r01 the
global placer refused the design::

  [INFO GPL-0014] Region name: top-level.
  [INFO GPL-0019] Utilization:                   155.489 %
  [ERROR GPL-0301] Utilization 155.489 % exceeds 100% in region top-level.

The four lane groups were empty. The database keeps the brackets of
generate-block names escaped (``g_lane\[0\]``), so the name pattern of the
floorplan script matched nothing, and every lane cell had to fit outside
the lane regions. The floorplan script now compares names with the
escapes removed.

In r02 each lane group held its 12,200 cells at the floorplan, yet the
placer still put only 1,147 um2 into each region, and detailed placement
failed::

  [ERROR DPL-0036] Detailed placement failed, 83566 sites short: ...

The scan swap replaces every flop by a new SDFHx1 instance, and the new
instance had lost its group. The swap now adds it to the group of the flop
that it replaces.

========================= ============== ==============
Figure                    r01            r02
========================= ============== ==============
cells in the lane groups  0              12,200 each, flops lost at the swap
top-level utilization     155%           82%
result                    GPL-0301       DPL-0036
========================= ============== ==============
