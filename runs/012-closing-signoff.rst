Closing sign-off at the locked outline
======================================

This run signs off the block at the locked outline: the RTL with the fixes of
cases R2-4 and R2-5 of the second review, the floorplan of run ``007``, the
clock mux sizing of run ``008`` with two further fixes described below, and
the fill of run ``011``. ``make signoff`` ran on a fresh clone of commit
120559a with an empty build folder, so synthesis, the layout and the fill were
all rebuilt from committed files. The DEF came out byte for byte equal to the
one built in the working tree (md5 d55b7e0d), so the own reports below, made
in either tree, describe the same layout.

::

    PASS  slack        81 of 81 items passed, 305 s
    PASS  ir           2 of 2 items passed, 1429 s
    PASS  mutants      2 of 2 items passed, 1464 s
    PASS  lvs          12 of 12 items passed, 1518 s
    PASS  gatesim      24 of 24 items passed, 1571 s
    PASS  drc          3 of 3 items passed, 1613 s
    PASS  rtl          7 of 7 items passed, 1706 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cssrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The RTL of R2-4 added 1,558 cells, 256 flags and their read mux among them,
on the floorplan of run ``007``. Global routing after repair ended 161 tracks
over the reserved capacity on 113 gcell edges (run ``007`` had 10 on 9), none
of them short of physical tracks, and detailed routing finished with no
violation::

    [INFO GRT-9038] Overflow: 161 tracks on 113 gcell edges, 0 edges short of tracks.

Clock mux fixes
---------------

The first layout at the new outline passed the duty-cycle report by 1 ps
(29.0 ps on clk_core_rng at the slow corner). The tree builder had hung the
glitch-free mux NAND behind two inv_1 of the small tree that clocks the mux's
own enable flops. Putting the NAND input back on the test mux output first made
it worse (66 ps), because the test mux stood 300 um away at the centre of its
loads and drove the long wire with a nand2_2. The core test muxes now stand
beside the glitch-free mux. That left 35.4 ps on clk_core_dat, from an inv_8
(21 fF) that the tree builder chose as the clk_core root under the mux output.
The root is now held to an inverter of size 2 or a buffer of size 8, and the
report gives at most 17.6 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``006`` (flow 53ecf93)
     - ``012`` (commit 120559a)
   * - die
     - 2790.24 x 2154.60 um, 6.012 mm2
     - 2684.16 x 2063.88 um, 5.540 mm2, 1.3005:1
   * - utilization (cells without fill and SRAMs over the core)
     - 57.1%
     - 62.28% (``make utilization``)
   * - standard cells without fill
     - 1.847 mm2
     - 1.863 mm2, 120,645 cells
   * - logic cells after synthesis
     - 99,373
     - 100,931 (the payload flag arrays of R2-4)
   * - worst setup, ranging, slow
     - +0.333 ns
     - +0.343 ns
   * - worst hold, shift, fast
     - +0.032 ns
     - +0.085 ns
   * - clk_core insertion, ranging / data, skew
     - 2.63 / 2.71 ns, 0.44 ns
     - 2.33 / 2.31 ns, 0.46 ns
   * - clk_adc insertion, skew
     - 1.20 ns, 0.02 ns
     - 0.99 ns, 0.02 ns
   * - duty-cycle error to the mux output
     - 31.7 ps (clk_core_dat, slow)
     - 17.6 ps (clk_core_dat, slow), 8.9 ps (clk_core_rng, typical)
   * - SRAM read slack
     - +0.333 ns or more
     - +0.326 ns or more
   * - static drop, VDD / VSS
     - 0.109% / 0.044%
     - 0.054% / 0.123%
   * - power on the workload (typical)
     - 124.4 mW
     - 119.5 mW
   * - mutants caught
     - 27 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - line and branch coverage
     - 98.9%, not recorded
     - 99.0%, 98.4%
   * - kit density rules
     - not run (13 fail unfilled)
     - pass (``cssrx_fulldrc``, below)

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 64

   * - mode
     - check
     - slack
     - path
   * - ranging
     - setup, slow
     - +0.343 ns
     - ``sb_ping_odd.u_macro/B_DOUT[22]`` to ``sb_ping_odd.b_q[22]``, the
       SRAM read into its capture register
   * - ranging
     - hold, fast
     - +0.102 ns
     - ``hsel`` to ``u_hclk_side.u_regs.error_first``
   * - data
     - setup, slow
     - +4.965 ns
     - ``hready`` to ``u_hclk_side.u_regs.rec_rptr[6]``
   * - data
     - hold, fast
     - +0.102 ns
     - ``hsel`` to ``u_hclk_side.u_regs.error_first``
   * - shift
     - setup, slow
     - +16.615 ns
     - ``scan_lockup_2/Q`` to ``u_bank.res_re[18]/SCD``
   * - shift
     - hold, fast
     - +0.085 ns
     - ``u_hclk_side.u_bridge.shadow_sfd_wait[0]`` to
       ``u_hclk_side.u_bridge.sfd_wait[0]``

Release
-------

After the fill fix, ``make final`` in the same clone redid the fill step only,
and ``signoff run signoff/cssrx.toml --release`` judged that build at commit
206278a::

    PASS  drc          3 of 3 items passed, 1525 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cssrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release leaves out the extra DRC rules at this size and checks no
density; the Whole DRC section below covers both.

