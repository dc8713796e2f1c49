Release 1.2: the power recovery on a new layout
===============================================

Run ``015`` measured release 1.1 over the frame and planned a recovery of
about 31 mW over the ranging stream, mostly clock gates on the lane chains and
on registers that hold. This run builds that plan in the RTL, places and
routes the block anew inside the 1.1 outline and pins, and signs it off as
release 1.2. The testbench, the model and ``tests/cases`` are those of
commit 1976a2e, so both releases are judged on the same frames, windows and
expected outputs.

Clock tree that holds the phase
-------------------------------

Release 1.1 reached its clk_core phases by an ECO on the routed 1.0 layout.
A new layout needs a tree that does it by itself, so the flow now drives the
sink clusters with buf_4 and then sizes the tree for the phases in
``flow/clock_balance.tcl``. Each stage moves the falling edge against the
rising one at the slow corner: a buf_4 by about -24 ps, a larger buffer by a
few ps the other way, a clock gate by -30 to -45 ps, and an inverter that
drives a long wire by up to 40 ps either way. The step walks the tree level
by level from the mux outputs, sizes the inverters of the first four levels
and of the first two levels behind each gate by trial, and gives each buffer
the size that brings the lag at its output nearest its target (none, or
20 ps ahead of a clock gate, so that the gate's clock pin and its flops share
the window). It runs after the tree and again on the extracted wires after
routing, where buffers whose slew is over 100 ps are made larger and the
leaves of SRAM pins that arrive more than 0.57 ns before the latest sink are
made smaller.

What was tried on the way is kept here, since each try decided the next:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - tree
     - result after routing, slow corner
   * - stock tree, sizes of release 1.0, RTL of 1976a2e (release 1.1 before
       its ECO)
     - 3.786 ns at the shortest (run ``013``)
   * - buf_4 sink clusters and the first balance step (buffers only),
       RTL of 1976a2e
     - 3.8136 ns, sink slew 84.5 ps, but 38.6 mW of clock network over the
       ranging stream against 28.9 mW in release 1.1
   * - the same on the stock tree
     - 38 to 811 sinks under 3.81 ns in four variants of the step: the
       inverter pairs at the top of the stock tree leave 40 to 65 ps of lag
       that buffers cannot take back
   * - first merged RTL with 60 new gates, buffers only
     - 74 sinks under 3.81 ns, the gates' clock pins at 3.7965 ns and their
       flops at 3.8034 ns
   * - a dlygate4sd1_1 ahead of each gate's clock pin
     - 3.8086 ns, but the gated branches came out 0.7 ns late: clk_core
       skew 1.126 ns and insertion 3.258 ns, over the specification's 0.6
       and 3.0 ns
   * - the delay behind each gate instead
     - a tree of 24 levels and 3.48 ns of latency after the tree
   * - no delays; inverters sized by trial, buffers judged by the present
       size's measured shift and a slew model, gates' drivers aiming at
       20 ps of lag
     - every sink at 3.8004 ns or more; the short branches of four small
       gates were the only ones under 3.81 ns

The small gates that remained under 3.81 ns served 9 to 16 flops each (the
overflow base of the fabric bridge, the acquisition fail counter, capture's
four SRAM address registers and the reference write registers). A gate takes
30 to 45 ps off the high phase of its branch, and a branch of one or two leaf
buffers has no stage that can give it back, while each of these gates saved
under 0.1 mW. They were taken out of the RTL (commits 1581f72 and eba32dc).

Baseline: the 1.1 RTL through the 1.2 flow
------------------------------------------

The RTL of commit 1976a2e was built through the flow of commit fd605e1 (the
1.2 flow before its last two repair steps after routing) in a build of its
own. Its power is the reference for each fix.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1
     - baseline
     - release 1.2
   * - shortest clk_core phase, slow / typical / fast (ns)
     - 3.809 / 3.818 / 3.829
     - 3.8100 / 3.8183 / 3.8290 (3 sinks at 3.80995)
     - 3.8137 / 3.8222 / 3.8329
   * - largest clock slew at a sink, slow (ps)
     - 157
     - 80.2
     - 105.6
   * - clk_core insertion and skew, ranging (ns)
     - 2.28, 0.50
     - 2.666, 0.482
     - 2.292, 0.596
   * - clk_core insertion and skew, data (ns)
     - 2.26, 0.50
     - 2.622, 0.482
     - 2.307, 0.596
   * - clk_adc insertion and skew (ns)
     - 0.99, 0.02
     - 0.877, 0.044
     - 1.105, 0.035
   * - ranging power over the stream (mW)
     - 150.58
     - 160.63
     - 119.36
   * - data power over the stream (mW)
     - 84.27
     - 89.43
     - 70.21

