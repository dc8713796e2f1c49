Release 1.6: the clk_core skew, and the margins of release 1.4, on one layout
===========================================================================

Release 1.6 is the release 1.5 design with an ECO stage on its routed
layout. The RTL and the flow up to detailed routing are those of 1.5, and the
route stage rebuilt 1.5's routed database byte for byte (``5_route_base.odb``,
md5 bd738349). This record covers the cause of the 1.5 skew, the ECO stage,
the layout's figures, its checks and sign-off, and what is left open.

Cause
-----

On release 1.5 ``make clock-report`` read a clk_core skew of 0.644 ns. The
route stage makes an SRAM leaf driver smaller while its pin leads the latest
sink by more than 0.57 ns, but it judges that before its last repair, and the
repair moved the latest sink. The latest sinks were one branch: the 46
preload registers of lanes 4 to 7, behind the preload clock gate of lane
group 1, came 60 ps after every other clk_core sink. Below the gate an inv_2
drives an inv_8 with 0.16 to 0.27 ns of slew, which feeds seven buf_8 leaves.

Two further faults came out while the margins were traced:

* The platform's RC script gives Via1 to Via4 a resistance of 2 ohm a cut,
  where the technology LEF and the sign-off's extraction use 20 ohm. Every
  repair of the flow therefore read the clock trees and the wire-heavy paths
  faster than the sign-off does. On the 1.5 layout, shift-mode hold into
  ``stat_peak_value[4]`` read 0.150 ns with the platform's values, 0.100 ns
  with the LEF's and 0.101 ns with the sign-off's own extraction; ranging
  setup read 0.224, 0.179 and 0.189 ns.
* The flow set keeps ``tck`` on both sides of the glitch-free mux, so it
  times hold from ``rng_en_q`` to ``dat_sync_q``, which no mode times, and
  that path missed by 0.048 ns in ``make flow-constraint-report``.

ECO stage
---------

``flow/route_eco.tcl`` runs after the route stage on its database
(``5_route_base.odb``) and writes ``5_route.odb``, from which finishing, GDS
and fill proceed as before. It lists every cell it adds or resizes in
``5_4_route_eco.rpt``. In order:

#. The tree is judged on the extraction that the clock report reads. On the
   latest sink's branch, the tree cell with the largest slew among those
   that drive only sinks within 0.1 ns of the latest is made one size larger,
   as long as the latest sink comes 5 ps earlier and no sink of the branch
   gets its rise and fall more than 30 ps apart. The inv_8 under the
   preload gate became an inv_16 (latest sink 2.788 to 2.754 ns). Making the
   inv_2 above it an inv_4 would have gained another 46 ps but put rise and
   fall 33 ps apart, so it was undone.
#. Each SRAM clock net whose pins still led by more than 0.575 ns got a
   buffer beside its pins, of the size that brought the lead nearest 0.55 ns
   with rise and fall within 30 ps and the read paths from those pins at
   0.23 ns or more: ``payload`` A_CLK (buf_1, lead 0.610 to 0.506 ns) and
   ``records`` A_CLK (buf_2, 0.589 to 0.513 ns). Both are write ports, so
   no read path moved.
#. With the LEF's via resistance and the sign-off's corners (capacitance
   12% up at slow and down at fast), setup is repaired to 0.24 ns and hold
   to 0.13 ns in all three modes, the tree held. Hold is repaired again on
   the routed wires, since the delayed write clocks and the new nets read
   15 ps lower once routed (0.115 ns after the first routing).
#. Each flow-set hold endpoint more than 5 ps under the modes' worst, on a
   path that no mode times, gets the smallest delay cell that lifts it: one
   dlygate4sd3_1 ahead of ``dat_sync_q``. Every other flow-set endpoint in
   that range is timed by a mode and was left to the repair.

The stage added 2,949 cells and resized 108, nearly all for hold (1,462
hold buffers in the first repair, 1,545 cells added or resized on the routed
wires), and routed their nets again in seconds, with no violation left by
the router.

