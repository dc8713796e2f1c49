Release 1.4: the 1.3 function on a new layout built on the mode constraints
===========================================================================

Release 1.3 (run ``017``) was an ECO on the routed 1.2 database. Release 1.4
folds its patches into the RTL and the bench, cuts the matched filter's work
done once a pass, and builds a new layout with a flow whose repairs read the
three mode constraints, a planned change to the clock tree and spare cells.
This record covers the fold, the data-mode power split and the three RTL
changes, the flow, the clock tree, the spare cells, the layout and what is
left open. Figures name the run or report that gave them; the layout figures
are those of the build of commit 7f9e976, whose final DEF a fresh clone of
aa702ac rebuilt byte for byte (md5 92629c21), and those of the first 1.4
layout (build of 246f122) are named as such.

The fold
--------

``eco/10-payload-last.patch`` and ``eco/20-fifo-entries.patch`` were applied
to ``rtl/``, ``tb/``, ``model/`` and ``tests/cases`` (commit c1baf18), and
``tb/`` is then byte-equal to the locked bench. The synthesis of the folded
``rtl/`` writes the netlist of release 1.3's patched copy byte for byte (md5
f5e0506a for both), and ``make equivalence-synth`` proves that netlist equal
to the folded RTL (``Verdict: EQUIVALENT (exit 0)``, 50 s). The ECO stage,
its patches and ``signoff/cssrx_eco*.toml`` left the tree; ``signoff/cssrx.toml``
is the 1.4 configuration, and the data-mode and whole-DRC configurations
share its design and files through ``signoff/cssrx.design.toml``.

Data-mode power: the split
--------------------------

The split comes from the 1.3 layout's stream-window power runs in a clone of
73f2c99 (``make power-runs``, ``make power-report``): the block takes 119.24
and 70.05 mW, ``clk_core`` 114.30 and 65.58 mW (0.574), which leaves 8.44 mW
of data-mode core power above one half. Registers are grouped by RTL name,
clock buffers by the gate above them and logic by the registers it drives.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - cause (clk_core)
     - ranging (mW)
     - data (mW)
     - above one half (mW, share)
   * - result chain, registers, their clock tree and load muxes
     - 9.62
     - 9.12
     - 4.30 (51%)
   * - preload chain, registers, clock tree and logic
     - 2.98
     - 2.66
     - 1.17 (14%)
   * - lanes' per-tap work (samples, products, accumulators)
     - 61.21
     - 32.18
     - 1.58 (19%)
   * - lane and free clock trees, other gated trees
     - 19.24
     - 9.81
     - 0.18 (2%)
   * - symbol stage, acquisition, result output
     - 2.00
     - 1.60
     - 0.60 (7%)
   * - SRAMs (timer's figures)
     - 6.12
     - 3.28
     - 0.22 (3%)
   * - leakage
     - 0.03
     - 0.03
     - 0.01 (0.1%)
   * - other registers and logic
     - 13.11
     - 6.92
     - 0.37 (4%)

The clock network takes 1.78 mW (21%) of the excess, 1.59 mW of it behind the
result and preload gates; leakage takes 0.1%. A cut of X mW that both modes
share lowers the excess by X/2 only, so one half needs about 17 mW of per-pass
work removed. The three planned cuts remove about 11.4 mW in ranging and
10.7 mW in data mode, which should give (65.58 - 10.7) / (114.30 - 11.4) =
0.534. The rest lies in the lanes' data-dependent toggling (data mode's
samples and every-other reference tap change more bits a product), the symbol
stage and the SRAMs.

Data-mode power: the changes
----------------------------

Each change is a commit of its own; the estimate came before the RTL, the
pre-layout measure counts clock edges and output changes of the changed
registers in the bench's ``workload`` and ``data_mode`` runs over the stream
windows.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - change
     - estimate, ranging / data (mW)
     - pre-layout measure
   * - d0ab075, result select: each lane loads its result register once a
       pass and a 40:1 select reads them out
     - 8.9 / 8.4
     - result register edges 97.5% fewer, changes 94% fewer
   * - fdd6737, preload lead: one preload chain a lane group, clocked for its
       own four samples
     - 2.2 / 2.0
     - preload register edges and changes 80% fewer
   * - adda90f, result output: loaded only for results that acquisition or
       the symbol stage takes
     - 0.35 / 0.3
     - output register edges 86% (ranging) and 76% (data) fewer

