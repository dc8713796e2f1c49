Release 1.8: the clk_core phase at every sink on the flow's extraction
======================================================================

Release 1.8 is the release 1.7 layout with one more step in the ECO stage
on the routed layout, which mends the clk_core phase at the sinks where the
flow's extraction reads it short. The RTL, the flow up to detailed routing
and the route stage's database (``5_route_base.odb``, md5 bd738349) are
those of release 1.7, and the stage makes every change of 1.7 again before
the new step. This record covers the cause, the new step, the layout's
figures, its checks and sign-off, and what is left open.

Cause
-----

On release 1.7 ``make sink-phase`` found 14 result registers of lane group
0 (``result_q`` of lanes 1 and 3) at a high phase of 3.8099 ns at the slow
corner on the flow's extraction, 0.1 ps under the 3.81 ns that it keeps over
the specification's 3.8 ns, so the report failed (run ``021``). The ECO
stage holds every sink's rise and fall within 35 ps on its own slow basis
(the LEF's via resistance, capacitance 12% up), where those registers read
3.8161 ns. The flow's nominal extraction reads the gap behind the bank's
clock gates up to 6 ps wider.

Within the stage, the same registers read 3.8160 ns on the flow's
extraction, where a session that loads the routed database alone with the
same constraints reads 3.8117 ns, and ``make sink-phase``, which times only
the clock port with a driving cell and the muxes' clock arcs, 3.8099 ns. The clock nets that
the stage changes above them, the leaf nets from which it takes the
preload gates' pads and the SRAM clock nets whose buffers it tries, keep the
zero capacitance that ``set_load`` left on them once the change was judged,
in place of their extracted wires, and there is no command that takes a
net's ``set_load`` back. So the stage reads those nets as lighter than they
are for the rest of its run; a probe that set the same zero load on the
clock gates' input nets of a fresh session read 3.8160 ns as well.

ECO stage
---------

``flow/route_eco.tcl`` (a2e152e) has one new step after the repair on the
routed wires: it extracts the routed layout with the platform's via
resistance and nominal capacitance, reads every clk_core sink's high phase
(the ranging constraints' late derate taken out), and under each clock gate
whose sinks read under 3.820 ns (the 3.81 ns kept, with the stage's 6 ps of
reading over the report above and 4 ps to spare) tries the tree inverters and
buffers below the gate one size down and one up, from the gate down. A
change stays where the gate's shortest phase rises by 1 ps or more, none of
its sinks moves, by what that extraction reads, to within 5 ps of the latest
or earliest sink on the sign-off's basis, their slew stays within 110 ps and
the cell's own output slew within 135 ps or what it was. Setup and hold are
then read again and repaired where the move took them 2 ps under what the
repair left or under its targets. The stage's report now leaves out the
filler cells that it places again, and its first line counts the cells
added, resized and taken out.

On the release 1.7 database the step found the sinks of seven gates under
3.820 ns and resized three inverters (``5_4_route_eco.rpt`` of the build of
a2e152e):

.. code-block:: text

   phase on the flow's extraction: shortest 3.8160 ns at u_bank.g_lane[3].u_lane.result_q[4]$_DFF_P_/CLK, 12425 sinks, clock gates above those under 3.820 ns: 7
   phase: clkbuf_3_0_0__000776_ sg13g2_inv_16 to sg13g2_inv_8, shortest 3.8160 to 3.8224 ns, sinks 2.630 to 2.702 ns on the sign-off's basis, slew 0.049 ns at the sinks, 0.060 to 0.101 ns at the cell
   phase: clkbuf_3_0_0__000796_ sg13g2_inv_16 to sg13g2_inv_8, shortest 3.8194 to 3.8253 ns, sinks 2.700 to 2.782 ns on the sign-off's basis, slew 0.046 ns at the sinks, 0.065 to 0.107 ns at the cell
   phase: clkbuf_2_0_0__000788_ sg13g2_inv_8 to sg13g2_inv_16, shortest 3.8169 to 3.8242 ns, sinks 2.745 to 2.795 ns on the sign-off's basis, slew 0.051 ns at the sinks, 0.071 to 0.054 ns at the cell
   phase: 3 cells resized
   setup and hold after the phase mend: 0.231 ns, 0.126 ns (0.231 ns, 0.130 ns before)

They lie under group 0's result gate, group 9's main gate and group 1's
main gate. Under the other four gates no single size lifted the shortest
phase by 1 ps or kept the sinks within the span; an inv_2 at the first
stage under a gate lifted it most (3.845 to 3.858 ns) but put 0.23 to
0.30 ns of slew on its output. A development build of the step with a
looser rule (sinks within the span on the flow's extraction alone) also
took an inv_16 under group 3's result gate down to an inv_8, which made a
result register of lane 12 the latest sink at 2.865 ns and the skew 0.581
ns on the stage's basis (0.543 ns before); the rule on the sign-off's
basis came from it.

The stage added 3,457 cells, resized 422 and took out the three pads of
release 1.7; the first line of its report now counts those 3,882 cells.
Setup on the stage's basis stays at +0.231 ns; hold at the fast corner in
ranging mode falls from 0.130 to 0.126 ns, which stays over the repair's
0.125 ns target, so no repair ran after the step.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure (slow corner unless named)
     - release 1.8
     - release 1.7 (run ``021``)
   * - utilization, cells without fill and SRAMs over the core
     - 64.74%
     - 64.74%
   * - hold cells (``make hold-report``)
     - 9,215
     - 9,215
   * - clk_core insertion, ranging / data (``make clock-report``, flow's
       extraction)
     - 2.655 / 2.571 ns
     - 2.655 / 2.571 ns
   * - clk_core skew, both modes, flow's extraction
     - 0.485 ns
     - 0.485 ns
   * - the same on the sign-off's slow extraction (``SPEF_DIR``)
     - 2.918 / 2.819 ns, 0.564 ns
     - 2.918 / 2.819 ns, 0.565 ns
   * - clk_adc insertion and skew
     - 1.242 ns, 0.065 ns
     - 1.242 ns, 0.065 ns
   * - shortest clk_core phase at a sink, slow / typical / fast, flow's
       extraction (``make sink-phase``)
     - 3.8155 / 3.8207 / 3.8337 ns, none under 3.81 ns
     - **3.8099** / 3.8171 / 3.8334 ns (14 registers under 3.81 ns)
   * - the same with the sign-off's extraction
     - 3.8145 / 3.8219 / 3.8283 ns
     - 3.8145 / 3.8219 / 3.8283 ns
   * - largest clock slew at a sink, flow's / sign-off's extraction
     - 105.1 / **127.5** ps
     - 105.1 / **127.5** ps
   * - duty-cycle error to the mux output, worst of three corners
     - 4.9 ps (clk_core_rng), 12.1 ps (clk_core_dat)
     - 4.9 ps, 12.1 ps
   * - SRAM read paths (``make sram-paths``)
     - +0.220 ns (``sb_pong_even``)
     - +0.220 ns
   * - ``make flow-constraint-report``
     - PASS, every figure within 1 ps
     - PASS

``make sink-phase`` passes at every corner on the flow's extraction: the
shortest high phase at the slow corner is now 3.8155 ns, at registers of
lane group 0's main gate (``acc_re`` and ``acc_im`` of lanes 0 to 3), and
group 0's result registers, which read 3.8099 ns on release 1.7, no longer
come among the ten shortest. The sinks that the step moved stay inside the
tree's span: insertion and skew on both extractions are those of release
1.7 (the sign-off's skew reads 0.564 against 0.565 ns). The largest clock
slew at a sink is that of release 1.7, 105.1 ps with the flow's extraction
and 127.5 ps with the sign-off's, at the preload gate of group 1.

``make picture PICTURE_DEF=build/cssrx/final/cssrx.def`` drew the layout
again: ``doc/cssrx_placed.png`` equals that of release 1.7 byte for byte,
since three inverters of another size do not show at its scale.

Netlist runs
------------

``make equivalence`` proves the routed netlist equal to the RTL with
``scan_en`` held at 0 (EQUIVALENT). With ``TEST_NETLIST`` set to that
netlist: ``make xcheck`` passed (150.7 us); ``make scan-shift`` shifted eight
chains of 1,707 or 1,708 flops (13,658 scan flops) bit for bit with
``mode_data`` toggled 34 times during shift; ``make switchover`` passed
(200 mode changes, 7 core resets, 322,250 samples, 1,056 of 1,056 records and
256 of 256 payload words equal to the model, no clk_core phase under 3.8 ns
at the mux, 3.846 ns at the shortest), as did its run with the rates changed
in the wrong order, which raised the overrun flag.

``make switchover-clock-path`` with the parasitics of the fresh clone's
sign-off run made 1,000 mode changes on the clk_core path at each corner and
passed both, with the figures of release 1.7. The timing checks of the
simulator fired 16 times at the slow corner and 7 at the fast one, all at
the first stages of the mux's two select synchronizers (``rng_sync_q``,
``dat_sync_q``), which sample ``mode_data`` at random phase by design:

.. code-block:: text

   cssrx_slow (max values), seed 1: 395 s
     FIGURE clk_core high phases 194172, shortest 3.846 ns at 524308.494 ns, longest 7.712 ns
     FIGURE clk_core leaves 106, shortest high 3.811 ns at u_bank.g_lane[35].u_lane.result_q[33]$_DFF_P_/CLK (65662.646 ns), shortest low 3.828 ns at u_bank.g_lane[39].u_lane.result_q[46]$_DFF_P_/CLK (133262.490 ns)
     FIGURE phases under 3.8 ns 0, unknown clk_core 0
   cssrx_slow: PASS
   cssrx_fast (min values), seed 1: 366 s
     FIGURE clk_core high phases 194212, shortest 3.847 ns at 1050104.589 ns, longest 7.695 ns
     FIGURE clk_core leaves 106, shortest high 3.839 ns at u_bank.g_lane[35].u_lane.result_q[33]$_DFF_P_/CLK (524293.536 ns), shortest low 3.827 ns at u_derotator.phase_q[15]$_DFFE_PP0P_/CLK (1050109.201 ns)
     FIGURE phases under 3.8 ns 0, unknown clk_core 0
   cssrx_fast: PASS

The shortest of the 106 observed leaves, a result register of group 8,
reads 3.811 ns at the slow corner as on release 1.7; the run observes
registers of groups 0, 1 and 9 too, none of them under 3.8 ns.

Sign-off
--------

The fresh clone of run ``021`` (made at 16fe5c9, built synthesis through
routing, route stage's database md5 bd738349) was brought to a2e152e, where
``make`` ran the ECO stage and the finishing steps anew and rebuilt the
final DEF byte for byte (md5 efd427e7). It was then brought to 12dda44, which
adds the release views, and ``make signoff`` ran in 68 minutes on a machine
shared with the runs of this record:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 3 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  placement    3 of 3 items passed, 135 s
   PASS  bench        20 of 20 items passed, 164 s
   PASS  structure    7 of 7 items passed, 212 s
   PASS  grid         7 of 7 items passed, 316 s
   PASS  antenna      1 of 1 items passed, 362 s
   PASS  coverage     3 of 3 items passed, 578 s
   PASS  equiv        6 of 6 items passed, 626 s
   PASS  crossings    12 of 12 items passed, 675 s
   PASS  frozen       4 of 4 items passed, 1066 s
   PASS  parasitics   3 of 3 items passed, 1256 s
   PASS  electrical   28 of 28 items passed, 1258 s
   PASS  slack        81 of 81 items passed, 1273 s
   PASS  corners      15 of 15 items passed, 1281 s
   PASS  macros       15 of 15 items passed, 1469 s
   PASS  constrained  26 of 26 items passed, 2373 s
   PASS  clocks       27 of 27 items passed, 2374 s
   PASS  exceptions   3 of 3 items passed, 2376 s
   PASS  sdc          34 of 34 items passed, 2380 s
   PASS  power        8 of 8 items passed, 2584 s
   PASS  routing      6 of 6 items passed, 3110 s
   PASS  gatesim      24 of 24 items passed, 3208 s
   PASS  mutants      2 of 2 items passed, 3486 s
   PASS  ir           2 of 2 items passed, 3533 s
   PASS  lvs          12 of 12 items passed, 3658 s
   PASS  rtl          7 of 7 items passed, 3796 s
   PASS  drc          3 of 3 items passed, 4097 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cssrx: 31 passed; not applicable: levels, faults, record

Its figures equal those of release 1.7: setup +0.2323 ns, on the
``acc_ref0`` read into ``b_q[1]`` in ranging mode at the slow corner; hold
+0.1251 ns in all three modes at the fast corner, from ``meta_start[7]`` of
the symbol stage to ``records`` A_DIN[7]; power 118.14 mW; static drop
0.0565% on ``VDD`` and 0.0679% on ``VSS`` at the 150 um feed offset;
mutants 30 of 30 and 19 of 20, the survivor again mutant 91; lines 99.0% and
branches 98.2%; the bench's runs took 76 s. None of the registers
under the three resized inverters ends a worst path of a mode or corner.
The margins of release 1.4 hold: setup +0.2323 against +0.2296 ns,
shift-mode hold +0.1251 against +0.0964 ns, SRAM reads +0.220 against
+0.216 ns. No ``--release`` run was made on release 1.8.

Power and supply drop
---------------------

``make power-runs`` and ``make power-report`` over the frame's stream:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ranging (mW)
     - data (mW)
     - ratio
   * - block (1.7)
     - 118.14 (118.14)
     - 64.49 (64.49)
     - 0.546
   * - clk_core
     - 112.78
     - 59.64
     - 0.529 (0.529)
   * - clk_adc
     - 0.950
     - 0.483
     - 0.508 (0.508)
   * - block with the SRAM access estimate (1.7)
     - 124.93 (124.93)
     - 68.12 (68.12)
     -

The three inverters leave the power where it was. ``make feed-offsets`` on
the final layout: its first runs beside the sign-off were stopped to keep
memory for it, so the eight offsets ran again by their own targets
(``make feed-run-<offset>``, four streams of two), and
``flow/feed_table.py`` wrote the table as the make target does:

.. code-block:: text

   offset um     VDD %   VDD mV     VSS %   VSS mV  VDD points  VSS points  ir
           0    0.0543    0.652    0.0665    0.798         350         360  pass
          25    0.0540    0.648    0.0693    0.832         385         360  pass
          50    0.0537    0.645    0.0705    0.846         385         360  pass
          75    0.0563    0.675    0.0709    0.851         350         360  pass
         100    0.0568    0.682    0.0708    0.850         350         360  pass
         125    0.0569    0.683    0.0699    0.839         350         396  pass
         150    0.0565    0.678    0.0679    0.815         350         396  pass
         175    0.0549    0.659    0.0683    0.819         350         360  pass
   worst VDD: offset 125 um, 0.0569 %, 0.683 mV at _088404_ (865.898, 1216.71)
   worst VSS: offset 75 um, 0.0709 %, 0.851 mV at _135749_ (718.08, 1682.39)

The table equals that of release 1.7 digit for digit: the largest drops
come at 125 um on ``VDD`` and 75 um on ``VSS``, all far under 3%.

Whole DRC
---------

``signoff run signoff/cssrx_fulldrc.toml --only drc -j 4 --out
build/signoff/fulldrc18`` ran the kit's whole DRC with its extra and density
rules on the 1.8 GDS after the sign-off (a first run beside it was stopped by
a memory guard to keep the sign-off alive) and passed in 134 minutes on a
machine shared with the other runs of this record::

    PASS  drc          3 of 3 items passed, 8060 s

Open
----

* The skew aim of 0.55 ns is missed on the sign-off's extraction (0.564 ns).
* Data mode: 0.529 (core) and 0.508 (front end), above one half.
* One clock gate's slew 127.5 ps with the sign-off's extraction, over the
  110 ps kept.
* SRAM read paths +0.220 ns, under the 0.30 ns aimed at.
* Within the ECO stage the clock nets that it changed keep the zero
  capacitance that ``set_load`` left on them, so its phase step aims 4 ps
  higher than the report's guard and its other steps read those nets
  lighter than they are; a stage that gives those nets their extracted
  wires back would need the nets rebuilt, and would move every step after it.
* The phase step repeats the routed repair's round in a second place of
  ``flow/route_eco.tcl`` (two nine-line blocks of the same shape); folding them into one procedure changes the stage's
  file and so its run and layout, and waits for the next change to the
  layout.
* The ``read_used`` mutant is not settled, mutant 91 survives, and the bench
  is over its 40 s. No ``--release`` run was made.
