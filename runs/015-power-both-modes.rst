Power of release 1.1 in both rate modes, and the drop at the chip's feed points
===============================================================================

Release 1.1 was known to take 119.4 mW over the whole ranging ``workload``
run, one figure that also counts reset, setup, a tail of four symbols and the
record service. This run measures both rate modes over the frame itself, says
where the power goes, and feeds the static drop check the way the chip's grid
will. Nothing in the RTL or the layout changed: ``make`` rebuilt the release
1.1 layout from committed files and its final DEF has the checksum of run
``013`` (md5 0e8b98df). Every power figure is the sign-off's ``power`` check
at the typical corner (1.20 V, 25 C) with the sign-off's own extraction.

The frame window
----------------

The ``workload`` and ``data_mode`` runs now print three times, taken at the
``clk_adc`` edge where the design accepts the sample: the first sample of the
frame's stream, the first sample of the start-of-frame symbol (the sample
where the case's record flagged SFD starts) and the last sample. The sign-off
reads them as ``from_ns`` and ``to_ns``. The ``data_mode`` run fails if its
peak sweep starts inside the frame.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 18 18

   * - run
     - ``stream_start_ns``
     - ``sfd_start_ns``
     - ``stream_end_ns``
     - whole stream (ns)
     - SFD to end (ns)
   * - ``workload`` (frame_rng)
     - 55,634.593
     - 121,170.037
     - 225,395.457
     - 169,760.864
     - 104,225.420
   * - ``data_mode`` (frame_data)
     - 66,318.533
     - 119,381.033
     - 224,568.533
     - 158,250.000
     - 105,187.500

The SFD symbol starts at sample 4194 of frame_rng and 1698 of frame_data. The
part from there to the end of the stream is the one both modes share; before
it, frame_rng has 5 acquisition symbols a round and frame_data 3. The design
keeps working for a few symbols after the last sample, so that tail is outside
both windows.

The watch of the extra bench was changed in the same step. It no longer counts
the clock gates. Each of the ten lane groups must have one gate at
``u_bank.g_group[N].u_cg.u_cell`` that is seen idle at least once, and every
gate, in a lane group or not, is held to the rule that no gated edge follows
a cycle with its enable and ``scan_en`` low. Four scratch copies of
``mf_bank.v`` showed the check at work:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - scratch copy
     - outcome
   * - one added gate on ``done_buf``, ``done_slot`` and ``done_pass``, test
       enable tied high
     - all 12 runs fail: "gated clock rose after a cycle with its enable and
       scan_en low" at ``u_bank.u_done_cg``; sign-off coverage FAIL
   * - the same gate with its test enable on ``scan_en``
     - all 12 runs pass (10 lane group gates and 1 other, 216 edges, none
       after an idle cycle); sign-off coverage PASS
   * - lane groups 0 and 1 on one gate
     - every run fails: "lane group 1 has no clock gate of its own"
   * - lane group 3's gate removed
     - every run fails: "lane group 3 has no clock gate of its own"

Mutant 25 is still caught (by the ``ahb`` run of the extra bench), the
mutants check catches 29 of 30 and 18 of 20 with the same survivors 12, 91
and 101, coverage is 99.0% of lines and 98.4% of branches, gatesim passes
24 of 24, and the bench took 24 s.

Power of both modes
-------------------

``make power-runs`` runs the power check alone for each mode over the whole
stream (the committed configurations, ``signoff/cssrx.toml`` and
``signoff/cssrx_data.toml``), over the shared part and over the whole bench
run. The SRAM column adds the access estimate described below.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 18 18

   * - window
     - length (ns)
     - power (mW)
     - energy (nJ)
     - with SRAM estimate (mW)
     - with SRAM estimate (nJ)
   * - ranging, whole stream
     - 169,760.9
     - 150.58
     - 25,562.1
     - 157.37
     - 26,714.3
   * - ranging, SFD to end
     - 104,225.4
     - 158.11
     - 16,478.8
     - 164.47
     - 17,142.0
   * - ranging, whole run
     - 250,634.2
     - 119.41
     - 29,928.8
     - 124.47
     - 31,195.6
   * - data, whole stream
     - 158,250.0
     - 84.27
     - 13,335.2
     - 87.90
     - 13,909.9
   * - data, SFD to end
     - 105,187.5
     - 88.95
     - 9,356.4
     - 92.35
     - 9,714.3
   * - data, whole run
     - 1,378,694
     - 68.83
     - 94,889
     - 72.74
     - 100,286