The three together take the netlist from 98,461 to 95,223 logic cells. Each
passes ``signoff run --only lock,design,bench`` (20 of 20, 160 cycles a slot),
coverage (lines 99.0%, branches 98.2%) and mutants (30 of 30, 19 of 20, the
survivor being mutant 91 as before), and ``model/test_model.py``; the cases
are unchanged. The measured saving on the 1.4 layout is in Power below. The
result select and the output gate were reviewed by reading before they were
built (design review rows P10 to P16).

The flow on the mode constraints
--------------------------------

``flow/mode_timing.tcl`` reads ranging, data and shift as modes of their own
with a slow and a fast scene each. A mode's port budgets follow the mean
clock arrival, which needs a scene of that mode when the file is read, so
each file is read twice. The repair after placement, the repair and power
recovery after the tree, the flow's repair after global routing and the
repair on extracted parasitics after detailed routing all read the modes;
the stage SDC goes back to the flow set at the end of each hook, since the
tree builder, the placer and the router read it. The hold repair so reads
shift mode, which alone times the fabric inputs from ``tck``.

The balance step held ``test_mode``, ``scan_en`` and the data-side mux
enable at 0 and released all three at its end, which dropped the flow set's
own hold on the enable. It now holds only the pins it finds free and
releases only those. The stage SDCs that the flow writes carry no case
analysis at all, so the clock tree and routing hooks read the flow set
itself. The tree's cells are held during repair, so that only the tree's own
steps size them.

The flow's hold repair added 3,310 cells after the tree, 1,937 after global
routing and 143 on the extracted routed layout, whose margin is 0.13 ns
(below); ``make hold-report`` on the final layout counts 5,395 hold cells in
all (5,284 on the first 1.4 layout, whose routed repair kept 0.11 ns and added
32). By the endpoints they delay, 1,866 sit ahead of scan inputs, which only
shift mode times, and the rest ahead of data pins, which every mode times:

.. code-block:: text

   u_bank.g_lane[*]             scan input, shift        1174
   (not traced to a pin)        -                         836
   u_bank.g_lane[*]             data pin, all modes       707
   (logic ahead of a register)  data pin, all modes       657
   u_symbol_stage               scan input, shift         287
   u_tx_pipe                    data pin, all modes       230
   u_hclk_side.u_bridge         data pin, all modes       225

The report follows a hold cell through buffers to the first register or SRAM
pin; 836 cells it could not trace, which is a weakness of the report.

The power recovery after the tree resized 773 cells, 1,381 um2 less in all
(246 buf_2 to buf_1, 167 inv_2 to inv_1, 35 buf_4 to buf_1 and the rest in
small numbers; ``power_recovery.rpt`` of the clock tree stage). It saw
+0.206 ns of setup in ranging at the slow corner before and +0.178 ns after.

