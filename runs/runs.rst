Runs
====

Every run below is the full design (NUM_LANES = 4) at placement, timed at
SS in the func mode against ideal clocks with the 22 ps setup uncertainty.
No run has reached the clock tree yet, so hold, global-route overflow and
router DRC are not measured. Figures that rest on the SRAMs' typical-only
view (the read paths out of the sample SRAMs) are estimates.

===== ============================ =========== ========= ========== ====== ======== ===== ================= =========================
Run   Change                       Stage       WNS (ps)  TNS (ps)   Hold   Overflow DRC   Cells (placed)    Area (um2, cells/design)
===== ============================ =========== ========= ========== ====== ======== ===== ================= =========================
r01   first run of the full RTL    global pl.  failed    failed     n/a    n/a      n/a   n/a               9,782 at synthesis
r02   lane groups filled           detail pl.  failed    failed     n/a    n/a      n/a   n/a               12,505 before legalizing
r03   groups kept across the swap  placement   -40.4     -754.4     n/a    n/a      n/a   n/a               n/a
r04   LVT base, no FAx1            placement   -92.4     -838.5     n/a    n/a      n/a   n/a               n/a
r05   new detector RTL             placement   -12.9     -42.6      n/a    n/a      n/a   n/a               n/a
r06   SRAM pairs abut exactly      placement   -35.8     -182.9     n/a    n/a      n/a   n/a               n/a
r07   root band region             floorplan   failed    failed     n/a    n/a      n/a   n/a               n/a
r08   AHB pins over the east end   placement   -212.4    -4,160.7   n/a    n/a      n/a   n/a               n/a
r09   lane borders, U-shaped chains placement  -301.1    -48,061.7  n/a    n/a      n/a   n/a               n/a
r10   regions clear of the edges   placement   +23.3     0.0        n/a    n/a      n/a   63,707            10,236 / 25,778 (63%)
===== ============================ =========== ========= ========== ====== ======== ===== ================= =========================

The records are ``place_groups.rst`` (r01, r02), ``place_flavour.rst``
(r03 to r05), ``place_capture.rst`` (r04, r06, r07) and
``place_lanes.rst`` (r08 to r10).
