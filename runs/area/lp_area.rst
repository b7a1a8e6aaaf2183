Area by use of the release 1.4 low-power layout
===============================================

The low-power layout of release 1.4 keeps the 1.1 footprint, a die of 287.658 x 144.990 um.
``scripts/area_use.tcl`` (``make area-use``) splits that die by use: the SRAMs, the placement
blockages, the rows of each guide region and of the rest of the core, the cells in them by unit, the
M8 and M9 straps and the wire use of each region. The database is ``build/lp/flow/final.odb`` from
a build of commit bb16f86 (``make lp-views``). OpenROAD cannot read the router's databases, so the
script reads the DEF that each stage writes beside its database (``final.def``, not older than
``final.odb``). The same script ran on ``build/lp/flow/route.odb`` and ``build/lp/flow/place.odb``::

  make area-use
  make area-use AREA_DB=build/lp/flow/route.odb
  make area-use AREA_DB=build/lp/flow/place.odb
  make area-use-bad

Where the area goes
-------------------

Of the 41,707.53 um2 die, the SRAMs take 15,449.28 um2 (37.04%) and the placement blockages
5,879.16 um2 (14.10%), of which the five 12 um pin channels between facing sample SRAMs take
5,040.00 um2 (12.08%) and the west strip 839.16 um2 (2.01%). The rows hold 17,920.69 um2 (42.97%)
at 60.3% overall. The four lanes run at 75.0% to 81.0% and would need 119% to 129% of their rows at
63%, the density at which the floorplan sized their regions, so the lanes set the die's size. The
east end has 4,270.65 um2 of rows at 24.3%, 2,626 um2 more than its cells need at 63%, and the edge
room runs at 15.9%. The root band runs at 55.2%, and 493.20 um2 of its 1,873.52 um2 has no rows,
because the rows stop 2.1 um above the sample SRAM row. The area that could shrink is the empty part
of the east end, the pin channels and the west strip where the SRAMs' pin access allows narrower
ones, and the row gap of the root band.

Final layout
------------

