Adder chains in RVT (r03 to r05)
================================

r03 was the first placement that ran through. Synthesis had mapped 77% of
the cells to RVT and built the adders of the noise injector and of the
detector's branch metrics as ripple chains of FAx1::

  Startpoint: g_lane[1].u_lane.u_noise.sample_2[0]
  Endpoint:   g_lane[1].u_lane.u_noise.out_sample[0]
     ... ^ u_noise._0694_/CON (FAx1_ASAP7_75t_R) ... eight FAx1 stages ...
                             735.6   data arrival time
                             -40.4   slack (VIOLATED)

The path had no long wire: the cells alone were too slow. Synthesis now
takes LVT as the base flavour and bars FAx1, so that adders are built from
gates with a carry network that follows the timing. The RVT library stays
loaded for the cells that the RTL instantiates and for the port driver of
the SDC. Synthesis gave 59,176 cells for 57,363 (3% more) and 24,049 um2
for 23,904, and its own estimate went from 37 ps short to 1 ps to spare.

r04 ran on RTL that changed at the same time, and its worst path moved to
the capture port (``place_capture.rst``). r05, on the next detector RTL,
gave -12.9 ps with all lanes' detector paths within 8 ps.

========================= ============ ============ ============
Figure                    r03          r04          r05
========================= ============ ============ ============
RVT share at synthesis    77%          0%           0%
SLVT share at synthesis   6.7%         6.1%         6%
WNS (ps)                  -40.4        -92.4        -12.9
TNS (ps)                  -754.4       -838.5       -42.6
worst path                FAx1 chain   capture port capture port
========================= ============ ============ ============