The ranging whole-run figure is the 119.4 mW of release 1.1. Over the frame
the block takes 26% more than over the whole run, since the run's other
80.9 us average 54.0 mW. The data whole run is five times longer because of
its peak sweep after the frame, so it compares with nothing.

SRAM access power
-----------------

The power check prices a macro's clock edge from the Liberty ``when``
conditions and takes each enable's duty as independent. In every wrapper but
the reference table MEN is the same net as REN (read port) or WEN (write
port), so an access at duty d is charged d squared of its energy. For
``sb_ping_odd`` over the ranging stream: port A writes at d = 0.147 (42.32 pJ
a write), port B reads at d = 0.234 (36.01 pJ a read), both at 130 MHz. The
check's price of these two states is 0.374 mW, its figure for the whole macro
0.455 mW; f x d x E gives 1.901 mW for the accesses, so the macro takes about
1.98 mW. ``make power-report`` rebuilds every macro's internal power from the
Liberty and the duties as the check does (all eleven agree to four digits) and
gives the estimate beside it::

    SRAM          macro                            internal mW  rebuilt mW  check mW  (a) mW  (b) mW  estimate mW
    ref_table     RM_IHPSG13_1P_256x48_c2_bm_bist       3.7398      3.7398     3.748   3.729   3.729        3.748
    sb_ping_even  RM_IHPSG13_2P_512x32_c2_bm_bist       0.4654      0.4654     0.467   0.386   1.927        2.008
    sb_ping_odd   RM_IHPSG13_2P_512x32_c2_bm_bist       0.4537      0.4537     0.455   0.374   1.901        1.982
    sb_pong_even  RM_IHPSG13_2P_512x32_c2_bm_bist       0.4463      0.4463     0.448   0.367   1.872        1.953
    sb_pong_odd   RM_IHPSG13_2P_512x32_c2_bm_bist       0.4350      0.4350     0.437   0.356   1.847        1.927
    total                                                                      5.605   5.225  12.013       12.392
    It adds +6.788 mW and takes the block from 150.577 mW to 157.365 mW, 26714.3 nJ over the window.

The reference table is priced right, because its MEN is a net of its own and
REN is high in 99% of cycles. The sign-off's power figure therefore prices
SRAM access low by 6.8 mW over the ranging stream (4.5%) and 3.6 mW in data
mode.

By clock domain and the data-mode claim
---------------------------------------

``make power-report`` counts registers and clock gates in the domain of the
clock at their clock pin, cells on clock nets in the domain they carry, other
logic in the domain of the registers that launch its inputs, and each SRAM in
the domain of its port that the check charges more (all eleven in
``clk_core``; the record and payload buffers are read on ``hclk``). The two
core clock inputs are one domain, ``clk_core``. 1,426 cells have launchers in
more than one domain; they hold 0.04 mW.

.. list-table::
   :header-rows: 1
   :widths: 20 13 13 13 13 13 15

   * - domain
     - ranging stream (mW)
     - data stream (mW)
     - ratio
     - ranging SFD to end (mW)
     - data SFD to end (mW)
     - ratio
   * - ``clk_core`` (core)
     - 142.93
     - 77.69
     - 0.544
     - 150.46
     - 82.37
     - 0.547
   * - ``clk_adc`` (front end)
     - 2.099
     - 1.055
     - 0.503
     - 2.099
     - 1.055
     - 0.502
   * - ``hclk`` (fabric)
     - 3.20
     - 3.18
     - 0.992
     - 3.20
     - 3.18
     - 0.992
   * - ``clk_tx`` (bus)
     - 2.31
     - 2.31
     - 1.000
     - 2.31
     - 2.31
     - 1.000
   * - block
     - 150.58
     - 84.27
     - 0.560
     - 158.11
     - 88.95
     - 0.563