``make flow-constraint-report`` compares the flow set with the worse of
ranging and shift. At the clock tree stage every figure agreed within 10 ps
(setup +0.071 ns, hold -0.234 ns before routing's repair, in both). On the
final layout every figure agrees within 10 ps as well:

.. code-block:: text

   check  corner    flow ns   modes ns    diff ns  result
   setup  slow        0.216      0.216     +0.000  ok
   setup  fast        2.508      2.508     -0.000  ok
   hold   slow        0.260      0.260     +0.000  ok
   hold   fast        0.104      0.102     +0.003  ok

On the first 1.4 layout, whose routed repair kept 0.11 ns of hold, the hold
figures differed by 31 and 14 ps. The repairs read the modes themselves, so
the flow set's difference decides no repair.

The sign-off's corners on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off times its slow corner on the nominal extraction with every
capacitance 12% higher and its fast corner with every capacitance 12% lower;
the flow's repairs read the nominal extraction at both. On the first 1.4
layout (build of 246f122) the sign-off failed on one output path and one
pin, and its hold was under the 0.08 ns aimed at:

* ``data_addr[5]`` to ``hrdata[2]``: -0.040 ns at the slow corner in ranging
  and data mode, where the flow read +0.363 ns. The path passes a buf_1 and an
  and2_2 that drive 145 and 292 fF (161 and 323 fF at the sign-off's corner) with 0.8 to 0.9 ns of slew, and five hold
  cells that the output's zero hold budget needs; the data path read 0.48 ns
  slower at the sign-off's corner and the launch clock 0.14 ns later.
* ``rebuffer35217/X`` at 310.8 fF of its 300 fF limit.
* Hold +0.0645 ns at the fast corner, on the ``tx_din`` inputs into
  ``u_tx_pipe``, whose port nets carry 100 to 200 fF (the flow read +0.110 ns).

A flow-wide slew limit of 0.8 ns for the repair would have broken 6,818 pins
on that layout, so the step is aimed at the sign-off's corners instead.
``flow/signoff_eco.tcl``, run by the route stage after the routed repair,
extracts the layout, writes the SPEF, scales its capacitance unit by 1.12 and
0.88 as the sign-off does, reads the two files into every mode's slow and
fast scene, mends capacitance and setup (0.05 ns in hand) there by resizing
and buffering, legalizes the changed cells with all others locked and routes
their nets again. Hold is reported, not mended, there, since a hold cell's new
nets would be timed without parasitics; the routed repair's hold margin goes
from 0.11 to 0.13 ns instead (the flow's extraction put 53 endpoints in
ranging and 81 in shift mode between the two at the fast corner). On the
final layout the step changed six cells
(``5_route_signoff_eco.rpt``)::

   resized  rebuffer35217     sg13g2_buf_1 to sg13g2_buf_2
   resized  hold41511         sg13g2_dlygate4sd3_1 to sg13g2_buf_1
   resized  hold41515         sg13g2_dlygate4sd3_1 to sg13g2_buf_1
   resized  hold41516         sg13g2_buf_1 to sg13g2_dlygate4sd2_1
   resized  rebuffer47834     sg13g2_buf_1 to sg13g2_buf_2
   added    max_cap48068      sg13g2_buf_2

and read, at the sign-off's corners (route log, FLW-0981 and FLW-0992):

.. code-block:: text

                       before the step        after the step
   ranging  slow  setup     -0.012 ns            +0.223 ns
   data     slow  setup     -0.012 ns            +0.484 ns
   every mode fast  hold    +0.109 ns            +0.109 ns
   pins over their capacitance limit   2          0

``signoff run --only slack,electrical`` on this layout passed both checks
(setup +0.2296 ns, hold +0.0826 ns), where the first 1.4 layout gave -0.0403
and +0.0645 ns.

Clock tree
----------

The plan (``doc/plan.rst``, Clocking) keeps the SRAM pins early for the read
path and brings the lane groups forward by splitting the clock-gate leaves
over 85 ps. The first layouts of the 1.4 netlist, with the SRAM pins 0.3 ns
ahead as before, had 3.15 to 3.3 ns of insertion after routing and 0.71 to
0.92 ns of skew. The 1.2 flow scripts on the folded 1.3 netlist gave 3.139 ns
and 0.546 ns as well, so the depth comes from the new netlist's tree (19 to 20
levels against 16 in release 1.2), not from the mode repairs. A looser skew
bound for the tree builder (0.45 ns) built the same tree. With the SRAM pins
0.2 ns ahead the tree has 19 levels, 2.914 ns of insertion and 0.553 ns of
skew; 0.25 ns ahead gave 0.759 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (after routing)
     - release 1.4
     - release 1.3
   * - clk_core insertion, ranging / data
     - 2.766 / 2.791 ns
     - 2.292 / 2.307 ns
   * - clk_core skew
     - 0.467 ns
     - 0.596 ns
   * - shortest phase, slow / typ / fast (flow's extraction)
     - **3.7821** / **3.7881** / 3.8164 ns
     - 3.8142 / 3.8188 / 3.8279 ns
   * - shortest phase, slow / typ / fast (sign-off's extraction)
     - **3.7859** / **3.7851** / 3.8125 ns
     - not measured
   * - largest clock slew at a sink, slow (flow's extraction)
     - 94.0 ps
     - 105.5 ps
   * - largest clock slew at a sink, slow (sign-off's extraction)
     - **126.1 ps**
     - 135.6 ps
   * - duty-cycle error, clk_core_rng / clk_core_dat, slow
     - 2.3 / 15.5 ps
     - 6.2 / 9.3 ps
   * - clk_adc insertion, skew
     - 1.284 ns, 0.051 ns
     - 1.105 ns, 0.035 ns
   * - SRAM read paths, worst
     - +0.216 ns (``sb_ping_even``)
     - +0.379 ns

The phase is missed. ``make sink-phase`` lists the stages to the ten
worst sinks with each stage's growth of the falling arrival over the rising
one: the two NAND stages of the test mux and the two of the glitch-free mux
add 32 ps together, the tree's two inverting stages near its root take back
a little, and each of the 8 to 11 non-inverting buffer stages below them adds
up to 6 ps, so the falling edge reaches the worst sinks 58 to 64 ps late
against the rising one and the low phase shrinks by that much. The tree of
releases 1.2 and 1.3 had 16 levels, this one 19. The slew sizing of the routing stage is not the
cause: with the threshold at 100 ps instead of 85 ps (11 buffers sized instead
of 52; a build of its own) the shortest phase was 3.7783 ns at the slow
corner, with 8,550 sinks under 3.81 ns, and the largest slew 115.1 ps. A tree
whose lower half inverts the edge, so that the buffers' growth of the falling
edge turns into growth of the rising one below the turn, is the next step.
With the sign-off's extraction (``make sink-phase`` with
``SINK_PHASE_SPEF_DIR`` on the parasitics of ``signoff run --only
slack,electrical``) the shortest phase is 3.7859 ns at the slow corner, with
7,852 sinks under 3.81 ns, and one sink's clock slew is 126.1 ps: the symbol
stage's sums clock gate on the buf_16 leaf ``clkbuf_leaf_5__000789__twin``,
which drives three gates over 172.4 fF; the next sink reads 106.6 ps.
The leaf split took five leaves at the tree stage.

Spare cells
-----------

``flow/spare_cells.tcl`` places 150 groups after placement repair, in 160 um
bins over the core in proportion to each bin's logic area, outside keep-outs,
the channel blockages and the exclusive regions; a group inside a lane or
symbol region joins that region. Each group holds two nand2_1, two nor2_1, an
and2_1, two inv_2, a mux2_1 and a buf_2, with a tielo and a tiehi that each
hold eight inputs, the Liberty fanout limit. Outputs stay open and every cell
and tie net is dont_touch. Cells are named ``spare_<group>_<kind>_<n>``.
There are no spare flops: a flop added after stitching is in no chain, and a
dont_touch flop stops the tree builder.

``make spare-report`` on the final layout::

   total: 150 groups, 1650 cells, 14152.3 um2, 0 used by an ECO
   spare cells passed

On a placed design without spares it fails (``FAIL no spare cell found``),
and on a copy with one spare unplaced and one mux input opened it names both.
The placed design is at 60.99% (60.73% without spares), within the floorplan
check's 62%. The layout picture marks the spares in their own colour.

The structure check counts an open output as no finding and the tied inputs
as driven, so no allowance is needed. The spares drive no register or port,
so the equivalence proof ignores them. They are cells of both the GDS and the
netlist for LVS, and they hold no flop for scan.

Layout and power
----------------

The routed layout has 63.86% utilization (1.3: 63.04%; 63.84% on the first 1.4
layout). The LEF abstract
differs from that of release 1.3 only in its ANTENNA lines (4,731 changed
lines, ``git diff 7c6b95d aa702ac -- views/cssrx.lef``), and ``make
equivalence`` proves the routed netlist equal to the RTL with ``scan_en``
held at 0 (EQUIVALENT). ``make xcheck`` passes on the routed netlist.

``make power-runs`` and ``make power-report`` over the frame's stream:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ranging (mW)
     - data (mW)
     - ratio
   * - block (1.3)
     - 118.98 (119.24)
     - 64.81 (70.05)
     - 0.545
   * - clk_core (1.3)
     - 113.60 (114.30)
     - 60.02 (65.58)
     - 0.528 (0.574)
   * - clk_adc
     - 1.064
     - 0.540
     - 0.507
   * - block with the SRAM access estimate
     - 125.77 (126.0)
     - 68.45
     -

The three cuts together saved 5.56 mW of data-mode core power, against 10.7
mW estimated, and 0.70 mW in ranging, against 11.4 mW. The ratio, 0.528, is
below the 0.534 estimated because ranging lost less than data mode. The new
layout's clk_core clock network takes 23.20 mW in ranging against 22.47 mW
before, and its 5,395 hold cells and larger tree take back part of the cuts,
so the saving of each change alone is not known. The front end stays at
0.507.

Netlist runs and sign-off
-------------------------

``make equivalence`` proves the routed netlist of the final layout equal to
the RTL with ``scan_en`` held at 0 (EQUIVALENT, 3 min 49 s). On that netlist
``make netlist-tests TEST_NETLIST=build/cssrx/eqcheck/final/cssrx.v`` (35
minutes) passed: ``make switchover`` made 200 mode changes and 7 core resets
over 322,250 samples, with 1,056 of 1,056 records and 256 of 256 payload
words equal to the model and no clk_core phase under 3.8 ns at the mux
(3.846 ns at the shortest, zero delay); ``make scan-shift`` shifted eight
chains of 1,704 flops bit for bit with ``mode_data`` toggled 34 times during
shift; ``make xcheck`` passed.

``make switchover-clock-path SIGNOFF_PARASITICS=build/signoff/slack2/parasitics``
(the sign-off's extraction of the same layout) made 1,000 mode changes on the
clk_core path at each corner. At the mux output no phase fell under 3.846
ns, so the switchover cuts none; at the fast corner the shortest phase at the
106 observed leaves was 3.816 ns (pass), and at the slow corner the leaves saw
low phases down to 3.780 ns (``u_window_feed.u_preload_cg``, then clock gates
and SRAM clock pins from 3.78 to 3.80 ns), which fails: the tree's own phase
of the Clock tree section. The 19 and 9 timing-check notes at the two corners
fall on the first flops of the glitch-free mux's synchronizers, which take the
other clock's enable asynchronously by design.

``make signoff`` on a fresh clone of commit aa702ac (``../shared`` beside it,
``build/`` linked to an empty folder; 65 minutes from synthesis to verdict)
printed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  bench        20 of 20 items passed, 82 s
   PASS  placement    3 of 3 items passed, 95 s
   PASS  structure    7 of 7 items passed, 116 s
   PASS  antenna      1 of 1 items passed, 191 s
   PASS  grid         7 of 7 items passed, 191 s
   PASS  equiv        6 of 6 items passed, 363 s
   PASS  crossings    12 of 12 items passed, 375 s
   PASS  coverage     3 of 3 items passed, 381 s
   PASS  parasitics   3 of 3 items passed, 403 s
   PASS  electrical   28 of 28 items passed, 405 s
   PASS  slack        81 of 81 items passed, 428 s
   PASS  corners      15 of 15 items passed, 459 s
   PASS  macros       15 of 15 items passed, 465 s
   PASS  frozen       4 of 4 items passed, 525 s
   PASS  constrained  26 of 26 items passed, 890 s
   PASS  clocks       27 of 27 items passed, 922 s
   PASS  exceptions   3 of 3 items passed, 925 s
   PASS  sdc          34 of 34 items passed, 935 s
   PASS  routing      6 of 6 items passed, 1010 s
   PASS  power        8 of 8 items passed, 1127 s
   PASS  ir           2 of 2 items passed, 1488 s
   PASS  mutants      2 of 2 items passed, 1580 s
   PASS  drc          3 of 3 items passed, 1621 s
   PASS  lvs          12 of 12 items passed, 1637 s
   PASS  gatesim      24 of 24 items passed, 1759 s
   PASS  rtl          7 of 7 items passed, 1805 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cssrx: 31 passed; not applicable: levels, faults, record

Its figures: power 118.98 mW, setup +0.2296 ns (ranging, slow corner,
``sb_ping_even`` into ``b_q[23]``), hold +0.0826 ns (ranging and data, fast
corner, ``tx_din[89]`` into ``u_tx_pipe``; shift +0.0964 ns), IR drop 0.114%
(VSS), mutants 30 of 30 and 19 of 20 (survivor 91, the slot finisher's),
lines 99.0% and branches 98.2%, bench runs 41 s. ``runs/signoff.csv`` holds
its 18 figures (41a94c2). The first 1.4 layout's sign-off (build of 246f122)
had failed slack (-0.040 ns at ``hrdata[2]``) and electrical (310.8 fF at
``rebuffer35217``), which the repair at the sign-off's corners mends.

With that record committed (41a94c2), ``signoff run signoff/cssrx.toml
--release`` on the working build, whose final DEF equals the clean clone's,
ran with the machine to itself in 25.5 minutes and printed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  bench        20 of 20 items passed, 55 s
   PASS  placement    3 of 3 items passed, 62 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  antenna      1 of 1 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  macros       15 of 15 items passed, 256 s
   PASS  parasitics   3 of 3 items passed, 271 s
   PASS  electrical   28 of 28 items passed, 273 s
   PASS  crossings    12 of 12 items passed, 280 s
   PASS  slack        81 of 81 items passed, 282 s
   PASS  corners      15 of 15 items passed, 286 s
   PASS  coverage     3 of 3 items passed, 287 s
   PASS  frozen       4 of 4 items passed, 393 s
   PASS  constrained  26 of 26 items passed, 581 s
   PASS  clocks       27 of 27 items passed, 581 s
   PASS  exceptions   3 of 3 items passed, 584 s
   PASS  sdc          34 of 34 items passed, 584 s
   PASS  routing      6 of 6 items passed, 970 s
   PASS  mutants      2 of 2 items passed, 1047 s
   PASS  power        8 of 8 items passed, 1048 s
   PASS  ir           2 of 2 items passed, 1341 s
   PASS  lvs          12 of 12 items passed, 1461 s
   PASS  drc          3 of 3 items passed, 1476 s
   PASS  gatesim      24 of 24 items passed, 1518 s
   PASS  rtl          7 of 7 items passed, 1519 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cssrx: 32 passed; not applicable: levels, faults

``signoff run signoff/cssrx_data.toml --only power`` on the same build
printed ``PASS  power  8 of 8 items passed, 549 s`` (``power_mw=64.813``).
Commit a77c2ea puts the re-route after changed cells and the SPEF corner
scaling into one proc each; its build gave the same final DEF (md5
92629c21) and the same hand-off SPEFs.

``signoff run signoff/cssrx_fulldrc.toml --only drc`` (the kit's extra and
density rules) on the GDS of the release run printed ``PASS  drc  3 of 3
items passed, 3271 s``; ``strmcmp`` finds that GDS equal to the clean
clone's. ``make feed-offsets`` (stream window) on the final layout:

.. code-block:: text

   offset um     VDD %     VSS %
           0    0.0653    0.1173
          25    0.0648    0.1179
          50    0.0650    0.1168
          75    0.0666    0.1157
         100    0.0676    0.1134
         125    0.0679    0.1108
         150    0.0681    0.1136
         175    0.0665    0.1156

Open
----

* Data mode: 0.528 (core) and 0.507 (front end), above one half.
* clk_core phase 3.7821 ns at the shortest with the flow's extraction and
  3.7859 ns with the sign-off's, under 3.81 and 3.8 ns; the routed
  switchover run sees 3.780 ns at the leaves at the slow corner. Cause: the
  non-inverting stages' growth of the falling edge; next step: a tree whose
  lower half inverts.
* One sink's clock slew 126.1 ps with the sign-off's extraction, over the
  110 ps kept.
* SRAM read paths +0.216 ns, under the 0.30 ns aimed at; they set the
  block's setup slack (+0.2296 ns).
* Ranging power with the SRAM access estimate 125.77 mW, over 125 mW.
* The flow set reads hold up to 73 ps above the modes at the clock tree
  stage; within 10 ps on the final layout.
* No layout of the folded RTL alone through the 1.4 flow, so no saving of
  each change alone.
* ``make feed-offsets`` reads the largest drop at the 25 um offset (VSS
  0.1179%), not at the sign-off's 150 um (0.1136%); both far under 3%.
* The ``read_used`` mutant of the result output gate is not settled.
