Selenga-VBER specification
==========================

Selenga-VBER measures how close a disk read channel is to sector failure. A sector of equalized
read-back samples is captured once into on-chip SRAM and replayed many times through parallel
detector lanes. Each lane adds noise of its own step to every sample, detects the bits with an
8-state soft-output Viterbi detector, and counts 10-bit symbol errors in each codeword against the
PRBS-31 pattern that was written. The error count of every codeword goes into the lane's histogram
of noise step by error count. When every lane has run its steps, a shared extrapolator fits log2 of
the failure probability against the noise step and reports the failure rate at a target step.

The block is one flat hard macro, ``vber``, on ASAP7. The ports, registers and the outcome of
colliding requests are specified in :doc:`interface`. This document specifies the function
bit-exactly, and derives the clocking, floorplan and power plan. The reference model in
``model/`` follows it bit for bit.

Parameters and sizes
--------------------

================  =========  ==========================================================
Parameter         Value      Meaning
================  =========  ==========================================================
NUM_LANES         4          detector lanes, 2 to 5 accepted (set from the first synthesis)
Sample SRAMs      10         fakeram_256x128, 2,560 words of 16 samples (40,960 samples)
Histogram SRAMs   NUM_LANES  fakeram7_256x32, 16 steps by 16 bins of 32-bit counts
================  =========  ==========================================================

The run-time settings (sector length, codeword length, policy, detector gain, noise table, seeds)
are registers, listed in :doc:`interface`. The core takes a shadow copy of all of them when it
accepts a command, so they are constant during a capture or a campaign.

Clocks, resets and modes
------------------------

=========  ================  ============================  =============================
Clock      Period (func)     Uncertainty setup / hold      Loads
=========  ================  ============================  =============================
core_clk   740.7 ps          22 / 8 ps                     buffer, lanes, control,
                                                           extrapolator, result port,
                                                           core side of the crossings
fab_clk    2.5 ns            60 / 8 ps                     AHB slave, registers,
                                                           fabric side of the crossings
=========  ================  ============================  =============================

The clocks are asynchronous. In shift mode both run at 10 ns with 60 ps of setup and 8 ps of hold
uncertainty. Timing uses the SS (0.63 V, 100 C), TT and FF corners with 5% derates on cells and
nets, and 10% on the SRAM instances, whose only view is typical.

The stall enable and the broadcast sample are the two paths that cross the die in one cycle, and
the path report (``make path-report``) times them apart from the rest on the final layout. In run
r20 (commit 231fcbb), with the sign-off run's extraction, the stall enable from stall_q keeps
71.3 ps of setup slack at SS, at campaign control, and at least 88.3 ps into each lane. The
broadcast from the root registers to the lane input registers, which stand in their lanes, keeps
at least 230.8 ps, and the hop from those registers into the lane at least 389.7 ps. The farthest
lane's input registers lie 101 um from the root registers, and their data arrive 776 ps after
the clock edge at the pin.

core_rst_n and fab_rst_n are asynchronous, active low. Each enters a reset synchronizer of its own
domain (vber_reset_sync). Two DFFASRHQNx1 flops assert the reset at once and release it on the
clock, and two ordinary flops follow them. Every synchronous reset and every clock-gate enable is
driven from the second ordinary flop. The extra pair keeps the asynchronous assertion away from the
thousands of flops and gate enables that the reset reaches, so that all of them see it assert on
the same clock edge. The flops of smp_ready, res_valid and irq are DFFASRHQNx1 cells too, set from
the second asynchronous flop, because the logic behind those ports runs on for the two edges that
the reset takes to reach it. Each port therefore drops as soon as its reset input falls and
follows its internal copy again once the reset has ended. The core's reset flag, which tells the
fabric side that the core is in reset, is set the same way, so the fabric sees a core reset even
while core_clk is stopped. The eight asynchronous flops are the only ones off the scan chains.

The modes are ``func`` (scan_en held at 0) and ``shift`` (scan_en held at 1, both resets inactive).

Data flow
---------

A capture command takes ``2 x SECTOR_WORDS`` beats from the sample stream. Beat 2w is bits 63:0 and
beat 2w+1 is bits 127:64 of word w. Sample i of word w (i = 0 to 15) is bits 8i+7:8i, and is
sample 16w+i of the sector. Word w is kept at address w mod 256 of sample SRAM w div 256. Samples
are 8-bit two's complement.

A campaign command clears every histogram, seeds the noise generators, and runs passes. Each pass
replays the N = 16 x SECTOR_WORDS samples in order through the broadcast pipeline to every lane.
At each pass end, campaign control decides each lane's next step. When every lane is done, the
extrapolator runs and the campaign ends.

Reference pattern
~~~~~~~~~~~~~~~~~

The written pattern is PRBS-31 (x^31 + x^28 + 1). At every pass start the generator state
r[30:0] is loaded with PRBS_SEED, or with all ones when PRBS_SEED is 0. Bit k of the sector is
produced as ``b = r[30] ^ r[27]``, after which ``r = {r[29:0], b}``. Bit k is the reference for
sample k.

Noise injector
~~~~~~~~~~~~~~

Each lane has a 32-bit xorshift generator. At campaign start lane l is seeded with
``NOISE_SEED ^ (0x9E3779B9 * (l + 1) mod 2^32)``, or with 1 where that gives 0. For every valid
sample that reaches the lane, whether or not the lane is active, the state steps once::

    x = x ^ (x << 13)
    x = x ^ (x >> 17)
    x = x ^ (x << 5)          (all modulo 2^32, logical shifts)

The new state gives the noise of that sample. Its four bytes, each read as a signed 8-bit value,
are summed to u (-512 to 508). With the amplitude A = NOISE_AMP[step] (8 bits, unsigned) of the
lane's current step, the noise is ``n = floor(u x A / 512)`` and the noisy sample is
``z = clamp(y + n, -128, 127)``. The generator state runs on across passes and is only reloaded
at campaign start.

Detector
~~~~~~~~

The detector is an 8-state soft-output Viterbi detector for the EPR4 target 1 + D - D^2 - D^3.
The state after bit k is ``s = 4 b(k) + 2 b(k-1) + b(k-2)``. The branch from state
p = 4 b(k-1) + 2 b(k-2) + b(k-3) with input bit b(k) enters state s = 4 b(k) + (p >> 1), and has the
ideal value ``e = G x v`` where ``v = x(k) + x(k-1) - x(k-2) - x(k-3)``, x = 2b - 1, and G is the
6-bit unsigned GAIN. The predecessors of state s are ``p_j = ((s & 3) << 1) | j`` for j = 0, 1.

Branch metric, for noisy sample z::

    bm = floor((e x e - 2 x z x e) / 16)

Path metrics are 16-bit, modulo 2^16. For each state s at step k, the two candidates are
``m_j = (PM[p_j] + bm(p_j -> s)) mod 2^16``. With ``t = m_1 - m_0`` read as a signed 16-bit value,
the decision is d = 1 if t < 0 and d = 0 otherwise, the new metric is m_d, and the reliability of
the decision is ``rho = min(|t| >> 4, 63)``. Add-compare-select is a single-cycle loop.

Each state keeps a 32-entry survivor row of bits and a 32-entry reliability row of 6-bit values,
entry 0 being the newest (register exchange). With w = p_d the winner and c = p_(1-d) the other
predecessor, the rows of state s become::

    surv'[s][0] = b(k) = s >> 2              rel'[s][0] = 63
    surv'[s][i] = surv[w][i-1]               for i = 1 to 31
    rel'[s][i]  = min(rel[w][i-1], rho)      if surv[w][i-1] != surv[c][i-1]
                = rel[w][i-1]                otherwise

This is the Hagenauer update. At pass start every path metric is 0, every survivor entry 0 and
every reliability 63.

The best state at step k is found by a fixed tree over the updated metrics. Pairs (0,1), (2,3),
(4,5), (6,7) are compared, then the winners of (0,1) with (2,3) and of (4,5) with (6,7), then the two
remaining. In every comparison the right-hand state wins only if its metric minus the left-hand
metric, read as a signed 16-bit value, is negative.

After step k (k >= 31), the detector emits bit k-31 and its reliability, taken from entry 31 of
the best state's rows. After the last step (k = N-1), it emits bits N-31 to N-1 from entries 30
down to 0 of the best state's rows at that step. Each pass thus gives exactly N decided bits in
order, each with a 6-bit reliability.

Symbol counter
~~~~~~~~~~~~~~

