Integration notes
=================

Selenga-VBER is delivered as one flat hard macro, ``vber``, of 287.658 by 144.990 um on ASAP7.
The SoC carries one instance. ``make views`` writes its views to ``build/views/`` from the final
layout, after the ECO round:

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

The LEF and the three Liberty files are also committed in ``views/``, and sign-off compares them
with a fresh build. The ports and registers are specified in :doc:`interface`, and the floorplan,
clocking and power grid are derived in :doc:`plan`.

The figures on this page come from the final layout (r20), which the whole sign-off run built and
signed off. ``make views-lef`` and ``make views-timing`` check the views as described below, and
both passed in that run.

Pins
----

Every signal pin is a 24 by 84 nm shape that touches the die edge. Positions are measured along
the edge from its south or west end.

==========  =====  =============================================  ==================
Edge        Layer  Pins                                           Position (um)
==========  =====  =============================================  ==================
west        M4     core_clk, fab_clk, core_rst_n, from the south  5.72 to 5.92
west        M4     smp_valid, smp_data, smp_ready                 87.23 to 93.47
north       M5     res_valid, res_data, res_ready                 115.55 to 177.37
north       M5     AHB-Lite slave, irq, fab_rst_n                 240.35 to 285.66
east        M4     scan_en, scan_in, scan_out                     2.08 to 142.91
==========  =====  =============================================  ==================

No pin is on the south edge, along the sample SRAM row. The clock pins are the lowest three of
the west edge, at the southwest corner beside the SoC's clock generator. The sample port is above
the SRAM row, the result port over the middle of the lanes and the AHB port east of the SRAM
row's end. The AHB pins in use lie between 249.56 and 271.16 um. The unread inputs (ahb_hburst,
ahb_hprot and ahb_htrans[0]) are spread over the rest of the span. The scan outputs are grouped at
85.98 to 87.61 um, and the scan inputs spread over the east edge.

``make views-lef`` holds the LEF to these sides, layers and spans, and checks that its signal pins
are those of the Liberty. In r20 every pin is where it is planned.

Power
-----

The block has one supply pair, VDD and VSS. Its grid has 48 straps of each net on M9, 2.0 um wide
and 1.0 um apart, VDD and VSS in turn, so that each net repeats every 6.0 um. The VSS straps are
centred at x = 1.329 + 6k um and the VDD straps at x = 4.329 + 6k um (k = 0 to 47). Every strap runs
north-south across the whole block, and an M8 strap of the same net and outline lies under each
M9 strap. The straps end on the north and south edges, and no strap ends on the east or west
edge.

The SoC connects its own straps to the block's strap ends on the north and south edges, at the
same positions and widths, on M9 and M8. Both straps of each net are pins in the LEF, 96 strap
ends of each net on each layer. The outermost straps stand 0.33 um inside the east and west edges,
so the SoC must keep its own M8 and M9 shapes 1 um clear of those edges (the kit's rules M8.S.8
and M9.S.8 ask 1 um from any edge of a shape over 1 um wide). The LEF obstructs M1 to M9 over the
whole block, so the SoC can't route signals over the block on any layer.

The specification's limit of 3% of the supply (21 mV at TT) holds from the SoC's supply to every
cell inside the block, with the drop of both levels added. The SoC may therefore add, up to the
block's strap ends, 21 mV less the block's own worst drop measured from those ends. In r20 the
block drops 15.0 mV (2.146%) on VDD and 14.4 mV (2.058%) on VSS from the strap ends on the north
and south edges, so the SoC may add 6.0 mV on VDD and 6.6 mV on VSS. The worst points of both nets
lie in the lanes, among the core_clk leaf buffers. These figures are estimates, since they take
3 mW for each sample SRAM and 1 mW for each histogram SRAM.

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
plus the reference register's latency.

All latencies below are measured from the clock pin. The trees are read from the models of r20
with a BUFx4 driving each clock pin, without derates, and the reference register's latency from
the flat block, with the 5% derates (early to late).

======  =================  =================  ===============  ===============  ================
Corner  core_clk tree      core_clk           fab_clk tree     fab_clk          core_clk minimum
        (ps)               reference (ps)     (ps)             reference (ps)   period (model)
======  =================  =================  ===============  ===============  ================
SS      269.9 to 325.2     264.2 to 307.0     192.6 to 205.7   180.0 to 206.1   731.2 ps
TT      212.6 to 265.6     209.7 to 241.6     155.4 to 165.9   144.4 to 165.6   541.4 ps
FF      182.4 to 237.4     180.6 to 207.9     135.8 to 146.1   125.5 to 144.4   463.7 ps
======  =================  =================  ===============  ===============  ================

