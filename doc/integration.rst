Integration notes
=================

Selenga-VBER is delivered as one flat hard macro, ``vber``, on ASAP7, in two layouts of one
synthesized netlist. Release 1.4 is the low-power layout in the die and pins of release 1.1, 287.658
by 144.990 um, and release 1.5 is the same netlist laid out in a compact die of 274.212 by 136.890
um. Both have the same ports, registers (ID version 2), port budgets, clocks and resets, and the
SoC carries one instance of either. ``make lp-views`` writes the views of 1.4 to
``build/lp/views/`` and ``make compact-views`` those of 1.5 to ``build/compact/views/``, each from
its final layout. ``make views`` builds the views of the plain layout in ``build/views/``, which is
not offered.

============================  =====================================================================
File                          View
============================  =====================================================================
vber.gds                      layout, merged with the cells' drawn views
vber.lef                      abstract, with every routing layer obstructed
vber_ss.lib                   timing model at SS (0.63 V, 100 C)
vber_tt.lib                   timing model at TT
vber_ff.lib                   timing model at FF
vber.v                        final netlist
vber_ss.spef and others       extracted parasitics of each corner
vber_func_ss.sdc and others   constraints of the functional mode at each corner
vber_shift_ss.sdc and others  constraints of the scan shift mode at each corner
============================  =====================================================================

Each SDC file stands alone and is read with the netlist, the SPEF of its corner and propagated
clocks. Its port delays are numbers against the clock edge. Each budget is moved by the clock
arrival at the reference register (see Clocks) on the final tree at that corner, the late arrival
for -max and the early one for -min, as sign-off counts it.

The LEF and the three Liberty files of each layout are also committed, in ``views/1.4`` and
``views/1.5``, and sign-off compares them with a fresh build. The ports and registers are specified
in :doc:`interface`, and the floorplan, clocking and power grid are derived in :doc:`plan`.

The figures on this page come from the whole sign-off run r26, which built both layouts from a
clean checkout of commit a5c9541 and signed them off with the configurations
``signoff/vber_lp.toml`` (1.4) and ``signoff/vber_compact.toml`` (1.5). The sections give the
figures of 1.4, with those of 1.5 beside them where they differ. ``make lp-checks`` and ``make
compact-checks`` run the project's own checks on each layout, among them the abstract and model
checks described below, and all eight passed on both layouts in r26.

The layouts of releases 1.0 to 1.3, and the first layouts of 1.4 and 1.5, are no longer offered
and are described at commit cee8242. The 1.5 GHz grade of release 1.3 was laid out again from the
current sources, but it is not signed off and is not offered. The history of the releases is in
:doc:`releases`.

Pins
----

Every signal pin is a 24 by 84 nm shape that touches the die edge. Positions are measured along
the edge from its south or west end.

=====  =====  =============================================  ==============  ==============
Edge   Layer  Pins                                           1.4 (um)        1.5 (um)
=====  =====  =============================================  ==============  ==============
west   M4     core_clk, fab_clk, core_rst_n, from the south  5.72 to 5.92    5.72 to 5.92
west   M4     smp_valid, smp_data, smp_ready                 87.23 to 93.47  87.23 to 93.47
north  M5     res_valid, res_data, res_ready                 115.55 to       163.07 to
                                                             177.37          224.89
north  M5     AHB-Lite slave, irq, fab_rst_n                 240.35 to       226.91 to
                                                             285.66          272.22
east   M4     scan_en, scan_in, scan_out                     2.08 to 142.91  1.98 to 134.94
=====  =====  =============================================  ==============  ==============

No pin is on the south edge, along the sample SRAM row. The clock pins are the lowest three of
the west edge, at the southwest corner beside the SoC's clock generator. The sample port is above
the SRAM row and the AHB port east of the SRAM row's end. The result port lies over the middle of
the lanes in 1.4 and over the east end of the sample SRAM row in 1.5, where the row ends at x =
200.13 um. The AHB pins in use lie between 249.56 and 271.16 um in 1.4 and between 236.12 and
257.72 um in 1.5. The unread inputs (ahb_hburst, ahb_hprot and ahb_htrans[0]) are spread over the
rest of the span. The scan outputs are grouped at 85.98 to 87.61 um in 1.4 and 81.18 to 82.72 um
in 1.5, and the scan inputs are spread over the east edge.

The 1.4 abstract is the 1.1 abstract byte for byte, so a SoC floorplan with a 1.1 slot takes 1.4
with no change to its floorplan, routing or grid connection. ``make lp-lef-same`` holds it to that
file, and passed on r26's build. The 1.5 abstract keeps every pin on its 1.4 edge, in its 1.4 order,
on its layer and with its shape, which ``make compact-lef-pins`` and the sign-off frozen check hold;
both passed on r26's build. The abstract check of each layout holds the LEF to the sides, layers and
spans above and checks that its signal pins are those of the Liberty. In r26 every pin of both
layouts is where it is planned.