Decided bits 10j to 10j+9 form symbol j, and the reference bits of the same positions form its
reference. A symbol is in error if any of its bits differs from the reference. It is weak if the
least reliability of its ten bits is below WEAK_THRESHOLD. Symbols cj to cj+CW_SYMBOLS-1 form
codeword c. N must be a multiple of 10 and N/10 a multiple of CW_SYMBOLS, with CW_SYMBOLS at
least 16 (see :doc:`interface` for what happens otherwise).

At each codeword end the lane computes ``bin = min(errors >> BIN_SHIFT, 15)``. If the lane is
active, it adds one, saturating at 2^32 - 1, to histogram entry ``16 x step + bin``, places a tally
in its tally register for the result port, and counts the codeword as failing when
bin >= FAIL_BIN. An inactive lane does none of these.

Tally
~~~~~

=========  =====  ==========================================================
Bits       Width  Field
=========  =====  ==========================================================
63:60      4      lane
59:56      4      step
55:44      12     pass number in the campaign, from 0, modulo 4096
43:32      12     codeword number in the pass, from 0
31:28      4      bin
27:14      14     symbol errors in the codeword
13:0       14     weak symbols in the codeword
=========  =====  ==========================================================

Campaign control
~~~~~~~~~~~~~~~~

At campaign start lane l takes step START_STEP + l, counted in 5 bits, with zero passes and zero
failures at that step. Lanes take their start state when the histogram clear has ended, so a
campaign aborted during the clear leaves LANE_STATE and CORE_STATUS[15:8] as they were. A lane
whose step exceeds LAST_STEP is done, and a lane that is not done is active. Each active lane adds
a failing codeword to its failures as the codeword ends, and one to its passes at every pass end.
If then its failures are at least TARGET_FAILS or its passes at least MAX_PASSES (0 acts as 1),
the lane moves to step + STEP_STRIDE (0 acts as 16) with its counts cleared, and is done if that
exceeds LAST_STEP. A new pass starts as long as one lane is active. When none is, the extrapolator
runs, and the campaign ends when it has finished. A campaign whose lanes are all done at the start
runs no pass, and the extrapolator reads the cleared histograms. The step field of a lane's state
shows the low four bits of the 5-bit step.

Tail extrapolator
~~~~~~~~~~~~~~~~~

The extrapolator works in lf16, the bfloat16 layout: sign in bit 15, an 8-bit exponent e with bias
127, and a 7-bit fraction f. A value with e = 0 is zero, whatever its other bits. There are no
subnormals, infinities or NaN. The largest magnitude is 0x7FFF. Every zero result is 0x0000.
The operations are:

``int(k)``
   A signed integer converted by truncation toward zero.
``add(x, y)``
   The exact sum, truncated toward zero to lf16. A magnitude of 2^129 or more saturates to 0x7FFF
   with the sum's sign, and a magnitude below 2^-126 gives zero.
``mul(x, y)``
   L-Mul, following the L-Mul reference document (section on the computation method). With either
   operand zero the result is zero. Otherwise the sign is the XOR of the signs and
   ``m = x[14:0] + y[14:0] - 0x3F80 + 0x0008``, the last term being the correction 2^-l(m) with
   l(7) = 4. If m < 0x0080 the result is zero, and if m > 0x7FFF it saturates to 0x7FFF.
``div(x, y)``
   With x zero the result is zero, and with y zero it saturates to 0x7FFF with the XOR of the
   signs. Otherwise ``m = x[14:0] - y[14:0] + 0x3F80 - 0x0008``, with the same underflow and
   saturation as mul.
``log2(x)``
   For x > 0 the fixed-point value (e - 127) + f/128, truncated toward zero to lf16.

For each step s, N_s is the sum of all bins and all lanes of histogram entries of step s, and F_s
the sum of those with bin >= FAIL_BIN, both as exact integers. A step is usable if
N_s >= MIN_CODEWORDS and F_s >= 1. The usable steps, in ascending order, form U with n members.
With fewer than two, the fit is not valid and the slope, intercept and prediction are 0.

Otherwise, with r the first usable step and T = TARGET_STEP::

    y_s  = add(log2(int(F_s)), -log2(int(N_s)))        for each s in U
    d_s  = add(y_s, -y_r)
    Sx   = sum of s over U        D = n x (sum of s^2 over U) - Sx^2        c_s = n x s - Sx
    num  = 0, then num = add(num, mul(int(c_s), d_s)) for s in U ascending
    sd   = 0, then sd = add(sd, d_s) for s in U ascending
    b    = div(num, int(D))
    pred = add(y_r, div(add(sd, mul(b, int(n x T - Sx))), int(n)))
    a    = add(y_r, div(add(sd, mul(b, int(-Sx))), int(n)))

The negation -x flips bit 15 of a non-zero value, and the negation of any zero is 0x0000.
A saturated mul gives magnitude 0x7FFF with the XOR of the signs, as div does. log2 ignores the
sign bit and gives 0x0000 for a zero operand, and int saturates as add does. None of these arises
inside the fit. FIT_STEPS reports n also when the fit is not valid. Sx, D, c_s and n x T - Sx are exact integers.
Subtracting y_r keeps the sum of weighted logs near zero, so the nearly equal products of the
textbook formula never meet in lf16. The slope is b, the intercept a, the prediction pred
(log2 of the failure probability at T), and n is reported with them.

Stall
-----

A beat that is offered and not taken is registered at the result port as ``stall_q``
(res_valid and not res_ready, registered). In the cycle after a refused beat, every lane, the
broadcast pipeline, the buffer read and campaign control hold their state. Capture, histogram
clears, the extrapolator, the crossings and register reads are never held.

The output register loads a tally only while res_valid is low, which also implies that stall_q is
low, and the lane releases its tally register in the same cycle. A beat therefore never changes
under a refused valid, no tally is sent twice, and res_ready has no path to the lanes. The lanes
end their codewords together, so the tallies of one codeword end leave in ascending lane order,
two cycles apart at most when unstalled.

Events from free-running logic to held logic (a command, an abort, a fabric reset, the end of a
clear or of the extrapolator) are kept in a free-running flop until campaign control takes them in
an enabled cycle. Strobes from held logic to free-running logic are qualified with the enable.
Every state that feeds the histograms and the tallies is held alike, so a campaign with random
backpressure gives the same histograms and the same beat stream as one without, bit for bit.

The hold uses one level of clock gating. Each register bank's gate is enabled by
reset or (its own enable and not stall_q), so the synchronous reset always sees clock edges. The
sample SRAMs' clock is gated by their accesses alone (capture writes and replay reads that are not
held), and each histogram SRAM's by its accesses (lane updates that are not held, clears,
extrapolator and register reads). The kit's SRAM model drives unknown read data after an edge with
ce_in low, so read data is used only in the cycle after a read.

Replay turnaround
-----------------

The turnaround runs from the cycle in which the last sample of a pass is in the buffer's word
register to the cycle in which the first sample of the next pass is in the lane input registers,
and is at most 72 cycles. The first word of the sector is read again during the pass, so the next
pass waits only for the last codeword's histogram update and the step decisions.

=====================================================  ======
Step                                                   Cycles
=====================================================  ======
broadcast root and lane input register                 2
noise injector                                         3
branch metrics                                         2
add-compare-select and register exchange               2
best-state selection                                   2
flush of bits N-31 to N-1, one bit a cycle             31
symbol compare and codeword count                      2
histogram read, data, add and write                    4
next-step decision                                     2
word register to broadcast root to lane input          2
total (planned, the status register gives the real)    52
=====================================================  ======

Status registers give PASS_CYCLES (enabled cycles between the first samples of two passes in the
word register) and TURNAROUND_CYCLES, so PASS_CYCLES = N + TURNAROUND_CYCLES - 3. Both count only
cycles in which control is not held, so they are the same with and without backpressure. The
testbench measures the pass length at the result port, as the cycles between the tallies of one
codeword in two unstalled passes, and checks both registers against it. The limits are 41,032 and
72 cycles.

Crossings
---------

Commands (capture, campaign, abort) cross as toggles through two-flop synchronizers. The command
code and every configuration register are held constant by the fabric side while a command is
outstanding, and the core loads its shadow copy on the synchronized edge of the command toggle.
When the work of a command has ended, the core sets its done toggle equal to that command's
toggle. The fabric side is busy exactly while the two toggles differ, so busy cannot clear before
the core has seen the command.

Multi-bit status, counters and histogram reads cross by request and acknowledge. The fabric side
toggles a request with the word address held, the core reads the value into a holding register and
toggles its acknowledge, and the fabric side takes the held data on the synchronized edge.

