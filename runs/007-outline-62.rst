Floorplan at the locked outline
===============================

The frozen netlist (104,084 cells, 11 SRAMs) was laid out on the locked
outline of 2684.16 x 2063.88 um (5.5398 mm2, 1.3005:1), whose derivation is
in ``doc/plan.rst``, Floorplan. Every run used 6 threads. Six floorplans were
judged at placement and at a global route after the clock tree (``make
global-route``), and the last three were routed and finished (``make
final``). The figures below are of the last, run 6.

Lane split
----------

At the new outline the west and east lane bands could no longer keep their
old width. With five lane groups on each side at the old density of 57%, the
east side kept 53 um beside the lanes for the symbol strip, which with the
band below acc_ref1 would have been 75% filled, while the west side had about
0.5 mm2 more free area than the east. The east half of the lane chain is now
stacked upwards from its top lane, and its last group (lanes 20 to 23) stands
west of the corridor above the west half, so the chain crosses the corridor
once at the top and no longer runs from the bottom of the east half to the
top of the west half. Six groups fill the west side at 59% before repair, the
four east groups use the same density, and the strip is 172 um wide.

The first placement stopped in scan stitching: the first chain held only the
flops of the bottom band of the die, all lane flops without a reset, so it had
no flop to end on. The nearest reset flop of the same clock group in a later
chain now trades places with its last flop.

Congestion
----------

The first global route ran 873 tracks over the reserved capacity on 421
gcell edges. Two places held almost all of it: the west end of the records and
payload channel (horizontal, 577 tracks between x 1900 and 2100 um, y 900 and
1100 um), and the 10 um column between the east SRAMs and the die edge
(vertical, 229 tracks). The fabric logic sat in the free band below payload,
and the read data of records and payload, captured at the pins inside the
channel, could reach it only round payload, whose Metal2 and Metal4 are
blocked: through the channel's west end or down the east edge. Payload now
stands on acc_ref2 and the fabric logic sits in the channel itself, which is
half of the east column's free height. The overflow fell to 34 tracks on 30
edges, 32 of them at the west end of the acc_ref2 and acc_ref3 channel, where
acquisition reads and writes both accumulators. The SRAM channels went from
70 to 80 um, which left 17 tracks on 17 edges.

The densest area was then the south-east corner of sb_ping_odd, which the
router put at 110% of its detailed-routing capacity. The nets between the
front-end band and the ping channel pass sb_ping_odd on its east side, and the
west lanes now reached its keep-out. A 20 um gap in the lane bands beside
sb_ping_odd and sb_pong_even brought it to 106%.

That layout routed with three Metal1 shorts between the supply rails and
payload, at y 665.06 to 673.06 um along the whole macro. ref_table and
payload now stand at the same height, and the two rows of ref_table's capture
registers (ROW_173 and ROW_174) were placed before the rows were cut. A row
that holds placed cells is never cut, so these two were left whole and their
rails ran across payload. The rows are now cut before the capture registers
are placed. The router's own messages for each run are kept in
``tools/logs/007-outline-62.txt``.

.. list-table::
   :header-rows: 1
   :widths: 6 44 20 15 15

   * - run
     - change
     - over reserved capacity after repair
     - densest area
     - detailed routing
   * - 1
     - six lane groups west, four east; strip 172 um
     - 873 tracks, 421 edges
     - 130%
     -
   * - 2
     - payload on acc_ref2, fabric logic in the records and payload channel
     - 34 tracks, 30 edges
     - 111%
     -
   * - 3
     - SRAM channels 80 um
     - 17 tracks, 17 edges
     - 110%
     -
   * - 4
     - 20 um routing gap beside sb_ping_odd and sb_pong_even
     - 14 tracks, 14 edges
     - 106%
     - 3 Metal1 shorts
   * - 5
     - rows cut before the capture registers
     - 16 tracks, 14 edges
     - 104%
     - 0 violations
   * - 6
     - TopMetal1 stripes 4.6 um further west
     - 10 tracks, 9 edges
     - 99%
     - 0 violations

Run 5 still ran 16 tracks over the reserved capacity on 14 edges, most of
them in the gcell column at x 1951 um, between the symbol strip and the east
column, where the via stacks of a TopMetal1 stripe left 11 of 19 vertical
tracks beside the corners of acc_ref1 and payload. The stripe beside the west
column stood likewise on the edge of the west lanes, in the routing gap by
sb_ping_odd. The stripes moved 4.6 um west (offset 9.0 um instead of 13.6 um),
which puts one on the keep-out beside each SRAM column, where there are no
rows and so no via stacks.

Excerpt of the congestion report of run 6 after the last repair, binned by
100 um, with one of its gcell edges::

    direction  x (um)  y (um)  tracks over  edges
    horizontal   1900    1700            2      1
    vertical     1900     300            2      1
    vertical     1900     900            2      2
    vertical     1900    1500            2      2
    horizontal   1900     900            1      1
    vertical     1900     600            1      1

    violation type: Horizontal congestion
        comment: capacity:18 usage:20 congestion:2
        bbox = (1980.0000, 1749.6000) - (1987.2000, 1756.8000) on Layer -

    Metal2  33.40%  Metal3  27.20%  Metal4  31.46%  Metal5  20.96%  total 26.66%