The core tree meets the specification's 380 ps of insertion delay and 60 ps of skew. The
project's clock report takes each sink at SS from the clock source, midway between its early and
late arrival, and gives 355.6 ps of insertion delay and 47.8 ps of skew on the sign-off
extraction, and 345.3 ps and 44.3 ps on the router's, where the latest sinks are the broadcast
registers. The models were written with the router's extraction, on which the worst setup slack
at SS is 9.5 ps, so the model's minimum period at SS is 731.2 ps against the 740.7 ps period. The
sign-off extraction gives 17.8 ps of setup slack.

``make views-timing`` reads each model in a test top that instantiates the block once, and
compares the model's tree with the earliest and latest register sinks of the flat block, both
from the clock source. In r20 they agree within 2.5 ps at every corner, against 10 ps allowed.

Port timing
-----------

The SoC's logic outside the block may take the following share of each period, counted from the
block's reference register. The block takes the rest, less the clock uncertainty.

=================  ==========================================  ===============================
Interface          Outside the block                           Worst slack inside in r20
=================  ==========================================  ===============================
sample stream      40% of the core period (296.3 ps)           33.0 ps setup at SS (smp_valid)
result stream      45% of the core period (333.3 ps)           101.7 ps setup at SS (res_ready)
AHB-Lite, irq      50% of the fabric period (1.25 ns)          578.8 ps setup at SS
scan               50% of the period of the chain's clock      85.8 ps setup at SS
=================  ==========================================  ===============================

Each input is characterized with a BUFx4_ASAP7_75t_R driver and each output with a 5 fF load. The
worst hold slacks of r20 are at FF, 17.7 ps on the sample inputs (smp_data[59]), 18.6 ps on the
AHB inputs (ahb_hwdata[21]) and 25.2 ps on the scan inputs (scan_in[5]), with at least 43.5 ps on
res_ready and every output. The reset inputs have no budget. Inside the block each reaches its
synchronizer within one period of its own clock, with 675.6 ps of slack on core_rst_n at SS.

``make views-timing`` times every port of the test top against the model and compares the slack
with the flat block's at the same corner. A model may be at most 5 ps optimistic, which covers the
top's clock driver seeing the model's pin capacitance alone, and at most 5% of the port's budget
pessimistic. The model of the AHB read data is pessimistic by up to 21.4 ps at SS
(ahb_hrdata[3]), which costs the SoC margin but no failure. Every other port agrees within 3.3 ps
at every corner, and none is more than 2.0 ps optimistic.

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
for each flop. The scan trace of the r20 netlist gives:

=============  =====  ======  ==============
Chains         Clock  Flops   Data at the output
=============  =====  ======  ==============
0 to 12        core   831     inverted
13             core   828     not inverted
14             fab    200     not inverted
15             fab    199     inverted
=============  =====  ======  ==============

scan_en is high during shift and low in functional use, where it is held at 0. In shift mode both
clocks run at up to 100 MHz and both resets are held inactive. The four asynchronous flops of the
two reset synchronizers, the three port flops that the resets clear at once and the core reset flag
are on no chain. The clock gates take scan_en on their test enable, so every
bank is clocked during shift. The Liberty models are of the functional mode only, and the SoC
times shift with the netlist and the SPEF and vber_shift SDC of each corner (vber_shift_ss.sdc with
vber_ss.spef at SS).

SRAM models
-----------

The kit's SRAMs (fakeram_256x128 and fakeram7_256x32) have a typical view only. The models at SS
and FF therefore take the SRAMs' typical timing, with 10% derates on their own delays, and every
figure that rests on a path to or from an SRAM is an estimate. No timed path of r20 from an input
or to an output passes an SRAM pin (every setup and hold path of the ports was searched at SS),
so the port arcs and clock trees above don't rest on that view. The models' minimum period may,
and so does the block's power, which takes 3 mW for each sample SRAM and 1 mW for each histogram
SRAM, and the drop computed from it.

What the SoC provides
---------------------

- core_clk at 1.35 GHz and fab_clk at 400 MHz, with its tree balanced to the latencies above.
- The outside share of every port budget, with drivers and loads no worse than BUFx4 and 5 fF.
- Both resets, and ahb_hready high while HRESETn is low.
- The grid's straps continued at the north and south edges on M8 and M9, with at most 6.0 mV of
  drop on VDD and 6.6 mV on VSS up to the block's strap ends.