Each side also sees the other's reset as a level. The level from each reset synchronizer is
stretched by the sending side to at least eight cycles of its own clock, so that the other side's
synchronizer cannot miss a short reset. In a reset window a receiver takes its reference value from
its synchronizer, so the toggle that a reset clears never looks like a command or an acknowledge,
and the core's done and read acknowledges copy their synchronized toggles as well, so that both
sides agree when the window closes. The core's window lasts while its own stretched level is high,
12 core cycles after its internal reset, and while the fabric's level is high and for two cycles
after. The 12 cycles cover a toggle that the fabric sends on its last edge before it sees the core
reset: the level takes two fab_clk cycles to be seen there, and the toggle at most one core period
of crossing delay and two core cycles of synchronizer, which needs 10 cycles at 666.6 ps, and 11
when the first synchronizer stage resolves late. The fabric side sends no toggle
while it sees the core in reset, so a toggle sent before that reaches the core inside the window
of the reset that ends its command. The fabric side raises its level on the edge after the last
one on which it can send, and returns its toggles and the values that they qualify to their reset
values one edge later, so the core takes a command sent on that last edge before the level and
then sees it ended by the reset. Busy clears when the done toggle equals the command toggle, and
the command's interrupt is raised only when that happens outside the core reset's window. Every
crossing therefore survives a reset of either side alone, and a later command is never affected.

After a fabric reset alone the core may still be ending the aborted work, which owns the histogram
SRAMs and can wait without bound for the result receiver. Until the fabric side has seen the core
idle, a histogram read gets ERROR rather than waiting. An abort written in that time belongs to the
command that waits behind the aborted work, so the core takes it with that command, which then ends
at once as aborted.

A core reset alone returns the buffer, lanes, control, extrapolator and result port to idle,
ends an outstanding command, and leaves the registers as they are. A fabric reset alone returns the
registers to their defaults and aborts a capture or campaign, which the core ends at a beat
boundary of both streams. The details seen at the ports are in :doc:`interface`.

Floorplan
---------

The outline is 2:1 with the long side east-west, at 62% starting utilization, counting standard
cells after scan insertion and the macros over the core area. Synthesis of the frozen RTL gives
8,642 um2 of cells, 9,833 um2 after the scan flops replace the plain ones, and the macros take
15,449 um2. The core is then (9,833 + 15,449) / 0.62 = 40,778 um2, which a core of 285.50 by
142.83 um holds, inside a die with a margin of four rows on every side. The macros take 38% of
the core.

The ten sample SRAMs stand in one row along the south core edge, in five facing pairs (MY then R0)
so that each pair shares one pin channel. A west strip keeps the southwest corner free for the
clock entry, and the row ends at x = 238.27 um. The row sits 0.024 um above the core edge, where
the SRAMs' M4 pins fall on the M4 tracks; half a pitch off, the router finds no access to any of
their pins. Strips and channels are either at least 14 um wide, so that their rows get taps, or
covered by hard placement blockages. Capture enters from the west edge above the row. Read data is
gathered on two half buses that meet at the broadcast root, in the middle of the band north of the
row, beside the buffer read control and campaign control.

The lanes fill the north band, each in a guide region of 70.62 by 47.81 um with its histogram
SRAM. At 62% density they need more than 70% of the band west of the row's end, so they take the
band's whole width, and the broadcast reaches at most about 140 um each way. The buffer read
control, the broadcast root and campaign control have a region in the band just above the SRAM
row. The result port and stall_q sit on the north edge above the middle of the lanes. The
registers, crossings and extrapolator fill the east end under the AHB pins. Every region keeps
3 um from the west and north edges, where the port buffers stand. The asynchronous pair of the
core reset synchronizer has a small region beside its pin, since the placer otherwise draws it
towards the logic it resets, 250 um away.

Clock tree
----------

The clock enters at the southwest corner. The insertion delay at SS is at most 380 ps from the
clock pin, split as at most 170 ps for the trunk and at most 170 ps from a tap through the bank
gate to a flop, leaving 40 ps. Skew over core_clk's sinks is at most 60 ps, and port registers lie
within 30 ps of the mean arrival. The SRAM clock pins stay on the register tree, behind their own
gates, which are moved up one level so that the SRAMs are not the latest sinks. The tree builder
leaves about 70 ps of spread, so early leaves are delayed by buffer chains after the tree and once
more after routing, on extracted wires.

The tree builder legalizes its buffers itself, and a buffer of no group stays out of the lane
regions, so the leaf buffers of lane registers ended up in the strip above the lanes and at the
SRAM row's east end, far from their loads. Right after the tree is built, every clock buffer whose
loads lie mostly in one region moves to their centre and joins that region. The trunk, the nets
of the tree that drive clock buffers alone, runs on M6 and M7 with a non-default rule of double
spacing at the least width. M6 and M7 take only the widths of their width table (32, 160 and
288 nm and up), so a double width of 64 nm cannot be drawn, and 160 nm made the tree 53 ps later
than the insertion budget allows (runs/grid_trials.rst).

Power grid
----------

Signals route on M1 to M7 and power on M8 and M9. The SoC continues the block's straps at its
edges, so the drop analysis feeds each net only at the ends of its straps on the die edges. Static
drop is at most 3% of each net (21 mV at TT), taking 3 mW for each sample SRAM and 1 mW for each
histogram SRAM as estimates. The grid is sized from the block's current as follows.

Current
~~~~~~~

The workload of the sign-off run r19 draws 88.0 mW at TT, 51.8 mW in cells and 36.2 mW in the
SRAMs, so each net carries 126 mA. The SRAM figure is 2.2 mW above the requirements' estimates
(34 mW), because the analysis adds the estimates to the clock-pin energy of the SRAMs' Liberty
views, and the grid is sized on the higher figure. The current is far from even:

=============================================  =========  =========  ============
Area                                           Power      Current    Density
=============================================  =========  =========  ============
lane band (y > 92 um, west of x = 236 um)      40.4 mW    57.7 mA    4.6 uA/um2
top rows of the lanes (6 by 6 um, worst)       0.28 mW    0.41 mA    11.3 uA/um2
east end (x > 236 um, all heights)             10.7 mW    15.2 mA    2.0 uA/um2
clock leaf cluster east of the SRAM row        0.73 mW    1.04 mA    28.9 uA/um2
sample SRAM (each, estimate)                   3.0 mW     4.29 mA    3.1 uA/um2
histogram SRAM (each, estimate)                1.0 mW     1.43 mA    4.1 uA/um2
=============================================  =========  =========  ============

A rail of one net serves the two rows that share it, and carries that net's whole current for
both, so it carries the current of 0.54 um of height: 2.5 uA per um of rail in the lane band, 6.1 in its
top rows and 15.6 in the clock leaf cluster.

Resistance
~~~~~~~~~~

The drop analysis takes the kit's resistances: 1.268 ohm a square on M1, which makes the 18 nm
rail 70.4 ohm/um; 17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8;
and 0.401 ohm a square on M8 and M9. A stack from a rail to M8 with four cuts on every level has
(3 x 17.2 + 2 x 11.8 + 2 x 8.2) / 4 = 22.9 ohm.

Budget
~~~~~~

The 21 mV are shared out as at most 9 mV in the straps from the die edge to the farthest point,
3 mV in a stack, 4 mV along a rail between two stacks, and 5 mV of margin for the hot spots and
for the rail pieces beside the macros.

Straps
~~~~~~

The straps carry the current from the north and south edges. A strap of width w on each of M8
and M9, one per net every p um, holds the current of a p um wide column and has 0.401 / 2w ohm/um.
With the currents above, the lane band at the top of the column and the sample SRAMs at its
bottom, the worst point lies inside the SRAM row. A sample SRAM's current reaches only the two or
three straps of each net that cross its 16.7 um width, so the strap that collects 9.1 um of a
macro's supply stripes carries 28 uA per um over the row and drops 7.3 mV at y = 72 um. Averaged
over the row, the same current gives 4.4 mV at y = 93 um. The kit's deck
limits the straps: M8 and M9 may be at most 2.0 um wide, and an edge over 1 um long needs 1 um
to any other shape on its layer (M8.S.8 and M9.S.8). The densest pattern is then 2.0 um straps
with 1.0 um gaps, VDD and VSS in turn, so p = 6.0 um and each net covers a third of the layer.

=========================================  ==============  ===============
Straps                                     Worst drop      Note
=========================================  ==============  ===============
M9 alone, 1.6 um every 10.8 um (r18)       19.8 mV         grid of r18
M9 alone, 2.0 um every 6.0 um              8.8 mV
M8 and M9, 2.0 um every 6.0 um             4.4 mV          this grid, row average
M8 and M9, 2.0 um every 6.0 um             7.3 mV          this grid, worst SRAM strap
=========================================  ==============  ===============

