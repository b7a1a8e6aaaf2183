Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and reported the faults that they
could show. A second reading of the plan added six cases (S1 to S6). Each row gives the failing
case, its severity, the fix or the reason for none, and the test or run that covers it. Bench runs
are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A receiver that waits for valid holds res_ready low at campaign start. Freezing on the
       registered ready then stops the block before any tally appears, and also holds captures,
       clears, extrapolator and register reads.
     - serious
     - The hold is stall_q, a refused beat registered. Capture, clears, the extrapolator and
       register reads are never held.
     - bench ``waitvalid``
   * - R2
     - With res_ready 1, 0, 1 the output register loads a tally in a held cycle while the lane
       cannot release it, so the tally is sent twice.
     - serious
     - The output register loads only while res_valid is low, and the lane releases its tally in
       that same enabled cycle.
     - bench ``backpressure`` (beat stream compared with the model)
   * - R3
     - Campaign control outside the hold counts a pass end twice, loses a start strobe, or steps
       the noise generators in held cycles.
     - serious
     - Control is held with the lanes. The noise generators step only on valid samples. Events
       from free to held logic are kept pending until taken.
     - bench ``backpressure`` (stalls in the turnaround, MAX_PASSES reached)
   * - R4
     - The textbook least-squares fit in lf16 with L-Mul gives slope -0.48 for steps 4 to 7 with
       y = -14, -12, -10, -8, where the line has slope 2.
     - serious
     - Integer counts, sums, D and weights are exact integers. Only logs and their products are
       in lf16, and every sum has a fixed order.
     - model unit tests, extrapolator unit bench
   * - R5
     - Root clock gates in series stop the synchronous reset when res_ready is low at power-on,
       and exceed the insertion limit.
     - serious
     - One level of gating, each gate enabled by reset or (enable and not stall_q). ICGx2 where a
       gate drives a large load.
     - bench ``core_reset`` (reset with res_ready low), four-state check, insertion report
   * - R6
     - A reset of one side alone makes the other side see a toggle edge, so a capture or campaign
       starts that nobody asked for. A short core reset can be missed by the fabric side.
     - serious
     - Receivers take their reference from the synchronizer during the other side's reset and two
       cycles after. Each side stretches its reset level to at least eight of its own cycles.
     - bench ``core_reset``, ``fab_reset``
   * - R7
     - A fabric reset or a configuration write during a campaign changes the sector length or the
       noise table under the running campaign.
     - serious
     - Shadow configuration loaded when a command is accepted. Configuration writes while busy get
       ERROR.
     - bench ``config_busy``, ``fab_reset``
   * - R8
     - The plan named a reset synchronizer cell that the kit does not contain.
     - serious
     - DFFASRHQNx1 flops.
     - synthesis and linking of vber_reset_sync
   * - R9
     - The SRAM row and the lane region did not add up, and the farthest lane flop was 410 um from
       the clock pin.
     - serious
     - Lanes across the north band from the west edge, broadcast root in the middle of the row,
       registers and extrapolator at the east end. Floorplan derived from the first synthesis.
     - floorplan check, placed density map
   * - R10
     - scan_en as a timed input in func mode made every clock gate a port register, and the fabric
       chain's scan_out was timed against the core period.
     - serious
     - scan_en held at 0 by case analysis in func. Scan ports timed against their chain's clock.
     - ``signoff run --early`` in both modes
   * - R11
     - A codeword shorter than the flush and histogram update collides on the histogram SRAM.
     - minor
     - CW_SYMBOLS at least 16 and a divisor of the sector's symbols.
     - bench ``short_codeword``
   * - R12
     - Turnaround and pass length are internal events that the testbench cannot see.
     - minor
     - Status counters, checked against the pass length measured at the result port.
     - bench ``workload`` (figures pass_cycles and turnaround_cycles)
   * - R13
     - STATUS reads idle for several fabric cycles after a start command.
     - minor
     - Busy is set by the command write itself.
     - bench ``registers``
   * - R14
     - L-Mul taken literally gives 0 x 0 = 4.25, and one usable step gives a slope.
     - minor
     - A zero operand or an underflow gives zero. Fewer than two usable steps give no fit.
     - model unit tests, extrapolator unit bench
   * - R15
     - Rows under 14 um beside macros get no taps.
     - minor
     - Strips and channels at least 14 um wide or covered by hard blockages.
     - tap check of ``signoff run --early``
   * - R16
     - The drop analysis had no stated feed points, and a stock macro grid would put supply on M5.
     - minor
     - Feeds at the ends of the M9 and M8 straps at the block's edges, via stacks from M8 to the
       SRAMs' M4 stripes.
     - sign-off ir check with those sources
   * - R17
     - The planned size in the limits is twice the estimate and beyond the sign-off command's
       capacity.
     - minor
     - None. It is a ceiling. The size is set by NUM_LANES after the first synthesis.
     - size check of sign-off
   * - R18
     - During a fabric reset an AHB write could complete OKAY and be lost.
     - minor
     - The slave keeps a transfer sampled during its internal reset and completes it afterwards.
     - bench ``fab_reset``
   * - S1
     - Steps 12 and 13 with 2^20 codewords and 12 and 24 failures. The weighted sum of L-Mul
       products of y still cancels in lf16, giving slope 1.4375 and a failure rate 11 times low.
     - serious
     - The weighted sum uses d_s = y_s - y_r, with y_r the first usable step's value. Slope 1.0
       and prediction -26.5 in this case.
     - model unit tests, extrapolator unit bench
   * - S2
     - The synchronized idle level clears busy before the core has seen the command, so a
       histogram read is accepted while the histograms are being cleared.
     - serious
     - Busy is the difference between the command toggle and the core's done toggle, which the
       core returns only when the work has ended.
     - bench ``registers`` (histogram read right after a start)
   * - S3
     - With four tallies waiting, the output register loads lane 1's tally in the first refused
       cycle and lane 0's tally is lost.
     - serious
     - The output register loads only while res_valid is low.
     - result-port monitor in every bench run
   * - S4
     - The asynchronous assertion of the reset reaches thousands of synchronous-reset flops and
       gate enables on different sides of a clock edge.
     - serious
     - Two ordinary flops follow the asynchronous pair, and every synchronous reset and gate
       enable comes from the second.
     - structure of vber_reset_sync, reset crossing check of sign-off
   * - S5
     - An abort or a short fabric reset during a stall reaches held control as a one-cycle strobe
       and is lost.
     - serious
     - Events from free to held logic are kept in free-running flops until control takes them.
     - bench ``config_busy`` (abort during a stall), ``fab_reset``
   * - S6
     - The first AHB transfer after HRESETn is sampled while the slave's internal reset is still
       active and completes OKAY without effect.
     - serious
     - Address-phase registers without reset. A transfer sampled in internal reset waits with
       ahb_hreadyout low until the reset ends.
     - bench ``fab_reset``

Power grid review
-----------------

