First sign-off checks of the final layout (r16 to r18)
======================================================

r16 is r15e with slew repaired again after the ECO round's hold buffers. The sign-off command ran
its layout and timing checks on it (placement, macros, grid, routing, antenna, LVS, DRC, corners,
parasitics, slack, electrical). All passed but two::

  fail slew/func/SS: 32 pins over; worst g_lane[2].u_lane.u_sova.clockgate$_238/SE 0.3537 ns (at most 0.32)
  fail rule/M6.W.2: 22 of 'Max. vertical width of M6 : 640nm' at (137.94, 133.38) ...
  fail rule/V1.S.3: 175 of 'Min. corner-to-corner spacing between two V1 instances ...' at (241.45, 93.94) ...
  fail rule/V6.S.1-2-3: 9383 of 'Min. spacing between V6 : 45nm' at (241.45, 91.80) ...

The DRC markers lie in the power grid's via stacks, not in signal routing: x = 241.38 um is an M9
strap, and (137.94, 133.38) is an M5 strap over lane 1's histogram SRAM under an M8 strap. The stacks
from M9 to the M1 rails used the default cut pitch, which puts V6 and V1 cuts closer than the deck
allows, and the stacks from M8 down to the SRAMs' M5 straps carried M6 pads as tall as the M8 strap
(1.6 um, against 0.64 um). The grid now gives both connections a cut pitch of 0.078 um and keeps the
SRAM stacks to four rows of cuts.

The slew misses are on the scan enable tree's leaves in lane 2, which the func constraints hold
constant. The electrical repair with the case analysis lifted mended them on the router's
extraction but not on sign-off's, which reads these 32 loads slower.

r17 is the same flow with the grid change and a setup margin of 10 ps in the ECO round. The grid
change moved the placement a little, and with it the tree: the balance added 302 buffers, and the
registers arrive within 48.1 ps at SS (314.2 ps at the latest). One path misses on the router's
extraction, the asynchronous reset into its synchronizer::

  Startpoint: core_rst_n (input port)
  Endpoint: u_core_reset.u_first (recovery check)
     ... about 60 repair buffers across the die ...
                             -17.8   slack (VIOLATED)

The reset synchronizer stands at (248, 71.5) um, in the east end, while core_rst_n enters at the
south-west corner. Nothing held the synchronizer beside its pin, and the placer drew it towards the
core that its output resets. In r16 the same path met by 41 ps. In r18 a small region in the west
edge room above the SRAM row holds the asynchronous pair (u_core_reset.u_first and u_second), and
the two ordinary flops behind them stay free, since their path to the core is a clocked one.

r18 passed the sign-off slack, electrical, routing and LVS checks. The DRC deck still finds::

  fail rule/V1.S.3: 8 of 'Min. corner-to-corner spacing between two V1 instances—both without a
  5 nm M2 end-cap : 30nm' at (149.71, 130.39) in vber, (30.65, 113.69) in vber, (3.65, 101.00) ...

All three places named lie under M9 straps (x = 149.58, 30.78 and 3.78 um), so they are V1 cuts of
the rails' via stacks meeting another V1 corner to corner, the stack's own neighbour or a signal via
beside it. The technology LEF that the router and pdngen work from has no corner-to-corner rule for
V1, and the deck ran on a sample of the die's windows, so more may stand. They are open.

========================= ================ ================ ================
Figure                    r16              r17              r18
========================= ================ ================ ================
setup WNS, SS (router)    -0.7 ps          -17.8 ps (reset) +9.6 ps
setup and hold, sign-off  met (39 of 39)   not run          met (39 of 39)
hold WNS, FF (router)     +11.1 ps         +10.6 ps         +14.8 ps
register skew, SS         55.3 ps          48.1 ps          50.6 ps
insertion, SS             342.9 ps         314.2 ps         316.8 ps
DRC markers (deck)        9,580            stopped          8 (V1.S.3)
slew pins over (SS)       32               stopped          0
router violations         0                0                0
cells                     73,737           72,006           72,357
========================= ================ ================ ================

The sign-off run on r17 was stopped once r18 was built. The skew and insertion figures are the
project's clock report (arrival midway between early and late, at SS on the router's extraction).

Power and IR drop on r18
------------------------

The remaining layout checks ran on r18 as well: placement, macros, grid, corners, parasitics, sdc,
constrained, exceptions and power passed (88.0 mW on the workload run, the SRAMs at their estimated
power), and the static drop failed on both rails::

  fail drop/VDD: 10.826 % (at most 3), 75.8 mV at clkbuf_leaf_211_core_clk (240.732, 91.53)
  fail drop/VSS: 16.762 % (at most 3), 117 mV at rebuffer668 (147.528, 141.48)

The median drop is 16 mV on VDD and 15 mV on VSS, within the 21 mV limit; the peaks are local. The
cells draw their current through M1 rails 0.018 um wide, which the platform rates at about 70 ohm
per um, fed only where an M9 strap's via stack lands, every 10.8 um for each rail. Where a strap
falls inside an SRAM or its halo, the rail piece beside the macro is fed from one end over twice
that length: both peaks lie beside macros, one east of the sample SRAM row's end and one beside
lane 1's histogram SRAM at the top of the core. The grid needs parallel M2 rails and stacks at
least every 5.4 um, or stacks at the macros' edges, and a new drop analysis; this was not done.