The figures come from a one-dimensional model of one strap fed at both ends. The same 1 um rule
decides the direction of M8. An M8 strap across the rows covers rails of both nets, and a rail
of the other net beneath it can get no stack, since the stack's M8 pad would stand within 1 um
of the strap's long edge. So M8 runs under every M9 strap, with the same net and outline. The
stacks' M8 pads lie inside it, and their V8 cuts join M8 to M9 at every stack. The M9 strap ends
on the north and south edges are the feed points, 96 for each net (48 straps with two ends). No
strap ends on the east or west edge. The outermost straps stand 0.33 um inside the east and west
edges, so the SoC must keep its own M8 and M9 shapes 1 um clear of those edges (M8.S.8, M9.S.8).

Stacks and rails
~~~~~~~~~~~~~~~~

Each rail gets a stack to every M9 strap of its net, one every 6.0 um. Between two stacks a rail
fed from both ends drops i r p^2 / 8, and a stack carries i p:

===========================  ============  ============  ============
Place                        Rail          Stack         Sum with straps
===========================  ============  ============  ============
lane band                    0.8 mV        0.3 mV        5.5 mV
top rows of the lanes        1.9 mV        0.8 mV        3.0 mV (near the north edge)
clock leaf cluster           4.9 mV        2.1 mV        11.4 mV
===========================  ============  ============  ============

A rail piece that ends at a macro's halo is fed from one side only. Since the stacks stand in a
column at each strap's centre, its end can hang up to p minus a stack's width, 5.9 um, beyond the
last stack of its net, which adds i r d^2 / 2: 3.0 mV in the lane band, but 18.9 mV at the density
of the clock leaf cluster. The grid generator puts no stack where a strap covers only the end of a
rail piece, so a rail piece whose end lies more than 3 um from its first stack gets a stack from
M1 to M8 of its own, inside the rail and the M8 strap, wherever a strap of its net covers enough
of the rail near the end. The rest keep a hang of 3 to 5.9 um, and the leaf buffers, which stood
in a cluster at the SRAM row's east end, are placed among their loads (Clock tree), so no such
cluster is left.

The stacks are four cuts wide (about 0.3 um). Under every strap they form a column one stack wide
on M2 to M7. With each pad's spacing on both sides it takes about 8 of the 83 M3 tracks in each
3 um (11%), and 11 to 16% of the tracks on M5 and M7, where the wider pads need the wide-metal
spacing, against 6% in the grid of r18.

The kit's deck wants 30 nm between the corners of two V1 cuts that have no 5 nm M2 end cap
(V1.S.3), a rule that the technology LEF lacks. The flops and clock gates hold V1 cuts of their
own (SDFHx1 has them in its pins and obstructions), next to the rails, and a stack placed before
the cells cannot avoid them. Before the detailed route, and again in the ECO round, every stack
cut that stands within 31 nm of a cell's cut corner to corner, or within 18 nm side by side
(V1.S.1), is dropped from its array. The array's other cuts, its pads and the stack above stay,
and about 570 of some 45,800 stack cuts go. Signal cuts are the router's, which keeps the LEF's
18 nm cut spacing to a V1 blockage on each of the two neighbouring M2 tracks of every array, one
cut high and 8 nm longer than the array at both ends. A signal cut on a neighbouring track then
either stands beside the array, 18 nm away across the track gap, or at least 26 nm beyond the
array's end, which is 31.6 nm corner to corner. A cut on the rail's own track keeps the M2
end-of-line spacing of 31 nm from the array's pad. Both rules follow from one query over every
array, not from the windows that the deck samples. A run of the deck's V1 spacing rules over the
whole die of trial t5 found no V1.S.3 marker.

The SRAMs' M4 supply stripes cross the M9 straps, so stacks run from each stripe straight up to
every M9 strap of its net that crosses the macro. The stacks use a cut pitch of 0.078 um on V1 to
V7, which the kit's deck needs between V6 cuts, and 0.098 um on V8, whose cuts need 57 nm.

Scan
----

Every flop but the eight asynchronous flops (four in the reset synchronizers, three at the ports
and the core reset flag) is a scan flop (SDFHx1, whose QN output inverts the chain). There are 16
chains of at most 1,500 flops, stitched by location after the first global placement, with fab_clk
flops on chains of their own, so no chain crosses domains. No chain ends on a synchronizer's first
stage, also where an inverter or buffer stands before that stage. Clock gates are ICGx1 or stronger
with their test enable on scan_en, which has a buffer tree.

Release 1.1
-----------

Release 1.1 adds the settings check of :doc:`interface` to the fabric register block
(vber_regs). Release 1.0 did not check SECTOR_WORDS or CW_SYMBOLS, and its ID version is 1. The
1.0 RTL, scripts and layout stay as they are. The change is made as an ECO on the 1.0 final
database, from patches under ``eco/`` that the Makefile applies to a copy of the sources.

The check divides 8 x SECTOR_WORDS by 5 x CW_SYMBOLS with a 16-bit remainder, one dividend bit a
cycle for 15 cycles, and finds SECTOR_WORDS a multiple of 5 from the sum of its three base-16
digits. It adds 24 flops (remainder, count, running flag, the two results and STATUS[4]) and four
clock gates for the count and the remainder, all on fab_clk. A COMMAND write waits for the check with wait states, so no path
needs more than one fab_clk cycle and there is no multicycle path.

ECO method
~~~~~~~~~~

The patched RTL is synthesized with the 1.0 settings. The synthesized netlist is brought into the
1.0 layout's terms: its flops and clock gates take the cells that the 1.0 layout gives them, and
the 1.0 scan chains and scan enable. Synthesis numbers the clock gates anew, so each gate takes
the name of the 1.0 gate that clocks the same registers, and the ECO fails if a 1.0 register or
SRAM changes its clock net. The router then changes the 1.0 final database until every
register, SRAM and output port gets the signal of that netlist, and keeps every cell that still
serves. Only the fan-in cones of the changed registers and outputs change, and gates left without
load are swept. The new cells are legalized in free sites beside the register block with every
1.0 cell locked, and fill is taken out only under them. The new flops join a fab_clk scan chain
between two of its flops beside them. The new clock gates (ICGx4, SLVT, as most of the block's)
hang on the fab_clk tree net of the nearest 1.0 gate of the block, and new flops that no gate
clocks on the net of the nearest such 1.0 flop, so that both stand at the depth of their 1.0
peers. The changed nets are routed incrementally, and a timing ECO round,
fill, GDS and views follow, each a stage of its own.

Targets of the ECO, set from the patch before the first layout run: synthesis of the patch gives
303 new gates and 7 swept, and 404 nets with other pins.

====================  ========  ===================================================
Figure                Target    Derivation
====================  ========  ===================================================
cells_moved           0         no 1.0 cell moves
cells_added           at most   303 gates of the patch, up to 100 hold and repair
                      450       buffers, and fill in the gaps that the new cells leave
cells_removed         at most   7 swept gates and the fill under about 300 new cells
                      400
nets_rerouted         at most   404 nets with other pins, their neighbours' repairs,
                      600       and the nets of the scan chain and clock tree joins
====================  ========  ===================================================

Release 1.2: the 1.5 GHz speed grade
------------------------------------

The speed grade is the block of release 1.1 at a core clock of 666.6 ps (1.5 GHz), so that a pass
over a sector of 41,010 cycles takes 27.3 us in place of 30.4 us. It has the same function, the
same registers and the same footprint as release 1.1, so that an integrator swaps one abstract
for the other. Its limits are the specification's for the grade: those of the 1.35 GHz block but
the core period and the SRAM power estimates for the drop, scaled with the clock (3.34 mW for each
sample SRAM, 1.12 mW for each histogram SRAM). fab_clk, the uncertainties, the derates, the port
budgets as shares of the period, the cell and layer limits, the outline and the cycle goals are
unchanged.

The grade is a new implementation, not an ECO: it is built from the 1.1 sources (the 1.0 RTL with
the 1.1 patches) in a build folder of its own, ``build/g1500``, with constraints that differ from
the 1.35 GHz block's in the core period alone (``constraints/func_1500.sdc``, written from
``constraints/func.sdc``). The die (287.658 by 144.990 um), the core, the rows, the pins, their
order and shapes, and the layers are those of the 1.1 final layout, from whose DEF the floorplan
takes the outline and every pin. Placement and the clock tree are free. The 1.0 and 1.1 layouts
are rebuilt unchanged beside it: where a script of theirs gains a setting for the grade, its
default leaves them as they were, and their final DEFs are compared with those of r20 and r21.

