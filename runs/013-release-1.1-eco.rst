Release 1.1: clock-tree ECO for the clk_core phases
===================================================

Release 1.0 (run ``012``) left one target open. With the routed delays of the
slow corner, ``make switchover-clock-path`` saw a 3.795 ns low phase at the
B_CLK pin of ``sb_pong_even``, under the 3.8 ns that the specification allows
any clk_core phase. This run finds the cause over every sink of the tree,
mends it with a scripted ECO on the routed database of release 1.0, and signs
off the result as release 1.1.

Cause
-----

The new ``make sink-phase`` report times every sink of clk_core in ranging
mode (12,329 register and SRAM clock pins and the clock inputs of the ten lane
clock gates, 12,341 pins in all) at the slow, typical and fast corners. For
each pin it takes the late arrival of the rising and the falling edge after
the port edge that causes them, so the high phase is 3.846 ns plus the fall's
lag and the low phase 3.846 ns minus it. On the release 1.0 layout it failed:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - release 1.0, shortest phase
     - slow
     - typical
     - fast
   * - flow extraction
     - 3.786 ns, 136 sinks under 3.8
     - 3.798 ns, 29 under
     - 3.816 ns
   * - sign-off extraction
     - 3.784 ns, 187 under
     - 3.795 ns, 71 under
     - 3.815 ns
   * - ``sb_pong_even`` B_CLK, low phase
     - 3.792 / 3.788 ns
     - 3.803 / 3.800 ns
     - 3.819 / 3.818 ns

Both flag ``sb_pong_even`` B_CLK. The simulation, with an SDF written from the
sign-off extraction, gave 3.795 ns there, so the static figure is 3 to 7 ps
more pessimistic depending on the extraction. The simulation watches 62 of the
sinks; the static report found 136 to 187 below the limit at the slow corner.
The two falling-edge enable flops of the glitch-free mux, which are clocked
ahead of the mux, showed a 3.742 ns low phase as well.

Read stage by stage, the B_CLK path at the slow corner (flow extraction)
shows where the falling edge falls behind:

::

    stage                        cell            fall lag after it
    glitch-free mux output       nand2_2         -0.007 ns
    root inverter                inv_2           -0.026 ns   drives 72 fF, 30 fF of it wire
    second root inverter         inv_16          +0.034 ns
    seven buffers                buf_8, buf_16   +0.047 ns   2 ps each
    leaf to B_CLK                buf_16          +0.054 ns   400 um of wire, 55 fF

The root inverter is an inv_2 that drives the inv_16 behind it over 150 um of
wire. Its output rises 33 ps slower than it falls, and the inv_16 turns that
into a falling edge that lags at every sink. Buffers of size 8 and 16 add a
few ps each. Across the whole tree the leaf buffer decides the rest: a buf_4
brings the fall forward by about 27 ps at the slow corner, whatever its load,
and so cancels the root. 687 of the tree's leaf buffers are buf_4 and their
sinks lay between -27 and +34 ps of lag. The 78 leaf buffers of other sizes
(buf_1, buf_2, buf_8 and buf_16, among them the leaves of the SRAM clock pins
and of their capture flops) add a few ps instead, so their sinks kept the whole root and buffer lag, up to
+60 ps. The lane clock gates (sg13g2_slgcp_1) bring the fall 32 ps forward,
which the inverter trees behind them carry into the lane flops. The enable
flops of the mux hang on a chain of 13 small buffers, three of them buf_4,
which brought the fall 107 ps ahead of the rise before the inverter that
makes their falling edge.

The long last wire to B_CLK adds only 7 ps. With a buf_4 at that leaf the pin
keeps a 3.832 ns low phase.

ECO
---

