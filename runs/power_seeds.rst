Power on a second bench stimulus
================================

The sign-off power check judges one run, the workload (``+test=workload``), and the same run's
port activity set the synthesis weight of release 1.4 (Design review, Release 1.4 review, L7). A
second bench seed is not a second stimulus. The workload's sector, settings and receiver are the
case files of ``tests/cases/workload``, so the seed moves only the fabric clock's phase and the
release of the resets, and seed 2 was found to repeat the seed-1 toggles to 0.0013%. Here the own
estimate was run on the final layouts of releases 1.3, 1.4 and 1.5 at the workload and at the
backpressure test, which has other case data and a receiver that stalls the replay. Each estimate
is at TT with the layout's typical extraction. The SRAMs have typical-only views and carry the fixed
figures of the limits (10 x 3.0 mW and 4 x 1.0 mW), so every figure below is an estimate.

Layouts
-------

The final layouts were built from the current sources in a separate build folder,
``/var/cache/trial4-build``. Their DEFs have the MD5 sums of those of the whole run r26
(``runs/reset_mend.rst``). Releases 1.4 and 1.5 run on its bench sources ``src``, and the speed
grade on its own sources ``g1500/src`` at its core period of 666.6 ps with
``constraints/func_1500.sdc``.

=======  ============  ================================  ========  ======================
Release  Build folder  Final DEF MD5                     Period    Bench sources
=======  ============  ================================  ========  ======================
1.3      g1500/flow    d60a58c4f4f3c563a701d2f485f61ab2  666.6 ps  ``g1500/src``
1.4      lp/flow       657278f6c2d3eeac1c1cdce97b909849  740.7 ps  ``src``
1.5      compact/flow  f7d33ae81a4dc094b0436f1d616ab4c3  740.7 ps  ``src``
=======  ============  ================================  ========  ======================

Stimuli
-------

``POWER_BENCH`` gives ``make power-estimate`` the bench test and its plusargs, and defaults to
``+test=workload``. The backpressure test loads ``tests/cases/backpressure``, captures its sector
with gaps in the sample stream and a receiver ready 30% of cycles, and runs the campaign twice:
once with the receiver always ready, then with a random receiver that also holds beats during the
pass turnaround. The test checks that both campaigns give the same histograms and status. At seed 1
the receiver was ready 59% of cycles, and the run printed 358 refused cycles and 14 turnaround
holds.

====================  ==============  =====================
Setting               Workload        Backpressure
====================  ==============  =====================
SECTOR_WORDS          2,560           100
CODEWORD              256             32
MAX_PASSES            1               3
Channel sigma         4.0             6.0
Capture               no gaps         30% gaps
Campaigns             1               2 (ready, stalled)
Receiver              always ready    59% ready, with stalls
Result beats          128             240
====================  ==============  =====================

Only the workload prints the pass figures (``FIGURE pass_cycles``). The estimate therefore fails
a workload log without them but accepts their absence for another test. ``make power-estimate-bad``
shows both of its checks failing on bad input::

  FAIL power: only 0.09% of the pins have activity from tests/cases/power/ports_only.saif (95% needed)
  power-estimate-bad: the estimate failed on the ports' activity alone, as it must
  FAIL power: the workload run printed no pass cycles, see tests/cases/power/workload_no_figures.log
  power-estimate-bad: the estimate failed on a workload log without pass cycles, as it must

Runs
----

``make power-stimuli`` runs the estimate for every release and stimulus into
``build/power/stimuli/<release>_<stimulus>`` and writes ``build/power/stimuli/table.txt``. The layout
folders are ``POWER_LAYOUT_1.3``, ``POWER_LAYOUT_1.4`` and ``POWER_LAYOUT_1.5`` and the sources
``POWER_SOURCES_<release>``. With ``-j2`` two estimates run at a time. A release without a final DEF
gets a "not built" row and fails the target, as ``make power-stimuli-bad`` shows::

  1.5      workload      not built (no build/power/stimuli_bad/no_layout/final.def)
  1.5      backpressure  not built (no build/power/stimuli_bad/no_layout/final.def)
  power-stimuli-bad: the release with no layout got 'not built' rows and failed the target, as it must

The run was started as ``make -j2 power-stimuli POWER_THREADS=2`` with the releases in the order
1.4, 1.5, 1.3 and the layout and source folders pointed at the build folder above. After 22 minutes
its make was stopped, so that the backpressure rows came before the next workload. Its two running
estimates of 1.4 went on, and a second make ran the backpressure estimates of 1.5 and 1.3 one at a
time after the 1.4 one ended, so two estimates ran at a time at most. The workload estimates of
1.5 and 1.3 were not started. The table was then written with ``POWER_STIMULI_KEEP=only``, which
keeps every finished estimate of the same DEF, SPEF, sources, constraints and plusargs, runs
nothing, and gives a "not run" row and a failing exit for the rest.