Starting point
~~~~~~~~~~~~~~

The 1.1 final layout, timed with the sign-off extraction of r21 and the grade's constraints
(scripts/class_paths.tcl, every endpoint's worst path sorted into the first class that it fits):

=============  ===========  ==========  =================================================
Class          SS setup     Failing     Worst path at 666.6 ps
               slack (ps)   endpoints
=============  ===========  ==========  =================================================
acs_metric     -55.6        307         branch metric to path metric, lane 2
acs_decision   -54.0        192         path metric to reliability difference rho_q
reliability    -51.9        70          decision to the register exchange rows
detector       -58.5        111         gain square to branch difference delta_minus3
lane (noise)   -53.6        40          noise amplitude to noise_2
core_other     -52.2        15          campaign pass count increment
sram_write     -56.6        7           histogram access enable to a lane's SRAM
extrapolator   -28.4        50          step to prefix
sample_in      -15.2        8           smp_valid to the buffer's half register
stall          -2.8         1           stall_q to campaign control
result_in      +64.8        0           res_ready to stall_q
result_out     +86.8        0           result register to res_data
sram_read      +47.9        0           histogram SRAM to the read data register
broadcast      +156.7       0           root to lane input registers
=============  ===========  ==========  =================================================

Hold at FF is +7.3 ps at worst, with 12.0% of the cells in SLVT. The detector's metric and
reliability paths were +17.6 ps at 740.7 ps, so they are about 55 ps short at the new period, and
the stall enable (+71.3 ps) about 3 ps short. Every class that was within 75 ps of the period now
misses: the 1.35 GHz block was repaired until each path just met its clock, so the whole design
must become about 10% faster, not a few paths.

Plan by class
~~~~~~~~~~~~~

1. Synthesis runs against the grade's constraints, so that adders and comparators are built for
   666.6 ps from the start. LVT stays the base flavour and SLVT is allowed to synthesis and to
   repair. The ASAP7 SLVT gates are 15 to 20% faster than LVT at SS for the same area (NAND2x1,
   NOR2x1 and XOR2xp5 at the first loads of the SS tables), so a path of 600 ps of cells gains 90
   to 120 ps once its cells are SLVT, more than the 55 ps that the detector misses.
   The count allows up to 28% of the cells in SLVT; the lanes hold about two thirds of the cells,
   so SLVT must go to the paths that need it, not to whole lanes. The aim is at most 25% (own
   count), to leave room for hold and ECO repairs.
2. Detector (acs_metric, acs_decision, reliability, detector): the add-compare-select loop stays a
   single cycle: path metric, three-input difference, sign, select, path metric. Its cells and the
   rows that its decisions drive stand together in each lane's region, and repair takes SLVT,
   sizing and rebuilt logic there first. The branch metric differences are registered already
   (delta_minus3, delta_plus1, delta_plus3), and rho comes from the register rho_q, so neither
   is left to move. If implementation leaves the loop short, the RTL changes around it without
   adding a cycle and keeps its registers, for example with the difference of the candidates in
   carry-save form; such a change is proven by the equivalence check against the 1.1 RTL. A change
   that moves a register is proven by the locked bench against the model, with the pass length and
   the turnaround checked.
3. Noise, extrapolator, campaign control (lane, extrapolator, core_other): ordinary single-cycle
   paths of adders and counters; synthesis at the new clock and SLVT repair.
4. Histogram SRAM writes (sram_write): the enable and address registers of the histogram access
   drive SRAMs in each lane up to 140 um away, and the wire takes most of the path. The registers
   of each lane's access stand at the lane's SRAM, and repair buffers the nets in SLVT.
5. Sample input (sample_in): 40% of the shorter period is outside the block, which leaves 400 ps
   from the reference register's edge. Less 22 ps of uncertainty, the flop's setup and the amount
   by which the early-derated clock of the first register precedes the late-derated mean arrival
   that the input delay refers to, about 316 ps remain from the pin to the buffer's first
   registers. The port buffers and the first registers stand at the west pins, as in 1.0.
6. Stall (stall): stall_q freezes every lane, the broadcast pipeline and the buffer read in the
   next cycle with no skid storage. Its tree of buffers stays as in 1.1, in SLVT and sized, from a
   register on the north edge above the middle of the lanes. 3 ps comes from SLVT alone.
7. Result and broadcast ports, SRAM reads: +48 ps and more; they are watched, not changed.
8. Hold at FF: more SLVT makes short paths shorter, so hold repair at FF after the tree and after
   routing keeps its 15 ps and 10 ps margins; the SRAM inputs keep their 50 ps of hold.
9. Clock tree: the tree is built anew by the script of 1.0 and 1.1 (SLVT buffers, the trunk on M6
   and M7 with its spacing rule, the SRAM gates moved up, early leaves delayed by buffer chains),
   and its insertion (355.6 ps in 1.1) does not depend on the period. The aim stays 380 ps of
   insertion and 60 ps of skew at SS on core_clk (own clock report), at every stage after the tree.
10. Drop: the block drew 90.4 mW at 1.35 GHz (r21); at 1.5 GHz the switching power grows by a
    ninth and more SLVT adds leakage, so about 100 to 105 mW is expected. 1.1 dropped 2.15% on
    VDD; scaled with the current, about 2.4 to 2.5% against the 3% limit, with the same grid and
    feed points.
11. Utilization: 1.1 holds 26,839 um2 of cells in the core (66%). Faster cells and repair buffers
    may add 3 to 6%, which the same core holds; the lane regions keep their 85% fill bound.

Attempts
~~~~~~~~

Each attempt is judged at placement and at global route, with scan flops, clock gates, OCV and
uncertainty in, before a detailed route: worst paths by class, congestion and the layout picture.
The attempts, in order, each taken only where the one before leaves a class short:

1. implementation: synthesis at the new period, SLVT and sizing in repair, the 1.1 floorplan in
   the same die, placement of the histogram access at the lanes;
2. RTL: a change of the limiting class as in item 2, kept as patches on the 1.1 sources beside the
   grade's build (``g1500/``), with its equivalence proof or bench run;
3. floorplan: the lanes' regions and the SRAM row rearranged within the same die.

A target that three such attempts miss stays in the pending list (``tb/pending``) with its best figure, its
limiting path and what would close it, and the grade is then not signed off.

Outcome
~~~~~~~

The first attempt closed every class, so the second and third were not needed. The synthesized
netlist at 666.6 ps missed the clock by 4 to 5 ps on the synthesis estimate, against 28 ps at 740.7 ps
for 1.1. A first placement with the 1.1 settings (trial g0) left the detector classes at -22.7 to
-23.8 ps. Attempt 1 added synthesis at high effort with speed as its goal, and setup repair that
may rebuild cones of logic and swap pins, at a higher price of area for speed: the placement then
met with +28.1 ps, every class at +28 ps or more. The tree stage's repairs moved early leaves, so
that stage ends with one more balancing pass (g2). On the sign-off extraction of g2 the worst setup
slack at SS is +28.0 ps (acs_metric), hold at FF +9.9 ps, the drop within the limit and the SLVT
share 10.6%; the layouts and their figures are in ``runs/g1500.rst``.


Release 1.3: spare cells and a metal-only ECO
---------------------------------------------

The SoC tapes out with the 1.5 GHz grade, so a change after its masks are made must cost metal masks
only. Release 1.3 first gives the grade a new base with spare cells (``vber_1500s``), and then makes
the first change on that base as a metal-only ECO (``vber_1500m``). The base has the function,
registers, die, pins, layers and limits of release 1.2 and meets every target that 1.2 meets. The ECO
changes only connections, so its base layers and every mask from M6 up are those of the base.

Spare modules
~~~~~~~~~~~~~

A module holds the cells that one small change needs, of kinds that the design already uses, in LVT
like most of the block:

=================  =====  ======================================================
Cell               Count  Use
=================  =====  ======================================================
INVx1              2      inversion, and with one gate any 2-input function
NAND2x1, NOR2x1    1 each 2-input functions, the clear term of a register bit
AND2x2, OR2x2      1 each 2-input functions without an inverter
XOR2x1, XNOR2x1    1 each parity and compare
AO22x1             1      2:1 mux with one inverter on the select
AO21x1, OA21x2     1 each set-or-hold and reset terms of a register bit
BUFx2              1      hold fix, or a stronger drive
SDFHx1             2      register bits, the design's own scan flop
TIELOx1, TIEHIx1   1 each the module's constants
=================  =====  ======================================================

Any 2-input function takes at most one gate and one inverter. A 2:1 mux is AO22x1 with INVx1 on the
select. A write-one-to-clear bit with a synchronous reset, next = !rst & (set | (q & !(we & wdata))),
is AND2x2 for the clear, NOR2x1 of QN and the clear for the held value, and OA21x2 of set, held value
and reset (the block's reset sync gives rst, so one INVx1 makes !rst where no such net is near), on
one SDFHx1. The flops have QN only, as every register of the block. Every gate input and each flop's
D are tied to the module's TIELOx1; outputs stay open. Gates and ties are dont_touch, so that no
repair sizes, buffers or removes them. The flops are not, since the tree builder refuses a sink under
dont_touch.

A module is 16 cells. The grade has 75,774 placed cells, so 48 modules (768 cells) are 1.0%. The
modules are placed by a scripted stage after the first global placement (``flow/spares.tcl``): a
greedy cover of the placed logic chooses centres on a 3 um grid off the macros and channels, with the
widest reach that gives at least 48 modules. That reach starts from the 30 um measure, less 0.7 um for
the one-micron bins of the cover and 4 um for moves after the stage (legalization, new repair
cells). The lanes, the buffer read and broadcast strip, campaign control, and the register block and
extrapolator at the east end each get their share by the cell count, not by a fixed quota. A module
inside a lane or the root region joins that region's group, so that the legalizer keeps it there.
The modules stay still while the timing-driven placement moves the rest, and are legalized with it.
The own measure (``make s1500-spares``) finds the distance from every placed logic cell of the final
layout to the nearest module centre, and fails above 30 um; its bad case removes the modules of one
lane from the list.

Clock and scan of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each spare flop's CLK is on its region's clock root before the tree is built, so that the tree takes
it as a sink, balances it with its neighbours and leaves it on a leaf net. An ECO then connects D and
QN alone and never touches the tree. A module whose neighbourhood (15 um) holds a fifth or more
fab_clk flops belongs to the register block: its first flop is on fab_clk and its second on
core_clk. All other flops are on core_clk. The flops take their SE from scan_en and join the chains
when they are stitched by location, which comes after the modules are placed, so a flop that an ECO
takes stays on its chain. 96 more flops lengthen the 16 chains by 6 on average (about 760 today,
against the 1,500 limit).

The 16 buffers that synthesis gives the scan outputs, which 1.0 to 1.2 kept without load, are removed
in the base when the chains are stitched to the ports (a setting of the base; 1.0 to 1.2 keep them,
so that they are rebuilt byte for byte).

Function of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

IRQ_STATUS[2] is set by each COMMAND write that the settings check refuses, the event that gets ERROR
for unsupported settings, and is cleared by writing 1 to it. IRQ_ENABLE[2] is its enable. irq is
high while the three bits of IRQ_STATUS & IRQ_ENABLE are not zero, and the ID version reads 3
(:doc:`interface`, Release 1.3). The RTL, model and bench change by patches under ``m1500/`` on the
1.1 sources. In gates the change is:

====================  ====================================================  =====  ====================
Point                 Next value                                            Gates  Spare cells
====================  ====================================================  =====  ====================
IRQ_STATUS[2]         !rst & (set2 | (q2 & !(status_write & wdata[2])))     4-5    ff0, AND2, NOR2,
                      with set2 = command_resolve & settings_error                 OA21, AND2 (set2)
IRQ_ENABLE[2]         !rst & (enable_write ? wdata[2] : q)                  3-4    ff0, AO22, INV x2
irq                   !rst & (old terms | q2 & e2)                          2-4    AND2, OR2 or AO21
ahb_hrdata[2]         old | read of word 3 with q2, or word 4 with e2       3-6    AO22, OR2, AND2
ahb_hrdata[8]         old | read of word 0 (ID version 2 to 3)              1-3    OR2, AND2
====================  ====================================================  =====  ====================

The two new register bits take ff0 flops of two register-block modules, on fab_clk. Their enable and
clear terms come from nets of the base that already carry them, where the base has such a net. The
exact patch is made by script (``scripts/eco_map.py``) from the resynthesized 1.3 netlist: random
simulation of the base's final netlist and the new one from the same register states finds the
compare points whose next value differs; each point's cone in the new netlist is copied backwards
until it meets a net with the same signature in the base, and the copy is mapped onto the spare kinds
and given to the nearest free spare of each kind. No cell is added, removed, resized or moved; the old
cones that lose their load stay in place. Expected: 15 to 25 gates and 2 flops, in the register
block's modules and their neighbours.

Routing and masks
~~~~~~~~~~~~~~~~~

The touched nets are the new nets of the spare outputs, the existing nets that gain or lose a pin
(frontier nets, the module tie nets, the changed points' old nets and the taken flops' QN nets).
Their wires are removed and they are routed again on M1 to M5 alone, in a session of their own in
which every other net's wiring is held as special wiring, so that the router cannot move it; their
new wiring is then spliced into the patched DEF (``flow/metal_eco.tcl``). Cells, fill and every wire
of M6 to M9 and V5 to V8 stay exactly as in the base, so only M1 to M5 and V1 to V4 change (and the
cut layers between, V0 if a new pin access takes one). Expected nets rerouted: two per gate (its
output and one new input load on average), the taken flops' D and QN nets, the tie nets of the
modules used and the changed points' old nets, about 40 to 60; the goal is at most 80.

Timing of the ECO paths
~~~~~~~~~~~~~~~~~~~~~~~

The new paths are in fab_clk (2,500 ps) and to the AHB outputs (1,250 ps of the period outside), with
three to five gates and wires of at most about 40 um on M2 to M5: a few hundred picoseconds against
budgets of over a nanosecond. Hold from a fab_clk flop through at least two gates to a fab_clk flop
of the same leaf level is about 40 ps at FF against 8 ps of uncertainty and a few picoseconds of
skew. Where the extracted ECO layout shows a hold miss, the module's BUFx2 goes into the path, and
nothing else. Setup and hold of every path into, out of and through the taken cells are listed by
the path report.

Checks
~~~~~~

The base: every target of 1.2 (setup at SS and hold at FF in both modes at 666.6 ps, insertion at
most 380 ps and skew at most 60 ps by the own clock report, SLVT at most 28%, drop at most 3% per
rail, chains of at most 1,500 flops, clock gating, cycle goals) and the spare measure. The ECO:
sign-off's frozen check from the base's final DEF (base layers, ports, pins, pin order, outline,
layers M6 to M9 and V5 to V8) with cells added, removed, resized and moved 0 and nets rerouted at most
80; the equivalence check of the ECO netlist against the resynthesized 1.3 RTL; gate simulation of
the ECO netlist with the 1.3 bench; every target of the base. A target that three well-founded
attempts miss (another spacing, another routing method, another mapping) stays in the pending list
with its best figure.

Corrections
~~~~~~~~~~~

This section was first committed (080537e) after the base's first placement trials had started,
not before the first layout as the release asked; the trials b0 and b1 were judged at placement
only. The reading of this plan (:doc:`design_review`, Release 1.3 review) and the first trials
changed it as follows.

- The spare stage runs after buffer_ports and repair_design, not after the first global placement
  (P7, trial b0), because the buffers that those steps add at the south-east edge stood 31.8 um
  from the nearest module. The chains are stitched before it, so each spare flop joins the chain of
  its nearest flop of the same clock that has a successor and is no synchronizer stage, after that
  flop (P10).
- The cover starts from seeds at the register block's fab_clk flops (two, split by x), the
  extrapolator and campaign control, and places the rest by reach, not by each region's cell
  count (P8). It gives 49 modules at a reach of 17.3 um.
- A touched net keeps its wiring on M6 and above. Its V5 cuts become ports that the new wiring on
  M1 to M5 reaches (P1).
- The mapping is accepted only when z3 proves every changed point equal to the 1.3 netlist. Random
  and justified patterns had accepted a wrong hold term for IRQ_ENABLE[2] (trial e1).
- In a region whose registers hold through their bank gate's enable (lanes, broadcast, campaign
  control), a taken flop is ungated, so its hold term takes gates of the module: one module holds
  one such register bit with a 2-input next state (P6).
- The ECO's frozen check keeps the clock tree too (P14).

Outcome
~~~~~~~

The base (b2) has 49 modules, 784 cells or 0.99% of its 79,391 placed cells, and every logic cell
lies within 17.7 um of a module. Its trial sign-off passed with setup +49.3 ps at SS, hold +9.8 ps
at FF, and the whole run r23 gave 343.5 ps of insertion and 42.5 ps of skew on the sign-off
extraction (``runs/s1500.rst``). The change took 21 spare
gates and two spare flops and rerouted 53 nets, against 15 to 25 gates and 40 to 60 nets planned
(``runs/m1500.rst``).

Release 1.4: power recovery
---------------------------

Release 1.4 is the function of release 1.1 laid out again at 1.35 GHz for power: the same sources,
the same die, pins, pin order and pin shapes as the 1.1 final layout, and every target of 1.1, with
at least a tenth of the cells' own power taken off. The 1.1 block drew 90.44 mW on the workload
(r21), of which 34.0 mW are the SRAM estimates of the limits, so the goal is at most 84.8 mW. The
layout is built in ``build/lp`` (``lp/lp.mk``) and judged by ``signoff/vber_lp.toml``, whose
[frozen] table keeps ports, pins, pin order and outline of the 1.1 final DEF.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The sign-off power check on the rebuilt 1.1 layout (``runs/power_eco1.rst``) gives the figures
below. The clock figure holds the clock buffers, the clock gates and the clock pins of the flops;
the sequential figure holds the rest of the flops' power.

==========================  ========  ======================================================
Part                        mW        Cause
==========================  ========  ======================================================
Clock                       17.55     1,771 clock gates, one for every seven flops, each
                                      clocked in every cycle, and the tree above them
Sequential                  19.51     12,034 flops, most of it internal power at the clock
                                      pin while the gate is open
Combinational               17.21     the lanes' detectors and noise sources
SRAM Liberty and estimates  36.18     34.0 mW fixed by the limits
Leakage (in the above)      2.04      a Vt swap alone gains little
Total                       90.44
==========================  ========  ======================================================

Synthesis gives each enable at most seven registers a gate, so the 199 enables of the block have
1,769 inferred gates (``ICGx1``), each of which switches its clock pin and latch in every cycle of
core_clk whether it opens or not. The detectors' enables alone have 1,220 gates.

Measures
~~~~~~~~

=====  ==================================================  =========  ================================
No.    Measure                                             Expected   Cost
=====  ==================================================  =========  ================================
L1     Synthesis with a weight of power (0.2), judged on   1 to 2 mW  the synthesis estimate misses
       the workload's port activity: gates that open only             the clock by 46 ps (28 ps
       where the data differ, sizes chosen by toggle rate             without), so placement repair
                                                                      has more to do
