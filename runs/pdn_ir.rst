Power grid and static drop (pdn_1, not adopted)
===============================================

The delivered layout r18 missed the static drop limit of 21 mV at TT, with 75.8 mV on VDD and
117 mV on VSS. Two causes were found in the grid. The M1 rails were fed by a via stack only where
an M9 strap of their own net crossed them, every 10.8 um, and where that strap fell inside a macro
or its halo the rail piece beside it was fed from one end. Which net lost its stack depended on the
strap order at each macro edge: east of lane 1's histogram SRAM (halo edge at x = 147.3 um) the VDD
strap at 149.58 um fed the rails 2.3 um from the halo, while the nearest VSS strap was at 154.98 um,
7.7 um away, beside a group of clock buffers. That is why VSS was worse there. The second cause is
that the M8 straps do not exist over the logic. The rails' stacks, built in the first pass, obstruct
the second pass's M8 straps, so M8 survives only over the SRAMs and at the east edge (48 pieces).
The M9 straps alone carry the current from the die edges, and the median drop of 15 to 16 mV comes
from them.

Run pdn_1 kept the parent's straps at their places but added M9 straps between them, one every
1.8 um (0.8 um wide, VDD and VSS in turn), with two-cut stacks to every rail. Each rail then has a
stack of its own net every 3.6 um. The chain from placement through the ECO round ran with it.

========================= ================ ================
Figure                    r18              pdn_1
========================= ================ ================
VDD drop, worst           75.8 mV          36.3 mV
VSS drop, worst           117.3 mV         33.5 mV
VDD / VSS median          16.2 / 15.3 mV   17.3 / 15.0 mV
pins over 21 mV (VDD)     33,090           17,583
pins over 21 mV (VSS)     25,803           6,273
power, workload           88.0 mW          90.9 mW
setup SS / hold FF        +14.4 / +13.8 ps +13.8 / +11.1 ps
V1.S.3 markers            8                182
routing                   pass             pass
========================= ================ ================

The peaks fell by half or more, but the median did not move: only the parent's straps are fed,
they are now half as wide, and with no M8 over the logic the added straps reach the feed points
only through the rails and the M8 over the SRAMs. Both worst points now lie in one group of clock
leaf buffers just east of the sample SRAM row's end (241.5, 90.5). The deck found 182 V1.S.3
markers against 8 before, every one at the outer edge of a stack's V1 pair; the one examined
meets a signal V1 on the next M2 track corner to corner, 28 nm apart. The change was therefore not adopted.

What was not tried, each a candidate for the next attempt: M8 straps over the logic built before
the rails' stacks, so that the added M9 straps reach the fed ones; fixed via cells with M2 end caps
at the bottom of the stacks, which move the neighbouring cut under the looser V1 rule; and spreading
the clock leaf buffers east of the SRAM row's end. M2 follow-pin rails were tried in a grid trial
and gave continuous V1 arrays along every rail, so they were dropped. The figures of pdn_1 come
from the sign-off command's power, ir, grid, drc, routing and slack checks on that layout alone.