Own scripts on the same layout
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - command
     - result
     - verdict
   * - ``make utilization``
     - 1,863,411 um2 of cells, 1,522,968 um2 of SRAM, 5,437,757 um2 of core,
       62.28%
     - pass
   * - ``make clock-report``
     - clk_core 1.865 to 2.330 ns (ranging), 1.841 to 2.305 ns (data), skew
       0.464 ns; clk_adc 0.974 to 0.994 ns; SRAM clock pins 0.25 to 0.44 ns
       ahead of the flops around them
     - pass
   * - ``make duty-report``
     - 6.7, 8.9, 3.5 ps (clk_core_rng) and 17.6, 10.5, 5.7 ps
       (clk_core_dat) at the slow, typical and fast corners
     - pass
   * - ``make sram-paths``
     - +0.326 ns (sb_ping_odd) to +13.7 ns (payload)
     - pass
   * - ``make mode-constants``
     - every SCE at 0 in ranging and data and at 1 in shift; the core clock
       select at 0 in shift. It failed on the layout of run ``006`` (select
       unknown in shift, before R2-5) and on a ranging SDC without the
       ``scan_en`` case analysis (13,295 of 13,295 SCE pins not at 0)
     - pass
   * - ``make scan-shift``
     - 8 chains of 1,695 and 1,696 flops shifted bit for bit while
       ``mode_data`` toggled 34 times; clk_core rose 1,952 times in 1,952 shift
       cycles
     - pass
   * - ``make xcheck``
     - no unknown control output after each reset
     - pass
   * - ``make switchover``
     - zero delay: 200 mode changes, 7 core resets, 322,250 samples, 1,056
       records and 256 payload words equal to the model, no phase under 3.8 ns
     - pass
   * - ``make switchover-clock-path``
     - routed delays, 1,000 changes a corner; see below
     - slow: one leaf under
   * - ``make equivalence``
     - the routed netlist equals the RTL (exit 0)
     - pass
   * - ``make handoff``
     - every view written and read back
     - pass

Switchover with routed delays
-----------------------------

``make switchover-clock-path`` took its SDF from this run's parasitics and ran
1,000 mode changes at random phase at each corner on the clock path of the
routed netlist (the test muxes, the glitch-free mux with its select logic, the
2,300 cells of the clk_core tree and 62 leaves, 19 of them SRAM clock pins).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - slow, max delays
     - fast, min delays
   * - shortest high / low phase at the mux output
     - 3.837 / 3.855 ns
     - 3.843 / 3.849 ns
   * - shortest high phase at a leaf
     - 3.821 ns
     - 3.836 ns
   * - shortest low phase at a leaf
     - **3.795 ns** (``sb_pong_even`` B_CLK)
     - 3.817 ns
   * - leaves with a phase under 3.8 ns
     - **1 of 62**
     - 0
   * - rate checks, unknown clk_core
     - 1,001 passed, 0
     - 1,001 passed, 0

Against run ``009`` (13 leaves under 3.8 ns, 3.757 ns at the shortest) the
clock mux fixes gained 38 ps at the worst leaf. The remaining shortfall is the
tree's own: it shortens the low phase at ``sb_pong_even`` B_CLK by 51 ps at
the slow corner. The SRAM's minimum clock pulse width holds (the pulse-width
items of ``slack`` pass). The miss stays in ``signoff/pending``.

Mutants
-------

The mutation draw of this run is that of run ``010`` with two numbers moved
by the RTL of R2-4 (11 is now 12, 24 is now 25). Mutant 17, the payload read
pointer's Gray bit 0 stuck at 0 that needed about 6 ms of stream, is caught by
the new bench run ``payload_fill``. Of the survivors, 12 is proved equivalent
(run ``010``), and 25 and 91 are left without a proof of the whole block.
Mutant 101 of the control draw (``rtl/capture.v`` line 260, a flush no
longer holds ``skip_len_q``) is new among the survivors, since the sign-off's
own proof of it was undecided in this run. Its patch
(``tests/cases/mutants/101.patch``) was proved equivalent on the capture
unit in 19 s by ``make mutant-equivalence MUTANTS=101``. The failing case of
that check, ``irq_enable_read.patch``, was brought to the register map of R2-4
and is still found not equivalent, in 3 s. The verdict lines are in
``tools/logs/012-closing-signoff.txt``.

Whole DRC
---------

``signoff run signoff/cssrx_fulldrc.toml --only drc`` runs the kit's main deck
with its extra rules and its density rules. On the first filled GDS of this
layout (commit 120559a) it ran 862 rules in 64 minutes and found nothing but
351 pairs of fill tiles closer than 0.42 um::

    fail rule/M1Fil.b: 1 of 'Min. Metal1:filler space = 0.42'
    fail rule/M2Fil.b: 138 of 'Min. Metal2:filler space = 0.42'
    fail rule/M3Fil.b: 186 of 'Min. Metal3:filler space = 0.42'
    fail rule/M4Fil.b: 21 of 'Min. Metal4:filler space = 0.42'
    fail rule/M5Fil.b: 5 of 'Min. Metal5:filler space = 0.42'

Each tile size keeps its spacing to the tiles of the larger sizes, but
separate islands of the allowed region can lie closer than that, and tiles on
facing edges of two islands broke the rule. The fill now drops every tile that
faces another closer than the layer's tile spacing (commit 206278a): 2, 226,
315 and 38 tiles on Metal1 to Metal4, and 14,936 on Metal5, whose tiles are
kept 1.5 um apart. Metal5 fell from 42.08% to 40.37%. On the refilled GDS the density rules
pass again (0 markers; Activ 37.07%, Metal1 to Metal5 39.38 to 49.29%,
TopMetal1 41.88%, TopMetal2 35.88%). The whole run on the refilled GDS
(commit 206278a) passes, in 55 minutes::

    PASS  drc          3 of 3 items passed, 3288 s
    SIGNOFF PARTIAL cssrx_fulldrc (not signed off): 1 passed; not run: ...

What was not run
----------------

The whole routed netlist with delays was not simulated for the full 7 ms
(run ``009`` estimates over four hours a corner). The kit's antenna deck was not
run beyond the sign-off's ``antenna`` check.