L2     Gates of one enable merged into one gate for each   5 to 8 mW  insertion up to about 30 ps
       cluster of at most 64 registers, placed at the                  later behind the gates, enable
       cluster's centre; the tree builder builds the tree              paths lose that time; skew
       behind each gate, and that tree stops with it                  must be balanced again
=====  ==================================================  =========  ================================

L1 is set in the synthesis settings (``LP_SYNTH_SETTINGS``). At a weight of 0.5 and above synthesis
merges most gates of one enable itself, but then leaves the three valid registers of each lane's
noise source on the free clock with a multiplexer, and every register that 1.1 gates must keep a
gate. At 0.2 it keeps all of them, so the merging is done in layout.

L2 runs at the start of the tree stage (``flow/gate_merge.tcl``, ``FLOW_GATE_GROUP``). The enable
of each gate is followed back through the buffers and inverter pairs that placement put on it, so
gates of one enable are found again after placement. The registers behind the gates of one enable
are split by recursive bisection of their locations into clusters of at most 64, each cluster keeps
one gate at its centre, and the gates left without registers are removed. A cluster of 64 registers
needs a small tree behind its gate, which switches only while the gate is open. No register changes
its gate's enable, so the set of gated registers is that of synthesis.

Set aside: one gate for each enable (trial p2, ``runs/lp.rst``) takes 1.1 mW more off but places the gates at
the top of deep trees, and its insertion came within 15 ps of the 380 ps target. Leakage recovery by
Vt swap gains at most a fraction of the 2.0 mW of leakage. No change of the RTL is made, because the
two measures reach the goal without one.