.. code-block:: text

   [INFO FLW-0981]   ranging  slow  setup    0.232  hold    0.278
   [INFO FLW-0981]   ranging  fast  setup    2.735  hold    0.130
   [INFO FLW-0981]   shift    fast  setup   17.650  hold    0.130
   [INFO FLW-0971] after the ECO: latest clk_core sink u_bank.g_lane[7].u_lane.preload_q[22]$_DFF_P_/CLK at 2.752 ns
   [INFO FLW-0971] after the ECO: SRAM clock sb_ping_even.u_macro/A_CLK   2.181 ns, lead 0.570 ns, rise-fall 0.006 ns

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure (slow corner unless named)
     - release 1.6
     - release 1.5 (run ``019``)
   * - utilization, cells without fill and SRAMs over the core
     - 64.64%
     - 63.85%
   * - hold cells (``make hold-report``)
     - 9,129
     - 6,184
   * - clk_core insertion, ranging / data (``make clock-report``)
     - 2.797 / 2.654 ns
     - 2.833 / 2.690 ns
   * - clk_core skew, both modes
     - 0.581 ns (earliest ``u_rptr_view.delay1_q[4]`` at 2.216 ns)
     - **0.644 ns**
   * - the same on the sign-off's slow extraction (``SPEF_DIR``)
     - **3.081 / 2.916 ns, 0.675 ns**
     - **3.118 / 2.954 ns, 0.746 ns**
   * - clk_adc insertion and skew
     - 1.243 ns, 0.065 ns
     - 1.242 ns, 0.065 ns
   * - shortest clk_core phase at a sink, slow / typical / fast, flow's
       extraction (``make sink-phase``)
     - 3.8161 / 3.8180 / 3.8319 ns
     - 3.8161 / 3.8179 / 3.8319 ns
   * - the same with the sign-off's extraction
     - 3.8106 / 3.8241 / 3.8390 ns (``records`` A_CLK at slow)
     - 3.8134 / 3.8241 / 3.8390 ns
   * - largest clock slew at a sink, flow's / sign-off's extraction
     - 101.4 / **127.2** ps
     - 100.5 / **127.2** ps
   * - duty-cycle error to the mux output, worst of three corners
     - 13.8 ps (clk_core_rng), 12.1 ps (clk_core_dat)
     - 13.7 ps, 12.1 ps
   * - SRAM read paths (``make sram-paths``)
     - +0.222 ns (``sb_pong_even``)
     - +0.222 ns
   * - ``make flow-constraint-report``
     - PASS, every figure within 1 ps
     - FAIL, flow-set hold -0.048 ns

The clock report reads the flow's nominal extraction at the slow corner, as
it did for every earlier release. With the sign-off's slow extraction,
whose capacitance is 12% higher and whose vias carry the LEF's resistance,
the same tree reads 3.081 ns of insertion in ranging mode and a skew of
0.675 ns. That is better than release 1.5 on the same basis (3.118 and
0.746 ns) but over both limits, and it is listed as open.

``make picture`` on the final DEF drew ``doc/cssrx_placed.png`` byte for
byte as on release 1.5, since the ECO's cells do not show at its scale.

Netlist runs
------------

``make equivalence`` proves the routed netlist equal to the RTL with
``scan_en`` held at 0 (EQUIVALENT). With ``TEST_NETLIST`` set to that
netlist: ``make switchover`` passed in 37 minutes (200 mode changes, 7 core
resets, 322,250 samples, 1,056 of 1,056 records and 256 of 256 payload words
equal to the model, no clk_core phase under 3.8 ns at the mux, 3.846 ns at
the shortest); ``make scan-shift`` shifted eight chains of 1,707 or 1,708
flops bit for bit with ``mode_data`` toggled 34 times during shift; ``make
xcheck`` passed.

``make switchover-clock-path`` with the parasitics of the whole sign-off run
on the same layout made 1,000 mode changes on the clk_core path at each
corner and passed both:

.. code-block:: text

   cssrx_slow (max values), seed 1: 424 s
     FIGURE clk_core high phases 194172, shortest 3.838 ns at 65568.328 ns, longest 7.713 ns
     FIGURE clk_core leaves 106, shortest high 3.809 ns at records.u_macro/A_CLK (524433.288 ns), shortest low 3.836 ns at u_bank.g_lane[7].u_lane.term_im[13]$_DFF_P_/CLK (524737.663 ns)
     FIGURE phases under 3.8 ns 0, unknown clk_core 0
   cssrx_fast (min values), seed 1
     FIGURE clk_core leaves 106, shortest high 3.844 ns at u_bank.g_lane[19].u_lane.result_q[5]$_DFF_P_/CLK (1050113.032 ns), shortest low 3.831 ns at sb_pong_even.u_macro/A_CLK (1050263.076 ns)
     FIGURE phases under 3.8 ns 0, unknown clk_core 0

