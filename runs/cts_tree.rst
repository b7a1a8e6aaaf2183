Clock tree and the SRAM clock pins (r11)
========================================

The clock trials ran on the r10 placement, timed at SS with the 5% derates and estimated wires.
The first tree, built with the stock buffer choice and the SRAM clock pins taken off and hung back on
their gates after the tree, had nine levels and came too late everywhere::

  [INFO CTS-0901]  Latency 328.1 - 385.0 ps, skew 56.8 ps, largest slew at a register 86.1 ps
  u_buffer.g_sram[7].u_sram.u_ram/clk 472.9

The registers were clocked at 345 to 394 ps and the SRAMs at 442 to 473 ps. Hung back on a gate
that the tree had not balanced, each SRAM clock came about 90 ps after the registers, so every input
of every SRAM needed its 50 ps of hold plus that skew (hold TNS -22.3 ns). With SLVT clock buffers
the registers moved to 309 to 355 ps, but the SRAMs stayed 90 ps behind.

Left on the tree while it is built, the SRAM clock pins are balanced with the registers (277 to
349 ps against 287 to 344 ps) and hold TNS fell to -9.5 ns, so the flow keeps them on. Their gates
(ICGx2, RVT, in the wrappers) gave 100 to 113 ps of slew on the 25 fF clock pins, which would fail
the 60 ps clock slew limit at TT, so the tree stage sizes them to ICGx4. A skew bound of 20 ps and a
leaf slew aim of 60 ps then put every sink within 51 ps.

r11 is the clock tree stage on the next synthesis, with all of the above. Bank gates were sized
first (228 of 1,771 to ICGx2 by pin and wire load), and the tree builder raised most to larger
gates as it balanced the leaves. Hold repair at a margin of 15 ps added 8,704 buffers, most of them
on the scan paths between neighbouring flops that sit on different gates.

========================= ========= ========= ========= ========= ============
Figure (SS unless named)  t1        t2        t3        t4        r11
========================= ========= ========= ========= ========= ============
clock buffers             stock     SLVT      SLVT      SLVT      SLVT
SRAM clock pins           rehung    rehung    on tree   on tree   on tree
register clock (ps)       345-394   309-355   287-344   318-369   268-327
SRAM clock (ps)           442-473   up to 445 277-349   327-364   within
spread over sinks (ps)    128       136       72        51        59.3
hold TNS before repair    -22.3 ns  -20.1 ns  -9.5 ns   -11.3 ns  -15.6 ns
setup WNS after repair    n/a       n/a       n/a       n/a       +4.4
hold WNS after repair     n/a       n/a       n/a       n/a       +13.2 (FF)
========================= ========= ========= ========= ========= ============

The spread of 59.3 ps is just under the 60 ps limit on estimated wires, so routing can take it
over. The insertion limit of 380 ps has 53 ps in hand. Not measured here: port register offsets
from the mean arrival and the clock slew at TT, which the sign-off clocks check gives.