Budget
~~~~~~

===============================  ========
Item                             mW
===============================  ========
1.1 (r21, sign-off)              90.44
L1, L2 expected                  -6 to -10
Goal                             84.8
===============================  ========

The clock part carries nearly all of the expected saving. A margin of at least 2 mW under the goal
is kept for the differences between trials and the final run.

Checks
~~~~~~

Every target of 1.1: setup at SS and hold at FF in both modes at 740.7 ps, insertion at most 380 ps
and skew at most 60 ps by the own clock report, SLVT at most 28%, drop at most 3% per rail, chains
of at most 1,500 flops, the cycle goals and the die. The locked bench passes on the RTL and both
netlists. The share of flops behind a gate is counted for 1.1 and 1.4 (``scripts/gated_share.py``),
and the check fails if any register that 1.1 gates is ungated in 1.4.

Corrections
~~~~~~~~~~~

This section was first committed (f5da897) with the layout itself, after the trials p1 and p2
had been routed and judged, not before the first layout as the release asked. The reading of the
plan (:doc:`design_review`, Release 1.4 review) and the later trials changed it as follows
(``runs/lp.rst``).

- Each cluster keeps the free gate of its enable nearest its centre, not the first gates in
  netlist order, and the enable buffers and inverters that only the removed gates loaded are
  removed (L1, L4; trial p3). In p1 the first gates of one enable were all lane 0's, and the
  legalizer held them in lane 0's region, up to 191 um from their registers in the other lanes.
- The repairs and legalizing after the tree moved its earliest leaves 29 ps earlier, so that the
  own clock report gave 69.6 ps of skew on the tree database of p3. The tree stage therefore ends
  with one more balancing pass (``FLOW_CLOCK_FINISH=1``, as for the 1.5 GHz grade), which 107
  buffers took (p4). The clock report holds insertion and skew on the tree, routed and final
  databases, not on the final one alone.
- The limit's 56.4 mW of the cells' own power holds the SRAMs' 2.18 mW of Liberty power, which the
  table above counts apart; the saving asked is 5.64 mW either way (L6).
- The share of L1 alone was not measured: p0, the weighted synthesis without the merge, reached
  the tree stage only (L6).

Outcome
~~~~~~~

p4 draws 81.725 mW in sign-off's power check, 3.1 mW under the goal of 84.8 mW and 8.72 mW under
1.1: the cells and SRAM Liberty went from 56.442 to 47.725 mW (15.4% less). The clock gates lost
5.25 mW and the clock buffers 2.60 mW, against the 5 to 8 mW expected of L2, and the flops 1.14 mW;
the combinational logic gained 0.27 mW. Setup is +16.9 ps at SS and hold +9.2 ps at FF, and the
own clock report gives 356.1 ps of insertion and 45.5 ps of skew on the final database with the
sign-off extraction (r24). The 1,769
inferred gates went to 356 bank gates, and 11,702 of the 12,058 flops stand behind a gate, every
one that 1.1 gates among them.

Release 1.5: area recovery
--------------------------

Release 1.5 is the low-power block of release 1.4 laid out again in a die a tenth smaller: the
1.1 sources, the 1.4 synthesis netlist and its bank gates, at 1.35 GHz, in a 2:1 die of at most
37,537 um2 (the 41,708 um2 of 1.1 less a tenth), with every target of 1.4 held, its power goal
included. The layout is built in ``build/compact`` (``compact/compact.mk``) by
``flow/floorplan_compact.tcl`` and the flow's other stages, and judged by
``signoff/vber_compact.toml``, whose [frozen] table keeps the ports and the pin order of the 1.4
final DEF: every port on its 1.4 edge and in its 1.4 order along the edge.

Where the area goes
~~~~~~~~~~~~~~~~~~~

The area record of the 1.4 final layout (``runs/area/lp_area.rst``) splits its die as follows.

==============================  =========  ======  ==========================================
Part                            um2        % die   What holds it to its size
==============================  =========  ======  ==========================================
Sample and histogram SRAMs      15,449     37.0    fixed
Pin channels (five, 12 um)      5,040      12.1    pin access of the facing sample SRAMs
West strip (10 um)              839        2.0     the clock and reset entry
Lane regions, rows              11,395     27.3    cells at 75 to 81% of their rows
Root band (8 um), rows          1,380      3.3     cells at 55%
East end, rows                  4,271      10.2    cells at 24%
Edge room, rows                 857        2.1     port buffers, at 16%
Core without rows, margin ring  2,458      5.9     rows stop at the SRAMs' halos
==============================  =========  ======  ==========================================

The lanes set the die: at the 63% for which their regions were sized they need 119 to 129% of
their rows at the final stage. The pin channels, the west strip and the east end below the lanes
hold 10,150 um2 of which about 1,000 um2 carry cells. The routed wires use at most 21% of any layer
over the sample row (M6), so the wires of the SRAM pins do not need the 12 um channels.

