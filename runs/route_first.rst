First routes: pin access, idle clocks and the scan enable (r12 to r14)
======================================================================

r12 stopped in the detailed router before its first iteration::

  [ERROR DRT-0073] No access point for g_lane\[3\].u_lane.u_hist.u_ram/rd_out[0] (fakeram7_256x32).
  2970 pins have none ... 2970 pins of blocks lie on no track of their layer

The SRAM pins sit on M4 at 0.048 um steps from the macro's origin, and the M4 tracks run at the
same pitch from 0.012 um. The floorplan had put the sample row on the core edge (y = 1.08 um) and
the histogram SRAMs 42 um below the region top, so every origin was half a pitch off the track grid.
The floorplan now rounds each macro's y to a whole number of pitches (1.104 um for the row), and
the pins are on tracks.

r13 routed with no router violation, but its stage reports read +35 ps of setup slack at SS with
clocks at 112 to 193 ps. The routing stage read the constraints as the placement did, so its clocks
were not propagated and its port budgets counted from the ideal edge. Every stage after the tree now
sets clock_tree_built before reading the constraints and propagates the clocks. The sign-off slack
check on r13 gave the real figures::

  fail setup/func/SS: -0.000303 ns ... 1 of 27375 endpoints miss
  fail hold/func/FF: -0.015588 ns (at least 0), u_buffer.we_q$_SDFF_PP0_/QN to u_buffer.g_sram[6].u_sram.u_ram/we_in
  fail slew/func/SS: 24 pins over; worst load_slew13075/A 0.3546 ns (at most 0.32), scan_en_buffer_0_200/A 0.3358 ns

r14, with propagated clocks, passed the sign-off slack check in both modes at every corner (39 of
39 items). Its electrical check still found 36 pins over the slew limit at SS, on the scan enable
tree and on hold buffers at the ends of long nets. The func constraints hold scan_en at 0, so its
tree carries no slew in the flow's timing, and repair never saw it. Electrical repair now runs with
that case analysis lifted.

Global routing left 183 gcell edges over the adjusted capacity at the north-east corner of the
sample SRAM row with the platform's 25% held back on every layer. Over the SRAMs only M6 runs east
and west, so the corner is where the traffic between the east end and the root band crowds. With
25% held back on M2 and M3 (pin access), 15% on M4 and 5% above, 7 to 26 edges remain over by one
track each, every one with free tracks, and the detailed router finished each run with no violation.

========================= ============ ============ ============
Figure                    r12          r13          r14
========================= ============ ============ ============
router violations         not routed   0            0
GR edges over capacity    25           14           26
setup WNS, SS (sign-off)  n/a          -0.3 ps      met
hold WNS, FF (sign-off)   n/a          -15.6 ps     met
slew pins over (SS)       n/a          24           36
register clock skew (SS)  n/a          n/a          62.2 ps
========================= ============ ============ ============

Not checked on these runs: DRC and LVS on the GDS, power and IR drop, which need a whole sign-off run.
