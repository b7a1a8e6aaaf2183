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