The new tree costs power by itself: the baseline's clk_core tree takes
36.4 mW over the ranging stream, against 25.9 mW in release 1.1, because
the balance step turns most leaf buf_4 cells into buf_8 and the sink
clusters of buf_4 add about 130 tree cells. That is the 10 mW by which the
baseline exceeds release 1.1 with the same RTL.

The RTL fixes
-------------

Each fix is a commit of its own. Every new gate is a ``clk_gate`` fed by the
unit's free clock, so that no sink has two gates on its clock path (P4),
with ``scan_en`` as its test enable and an enable made of registers of the
same clock. No synchroniser, FIFO pointer, clock-mux flop or SRAM output
register went behind a gate.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - fix
     - gates and flops
     - enable
   * - 1. result chain of each lane group (c0d9ee5)
     - 10 gates ``g_group[N].u_cg_result``, 2,028 flops
     - the result load and the 39 shifts of the drain, 37.8% of cycles
   * - 2. preload chain of each lane group (06080dd)
     - 10 gates ``g_group[N].u_cg_preload``, 960 flops
     - the 20 cycles in which the chain carries the lead's samples, 19.0%
   * - 3. sample, product and accumulator registers (7359317)
     - the 10 lane group gates ``g_group[N].u_cg``
     - from the load to the last accumulation, 76% instead of 83.6%
   * - 4. enable flops that hold (symbol stage 0e6efa0 and 8fa7107, fabric
       side 144a067, acquisition 43fff1f, sample FIFO f3e9297, capture
       03b2f96, feeds 9f80703)
     - 10 gates in the symbol stage, 4 on the fabric side, 4 in
       acquisition, 16 in the sample FIFO (one an entry), 2 in capture and
       1 in the window feed, after the small ones came out
     - each bank's own load condition
   * - 5. derotator pipeline (1dd0f50)
     - 4 gates over 337 flops
     - the valid bit ahead of each stage, 49% of cycles; the phase
       accumulator and the valid chain stay on the free clock
   * - 6. downsizing in the flow (478a8a6)
     - ``repair_timing -recover_power`` after the clock tree, without pin
       swaps
     - slack to spare

Synthesis gives 98,455 logic cells, 13,677 registers and 71 clock gates,
against 100,931, 13,652 and 10 in release 1.1, since many enable
multiplexers became gates.

Power
-----

Every figure is the sign-off's ``power`` check at the typical corner over
the bench's stream window, on the final layout of each build (``make
power-runs``, ``make power-report``, ``make power-registers``). The windows
are those of run ``015`` to the picosecond (169,760.864 ns ranging,
158,250.000 ns data), since the bench, the frames and the sample timing are
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ranging, typical corner
     - release 1.1
     - baseline
     - release 1.2
   * - over the stream (mW)
     - 150.58
     - 160.63
     - **119.36**
   * - with the SRAM access estimate (mW)
     - 157.37
     - 167.42
     - 126.15
   * - energy over the stream (nJ)
     - 25,562
     - 27,269
     - 20,263
   * - from the start-of-frame symbol to the end (mW)
     - 158.11
     -
     - 126.04
   * - whole run (mW)
     - 119.41
     -
     - 89.81
   * - outside the window, on a line of its own (mW, over 80.9 us)
     - 54.0
     -
     - 27.8

The ranging target of 125 mW is met, with 5.6 mW to spare, and the sign-off
judges it as a goal on ``power_mw``. With the SRAM access estimate the block
takes 126.2 mW, 1.2 mW over the target. Outside the window the run now takes
27.8 mW instead of 54.0 mW, because the gates on holding registers stop
their clocks during setup and the tail too; that saving is not counted in
the figures over the window.

Savings by fix, over the ranging stream, from the baseline to release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - fix (what was measured)
     - plan (mW)
     - measured (mW)
     - note
   * - 1. result chain (``result_q`` register groups)
     - 7.1
     - 4.72
     - the registers alone; their share of the tree is in the tree row
   * - 2. preload chain (``preload_q``)
     - 5.4
     - 3.87
     - as above
   * - 3. sample, product and accumulator registers
     - 2.5
     - 2.01
     - as above
   * - 4. holding registers (units symbol stage, fabric side,
       acquisition, capture, sample FIFO, feeds, and the hclk and clk_adc
       trees)
     - 14.6
     - 16.2
     - symbol stage 6.53, fabric side 4.43, acquisition 2.82, capture
       0.83, sample FIFO 0.75, hclk and clk_adc trees 0.77
   * - 5. derotator (unit)
     - 1.4
     - 0.63
     - under half, see below
   * - 6. downsizing (combinational logic of the block)
     - 0.5
     - 0.02
     - under half, see below
   * - clk_core tree, shared by fixes 1 to 5
     -
     - 14.03
     - 36.43 to 22.40 mW; the plan counted about 1.2 uW a stopped sink
       in each fix
   * - block
     - 31.5
     - 41.27
     - 160.63 to 119.36 mW