Die
~~~

The die is the largest 2:1 outline on whole rows and sites within the limit: 499 rows and 5,038
sites make a core of 272.05 by 134.73 um, and the margin of four rows a die of 274.212 by
136.890 um, 37,536.9 um2 with an aspect of 2.003. The 9,948 um2 of cells after scan insertion and
the 15,449 um2 of macros fill 69.3% of the core. The floorplan derives the die from the limit
(``FLOW_DIE_AREA``, read from the limits file).

Floorplan
~~~~~~~~~

The floorplan follows the data flow of 1.4 and packs it: capture from the west edge into the sample
row, reads gathered at the root, broadcast to the lanes, the histograms beside each lane, and the
registers and extrapolator under the AHB pins. The cells after scan insertion, 9,948 um2 with
15,449 um2 of macros, fill 69.3% of the core at the floorplan, against 62% in 1.1: the die comes
from its area goal, not from a starting utilization.

- The sample row keeps its place along the south core edge, its facing pairs and its M4 track
  alignment. Each SRAM has 267 signal pins on M4 at its inner edge and no obstruction above M4, so
  the router reaches a pin from the channel and leaves on M5 and M6 over the macros. A pair stands
  every 39 um, 13 strap pitches, so the channels are 5.56 um, and the 4.05 um west strip puts every
  pin edge in a gap between M9 straps: where a strap crossed a pin edge, the stack from the SRAM's
  supply stripes stood on the edge and global routing overflowed beside it (trial c9). The row ends
  at x = 200.13 um, 38 um earlier than in 1.4, which frees 3,200 um2.
- The root band between the row and the lanes is 9 um (1.4: 8). It holds the buffer read control,
  the broadcast root and campaign control, and the two read half buses, now 195 um long in all.
  Soft placement blockages 4 um deep over the channel mouths keep its cells off the wires that turn
  there out of the channels.
- Two lanes take the band over the row (lanes 0 and 1, 38.71 um high) and two the column east of
  the row (lane 2 above lane 3). A histogram SRAM (42 um) is higher than the band, so an SRAM in
  the band walls it off: between the band lanes or at the band's east end, global routing overflowed
  beside it (trials c1 to c4). Lane 0's SRAM therefore stands at the band's west end, up to the
  core's north edge and facing east, and lane 1's in the die's north-east corner, above lane 2's
  and lane 3's on the east edge, 2.016 and 6.672 um apart. Lane 1's SRAM interface and clock gate
  (47 cells) have a small region beside that SRAM, above lane 2's region (regions must not
  overlap), 60 to 100 um from the rest of lane 1.
- 14.5 um of rows stay free between the west edge and lane 0's SRAM, beside the sample and reset
  pins, for their port buffers and the clock roots. With the SRAM at the band's west end they went
  to the north-west corner, 127 um from the clock pins (design review C1).
- The register block, the crossings and the extrapolator stand in the column's top under the AHB
  pins, with no region; the placer also puts some of their cells in the north edge room over the
  band lanes. A region for them (trial c13) moved the tree's latest sinks 30 ps later.
- stall_q and the result port stand under the result pins, which take the north edge as far east
  as the AHB group allows, over lane 1 and the corner of the column.
- A bank gate that stands farther than 30 um from the centre of its registers moves to that centre
  in the ECO round, ahead of its balancing and repairs (``runs/compact.rst``, Bank gates near
  their registers).

================  ====================  ==========  ==========================================
Region            Size (um)             Density     Holds
================  ====================  ==========  ==========================================
lane_0            95.80 x 38.71         62%         lane 0 with its SRAM
lane_1            86.73 x 38.71         62%         lane 1 but its SRAM interface
lane_2, lane_3    73.00 x 49.92 each    63%         lanes 2 and 3 with their SRAMs
lane_1_sram       10.00 x 31.90         15%         lane 1's SRAM interface and clock gate
root              196.05 x 9.00         34%         buffer read, broadcast root, control
column top        73.00 x 34.9          about 40%   registers, crossings, extrapolator (no region)
================  ====================  ==========  ==========================================

Densities are of the cells after scan insertion over the region less its SRAM. The column lanes are
sized at 63%, about the density at which the lanes of the first trials routed, and the band lanes
share what the band leaves.

Pins
~~~~

Every pin keeps its 1.4 edge, order, layer and shape. The clock and reset pins stay at the
southwest corner and the sample pins at their 1.4 places above the row. The AHB, irq and fab_rst_n
pins move west with the east edge by 13.44 um, a whole number of pin steps, and the result pins
east by as much as keeps 2 um before the AHB group. The scan pins close up along the shorter east
edge, scaled to its height on the M4 tracks; lanes 1 to 3's SRAMs stand 1.09 um inside that edge,
so the scan ports' buffers stand 10 um or more from their pins, which the 10 ns shift clock allows.
``make compact-lef-pins`` compares the abstract (views/1.5) with 1.4's, and
``make compact-check-floorplan`` the floorplan with these rules.

Power grid
~~~~~~~~~~

The grid of 1.4 is kept: 2.0 um straps on M9 and M8 every 6 um for each net, a stack from every
rail to each strap, extra stacks at rail ends, fed at the strap ends on the north and south edges
(91 straps, ``build/compact/flow/power_sources.txt``). 1.4 drew 81.7 mW (r24) and dropped 1.75% on
VDD. A strap fed at both ends under an even load drops in proportion to its current and its
length. The same current over 45.5 straps a net instead of 48 raises the current of each by 5.5%,
and the die is 5.6% lower, so the drop stays near 1.75%. The hot spots are rail ends with clock
buffers beside a macro: a rail end can stand up to 5.9 um from its last stack, and in trial c2 a
cluster of tree buffers at such an end beside a histogram SRAM in the band dropped 29 mV (4.2%).
The floorplan keeps SRAMs out of the band's interior, and with the strap-aligned row the rails
beside the row's east end start under a VDD strap, so the grid's end stack feeds them. The trials
c3 and c6 dropped 2.11% and 1.92% on VDD in the sign-off check.

Clock tree
~~~~~~~~~~

The clock still enters at the southwest corner, and its roots stand in the free rows beside the
west pins. The farthest register lies about 370 um from the pin along the axes, against about
400 um in 1.4, but the reach does not set the insertion: the depth of the tree behind the bank
gates and the place of its root do (design review C2). The budget of 1.4 holds, at most 380 ps of
insertion and 60 ps of skew at SS by the own clock report at the tree, routed and final stages.
The trials differed by up to 30 ps in the router's own arrivals for small changes of the floorplan,
so the figure that counts is the own report on the chosen layout (``runs/compact.rst``).

Stall and broadcast
~~~~~~~~~~~~~~~~~~~

stall_q stands under the result pins. Its farthest loads are the buffer read control at the west
end of the root band and lane 0's west end, about 200 to 230 um away along the axes (1.4: about
190 um). 1.4 kept 110.6 ps of setup slack on the stall enable (r24); a buffered wire at SS costs
about 0.3 ps/um, so 40 um more take about 12 ps. The broadcast root registers stand in the middle
of the root band, and the farthest lane input registers, lane 3's on the column's west edge, lie
150 to 180 um away (1.4: 101 um), against 449 ps of slack in 1.4. Both paths are timed apart in
each stage's reports (``stall`` and ``broadcast``) and by the path report, whose figures on the
final layout are in ``runs/compact.rst``.

Views
~~~~~

The abstract and the timing models at SS, TT and FF of the final layout are committed in
``views/1.5`` and held by the configuration's [[rebuilt]] tables; the integration notes give the
new outline and pin places.

Outcome
~~~~~~~

The layout of release 1.5 is trial c15 (``runs/compact.rst``). Its whole sign-off run r25 gave
SIGNOFF PASS: setup +16.6 ps at SS, hold +13.9 ps at FF, 82.4 mW on the workload against the goal
of 84.8 mW, drops of 1.97% on VDD and 1.96% on VSS, 6.97% SLVT, and every bank gate within 19.3 um
of its registers' centre. The own clock report gives 368.1 ps of insertion and 33.0 ps of skew on
the final database with the sign-off extraction and 357.4 ps routed, but 380.6 ps on the tree-stage database, 0.6 ps over the
budget: the tree's upper buffers stand in the north edge room and the root band, which the band
lanes' regions leave them, and the latest leaf drives a bank gate 25 um away. Global routing of the
chosen floorplan left 15 single-track overflows that detailed routing cleared. The die by use and
the figures beside 1.4's are in the run record.
