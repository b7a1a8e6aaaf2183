Power of the 1.1 layout
=======================

The 1.1 layout (the final DEF, netlist and typical SPEF of ``build/eco/flow``, rebuilt by
``make eco-final``) was analysed at the typical corner on the testbench's workload run
(``+test=workload``, func mode, core_clk at 0.7407 ns, 41,010 pass cycles). The SRAMs have
typical-only views and carry fixed estimates, so every figure below is an estimate. The commit is
the HEAD of the working tree at the time of the run.

Sign-off figure
---------------

``signoff run signoff/vber_eco1.toml --only power -j 2 --out build/power/signoff_eco1`` needed no
other group and took 9.4 minutes (the check itself 560 s)::

  PASS  power        4 of 4 items passed, 560 s
        note: activity comes from a run without cell delays, so glitch power is left out
  figures: power_mw=90.442

All 310,790 pins were annotated. The macro figure is the SRAMs' Liberty power (2.175 mW, mostly
leakage) plus the fixed estimates of the limits (10 x 3.0 mW + 4 x 1.0 mW), so the sign-off
figure is the Liberty power of every instance plus 34.0 mW.

=========================  ==========
Sign-off figure            mW
=========================  ==========
power_mw                   90.442
internal_power_mw          34.170
switching_power_mw         20.236
leakage_power_mw           2.035
clock_power_mw             17.554
sequential_power_mw        19.506
combinational_power_mw     17.206
macro_power_mw             36.175
=========================  ==========

Power by class
--------------

``scripts/power_classes.py`` traces the clock nets of the netlist from core_clk and fab_clk
through buffers, inverters and clock gates to the flops and SRAMs. Cells on that path are clock
buffers, and the switching of the nets that they and the gates drive is the clock nets'
switching. The flops' clock-pin part is their internal power in a second pass of the estimate in
which every flop pin but CLK is held still (``flop_clock.tsv``), so that only the clock's edges
are counted. The rest of a flop's internal power, its output switching and its leakage form the
data part. On the sign-off instances (``build/power/signoff_eco1/power/instances.tsv``):

=================  ========  =========  =======  ======
Class (mW)         Internal  Switching  Leakage  Total
=================  ========  =========  =======  ======
clock buffers      6.021     5.075      0.012    11.108
clock gates        3.513     2.867      0.066    6.446
flops, clock pin   10.551    0          0        10.551
flops, data        5.816     3.092      0.046    8.955
combinational      7.915     9.185      0.107    17.206
SRAMs (Liberty)    0.355     0.016      1.805    2.175
total              34.170    20.236     2.035    56.442
=================  ========  =========  =======  ======

The clock nets' switching (driven by the clock buffers and gates) is 7.943 mW. Leakage by
flavour is 0.081 mW LVT, 0.150 mW SLVT, none RVT and 1.805 mW in the SRAMs.

The clock buffers and gates give exactly sign-off's clock_power_mw, the flops its
sequential_power_mw and the remaining logic its combinational_power_mw.

==============  =============  =====  ===========  =============  =====  ======
Unit (mW)       Combinational  Flops  Clock gates  Clock buffers  SRAMs  Total
==============  =============  =====  ===========  =============  =====  ======
g_lane[0]       2.917          4.635  1.507        2.355          0.156  11.570
g_lane[1]       2.946          4.673  1.499        2.374          0.156  11.648
g_lane[2]       3.000          4.704  1.579        1.430          0.156  10.868
g_lane[3]       3.004          4.719  1.511        2.173          0.156  11.564
u_buffer        0.052          0.193  0.111        0.708          1.551  2.615
u_extrap        0.006          0.160  0.040        0.631          0      0.837
u_regs          0.001          0.020  0.019        0.130          0      0.171
u_core_regs     0.001          0.053  0.028        0.310          0      0.393
u_ahb           0              0.010  0.005        0.003          0      0.018
u_result        0.001          0.009  0.011        0.083          0      0.103
u_control       0.008          0.152  0.079        0.188          0      0.427
u_broadcast     0.032          0.147  0.053        0.224          0      0.456
u_hist_access   0.001          0.021  0.004        0.055          0      0.081
rest            5.239          0.010  0              0.443          0      5.692
==============  =============  =====  ===========  =============  =====  ======

A clock buffer counts to the unit that holds more than half of the registers below it, else to
rest.

The combinational power outside the units (5.239 mW) is mostly the flow's repair cells:
rebuffers 3.561 mW and hold buffers 1.646 mW. The lanes' combinational logic is 11.9 mW of the
17.2 mW, and the extrapolator and register blocks are nearly idle in the workload.

Clock gates
-----------

Of 12,058 flops, 11,686 (96.9%) are behind one of the 1,775 clock gates. The open share of a
gate is its GCLK pulses over its CLK pulses in the workload run of the own estimate (core_clk
gave 118,291 pulses, as in sign-off), in ``build/power/eco1_spef/gates.tsv``.

===========  =====  ============
Open share   Gates  Flops behind
===========  =====  ============
0 to 10%     452    2,654
20 to 30%    24     128
60 to 70%    1,153  7,955
80 to 90%    3      20
90 to 100%   143    929
===========  =====  ============

No gate lies in the other bins. The flops behind a gate are counted through buffers only, so a
flop behind two gates counts to the nearer one.

Own estimate against sign-off
-----------------------------

``make power-estimate POWER_OUT=build/power/eco1_spef POWER_SPEF=build/eco/flow/final_typical.spef``
wrote the netlist from the final DEF, ran the workload on it in the simulator (BENCH PASS, 41,010
pass cycles, 100% of 311,057 pins annotated) and took 57.4 minutes, of which the simulation took
about 56 and the analysis a few seconds. The second row reused that activity file with
``POWER_SAIF`` and no SPEF (13 s).

============================  =========  ==========  =========
Run                           Total mW   Error mW    Error
============================  =========  ==========  =========
sign-off (check power)        90.442
estimate, typical SPEF        91.132     +0.690      +0.76%
estimate, placement RC        91.359     +0.917      +1.01%
============================  =========  ==========  =========

Both estimates add the same 34.0 mW to the Liberty power of every instance, as sign-off does.
The estimate's clock group (17.762 mW with the SPEF) is 0.21 mW above sign-off's, and its
combinational group 0.33 mW above. ``make power-estimate-bad`` gives the estimate the activity
of the design's ports alone (``tests/cases/power/ports_only.saif``)::

  FAIL power: only 0.09% of the pins have activity from tests/cases/power/ports_only.saif (95% needed)
  power-estimate-bad: the estimate failed on the ports' activity alone, as it must

Not checked
-----------

The estimate has not been run on a placed or clock-treed DEF, and its time is set by the
simulation, so it does not yet judge a layout within minutes. A Verilator build of the same
netlist (15 minutes with three jobs) failed the workload with wrong symbol counts from the first
codeword and was not pursued. The flop split rests on the estimate's held-pin pass, not on the
Liberty tables. Glitch power is left out, as in sign-off, and the SRAM figures are estimates.
