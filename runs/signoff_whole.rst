Whole sign-off run (r19)
========================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 3fe307f. It deleted the flow's results,
rebuilt every stage from synthesis to GDS and the views, ran the sign-off command in both modes at
every corner, and then the project's own checks. The layout is r18 again, stage for stage, plus the
ECO round's check that each reset port has a buffer (the round's slew repair had already put one
on core_rst_n). The run took 35.6 minutes. Its verdict line::

  SIGNOFF FAIL vber (not signed off): 26 passed; failed: ir, drc; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

The two failures are the layout's known misses, and signoff/pending now lists them, so a run of
the same layout reads SIGNOFF OPEN. The pending list was not yet committed when this run started.
The failing items were::

  fail drop/VDD: 10.826 % (at most 3), 75.8 mV at clkbuf_leaf_211_core_clk (240.732, 91.53)
  fail drop/VSS: 16.762 % (at most 3), 117 mV at rebuffer668 (147.528, 141.48)
  fail rule/V1.S.3: 8 of 'Min. corner-to-corner spacing between two V1 instances' at (149.71, 130.39) ...

The deck ran on 87 of the die's 435 windows, so more V1.S.3 markers may stand elsewhere. The cause
of both misses, and a grid trial that halved the drop peaks but raised the markers to 182, are in
``pdn_ir.rst``. The earlier whole run on the same day was stopped: it had picked up an uncommitted
grid trial from the working tree, and a second one on a placement change that moved the layout.

The project's own checks failed in this run on three limits that an edit of their make include had
dropped (``SLVT_LIMIT_PCT is not set``). With the limits restored, ``make own-checks`` on the same
layout gave::

  PASS scan_shift: 16 chains, 12030 flops, each pattern arrived with the traced length and polarity
  PASS fourstate: smp_ready, res_valid, ahb_hreadyout, ahb_hresp and irq known in all 653 core_clk
       and 188 fab_clk checks, through power-on, core-alone and fabric-alone resets with res_ready low
  PASS slvt_share: 8055 of 72343 logic cells are SLVT, 11.13% against at most 28%
  PASS clock_report: final.odb: insertion 316.8 ps (at most 380), skew 50.6 ps (at most 60)
  PASS path_report: every group has paths and none has negative slack

=========================  =================  =================================
Figure                     Result             Source
=========================  =================  =================================
setup slack, worst         +14.4 ps           sign-off slack, 39 of 39 items
hold slack, worst          +13.8 ps           sign-off slack
core_clk skew              50.6 ps            own clock report (SS, router SPEF)
core_clk insertion         316.8 ps           own clock report
power, workload at TT      88.0 mW            sign-off power (SRAMs estimated)
static drop VDD / VSS      10.8% / 16.8%      sign-off ir
DRC                        8 markers          sign-off drc (87 of 435 windows)
synthesized cells          59,728             sign-off size
cell area                  11,081 um2         sign-off placement
core area                  40,778 um2         sign-off placement
wire length                688 mm             sign-off routing
gate simulation            24 of 24           sign-off gatesim (both netlists)
=========================  =================  =================================

Every timing figure on a path through an SRAM rests on its typical-only view and is an estimate,
as are the power and the drop, which take the SRAMs' power from the specification's estimates.
The worst stall path has +91.2 ps (``u_result.stall_q`` to ``u_control.seen_q[2]``) and the worst
broadcast path +431.0 ps. The lane input registers stand beside the broadcast root, so the path
across the die runs from them into the lanes, and it is reported among the other paths, whose
worst is +9.6 ps in a detector. The excerpts are ``reports/signoff_r19.txt`` and
``reports/path_report_r19.txt``. The figures were recorded in ``signoff.csv``.
