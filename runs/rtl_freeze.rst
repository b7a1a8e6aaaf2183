RTL freeze
==========

The RTL was frozen after the abort fix (commit "Abort drops the tallies still in the lanes"). From
here on an RTL change needs a reason from a report, a review finding or a failing test.

Size and lane count
-------------------

Synthesis of the frozen RTL at SS, with NUM_LANES = 4:

==================================  ===================
Figure                              Value
==================================  ===================
synthesized cells                   59,742
registers                           12,034
cell area after synthesis           8,642 um2
macro area (10 + 4 SRAMs)           15,449 um2
cell area after the scan swap       9,833 um2
core at 62% starting utilization    285.50 x 142.83 um
placed cells (r10, before the tree) 63,707
cells of the delivered layout (r18) 72,357
==================================  ===================

The outline follows from the utilization: (9,833 + 15,449) / 0.62 = 40,778 um2, which a 2:1
core of 285.50 by 142.83 um holds. One lane takes about 12,600 placed cells. Four lanes give
72,357 cells after the clock tree, hold and slew repair, 7,600 below the 80,000 of the
requirements. A fifth lane would give about 86,000, 6,000 above, and would push the synthesized
size towards the sign-off command's capacity of about 110,000 cells with the margin that hold
repair of the fifth lane's SRAM inputs needs. NUM_LANES stays at 4, the planned value.

Verification at freeze
----------------------

The figures come from ``signoff run signoff/vber.toml --only coverage,mutants`` on the frozen RTL.

=============================  ===================  ======
Figure                         Result               Bar
=============================  ===================  ======
lines covered                  98.4%                90%
branches covered               98.5%                90%
mutants caught, all modules    26 of 30 (86.7%)     85%
mutants caught, control        18 of 20 (90.0%)     70%
bench runs passing             12 of 12             all
=============================  ===================  ======

The survivors, and why the bench does not reach them:

- The fabric reset flag stretched by one cycle more (the stretch constant 3 read as 2). The first
  toggle and the end of the wait states follow the count reaching 0, which does not move, so no
  run can tell the two apart at the ports. (An earlier version of this record gave it as one cycle
  less.)
- Bit 8 of the L-Mul field in the extrapolator's underflow test. It needs a product near 2^-125,
  which the fit's inputs cannot produce.
- Bit 3 of the histogram read register stuck at 0 in its held value. Every read uses the register
  in the cycle it is loaded, so the held value reaches no output.
- Bit 13 of the high half of the extrapolator's codeword sum, which stands for 2^33 and needs
  step sums of that size (an earlier version of this record gave 2^29). The run with preloaded
  histogram counts now catches it (``bench_survivors.rst``).
- In control logic, the tally bin register loading while stalled (a stall never follows a
  codeword end closely enough, since tallies drain in about eight cycles against codewords of at
  least 160), and the buffer's sample counter reset value, which each pass start reloads.

These are listed as weaknesses of the bench. None of them is answered by a change of the design.