::

  Die
  item                     width um  height um     area um2    % die
  die                       287.658    144.990     41707.53   100.00
  core                      285.498    142.830     40777.68    97.77
  margin ring                 1.080      1.080       929.85     2.23

  SRAMs
  macro                   count     area um2    % die     halo um2
  fakeram7_256x32             4      1404.48     3.37         0.00
  fakeram_256x128            10     14044.80    33.67         0.00
  total                      14     15449.28    37.04         0.00
  no SRAM has a halo

  Placement blockages
  kind                    count     hard um2     soft um2    % die  size um
  pin channels                5      5040.00         0.00    12.08  12.00x84.00 (5)
  west strip                  1       839.16         0.00     2.01  9.99x84.00 (1)
  other                       0         0.00         0.00     0.00  
  total                       6                              14.10
  areas outside the core and under SRAMs are left out; 22910 routing obstructions are not placement blockages

  Rows by region (rows: sites free of macros and blockages; fixed: SRAMs and blockages; cells: without taps, end caps and fill)
  region         area um2  fixed um2   no rows   rows um2   % die  cells um2  density taps um2  fill um2
  lane_0          3376.30     351.12    111.07    2914.11    6.99    2185.43    75.0%     9.97    718.71
  lane_1          3376.25     351.12    198.11    2827.02    6.78    2201.26    77.9%    14.96    610.80
  lane_2          3376.30     351.12    198.16    2827.02    6.78    2290.36    81.0%    14.95    521.71
  lane_3          3376.25     351.12    198.11    2827.02    6.78    2186.49    77.3%    15.34    625.19
  root            1873.52       0.00    493.20    1380.32    3.31     762.62    55.2%     3.01    614.69
  core_reset        24.00       0.00      6.32      17.68    0.04       1.06     6.0%     0.64     15.98
  edge room       1251.98     252.00    143.12     856.87    2.05     136.16    15.9%     9.17    711.54
  east end        4445.50       0.00    174.84    4270.65   10.24    1036.42    24.3%    24.57   3209.66
  total          21100.10    1656.48   1522.93   17920.69   42.97   10799.80    60.3%    92.61   7028.27

  Cell area by unit and region (um2)
  unit               lane_0     lane_1     lane_2     lane_3       root core_reset  edge room   east end      total
  g_lane[0]         2009.18       0.00       0.00       0.00       0.00       0.00       0.00       0.00    2009.18
  g_lane[1]            0.00    2009.28       0.00       0.00       0.00       0.00       0.00       0.00    2009.28
  g_lane[2]            0.00       0.00    2007.24       0.00       0.00       0.00       0.00       0.00    2007.24
  g_lane[3]            0.00       0.00       0.00    2009.58       0.00       0.00       0.00       0.00    2009.58
  u_buffer             0.00       0.00       0.00       0.00     362.28       0.00       0.00       0.00     362.28
  u_broadcast          4.39       4.37       4.37       4.37      17.61       0.00       0.00       0.00      35.12
  u_control            0.00       0.00       0.00       0.00     216.56       0.00       0.00       0.00     216.56
  u_extrap             0.00       0.00       0.00       0.04       0.09       0.00       0.00     401.39     401.52
  u_regs               0.00       0.00       0.00       0.00       0.00       0.00       0.00     201.01     201.01
  u_core_regs          0.00       2.60       1.21       2.25       1.47       0.00       5.21     172.25     184.98
  u_core_reset         0.07       0.38       0.00       0.00       0.00       0.85       0.36       0.00       1.66
  u_fab_reset          0.00       0.00       0.00       0.00       0.00       0.00       0.00       1.57       1.57
  u_ahb                0.00       0.00       0.00       0.00       0.00       0.00       0.00       9.19       9.19
  u_hist_access        0.00       2.38       0.70       2.42       0.00       0.00       2.51      26.14      34.15
  u_result             0.00       0.00       0.00       0.00       0.00       0.00      42.21      41.10      83.31
  clock tree          35.39      35.63      35.11      30.21      27.59       0.15       5.48      41.52     211.07
  repair/hold        127.69     140.19     234.99     128.95     131.93       0.07      46.85      78.19     888.86
  port buffers         0.00       0.00       0.00       0.22       0.00       0.00      17.44       1.46      19.11
  scan                 8.22       5.61       5.86       7.28       1.60       0.00      11.34      12.84      52.77
  other                0.48       0.82       0.87       1.18       3.48       0.00       4.77      49.75      61.35
  total             2185.43    2201.26    2290.36    2186.49     762.62       1.06     136.16    1036.42   10799.80

  Core partition
  part                       area um2    % die   % core
  SRAMs                      15449.28    37.04    37.89
  SRAM halos                     0.00     0.00     0.00
  placement blockages         5879.16    14.10    14.42
  rows in guide regions      12793.17    30.67    31.37
  rows outside regions        5127.52    12.29    12.57
  core without rows           1528.55     3.66     3.75
  sum                        40777.68    97.77   100.00
  PASS core partition: parts add to 40777.68 um2 against a core of 40777.68 um2 (0.000%); cells by region add to 10799.80 um2 of 10799.80 um2 (0.000%), limit 0.5%

  Power straps on M8 and M9 (special wires; they take no placement area)
  layer                  straps  width um   on core um2   % core    whole um2    % die
  M8                         96     2.000      27208.83    66.72     27838.08    66.75
  M9                         96     2.000      27208.83    66.72     27838.08    66.75
  M8 or M9 (footprint)                         27208.83    66.72     27838.08    66.75

The M8 straps lie under the M9 straps, so both layers cover the same 66.75% of the die.

Placement, routing and the ECO round
------------------------------------