- Its own M8 and M9 shapes kept 1 um clear of the block's east and west edges.
- Routing around the block, since every layer over it is obstructed.
- The test controller, which drives scan_en, the chains and both clocks at up to 100 MHz in shift.
- The interrupt's routing and the AHB address decode.

Release 1.1
-----------

Release 1.1 adds the settings check (:doc:`interface`, Settings check) as an ECO on the 1.0
layout. Its views are in ``views/1.1``. Outline, pins, supply pins and obstructions are those of
1.0, and the LEF is the same file. For the SoC the following change, measured on the ECO's layout
with the router's extraction, as the 1.0 figures above:

- The ID register reads version 2, and STATUS[4] tells a command refused for its settings.
- A COMMAND write takes up to 15 wait states after a write to SECTOR_WORDS or CODEWORD, and a
  refused one holds ahb_hreadyout low for up to 16 cycles before its second ERROR cycle. Software
  that polls with a bus time-out allows for that.
- Scan chain 15 on fab_clk holds 223 flops (199 in 1.0), still inverting. The other chains are
  unchanged.
- The fab_clk tree of the models is longer by up to 7.6 ps, because the new clock gates hang on
  two of the block's leaf nets. The core_clk figures are unchanged.

======  ===============  ===============  ===============  ===============
Corner  fab_clk tree     fab_clk tree     fab_clk          fab_clk
        1.0 (ps)         1.1 (ps)         reference 1.0    reference 1.1
======  ===============  ===============  ===============  ===============
SS      192.6 to 205.7   193.7 to 213.3   180.0 to 206.1   180.3 to 208.8
TT      155.4 to 165.9   156.8 to 170.9   144.4 to 165.6   145.1 to 167.0
FF      135.8 to 146.1   137.6 to 149.7   125.5 to 144.4   126.5 to 145.1
======  ===============  ===============  ===============  ===============

In the test top the 1.1 models are pessimistic on the AHB read data by up to 22.0 ps at SS
(ahb_hrdata[3]), agree within 3.3 ps on every other port, are at most 2.0 ps optimistic, and
agree with the flat block's clock trees within 2.5 ps at every corner, as for 1.0.

Release 1.2: the 1.5 GHz speed grade
------------------------------------

Release 1.2 is the block of release 1.1 laid out anew for core_clk at 1.5 GHz (a period of
666.6 ps). Its function, registers and ports are those of 1.1, the ID register still reads
version 2, and fab_clk stays at 400 MHz, so the grade is a drop-in for the 1.1 macro. Its views
are in ``views/1.2``. The LEF is the same file as that of 1.1, with the outline of 287.658 by
144.990 um and the same pins, pin shapes, supply pins and obstructions, and the LEF check passes
on it.

The figures below come from the grade's final layout (g2), which the whole run r22 rebuilt byte
for byte and signed off. They are measured as the 1.0 figures above, with the router's extraction
unless the sign-off extraction is named.

The grade's clock trees differ from those of 1.1, so the SoC balances its tree against the 1.2
models. Trees and reference latencies of g2, from the clock pin:

======  =================  =================  ===============  ===============  ================
Corner  core_clk tree      core_clk           fab_clk tree     fab_clk          core_clk minimum
        (ps)               reference (ps)     (ps)             reference (ps)   period (model)
======  =================  =================  ===============  ===============  ================
SS      256.5 to 311.4     253.2 to 291.7     206.7 to 219.9   190.8 to 220.9   645.7 ps
TT      204.2 to 245.5     198.2 to 228.5     169.0 to 178.6   154.7 to 178.3   504.8 ps
FF      176.0 to 213.2     169.7 to 195.0     149.6 to 157.9   136.5 to 156.3   472.1 ps
======  =================  =================  ===============  ===============  ================

At SS the worst setup slack of g2 is 20.9 ps, on a path metric of lane 1, so the SS model's
minimum period is 645.7 ps against the 666.6 ps period. The sign-off extraction gives 28.0 ps. At
TT and FF the worst setup paths of the flat block start at scan inputs (117.1 ps from scan_in[13]
at TT, 161.8 ps from scan_in[10] at FF). The models carry those as port arcs, and their minimum
period follows the worst path between registers instead. At both corners that path starts at an
SRAM. It has 161.9 ps of slack at TT, from a sample SRAM to the buffer's prefetch register, and
194.5 ps at FF, from the histogram SRAM of lane 0 to u_hist_access.data_q. The minimum periods at
TT and FF therefore rest on the SRAMs' typical view and are estimates.