The lane registers now see their clock on 76% of the cycles (sample,
product, accumulator), 37.8% (result chain) and 19.0% (preload chain),
against 83.6% for all of them before, and the registers that change on under
2% of their edges fell from 3,814 (17.9 mW) to 1,842 (6.1 mW). The
derotator's own power fell by less than half of its estimate because its
multipliers and adders still switch with every sample, which the gates do
not touch; the 337 gated flops' clock pins are part of the saving in the tree
row, where it cannot be told apart. The downsizing saved nothing: on the 1976a2e layout the recovery step
resized 2,077 cells, but on the release 1.2 layout it took every step back,
since it judges by the worst slack of the flow's own constraints, where a
path into a synchroniser of the sample FIFO's clear handshake reads -2.6 ns
(the mode constraints time it as a bounded crossing). The step stays in the
flow, and this is an open point.

Data mode and the specification's half
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - data over ranging
     - release 1.1
     - baseline
     - release 1.2
   * - core (``clk_core``), stream
     - 0.544
     - 0.543
     - 0.575
   * - core, from the start-of-frame symbol
     - 0.547
     -
     - 0.579
   * - front end (``clk_adc``), stream
     - 0.503
     - 0.503
     - 0.507
   * - front end, from the start-of-frame symbol
     - 0.502
     -
     - 0.507
   * - block, stream
     - 0.560
     - 0.557
     - 0.588

Data mode takes 70.21 mW over its stream (73.84 mW with the SRAM estimate),
54.72 mW over the whole run. The core's ratio grew, as the gates predicted:
the result drain and the preload lead take 40 and 20 cycles for each pass in
both modes, and data mode runs as many passes a second at half the clock
(75.2% and 37.9% of its cycles, against 37.8% and 19.0% in ranging), so
their power no longer halves, while the lanes' own registers, which did
halve, lost most of their power. The front end's miss grew for the same
reason: its clock power, which halves, is mostly gone, and the combinational
part left follows how often the test frames' ADC bits toggle (11.9 against
11.2 per sample, run ``015``). The frames are not changed, so both stay
misses in ``signoff/pending``.

Timing and the clock trees
--------------------------

``make stage-report``, ``make clock-report``, ``make sink-phase``, ``make
duty-report`` and ``make sram-paths`` on the final layout, with the flow's
extraction:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, slow corner, ranging
     - +0.338 ns
     - +0.378 ns
   * - hold slack, fast corner, ranging and data
     - +0.100 ns (shift)
     - +0.111 ns
   * - hold slack, fast corner, shift
     - +0.100 ns
     - **+0.059 ns**
   * - SRAM read paths, slow corner
     - +0.321 ns
     - +0.379 ns (``sb_ping_even`` and ``sb_ping_odd``)
   * - duty-cycle error to the mux output, slow corner
     - 6.1 ps (ranging), 23.0 ps (data)
     - 6.2 ps, 9.3 ps
   * - utilization (``make utilization``)
     - 62.27%
     - 63.02% (cells 1.904 mm2, SRAMs 1.523 mm2, core 5.438 mm2)

The shift mode's worst hold paths run into the first stages of the sample
FIFO's core-to-ADC synchronisers. In shift mode tck clocks both sides, and
the flow's constraints treat these paths as crossings, so no repair saw them:
they read -0.028 ns at first. A delay cell ahead of each of the seven inputs,
placed by the repair hook after routing, brought them to +0.059 ns, which
passes the sign-off but not the 0.08 ns that this release aimed to keep. A
larger delay cell would close it in one more layout run, which did not fit
this release.

The clk_core skew is 0.596 ns against the specification's 0.6 ns. The SRAM
clock pins are built 0.3 ns ahead of their flops, and the balance step took
``acc_ref0`` and ``acc_ref1`` a further 0.1 ns ahead; the repair hook made
their leaf buffers one size smaller, which moved the skew from 0.609 to
0.596 ns.

Netlist tests
-------------

