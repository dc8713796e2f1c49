Release 1.5: FRAME_CFG taken at the acquisition, and a snapshot that no reset can tear
======================================================================================

Release 1.5 mends two faults of the release 1.4 RTL and lays the block out
anew with the 1.4 flow. This record covers the two faults, their tests, the
layout and its sign-off, and what is left open.

FRAME_CFG at the start of the acquisition
-----------------------------------------

A configuration write takes effect at the next acquisition, except FREQ_STEP
(interface specification, Requests on one resource). The 1.4 symbol stage
loaded SFD_PATTERN, SFD_WAIT and PAYLOAD_WORDS from the live configuration
when the session opened at the phase reference symbol, while acquisition took
ACQ_THRESHOLD and ACQ_ROUNDS when it started. A FRAME_CFG write while
RX_STATE read 3 (align) or 1 (acquire, in the acquisition that then detects
the frame) therefore reached a frame that was already being acquired. With
SFD_WAIT lowered from 10 to 4 under a frame whose SFD is tracked symbol 6,
the frame timed out: 5 records instead of 11, an SFD timeout in RX_FAILS,
and no payload word or FRAME_DONE.

Acquisition now copies the three fields with the threshold and the rounds
when an acquisition starts (``tag_restart``), and the symbol stage opens its
session with that copy (c2074a8). The model does the same: each acquisition
takes ACQ_ROUNDS, ACQ_THRESHOLD and FRAME_CFG when it starts, tracking uses
the copy of the acquisition that detected the frame, and register writes can
be applied at given samples.

Two new cases, ``tests/cases/config_write_rng`` and ``config_write_data``,
stream two frames each. The first frame is written FRAME_CFG 0x000403E4
while RX_STATE reads 3, and the second, whose acquisition took that value,
is written 0x0002021B while RX_STATE reads 1. The bench's ``config_write``
run, chained after ``ahb``, stops the stream at each write, polls RX_STATE,
checks FRAME_DONE, writes and resumes, and compares every record, each
frame's payload words with ``pay_last`` and the status with the case.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``+test=ahb +then=config_write``
     - release 1.4 RTL (b50732c)
     - release 1.5 RTL
   * - ranging case
     - 13 records, no payload word, BENCH FAIL (90 errors)
     - 27 records, 4 words, pass
   * - data case
     - 15 records, no payload word (49 errors alone)
     - 27 records, 4 words, pass
   * - sign-off bench
     - ``FAIL  bench  19 of 20 items passed``
     - ``PASS  bench  20 of 20 items passed``

In these cases the 1.4 RTL already loses the first frame, so the write in
state 1 is not seen failing on its own there. A variant in which the first
write changes nothing, run once and not committed, lost the second frame on
the 1.4 RTL (SFD timeout at SFD_WAIT 2) and passed on the 1.5 RTL. The new
run adds about 1.2 to 1.6 s to the bench, and five new model tests fail on
the 1.4 model.

The status snapshot under a core reset
--------------------------------------

The core's status snapshot (``snap_*`` in ``cfg_bridge``) was cleared by the
core reset, while the fabric side copies it on any hclk edge with ``take``
high, which depends on hclk-side state only. A core reset falling within the
sampling window of such an edge could leave a torn or metastable copy, such
as CAP_COUNT 0 with an older CAP_CRC, readable until the next exchange. The
CLEAR request in the configuration shadow had the same fault under
``hresetn``.

The snapshot and the CLEAR request now carry no reset and load only with the
exchange (680999b). Two further changes keep the exchange exact once the
reset no longer clears the snapshot:

* The answer reaches the fabric side's turn one flop later than before, so
  after a core reset ``clear_h``, whose request passes two flops, is always
  up before the dropped answer could open a turn. Without it, a core reset
  between a take and the next answer could have the held snapshot taken
  twice, with its FRAME_DONE or ERROR flag. The core side needs no such flop,
  since it copies a cycle after it sees the request and the reset handshake
  stops that copy.
* The first snapshot after a core reset compares the error counts with their
  reset values, as the cleared snapshot did, so a core reset still raises no
  ERROR.

The crossing entries of ``signoff/cssrx.common.toml`` give these reasons, and
the other registers that cross under a handshake (the configuration shadow,
the held reference write and the payload flags) already carried no reset.