Results
-------

Total is the Liberty power of every instance plus the 34.0 mW of SRAM figures, which is comparable
with the sign-off figure. Macros are the SRAMs' Liberty power plus those figures, and cells are the
rest. Toggles are summed over the netlist's own nets in the trace. Minutes are wall time on a
machine that ran a sign-off run and CI at the same time.

=======  ============  ========  ========  =========  =========  =========  ===========  ========  =======
Release  Stimulus      Total mW  Cells mW  Macros mW  Traced ns  Toggles M  Pass cycles  Refused   Minutes
=======  ============  ========  ========  =========  =========  =========  ===========  ========  =======
1.3      workload      not run
1.3      backpressure  81.454    45.069    36.385     40,908.8   1,173.0    -            366       33.0
1.4      workload      80.284    44.099    36.185     87,618.8   1,965.9    41,010       0         71.2
1.4      backpressure  61.564    25.209    36.355     43,121.3   494.7      -            358       29.7
1.5      workload      not run
1.5      backpressure  61.861    25.507    36.355     43,121.3   531.5      -            358       29.7
=======  ============  ========  ========  =========  =========  =========  ===========  ========  =======

The target exited with ``FAIL power-stimuli: 2 of 6 estimates have no figures`` for the two rows
that were not run. Every estimate that ran ended in BENCH PASS with 100% of the pins annotated
(316,413 for 1.3, 309,088 for 1.4, 310,124 for 1.5). The workload of 1.4 gave 41,010 pass cycles
and 53 turnaround cycles.

What the second stimulus changes
--------------------------------

On 1.4 the backpressure run traces 43.1 µs against the workload's 87.6 µs, and the netlist's
nets toggle 11.5 times per nanosecond against 22.4. The cells fall from 44.10 to 25.21 mW (43%).
The lanes give 15.06 mW of that 18.89 mW and the clock tree and top-level buffers 3.71 mW, from
``instances.tsv`` of the two estimates:

==========================  ===========  ===============  ==========
Block                       Workload mW  Backpressure mW  Change mW
==========================  ===========  ===============  ==========
Lanes                       32.052       16.997           -15.055
Clock tree, top buffers     10.664       6.954            -3.711
SRAMs (Liberty)             2.185        2.355            +0.170
Sample buffer               0.637        0.533            -0.103
Broadcast                   0.180        0.138            -0.042
Other                       0.565        0.586            +0.021
==========================  ===========  ===============  ==========

The stimulus changes the samples and settings that the lanes work on, the share of the window in
which they replay, and the result port, whose ``res_ready`` toggled 20,822 times against once in
the workload. It leaves the clocks (core_clk at the release's period, fab_clk at 2.5 ns), the
resets, the fixed SRAM figures and the layout as they are. The run gives no split of its window.
The refusals add only 358 cycles (265 ns) to 43.1 µs, however, and the sector is 100 words against
2,560, so the drop mostly reflects a lower share of replay (short passes, the capture and the
register reads between the campaigns) rather than the stalls. The figure is therefore no bound on
a long campaign under backpressure.

The speed grade runs its own bench, whose receiver was ready 50% of cycles at the same seed (366 refused cycles, 11 turnaround holds). Its backpressure run
draws 81.454 mW, 19.9 mW more than 1.4, and 15.4 mW of that is in the clock tree and top-level
buffers (the clock group is 23.0 mW against 5.7 mW). Without its workload row the estimate gives no
ratio between the grade's two stimuli. Its row also keeps the 34.0 mW of SRAM figures at
740.7 ps, where its own sign-off scales them to 3.34 and 1.12 mW per instance (``runs/g1500.rst``).

Release 1.5 draws 0.297 mW more than 1.4 on the backpressure run, of which 0.360 mW is in the clock
tree and top-level buffers. The sign-off power check of r26 on the same DEFs gave 106.88 mW for 1.3,
79.603 mW for 1.4 and 80.105 mW for 1.5 on the workload. The 1.4 estimate stands 0.681 mW (0.86%)
above its sign-off figure. The sign-off check judges the workload only, so the backpressure figures
are held to no limit.

Not run
-------

The workload estimates of 1.3 and 1.5 were not run, because each takes about 70 minutes of wall
time here and the time was spent on the backpressure rows. The two stimuli are therefore compared
on 1.4 alone. Neither the backpressure test at other seeds (whose receiver's ready share follows the
seed) nor any other bench test was run as a stimulus. Glitch power is left out, as in sign-off, and
the SRAMs rest on the fixed figures and their typical view.
