Spare base of the 1.5 GHz grade (b0 to b2)
==========================================

The base of release 1.3 is the grade laid out again from its floorplan and grid, with spare modules
added by a stage of the placement script (``flow/spares.tcl``, ``make s1500-final``, build folder
``build/s1500``). Netlist, floorplan, pins and grid are the grade's. Each attempt was judged at
placement by the spare measure (``scripts/spare_reach.py``) and the worst paths by class
(``scripts/class_paths.tcl``), and the last one by the whole flow and a whole sign-off run.

====  =============================================  ===========  =========  =========  =========  ========  =======
Run   Change                                         Stage        WNS (ps)   Hold (ps)  Modules    Reach     Cells
====  =============================================  ===========  =========  =========  =========  ========  =======
b0    modules over the first placement               placement    +21.8      n/a        50         31.8 um   n/a
b1    modules after the port and repair buffers      placement    +25.5      n/a        49         18.3 um   65,504
b2    the register block, extrapolator and control   placement    +34.4      n/a        49         17.5 um   65,362
      seeded
b2                                                   clock tree   -0.4       -2.8       49         n/a       n/a
b2                                                   routed       +44.5      +4.5       49         n/a       n/a
b2                                                   final        +49.3 (s)  +9.8 (s)   49         17.7 um   79,391
====  =============================================  ===========  =========  =========  =========  ========  =======

(s) marks a sign-off figure (trial sg_s1, ``signoff run signoff/vber_1500s.toml``), setup at SS and
hold at FF. The other slacks are the router's, at the slow corner for setup and the fast one for
hold. Reach is the farthest placed logic cell from the centre of a module. Cells are the placed
cells without taps and fill, spares included.

b0: modules over the first placement
------------------------------------

The stage chose the module centres by a greedy cover of the first global placement and held them
still through the timing-driven placement. Two faults showed. Cells that the first placement leaves
over an SRAM have no candidate within reach, and the cover stopped (three cells). These cells are
legalized beside their macro later, so they are left out of the cover. The spare measure then
failed on the placed design: 14 port and SRAM-pin buffers that buffer_ports and repair_design add
after the stage stood up to 31.8 um from a module, at the south-east edge (x = 240 um, y = 13 to
38 um), where the first placement had no logic.

b1: modules after the port and repair buffers
---------------------------------------------

The stage moved behind buffer_ports and repair_design, so that the cover sees every buffer that
placement adds. The chains are stitched before it, so each spare flop joins the chain of its nearest
flop of the same clock, after that flop and ahead of the next one, and takes the same scan enable
net. Every logic cell lay within 18.3 um. The register block got no module of its own: the cover
placed three modules along its lower edge, and no module had a fifth of its neighbours on fab_clk,
so every spare flop was on core_clk.

b2: seeded register block, extrapolator and control
---------------------------------------------------

The cover now starts from five seeds: the centres of the register block's fab_clk flops in two
halves by x, of the extrapolator and of campaign control, and covers the rest greedily. The
register block has four modules, each with its first flop on fab_clk. At 17.3 um of reach the cover
gives 49 modules of 16 cells (784 cells, 0.99% of the 79,391 placed cells of the final layout).

======================  =======  =========================================
Region                  Modules  Where
======================  =======  =========================================
lane_0 to lane_3        7 to 10  each lane's region, 33 in all
root                    7        buffer read, broadcast and campaign control
registers               4        register block, fab_clk and core_clk flops
extrapolator            1        the extrapolator's centre
east                    4        east end outside the regions
======================  =======  =========================================

Placement met with +34.4 ps (``s1500/classes_b2_place.txt``). The clock tree took the 98 spare flops
as sinks: insertion 337.1 ps and skew 41.9 ps by the own clock report on the final layout with the
router's extraction, and 343.5 ps and 42.5 ps with the sign-off run's extraction in the whole run
r23 (grade: 339.0 and 46.1 ps, on the sign-off extraction of r22). The chains hold 831 to 844 core_clk flops and 215 and 212 on fab_clk. The
16 buffers that synthesis gave the scan outputs are gone. The final layout's worst paths by class
are in ``s1500/classes_b2_final.txt``, the worst at +44.5 ps on the router's extraction.

The whole trial sign-off (sg_s1) passed every check but the record, which needs a ``--record`` run:
setup +49.3 ps at SS, hold +9.8 ps at FF, drop 2.44%, 105.0 mW, 87 DRC windows clean, and 93.3% of
the drawn mutants caught (90.0% of the control mutants by the main bench). The power is 6.3 mW
above the grade's 98.75 mW: the base has 2,833 more cells than the grade outside the spares and
11.4% of its cells in SLVT against 10.6%, from another placement, and the spares' own share is
small (about 0.2 mW by their clock pins and leakage). The picture ``s1500/spares_final.png`` shows the
spare cells of b2 in green over the placed cells. The pictures of b0 and b1 were not kept.