On the routed netlist of the final DEF (``make equivalence`` writes it and
proves it equal to the RTL, exit 0):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - ``make xcheck``
     - no unknown control output after each reset (7,376 samples an
       output)
   * - ``make switchover``, zero delay
     - 200 mode changes, 7 core resets, 322,250 samples, 1,056 of 1,056
       records and 256 of 256 payload words equal to the model, no clk_core
       phase under 3.8 ns at the mux output and 105 leaves (1,440 s)
   * - ``make switchover-clock-path``, with the sign-off's extraction of
       the release run
     - 1,000 mode changes a corner on the clk_core path of 2,784 cells; no
       phase under 3.8 ns: mux output 3.834 ns (slow) and 3.844 ns (fast),
       105 leaves 3.818 ns and 3.829 ns at the shortest; the only timing
       check misses are at the mux's two synchroniser flops, as in run
       ``009``
   * - ``make scan-shift``
     - eight chains of 1,698 and 1,699 flops shift bit for bit, the gated
       flops among them, with three lockup latches

The layout and its frame
------------------------

.. image:: ../doc/cssrx_placed.png
   :width: 480
   :alt: release 1.2 layout, routed: SRAM columns west and east, lane bands either side of the transmit corridor

The layout keeps the floorplan, SRAM places and pin scripts of release 1.1.
The sign-off's frozen check now holds ``ports``, ``pins``, ``pin_order`` and
``outline`` to ``signoff/cssrx_1.1_frame.def``, which ``flow/frame_def.py``
cut out of the 1.1 final DEF (md5 0e8b98df): its header, die area, 540 rows,
the eleven SRAMs and the 375 pins. This replaces the ECO's ``[frozen]``
table, which held the 1.1 cells to the 1.0 layout and does not apply to a new
layout. The check passed on the 1.1 layout against the frame before it was
used (4 of 4 items), and passes on the 1.2 layout.

``views/cssrx.lef`` of release 1.2 differs from that of 1.1 only in its
ANTENNA lines::

    $ diff <(git show 1976a2e:views/cssrx.lef | grep -v ANTENNA) <(grep -v ANTENNA views/cssrx.lef)
    $

so no supply-pin shape moved. Utilization by ``make utilization`` is 63.02%
(cells 1.904 mm2 without fill, SRAMs 1.523 mm2, core 5.438 mm2) against
62.27% in release 1.1: the hold and repair buffers and the gates outweigh the
enable multiplexers that synthesis no longer needs.

The static drop at the chip's feed points, ``make feed-offsets`` at the 1.2
stream power (119.4 mW), same-net strap crossings only:

::

    offset um     VDD %   VDD mV     VSS %   VSS mV  VDD points  VSS points  ir
            0    0.0613    0.736    0.0808    0.969         350         360  pass
           25    0.0600    0.720    0.0795    0.954         385         360  pass
           50    0.0582    0.698    0.0765    0.918         385         360  pass
           75    0.0563    0.676    0.0769    0.923         350         360  pass
          100    0.0577    0.692    0.0792    0.950         350         360  pass
          125    0.0592    0.711    0.0805    0.966         350         396  pass
          150    0.0607    0.728    0.0819    0.983         350         396  pass
          175    0.0617    0.741    0.0817    0.980         350         360  pass
    worst VDD: offset 175 um, 0.0617 %, 0.741 mV at _114998_ (477.601, 679.98)
    worst VSS: offset 150 um, 0.0819 %, 0.983 mV at clkbuf_leaf_2__000789_ (711.6, 1561.53)

The worst rail is now ``VSS`` at offset 150 um, so ``signoff/cssrx.feeds.toml``
was written again at that offset (``FEED_OFFSET`` in ``flow/feeds.mk``). The
block's share of the chip's 3% is 0.062% on ``VDD`` and 0.082% on ``VSS``
(release 1.1: 0.067% and 0.112% at 150.6 mW).

Sign-off
--------

``make signoff`` on a fresh clone of commit ce2e448 with an empty build
folder rebuilt synthesis, the layout, the fill and the views and printed
``SIGNOFF PASS`` in 51 minutes. Its final DEF has the md5 of the working
tree's (b723cf6f), so the reports above describe the layout signed off::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  bench        20 of 20 items passed, 54 s
    PASS  slack        81 of 81 items passed, 387 s
    PASS  frozen       4 of 4 items passed, 422 s
    PASS  power        8 of 8 items passed, 1260 s
    PASS  mutants      2 of 2 items passed, 1532 s
    PASS  gatesim      24 of 24 items passed, 1586 s
    PASS  drc          3 of 3 items passed, 1674 s
    PASS  lvs          12 of 12 items passed, 1725 s
    PASS  ir           2 of 2 items passed, 1810 s
    PASS  rtl          7 of 7 items passed, 1992 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... cell_area_um2=1.9037e+06 wire_length_um=6.8883e+06 power_mw=119.36 setup_slack_ns=0.409 hold_slack_ns=0.056043 ...
    SIGNOFF PASS cssrx: 31 passed; not applicable: levels, faults, record