Power
-----

The block has one supply pair, VDD and VSS. Its grid has straps 2.0 um wide and 1.0 um apart on
M9, VDD and VSS in turn, so that each net repeats every 6.0 um. Every strap runs north-south across
the whole block, and an M8 strap of the same net and outline lies under each M9 strap. The straps
end on the north and south edges, and no strap ends on the east or west edge.

==========================================  ===========================  ===========================
Grid                                        1.4                          1.5
==========================================  ===========================  ===========================
VSS straps on each of M8 and M9             48, centred at x = 1.329 +   46, centred at x = 2.106 +
                                            6k um (k = 0 to 47)          6k um (k = 0 to 45)
VDD straps on each of M8 and M9             48, centred at x = 4.329 +   45, centred at x = 5.106 +
                                            6k um (k = 0 to 47)          6k um (k = 0 to 44)
Outermost straps inside the east and west   0.33 um                      1.106 um
edges
==========================================  ===========================  ===========================

The SoC connects its own straps to the block's strap ends on the north and south edges, at the
same positions and widths, on M9 and M8. Every strap is a pin in the LEF, so each net has one strap
end per strap on each of the two edges and on each layer. In 1.4 the outermost straps stand 0.33
um inside the east and west edges, so the SoC must keep its own M8 and M9 shapes 1 um clear of
those edges (the kit's rules M8.S.8 and M9.S.8 ask 1 um from any edge of a shape over 1 um wide).
In 1.5 they stand 1.106 um inside, which keeps that distance to any shape outside the die. The LEF
obstructs M1 to M9 over the whole block, so the SoC can't route signals over the block on any
layer.

The specification's limit of 3% of the supply (21 mV at TT) holds from the SoC's supply to every
cell inside the block, with the drop of both levels added. The SoC may therefore add, up to the
block's strap ends, 21 mV less the block's own worst drop measured from those ends. Sign-off
measures that drop with ideal supplies at the strap ends on M9, over the bench's workload at TT,
and gives (allowances rounded down):

=====================================  ======================  ======================
Figure                                 1.4                     1.5
=====================================  ======================  ======================
Block power, workload at TT            79.6 mW                 80.1 mW
Worst drop on VDD                      14.2 mV (2.03%)         15.1 mV (2.16%)
Worst drop on VSS                      10.7 mV (1.52%)         12.9 mV (1.84%)
SoC allowance on VDD                   6.7 mV                  5.8 mV
SoC allowance on VSS                   10.3 mV                 8.1 mV
=====================================  ======================  ======================

In 1.4 the worst point of VDD lies in lane 1's histogram logic and that of VSS at a core_clk leaf
buffer in the east of the die. In 1.5 both lie at core_clk leaf buffers in the east column of the
lanes. These figures are estimates, since they take 3 mW for each sample SRAM and 1 mW for each
histogram SRAM.

Clocks
------

============  ==============  ================================================================
Clock         Frequency       Source
============  ==============  ================================================================
core_clk      1.35 GHz        the SoC's clock generator at the southwest corner
fab_clk       400 MHz         the fabric clock, asynchronous to core_clk
============  ==============  ================================================================

Each clock has a tree of its own inside the block, which starts at its pin. The Liberty models
carry each tree as a clock tree path from the pin, which the SoC's tree balances against. The
block's port budgets count from the register of the tree nearest its mean arrival, the reference
register. So the SoC's registers that talk to the block should see the clock at the block's pin
plus the reference register's latency. The two layouts have trees of their own, so the SoC
balances its trees against the models of the layout that it takes.

All latencies below are measured from the clock pin in ps. The trees are read from the models of
r26 in the test top of the model check, without derates, and the reference register's latency
from the flat block, with the 5% derates (early to late).

======  ========  ==============  ==============  ==============  ==============
Corner  Clock     1.4 tree        1.4 reference   1.5 tree        1.5 reference
======  ========  ==============  ==============  ==============  ==============
SS      core_clk  221.1 to 276.9  218.9 to 254.5  252.6 to 306.1  250.1 to 289.5
SS      fab_clk   242.8 to 259.3  228.8 to 261.4  182.5 to 238.6  172.2 to 198.4
TT      core_clk  178.5 to 221.3  176.2 to 203.0  197.4 to 235.2  192.6 to 222.2
TT      fab_clk   192.0 to 206.4  181.2 to 206.1  143.1 to 189.2  134.3 to 154.2
FF      core_clk  152.9 to 195.2  153.6 to 176.8  163.1 to 197.8  162.0 to 187.7
FF      fab_clk   165.0 to 178.6  155.8 to 176.9  121.5 to 164.0  114.1 to 130.7
======  ========  ==============  ==============  ==============  ==============

Note that the fab_clk tree of 1.5 spreads over 56.1 ps at SS, against 16.5 ps in 1.4.

The core tree of both layouts meets the specification's 380 ps of insertion delay and 60 ps of
skew. The project's clock report takes each register sink at SS from the clock source, without
derates:

======================================  ====================  ====================
Clock report at SS                      1.4                   1.5
======================================  ====================  ====================
Sign-off extraction, insertion / skew   298.3 ps / 40.5 ps    319.6 ps / 37.5 ps
Router's extraction, insertion / skew   293.2 ps / 43.7 ps    313.8 ps / 45.6 ps
Latest sinks                            lane 1 noise          extrapolator
                                        injector              registers
======================================  ====================  ====================

The models were written with the flow's own extraction of the final layout. Their minimum period
of core_clk is:

======  ========  ========
Corner  1.4       1.5
======  ========  ========
SS      729.7 ps  730.6 ps
TT      532.1 ps  530.3 ps
FF      478.6 ps  452.5 ps
======  ========  ========

Each lies below the 740.7 ps period. At SS it follows from a worst setup slack of 11.0 ps (1.4)
and 10.1 ps (1.5) on that extraction, while the sign-off extraction gives 15.5 ps and 14.9 ps of
setup slack at SS and 10.3 ps and 9.7 ps of hold slack at FF. The path behind the models' minimum
period at TT and FF is not given.

The model check reads each model in a test top that instantiates the block once, and compares the
model's tree with the earliest and latest register sinks of the flat block, both from the clock
source. In r26 they agree within 2.5 ps (1.4) and 2.1 ps (1.5) at every corner, against 10 ps
allowed.

Port timing
-----------

The SoC's logic outside the block may take the following share of each period, counted from the
block's reference register. The block takes the rest, less the clock uncertainty.

=================  ===================================================
Interface          Outside the block
=================  ===================================================
sample stream      40% of the core period (296.3 ps)
result stream      45% of the core period (333.3 ps)
AHB-Lite, irq      50% of the fabric period (1.25 ns)
scan               50% of the period of the chain's clock (370.4 ps on
                   core_clk and 1.25 ns on fab_clk in functional timing)