The energy ratios over the stream are 0.507 for the core and 0.468 for the
front end, since the data frame's stream is 7% shorter. With the SRAM
estimate the core ratio is 0.543.

Verdict: the specification's claim, that data mode takes at most half of the
ranging power in the front end and in the core, **is not met** in either
window. Both misses are listed in ``signoff/pending``.

* Core, 0.544 and 0.547. Of the 6.2 mW above half over the stream, 4.6 mW are
  in the matched-filter bank. Its lanes are clocked in 91.0% of data-mode
  cycles against 83.6% in ranging, because the result chain takes 40 cycles
  to drain (one result a lane) in both modes while a pass takes 80 taps in
  ranging and 40 in data mode. The lane group gate keeps every lane register
  clocked during the drain, so in data mode the drain covers the whole next
  pass and the lane clocks run 9% more of the time. The rest is in the
  ``clk_core`` part of the fabric bridge (0.8 mW; its snapshot and shadow
  registers hold at both rates) and the clock tree (0.7 mW).
* Front end, 0.503 and 0.502. Its clock tree and registers halve (0.401 of
  0.802 mW, 0.559 of 1.116 mW). Of the 5.5 uW above half, 3.5 uW are its
  combinational logic, because the data frame's ADC bits toggle 11.9 times a
  sample against 11.2 in the ranging frame, and 0.5 uW its leakage, which does
  not scale with the clock. The miss comes from the test frames' data, not
  from a clock.
* The fabric and bus clocks run at the same rate in both modes, so the whole
  block's ratio is 0.560.

Where the power goes
--------------------

The ten largest consumers by unit and kind over the ranging stream, with the
SRAM rows from the estimate (``make power-report``, ``make power-registers``):

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - unit and kind
     - mW
     - what switches, and whether anything uses it
   * - ``u_bank`` registers
     - 51.98
     - The lane registers (48.4 mW) are clocked in 83.6% of cycles, while
       their group gates are on. Passes, where the sample, product and
       accumulator registers do useful work, take 75.8% of cycles. The
       preload chain (960 flops, 6.0 mW) shifts whenever the lanes are
       clocked, but carries the next pass's samples only in the lead, 19.0%
       of cycles. The result chain (2,028 flops, 10.9 mW) shifts whenever the
       lanes are clocked, but carries results only in the drain, 37.8% of
       cycles; its west registers change on 14% and its east ones on 5% of
       their edges. The group registers (``coef_q``, 120 flops, 0.95 mW) are
       clocked every cycle.
   * - ``u_bank`` combinational
     - 33.06
     - The lane multipliers and adders. They switch when the sample chain
       shifts or a tap changes. In the 7.8% of cycles when the lanes are
       clocked outside a pass, the chain still shifts and the accumulators
       still add, and the sums are overwritten at the next pass's first tap.
   * - clock tree (``clk_core``)
     - 25.92
     - 2,344 buffers and inverters to 12,314 sinks. The lane leaves stop with
       their group gates; every other sink is clocked at 130 MHz.
   * - ``u_symbol_stage`` registers
     - 7.08
     - 1,414 flops clocked every cycle. 1,122 of them (5.35 mW) change on
       fewer than 2% of their edges: the stage works once a symbol on the
       bank's results and holds in between (``z_prev``, 128 flops, never
       changes in the window).
   * - ``u_hclk_side`` registers
     - 6.60
     - 1,467 flops (6.28 mW) hold. The payload buffer's ``cut_flags`` and
       ``last_flags`` (512 flops on ``clk_core``, 2.86 mW) never change in
       the window; the configuration shadows and status snapshots change
       once a frame.
   * - ``ref_table`` SRAM
     - 3.75
     - Read enable at duty 0.758, equal to the duty of ``pass_active``:
       every read is taken by a pass. Each read brings one tap of all four
       references and a pass uses two of them.
   * - ``u_acquisition`` registers
     - 3.49
     - 642 flops at 130 MHz; 461 of them (2.48 mW) change on fewer than 2%
       of their edges, among them the preamble accumulators and peak
       registers, which hold once acquisition has ended.
   * - ``u_derotator`` registers
     - 2.33
     - 366 flops at 130 MHz that change on 21.5% of their edges: the
       derotator takes one sample every two core cycles and is clocked in
       both.
   * - ``sb_ping_even`` SRAM
     - 2.01
     - Writes at duty 0.147 from capture, reads at 0.239 into the window
       feed.
   * - ``sb_ping_odd`` SRAM
     - 1.98
     - As ``sb_ping_even``. The four sample buffers together read at a
       summed duty of 0.94 against the lanes' need of one chain sample per
       pass cycle (0.758) and one preload sample per lead cycle (0.190), so
       every read is taken.

