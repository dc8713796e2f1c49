Release 1.7: the clk_core tree on the sign-off's slow extraction
================================================================

Release 1.7 is the release 1.6 design with the ECO stage on the routed
layout changed: it now judges and mends the clk_core tree on an extraction
that reads as the sign-off's slow one. The RTL and the flow up to detailed
routing are those of 1.5 and 1.6, and the route stage rebuilt their routed
database (``5_route_base.odb``). This record covers the cause, the changed
stage, the layout's figures, its checks and sign-off, and what is left open.

Cause
-----

Release 1.6 met ``make clock-report`` (2.797 ns, 0.581 ns), which reads the
flow's nominal extraction, but the same tree read 3.081 ns of insertion in
ranging mode and 0.675 ns of skew on the sign-off's slow extraction. The
ECO stage of 1.6 judged the tree on the nominal extraction. On the
sign-off's basis:

* 1,205 sinks came after 3.0 ns, all of them registers behind the bank's
  clock gates. Below each gate an inv_2 drove two
  inverters over long wires (0.2 to 0.33 ns of slew, up to 0.30 ns of delay),
  and ahead of three preload gates sat a buf_8 that the tree builder had
  added to delay them on the platform's via resistance.
* The earliest sinks were the SRAM read clocks of ``acc_ref1`` and the
  ``sb_ping`` pair, the write clocks of ``payload`` and ``records``, and the
  AHB side's pointer synchronizers on buf_8 leaves of their own, 0.56 to
  0.68 ns ahead of the latest sink.
* The clock report's timer reads 40 to 50 ps more insertion than the flow's
  router does on the same parasitics: it gives the test mux's first NAND the
  slew of its input (0.162 against 0.073 ns), which the router's timer does
  not. Insertion is therefore judged with a margin in the stage.

An inverter one size larger under a gate took its 456 registers 60 to 75 ps
earlier, but parted their rise and fall by up to 40 ps, which would have
cost the 3.81 ns kept for the phase. A larger inverter between
``clk_core_rng`` and the test mux moves every sink's gap the other way (9 ps
for an inv_8, 26 ps more for an inv_16 at the first fork), and larger
inverters at the last level of a group do the same within that group.

ECO stage
---------

``flow/route_eco.tcl`` still runs on the route stage's database and writes
``5_route.odb``. Its tree steps now read the slow corner of its own
extraction, the LEF's via resistance with capacitance 12% up, which read the
1.6 layout's latest sink within 20 ps of the sign-off's extraction and the
setup slack within 2 ps. In order (``5_4_route_eco.log`` of the build of
dba65c1):

#. Rise and fall: no change may part a sink's rise and fall by more than
   35 ps (or further than before). The phase at a sink is the half period
   less that gap, so 35 ps was meant to keep it over 3.81 ns (it did not
   quite: Layout, below). No change may leave a clock sink over the slew that ``make sink-phase``
   keeps: a pad goes only where the slew at its own input is 135 ps or less,
   and a smaller leaf buffer keeps its sinks at 110 ps.
#. Trunk: the inverters between ``clk_core_rng`` and the test mux and those
   between the glitch-free mux and the first fork are tried one size up and
   two. ``clkbuf_leaf_0_clk_core_rng`` became an inv_8 (latest sink 3.054 to
   2.983 ns, every sink alike); the first fork's inv_8 would have gained
   69 ps but parted rise and fall, and was undone.
#. Late branches: until the latest sink is at 2.80 ns, its branch takes one
   change a round. The pads ahead of the preload gates of groups 1, 9 and 0
   were taken out (their 96 registers each 110 to 133 ps earlier); the inv_2
   under each late gate became an inv_4, with the group's last inverters at
   inv_16 where the size alone parted rise and fall; leaves and sub-branches
   followed. 24 of 37 changes stayed, and the loop ran out of changes with
   the latest sink at 2.812 ns.
#. SRAM clocks: the write clocks of ``payload`` and ``records`` (A_CLK),
   which led by more than 0.50 ns, each got a buf_1 beside their pins; the
   read clocks of ``acc_ref1`` and the ``sb_ping`` pair would have lost their
   0.23 ns of read setup and were left.