The other 18 checks passed too. The power goal of 125 mW is one of the five
goals. The run wrote ``runs/signoff.csv``. Its ``ir`` check fed the straps at
offset 0; the feed points were then moved to the worst offset (150 um) and
the release run below judged them there. The ``rtl`` check notes that 1,530
of its 44,530 compare points rest on 20,000 random cycles instead of a proof.

Mutants (P9)
------------

At a release the design's own bench catches 27 of 30 and 15 of 20 (16 of 20
with the extra bench), against 28 of 30 and 18 of 20 in release 1.1, so both
bars (26 and 14) hold. The sign-off's prover could not model the sample
FIFO's entries, which are now written one entry a process, so no survivor was
tried for equivalence; in release 1.1 one mutant of each draw was proved
equivalent. The survivors:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - mutant
     - change
     - why no bench run sees it
   * - 9
     - capture's ``in_reset_q`` stuck at 1, in the new gating logic
     - both capture gates stay open; the registers behind them keep their
       own load conditions, so only clock activity changes, which no run
       measures. Listed in ``signoff/pending``; the bench is locked.
   * - 15, 26, 93, 105
     - a bit of the reference write's selector held, the reference write
       bridge's request synchroniser and ``done_pass`` left without reset, a
       record pointer's condition held; all in logic of release 1.1
     - new draws, since the RTL's text changed; not looked into in this run
   * - 91, 101
     - as in release 1.1
     - ``runs/014-mutant-tests.rst``

The extra bench, whose watch holds every one of the 71 gates to the rule
that no gated edge follows a cycle with its enable and ``scan_en`` low and
finds each lane group gate at its place, passed in all its runs (``bench``
20 of 20).

Release
-------

``make signoff`` on a fresh clone of commit ce2e448 printed ``SIGNOFF PASS
cssrx: 31 passed`` and recorded ``runs/signoff.csv``. With that record and the
feed points at the worst offset committed (7aeca09), ``signoff run
signoff/cssrx.toml --release`` on the same build printed, in 31 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  bench        20 of 20 items passed, 37 s
    PASS  mutants      2 of 2 items passed, 292 s
    PASS  slack        81 of 81 items passed, 292 s
    PASS  frozen       4 of 4 items passed, 357 s
    PASS  power        8 of 8 items passed, 1141 s
    PASS  ir           2 of 2 items passed, 1543 s
    PASS  gatesim      24 of 24 items passed, 1634 s
    PASS  lvs          12 of 12 items passed, 1741 s
    PASS  drc          3 of 3 items passed, 1748 s
    PASS  rtl          7 of 7 items passed, 1846 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cssrx: 32 passed; not applicable: levels, faults

The other checks of the release run passed as well, the drop among them with
the straps at 150 um. ``signoff run signoff/cssrx_fulldrc.toml --only drc`` ran the kit's
862 rules and the density rules on the release 1.2 GDS of the working tree,
which ``strmcmp`` finds equal to the signed-off one, and passed in 64 minutes
with four threads (``PASS  drc  3 of 3 items passed, 3841 s``).

Open points
-----------

* The data-mode ratios miss the specification's half: 0.575 for the core and
  0.507 for the front end over the stream. The gates made the core's ratio
  worse, since the result drain and the preload lead now cost the same power
  a second in both modes. A per-group stop of the chains (lane i needs only
  40 - i result shifts and i + 1 preload shifts) would save about 2.8 mW in
  both modes and bring the ratio a little down; it is not built.
* The downsizing step changed no cell on this layout (see Power).
* Hold in shift mode keeps +0.056 ns at the fast corner by the sign-off
  (+0.059 ns by the flow), under the 0.08 ns aimed for; the clk_core skew
  keeps 4 ps to its limit.
* With the SRAM access estimate the ranging stream takes 126.2 mW, over the
  125 mW goal that the sign-off's figure meets.
* The property proof of mutant 91 does not run, since its frozen case reads
  the symbol stage without the clock-gate wrapper; CI lists it as a miss from
  ``signoff/pending``.
* No mutant survivor was tried for equivalence, because the sign-off's prover
  cannot model the sample FIFO's entries as now written.