Layout
------

Release 1.5 is built by the 1.4 flow from the new RTL (build of 4977c31; the
flow's comments on the SRAM clock lead changed with 4277909, its steps did
not). Synthesis gives 96,431 (95,223 in release 1.4) with 72 clock gates logic cells. The final DEF has md5 ac0cd9e0,
and a fresh clone of 4977c31 rebuilt it byte for byte. The routed repair
added no cells at the sign-off's corners: the ECO step found no capacitance
or setup violation (setup +0.224 ns, hold +0.105 ns at the sign-off's corners
before and after it).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure (slow corner unless named)
     - release 1.5
     - release 1.4 (run ``018``)
   * - utilization, cells without fill and SRAMs over the core
     - 63.85%
     - 63.86%
   * - hold cells (``make hold-report``)
     - 6,184
     - 5,395
   * - clk_core insertion, ranging / data (``make clock-report``)
     - 2.833 / 2.690 ns
     - 2.766 / 2.791 ns
   * - clk_core skew
     - **0.644 ns** (payload A_CLK at 2.189 ns)
     - 0.467 ns
   * - clk_adc insertion and skew
     - 1.242 ns, 0.065 ns
     - 1.284 ns, 0.051 ns
   * - hclk, clk_tx insertion and skew
     - 2.284 ns, 0.348 ns; 1.292 ns, 0.081 ns
     - not recorded
   * - tck insertion (shift mode)
     - 4.758 ns
     - not recorded
   * - shortest clk_core phase at a sink, slow / typical / fast, flow's
       extraction (``make sink-phase``)
     - 3.8161 / 3.8179 / 3.8319 ns, none under 3.81
     - 3.7821 / 3.7881 / 3.8164 ns
   * - the same with the sign-off's extraction
     - 3.8134 / 3.8241 / 3.8390 ns
     - 3.7859 / 3.7851 / 3.8125 ns
   * - largest clock slew at a sink, flow's / sign-off's extraction
     - 100.5 / **127.2** ps
     - 94.0 / 126.1 ps
   * - duty-cycle error to the mux output, worst of three corners
     - 13.7 ps (clk_core_rng), 12.1 ps (clk_core_dat)
     - 2.3 ps, 15.5 ps
   * - SRAM read paths (``make sram-paths``)
     - +0.222 ns (``sb_pong_even``)
     - +0.216 ns (``sb_ping_even``)

The tree comes out with 16 levels, and every sink's phase now clears 3.81
ns at all three corners with either extraction. The falling-edge growth of
run 018 is still there, but the leaves that gathered the most of it sit
below fewer stages on this layout. No change to the tree was made for it, so
a later netlist can miss again.