The core tree of g2 meets the specification's 380 ps of insertion delay and 60 ps of skew. The
project's clock report gives 339.0 ps of insertion delay and 46.1 ps of skew on the sign-off
extraction, and 328.9 ps and 40.7 ps on the router's, where the latest sinks are again the
broadcast registers. The 1.0 layout gave 355.6 and 47.8 ps, and 345.3 and 44.3 ps.

The views timing check passed at every corner in g2. The largest gaps between the 1.2 models in
the test top and the flat block are:

======  ===================================  ===================================
Corner  Most pessimistic port                Most optimistic port
======  ===================================  ===================================
SS      13.2 ps, ahb_hrdata[12] setup        1.5 ps, res_valid hold
TT      10.9 ps, ahb_hrdata[12] setup        2.0 ps, smp_data[27] setup
FF      9.1 ps, ahb_hrdata[12] setup         2.2 ps, res_data[45] hold
======  ===================================  ===================================

Besides the AHB read data, ahb_hreadyout is pessimistic by up to 6.7 ps (setup at SS). Every
other port agrees within 3.4 ps at every corner. The models' clock trees agree with the flat
block's register sinks within 2.7 ps at every corner (core_clk at FF), against 10 ps allowed.

The port budgets keep their shares of the period, so the core ports leave the SoC less time than
in 1.1. Worst slacks of g2 inside the block:

=============  ==================================  ========================  ========================
Interface      Outside the block                   Setup at SS               Hold at FF
=============  ==================================  ========================  ========================
sample stream  40% of the core period (266.6 ps)   68.7 ps (smp_valid)       21.6 ps (smp_data[14])
result stream  45% of the core period (300.0 ps)   84.6 ps (res_ready)       28.0 ps (res_ready)
AHB-Lite, irq  50% of the fabric period (1.25 ns)  504.8 ps (ahb_hrdata[4])  20.5 ps (ahb_hwdata[24])
scan           50% of the period of the chain's    33.1 ps (scan_in[13])     26.0 ps (scan_in[14])
               clock (333.3 ps on core_clk)
=============  ==================================  ========================  ========================

Every output of g2 has at least 39.8 ps of hold slack at FF (scan_out[14]), and core_rst_n reaches
its synchronizer with 607.2 ps of slack at SS. No timed path of g2 from an input or to an output
passes an SRAM pin (every setup and hold path of the ports was searched at SS and FF), so the port
arcs and clock trees of the 1.2 models don't rest on the SRAMs' view.

The block of g2 takes 98.75 mW at TT over the bench's workload, against 90.44 mW for 1.1 (r21).
It drops 16.3 mV (2.325%) on VDD and 17.7 mV (2.522%) on VSS from the strap ends on the north and
south edges, so the SoC may add 4.7 mV on VDD and 3.3 mV on VSS up to those ends, less than for
1.0. The power and the drop take 3.34 mW for each sample SRAM and 1.12 mW for each histogram
SRAM, the specification's figures scaled with the clock, and rest on the SRAMs' typical-only
views, so they are estimates.

The scan chains of g2 have the count, clocks and flop type of 1.1, but the new placement gave the
two fab_clk chains other lengths. The scan trace of the g2 netlist gives the following, and the
scan shift simulation passed through every chain:

=============  =====  ======  ==================
Chains         Clock  Flops   Data at the output
=============  =====  ======  ==================
0 to 12        core   831     inverted
13             core   828     not inverted
14             fab    212     not inverted
15             fab    211     inverted
=============  =====  ======  ==================

For release 1.2 the SoC provides what is listed under What the SoC provides, with these changes:

- core_clk at 1.5 GHz, with its tree balanced to the 1.2 latencies above.
- At most 4.7 mV of drop on VDD and 3.3 mV on VSS up to the block's strap ends.
- A test controller that shifts chain 14 through 212 flops and chain 15 through 211.

Release 1.3: spare cells and the settings interrupt
---------------------------------------------------

