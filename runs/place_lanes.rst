Shared lane logic, chain ends and the edge room (r08 to r10)
============================================================

With the root band in place, r08 fell to -212.4 ps on paths from the
shadow configuration into the lanes::

  Startpoint: u_core_regs.cfg[194]
  Endpoint:   g_lane[1].u_lane.u_sova.gain_square[10]
     12   44.1  125.1  140.6  332.8 ^ g_lane[0].u_lane.u_sova._18944_/Y (INVx8_ASAP7_75t_SL)
     18   43.9   22.3   13.1  499.6 v rebuffer560/Y (INVx8_ASAP7_75t_SL)
                             905.3   data arrival time
                            -212.4   slack (VIOLATED)

Synthesis had optimised across the lane borders and merged the logic of
the shared gain setting, so that one gate in lane 0's region drove all
four lanes. The lanes now keep their borders in synthesis. The same run
showed scan_out[1] 204 ps late: chains ran in columns, so the west chains
ended far from the scan ports on the east edge. Chains now run in
horizontal bands, west along the lower half and back east along the upper
half, so both ends of every chain lie at the east edge.

r09 was worse again, -301.1 ps, from the sample port::

     1   43.0  134.8   47.7  344.0 ^ smp_valid (in)

The root band and the lane regions reached the west and north core edges,
and since port buffers join no region, the buffers of the sample and
result ports had to stand outside them, far from their pins. Every region
now keeps 3 um from the west and north edges. The lanes need over 70% of
the band west of the SRAM row's end, so they take its full width, up to
the east edge, at 62% starting density.

========================= ============ ============ ============
Figure                    r08          r09          r10
========================= ============ ============ ============
WNS (ps)                  -212.4       -301.1       +23.3
TNS (ps)                  -4,160.7     -48,061.7    0.0
worst path                lane gain    sample port  detector ACS
========================= ============ ============ ============

In r10 the worst paths are the detectors' add-compare-select and
reliability updates (path_metric, rho_q, +23 to +28 ps). The worst stall
path, from u_result.stall_q to the sample SRAM enables (u_buffer.ce_q[8]),
has +107.8 ps, and the worst broadcast path, from the root register
u_broadcast.root_valid_q to lane 0's input register, +507.8 ps. The
placed design holds 63,707 cells (3,176 taps and end caps aside),
10,236 um2 of cells and 63% utilization with the macros; 9.0% of the
cells are SLVT. The floorplan check passes on the floorplan and on the
placed design, and the early sign-off passes in both modes.