#. Early leaves: the seven buf_8 leaves of the AHB side's pointer
   synchronizers, whose registers led by more than 0.50 ns, became buf_4
   (32 to 48 ps later, slew 74 to 86 ps, 0.59 ns of setup or more on their
   paths); buf_2 would have put their slew over 110 ps.
#. Setup to 0.24 ns and hold to 0.13 ns at the sign-off's corners, the tree
   held; the flow-set hold pad ahead of ``dat_sync_q``; routing of the
   changed nets; then setup and hold once more on the routed wires.

The stage added 3,457 cells, resized 419 and took out the three
pads; nearly all additions are hold cells of the two repairs. Its report,
``5_4_route_eco.rpt``, also lists as taken out the filler cells that the
stage removes before its edits and places again at its end, and counts them
in its first line; that count is wrong, the list of its other cells is not.

.. code-block:: text

   [INFO FLW-0971] trunk: clkbuf_leaf_0_clk_core_rng sg13g2_inv_4 to sg13g2_inv_8 (slew 0.153 ns), latest 3.054 to 2.983 ns
   [INFO FLW-0971] clk_core after the late branches: latest sink u_bank.g_lane[2].u_lane.term_re[13]$_DFF_P_/CLK at 2.812 ns, skew 0.571 ns
   [INFO FLW-0971] setup and hold on the routed wires, round 1: 0.230 ns, 0.116 ns
   [INFO FLW-0971] setup and hold on the routed wires, round 2: 0.231 ns, 0.130 ns
   [INFO FLW-0981]   ranging  slow  setup    0.231  hold    0.278
   [INFO FLW-0981]   shift    fast  setup   17.626  hold    0.130

Two variants were built and dropped. The first (16fe5c9) took out a pad
ahead of group 1's main clock gate, whose pin then sat on a trunk net with
149.8 ps of slew, and made seven leaves buf_2 (124 to 129 ps), over the
110 ps that ``make sink-phase`` keeps; 8361b1f added the slew rules. The
second (cbb6e8f) held rise and fall to 31 ps to keep the phase guard of
``make sink-phase`` (below): it passed that guard at 3.8148 ns, but three
synchronizer leaves kept buf_8, the preload gates' leaf net routed
differently and ``make sram-paths`` fell to +0.210 ns at ``sb_pong_even``,
under release 1.4's +0.216 ns, with a sink slew of 111.0 ps; dba65c1 went
back to 8361b1f's stage, whose layout the route and ECO stages rebuild byte
for byte (final DEF md5 080edb63, main tree and fresh clone alike).

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure (slow corner unless named)
     - release 1.7
     - release 1.6 (run ``020``)
   * - utilization, cells without fill and SRAMs over the core
     - 64.74%
     - 64.64%
   * - hold cells (``make hold-report``)
     - 9,215
     - 9,129
   * - clk_core insertion, ranging / data (``make clock-report``, flow's
       extraction)
     - 2.655 / 2.571 ns
     - 2.797 / 2.654 ns
   * - clk_core skew, both modes, flow's extraction
     - 0.485 ns
     - 0.581 ns
   * - the same on the sign-off's slow extraction (``SPEF_DIR``)
     - 2.918 / 2.819 ns, 0.565 ns
     - **3.081 / 2.916 ns, 0.675 ns**
   * - clk_adc insertion and skew
     - 1.242 ns, 0.065 ns
     - 1.243 ns, 0.065 ns
   * - shortest clk_core phase at a sink, slow / typical / fast, flow's
       extraction (``make sink-phase``)
     - **3.8099** / 3.8171 / 3.8334 ns (14 of group 0's result registers
       under the 3.81 ns kept at slow)
     - 3.8161 / 3.8180 / 3.8319 ns
   * - the same with the sign-off's extraction
     - 3.8145 / 3.8219 / 3.8283 ns
     - 3.8106 / 3.8241 / 3.8390 ns
   * - largest clock slew at a sink, flow's / sign-off's extraction
     - 105.1 / **127.5** ps
     - 101.4 / **127.2** ps
   * - duty-cycle error to the mux output, worst of three corners
     - 4.9 ps (clk_core_rng), 12.1 ps (clk_core_dat)
     - 13.8 ps, 12.1 ps
   * - SRAM read paths (``make sram-paths``)
     - +0.220 ns (``sb_pong_even``)
     - +0.222 ns
   * - ``make flow-constraint-report``
     - PASS, every figure within 1 ps
     - PASS