The grid was designed again from the block's current, and the derivation in the plan (Power grid)
was read in the same way before the first trial, with the requirements and the plan alone. The
reader recomputed the currents, resistances and drops, and worked the drop budget, the track loss
under the stacks and the macro edges. The 21 mV held at every point worked (worst 17.1 mV), on the
condition that the clock leaf buffers are spread. The plan was corrected for each row below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A rail piece that ends at a halo can hang 5.9 um beyond its last stack, not 4.1 um, since
       the stacks stand at the strap's centre. At the unspread leaf cluster's density the hang
       alone drops 18.9 mV, and the worst point beside the last sample SRAM's halo reaches
       29.9 mV.
     - serious
     - The hang is derived as 5.9 um. The leaf buffers are placed among their loads, which
       removes the cluster.
     - ir check of the final run, worst points read from its voltage map
   * - G2
     - The plan gave one cut pitch of 0.078 um for every stack, which leaves 38 nm between V8
       cuts against the 57 nm of the LEF and the deck.
     - serious
     - The plan states 0.078 um on V1 to V7 and 0.098 um on V8, as the grid is built.
     - drc and grid checks of the final run
   * - G3
     - A sample SRAM feeds only the two or three straps that cross it, so the worst strap drops
       7.3 mV at y = 72 um, not 4.4 mV at y = 93 um.
     - minor
     - The plan gives both figures. The strap share of 9 mV holds.
     - ir check of the final run
   * - G4
     - The SRAMs' 36.2 mW is 2.2 mW above the requirements' 34 mW of estimates.
     - minor
     - The analysis adds the estimates to the SRAMs' Liberty energy. The grid is sized on the
       higher figure, which the plan now states.
     - power check of the final run
   * - G5
     - The stacks take 11 to 16% of the tracks on M5 and M7, not 10%.
     - minor
     - The plan gives the corrected loss. Routing shows whether it fits.
     - routing check and the router's congestion report of the final run
   * - G6
     - The outermost straps stand 0.33 um inside the east and west edges, so an SoC shape on M8
       or M9 within 0.67 um outside the block breaks the 1 um rule. The plan also counted 48
       feed points a net where there are 96.
     - minor
     - The SoC keeps M8 and M9 1 um clear of those edges (integration notes). The feed count is
       corrected.
     - integration notes, view check of the LEF
   * - G7
     - The sentence on rail current spoke of half rows while its figure takes 0.54 um of height.
     - minor
     - Reworded. The figures stand.
     - none needed

Release 1.1 review
------------------

The release 1.1 change (the settings check in :doc:`interface`, Settings check, and the ECO method
in :doc:`plan`, Release 1.1) was read by a reader who had no part in it and had the requirements,
the changed interface and the ECO method. The reading began before the patch was first laid into
the 1.0 layout. The ECO scripts that were committed while it went on were read as they stood, and
the faults found in them (E1, E2 and E4) were mended before the layout of r21. The reader worked
the cases through the interface, the patch and the synthesized netlist of the patch, and simulated
the patched register block alone. COMMAND writes 0 to 16 cycles after a SECTOR_WORDS write, with
and without a POLICY write between, refusals and STATUS[4] sequences, abort alone while busy and
while idle, and a fabric and a core reset during a COMMAND wait all behaved as the interface
states. The check agreed with the rule of the interface for every SECTOR_WORDS value and, at every
multiple of 5 up to 2,565, for every CW_SYMBOLS value. Its longest path takes 1.16 ns of the
2.44 ns at SS in the synthesized netlist with ideal clocks, it needs no multicycle path, and its
registers stay in the fab_clk domain. The rows below are the faults that were found, with what
was done about each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ECO pairs the clock gates of the patched netlist with those of the 1.0 layout by
       instance name. Synthesis of the patch numbers the gates of the new check flops
       ``clockgate$_61`` to ``clockgate$_63`` in vber_regs, so every later gate of the block
       takes a number three higher. The 1.0 gates 61 and 64 to 66 (ICGx4_SL and ICGx3_L, placed
       beside read_data and command_data) then clock check_count, check_remainder and
       read_data[6:0], while read_data[31:20] and command_data, which are 1.0 registers on the
       ahb_hrdata and ahb_hresp paths, move to the three new ICGx1_L gates. 1.0 sinks change
       gate, and gated nets run across the block.
     - serious
     - Fixed. Before the netlist change, each clock gate of the patched netlist takes the name of
       the 1.0 gate that clocks the same registers and SRAMs, and a gate that clocks only new
       registers a name of its own (four such gates). The patch stage fails if the clock net of
       any 1.0 register or SRAM changes.
     - ECO run: the patch stage's clock comparison, and frozen clock_tree with only the new
       flops and gates excepted
   * - E2
     - The [frozen] table of the ECO's sign-off configuration keeps placement but not the clock
       tree, so a 1.0 register that changes gate, as in E1, passes unseen. Its exceptions list
       the seven swept gates but not the fill taken out under the new cells, which are start
       cells removed.
     - serious
     - Fixed in part. The table keeps the clock tree, with exceptions for exactly the 24 new
       flops and the four new gates. The fill taken out is not listed: the frozen placement
       item does not compare fill cells, and an exception that matches nothing fails the check.
       The patch stage writes the fill taken out to a report, which the ECO record counts.
     - ECO run (frozen check and its figures, fill report of the patch stage)
   * - E3
     - The patch changes vber_regs alone. The patched copy of the testbench still expects
       ID 0x5642_01LL, so the ``registers``, ``core_reset`` and ``fab_reset`` runs fail on the ID
       read. No run writes an unsupported setting, so the check, STATUS[4] and the longer COMMAND
       wait are never exercised, and every mutant of the check survives.
     - serious
     - A testbench patch in the ECO with the new ID and a ``settings`` run written from the
       interface. It covers every SECTOR_WORDS value and CW_SYMBOLS values around 16 and around
       the divisors of N/10 against the reference model's settings check, COMMAND writes 0 to 16
       cycles after a SECTOR_WORDS or CODEWORD write (also with another configuration write
       between), the wait states and both ERROR cycles, STATUS[4] through refusals, abort and
       zero writes, abort alone while busy and idle, and each reset during a COMMAND wait.
     - bench ``registers`` (refused settings, wait states, STATUS[4], fabric reset), the
       extra runs ``settings`` (seeds 17 and 27), the other main runs with ID version 2, and the
       mutants of the ECO sign-off
   * - E4
     - On the r20 final layout with its slow extraction (late arrivals with derates) the
       fab_clk sinks lie between 233.5 and 237.4 ps. The 1.0 gates of vber_regs hang on nets at
       211 to 213 ps and take 22 to 24 ps. The new gates are ICGx1_L, which with six or seven
       SDFH clock pins take about 40 ps at SS by the library table, and the timing round
       resizes no cell. On the net of a 1.0 gate their flops arrive about 15 ps after the
       latest 1.0 sink, on a leaf net of flops (234 ps) about 37 ps after it. The fab_clk tree
       of the models and of the integration notes widens, and a scan hop from a 1.0 flop into a
       late flop loses that much hold.
     - minor
     - Fixed. A new gate is ICGx4_SL, the cell of most 1.0 gates of the block, and new flops
       that no gate clocks hang on the tree net of the nearest such 1.0 flop. With the router's
       extraction the fab_clk sinks lie between 234.7 and 245.3 ps (1.0: 233.5 to 237.4 ps).
       The latest are 1.0 configuration flops (cfg[197] to cfg[203]) behind the 1.0 gates
       whose tree nets took the new gates. No hold repair was needed.
     - ECO run (fab_clk span in the final report, hold at FF in both modes, timing check of
       the views)
   * - E5
     - check_count goes on to 15 when a check ends and stays there, so the RTL reads
       check_dividend[14 - 15], bit 15 of a 15-bit vector. Simulation gives X on check_next
       whenever no check runs, and synthesis warns that the netlist may take any value there
       (SV-276). No output takes it today, but such an X can hide a fault from the four-state
       check and from the RTL equivalence check, in which an X matches either value.
     - minor
     - Fixed. check_count stops at 14.
     - four-state check on the patched RTL, bench ``registers``
   * - E6
     - "One that comes k cycles later has 15 - k" does not say where k is counted from, and
       "An ERROR response then takes its second cycle" leaves open whether the first ERROR cycle
       is one of the 15. The RTL gives 15 - k cycles (at least one) with ahb_hreadyout low and
       ahb_hresp low, with k the idle cycles between the end of the configuration write's data
       phase and the start of the COMMAND's. A refused COMMAND then holds ahb_hreadyout low one
       more cycle with ahb_hresp high, which makes 16 low cycles for k = 0.
     - minor
     - Fixed in the interface as proposed.
     - bench ``registers`` (k = 0 to 16, OKAY and ERROR)
   * - E7
     - The Settings check section says that a COMMAND write with only abort or with no bit set
       is not checked, yet it waits for a running check like every COMMAND write. The interface
       also does not say what becomes of the abort bit written together with capture or campaign.
       The RTL starts the work and ignores abort while idle, and refuses the write while busy.
     - minor
     - Fixed in the interface as proposed.
     - bench ``registers`` (abort alone at k = 0 to 16)
   * - E8
     - Where requests meet has no row for a fabric reset while a COMMAND waits for the check,
       which release 1.1 makes up to 15 cycles long. The slave completes the transfer OKAY once
       its internal reset asserts, two fab_clk edges after fab_rst_n falls. The command has no
       effect, unless the check ended within those two cycles, in which case it is accepted and
       then ended by the reset as a running command is. The Reset section also says that
       ahb_hreadyout is high while fab_rst_n is low, which does not hold in those two cycles.
     - minor
     - Fixed in the interface as proposed.
     - bench ``registers`` (a command in the first cycle after a fabric reset, also a reset
       during the check). A reset in each cycle of a COMMAND wait is not run.
   * - E9
     - The change moves figures that the integration notes hand to the SoC. The fab_clk chains
       14 and 15 (200 and 199 flops, output not inverted and inverted) gain the 24 new flops,
       and their lengths and polarities set the SoC's test patterns. The ID version, the COMMAND
       wait bound and the fab_clk tree latency change too, and the notes give the 1.0 figures.
     - minor
     - The integration notes give the 1.1 figures beside the 1.0 ones.
     - ECO run (scan trace, views), integration notes at release 1.1

