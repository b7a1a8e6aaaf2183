Integration notes
=================

Selenga-VBER is delivered as one flat hard macro, ``vber``, with its GDS, LEF, Liberty at the SS,
TT and FF corners, the final netlist, SPEF and the SDC of each mode. ``make views`` builds them
under ``build/views/`` from a clean checkout. This page lists what the SoC must provide around it.
The ports and registers are specified in :doc:`interface`.

Clocks and resets
-----------------

============  ==============  =========================================================
Input         Requirement
============  ==============  =========================================================
core_clk      1.35 GHz        from the clock generator at the southwest corner
fab_clk       400 MHz         asynchronous to core_clk, no phase relation assumed
core_rst_n    asynchronous    any pulse width; the block stretches it internally
fab_rst_n     asynchronous    the AHB's HRESETn
============  ==============  =========================================================

The block synchronizes each reset in its own domain. Either reset may be asserted alone at any
time. Software sees a core reset in STATUS[1] and must wait for it to clear before it accesses a
core register.

The clock pin is placed at the lowest point of the west edge. The core_clk insertion delay inside
the block is at most 380 ps at SS, and the Liberty view carries it, so the SoC's tree balances
against the view's latency.

Port timing
-----------

=================  ==========================================  ========================
Interface          Budget inside the block                     Edge
=================  ==========================================  ========================
sample stream      40% of the core period each way (296 ps)    west, above the SRAM row
result stream      45% of the core period each way (333 ps)    north, middle
AHB-Lite, irq      50% of the fabric period each way (1.25 ns) north, east part
scan               50% of the chain's clock period             east
=================  ==========================================  ========================

The budgets count from the mean clock arrival at the block's port registers. Every input is
characterized with a BUFx4 driver and every output with a 5 fF load.

The AHB slave needs ahb_hready high while HRESETn is low, which an interconnect's default slave
gives. It decodes ahb_haddr[15:0], so the SoC maps it into a 64 KiB window.

Scan
----

There are 16 chains: scan_in[13:0] and scan_out[13:0] on core_clk, scan_in[15:14] and
scan_out[15:14] on fab_clk, each at most 1,500 flops. scan_en is high during shift. In shift mode
both clocks run at up to 100 MHz and both resets are held inactive. Each chain inverts its data
an odd or even number of times, as the chain report of the build states. The four asynchronous
reset flops are not on a chain.

Power
-----

The block has one supply pair, VDD and VSS. Its M8 straps run east-west and its M9 straps
north-south, and the SoC continues them at the block's edges. The block's own static drop is
taken from the ends of its M9 straps on the north and south edges and of its M8 straps on the
east and west edges. The 3% drop limit is shared between the SoC's grid and the block's, since
the two add, so the SoC budgets its own share down to the block's edges. The block's figure is
in the run records.

Routing
-------

Signals use M1 to M7 inside the block, and M8 and M9 carry only the power straps. The SoC may
route over the block on M8 and M9 between the straps.