Release 1.3 is the 1.5 GHz grade with spare cells, and on it the first change made in metal alone.
Its ID register reads version 3. IRQ_STATUS[2] is set by a COMMAND write that the settings check
refuses, and IRQ_ENABLE[2] enables it into irq (:doc:`interface`, Release 1.3). Software that
enables bit 2 clears it by writing 1 to it, as the other two bits. Ports, port timing budgets,
fab_clk and core_clk are those of release 1.2. The views are in ``views/1.3``. Their LEF has the
outline, every pin, pin shape, supply pin and obstruction of the 1.2 LEF, and lists the two supply
pins first.

Release 1.3 comes in two steps that share one set of base layers. The base (``vber_1500s``) is
the grade laid out anew with 49 spare modules, so all its masks differ from those of 1.2. The 1.3
layout (``vber_1500m``) differs from the base in M1 to M5 and V1 to V4 alone: the cells, fill,
wells and implants, and every shape of M6 to M9 and V5 to V8, are the base's, which sign-off's
frozen check holds. A SoC that taped out with the base gets release 1.3 from new M1 to M5 and V1
to V4 masks.

The change took 21 spare gates and two spare flops, and rerouted 53 nets. The spare cells left for
the next change, by region (``build/m1500/eco/plan.txt``):

============  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Region        SDFHx1  INVx1  NAND2  NOR2   AND2   OR2    XOR2   XNOR2  AO22   AO21   OA21   BUFx2
============  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
lane_0        14      14     7      7      7      7      7      7      7      7      7      7
lane_1        18      18     9      9      9      9      9      9      9      9      9      9
lane_2        14      14     7      7      7      7      7      7      7      7      7      7
lane_3        20      20     8      10     10     10     10     9      10     8      10     10
root          14      14     7      7      7      7      7      7      7      7      7      7
registers     6       7      2      1      1      2      4      4      4      0      4      4
extrapolator  2       2      1      1      1      1      1      1      1      0      1      1
east          8       8      4      4      4      4      4      4      4      4      4      4
============  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Each module's gates are tied to its TIELOx1, and its TIEHIx1 is free. In the register block the
first flop of each module is on fab_clk and the second on core_clk, and two of its four fab_clk
flops are left. Every other spare flop is on core_clk. A spare flop is a sink of the clock tree and
a member of a scan chain, so a change that takes it changes neither.

The base's scan chains have the count, clocks and flop type of 1.2, with the 98 spare flops among
them, so their lengths differ from 1.2 and the SoC's patterns for 1.2 don't carry over:

=============  =====  ==========
Chains         Clock  Flops
=============  =====  ==========
0 to 13        core   831 to 844
14             fab    215
15             fab    212
=============  =====  ==========

Release 1.4: the low-power layout
---------------------------------

Release 1.4 is the 1.1 block laid out again for power at 1.35 GHz: the function, registers, ID
version (2), ports, port budgets, clocks and resets of release 1.1. Its views are in
``views/1.4``. The LEF is the 1.1 LEF byte for byte (outline 287.658 by 144.990 um, every pin,
pin shape, supply pin and obstruction), which ``make lp-lef-same`` checks, so the SoC's floorplan,
routing and grid connection stay as for 1.1. The figures below come from the final layout p4
(``runs/lp.rst``), measured as the 1.1 figures above, with the router's extraction unless the
sign-off extraction is named. What changes for the SoC:

- Power. The block takes 81.725 mW at TT over the bench's workload, against 90.442 mW for 1.1,
  and drops 12.2 mV (1.75%) on VDD and 11.4 mV (1.63%) on VSS from the strap ends, so the SoC may
  add 8.8 mV on VDD and 9.6 mV on VSS up to those ends. Both rest on the SRAMs' typical-only views
  and the limits' SRAM figures, so they are estimates.
- Clock trees. The clock gates of one enable were merged into bank gates, each with a small tree
  behind it, so the models' trees differ from 1.1's, most for fab_clk, whose tree is about 35 ps
  longer. The SoC balances its trees against the 1.4 models:

======  =================  =================  =================  =================
Corner  core_clk tree      core_clk           fab_clk tree       fab_clk
        1.1 / 1.4 (ps)     reference 1.1 /    1.1 / 1.4 (ps)     reference 1.1 /
                           1.4 (ps)                              1.4 (ps)
======  =================  =================  =================  =================
SS      269.9 to 325.2 /   264.2 to 307.0 /   193.7 to 213.3 /   180.3 to 208.8 /
        270.5 to 328.1     268.2 to 309.9     232.1 to 245.0     215.6 to 247.0