The buffer that the ECO stage put ahead of ``records`` A_CLK brings that
pin's high phase to 3.809 ns in this run and to 3.8106 ns in ``make
sink-phase`` with the sign-off's extraction, over 3.8 ns but with almost
none of the 10 ps kept.

The write in RX_STATE 1
-----------------------

The ``config_write`` cases of run ``019`` lose their first frame on the
release 1.4 RTL at the write in state 3, so the write in state 1 was not
seen failing alone. Two new cases, ``config_acquire_rng`` and
``config_acquire_data`` (d775442), send one frame of one word under
FRAME_CFG 0x000A01E4 and write 0x0002021B once, while RX_STATE reads 1 in the
acquisition that detects the frame. The frame must keep the setup's value:
8 records, 1 word with ``pay_last``, FRAME_DONE, no RX_FAILS. A model test
shows that each field of the written value would change the frame on its
own. The bench's ``config_write`` run streams the pair after the two-frame
cases, and ``+write_cases=config_acquire`` streams it alone (3c34c2d).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``+test=config_write +write_cases=config_acquire``
     - release 1.4 RTL (aa702ac)
     - release 1.6 RTL
   * - ranging case
     - 3 of 8 records, no payload word, SFD timeout in RX_FAILS
     - 8 records, 1 word, pass
   * - data case
     - 3 of 8 records, no payload word, SFD timeout in RX_FAILS
     - 8 records, 1 word, pass
   * - bench result
     - BENCH FAIL (14 errors)
     - BENCH PASS

The pair takes the ``ahb`` and ``config_write`` run from 650 to 888 us of
simulated time. The bench confirms only RX_STATE before it writes; that the
write falls 1.5 symbols into the acquisition comes from the model, and only
the first acquisition after RX_EN is covered alone.

Sign-off
--------

``make signoff`` on a fresh clone of c1eab36, with the locked limits beside
it and ``build/`` linked to an empty folder, rebuilt the final DEF byte for
byte (md5 0f99ca13) and ran the sign-off in 129 minutes on a machine shared
with the other runs below:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 4 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  bench        20 of 20 items passed, 105 s
   PASS  placement    3 of 3 items passed, 125 s
   PASS  structure    7 of 7 items passed, 159 s
   PASS  grid         7 of 7 items passed, 281 s
   PASS  antenna      1 of 1 items passed, 286 s
   PASS  equiv        6 of 6 items passed, 468 s
   PASS  crossings    12 of 12 items passed, 527 s
   PASS  coverage     3 of 3 items passed, 533 s
   PASS  parasitics   3 of 3 items passed, 734 s
   PASS  electrical   28 of 28 items passed, 741 s
   PASS  slack        81 of 81 items passed, 762 s
   PASS  corners      15 of 15 items passed, 793 s
   PASS  frozen       4 of 4 items passed, 815 s
   PASS  macros       15 of 15 items passed, 900 s
   PASS  constrained  26 of 26 items passed, 1783 s
   PASS  clocks       27 of 27 items passed, 1787 s
   PASS  exceptions   3 of 3 items passed, 1792 s
   PASS  sdc          34 of 34 items passed, 1831 s
   PASS  power        8 of 8 items passed, 2072 s
   PASS  routing      6 of 6 items passed, 2383 s
   PASS  gatesim      24 of 24 items passed, 2679 s
   PASS  mutants      2 of 2 items passed, 2744 s
   PASS  ir           2 of 2 items passed, 2863 s
   PASS  rtl          7 of 7 items passed, 2962 s
   PASS  lvs          12 of 12 items passed, 3067 s
   PASS  drc          3 of 3 items passed, 3219 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cssrx: 31 passed; not applicable: levels, faults, record