Every remaining edge lies within 100 um of the west edge of the east column,
at the mouths of the accumulator channels and the corners of the fabric
channel, and none is short of physical tracks. The densest area, at 99% of
the detailed-routing capacity, is at (1915.2, 1540.8) um beside the corner of
acc_ref1, and no part of the die is above 100%.

Timing
------

From ``make place-report`` on run 6 (ranging, slow corner, ideal clocks)::

    worst slack max 0.167
    tns max 0.000
    clk_core       u_bank.info_window[2]$_DFFE_PP0P_/D                    0.167
    hclk           u_hclk_side.u_bridge.payload_words[7]$_DFFE_PP0P_/D   2.162

The SRAM read paths follow at +0.224 ns, with the capture registers at the
pins. Run 5 had missed at placement by 0.421 ns on two configuration paths of
the bridge (``load_c`` to ``payload_words``), through 1.2 to 1.4 ns slews on
size-1 drivers, which repair after the tree mended. After the tree (``make
stage-report REPORT_STAGE=4_cts``, placement parasitics) run 6 had ranging
setup +0.396 ns, hold +0.101 ns at the fast corner, and shift hold +0.028 ns at
the fast corner; the repair during global routing found no setup violation.
Run 2 had +0.250 ns after the tree, its worst paths the lane multipliers
(``term_re`` of lane 12).

Routed figures
--------------

``signoff run signoff/cssrx.toml --only macros,grid,routing,slack -D
build=build/cssrx -j 6 --out build/signoff/fp_layout`` passed all four
groups on run 6 (grid 7 of 7, macros 15 of 15, routing 6 of 6 with 0
router violations, slack 81 of 81). Worst slack in ns; total negative slack
is 0 everywhere:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - ranging
     - +0.392
     - +2.098
     - +2.604
     - +0.249
     - +0.189
     - +0.109
   * - data
     - +4.435
     - +5.700
     - +6.219
     - +0.249
     - +0.189
     - +0.109
   * - shift
     - +0.788
     - +1.581
     - +2.024
     - +0.324
     - +0.189
     - +0.103

The worst setup path is the read of sb_pong_even into ``b_q[1]``, the worst
hold path ``shadow_freq_step[7]`` to ``freq_step[7]`` in the bridge (shift,
fast corner).

``make utilization`` on ``6_final.odb``::

    standard cells              1825363     118175
    SRAMs                       1522968         11
    fill (left out)             1979846     192147
    core                        5437757
    die 2684.16 x 2063.88 um, 5539784 um2, 1.3005:1
    utilization 61.58% ((cells + SRAMs) / core)

Run 5 had 1,848,137 um2 and 61.99%. The same script gives 1,846,602 um2
and 57.06% on the routed layout of run 006, and fails on a missing database
(``FLW-0970``) and on a file that is no database (``ORD-0054``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 006
     - run 007
   * - die
     - 2790.24 x 2154.60 um, 6.012 mm2
     - 2684.16 x 2063.88 um, 5.540 mm2
   * - utilization
     - 57.06%
     - 61.58%
   * - cells without fill
     - 1.847 mm2
     - 1.825 mm2
   * - wire
     - 7.05 m
     - 6.59 m
   * - setup, ranging slow
     - +0.333 ns
     - +0.392 ns
   * - hold, fast
     - +0.108 ns (ranging), +0.032 ns (shift)
     - +0.109 ns (ranging), +0.103 ns (shift)
   * - router violations
     - 0
     - 0

Own reports on the routed layout: ``make clock-report`` gives clk_core 2.36 ns
of insertion in ranging and 2.23 ns in data mode with 0.42 ns of skew, the
SRAM clock pins 0.25 to 0.38 ns ahead of their neighbours, and clk_adc 0.81
ns and 0.01 ns. ``make sram-paths``: tightest read path +0.369 ns (acc_ref0
and sb_pong_even). ``make duty-report``: 13.0 ps on clk_core_dat at the slow
corner, 5.8 ps on clk_core_rng, shortest clk_core phase 3.840 ns. The
floorplan check passes on the placed design (60.6% utilization, regions 56 to
59% for the lanes, 40% for the strip, scan hops 27.2 um on average) and on
``floorplan_good.def``, and fails on the copy with sb_ping_even turned to
R90. ``doc/cssrx_placed.png`` is drawn from
the routed layout by ``make picture PICTURE_DEF=build/cssrx/final/cssrx.def``.

``make early`` passed its sdc, constrained and exceptions groups on the
placed design, and ``make equivalence`` proved the routed netlist, with its
restitched scan chains, equal to the RTL (exit 0).

Not done
--------

The global route still ends 10 tracks over the reserved capacity on 9 gcell
edges, all along the west edge of the east column; each has free tracks, and
detailed routing closed with no violation. The accumulator channel mouths and
the corners of the fabric channel are where to look next. No whole sign-off
run, DRC, LVS, IR drop or netlist simulation was run on this layout. The
payload flag array is not in the RTL yet, so the 1.5% of cells held for it
has not been placed.