TT      212.6 to 265.6 /   209.7 to 241.6 /   156.8 to 170.9 /   145.1 to 167.0 /
        212.6 to 256.1     209.4 to 241.0     188.7 to 199.4     173.9 to 199.1
FF      182.4 to 237.4 /   180.6 to 207.9 /   137.6 to 149.7 /   126.5 to 145.1 /
        180.1 to 217.8     178.1 to 204.5     166.5 to 176.3     152.8 to 174.1
======  =================  =================  =================  =================

- Minimum period of core_clk in the models: 730.6 ps at SS (731.2 ps in 1.1), 535.1 ps at TT
  (541.5 ps) and 487.8 ps at FF (463.7 ps), each below the 740.7 ps period. The sign-off
  extraction gives +16.9 ps of setup slack at SS and +9.2 ps of hold at FF. The figures at TT and
  FF rest on paths through SRAMs and are estimates.
- Model against the flat block: ``make lp-checks`` passed at every corner. The models are
  pessimistic by up to 16.0 ps at SS (ahb_hrdata[9] hold), 10.3 ps at TT and 7.6 ps at FF, and at
  most 2.1 ps optimistic; their trees agree with the flat block's register sinks within 10 ps.
- Scan. 16 chains of the same clocks and flop type, stitched anew by placement: chains 0 to 12
  hold 831 flops and invert, chain 13 holds 828 and does not invert, chain 14 on fab_clk holds
  212 (not inverting) and chain 15 on fab_clk 211 (inverting). The SoC's 1.1 patterns for the two
  fab_clk chains don't carry over.

Nothing else changes for the SoC. For release 1.4 it provides what is listed under What the SoC
provides, with its trees balanced to the 1.4 latencies, at most 8.8 mV of drop on VDD and 9.6 mV
on VSS up to the strap ends, and a test controller that shifts chain 14 through 212 flops and
chain 15 through 211.

Release 1.5: the compact layout
-------------------------------

Release 1.5 is the low-power block of release 1.4 laid out again in a die a tenth smaller: the
function, registers, ID version (2), ports, port budgets, clocks, resets and netlist of release
1.4. Its views are in ``views/1.5``. What changes for the SoC:

- Outline. 274.212 by 136.890 um (37,536.9 um2), against 287.658 by 144.990 um. The SoC's slot
  and its strap continuation shrink with it: the block's M8 and M9 straps keep their width and
  pitch (2.0 um, 6 um a net) and are centred on the new die, 91 straps from x = 2.106 um.
- Pins. Every pin keeps its edge, its order along the edge, its layer and its shape
  (``make compact-lef-pins``); the places along the north and east edges change:

=============================  =====  ====  =======================  =======================
Group                          Pins   Edge  1.4 (um along the edge)  1.5 (um along the edge)
=============================  =====  ====  =======================  =======================
core_clk, fab_clk, core_rst_n  3      west  5.72 to 5.92             5.72 to 5.92
smp_*                          66     west  87.23 to 93.47           87.23 to 93.47
res_*                          66     north 115.55 to 177.37         163.07 to 224.89
ahb_*, irq, fab_rst_n          99     north 240.35 to 285.66         226.91 to 272.22
scan_*                         33     east  2.08 to 142.91           1.98 to 134.94
=============================  =====  ====  =======================  =======================

- Timing models. The clock tree paths of the models (rise, first table entry) at SS, TT and FF:
  core_clk 267.5 to 328.2, 208.9 to 253.6 and 177.5 to 213.2 ps (1.4 read alike: 264.4 to 322.0,
  209.5 to 252.9 and 178.2 to 215.9 ps); fab_clk 195.0 to 261.7, 155.3 to 207.8 and 132.3 to
  179.7 ps (1.4: 226.2 to 239.1, 185.7 to 196.4 and 164.6 to 174.5 ps). The fab_clk spread is
  wider because two bank gates of the register block stand at the centres of registers that are
  spread along the north edge; the SoC balances its fab_clk tree against the 1.5 models. The
  models agree with the flat block's port slacks at every corner (``make compact-checks``).
- Scan. 16 chains of the same clocks and flop type as 1.4, stitched anew by placement: chains 0 to
  12 hold 831 flops and invert, chain 13 holds 828 and does not invert, chain 14 on fab_clk holds
  212 (not inverting) and chain 15 on fab_clk 211 (inverting).

Power and drop are given with the release's sign-off figures in the README. Nothing else changes
for the SoC: it provides what is listed under What the SoC provides, in the smaller slot, with its
trees balanced to the 1.5 latencies.