=================  ===================================================

Each input is characterized with a BUFx4_ASAP7_75t_R driver and each output with a 5 fF load. The
worst slacks inside the block in r26, of the flat block on the views' own SPEF, are:

=============  ===================  ===================  ===================  ===================
Interface      1.4 setup at SS      1.4 hold at FF       1.5 setup at SS      1.5 hold at FF
=============  ===================  ===================  ===================  ===================
sample stream  44.8 ps (smp_valid)  30.7 ps              66.9 ps (smp_valid)  19.6 ps
                                    (smp_data[32])                            (smp_data[20])
result stream  40.5 ps (res_ready)  34.2 ps (res_ready)  24.3 ps (res_ready)  41.2 ps (res_ready)
AHB-Lite, irq  595.9 ps             21.4 ps              423.1 ps             17.5 ps
               (ahb_hreadyout)      (ahb_hwdata[19])     (ahb_hrdata[1])      (ahb_hwdata[8])
scan           49.8 ps              27.3 ps              71.7 ps              20.8 ps
               (scan_in[13])        (scan_in[15])        (scan_in[10])        (scan_in[15])
=============  ===================  ===================  ===================  ===================

Every output has at least 43.0 ps of hold slack at FF in 1.4 (scan_out[14]) and 49.5 ps in 1.5
(scan_out[6]). The reset inputs have no budget. Inside the block each reaches its synchronizer
within one period of its own clock, with 703.0 ps (1.4) and 684.2 ps (1.5) of slack on core_rst_n
at SS.

The model check times every port of the test top against the model and compares the slack with
the flat block's at the same corner. A model may be at most 5 ps optimistic, which covers the
top's clock driver seeing the model's pin capacitance alone, and at most 5% of the port's budget
pessimistic. The largest gaps in r26 are:

======  =====================  ===================  =====================  ===================
Corner  1.4 most pessimistic   1.4 most optimistic  1.5 most pessimistic   1.5 most optimistic
======  =====================  ===================  =====================  ===================
SS      18.0 ps,               1.9 ps,              14.3 ps,               1.1 ps,
        ahb_hrdata[5] setup    ahb_hreadyout hold   ahb_hrdata[5] hold     ahb_hwdata[14] setup
