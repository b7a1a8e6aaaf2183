Whole sign-off run (r20) and release 1.0
========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 231fcbb, with an empty
build folder. It rebuilt every stage from synthesis to GDS and the views, ran the sign-off command
in both modes at every corner, and then the project's own checks, in 15.9 minutes. The layout is
that of grid trial t7 (``grid_trials.rst``), byte for byte in its DEF. Its verdict line::

  SIGNOFF PASS vber: 29 passed; not applicable: frozen, antenna, levels, faults, record

Lines of the report::

  PASS  rebuilt      4 of 4 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 87 of the die's 435 windows; --seed draws others
  PASS  mutants      2 of 2 items passed
  drop/VDD   2.146 % (at most 3), 15 mV at clkbuf_leaf_1_core_clk (109.89, 107.73)
  drop/VSS   2.0577 % (at most 3), 14.4 mV at clkbuf_leaf_115_core_clk (147.744, 113.4)
  setup/func/SS  0.017753 ns, u_hist_access.en_q[1]$_SDFFE_PP0P_/QN to g_lane[1].u_lane.u_hist.u_ram/wd_in[7]
  hold/func/FF   0.007388 ns, u_broadcast.lane_last[0]$_SDFFE_PP0P_/QN to u_buffer.fetch_word_q[0]$_SDFFE_PP0P_/SI
  mutants all    90 % (at least 85), 27 of 30 caught
  placed_cells 75635, cell_area_um2 11259, utilisation_pct 65.7, power_mw 90.43

The project's own checks in the same run::

  PASS scan_shift: 16 chains, 12030 flops, each pattern arrived with the traced length and polarity (1091 cycles at 10 ns)
  PASS fourstate: smp_ready, res_valid, ahb_hreadyout, ahb_hresp and irq known in all 653 core_clk and 188 fab_clk checks
  PASS slvt_share: 9111 of 75635 logic cells are SLVT, 12.05% against at most 28%
  PASS clock_report: final.odb: insertion 355.6 ps (at most 380), skew 47.8 ps (at most 60)
  PASS path_report: every group has setup and hold paths and none has negative slack
  PASS views_lef: pins, supply pins and obstructions as planned in vber.lef
  PASS views_timing: ss: 508 port slacks and both clocks' latency agree with the flat block
  own-checks: 7 passed, 0 failed

The clock report and the path report read the sign-off run's own SS and FF extraction. The path
report's excerpt is ``reports/path_report_r20.txt``. The drop and every figure on a path through
an SRAM rest on the SRAMs' typical-only views and estimated power, and are estimates. The deck
judged a fifth of the die; a run of its four V1 spacing rules over the whole die of the same layout
(t7) found no V1.S.3 marker.

Release 1.0
-----------

With nothing open, ``signoff run signoff/vber.toml --release`` then ran on the same build and
commit 8eec1bd, whose only change is the renewed ``signoff.csv``. It compared the 18 recorded
figures and passed::

  PASS  record       18 of 18 items passed
  SIGNOFF PASS vber: 30 passed; not applicable: frozen, antenna, levels, faults

At the release the mutants check counts the design's own twelve bench runs alone, not the extra
run with preloaded counts, and so lists survivor 23 with the five others: 26 of 30 (86.7%) against
the bar of 85%. The whole run caught it (27 of 30).
