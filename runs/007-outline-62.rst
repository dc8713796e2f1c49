Floorplan at the locked outline
===============================

The frozen netlist (104,084 cells, 11 SRAMs) was laid out on the locked
outline of 2684.16 x 2063.88 um (5.5398 mm2, 1.3005:1), whose derivation is
in ``doc/plan.rst``, Floorplan. Every run used 6 threads. Five floorplans were
judged at placement and at a global route after the clock tree (``make
global-route``), and the last was routed and finished (``make final``).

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
west lanes now reached its keep-out. A 20 um gap in the lane bands beside sb_ping_odd and
sb_pong_even brought it to 106%.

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

Excerpt of the congestion report of run 5 after the last repair, binned by
100 um, with one of its gcell edges::

    direction  x (um)  y (um)  tracks over  edges
    vertical     1900    1500            9      7
    vertical     1900     600            3      2
    vertical     1900     900            2      2
    horizontal   1900     900            1      1
    vertical      700    1500            1      1

    violation type: Vertical congestion
        comment: capacity:11 usage:13 congestion:2
        bbox = (1951.2000, 1526.4000) - (1958.4000, 1533.6000) on Layer -

    Metal2  33.55%  Metal3  27.84%  Metal4  31.82%  Metal5  20.89%  total 26.88%

The densest area, at 104% of the detailed-routing capacity, is still the
corner of sb_ping_odd at (748.8, 1540.8) um, and no part of the die is above
100%. No gcell edge is short of physical tracks. The remaining 16 tracks lie mostly
in the gcell column at x 1951 um, between the symbol strip and the east
column, where the via stacks of a TopMetal1 stripe leave 11 of 19 vertical
tracks, beside the corners of acc_ref1 and payload.

Timing
------

From ``make place-report`` on run 5 (ranging, slow corner, ideal clocks)::

    worst slack max -0.421
    tns max -0.545
    clk_core       u_hclk_side.u_bridge.payload_words[7]$_DFFE_PP0P_/D  -0.421
    clk_core       u_bank.info_window[12]$_DFFE_PP0P_/RESET_B             1.803

Two configuration paths of the bridge miss at placement, from ``load_c``
through a chain of 1.2 to 1.4 ns slews on size-1 drivers. Repair after the
tree mends them, and the SRAM read paths stay at +0.224 ns with the capture
registers at the pins. After the tree (``make stage-report
REPORT_STAGE=4_cts``, placement parasitics) ranging setup was +0.405 ns and
hold +0.100 ns at the fast corner; the repair during global routing found no
setup violation. Run 2 had +0.250 ns after the tree, its worst paths the
lane multipliers (``term_re`` of lane 12).

Routed figures
--------------

``signoff run signoff/cssrx.toml --only macros,grid,routing,slack -D
build=build/cssrx -j 6 --out build/signoff/fp_layout`` passed all four
groups (grid 7 of 7, macros 15 of 15, routing 6 of 6 with 0 router
violations, slack 81 of 81). Worst slack in ns; total negative slack is 0
everywhere:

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
     - +0.361
     - +2.107
     - +2.610
     - +0.282
     - +0.164
     - +0.102
   * - data
     - +4.748
     - +5.672
     - +6.197
     - +0.282
     - +0.164
     - +0.102
   * - shift
     - +0.657
     - +1.508
     - +1.968
     - +0.283
     - +0.164
     - +0.102

The worst setup path is the read of acc_ref1 into ``b_q[26]``, the worst hold
path ``u_coef_feed.write_ref[1]`` into the byte mask of ref_table.

``make utilization`` on ``6_final.odb``::

    standard cells              1848137     119130
    SRAMs                       1522968         11
    fill (left out)             1957072     189598
    core                        5437757
    die 2684.16 x 2063.88 um, 5539784 um2, 1.3005:1
    utilization 61.99% ((cells + SRAMs) / core)

The same script gives 1,846,602 um2 and 57.06% on the routed layout of run
006, and fails on a missing database (``FLW-0970``) and on a file that is no
database (``ORD-0054``).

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
     - 61.99%
   * - cells without fill
     - 1.847 mm2
     - 1.848 mm2
   * - wire
     - 7.05 m
     - 6.60 m
   * - setup, ranging slow
     - +0.333 ns
     - +0.361 ns
   * - hold, fast
     - +0.108 ns (ranging), +0.032 ns (shift)
     - +0.102 ns
   * - router violations
     - 0
     - 0

Own reports on the routed layout: ``make clock-report`` gives clk_core 2.36 ns
of insertion in ranging and 2.38 ns in data mode with 0.36 ns of skew, the
SRAM clock pins 0.24 to 0.32 ns ahead of their neighbours, and clk_adc 0.95
ns and 0.01 ns. ``make sram-paths``: tightest read path +0.352 ns (acc_ref1).
``make duty-report``: 11.6 ps on clk_core_dat at the slow corner, 4.2 ps on
clk_core_rng, shortest clk_core phase 3.842 ns. The floorplan check passes
on the placed design (regions 55 to 58% for the lanes, 40% for the strip,
scan hops 27.0 um on average) and on ``floorplan_good.def``, and fails on the
copy with sb_ping_even turned to R90. ``doc/cssrx_placed.png`` is drawn from
the routed layout by ``make picture PICTURE_DEF=build/cssrx/final/cssrx.def``.

``make early`` passed its sdc, constrained and exceptions groups on the
placed design, and ``make eqcheck`` proved the routed netlist, with its
restitched scan chains, equal to the RTL (exit 0).

Not done
--------

The global route still ends 16 tracks over the reserved capacity on 14 gcell
edges; each has free tracks, and detailed routing closed with no violation.
The next step there is the TopMetal1 stripe beside the east column. No whole
sign-off run, DRC, LVS, IR drop or netlist simulation was run on this layout. The payload flag array is not in the RTL yet, so the
1.5% of cells held for it has not been placed.
