Bench tests for the survivors of RTL freeze
===========================================

Six mutants survived at RTL freeze. One of them, bit 13 of the upper half of the extrapolator's
codeword sum, is now caught by a new bench run. The other five change nothing that reaches a port,
and they stay listed as weaknesses of the bench. The RTL was not changed.

Both figures come from
``signoff run signoff/vber.toml --only design,bench,coverage,mutants -j 4``. The run before used
the bench and model as committed at freeze, and the run after used the bench with the new run.
Both draw the same 50 mutants, because the RTL is the same.

Preloaded histogram counts
--------------------------

The extrapolator adds the 64 entries of a step (16 bins in each of 4 lanes) in two halves, split
at bit 20, and the upper half takes the low half's carry one cycle later. The mutant inverts bit 13
of the upper half's sum on every add. That bit stands for 2^33 codewords. While the step's sum stays
below 2^33, the inverted bit is set by one add and cleared by the next, and after 64 adds the sum is
exact again. A campaign of test length counts a few hundred codewords, so no case could reach it.

The testbench's model of the 256x32 histogram SRAM now takes ``+hist_preload=FILE``. It stores the
file's word in place of every zero that is written. Only the histogram clear writes zeros, because
a lane writes its count plus one, so each lane starts the campaign from the preloaded counts and the
lane updates add to them. The reference model takes the same preload from ``case.json`` and
``model/gen_cases.py`` writes it to ``preload.hex``. The [[macro]] entry of fakeram7_256x32 names
this model, so the sign-off benches use it in every run. Without the plusarg it behaves as before.

The case ``tests/cases/preload`` puts step sums of 1.78 x 2^33 to 1.85 x 2^33 in steps 0 to 3. It
also puts an entry 2 below saturation at step 4, which lane 0 counts three more codewords into, and
entries of 2^20 - 1 at step 5, which lane 1 counts past 2^20. The run
``+test=hist_preload +seed=21`` replays it under 50% random backpressure and compares beats,
histograms, status and fit with the model. It first checks that some step sum of the case reaches
2^33. The bench holds its twelve runs already, so
the run stands as an [[extra_bench]] entry in ``signoff/vber.toml``. The mutant fails it on the fit:

::

  ERROR 8156.017 ns [hist_preload] case preload: core register 0x0098 reads 0x00003edd, model 0x00003ebf
  ERROR 8156.017 ns [hist_preload] case preload: core register 0x009c reads 0x0000c0ae, model 0x0000c097
  ERROR 8156.017 ns [hist_preload] case preload: core register 0x00a0 reads 0x00003f58, model 0x00003f38
  BENCH FAIL

The run fails, as it should, with a preload file whose first entry is one count higher than the
case's (four histogram entries differ from the model), and without the plusarg. The model gained two
unit tests, one for the preload's saturation and one that the committed case is current.

===============================  ==================  ==================  ======
Figure                           At freeze           With hist_preload   Bar
===============================  ==================  ==================  ======
mutants caught, all modules      26 of 30 (86.7%)    27 of 30 (90.0%)    85%
mutants caught, control          18 of 20 (90.0%)    18 of 20 (90.0%)    70%
lines covered                    98.4%               98.4%               90%
branches covered                 98.5%               98.5%               90%
bench runs passing               12 of 12            12 of 12            all
extra bench runs passing         none                1 of 1              all
mutants stage                    308 s               310 s
===============================  ==================  ==================  ======

Survivors left
--------------

These five were checked against the RTL. Two were also checked with a diagnostic build of the
testbench that watched internal signals in all 13 runs. That build was not kept.

- Tally bin register loading in every cycle (``rtl/vber_symcount.sv`` line 201, lane 1). The
  register loads the bin of the held tally, which changes only at a codeword end, when the
  unmutated register loads too, and under the campaign's own copy of BIN_SHIFT. It can differ only
  while the lanes are stalled, and then nothing reads it: tally_valid is still low and the lane's
  histogram enable is gated by the stall. A stall can't fall in that cycle either. stall_q needs a
  beat refused in the cycle before, and res_valid is low at every codeword end because four tallies
  drain in about 12 enabled cycles and codewords are at least 160 samples apart. A res_ready drop
  in the codeword's last cycle therefore gives no stall. The diagnostic build saw 1,009 codeword
  ends and 3,875 stalled cycles, and none together.
- Bit 1 of the buffer's sample counter reset value (``rtl/vber_buffer.sv`` line 112). The counter
  only selects the broadcast sample while out_valid is low, every stage behind it takes samples only
  with valid, and each pass start clears it.
- Bit 3 of the histogram read register held at 0 after its load (``rtl/vber_hist_access.sv`` line
  104). Both readers, the extrapolator and the core register block, take the register in the cycle
  after it loads. The diagnostic build saw 49,161 reads and none of a held value.
- Bit 8 of the field read as 0 in the product and quotient unit's underflow test
  (``rtl/vber_lf16_scale.sv`` line 28). It shows only for a result exponent of exactly 2, a value
  near 2^-125. The unit's inputs are logs of counts, their differences, integer weights and the
  spread, and none of their products or quotients comes near that, whatever the histograms hold.
- Constant 3 of the fabric reset stretch read as 2 (``rtl/vber_regs.sv`` line 82). The flag seen by
  the core falls one fabric cycle later, after 9 cycles instead of 8. The first toggle and the end
  of the slave's wait states are taken from the count reaching 0 and do not move. The core's window
  ends at most five core cycles (3.7 ns) after the flag falls, before the first toggle, which can
  move two fabric cycles (5 ns) after it.

What is open
------------

The new run is an [[extra_bench]] run, and the sign-off command counts it for coverage and mutants
but not at a release. The mutants check notes that the design's own bench alone catches 86.7% of
all modules, which still meets the bar of 85%. To make the test count at a release, one of the
twelve runs in ``design.json`` would have to give way to it. Gate simulation was not run, because no
netlist was built, so the preload run has not been seen on a netlist. The freeze record gave the
fabric reset survivor as a flag stretched one cycle less and the codeword sum survivor as needing
sums near 2^29. The mutants' own descriptions give a flag one cycle longer and sums of 2^33.