Speed grade review
------------------

The plan of the speed grade (:doc:`plan`, Release 1.2) was read by a reader who had no part in it,
with the requirements, the grade's limits, the plan's sections on clocks, stall, floorplan, clock
tree and power grid, the starting class report, the 1.1 RTL, the grade's constraints and the 1.0
flow scripts. The reader timed the 1.1 final layout of r21 at 666.6 ps with the grade's
constraints and the sign-off extraction of r21 at SS and FF, sorted every endpoint into the classes
of the starting report, and reported the worst path of each class in full. Two SLVT trials on that
layout, with the same extraction and without resizing or rerouting, put into SLVT first every
failing cell outside the clock tree and the hold buffers (2,057 cells, SLVT share 12.0 to 14.7%),
then every cell of the lanes (69.0%). The 1.1 sources were synthesized at 740.7 and 666.6 ps, and
both netlists were timed with ideal clocks and no wires. The TT leakage of the LVT and SLVT cells
was read from their Liberty files. No placement, clock tree, routing or hold repair was run at
666.6 ps, and no sign-off, drop analysis, bench or equivalence run. Figures on SRAM paths rest on
the SRAMs' typical-only views and are estimates. The drop was recomputed from r21 and agrees with
the plan (about 100 mW and 2.4% on VDD), because SLVT cells add well under 0.1 mW of leakage at
TT. The SLVT share is not binding, and the turnaround (53 of 72 cycles) leaves room for a cycle
added to the detector. The reading went on while the first layouts of the grade (g0 and g1) were
built, and the fixes below were made after it, on the layout g2 and in the plan. The rows below are
the faults that were found, with what was done about each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Histogram SRAM writes. addr_q and clearing_q (the write enable of a clear) are single
       registers of vber_hist_access that drive all four histogram SRAMs, which stand 70.6 um
       apart from x = 66 to 287 um, so no placement puts them beside every SRAM. On the 1.1
       layout the worst path runs from en_q[1] at x = 250 um through six repeaters (280 ps) and
       the lane's write-data gate to wd_in[7], and then through ten hold buffers (237 ps). These
       serve the SRAM's 50 ps hold time on the lane's own path from count_value, which meets the
       same pins behind that gate (+47.9 ps at FF on wd_in[26]). With every failing cell in SLVT
       the class is still at -29.8 ps (estimates). The plan allows RTL changes to the detector
       alone.
     - serious
     - Not needed. Synthesis at 666.6 ps and setup repair that may rebuild logic brought the
       class to a pass: in g2 the worst write into a histogram SRAM has +75.8 ps at SS on the
       sign-off extraction (from stall_q to the chip enable of lane 3's SRAM), an estimate since
       the SRAMs have typical views only. The per-lane copies were not made.
     - g2: class reports at placement and on the final layout's sign-off extraction
       (``runs/g1500``), hold at FF on the SRAM pins (+13.3 ps)
   * - V2
     - Hold buffers on setup paths. The 1.1 layout holds 8,584 hold buffers (11.3% of its logic
       cells). At 666.6 ps, 177 of the 801 failing endpoints carry more hold-buffer delay on their
       worst setup path than they miss by, such as 104.5 ps on the stall path into seen_q[1],
       202 ps on the lane 2 path from delta_minus3[3] to path_metric[24], and the 237 ps of V1.
       With every lane cell in SLVT, the worst hold at FF of seven classes falls from 7.3 to
       12.7 ps to between -1.3 ps (delta_plus1 to rho_q) and 5.1 ps, on the detector endpoints
       that fail setup. Item 8 repairs hold after the tree and after routing with its 15 and
       10 ps margins and sets no bound for setup.
     - serious
     - Not made as proposed. Hold repair kept its margins, and no setup path fails in g2: the
       worst setup slack is +28.0 ps at SS and the worst hold slack +9.9 ps at FF, both on the
       sign-off extraction. The class report does not give the hold-buffer delay on a path.
     - g2: sign-off timing in both modes at every corner
   * - V3
     - SLVT gain. Item 1 expects 90 to 120 ps from SLVT on a path of 600 ps. The cells are 15 to
       19% faster, but the failing paths are largely SLVT already (acs_metric 11 of 20 driving
       cells, acs_decision 13 of 22, pass_count_q 18 of 19, stall_cycles 20 of 20, the
       extrapolator 20 of 22). With every failing cell in SLVT, acs_metric stays at -46.0 ps on
       the loop itself (path_metric to path_metric), acs_decision at -54.3 ps, detector at
       -34.0 ps, core_other at -48.4 ps, extrapolator at -19.5 ps and the lanes' symbol counter
       at -18.6 ps. With every lane cell in SLVT, acs_metric is still at -46.3 ps and
       acs_decision at -51.0 ps.
     - serious
     - Agreed. The gain came from synthesis at 666.6 ps and from repair that rebuilds logic,
       not from SLVT: the share is 10.6% in g2 against 12.0% in 1.1. The synthesized netlist was
       not judged by class; the first placement was (trial g0, -23.8 ps), and attempt 1 met at
       placement with +28.1 ps.
     - g0 and g1 class reports at placement (``runs/g1500.rst``)
   * - V4
     - Detector fallback. Both changes of item 2 are already in the 1.1 RTL. The branch metric
       differences are registered beside the branch metrics (delta_minus3, delta_plus1 and
       delta_plus3 in vber_sova), and rho comes from the register rho_q. Attempt 2 then has
       nothing for acs_metric, the class with the most failing endpoints (307). Moving rho_q
       ahead of the magnitude and saturation keeps every cycle but changes the registers, which
       an equivalence check that pairs registers cannot prove against the 1.1 RTL. It also
       lengthens the reliability stage, where rho_q drives 29 entries of its state's rows.
     - serious
     - Plan corrected. Item 2 states that both changes are in the 1.1 RTL, and names a change
       that keeps the registers, proven by the equivalence check against the 1.1 RTL, and one
       that moves a register, proven by the bench. No RTL change was needed, and the grade has no
       patch of its own.
     - plan, Release 1.2, item 2; g2 built from the 1.1 sources unchanged
   * - V5
     - Clock tree cost. Item 9 keeps the tree of 1.0 and 1.1 and calls it independent of the
       period, although the grade's placement and tree are free and the trunk runs on M6 and M7
       (Clock tree), not M5. On the worst failing paths the launch clock arrives 30 to 52 ps
       after the capture clock at SS, derates included, and 2 to 39 ps remain after the
       common-path credit (32.5 ps on the lane 2 path of V2, 29.7 ps on the SRAM write, 39.3 ps
       at the sample port). The 60 ps skew limit does not bound this loss.
     - minor
     - Plan corrected. Item 9 describes the grade's own tree, built by the 1.0 script. The tree
       stage of the grade ends with one more balancing pass after its repairs, and the own clock
       report gives 328.9 ps of insertion and 40.7 ps of skew on g2's final layout. The class
       report does not give the clock's share of a path.
     - g2: own clock report on the tree, routed and final databases
   * - V6
     - Stall. The only failing stall path (-2.8 ps) ends at campaign control (seen_q[1]) behind
       104.5 ps of hold buffers, and that endpoint keeps +68.3 ps of hold at FF. The stall tree
       is SLVT already, so the 3 ps cannot come from it. SLVT on the failing cells, seven LVT
       gates of campaign control on this path among them, gives +6.8 ps. stall_q stands at
       x = 218 um, not above the middle of the lanes (about 145 um), and item 6 keeps the tree of
       1.1 in a layout whose placement is free.
     - minor
     - Not needed. The stall paths meet in g2 with +75.8 ps into the lanes, +114.3 ps into the
       broadcast pipeline, +94.6 ps into the buffer read and +79.6 ps into campaign control, at SS
       on the sign-off extraction. stall_q stands at x = 58 um, y = 108 um, west of the lanes'
       middle, and no placement rule was added.
     - g2: path report of the stall and broadcast paths, sign-off timing at SS
   * - V7
     - Sample input. Item 5 leaves 400 ps from the pin to the first registers. Less 22 ps of
       uncertainty, 22 ps of setup and 39 ps by which the early-derated clock of half_q precedes
       the late-derated mean arrival that the input delay refers to, about 316 ps remain. The
       1.1 path takes 332 ps, with a 53 ps hold buffer on smp_valid, and half_q stands 51 um from
       its pin. Item 5 changes nothing, so the class stays at -15.2 ps. SLVT on the failing cells
       leaves +0.8 ps.
     - minor
     - Plan corrected with the derived budget of about 316 ps. No placement rule was added: the
       class meets with +66.1 ps at SS and +20.0 ps of hold at FF in g2, with half_q at
       x = 84.9 um.
     - g2: class report on the sign-off extraction, sign-off port budgets
   * - V8
     - Utilization. Item 11 judges the room on the core (66%). The binding figure is the lane
       regions' 85% bound, under which the 1.0 and 1.1 layouts left 207 um2 in lane_2 (about 9%
       of its 2,364 um2 of cells) and 270 to 301 um2 in the others. The lanes grew 26% from
       synthesis (1,881 um2 each) to the final layout at 740.7 ps, and the 3 to 6% is not
       derived.
     - minor
     - Given for each stage of g2 in ``runs/g1500.rst``: the lane regions kept 422 to 441 um2
       free after placement and 226 to 267 um2 in the final layout, under their 85% bound.
     - g2: the layout stages' region reports