The other two sample buffers follow at 1.95 and 1.93 mW, then the capture and
front-end FIFO registers at 1.78 and 1.77 mW. Leakage is 0.026 mW at the
typical corner.

The questions asked of the workload:

* SRAM ports enabled in cycles whose data nobody takes: none found. The
  reference table reads exactly in pass cycles and the sample buffers' reads
  add up to the lanes' two streams.
* Registers clocked while they hold: 3,814 registers in 454 groups change on
  fewer than 2% of their clock edges and take 17.9 mW. 2,841 of them
  (13.3 mW) are enable flops that could sit behind a clock gate; the other
  973 (4.6 mW) hold because their inputs hold. Of the units clocked outside
  their part of the frame, the acquisition registers hold after acquisition
  (2.5 mW), capture's registers change on 6% of their edges, and the lanes
  are clocked in the idle cycles of each slot only while their results
  drain.
* The reference and sample nets into the lanes: the tap registers follow the
  table's output, which holds outside passes, so the tap tree toggles only in
  passes. The sample enters one lane and moves lane to lane, so it has no
  broadcast; its shifting outside passes is the 7.8% above.
* Clock tree and slew: the tree takes 17% of the block. The worst clock slew
  at a sink rose from 100 ps (release 1.0) to 157 ps (1.1) in
  ``make sink-phase`` with the flow's extraction at the slow corner (107 ps at
  typical, the sign-off's 150 ps limit): the ECO turned 23 leaf buffers from
  buf_8 or buf_16 into buf_4, and some of those drive long nets.
  ``clkbuf_leaf_486`` was a buf_16 and now drives 87 fF to eight sinks of
  lane group 0 and the result registers at 157 ps; ``clkbuf_leaf_17`` drives
  ``sb_pong_even/B_CLK`` over 59 fF at 153 ps::

      ten largest clock slews at a sink
        sink                                                  slew ns  driver                                   cell              load fF  sinks
        u_bank.g_group[0].coef_q[6]$_DFF_P_/CLK                0.1573  clkbuf_leaf_486__000789_/X               sg13g2_buf_4         87.3      8
        sb_pong_even.u_macro/B_CLK                             0.1533  clkbuf_leaf_17__000789_/X                sg13g2_buf_4         59.0      1
        u_bank.g_group[1].coef_q[11]$_DFF_P_/CLK               0.1468  clkbuf_leaf_489__000789_/X               sg13g2_buf_4         80.6      8

* Cells larger than their slack needs: outside the clock tree, 97,637
  combinational cells are of size 1 and only 2,383 of size 2 or more, which
  take 2.1 mW together. Downsizing can save 0.5 mW at most.

Recovery plan
-------------