From placement to the routed layout the cells grow by 409.33 um2: the clock tree adds 210.78 um2
and the repair and hold buffers grow from 301.35 to 863.81 um2, while the units' own cells lose
area (lane 0's from 2,086.59 to 2,009.18 um2). The ECO round adds 25.37 um2, nearly
all of it buffers. Lane 2 holds the most buffers (234.99 um2 in the final layout, against 127.69 to
140.19 um2 in the other lanes) and is the densest lane.

========================= ============ ============ ============
Figure                    place        route        final
========================= ============ ============ ============
cells (um2)               10,365.10    10,774.43    10,799.80
density of all rows       57.8%        60.1%        60.3%
lane_0                    73.3%        74.8%        75.0%
lane_1                    75.7%        77.8%        77.9%
lane_2                    76.3%        80.9%        81.0%
lane_3                    75.8%        77.2%        77.3%
root                      50.2%        55.2%        55.2%
east end                  23.2%        24.1%        24.3%
fill and decap (um2)      0.00         7,053.64     7,028.27
========================= ============ ============ ============

Wire use
--------

The routed wires give the use of each layer in each region, as wire length over tracks times
length, with the tracks over SRAM obstructions left out. The placed database has no routes, and its
report says ``congestion: not routed``. The route stage gives the same figures as the final layout
within 0.2 points::

  Congestion from the routed wires of 78487 nets: wire length on each layer in the area / (tracks x length), %
  capacity leaves out the tracks over SRAM obstructions; power rails and straps are not taken off it
  area         box um                                      M2      M3      M4      M5      M6      M7
  lane_0       (4.080 93.104) (74.705 140.910)           16.5    24.0    24.6    12.8    11.6     4.6
  lane_1       (74.705 93.104) (145.329 140.910)         20.0    25.4    34.4    14.7    23.3     7.1
  lane_2       (145.329 93.104) (215.954 140.910)        20.6    26.0    34.1    16.3    21.8     9.2
  lane_3       (215.954 93.104) (286.578 140.910)        17.2    25.9    28.6    19.4    12.8    13.4
  root         (4.080 85.104) (238.270 93.104)           36.9    16.2    55.3    12.5    42.9     7.1
  core_reset   (1.080 85.104) (4.080 93.104)              0.8    19.3    14.3    32.4     7.1    32.8
  sample row   (1.080 1.104) (238.270 85.104)             0.0     7.3     8.8    14.8    21.2     7.9
  east end     (238.270 1.080) (286.578 93.104)           6.2     9.1     9.0     5.7     3.6     2.1
  core         (1.080 1.080) (286.578 143.910)           13.4    16.8    23.3    13.7    18.9     7.3

The root band, where the write bus and the read half buses run, uses the most (55.3% of M4, 42.9%
of M6). The router's own global route in the route stage log, whose capacity holds back a quarter of
M2 and M3, 15% of M4 and 5% of M5 to M7, gives these usages of the whole die:

========================= ====== ====== ====== ====== ====== ====== ======
Global route              M2     M3     M4     M5     M6     M7     total
========================= ====== ====== ====== ====== ====== ====== ======
usage                     18.16% 22.03% 25.54% 13.90% 26.15% 13.74% 19.45%
========================= ====== ====== ====== ====== ====== ====== ======

After its rip-up passes, 26 gcell edges exceeded the adjusted capacity by one track each, all with
free tracks, and 24 after the incremental route of the repairs. The tightest area, (207.5, 96.9) to
(209.8, 99.2) um at 104% of what detailed routing can fill, lies at the south-west corner of lane 2's
histogram SRAM, in the densest lane.

What holds each region
----------------------

=========== ========== ========== ======== ============= ========= ===========================================
Region      Rows um2   Cells um2  Density  Rows at 63%   Of rows   Fixed objects in or beside it
=========== ========== ========== ======== ============= ========= ===========================================
lane_0      2,914.11   2,185.43   75.0%    3,469         119%      its histogram SRAM inside
lane_1      2,827.02   2,201.26   77.9%    3,494         124%      its histogram SRAM, lane 0's to the west
lane_2      2,827.02   2,290.36   81.0%    3,635         129%      its histogram SRAM, lane 1's to the west
lane_3      2,827.02   2,186.49   77.3%    3,471         123%      its histogram SRAM, lane 2's to the west
root        1,380.32   762.62     55.2%    1,211         88%       10 sample SRAMs, 5 pin channels, west strip to the south
core_reset  17.68      1.06       6.0%     2             10%       west strip to the south
edge room   856.87     136.16     15.9%    216           25%       west strip inside, 4 histogram SRAMs to the south
east end    4,270.65   1,036.42   24.3%    1,645         39%       the last sample SRAM to the west
=========== ========== ========== ======== ============= ========= ===========================================

Checks
------

The report fails when the database has no rows or no core, and when its parts (SRAMs, halos,
blockages, the rows of each region and zone, and the core without rows, which is found on its own as
the core less the union of the rows and fixed objects) do not add up to the core area within 0.5%,
or the cells by region to the cells' area. ``make area-use-bad`` cuts the floorplan DEF of the same
layout with ``tests/cases/area_use/cut_def.py``: without rows it fails with ``FAIL area_use: no rows``,
and with lane_0 widened 10 um into lane_1 it fails with the parts at 0.958% over the core. A DEF
takes its core from its rows, so the case of a core missing while rows remain was not run. The guide
branch of the wire use ran once on an OpenROAD database with three guides made by hand, and gave the
expected shares.