Release 1.3 review
------------------

The plan of release 1.3 (:doc:`plan`, Release 1.3: spare cells and a metal-only ECO) was read
while the base's first placement trials ran and before its first routed layout, by a reader who
had no part in it, with the requirements, the
grade's limits, the plan's sections on clocks, scan, the release 1.1 ECO method and release 1.2,
the scripts of the spare stage and the spare measure, the patch of the 1.3 RTL and the 1.1
register block. The cases were worked on the 1.2 final layout of the grade. Its netlist was traced
for the cones of irq_status[1], irq_enable[1], irq, settings_refused, ahb_hrdata[2] and
ahb_hrdata[8], its DEF was read for the layers of the nets that the change would touch, and hold at
FF on those paths was timed with the router's fast extraction and the grade's constraints. The
cells that 1.2 added after its placement stage were compared with the cells of that stage. No
spare placement, clock tree, routing, ECO, equivalence, bench or sign-off run was made, so the
figures for the base are estimates taken from 1.2.

Several cases hold. Every cell kind of the module is used in LVT in 1.2. Each case fits one module
on its own. A 2-input function takes one gate and at most one INVx1, and a 2:1 mux takes AO22x1
with one INVx1 on the select. A write-one-to-clear bit takes AND2x2 for the clear, NOR2x1 of QN
and the clear, OA21x2 of set, held value and !rst, and one flop, and a readback of the bit takes
an INVx1 on QN. !rst needs no inverter, because the QN of each reset synchronizer's last flop
carries it (in 1.2 the fabric one reaches 76 loads through rebuffer97). A hold fix takes the
BUFx2, about 10 to 20 ps at FF by its load, or the two INVx1 in series. The set term of the patch,
command_resolve & settings_error, is the unsupported-settings ERROR and nothing else, since
settings_error excludes writes with both command bits, writes while busy or in core reset, and
abort alone, and it is true in exactly one cycle of each such write. Reset, the read words and the
ID version (bit 8 of word 0) agree with the change. The rows below are the findings, each marked
as a fault of the plan, a risk or a question, with the test or run that settles it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 28 14

   * - Item
     - Finding
     - Kind
     - Test or run
     - Covered by
   * - P1
     - The plan removes the wires of every touched net and routes it again on M1 to M5, yet
       touched nets carry M6 and M7 wiring in the base. In 1.2 the fabric !rst net (net97, which
       the reset term of both new bits reads) has 15 M6 and 5 M7 segments, and ahb_hwdata[2]
       behind its port buffer (net5932) has 5 on M6 and 1 on M7, so the method as written changes
       M6 and M7. Each touched net must keep its upper pieces, joined by the new lower wiring, and
       the plan must say so.
     - fault
     - ECO run: frozen layers M6 to M9 and V5 to V8, and a list of the touched nets that have
       upper pieces
     - Fixed in the method: a touched net keeps its pieces on M6 and above, whose V5 cuts become
       ports that the new M1 to M5 wiring reaches (``flow/metal_eco.tcl``). In e2 three touched
       nets kept such wiring (25 ports). The frozen check with M6 to M9 and V5 to V8 held passed in
       sg_m1 and sg_m2.
   * - P2
     - The hold estimate covers paths from flop to flop, but both new D cones start at
       ahb_hwdata[2], whose minimum input delay is 0 at the mean arrival. In 1.2 the same paths
       into irq_enable[1] and irq_status[1] keep +27.4 and +40.3 ps at FF, of which 14.0 and
       27.6 ps come from hold buffers. The cones must tap net5932, behind the port's hold and
       input buffers and never the port net, and the new terms of ahb_hrdata[2] and [8] must
       drive the existing output buffers, which also keeps a buffer at each port.
     - fault
     - ECO run: hold at FF from ahb_hwdata[2], electrical check of sign-off
     - The mapping taps ahb_hwdata[2] at net33095, behind the port's input buffer and a hold
       buffer, and the new terms of ahb_hrdata[2] and [8] drive the existing output buffers
       (output5637, output5645). m1500-paths: worst hold into the taken flops' D 51.7 ps at FF;
       sign-off slack and electrical passed in sg_m2.
   * - P3
     - The table's gate counts assume base nets that 1.2 may not have. In the cone of
       settings_refused, settings_error is not one net (the D is AND2 of !rst and an AO32 of
       partial terms), and the read path of bits 2 and 8 is built from OA222, OA332 and OA211
       gates over inverted address terms, so set2 and the decodes of words 0, 3 and 4 may cost
       two or three gates more each. By kind the change needs about three NOR2x1 (both held
       values, and q2 & e2 from the two QN), two or three AND2x2 and two AO21x1 against one of
       each per module, so it takes at least three modules, and the 15 um rule does not ensure
       that the register block gets two fab_clk flops.
     - risk
     - mapping report of a trial ECO netlist (gates by kind and module, wire to each frontier
       net), fab_clk spare flops by region in the base's spare list
     - The mapping took 21 gates in eight modules: four of the register block, three of lane 3 and
       the extrapolator's (``runs/m1500.rst``). b2 seeds the register block with two modules, and
       it has four with a fab_clk flop.
   * - P4
     - Rerouting touched nets whole changes paths that do not pass the taken cells, such as the
       76 loads of the fabric !rst net and, in shift mode, the scan hop behind each taken flop's
       QN. The plan times and mends only paths through the taken cells, with the taken module's
       BUFx2, which cannot reach a hold miss far from a module.
     - risk
     - sign-off slack of the ECO in both modes at SS and FF, slack before and after at every
       endpoint of a touched net
     - Only the M1 to M5 part of a touched net is routed again. Sign-off slack passed in both modes
       at every corner in sg_m2, with setup +49.4 ps at SS and hold +9.8 ps at FF against +49.3 and
       +9.8 ps on the base (sg_s1).
   * - P5
     - Spare flops hang at the root level of the tree, with no bank gate. 96 join the 368 such
       flops of 1.2 (326 on core_clk and 42 on fab_clk, of 12,054, with 21 in each lane), a
       quarter more at 48 new places, so they arrive early by the gate's stage and rest on the
       balancing's delay chains for the 60 ps skew and the 380 ps insertion. The share of gated
       flops falls from 96.9% to 96.2%, and the plan does not say how clock gating is judged.
     - risk
     - own clock report at the tree stage and on the final base, with the spares' arrivals and
       the buffers added for them
     - Own clock report on the base in the whole run r23: insertion 343.5 ps, skew 42.5 ps on
       the sign-off extraction (the grade: 339.0 and 46.1 ps); sign-off's clocks check passed on the base and the ECO. No limit names a share of gated
       flops, so the 96.2% is recorded, not judged.
   * - P6
     - The module's two flops cannot both become register bits inside it, since one bit with
       logic takes most of its gates. In the lanes, the broadcast strip and campaign control the
       registers hold during a stall, most of them through their bank gate's enable, so a spare
       flop on the ungated leaf needs the hold term in gates (AO22x1, INVx1 on QN and the bank's enable, found
       at the gate's enable pin). A held write-one-to-clear bit there needs three INVx1 and a
       second module.
     - question
     - mapping of a held lane register bit by the mapping script, or a statement in the plan of
       what a module covers in held regions
     - Plan corrected (Spare modules): in a held region a taken flop needs its hold term in gates,
       so a module holds one such register bit with a 2-input next state.
   * - P7
     - The cover allows 4 um for moves after the stage without a derivation, although the
       timing-driven placement, repair and the tree all follow it. In 1.2 the 21,832 cells added
       after the placement stage lie within 6.7 um of a cell of that stage (5 beyond 3 um, hold
       buffers at the edges), which supports the margin for added cells, but moves between the
       first and the timing-driven placement were not measured.
     - risk
     - spare measure at the placement, tree, route and final stages of the first base trial,
       largest move of a logic cell between the two placements
     - The stage now runs after buffer_ports and repair_design (b1), so the cover sees those
       buffers. The reach grew from 17.3 um at the stage to 17.7 um on the final layout (``make
       s1500-spares``).
   * - P8
     - The plan says that each region gets modules by its cell count, but the greedy cover places
       them by the area to be reached, so the lanes, with about two thirds of the cells, get
       modules by their area. The loop also gives at least 48 modules, not exactly 48.
     - fault
     - modules per region in the spare list against cells per region
     - Plan corrected: the cover places modules by the reach, with seeds for the register block,
       the extrapolator and campaign control (b2), and gives 49 modules.
   * - P9
     - The spare measure sizes only cells of class CORE without a subclass, so it skips TIELOx1
       and TIEHIx1 (TIELOW and TIEHIGH in the kit's LEF). It counts 14 cells a module, reports
       about 0.9% for 48 modules, and leaves the design's own tie cells out of the distances.
     - fault
     - the measure's report gives 16 cells a module and counts tie cells
     - Fixed: the measure counts cells of class CORE with the tie subclasses, 16 cells a module,
       784 cells, 0.99% of 79,391.
   * - P10
     - The base's chains are stitched anew with the spares, so their lengths, members and
       inversions differ from 1.2, and the SoC's scan patterns for 1.2 do not carry over to a base
       that the plan calls a drop-in. The rule that no chain ends on a synchronizer's first stage
       is applied only when chains are stitched, and the mapping has no rule that keeps a spare at
       a chain end from becoming a first stage.
     - risk
     - scan trace of the base and the ECO against the integration notes, crossings check of the
       ECO
     - A spare flop joins after a flop that has a successor and is no synchronizer stage, so it
       never ends a chain. The own scan shift check passed on the base and the ECO, and sign-off's
       crossings check on both. The integration notes give the base's chains, which differ from
       1.2's.
   * - P11
     - A taken flop becomes a port register, since ahb_hwdata[2] reaches both D cones and QN
       reaches ahb_hrdata[2], and sign-off wants port registers near the mean clock arrival (for
       ASAP7 5% of the period or 30 ps). No spare is on a port path in the base, so nothing keeps
       its arrival in that window. The window is wide at fab_clk but about 30 ps at core_clk.
     - question
     - own clock report with each spare flop's offset from the mean at SS and FF, clocks check of
       the ECO
     - spare_07_ff0 reaches ahb_hrdata[2] with 737.6 ps of setup slack at SS (m1500-paths), and the
       clocks check, which judges port registers' arrivals, passed in sg_m2.
   * - P12
     - The base holds 96 flops with a constant D that neither the synthesized netlist nor the RTL
       has, and in the ECO two of them must match irq_status[2] and irq_enable[2] under spare
       names, since a renamed cell would change base_layers. The plan does not say how equiv and
       rtl treat either, and an unmatched or undecided point fails equiv.
     - question
     - ``signoff run signoff/vber_1500s.toml --only equiv,rtl,structure`` on the first routed
       base, equiv of a trial ECO netlist with an empty points.txt
     - Base: equiv and rtl passed in sg_s1 with the 98 spare flops and no entry. ECO: the first
       mapping (e1) failed equiv and rtl on irq_enable[2], which a mapping fault caused; after the
       fix (e2) equiv passed with spare_07_ff0 and spare_12_ff0 paired with the new registers
       (sg_m2).
   * - P13
     - Gates and ties are dont_touch, and the database refuses to change the pins of a dont_touch
       cell, which is why the spare flops are left free. The plan does not say how the ECO
       reconnects the taken gates, or that the flag is lost when the base is read from its DEF.
     - question
     - log of the ECO script, and its report that no spare outside the change gained or lost a
       connection
     - The edit script lifts dont_touch for each edit and sets it back. The ECO's database is read
       back from its DEF and loses the flag, which no later stage needs, since nothing is repaired
       after the ECO.
   * - P14
     - The ECO's [frozen] table keeps base_layers, ports, pins, pin_order and outline but not
       clock_tree, so the claim that the ECO never touches the tree is not checked. clock_tree
       should hold with no exception.
     - question
     - frozen check of the ECO with clock_tree kept
     - clock_tree added to the frozen keep list; frozen passed with 14 items in sg_m1 and sg_m2.
   * - P15
     - The RTL and the plan's gate form give the set priority when set and clear meet, but the
       bus cannot make them meet, because a COMMAND write holds the bus until it resolves. No
       bench run reaches the case, so only the equivalence proof covers it, and the interface
       should state the priority.
     - question
     - equiv of the ECO against the resynthesized 1.3 RTL, interface text
     - The interface states the cases (Release 1.3); equivalence with the resynthesized 1.3 RTL
       passed in sg_m2.
   * - P16
     - A count from 1.2 agrees with the 40 to 60 nets rerouted (about 20 new gate outputs, 10 to
       15 frontier nets, 3 or 4 module tie nets, 2 QN nets and 3 old point nets). A router that
       stops on pin access in a routed block is cured by removing the wires of untouched nets
       nearby, which adds nets that the goal of 80 must absorb.
     - risk
     - nets_rerouted of the ECO run, and the router's log
     - 53 nets rerouted against the goal of 80 (goals passed in sg_m2); no router stop on pin
       access was met.
   * - P17
     - In this change every old point keeps a load, because each new term is ORed onto the old
       net ahead of the output buffer or the irq flop, so no gate is left without load. The plan
       does not say what becomes of a net whose driver loses every load when a mapping rebuilds a
       point instead, which the router does not route and the checks must accept.
     - question
     - structure check and layout gate of the ECO
     - net5637 loses its last load and keeps its upper wiring as a stub; the structure check passed
       in sg_m1 and sg_m2.
   * - P18
     - The plan gives no power or drop figure for the spares. By the library the 96 flops' clock
       pins take about 0.9 fJ a cycle each at TT (about 0.1 mW at 1.5 GHz), their leaf and delay
       buffers about as much, and the 768 cells leak about 5 uW at SS, so about 0.2 mW (0.2% of
       98.75 mW) and a drop about 0.01 points higher.
     - question
     - power and IR checks of sign-off on the base
     - Base (sg_s1): 105.0 mW and 2.44% drop, against 98.75 mW for the grade; the spares' own share
       is about 0.2 mW, the rest comes from the new placement (``runs/s1500.rst``).

Release 1.4 review
------------------

The plan of release 1.4 (:doc:`plan`, Release 1.4: power recovery) was read by a reader who had no
part in it, with the requirements, the limits of 1.1 and of the low-power layout, its sign-off
configuration, the make include of the layout, the merge and balancing scripts, the hook of the
tree stage, the synthesis settings and the gated-register check. The cases were worked on the trial
layout g64 (64 registers a gate), whose final layout and views are the ones committed. Its placed
and tree databases were read with short read-only scripts, and its tree logs, own clock report and
sign-off slack and power reports were read beside those of g9999 (one gate for each enable) and
gnone (no merge). No layout, sign-off, bench, equivalence or drop analysis was run for this reading.
The run records (``runs/lp.rst``) name these trials p1 (g64), p2 (g9999) and p0 (gnone); the
views then committed were p1's, and the layout of release 1.4 is the later p4, whose results
stand in the last column.

Several cases hold. In g64 the enable trace through buffers and inverter pairs finds exactly the
199 enables of synthesis, every one of the 1,769 gates traces its test enable to scan_en, and its
clock to core_clk (1,694 gates) or fab_clk (75), so gates of different clocks or test enables are
never merged. No bank gate stands behind another gate, and the 14 SRAM gates (ICGx2_ASAP7_75t_R)
are left alone by the merge. Every cluster gets a gate, since a group is merged only when it gives
fewer clusters than gates, and a group without sinks stops the stage with an error rather than
passing. Every sink of a removed gate moves to a kept gate of the same enable, reset and stall
terms included, so the gated set is that of synthesis (11,701 of 12,058 flops, against 11,686 in
1.1). The balancing of the ECO stage treats a merged gate as a leaf, as before. The views in
views/1.4 equal a fresh build, and the LEF equals 1.1's byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Finding
     - Severity
     - Fix proposed
     - Covered by
   * - L1
     - The merge keeps the first gates of a group in netlist order, whatever their region.
       Enable ``_0131_`` (the hold enable of the lanes and of the broadcast's lane registers) has
       131 gates in lane_0 to lane_3 and root and gives 16 clusters, and all 16 kept gates are lane
       0's (clockgate$_8 to $_23). They belong to lane_0's guide region, so the legalization after
       the merge keeps them there. In g64, 12 of them stand at x = 72 to 74 um, 61 to 191 um from
       the centres of their clusters in lanes 1 to 3, and the plan's gate at the cluster's centre
       does not hold for them. The worst setup path of g64 (+16.5 ps at SS, into
       g_lane[3].u_lane.u_sova.rho_q[13]) is captured through clockgate$_23, whose output net
       carries 26.8 fF and 66 ps of slew. The worst hold path (+3.8 ps at FF in both modes, against
       +7.4 ps in 1.1) is a scan hop from u_broadcast.lane_sample[22], launched through
       clockgate$_16, into lane 2.
     - serious
     - Give each cluster the gate of its group nearest its centre and in the region of most of its
       registers, or move the kept gate into that region before legalizing, as join_regions does
       for clock buffers.
     - Fixed in ``flow/gate_merge.tcl``: each cluster keeps the free gate of its enable nearest
       its centre (trial p3, ``runs/lp.rst``). Covered by: sign-off slack and clocks on p4 (setup
       +16.9 ps, hold +9.2 ps, the worst paths in lane 2 clocked by lane 2's gates), and
       ``make lp-gate-distance`` with its bad case, in CI: every bank gate of the final layout
       within 40 um of its registers' centre (p4: median 0.5 um, worst 28.3 um). It reads the
       final layout, not the tree stage's.
   * - L2
     - The merge rewires 10,558 clock pins and removes 1,413 gates after synthesis, yet CI does not
       prove the low-power netlist equal to the RTL. CI gives the layout lock, design, the route
       gate and the gated and LEF checks. The ``equiv`` target takes the base flow's netlist, hints
       and RTL, and no target takes build/lp. The trials ran slack and power alone, so equiv, rtl,
       gatesim and structure have never judged a merged netlist.
     - serious
     - An equivalence target for the low-power layout with its own netlist, its synthesis hints
       (whose job asks for clock gates as enables) and the 1.1 RTL, run in CI.
     - Covered by: equiv (6 of 6), rtl (7 of 7) and gatesim (24 of 24) of sign-off on p4. Open:
       ``make lp-equiv``, the project's own run, gives no answer (exit 2 after 1,024 s, the 356
       bank gates paired with nothing), so it is a listed miss and not in CI.
   * - L3
     - ``scripts/gated_share.py`` shows that some gate stands above each flop, not that it is a
       gate of the same enable. A merge fault that moved a register behind a gate of another enable
       would pass it, and only the checks of L2 would see it. The 14 SRAM clock pins are not
       counted.
     - minor
     - Compare, flop by flop, the traced enable of its gate at the placement stage with that of
       the final layout, and count the SRAM pins behind a gate.
     - Covered by: lp-gated and lp-gated-bad for the gated set. Open: the enable comparison.
   * - L4
     - The merge removes gates but not the buffers and inverters that fed only them. The tree stage
       of g64 leaves six more cells that drive nothing (rebuffer3728, a BUFx2, and rebuffer3738,
       3746 and 5034 to 5036, INVx1), which stay in the final layout beside the 16 such cells of
       synthesis.
     - minor
     - Remove cells left without loads after the merge.
     - Fixed: the merge removes the enable buffers and inverters that only removed gates loaded
       (3 in p3 and p4). Covered by: structure check of sign-off on p4 (7 of 7). Open: a count of
       all cells without loads after the merge.
   * - L5
     - The plan takes its table of where the power goes from ``runs/power_eco1.rst``, which was not
       committed when the plan was, and sets one gate for each enable aside by a "trial t2 below" that does
       not exist. The trials g64 (81.21 mW, +16.5 ps, +3.8 ps) and g9999 (80.12 mW, insertion
       365.3 ps) have no record and no rows in the run table.
     - minor
     - Records of the 1.1 power run and of gnone, g64 and g9999, with their sign-off lines, and
       the plan citing them.
     - Covered by: ``runs/power_eco1.rst`` and ``runs/lp.rst`` (p0 to p4) and their rows in the
       run table; the plan cites trial p2 there.
   * - L6
     - The budget expects 6 to 10 mW and keeps a margin of 2 mW, which needs at least 7.64 mW, so
       the low end leaves 0.36 mW. The share of L1 is unmeasured, because gnone never reached
       sign-off power, although synthesis accepts an estimated miss of 46 ps for it. The limit
       calls 56.4 mW the cells' own power, yet it holds the SRAMs' 2.18 mW of Liberty power that
       the plan's table counts apart, so the cells must lose 5.64 of 54.27 mW (10.4%). The bar is
       stricter than a tenth, so only the wording is wrong.
     - minor
     - Budget at the low end with the margin, the L1 share measured, the wording of the limit's
       comment matched to the table.
     - Covered by: p4 sign-off power, 81.725 mW, 3.1 mW under the goal, and the plan's
       corrected wording. Open: gnone's (p0's) power; its run was cut off at the tree stage.
   * - L7
     - Synthesis weighs power by the port activity of the workload at seed 1, which is also the
       run that sign-off judges for both 1.1 and 1.4. The saving is therefore shown on the
       stimulus that tuned it, and not on another traffic pattern.
     - minor
     - None needed for the goal. State it where the figure is given.
     - Covered by: g64 and the 1.1 power run, both on ``+test=workload`` at seed 1.
   * - L8
     - The project's checks of the layout itself (scan shift through every chain, SLVT share,
       clock report, views) run in make signoff alone. Shift mode through the merged gates, the
       1,500-flop chains and the 60 ps skew are therefore never judged in CI. ``ci-lp-checks``
       builds the GDS and three timing views for the LEF comparison beside a whole layout in one
       lane, and the CI time of a landing has not been measured against the 30 minutes.
     - minor
     - ``lp-checks`` and ``signoff run --early`` on the low-power placement in CI, with the LEF
       check moved after them, and the lane's time recorded.
     - Covered by: ``make lp-checks`` on p4 and in the whole run (scan shift through 16 chains,
       SLVT 7.86%, clock report on the tree, routed and final databases). Open: lp-checks are not
       in CI; the CI time with the low-power lane is in the README.
   * - L9
     - The layout is a drop-in for the abstract only. Its chains are stitched anew by placement,
       and its clock latencies differ from 1.1's (core_clk sinks at 302.6 to 349.4 ps late with
       derate at SS in g64), so the SoC's 1.1 scan patterns and latency budgets do not carry over.
       The integration notes have no 1.4 figures.
     - minor
     - Integration notes for 1.4 with chains, polarities and latencies.
     - Covered by: integration notes, Release 1.4, with the chains and latencies of p4.
   * - L10
     - The trial left the drop, frozen, DRC, LVS, antenna and structure checks unrun on a layout
       that places 12 gates of type ICGx5_ASAP7_75t_SL within 2 by 4 um (L1). One DRC draw of the
       layout (87 of 435 windows) passed.
     - minor
     - None beyond the release run.
     - Covered by: the whole sign-off of vber_lp on p4 (drop, frozen, DRC, LVS and structure
       passed; antenna not applicable, as for 1.1), and 61 clean DRC draws of p4 that judged 372
       of the 435 windows (``runs/lp.rst``, DRC draws).

