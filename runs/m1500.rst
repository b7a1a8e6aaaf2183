Metal-only ECO of release 1.3 (e1, e2)
======================================

Release 1.3 adds IRQ_STATUS[2], IRQ_ENABLE[2] and ID version 3 to the spare base (b2) by
connections alone (``make m1500-final``, build folder ``build/m1500``). The patched RTL is
synthesized with the grade's settings (60,886 cells), ``scripts/eco_map.py`` maps its changed cones
onto free spares and writes an edit script, and ``flow/metal_eco.tcl`` applies it to the base's
final DEF and routes the touched nets on M1 to M5 with every other net held.

====  ==========================================  =====  =====  ======  ==========  ======================
Run   Mapping                                     Gates  Flops  Nets    Proof       Sign-off
====  ==========================================  =====  =====  ======  ==========  ======================
e1    cones and base nets matched on patterns     21     2      53      none        equiv, rtl, gatesim
                                                                                    fail (sg_m1)
e2    every changed point proved by the solver    21     2      53      5 of 5      every check but the
                                                                                    record (sg_m2)
====  ==========================================  =====  =====  ======  ==========  ======================

Nets are the nets whose wiring changed, the frozen check's nets_rerouted, against the plan's
goal of 80.

e1: mapping on patterns
-----------------------

The mapping simulated the base's final netlist and the 1.3 netlist from the same register states
with 16,456 patterns, random and justified, and found three changed points (ahb_hrdata[2],
ahb_hrdata[8], the irq flop) and two new registers. It copied each changed cone back to nets of
the base with the same signature, rebuilt nodes from up to three base nets where their patterns
matched, and mapped the result onto 21 spare gates and two spare flops on fab_clk. The edited base
agreed with the 1.3 netlist on every pattern. Routing was clean and the frozen check passed, but
sign-off's equivalence and RTL checks found no partner for irq_enable[2], and ahb_hrdata[2] and irq
differed through it. Gate simulation failed the registers run where the bench expects irq with
IRQ_ENABLE = 4 after the configuration writes::

  fail outputs: 1 of 101 outputs differ from the synthesised netlist: ahb_hrdata[2]
  fail registers: 1 of 12139 registers' next states differ from the synthesised netlist: u_regs.irq
  note: 1 registers of the synthesised netlist have no partner: u_regs.irq_enable[2]
  ERROR 96703.639 ns [registers] campaign with bit 2 set: irq 0, expected 1

The cause was the hold term of irq_enable[2]. The mapping built it from u_regs._0142_, the
write-or-reset enable of another register whose address decode differs in one bit. Both agree
unless a valid AHB write reaches that other register while the bit is set, a state that the random
patterns almost never produce, so the two matched on every pattern.

e2: every changed point proved
------------------------------

The mapping now evaluates both netlists with symbols in place of pattern bits and hands each changed
point's two functions to z3 as a miter. A point is accepted only when the solver answers unsat; its
counterexamples join the patterns and the point is mapped again, and a point left undecided fails
the mapping. On the e1 patch the solver found irq_enable[2] different and proved the other four
points, which is the bad case of the proof. Mapping with single base nets alone, without the
rebuilt nodes, was tried as well: it was proved after eight checks but took 37 gates and 99 nets,
over the plan's goal, and was not used. With the rebuilt nodes the mapping was proved after eleven
checks, with the same count as e1:

===================  =====  =================================================
Point                Gates  Spares
===================  =====  =================================================
ahb_hrdata[2]        8      register block, lane 3 and extrapolator modules
ahb_hrdata[8]        1      XNOR2x1 of lane 3
irq                  2      register block
irq_enable[2]        3      OR2x2, NOR2x1 and AO21x1 of spare_07, spare_07_ff0
irq_status[2]        7      register block, spare_12_ff0
===================  =====  =================================================

The routing touched 53 nets, 21 of them new. Three touched nets (among them the fabric reset net)
keep their wiring on M6 and M7, which the new wiring reaches at 25 ports. net5637 and net5645, the
old ahb_hrdata nets, lost their output buffers and keep their upper wiring as stubs. Two parts of
the reset net met in the scratch route, which is a loop of one net in the final layout and no
short. The router found no violation in its route or on the spliced layout. The path report of the
taken cells (``make m1500-paths``) gave at worst 387.5 ps of setup slack at SS (to ahb_hrdata[2])
and 20.2 ps of hold slack at FF (the scan hop into spare_07_ff0) on the router's extraction; in the
whole run r23, on the sign-off run's extraction, 403.7 ps and 20.0 ps on the same paths
(``reports/path_report_r23_m1500.txt``).

The trial sign-off (sg_m2) passed every check but the record, which needs a ``--record`` run. Its
frozen check from the base's final DEF gave cells added, removed, resized and moved 0 and 53 nets
rerouted, with the base layers, clock tree, pins, pin order, outline, and M6 to M9 and V5 to V8
unchanged. Equivalence with the resynthesized 1.3 netlist passed with no undecided point, gate
simulation passed 24 of 24 runs on the synthesized and final netlists, and the timing of the base
held: setup +49.5 ps at SS, hold +9.8 ps at FF, drop 2.44% on VDD and 2.25% on VSS, 105.0 mW.

CI's layout gate on the ECO layout
----------------------------------

The first CI run of the five layouts from a clean clone (commit a60536f, empty HOME) failed in the
layout gate of the ECO layout alone, with one untimed endpoint in each mode, ``_2488_/Y``. That
inverter of the buffer strip drove the old output buffer of ahb_hrdata[2], which now takes its
input from the mapped spares; the inverter stays in place, as every cell does, and its net net5637
reaches no input and no port, only the held stub on M6 and M7. The timer lists such a driver as an
endpoint, though it ends no path, so the gate now names it in a note and fails only endpoints that
have a load. Its bad case (``route-gate-m1500-bad``) adds false paths to the taken flop
spare_12_ff0 and to the irq port; its first run showed that the new rule took the irq port for a
cell output and passed it, so ports are now told apart by their names, and the bad case then
failed the gate on both endpoints as it should. The same run showed that ``make m1500-gds`` could
not start from a clean build folder, since no rule named the final DEF and netlist that the 1.1
and base stages write beside their databases; ``make signoff`` had not met this because it builds
the layouts in turn. Both rules are added; the layouts are unchanged.

DRC draws on the ECO layout
---------------------------

The deck judges 87 of the die's 435 windows in a run, and ``--seed N`` draws others. Each draw on
the ECO layout ran as ``signoff run signoff/vber_1500m.toml --only drc --seed N -j 3 --out
build/m_drc_N``, four at a time beside other work, and ``scripts/drc_windows.py --record`` wrote its
record to ``m1500/drc/`` with the judged windows, the verdict and the MD5 of the final DEF
(bcdb78d8c37c77df832e5ad407c34f9e, the layout of r23, which a clean build gives byte for byte).
The release run's draw without a seed is recorded too. ``python3 scripts/drc_windows.py --records
runs/m1500/drc`` counts them together: 61 draws, every one clean (0 markers), judged 369 of
the 435 windows (85%). That is short of the 90% aimed at: the draws add fewer new windows each
time, and those over the SRAM row come up rarely, so reaching 90% would take several times as many
draws, which did not fit in the time of this release. Further draws with other seeds add up in
the same folder.

``m1500/spares_taken.png`` shows the whole block with the spare cells in green and the taken ones
in yellow, and ``m1500/east_taken.png`` the east end, where most of them stand.