Each saving is an estimate over the ranging stream from the figures above: a
register's power times the share of its clock edges that a gate would remove,
plus about 1.2 uW for each sink that stops (half of the tree's 2.3 uW per
sink clocked at full rate, since the tree above the gate keeps running). A
gate cell costs about 4.5 uW. No fix touches the worst setup paths (SRAM read
into ``sb_ping_odd.b_q``, +0.338 ns), and the SRAM output registers are left
as they are.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - fix
     - saving (mW)
     - cost in timing, phase and area
   * - Result chain of each lane group on a gate of its own, enabled for the
       load and the drain (37.8% of cycles instead of 83.6%)
     - 7.1
     - 10 gates beside the lane group gates, at the same level of the tree,
       so no sink is behind two gates; the leaves behind them are sized like
       the lane leaves. Enable from the bank's control registers, a cycle
       like today's. About 300 um2.
   * - Preload chain of each lane group on a gate of its own, enabled in the
       lead (19.0% of cycles)
     - 5.4
     - As above, 10 gates.
   * - Sample, product and accumulator registers on the lane group gate,
       enabled for a pass and its five-cycle tail only
     - 2.5
     - The group gate's enable changes; no new gate.
   * - Enable flops that hold (2,841 flops, 13.3 mW) behind one gate per
       register bank, in the symbol stage, the fabric bridge and payload
       flags, acquisition, capture and the front end
     - 14.6
     - About 100 gates, about 3,000 um2. Each brings the falling edge of its
       flops about 32 ps forward, so the leaves behind it must add that lag
       (smaller leaf buffers) and ``make sink-phase`` must read at least
       3.81 ns after the clock tree. The enable must settle before the rising
       edge, as the enable flop's select does today.
   * - Derotator pipeline clocked only with a sample (49% of cycles)
     - 1.4
     - 2 to 4 gates in the derotator; phase as above.
   * - Downsizing cells with slack to spare
     - 0.5
     - Setup slack must stay positive; the SRAM read paths are excluded.
   * - total over the ranging stream
     - 31.5
     - of 150.6 mW (157.4 mW with the SRAM estimate), about 21%

Idle stretches, on a line of their own: outside the frame window the ranging
run averages 54.0 mW over 80.9 us (clock network 17.5 mW, registers 33.5 mW,
combinational 3.4 mW, from the whole-run and stream reports). The gates on
holding enable flops would take about 15 mW of it there as well. This saving
is not counted in the total above, which is over the frame alone.

The 973 registers that hold without an enable (4.6 mW) would each need an
enable of their own and are left out. The lanes' own gates would also let the
data-mode ratio of the core fall, since the drain would clock only the result
chain; its new figure must come from the recovery's own run.

Static drop at the chip's feed points
-------------------------------------

The chip's grid is taken as TopMetal2 straps across the block along x, 10 um
wide, alternating ``VDD`` and ``VSS`` 100 um apart, with via arrays only where
a strap crosses a TopMetal1 stripe of its own net. ``flow/feed_points.py``
reads the 35 ``VDD`` and 36 ``VSS`` stripes from the final DEF and writes the
crossings as the sign-off's ``[power]`` sources; ``signoff/cssrx.feeds.toml``
is its output at offset 0 and says so in its first lines. ``make
feed-offsets`` ran the power and drop checks at eight offsets of the first
``VDD`` strap above the die's lower edge, over the ranging stream::

    offset um     VDD %   VDD mV     VSS %   VSS mV  VDD points  VSS points  ir
            0    0.0674    0.809    0.1121    1.340         350         360  pass
           25    0.0555    0.666    0.1116    1.340         385         360  pass
           50    0.0580    0.696    0.1092    1.310         385         360  pass
           75    0.0594    0.713    0.1067    1.280         350         360  pass
          100    0.0607    0.729    0.1033    1.240         350         360  pass
          125    0.0607    0.729    0.1077    1.290         350         396  pass
          150    0.0597    0.716    0.1101    1.320         350         396  pass
          175    0.0621    0.745    0.1113    1.340         350         360  pass
    worst VDD: offset 0 um, 0.0674 %, 0.809 mV at _124631_ (716.53, 67.708)
    worst VSS: offset 0 um, 0.1121 %, 1.340 mV at clkbuf_9_1_0__000789_ (714.96, 396.51)