Release 1.5 review
------------------

The plan of release 1.5 (:doc:`plan`, Release 1.5: area recovery) was read by a reader who had no
part in it, with the requirements, the limits and sign-off configuration of the compact layout, the
floorplan script and its shared steps, the make include, the floorplan and clock-report checks, the
1.4 run and area records and the 1.4 abstract. The cases were worked on trial c7, the plan's layout
at the time, with its logs, stage reports and final DEF, on trial c6 with its sign-off subset (slack,
clocks, power, drop), on trial c2's sign-off and on the 1.4 final DEF, by short read-only scripts.
No layout, sign-off, bench, timing or project check was run for this reading. The floorplan was
changed again after c7 (strap-aligned channels, trial c9 and later), and the reading judged c7.

Several cases hold. The die is 274.212 by 136.890 um, 37,536.88 um2 with an aspect of 2.003, and
the floorplan stops if it is over the limit. The sample row keeps its facing pairs on the M4 tracks,
and c7 routed with no DRC or antenna violation. The regions have the sizes the plan gives. Lane 1's
distant SRAM times well in c6's sign-off at SS: the SRAM clock-gate enable keeps 289.6 ps, the SRAM
inputs 303 ps, its read data into the lane 379.8 ps, and hold at FF into the SRAM 20.5 ps or more.
Every edge keeps the 1.4 order (69 pins west, 167 north, 33 east) with the 1.4 layers and shapes,
and the AHB group moves by exactly 140 pin steps. c6 drops 1.92% on VDD and 1.81% on VSS and draws
79.93 mW, and c7's flow gives +10.2 ps of setup at SS, +10.2 ps of hold at FF and 7.6% SLVT. The
stall enable keeps +95.4 ps and the broadcast +324.3 ps in c7's flow.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C1
     - The west edge has no free rows above the SRAM row: the west strip is a hard blockage, the
       core reset's region takes the edge room over the root band, and lane 0's SRAM with its halo
       takes x 2.1 to 14.46 um from y 91.8 um up. In c7 the clock roots and 56 port buffers of the
       sample and reset pins stand at x 14.5 to 22, y 132.8 to 135, 40 to 127 um from their pins,
       and the core_clk net runs 142 um unbuffered from its pin to the root.
     - major
     - Rows of 14.5 um stay free between the west edge and lane 0's SRAM (14 um gave 259 sites,
       under the 14 um at which a row piece is kept). In trial c12 the port buffers stand at
       x 1.2 to 8 um beside their pins.
     - ``make compact-check-floorplan``; the port buffers' places in the run record
   * - C2
     - "The tree is no deeper" is contradicted by c7: its core_clk arrivals are later than 1.4's at
       every stage (383.1 against 370.6 ps final, by the router's timing), and the latest sink is
       in lane 0, beside the clock's entry. The reach does not set the insertion; the corner root
       of C1 and the depth behind the bank gates do.
     - major
     - The plan gives the own clock report's figures on the chosen layout's tree, routed and final
       databases instead of the distance argument.
     - ``make compact-checks`` (clock report on the three stages)
   * - C3
     - The floorplan-target check runs on the 1.0 layout alone, and on the compact layout it would
       fail on utilization (69.3% against 62%) and on the histogram SRAMs' places.
     - major
     - The plan states that 1.5 starts at 69.3%, which the die goal gives. The check takes the
       compact layout's rules (``CHECK_PLAN=compact``), with a bad case, in CI.
     - ``make compact-check-floorplan compact-check-floorplan-bad``
   * - C4
     - The densities were of the cells before scan insertion (1,899 um2 a lane, 2,074 um2 after),
       so the table understated them by about 9%.
     - minor
     - The floorplan counts the scan flops, and the column lanes are sized at 63% after scan
       insertion (58% before, the same regions).
     - floorplan log against the plan's table; ``make area-use`` on the final layout
   * - C5
     - stall_q's place came from c6 and moves between trials (c7: 156, 112 um; c8a: 124, 106 um),
       and an uncommitted option moved the result pins east.
     - minor
     - The result pins stand as far east as the AHB group allows, over lane 1 and the column, by
       rule. The stall reach is given as measured on the final layout.
     - path report (stall) on the final layout
   * - C6
     - The drop estimate's arithmetic was off (the current per strap rises 5.5%, not a tenth, and a
       strap's drop is linear in its length), and a rail at the column's west edge hung 4.82 um
       from its first VDD stack beside the SRAM row's end, where c6 had its second worst drop and
       c7 eight clock buffers.
     - minor
     - Derivation corrected. With the strap-aligned row the rails beside the row's end start under
       a VDD strap, so the grid's end stack feeds them.
     - sign-off drop check on the final layout
   * - C7
     - The broadcast reach was understated: 159 um from the root registers' mean and 182 um from
       the farthest to lane 3's input registers in c7, not 143 um.
     - minor
     - The plan quotes the final layout's reach and slack.
     - path report (broadcast)
   * - C8
     - The stacked east SRAMs are 2.016 and 6.672 um apart, lane 2's SRAM is not aligned with its
       region, and the SRAMs face the east edge's scan pins, whose buffers stand 10 um or more from
       them.
     - minor
     - Stated in the plan. The scan ports run at 10 ns.
     - route DRC; ``make compact-check-floorplan``
   * - C9
     - Lane 1's SRAM interface and clock gate (47 cells) stood in lane 1's region, 62.5 um from
       the SRAM, and the gate distance check leaves SRAM gates out.
     - minor
     - The 47 cells have a region of their own beside the SRAM, above lane 2's region; a first box
       that overlapped lane 2's failed the sign-off placement check.
     - class report (SRAM read and write) on the final layout
   * - C10
     - The column top did not hold the register block alone: the registers spread along the north
       edge room over the band lanes (u_regs from x 99.5 to 232.5 um).
     - minor
     - The register block, the crossings and the extrapolator have a region in the column's top
       (trial c13), after c12's global route overflowed in that edge room.
     - ``make area-use`` on the final layout; global route of the final layout
   * - C11
     - The plan and the floorplan drifted apart (channels, west strip), and the plan did not name
       the views in views/1.5 that the configuration's [[rebuilt]] tables hold.
     - minor
     - The plan's numbers were settled after the last trial, and the views are named.
     - ``signoff run`` (rebuilt); ``make compact-lef-pins``

Port reset and crossing review
------------------------------

The reset and crossing sections of the plan and the interface, as changed so that the ports drop
with their reset input and the command handshake survives a reset of either side, were read by a
reader who had no part in them, with the requirements and the RTL. The cases were worked cycle by
cycle and run in copies of the project's reset testbench, some with transport delays on the
crossing signals within the constraints' bounds. No layout or sign-off check was run for this
reading.

Several cases hold. A 100 ps core reset every 25 ps across a COMMAND write's end gave ERROR or a
command ended by the reset, and the next campaign ran normally, at both core periods. A fabric reset
at each cycle of a COMMAND wait, both resets together or overlapping at nine offsets, read and abort
toggles next to either reset, recovery and removal of the port flops on release, scan shift with the
asynchronous flops held released, the wait states of core register and histogram reads, STATUS[1]
timing and the two reset stretches all agreed with the text.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a fabric reset, with the aborted work still ending behind a refused tally, a new
       campaign is accepted and waits. An abort written then was used up on the old work, and the
       new campaign ran in full with an interrupt and a new fit.
     - high
     - The core takes an abort edge only when no command waits behind the old work, so the abort is
       taken with the new command, which ends at once as aborted.
     - ``make abort-waiting``
   * - R2
     - With core_clk stopped and core_rst_n low, the core reset flag, an ordinary core_clk flop,
       never rose: STATUS[1] stayed clear, a CORE_STATUS read waited over 100 cycles and a COMMAND
       was accepted.
     - high
     - The flag is set at once from the core reset synchronizer's output stage, as the port flops
       are, and released on the clock.
     - ``make core-stopped``
   * - R3
     - The core's reset window of 8 cycles did not cover a toggle sent on the fabric's last edge
       before it sees the core reset, with crossing delays within the constraints' bounds: 8 of
       121 points ran a command after its reset.
     - medium
     - The window is 12 core cycles, derived in the plan (10 needed at 666.6 ps, 11 with a late
       synchronizer stage).
     - ``make command-reset-delay``
   * - R4
     - At power-up with the core out of reset and fab_clk stopped while fab_rst_n is low, the
       fabric's power-up state can send a command toggle on the first two fab_clk edges, and the
       core starts a capture that nobody wrote.
     - medium
     - None in the RTL, since a fabric side that stops sending at once would lose the command that
       the interface has accepted and aborted on the edge where its internal reset asserts. The
       integration notes require both resets low at power-up and core_rst_n low until fab_clk has
       run three edges with fab_rst_n low.
     - ``make power-up-rule`` (the rule kept, from unknown and random states)
   * - R5
     - The ports' fall after the reset input was untimed (asynchronous arcs), and the layout left
       it at up to 0.74 ns. No minimum reset pulse was stated.
     - medium
     - The layout holds the reset's wires to the synchronizer and from its output stage to the port
       flops to tight bounds. The interface gives the fall within 0.5 ns and the integration notes a
       pulse of at least 100 ps.
     - own check ``reset-drop`` on each layout, with its bad case
   * - R6
     - Busy of a command that a core reset ended cleared up to four fab_clk cycles after STATUS[1],
       where the interface said one.
     - medium
     - The interface gives up to four.
     - ``make command-reset`` (measured and bounded)
   * - R7
     - A histogram read after a fabric reset, sampled before the crossing was ready, got ERROR after
       up to 15 wait states, where the table said one.
     - medium
     - The table gives one wait state from the 15th fab_clk edge after the rise, up to 15 before.
     - ``make read-edge``
   * - R8
     - The derivation of the 21 wait states had the reset flag falling eight cycles after the
       internal reset and requests two cycles after it, where the RTL gives nine and three.
     - low
     - Interface and RTL comment corrected.
     - ``make read-edge``
   * - R9
     - A COMMAND accepted and aborted on the edge where the fabric's internal reset asserts leaves
       BEAT_COUNT 0 for a campaign only.
     - low
     - The table says so.
     - ``make command-end-reset``