TT      12.4 ps,               2.1 ps,              9.9 ps,                1.5 ps,
        ahb_hrdata[5] setup    ahb_hrdata[9] hold   ahb_hrdata[5] hold     ahb_hwdata[14] setup
FF      8.9 ps,                2.2 ps,              7.2 ps,                1.8 ps,
        ahb_hrdata[5] setup    ahb_hwdata[2] setup  ahb_hrdata[5] hold     ahb_hrdata[12] hold
======  =====================  ===================  =====================  ===================

The pessimism of the AHB read data costs the SoC margin but no failure. Of the other ports, the
largest gap is on smp_valid hold at SS, 10.0 ps pessimistic in 1.4 and 11.2 ps in 1.5.

The AHB slave needs ahb_hready high while HRESETn is low, which an interconnect's default slave
gives. It decodes ahb_haddr[15:0], so the SoC maps it into a 64 KiB window.

Resets
------

core_rst_n and fab_rst_n are asynchronous and active low, and may be asserted at any time, either
alone. Each enters the reset synchronizer of its own domain, which clears the port flops of
smp_ready, res_valid and irq at once and releases them on the clock, and asserts the internal
reset on the second clock edge. fab_rst_n is the AHB's HRESETn. A reset pulse must be at least 100
ps wide at the pin. Software sees a core reset in STATUS[1] and waits for it to clear before it
accesses a core register. What each reset does at the ports is specified in :doc:`interface`.

At power-up both resets must be low, and core_rst_n must stay low until fab_clk has run at least
three edges with fab_rst_n low. The fabric side's flops take their reset values only on those
edges, and a command toggle left by their power-up state would otherwise reach a core that is out of
reset and start work that nobody wrote.

Scan
----

There are 16 chains, 14 on core_clk and 2 on fab_clk, so no chain crosses domains. Every flop of
the chains is an SDFH cell, whose QN output feeds the next flop, so a chain inverts its data once
for each flop. The scan traces of the r26 netlists give the same chains in both layouts:

=============  =====  ======  ==================
Chains         Clock  Flops   Data at the output
=============  =====  ======  ==================
0 to 12        core   831     inverted
13             core   827     inverted
14             fab    212     not inverted
15             fab    211     inverted
=============  =====  ======  ==================

The chains hold 12,053 of the 12,061 flops, and the scan shift simulation passed through every
chain of both layouts in r26. scan_en is high during shift and low in functional use, where it is
held at 0. In shift mode both clocks run at up to 100 MHz and both resets are held inactive. The
four asynchronous flops of the two reset synchronizers, the three port flops that the resets clear
at once and the core reset flag are on no chain. The clock gates take scan_en on their test
enable, so every bank is clocked during shift. The Liberty models are of the functional mode only,
and the SoC times shift with the netlist and the SPEF and vber_shift SDC of each corner
(vber_shift_ss.sdc with vber_ss.spef at SS).

SRAM models
-----------

The kit's SRAMs (fakeram_256x128 and fakeram7_256x32) have a typical view only. The models at SS
and FF therefore take the SRAMs' typical timing, with 10% derates on their own delays, and every
figure that rests on a path to or from an SRAM is an estimate. No timed path of r26 from an input
or to an output passes an SRAM pin in either layout (the setup and hold paths of every port were
searched at SS and FF on the views' SPEF), so the port arcs and clock trees above don't rest on that
view. The models' minimum period may, and so do the block's power, which takes 3 mW for each sample
SRAM and 1 mW for each histogram SRAM, and the drop computed from it.

What the SoC provides
---------------------

- core_clk at 1.35 GHz and fab_clk at 400 MHz, with its trees balanced to the latencies of the
  layout that it takes.
- The outside share of every port budget, with drivers and loads no worse than BUFx4 and 5 fF.
- Both resets in the power-up order above, and ahb_hready high while HRESETn is low.
- A slot of 287.658 by 144.990 um for 1.4 (that of 1.1) or 274.212 by 136.890 um for 1.5.
- The grid's straps continued at the north and south edges on M8 and M9, with at most 6.7 mV of
  drop on VDD and 10.3 mV on VSS up to the block's strap ends for 1.4, and 5.8 mV and 8.1 mV for
  1.5.
- For 1.4, its own M8 and M9 shapes kept 1 um clear of the block's east and west edges.
- Routing around the block, since every layer over it is obstructed.
- The test controller, which drives scan_en, the chains at the lengths under Scan and both clocks
  at up to 100 MHz in shift.
- The interrupt's routing and the AHB address decode.
