Power on a second workload seed
===============================

The saving of release 1.4 over 1.1 was measured on the workload at seed 1 (``+test=workload
+seed=1``). That run's port activity set the synthesis weight of 1.4, and the sign-off power check
judges the same run (Design review, Release 1.4 review, L7). Here the project's own estimate was
run on the final layouts of 1.1, 1.4 and 1.5 at seeds 1 and 2. Each estimate is at TT with the layout's typical
extraction. The SRAMs have typical-only views and carry the fixed figures of the limits
(10 x 3.0 mW and 4 x 1.0 mW), so every figure below is an estimate.

Runs
----

``make power-seeds POWER_SEEDS_RELEASES="1.1 1.4" POWER_THREADS=4`` runs ``make power-estimate``
for each release and seed in turn, one estimate at a time, into
``build/power/seeds/<release>_s<seed>``, and writes ``build/power/seeds/table.txt``.
``POWER_SEED`` passes the seed to the bench as ``+seed=N``. When it is left empty, as in every
earlier estimate, the bench takes its default of seed 1, so earlier figures are unchanged. Each
estimate writes the netlist of the final DEF and runs the workload on it in the simulator, with
the cells' models and no timing. It traces the activity below ``vber_tb.dut`` and reads it at TT.
Both layouts run on the 1.1 sources and bench (``build/eco/src``).

=======  ============================  ================================  ======================
Release  Final DEF                     DEF MD5                           Parasitics
=======  ============================  ================================  ======================
1.1      ``build/eco/flow/final.def``  a661e196d26673bf756c99864c894e72  ``final_typical.spef``
1.4      ``build/lp/flow/final.def``   c621ce15480ca8a508b29de228e71621  ``final_typical.spef``
=======  ============================  ================================  ======================

The DEF sums equal those of the whole run r24. A release whose final DEF is missing gets a
"not built" row, and the target then exits non-zero. ``make power-seeds-bad`` points release 1.5
at a folder with no DEF and expects exactly that::

  1.5      1     not built (no build/power/seeds_bad/no_layout/final.def)
  1.5      2     not built (no build/power/seeds_bad/no_layout/final.def)
  power-seeds-bad: the release with no layout got 'not built' rows and failed the target, as it must

What the seed changes
---------------------

The workload's sample sector, register settings and expected result beats are the case files of
``tests/cases/workload``, and the result port is always ready. The bench seed therefore moves only
the fabric clock's phase (0.3 ns plus 977 ps times the seed, modulo 2 ns), the release of the two
resets, and the random filler that the sample source offers after the sector. Both seeds do the
same work: 128 result beats, equal to the case's expected beats, 41,010 pass cycles and 53
turnaround cycles, and BENCH PASS. Seed 2 ends 3.5 ns later (87,622.3 against 87,618.8 ns), which
is five more core cycles.

The activity of the two 1.1 runs differs in 4,695 of 77,471 nets of the design. The differences
add up to 32,810 toggles of 2.585 billion (0.0013%), and the largest is the 10 toggles of the five
extra core cycles on each clock net. Seed 2 is therefore the seed-1 stimulus again with another
fabric phase, not another traffic pattern.

Results
-------

Total is the Liberty power of every instance plus the 34.0 mW of SRAM figures, which is comparable
with the sign-off figure. Macros are the SRAMs' Liberty power plus those figures, and cells are the
rest.

=======  ====  ========  ========  =========  ===========  ==========  ===========  =======
Release  Seed  Total mW  Cells mW  Macros mW  Pass cycles  Turnaround  Traced ns    Minutes
=======  ====  ========  ========  =========  ===========  ==========  ===========  =======
1.1      1     91.132    54.947    36.185     41,010       53          87,618.8     84.9
1.1      2     91.130    54.945    36.185     41,010       53          87,622.3     91.8
1.4      1     82.383    46.199    36.184     41,010       53          87,618.8     -
1.4      2     82.381    46.197    36.184     41,010       53          87,622.3     -
1.5      1     83.110    46.926    36.184     41,010       53          87,618.8     -
1.5      2     83.108    46.924    36.184     41,010       53          87,622.3     -
=======  ====  ========  ========  =========  ===========  ==========  ===========  =======

Every run ended in BENCH PASS, with 100% of the pins annotated (311,057 for 1.1, 314,699 for 1.4,
316,497 for 1.5). The rows of 1.4 and 1.5 come from single estimates run side by side with the
same settings (``make power-estimate POWER_DEF=... POWER_SEED=N POWER_OUT=build/power/par/REL_sN``,
one thread each), whose wall time was not kept; the 1.5 layout is the release layout c15
(``runs/compact.rst``).

The seed-1 estimate of 1.1 equals the 91.132 mW of the same estimate in the record "Power of the
1.1 layout" (Own estimate against sign-off), so the seed variable leaves the earlier figure where it
was. No own estimate of 1.4 was recorded before. Its recorded figure, 81.725 mW, is the sign-off
check's (Release 1.4: the low-power layout, p4), and the estimate stands 0.658 mW above it, close to
1.1's +0.690 mW over its sign-off figure. The estimate of 1.5 stands 0.697 mW above its sign-off
figure of 82.413 mW (run r25).

The saving of 1.4 over 1.1 is 8.749 mW (9.6%) at both seeds, and that of 1.5 over 1.1 8.022 mW
(8.8%); 1.5 draws 0.727 mW more than 1.4: 0.351 mW in the clock tree, 0.196 mW in
combinational logic and 0.181 mW in the flops.

Not checked
-----------

Seed 2 does not answer L7, because it repeats the seed-1 samples, settings and receiver. A
different traffic pattern needs another case (another sector, noise steps or result-port
backpressure), which this record did not run. Glitch power is left out, as in sign-off. The
sequence was stopped from outside twice, during the seed-2 run of
1.1. It was started again with ``POWER_SEEDS_KEEP=1``, which keeps a finished estimate whose DEF
and SPEF have the same MD5 sums, so the seed-1 estimate of 1.1 above comes from the first start.
The minutes are wall time on a machine that ran other jobs at the same time, with a load of about
20 on 15 cores.