Its figures, against release 1.5: setup +0.2333 ns (+0.191), on the
``acc_ref0`` read into ``b_q[1]`` in ranging mode at the slow corner; hold
+0.1276 ns (+0.0712) in shift mode at the fast corner
(``snap_sfd_fails[15]`` to ``stat_sfd_fails[15]``) and +0.1304 ns in the
functional modes (``queued_z[6]`` to ``work_z[6]``); power 118.08 mW
(117.24), the difference being the ECO's hold cells; static drop 0.057% on
``VDD`` and 0.068% on ``VSS`` at the 150 um feed offset (as 1.5); mutants 30
of 30 and 19 of 20, the survivor again mutant 91; lines 99.0% and branches
98.2%; the bench's runs took 75 s. The three margins of release
1.4 are met again: setup +0.2333 against +0.2296 ns, shift-mode hold +0.1276
against +0.0964 ns, SRAM reads +0.222 against +0.216 ns.

At 3c34c2d, with the ``config_acquire`` cases, ``signoff run
signoff/cssrx.toml --only lock,design,bench,coverage`` printed ``PASS  bench
20 of 20 items passed`` (the runs took 69 s) and ``PASS  coverage  3 of 3
items passed`` (lines 99.0%, branches 98.2%). No ``--release`` run was made
on release 1.6.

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
   * - block (1.5)
     - 118.08 (117.24)
     - 64.45 (63.99)
     - 0.546
   * - clk_core
     - 112.71
     - 59.60
     - 0.529 (0.529)
   * - clk_adc
     - 0.951
     - 0.483
     - 0.508 (0.508)
   * - block with the SRAM access estimate (1.5)
     - 124.87 (124.03)
     - 68.08 (67.62)
     -

The ECO's hold cells cost 0.84 mW in ranging mode and leave the ratios where
they were. ``make feed-offsets`` on the final layout (runs of offsets 100 to
175 were started by hand beside the first four, with the same targets, and
the table was written by ``flow/feed_table.py`` as the make target does):

.. code-block:: text

   offset um     VDD %   VDD mV     VSS %   VSS mV  VDD points  VSS points  ir
           0    0.0543    0.652    0.0663    0.795         350         360  pass
          25    0.0540    0.648    0.0691    0.829         385         360  pass
          50    0.0539    0.647    0.0703    0.844         385         360  pass
          75    0.0564    0.677    0.0707    0.849         350         360  pass
         100    0.0570    0.684    0.0706    0.847         350         360  pass
         125    0.0572    0.686    0.0698    0.837         350         396  pass
         150    0.0567    0.680    0.0677    0.812         350         396  pass
         175    0.0552    0.662    0.0683    0.819         350         360  pass
   worst VDD: offset 125 um, 0.0572 %, 0.686 mV at _088726_ (868.535, 1217.49)
   worst VSS: offset 75 um, 0.0707 %, 0.849 mV at _135749_ (718.08, 1682.39)

The largest drops come at 125 um on ``VDD`` and 75 um on ``VSS``, not at
the sign-off's 150 um, and all are far under 3%.

Open
----

* On the sign-off's slow extraction the clk_core tree reads 3.081 ns of
  insertion in ranging mode and a skew of 0.675 ns, over 3.0 and 0.6 ns; the
  clock report on the flow's extraction passes. The flow builds and balances
  the tree on the platform's via resistance, and a tree judged on the LEF's
  values is the next step.
* The skew aim of 0.55 ns is missed (0.581 ns), and ``records`` A_CLK keeps
  under 1 ps of the 10 ps kept over 3.8 ns with the sign-off's extraction.
* Data mode: 0.529 (core) and 0.508 (front end), above one half.
* One sink's clock slew 127.2 ps with the sign-off's extraction, over the
  110 ps kept.
* SRAM read paths +0.222 ns, under the 0.30 ns aimed at.
* The ECO's 0.13 ns hold margin cost 2,949 cells and 0.84 mW.
* The kit's whole DRC (``signoff/cssrx_fulldrc.toml --only drc``) had not
  finished on the 1.6 GDS: a first run was stopped when the machine ran
  short of memory beside the fresh clone's sign-off, and the second was
  still in its extra rule sets at this landing.
* The ``read_used`` mutant is not settled, mutant 91 survives, and the bench
  is over its 40 s. No ``--release`` run was made.