Offset 0 is the worst for both rails, and the sign-off uses it. Against the
specification's 3% per rail the block takes 0.067% on ``VDD`` and 0.112% on
``VSS``, which the integration notes give as its share. The worst ``VSS``
point is a buf_16 of the clk_core tree beside ``sb_pong_even``: the ``VSS``
stripe nearest to it runs over the SRAM keep-out, where no via stacks reach
the rails, so its rails are fed from the next stripe 65 um away, and at
offset 0 it lies half-way between two ``VSS`` straps. The same sweep at the
whole run's power (``FEED_WINDOW=whole``) gave at most 0.057% and 0.103%,
against 0.054% and 0.097% with every stripe fed along its length, so the
straps add at most 0.08 mV. At the lowest and highest straps the stripe ends
are fed from one side only, over up to 189 um; the worst pin within 100 um of
the lower edge drops 0.57 mV instead of 0.39 mV (whole-run power), still
under the worst pin elsewhere. ``make feed-points-check`` in CI writes the
points again from the built layout and fails if they differ from the
committed ones.

Sign-off of the 1.1 layout again
--------------------------------

The power check's window and the drop check's feed points are new, so the
main figures ``power_mw`` and ``ir_drop_pct`` moved and the release 1.1 layout
was signed off again. ``make signoff`` on a fresh clone of commit 24ad12b
rebuilt synthesis, the release 1.0 layout, the ECO, the fill and the views
(final DEF md5 0e8b98df, as in run ``013``) and printed, in 27 minutes::

    PASS  slack        81 of 81 items passed, 366 s
    PASS  clocks       27 of 27 items passed, 663 s
    PASS  frozen       7 of 7 items passed, 935 s
    PASS  power        8 of 8 items passed, 1013 s
            note: activity is counted from 55634.6 to 225395 ns of the run's 250634
    PASS  mutants      2 of 2 items passed, 1177 s
    PASS  gatesim      24 of 24 items passed, 1237 s
    PASS  ir           2 of 2 items passed, 1370 s
            note: static, with ideal supplies: VDD at the 350 points of power.sources; VSS at the 360 points of power.sources
    PASS  lvs          12 of 12 items passed, 1460 s
    PASS  drc          3 of 3 items passed, 1586 s
    SIGNOFF PASS cssrx: 31 passed; not applicable: levels, faults, record

with ``power_mw`` 150.58, ``ir_drop_pct`` 0.112 (``VDD`` 0.0674%, ``VSS``
0.1121%), setup +0.338 ns, hold +0.100 ns and clock slew 107 ps, and wrote
``runs/signoff.csv`` (``power_mw`` 119.412 to 150.577, and the three window
figures added). The other checks passed as in run ``013``; mutants caught
28 of 30 and 18 of 20 by the design's own bench (29 of 30 with the extra
bench), survivors 12, 91 and 101.

The same build, brought to commit c2db6fa, which adds only the recorded
figures and documents, was judged with ``signoff run signoff/cssrx.toml --release`` (26
minutes) against the new ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  bench        20 of 20 items passed, 38 s
    PASS  slack        81 of 81 items passed, 325 s
    PASS  mutants      2 of 2 items passed, 644 s
    PASS  frozen       7 of 7 items passed, 1000 s
    PASS  power        8 of 8 items passed, 1054 s
    PASS  gatesim      24 of 24 items passed, 1135 s
    PASS  ir           2 of 2 items passed, 1360 s
    PASS  lvs          12 of 12 items passed, 1505 s
    PASS  drc          3 of 3 items passed, 1573 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cssrx: 32 passed; not applicable: levels, faults

At a release the extra bench does not count, so mutant 25 survives there as
before (28 of 30 and 18 of 20; survivors 12, 25, 91 and 101). The data-mode
configuration passed on the same build at the same commit::

    signoff run signoff/cssrx_data.toml --only power --out build/signoff/cssrx_data
    PASS  power        8 of 8 items passed, 809 s
    figures: power_mw=84.266

What was not checked
--------------------

* The recovery plan's savings are estimates from this run's activity; none
  was built.
* The SRAM access estimate rests on the enables being one net, which the
  netlist shows for 20 of 21 ports; for the reference table a write is taken
  to come only with the memory enabled.
* Glitch power is not counted: the activity comes from a zero-delay run.
* The design keeps working for a few symbols after the last sample, which
  neither window holds.
* The chip's grid is an assumption stated in the integration notes; a grid of
  another pitch or width needs its own points.
