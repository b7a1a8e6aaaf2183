Clock balance and early SRAM clocks (r15)
=========================================

r14 met timing at sign-off but its core_clk registers were clocked 62.2 ps apart at SS, over the
60 ps limit (the arrival taken midway between early and late, as the project's clock report takes
it). The tree builder's own figure was 58 ps, yet the timer put the sinks 76 ps apart on the same
estimate, and the finish of setup repair skewed the tree further on purpose. A skew bound of 5 ps
instead of 20, a looser leaf slew, balancing without timing, and the builder's own repair of a
routed tree each left the spread at 70 to 90 ps or made it worse.

The per-sink arrivals of the tree stage's placement estimate matched the routed extraction closely
(correlation 0.96, differences of 3.4 ps at one sigma), so the tree stage now balances by itself:

* The SRAM clocks are taken early. The builder had put a buffer under each SRAM gate, and the SRAM
  pins were the latest sinks (365 ps, late with derate) while the read data into the prefetch
  register is the slowest path out of the memories. The buffer is removed and the gate moves up to
  the net that fed its driver.
* Chains of BUFx2 go ahead of the clock gates and registers whose sinks lie more than 45 ps before
  the latest sink, in three passes. Put ahead of tree buffers, a chain added more delay than
  planned and pushed the latest sinks 16 ps later, so chains now stand only at the leaves.
* The finish of setup repair, which skews the tree on purpose, is left out.

On the placement estimate the late arrivals went from 253 to 339 ps before balancing to 291 to
337 ps after it (160 buffers). Setup then read -77.6 ps, since the tree no longer gave the prefetch
and detector paths the skew that had helped them. Routed (r15), a few leaves came up to 20 ps
earlier than estimated, and the spread was 64.8 ps. The ECO round therefore balances once more
on the extracted wires (982 buffers) before its repair, and the final layout has 55.1 ps.

========================= ============ ============ =============
Figure (SS)               r14 routed   r15 routed   r15 after ECO
========================= ============ ============ =============
register clock (ps)       275.9-338.1  277.7-342.4  287.5-342.6
register skew (ps)        62.2         64.8         55.1
SRAM clock pins (ps)      285.7-341.9  within       304.0-325.6
insertion, latest sink    341.9        342.4        342.6
balance buffers           0            160          1,142
setup WNS (router's RC)   +1.4         -5.3         -0.8
hold WNS at FF            +10.6        +11.5        +14.4
router violations         0            0            0
========================= ============ ============ =============

The midway arrivals come from the router's own extraction at the slow corner. The sign-off figures
of the final layout are in runs.rst.