``make final`` builds the release 1.0 layout as 6_final of the flow's base
variant, checks that its DEF has the checksum of the signed-off one (md5
d55b7e0d), and runs ``eco/clock_phase.tcl`` on it, writing the eco variant's
6_1_fill, from which the flow's own final report and GDS steps continue. The
script finds its cells by walking the tree from the mux output:

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - cells
     - count
     - change
   * - clk_core leaf buffers that are not buf_4
     - 78
     - to buf_4 (55 from buf_1 or buf_2, 23 from buf_8 or buf_16)
   * - root inverter below the mux
     - 1
     - inv_2 to inv_4
   * - buf_4 on the clock path of the mux enable flops
     - 3
     - to buf_2

The size 4 root inverter takes 9 ps of lag off every sink and centres the
window, which the leaf change alone left 9 ps late (3.801 ns at the lane clock
gates' inputs with the sign-off extraction). An inv_16 to inv_8 in the second
stage was tried first; it took 13 ps off and left the lane flops' high phase at
3.8005 ns with the flow extraction. A larger root inverter loads the mux NAND and the data side's duty
error at the mux output, which grew from 17.6 to 23.0 ps with the inv_4, would
pass its 30 ps budget (an inv_8 gave 35 ps in run ``012``).

The script removes the fillers, swaps the masters, locks every other cell and
legalizes, so that only resized cells can move, destroys the wires of the 128
nets on the resized cells' pins, routes them again incrementally, checks
antennas (none) and puts the fillers back. 18 leaf buffers that grew had no
free site beside them and moved by at most 11.4 um. The detailed route ended
with no violation. The ECO takes about a minute.

The frozen check holds the result to the release 1.0 DEF:

::

    PASS  frozen       7 of 7 items passed, 127 s
            note: placement: frozen.except allows 18 changes

    cells_added 0, cells_removed 0, cells_resized 82, cells_moved 18, nets_rerouted 145

Ports, pins, pin order, outline, logic and placement are kept, with the 18
moved buffers named under ``except``. The check counts 145 rerouted nets, the
128 of the script and the neighbours whose wires the router moved.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (run ``012``)
     - release 1.1
   * - shortest phase, every sink, slow / typical / fast (sign-off extraction)
     - **3.784** / **3.795** / 3.815 ns
     - 3.809 / 3.818 / 3.829 ns
   * - shortest phase, every sink, slow / typical / fast (flow extraction)
     - **3.786** / **3.798** / 3.816 ns
     - 3.804 / 3.816 / 3.831 ns
   * - sinks under 3.8 ns, slow (sign-off extraction)
     - 187 of 12,341
     - 0
   * - mux enable flops, shortest phase, slow
     - 3.742 ns
     - 3.821 ns
   * - ``switchover-clock-path``, 62 leaves, slow
     - **3.795 ns** (low, ``sb_pong_even`` B_CLK), 1 under
     - 3.813 ns (high, a lane flop), 0 under
   * - ``switchover-clock-path``, 62 leaves, fast
     - 3.817 ns
     - 3.830 ns (low, a lane clock gate), 0 under
   * - ``switchover-clock-path``, mux output, slow / fast
     - 3.837 / 3.843 ns
     - 3.837 / 3.843 ns
   * - clk_core insertion, ranging / data (``make clock-report``)
     - 2.330 / 2.305 ns
     - 2.282 / 2.258 ns
   * - clk_core skew
     - 0.464 ns
     - 0.495 ns
   * - worst clock slew at a register (typical)
     - 67 ps
     - 107 ps (limit 150)
   * - duty-cycle error to the mux output, clk_core_rng / clk_core_dat, slow
     - 6.7 / 17.6 ps
     - 1.3 / 23.0 ps
   * - SRAM read slack (``make sram-paths``)
     - +0.326 ns or more
     - +0.321 ns or more
   * - setup, ranging slow / typical / fast
     - +0.343 / +2.234 / +2.692 ns
     - +0.338 / +2.227 / +2.689 ns
   * - hold, ranging slow / typical / fast
     - +0.252 / +0.186 / +0.102 ns
     - +0.252 / +0.187 / +0.102 ns
   * - setup, data slow / typical / fast
     - +2.965 / +5.637 / +6.187 ns
     - +2.966 / +5.637 / +6.187 ns
   * - hold, data slow / typical / fast
     - +0.252 / +0.186 / +0.102 ns
     - +0.252 / +0.187 / +0.102 ns
   * - setup, shift slow / typical / fast
     - +16.231 / +17.195 / +17.750 ns
     - +16.230 / +17.195 / +17.750 ns
   * - hold, shift slow / typical / fast
     - +0.252 / +0.141 / **+0.085** ns
     - +0.333 / +0.187 / +0.100 ns

The slack rows are the sign-off's (``slack``, every mode and corner); the
1.0 column is from its release run. Insertion fell by 48 ps at the latest
sink and by 78 ps at the earliest, most of it from the faster root inverter,
so skew rose by 31 ps to 0.495 ns, within its 0.6 ns. The worst clock slew at
a register rose to 107 ps, at a lane flop, within its 150 ps. The cause of the
slew change was not looked into.

Own scripts on the 1.1 layout
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - command
     - result
     - verdict
   * - ``make sink-phase``
     - 12,341 sinks, shortest high 3.804 ns and low 3.815 ns at the slow
       corner, 3.816 / 3.822 ns typical, 3.833 / 3.831 ns fast (flow
       extraction); failed on release 1.0 (above)
     - pass
   * - ``make switchover-clock-path``
     - 1,000 changes a corner, SDF from the sign-off extraction; no phase
       under 3.8 ns at the mux output or the 62 leaves
     - pass
   * - ``make switchover``
     - zero delay: 200 mode changes, 7 core resets, 322,250 samples, 1,056
       records and 256 payload words equal to the model, shortest phase
       3.846 ns
     - pass
   * - ``make clock-report``
     - clk_core 1.787 to 2.282 ns (ranging), 1.763 to 2.258 ns (data), skew
       0.495 ns; clk_adc 0.974 to 0.994 ns
     - pass
   * - ``make duty-report``
     - 1.3, 6.1, 1.1 ps (clk_core_rng) and 23.0, 13.4, 8.1 ps
       (clk_core_dat) at the slow, typical and fast corners
     - pass
   * - ``make sram-paths``
     - +0.321 ns (sb_ping_odd) to +13.7 ns (payload)
     - pass
   * - ``make mode-constants``
     - every SCE at 0 in ranging and data and at 1 in shift; the core clock
       select at 0 in shift
     - pass
   * - ``make scan-shift``
     - 8 chains of 1,695 and 1,696 flops shifted bit for bit while
       ``mode_data`` toggled; clk_core rose 1,952 times in 1,952 shift cycles
     - pass
   * - ``make xcheck``
     - no unknown control output after each reset
     - pass
   * - ``make equivalence``
     - the routed netlist equals the RTL (exit 0)
     - pass

Sign-off
--------

``make signoff`` ran on a fresh clone of commit 324abb3 with an empty build
folder. It rebuilt synthesis, the release 1.0 layout (whose DEF matched the
checksum, so the ECO started), the ECO, the fill and the views, and then ran
the sign-off. The final DEF came out byte for byte equal to the one of the
working tree (md5 0e8b98df), and ``strmcmp`` finds the two filled GDS equal,
so the own reports above describe the layout signed off. The whole run took
49.5 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  bench        20 of 20 items passed, 45 s
    PASS  slack        81 of 81 items passed, 450 s
    PASS  frozen       7 of 7 items passed, 822 s
            note: placement: frozen.except allows 18 changes
    PASS  clocks       27 of 27 items passed, 949 s
    PASS  ir           2 of 2 items passed, 1804 s
    PASS  mutants      2 of 2 items passed, 1851 s
    PASS  lvs          12 of 12 items passed, 1972 s
    PASS  gatesim      24 of 24 items passed, 1981 s
    PASS  drc          3 of 3 items passed, 1982 s
    figures: ... cell_area_um2=1.8633e+06 ... power_mw=119.41 period_ns=7.692 setup_slack_ns=0.33816 hold_slack_ns=0.10009 ...
    SIGNOFF PASS cssrx: 31 passed; not applicable: levels, faults, record

The other 20 checks passed as well. The run wrote ``runs/signoff.csv``.

``make signoff`` ran once more on a fresh clone of commit d0381dc, which
holds the bench checks of run ``014``, the release record and the documents.
It rebuilt the same DEF (md5 0e8b98df) and a filled GDS that ``strmcmp`` finds
equal, and printed ``SIGNOFF PASS cssrx: 31 passed`` in 37 minutes, with
``frozen`` 7 of 7, ``bench`` 20 of 20 in 33 s and ``mutants`` catching 29 of 30
and 18 of 20 (the extra bench counts outside a release). It wrote the same
``runs/signoff.csv``.

Release
-------

After the bench checks of run ``014`` were merged, the same build was judged
at commit c4314ec with ``signoff run signoff/cssrx.toml --release`` (22
minutes), which compares the main figures with ``runs/signoff.csv`` as
written by the run above::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  bench        20 of 20 items passed, 32 s
    PASS  slack        81 of 81 items passed, 255 s
    PASS  mutants      2 of 2 items passed, 358 s
    PASS  frozen       7 of 7 items passed, 460 s
    PASS  ir           2 of 2 items passed, 913 s
    PASS  gatesim      24 of 24 items passed, 924 s
    PASS  lvs          12 of 12 items passed, 1204 s
    PASS  drc          3 of 3 items passed, 1264 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cssrx: 32 passed; not applicable: levels, faults

At a release the extra bench of run ``014`` does not count, so mutant 25
survives there again (28 of 30 and 18 of 20 caught, survivors 12, 25, 91 and
101). The static drop is 0.054% on ``VDD`` and 0.097% on ``VSS`` (0.123% in
run ``012``), with its worst ``VSS`` point at a clock buffer that the ECO did
not resize, ``clkbuf_9_1_0__000789_``. The cause of the lower ``VSS`` figure
was not looked into. The workload's power is 119.4 mW (119.5 mW).

Whole DRC
---------

``signoff run signoff/cssrx_fulldrc.toml --only drc`` ran the kit's main deck
with its extra rules and its density rules (862 rules) on the release 1.1 GDS,
in the build of the fresh clone of d0381dc, and passed in 58 minutes with four
threads::

    PASS  drc          3 of 3 items passed, 3491 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, ...
    SIGNOFF PARTIAL cssrx_fulldrc (not signed off): 1 passed; not run: ...

Every report of the decks holds no marker. The same run with two threads on
the build of the clone of 324abb3, whose filled GDS ``strmcmp`` finds equal,
took the extra rules as one deck and passed in 119 minutes (7162 s). A first
run on an earlier GDS of the ECO was stopped when the ECO changed, and one
beside a whole sign-off was stopped when the machine ran short of memory.

Hand-off files
--------------

The GDS, the netlists and the SPEF stay build products of ``make handoff``.
Their checksums in the signed-off build are below. Every file but the GDS came
out byte for byte equal in the working tree; the GDS carries the time it was
written, and ``strmcmp`` finds the two equal in content.

::

    9d4d84021a673412525ac1e4a9b3300b  cssrx.gds
    934175533ea7f7947a5afe639068e5df  cssrx.v
    b023e2148c6db20ed8b949fa48aa3be1  cssrx_pg.v
    4159e69ac118e4f58937697c2634deb4  cssrx_slow.spef
    842675978549b4c0e43900ef29b879a3  cssrx_typ.spef
    053c7c61a63630193735d5ee32dc0cbe  cssrx_fast.spef

Not checked
-----------

* The whole netlist with routed delays was not simulated. The mode changes
  with delays ran on the clock path alone, as in run ``012``.
* The typical corner of the release 1.0 figures with the sign-off extraction
  used the slow corner's SPEF, since that run kept no typical one.
* The clock-path simulation reports setup misses at the first flop of the
  mux's two synchronizers (30 at the slow corner, 9 at the fast), where
  ``mode_data`` arrives asynchronously. Run ``009`` saw the same.