The clk_core skew is 0.644 ns against the specification's 0.6 ns. The
latest sink is a lane's preload register at 2.833 ns, and four SRAMs'
clock pins run 0.605 to 0.644 ns ahead of it (``payload`` A_CLK 2.189 ns,
``records`` A_CLK 2.211 ns, ``sb_ping_even`` and ``sb_ping_odd`` 2.227 ns).
The routing stage makes an SRAM leaf driver one size smaller while its pin
is over 0.57 ns ahead, but it judges that before the routed repair, where
the latest sink read 2.761 ns. A build that repeated the rule on the final
wires (at the sign-off's slow corner, 5 drivers made smaller) left 0.656 ns:
``sb_ping_even`` moved 25 ps later, but ``payload`` A_CLK and ``acc_ref1``
moved 12 and 14 ps earlier, since a smaller driver on a leaf with one pin
also unloads the net above it. That change was not kept. A delay on the four
SRAMs' leaves is the next step. The sign-off's ``clocks`` check, which judges
the skew at port registers, passes.

``make flow-constraint-report`` agrees on setup (+0.222 ns) but reads hold
at -0.043 / -0.048 ns in the flow set against +0.191 / +0.099 ns in the
modes. The one failing path runs from ``rng_en_q`` to ``dat_sync_q`` inside
the glitch-free mux, on the falling ``tck`` edge through the two test muxes.
No mode times it: under shift mode's case analysis ``report_checks`` finds
no path between the two flops, even unconstrained, and in the functional
modes the two sit on different clocks.

Power
-----

``make power-runs`` and ``make power-report`` over the frame's stream:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ranging (mW)
     - data (mW)
     - ratio
   * - block (1.4)
     - 117.24 (118.98)
     - 63.99 (64.81)
     - 0.546
   * - clk_core (1.4)
     - 111.90 (113.60)
     - 59.16 (60.02)
     - 0.529 (0.528)
   * - clk_adc
     - 0.947
     - 0.481
     - 0.508
   * - block with the SRAM access estimate (1.4)
     - 124.03 (125.77)
     - 67.62 (68.45)
     -

The ranging stream now stays under the 125 mW goal with the SRAM access
estimate too. The data-mode ratios are those of release 1.4 within a
thousandth, since the mends add only a few registers that load once an
acquisition or an exchange.

Netlist runs
------------

``make equivalence`` proves the routed netlist equal to the RTL with
``scan_en`` held at 0 (EQUIVALENT). ``make netlist-tests`` with
``TEST_NETLIST`` set to the routed netlist that this step writes passed: ``make switchover`` made 200 mode changes and 7
core resets over 322,250 samples, with 1,056 of 1,056 records and 256 of 256
payload words equal to the model and no clk_core phase under 3.8 ns at the
mux (3.846 ns at the shortest, zero delay; 10,063 s on a loaded machine);
``make scan-shift`` shifted eight chains of 1,707 or 1,708 flops bit for bit
with ``mode_data`` toggled 34 times during shift; ``make xcheck`` passed.

``make switchover-clock-path`` with the parasitics of a sign-off run on the
same layout (``signoff run --only crossings,rtl,structure,slack,electrical,clocks``)
made 1,000 mode changes on the clk_core path at each corner and passed both:

.. code-block:: text

   cssrx_slow (max values), seed 1: 430 s
     FIGURE clk_core high phases 194202, shortest 3.839 ns at 524308.548 ns, longest 7.714 ns
     FIGURE clk_core leaves 106, shortest high 3.812 ns at records.u_macro/A_CLK (524302.401 ns), shortest low 3.835 ns at u_bank.g_lane[7].u_lane.term_im[13]$_DFF_P_/CLK (263777.784 ns)
     FIGURE phases under 3.8 ns 0, unknown clk_core 0
   cssrx_fast (min values), seed 1: 543 s
     FIGURE clk_core leaves 106, shortest high 3.846 ns at u_hclk_side.u_bridge.u_snap_cg.u_cell/CLK (524292.869 ns), shortest low 3.830 ns at sb_pong_even.u_macro/A_CLK (1050116.927 ns)
     FIGURE phases under 3.8 ns 0, unknown clk_core 0

The slow run's SDF simulation reports 16 setup violations on the mux's two
first synchronizer stages (``rng_sync_q``, ``dat_sync_q``), which sample
``mode_data`` and the other side's enable asynchronously by design.

The sign-off's crossing check, with the corrected entries, passes in the
whole sign-off below (``PASS  crossings  12 of 12 items passed``), and ``make xcheck`` on the routed netlist finds no unknown output
after power-up and after each of the four resets alone, the core reset among
them, with the snapshot registers now without reset.

Sign-off
--------

``make signoff`` on a fresh clone of 4977c31, with the locked limits beside
it and ``build/`` linked to an empty folder, built the layout and ran the
sign-off in 113 minutes on a machine shared with the netlist runs:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      8 of 8 items passed, 4 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  bench        20 of 20 items passed, 122 s
   PASS  placement    3 of 3 items passed, 134 s
   PASS  structure    7 of 7 items passed, 175 s
   PASS  antenna      1 of 1 items passed, 322 s
   PASS  grid         7 of 7 items passed, 338 s
   PASS  equiv        6 of 6 items passed, 531 s
   PASS  coverage     3 of 3 items passed, 588 s
   PASS  crossings    12 of 12 items passed, 607 s
   PASS  macros       15 of 15 items passed, 614 s
   PASS  parasitics   3 of 3 items passed, 660 s
   PASS  electrical   28 of 28 items passed, 663 s
   PASS  slack        81 of 81 items passed, 686 s
   PASS  corners      15 of 15 items passed, 702 s
   PASS  frozen       4 of 4 items passed, 890 s
   PASS  constrained  26 of 26 items passed, 1283 s
   PASS  clocks       27 of 27 items passed, 1284 s
   PASS  exceptions   3 of 3 items passed, 1286 s
   PASS  sdc          34 of 34 items passed, 1290 s
   PASS  power        8 of 8 items passed, 1864 s
   PASS  gatesim      24 of 24 items passed, 2040 s
   PASS  routing      6 of 6 items passed, 2196 s
   PASS  mutants      2 of 2 items passed, 2274 s
   PASS  ir           2 of 2 items passed, 2418 s
   PASS  rtl          7 of 7 items passed, 2713 s
   PASS  lvs          12 of 12 items passed, 2756 s
   PASS  drc          3 of 3 items passed, 2975 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cssrx: 31 passed; not applicable: levels, faults, record

Its figures, against release 1.4: setup +0.191 ns (+0.2296), now on the lane
result path ``u_bank.cap2_east`` to ``res_re[4]`` in ranging at the slow
corner, with the SRAM reads at +0.222 ns by the flow's report; hold +0.0712
ns (+0.0826), in shift mode at the fast corner on the snapshot copy
``snap_peak_value[4]`` to ``stat_peak_value[4]``, which only shift mode times
since ``tck`` clocks both sides there, and +0.0861 ns in the functional modes
(``tx_din[28]``); power 117.24 mW (118.98); static drop 0.057% on ``VDD`` and
0.068% on ``VSS`` at the 150 um feed offset (0.114%); mutants 30 of 30 and 19
of 20, the survivor again mutant 91; lines 99.0% and branches 98.2%; the
bench's runs took 90 s on the loaded machine.

With the record committed (ae22f84), ``signoff run signoff/cssrx.toml
--release`` on the working build printed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 3 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  bench        20 of 20 items passed, 94 s
   PASS  placement    3 of 3 items passed, 106 s
   PASS  structure    7 of 7 items passed, 152 s
   PASS  grid         7 of 7 items passed, 218 s
   PASS  antenna      1 of 1 items passed, 303 s
   PASS  coverage     3 of 3 items passed, 503 s
   PASS  equiv        6 of 6 items passed, 518 s
   PASS  macros       15 of 15 items passed, 562 s
   PASS  crossings    12 of 12 items passed, 580 s
   PASS  parasitics   3 of 3 items passed, 754 s
   PASS  electrical   28 of 28 items passed, 772 s
   PASS  slack        81 of 81 items passed, 849 s
   PASS  corners      15 of 15 items passed, 864 s
   PASS  frozen       4 of 4 items passed, 960 s
   PASS  constrained  26 of 26 items passed, 1913 s
   PASS  clocks       27 of 27 items passed, 1916 s
   PASS  exceptions   3 of 3 items passed, 1923 s
   PASS  sdc          34 of 34 items passed, 1944 s
   PASS  power        8 of 8 items passed, 2225 s
   PASS  mutants      2 of 2 items passed, 2263 s
   PASS  routing      6 of 6 items passed, 2491 s
   PASS  gatesim      24 of 24 items passed, 2644 s
   PASS  ir           2 of 2 items passed, 2792 s
   PASS  rtl          7 of 7 items passed, 2892 s
   PASS  lvs          12 of 12 items passed, 3106 s
   PASS  drc          3 of 3 items passed, 3337 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cssrx: 32 passed; not applicable: levels, faults

Open
----

* clk_core skew 0.644 ns, over 0.6 ns: four SRAM clock pins run 0.605 to
  0.644 ns ahead of the latest sink; a delay on their leaves is the next
  step.
* Data mode: 0.529 (core) and 0.508 (front end), above one half.
* One sink's clock slew 127.2 ps with the sign-off's extraction, over the
  110 ps kept.
* SRAM read paths +0.222 ns, under the 0.30 ns aimed at.
* Hold +0.0712 ns in shift mode, under the 0.08 ns aimed at.
* The flow set reads hold at -0.048 ns on one path inside the glitch-free
  mux that no mode times.
* ``make feed-offsets`` was not repeated on this layout, and the whole DRC
  (``signoff/cssrx_fulldrc.toml``) had not finished on its GDS.
* The write in state 1 is seen failing on the 1.4 RTL only in an uncommitted
  variant of the cases.
* The ``read_used`` mutant is not settled, mutant 91 survives, and the bench
  is over its 40 s.