On the sign-off's slow extraction (``SPEF_DIR`` on the fresh clone's
sign-off parasitics) the tree now reads 2.918 ns of insertion in ranging
mode, 2.819 ns in data mode and a skew of 0.565 ns, under 3.0 and 0.6 ns; the
skew aim of 0.55 ns is met on the flow's extraction (0.485 ns) but not on
the sign-off's. The earliest sink is ``acc_ref1`` A_CLK, a read clock that
the stage leaves for its read paths, and the latest a register of group 0's
main gate. The clock report with the stage's own extraction as ``SPEF_DIR`` read 2.900 ns
and 0.555 ns on the same layout, 18 ps and 10 ps under the sign-off's,
as on release 1.6 (3.061 against 3.081 ns, 0.665 against 0.675 ns).

``make sink-phase`` finds no sink under the specification's 3.8 ns, but 14
of group 0's result registers (``result_q`` of lanes 1 and 3) at 3.8099 ns
high phase at the slow corner on the flow's extraction, 0.1 ps under the
3.81 ns that the report keeps, so the report fails. The stage made the inv_2
under their gate an inv_4 with rise and fall 32 ps apart on its own basis,
which the flow's extraction reads as 36 ps without derate; the variant that
held 31 ps passed the guard but lost the SRAM read margin (above). With the
sign-off's extraction the shortest phases are 3.8145, 3.8219 and 3.8283 ns at
the slow, typical and fast corners (an AHB-side synchronizer at slow), over
3.81 ns at every sink. The largest clock slew at a sink is 105.1 ps with the
flow's extraction and 127.5 ps with the sign-off's, at the preload gate of
group 1 whose pad the stage took out, over the 110 ps kept (release 1.6:
127.2 ps at the symbol stage's peak gate, now 127.2 ps as well).

``make picture PICTURE_DEF=build/cssrx/final/cssrx.def`` drew
``doc/cssrx_placed.png`` anew from the 1.7 layout (the file is no longer
that of releases 1.5 and 1.6).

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
passed both. The timing checks of the simulator fired 16 times at the slow
corner and 7 at the fast one, all at the first stages of the mux's two select
synchronizers (``rng_sync_q``, ``dat_sync_q``), which sample ``mode_data``
at random phase by design, as in the earlier runs of this test:

.. code-block:: text

   cssrx_slow (max values), seed 1: 679 s
     FIGURE clk_core high phases 194172, shortest 3.846 ns at 524308.494 ns, longest 7.712 ns
     FIGURE clk_core leaves 106, shortest high 3.811 ns at u_bank.g_lane[35].u_lane.result_q[33]$_DFF_P_/CLK (65662.646 ns), shortest low 3.828 ns at u_bank.g_lane[39].u_lane.result_q[46]$_DFF_P_/CLK (133262.490 ns)
     FIGURE phases under 3.8 ns 0, unknown clk_core 0
   cssrx_slow: PASS
   cssrx_fast (min values), seed 1: 735 s
     FIGURE clk_core high phases 194212, shortest 3.847 ns at 1050104.589 ns, longest 7.695 ns
     FIGURE clk_core leaves 106, shortest high 3.839 ns at u_bank.g_lane[35].u_lane.result_q[33]$_DFF_P_/CLK (524293.536 ns), shortest low 3.827 ns at u_derotator.phase_q[15]$_DFFE_PP0P_/CLK (1050109.201 ns)
     FIGURE phases under 3.8 ns 0, unknown clk_core 0
   cssrx_fast: PASS

Sign-off
--------

A fresh clone, with the locked limits beside it and ``build/`` linked to an
empty folder, was made at 16fe5c9 and built synthesis through routing; its
route stage wrote the same database as the main tree (md5 bd738349). It was
brought to dba65c1, where ``make`` ran the ECO stage and the finishing steps
anew, rebuilt the final DEF byte for byte (md5 080edb63), and ``make
signoff`` ran in 66 minutes on a machine shared with the runs of this record:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 4 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  placement    3 of 3 items passed, 136 s
   PASS  bench        20 of 20 items passed, 153 s
   PASS  structure    7 of 7 items passed, 178 s
   PASS  grid         7 of 7 items passed, 224 s
   PASS  antenna      1 of 1 items passed, 323 s
   PASS  equiv        6 of 6 items passed, 556 s
   PASS  coverage     3 of 3 items passed, 588 s
   PASS  crossings    12 of 12 items passed, 617 s
   PASS  macros       15 of 15 items passed, 667 s
   PASS  parasitics   3 of 3 items passed, 842 s
   PASS  electrical   28 of 28 items passed, 845 s
   PASS  slack        81 of 81 items passed, 877 s
   PASS  corners      15 of 15 items passed, 902 s
   PASS  frozen       4 of 4 items passed, 978 s
   PASS  constrained  26 of 26 items passed, 2159 s
   PASS  clocks       27 of 27 items passed, 2164 s
   PASS  exceptions   3 of 3 items passed, 2170 s
   PASS  sdc          34 of 34 items passed, 2207 s
   PASS  power        8 of 8 items passed, 2564 s
   PASS  gatesim      24 of 24 items passed, 2919 s
   PASS  routing      6 of 6 items passed, 3218 s
   PASS  ir           2 of 2 items passed, 3316 s
   PASS  mutants      2 of 2 items passed, 3376 s
   PASS  rtl          7 of 7 items passed, 3429 s
   PASS  lvs          12 of 12 items passed, 3546 s
   PASS  drc          3 of 3 items passed, 3683 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cssrx: 31 passed; not applicable: levels, faults, record

Its figures, against release 1.6: setup +0.2323 ns (+0.2333), on the
``acc_ref0`` read into ``b_q[1]`` in ranging mode at the slow corner; hold
+0.1251 ns in all three modes at the fast corner, from ``meta_start[7]`` of
the symbol stage to ``records`` A_DIN[7], whose clock the stage delays
(+0.1276 ns in shift mode and +0.1304 ns in the functional modes); power
118.14 mW (118.08); static drop 0.0565% on ``VDD`` and 0.0679% on ``VSS`` at
the 150 um feed offset (0.057% and 0.068%); mutants 30 of 30 and 19 of 20,
the survivor again mutant 91; lines 99.0% and branches 98.2%; the bench's
runs took 70 s. The margins of release 1.4 hold: setup +0.2323 against
+0.2296 ns, shift-mode hold +0.1251 against +0.0964 ns, SRAM reads +0.220
against +0.216 ns. No ``--release`` run was made on release 1.7.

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
   * - block (1.6)
     - 118.14 (118.08)
     - 64.49 (64.45)
     - 0.546
   * - clk_core
     - 112.78
     - 59.64
     - 0.529 (0.529)
   * - clk_adc
     - 0.950
     - 0.483
     - 0.508 (0.508)
   * - block with the SRAM access estimate (1.6)
     - 124.93 (124.87)
     - 68.12 (68.08)
     -

The ECO's cells leave the ratios where they were. ``make feed-offsets`` on
the final layout: its first runs beside the sign-off were stopped to keep
memory for it, so the eight offsets ran again after it by their own targets
(``make feed-run-<offset>``, one run each), and ``flow/feed_table.py``
wrote the table as the make target does:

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

The largest drops come at 125 um on ``VDD`` and 75 um on ``VSS``, as on
release 1.6, and all are far under 3%.

Open
----

* ``make sink-phase`` fails its own 3.81 ns guard on the flow's extraction
  (14 registers at 3.8099 ns); the specification's 3.8 ns holds, and the
  sign-off's extraction keeps every sink over 3.81 ns.
* The skew aim of 0.55 ns is missed on the sign-off's extraction (0.565 ns).
* Data mode: 0.529 (core) and 0.508 (front end), above one half.
* One clock gate's slew 127.5 ps with the sign-off's extraction, over the
  110 ps kept.
* SRAM read paths +0.220 ns, under the 0.30 ns aimed at.
* The stage's report counts the re-placed fillers among the cells taken out.
* The kit's whole DRC (``signoff/cssrx_fulldrc.toml --only drc``) had not
  finished on the 1.7 GDS: two runs beside the sign-off were stopped to keep
  memory for it, and a third, started after it, was still going.
* The ``read_used`` mutant is not settled, mutant 91 survives, and the bench
  is over its 40 s. No ``--release`` run was made.
